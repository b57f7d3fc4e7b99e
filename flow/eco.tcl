# Nantong-ACQ ECO on the routed database
#
# The ECO runs in two phases, each a session of its own. The first (ECO_PHASE=structure, on route.odb)
# makes the structural fixes that sign-off asks of a routed block (setup sizing where it is short, tie
# fanout, port buffers, clock trunks and leaves, the ring clock's latency), and writes eco_struct.odb with
# its extraction. The second (ECO_PHASE=repair, on eco_struct.odb) repairs slew and hold on that
# extraction. Each phase legalizes its new and resized cells with every routed cell locked and routes
# again only the nets whose pins it changed. A last round swaps threshold voltage only, which keeps every
# cell's footprint and pins, so the wires stand.
# The phases are split because no estimate of the changed clock nets served the hold repair: in run 018
# the split leaves' stale extraction read hold at -37.8 ps at ff, and in run 019's first attempt their
# placement estimate read -69.0 ps, where the extraction before the changes read -19.6 ps.

set build $::env(BUILD_DIR)
set phase $::env(ECO_PHASE)
if {$phase ni {structure repair}} {
    utl::error FLW 145 "ECO_PHASE is $phase, not structure or repair"
}
if {!$::env(ECO) && $phase eq "repair"} {
    # The structural phase wrote eco.odb; make would take it as older than the stamp
    file mtime $build/eco.odb [clock seconds]
    puts "eco: no repair asked for (ECO=0), nothing to do in the repair phase"
    exit
}

# Pass the routed database to the repair phase unchanged with ECO_STRUCTURE=0
# The repair phase then repairs slew and hold on the route stage's extraction, and routes only the nets
# that its buffers change.
if {$phase eq "structure" && $::env(ECO) && !$::env(ECO_STRUCTURE)} {
    file copy -force $build/route.odb $build/eco_struct.odb
    file copy -force $build/route.spef $build/eco_struct.spef
    file mtime $build/eco_struct.odb [clock seconds]
    set report [open $build/eco_struct_report.txt w]
    puts $report "# ECO report of the structural phase, written by flow/eco.tcl"
    puts $report "structure no structural change asked for (ECO_STRUCTURE=0), eco_struct.odb is route.odb"
    close $report
    puts "eco: no structural change asked for (ECO_STRUCTURE=0), eco_struct.odb is route.odb unchanged"
    exit
}
set_thread_count $::env(NUM_THREADS)
read_db $build/[expr {$phase eq "structure" ? "route" : "eco_struct"}].odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Set up the wires and cells, as the routing stage does
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* TIE*}

# Read the routing stage's extraction
# extract_parasitics drops the router's patches from the database in memory. Extracted here, the routed
# nets lost their patches, and an incremental detailed route then read about 950,000 violations at 30% of
# its first pass (run 008), so every net had to be routed again, at about 50 ps of setup (run 013). The
# routing stage extracted route.odb after writing it, so its SPEF is read instead, and the wires and
# patches in memory stay as the router left them until the ECO's own route is written.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
file copy -force $build/[expr {$phase eq "structure" ? "route" : "eco_struct"}].spef $build/eco_before.spef
read_spef $build/eco_before.spef

# Measure the timing
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc tns_ps {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e12}]
}
proc timing_line {} {
    return [format "setup at ss WNS %.1f ps, TNS %.1f ps; hold at ff WNS %.1f ps, TNS %.1f ps" \
        [slack_ps ss max] [tns_ps ss max] [slack_ps ff min] [tns_ps ff min]]
}
set before [timing_line]
puts "eco: $phase phase, before, $before"
if {$phase eq "structure"} {
    set lines [list "before    $before"]
} else {
    # The report carries the structural phase's lines first
    set source [open $build/eco_struct_report.txt]
    set lines [lrange [split [string trim [read $source]] \n] 1 end]
    close $source
    lappend lines "structure [timing_line] (extraction of the structural phase's route)"
}

# Keep the routed database when no repair is asked for
if {!$::env(ECO)} {
    file copy -force $build/route.odb $build/eco.odb
    file copy -force $build/route.odb $build/eco_struct.odb
    # The copies keep route.odb's date, and make would then take them as older than their stamps
    file mtime $build/eco.odb [clock seconds]
    file mtime $build/eco_struct.odb [clock seconds]
    set report [open $build/eco_report.txt w]
    puts $report "# ECO report, written by flow/eco.tcl"
    puts $report "before    $before"
    puts $report "result    no repair asked for (ECO=0), eco.odb is route.odb unchanged"
    close $report
    puts "eco: no repair asked for (ECO=0), eco.odb is route.odb unchanged"
    exit
}

# Record each net's pins
# A net is routed again only where its pins changed: a new or removed connection, or a cell that was
# resized or moved.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
set wired [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }
}

# Lock the routed cells
# Only new and resized cells may move in legalization, so the routed placement and its timing stand.
set routed {}
set locked {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Route the touched nets globally
# The router is told to finish with congestion, and the overflow is reported: on run 008's database the
# second incremental route after the hold repair stopped with GRT-0116, and the detailed router, which
# routes every net again afterwards, is what judges the result.
set ::overflow 0
proc end_global_routes {} {
    set report $::build/eco_congestion.rpt
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set source [open $report]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $source]] {
            incr overflow $count
        }
        close $source
    }
    puts "eco: global route overflow $overflow"
    set ::overflow [expr {max($::overflow, $overflow)}]
}

# The structural changes (first phase) or the slew and hold repairs (second phase)
# The global router tracks the nets that the changes touch from its incremental start; the repair phase
# starts it at each of its rounds.
if {$phase eq "structure"} {
    global_route -start_incremental
    source flow/eco_structure.tcl
} else {
    source flow/eco_hold.tcl
}

