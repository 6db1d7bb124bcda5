# reset inputs against the register clock edge: run in openroad with NETLIST set
#
# rst_n and presetn assert between clock edges. A register that takes such a signal
# as a synchronous reset sees it at one edge or the next, so the registers of one
# domain could enter reset a cycle apart. Every path from the two inputs, followed
# through the clear arcs of the synchronizers, must end on a synchronizer stage
# (its clear pin or the plain stage behind it) or on an output port gate.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow bwt_engine setup.tcl]

# follow the clear arcs of the synchronizer flops
set sta_preset_clear_arcs_enabled 1

foreach file $liberty(slow) {
  read_liberty $file
}
read_kit_lefs
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set allowed_pins {u_core_reset.* u_apb_reset.*}
set faults 0
set ends 0
foreach port {rst_n presetn} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "RESET PATHS FAIL: no path from $port"
    exit 1
  }
  foreach path $paths {
    incr ends
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts "from $port to output $name"
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set ok 0
    foreach pattern $allowed_pins {
      if {[string match "\\$pattern" $instance] || [string match $pattern $instance]} {
        set ok 1
      }
    }
    if {$ok} {
      puts "from $port to $name"
    } else {
      incr faults
      if {$faults <= 10} {
        puts "from $port to $name: a register that samples the unsynchronized reset"
      }
    }
  }
}
puts "reset_paths endpoints $ends, outside the synchronizers $faults"
if {$faults > 0} {
  puts "RESET PATHS FAIL"
  exit 1
}
puts "RESET PATHS PASS"
exit 0
