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
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um_box {args} {
  lmap value $args { expr {double($value) / $::units} }
}

# nets that the change routed, and the spare cells that its edits connect
set nets {}
set branched {}
set stream [open $::env(NETS)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] in {route branch}} {
    lappend nets [lindex $line 1]
  }
  if {[lindex $line 0] == "branch"} {
    lappend branched [lindex $line 1]
  }
}
close $stream
set spares {}
set stream [open $::env(EDITS)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] == "connect" && [regexp {^(spare_g\d+_\w+)/} [lindex $line 1] -> name]} {
    if {[lsearch -exact $spares $name] < 0} {
      lappend spares $name
    }
  }
}
close $stream
if {[llength $nets] == 0 || [llength $spares] == 0} {
  error "no touched nets or no spare cells named"
}

# the view takes in every used spare and every touched net's wires
set cells {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "no spare cell $name"
  }
  lappend cells [box_microns [$inst getBBox]]
}
set wires {}
set unwired {}
set bounds $cells
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "no net $name"
  }

  # a net that the change left without loads keeps no wire
  if {[$net getWire] == "NULL"} {
    lappend unwired $name
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend wires [um_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[lsearch -exact $branched $name] < 0} {
          lappend bounds [lindex $wires end]
        }
      }
    }
  }
}
set xs {}
set ys {}
# A branched net kept its wires beyond the change, so only the nets routed whole and the
# spare cells set the view.
foreach box $bounds {
  lassign $box x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set margin 3.0
set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
puts "eco1_picture area $left $bottom $right $top, [llength $nets] nets with [llength $wires] wires, [llength $spares] spare cells, without wires: $unwired"

set options {}
foreach {control value} {Layers/* true Nets/* false Instances/* true
                         Instances/Physical/* false} {
  lappend options -display_option [list $control $value]
}
set resolution $::env(RESOLUTION)
save_image {*}$options -area [list $left $bottom $right $top] -resolution $resolution $::env(IMAGE)

# the change drawn over the picture afterwards: wires filled, spare cells framed
proc pixels {box} {
  lassign $box x0 y0 x1 y1
  format "rectangle %.0f,%.0f %.0f,%.0f" [expr {($x0 - $::left) / $::resolution}] [expr {($::top - $y1) / $::resolution}] \
    [expr {($x1 - $::left) / $::resolution}] [expr {($::top - $y0) / $::resolution}]
}
set draw [open $::env(IMAGE).wires w]
foreach box $wires {
  puts $draw [pixels $box]
}
close $draw
set draw [open $::env(IMAGE).cells w]
foreach box $cells {
  puts $draw [pixels $box]
}
close $draw
