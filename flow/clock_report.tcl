# Nantong-ACQ clock report

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/cts.odb"}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/clock_report.txt"}]
if {![file exists $database]} {
    utl::error FLW 120 "no database $database"
}
puts "clock_report: reading $database"
read_db $database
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

# Tell cell kinds by master
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Gate or port that clocks a pin, through buffers and inverters
proc branch_of {iterm} {
    global branch_of_net
    set net [$iterm getNet]
    set walked {}
    while {1} {
        if {$net eq "NULL"} {
            set branch unclocked
            break
        }
        if {[info exists branch_of_net($net)]} {
            set branch $branch_of_net($net)
            break
        }
        lappend walked $net
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set branch $port
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            set branch unclocked
            break
        }
        if {[is_gate $driver]} {
            set branch [$driver getName]
            break
        }
        if {![is_repeater $driver]} {
            set branch unclocked
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    foreach net $walked {
        set branch_of_net($net) $branch
    }
    return $branch
}

# Check that the tree exists
# A port that still drives registers or gates itself has no tree.
set clock_buffers 0
foreach inst [$block getInsts] {
    set driven [$inst findITerm Y]
    if {[is_repeater $inst] && $driven ne "NULL" && [$driven getNet] ne "NULL" && [[$driven getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
    }
}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 121 "no clock port $port"
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![is_repeater [$iterm getInst]]} {
            incr direct
        }
    }
    if {$direct || !$clock_buffers} {
        utl::error FLW 122 "clock $port has no tree: its port drives $direct registers, gates or macros directly"
    }
}
puts "clock_report: $clock_buffers clock buffers"

# Check the unit gates
set units {capture fft crossbar lanes code_load peak}
foreach unit $units {
    if {[$block findInst u_gate_$unit/u_icg] eq "NULL"} {
        utl::error FLW 123 "no unit clock gate u_gate_$unit/u_icg"
    }
}

# Time the propagated clocks
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
# Extract the routed wires, or estimate them before routing
# CLOCK_SPEF reads a routed database's own extraction, CLOCK_GLOBAL_ROUTE routes globally first, and
# CLOCK_LAYER sets the layer of the estimate.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "parasitics of $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # extract_parasitics does not annotate the timer: the SPEF is written and read back
    set spef [file rootname $output].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted parasitics"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
    # Route globally as flow/route.tcl does, so that a tree can be judged before detailed routing
    set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.25
    pin_access
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "parasitics of the global routes"
    puts [format "clock_report: at global route, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" \
        [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]]
} else {
    source $platform/setRC.tcl
    set layer [expr {[info exists ::env(CLOCK_LAYER)] ? $::env(CLOCK_LAYER) : "M5"}]
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    set parasitics "placement parasitics and clock wires estimated on $layer"
}
sta::worst_slack_cmd max

# Arrival of the clock's rising edge at a pin: late at ss and early at ff, in ps
# An inverted clock reaches the pin as a fall, so both transitions are searched.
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

# Collect the register clock pins by branch
set unclocked 0
set branch_pins {}
set register_times {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set branch [branch_of $iterm]
    set times [arrivals $pin]
    if {$branch eq "unclocked" || [dict size $times] != 2} {
        incr unclocked
        continue
    }
    dict lappend branch_pins $branch $times
    dict set register_times [[$iterm getInst] getName] $times
}
if {$unclocked} {
    utl::error FLW 124 "$unclocked register clock pins have no propagated clock"
}

# Find the parent of every gate and check that each clocks something
set parent_of {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set name [$inst getName]
    dict set parent_of $name [branch_of [$inst findITerm CLK]]
    if {![dict exists $branch_pins $name]} {
        set children 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr children
            }
        }
        if {!$children} {
            utl::error FLW 125 "clock gate $name clocks nothing"
        }
    }
}

# Statistics of a list of {ss time ff time}
proc spread {times scene} {
    set values [lmap entry $times {dict get $entry $scene}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean [expr {$high - $low}]]
}

