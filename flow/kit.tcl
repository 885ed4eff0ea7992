# ---------------------------------------------------------------------------
# kit.tcl  ASAP7 files, cells and corners
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $::env(KIT_LIB_DIR)

# LVT comes first: synthesis takes its flops from the first flavour
set vt_flavours {LVT RVT SLVT}
set vt_suffix   {LVT L RVT R SLVT SL}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Liberty files of one corner (SS, TT or FF), unpacked by make into the build tree
proc liberty_files {corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global kit_lib_dir vt_flavours
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $vt_flavours {
    foreach group $groups {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib
    }
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_R H}
set tie_low     {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R

# DFFHQx4 has no scan twin, and clock gates only come from the clock_gate wrapper
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
