# Scan chain stitching
# Run after global placement, in the session that holds the database. Set scan_report to move the report.

set block [ord::get_db_block]
set chain_count 16
if {![info exists scan_report]} {
    set scan_report build/nantong_acq/scan_chains.txt
}

# Clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return unclocked
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return unclocked
        }
    }
}

# Output net of a pin, created if the pin drives nothing
proc scan_output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Collect scan flops with their place and clock
set flops {}
set clock_of [dict create]
set place_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict set place_of $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set clock_of $inst [scan_clock_root [$inst findITerm CLK]]
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
}
set domains [dict create]
dict for {inst clock} $clock_of {
    dict incr domains $clock
}
puts "scan_stitch: $flop_count scan flops, by clock: $domains"
if {[dict exists $domains unclocked]} {
    error "scan_stitch: [dict get $domains unclocked] scan flops have no clock port"
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]

# Synchronizer first stages: D comes from a flop of another clock through at most two gates
proc scan_first_stage {inst clock_of} {
    set own [dict get $clock_of $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[dict exists $clock_of $driver]} {
                    if {[dict get $clock_of $driver] ne $own} {
                        return 1
                    }
                } elseif {![regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$driver getMaster] getName]]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Synchronizer stages: a first stage, or a flop whose D comes from one through at most two gates
proc scan_sync_stage {inst clock_of} {
    if {[scan_first_stage $inst $clock_of]} {
        return 1
    }
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                if {[dict exists $clock_of $driver]} {
                    if {[scan_first_stage $driver $clock_of]} {
                        return 1
                    }
                } elseif {![regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$driver getMaster] getName]]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Flops sorted from west to east
proc scan_by_x {members place_of} {
    set keyed [lmap inst $members {list [lindex [dict get $place_of $inst] 0] $inst}]
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Snake order: columns of equal count, down and up in turn
proc scan_snake {members place_of columns start_down} {
    set by_x [scan_by_x $members $place_of]
    set count [llength $by_x]
    set order {}
    set down $start_down
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set keyed [lmap inst [lrange $by_x $first $last] {list [lindex [dict get $place_of $inst] 1] $inst}]
        set direction [expr {$down ? "-decreasing" : "-increasing"}]
        lappend order {*}[lmap pair [lsort -integer -index 0 $direction $keyed] {lindex $pair 1}]
        set down [expr {!$down}]
    }
    return $order
}

# Cut the flops into chains by x, each four columns wide, so that a chain starts and ends at the
# north edge where the scan pins are. Flops of other clocks go as one segment in the middle of the
# chain, where the snake turns at the north edge again, so that both scan pins meet core-clock flops
# and keep the core clock's port budgets. A lockup latch sits at either end of that segment.
set by_x [scan_by_x $flops $place_of]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $by_x [expr {$chain * $flop_count / $chain_count}] [expr {($chain + 1) * $flop_count / $chain_count - 1}]]
    set main {}
    set other {}
    foreach inst $members {
        if {[dict get $clock_of $inst] eq $main_clock} {
            lappend main $inst
        } else {
            lappend other $inst
        }
    }
    set order [scan_snake $main $place_of [expr {min(4, [llength $main])}] 1]

    # Group the flops of one clock branch
    # Flops behind the same gate get their clock within a few ps of each other, while branches differ by
    # up to 100 ps. Each branch is taken whole where the snake first meets it, so that few scan hops
    # cross branches and need hold buffers.
    set groups [dict create]
    foreach inst $order {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set order [concat {*}[dict values $groups]]
    foreach clock [lsort -unique [lmap inst $other {dict get $clock_of $inst}]] {
        set segment {}
        foreach inst $other {
            if {[dict get $clock_of $inst] eq $clock} {
                lappend segment $inst
            }
        }
        set middle [expr {2 * [llength $order] / 4}]
        set segment [scan_snake $segment $place_of [expr {max(1, int(sqrt([llength $segment] / 8)))}] 1]
        set order [concat [lrange $order 0 [expr {$middle - 1}]] $segment [lrange $order $middle end]]
    }

    # Keep synchronizer stages off the chain's exits
    # A flop that hands over to a lockup latch or to scan_out would give the synchronizer a second load,
    # so the nearest flop of the same clock that is no synchronizer stage takes its place.
    set exits {}
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        if {[dict get $clock_of [lindex $order $index]] ne [dict get $clock_of [lindex $order [expr {$index + 1}]]]} {
            lappend exits $index
        }
    }
    lappend exits [expr {[llength $order] - 1}]
    foreach exit $exits {
        set clock [dict get $clock_of [lindex $order $exit]]
        for {set index $exit} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {[dict get $clock_of $candidate] ne $clock} {
                set index -1
                break
            }
            if {![scan_sync_stage $candidate $clock_of]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain has no flop of $clock that can leave it at stage $exit"
        }
        if {$index != $exit} {
            set order [linsert [lreplace $order $index $index] $exit $candidate]
        }
    }
    lappend chains $order
}

