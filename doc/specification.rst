Specification
=============

The engine computes the forward Burrows-Wheeler transform of one text block of up to 32 KB per descriptor. It loads the block into a text store of sixteen SRAM banks, sorts the block's cyclic rotations with a merge tree of L = 16 leaves, and writes the transformed bytes and the primary index back over the fabric. It is implemented flat in ASAP7 at 850 MHz with about 97,000 synthesized cells (Size), 16 ``fakeram_256x64`` text banks and 4 ``fakeregfile_128x64`` leaf buffers. The top module ``bwt_engine`` is the only sign-off level. What the ports and registers show is specified in Interface, and this document specifies how the engine produces it.

Function and passes
-------------------

A block of N bytes is processed in one load followed by P merge passes, where

.. math::

   P = \max(1, \lceil \log_L N \rceil)

This is the pass-count rule of *MeNDA: A Near-Memory Multi-way Merge Solution for Sparse Transposition and Dataflows*, slide "MeNDA: Merge-sort Algorithm". With L = 16 a 4 KB block takes three passes.

The load reads the block's ceil(N / 64) lines and writes each 32-byte beat into four banks in one cycle. Text word w (bytes 8w to 8w + 7) lives in bank w mod 16 at row w / 16. The load also fills a 16-byte head register with H[k] = T[k mod N] for k = 0 to 15. Every fetch window takes a byte at linear position q >= N from H[q - N] instead of the store. No fetch therefore reads a word at or past the block's end, and no window needs word 0 by wrap.

Pass 1 builds one record per rotation straight from the text store (two words per record) and merges each group of L rotations into a sorted run of L records. Each later pass reads the previous pass's runs back from the fabric and merges L runs into one. Passes 1 to P-1 write their runs to scratch A and B in turn. The last pass writes no records. For each record that leaves the root it reads the preceding byte T[(i - 1) mod N] from the text store and writes it to the destination, followed by the trailer line. The record format, the run layout in scratch and the trailer are given in Interface, Block processing.

Pass 1 places rotation r of each group on leaf r. Later passes place run r of each group on leaf 4(r mod 4) + r / 4, so that consecutive runs lie in different leaf RAMs and a pass with at most four runs gives each active leaf a whole RAM.

Cycle budget
~~~~~~~~~~~~

A pass emits one record per cycle from the root while no node resolves a tie. A tie-free 4 KB block therefore needs 3 x 4096 = 12,288 record cycles, and the throughput target (Sign-off targets) leaves 612 cycles for the load and for the start and end of each pass. The table estimates that overhead with the workload run's fabric, which returns the first beat of a line 24 cycles after its request and accepts a write every cycle.

.. list-table:: Overhead of a tie-free 4 KB block (estimate)
   :header-rows: 1

   * - Step
     - Cycles
     - Basis
   * - descriptor check and start
     - 2
     - one check cycle, one start cycle
   * - load
     - 155
     - 128 beats behind a 24-cycle first beat, then the bank write
   * - start of pass 1
     - 25
     - 16 rotations built before the root's first compare, then the leaf RAM and four tree levels
   * - end of one pass and start of the next (twice)
     - 130
     - last write accepted, 16 first lines (32 beats) behind 24 cycles, leaf RAM write and read, four levels
   * - end of the last pass
     - 10
     - preceding-byte lookup, last line, trailer line, completion after the last write is accepted
   * - total
     - 322
     - 290 cycles of margin against 612

Each tie adds one text fetch per 8 compared bytes, so text with ties is not held to this budget.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - Text store
     - ``text_store``, ``text_bank``
     - 16 banks of ``fakeram_256x64``, word-interleaved, one clock gate per bank
   * - Bank crossbar
     - ``bank_crossbar``
     - log2(L) tie ports and the control port into 16 banks, arbitration, and return selects. A request carries up to four words in slots of fixed parity (slots 0 and 2 even banks, 1 and 3 odd banks), so each return path is an 8-to-1 select.
   * - Leaf prefetch
     - ``leaf_prefetch``, ``leaf_ram``
     - 4 ``fakeregfile_128x64``, each holding 512 / L records for each of its L / 4 leaves, refilled in 64-byte lines of 8 records, one line buffer per RAM in the response steering, and a three-entry head FIFO per leaf whose RAM read is issued from a registered count, so that no pop reaches the RAM pins
   * - Merge tree
     - ``merge_tree``, ``merge_node``, ``node_fifo``, ``tie_port``
     - L - 1 nodes in log2(L) levels, a 4-entry FIFO at each node output, one tie port and one clock gate per level
   * - Run writer and control
     - ``run_writer``, ``record_builder``, ``engine_control``, ``fabric_port``, ``desc_link``, ``apb_if``, ``apb_regs``
     - line assembly of records and output bytes, pass-1 record building, preceding-byte lookup, pass sequencing and descriptor checks, fabric and link interfaces, registers

