# Nantong-ACQ routing

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
# The tree with its clock nets fixed on the global routes (see flow/clock_routes.tcl)
read_db $build/clock_routes.odb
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
# Signals use M2 to M7 and reach M1 only at the cell pins. M8 and M9 carry the grid alone.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the routing capacity
# M2 carries most pin access, and with a global-route cut of 15% on every layer the detailed router met
# 22,330 violations after its first pass, 8,937 of them M2 end-of-line keep-outs. The cut is therefore
# heaviest on M2 and M3, so that global routing moves wires up before the detailed router sees them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Keep repair to the cells that placement used
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* TIE*}

# Check the M7 reservation
# The floorplan obstructs the reserved M7 tracks, and both routers keep off an obstruction.
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr reserved
    }
}
if {!$reserved} {
    utl::error FLW 130 "the database has no M7 obstructions for the reserved tracks"
}
puts "route: $reserved M7 bands reserved"

# Route globally
# The router is told to finish with congestion, so that the overflow is reported here before the stop.
# It writes its congestion report only where some is left, one marker for each congested tile.
proc route_globally {args} {
    set report $::build/route_congestion.rpt
    file delete -force $report
    global_route -allow_congestion -congestion_report_file $report {*}$args
    set overflow 0
    if {[file exists $report]} {
        set source [open $report]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $source]] {
            incr overflow $count
        }
        close $source
    }
    puts "route: global route overflow $overflow"
    if {$overflow > 0} {
        utl::error FLW 132 "global route overflow is $overflow, see $report"
    }
    return $overflow
}
# Find the pins' access points first, so that the guides start from them
pin_access
set overflow [route_globally]

# Repair slew, setup and hold on the global routes
# Hold is repaired here as well, before the detailed route. In run 016 hold was left to the ECO: the
# routed block read -139.6 ps at ff, the ECO's hold repair changed 11,148 nets, and their detailed route
# had not converged after four passes of over half an hour each. Buffers added here are routed with
# everything else in the one detailed route. In run 016 the global routes read hold worse than the
# extraction (-206.5 against -139.6 ps at ff), but in run 018, repaired here without margin, they read
# -6.7 ps at ff where the extraction read -19.6 ps: the late macro-row branches that the global routes
# did not see. With those clock nets fixed before this stage, hold is repaired here with a margin of
# ::hold_margin ps, and no ECO route follows (the ECO's detailed route did not finish in runs 018 and 019).
estimate_parasitics -global_routing
set setup_before [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set hold_before [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]
puts [format "route: at global route, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" $setup_before $hold_before]
# Repair hold to a margin of 10 ps over the global routes
# The extraction reads about 17 ps worse at ff than the global routes (run 020). Margins of 20 and 25 ps
# put 6,800 to 9,900 endpoints under repair, which had not finished after an hour (run 021).
set ::hold_margin 10.0
puts "route: hold repaired with a margin of $::hold_margin ps"
# Buffer removal is left out: on the tree of commit b64fe40, repair_timing stopped at its first move with
# GRT-0229 (an edge usage of 65535, an underflow in the incremental router), also with repair_design in an
# incremental session of its own. Without removal the repair and the incremental route ran through, to
# -75.5 ps on the global routes (run 011, with removal: -91.0 ps).
# Slew is repaired on the global routes with a margin in any case, so that the ECO has little to do.
# The repair runs twice. On run 015's database the first round reached -13.9 ps on its own estimate, but
# after legalization and the incremental route of its changed nets the global routes read -106.1 ps and
# 79 slew violations. A second round on those routes reached -15.6 ps and 3 slew violations, and
# -18.4 ps after its own legalization and incremental route (a scratch run on run 015's route_grt.odb).
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    # The slew margin is 30%: with 15% the global routes read no slew violation in run 020, and the
    # extraction read 9 signal pins over the 320 ps limit at SS (worst 336 ps, 24% over their global-route
    # figure at 272 ps or below), on scan flip-flop outputs and long nets beside the macro row.
    repair_design -slew_margin 30 -cap_margin 15
    if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
        repair_timing -setup -repair_tns 100 -skip_buffer_removal
    }
    # Hold at every corner loaded, against the margin
    if {[sta::worst_slack_cmd min] < $::hold_margin * 1e-12} {
        # Cap the hold buffers' area below the outline's 52% +- 1% utilization (run 020: 52.2%)
        repair_timing -hold -hold_margin $::hold_margin -repair_tns 100 -max_utilization 52.7
        # Recover setup after the hold buffers; no buffer is removed, so the hold repair stands
        if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
            repair_timing -setup -repair_tns 100 -skip_buffer_removal
        }
    }
    detailed_placement
    check_placement
    set overflow [route_globally -end_incremental]
    estimate_parasitics -global_routing
    puts [format "route: after repair round %d, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff, %d slew violations" \
        $round [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}] [sta::max_slew_violation_count]]
}

# Keep the global routes, so that the detailed router can be started again without them
write_db $build/route_grt.odb

# Route in detail
# The thread count is pinned, so that a rerun gives the same wires.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: detailed route violations $violations"

# Repair antennas where the kit has rules
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rules
    }
}
if {$rules} {
    if {[repair_antennas]} {
        detailed_route -output_drc $build/route_drc.rpt -verbose 1
        set violations [drt::detailed_route_num_drvs]
    }
    check_antennas -report_file $build/route_antennas.txt
} else {
    puts "route: the technology has no antenna rules"
}

# Write the checkpoint
# The database is written before extraction, which drops the router's patches.
write_db $build/route.odb

# Report the extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# extract_parasitics does not annotate the timer: without reading the SPEF back, run 008's report gave
# the global-route figures (-112.8 / -87.5 ps) for the extracted ones (-63.6 / -87.9 ps).
write_spef $build/route.spef
read_spef $build/route.spef
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc tns_ps {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e12}]
}
set report [open $build/route_report.txt w]
puts $report "# Routing report, written by flow/route.tcl"
puts $report [format "global route   overflow %d" $overflow]
puts $report [format "detailed route %d violations" $violations]
puts $report [format "setup at ss    WNS %.1f ps, TNS %.1f ps" [slack_ps ss max] [tns_ps ss max]]
puts $report [format "hold at ff     WNS %.1f ps, TNS %.1f ps" [slack_ps ff min] [tns_ps ff min]]
close $report
puts [exec cat $build/route_report.txt]
report_checks -path_delay max -scenes [sta::find_scene ss] -fields {slew capacitance fanout} \
    > $build/route_setup_ss.txt
report_checks -path_delay min -scenes [sta::find_scene ff] > $build/route_hold_ff.txt
# Violations left here do not stop the flow: the ECO stage routes again, and signoff's drc judges the
# final layout. The count stands in the report above.
if {$violations} {
    utl::warn FLW 133 "detailed route left $violations violations, see $build/route_drc.rpt"
}
