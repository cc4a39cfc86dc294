proc read_guide {} {
  set guide [dict create]
  set file [open $::out_dir/eco_guide.txt]
  while {[gets $file line] >= 0} {
    lassign $line name x y orient base
    dict set guide $name [list $x $y $orient $base]
  }
  close $file
  return $guide
}

# Guided cells that stand where their base cell stood, those that moved and how far (x plus
# y), and the cells without a guide. Taps and fill are left out.
proc report_guided_moves {guide stage} {
  set block [ord::get_db_block]
  set kept 0
  set moved {}
  set new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] == "CORE_WELLTAP" || [lsearch -exact $::fill_cells [$master getName]] >= 0} {
      continue
    }
    if {![dict exists $guide $name]} {
      incr new
      continue
    }
    lassign [dict get $guide $name] x y
    lassign [$inst getLocation] now_x now_y
    set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
    if {$distance == 0} {
      incr kept
    } else {
      lappend moved [microns $distance]
    }
  }
  set mean 0.0
  set max 0.0
  if {[llength $moved] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
    set max [tcl::mathfunc::max {*}$moved]
  }
  puts [format "eco_cells %s guided %d kept %d moved %d mean %.2f um max %.2f um unguided %d" \
    $stage [dict size $guide] $kept [llength $moved] $mean $max $new]
}
