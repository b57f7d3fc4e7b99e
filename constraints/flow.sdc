# Nantong-ACQ flow constraints
source constraints/func.sdc

# Free scan_en so that the clock gates pass the clock and shift paths get hold repair. Sign-off holds it
# in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# Free test_mode so that the reset bypass is repaired too.
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode are static in function and change at the shift rate, so their setup paths to
# core flops get ten core cycles. The hold check stays on the launch edge.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks clk]

# Their paths to ring flops cross from the core clock's input delay to ring_clk, which has no phase
# relation to it in this SDC, so the flow leaves them out. The shift mode SDC times them at sign-off
# with both clocks at 10 ns.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# With test_mode free the reset also reaches the core through the test bypass, which only works at the
# shift rate, so the flow bounds the reset to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
