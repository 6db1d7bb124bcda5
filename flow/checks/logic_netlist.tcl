# Writes the netlist of a layout database without its physical-only cells (fill, taps, decaps),
# for the scan shift simulation of the final layout. DB names the database, OUT the netlist.
read_db $::env(DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {[llength $physical] == 0} {
  puts "logic_netlist: no physical-only masters found"
  exit 1
}
write_verilog -remove_cells $physical $::env(OUT)
