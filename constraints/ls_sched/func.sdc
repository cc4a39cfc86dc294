# clock
# The speed grade sets the core clock's period in ps through CLK_PERIOD: 1250 at 800 MHz
# and 1111 at 900 MHz, from the sign-off mode's variables or the flow's environment.
# Setup uncertainty is 3% of each clock's period, rounded up to 0.1 ps.
if {![info exists ::env(CLK_PERIOD)]} {
  error "CLK_PERIOD is not set: give the speed grade's core clock period in ps"
}
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil($clk_period * 3 / 10.0) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mission mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {rd0_req_ready rd1_req_ready wr_req_ready rd0_rsp_* rd1_rsp_*}]
set_load 5 [get_ports {iss_* evt_* busy scan_out*}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# core ports
# They pass the top's port buffers on the west edge, 50 ps on top of the 500 ps budget.
# The write queue's data slots and most other request registers are clocked behind clock
# gates, up to 60 ps after the scheduler's mean clock arrival at the fast corner, and the
# minimum of 60 ps was meant to be delivered by the top's own delay cells. The flat session
# found the requests as early as 13 ps before the mean and hold met across the boundary,
# so this minimum is not yet one derived from the arrival.
set request_inputs [get_ports -filter "direction == input" {rd0_req_* rd1_req_* wr_req_*}]
set_input_delay {*}$core_clock -max 550 $request_inputs
set_input_delay {*}$core_clock -min 60 $request_inputs
set port_outputs [get_ports {rd0_req_ready rd1_req_ready wr_req_ready rd0_rsp_* rd1_rsp_*}]
set_output_delay {*}$core_clock -max 550 $port_outputs
set_output_delay {*}$core_clock -min 0 $port_outputs

# issue and event registers to the top
# These registers stand at the pins. The spine registers lie up to 250 um away, and the
# counters add their logic, so the top takes 800 ps.
set issue_outputs [get_ports {iss_* evt_* busy scan_out*}]
set_output_delay {*}$core_clock -max 800 $issue_outputs
set_output_delay {*}$core_clock -min 0 $issue_outputs

# merge registers and reset pipeline
# The merge registers drive the returned data back along the spine in 450 ps. The
# response registers are clocked behind clock gates, and the minimum of 60 ps is the same
# contract as for the requests. The flat session found the merge data at 29 ps.
set top_inputs [get_ports {ret_rd0_data* ret_rd1_data* rst_in}]
set_input_delay {*}$core_clock -max 450 $top_inputs
set_input_delay {*}$core_clock -min 60 $top_inputs

# scan from the top's ports
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_clock -max 450 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
