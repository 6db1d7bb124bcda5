Release 1.2
===========

Release 1.2 of the block is commit ad0d711. It holds ECO 1 on layout 8 (Functional ECO 1, run record ECO 1 on layout 8), with ``runs/signoff.csv`` holding the ECO's figures. The repository holds no tag for it.

Release bars and the record
---------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` ran first on a fresh clone of commit d743888 with an empty build folder. It synthesized the RTL and built layout 8, the GDS, the hand-off views with the refetch tables and the picture in 18 minutes, and stopped at the first sign-off command::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes the release bars and ``--record`` only in separate runs. The synthesized netlist and the final DEF of that build equal those of the working build (MD5 of the final DEF db8ec4222c322c9069f5b3ea50f686a3, as in the 1.1 record), and both refetch tables passed with 5 cycles on every bank.

The ECO's figures were then written by a sign-off run of their own in the working build, on the ECO made at commit 83e105c, whose ECO inputs are those of the release commit: ``signoff run signoff/bwt_engine_eco1.toml -j 6 --only bench,size,placement,routing,power,slack,constrained,exceptions,record --record``, 79 minutes::

   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  bench        16 of 16 items passed, 418 s
   PASS  power        4 of 4 items passed, 1600 s
   PASS  slack        42 of 42 items passed, 1651 s
   PASS  routing      5 of 5 items passed, 2186 s
   PASS  exceptions   3 of 3 items passed, 4752 s
   PASS  constrained  19 of 19 items passed, 4753 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12631 bench_refetch_cycles=5 bench_segment_cycles=13178 synth_cells=97884 die_area_um2=53434 core_area_um2=53434 cell_area_um2=16461 wire_length_um=1.1319e+06 power_mw=79.752 period_ns=1.176 setup_slack_ns=0.10168 hold_slack_ns=0.011544 timed_endpoints=85808 exceptions=11 excepted_endpoints=1047 max_delays_ns=11.176

Commit ad0d711 adds those 16 rows, and ``tb/pending`` no longer lists the record (commit d743888).

Release run
-----------

A second fresh clone, of commit 85639e9, built layout 8, ECO 1 and the ECO's views with ``make eco1-views`` from an empty build folder in 18 minutes. The clone was then fast-forwarded to commit ad0d711, which adds only the ECO's rows of ``runs/signoff.csv``, and ``make signoff-eco1 SIGNOFF_FLAGS=--release`` wrote the views again, ran the sign-off command with the release bars at six jobs (6,821 s) and then the own checks of ``make eco1-checks``, 152 minutes in all. Both final DEFs, the ECO's resynthesized netlist, the ECO's picture (``doc/layout_eco1.png``), its refetch tables and its cell counts are byte for byte those of the working build (equal MD5 sums). The command's report::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 879 s
   PASS  coverage     3 of 3 items passed, 1474 s
   PASS  equiv        6 of 6 items passed, 1497 s
   PASS  lvs          7 of 7 items passed, 1949 s
   PASS  rtl          6 of 6 items passed, 2007 s
   PASS  bench        16 of 16 items passed, 2568 s
   PASS  slack        42 of 42 items passed, 2840 s
   PASS  power        4 of 4 items passed, 3552 s
   PASS  drc          3 of 3 items passed, 5186 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5373 s
   PASS  clocks       16 of 16 items passed, 6818 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bwt_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 mutants and 20 of 20 control mutants. Coverage reached 99.08% of lines and 98.90% of branches.

The own checks that follow the command::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco1/views/refetch_rtl.csv
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/eco1/views/refetch_netlist.csv
   VIEW TIMING PASS: within 1.4 ps of sign-off in 4 sessions
   SCAN SHIFT PASS: 8 chains, 20447 flops, 2547 to 2612 a chain
   RESET X PASS
   RESET PATHS PASS
   slvt_share_pct 2.50 (2640 of 105525 cells)
   worst macro clock slew 52.9 ps
   0 macro clock pins above 60 ps
   hold buffers                                        1907
   eco_windows: 477 added cells and 659 rerouted nets touch 127 of the die's 551 windows; the ECO's sign-off draws covered 36, and 91 are left for the own check
   drc-undrawn: the control's M3 bar is reported
   deck rules read: 258; stock markers: 68736
   DRC UNDRAWN PASS

The first four lines come from ``make eco1-views``, which ``make signoff-eco1`` runs before the command.

Figures against the README
--------------------------

.. list-table:: Release run against the README's column for 1.2, which came from the ECO's sign-off run and own checks in the working build (run record ECO 1 on layout 8)
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - setup at SS, mode ``func``
     - +101.7 ps
     - +101.7 ps (0.101683 ns)
   * - hold, SS and FF, both modes
     - +11.5 ps
     - +11.5 ps (0.011544 ns)
   * - scan shift setup at SS
     - +4,861.5 ps
     - +4,861.5 ps
   * - cells added, removed, resized
     - 477, 32, 0
     - 477, 32, 0
   * - start cells moved, nets rerouted
     - 0, 759
     - 0, 759
   * - power on the workload run, SS
     - 79.75 mW
     - 79.75 mW
   * - cell area
     - 16,461 um2
     - 16,461 um2
   * - clock slew at registers, TT; port register skew
     - 29.7 ps, 13.9 ps
     - 29.7 ps, 13.9 ps
   * - static IR drop
     - 1.24%
     - 1.24%
   * - throughput, refetch latency
     - 12,631 cycles, 5 on all 16 banks
     - 12,631 cycles, 5 on all 16 banks
   * - synthesized cells
     - 97,884
     - 97,884
   * - SLVT share (``make slvt``)
     - 2.50%
     - 2.50%
   * - cells without taps, fill and decap
     - 105,525
     - 105,525
   * - hold buffers (``make added-cells``)
     - 1,907 (working build, this session)
     - 1,907
   * - macro clock slew at TT
     - 52.9 ps
     - 52.9 ps
   * - scan chains
     - 2,547 to 2,612 flops
     - 2,547 to 2,612 flops, 8 chains shift
   * - view timing
     - within 1.4 ps
     - within 1.4 ps
   * - DRC windows of the ECO drawn by sign-off, left to the own check
     - 36, 91
     - 36, 91

Every figure of the README's column was repeated.

What was not run
----------------

The whole ``make signoff SIGNOFF_FLAGS=--release``, which signs off layout 8 and then ECO 1 in one run, was not made. With the record run first, its five hours did not fit in the session beside the rest of the release. The release bars on ``signoff/bwt_engine.toml`` stand from release 1.1 (commit 516139d, run record Release 1.1). Layout 8's flow and final DEF are unchanged since then, and this session's builds from an empty folder repeated that DEF byte for byte twice, but the command was not run on it again with the release bars.

Not checked by this run: the DRC of layout 8 beyond its earlier draws (run record DRC of the undrawn windows of layout 8), the ECO's windows beyond the 127 that its cells and rerouted wires touch, and the views beyond what ``make views`` and ``make view-timing`` check. ``make ci`` passed in 984 seconds on a fresh clone of commit d743888 with an empty HOME, while the first release attempt ran beside it, and in 1,085 seconds on a fresh clone of commit 384ddd8, the commit of this record. Only documents changed after it.
