source [file join [file dirname [file dirname [file normalize [info script]]]] flow bwt_engine setup.tcl]
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
file mkdir $eco_dir [file join $eco_dir reports]

# the start layout, routed and filled, with its extracted wires
read_libraries
read_db [stage_file final odb]
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_spef final
set block [ord::get_db_block]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$::eco_name: no instance $name in the layout"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc new_cell {inst} {
  string match $::eco_name* [$inst getName]
}

# what every net touches before the edits, for the nets to be routed again; the flow's own ECO stage
# has the same procedure, but its script stays as released with layout 8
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

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [net_pins]
global_route -start_incremental

# gate patch: the changed registers' cones from the resynthesized netlist
source $::env(GATE_PATCH)

set output_nets {}

# registers that the start layout lacks are added under their own names, as the scan flop of their drive
set new_registers {}
set new_register_clocks {}
dict for {register master_name} [dict get $patch register_masters] {
  if {[$block findInst [db_name $register]] ne "NULL"} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    error "$::eco_name: new register $register is a $master_name, which has no scan twin"
  }
  set clock [dict get $patch register_clocks $register]
  if {$clock eq ""} {
    error "$::eco_name: new register $register takes its clock from no port"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [db_name $register]]
  set net [odb::dbNet_create $block ${::eco_name}_[dict size $new_registers]_QN]
  [$inst findITerm QN] connect $net
  dict set new_registers [$inst getName] $inst
  dict set new_register_clocks [$inst getName] $clock
}

# a leaf is a register, clock gate or macro pin of the layout, or a port behind its input buffer
proc source_net {node} {
  global output_nets block
  if {[dict exists $node cell]} {
    return [dict get $output_nets "[dict get $node cell]/[dict get $node pin]"]
  }
  if {[dict exists $node leaf]} {
    set iterm [[find_inst [dict get $node leaf]] findITerm [dict get $node pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$::eco_name: leaf [dict get $node leaf]/[dict get $node pin] has no net in the layout"
    }
    return [$iterm getNet]
  }
  if {[dict exists $node port]} {
    set net [[$block findBTerm [dict get $node port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }
  error "$::eco_name: a constant in a cone needs a tie cell, which this script does not add"
}

# A copied cell whose inputs all lie on nets of the layout reuses a cell of the layout that has the same
# function on the same nets at the same pins, whatever its size or threshold voltage, such as the
# inverter on a register's output, unless that cell has less than 300 ps of setup slack: the new loads
# took 120 ps from the completion count's path through such an inverter. The cells come in the order
# of their inputs.
proc function {master} {
  regsub {(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$} $master {} name
  return $name
}

proc layout_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {![new_cell $driver] && ![dict exists $::new_registers [$driver getName]]}]
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc matching_cell {cell nets} {
  set function [function [dict get $cell master]]
  if {[regexp {^(HB|TIE)} $function]} {
    return ""
  }
  dict for {pin net} $nets {
    if {![layout_net $net]} {
      return ""
    }
  }
  set first [lindex [dict values $nets] 0]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [new_cell $inst] || [function [[$inst getMaster] getName]] ne $function} continue
    set same 1
    dict for {pin net} $nets {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] ne $net} {
        set same 0
      }
    }
    dict for {pin name} [dict get $cell outputs] {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] eq "NULL"} {
        set same 0
      }
    }
    # a cell on a path near the clock is not loaded further
    dict for {pin name} [dict get $cell outputs] {
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
      if {$slack ne "" && $slack ne "INF" && [sta::time_ui_sta $slack] < $::reuse_slack} {
        set same 0
      }
    }
    if {$same} {
      return $inst
    }
  }
  return ""
}
set reuse_slack 300e-12

