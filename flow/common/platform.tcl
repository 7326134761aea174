# cells and wire values of the kit, read at one corner (SS or FF) or at several
proc read_cell_lef {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}

proc read_cell_liberty {corners} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach vt $::env(ASAP7_USE_VT) {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
  }
}

proc set_platform_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use $::env(HOLD_CELLS)
  }
}

proc load_stage {name {sdc ""}} {
  read_db $::env(RESULTS_DIR)/$name.odb
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  set_platform_rc
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}
