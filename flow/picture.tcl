set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/util.tcl
source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_lef_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_levels {
  read_lef $::env(BLOCK_DIR)/$block/abstract/$block.lef
}
read_def $::env(DEF)

set options {}
foreach {control value} {Layers/* true Nets/* false Nets/Signal true Instances/* true
                         Instances/Physical/* false} {
  lappend options -display_option [list $control $value]
}
set die [[ord::get_db_block] getDieArea]
set resolution $::env(RESOLUTION)
save_image {*}$options -area [box_microns $die] -resolution $resolution $::env(IMAGE)

# frames around the spare groups, drawn on the picture afterwards
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group {*}[box_microns [$inst getBBox]]
  }
}
set draw [open $::env(IMAGE).draw w]
lassign [box_microns $die] die_x0 die_y0 die_x1 die_y1
dict for {group corners} $groups {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $corners {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set margin 2.0
  set left [expr {([tcl::mathfunc::min {*}$xs] - $margin - $die_x0) / $resolution}]
  set right [expr {([tcl::mathfunc::max {*}$xs] + $margin - $die_x0) / $resolution}]
  set top [expr {($die_y1 - [tcl::mathfunc::max {*}$ys] - $margin) / $resolution}]
  set bottom [expr {($die_y1 - [tcl::mathfunc::min {*}$ys] + $margin) / $resolution}]
  puts $draw [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top $right $bottom]
}
close $draw
