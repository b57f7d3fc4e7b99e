# Nantong-ACQ targeted ECO on the routed database: clock leaves, late port registers and hold
#
# Three repairs on the extraction of the routed block, each aimed at a check that sign-off makes, with
# every routed cell locked:
#
# * Clock leaves. The clock stage (flow/clock_routes.tcl) measures the clock nets on its own global
#   routes, and the route stage then routes every net globally again. Some clock nets then lose their
#   short route: in run 022 the leaf of u_work_a_0's port_wdata registers had a guide straight over
#   u_work_a_1's macro on M6 in the clock stage, and one around the macro's top on M3 in the route stage,
#   and was routed there (140 um of wire for 42 um of half-perimeter, 152.8 ps of slew at TT against
#   60 ps). Every clock net with a sink over ::leaf_slew ps at TT gets the clock stage's guides back, and
#   is routed again in detail.
# * Port registers. A port register whose clock arrives more than ::port_target ps from the mean at
#   some corner gets faster (SLVT) copies of the buffers on its clock path, from its leaf up, one at a
#   time, as long as setup at SS stays at ::setup_floor ps or more. A swap between LVT and SLVT keeps the
#   cell's footprint and pins, so no wire changes.
# * Hold. Every endpoint under ::hold_target ps at some corner gets a buffer beside its pin, in rounds,
#   where its setup slack at SS leaves room for it. Only the new buffers move in legalization, and only
#   the nets whose pins changed are routed again.
#
# The decisions read the route stage's extraction, with placement estimates for the nets that this stage
# changes. Sign-off's own timing, after this stage, is what judges the result.

set build $::env(BUILD_DIR)
set fix $::env(ECO_FIX)
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts "eco_fix: $line"
}
proc write_report {} {
    set report [open $::build/eco_fix_report.txt w]
    puts $report "# Targeted ECO report, written by flow/eco_fix.tcl"
    foreach line $::report_lines {
        puts $report $line
    }
    close $report
}

# Pass the database on unchanged with ECO_FIX=0
if {!$fix} {
    file copy -force $build/eco.odb $build/eco_fix.odb
    file mtime $build/eco_fix.odb [clock seconds]
    note "no targeted ECO asked for (ECO_FIX=0), eco_fix.odb is eco.odb unchanged"
    write_report
    exit
}

