source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

# SLVT is kept for timing repair after the tree
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer's own repair passes buffered for slew and load at overflows of 0.3 and 0.18, on wires
# that the final placement does not bear out: 9,654 buffers at layout 7. The netlist is left alone
# here, and repair after placement and the tree buffers what the placed design needs.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# scan chains follow the placement
set scan_stitch [file join $flow_dir scan_stitch.tcl]
if {$::env(SCAN) && [file exists $scan_stitch]} {
  source $scan_stitch
  global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
}

# a buffer at every port; buffer_ports passes over scan_en, which is constant in this mode
buffer_ports
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable_net getName] -buffer_name scan_en_port -net_name scan_en_buffered

# later repair removes port buffers on late paths, so the nets between ports and their buffers are held;
# supply nets stay free, since global_connect skips a held net and the fillers would lose their supplies
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] ni {clk pclk} && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

# repair passes over nets held constant, so scan_en gets its tree with the case analysis lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
check_macros
check_supplies
check_constraints
report_stage place
report_spine place
