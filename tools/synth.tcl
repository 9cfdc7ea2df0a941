set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, every flavour, macros last
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  if {$vt ne "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 and the other flops and latches below have no scan twin, so the
# later swap to SDFH could not reach them. Scan flops go in after the floorplan.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay visible in the flat netlist's names
set_keep_hierarchy -all -across

set_clock_gating -auto -cells ICGx2_ASAP7_75t_L

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_hints $out/hints
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

set in [open $::env(SYNTH_SDC)]
set text [read $in]
close $in
set sdc [open $out/$::env(SYNTH_TOP).sdc w]
puts -nonewline $sdc [netlist_names $text]
close $sdc
