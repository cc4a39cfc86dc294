set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
source $root/flow/util.tcl
source $root/flow/settings/common.tcl
source $root/flow/settings/$level.tcl

# targets of the specification
set utilization_target [dict create ls_quad 52.0 ls_sched 49.0]
set utilization_tolerance 1.0
set top_layer_target [dict create ls_quad M6 ls_sched M6 ukiah_ls M7]
set supply_pin_target [dict create ls_quad M6 ls_sched M6 ukiah_ls M8]
set chain_constant [dict create ls_quad QUAD_CHAINS ls_sched SCHED_CHAINS ukiah_ls TOP_CHAINS]
set aspect_target 1.3
set aspect_tolerance 0.005
set channel_limit 12.0
set chain_limit 400

set failures 0
proc check {name ok detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_lef_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block_level $block_levels {
  read_lef $::env(BLOCK_DIR)/$block_level/abstract/$block_level.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [box_microns $die] die_x0 die_y0 die_x1 die_y1
set core [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
lassign $core core_x0 core_y0 core_x1 core_y1

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    lappend cells $inst
  }
}

# utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $utilization_target $level]} {
  set target [dict get $utilization_target $level]
  check utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.2f%% against %.1f%% +- %.1f" $utilization $target $utilization_tolerance]
} else {
  puts [format "INFO utilization          %.2f%% (no target)" $utilization]
}
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
  }
}
check placed $placed "every instance placed"

# keep-outs
proc cells_near {box} {
  set near {}
  foreach inst $::cells {
    if {[overlaps [box_microns [$inst getBBox]] $box]} {
      lappend near [$inst getName]
    }
  }
  return $near
}
proc rows_in {box} {
  set found 0
  foreach row [[ord::get_db_block] getRows] {
    if {[overlaps [box_microns [$row getBBox]] $box]} {
      incr found
    }
  }
  return $found
}

# The side of a macro that holds its signal pins, from where those pins lie.
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    foreach {side distance} [list left [expr {$px0 - $x0}] right [expr {$x1 - $px1}] \
                               bottom [expr {$py0 - $y0}] top [expr {$y1 - $py1}]] {
      if {$distance < 0.1} {
        dict incr sides $side
      }
    }
  }
  set best ""
  foreach side [dict keys $sides] {
    if {$best == "" || [dict get $sides $side] > [dict get $sides $best]} {
      set best $side
    }
  }
  return $best
}

if {$level == "ls_quad"} {
  set bad {}
  set facing {}
  foreach sram $macros {
    set box [box_microns [$sram getBBox]]
    lassign $box x0 y0 x1 y1
    set side [pin_side $sram]
    if {$side == "left"} {
      set band [list [expr {$x0 - $sram_pin_band}] $y0 $x0 $y1]
      set beyond [list [expr {$x0 - $sram_pin_band - 2.0}] $y0 [expr {$x0 - $sram_pin_band}] $y1]
      lappend facing [expr {round($x0 - $sram_pin_band)}]
    } elseif {$side == "right"} {
      set band [list $x1 $y0 [expr {$x1 + $sram_pin_band}] $y1]
      set beyond [list [expr {$x1 + $sram_pin_band}] $y0 [expr {$x1 + $sram_pin_band + 2.0}] $y1]
      lappend facing [expr {round($x1 + $sram_pin_band)}]
    } else {
      lappend bad "[$sram getName] pins on $side"
      continue
    }
    if {[rows_in $band] > 0 || [llength [cells_near $band]] > 0} {
      lappend bad "[$sram getName] pin band not clear"
    }
    if {[rows_in $beyond] == 0} {
      lappend bad "[$sram getName] pins face no logic channel"
    }
    if {[llength [cells_near [grow $box [expr {$sram_halo - 0.01}]]]] > 0} {
      lappend bad "[$sram getName] halo not clear"
    }
  }
  check sram_keep_outs [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "pin bands $sram_pin_band um, halos $sram_halo um"}]

  set rows [dict create]
  set orients [dict create]
  foreach sram $macros {
    dict incr rows [microns [lindex [$sram getLocation] 1]]
    dict incr orients [$sram getOrient]
  }
  set channels [dict create]
  foreach coordinate $facing {
    dict incr channels $coordinate
  }
  set arranged [expr {[llength $macros] == 8 && [dict size $rows] == 2 && [lsort -unique [dict values $rows]] == 4
                      && [lsort [dict keys $orients]] == {MY R0} && [dict size $channels] <= 4}]
  set channel_counts {}
  foreach channel_x [lsort -integer [dict keys $channels]] {
    lappend channel_counts [dict get $channels $channel_x]
  }
  check sram_orientation $arranged "[llength $macros] SRAMs, rows [dict values $rows], orientations $orients, facing edges $channel_counts"
}

