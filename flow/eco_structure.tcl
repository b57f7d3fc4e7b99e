# Nantong-ACQ ECO, structural phase: sourced by flow/eco.tcl with ECO_PHASE=structure
#
# Setup sizing where the routed slack is short, tie fanout, port buffers, clock trunks and leaves and the
# ring clock's latency, legalized and routed globally. flow/eco.tcl then routes the changed nets in detail
# and extracts them, so that the hold and slew repairs of the second phase see the routed result.

# Repair setup on the extracted wires, where it is short
# Sizing, threshold swaps and pin swaps only: buffering a routed net stopped with RSZ-0074 on run 008
# (no tree from the global routes of u_fft/_02447_). Every resized cell's nets are routed again, so the
# repair runs only where the routed slack is under 5 ps, and to that margin: in run 017 a 15 ps margin
# over a routed +6.6 ps resized cells on nearly every path near it, and with the tie cells and the leaf
# splits the ECO had 8,899 nets to route again. The last round's threshold swaps, which need no new
# wires, take back what the reroute costs.
if {[slack_ps ss max] < 5.0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    lappend lines "sizing    [timing_line]"
    puts "eco: after sizing, [timing_line]"
} else {
    lappend lines "sizing    none, setup at ss is 5 ps or more"
    puts "eco: no sizing, setup at ss is 5 ps or more"
}

# Give each tie cell one load
# Synthesis maps one tie cell to each module; in u_capture one TIELOx1 drove 321 constant inputs with a
# 2.2 ns slew at ss (run 008). The repair gives every load a tie cell of its own beside it.
set ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        incr ties
    }
}
# repair_tie_fanout takes every tie cell out and puts new ones back, which in run 017 changed 393 nets
# that already had a tie cell of their own, so it runs only where a tie cell drives more than one load.
set shared 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
                incr shared
            }
        }
    }
}
if {$shared} {
    foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
        repair_tie_fanout -separation 1.0 $port
    }
}
set ties_after 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        incr ties_after
    }
}
lappend lines "ties      $ties tie cells before, $ties_after after; $shared drove more than one load"
puts "eco: $ties tie cells before, $ties_after after; $shared drove more than one load"

# Buffer the ports that meet logic directly
# Chip integration expects a buffer at every port that switches. Ports that already meet only buffers
# keep them; the clock ports are left to the tree.
proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc place_beside {inst box} {
    # Put a new cell inside the core next to a pin box; legalization finds its site.
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $name in {clk ring_clk}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    # The port moves to a new net and the buffer joins the two.
    set index [llength $buffered]
    set outer [odb::dbNet_create $block port_buffer_net_$index]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
    $bterm disconnect
    $bterm connect $outer
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    }
    place_beside $buffer [[lindex [$bterm getBPins] 0] getBBox]
    lappend buffered $name
}
lappend lines "ports     [llength $buffered] buffered: [join $buffered {, }]"
puts "eco: [llength $buffered] ports buffered: [join $buffered {, }]"

# Strengthen the slow clock trunks
# The tree stage splits every wide clock net, trunks included, and hangs the copies of a trunk buffer on
# the net that fed it. In run 017 one such net (net20208, driven by wire20227) ran along the macro row
# from x = 95 to 209 um to the copies of wire20226, where the macros leave only M5 to M7 to the clock:
# routed, it reached 0.415 ns of slew at ss at wire20226_split4/A, against the library's 320 ps, and the
# three bank gates below it arrived 55 to 59 ps later than on the tree's estimate. Every clock net that
# drives buffers, inverters or gates and reaches a sink with more than 150 ps at any corner gets a
# stronger driver, a size at a time up to BUFx24, with the extracted wire kept: the net and its pins
# stay, so its parasitics stand, and only the driver's two nets are routed again.
set trunk_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}
sta::worst_slack_cmd max
set upsized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
        }
    }
    if {$driver eq "NULL" || !$trunk} {
        continue
    }
    set inst [$driver getInst]
    set before [worst_sink_slew $net]
    if {$before <= 150.0} {
        continue
    }
    # A buffer of another size starts from the largest listed size below its own strength.
    set index [lsearch -exact $trunk_sizes [[$inst getMaster] getName]]
    if {$index < 0} {
        if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> strength]} {
            lappend upsized [format "%s (driven by %s, %.0f ps, left)" [$net getName] [[$inst getMaster] getName] $before]
            continue
        }
        set index -1
        foreach size $trunk_sizes {
            regexp {^BUFx(\d+)} $size -> listed
            if {$listed < $strength} {
                incr index
            }
        }
    }
    set after $before
    while {$after > 150.0 && $index < [llength $trunk_sizes] - 1} {
        incr index
        $inst swapMaster [[ord::get_db] findMaster [lindex $trunk_sizes $index]]
        sta::worst_slack_cmd max
        set after [worst_sink_slew $net]
    }
    lappend upsized [format "%s (%s, %.0f to %.0f ps)" [$net getName] [lindex $trunk_sizes $index] $before $after]
}
lappend lines "trunks    [llength $upsized] clock trunk nets over 150 ps: [join $upsized {, }]"
puts "eco: [llength $upsized] clock trunk nets over 150 ps: [join $upsized {, }]"

