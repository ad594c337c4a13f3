# Kit files and settings shared by the stages

set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set_thread_count $::env(FLOW_THREADS)

# Threshold flavours, LVT first
set vt_tags {L R SL}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend cell_lefs $platform/lef/$master.lef
}

# Liberty by corner
# The SRAMs have only the one typical view, which serves both corners.
# The kit's dated releases are the platform's, one file per family.
set lib_families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set slow_libs {}
set fast_libs {}
foreach tag $vt_tags {
  foreach family $lib_families {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $family ${tag}VT SS]
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $family ${tag}VT FF]
  }
}
foreach master $sram_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
  lappend fast_libs $platform/lib/NLDM/$master.lib
}

set dont_use_cells $::env(FLOW_DONT_USE)

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Kit Liberty warnings
source $platform/liberty_suppressions.tcl
