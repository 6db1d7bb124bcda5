Rebuild from a clean checkout
=============================

``make signoff`` ran on a fresh clone of commit 3cac751 with an empty build folder, on this machine, on 2026-12-21. It synthesized the RTL, laid out the block at eight threads, wrote the GDS, the hand-off views and the picture (10 minutes), ran the sign-off command at six jobs (2 hours) and then the project's own checks (2 minutes); 2 hours 12 minutes in all.

What changed before the run
---------------------------

- The default thread count is now eight (commit c63768e), the count at which layout 6 was built, so that a build from a clean checkout repeats it. A layout run repeats exactly only at one thread count.
- ``make signoff`` runs the command at six jobs (commit 3cac751): eight need more memory than the machine's 48 GB for the layout's checks, and the first sign-off of layout 6 used six.
- The scan shift simulation runs on the final netlist, written from the final database without fill, taps and decaps, in place of the placed netlist (commit c63768e). On the netlist as the final database writes it, the simulation stopped on 618,271 fill and tap instances that have no model.

Result
------

The synthesized netlist and the final DEF are bit for bit those of the first sign-off of layout 6 (commit 246b059): their SHA-256 sums are equal. The GDS has the same length, and a record-by-record comparison found it equal but for 272 date records. The sign-off run's figures equal those in ``runs/signoff.csv``, and its record check, which had nothing to judge in the run that wrote that file, now passed::

   PASS  slack        42 of 42 items passed, 2640 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  mutants      2 of 2 items passed, 5508 s
           note: survivor 26 (all): rtl/tie_port.sv:505: bit 2 of the value after 'ctx_state[j].age <= ctx_state[j].age + 4'd1;' stuck at 0 ...
   PASS  exceptions   3 of 3 items passed, 7203 s
   PASS  clocks       16 of 16 items passed, 7203 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=12631 bench_refetch_cycles=5 bench_segment_cycles=13178 synth_cells=97089 die_area_um2=53434 core_area_um2=53434 cell_area_um2=16774 wire_length_um=1.0967e+06 power_mw=79.802 period_ns=1.176 setup_slack_ns=0.11256 hold_slack_ns=0.00712 timed_endpoints=85552 exceptions=11 excepted_endpoints=1047 max_delays_ns=11.176
   SIGNOFF PASS bwt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that follow the command::

   SCAN SHIFT PASS: 8 chains, 20383 flops, 2547 to 2549 a chain
   9334 checks, 0 unknown, 6 descriptor credits, 1 completions
   RESET X PASS
   reset_paths endpoints 11, outside the synchronizers 0
   RESET PATHS PASS
   TARGETS PASS (94 checks)
   slvt_share_pct 3.65 (4151 of 113789 cells)
   SLVT PASS

The scan shift simulation thus now passes on the final netlist, with the clock tree and the ECO's hold buffers in it, where the earlier runs shifted the placed netlist only. On a copy of that final netlist in which one scan flop of the ``apb_clk`` segment (``u_apb_if.addr_q[10]``) was changed to its falling-edge twin ``SDFLx1``, it failed as it must::

   ERROR: .../scan_shift_bench.sv:110: 44 scan bits wrong
   SCAN SHIFT FAIL: the simulation did not pass (exit 1)

Mutant 26
---------

The sign-off command's mutant check again counted mutant 26 as a survivor (29 of 30 caught; the bar is 26). ``make prove-age`` (commits acf0de6 and 6031213, part of ``make ci``) shows that no test can catch it. It proves by k-induction at depth 3, from reset and with every other input free, that a level-0 tie port whose waiting-context age is replaced by a free value gives the same outputs as the RTL, and the same refetch latency wherever the probe reports a step that did not wait; and that the register interface gives the same outputs when the latency differs only where the probe reports a step that waited. Lemmas that every other register is equal in the two copies make both halves inductive. Each half has a negative control with the lemmas left out: a copy that lets the free age reach new requests too fails on the latency output at step 5, and a latency that may differ everywhere fails on the read data at step 4. The four tasks take 86 seconds. That the probe runs from the tie port straight into the register interface is read from the RTL, not proved. A first attempt without the lemmas, by property-directed reachability on the same miter, had not finished after about ten minutes and was stopped.

Leaf count
----------

``make synth-leaves`` rebuilt the L = 32 synthesis (run record First synthesis and the leaf count): 150,875 cells at the frozen RTL.

CI
--

``make ci``, now with the age proof, passed in a fresh clone of commit 6031213 with an empty HOME in 24 minutes 18 seconds.
