source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

# each threshold's own filler, so that the implant layers stay continuous along a row; no decap,
# whose M1 would meet the routed wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage final
write_verilog [file join $build_dir final.v]

extract_stage final
report_stage final
report_vt_share final

# static drop at the slow corner
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
