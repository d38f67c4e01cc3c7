set design saluda_cfar
set thread_count 4

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
set slow_libs [concat \
  [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_*] $macro_libs]
set site asap7sc7p5t
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
