# Layout reads the mission mode constraints with scan_en free, so that repair also
# sees the shift paths into the scan flops and their hold.
# Sign-off times scan_en in shift mode alone, as an input on the 10 ns shift clock, and
# mission mode holds it low. Here its fanout tree is held to the 750 ps window that it had
# in layout at 800 MHz, at every grade, a window that no sign-off mode times, so that the
# repair does not spend area on it.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$clk_period - 750}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
