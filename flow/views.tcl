# Nantong-ACQ hand-off views

set build $::env(BUILD_DIR)
set views $build/views
set view $::env(VIEW)
file mkdir $views
set_thread_count $::env(NUM_THREADS)
read_db $build/final.odb
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner
# Each corner has a session of its own. With several corners loaded, the fast model would take the slow
# clock-to-output. The abstract and the SDC are written with the slow corner.
set corner [expr {$view eq "abstract" ? "SS" : [string toupper $view]}]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set ::clock_tree_built 1

# Write the abstract, the netlist and the functional constraints
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/nantong_acq.lef
    file copy -force $build/final.v $views/nantong_acq.v
    read_sdc constraints/func.sdc
    write_sdc -no_timestamp $views/nantong_acq.sdc
    puts "views: wrote nantong_acq.lef, nantong_acq.v and nantong_acq.sdc in $views"
    exit
}

# Read the functional constraints without input drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the model is
# written from a copy of the SDC without set_driving_cell.
set source [open constraints/func.sdc]
set text [read $source]
close $source
set copy [open $build/views_$view.sdc w]
puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $copy
read_sdc $build/views_$view.sdc

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete -force $views/nantong_acq_$view.spef
write_spef $views/nantong_acq_$view.spef
if {![file exists $views/nantong_acq_$view.spef]} {
    utl::error FLW 160 "no parasitics were extracted for the $view view"
}
# extract_parasitics does not annotate the timer: the SPEF is read back
read_spef $views/nantong_acq_$view.spef

# Write the timing model
# The clock source latency is left out, so that the model holds the block's own insertion delay only.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name nantong_acq_$view -cell_name nantong_acq $views/nantong_acq_$view.lib
puts "views: wrote nantong_acq_$view.lib and nantong_acq_$view.spef in $views"
