# Layout reads the mission mode constraints with scan_en free, so that repair also
# sees the shift paths into the scan flops and their hold.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# The top delivered the requests about 80 ps later than their 550 ps budget (run 013: its
# port buffers took 97 ps, and the scheduler's registers clock ahead of the top's mean), so
# layout repairs the request paths against 100 ps more input delay.
set_input_delay {*}[at_mean_arrival clk] -max 650 $request_inputs
