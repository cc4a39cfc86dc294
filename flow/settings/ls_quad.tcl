# floorplan
set die_size $quad_die
set core_margin 0.54
set sram_row_step 0.048
set sram_halo 1.08
set sram_gap {0.54 0.48}
set sram_pin_band 2.16
set pin_layer M5
set pin_corner_space 2.0
set output_band 10.8

# power grid
set grid_kind partition
set grid_pin_layer M6
set strap_pitch 5.4

# placement
set place_density 0.60
set buffer_ports 1
set setup_margin 0
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# spare cells
# The quadrant's write data ports fan out to all eight banks from the south edge, and their
# repair buffers stand on the way in, away from any cell of global placement, so the
# groups also cover the ways from the ports to their first loads.
set spare_groups 11
set spare_distance 50
set spare_port_ways 1

# timing repair
# At 900 MHz the quadrant has about 50 ps to spare but little area room, so its setup
# repair after the tree tries threshold voltages in each cell's own footprint first, and
# gives slack beyond its margin back as area, as the base scheduler's does.
set setup_vt_first 1
set setup_spend_slack 1
