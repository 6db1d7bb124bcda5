Release 1.1
===========

Release 1.1 of the block is commit 516139d. It holds layout 8, built by the flow of commit 7fe73f0 (run record Hold buffers, timing buffers and bank clocks, layout 8), with ``runs/signoff.csv`` renewed on that layout. The repository holds no tag for it.

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 516139d with an empty build folder, on this machine, on 2026-12-22. It synthesized the RTL, laid out the block at eight threads, wrote the GDS, the hand-off views with the refetch tables, and the picture, ran the sign-off command at six jobs with the release bars, and then the project's own checks; 2 hours 26 minutes in all. Three DRC draws over the same layout and ``make ci`` shared the machine with it.

Result
------

The synthesized netlist, the final DEF and the layout picture of the release build are byte for byte those of the working build whose recorded checks wrote ``runs/signoff.csv`` (equal MD5 sums; the picture is ``doc/layout.png``). The GDS differs, since the GDS writer stores the date, and was not compared record by record. The command's report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 699 s
   PASS  lvs          7 of 7 items passed, 1238 s
   PASS  slack        42 of 42 items passed, 2555 s
   PASS  power        4 of 4 items passed, 2698 s
   PASS  drc          3 of 3 items passed, 4906 s
   PASS  mutants      2 of 2 items passed, 5072 s
   PASS  clocks       16 of 16 items passed, 7058 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=12631 bench_refetch_cycles=5 bench_segment_cycles=13178 synth_cells=97089 die_area_um2=53434 core_area_um2=53434 cell_area_um2=16401 wire_length_um=1.1171e+06 power_mw=79.691 period_ns=1.176 setup_slack_ns=0.10168 hold_slack_ns=0.011544 timed_endpoints=85552 exceptions=11 excepted_endpoints=1047 max_delays_ns=11.176
   SIGNOFF PASS bwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that follow the command::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/views/refetch_rtl.csv
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/views/refetch_netlist.csv
   SCAN SHIFT PASS: 8 chains, 20383 flops, 2547 to 2548 a chain
   9334 checks, 0 unknown, 6 descriptor credits, 1 completions
   RESET X BENCH PASS
   RESET X PASS
   reset_paths endpoints 11, outside the synchronizers 0
   RESET PATHS PASS
   TARGETS PASS (94 checks)
   slvt_share_pct 2.47 (2596 of 105080 cells)
   SLVT PASS
   worst macro clock slew 52.9 ps
   0 macro clock pins above 60 ps
   VIEW TIMING PASS: within 0.9 ps of sign-off in 4 sessions

The first three lines come from ``make views``, which the run builds before the command.

Figures against the README
--------------------------

.. list-table:: Release run against the recorded figures of layout 8 and the README
   :header-rows: 1

   * - Figure
     - Recorded (sign-off run at commit 7fe73f0) or own check in the working build
     - Release run
   * - setup at SS, mode ``func``
     - +101.7 ps (0.101683 ns)
     - +101.7 ps (0.101683 ns)
   * - hold at FF, both modes
     - +11.5 ps (0.011544 ns)
     - +11.5 ps (0.011544 ns)
   * - power on the workload run
     - 79.69 mW
     - 79.69 mW
   * - cell area
     - 16,401 um2
     - 16,401 um2
   * - cells without taps, fill and decap (``make slvt``)
     - 105,080
     - 105,080
   * - hold buffers (``make added-cells``)
     - 1,905
     - not run by ``make signoff``
   * - SLVT share
     - 2.47%
     - 2.47%
   * - macro clock slew at TT
     - 52.9 ps
     - 52.9 ps
   * - scan chains
     - 2,547 to 2,548 flops
     - 2,547 to 2,548 flops, 8 chains shift
   * - refetch latency
     - 5 cycles on each bank
     - 5 cycles on each bank; tables equal to the working build
   * - IR drop
     - not in the recorded checks
     - 1.24% on VDD, 1.21% on VSS
   * - register clock slew at TT, port register skew
     - not in the recorded checks
     - 26.9 ps, 14.1 ps
   * - view timing
     - not run
     - within 0.9 ps of sign-off

While the release run began, ``make ci`` ran in another fresh clone of commit 516139d, from an empty build folder with an empty HOME, as ``.ci/run`` runs it, and passed in 855 seconds (14 minutes).

Not checked by this run: DRC beyond the release run's own draw (run record DRC draws over layout 8), and the views beyond what ``make views`` and ``make view-timing`` check.
