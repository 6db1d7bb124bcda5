# the layout tool's own repair options, sourced by flow/lib.tcl

# Without -few_cells, setup repair before detailed routing sizes every cell for slack and area
# whenever one end fails: after global route at layout 7 it resized 2,363 cells, 1,710 of them to
# another threshold voltage, for 6 ends, and the hold repair behind it added 2,255 buffers.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# hold repair pads only the ends under the margin, not those that meet it narrowly
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
