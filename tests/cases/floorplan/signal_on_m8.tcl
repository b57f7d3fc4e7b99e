# Signal net routed on M8
# expect: FAIL no signal above M7; ring_so on M8
read_db $::env(CASE_INPUT)
set net [[[ord::get_db_block] findBTerm ring_so] getNet]
# On a routed database the net has its wire already: it is replaced
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
write_db $::env(CASE_OUTPUT)
