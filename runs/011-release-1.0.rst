Release 1.0
===========

Release 1.0 of the block is commit b7057e4; the repository holds no tag for it. It holds layout 7 (run record Macro clock slew and hold margin, layout 7), the hand-off views and the figures of its whole sign-off run at commit 0024e2c, whose layout inputs it shares.

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit b7057e4 with an empty build folder, on this machine, on 2026-12-21. It synthesized the RTL, laid out the block at eight threads, wrote the GDS, the hand-off views with the refetch tables, and the picture (11 minutes), ran the sign-off command at six jobs with the release bars (1 hour 58 minutes), and then the project's own checks (14 minutes); 2 hours 20 minutes in all.

Result
------

The synthesized netlist and the final DEF are bit for bit those of layout 7 in the working build that the whole sign-off run of commit 0024e2c judged: their SHA-256 sums are equal. The release run's figures equal those in ``runs/signoff.csv``, and its record check compared them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1740 s
   PASS  bench        16 of 16 items passed, 1970 s
   PASS  slack        42 of 42 items passed, 2731 s
   PASS  drc          3 of 3 items passed, 4755 s
   PASS  mutants      2 of 2 items passed, 4973 s
           note: survivor 26 (all): rtl/tie_port.sv:505: bit 2 of the value after 'ctx_state[j].age <= ctx_state[j].age + 4'd1;' stuck at 0 ...
   PASS  clocks       16 of 16 items passed, 7100 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=12631 bench_refetch_cycles=5 bench_segment_cycles=13178 synth_cells=97089 die_area_um2=53434 core_area_um2=53434 cell_area_um2=16984 wire_length_um=1.0977e+06 power_mw=79.792 period_ns=1.176 setup_slack_ns=0.10892 hold_slack_ns=0.013096 timed_endpoints=85552 exceptions=11 excepted_endpoints=1047 max_delays_ns=11.176
   SIGNOFF PASS bwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true, and no check was left out.

The own checks that follow the command::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/views/refetch_rtl.csv
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/views/refetch_netlist.csv
   SCAN SHIFT PASS: 8 chains, 20383 flops, 2547 to 2549 a chain
   9334 checks, 0 unknown, 6 descriptor credits, 1 completions
   RESET X PASS
   reset_paths endpoints 11, outside the synchronizers 0
   RESET PATHS PASS
   TARGETS PASS (94 checks)
   slvt_share_pct 3.89 (4528 of 116523 cells)
   SLVT PASS
   worst macro clock slew 50.8 ps
   0 macro clock pins above 60 ps
   VIEW TIMING PASS: within 0.4 ps of sign-off in 4 sessions

The first three lines come from ``make views``, which the run builds before the command.

Figures against the README
--------------------------

.. list-table:: Release run against the Targets table of the README (layout 7, whole sign-off run at commit 0024e2c)
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - setup at SS, mode ``func``
     - +108.9 ps
     - +108.9 ps (0.10892 ns)
   * - hold at FF
     - +13.1 ps
     - +13.1 ps (0.013096 ns)
   * - power on the workload run
     - 79.8 mW
     - 79.792 mW
   * - cell area
     - 16,984 um2 (``runs/signoff.csv``)
     - 16,984 um2
   * - cells after synthesis
     - 97,089
     - 97,089
   * - throughput
     - 12,631 cycles
     - 12,631 cycles
   * - refetch latency
     - 5 cycles on each bank, RTL and final netlist
     - 5 cycles on each bank; the two refetch tables of ``make views`` are byte for byte those of commit 380da53
   * - scan chains
     - 2,547 to 2,549 flops
     - 2,547 to 2,549 flops; the chain list is byte for byte that of commit 380da53
   * - macro clock slew at TT
     - 50.8 ps
     - 50.8 ps
   * - die area
     - 53,434 um2
     - 53,434 um2

The layout picture drawn by the run is byte for byte ``doc/layout.png``. The GDS is not byte for byte the working build's (the GDS writer stores the date), and it was not compared record by record here; the final DEF that it is streamed from is identical.

While the release run went on, ``make ci`` ran in another fresh clone of commit b7057e4, from an empty build folder with an empty HOME, as ``.ci/run`` runs it, and passed in 781 seconds (13 minutes) with the sign-off run sharing the machine.

Not checked by this run: DRC beyond the release run's own draw of 111 windows (run record DRC draws over layout 7 covers 54% of the die with five draws), and the views beyond what ``make views`` and ``make view-timing`` check (run record Hand-off views).
