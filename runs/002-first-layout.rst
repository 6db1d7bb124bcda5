First layout in the plan's outline
==================================

The first full layout used the plan's outline, 248.29 x 165.51 um, sized for an estimated 9,000 um2 of cells at 52% utilization. The netlist of the first synthesis (run 001) went from floorplan to GDS in about ten minutes on eight threads.

Before it, the flow was brought up on a scratch netlist of the same ports and macros, which is not kept. There the detailed router left 1,425 violations, all on M4 within 0.1 um of the leaf RAMs' west edge. The fakeregfile_128x64 abstract obstructs M4 only from x = 0.1 um, while its supply stripes start at 0.048 um and its pins end at 0.024 um, so the router ended pin wires 0.013 um from the stripes. The bank abstract is obstructed from x = 0 and routed clean. The flow now reads a run-time copy of the leaf RAM abstract with one M4 obstruction over its whole outline (made by the flow library, never committed), and sign-off is given the same copy. Six further markers came from back-to-back bank pairs, whose M4 obstructions stood 0.040 um apart against a wide-metal spacing of 0.072 um, so the pairs now stand 0.072 um apart. Six more came from the first M5 strap's via stack 0.008 um from the west pins, so the M5 strap offset went from 0.3 to 0.6 um. The scratch netlist then routed with no violation.

.. list-table:: Real netlist, plan's outline
   :header-rows: 1

   * - Stage
     - Utilization
     - WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - floorplan
     - 67.5%
     - +78.3 / 0
     - -3.1 (ideal clocks)
     - 101,250 cells, 15,365 um2 after the scan swap
   * - place
     - 69.5%
     - -21.2 / -29.6
     - +0.7
     - spine density 62.7%
   * - cts
     - 70.7%
     - +11.1 / 0
     - +10.0
     - insertion delay 424 to 442 ps, skew 18.5 ps
   * - route
     - 71.7%
     - -11.1 / -12.7
     - +4.7
     - no router violation, no overflow against the real capacity
   * - eco, final
     - 71.7%
     - +0.7 / 0
     - +4.7
     - 121,285 cells, 17,100 um2, SLVT 3.0%, IR drop 1.82% (VDD) and 1.89% (VSS) by the flow's own analysis

Sign-off's slack check on this layout passed (setup +14.1 ps, hold +7.0 ps), and so did placement, grid, macros and routing. The electrical check failed on two items: the scan enable's slew at the scan flops' SE pins (0.335 ns against 0.32 ns, because repair never buffers a net held constant by case analysis), and eleven ports whose buffers later repair removed.

Three things in this run changed the flow. The grid's M7 pitch went from 21.6 to 10.8 um and the M8 and M9 pitch from 32.4 to 10.8 um, which took the flow's IR estimate from 7.1% and 8.2% to 1.8% and 1.9%. Each bank's clock gate, which drives only the bank, is sized up to ICGx4 before the clock tree, since the ICGx1 put the bank clock 231 ps late at SS; that halved the hold buffers of the tree stage (8,641 to 4,829). The setup margin was spent on hold buffers in front of the SRAM inputs: the worst path ran from the record builder's word register into bank 5's address through 11 hold buffers (about 330 ps).

The decision: the cell area measured after the scan swap, 15,365 um2, is 1.7 times the plan's estimate, so the outline was re-frozen from it at 52%, giving 283.12 x 188.73 um (699 rows of 5,243 sites).

Runs: RTL of commit 827a0e5; flow scripts as committed in 74e31e6, the earlier trial versions of the same scripts for the first two stages.
