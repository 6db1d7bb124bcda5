Integration notes
=================

The engine is one of eight on the accelerator's fabric. It abuts the router on its north edge, takes descriptors from the queue manager and gives completions back over two credit links on the same edge, and is configured over APB from its west edge. The ports and registers are specified in Interface, and the implementation in Specification. This document states what the chip must provide and what the block hands over.

Integration requirements
------------------------

The engine relies on five properties of its surroundings. The testbench's models provide the first four, and the fifth cannot be observed in the testbench.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Why the engine needs it
     - Covered by
   * - ``rst_n`` is also the reset of the router's endpoint of the fabric port and of the queue manager's endpoints of the descriptor and completion links. Each of them is in reset while ``rst_n`` is low.
     - A core reset alone must clear every outstanding read, write, flit and credit on both sides. Otherwise the beats of an aborted block are loaded as the next block's text, and credits are lost or counted twice (Design review, findings 2 and 3).
     - ``core_reset`` run
   * - After ``rst_n``, the router's endpoint drops every response to a read that it accepted before the reset, and keeps ``fab_rd_req_ready`` and ``fab_wr_ready`` low until every read and write that it accepted before the reset has finished in the fabric. The shared fabric itself is not reset.
     - The responses carry no tag and are matched to requests by order alone. A response of an aborted block's read that reached the engine after the reset would be loaded as the next block's first text line, and every later line would be shifted; the block would complete with good status and wrong output. A write of the aborted block still in the fabric could also land after the next block's read of the same line.
     - ``core_reset`` run, with the fabric model's traffic kept in flight across the reset
   * - The queue manager's endpoints of both links leave reset by the twelfth rising edge of ``clk`` after ``rst_n`` rises, eight cycles after the engine's core, and send their first completion credit no earlier than 16 cycles after their own release.
     - Each end synchronizes ``rst_n`` on its own, so the two ends can leave reset in different cycles. A credit sent to an end still in reset is lost for good: the link then hangs after one descriptor, or completions stall. The engine sends its first descriptor credit no earlier than 16 cycles after its own release, and later if the scratch bases have not been committed since the reset (Interface, Resets).
     - ``core_reset`` run, with the queue manager model released at the first and at the twelfth edge after ``rst_n`` rises
   * - The router delivers a read from this port behind every earlier write of this port to the same 64-byte line.
     - Each pass reads the scratch lines that the previous pass wrote. The engine issues the first read of a pass once the last write of the previous pass has been accepted, and the fabric has no write response.
     - every run, through the testbench's fabric model
   * - A write that the router has accepted is visible to every port before the queue manager can act on a later completion.
     - The completion is sent once the block's last write has been accepted, not once it has arrived. A router that holds the last line while the consumer reads after the completion would return stale output.
     - none in the testbench, because it is a property of the router (Design review, finding 16)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Notes
   * - ``clk``
     - core clock, 850 MHz
     - The router's endpoint is balanced against the block's clock arrival at its port registers, which the Liberty views state.
   * - ``pclk``
     - APB clock, 100 MHz
     - Asynchronous to ``clk``. No phase relation is needed, but ``clk`` must run at least four times as fast as ``pclk`` in mode ``func``.
   * - ``rst_n``
     - core reset, shared with the router's and the queue manager's endpoints
     - Synchronized inside: the registers enter reset at the third or fourth ``clk`` edge after the pin falls and leave it at the fourth edge after the pin rises. ``clk`` must run across both, because the registers reset synchronously. ``rst_n`` must stay low across at least four rising edges of ``clk``. After the reset, software writes the scratch bases and COMMIT before the engine takes a descriptor.
   * - ``presetn``
     - APB reset
     - Independent of ``rst_n``. Synchronized inside like ``rst_n``, on ``pclk``, which must run across assertion and release. The APB requester must be reset with it, because the bus interface takes an access that is still open after ``presetn`` rises as a new one.
   * - ``scan_en``
     - test controller
     - Held at 0 in functional operation.