set new_cells {}
set reused 0
foreach cell [dict get $patch cells] {
  set nets {}
  dict for {pin node} [dict get $cell inputs] {
    dict set nets $pin [source_net $node]
  }
  set match [matching_cell $cell $nets]
  if {$match ne ""} {
    dict for {pin name} [dict get $cell outputs] {
      dict set output_nets "[dict get $cell name]/$pin" [[$match findITerm $pin] getNet]
    }
    incr reused
    continue
  }
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "$::eco_name: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $::eco_name[dict get $cell name]]
  if {$inst eq "NULL"} {
    error "$::eco_name: instance $::eco_name[dict get $cell name] exists already"
  }
  dict set new_cells [dict get $cell name] $inst
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  dict for {pin name} [dict get $cell outputs] {
    set net [odb::dbNet_create $block ${::eco_name}_[dict get $cell name]_$pin]
    [$inst findITerm $pin] connect $net
    dict set output_nets "[dict get $cell name]/$pin" $net
  }
}
puts "$::eco_name: [llength [dict get $patch cells]] cells in the cones, $reused of them found in the layout"

# each changed register's data input moves to its new cone
set old_nets {}
dict for {register node} [dict get $patch registers] {
  set iterm [[find_inst $register] findITerm D]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [source_net $node]
}

# logic left without a load is removed, back to the cells that still have one
# a net can be listed twice, by two removed cells that it fed
set removed {}
set destroyed_nets {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[dict exists $destroyed_nets $net]} continue
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded || $driver eq ""} continue
  if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
  set outputs_loaded 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_loaded 1
    }
  }
  if {$outputs_loaded} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  dict set destroyed_nets $net 1
}
puts "$::eco_name: [dict size $new_cells] cells and [dict size $new_registers] registers added, [llength $removed] cells removed as dead"
set out [open [file join $eco_dir reports removed_cells.txt] w]
puts $out [join [lsort $removed] \n]
close $out

