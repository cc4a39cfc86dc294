source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings common.tcl]

# The top takes its partitions from their hand-off views, and a partition takes the SRAM
# from the platform. The sequential cells come from SEQ_DIR, whose clock gates pass the
# rising edge in shift mode.
proc handoff_liberty_files {folder corner blocks} {
  set dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $dir/asap7sc7p5t_[format $group $vt $corner]
    }
    lappend files $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {[llength $blocks] == 0} {
    foreach macro $::sram_masters {
      lappend files $dir/$macro.lib
    }
  }
  foreach block $blocks {
    lappend files $folder/$block/${block}_$corner.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
  }
  return $files
}

proc handoff_lef_files {folder blocks} {
  set dir $::env(PLATFORM_DIR)/lef
  set files [list $dir/asap7_tech_1x_201209.lef]
  foreach vt $::vt_lef_tags {
    lappend files $dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[llength $blocks] == 0} {
    foreach macro $::sram_masters {
      lappend files $dir/$macro.lef
    }
  }
  foreach block $blocks {
    lappend files $folder/$block/$block.lef
  }
  return $files
}