The APB bus interface carries each access into the core by a request and acknowledge handshake through two-flop synchronizers and keeps ``apb_pready`` low meanwhile, so every access has wait states. The bus fields are held stable while the request crosses. The block's own constraints bound every path of the crossing to one core clock period, and the chip times no path between ``pclk`` and ``clk``. ``pclk`` may stop while no APB access is in progress, and ``clk`` while the engine is idle. An access then waits until ``clk`` runs, and it reaches the registers only while the core is out of reset (Interface, Registers and Resets).

Port budgets
------------

The budgets are the external share of each clock period, counted from the mean clock arrival at the block's port registers, in mode ``func``. Every port is registered at the block edge. The block's share is what remains after the budget and the 35 ps setup uncertainty.

.. list-table:: Port budgets, mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Block's share in / out (ns)
     - Driver
     - Load (fF)
   * - ``fab_*``
     - ``core_clk``
     - 0.47
     - 0.53
     - 0.671 / 0.611
     - ``BUFx2_ASAP7_75t_R``
     - 4.0
   * - ``desc_*``
     - ``core_clk``
     - 0.59
     - 0.59
     - 0.551 / 0.551
     - ``BUFx2_ASAP7_75t_R``
     - 8.0
   * - ``cmpl_*``
     - ``core_clk``
     - 0.59
     - 0.59
     - 0.551 / 0.551
     - ``BUFx2_ASAP7_75t_R``
     - 8.0
   * - ``apb_*``
     - ``apb_clk``
     - 4.0
     - 4.0
     - 5.965 / 5.965
     - ``BUFx2_ASAP7_75t_R``
     - 8.0

The scan pins are timed in mode ``shift`` against the 10 ns test clock, with 2.0 ns of input delay on ``scan_in`` and ``scan_en`` and 2.0 ns of output delay on ``scan_out``, and the same driver and an 8 fF load. In mode ``func`` they are idle and ``scan_en`` is 0. ``rst_n`` and ``presetn`` reach only the clearing stages of their synchronizers, and their paths are bounded by one core clock period.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
   * - north
     - fabric read request
     - 42
   * - north
     - fabric read response
     - 258
   * - north
     - fabric write
     - 330
   * - north
     - descriptor link
     - 66
   * - north
     - completion link
     - 66
   * - west
     - APB
     - 81
   * - west
     - clocks and resets
     - 4
   * - west
     - scan
     - 17

The north pins follow the router's pin order, with read response data and write data interleaved byte by byte as the router's own pins are, and the descriptor and completion links after the fabric port. The order is generated from the port list into ``flow/bwt_engine/north_pins.txt``, which lists the pins from west to east. It is frozen with the RTL, and the pin placement reads it, so a change to it reopens the RTL freeze. The LEF abstract carries the same order.

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/views``, after the layout stages, and ``make view-timing`` times the block from them alone. The target writes and replaces its own files and removes no other file from the folder. Each Liberty view is written in a session that holds only its own corner. The corners are named as sign-off names them, SS for the slow and FF for the fast.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - How it is built
   * - GDS
     - ``bwt_engine.gds``
     - 
     - 
     - The flow's GDS, with the standard cells merged and the SRAM macros left as references, because the kit's macro views hold no layout.
   * - LEF abstract
     - ``bwt_engine.lef``
     - 
     - 
     - Written from the final database with every occupied layer blocked. Supply pins are on M9. ``make views`` stops unless the north-edge pins, read from west to east, are exactly those of ``flow/bwt_engine/north_pins.txt``.
   * - Liberty
     - ``bwt_engine.func.SS.lib``, ``bwt_engine.func.FF.lib``
     - SS, FF
     - ``func``
     - Timing model of the block, with the view SPEF, from a copy of the constraints without their ``set_driving_cell`` lines, so that the driving cell is not counted into every arc.
   * - Liberty
     - ``bwt_engine.shift.SS.lib``, ``bwt_engine.shift.FF.lib``
     - SS, FF
     - ``shift``
     - As for ``func``, from the shift constraints.
   * - netlist for simulation and equivalence
     - ``bwt_engine.v``
     - 
     - 
     - Final netlist with the scan chains stitched, without fill, tap and decap cells. It is the netlist of the scan shift check.
   * - netlist for LVS
     - ``bwt_engine.lvs.v``
     - 
     - 
     - Final netlist as laid out, with every cell and the supply connections.
   * - SPEF
     - ``bwt_engine.SS.spef``, ``bwt_engine.FF.spef``
     - SS, FF
     - 
     - Extracted from the final DEF as sign-off extracts it, with the kit's rules and the kit's via resistances.
   * - SDC
     - ``bwt_engine.func.sdc``, ``bwt_engine.shift.sdc``
     - SS and FF
     - ``func``, ``shift``
     - The constraints of ``constraints/`` read on the final database with propagated clocks and written out, so that they need no script of the sign-off command.
   * - scan chains
     - ``bwt_engine.scan_chains.csv``
     - 
     - ``shift``
     - Traced on the final database from each ``scan_in`` port to its ``scan_out`` port, through buffers and inverters.