# Split the wide clock leaves
# A leaf buffer placed away from its registers drove them over 74 um of wire with a 195 ps slew at tt
# (run 008), against 60 ps. Every clock net whose sinks see more than 50 ps at any corner is split into
# clusters of at most 24 um half-perimeter, each driven by a copy of its buffer at the cluster's centre
# and fed from the same net, so that no sink gains a level.
# Only leaf nets are split, whose sinks are registers, clock gates' latches excluded, or macros. On run
# 011 a trunk net below a clock gate (13 buffers, 68 ps at ss) was split too: its 12 copies hung on the
# gate's output, which then drove 54.6 fF with a 183 ps slew, and each copy took 138 ps, so the peak
# unit's registers were clocked 50 ps late (extracted, before and after that ECO).
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clusters {sinks span} {
    # sinks: {iterm x y} lists, halved across their longer side until each fits the span
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $span] [clusters [lrange $sorted $half end] $span]]
}
sta::worst_slack_cmd max
set wide {}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength $sinks] < 2} {
        continue
    }
    set leaf 1
    foreach iterm $sinks {
        if {[regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
    }
    set worst 0.0
    foreach iterm $sinks {
        set slew [get_property [sta_pin $iterm] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 50.0} {
        if {$leaf} {
            lappend wide [list $net $driver $sinks $worst]
        } else {
            incr trunks
        }
    }
}
set clones 0
set span [expr {24 * $dbu}]
foreach entry $wide {
    lassign $entry net driver sinks worst
    set inst [$driver getInst]
    set master [$inst getMaster]
    set feed [[$inst findITerm A] getNet]
    set groups [clusters [lmap iterm $sinks {concat $iterm [pin_centre $iterm]}] $span]
    set index 0
    foreach group $groups {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        if {$index == 0} {
            set buffer $inst
        } else {
            set name [$inst getName]_split$index
            set buffer [odb::dbInst_create $block $master $name]
            set leaf [odb::dbNet_create $block [$net getName]_split$index]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $leaf
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr clones
        }
        set box [$block getCoreArea]
        $buffer setPlacementStatus PLACED
        $buffer setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}] \
            [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
        incr index
    }
}
lappend lines "clock     [llength $wide] leaves over 50 ps split, $clones buffers added; $trunks trunk nets over 50 ps left"
puts "eco: [llength $wide] clock leaves over 50 ps split, $clones buffers added; $trunks trunk nets over 50 ps left"

# Arrival of the clock's rising edge at a pin: late at ss and early at ff, in ps
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach {scene side} {ss max ff min} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_scene] || $path_scene ne $scene} {
                    continue
                }
                set time [expr {[$path arrival] * 1e12}]
                if {![dict exists $found $scene]
                        || ($side eq "max" ? $time > [dict get $found $scene] : $time < [dict get $found $scene])} {
                    dict set found $scene $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# Delay the ring clock to the core clock's arrival at the ring's core registers
# Mode shift times clk and ring_clk together. The ring's configuration hold registers (ring_clk) feed the
# cfg registers (clk) in u_ring, and the ring tree reached its registers about 140 ps before the core tree
# reached those (run 008, ff), so their hold failed by up to 149 ps in shift. Buffers at the ring clock's
# entry close the gap; in function the ring clock is asynchronous, and its latency costs nothing there.
proc ring_gap {} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]
        if {![string match u_ring/* $name]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set times [arrivals $pin]
        if {[dict size $times] != 2} {
            continue
        }
        foreach scene {ss ff} {
            dict lappend sums "$clock $scene" [dict get $times $scene]
        }
    }
    set gap {}
    foreach scene {ss ff} {
        foreach clock {clk ring_clk} {
            if {![dict exists $sums "$clock $scene"]} {
                utl::error FLW 141 "no $clock register in u_ring has a propagated clock"
            }
            set values [dict get $sums "$clock $scene"]
            set mean($clock) [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
        }
        dict set gap $scene [expr {$mean(clk) - $mean(ring_clk)}]
    }
    return $gap
}
proc ::tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}
set gap [ring_gap]
set ring_pin [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set delays 0
while {min([dict get $gap ss], [dict get $gap ff]) > 15.0 && $delays < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk \
        -location [list [expr {([$ring_pin xMin] + [$ring_pin xMax]) / 2.0 / $dbu}] \
            [expr {[$ring_pin yMin] / double($dbu) - 4.0}]] \
        -buffer_name ring_clk_delay$delays -net_name ring_clk_delayed
    incr delays
    set gap [ring_gap]
}
set gap_line [format "ring clock %d delay buffers; core minus ring arrival in u_ring %.1f ps at ss, %.1f ps at ff" \
    $delays [dict get $gap ss] [dict get $gap ff]]
lappend lines $gap_line
puts "eco: $gap_line"

# Legalize the new and resized cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
check_placement
end_global_routes
