# timing of the block from its hand-off views and the kit's Liberty alone; run with VIEWS (the folder),
# MODE (func or shift), CORNER (SS or FF), PLATFORM_DIR and OUT (the result line) set
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set design bwt_engine

proc fail {message} {
  puts "VIEW TIMING FAIL: $message"
  exit 1
}

# the clock gates' output arcs hold a condition under which the timer passes no rising edge once
# scan_en holds the gates open, which left half the registers untimed in shift mode; sign-off times
# them, so this session reads a copy of the sequential cells without that condition
proc ungated_copy {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    fail "no clock gate condition found in $file"
  }
  set copy [file join [file dirname $::env(OUT)] lib [file tail $file]]
  file mkdir [file dirname $copy]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# kit cells, one file a group and threshold; where the kit has two, the flow and sign-off read the earlier
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      fail "no Liberty file for $group $vt at $corner"
    }
    set file [lindex $files 0]
    if {$group eq "SEQ"} {
      set file [ungated_copy $file]
    }
    read_liberty $file
  }
}

# the macros have typical views only
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

foreach file [list $design.v $design.$corner.spef $design.$mode.sdc] {
  if {![file exists [file join $views $file]]} {
    fail "[file join $views $file] is missing"
  }
}
read_verilog [file join $views $design.v]
link_design $design
read_spef [file join $views $design.$corner.spef]
read_sdc [file join $views $design.$mode.sdc]

# every net that drives a load must carry its parasitics; outputs left open (unused adder carries) have no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  puts $annotation
  fail "no annotation report"
}
set open 0
set loaded {}
foreach pin [split [string trim $listed] \n] {
  set pin [string trim $pin]
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $pin
  } else {
    incr open
  }
}
if {$open + [llength $loaded] != $count} {
  fail "$count unannotated drivers reported, [expr {$open + [llength $loaded]}] read"
}
if {[llength $loaded] || $partial} {
  fail "drivers without parasitics: [lrange $loaded 0 9], $partial partly annotated"
}
puts "parasitics: every loaded driver annotated, $open open outputs"

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  fail "unconstrained or unclocked endpoints"
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $::env(OUT) w]
puts $out [format "%s %s setup %.2f hold %.2f" $mode $corner $setup $hold]
close $out
puts [format "view timing %s %s: setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
