source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_spef route

# the last setup, hold and slew misses, repaired in place on the routed design
set block [ord::get_db_block]
# a cell that changes size or place marks its nets; one that changes only its threshold voltage does not,
# since the kit's threshold flavours of a cell share its layout
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} cell
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:$cell"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The specification's setup target is +100 ps at SS, and sign-off's extraction read the worst path
# 15 ps better than the flow's on layout 7: the routed design is repaired to 90 ps, path by path.
set setup_target 90e-12

# The hold target is +10 ps at FF and SS. Sign-off's extraction read a shift path 2.4 ps worse than
# the flow's on the first layout of this flow, where hold repair pads the ends that miss to the margin
# and no further, so the routed design is repaired to 13 ps.
set hold_target 13e-12

set before [net_pins]
global_route -start_incremental

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "eco: setup [sta::format_time $setup_slack 1], hold [sta::format_time $hold_slack 1], $slew_misses slew misses"

if {$slew_misses > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_en]
}
if {$setup_slack < $setup_target} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_setup [expr {$setup_target * 1e12}]
  set_dont_use $slvt_cells
}
if {$hold_slack < $hold_target} {
  repair_hold [expr {$hold_target * 1e12}]
}
detailed_placement

# nets whose pins changed or moved lose their wires and are routed again
set after [net_pins]
set touched 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $build_dir reports eco_drc.rpt]
save_stage eco
extract_stage eco
report_stage eco
