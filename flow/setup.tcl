set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $out_dir

source $flow_dir/util.tcl
# options of the layout tool's own behind some settings
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl

proc liberty_files {corner} {
  global platform vt_flavors
  set dir $platform/lib/NLDM
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach macro $::sram_masters {
    lappend files $dir/$macro.lib
  }
  foreach block $::block_levels {
    lappend files $::env(BLOCK_DIR)/$block/abstract/${block}_$corner.lib
  }
  return $files
}

proc read_libraries {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Several corners in one session, each with its own libraries. The SRAM has one view,
# which serves every corner.
proc read_corner_libraries {corners} {
  if {[llength $corners] == 1} {
    read_libraries [lindex $corners 0]
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_lef_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::sram_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::block_levels {
    read_lef $::env(BLOCK_DIR)/$block/abstract/$block.lef
  }
}

proc apply_timing_setup {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
  # The delay cells fall under the weak cells' pattern but serve hold repair better than
  # strings of buffers.
  unset_dont_use $::hold_delay_cells
}

# Stages from the clock tree on read the constraints against the built tree, so that
# port delays count from the registers' mean clock arrival.
proc load_stage {stage {corners SS}} {
  global out_dir
  read_corner_libraries $corners
  read_db $out_dir/$stage.odb
  set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
  read_sdc $::env(SDC)
  apply_timing_setup
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}
