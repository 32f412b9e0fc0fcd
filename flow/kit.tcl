# ============================================================================
# kit.tcl
# ASAP7 libraries, views and cell choices
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Unpacked copies of the kit's Liberty, made by make at run time, because ABC
# reads no compressed file.
set kit_lib_dir $::env(KIT_LIB_DIR)

set cell_families {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123}

proc kit_libs {vt corner} {
  global cell_families kit_lib_dir
  set files {}
  foreach family $cell_families {
    lassign [split $family _] group date
    lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
  }
  return $files
}

# The macros have a typical view only. Each corner reads a copy of it under
# its own library name, because OpenSTA keeps one library of a name.
proc macro_lib {master corner} {
  return $::kit_lib_dir/${master}_$corner.lib
}

# Every macro that a wrapper in rtl/lib names
set project_macros {fakeregfile_128x64 fakeram_256x128 fakeram7_64x28}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

proc macro_lef {master} {
  return $::platform_dir/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Flops map to DFFHQN, whose scan twin SDFH has the same QN output.
# DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC* DHL* DLL*}
set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set port_buffer     BUFx2_ASAP7_75t_R
set scan_flop       SDFH
