# Nantong-ACQ targeted ECO, second hold round on the routed database
#
# flow/eco_fix.tcl counts each endpoint's hold buffers from the route stage's extraction in one round,
# and its route changes the wires around them. This stage reads the extraction of that stage's routed
# database and puts buffers beside every endpoint still under the target, in the same way, and routes
# the changed nets again. In run 024, after the first round, sign-off read hold at -1.2 ps at FF on five
# endpoints that the first round had read above its 3 ps target, and at -1.5 ps at SS from scan_in[12],
# a path from an input port, which the multi-corner session reads better than sign-off does. Wider
# targets in the first round (6 ps between registers, 15 ps from input ports; run 025) put 673 buffers
# in, and the route stalled at 73 violations, 41 of them shorts at new buffers' pins; here the wide
# target applies to paths from input ports only, and only to what the first round left.

set build $::env(BUILD_DIR)
set fix $::env(ECO_FIX)
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts "eco_fix_hold: $line"
}
proc write_report {} {
    set report [open $::build/eco_fix_hold_report.txt w]
    puts $report "# Second hold round of the targeted ECO, written by flow/eco_fix_hold.tcl"
    foreach line $::report_lines {
        puts $report $line
    }
    close $report
}

# Pass the database on unchanged with ECO_FIX=0
if {!$fix} {
    file copy -force $build/eco_fix.odb $build/eco_fix_hold.odb
    file mtime $build/eco_fix_hold.odb [clock seconds]
    note "no targeted ECO asked for (ECO_FIX=0), eco_fix_hold.odb is eco_fix.odb unchanged"
    write_report
    exit
}

set_thread_count $::env(NUM_THREADS)
read_db $build/eco_fix.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The three corners that sign-off times
# The kit's ICG arcs carry the condition (ENA) + (!ENA * SE), so that OpenSTA passes no clock edge
# through a gate whose enable is held at 1, and the registers behind it read other latencies than in
# sign-off, which times them ('signoff help closing', asap7). This stage reads copies of the sequential
# libraries without that condition, written to the build folder.
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/eco_fix_hold_lib
proc unconditioned {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {!$count} {
        utl::error FLW 157 "no conditioned ICG arc in $path"
    }
    set copy $::build/eco_fix_hold_lib/[file tail $path]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}