set_thread_count $::env(NUM_THREADS)
read_db $build/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The three corners that sign-off times
# The kit's ICG arcs carry the condition (ENA) + (!ENA * SE), so that OpenSTA passes no clock edge
# through a gate whose enable is held at 1, and the registers behind it read other latencies than in
# sign-off, which times them ('signoff help closing', asap7). This stage reads copies of the sequential
# libraries without that condition, written to the build folder.
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/eco_fix_lib
proc unconditioned {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {!$count} {
        utl::error FLW 153 "no conditioned ICG arc in $path"
    }
    set copy $::build/eco_fix_lib/[file tail $path]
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

# The extraction of the database
# With ECO=0, eco.odb is route.odb and route.spef is its extraction. The database is not extracted here:
# extract_parasitics drops the router's patches in memory (flow/eco.tcl).
if {$::env(ECO)} {
    set spef [expr {[file exists $build/eco_swapped.spef] ? "$build/eco_swapped.spef" : "$build/eco_routed.spef"}]
} else {
    set spef $build/route.spef
}
if {![file exists $spef]} {
    utl::error FLW 150 "no extraction of eco.odb at $spef"
}
file copy -force $spef $build/eco_fix_before.spef
read_spef $build/eco_fix_before.spef

# Figures
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc timing_line {} {
    return [format "setup at ss %.1f ps; hold at ss %.1f, tt %.1f, ff %.1f ps" \
        [slack_ps ss max] [slack_ps ss min] [slack_ps tt min] [slack_ps ff min]]
}
note "before    [timing_line] (route extraction)"

# Targets
# The port registers of clk lie within 48.8 ps of the registers' mean arrival (integration guide, Clocks),
# and clock pins see at most 60 ps of slew at TT (sign-off limits); each target leaves room for the
# difference between this stage's figures and sign-off's. On run 022's database this session read the
# same latencies at SS as sign-off's one-corner session (mean 471.9 ps, u_peak/s1_carry[20]_reg 521.1 ps),
# but up to 14 ps earlier at TT and FF (s1_carry[20] 322.1 ps at FF against 336.1 ps), where sign-off read
# that register 52.9 ps late; the port target is therefore 8.8 ps under the limit.
set ::port_limit 48.8
set ::port_target 40.0
set ::leaf_slew 50.0
# The multi-corner session reads hold on input ports about 4 ps better at SS and TT than sign-off's
# one-corner sessions, whose port budgets count from another reference register (run 022: -16.0 against
# -20.3 ps at SS, -8.8 against -12.2 ps at TT), so the target is higher there.
set ::hold_target {ff 3.0 tt 8.0 ss 8.0}
# Setup at SS must stay met in this session, whose worst setup read 1.3 ps under sign-off's on run 022's
# database (15.9 against 17.2 ps), and 6.5 ps under it once u_peak's late leaf and the repeater above it
# had SLVT buffers (3.5 against 10.0 ps, sign-off's timing in a scratch session).
set ::setup_floor 0.0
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

# Clock leaves: the clock stage's guides back where the routed slew is high
# A sink's slew at TT is read from its vertex at the tt scene.
proc tt_slew_ps {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $rf [list [sta::find_scene tt]] max 0 4]])}]
        }
    }
    return $worst
}
set source [odb::dbDatabase_create]
odb::read_db $source $build/clock_routes.odb
set source_block [[$source getChip] getBlock]
set leaves {}
set leaf_names {}
set clock_nets {}
foreach pin [sta::all_registers -clock_pins] {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach name [dict keys $clock_nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [tt_slew_ps [sta_pin $iterm]])}]
        }
    }
    if {$worst <= $::leaf_slew} {
        continue
    }
    set old [$source_block findNet [$net getName]]
    if {$old eq "NULL" || ![llength [$old getGuides]]} {
        note "leaf      [$net getName] at [format %.1f $worst] ps has no guides in the clock stage, left"
        continue
    }
    # The net must have the same pins as in the clock stage
    set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    set then [lsort [lmap iterm [$old getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    if {$now ne $then} {
        note "leaf      [$net getName] at [format %.1f $worst] ps has other pins than in the clock stage, left"
        continue
    }
    lappend leaves [list $net $old]
    lappend leaf_names [format "%s (%.1f ps)" [$net getName] $worst]
}
note "leaves    [llength $leaves] clock nets over $::leaf_slew ps at tt get the clock stage's guides: [join $leaf_names {, }]"

# Port registers: the registers that an input reaches or that reach an output, in one step
proc port_registers {} {
    set names {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk ring_clk}} {
            continue
        }
        foreach path [sta::find_timing_paths -from $port -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            if {![$pin is_top_level_port]} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    foreach port [all_outputs] {
        foreach path [sta::find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
            set pin [get_property $path startpoint]
            if {![$pin is_top_level_port]} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    return [lsort -unique $names]
}
# Offsets from the mean at each corner, in ps, of the port registers more than threshold ps from it
proc late_ports {registers {threshold ""}} {
    if {$threshold eq ""} {
        set threshold $::port_target
    }
    lassign [::clock_arrival::measure clk] name pins means
    set found {}
    dict for {pin corners} $pins {
        set inst [get_full_name [$pin instance]]
        if {$inst ni $registers} {
            continue
        }
        set worst 0.0
        dict for {corner time} $corners {
            set off [expr {($time - [dict get $means $corner]) * 1e12}]
            if {abs($off) > abs($worst)} {
                set worst $off
            }
        }
        if {abs($worst) > $threshold} {
            dict set found $inst [list $pin $worst]
        }
    }
    return $found
}
set registers [port_registers]
set late [late_ports $registers]
set swaps {}
set early {}
dict for {inst entry} $late {
    lassign $entry pin off
    if {$off < 0} {
        lappend early [format "%s (%.1f ps)" $inst $off]
        continue
    }
    # The buffers on the clock path, from the leaf up to the first cell that is not a buffer
    set chain {}
    set at $pin
    while 1 {
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $at]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_L$} [get_property $cell ref_name]]} {
            break
        }
        lappend chain $cell
        set at [get_pins [get_full_name $cell]/A]
    }
    set result $off
    foreach cell $chain {
        if {abs($result) <= $::port_target} {
            break
        }
        set master [get_property $cell ref_name]
        set faster [string map {_75t_L _75t_SL} $master]
        set setup_before [slack_ps ss max]
        replace_cell $cell $faster
        set setup_after [slack_ps ss max]
        if {$setup_after < min($::setup_floor, $setup_before)} {
            replace_cell $cell $master
            note "port      $inst: [get_full_name $cell] to $faster would take setup at ss to [format %.1f $setup_after] ps, kept"
            break
        }
        lappend swaps "[get_full_name $cell]\t$faster"
        set result [lindex [dict get [late_ports [list $inst] 0.0] $inst] 1]
        note "port      $inst: [get_full_name $cell] to $faster, [format %.1f $result] ps from the mean at worst, setup at ss [format %.1f $setup_after] ps"
    }
    if {abs($result) > $::port_limit} {
        note "port      $inst still [format %.1f $result] ps from the mean"
    }
}
note "port      [llength $early] port registers early by more than $::port_target ps, left: [join $early {, }]"
note "swaps     [llength $swaps] clock buffers to SLVT; [timing_line]"

