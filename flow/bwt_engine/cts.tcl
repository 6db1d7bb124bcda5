source [file join [file dirname [info script]] setup.tcl]
load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would put them on a macro tree of their own
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# a clock gate that drives a macro alone, as each bank's does, is sized up: the synthesized ICGx1 took
# 230 ps at SS into the bank's clock pin and left the bank 150 ps behind the registers around it
set db [ord::get_db]
set macro_gates {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set gate [$driver getInst]
    if {[regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt]} {
      $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
      lappend macro_gates [list $gate $iterm]
    }
  }
}

# The placer left five bank gates 27 to 80 um from their bank's clock pin, at the far side of the spine
# or in the upper row, and that wire gave 63 to 101 ps of clock slew at TT. Each gate goes to the mouth
# of its bank's pin channel, just clear of the halo, and is legalized there before the tree is built.
set halo_dbu [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
foreach entry $macro_gates {
  lassign $entry gate iterm
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $halo_dbu}]
  } else {
    set y [expr {[$box yMin] - $halo_dbu - [[$gate getMaster] getHeight]}]
  }
  set x [expr {int($x) - [[$gate getMaster] getWidth] / 2}]
  $gate setLocation $x $y
  puts "[$gate getName] to [expr {$x / 1000.0}] [expr {$y / 1000.0}], beside [[$iterm getInst] getName]"
}
detailed_placement

set_dont_use $slvt_cells
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets

# each SRAM then joins the nearest leaf net of its own clock, as late as the registers around it
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CLKBUF)} [$master getName]] && ![$master isSequential]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq $root} {
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
    continue
  }

  # A leaf RAM's clock pin loads 25 fF, as much as 40 flops, and on a leaf net it pushed the
  # registers' clock slew to 83 ps at TT. It gets a buffer of its own beside the leaf buffer,
  # fed from the same net, so it keeps the registers' depth without loading their net.
  set leaf_driver {}
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name "clkbuf_macro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name from [$parent getName]"
}

# scan chains follow the tree's leaves
set scan_order [file join $flow_dir scan_order.tcl]
if {$::env(SCAN) && [file exists $scan_order]} {
  source $scan_order
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SLVT only where setup needs it, hold with the plain buffers; scan_en is repaired with its case lifted
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
# freeing SLVT also frees the kit's barred SLVT cells, so the bar is laid again
unset_dont_use $slvt_cells
set_dont_use $dont_use
# The tree's estimates read a few ends far behind (28 ends, down to -87 ps at layout 7), which repair
# of failing paths alone left as they were; the whole design is sized here, and later stages repair
# only the paths that fail.
repair_timing -setup -setup_margin 10
set_dont_use $slvt_cells

# A bank gate sits on a leaf net, as a register does, so the bank is clocked one gate delay after the
# registers around it, and its address and write data took about 1,100 hold buffers at layout 7. Each
# bank gate takes its clock from the leaf buffer's input net instead, which brings the bank about
# 45 ps earlier at SS (Specification, Clock tree). This is done after the setup repair: the tree's
# estimates read the banks' address paths up to 220 ps late, where the routed design has 90 ps and
# more, and the repair then sized the whole design again and rebuilt 6,818 cones of logic.
proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach entry $macro_gates {
  lassign $entry gate iterm
  if {![string match *gen_bank* [[$iterm getInst] getName]]} continue
  set clock_pin [$gate findITerm CLK]
  set leaf_buffer [tap_driver [$clock_pin getNet]]
  if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    error "[$gate getName]: the gate's clock comes from no tree buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  puts "[$gate getName] clocked from [$parent getName]"
}

estimate_parasitics -placement

repair_hold 10
detailed_placement
check_placement -verbose

save_stage cts
report_stage cts
report_clock_skew