The kit's extraction rules hold a single model, so there is no separate maximum and minimum RC. Sign-off extracts the layout once and times SS, TT and FF with the same parasitics, and the two SPEF files are that one extraction under each corner's name.

The SDC files give every port delay as a number of ps counted from the clock pin of one register (``-reference_pin``), the register whose clock arrival lies nearest the mean arrival of its clock at both corners. At the chip level the budgets thus follow the block's own clock tree. Library names are left out of the files, so that each reads with the Liberty of either corner.

The two Liberty modes have the same arcs. On layout 7's views, the last ones compared this way, they differed only in a few tables of the clock pin ``clk`` and, at FF, in one hold table of ``scan_in[1]``, by at most 2.6 ps. In shift mode the chip times ``scan_in`` and ``scan_out`` with them against the test clock on ``clk`` and ``pclk``. ``scan_en`` has no arc in either view, because both modes hold it constant. Timed from the views at SS with its case analysis removed, it reaches the scan flops' SE pins 0.08 to 1.68 ns after the port on layout 7's views, and the chip must allow for that when ``scan_en`` changes between shift and capture.

The kit's clock gates (``ICGx*``) carry a condition on their output arc under which OpenSTA passes no rising edge once ``scan_en`` holds the gates open. With the kit's Liberty unchanged, a shift-mode run of OpenSTA leaves about half the block's registers untimed. Sign-off and ``make view-timing`` read a copy of the sequential cells' Liberty without that condition, and a chip-level shift-mode run must do the same.

Timed from the views alone, in sessions that read only the logic netlist, the kit's and the macros' Liberty, the view SPEF and the view SDC, the block gives the sign-off figures of layout 8 to within 0.9 ps in both modes at SS and FF (``make view-timing`` in the release run of 1.1 at commit 516139d; run record Hand-off views gives the method).

.. list-table:: Columns of ``bwt_engine.scan_chains.csv``
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``, ``scan_in``, ``scan_out``
     - chain number and its two ports
   * - ``length``
     - scan flops in the chain, which is the number of shift cycles
   * - ``position``
     - shift cycle of the cell, counted from 1 next to ``scan_in``. The lockup latch shares the position of the flop before it.
   * - ``kind``
     - ``flop``, ``lockup latch``, or ``port`` for the last row of each chain, which stands for ``scan_out``
   * - ``instance``, ``cell``
     - instance name as in the netlist and timing reports, and its library cell
   * - ``clock``
     - clock port of the cell, ``clk`` or ``pclk``
   * - ``inverted``
     - 1 where the cell holds the complement of the bit shifted in at ``scan_in``. On the port row it states whether ``scan_out`` shows the complement.

The chains of layout 8 hold 2,547 to 2,548 flops, 20,383 in all. Chain 0 begins with the 136 flops of the APB domain, and the lockup latch ``scan_lockup_latch`` follows its 136th position. Between their ends the chains follow the clock tree's leaves, not the placement (Specification, Scan), so the order of a chain's cells changes with every layout.

Paths that start or end at one of the 20 SRAM macros rest on the macros' typical-only Liberty with the 10% derate of the constraints, at SS and at FF alike, so their timing from the netlist, SPEF and SDC is an estimate. On layout 8 the worst setup path at SS runs between two registers of a tie port (+101.7 ps in sign-off). The banks are now clocked only 28 to 55 ps after their registers, so their address paths keep less slack than on layout 7, where the worst path ended at a bank address (Specification, Clock tree). Every port is registered at the block edge and no port arc passes a macro, so the Liberty views do not rest on the macros' views.

