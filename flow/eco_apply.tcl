# Nantong-ACQ ECO threshold swaps on the routed database

set build $::env(BUILD_DIR)
if {!$::env(ECO)} {
    puts "eco_apply: no repair asked for (ECO=0), eco.odb is route.odb unchanged"
    exit
}

# Read the routed database as the router wrote it
# extract_parasitics drops the router's patches from the database in memory, so the ECO session's own
# database lacked them (run 011: 22,636 M2 min-area markers, 1,684 open nets). The swaps that the ECO
# chose on the extracted wires are applied here to the database written before any extraction.
read_db $build/eco_routed.odb
set block [ord::get_db_block]

# Apply the threshold swaps
set count 0
set source [open $build/eco_swaps.txt]
foreach line [split [read $source] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        utl::error FLW 144 "eco_swaps.txt names no instance $name or no cell $master"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$cell getWidth] || [$old getHeight] != [$cell getHeight]} {
        utl::error FLW 145 "the swap of $name to $master changes its size"
    }
    $inst swapMaster $cell
    incr count
}
close $source
puts "eco_apply: $count threshold swaps applied to eco_routed.odb"

# Write the checkpoint
write_db $build/eco.odb
