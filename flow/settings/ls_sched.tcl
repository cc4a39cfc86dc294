# floorplan
set die_size $sched_die
set core_margin 0.54
set core_pin_span 150.0
set spine_pin_margin 2.0
set pin_corner_space 1.0

# power grid
set grid_kind partition
set grid_pin_layer M6
set strap_pitch 5.4

# placement
set place_density 0.65
set buffer_ports 1
set setup_margin 0
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# clock tree
# A tighter skew leaves the grant loop and its neighbours less to make up by upsizing
# after the tree, which kept the strip within its utilization.
set cts_max_skew 15
# Both revisions' trees are brought to one mean arrival, above the 210 to 238 ps that the
# tree builder gave them without it.
set clock_latency_target 250

# spare cells
set spare_groups 13
set spare_distance 30