# First places. A cell that drives a register of the start layout stands at that register, and a new register
# at the cell that drives it, so that the copied logic stays beside its inputs and only the register
# outputs cross the block. The rest take the mean of the pins they connect to, where a net of high
# fanout, such as the reset from the fourth synchronizer stage, pulls nothing: it is joined later at
# its nearest buffered branch.
set fanout_limit 12
set movable [dict merge $new_cells $new_registers]
set pinned {}
set fixed_points {}
dict for {name inst} $movable {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [new_cell $other_inst] || [dict exists $new_registers [$other_inst getName]]} continue
      if {[$iterm isOutputSignal] && [[$other_inst getMaster] isSequential] && [[$other getMTerm] getName] eq "D"} {
        dict set pinned $name [center $other_inst]
      }
      if {[llength [$net getITerms]] <= $fanout_limit} {
        lappend points [center $other_inst]
      }
    }
  }
  dict set fixed_points $name $points
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set die [$block getDieArea]
set positions {}
dict for {name points} $fixed_points {
  if {[dict exists $pinned $name]} {
    dict set positions $name [dict get $pinned $name]
  } elseif {[llength $points]} {
    dict set positions $name [mean $points]
  } else {
    dict set positions $name [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
  }
}
proc movable_name {inst} {
  global new_registers
  if {[dict exists $new_registers [$inst getName]]} {
    return [$inst getName]
  }
  if {[new_cell $inst]} {
    return [string range [$inst getName] [string length $::eco_name] end]
  }
  return ""
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {name inst} $movable {
    if {[dict exists $pinned $name]} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set points [dict get $fixed_points $name]
    set register [dict exists $new_registers $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$register && [[$iterm getMTerm] getName] ne "D"} continue
      foreach other [$net getITerms] {
        set other_name [movable_name [$other getInst]]
        if {$other_name ne "" && $other_name ne $name} {
          lappend points [dict get $positions $other_name]
        }
      }
    }
    if {[llength $points]} {
      dict set next $name [mean $points]
    } else {
      dict set next $name [dict get $positions $name]
    }
  }
  set positions $next
}
dict for {name inst} $movable {
  lassign [dict get $positions $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# nets reached from a net through buffers of the start layout
proc branches {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![new_cell $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && $next ni $found && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc distance {net point} {
  global new_registers
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[new_cell $inst] || [dict exists $new_registers [$inst getName]]} continue
    set length [manhattan [center $inst] $point]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# joins an input pin to the branch of a buffer tree nearest to its cell
proc join_nearest {iterm tree} {
  set point [center [$iterm getInst]]
  set best ""
  set best_length ""
  foreach branch $tree {
    set length [distance $branch $point]
    if {$length ne "" && ($best eq "" || $length < $best_length)} {
      set best $branch
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "$::eco_name: no branch for [[$iterm getInst] getName]"
  }
  if {[$iterm getNet] ne $best} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
    return 1
  }
  return 0
}

# each input on a register's output joins the nearest branch of that output's buffer tree
set moved_inputs 0
foreach node_leaf [dict get $patch leaves] {
  regexp {^(.*)/([^/]+)$} $node_leaf -> leaf pin
  if {[dict exists $new_registers [db_name $leaf]]} continue
  set root [[[find_inst $leaf] findITerm $pin] getNet]
  set tree [branches $root]
  if {[llength $tree] == 1} continue
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[new_cell $inst] && [$iterm isInputSignal]} {
      incr moved_inputs [join_nearest $iterm $tree]
    }
  }
}
puts "$::eco_name: $moved_inputs inputs joined a nearer branch of their register's buffer tree"

# New registers take their clock from the nearest leaf net of their clock's tree, no leaf taking
# more than four of them, and their scan enable from the nearest branch of the scan_en tree.
proc clock_root {net} {
  global clock_roots
  if {[dict exists $clock_roots $net]} {
    return [dict get $clock_roots $net]
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        set root "gated"
      }
    }
  }
  dict set clock_roots $net $root
  return $root
}
set clock_roots {}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set root [clock_root $net]
  if {$root ne "" && $root ne "gated"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves $net [list $root [center [$iterm getInst]]]
      }
    }
  }
}
set leaf_load {}
set scan_enable_tree [branches [[$block findBTerm scan_en] getNet]]
dict for {register inst} $new_registers {
  set point [center $inst]
  set best ""
  dict for {net leaf} $leaves {
    lassign $leaf root driver
    if {$root ne [dict get $new_register_clocks $register]} continue
    if {[dict exists $leaf_load $net] && [dict get $leaf_load $net] >= 4} continue
    set length [manhattan $driver $point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_load $best
  join_nearest [$inst findITerm SE] $scan_enable_tree
}
puts "$::eco_name: [dict size $new_registers] new registers on [dict size $leaf_load] clock tree leaves:\
 [join [lmap {net count} $leaf_load { string cat [$net getName] " " $count }] {, }]"

# The new registers of each clock are stitched as one segment into a chain of that clock, behind the
# scan flop nearest to the first of them whose output feeds the next scan input directly; a
# synchronizer's first stage, whose output also feeds that next flop's data input, is passed over.
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$other getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}
# A new synchronizer's stages stay together in the order of the data: each stage but the last then
# feeds only the next stage, through its inverter and at its scan input.
proc feeds {from to} {
  set output [[$from findITerm QN] getNet]
  set input [[$to findITerm D] getNet]
  if {$input eq $output} {
    return 1
  }
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $output} {
      return 1
    }
  }
  return 0
}

proc fed_by_any {registers inst} {
  foreach other $registers {
    if {$other ne $inst && [feeds $other $inst]} {
      return 1
    }
  }
  return 0
}

