# libraries
set vt_flavors {RVT LVT SLVT}
set vt_lef_tags {R L SL}
set sram_masters {fakeram7_64x256}
set block_levels {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# floorplan
# The partitions' outlines and the spine are shared by the partitions and the top, which
# places the scheduler's spine pins at the height of its own spine. Each partition's core
# lies 0.54 um inside its outline, so that only the M6 straps reach the edge as supply pins.
set quad_die {196.344 147.96}

# The frozen netlist of the scheduler (14,978 cells) placed as 2,820 to 2,858 um2 of cells,
# after scan flops, port buffers and repair, with 63.5 um2 of taps. At 49% of about
# 2,900 um2 over rows of 293.76 um the core is 20.14 um wide, 373 sites, and the strip keeps
# 0.54 um of margin on each side.
set sched_die {21.222 294.84}

# With the strip above the die is 447.660 um wide, so an aspect of 1.3 asks for 344.35 um of
# height. Two quadrants and the margins take 300.24 um, which leaves the spine 44.11 um. The
# nearest counts of rows put the north quadrants' spine edge against the top's own wires. At
# 1,259 rows it stands 0.018 um above an M6 track, and routing left 131 markers at their
# pins. At 1,260 rows it stands 0.012 um above an M6 strap, which left one. The core has
# 1,261 rows (344.79 um die, 1.2984), so the spine is 44.55 um and its north edge clears the
# straps by 0.28 um.
set spine_height 44.55
set site asap7sc7p5t
set site_size {0.054 0.27}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo_x 0
set macro_row_halo_y 0
set sync_first_stage {*stage1*}

# power grid
set m6_m7_cut_pitch {0.34 0.08}
set top_strap_pitch 10.8

# placement
set port_buffer BUFx4_ASAP7_75t_R

# scan
set scan_max_length 400
set scan_swap {DFFHQN SDFH DFFLQN SDFL}
set scan_output_buffer BUFx4_ASAP7_75t_R
set scan_buffers {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_buffer_fanout {24 8}

# clock tree
set clock_wire_layer M5
set cts_max_skew 30
# slew aim of the tree as a share of the libraries' pace (0.6 is the tree builder's own),
# empty for its default
set cts_slew_ratio {}
set sram_clock_pin clk
# The SRAMs' lead over their banks at SS is spent inside the 100 ps skew limit, after the
# registers' 30 ps spread across the levels and a 12 ps margin.
set sram_clock_lead 58
set sram_clock_root BUFx16f_ASAP7_75t_R
set sram_clock_roots {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set sram_clock_leaf BUFx12f_ASAP7_75t_R
set sram_clock_group_gap 20.0
set latency_buffers {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_R}
set latency_buffer_limit 8
set latency_tolerance 8

# spare cells
# One group covers a typical late fix: a two-bit compare, a mux, a register and an
# inversion. AO22 with an inverter stands in for a mux, which the library lacks.
set spare_group {
  SDFHx1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  TIELOx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1
}
set spare_order [dict keys $spare_group]
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_pattern spare_*
# whether the groups also cover the ways from the ports to their first loads
set spare_port_ways 0

# timing repair
set repair_corners {SS FF}
# Setup repair after the clock tree, at the tree and at global route (repair_setup_after_tree).
# A level's settings may have it try threshold voltages alone first, in each cell's own
# footprint, let it give slack beyond its margin back as area, and have it close the ends
# within reach when its worst end cannot be mended.
set setup_vt_first 0
set setup_spend_slack 0
set setup_close_reachable 0
set hold_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The SRAM inputs' delay cells clear the hold margin by one cell step (HB1, 13 ps at FF),
# since the repair pads endpoints left near the margin again.
set sram_delay_hold 24

# global routing
set routing_adjustments {M2-M7 0.25}

# fill
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