The block's thinnest margin is hold at FF, +11.5 ps inside the block in the sign-off runs of layout 8, in both modes, on the APB address input (Specification, Sign-off targets). The layout flow repairs hold to 10 ps after global route and to 13 ps on the extracted wires of the routed design in its ECO stage, padding only the ends under the margin, so many ends sit just above it. The 10 ps hold uncertainty of the constraints comes on top of that margin. A chip-level timing run that reads the block flat, with its SPEF, can still see the margin shrink by a few ps where the top's clock reaches the block's ports with another slew or skew, so the top's hold at the block's input ports should be judged flat, not from the Liberty view alone.

Release 1.2
-----------

Release 1.2 is ECO 1 on layout 8 (Functional ECO 1). Bits 63:32 of ``cmpl_data``, 0 in releases 1.0 and 1.1, carry the block's cycle count, the value that LAST_CYCLES reads once the completion has been sent, so the queue manager's driver needs no APB read per block (Interface, Completion link). Ports, pins and their order, the outline, the constraints and the port budgets are those of 1.1, and every cell of layout 8 keeps its place.

``make eco1-views`` writes the views of the ECO into ``build/eco1/views`` by the same recipes as for layout 8, and the table above holds for them. The differences are in the content: the netlists hold the ECO's 477 added cells, among them 64 registers (``u_engine_control.count_stamp`` and ``u_engine_control.block_cycles``, one segment of the scan chains), so the chains hold 2,547 to 2,612 flops and the chain view lists the new order. The LEF abstract keeps 1.1's north pin order, which ``make views`` checks. The GDS, SPEF, SDC and Liberty views are those of the ECO's layout. The refetch tables are measured again on the patched RTL and the ECO's netlist.

Release 1.3
-----------

Release 1.3 is ECO 2 on release 1.2 (Functional ECO 2). An APB access that meets a core reset alone ends with the core's own answer: with ``apb_pslverr`` and no effect, unless the core served it before the reset (Interface, Resets). Ports, pins and their order, the outline, the constraints and the port budgets are those of 1.1, and every cell of ECO 1 keeps its place. ``make eco2-views`` writes the views into ``build/eco2/views``. The netlists hold the ECO's 393 added cells, among them 5 registers in ``u_apb_regs`` (the reset notice, its returned copy's synchronizer and the two edges of refusal), one segment of a core chain, so the chains hold 2,547 to 2,612 flops. The APB crossing carries a reset notice from the core to the APB side and its copy back, each through a two-flop synchronizer. Software writes the scratch bases and COMMIT after every core reset, since the reset clears the staged bases too.

Release 1.4
-----------

Release 1.4 is ECO 3 on release 1.3 (Functional ECO 3). An APB access whose setup phase falls while the bus interface is still in its own reset, at the second to fourth ``pclk`` edge after ``presetn`` rises, may be refused with ``apb_pslverr`` and no effect when the core has been in reset at any time after the second ``pclk`` edge before ``presetn`` rose, whether or not the access meets that core reset (Interface, Resets). Software that releases both resets together should therefore begin its accesses at the fifth ``pclk`` edge after ``presetn`` rises and the fifth after the core leaves reset, or treat an error on the first accesses as a refusal and repeat them. Ports, pins and their order, the outline, the constraints and the port budgets are those of 1.1, and every cell of ECO 2 that the ECO keeps stays in its place. ``make eco3-views`` writes the views into ``build/eco3/views``. The netlists hold the ECO's 62 added cells, among them 3 registers in ``u_apb_if`` (the notice's history), one segment of chain 0 among the APB domain's registers, so the chains hold 2,547 to 2,612 flops.

Refetch latency per bank
------------------------

The testbench measures the latency of every bank from the REFETCH registers (Interface, Registers). A bank counts as measured only when its register shows a first step that started without waiting. The limit is in Specification, Sign-off targets.

