# chain 0 opens with the pclk domain's flops, joined to the core domain by a lockup latch
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set strips_per_chain 8

# walks back from a net through buffers and inverters to the pin or port that drives it
proc net_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
      continue
    }
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list pin $driver]
  }
  return [list none ""]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {inst} {
  lassign [net_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port"} {
    error "the clock of [$inst getName] comes from no port"
  }
  return $source
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cuts a list into pieces of the given sizes
proc cut {items sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

proc even_sizes {total count} {
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
  }
  return $sizes
}

# strips of equal count from south to north, run west to east and back, so both ends lie on the west side
proc serpentine {flops strips} {
  set by_y [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[location $inst] }]]
  set order {}
  set index 0
  foreach strip [cut $by_y [even_sizes [llength $by_y] $strips]] {
    set direction [expr {$index % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 $strip] {
      lappend order [lindex $entry 0]
    }
    incr index
  }
  return $order
}

# scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "[$inst getName] has an unknown clock" }
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set lengths [even_sizes $total $chain_count]
set core_in_chain_zero [expr {[lindex $lengths 0] - [llength $apb_flops]}]
if {$core_in_chain_zero < 0} {
  error "the pclk domain's [llength $apb_flops] flops do not fit in one chain of [lindex $lengths 0]"
}

# synchronizer stages: a flop fed through buffers alone from a flop of the other clock
set next_stage {}
set first_stages {}
foreach inst [concat $core_flops $apb_flops] {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind ne "pin"} {
    continue
  }
  set driver [$source getInst]
  if {![[$driver getMaster] isSequential] || [regexp {^ICG} [[$driver getMaster] getName]]} {
    continue
  }
  if {[regexp {^SDF} [[$driver getMaster] getName]] && [clock_port $driver] eq [clock_port $inst]} {
    dict set next_stage [$driver getName] $inst
  } elseif {[clock_port $driver] ne [clock_port $inst]} {
    lappend first_stages [$inst getName]
  }
}

# core flops in bands from south to north, chain 0's band first, each band a serpentine
set core_sizes [lreplace $lengths 0 0 $core_in_chain_zero]
set by_y [lsort -integer -index 2 [lmap inst $core_flops { list $inst {*}[location $inst] }]]
set chains {}
foreach band [cut $by_y $core_sizes] {
  lappend chains [serpentine [lmap entry $band { lindex $entry 0 }] $strips_per_chain]
}
set apb_order [serpentine $apb_flops 2]

# each synchronizer's first stage is followed by its second, so no chain ends on a first stage
foreach first $first_stages {
  if {![dict exists $next_stage $first]} {
    continue
  }
  set second [dict get $next_stage $first]
  set apb_order [lsearch -all -inline -not -exact $apb_order $second]
  set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second }]
  set position [lsearch -exact [lmap inst $apb_order { $inst getName }] $first]
  if {$position >= 0} {
    set apb_order [linsert $apb_order [expr {$position + 1}] $second]
    continue
  }
  set chains [lmap chain $chains {
    set position [lsearch -exact [lmap inst $chain { $inst getName }] $first]
    if {$position >= 0} {
      set chain [linsert $chain [expr {$position + 1}] $second]
    }
    set chain
  }]
}
set chains [lmap chain $chains {
  if {[llength $chain] > 1 && [[lindex $chain end] getName] in $first_stages} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  set chain
}]

# lockup latch on the pclk side, transparent while pclk is low
set latch ""
if {[llength $apb_order] > 0} {
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
  [$latch findITerm CLK] connect [[[lindex $apb_order end] findITerm CLK] getNet]
  lassign [location [lindex $apb_order end]] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# the net that carries a cell's output to the next scan input
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net [$inst getName]_scan]
  }
  return [$iterm getNet]
}

proc port_buffer {name x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  if {$k == 0} {
    set chain [concat $apb_order [list $latch] $chain]
  }
  if {[llength $chain] == 0} {
    error "chain $k is empty"
  }

  # scan_in[k] through a buffer to the first scan input
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  lassign [location [lindex $chain 0]] x y
  set buffer [port_buffer scan_in_buffer_$k $x $y]
  [$buffer findITerm A] connect $in_net
  set previous [new_net scan_in_buffered_$k]
  [$buffer findITerm Y] connect $previous

  foreach inst $chain {
    if {$inst eq $latch} {
      [$inst findITerm D] connect $previous
      set previous [new_net scan_lockup_latch_q]
      [$inst findITerm Q] connect $previous
    } else {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
  }

  # scan_out[k] was tied low: the chain's last output drives it through a buffer
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
      } else {
        set tie_net ""
        odb::dbInst_destroy $driver
      }
      if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  lassign [location [lindex $chain end]] x y
  set buffer [port_buffer scan_out_buffer_$k $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set flops [expr {[llength $chain] - ($k == 0 && $latch ne "" ? 1 : 0)}]
  lappend report "chain $k: $flops flops"
}

# balance within 10%
set sizes [lmap line $report { lindex $line 2 }]
set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
puts "scan stitch: [join $report {, }]"
puts "scan stitch: chain 0 opens with [llength $apb_flops] pclk flops and the lockup latch;\
 [llength $first_stages] synchronizer first stages, each followed by its second stage"
if {$longest > 1.1 * $shortest} {
  error "scan chains differ by more than 10%: $shortest to $longest flops"
}

# new cells join the supply nets by the grid's rules
global_connect
