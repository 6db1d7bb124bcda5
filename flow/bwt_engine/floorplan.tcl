source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# macro origins on the M4 tracks that carry the pins, and with the pin column over an M5 track
set macro_y_pitch 0.048
proc track_x {value orientation width} {
  if {$orientation eq "MY"} {
    set offset [expr {fmod(0.012 - ($width - 0.012), 0.048) + 0.048}]
  } else {
    set offset 0.0
  }
  return [format %.3f [expr {$offset + ceil(($value - $offset) / 0.048 - 1e-6) * 0.048}]]
}

# text store banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 16} {
  error "found [dict size $banks] text banks, expected 16"
}

# each pair: even bank mirrored on the west, odd bank on the east, pins facing across the channel
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel_width}]
set row_start [expr {($core_width - 4 * $pair_width) / 2}]
set upper_row_y [snap [expr {$bank_height + $spine_height}] $macro_y_pitch]
set channels {}
set pair_x {}
set x $row_start

# neighbouring pairs stand back to back, with the wide-metal M4 spacing between their obstructions
set bank_back_gap 0.072
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [track_x $x MY $bank_width]
  set east_x [track_x [expr {$west_x + $bank_width + $channel_width}] R0 $bank_width]
  lappend pair_x [list $west_x $east_x]
  set x [expr {$east_x + $bank_width + $bank_back_gap}]
}
dict for {index inst} $banks {
  set row [expr {$index / 8}]
  lassign [lindex $pair_x [expr {($index % 8) / 2}]] west_x east_x
  set y [expr {$row == 0 ? 0.0 : $upper_row_y}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
    lappend channels [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]]
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
}

# leaf RAMs under the fabric band, each over the quarter that holds its leaves
set leaf_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {gen_ram\\?\[(\d+)} [$inst getName] -> index]} {
    dict set leaf_rams $index $inst
  }
}
if {[dict size $leaf_rams] != 4} {
  error "found [dict size $leaf_rams] leaf RAMs, expected 4"
}
lassign [macro_size [dict get $leaf_rams 0]] leaf_width leaf_height
set leaf_y [format %.3f [expr {floor(($core_height - $fabric_band_height - $leaf_height) / $macro_y_pitch) * $macro_y_pitch}]]
dict for {index inst} $leaf_rams {
  set center [expr {$core_width * (2 * $index + 1) / 8.0}]
  set x [track_x [expr {$center - $leaf_width / 2}] R0 $leaf_width]
  place_macro -macro_name [$inst getName] -location [list $x $leaf_y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pin channels hold wires only
foreach box $channels {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# north pins in the router's order, spread over the width
set north {}
set in [open [file join [file dirname [info script]] north_pins.txt]]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend north $line
  }
}
close $in

# M5 tracks clear of the grid's M5 straps
set north_margin 2.0
set strap_extent [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set tracks {}
for {set x [expr {0.012 + 0.048 * ceil($north_margin / 0.048)}]} {$x < $core_width - $north_margin} {set x [expr {$x + 0.048}]} {
  set into [expr {fmod($x - $m5_strap_offset + 0.1, $m5_strap_pitch)}]
  if {$into > $strap_extent + 0.2} {
    lappend tracks $x
  }
}
if {[llength $tracks] < [llength $north]} {
  error "[llength $tracks] free M5 tracks for [llength $north] north pins"
}
set placed {}
set index 0
foreach pin $north {
  set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / [llength $north])}]]
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $core_height] -pin_size {0.024 0.240} -force_to_die_boundary
  dict set placed $pin 1
  incr index
}

# west pins: clocks and resets, the APB port, then scan
set west {clk rst_n pclk presetn}
foreach pattern {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_en scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend west {*}[lsort -dictionary $names]
}
set west_bottom [expr {$bank_height + $spine_height / 2}]
set west_top [expr {$core_height - $fabric_band_height}]
set west_step [expr {($west_top - $west_bottom) / [llength $west]}]
set index 0
foreach pin $west {
  set y [expr {0.012 + [snap [expr {$west_top - ($index + 0.5) * $west_step - 0.012}] 0.048]}]
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
  dict set placed $pin 1
  incr index
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# scan flops replace plain ones once the rows exist
set scan_swap [file join $flow_dir scan_swap.tcl]
if {$::env(SCAN) && [file exists $scan_swap]} {
  source $scan_swap
}

save_stage floorplan
check_macros
report_stage floorplan