if {$level == "ukiah_ls"} {
  set expected [dict create u_quad0 {R0 north} u_quad1 {R0 north} u_quad2 {MX south} u_quad3 {MX south}]
  set places [dict create]
  foreach inst $macros {
    if {[regexp {u_quad[0-9]+$} [$inst getName] role]} {
      dict set places $role [list [$inst getOrient] [box_microns [$inst getBBox]]]
    } else {
      dict set places [[$inst getMaster] getName] [list [$inst getOrient] [box_microns [$inst getBBox]]]
    }
  }
  set bad {}
  foreach role [dict keys $expected] {
    if {![dict exists $places $role]} {
      lappend bad "$role missing"
      continue
    }
    lassign [dict get $places $role] orient box
    lassign [dict get $expected $role] want_orient vertical
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    if {$orient != $want_orient} {
      lappend bad "$role $orient"
    }
    if {($vertical == "north") != ($centre_y > ($die_y0 + $die_y1) / 2)} {
      lappend bad "$role not $vertical"
    }
  }
  lassign [lindex [dict get $places ls_sched] 1] sx0 sy0 sx1 sy1
  if {$sx0 - $core_x0 > $port_buffer_column + 0.5 || $sy0 - $core_y0 > 0.5} {
    lappend bad "scheduler not at the south-west corner"
  }
  foreach {west east} {u_quad0 u_quad1 u_quad2 u_quad3} {
    if {[lindex [dict get $places $west] 1 0] >= [lindex [dict get $places $east] 1 0]} {
      lappend bad "$west not west of $east"
    }
  }
  check block_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "scheduler R0 at the west edge, u_quad0 and u_quad1 R0 north, u_quad2 and u_quad3 MX south"}]

  set gaps {}
  foreach {west east} {ls_sched u_quad0 ls_sched u_quad2 u_quad0 u_quad1 u_quad2 u_quad3} {
    lappend gaps [format %.2f [expr {[lindex [dict get $places $east] 1 0] - [lindex [dict get $places $west] 1 2]}]]
  }
  set spine [expr {[lindex [dict get $places u_quad0] 1 1] - [lindex [dict get $places u_quad2] 1 3]}]
  check channels [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit}] "plain channels $gaps um, at most $channel_limit; spine [format %.2f $spine] um"
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  check aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "%.3f against %.1f, die %.3f x %.3f um" $aspect $aspect_target $die_x1 $die_y1]

  set bad {}
  foreach inst $macros {
    set near [cells_near [grow [box_microns [$inst getBBox]] [expr {$block_halo - 0.01}]]]
    if {[llength $near] > 0} {
      lappend bad "[$inst getName] ([llength $near] cells)"
    }
  }
  check block_keep_outs [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "halos $block_halo um"}]
}

