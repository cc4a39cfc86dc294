# clock
# The mode covers shift, with scan_en high, and capture at the shift clock, with scan_en low.
# With scan_en high every clock gate is open, the divider's too, so the AXI4-Lite registers
# take every edge of clk. In capture the divider passes every other edge, which gives their
# paths a setup window at least as long and the same hold edge, so they are timed on clk
# alone and no generated clock is made.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {rd0_req_ready rd1_req_ready wr_req_ready rd0_rsp_* rd1_rsp_* scan_out*}]
set_load 8 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# every clocked port
# The tester drives and strobes the pins 2 ns from the shift edge. scan_en is one of the
# inputs, so that its switches between shift and capture are timed into the scan flops'
# scan enables and the clock gates' test enables.
set clocked_inputs [get_ports -filter "direction == input && name != s_axil_aresetn" {rd* wr* axil_phase s_axil_* scan_in* scan_en}]
set_input_delay {*}$shift_clock -max 2000 $clocked_inputs
set_input_delay {*}$shift_clock -min 0 $clocked_inputs
set_output_delay {*}$shift_clock -max 2000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]

# resets
# Both resets are asynchronous at the pins. A bound of one period of its own clock
# keeps each reset's edge count through its synchronizer, and brings the AXI4-Lite
# reset to the ready and valid outputs that it forces low within the ports' budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# one clk_axi period for the asynchronous AXI4-Lite reset
set_max_delay 2500 -ignore_clock_latency -from [get_ports s_axil_aresetn]
# no hold check on the asynchronous AXI4-Lite reset
set_false_path -hold -from [get_ports s_axil_aresetn]