The crossbar's control port carries the text load (four consecutive words), pass-1 record building (two words) and preceding-byte lookups (one word). The fabric port holds the registers at the block edge and serves the text load's reads, the leaf refills and the writer's writes. The load's reads never overlap a pass.

Every cell that is not standard logic sits in a wrapper: ``text_bank`` and ``leaf_ram`` hold the SRAMs, ``clock_gate`` the ICG (``ICGx1_ASAP7_75t_R``), ``sync_cell`` the two-flop synchronizer and ``reset_sync`` the reset synchronizer.

The leaf prefetch buffers, the FIFOs between tree levels and the line-assembling writer follow *MeNDA: A Near-Memory Multi-way Merge Solution for Sparse Transposition and Dataflows*, slides "MeNDA: Processing Unit Microarchitecture" (the prefetch buffers at the leaves, the FIFOs between processing elements and the output buffer that stores whole memory blocks).

Merge node loop
---------------

Each node sees the heads of its two input FIFOs in registers. In one cycle it compares the two 48-bit keys as unsigned numbers, pushes the smaller record into its output FIFO and pops that record's input, so the next head is compared in the following cycle. FIFO full and empty flags are registered, and no ready signal passes combinationally from one level to the next. The only combinational path between levels is the pop, which drives the shift enable of the input FIFO's entries.

A record carries a last flag that closes its run, and a run with no record is sent as an empty marker with the last flag set. A node closes its output run when both inputs have delivered their last flag. This loop must close in one cycle at every level, because one record per cycle is the engine's throughput.

Leaf refill
~~~~~~~~~~~

Each leaf RAM writes one record and reads one record per cycle, which matches the root's rate. A leaf's buffer of 32 records holds four line slots. A slot takes about 28 cycles from its refill request until its first record can be read (24 cycles to the first beat, two beats, the RAM write and read), and then 8 cycles to drain. A leaf that supplies every record of a long stretch alone therefore delivers 32 records in 36 cycles, 0.89 records per cycle. It sustains one record per cycle only while the round trip stays at or below 24 cycles, that is a fabric first-beat latency of at most 20 cycles. Random text draws about one record in sixteen from each leaf and is not affected. Text sorted in segments draws long stretches from one leaf, and its rate is a listed limit (Interface, Throughput) that the ``segments`` run measures.

Run writer
~~~~~~~~~~

The writer collects records, or output bytes in the last pass, into 64-byte lines and writes each line as two beats. Only the final line of a region is partial, and its strobes cover exactly the bytes written. The completion is queued only after the last write of the block, trailer included, has been accepted.

Tie refetch pipeline
--------------------

On equal keys a node holds its heads and sends both rotation indices to its level's tie port. The port keeps one context per node of its level and issues one 8-byte step per cycle, taking its contexts in round-robin order. A step reads two adjacent words for each rotation, so at most four banks. The crossbar grants a request only when every bank it needs is free in that cycle, with a priority among the requesters that rotates every cycle. No requester starves, and no request holds a bank while it waits. Words that the two rotations share are read once. Only a step that needs two different rows of one bank is split into two requests.

The key counts as 6 compared bytes, so the first step compares bytes 6 to 13 of both rotations. If the 8 bytes differ, the first differing byte decides. Otherwise the compared length grows by 8, and once it reaches N the rotations are equal and the lower index sorts first. Each context marks its steps with a sequence bit, and the port drops any result whose bit does not match, so that a step issued for a resolved tie never reaches the node's next tie. The result goes back to the node as a valid bit and a less bit, and the 256-bit return data stays in the crossbar area.

.. list-table:: Refetch pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit
   * - 0
     - node tie request
     - merge tree
   * - 1
     - port context and step addresses (position plus offset mod N, bank, row)
     - tie port
   * - 2
     - bank address captured by the SRAM
     - crossbar
   * - 3
     - four words after the even and odd 8-to-1 return selects
     - crossbar
   * - 4
     - two aligned 8-byte windows, with head-register bytes past N
     - tie port
   * - 5
     - compare result (less, greater, equal, bytes compared)
     - tie port
   * - 6
     - spare
     -

