ECO 1 on layout 8
=================

Release 1.2 puts the block's cycle count into ``cmpl_data[63:32]`` (Functional ECO 1). The change was made as an ECO on the routed database of layout 8, built by the flow of commit 7fe73f0, whose final DEF and synthesized netlist this build repeated byte for byte. The attempts below ran ``make eco1`` at eight threads on the working tree between commits 7f0b932 and 4d8324a. Each decided the next one, and the figures are the flow's own at SS after extraction.

Gate patch
----------

Synthesis keeps every register, so layout 8 already holds the 32 flops of ``cmpl_data[63:32]``, loading a constant 0. The equivalence sweep between the synthesized netlists of 1.1 and of the patched RTL found their 32 data inputs, and nothing else, to differ in the first RTL patch, which formed the count in one cycle as ``cycle_count - block_stamp``. The sweep has to run with ``search: points``: without it the checker stops at the first differences and leaves 43,073 compare points undecided, which the listing script refuses.

Timing of the count
-------------------

The count's inputs lie at the west edge beside the control unit (``cycle_count`` at x = 2 to 19 um, y = 143 to 156 um), and the 32 completion flops, placed by layout 8 where their constant input left them, lie up to x = 280 um at the north-east edge next to their ports. The path runs about 260 um.

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL patch
     - Cells copied
     - Setup, routed
     - Cause
   * - A
     - count formed in the completion cycle
     - 247
     - -153.0 ps
     - the copied subtraction (765 ps, as 1.1's own for ``done_cycles``) and the buffered wire do not fit in one cycle; clock arrival at the completion flops is 48 ps earlier than at the counter
   * - B
     - count registered at the west edge as ``cycle_count - block_stamp + 1``
     - 340
     - -478.6 ps
     - synthesis maps the three-operand sum as a carry chain of about 40 cells (1,480 ps)
   * - C
     - count registered as ``cycle_count - block_stamp``, incremented on the way out
     - 318
     - -1,086 ps after placement and repair
     - the increment is a ripple chain of 32 AND gates on the long path
   * - D
     - ``count_stamp = desc_stamp - 3`` loaded with ``block_stamp``, ``block_cycles = cycle_count - count_stamp``
     - 401, 73 reused
     - +2.5 ps, then +89.9 ps after a second repair round on the extracted wires
     - both new paths are two-operand arithmetic beside their inputs, and only register outputs cross the block

Attempt D was kept (Functional ECO 1, Register transfer changes). Its sign-off ``frozen`` check then found two start cells moved: ``cycle_count[0]``, sized from x1 to x4 by the setup repair and moved 4.3 um, and ``desc_stamp[2]``, moved one site by the repair's own legalization although its size was unchanged::

   FAIL  frozen       6 of 7 items passed, 976 s
           fail placement: 2 changes: u_desc_link.cycle_count[0]$_SDFF_PP0_ (was 14.904 147.69 MX, is 13.824 143.37 MX), u_desc_link.desc_stamp[2]$_SDFFE_PP0P_ (was 17.118 147.96 MY, is 17.172 147.96 MY)

Keeping start cells from sizing (``dont_touch``) left +74.6 ps, and locking them during repair left +79.0 ps, both on 1.1's own path to ``done_cycles[31]``. The gate patch had reused the inverter on ``cycle_count[0]`` for the new subtraction, and its new loads took 123 ps from that path (slack +202.4 ps in layout 8). The gate patch now reuses only cells with at least 300 ps of setup slack, and repair runs with every start cell locked. That gives the ECO as recorded: 401 cells in the copied cones, 46 reused, 355 copied, 64 new registers, 32 cells removed, and +89.7 ps of setup and +13.0 ps of hold in the flow.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Target
   * - cells added, removed, resized, start cells moved, nets rerouted (sign-off ``frozen``)
     - 477, 32, 0, 0, 759
     - at most 500, 200, 200, 0, 2,000
   * - new registers, on clock tree leaves
     - 64, on 19 leaves, at most four a leaf
     -
   * - scan chains
     - 2,547 to 2,612 flops, the 64 new registers as one segment of one chain (``make scan-check`` on the ECO netlist: SCAN SHIFT PASS)
     - within 10%
   * - SLVT share
     - 2.50% (2,640 of 105,525 cells, ``make slvt`` on the ECO)
     - at most 28%
   * - wall time at eight threads
     - 71 s from layout 8's database to the routed, filled and extracted ECO, 6 minutes to GDS; 7 minutes from the patches, with the resynthesis and the equivalence sweep
     - a full build of layout 8: about 11 minutes from RTL to GDS (synthesis 1.7 minutes, layout stages 6, GDS 3)

Sign-off of the ECO
-------------------

One whole run of ``signoff run signoff/bwt_engine_eco1.toml -j 6`` on the ECO of commit 83e105c, in the working build, ended after 6,700 s::

   PASS  frozen       7 of 7 items passed, 926 s
   PASS  equiv        6 of 6 items passed, 823 s
   PASS  rtl          6 of 6 items passed, 1963 s
   PASS  slack        42 of 42 items passed, 3397 s
   PASS  drc          3 of 3 items passed, 4898 s
   PASS  mutants      2 of 2 items passed, 5039 s
   PASS  clocks       16 of 16 items passed, 6694 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bwt_engine_eco1: run once with --record, and commit it
   SIGNOFF FAIL bwt_engine_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run was made without ``--record``, so the record check had nothing to compare with, and a second run of two hours did not fit in the session. A later run of its own recorded the figures, and the release run then passed the record check (run record Release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.1 (layout 8)
     - 1.2 (ECO 1)
   * - setup, SS, func
     - +101.7 ps
     - +101.7 ps (the same tie port path)
   * - hold, SS and FF, both modes
     - +11.5 ps
     - +11.5 ps
   * - power on the workload, SS
     - 79.69 mW
     - 79.75 mW (+0.08%)
   * - cell area
     - 16,400.5 um2
     - 16,461 um2 (+0.37%)
   * - clock slew at registers, TT
     - 26.9 ps
     - 29.7 ps (a new count register)
   * - port register skew, SS
     - 14.1 ps
     - 13.9 ps
   * - static IR drop
     - 1.24%
     - 1.24% (VDD), 1.21% (VSS)
   * - throughput, refetch
     - 12,631 cycles, 5
     - 12,631 cycles, 5
   * - synthesized cells
     - 97,089
     - 97,884

Own checks on the ECO
---------------------

On the ECO's build of commit 83e105c, by the recipes of layout 8 on ``build/eco1`` (``make eco1-views`` and the steps of ``make eco1-checks``, at four threads beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain of the ECO netlist
     - SCAN SHIFT PASS: 8 chains, 20,447 flops, 2,547 to 2,612 a chain; the chain view lists 2,548, 2,548, 2,548, 2,548, 2,612, 2,548, 2,548 and 2,547
   * - north pins of the ECO's LEF abstract against the frozen order
     - LEF PINS PASS: 762 north pins in the frozen order
   * - refetch latency on the patched RTL and on the ECO netlist
     - REFETCH TABLE PASS: 16 of 16 banks, worst 5 cycles (limit 6), both tables
   * - four-state reset check of the patched RTL, reset paths of the resynthesized netlist
     - RESET X PASS, RESET PATHS PASS
   * - SLVT share
     - SLVT PASS: 2.50% (2,640 of 105,525 cells)
   * - macro clock pins at TT
     - worst slew 52.9 ps, none above 60 ps
   * - timing from the ECO's views alone, against the ECO's sign-off run
     - VIEW TIMING PASS: within 1.4 ps of sign-off in 4 sessions (both modes, SS and FF)
   * - DRC of the windows that the ECO touched
     - the 477 added cells and 659 rerouted nets touch 127 of the die's 551 windows; the ECO's sign-off draw covered 36 of them, and ``make drc-undrawn`` on the other 91 (8,828 um2, 16.5% of the die) passed with 68,736 markers of the stock rules and none of any other rule, after its control failed on the M3 bar as it must
   * - ``make ci`` in a fresh clone of commit 83e105c with an empty HOME, as ``.ci/run`` runs it
     - all three branches passed in 16 minutes 9 seconds; the ECO's bench (16 of 16 items) took 335 s

The testbench patch first called the LAST_CYCLES read from the waits, and the simulator's code for the bench grew from 8 to 33 MB, so that the sign-off bench build ran past 50 minutes. The read now runs in a process of its own (commit 83e105c), the code is 8.2 MB again, and the twelve runs and two mutants of the count gave the same results as before.

What was not checked
--------------------

The ECO's timing repair aims at the 90 ps that the flow's own ECO stage aims at for 1.1, on the flow's extraction. The hold buffer count of ``make added-cells`` was not taken on the ECO. No clean-checkout run of ``make signoff`` was made for release 1.2, so the ECO's figures come from the working build, whose final DEF of layout 8 is that of the 1.1 record byte for byte (MD5 db8ec4222c322c9069f5b3ea50f686a3).
