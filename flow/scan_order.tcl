# Each chain keeps its flops, its ends and its lockup latch, but the flops between its ends are
# ordered again by the leaf net of the clock tree that clocks them. A shift path between two flops
# of one leaf needs no hold delay, while one between leaves, whose clock arrivals differ by the
# tree's skew, needed a buffer in three of five cases on layout 7.
set block [ord::get_db_block]
set chain_count 8

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_cell {inst} {
  expr {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [$inst getName] eq "scan_lockup_latch"}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc scan_input {inst} {
  if {[$inst getName] eq "scan_lockup_latch"} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

# the scan cell that launches into a scan input, through the buffers and inverters that repair put on the way
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[is_scan_cell $inst]} {
      return $inst
    }
    return ""
  }
  return ""
}

# the first scan cell behind a scan input port, through its buffers and inverters
proc first_cell {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_cell $inst] && $iterm eq [scan_input $inst]} {
        return $inst
      }
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "$port reaches no scan cell"
}

# the last scan cell ahead of a scan output port
proc last_cell {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "$port is undriven"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc output_net {inst} {
  set pin [expr {[$inst getName] eq "scan_lockup_latch" ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  return [$net getName]
}

proc cell_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_wire {cells} {
  set length 0
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [cell_location [lindex $cells $index]] x y
    lassign [cell_location [lindex $cells [expr {$index - 1}]]] px py
    incr length [expr {abs($x - $px) + abs($y - $py)}]
  }
  return [expr {$length / 1000}]
}

proc leaf_changes {cells} {
  set changes 0
  for {set index 1} {$index < [llength $cells]} {incr index} {
    if {[clock_leaf [lindex $cells $index]] ne [clock_leaf [lindex $cells [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# each link from its launching cell to the scan input that it feeds
set successor [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_cell $inst]} {
    continue
  }
  set source [scan_source [scan_input $inst]]
  if {$source ne ""} {
    dict set successor [$source getName] $inst
  }
}

set orders {}
for {set k 0} {$k < $chain_count} {incr k} {
  set cell [first_cell "scan_in\[$k\]"]
  set last [last_cell "scan_out\[$k\]"]
  set order [list $cell]
  while {$cell ne $last} {
    if {![dict exists $successor [$cell getName]]} {
      error "chain $k breaks after [$cell getName]"
    }
    set cell [dict get $successor [$cell getName]]
    lappend order $cell
  }
  lappend orders $order
}

# The head (the first flop, or chain 0's pclk flops and lockup latch) and the last flop stay, and
# between them a synchronizer's second stage stays behind its first.
set report {}
set middles {}
set heads {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [lindex $orders $k]
  set head_end 0
  if {$k == 0} {
    set head_end [lsearch -exact [lmap cell $order { $cell getName }] scan_lockup_latch]
    if {$head_end < 0} {
      error "chain 0 has no lockup latch"
    }
  }
  set head [lrange $order 0 $head_end]
  set middle [lrange $order [expr {$head_end + 1}] end-1]

  set units {}
  for {set index 0} {$index < [llength $middle]} {incr index} {
    set cell [lindex $middle $index]
    set next [lindex $middle [expr {$index + 1}]]
    if {$next ne "" && [scan_source [$next findITerm D]] eq $cell} {
      lappend units [list $index [clock_leaf $cell] [list $cell $next]]
      incr index
    } else {
      lappend units [list $index [clock_leaf $cell] [list $cell]]
    }
  }
  # leaves by their centroid, in a serpentine of two strips, so that the chain runs out along one half
  # of its band and back along the other; within a leaf, the nearest flop next
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 1] [lindex $unit 2]
  }
  set centroids {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cells $members {
      lassign [cell_location [lindex $cells 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    lappend centroids [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set by_y [lsort -real -index 2 $centroids]
  set half [expr {([llength $by_y] + 1) / 2}]
  set leaf_order [concat [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $by_y $half end]]]

  set new_middle {}
  set position [cell_location [lindex $head end]]
  foreach entry $leaf_order {
    set remaining [dict get $groups [lindex $entry 0]]
    while {[llength $remaining]} {
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [cell_location [lindex [lindex $remaining $index] 0]] x y
        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set cells [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend new_middle {*}$cells
      set position [cell_location [lindex $cells end]]
    }
  }
  if {[llength $new_middle] != [llength $middle]} {
    error "chain $k lost flops in ordering"
  }
  lappend heads $head
  lappend middles $new_middle
  set flops [expr {[llength $order] - ($k == 0 ? 1 : 0)}]
  set core [concat [lindex $head end] $middle [lindex $order end]]
  set new_core [concat [lindex $head end] $new_middle [lindex $order end]]
  lappend report "chain $k: $flops flops, [dict size $groups] leaves, [leaf_changes $core] links between leaves and [scan_wire $core] um before, [leaf_changes $new_core] and [scan_wire $new_core] um after"
  lappend orders_last [lindex $order end]
}

# Each launching cell keeps the net that fed its old successor, so the loads on its output tree stay
# as repair left them and only the scan input at the end of that net changes; its old successor is a
# neighbour in the placement's chain, and its new one a flop of the same leaf.
set feeds [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  foreach cell [concat [lindex $middles $k] [list [lindex $orders_last $k]]] {
    set iterm [scan_input $cell]
    dict set feeds [[scan_source $iterm] getName] [$iterm getNet]
    $iterm disconnect
  }
}
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [lindex [lindex $heads $k] end]
  foreach cell [concat [lindex $middles $k] [list [lindex $orders_last $k]]] {
    set name [$previous getName]
    if {[dict exists $feeds $name]} {
      set net [dict get $feeds $name]
      dict unset feeds $name
    } else {
      set net [output_net $previous]
    }
    [scan_input $cell] connect $net
    set previous $cell
  }
}
if {[dict size $feeds]} {
  error "scan order: [dict size $feeds] old links were not taken over"
}

puts "scan order: [join $report "\nscan order: "]"
