Release 1.3
===========

Release 1.3 of the block is commit 2973ffb. It holds ECO 2 on ECO 1 on layout 8 (Functional ECO 2, run record ECO 2 on ECO 1), with ``runs/signoff.csv`` holding the ECO's figures from a recording run of its own. The repository holds no tag for it.

Release run
-----------

A fresh clone of commit 0c8b484 began ``make eco2-views`` from an empty build folder and stopped in ECO 1's netlist step, which needed layout 8's synthesized netlist before make had built it; commit c961525 adds that prerequisite, and the same clone, pulled to it, built layout 8, ECO 1, ECO 2 and ECO 2's views in 22 minutes. It was then pulled to commit 2973ffb, which adds only the ECO's rows of ``runs/signoff.csv``, and ``make signoff-eco2 SIGNOFF_FLAGS=--release`` wrote the views again, ran the sign-off command with the release bars at six jobs (3,766 s) and then the own checks of ``make eco2-checks``, 81 minutes in all. The three final DEFs (MD5 db8ec4222c322c9069f5b3ea50f686a3, ffd8ffd1dfb81b86614cd0ed2a6cd801 and e5a4ef6b63935ad38bf4430adda65c86), ECO 2's resynthesized netlist and its picture (``doc/layout_eco2.png``) are byte for byte those of the working build. The command's report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  frozen       7 of 7 items passed, 395 s
   PASS  bench        16 of 16 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 770 s
   PASS  crossings    7 of 7 items passed, 1137 s
   PASS  slack        42 of 42 items passed, 1731 s
   PASS  rtl          6 of 6 items passed, 1738 s
   PASS  coverage     3 of 3 items passed, 1808 s
   PASS  gatesim      24 of 24 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3339 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3434 s
   PASS  clocks       16 of 16 items passed, 3765 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwt_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 mutants and 20 of 20 control mutants. Coverage reached 99.09% of lines and 98.92% of branches; the bus interface's branch for an access that starts while the previous acknowledge is still seen high is still never taken.

The own checks that follow the command::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco2/views/refetch_rtl.csv
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco2/views/refetch_netlist.csv
   VIEW TIMING PASS: within 0.2 ps of sign-off in 4 sessions
   SCAN SHIFT PASS: 8 chains, 20452 flops, 2547 to 2612 a chain
   RESET X PASS
   RESET PATHS PASS
   slvt_share_pct 2.47 (2607 of 105597 cells)
   worst macro clock slew 52.9 ps
   0 macro clock pins above 60 ps
   hold buffers                                        1918
   eco_windows: 393 added cells and 895 rerouted nets touch 65 of the die's 551 windows; the ECO's sign-off draws covered 18, and 47 are left for the own check
   drc-undrawn: the control's M3 bar is reported
   windows checked: 47 of 551, 4560 um2 (8.5% of the die)
   deck rules read: 258; stock markers: 39617
   DRC UNDRAWN PASS

The first four lines come from ``make eco2-views``, which ``make signoff-eco2`` runs before the command. The same own checks on the working build, at four threads, gave the same lines.

Figures against the README
--------------------------

.. list-table:: Release run against the README's column for 1.3, which came from the ECO's recording run and own checks in the working build (run record ECO 2 on ECO 1)
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - setup at SS, mode ``func``; scan shift setup
     - +101.7 ps; +4,860.9 ps
     - +101.7 ps (0.101683 ns); +4,860.9 ps
   * - hold, SS and FF, both modes
     - +11.5 ps
     - +11.5 ps (0.011461 ns)
   * - cells added, removed, resized; start cells moved, nets rerouted
     - 393, 321, 0; 0, 1,244
     - 393, 321, 0; 0, 1,244
   * - power on the workload run, SS; cell area
     - 79.76 mW; 16,469 um2
     - 79.76 mW; 16,468.8 um2
   * - clock slew at registers, TT; port register skew; static IR drop
     - 29.7 ps, 14.0 ps, 1.24%
     - 29.7 ps, 14.0 ps, 1.24%
   * - throughput, refetch latency
     - 12,631 cycles, 5 on every bank
     - 12,631 cycles, 5 on every bank
   * - APB access across a core reset: most wait states, first served setup edge after ``rst_n`` rises
     - 4 (5 stated), fifth
     - 4, fifth
   * - SLVT share, cells without taps, hold buffers
     - 2.5%, 105,597, 1,918
     - 2.47%, 105,597, 1,918

Not run
-------

The whole ``make signoff SIGNOFF_FLAGS=--release``, which signs off layout 8 and ECO 1 again before ECO 2, was not run in one piece. Their configurations changed only in where the core reset's crossing entry stands, and ``signoff run --only crossings`` passed on both in the working build (7 of 7 items each). In the same clone, after ``make gds``, ``signoff run signoff/bwt_engine.toml -j 6 --release`` on layout 8 at commit be58de9 then passed (3,713 s)::

   PASS  crossings    7 of 7 items passed, 477 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's whole release sign-off stands from 1.2, on the same final DEF; it was not run again with the moved entry, which only its crossing check reads.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit a2cd886, with an empty HOME and an empty build folder, ended with ``ci: all three branches passed`` after 588 s. Only documents changed after that commit.
