Reset cases of the second review
================================

The layout of run 003 was first rebuilt on a new machine from commit f3c3399, from an empty build folder, in 13 minutes 50 seconds on eight threads. It reproduced layout 4 exactly: setup +85.5 ps, hold +10.5 ps, no router violation.

A second review of the plan then raised four reset cases, each of which held for the RTL (Design review, Second review). Commit 9f9ff33 changed the RTL for three of them: a configured flag set by COMMIT gates the descriptor credits, the credits wait 16 cycles after the core's release, and each reset synchronizer gained two plain stages so that the registers take a reset that asserts at a clock edge, with the asynchronous copy left only on the ready, credit and ``apb_pready`` gates. The fourth case is an integration requirement on the router's endpoint and is carried by the testbench's fabric model.

The new reset path check (commit 1c5740d) follows the clear arcs of the synchronizers in the timing graph and lists every endpoint reached from ``rst_n`` and ``presetn``. On the netlist of f3c3399 it failed::

   from rst_n to u_leaf_prefetch.gen_ram[3].u_bank.read_slot[2]$_SDFFE_PP0P_/D: a register that samples the unsynchronized reset
   reset_paths endpoints 3390, outside the synchronizers 3381
   RESET PATHS FAIL

On the netlist of 9f9ff33 it still found two registers of the fabric port that took the gated ``fab_rd_rsp_ready`` as data::

   from rst_n to u_fabric_port.rsp_ready_q$_SDFF_PP0_/D: a register that samples the unsynchronized reset
   from rst_n to u_fabric_port.rsp_capture_valid$_SDFF_PP0_/D: a register that samples the unsynchronized reset

Commit 3150770 moved both onto the registered ready, and the check passed with 11 endpoints: the clear pins and third stages of the two synchronizers, their second stages, and the outputs ``desc_credit``, ``fab_rd_rsp_ready`` and ``apb_pready``.

Layouts 5 and 6
---------------

Layout 5 is the RTL of commit 3150770 in the frozen outline, with the flow unchanged, and took 11 minutes 24 seconds on eight threads. Layout 6 differs only in the clock tree (commit 246b059, below) and was rebuilt from the clock tree stage in 8 minutes 13 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 4 (f3c3399, rebuilt)
     - Layout 5 (3150770)
     - Layout 6 (246b059)
   * - cells after synthesis
     - 97,391
     - 97,109
     - 97,109
   * - starting utilization
     - 52.1%
     - 52.1%
     - 52.1%
   * - spine density after placement
     - 43.2%
     - 43.1%
     - 43.1%
   * - setup WNS / TNS, flow, SS
     - +85.5 / 0 ps
     - +111.0 / 0 ps
     - +97.5 / 0 ps
   * - hold WNS, flow, FF
     - +10.5 ps
     - +10.2 ps
     - +7.5 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
   * - final cells, cell area, utilization
     - 120,997, 17,041 um2, 55.0%
     - 120,489, 17,030 um2, 55.0%
     - 119,484, 16,940 um2, 54.8%
   * - SLVT share
     - 3.7%
     - 3.6% (4,099 of 114,794 cells)
     - 3.6% (4,151 of 113,789 cells)
   * - static IR drop, flow estimate
     - 1.05%
     - 1.06% (VDD), 1.05% (VSS)
     - 1.05% on each rail
   * - core clock latency, skew (clock tree stage)
     - 
     - 456 to 470 ps, 13.2 ps
     - 456 to 470 ps, 13.2 ps
   * - scan chains
     - 2,546 to 2,547 flops
     - 2,547 to 2,549 flops
     - 2,547 to 2,549 flops

Whole sign-off run on layout 5
------------------------------

The first whole run on layout 5 (commit 54b4d95, with the testbench of the second review still uncommitted) took 2 hours 29 minutes at four jobs. The timing audit behind the clocks, sdc, constrained and exceptions checks ran alone for its last 78 minutes on one thread in each mode. It failed two checks::

   FAIL  exceptions   2 of 3 items passed
           fail reasons: 1 of 11 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/bwt_engine.shift.sdc:87
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 83.22 ps (at most 60), u_fabric_port.rsp_capture_data[201]$_DFFE_PP_/CLK; 109 of 20388 pins over
   SIGNOFF FAIL bwt_engine (not signed off): 26 passed; failed: clocks, exceptions

