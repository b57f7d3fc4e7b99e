# Nantong-ACQ global-route congestion picture

set database $::env(CONGESTION_DB)
set image $::env(CONGESTION_IMAGE)
set_thread_count $::env(NUM_THREADS)
read_db $database
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner for the wire parasitics
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source $platform/setRC.tcl

# Route globally with the settings of route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
pin_access
global_route -allow_congestion -verbose

# Draw M2 use against its capacity
# save_image needs an explicit area when the viewer has no window.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Routing Layer M2
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $image
puts "congestion_image: wrote $image"
exit