The refetch latency of a tie is the number of clock edges from the node's tie request register to the compare result register of its first step. It is 5 when nothing waits, and the limit is 6 for every bank. The engine measures it per bank and reports it in the REFETCH registers, from which the testbench reads it (Interface, Registers), and each run that measures it prints its worst figure as ``FIGURE refetch_cycles N``.

The limit is met by placement and by keeping each edge's logic within a cycle for the farthest bank. The crossbar and the tie ports sit on the spine between the two bank rows, and each bank's pins face a channel that opens onto the spine. Two paths are critical. The address path from edge 1 to edge 2 runs through arbitration and the bank's address select to the farthest bank, and has 1.176 - 0.035 - 0.050 = 1.091 ns less the launching register's clock-to-output. The return path from edge 2 to edge 3 starts 0.240 ns after the SRAM's clock and has 1.176 - 0.035 - 0.240 = 0.901 ns for the wire and the 8-to-1 select, less the capturing register's setup. Edge 6 is held in reserve. If either path cannot close at SS for the farthest bank, one register stage is added to that path for every bank, which keeps the crossbar's fixed response time, and the latency becomes 6.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports
   * - text bank
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.00
     - one read-write port, pins on the left edge, M4
   * - leaf buffer
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - one read port and one write port, pins on the left edge, M4

Both macros have typical-only views, so sign-off derates them by 10%. Read data appears 0.218 ns after the clock, 0.240 ns derated, and address, data and enables need 0.050 ns of setup and of hold. Every timing figure that includes an SRAM arc rests on these typical-only views and is an estimate.

The project writes its own simulation model of both macros (``rtl/macros``). The kit's bank model ORs each write into the old word and drives X while the macro is not enabled, and the kit's register-file model has other ports than its LEF and Liberty. In the project's models a write replaces the word (the register file under its bit mask), a read of the word being written returns the old word, and read data holds while the macro is not enabled. Both macros are black boxes in DRC and LVS, and the GDS merge allows their empty views.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything except the APB bus interface
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns, from the same test clock
     - ``u_apb_if``

Setup uncertainty is 35 ps and hold uncertainty 10 ps on every clock. Setup and hold are timed at SS (0.63 V, 100 C) and hold also at FF, all with 5% OCV.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Timed for
   * - ``func``
     - 0
     - as above
     - every functional path and port budget
   * - ``shift``
     - 1
     - ``clk`` and ``pclk`` from one 100 MHz test clock
     - the scan chains, with every clock gate open

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Resets
     - Leaves alone
   * - ``rst_n``
     - ``u_core_reset`` on ``clk``
     - every core register, the descriptor buffer, the credit counts and a running block
     - the APB bus interface
   * - ``presetn``
     - ``u_apb_reset`` on ``pclk``
     - the APB bus interface
     - the registers and a running block

Each ``reset_sync`` has two stages with an asynchronous clear, which assert at once and release on the second edge of the clock after the pin rises, and two plain stages behind them. Every other register uses the output of the fourth stage synchronously, because ASAP7 has no scan flop with an asynchronous reset. That reset asserts and releases at a clock edge, so every register of the domain enters and leaves reset at the same edge, and the path from the fourth stage to each register is timed like any other. A reset that asserted between two edges would reach some registers at one edge and the rest at the next, and in the APB domain such a split could launch a register request with a partly cleared address or data into the core. The two clearing stages are the only flops outside the scan chains. Every clock gate is forced on while its domain's register reset is asserted, so that gated registers reset too. The ready, credit and ``apb_pready`` outputs are gated by a port reset that asserts with the second stage and releases with the fourth, so that no transfer completes at the first edge of a reset. The APB side learns of a core reset from a reset notice, which the register block sets with its register reset and clears, once the reset has ended, when the bus interface's synchronized copy of it comes back high through a second ``sync_cell``, so that a core reset shorter than a ``pclk`` cycle is still seen. A second reset within about two ``pclk`` cycles of the first can find the copy still high and is then carried by the first one's notice, whose copy is still high at the APB side. The reset behaviour at the ports is given in Interface, Resets, and the reset of the router's and the queue manager's endpoints in the integration notes.