define_corners ss tt ff
foreach corner {ss tt ff} {
    set tag [string toupper $corner]
    foreach flavour {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
            if {$group eq "SEQ"} {
                set library [unconditioned $library]
            }
            read_liberty -corner $corner $library
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# The extraction that flow/eco_fix.tcl wrote of its routed database
if {![file exists $build/eco_fix.spef]} {
    utl::error FLW 156 "no extraction of eco_fix.odb at $build/eco_fix.spef"
}
read_spef $build/eco_fix.spef

# Figures
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc timing_line {} {
    return [format "setup at ss %.1f ps; hold at ss %.1f, tt %.1f, ff %.1f ps" \
        [slack_ps ss max] [slack_ps ss min] [slack_ps tt min] [slack_ps ff min]]
}
note "before    [timing_line] (extraction of eco_fix.odb)"

# Targets, in ps: as in flow/eco_fix.tcl between registers, and 15 ps on paths from an input port
set ::hold_target {ff 3.0 tt 8.0 ss 8.0}
set ::hold_port_target 15.0
set ::hold_cell BUFx2_ASAP7_75t_L

# Record each net's pins, so that only changed nets are routed again
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mixed parasitics: the extraction for unchanged nets, placement estimates for changed ones
proc mixed_parasitics {} {
    set names {}
    dict for {name pins} $::pins_before {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [net_pins $net] ne $pins} {
            lappend names $name
        }
    }
    set listing [open $::build/eco_fix_hold_changed_nets.txt w]
    puts $listing [join $names \n]
    close $listing
    exec python3 flow/spef_filter.py $::build/eco_fix.spef $::build/eco_fix_hold_mixed.spef \
        $::build/eco_fix_hold_changed_nets.txt
    estimate_parasitics -placement
    read_spef $::build/eco_fix_hold_mixed.spef
    return [llength $names]
}

# Hold: buffers beside each endpoint under the target
# Buffers go in front of the endpoint's pin, so that no other load of the driving net sees them. Each
# endpoint gets as many as its worst corner needs, counted from the extraction in one round: a placement
# estimate of the reconnected nets does not serve here. In a scratch session on run 022's database the
# driving nets, once estimated, lost the routed detours that the extraction had (scan_in[10]'s input
# buffer drove 0.47 fF in place of 26 fF), and hold read -35 to -48 ps after one round of buffers, where
# the extraction had read -11 to -16 ps; repairing against that estimate adds buffers that are not
# needed, as in run 023. The router routes each driving net to the buffer where the pin was, so the
# extraction after the route is what this stage reports, and sign-off judges.
# A buffer adds at least about 8 ps at FF, 11 ps at TT and 16 ps at SS beside a register's pin (the
# hold buffers of the route stage, run 022); an endpoint takes buffers only where its setup slack at SS
# leaves 25 ps for each and 20 ps over.
set ::hold_step {ff 8.0 tt 11.0 ss 16.0}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set needs {}
set pins {}
foreach scene {ff tt ss} {
    foreach path [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $scene] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_port_target] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set target [expr {[[get_property $path startpoint] is_top_level_port] ? $::hold_port_target \
            : [dict get $::hold_target $scene]}]
        if {[get_property $path slack] >= $target} {
            continue
        }
        set name [get_full_name $pin]
        set count [expr {max(1, int(ceil(($target - [get_property $path slack]) / [dict get $::hold_step $scene])))}]
        if {![dict exists $needs $name] || [dict get $needs $name] < $count} {
            dict set needs $name $count
            dict set pins $name $pin
        }
    }
}
set inserted 0
set skipped {}
set index 0
set counts {}
dict for {name count} $needs {
    set pin [dict get $pins $name]
    set setup [lindex [sta::find_timing_paths -path_delay max -to $pin -scenes [sta::find_scene ss] \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$setup ne "" && [get_property $setup slack] < 25.0 * $count + 20.0} {
        lappend skipped $name
        continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    for {set k 0} {$k < $count} {incr k} {
        incr index
        insert_buffer -buffer_cell $::hold_cell -load_pins $pin -location $location \
            -buffer_name eco_hold2_$index -net_name eco_hold2_net_$index
        incr inserted
    }
    dict incr counts $count
}
# One free site on each side of every new buffer
# Legalized against their locked neighbours, the buffers of run 024's first attempt left 43 violations
# that fifty passes of the detailed router did not remove, 22 of them M2 shorts between a buffer's net
# and a neighbour's at a pin.
set padded 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
detailed_placement
check_placement
set listing {}
dict for {count endpoints} [lsort -stride 2 -integer $counts] {
    lappend listing "$endpoints with $count"
}
note "hold      [dict size $needs] endpoints under the target ($::hold_target ps, $::hold_port_target ps from input ports); $inserted buffers ([join $listing {, }]), $padded new cells with a free site either side; [llength $skipped] left for setup[expr {[llength $skipped] ? ": [join $skipped {, }]" : ""}]"
set changed [mixed_parasitics]
note "hold      estimate after legalization, $changed routed nets changed: [timing_line] (extraction, placement estimates for changed nets)"
set overflow_report $build/eco_fix_hold_congestion.rpt
file delete -force $overflow_report
global_route -end_incremental -allow_congestion -congestion_report_file $overflow_report
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Remove the wires of the changed nets
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
note "route     $changed nets with changed pins to route; $inserted hold buffers"

# Route the changed nets in detail
# The router can stop with DRT-1231 (a pin without an access point) on a cell that the ECO did not touch
# (runs 018, 019 and 023). The wires of the nets on each cell that it names are then removed, and the
# route runs again, up to three more times.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
    }
    return $inst
}
# The tree's non-default rules are taken off the nets for the route and put back after it. With them,
# the detailed router reads spacing violations on wires that the route stage left clean: in a scratch
# session on run 022's route.odb with two clock leaves to route, 1,387 after its first pass (749 on M1
# and 625 on M2, metal spacing), and run 023's route stalled at 1,081 such, 691 of them between tree root
# nets and the rails. Without the rules the same scratch route read 10 violations at 80% of its first
# pass. Sign-off's rule deck judges the wires by the kit's own spacing.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set rules [$net getName] [$rule getName]
        $net setNonDefaultRule NULL
    }
}
note "route     non-default rules taken off [dict size $rules] nets for the route"
set failure ""
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build/eco_fix_hold_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$status} {
        set failure [expr {[drt::detailed_route_num_drvs] ? "left [drt::detailed_route_num_drvs] violations" : ""}]
        break
    }
    set failure "stopped by the tool: $message"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 4 || ![llength $pins]} {
        break
    }
    set names {}
    foreach {match pin} $pins {
        lappend names $pin
        set inst [find_inst [string range $pin 0 [string last / $pin]-1]]
        if {$inst eq "NULL"} {
            utl::error FLW 158 "DRT-1231 names $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    note "route     attempt $attempt $failure at [join $names {, }]; their nets' wires removed"
}
if {$failure ne ""} {
    note "route     $failure"
    write_report
    utl::error FLW 159 "the second hold round's route $failure, see $build/eco_fix_hold_drc.rpt"
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
write_db $build/eco_fix_hold.odb

# Extract for the report
# The database is written before the extraction, which drops the router's patches in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_fix_hold.spef
read_spef $build/eco_fix_hold.spef
note "routed    [timing_line] (extraction of eco_fix_hold.odb)"

write_report
