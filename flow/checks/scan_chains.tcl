# scan chains of a layout database, traced from each scan_in port to its scan_out port through
# buffers and inverters; run with DB (the database), OUT (the CSV) and CHAINS (their count) set
read_db $::env(DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc inverts {master} {
  string match INV* [$master getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the port that a clock pin is fed from, back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [input_net $driver]
    } else {
      break
    }
  }
  fail "the clock of [$inst getName] comes from no port"
}

# the scan inputs, latch inputs and scan outputs that a net reaches through buffers and inverters,
# each with the count of inversions on the way
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^DLL} [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[is_repeater $master]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inversions + [inverts $master]}]]
        }
      }
    }
  }
  return $found
}

set rows [list "chain,scan_in,scan_out,length,position,kind,instance,cell,clock,inverted"]
set total 0
set lengths {}
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$scan_in is missing or unconnected"
  }

  # walk the chain; inversions count from scan_in to each cell's scan input
  set net [$port getNet]
  set inversions 0
  set cells {}
  set visited {}
  while 1 {
    set next [reached $net]
    if {[llength $next] == 0} {
      fail "chain $chain ends after [llength $cells] cells without reaching $scan_out"
    }
    if {[llength $next] > 1} {
      set names [lmap entry $next { expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [[lindex $entry 1] getName]} }]
      fail "chain $chain branches after [llength $cells] cells to [join $names {, }]"
    }
    lassign [lindex $next 0] kind target steps
    set inversions [expr {($inversions + $steps) % 2}]
    if {$kind eq "port"} {
      if {$target ne $scan_out} {
        fail "chain $chain ends at $target"
      }
      break
    }
    # the database escapes brackets that mark no bus bit; the netlist and timing reports do not
    set name [string map {\\ {}} [$target getName]]
    if {[string first , $name] >= 0} {
      fail "$name holds a comma"
    }
    if {[dict exists $visited $name]} {
      fail "chain $chain passes $name twice"
    }
    dict set visited $name 1
    lappend cells [list $kind $name [[$target getMaster] getName] [clock_port $target] $inversions]
    if {$kind eq "flop"} {
      set out [$target findITerm QN]
      set inversions [expr {1 - $inversions}]
    } else {
      set out [$target findITerm Q]
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      fail "the scan output of $name is unconnected"
    }
  }

  # position counts shift cycles: the lockup latch shares the position of the flop before it
  set length [llength [lsearch -all -index 0 $cells flop]]
  set position 0
  foreach cell $cells {
    lassign $cell kind name master clock inverted
    if {$kind eq "flop"} {
      incr position
    } else {
      set kind "lockup latch"
    }
    lappend rows [join [list $chain $scan_in $scan_out $length $position $kind $name $master $clock $inverted] ,]
  }
  lappend rows [join [list $chain $scan_in $scan_out $length $position port $scan_out {} {} $inversions] ,]
  lappend lengths $length
  incr total $length
}

set out [open $::env(OUT) w]
puts $out "# generated by flow/checks/scan_chains.tcl from the final layout database"
puts $out [join $rows \n]
close $out
puts "scan chains: $total flops in [llength $lengths] chains, [join $lengths {, }]"