The registers live in the core domain. The APB domain holds only the bus interface, which carries each access into the core by a request and acknowledge handshake through ``sync_cell`` pairs and holds ``apb_pready`` low until the core has finished. The bus fields stay stable while the request crosses, so they are not synchronized bit by bit. The core alone decides whether an access is served, and the bus interface ends the access with the core's answer. From its reset until the returned notice has arrived, and for two edges after, the register block holds its acknowledge high and answers with an error and data 0, so that it serves no request raised before the APB side saw the reset. An answer given before the reset is held until its request falls. The bus interface drops a raised request only on the acknowledge or on ``presetn``, and answers an access with an error itself only while its request is not yet raised and the notice is seen. An access whose setup phase falls in the bus interface's own reset starts at its access phase, two edges after that reset ends, and by then the core may have cleared its notice, since the returned copy crosses back during that reset too. The bus interface therefore keeps the notice's synchronized copy of the last three ``pclk`` edges in a history without reset, and refuses such an access also when any of them was high.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized for a starting utilization of 52%, counted as cells, taps and macros over the core area. The core fills the die. The outline is fixed at RTL freeze from the measured synthesis area:

.. math::

   A_{core} = \frac{A_{macro} + A_{cell}}{0.52}, \quad H = \sqrt{A_{core} / 1.5}, \quad W = 1.5\,H

H is rounded up to whole rows of 0.27 um and W to whole sites of 0.054 um. The macros take 16 x 16.72 x 42.00 + 4 x 8.36 x 33.60 = 12,359 um2. The plan's estimate of 9,000 um2 of cells gave 248.29 x 165.51 um. The first synthesis measured 15,365 um2 of cells after the scan swap, taps included, which put the first layout at 71.7% (run record First layout in the plan's outline). The outline was therefore frozen from the measured area, with 15,400 um2 of cells, at 53,383 um2, or 699 rows and 5,243 sites, 283.12 x 188.73 um.

.. list-table:: Floorplan figures, plan's estimate and measured
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - cell area after synthesis, L = 16 (um2)
     - 9,000
     - 13,513 (15,492 after the scan swap, taps included)
   * - macro area (um2)
     - 12,360
     - 12,359
   * - core area (um2)
     - 41,076
     - 53,434
   * - width x height (um)
     - 248.29 x 165.51
     - 283.12 x 188.73
   * - starting utilization
     - 52%
     - 52.1%
   * - crossbar, tie port, record builder and hold buffer area (um2)
     - 4,470
     - about 4,500 (crossbar 1,323, tie ports about 2,500, record builder 283, hold buffers about 400)
   * - spine height (um)
     - 30.24
     - 30.24
   * - fabric band height (um)
     - 10.8
     - 10.8
   * - spine local density after placement
     - at most 60%
     - 43.2%

The measured figures come from the layout of commit 193b0ab (run record Layout in the frozen outline).

The floorplan follows the data flow from the north edge, where the fabric enters, down through the leaf buffers and the tree to the text store at the south.

.. list-table:: Bands from north to south, in the frozen outline
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - fabric band
     - 10.80
     - fabric port registers, the read-response beats and the writer's line buffer
   * - leaf and tree region
     - 63.69
     - the four leaf RAMs at the top, each centred over the quarter of the width that holds its four leaves, with its line buffer of the response steering beside it, and the merge tree converging on the writer at the north centre
   * - upper bank row
     - 42.00
     - banks 8 to 15 in four facing pairs
   * - spine
     - 30.24
     - crossbar in the middle, tie ports, record builder, bank clock gates and SRAM input hold buffers, running the full width
   * - lower bank row
     - 42.00
     - banks 0 to 7 in four facing pairs, flush with the south edge

Each pair places its even bank mirrored (MY) on the west and its odd bank in R0 on the east, so both banks' pins face an 8 um channel between them. A pair is 2 x 16.72 + 8 = 41.44 um wide. The four pairs of a row stand 0.072 um apart in the middle of the width and take 166.0 um, so the farthest channel lies 62 um from the centre of the spine, and the 58.6 um at each end of a row holds cells. The gap keeps the abutting M4 obstructions of two pairs at the wide-metal spacing. A channel's rows are too short for taps (rows under 14 um get none), so every channel carries a hard placement blockage and holds only wires. Rows beside the macros keep a 2 um halo, and taps are placed every 25 um.

