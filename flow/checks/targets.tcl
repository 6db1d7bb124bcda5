# floorplan and scan targets of a placed layout: run in openroad with DEF set
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow bwt_engine setup.tcl]

set def $::env(DEF)
read_kit_lefs
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
set passed {}

proc judge {ok text} {
  if {$ok} {
    lappend ::passed $text
  } else {
    lappend ::faults $text
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
judge [expr {abs($aspect - 1.5) <= 0.005 * 1.5}] [format "outline %.2f x %.2f um, aspect %.4f (1.5 within 0.5%%)" $width $height $aspect]
judge [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
  [format "outline equals the frozen %.3f x %.3f um" $core_width $core_height]

# starting utilization, as the floorplan stage measured it before placement
set utilization {}
if {[file exists $::env(FLOORPLAN_REPORT)]} {
  set in [open $::env(FLOORPLAN_REPORT)]
  regexp {utilization ([0-9.]+) %} [read $in] -> utilization
  close $in
}
if {$utilization eq {}} {
  judge 0 "starting utilization: no figure in $::env(FLOORPLAN_REPORT)"
} else {
  set low [expr {$::env(UTIL_TARGET) - $::env(UTIL_TOLERANCE)}]
  set high [expr {$::env(UTIL_TARGET) + $::env(UTIL_TOLERANCE)}]
  judge [expr {$utilization >= $low && $utilization <= $high}] \
    "starting utilization $utilization %, target $::env(UTIL_TARGET) +- $::env(UTIL_TOLERANCE)"
}

# text banks: two rows of eight in facing pairs, lower row on the south edge
set banks {}
set leaf_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
  if {$master eq "fakeregfile_128x64" && [regexp {gen_ram\\?\[(\d+)} [$inst getName] -> index]} {
    dict set leaf_rams $index $inst
  }
}
judge [expr {[dict size $banks] == 16}] "[dict size $banks] text banks found, 16 expected"
judge [expr {[dict size $leaf_rams] == 4}] "[dict size $leaf_rams] leaf RAMs found, 4 expected"

set channels {}
dict for {index inst} $banks {
  set orient [$inst getOrient]
  set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
  judge [expr {$orient eq $want}] "bank $index orientation $orient, $want expected"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "bank $index fixed"
  if {$index < 8} {
    judge [expr {[[$inst getBBox] yMin] == [$core yMin]}] "bank $index flush with the south edge"
  }
  if {$index % 2 == 0 && [dict exists $banks [expr {$index + 1}]]} {
    set west [$inst getBBox]
    set east [[dict get $banks [expr {$index + 1}]] getBBox]
    set gap [expr {([$east xMin] - [$west xMax]) / $dbu}]
    judge [expr {abs($gap - $channel_width) < 0.05 && [$west yMin] == [$east yMin]}] \
      [format "banks %d and %d face across a %.2f um channel" $index [expr {$index + 1}] $gap]
    lappend channels [list $index [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
}
dict for {index inst} $leaf_rams {
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] eq "R0"}] "leaf RAM $index orientation [$inst getOrient], R0 expected"
  judge [expr {([$core yMax] - [$box yMax]) / $dbu <= $fabric_band_height + 1.0}] "leaf RAM $index under the fabric band"
}

# keep-outs: every channel is covered by a hard placement blockage and holds no cell
foreach channel $channels {
  lassign $channel index x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  judge $covered "channel of banks $index and [expr {$index + 1}] under a hard placement blockage"
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr inside
    }
  }
  judge [expr {$inside == 0}] "channel of banks $index and [expr {$index + 1}] holds $inside cells"
}

# pin sides and the north order
set north {}
set in [open [file join $flow_dir bwt_engine north_pins.txt]]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend north $line
  }
}
close $in
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
set misplaced {}
set disordered {}
set last_x -1
foreach name $north {
  set box [pin_box $name]
  if {$box eq {} || [lindex $box 3] != [$die yMax]} {
    lappend misplaced $name
    continue
  }
  if {[lindex $box 0] <= $last_x} {
    lappend disordered $name
  }
  set last_x [lindex $box 0]
}
judge [expr {[llength $north] == 762}] "[llength $north] north pins listed, 762 expected (630 fabric, 132 links)"
judge [expr {[llength $misplaced] == 0}] "north pins on the north edge ([llength $misplaced] not: [lrange $misplaced 0 4])"
judge [expr {[llength $disordered] == 0}] "north pins in the router's order ([llength $disordered] out of order: [lrange $disordered 0 4])"
set west_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $north $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq {} || [lindex $box 0] != [$die xMin]} {
    lappend west_faults $name
  }
  if {![regexp {^(clk|rst_n|pclk|presetn|apb_.*|scan_.*)$} $name]} {
    lappend west_faults "$name (not a west-edge port)"
  }
}
judge [expr {[llength $west_faults] == 0}] "clocks, resets, APB and scan on the west edge ([llength $west_faults] faults: [lrange $west_faults 0 4])"

# scan chains: scan_in[k] through the scan flops to scan_out[k]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend other_flops [$inst getName]
  }
}
judge [expr {[llength $other_flops] == 0}] "every flop but the reset synchronizers is a scan flop ([llength $other_flops] are not: [lrange $other_flops 0 2])"
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  set seen {}
  while {$net ne "NULL"} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      # an input port ends the walk
      break
    }
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      set length -1
      break
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set next [$inst findITerm SI]
    } else {
      # buffers, inverters and the lockup latch pass the chain on
      set next NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A D}} {
          set next $candidate
        }
      }
    }
    if {$next eq "NULL"} {
      set length -1
      break
    }
    set net [$next getNet]
  }
  set start [expr {$net eq "NULL" ? "" : [$net getName]}]
  judge [expr {$length > 0 && $start eq "scan_in\[$chain\]"}] "chain $chain: $length scan flops from $start"
  lappend lengths $length
  incr chained [expr {max($length, 0)}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
judge [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] "chains balanced within 10% (shortest $shortest, longest $longest)"
judge [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

# routing layers of the flow's settings
regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
judge [expr {$bottom >= 1 && $top <= 7}] "signal layers $signal_layers within M1 to M7"
regexp {M(\d+)-M(\d+)} $clock_layers -> bottom top
judge [expr {$bottom >= 1 && $top <= 7}] "clock layers $clock_layers within M1 to M7"

foreach line $passed {
  puts "pass: $line"
}
foreach line $faults {
  puts "FAIL: $line"
}
if {[llength $faults]} {
  puts "TARGETS FAIL ([llength $faults] of [expr {[llength $faults] + [llength $passed]}])"
  exit 1
}
puts "TARGETS PASS ([llength $passed] checks)"
exit 0