# Pair chains with scan ports from west to east
set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
    set x 0
    foreach port [list scan_in\[$index\] scan_out\[$index\]] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $port"
        }
        set pin_box [$bterm getBBox]
        set x [expr {$x + [$pin_box xMin]}]
    }
    lappend pairs [list $x $index]
}
set ports [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]

# Stitch each chain
# SDFH has only QN, so every flop passes on the inverse of what it holds and the chain inverts at each
# stage. The shift test accounts for the parity.
set lockup_count 0
set summary {}
set listing {}
foreach order $chains port $ports {
    set head [[$block findBTerm scan_in\[$port\]] getNet]
    if {$head eq "NULL"} {
        set head [odb::dbNet_create $block scan_in_$port]
        [$block findBTerm scan_in\[$port\]] connect $head
    }
    set source $head
    set previous ""
    set lockups 0
    set length 0
    set stage 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous ne ""} {
            set source [scan_output_net $block [$previous findITerm QN] scan_q_${port}_$stage]
            lassign [dict get $place_of $previous] x0 y0
            lassign [dict get $place_of $inst] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

            # Insert a lockup latch where the clock changes
            # DLLx1 is open while its clock is low, so the data launched on one clock's edge is held
            # through the other clock's edge whatever the skew between them.
            if {[dict get $clock_of $inst] ne [dict get $clock_of $previous]} {
                set flavour [lindex [split [[$previous getMaster] getName] _] end]
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_${port}_$lockups]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $source
                set source [odb::dbNet_create $block scan_lockup_${port}_${lockups}_q]
                [$latch findITerm Q] connect $source
                $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                $latch setPlacementStatus PLACED
                incr lockups
                incr lockup_count
            }
        }
        $scan_input connect $source
        lappend listing [list $port $stage [string map {\\ ""} [$inst getName]] [dict get $clock_of $inst]]
        set previous $inst
        incr stage
    }

    # Move scan_out from its tie to the chain tail
    set tail [scan_output_net $block [$previous findITerm QN] scan_out_$port]
    set bterm [$block findBTerm scan_out\[$port\]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $tail
    set dead [list $old]
    while {[llength $dead]} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach driver $drivers {
            if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend dead [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $net
    }
    lappend summary [list $port [llength $order] $lockups $length [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [$previous getName]]]
}
puts "scan_stitch: $chain_count chains, $lockup_count lockup latches"

# Check clock gates
set gates 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "scan_stitch: clock gate [$inst getName] has SE off scan_en"
        }
        incr gates
    }
}
puts "scan_stitch: $gates clock gates with SE on scan_en"

# Write the chain report
file mkdir [file dirname $scan_report]
set report [open $scan_report w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report "# $flop_count scan flops in $chain_count chains, $lockup_count lockup latches, [llength [lsort -unique [dict values $clock_of]]] clocks"
puts $report "# Every stage inverts (SI takes the previous QN)."
puts $report [format "%-6s %6s %8s %10s  %s" chain flops lockups length_um "head -> tail"]
foreach row [lsort -integer -index 0 $summary] {
    lassign $row port count lockups length head tail
    puts $report [format "%-6d %6d %8d %10.1f  %s -> %s" $port $count $lockups [expr {$length / 1000.0}] $head $tail]
}
puts $report ""
puts $report [format "%-6s %6s %-10s %s" chain stage clock flop]
foreach row [lsort -integer -index 0 $listing] {
    lassign $row port stage name clock
    puts $report [format "%-6d %6d %-10s %s" $port $stage $clock $name]
}
close $report
puts "scan_stitch: wrote $scan_report"