The spine height is set from the synthesized area of the crossbar, the tie ports, the record builder and the SRAM hold buffers at no more than 60% local density over the full width, h = A / (0.60 x W), rounded up to whole rows. The first synthesis gives about 4,500 um2, which over 283.1 um needs 26.5 um. The spine keeps the plan's 112 rows (30.24 um), which leaves room for the share of other logic that the placer puts there, and it measured 43.2% after placement. The fabric band holds the fabric port's 1,772 flops (port registers, the response buffer and the write line) at 0.36 um2 with as much logic again, which at 52% over the width needs 8.7 um, and keeps the plan's 40 rows (10.80 um). The leaf and tree region takes the rest of the height. The return data (16 x 64 bits) crosses the spine on M4 and M6 and runs over the banks on M5 to M7, since the macros block M1 to M4 only.

.. list-table:: Instances placed by query
   :header-rows: 1

   * - Instance
     - Placed in
   * - ``u_text_store/gen_bank[b].u_bank/u_ram``, b = 0 to 15
     - bank rows
   * - ``u_leaf_prefetch/gen_ram[r].u_leaf_ram/u_ram``, r = 0 to 3
     - leaf and tree region, centred at (2r + 1) W / 8
   * - ``u_crossbar``, ``u_merge_tree/gen_tie[v].u_tie_port``, ``u_record_builder``
     - spine
   * - ``u_fabric_port``, ``u_run_writer``, ``u_desc_link``
     - fabric band
   * - ``u_apb_if``, ``u_apb_regs``, ``u_core_reset``, ``u_apb_reset``
     - west side

Pins
~~~~

The north edge carries the fabric port's 630 pins in the router's order, followed by the descriptor and completion links (132 pins). The 762 pins lie on M5 tracks clear of the grid's M5 straps, spread over the width less 2 um at each end, at an average pitch of 0.33 um. The west edge carries clocks, resets, APB and scan, 102 pins on M4 between the middle of the spine and the fabric band. The north order is given in the integration notes.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, with M1 for cell pins only, and clock nets on M4 to M7. The power grid has M1 and M2 rails along the rows and straps on M5 to M9 over the whole core. The M5 straps cross the macros and connect to their M4 supply pins. The block's supply pins (VDD and VSS) are its M9 straps.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018
     - 0.54 (rails)
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 21.6
   * - M8, M9
     - 1.6
     - 32.4

Static IR drop must stay within 2% per rail at SS, 12.6 mV at 0.63 V, with every SRAM active at 1.5 mW and the cells at the power of the workload run. The 20 macros draw 30 mW, 47.6 mA on each rail, and the 16 banks concentrate it in the south two thirds of the block. Because the supply enters over M9 across the whole area, the drop is mostly in the via stacks and along the lower straps within one M8 and M9 pitch, so those pitches are the ones to tighten if the banks exceed the limit.

Cells are mapped to RVT and LVT first, and SLVT only where a path needs it. A swap after routing keeps SLVT within the limit.

Clock tree
----------

``clk`` and ``pclk`` enter on the west edge. The core tree balances its flops, the 16 bank clock gates, the 4 level clock gates and the leaf RAMs' read and write clock pins, with no intended skew. Port registers in the north band are balanced among themselves, because the port budgets count from their mean clock arrival. The APB tree drives the bus interface, its synchronizers and the lockup latch.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Count at L = 16
     - Enable
     - Drives
   * - bank
     - 16
     - ``bank_enable[b]`` or reset
     - the bank's SRAM clock pin
   * - level
     - 4
     - ``tree_active`` or reset
     - the level's nodes and FIFOs

Every gate is a ``clock_gate`` with its test enable on ``scan_en``. A bank gate's enable is the crossbar's grant of the same cycle. The clock tree script sizes each bank gate to ICGx4 and places it at the mouth of its bank's channel before the tree is built, so its output net to the SRAM's clock pin, which sits in the channel on M4, is about 3 um long and the pin's clock slew stays near 50 ps at TT. The leaf RAMs' clocks are not gated, and each leaf RAM's clock pin has a BUFx12 of its own beside it, fed from the nearest leaf net of the tree.

Bank clock arrival
~~~~~~~~~~~~~~~~~~

