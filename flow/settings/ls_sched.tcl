# revision
# Both revisions of the scheduler run these settings; the final one's stages set REVISION.
set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
if {[lsearch -exact {base final} $revision] < 0} {
  error "REVISION is $revision, not base or final"
}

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

# area after the tree in the base
# The base strip must route within 49% +- 1, and its tree and the repairs after it added
# 1.6 points to the placement (run 015: tree 61.4 um2, setup repair's new and resized cells
# 20 um2 net, slew buffers 8.6 um2, hold cells 4.4 um2). Its tree aims its slew at the
# libraries' pace (ratio 1.0, 62.5 ps at the registers in place of 37.5 ps), with
# smaller buffers, and its setup repair after the tree tries threshold voltages in each
# cell's own footprint before it sizes, and gives slack beyond its margin back as area.
# The final scheduler keeps the tree and repair of release 1.3: with the base's tree it
# routed under its utilization floor and missed setup (run 012).
if {$revision == "base"} {
  set cts_slew_ratio 1.0
  set setup_vt_first 1
  set setup_spend_slack 1
}
# At 900 MHz the final revision's repair swaps threshold voltages where release 1.4 sized
# and padded, and it routed at 56.76%, under its 57% floor, with hold at +12.3 ps in the
# block. Its hold repair keeps 20 ps in hand, for the 4 to 6 ps that flat timing loses
# against the block's own.
if {$revision == "final"} {
  set hold_margin 20
}

# spare cells
set spare_groups 13
set spare_distance 30
