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
     - Asynchronous to ``clk``. No phase relation is needed.
   * - ``rst_n``
     - core reset, shared with the router's and the queue manager's endpoints
     - Synchronized inside: the registers enter reset at the third or fourth ``clk`` edge after the pin falls and leave it at the fourth edge after the pin rises. ``clk`` must run across both, because the registers reset synchronously. After the reset, software writes the scratch bases and COMMIT before the engine takes a descriptor.
   * - ``presetn``
     - APB reset
     - Independent of ``rst_n``. Synchronized inside like ``rst_n``, on ``pclk``, which must run across assertion and release.
   * - ``scan_en``
     - test controller
     - Held at 0 in functional operation.

The APB bus interface carries each access into the core by a request and acknowledge handshake through two-flop synchronizers and keeps ``apb_pready`` low meanwhile, so every access has wait states. The bus fields are held stable while the request crosses. The block's own constraints bound every path of the crossing to one core clock period, and the chip times no path between ``pclk`` and ``clk``. An access reaches the registers only while the core clock runs and the core is out of reset (Interface, Registers and Resets).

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

``make views`` builds the views from a clean checkout into ``build/views``, one corner at a time.

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS
     - standard cells merged, with the SRAM macros left as references, because the kit's macro views hold no layout
   * - LEF abstract
     - pins in the north order, supply pins on M9
   * - Liberty
     - one per corner, slow (SS) and fast (FF), each written in a session with only its own corner loaded, from a copy of the functional constraints without their ``set_driving_cell`` lines, so that the clock port's driving cell is not counted into every arc
   * - netlist
     - final netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one per mode, ``func`` and ``shift``, as in ``constraints``

The SRAM timing in every view rests on the macros' typical-only views derated by 10%, so the Liberty figures for paths through an SRAM are estimates.

The block's thinnest margin is hold at FF, +7.1 ps inside the block in the signed-off run (Specification, Sign-off targets). A chip-level timing run that reads the block flat, with its SPEF, can see that margin shrink where the top's clock reaches the block's ports with another slew or skew; the top's hold at the block's input ports should be judged flat, not from the Liberty view alone.

Refetch latency per bank
------------------------

The testbench measures the latency of every bank from the REFETCH registers (Interface, Registers). A bank counts as measured only when its register shows a first step that started without waiting. The limit is in Specification, Sign-off targets.

``make refetch-table`` runs the testbench's ``refetch`` test on the RTL and on the final netlist, at zero delay with ``scan_en`` low, and writes one table for each to ``build/views``. It fails when a bank is unmeasured or above the limit, when the run fails, or when the table disagrees with the register reads in the log. Every bank was measured in both runs by the cases ``refetch``, ``refetch`` with ``period2`` and ``period3`` (read together), and ``refetch_level0`` to ``refetch_level3``. Bank 0 was also measured by ``period1_len7`` and ``period2_len8``.

.. list-table:: Refetch latency per bank, in clock edges
   :header-rows: 1

   * - Bank
     - RTL, ``make refetch-rtl`` at commit f037d84
     - Final netlist of layout 6, ``make refetch-netlist`` at commit f037d84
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

.. list-table:: Scan chains of the placed design at commit 193b0ab (own floorplan and scan target check)
   :header-rows: 1

   * - Chain
     - Scan flops
   * - 0
     - 2,547
   * - 1
     - 2,547
   * - 2
     - 2,547
   * - 3
     - 2,547
   * - 4
     - 2,547
   * - 5
     - 2,546
   * - 6
     - 2,546
   * - 7
     - 2,546

Power
-----

The supply pins VDD and VSS are the block's M9 straps, which run across the whole block, and the chip's grid connects to every strap. Static IR drop adds across the block and chip levels. The block is flat, and its share is 2% per rail (12.6 mV at 0.63 V), measured at SS from ideal supplies on its M9 pins, with 1.5 mW for each of the 20 SRAM macros and the cells at the power of the workload run. The drop of the chip's grid from its supply to those pins is the chip's share, and the chip must budget it on top of the block's.