``make refetch-table`` runs the testbench's ``refetch`` test on the RTL and on the final netlist, at zero delay with ``scan_en`` low, and writes one table for each to ``build/views``. It fails when a bank is unmeasured or above the limit, when the run fails, or when the table disagrees with the register reads in the log. Every bank was measured in both runs by the cases ``refetch``, ``refetch`` with ``period2`` and ``period3`` (read together), and ``refetch_level0`` to ``refetch_level3``. Bank 0 was also measured by ``period1_len7`` and ``period2_len8``.

.. list-table:: Refetch latency per bank, in clock edges
   :header-rows: 1

   * - Bank
     - RTL, ``make refetch-rtl`` in ``make views`` of the release run of 1.1 at commit 516139d
     - Final netlist of layout 8, ``make refetch-netlist`` in ``make views`` of the release run of 1.1 at commit 516139d
   * - 0
     - 5
     - 5
   * - 1
     - 5
     - 5
   * - 2
     - 5
     - 5
   * - 3
     - 5
     - 5
   * - 4
     - 5
     - 5
   * - 5
     - 5
     - 5
   * - 6
     - 5
     - 5
   * - 7
     - 5
     - 5
   * - 8
     - 5
     - 5
   * - 9
     - 5
     - 5
   * - 10
     - 5
     - 5
   * - 11
     - 5
     - 5
   * - 12
     - 5
     - 5
   * - 13
     - 5
     - 5
   * - 14
     - 5
     - 5
   * - 15
     - 5
     - 5

Scan
----

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``. In shift mode ``scan_en`` is 1, and the chip drives ``clk`` and ``pclk`` from one 100 MHz test clock. A chain may invert the shifted data (Interface, Scan). Chain 0 begins with the APB domain's registers, joined to the core's by a lockup latch.

.. list-table:: Scan chains of layout 8, traced on the final database by ``make views`` of the release run of 1.1 (``bwt_engine.scan_chains.csv``)
   :header-rows: 1

   * - Chain
     - Scan flops
   * - 0
     - 2,548
   * - 1
     - 2,548
   * - 2
     - 2,548
   * - 3
     - 2,548
   * - 4
     - 2,548
   * - 5
     - 2,548
   * - 6
     - 2,548
   * - 7
     - 2,547

Power
-----

The supply pins VDD and VSS are the block's M9 straps, which run across the whole block, and the chip's grid connects to every strap. Static IR drop adds across the block and chip levels. The block is flat, and its share is 2% per rail (12.6 mV at 0.63 V), measured at SS from ideal supplies on its M9 pins, with 1.5 mW for each of the 20 SRAM macros and the cells at the power of the workload run. The drop of the chip's grid from its supply to those pins is the chip's share, and the chip must budget it on top of the block's.

Open items and known weaknesses
-------------------------------

What stays open in the release, or was found weak by a probe or by reasoning, is listed here. None of it is a sign-off item.