The tree balances a bank gate's clock input with the flops, so a bank whose gate sits on a leaf net is clocked one gate delay after the registers around it (74 to 101 ps at SS on layout 7, 75 to 102 ps on layout 8 built with every gate on its leaf net). That lateness adds to the setup slack of the bank's address and write data and takes the same amount from their hold slack and from the read data's setup slack. With the SRAM's hold time of 50 ps and the 10 ps hold uncertainty, the address and write data nets took 1,126 hold buffers on layout 7, and the write data nets, which fan out to every bank, are padded for the latest bank among those they reach.

The slack on both sides of each bank, at SS on layout 8 with every gate on its leaf net, gives the choice:

.. list-table:: Bank slack at SS with every gate on its leaf net, from the flow's timer on extracted wires (ps)
   :header-rows: 1

   * - Side
     - Worst over the 16 banks
     - Best
   * - setup, address and write data into the bank
     - 93.9 (bank 7)
     - 291.4 (bank 12)
   * - setup, read data out of the bank
     - 430.0
     - 537.8
   * - hold, read data out of the bank (FF)
     - 228.6
     - 278.6

The read side can give up far more than a gate delay on every bank. The write side's worst address paths (banks 7 and 15) would fall about 50 ps below the setup target of 100 ps if they lost 45 ps, and the repair of the routed design (90 ps of setup slack in the flow, about 105 ps at sign-off) takes it back with a few cells. Every bank gate therefore takes its clock from the input net of the leaf buffer that the tree gave it, one level up. The gate's delay then stands in place of that buffer's, and each bank is clocked 28 to 55 ps after its registers at SS on layout 8 (``make macro-clocks``). The clock tree script moves the gates after the tree's setup repair and before its hold repair, because the placement estimates read the banks' address paths up to 220 ps late, which made the setup repair size the whole design again. On layout 8 the address, write data and control pins take 78 hold buffers, against 437 with every gate on its leaf net in the same flow and 1,169 on layout 7.

Scan
----

The block has full scan on eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains are stitched after the first global placement in placement order, and the longest chain holds at most 10% more flops than the shortest. Once the clock tree is built, the flops of each chain between its first and last flop are ordered again by the leaf net that clocks them: the leaves in a serpentine of two strips over the chain's band, and within a leaf the nearest flop next. A shift path between two flops of one leaf needs no hold delay, because the clock reconvergence pessimism removal credits their whole common clock path. Between leaves the 5% derate applies to the separate branches of the tree, and three in five such paths needed hold delay on layout 7, the worst 62 ps of it at FF after the tree. Reordering left 1,460 of the 20,383 shift paths between leaves on layout 8, against 6,536 on layout 7, and each chain keeps its flops, its ends and its length. The APB domain's registers form the head of chain 0, followed by a lockup latch that is transparent while ``pclk`` is low, and then by core registers. In shift mode both clocks come from one test clock but through different trees, and the latch keeps the core side from seeing the APB side's new value at the same edge. Every scanned register uses its reset synchronously, so shift needs no reset value. The SRAMs and the two clearing stages of each reset synchronizer are not scanned; the two plain stages are. The scan pin budgets are given in the integration notes.

Leaf count
----------

The leaf count L sets the node count (L - 1), the levels and tie ports (log2 L), the crossbar's requesters (log2 L + 1) and the records per leaf (512 / L). The sixteen banks and four leaf RAMs do not depend on it. L was chosen between 16 and 32 at the first synthesis, as the value whose cell count lay nearer the requirements' estimate of 50,000 (Size), and is 16. The RTL sorts only at L = 16, and the L = 32 copy of ``make synth-leaves`` serves only that size comparison. L = 8 was excluded, because a 4 KB block would then take four passes (16,384 record cycles) and miss the throughput target. L = 32 would keep three passes at 4 KB and save one pass above 4 KB (three at 32 KB), but it would halve a leaf's buffer to two lines, so the single-leaf rate (Leaf refill) would fall to 16 records in 36 cycles. Interface states the pass count and run lengths for L = 16.

Size
----

The requirements estimate about 50,000 standard cells. The block has about twice that. At L = 16 the synthesized netlist of the frozen RTL holds 97,109 cells, 20,387 of them registers (synthesis report of commit 52aa8d9, run record First synthesis and the leaf count). The specification's limits plan 100,000 cells, and sign-off's size check holds the synthesized count, without buffers and ties, to 1.5 times that.

The registers set the size. The other 76,722 cells are the logic between them, 3.8 cells a register on average.

