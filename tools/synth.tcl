# gatesyn script; settings come from the environment that tools.mk exports
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)
set top $env(SYNTH_TOP)
set rtl_files $env(SYNTH_FILES)
set sdc $env(SYNTH_SDC)
file mkdir $out

# libraries: slow corner, RVT and LVT, macros last because the first file sets the units
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef

# cells: the platform's bar, scan flops and latches only where placed by hand, and no flop whose scan
# twin stores the other polarity, so that every register can be swapped after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# clock gates come from the RTL's wrappers alone, and stay even where an enable is constant
set_clock_gating -off

# registers keep their names and polarity for the equivalence check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $env(SYNTH_NETLIST)
