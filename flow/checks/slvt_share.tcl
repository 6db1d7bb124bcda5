# share of SLVT cells in a layout: run in openroad with DEF and SLVT_LIMIT (percent) set
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow bwt_engine setup.tcl]

read_kit_lefs
read_def $::env(DEF)

# physical-only cells (taps, fill, decap) and macros are not counted
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT FAIL: no cells in $::env(DEF)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share_pct %.2f (%d of %d cells)" $share $slvt $cells]
if {$share > $::env(SLVT_LIMIT)} {
  puts "SLVT FAIL: over $::env(SLVT_LIMIT) %"
  exit 1
}
puts "SLVT PASS"
exit 0
