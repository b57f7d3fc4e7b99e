# Nantong-ACQ clock nets on the global routes
#
# The tree stage judges its nets on the placement estimate, where no clock leaf read over 60 ps at TT in
# run 018; routed, 212 clock pins did, on 31 leaves in and beside the macro row whose wires ran 2.5 to 4.9
# times the half-perimeter of their pins (run 019's record). The global routes see most of those detours:
# on run 018's tree, leaves over 40 ps at TT on the global routes held 26 of the 31. The trunk net of the
# macro row (the net of the three late bank gates, and of run 017's 0.415 ns signal slew at SS) read
# 429.6 ps at TT there.
#
# This stage routes the tree globally, with the route stage's layers and capacity cuts, reads each clock
# net's sink slew at TT (the corner of signoff's clock slew limit) and, in rounds:
#   - splits each leaf net (a buffer that drives only registers, macros and clock gates) whose worst sink
#     reads over LEAF_SLEW into clusters of at most LEAF_SPAN half-perimeter, each driven by a copy of the
#     leaf buffer at its centre fed from the same net, so that no sink gains a level;
#   - gives each trunk net (a driver with buffers among its loads) whose worst sink reads over TRUNK_SLEW
#     a repeater chain to each of its sink clusters farther than TRUNK_REACH from the driver, one repeater
#     every TRUNK_REACH along the way, so that no wire segment is longer than that.
# The new cells are legalized and their nets routed again incrementally, and the next round measures
# again. The route stage then routes everything anew from this database.
#
# Reads cts.odb; writes clock_routes.odb and clock_routes_report.txt.

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set LEAF_SLEW 40.0
set LEAF_SPAN 12.0
set TRUNK_SLEW 150.0
set TRUNK_REACH 60.0
set TRUNK_SPAN 40.0
set ROUNDS 3

# The typical corner alone: signoff's clock slew limit is judged at TT
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The route stage's wires, layers and capacity cuts (see flow/route.tcl)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

source flow/clock_fixes.tcl

# A clock net's driver and sinks: {driver-iterm sink-iterms}
proc net_ends {net} {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    return [list $driver $sinks]
}

# A leaf net drives no buffer or inverter
proc is_leaf {sinks} {
    foreach iterm $sinks {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Clock pins of registers, macros and clock gates: the pins of signoff's clock slew limit
proc is_clock_sink {iterm} {
    return [expr {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]}]
}

# Measure every clock net driven by a cell: {leaves trunks} to fix, and a report line
proc measure {tag} {
    sta::worst_slack_cmd max
    set sink_pins 0
    set over 0
    set worst_sink 0.0
    set worst_trunk 0.0
    set leaves {}
    set trunks {}
    set slow {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [net_ends $net] driver sinks
        if {$driver eq "NULL" || ![llength $sinks]} {
            continue
        }
        set worst 0.0
        foreach iterm $sinks {
            set slew [get_property [clock_fixes::sta_pin $iterm] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $::TRUNK_SLEW} {
                lappend slow [list $slew [$net getName] [[$iterm getInst] getName] [[[$driver getInst] getMaster] getName]]
            }
            if {[is_clock_sink $iterm]} {
                incr sink_pins
                if {$slew > 60.0} {
                    incr over
                }
                set worst_sink [expr {max($worst_sink, $slew)}]
            }
        }
        set buffered [clock_fixes::is_buffer [$driver getInst]]
        if {[is_leaf $sinks]} {
            if {$buffered && $worst > $::LEAF_SLEW && [llength $sinks] >= 2} {
                lappend leaves $net
            }
        } else {
            set worst_trunk [expr {max($worst_trunk, $worst)}]
            if {$worst > $::TRUNK_SLEW} {
                lappend trunks $net
            }
        }
    }
    set line [format "%-8s %5d clock sink pins, %4d over 60 ps at TT, worst %6.1f ps; worst trunk sink %6.1f ps; %3d leaves over %.0f ps, %2d trunks over %.0f ps" \
        $tag $sink_pins $over $worst_sink $worst_trunk [llength $leaves] $::LEAF_SLEW [llength $trunks] $::TRUNK_SLEW]
    puts "clock_routes: $line"
    foreach entry [lrange [lsort -real -decreasing -index 0 $slow] 0 9] {
        lassign $entry slew name sink master
        append line [format "\n           %6.1f ps at %s on %s (driver %s)" $slew $sink $name $master]
    }
    return [list $leaves $trunks $line]
}

proc place_at {inst x y} {
    set core [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {round($x - [$master getWidth] / 2.0)}]
    set y [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
}

# Split a leaf net into clusters, each on a copy of its buffer fed from the same net
proc split_leaf {net round} {
    lassign [net_ends $net] driver sinks
    set inst [$driver getInst]
    set master [$inst getMaster]
    set feed [[$inst findITerm A] getNet]
    set span [expr {round($::LEAF_SPAN * $::dbu)}]
    set index 0
    set copies 0
    foreach group [clock_fixes::clusters [lmap iterm $sinks {concat $iterm [clock_fixes::pin_centre $iterm]}] $span] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        if {$index == 0} {
            set buffer $inst
        } else {
            set name [$inst getName]_gr${round}_$index
            set buffer [odb::dbInst_create $::block $master $name]
            set leaf [odb::dbNet_create $::block ${name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $leaf
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr copies
        }
        place_at $buffer $x $y
        incr index
    }
    return $copies
}

# Give a trunk net's far sink clusters each a chain of repeaters
set ::repeater_count 0
proc repeat_trunk {net} {
    lassign [net_ends $net] driver sinks
    lassign [clock_fixes::pin_centre $driver] dx dy
    set span [expr {round($::TRUNK_SPAN * $::dbu)}]
    set reach [expr {$::TRUNK_REACH * $::dbu}]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set added 0
    foreach group [clock_fixes::clusters [lmap iterm $sinks {concat $iterm [clock_fixes::pin_centre $iterm]}] $span] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set stages [expr {int(ceil($distance / $reach)) - 1}]
        if {$stages < 1} {
            continue
        }
        # Repeaters evenly along the straight line from the driver to the cluster's centre
        set from $net
        for {set k 1} {$k <= $stages} {incr k} {
            set name clkrep_[incr ::repeater_count]
            set repeater [odb::dbInst_create $::block $master $name]
            set out [odb::dbNet_create $::block ${name}_net]
            $out setSigType CLOCK
            [$repeater findITerm A] connect $from
            [$repeater findITerm Y] connect $out
            set f [expr {double($k) / ($stages + 1)}]
            place_at $repeater [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]
            set from $out
            incr added
        }
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $from
        }
    }
    return $added
}

# Route globally and measure
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing
lassign [measure before] leaves trunks line
set lines [list $line]

for {set round 1} {$round <= $ROUNDS && ([llength $leaves] || [llength $trunks])} {incr round} {
    global_route -start_incremental
    set copies 0
    set repeaters 0
    foreach net $trunks {
        incr repeaters [repeat_trunk $net]
    }
    foreach net $leaves {
        # A leaf that a repeater chain now drives is split on its own net as before
        incr copies [split_leaf $net $round]
    }
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lassign [measure "round $round"] leaves trunks line
    lappend lines [format "%s (%d leaf copies, %d trunk repeaters added)" $line $copies $repeaters]
}

set report [open $build/clock_routes_report.txt w]
puts $report "# Clock nets on the global routes at TT, written by flow/clock_routes.tcl"
puts $report [join $lines \n]
close $report
puts [exec cat $build/clock_routes_report.txt]
write_db $build/clock_routes.odb
