source [file join [file dirname [file dirname [file normalize [info script]]]] bwt_engine setup.tcl]
set stage $::env(STAGE)
set report $::env(REPORT)

read_libraries
read_db [stage_file $stage odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# instance names that synthesis wrote
set synthesized [dict create]
set in [open $::env(NETLIST)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> master name] && $master ni {module input output wire inout assign}} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $in

proc cell_class {name master} {
  if {[string match TAPCELL* $master]} { return "taps and end caps" }
  if {[dict exists $::synthesized [string map {\\ {}} $name]]} { return "synthesized" }
  if {[string match hold* $name]} { return "hold buffers" }
  if {[regexp {^(clkbuf|clkload)} $name]} { return "clock tree" }
  if {[regexp {^(input|output|scan_en_port|scan_in_buffer|scan_out_buffer)} $name]} { return "port buffers" }
  if {[string match rebuffer* $name]} { return "timing buffers of placement and setup repair" }
  if {[string match remap* $name]} { return "gates rebuilt by setup repair" }
  if {[regexp {^(load_slew|split|max_cap|max_length|wire)} $name]} { return "slew, capacitance and fanout buffers" }
  if {[string match TIE* $master]} { return "tie cells" }
  if {$name eq "scan_lockup_latch"} { return "scan lockup latch" }
  return "other"
}

# where a hold buffer's path ends
proc endpoint_group {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst pin]} {
    return "output ports"
  }
  if {$pin eq "SI"} { return "scan inputs (shift paths)" }
  if {[string match *u_text_store*u_ram $inst]} {
    if {[string match addr* $pin]} { return "text bank address pins" }
    if {[string match wd* $pin]} { return "text bank write data pins" }
    return "text bank control pins"
  }
  if {[string match *u_leaf_prefetch*u_ram $inst]} { return "leaf RAM pins" }
  if {[regexp {u_apb_if|sync|u_apb_reset|u_core_reset} $inst]} { return "APB interface, synchronizers and resets" }
  if {[regexp {shift} $inst]} { return "shift FIFOs" }
  if {[regexp {^([^.]+)} $inst -> unit]} { return "registers in $unit" }
  return "other"
}

set classes [dict create]
set groups [dict create]
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  set name [$inst getName]
  set class [cell_class $name $master]
  dict incr classes $class
  if {$class ne "hold buffers"} continue
  incr hold_buffers
  set ends {}
  foreach pin [get_fanout -from [get_pins "[get_full_name [get_cells $name]]/Y"] -endpoints_only -flat] {
    lappend ends [endpoint_group [get_full_name $pin]]
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} { set ends unloaded }
  foreach group $ends {
    set share [expr {1.0 / [llength $ends]}]
    if {[dict exists $groups $group]} {
      set share [expr {$share + [dict get $groups $group]}]
    }
    dict set groups $group $share
  }
}

set total 0
dict for {class count} $classes { incr total $count }
set lines [list "cells of stage $stage without fill and decap: $total"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  lappend lines [format "  %-48s %7d" $class $count]
}
lappend lines "hold buffers by the endpoints their paths reach (a buffer whose paths reach several groups is shared out): $hold_buffers"
foreach {group count} [lsort -stride 2 -index 1 -real -decreasing $groups] {
  lappend lines [format "  %-48s %7.0f" $group $count]
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
