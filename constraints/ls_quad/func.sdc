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

# The SRAM has a typical view only, so its delays are derated by 10% and both of its
# checks are lengthened by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# mission mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# spine registers to bank registers
# The top's spine registers lie up to 250 um from these pins and take 450 ps, which
# leaves 760 ps for the spread to the bank registers and clock gates. The earliest of
# these inputs reached the pins 40 ps after the quadrant's mean clock arrival at the fast
# corner, flat across the hierarchy, so 30 ps is budgeted and the top keeps 10 ps in hand.
set spine_inputs [get_ports -filter "direction == input" {rst_in rd* wr* scan_in*}]
set_input_delay {*}$core_clock -max 450 $spine_inputs
set_input_delay {*}$core_clock -min 30 $spine_inputs

# output-select registers to merge registers
# The output-select registers stand at the pins, so the top's merge and its wire to the
# merge registers take 800 ps.
set return_outputs [all_outputs]
set_output_delay {*}$core_clock -max 800 $return_outputs
set_output_delay {*}$core_clock -min 0 $return_outputs
