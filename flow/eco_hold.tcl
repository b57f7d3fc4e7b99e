# Nantong-ACQ ECO, repair phase: sourced by flow/eco.tcl with ECO_PHASE=repair
#
# Slew and hold repair on the extraction of the structural phase's routed database.

# Repair slew and hold on the extracted wires
# The repairs run on the extraction of the structural phase's route, read over a placement estimate, so
# that only the nets that this phase makes or reconnects are estimated: on run 011's database the
# global-route estimate of every net read hold at -143.9 ps where the routed result was -33.0 ps, and
# setup at +110.8 ps where it was -118.3 ps.
# repair_design runs on the same parasitics. On the global-route estimate it stopped with RSZ-0074 (no
# tree from the global routes of a net that the ECO had not routed) in runs 013, 016 and 017, before it
# had repaired the slew. Sign-off holds every pin to the library's 320 ps at ss; the margin leaves room
# for the reroute. A refusal of the tool leaves the repairs made so far, and the report says so.
# The nets whose pins were connected or moved are left out of the extraction that is read back, so that
# they keep their estimate; a cell that was only resized keeps its nets' extraction. In run 018 the split
# leaves kept their full routed wire in it while the timer dropped the pins that had left them (STA-1651).
proc shape {pins} {
    # A net's pins without their cells' masters
    return [lmap pin $pins {lreplace $pin 1 1}]
}
proc mixed_parasitics {} {
    set names {}
    dict for {name pins} $::pins_before {
        if {![dict exists $::wired $name]} {
            continue
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [shape [net_pins $net]] ne [shape $pins]} {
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
# Clear the cells that stopped the structural phase's route
# DRT-1231 (a pin without an access point) stopped the structural phase's route on cells that it had not
# changed (u_code_0/port_addr[3]_reg/SI in runs 018 and 019, both in the third pass). Their nets' wires
# are removed here as well, so that this phase's route finds them unrouted from its first pass.
set cleared 0
foreach line $lines {
    if {[regexp {^route +attempt \d+ .* at (.*); \d+ nets' wires removed$} $line -> names]} {
        foreach pin [split $names ,] {
            set pin [string trim $pin]
            set cell [string range $pin 0 [string last / $pin]-1]
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $cell]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 147 "the structural phase named $pin, whose cell is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
    }
}
puts "eco: $cleared nets' wires removed on the cells that stopped the structural phase's route"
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
