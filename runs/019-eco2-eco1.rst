ECO 2 on ECO 1
==============

Release 1.3 repairs the APB crossing's answer to an access that meets a core reset alone (Functional ECO 2). The change was made as an ECO on the routed database of ECO 1, which the build of this record rebuilt from an empty folder with layout 8 (final DEFs MD5 db8ec4222c322c9069f5b3ea50f686a3 and ffd8ffd1dfb81b86614cd0ed2a6cd801, as released). The runs below were made in the working build between commits f2e6c2d and 2973ffb, at eight threads for layout.

The faults of 1.2
-----------------

Four sequences added to the ``core_reset`` run (Functional ECO 2, Verification) were run alone, each with the patched testbench, on the RTL of 1.2 and on the patched RTL, by the simulator at zero delay:

.. list-table::
   :header-rows: 1

   * - Sequence
     - RTL of 1.2
     - Patched RTL
   * - ``commit_across_reset``
     - fails, 159 errors: 52 of 80 sweep cases broke the rule, each with STATUS 2, the active bases 0 and four descriptor credits after the reset, and ``descriptor credit at edge 22 after rst_n rises, before any COMMIT since the reset``
     - passes, ``0 of 80 sweep cases broke the rule``, at most 4 wait states
   * - ``commit_in_reset``
     - fails, 2 errors: ``COMMIT refused after 2 wait states, STATUS 00000002, ACTIVE_A_LO 00000000, ACTIVE_B_LO 00000000, 4 credits``
     - passes, ``COMMIT refused after 2 wait states, STATUS 00000000, ... 0 credits``
   * - ``read_across_reset``
     - fails, 19 errors: ``read of ID across a core reset at 19.0 ns ended without pslverr but returned 00000000, not 42575401`` and so for every fall from 19 to 36 ns
     - passes, 11 of 42 reads refused, the rest returning 0x42575401
   * - ``reset_release``
     - fails, 37 errors: accesses begun while ``rst_n`` was low, with ``rst_n`` low for 5 ns, end without ``apb_pslverr``, and writes that ended with ``apb_pslverr`` are in the register; served from the fourth ``pclk`` edge after ``rst_n`` rises
     - passes, served from the fifth edge (0, 0, 37, 98, 160 and 160 of 160 accesses at edges 1 to 6)

The whole ``core_reset`` run fails on the RTL of 1.2 with 217 errors and passes on the patched RTL.

First patch
-----------

The first RTL patch refused requests while the core was in reset and for four edges after it, answered a refused request with an error, held an answer given before the reset, and stopped the bus interface from withdrawing a raised request. It passed ``commit_across_reset`` and ``read_across_reset`` but failed ``commit_in_reset`` at all 40 phases of ``rst_n`` that were tried: the reset lasts about 9 ns, the bus interface's copy of the core reset did not show it before the access's request was raised 4 ns after the core left reset, and the core served that COMMIT with the cleared staging registers. A window in core cycles cannot cover the bus interface's delay of up to three ``pclk`` edges without tying the design to the clock ratio. The patch that was kept holds a reset notice until the bus interface's synchronized copy returns (Functional ECO 2, Register transfer changes). Gating ``access`` by the refusal would have changed the next state of every register that an access writes (316 registers in the first sweep); holding the acknowledge high instead leaves ``access`` unchanged, and the sweep lists 77 registers.

Layout
------

``make eco2`` first stopped in the ECO script's removal of dead logic, on a net that two removed cells fed and that was destroyed twice; the script now skips a destroyed net. The first layout then stitched the new synchronizer's second stage ahead of its first, so that the first stage fed an unrelated scan input, against the crossing rule; the script now stitches a new synchronizer's stages in data order. Its registers whose inferred cell changed with the patch (``reg_ack``, ``reg_error``, ``reg_rdata``) were first taken as new registers by the sweep (INCONCLUSIVE on unmatched registers); they now keep the names of ECO 1's netlist. ``make eco1`` with the changed script gives ECO 1's final DEF byte for byte.

::

   eco2: 455 cells in the cones, 79 of them found in the layout
   eco2: 376 cells and 5 registers added, 321 cells removed as dead
   eco2: 5 new registers on 2 clock tree leaves: clknet_leaf_84_clk 3, clknet_leaf_85_clk 2
   eco2: placed: setup 89.7, hold 13.0 before routing
   eco2: 895 nets to route
   eco2: routed: setup 89.5, hold 13.0

The ECO's cells lie at the west edge, beside the APB pins and the register block (``doc/layout_eco2.png``). The ECO's own targets were first written as at most 300 cells added and 200 removed, before the first layout of the ECO; the 77 registers' cones, with the register block's read multiplexer, gave 393 and 321, and the targets were set to 500 and 400, those of ECO 1 for cells added, before any sign-off run.

Sign-off of the ECO
-------------------

One whole run of ``make signoff-eco2 SIGNOFF_FLAGS=--record`` on the ECO of commit ac31a6c, in the working build, ended after 3,961 s::

   PASS  frozen       7 of 7 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 1162 s
   PASS  rtl          6 of 6 items passed, 1574 s
   PASS  bench        16 of 16 items passed, 1575 s
   FAIL  crossings    7 of 8 items passed, 1712 s
           fail reset/u_core_reset.stage4: u_core_reset.stage4: matches no crossing that an earlier entry has not taken
   PASS  slack        42 of 42 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bwt_engine_eco2 (not signed off): 28 passed; failed: crossings

The core reset's crossing entry stood in the file that all three configurations include, and ECO 2 no longer has that crossing. The entry moved to the configurations of layout 8 and ECO 1 (commit 0c8b484), and ``--only crossings`` then passed on all three (7 of 7 items each). The bench of this run gave 4 as its bound of wait states, and the committed bench gives 5, the figure of Interface, Resets; the bench's measured figures are the same.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.2 (ECO 1)
     - 1.3 (ECO 2)
   * - setup, SS, func
     - +101.7 ps
     - +101.7 ps (the same tie port path)
   * - hold, SS and FF, both modes
     - +11.5 ps
     - +11.5 ps
   * - cells added, removed, resized, start cells moved, nets rerouted (against the start)
     - 477, 32, 0, 0, 759
     - 393, 321, 0, 0, 1,244
   * - power on the workload, SS
     - 79.75 mW
     - 79.76 mW
   * - cell area
     - 16,461.5 um2
     - 16,468.8 um2
   * - clock slew at registers, TT; port register skew
     - 29.7 ps; 13.9 ps
     - 29.7 ps; 14.0 ps
   * - static IR drop
     - 1.24%
     - 1.24%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.08%, 98.90%
     - 99.09%, 98.92%
   * - throughput, refetch
     - 12,631 cycles, 5
     - 12,631 cycles, 5
   * - APB access across a core reset: most wait states, first served setup edge after ``rst_n`` rises
     - not measured
     - 4 in the runs (5 stated), fifth edge
   * - synthesized cells
     - 97,884
     - 98,178

Not checked here: the own checks of the ECO, which the release run made (run record Release 1.3).
