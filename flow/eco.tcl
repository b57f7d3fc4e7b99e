# Nantong-ACQ timing ECO

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/route.odb
set block [ord::get_db_block]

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

# Set up the wires and cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* TIE*}

# Extract the parasitics
# extract_parasitics does not annotate the timer by itself (on run 008's routed database the timer
# kept the global-route estimate until the SPEF was read back), so each extraction is written and read.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
extract $build/eco_before.spef

# Measure the timing
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc tns_ps {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e12}]
}
set setup_before [slack_ps ss max]
set hold_before [slack_ps ff min]
set before [format "setup at ss WNS %.1f ps, TNS %.1f ps; hold at ff WNS %.1f ps, TNS %.1f ps" \
    $setup_before [tns_ps ss max] $hold_before [tns_ps ff min]]
puts "eco: before, $before"

# Keep the routed database when nothing needs fixing
proc keep_database {reason} {
    file copy -force $::build/route.odb $::build/eco.odb
    # The copy keeps route.odb's date, and make would then take eco.odb as older than its stamp
    file mtime $::build/eco.odb [clock seconds]
    set report [open $::build/eco_report.txt w]
    puts $report "# ECO report, written by flow/eco.tcl"
    puts $report "before    $::before"
    puts $report "result    $reason, eco.odb is route.odb unchanged"
    close $report
    puts "eco: $reason, eco.odb is route.odb unchanged"
    exit
}
if {$setup_before >= 0 && $hold_before >= 0} {
    keep_database "no violation"
}
if {!$::env(ECO)} {
    keep_database "no repair asked for (ECO=0)"
}

# Record the cells and nets as routed
set routed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_of {}
foreach net [$block getNets] {
    dict set pins_of [$net getName] [llength [$net getITerms]]
}

# Repair with the routed cells locked
# Buffers stay, so that no routed cell disappears, and only new and resized cells may move in
# legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The global routes are those that the routing stage saved with the database. Making them again here
# with a full global_route (run 008) gave every net new guides, and the detailed router then started
# over with 876,366 violations at 30% of its first pass, so it is not done.
global_route -start_incremental
if {$setup_before < 0} {
    # Sizing, threshold swaps and pin swaps only: buffering a routed net stopped with RSZ-0074 on run 008
    # (no tree from the global routes of u_fft/_02447_, with the global routes made again).
    repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
if {$hold_before < 0} {
    repair_timing -hold -hold_margin 10
}

# Find the changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
if {![llength $changed]} {
    keep_database "repair changed no cell"
}
puts "eco: [llength $changed] new or resized cells"

# Legalize the changes and unlock the rest
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Drop the wires of every net that the changes touched
# A net is touched when its pins changed or one of its cells was resized, added or moved.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_of $name] || [dict get $pins_of $name] != [llength [$net getITerms]]} {
        dict set touched $net 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
        lassign [dict get $routed $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [dict size $touched]
puts "eco: $rerouted nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# Write the checkpoint
write_db $build/eco.odb

# Report the timing after the ECO
extract $build/eco_after.spef
set report [open $build/eco_report.txt w]
puts $report "# ECO report, written by flow/eco.tcl"
puts $report "before    $before"
puts $report [format "after     setup at ss WNS %.1f ps, TNS %.1f ps; hold at ff WNS %.1f ps, TNS %.1f ps" \
    [slack_ps ss max] [tns_ps ss max] [slack_ps ff min] [tns_ps ff min]]
puts $report "cells     [llength $changed] new or resized, $rerouted nets routed again"
puts $report "routing   $violations violations"
close $report
puts [exec cat $build/eco_report.txt]
if {$violations} {
    utl::error FLW 140 "the ECO route left $violations violations, see $build/eco_drc.rpt"
}