# Write the report
set report [open $output w]
puts $report "# Clock report, written by flow/clock_report.tcl from $database"
puts $report "# Arrival of the clock's rising edge in ps, late at ss and early at ff, with $parasitics."
puts $report ""
puts $report "Clocks"
puts $report [format "%-10s %6s   %-31s   %-31s" clock sinks "ss min / max / mean / skew" "ff min / max / mean / skew"]
foreach clock {clk ring_clk} {
    set times {}
    dict for {branch entries} $branch_pins {
        set root $branch
        while {[dict exists $parent_of $root]} {
            set root [dict get $parent_of $root]
        }
        if {$root eq $clock} {
            lappend times {*}$entries
        }
    }
    lassign [spread $times ss] ss_low ss_high ss_mean ss_skew
    lassign [spread $times ff] ff_low ff_high ff_mean ff_skew
    puts $report [format "%-10s %6d   %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f" $clock [llength $times] \
        $ss_low $ss_high $ss_mean $ss_skew $ff_low $ff_high $ff_mean $ff_skew]
    puts "clock_report: $clock [llength $times] sinks, insertion [format %.1f $ss_high] ps and skew [format %.1f $ss_skew] ps at ss"
}

# Sum the branches by the gate nearest the clock root (the unit gates, and the memory wrappers' gates
# that hang on clk directly), so that a branch that is off shows at the level where the tree balances
puts $report ""
puts $report "Top branches (every register below each gate on a clock root, or on the root itself)"
puts $report [format "%-44s %-10s %5s   %-27s   %-27s" branch clock regs "ss min / max / mean / skew" "ff min / max / mean / skew"]
set top_pins {}
dict for {branch entries} $branch_pins {
    set top $branch
    while {[dict exists $parent_of $top] && [dict exists $parent_of [dict get $parent_of $top]]} {
        set top [dict get $parent_of $top]
    }
    dict lappend top_pins $top {*}$entries
}
foreach top [lsort [dict keys $top_pins]] {
    set entries [dict get $top_pins $top]
    set root [expr {[dict exists $parent_of $top] ? [dict get $parent_of $top] : $top}]
    lassign [spread $entries ss] ss_low ss_high ss_mean ss_skew
    lassign [spread $entries ff] ff_low ff_high ff_mean ff_skew
    puts $report [format "%-44s %-10s %5d   %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f" $top $root \
        [llength $entries] $ss_low $ss_high $ss_mean $ss_skew $ff_low $ff_high $ff_mean $ff_skew]
}

puts $report ""
puts $report "Gated branches (registers clocked through buffers only from the gate or port)"
puts $report [format "%-44s %-26s %5s %6s   %-27s   %-27s" branch parent regs "gate" \
    "ss min / max / mean / skew" "ff min / max / mean / skew"]
foreach branch [lsort [dict keys $branch_pins]] {
    set entries [dict get $branch_pins $branch]
    lassign [spread $entries ss] ss_low ss_high ss_mean ss_skew
    lassign [spread $entries ff] ff_low ff_high ff_mean ff_skew
    if {[dict exists $parent_of $branch]} {
        set parent [dict get $parent_of $branch]
        set gate_time [format %6.1f [dict get [arrivals [get_pins $branch/CLK]] ss]]
    } else {
        set parent -
        set gate_time "     -"
    }
    puts $report [format "%-44s %-26s %5d %6s   %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f" $branch $parent \
        [llength $entries] $gate_time $ss_low $ss_high $ss_mean $ss_skew $ff_low $ff_high $ff_mean $ff_skew]
}

# Compare the macro clock pins with their wrappers' registers
puts $report ""
puts $report "Macro clock pins against the mean of their wrapper's registers"
puts $report [format "%-26s %-34s %8s %8s %8s %8s" pin net ss "ss diff" ff "ff diff"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 126 "$name/clk is on no net"
    }
    set times [arrivals [get_pins $name/clk]]
    if {[dict size $times] != 2} {
        utl::error FLW 127 "$name/clk has no propagated clock"
    }
    set wrapper [string range $name 0 [string last / $name]]
    set wrapper_times [dict values [dict filter $register_times key $wrapper*]]
    if {![llength $wrapper_times]} {
        utl::error FLW 128 "no registers in $wrapper"
    }
    set ss_mean [lindex [spread $wrapper_times ss] 2]
    set ff_mean [lindex [spread $wrapper_times ff] 2]
    puts $report [format "%-26s %-34s %8.1f %8.1f %8.1f %8.1f" $name/clk [[$iterm getNet] getName] \
        [dict get $times ss] [expr {[dict get $times ss] - $ss_mean}] \
        [dict get $times ff] [expr {[dict get $times ff] - $ff_mean}]]
}
close $report
puts "clock_report: wrote $output"
