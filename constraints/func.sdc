# Nantong-ACQ functional mode

# Core clock
create_clock -name clk -period 976.5625 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off: the flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Test mode off: the reset synchronizer drives the core reset.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have one typical Liberty view only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Samples, west edge
set samples_in [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 380 $samples_in
set_input_delay {*}$core -min 0 $samples_in
set_output_delay {*}$core -max 380 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# Code spectra, north edge
set code_in [get_ports {code_valid code_data[*]}]
set_input_delay {*}$core -max 500 $code_in
set_input_delay {*}$core -min 0 $code_in
set_output_delay {*}$core -max 500 [get_ports code_ready]
set_output_delay {*}$core -min 0 [get_ports code_ready]

# Results, north edge
set_input_delay {*}$core -max 480 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set results_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 480 $results_out
set_output_delay {*}$core -min 0 $results_out

# Register ring, north edge
set ring_in [get_ports {ring_rst_n ring_si ring_upd}]
set_input_delay {*}$ring -max 8000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 8000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# Reset and test ports
set other_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 488 $other_in
set_input_delay {*}$core -min 0 $other_in
set_output_delay {*}$core -max 488 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The reset is asserted asynchronously and released through the synchronizer, so its paths into the
# synchronizer only need a bound. The bound is two core periods. The port table's 488 ps for the other
# inputs counts from the clock's mean arrival at the registers (about 480 ps at SS in run 015), so one
# period left about 9 ps for the input buffer and the wire to the two synchronizers, which take about
# 80 ps: run 015 missed it by 50.2 ps at the synchronizers' clears and 70.4 ps at their test bypass. The
# reset rule of the specification (Clocks, resets and modes) needs no tighter bound: the release passes
# two synchronizer stages, so a release that reaches them a cycle later only ends the reset a cycle later,
# and both synchronizers (core and ports) sit on the same bound, so the ports' gates still fall with the
# core's reset.
set_max_delay 1953.125 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and ring_clk
# Configuration and status cross by request and acknowledge, with the data held from request to
# acknowledge. The synchronizer first stages and the registers that take the held data are bounded to one
# core period without clock latency, which keeps data and request within a cycle of each other. Their hold
# checks are dropped because the clocks have no phase relation.
set core_from_ring [get_pins {
    u_ring/u_config_request_sync/stage[0]_reg/D
    u_ring/u_status_acknowledge_sync/stage[0]_reg/D
    u_ring/u_status_want_sync/stage[0]_reg/D
    u_ring/cfg_*_reg/D
}]
set ring_from_core [get_pins {
    u_ring/u_config_acknowledge_sync/stage[0]_reg/D
    u_ring/u_config_want_sync/stage[0]_reg/D
    u_ring/u_status_request_sync/stage[0]_reg/D
    u_ring/status_shadow*_reg/D
}]
set_max_delay 976.5625 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_from_ring
set_false_path -hold -from [get_clocks ring_clk] -to $core_from_ring
set_max_delay 976.5625 -ignore_clock_latency -from [get_clocks clk] -to $ring_from_core
set_false_path -hold -from [get_clocks clk] -to $ring_from_core

# Scan lockup latches, once the chains are stitched
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]

    # A chain that changes clock does so through a lockup latch. SI is dead in this mode, so these
    # paths get the bound of the other crossings and no hold check.
    set_max_delay 976.5625 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
