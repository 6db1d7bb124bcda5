# repair on a routed layout whose start cells stay in place: the layout tool's options that move no
# cell, shrink no cell and leave the clock tree as it is
proc repair_setup_in_place {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_last_gasp -skip_placing_again -skip_size_down
}

proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again -skip_size_down
}