- Mutant 26 of the sign-off's mutant check survives: bit 2 of a tie context's age counter stuck at 0 in the first tie port (``tie_port.sv``, the age update). No test can catch it, since it changes no output of the block. ``make prove-age`` (part of ``make ci``) proves it by k-induction in two halves, from reset and with every other input free: a level-0 tie port whose waiting-context age is replaced by a free value gives the same outputs as the RTL, and the same refetch latency wherever the probe reports a step that did not wait; and the register interface gives the same outputs when the latency differs only where the probe reports a step that waited. Each half has a negative control that fails on an output, as it must. That the probe runs from the tie port straight into the register interface is read from the RTL (``merge_tree.sv``, ``bwt_engine.sv``). The sign-off command's own equivalence proof did not decide within its time, so its mutant check still counts the mutant as a survivor (29 of 30 caught; the bar is 26).
- One branch of the APB bus interface is never taken: a new access that starts while the previous acknowledge is still seen high. A probe in a copy of the testbench saw the core drop its acknowledge 2.4 to 3.5 ns after the request fell, inside one ``pclk`` cycle, so back-to-back transfers at the specified clocks do not reach it. This is reasoning from that probe, not a proof.
- Paths that touch the SRAMs rest on typical-only macro views with a 10% derate, so their timing is an estimate. The banks are clocked 28 to 55 ps after the registers around them at SS on layout 8, and their address paths are among the worst setup paths (Specification, Clock tree). The SRAM pins take 398 hold buffers (80 at the banks, 318 at the leaf RAMs).
- DRC ran on draws of the sign-off command's windows of 10 um, each a fifth of the die. Layout 8 was drawn sixteen times, all passing, and the draws together cover 413 of the die's 551 windows (75.0%), short of the 90% that release 1.1 asks for. The draw is weighted towards windows with cells, so the text bank rows, which are black boxes to the deck, and the die's west and east edges are seldom drawn: the windows of 41 seeds together cover only 458 windows (83.1%), and the command takes no list of windows and no run over the whole die, so the item is open as the tool's. The project's own check, ``make drc-undrawn``, runs the flow's KLayout deck on the other 138 windows, each cut with 1 um of layout around it, the taps within 31 um and the macros' LEF pins, and passes with no marker beyond the sixteen rules that the draws report as stock. It judges no marker of those rules and none inside a macro's outline on M1 to M4, where the macros' own edge pins lie 24 nm from their power stripes (run record DRC of the undrawn windows of layout 8). The SRAMs are black boxes in DRC and LVS.
- Layout 8 holds 1,905 hold buffers, 551 of them on scan inputs and 866 behind the fabric port's inputs. After the clock tree, the setup repair still sizes the whole design (16,149 cells on layout 8, 9,237 of them to another threshold voltage), because the repair of failing paths alone left the tree's estimate misses of up to 89 ps in place (run record Hold buffers, timing buffers and bank clocks, layout 8).
- The reset case of a stray old write (the router's endpoint must also hold new requests until the old writes have finished) is modelled in the testbench but cannot be told apart there, because the old reads outlast the old writes. A presetn that splits the bus interface between two edges cannot be simulated at zero delay; the reset path check and the timed paths from the synchronizers' last stage stand for it.
- The router property that an accepted write is visible before a later completion (Design review, finding 16) is an integration requirement that no test here can observe.
- The block is about twice the requirements' estimate of 50,000 cells (Specification, Size). The final layout holds 105,080 cells without taps, fill and decap, above the 100,000 planned in the specification's limits; sign-off's size check, which counts synthesized cells, passes.
- The refetch latency is the engine's own count in its REFETCH registers; the testbench does not count the edges itself, and no case measures a bank under contention.
- The text store's byte writes use decoded loops in place of a variable part-select, to work round a simulator fault with negative part-select bases.
- The four-state reset check judges the registered outputs from the fourth clock edge after each reset input rises, where the specification now has the domain leave reset (commit fe0da39). Judged from the input's rise, as before, ``apb_pslverr`` is unknown in 22 checks, in the two ``pclk`` cycles before the bus interface's registers take their reset after power-up. The gated ready and credit outputs are still judged from the input's rise.
- Power is estimated from an activity run without cell delays, so glitch power is left out, and the SRAMs' power is what the specification's per-macro figures state.
- Layout 8 takes 79.69 mW on the workload at SS against 79.79 mW for layout 7. The hold and timing buffers taken out carried little of the workload's activity, and the clock tree, the flops and the SRAMs make up most of the power. The layout tool's power recovery changed no cell, because the kit's Liberty states no cell footprints.
- ``scan_en`` has no arc in the Liberty views, because both modes hold it constant (Hand-off views).
- ``make ci`` prints one line when it starts and nothing more until its three branches end, 845 s later on a fresh clone of 37ee448; a CI system that stops a silent job sooner would cut it off.
- Release 1.2 was signed off by ``make signoff-eco1 SIGNOFF_FLAGS=--release`` on a clean checkout. The whole ``make signoff SIGNOFF_FLAGS=--release``, which signs off layout 8 again before the ECO, was not run for 1.2, so layout 8's release sign-off is that of 1.1, on the same final DEF (run record Release 1.2). The registered count of ECO 1 was reviewed a second time, after the plan's review, and no fault was found (Design review, ECO 1).
- ECO 1: no testbench run reaches a block count of 2^18 cycles or the wrap of ``cycle_count``, so bits 63:50 of ``cmpl_data`` and bits 31:18 of ``count_stamp`` and ``block_cycles`` never leave 0 in simulation, and a mutant there survives (Design review, ECO 1, E10 and E13).
- ECO 1: the ``desc_present`` term of ``count_stamp``'s load is redundant, so a mutant that drops it changes no output and cannot be caught (Design review, ECO 1, E12).
- Two bench mutants of the completion path survive with the testbench of 1.1 and with the patched testbench of 1.2 alike: a completion credit lost when a completion is sent in the cycle that a credit arrives, and a completion register that loads again while its completion waits for a credit. The testbench of 1.1 is fixed with its release, and the patch of ECO 1 adds no case for them.
- The ECO's layout script repeats the net snapshot of the flow's own ECO stage, because that stage's script stays as it was released with layout 8.
- Release 1.3 was signed off by ``make signoff-eco2 SIGNOFF_FLAGS=--release`` on a clean checkout, with layout 8 and ECO 1 rebuilt to their released final DEFs. Layout 8 passed a whole release sign-off again in the same build; ECO 1's stands from 1.2, with only its crossing check run again (run record Release 1.3).
- ECO 2: a core reset alone clears the staged scratch bases, and a COMMIT after it commits bases of 0 unless software has written them again; a SCRATCH write served just before the reset ends without an error and is still cleared. The block does not check that the bases were written since the reset (Design review, ECO 2, F4).
- ECO 2: two core resets less than about 20 ns apart can make an access wait 5 cycles, the figure that Interface, Resets states; the testbench's cases reach 4 (Design review, ECO 2, F5). An APB requester that ``presetn`` does not reset can have one transfer served twice (F6). ``reg_rdata`` and ``reg_error`` have no plain reset value and stay unknown in four-state simulation until the first access after power-up, which never reaches a port (F7).
- ECO 2: the testbench of 1.1 already has the twelve runs that the sign-off command allows, so the four sequences of ECO 2 run inside the ``core_reset`` run; each also runs alone by its own test name.
- ECO 2: the review of the crossing saw the core's register reset drop for exactly one ``clk`` cycle when ``rst_n`` falls again three or four edges after it rose; it is harmless to the crossing, and its effect on the other units was not checked (Design review, ECO 2).
- ECO 2 adds 11 hold buffers (1,918 against 1,907 on ECO 1, ``make added-cells`` in the release run, run record Release 1.3).
- ECO 1 adds 2 hold buffers (1,907 on the ECO's layout against 1,905 on layout 8, ``make added-cells`` on the ECO's build, run record Release 1.2).
- Release 1.4 was signed off by ``make signoff-eco3 SIGNOFF_FLAGS=--release`` on a clean checkout, with layout 8, ECO 1 and ECO 2 rebuilt to their released final DEFs. The whole ``make signoff SIGNOFF_FLAGS=--release`` was not run, so the release sign-offs of layout 8, ECO 1 and ECO 2 stand from 1.3 and 1.2 on the same final DEFs (run record Release 1.4).
- ECO 3: an access set up at the second to fourth ``pclk`` edge after ``presetn`` rises is refused when the bus interface saw the core's reset notice at any of the first to fourth ``pclk`` edges after ``presetn`` rises, also when the core left reset before the access's setup phase and the access does not meet it. Interface, Resets allows this, and software repeats such an access.
- ECO 3: an access set up at the second or third edge after ``presetn`` rises that meets a core reset falling after its setup phase ends with an error after up to 7 wait states, in 1.3 as well; Interface, Resets states 7 for these accesses and 5 for the others; 7 is the most that the review measured, not a proven bound. Only the review's harness reached these cases, because ``rst_n`` falls 0.2 ns after ``presetn`` in every case of ``reset_overlap`` (Design review, ECO 3, G3). An access set up at the second to fourth edge that is served takes up to 7, 6 or 5 wait states in the testbench, against 4 for one set up later.
- ECO 3: the ``reset_overlap`` sequence runs inside the ``core_reset`` run, like the sequences of ECO 2, and also alone by its own test name; alone it runs for 396 us of simulated time, and the whole run for 688 us.
- ECO 3 adds 1 hold buffer (1,919 against 1,918 on ECO 2, ``make added-cells`` in the recording run's own checks, run record ECO 3 on ECO 2).
