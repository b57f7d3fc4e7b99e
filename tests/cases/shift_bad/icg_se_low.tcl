# Test enable of the peak unit's clock gate tied low
# expect: ^ +[0-9]+ .*FAIL: scan_out never repeats scan_in

# Find the unit gate
set gate NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_peak/u_icg* [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq "NULL"} {
    error "case: no clock gate u_gate_peak/u_icg"
}

# Tie its SE to a new TIELO cell
# The gate then passes the clock only when the shifting sequencer state happens to enable it.
set flavour [lindex [split [[$gate getMaster] getName] _] end]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$flavour] case_scan_tie]
set net [odb::dbNet_create $block case_scan_tie_net]
[$tie findITerm L] connect $net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
puts "case: tied SE of [$gate getName] low"
