source [file join [file dirname [info script]] setup.tcl]
set views_dir [file join $build_dir views]
file mkdir $views_dir
set ::clock_tree_built 1

if {$::env(VIEW) eq "common"} {
  load_stage final
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
  write_verilog [file join $views_dir $design.v]
  file copy -force [stage_file final spef] [file join $views_dir $design.spef]
  write_sdc [file join $views_dir $design.sdc]
  exit
}

# one corner a session, or the fast view takes the slow clock-to-output; the driving cell of the
# constraints would be counted into every arc, so the view is timed from a copy without it
set corner $::env(VIEW)
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}
read_db [stage_file final odb]

set in [open $::env(SDC_FILE)]
set text [read $in]
close $in
set copy [file join $views_dir $design.$corner.view.sdc]
set out [open $copy w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $copy
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
read_spef [stage_file final spef]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views_dir ${design}_$corner.lib]