# Unlock the routed cells
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Remove the wires of the changed nets
# The global router's incremental end already removes the wires of the nets that it routed again (run 015
# counted none left here), so the count is taken over every net whose pins changed, and any wire that is
# still on such a net is removed.
set changed 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
global_connect
puts "eco: $changed nets with changed pins ($destroyed wires removed here); $unrouted nets without wires to route"
lappend lines "changed   $changed nets with changed pins; $unrouted nets without wires before the detailed route"

# Route the changed nets in detail
# The other wires stand. The router can stop with DRT-1231 (a pin without an access point) on a cell
# that the ECO did not touch: in run 018 it stopped so at u_code_0/port_addr[3]_reg/SI in its third
# pass, about an hour and a half in. The wires of every net on each cell that it names are then removed,
# and the route runs again, up to three more times. Should it still stop or leave violations, every
# signal net is routed again from the global routes.
proc route_in_detail {} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $::build/eco_${::phase}_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
    set output [utl::teeStringEnd]
    return [list $status $message $output]
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
    }
    return $inst
}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    lassign [route_in_detail] status message output
    if {!$status} {
        if {[drt::detailed_route_num_drvs]} {
            set failure "left [drt::detailed_route_num_drvs] violations"
        } else {
            set failure ""
            lappend lines "route     $changed changed nets routed again, the other wires kept (attempt $attempt)"
        }
        break
    }
    set failure "stopped by the tool: $message"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 4 || ![llength $pins]} {
        break
    }
    set cleared 0
    set names {}
    foreach {match pin} $pins {
        lappend names $pin
        set inst [find_inst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL"} {
            utl::error FLW 144 "DRT-1231 names $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco: the incremental route $failure at [join $names {, }]; $cleared nets' wires removed, routing again"
    lappend lines "route     attempt $attempt $failure at [join $names {, }]; $cleared nets' wires removed"
}
if {$failure ne ""} {
    puts "eco: the incremental route $failure"
    lappend lines "route     incremental route $failure; every signal net routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/eco_${phase}_drc.rpt -drc_report_iter_step 1 -verbose 1
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $phase phase, detailed route violations $violations"

# End of the structural phase: its database, extraction and report
# The database is written before the extraction, which drops the router's patches in memory.
if {$phase eq "structure"} {
    if {$violations} {
        utl::error FLW 146 "the structural phase's route left $violations violations, see $build/eco_structure_drc.rpt"
    }
    write_db $build/eco_struct.odb
    extract $build/eco_struct.spef
    lappend lines "structure routed, [timing_line]"
    puts "eco: structural phase routed, [timing_line]"
    set report [open $build/eco_struct_report.txt w]
    puts $report "# ECO report of the structural phase, written by flow/eco.tcl"
    foreach line $lines {
        puts $report $line
    }
    close $report
    exit
}

write_db $build/eco_routed.odb
extract $build/eco_routed.spef
lappend lines "routed    [timing_line]"
puts "eco: routed, [timing_line]"

# Last round: threshold swaps only
# A swap between LVT and SLVT keeps the footprint and the pins, so the wires stand and need no new route.
set swapped 0
set swaps {}
if {[slack_ps ss max] < 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Refresh the estimate before the repair
    # The global-route estimate goes stale once every wire is routed again, and repair_timing then
    # stops with EST-0104 (inconsistent parasitics state). A fresh placement estimate clears that, and
    # the extraction is read back over it.
    # If the repair still refuses, the routed database stands without the swaps, and the report says so.
    estimate_parasitics -placement
    read_spef $build/eco_routed.spef
    if {[catch {repair_timing -setup -sequence vt_swap -repair_tns 100} message]} {
        puts "eco: the threshold swap round stopped: $message"
        lappend lines "swaps     round stopped by the tool: $message"
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            utl::error FLW 142 "the threshold swaps added $name"
        }
        set old [[ord::get_db] findMaster [dict get $masters $name]]
        set new [$inst getMaster]
        if {$old ne $new} {
            if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
                utl::error FLW 143 "the threshold swap of $name changed its size"
            }
            lappend swaps "$name\t[$new getName]"
            incr swapped
        }
    }
}

# Extract again for the final figures
# The swapped cells' nets were estimated again by the repair.
if {$swapped} {
    extract $build/eco_swapped.spef
}
lappend lines "swaps     $swapped cells swapped to another threshold: [timing_line]"
puts "eco: $swapped threshold swaps, [timing_line]"

# Write the swaps and the report
# flow/eco_apply.tcl applies the swaps to eco_routed.odb, which still has the router's patches, and writes
# eco.odb.
set output [open $build/eco_swaps.txt w]
puts $output "# Threshold swaps of the ECO's last round, written by flow/eco.tcl: instance and new cell"
foreach swap $swaps {
    puts $output $swap
}
close $output
set report [open $build/eco_report.txt w]
puts $report "# ECO report, written by flow/eco.tcl"
foreach line $lines {
    puts $report $line
}
puts $report "routing   global route overflow up to $overflow; detailed route $violations violations"
close $report
puts [exec cat $build/eco_report.txt]
report_checks -path_delay max -scenes [sta::find_scene ss] -fields {slew capacitance fanout} \
    > $build/eco_setup_ss.txt
report_checks -path_delay min -scenes [sta::find_scene ff] > $build/eco_hold_ff.txt
if {$violations} {
    utl::error FLW 140 "the ECO route left $violations violations, see $build/eco_${phase}_drc.rpt"
}
