# clock
# The mode covers shift, with scan_en high, and capture at the shift clock, with scan_en low.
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
set_load 4 [get_ports {rd0_req_ready rd1_req_ready wr_req_ready rd0_rsp_* rd1_rsp_*}]
set_load 5 [get_ports {iss_* evt_* busy scan_out*}]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# every port
# The tester takes 2 ns of the shift period at the top's pins and the top's wires up to
# 1 ns more. scan_en is one of the inputs, so that its switches between shift and capture
# are timed into the scan flops' scan enables and the clock gates' test enables.
set clocked_inputs [get_ports -filter "direction == input" {rd* wr* ret_* rst_in scan_in* scan_en}]
set_input_delay {*}$shift_clock -max 3000 $clocked_inputs
set_input_delay {*}$shift_clock -min 0 [get_ports {scan_in* scan_en}]

# requests, merge registers and reset pipeline, budgeted as in mission mode
set_input_delay {*}$shift_clock -min 60 [get_ports -filter "direction == input" {rd* wr* ret_* rst_in}]
set_output_delay {*}$shift_clock -max 3000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
