proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::liberty($corner) {
      read_liberty -corner $corner [corner_copy $corner $file]
    }
  }
}

# a typical-only macro view serves both corners, and a library name can be read only once
proc corner_copy {corner file} {
  if {$corner ne "fast" || [lsearch -exact $::liberty(slow) $file] < 0} {
    return $file
  }
  set name [file rootname [file tail $file]]
  set copy [file join $::build_dir lib ${name}_$corner.lib]
  file mkdir [file dirname $copy]
  set in [open $file]
  set text [read $in]
  close $in
  regsub "library *\\( *$name *\\)" $text "library (${name}_$corner)" text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# a run-time copy of a macro's LEF with its whole outline obstructed on the given layers;
# it only adds obstruction, and sign-off must be given the copy
proc obstructed_lef {lef layers} {
  set in [open $lef]
  set text [read $in]
  close $in
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height
  set rects ""
  foreach layer $layers {
    append rects "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  if {![regsub "(\n  OBS\n)" $text "\\1$rects" text]} {
    error "$lef has no OBS section"
  }
  set copy [file join $::build_dir lef [file tail $lef]]
  file mkdir [file dirname $copy]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  foreach file $::macro_lefs {
    read_lef $file
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $::dont_use
}

proc load_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_constraints
}

proc stage_file {stage extension} {
  return [file join $::build_dir $stage.$extension]
}

# the database keeps no parasitics, so each stage's extraction goes through its SPEF, read for both corners
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef [stage_file $stage spef]
  read_stage_spef $stage
}

proc read_stage_spef {stage} {
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_file $stage spef]
  }
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc report_stage {stage} {
  file mkdir [file join $::build_dir reports]
  set report [file join $::build_dir reports $stage.rpt]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] $core_area]
  lappend lines [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
  lappend lines [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  # the first timing update may print warnings, which stay out of the report
  foreach {label check} {setup max hold min} {
    with_output_to_variable wns { report_worst_slack -$check -digits 1 }
    with_output_to_variable tns { report_tns -$check -digits 1 }
    set text [lsearch -all -inline -not -regexp [split "$wns\n$tns" \n] {^\[|^\s*$}]
    lappend lines "$label [join [lmap line $text {string trim $line}] {, }]"
  }
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format end }
  with_output_to_variable holds { report_checks -path_delay min -group_path_count 5 -format end }
  with_output_to_variable worst { report_checks -path_delay max -fields {slew cap fanout} -digits 1 }
  set out [open $report a]
  puts $out $paths
  puts $out $holds
  puts $out $worst
  close $out
}

proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    # signal pins sit on M4 tracks only when the origin is a multiple of the M4 pitch
    if {[$box yMin] % round(0.048 * $dbu)} {
      lappend faults "$name is off the M4 tracks"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    error "macro check: [llength $faults] faults"
  }
  puts "macro check: [llength $boxes] macros legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "supply check: $net: $message"
      incr faults
    }
  }
  if {$faults} {
    error "supply check: $faults faults"
  }
  puts "supply check: every supply pin connected"
}

proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
  if {[string trim $text] ne ""} {
    puts $text
    error "constraint check: unconstrained or unclocked endpoints"
  }
  puts "constraint check: every endpoint constrained"
}

proc report_spine {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y1 [$block getDieArea]
  set y1 [$y1 yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set y1 [expr {min($y1, [[$inst getBBox] yMax])}]
    }
  }
  set y2 [expr {$y1 + round($::spine_height * $dbu)}]
  set area 0.0
  set own 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    if {$y < $y1 || $y >= $y2} continue
    set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell}]
    if {[regexp {u_crossbar|u_tie_port|u_record_builder} [$inst getName]]} {
      set own [expr {$own + $cell}]
    }
  }
  set spine [expr {[[$block getCoreArea] dx] / double($dbu) * $::spine_height}]
  set line [format "spine %.0f um2: cells %.0f um2 (%.1f %%), of which crossbar, tie ports and record builder %.0f um2" \
    $spine $area [expr {100.0 * $area / $spine}] $own]
  puts $line
  set out [open [file join $::build_dir reports $stage.rpt] a]
  puts $out $line
  close $out
}

proc report_vt_share {stage} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set line [format "threshold share: RVT %d, LVT %d, SLVT %d of %d cells (SLVT %.1f %%, limit %.0f %%)" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}] $::slvt_limit_pct]
  puts $line
  set out [open [file join $::build_dir reports $stage.rpt] a]
  puts $out $line
  close $out
}

# setup and hold repair; a layout tool's own options for them come from the file that LAYOUT_HOOKS names
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
