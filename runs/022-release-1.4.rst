Release 1.4
===========

Release 1.4 of the block is commit 37ee448. It holds ECO 3 on ECO 2 on ECO 1 on layout 8 (Functional ECO 3, run record ECO 3 on ECO 2), with ``runs/signoff.csv`` holding the ECO's figures from a recording run of its own. The repository holds no tag for it.

Release run
-----------

A fresh clone of commit 4877175 built layout 8, ECO 1, ECO 2, ECO 3 and ECO 3's views with ``make eco3-views`` from an empty build folder. It was then pulled to commit 37ee448, which adds the ECO's rows of ``runs/signoff.csv`` and changes only documents besides, and ``make signoff-eco3 SIGNOFF_FLAGS=--release`` wrote the views again, ran the sign-off command with the release bars at six jobs (4,407 s) and then the own checks of ``make eco3-checks``, 85 minutes in all. The four final DEFs (MD5 db8ec4222c322c9069f5b3ea50f686a3, ffd8ffd1dfb81b86614cd0ed2a6cd801, e5a4ef6b63935ad38bf4430adda65c86 and 1563b8d1190974fc3f875952777dba78), ECO 3's resynthesized netlist and its picture (``doc/layout_eco3.png``) are byte for byte those of the working build. The command's report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  design       14 of 14 items passed, 234 s
   PASS  frozen       7 of 7 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  rtl          6 of 6 items passed, 948 s
   PASS  lvs          7 of 7 items passed, 1790 s
   PASS  slack        42 of 42 items passed, 2210 s
   PASS  coverage     3 of 3 items passed, 2248 s
   PASS  bench        16 of 16 items passed, 2249 s
   PASS  gatesim      24 of 24 items passed, 3631 s
   PASS  drc          3 of 3 items passed, 4254 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4366 s
   PASS  clocks       16 of 16 items passed, 4406 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwt_engine_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 mutants and 20 of 20 control mutants. Coverage reached 99.09% of lines and 98.92% of branches; the bus interface's branch for an access that starts while the previous acknowledge is still seen high is still never taken.

The own checks that follow the command::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco3/views/refetch_rtl.csv
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco3/views/refetch_netlist.csv
   VIEW TIMING PASS: within 0.2 ps of sign-off in 4 sessions
   SCAN SHIFT PASS: 8 chains, 20455 flops, 2547 to 2612 a chain
   RESET X PASS
   RESET PATHS PASS
   slvt_share_pct 2.47 (2607 of 105606 cells)
   worst macro clock slew 52.9 ps
   0 macro clock pins above 60 ps
   hold buffers                                        1919
   eco_windows: 62 added cells and 147 rerouted nets touch 13 of the die's 551 windows; the ECO's sign-off draws covered 4, and 9 are left for the own check
   drc-undrawn: the control's M3 bar is reported
   windows checked: 9 of 551, 873 um2 (1.6% of the die)
   deck rules read: 258; stock markers: 7096
   DRC UNDRAWN PASS

The first four lines come from ``make eco3-views``, which ``make signoff-eco3`` runs before the command. The own checks of the recording run in the working build gave the same lines.

Figures against the README
--------------------------

.. list-table:: Release run against the README's column for 1.4, which came from the ECO's recording run and its own checks in the working build (run record ECO 3 on ECO 2)
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - setup at SS, mode ``func``; scan shift setup
     - +101.7 ps; +4,858.9 ps
     - +101.7 ps (0.101683 ns); +4,858.9 ps
   * - hold, SS and FF, both modes
     - +11.7 ps
     - +11.7 ps (0.011657 ns)
   * - cells added, removed, resized; start cells moved, nets rerouted
     - 62, 53, 0; 0, 203
     - 62, 53, 0; 0, 203
   * - power on the workload run, SS; cell area
     - 79.76 mW; 16,470 um2
     - 79.76 mW; 16,470.3 um2
   * - clock slew at registers, TT; port register skew; static IR drop
     - 29.7 ps, 14.0 ps, 1.24%
     - 29.7 ps, 14.0 ps, 1.24%
   * - throughput, refetch latency
     - 12,631 cycles, 5 on every bank
     - 12,631 cycles, 5 on every bank
   * - APB access across a core reset: most wait states in the testbench, first served setup edge after ``rst_n`` rises
     - 4, fifth
     - 4, fifth
   * - SLVT share, cells without taps, hold buffers
     - 2.47%, 105,606, 1,919
     - 2.47%, 105,606, 1,919

Not run
-------

The whole ``make signoff SIGNOFF_FLAGS=--release``, which signs off layout 8, ECO 1 and ECO 2 again before ECO 3, was not run. Their final DEFs are byte for byte those of 1.3, whose release run signed off ECO 2 and layout 8 with the release bars, and ECO 1's release sign-off stands from 1.2 (run record Release 1.3). Their configurations did not change for 1.4.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 37ee448, with an empty HOME and an empty build folder, ended with ``ci: all three branches passed`` after 845 s, while no other run was going. An earlier run on a fresh clone of commit 4877175, beside the recording sign-off, had passed in 687 s. Only documents changed after commit 37ee448.