.. list-table:: Registers by unit, synthesized netlist at L = 16
   :header-rows: 1

   * - Unit
     - Registers
     - Held mainly in
   * - merge tree
     - 7,883
     - fifteen 4-entry output FIFOs of 66 bits, node heads, tie port contexts and pipelines
   * - leaf prefetch
     - 6,721
     - 3-entry head FIFOs of 16 leaves, one 512-bit line buffer per leaf RAM
   * - fabric port
     - 1,772
     - request, response and write registers at the block edge
   * - bank crossbar
     - 1,217
     - registered return data after the even and odd selects
   * - run writer
     - 813
     - line assembly
   * - engine control
     - 593
     - pass sequencing and the committed configuration
   * - descriptor and completion links
     - 452
     - flits and credits
   * - record builder
     - 409
     - pass-1 record assembly
   * - register interface and bus interface
     - 519
     - APB registers (385) and the bus interface (134)
   * - reset synchronizers
     - 8
     - two synchronizers of four stages

The combinational cells carry no unit name after flat synthesis. A hierarchical trial synthesis at the first synthesis gave the cell area by unit: merge tree 6,126 um2, leaf prefetch 5,037 um2 with its four macros, crossbar 1,323 um2 and fabric port 906 um2. Layout adds taps, port buffers, the clock tree, repair buffers and hold buffers. Layout 8 holds 97,100 synthesized cells, 5,695 taps and end caps, 4,114 buffers of slew, capacitance and fanout repair, 1,905 hold buffers, 870 port buffers, 851 clock tree cells, 259 ties and the lockup latch (``make added-cells``), 110,795 cells without fill and decap, or 105,080 without taps as well. Other documents refer to this section for the block's size.

RTL freeze
----------

The RTL, the north pin order and the outline were frozen at commit 7859c85, whose RTL made layouts 3 and 4 of the frozen outline (run record Layout in the frozen outline). The outline is 283.12 x 188.73 um (53,433 um2), 699 rows of 5,243 sites. A later change to any of the three needs a reason from a report, a review or a failing test, named in its commit. Since the freeze the RTL has changed twice: for the reset cases of the second review (Design review, Second review) and for the two fabric port registers that the reset path check reported. The pin order and the outline have not changed.

Sign-off targets
----------------

Timing and layout targets are taken at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The port budgets are listed in the integration notes. The measured figures are those of layout 8 (release 1.1) in its release run at commit 516139d, which repeated the figures of its sign-off run at commit 7fe73f0 (run records Hold buffers, timing buffers and bank clocks, layout 8, and Release 1.1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
     - Measured
   * - core clock
     - 850 MHz, setup and hold
     - signoff, mode ``func``
     - setup +101.7 ps at SS, hold +11.5 ps at FF (+24.2 ps at SS)
   * - APB clock
     - 100 MHz
     - signoff, mode ``func``
     - met
   * - scan shift
     - 100 MHz on eight chains
     - signoff, mode ``shift``, and the scan shift simulation through every chain of the final netlist
     - setup +4,861.5 ps, hold +11.5 ps; every chain shifts in simulation
   * - scan chain balance
     - longest at most 10% above shortest
     - own script on the stitched netlist
     - 2,547 to 2,548 flops
   * - control outputs after reset
     - none unknown
     - four-state reset simulation
     - 0 unknown in 9,334 checks
   * - reset inputs
     - reach no register's data input outside the reset synchronizers
     - own script on the synthesized netlist
     - 11 endpoints, none outside
   * - SLVT share
     - at most 28% of cells
     - own script on the final netlist
     - 2.5%
   * - tie refetch latency
     - at most 6 cycles, every bank, no conflict
     - testbench, ``FIGURE refetch_cycles``
     - 5 cycles on all 16 banks
   * - node compare, select and pop
     - one cycle
     - RTL structure and setup timing
     - one cycle, setup met
   * - throughput
     - 4 KB of random tie-free text in at most 12,900 cycles, descriptor accepted to completion sent
     - testbench ``workload`` run, ``FIGURE cycles``
     - 12,631 cycles
   * - starting utilization
     - 52%
     - own script on the placed design
     - 52.1%
   * - static IR drop
     - at most 2% per rail
     - signoff
     - 1.24% (7.8 mV)
   * - outline
     - 1.5 : 1, fixed at RTL freeze
     - signoff goal on die area
     - 283.12 x 188.73 um, 1.500 : 1
