# scan inputs stay open until the chains are stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_en is missing or has no net"
}
set scan_enable_net [$scan_enable getNet]

# async pins that only the reset synchronizers may use, fed from a port through buffers at most
proc driven_by_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set swapped 0
set reset_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]

  # reset synchronizers keep their flops, which have no scan twin
  if {[regexp {^DFFASRHQNx1_} $name]} {
    set from_port 0
    foreach pin {RESETN SETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [driven_by_port $iterm]} {
        set from_port 1
      }
    }
    if {!$from_port} {
      error "[$inst getName] ($name) has an asynchronous reset but is no reset synchronizer"
    }
    incr reset_flops
    continue
  }

  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    # clock gates and scan flops are sequential too
    if {[regexp {^(ICG|SDF)} $name]} {
      continue
    }
    error "[$inst getName] uses $name, which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set connections $pin [$iterm getNet]
  }
  set inst_name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable_net
  $scan setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $reset_flops reset synchronizer flops kept"
if {$swapped == 0} {
  error "scan swap found no flop"
}
