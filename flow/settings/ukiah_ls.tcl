# floorplan
# Partition origins sit on the pin tracks (M5 across, M4 and M6 up), so that partition pins
# meet the top's tracks.
set block_levels {ls_quad ls_sched}
set core_margin 2.16
set channel_width 12.0
set block_track_step {0.048 0.192}
set block_halo 0.54
set pin_corner_space 1.0
# Each core port passes a buffer of its own in a column of rows between the west edge and
# the scheduler, since the scheduler's pins stand level with the ports. The column is one
# strap pitch wide, so that the scheduler keeps its place against the core grid and no M5
# strap runs along its spine pins.
set port_buffer_column 5.4

lassign $quad_die quad_width quad_height
lassign $sched_die sched_width sched_height
lassign $site_size site_width row_height
set sched_x [snap_up [expr {$core_margin + $port_buffer_column}] [lindex $block_track_step 0]]
set west_column [snap_down [expr {$sched_x + $sched_width + $channel_width}] [lindex $block_track_step 0]]
set east_column [snap_down [expr {$west_column + $quad_width + $channel_width}] [lindex $block_track_step 0]]
set core_right [snap_up [expr {$east_column + $quad_width}] $site_width]
set core_top [expr {$core_margin + [snap_up [expr {2 * $quad_height + $spine_height}] $row_height]}]
set north_row [expr {$core_top - $quad_height}]
set block_places [dict create \
  ls_sched [list $sched_x [snap_up $core_margin [lindex $block_track_step 1]] R0] \
  u_quad0 [list $west_column $north_row R0] \
  u_quad1 [list $east_column $north_row R0] \
  u_quad2 [list $west_column $core_margin MX] \
  u_quad3 [list $east_column $core_margin MX]]
set die_size [list [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

# power grid
set grid_kind top
set grid_pin_layer M8
set strap_pitch 5.4

# placement
set place_density 0.60
set buffer_ports 1
# The scan inputs cross the die from the west edge to the far quadrants' pins in mission
# mode too, and sign-off read those paths 20 to 22 ps worse than the repair saw, so setup
# is repaired with 40 ps in hand.
set setup_margin 40
# The layout constraints time scan_en into the quadrants within the core clock's period,
# which its tree across the die misses by 570 ps. Sign-off times it on the 10 ns shift
# clock alone, and not in that window. The repair, led by that end, left the scan inputs'
# mission paths into the far quadrant 0.1 ps short at 900 MHz, so it is told to close the
# ends within reach as well.
set setup_close_reachable 1
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# routing of the write error change's nets
# The change (release 1.3) may rewire only M1 to M4, and a net that loses a pin to it is
# routed again whole. Those nets are found with the change's own queries on its edits and
# stay on M2 to M4, since the top laid out at 900 MHz had routed the read data register's
# input on M5.
set change_edits [file normalize [file join [file dirname [info script]] .. .. eco eco1 ukiah_ls.edits]]
set change_layers M2-M4

# spare cells
set spare_groups 10
set spare_distance 90