foreach clock [lsort -unique [dict values $new_register_clocks]] {
  set remaining {}
  dict for {name inst} $new_registers {
    if {[dict get $new_register_clocks $name] eq $clock} {
      lappend remaining $inst
    }
  }
  set segment {}
  set start [mean [lmap inst $remaining { center $inst }]]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [dict exists $new_registers [$inst getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
    set length [manhattan [center $inst] $start]
    if {$best ne "" && $length >= $best_length} continue
    set next [scan_successor $inst]
    if {$next eq "" || [[[$next getInst] findITerm D] getNet] eq [[$inst findITerm QN] getNet]} continue
    set best $inst
    set best_length $length
  }
  set head $best
  set tail_input [scan_successor $head]
  set point [center $head]
  set last ""
  while {[llength $remaining]} {
    set nearest ""
    foreach inst $remaining {
      if {$last ne "" && [feeds $last $inst]} {
        set nearest $inst
        break
      }
    }
    if {$nearest eq ""} {
      foreach inst $remaining {
        if {[fed_by_any $remaining $inst]} continue
        if {$nearest eq "" || [manhattan [center $inst] $point] < [manhattan [center $nearest] $point]} {
          set nearest $inst
        }
      }
    }
    lappend segment $nearest
    set last $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set point [center $nearest]
  }
  set previous [[$head findITerm QN] getNet]
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_input disconnect
  $tail_input connect $previous
  puts "$::eco_name: [llength $segment] new registers stitched behind [$head getName], ahead of [[$tail_input getInst] getName]"
}
global_connect

# only new and resized cells move: fill gives way, and every other start cell is locked while they
# are legalized
proc legalize {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
    if {[lindex [dict get $start_cells $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers
legalize

# Slew and load misses come first, then the paths that miss the routed design's setup and hold targets
# of layout 8, with the clock tree kept. A start cell on such a path may change its size or threshold
# voltage but never shrinks back.
set setup_target 90e-12
set hold_target 13e-12

# the repair legalizes the cells it sizes by moving their neighbours, so every start cell is locked
# while it runs; a start cell that grows is then placed again by legalize, and no other start cell moves
proc lock_start_cells {lock} {
  global start_cells locked_for_repair
  if {$lock} {
    set locked_for_repair {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked_for_repair $inst
      }
    }
  } else {
    foreach inst $locked_for_repair {
      $inst setPlacementStatus PLACED
    }
  }
}

proc repair {stage} {
  global setup_target hold_target dont_use slvt_cells
  lock_start_cells 1
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_en]
  set setup_slack [sta::worst_slack_cmd max]
  puts "$::eco_name: $stage: setup [sta::format_time $setup_slack 1] after the slew repair"
  if {$setup_slack < $setup_target} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use
    repair_setup_in_place [expr {$setup_target * 1e12}]
    set_dont_use $slvt_cells
  }
  if {[sta::worst_slack_cmd min] < $hold_target} {
    repair_hold_in_place [expr {$hold_target * 1e12}]
  }
  lock_start_cells 0
  legalize
  puts "$::eco_name: $stage: setup [sta::format_time [sta::worst_slack_cmd max] 1], hold [sta::format_time [sta::worst_slack_cmd min] 1] before routing"
}

# nets whose pins changed since the last snapshot lose their wires, and are routed again
proc route_changed {before report} {
  global signal_layers
  set block [ord::get_db_block]
  set touched 0
  dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "$::eco_name: $touched nets to route"
  global rerouted
  dict for {name terms} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      dict set rerouted $name 1
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report
}

set rerouted {}
repair placed
route_changed $before [file join $eco_dir reports route_drc.rpt]

# the last misses on the extracted wires of the routed ECO, in a second round of repair and routing
set build_dir $eco_dir
extract_stage eco_route
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "$::eco_name: routed: setup [sta::format_time $setup_slack 1], hold [sta::format_time $hold_slack 1]"
if {$setup_slack < $setup_target || $hold_slack < $hold_target} {
  set before_second [net_pins]
  global_route -start_incremental
  repair routed
  route_changed $before_second [file join $eco_dir reports route_drc_second.rpt]
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the cells and nets that the ECO placed and routed, for the DRC windows it touched
set out [open [file join $eco_dir reports added_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $out [$inst getName]
  }
}
close $out
set out [open [file join $eco_dir reports rerouted_nets.txt] w]
foreach name [lsort [dict keys $rerouted]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out

save_stage final
write_verilog [file join $eco_dir final.v]
extract_stage final
report_stage final
