# Nantong-ACQ ECO on the routed database
#
# The ECO makes the structural fixes that sign-off asks of a routed block (tie fanout, port buffers, clock
# trunks and leaves, the ring clock's latency), repairs on extracted parasitics, legalizes the new and
# resized cells with every routed cell locked, and routes again only the nets whose pins it changed. A last round swaps
# threshold voltage only, which keeps every cell's footprint and pins, so the wires stand.

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/route.odb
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
file copy -force $build/route.spef $build/eco_before.spef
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
puts "eco: before, $before"
set lines [list "before    $before"]

# Keep the routed database when no repair is asked for
if {!$::env(ECO)} {
    file copy -force $build/route.odb $build/eco.odb
    # The copy keeps route.odb's date, and make would then take eco.odb as older than its stamp
    file mtime $build/eco.odb [clock seconds]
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

# Track the nets that the changes touch
# The repairs below swap pins and insert cells, and each change marks its nets for the global router.
global_route -start_incremental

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

# Repair slew and hold on the extracted wires
# The repairs run once every structural change above is legalized and routed globally, so that they see
# the split leaves, the stronger trunks, the ring clock's delay and the port buffers. In run 017 a hold
# repair ahead of those changes reached +10.5 ps at ff, and the changes then took it back to -18.1 ps.
# They run on the extraction of the routed wires, read over a placement estimate, so that only the nets
# that the ECO made or changed are estimated: on run 011's database the global-route estimate of every net
# read hold at -143.9 ps where the routed result was -33.0 ps, and setup at +110.8 ps where it was
# -118.3 ps. The global-route estimate is still reported beside it.
# repair_design runs on the same parasitics. On the global-route estimate it stopped with RSZ-0074 (no
# tree from the global routes of a net that the ECO had not routed) in runs 013, 016 and 017, before it
# had repaired the slew. Sign-off holds every pin to the library's 320 ps at ss; the margin leaves room
# for the reroute. A refusal of the tool leaves the repairs made so far, and the report says so.
estimate_parasitics -global_routing
lappend lines "global    [timing_line] (global-route estimate of every net)"
puts "eco: at global route, [timing_line]"
# The nets whose pins the ECO changed are left out of the extraction that is read back, so that they keep
# their estimate. In run 018 the split leaves kept their full routed wire in it while the timer dropped the
# pins that had left them (STA-1651), and the ECO read hold at -37.8 ps at ff where the timer read -19.6 ps
# before the changes; its hold repair then inserted 645 buffers against that figure.
proc mixed_parasitics {} {
    set names {}
    dict for {name pins} $::pins_before {
        if {![dict exists $::wired $name]} {
            continue
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [net_pins $net] ne $pins} {
            lappend names $name
        }
    }
    set listing [open $::build/eco_changed_nets.txt w]
    puts $listing [join $names \n]
    close $listing
    puts "eco: [llength $names] routed nets changed, left out of the extraction read back"
    puts [exec python3 flow/spef_filter.py $::build/eco_before.spef $::build/eco_mixed.spef \
        $::build/eco_changed_nets.txt]
    estimate_parasitics -placement
    read_spef $::build/eco_mixed.spef
}
proc slew_count {} {
    if {[catch {sta::max_slew_violation_count} count]} {
        return "not counted ($count)"
    }
    return $count
}
mixed_parasitics
lappend lines "mixed     [timing_line] (extracted wires, estimates for new and changed nets)"
puts "eco: on the extracted wires, [timing_line]"
# Hold is repaired to 5 ps at ff, which covers the hold that a block loses in flat timing at the top
# ('signoff help closing': 4 to 6 ps). The reroute of the changed nets lengthens data wires, which only
# adds to hold. A 10 ps margin (runs 017 and 018) cost more than the misses: run 018's extraction had 422
# endpoints under 0 ps at ff, 796 under 5 ps and 1,524 under 10 ps, and its ECO inserted about 2,900 hold
# cells (the detailed placer moved 2,980 new cells, though repair_timing counted 711) and changed 5,841
# nets, whose incremental route took two passes of half an hour and then stopped with DRT-1231.
# The repairs run in rounds until the legalized result holds. In run 018 one round reached -16.7 ps at ff
# and 3 slew violations after legalization moved its 645 hold buffers, from -37.8 ps and 5 before it.
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set slews_before [slew_count]
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
        puts "eco: the design repair stopped: $message"
        lappend lines "design    round $round stopped by the tool: $message"
    }
    set design_line "round $round, slew violations $slews_before before, [slew_count] after; [timing_line]"
    lappend lines "design    $design_line"
    puts "eco: design repair, $design_line"
    repair_timing -hold -hold_margin 5 -repair_tns 100
    detailed_placement
    check_placement
    end_global_routes
    mixed_parasitics
    set slews [slew_count]
    lappend lines "hold      round $round, [timing_line]; $slews slew violations (extracted wires, estimates for new and changed nets)"
    puts "eco: after hold repair round $round, [timing_line]; $slews slew violations"
    if {[slack_ps ff min] >= 0 && [slack_ps ss min] >= 0 && $slews eq "0"} {
        break
    }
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
    set status [catch {detailed_route -output_drc $::build/eco_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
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
    detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 1 -verbose 1
}
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route violations $violations"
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
    utl::error FLW 140 "the ECO route left $violations violations, see $build/eco_drc.rpt"
}
