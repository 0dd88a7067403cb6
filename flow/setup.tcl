# ============================================================================
# setup.tcl
# Libraries and views of smap for every stage
# ============================================================================

source flow/settings.tcl

# ---------------------------------------------------------------- views
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef]

# Slow corner, LVT and SLVT, then the typical-only memory views
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# Cells that no stage may add: flops without a scan twin, latches, and the
# smallest fractional drives, which crowd the pins.
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ---------------------------------------------------------------- timing views
proc read_libraries {} {
  global lib_files
  foreach lib $lib_files {
    read_liberty $lib
  }
}

# After the design is linked and the tracks exist
proc read_timing_views {mode} {
  global dont_use_cells platform routing
  read_sdc constraints/smap_$mode.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
}

# ---------------------------------------------------------------- stage flags
# What a stage hands on beyond its DEF: the kept (dont_touch) cells and nets
# and every placement status, which the DEF writes only as FIXED or PLACED.
# The next stage's input stamp hashes this file beside the DEF, so that a
# change of a flag alone makes it run again.
proc write_flags {path} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set kept [$inst isDoNotTouch]
    if {$status eq "PLACED" && !$kept} continue
    lappend lines "cell [$inst getName] $status[expr {$kept ? " kept" : ""}]"
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend lines "net [$net getName] kept"
    }
  }
  set file [open $path w]
  puts $file [join [lsort $lines] "\n"]
  close $file
}
