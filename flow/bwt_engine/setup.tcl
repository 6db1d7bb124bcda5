set design bwt_engine
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/lib.tcl

# kit
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# the leaf RAM's M4 obstruction starts 0.1 um in, so the router ended pin wires in the gap to its M4
# supply stripes 0.048 um in; the flow reads a copy obstructed over the whole outline, like the banks'
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef [obstructed_lef $platform_dir/lef/fakeregfile_128x64.lef M4]]

# the macros have typical views only, so both corners read the same file
foreach {corner suffix} {slow SS fast FF} {
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend liberty($corner) [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
    }
    lappend liberty($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  lappend liberty($corner) $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_*}
set slvt_cells *_ASAP7_75t_SL

# outline, frozen at RTL freeze
#   macros: 16 x 16.72 x 42.00 + 4 x 8.36 x 33.60 = 12,359 um2
#   cells: 15,400 um2 (synthesized netlist after the scan swap, taps included: 15,365 um2 measured
#   at the floorplan of the first full run, plus the completion timestamps added before the freeze)
#   core: (12,359 + 15,400) / 0.52 = 53,383 um2
#   W = 1.5 H: H = sqrt(53,383 / 1.5) = 188.65 um, 699 rows of 0.27 um = 188.73 um
#   W = 1.5 x 188.73 = 283.10 um, 5,243 sites of 0.054 um = 283.122 um
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_rows 699
set core_sites 5243
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# text store banks in facing pairs around an 8 um pin channel
set channel_width 8.0

# spine between the bank rows
#   crossbar 1,323 um2, tie ports about 2,500, record builder 283 and SRAM hold buffers about 400
#   (first synthesis, by module): 4,506 um2 at 60% over the core width 283.1 um = 26.5 um
#   112 rows = 30.24 um, which leaves room for the placer's share of other logic
set spine_height 30.24

# fabric band under the north edge
#   fabric port registers, response buffer and write line: 1,772 flops in the first synthesis
#   1,772 x 0.36 um2 with as much logic again, at 52% over 283.1 um: 8.7 um, 40 rows = 10.8 um
set fabric_band_height 10.8

# rows beside macros need taps, and a row shorter than this gets none
# the leaf RAMs' 210 pins on 33.6 um of left edge need 6 um of free M4 to fan out
set macro_halo_x 6.0
set macro_halo_y 2.0
set row_min_width 14.0
set tap_distance 25

# routing and pins
set signal_layers M2-M7
set clock_layers M4-M7
set north_pin_layer M5
set west_pin_layer M4

# grid straps, shared with the north pins, which stay clear of the M5 pairs
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# the first pair stands clear of the west pins' line ends on M4, where its via stacks land
set m5_strap_offset 0.6

# placement
set place_density 0.60
set slvt_limit_pct 28.0
