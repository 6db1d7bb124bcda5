source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file [file join $build_dir reports congestion.rpt]

# repair on global-route parasitics, then route the changes again
estimate_parasitics -global_routing

# placement estimates read the scan_en tree's long nets short, so its slew is repaired again on the routes
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# ends under 65 ps on the global routes are repaired path by path, and the eco takes the extracted
# design to the setup target
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_setup 65
set_dont_use $slvt_cells

# detailed routing took up to 5 ps of hold, and sign-off read port paths 4 ps worse than the flow
repair_hold 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $build_dir reports congestion.rpt]

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $build_dir reports route_drc.rpt]

save_stage route
extract_stage route
report_stage route
