# ============================================================================
# corners.tcl
# Slow and fast timing corners of smap
# ============================================================================

# The memories have a typical view only, which both corners read.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  return $files
}

# Before any library is read
proc read_corner_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [corner_libraries [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Both modes in one session, each at both corners. Commands then act on
# the functional mode.
proc read_modes {} {
  global platform dont_use_cells routing
  read_sdc -mode func constraints/smap_func.sdc
  read_sdc -mode shift constraints/smap_shift.sdc
  foreach corner {SS FF} {
    set scene shift_[string tolower $corner]
    if {[sta::find_scene $scene] eq "NULL"} {
      define_scene $scene -mode shift -liberty [corner_libraries $corner]
    }
  }
  set_mode func
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
}