# pin sides
proc port_side {bterm} {
  lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
  set distances [list left [expr {$x0 - $::die_x0}] right [expr {$::die_x1 - $x1}] bottom [expr {$y0 - $::die_y0}] top [expr {$::die_y1 - $y1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
switch $level {
  ls_quad {
    set rules [list * bottom {}]
  }
  ls_sched {
    lassign $quad_die quad_width quad_height
    set spine_low [expr {$quad_height}]
    set spine_high [expr {$quad_height + $spine_height}]
    set rules [list {rd0_*} left {} {rd1_*} left {} {wr_*} left {} {scan_*} bottom {} * right [list y $spine_low $spine_high]]
  }
  ukiah_ls {
    set sched [lindex [insts_of_masters ls_sched] 0]
    set sched_top [microns [[$sched getBBox] yMax]]
    set nw_east [microns [[[lindex [insts_of_masters ls_quad] 0] getBBox] xMin]]
    set rules [list {rd0_*} left {} {rd1_*} left {} {wr_*} left {} clk left [list y $sched_top $die_y1] \
      axil_phase left [list y $sched_top $die_y1] rst_n left [list y $sched_top $die_y1] \
      {s_axil_*} top [list x $die_x0 $nw_east] {scan_*} bottom {}]
  }
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  lassign [port_side $bterm] side x y
  set matched 0
  foreach {pattern want range} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      set ok [expr {$side == $want}]
      if {$range != {}} {
        lassign $range axis low high
        set value [expr {$axis == "x" ? $x : $y}]
        set ok [expr {$ok && $value >= $low && $value <= $high}]
      }
      if {!$ok} {
        lappend bad "$name on $side at ([format %.2f $x] [format %.2f $y])"
      }
      incr counted
      break
    }
  }
  if {!$matched} {
    lappend bad "$name has no rule"
  }
}
check pin_sides [expr {[llength $bad] == 0}] [expr {[llength $bad] ? "[llength $bad] misplaced: [lrange $bad 0 5]" : "$counted ports"}]

# scan chains
set package [open $root/rtl/ls_pkg.sv]
regexp "[dict get $chain_constant $level]\\s*=\\s*(\[0-9\]+)" [read $package] -> chain_target
close $package

# The scan inputs and scan outputs that a net reaches through buffers and inverters.
proc scan_successors {net} {
  set pins {}
  set outputs {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend pins $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $pins $outputs]
}

set chains {}
set chained [dict create]
set bad {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  lassign [scan_successors [$bterm getNet]] pins outputs
  if {[llength $pins] == 0} {
    continue
  }
  set length 0
  set last ""
  set end ""
  while {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    incr length
    set last [$inst getName]
    dict incr chained $last
    lassign [scan_successors [[$inst findITerm QN] getNet]] pins outputs
  }
  if {[llength $pins] > 1} {
    lappend bad "[$bterm getName] forks after $last"
    continue
  }
  if {[llength $outputs] != 1} {
    lappend bad "[$bterm getName] ends in no scan output"
    continue
  }
  set end [lindex $outputs 0]
  lappend chains [list [$bterm getName] $end $length $last]
  if {$length > $chain_limit} {
    lappend bad "[$bterm getName] holds $length flops"
  }
  if {[string match $sync_first_stage $last]} {
    lappend bad "[$bterm getName] ends on the synchronizer stage $last"
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> in_index
  regexp {\[([0-9]+)\]} $end -> out_index
  if {$in_index != $out_index} {
    lappend bad "[$bterm getName] ends at $end"
  }
}
# Spare flops stay off the chains until a fix takes them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] != "NULL" && ![[$inst getMaster] isBlock] && [string match $spare_pattern [$inst getName]]} {
    incr spare_flops
    if {[dict exists $chained [$inst getName]]} {
      lappend bad "spare [$inst getName] on a chain"
    }
  } elseif {[$inst findITerm SI] != "NULL" && ![[$inst getMaster] isBlock]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
      lappend bad "[$inst getName] not in exactly one chain"
    }
  }
}
set lengths {}
foreach chain $chains {
  lappend lengths [lindex $chain 2]
}
check chains [expr {[llength $chains] == $chain_target && [llength $bad] == 0}] \
  "[llength $chains] chains against $chain_target, $scan_flops flops, $spare_flops spare flops off them, lengths $lengths, at most $chain_limit[expr {[llength $bad] ? "; [lrange $bad 0 5]" : ""}]"

# routing layers
set want [dict get $top_layer_target $level]
check routing_layers [expr {[lindex $signal_layers 1] == $want && [lindex $clock_layers 1] == $want}] \
  "signal $signal_layers, clock $clock_layers, top layer $want"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers == [dict get $supply_pin_target $level]}] "supply pins on $supply_layers"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
