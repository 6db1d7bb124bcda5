source [file join [file dirname [file dirname [file normalize [info script]]]] bwt_engine setup.tcl]
set stage $::env(STAGE)
set corner $::env(CORNER)
set report $::env(REPORT)
set slew_limit $::env(SLEW_LIMIT_PS)

# one corner a session: typical for the clock slew limit, slow and fast for latency and skew
set files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
  lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]] 0]
}
lappend files $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
define_corners $corner
foreach file $files {
  read_liberty -corner $corner $file
}
read_db [stage_file $stage odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner [stage_file $stage spef]

proc ps {value} {
  return [format %.1f $value]
}

# clock pin arrival of a register or latch, from its clock pin
proc clock_arrival {inst} {
  foreach name {CLK} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $pin]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

set lines {}
lappend lines "macro clock pins, stage $stage, corner $corner, func mode, times in ps"
lappend lines [format "%-44s %-26s %7s %7s %7s %6s %8s %8s %8s" macro driver wire_um slew latency regs skew_min skew_avg skew_max]
set worst_slew 0.0
set misses 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_term ""
  set data_in {}
  set data_out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set term [[$iterm getMTerm] getName]
    set pin [get_pins -quiet "$name/$term"]
    if {![llength $pin]} continue
    if {[regexp {^[rw]?clk$} $term]} {
      set clock_term $iterm
      set clock_pin $pin
    } elseif {[$iterm isInputSignal]} {
      lappend data_in $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend data_out $pin
    }
  }
  if {$clock_term eq ""} {
    error "$name has no connected clock pin"
  }

  # driver and routed length of the clock net
  set net [$clock_term getNet]
  set driver "-"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName]"
      set driver_master [[[$term getInst] getMaster] getName]
      regsub {_ASAP7_75t_} $driver_master _ driver_master
      set driver $driver_master
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]

  set slew [expr {[get_property $clock_pin slew_max] }]
  set latency [get_property $clock_pin arrival_max_rise]

  # registers that launch into the macro's inputs or capture its read data
  set registers {}
  foreach pin [get_fanin -to $data_in -startpoints_only -flat] {
    set other [get_property $pin full_name]
    if {[regexp {^(.*)/CLK$} $other -> reg]} {
      lappend registers $reg
    }
  }
  if {[llength $data_out]} {
    foreach pin [get_fanout -from $data_out -endpoints_only -flat] {
      set other [get_property $pin full_name]
      if {[regexp {^(.*)/[A-Z]+$} $other -> reg] && ![string match "*u_ram*" $reg] && ![string match "*u_rf*" $reg]} {
        set cell [get_cells -quiet $reg]
        if {[llength $cell] && [get_property $cell is_sequential]} {
          lappend registers $reg
        }
      }
    }
  }
  set skews {}
  foreach reg [lsort -unique $registers] {
    set pin [get_pins -quiet "$reg/CLK"]
    if {[llength $pin]} {
      lappend skews [expr {$latency - [get_property $pin arrival_max_rise]}]
    }
  }
  if {[llength $skews]} {
    set skews [lsort -real $skews]
    set sum 0.0
    foreach s $skews { set sum [expr {$sum + $s}] }
    set skew_text [format "%8s %8s %8s" [ps [lindex $skews 0]] [ps [expr {$sum / [llength $skews]}]] [ps [lindex $skews end]]]
  } else {
    set skew_text [format "%8s %8s %8s" - - -]
  }
  lappend lines [format "%-44s %-26s %7.1f %7s %7s %6d %s" "$name/[[$clock_term getMTerm] getName]" $driver $length [ps $slew] [ps $latency] [llength $skews] $skew_text]
  if {$slew > $worst_slew} {
    set worst_slew $slew
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr misses
  }
}
lappend lines "worst macro clock slew [ps $worst_slew] ps"
if {$slew_limit ne ""} {
  lappend lines "$misses macro clock pins above $slew_limit ps"
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$slew_limit ne "" && $misses} {
  puts "macro-clocks: $misses macro clock pins above $slew_limit ps at $corner"
  exit 1
}