Every other check passed: setup +133.4 ps at SS and hold +10.1 ps at FF in mode ``func``, static IR drop 1.24%, 79.8 mW in the workload, DRC with no violation on 111 of 551 windows, LVS, equivalence, gate-level simulation, routing, crossings, bench, coverage (99.1% of lines, 98.9% of branches) and mutants (29 of 30).

The slew miss came from the clock tree stage, which joins each leaf RAM clock pin to the nearest leaf net. A leaf RAM's rclk and wclk load 25 fF each, and the four leaf nets that took them carried 66 to 73 fF against 15 to 19 fF on a leaf net of registers alone; their BUFx12 drivers put out 71 to 73 ps at TT. Each such pin now has a BUFx12 of its own, fed from the leaf buffer's input net, so the pin keeps the registers' depth. An STA run of the flow's parasitics at TT found no register clock pin over 60 ps on layout 6. The five bank clock pins driven by their ICGx4 reach 63 to 101 ps at TT; the 20,388 pins of sign-off's clock slew item are the 20,387 registers and the lockup latch, so these are not among them, and the electrical check holds the macro pins to their Liberty limits. They are listed as a weakness.

The exceptions miss was the set_max_delay on the resets in the shift constraints, whose one-line comment held a semicolon. The comment is now two plain lines. The same run also noted the false hold paths to the D pins of the scan flops in shift mode as needing a proof or an assertion; the constraint now names the scan shift simulation, which shifts a pattern through every chain with scan_en at 1 and compares every bit.

Whole sign-off run on layout 6
------------------------------

The whole run on layout 6 (commit 246b059) took 2 hours 5 minutes at six jobs, and passed::

   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/bwt_engine.shift.sdc:85
   PASS  drc          3 of 3 items passed
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 26 (all): rtl/tie_port.sv:505: bit 2 of the value after 'ctx_state[j].age <= ctx_state[j].age + 4'd1;' stuck at 0
   figures: bench_cycles=12631 bench_refetch_cycles=5 bench_segment_cycles=13178 synth_cells=97089 die_area_um2=53434 core_area_um2=53434 cell_area_um2=16774 wire_length_um=1.0967e+06 power_mw=79.802 period_ns=1.176 setup_slack_ns=0.11256 hold_slack_ns=0.00712 timed_endpoints=85552 exceptions=11 excepted_endpoints=1047 max_delays_ns=11.176
   SIGNOFF PASS bwt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, layout 5 (FAIL) and layout 6 (PASS)
   :header-rows: 1

   * - Figure
     - Layout 5
     - Layout 6
   * - setup, ``func``, SS
     - +133.4 ps
     - +112.6 ps
   * - hold, ``func``, FF / SS
     - +10.1 / +26.1 ps
     - +7.1 / +11.6 ps
   * - setup, ``shift``, SS
     - +4,851 ps
     - +4,853 ps
   * - register clock slew at TT (limit 60 ps)
     - 83.2 ps, 109 pins over
     - passed
   * - static IR drop
     - 1.24%
     - 1.24%
   * - power in the workload
     - 79.8 mW
     - 79.8 mW
   * - cell area, utilization
     - 16,864 um2, 55.0%
     - 16,774 um2, 54.8%

The own checks on layout 6: the floorplan and scan targets passed 94 checks, the scan shift simulation passed on all 8 chains (20,383 flops), the SLVT share is 3.6%, the four-state reset check passed with 0 unknown in 9,334 checks, and the reset path check passed with 11 endpoints. CI (``make ci``) passed in a fresh clone of 246b059 with an empty HOME in 22 minutes 41 seconds.

The four-state reset check failed once on layout 5's RTL: judged from the rise of ``presetn``, ``apb_pslverr`` was unknown in 22 checks, because the bus interface's registers now take their reset two edges later and the check's power-up reset is only two ``pclk`` edges long. Commit fe0da39 judges the registered outputs from the fourth edge after the input rises, where the specification has the domain leave reset, keeps the gated outputs judged from the input's rise, and adds the commit that the descriptor credits now wait for. It passes with 0 unknown in 9,334 checks and fails with 95 on a copy of the RTL whose ``apb_pslverr`` has no reset.

Hold at FF is the thinnest margin, 7.1 ps against 10.1 ps on layout 5: the new leaf RAM clock buffers changed the tree, and the flow's hold repair works to a 10 ps margin after global route and repairs only misses under 3 ps in the ECO. Not run on layout 6: the flow's equivalence of the routed netlist by the project's own target (sign-off's equiv check passed on it), and the timing views were regenerated but not compared with those of layout 5.

