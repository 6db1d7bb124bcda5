Functional ECO 1
================

Release 1.2 changes one field of the completion. Bits 63:32 of ``cmpl_data``, which are 0 in releases 1.0 and 1.1, carry the block's cycle count, the value that LAST_CYCLES reads once that completion has been sent. The queue manager's driver then needs no APB read of LAST_CYCLES per block. The change is made as an ECO on release 1.1 (layout 8): the RTL, the constraints, the testbench and the flow of 1.1 stay as they are, so that the flow still rebuilds layout 8, and the change is a set of patches and a layout script in ``eco/``.

Function
--------

The count is e - a modulo 2^32, where a is the cycle in which the descriptor is accepted (its second flit is transferred) and e the cycle in which ``cmpl_valid`` is high. Interface, Throughput counts the same way, and so does LAST_CYCLES in 1.1. Every completion carries it, whatever its status, and a completion that waits for a credit carries the count of the cycle in which it is finally sent. Interface, Completion link states the field and the register.

In 1.1 each of the two descriptors that the link buffers keeps the cycle count of its acceptance (``desc_stamp`` and ``tail_stamp``), and the control unit copies it, less 2, into ``block_stamp`` when it takes the descriptor. A descriptor that waits behind a running block, or an error descriptor taken after a good block, is therefore counted from its own acceptance. The 2 covers the stamp's cycle after acceptance and the cycle between the send decision and ``cmpl_valid``.

Register transfer changes
-------------------------

The completion register (``cmpl_data``) of the descriptor link is 64 bits wide in 1.1 already. Synthesis keeps every register (the register policy of the synthesis script), so layout 8 holds the 32 flops of bits 63:32, loading a constant 0 when a completion is sent, and they are scan flops, stitched into the chains and clocked from the core clock tree like the other 32 bits. The ECO gives them a new data input.

The count comes from a register of its own. Formed in one cycle from ``cycle_count`` and ``block_stamp``, both at the west edge beside the control unit, the subtraction and its wire of about 260 um to the completion register at the north-east edge missed the clock by 153 ps on layout 8 (run record ECO 1 on layout 8). The control unit therefore registers the count beside the counter:

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded
     - Value
   * - ``count_stamp``
     - when a descriptor is taken, with ``block_stamp``
     - ``desc_stamp - 3``, one below ``block_stamp``
   * - ``block_cycles``
     - every cycle
     - ``cycle_count - count_stamp``

In every cycle after the check, ``block_cycles`` holds ``cycle_count - block_stamp`` of that cycle, the value that ``done_cycles`` takes in 1.1, because it was formed a cycle earlier against a stamp one lower. Bits 63:32 of the completion word are ``block_cycles``. At the edge that sends a completion, the completion register loads it and ``done_cycles`` loads ``cycle_count - block_stamp`` as in 1.1, so ``cmpl_valid`` is high in the next cycle with the count. At the edge that ends that cycle LAST_CYCLES loads ``done_cycles``, so field and register are equal. ``done_cycles`` and every other register of 1.1 keep their next state.

The 64 new registers are the scan flops that the flow uses for plain flops (``SDFHx1``). They take their clock from the nearest leaf nets of the core clock tree, at most four on a leaf, so the tree gets no new level, and their scan enable from the nearest branch of the ``scan_en`` tree. They form one segment of a core chain. No port, clock, reset or mode changes.

Verification
------------

The testbench's completion check compares bits 63:32 of every completion, error completions included, with the testbench's own count from the descriptor's acceptance to ``cmpl_valid``, and with a read of LAST_CYCLES that follows the completion. The model predicts no completion and needs no change. Mutants of the new logic must be caught by these checks, and coverage must stay as in 1.1. The count of a feasible test stays below 2^18, so bits 63:50 of the field are never 1 in simulation, as in 1.1.

Sign-off proves the ECO's netlist equal to the resynthesized patched RTL (equivalence) and to the patched RTL (the RTL check), register by register, with the names of 1.1 and the resynthesized netlist's names for the new registers.

Gate patch
----------

The patched RTL is synthesized by the synthesis script and settings of 1.1. An equivalence sweep between that netlist and the synthesized netlist of 1.1, with registers paired by name, decides every compare point and lists those whose next state differs. A register that only the patched netlist holds gets a partner with a constant data input in a copy of the 1.1 netlist, so that it is listed too. The listed registers' fan-in cones, back to registers and ports, are copied from the resynthesized netlist into the routed database of layout 8 under new names, new registers under their own, and each listed register's data input is moved to its new cone. A copied cell whose inputs all lie on nets of layout 8 reuses a cell of layout 8 with the same function on the same nets, such as the inverter on a register's output. The logic that then drives nothing, the 1.1 data inputs of the completion register's bits 63:32, is removed. Nothing of the netlist is edited by hand.

A cone input on a register's output joins the branch of that output's buffer tree nearest to the new cell, so that the reset from the fourth synchronizer stage, which fans out to every register, is not loaded at its root.

Placement and routing
---------------------

Every cell of layout 8 stays where it is. A copied cell that drives a register of layout 8 is placed at that register, a new register at the cell that drives it, and the other new cells at the mean of the pins that they connect to, so that the count's logic stays beside its inputs and only the count's register outputs cross the block. The new cells are legalized into sites that held filler, with every other cell locked. Slew and load are then repaired, and paths that miss the routed design's setup and hold targets of 1.1 (90 ps and 13 ps) are repaired on failing paths only, with no cell moved, no cell made smaller and the clock tree kept, so that only a start cell that has grown moves. Nets whose pins changed are routed again by incremental global and detailed routing. A second round of the same repair and routing runs on the extracted wires of the routed ECO if a target is still missed. Fill is then restored, and the GDS and the hand-off views are written by the recipes of 1.1.

Cases
-----

First completion after a core reset
  ``cycle_count``, the stamps and LAST_CYCLES restart from 0 with the core reset, and the stamps are taken from the same counter after the reset, so the first block's count is correct. A completion that was waiting with a credit can still be sent before the core registers enter reset (Interface, Resets), as in 1.1, while the queue manager's endpoint is in reset. LAST_CYCLES then holds its count until the core registers enter reset and clear it.

Back-to-back blocks
  The second descriptor's acceptance count waits with it in the buffer, and the control unit copies it when it takes the descriptor, after the first completion has been sent. Each completion carries its own block's count, including the time its descriptor waited.

Error completion between two blocks
  A descriptor with a bad length or address is taken like any other, so its count includes any wait behind the previous block and its check cycle. LAST_CYCLES takes it, and the following block is counted from its own acceptance.

Held completion credit
  While the engine has no credit, it stays in its completion state and the count keeps rising. The field carries the count of the cycle in which ``cmpl_valid`` is high.

Scan shift across the changed registers
  The 32 completion registers keep their scan flops and their places in the chains. The 64 new registers form one segment of a core chain, behind a flop whose output feeds the next scan input directly and is no synchronizer's first stage, so the lockup latch and the APB segment stay as they are. Shift changes them as it changes every other register, and the core is reset after scan tests before it runs blocks, as for 1.1.

Review
------

The plan was reviewed once before the RTL patch by a reviewer who had only the requirements, the Specification and the plan, and who worked the cases above through it. Design review, ECO 1 lists the findings and what became of them.
