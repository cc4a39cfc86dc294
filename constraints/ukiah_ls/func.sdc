# core clock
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

# configuration clock
set divider_gate [get_cells -hierarchical *u_axil_clock*u_icg]
# clk_axi is clk passed by the divider's clock gate in alternate cycles. Its edges
# 1, 2 and 5 of clk give it twice the core period (2.5 ns at 800 MHz, 2.222 ns at 900 MHz).
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup [expr {ceil(2 * $clk_period * 3 / 10.0) / 10.0}] [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mission mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set core_outputs [get_ports {rd0_req_ready rd1_req_ready wr_req_ready rd0_rsp_* rd1_rsp_*}]
set axi_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 $core_outputs
set_load 8 $axi_outputs
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# core ports and the phase input
set core_inputs [get_ports {rd0_req_* rd1_req_* wr_req_* axil_phase} -filter "direction == input"]
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite ports on the phase of clk_axi
set_input_delay {*}$axi_clock -max 1250 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1250 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan ports at the core budget
set_input_delay {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# resets
# Both resets are asynchronous at the pins. A bound of one period of its own clock
# keeps each reset's edge count through its synchronizer, and brings the AXI4-Lite
# reset to the ready and valid outputs that it forces low within the ports' budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
# one clk_axi period for the asynchronous AXI4-Lite reset
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports s_axil_aresetn]
# no hold check on the asynchronous AXI4-Lite reset
set_false_path -hold -from [get_ports s_axil_aresetn]