# Mixed parasitics: the extraction for unchanged nets, placement estimates for changed ones
proc mixed_parasitics {} {
    set names {}
    dict for {name pins} $::pins_before {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [net_pins $net] ne $pins} {
            lappend names $name
        }
    }
    set listing [open $::build/eco_fix_changed_nets.txt w]
    puts $listing [join $names \n]
    close $listing
    exec python3 flow/spef_filter.py $::build/eco_fix_before.spef $::build/eco_fix_mixed.spef \
        $::build/eco_fix_changed_nets.txt
    estimate_parasitics -placement
    read_spef $::build/eco_fix_mixed.spef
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
    set target [dict get $::hold_target $scene]
    foreach path [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $scene] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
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
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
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
note "hold      [dict size $needs] endpoints under the target ($::hold_target ps); $inserted buffers ([join $listing {, }]), $padded new cells with a free site either side; [llength $skipped] left for setup[expr {[llength $skipped] ? ": [join $skipped {, }]" : ""}]"
set changed [mixed_parasitics]
note "hold      estimate after legalization, $changed routed nets changed: [timing_line] (extraction, placement estimates for changed nets)"
set overflow_report $build/eco_fix_congestion.rpt
file delete -force $overflow_report
global_route -end_incremental -allow_congestion -congestion_report_file $overflow_report
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The clock stage's guides on the leaves, after the incremental global route
foreach pair $leaves {
    lassign $pair net old
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    foreach guide [$old getGuides] {
        set via [$guide getViaLayer]
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
            [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}] [$guide getBox] 0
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
note "route     $changed nets with changed pins and [llength $leaves] clock leaves to route; $inserted hold buffers"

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
    set status [catch {detailed_route -output_drc $build/eco_fix_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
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
            utl::error FLW 151 "DRT-1231 names $pin, whose cell is not in the database"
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
    utl::error FLW 152 "the targeted ECO's route $failure, see $build/eco_fix_drc.rpt"
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
write_db $build/eco_fix.odb

# Extract for the report
# The database is written before the extraction, which drops the router's patches in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_fix.spef
read_spef $build/eco_fix.spef
note "routed    [timing_line] (extraction of eco_fix.odb)"
set worst_leaf 0.0
foreach pair $leaves {
    lassign $pair net old
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst_leaf [expr {max($worst_leaf, [tt_slew_ps [sta_pin $iterm]])}]
        }
    }
}
note "leaves    worst sink slew at tt on the rerouted leaves [format %.1f $worst_leaf] ps"
set late [late_ports $registers]
note "ports     [dict size $late] port registers over $::port_target ps from the mean: [dict keys $late]"
set output [open $build/eco_fix_swaps.txt w]
puts $output "# Threshold swaps of flow/eco_fix.tcl: instance and new cell"
foreach swap $swaps {
    puts $output $swap
}
close $output
write_report
