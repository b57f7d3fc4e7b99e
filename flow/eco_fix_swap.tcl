# Nantong-ACQ targeted ECO, last round: threshold swaps for hold on the routed database
#
# Endpoints that the hold rounds left under the target get slower (LVT) copies of the SLVT cells on their
# worst hold path, from the endpoint back, one at a time, as long as setup at SS stays met. A swap
# between SLVT and LVT keeps the cell's footprint and pins, so no wire changes and no route follows. In
# run 026, after the second hold round, sign-off read hold at -0.13 ps at FF on one endpoint,
# u_fft/pk_data[104]_reg to u_work_b_1/port_wdata[104]_reg/D, whose path runs through an SLVT inverter.

set build $::env(BUILD_DIR)
set fix $::env(ECO_FIX)
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts "eco_fix_swap: $line"
}
proc write_report {} {
    set report [open $::build/eco_fix_swap_report.txt w]
    puts $report "# Threshold swaps of the targeted ECO, written by flow/eco_fix_swap.tcl"
    foreach line $::report_lines {
        puts $report $line
    }
    close $report
}

# Pass the database on unchanged with ECO_FIX=0
if {!$fix} {
    file copy -force $build/eco_fix_hold.odb $build/eco_fix_swap.odb
    file mtime $build/eco_fix_swap.odb [clock seconds]
    note "no targeted ECO asked for (ECO_FIX=0), eco_fix_swap.odb is eco_fix_hold.odb unchanged"
    write_report
    exit
}

set_thread_count $::env(NUM_THREADS)
read_db $build/eco_fix_hold.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The three corners that sign-off times
# The kit's ICG arcs carry the condition (ENA) + (!ENA * SE), so that OpenSTA passes no clock edge
# through a gate whose enable is held at 1, and the registers behind it read other latencies than in
# sign-off, which times them ('signoff help closing', asap7). This stage reads copies of the sequential
# libraries without that condition, written to the build folder.
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/eco_fix_swap_lib
proc unconditioned {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {!$count} {
        utl::error FLW 160 "no conditioned ICG arc in $path"
    }
    set copy $::build/eco_fix_swap_lib/[file tail $path]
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

# The extraction that flow/eco_fix_hold.tcl wrote of its routed database
if {![file exists $build/eco_fix_hold.spef]} {
    utl::error FLW 161 "no extraction of eco_fix_hold.odb at $build/eco_fix_hold.spef"
}
read_spef $build/eco_fix_hold.spef

# Figures
proc slack_ps {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}
proc timing_line {} {
    return [format "setup at ss %.1f ps; hold at ss %.1f, tt %.1f, ff %.1f ps" \
        [slack_ps ss max] [slack_ps ss min] [slack_ps tt min] [slack_ps ff min]]
}
note "before    [timing_line] (extraction of eco_fix_hold.odb)"

# Targets, in ps
# The session read hold at FF 0.2 ps better than sign-off on run 026's database (+0.1 against -0.13 ps).
set ::hold_target 2.0
set ::setup_floor 0.0

# Swap SLVT cells on each short path, from the endpoint back
set swaps {}
set left {}
foreach scene {ff tt ss} {
    foreach path [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $scene] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_target] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        # The data cells of the path, nearest the endpoint first, launching register left out
        set cells {}
        foreach pin [lreverse [get_property $path points]] {
            set pin [get_property $pin pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [get_property $cell ref_name]] || [get_full_name $cell] in $cells} {
                continue
            }
            lappend cells [get_full_name $cell]
        }
        set slack [get_property $path slack]
        foreach cell $cells {
            if {$slack >= $::hold_target} {
                break
            }
            set master [get_property [get_cells $cell] ref_name]
            if {![regexp {_ASAP7_75t_SL$} $master]} {
                continue
            }
            set slower [regsub {_SL$} $master _L]
            replace_cell [get_cells $cell] $slower
            set setup [slack_ps ss max]
            if {$setup < $::setup_floor} {
                replace_cell [get_cells $cell] $master
                continue
            }
            lappend swaps "$cell\t$slower"
            set again [lindex [sta::find_timing_paths -path_delay min -to $end -scenes [sta::find_scene $scene] \
                -group_path_count 1 -endpoint_path_count 1] 0]
            set slack [get_property $again slack]
            note [format "swap      %s to %s for %s at %s: %.1f ps, setup at ss %.1f ps" $cell $slower $name $scene $slack $setup]
        }
        if {$slack < $::hold_target} {
            lappend left [format "%s at %s (%.1f ps)" $name $scene $slack]
        }
    }
}
note "swaps     [llength $swaps] cells to LVT; [llength $left] endpoints left under $::hold_target ps[expr {[llength $left] ? ": [join $left {, }]" : ""}]"
note "after     [timing_line] (extraction of eco_fix_hold.odb, the swapped cells' own delays)"
set output [open $build/eco_fix_swap_swaps.txt w]
puts $output "# Threshold swaps of flow/eco_fix_swap.tcl: instance and new cell"
foreach swap $swaps {
    puts $output $swap
}
close $output
write_db $build/eco_fix_swap.odb
write_report
