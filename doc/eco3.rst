Functional ECO 3
================

Release 1.4 refuses an APB access that waited through the bus interface's own reset when the core was in reset meanwhile. Such an access has its setup phase at the second, third or fourth ``pclk`` edge after ``presetn`` rises, while the bus interface is still in reset, and starts only at its access phase, two edges after that reset ends. The core's reset notice goes back to the core through a synchronizer without reset, so during the bus interface's reset the core could clear its notice and end its refusal before the bus interface started the access. The bus interface then raised its request, and the core served it like any access after its reset: a COMMIT set up while the core was still in reset committed the bases that the reset had cleared (Design review, ECO 3, G1). The change is made as an ECO on release 1.3 (ECO 2 on ECO 1): the RTL, constraints, testbench and flow of 1.1 and the patches of ECOs 1 and 2 stay as they are, and the change is a further pair of patches in ``eco/`` with the same layout script.

Register transfer changes
-------------------------

The bus interface keeps a short history of the notice's synchronized copy, three flops that shift every ``pclk`` edge and have no reset, so that they run through the bus interface's own reset. An access that starts at its access phase, which only an access set up during that reset does, is answered with an error and never raises its request when the copy was high at any of the three edges before or is high now. Together with the copy at the edge where the access starts, the history covers the notice as sampled at the first to fourth ``pclk`` edges after ``presetn`` rises. A core that was in reset at or after the access's setup phase is therefore always seen, and so is a second core reset whose notice the core cleared early because the returned copy of the first was still high. Every other access is decided as in 1.3.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Behaviour
   * - ``notice_history[2:0]``
     - ``apb_if``
     - the synchronized reset notice at the last three ``pclk`` edges, without reset
   * - ``busy``, ``reg_req``, ``finished``, ``ready_q``, ``apb_pslverr``, ``apb_prdata``
     - ``apb_if``
     - an access that starts at its access phase is also refused, with ``apb_pslverr`` and data 0, when any bit of the history is set

The three new registers are scan flops (``SDFHx1``), clocked from the nearest leaf net of the ``pclk`` tree and stitched as one segment into the APB domain's part of chain 0, so the lockup latch still divides that chain's two domains. No port, clock, mode or constraint changes, and the crossing is unchanged: the history is fed by the last stage of the notice's synchronizer.

Verification
------------

The sign-off command runs at most twelve testbench runs and the testbench has twelve, so the cases are a further sequence of the ``core_reset`` run, ``reset_overlap``, which also runs alone as its own test. ``presetn`` falls between ``pclk`` edges, ``rst_n`` falls 0.2 ns later, ``presetn`` stays low for 40 ns, and ``rst_n`` rises at every step from 15 ns before to 25 ns after the setup edge of a COMMIT, with uncommitted non-zero bases, at the second to eighth ``pclk`` edge after ``presetn`` rises. Reads of ACTIVE_A_LO and of an unmapped address run over the same sweep, and a second sweep ends the core reset before ``presetn`` rises. Each case is judged by Interface, Resets. Run record ECO 3 on ECO 2 gives the results on the RTL of 1.3 and on the patched RTL.

Sign-off proves the ECO's netlist equal to the resynthesized patched RTL and to the patched RTL, register by register.

Gate patch, placement and routing
---------------------------------

The gate patch, placement, repair and routing are those of ECOs 1 and 2 (Functional ECO 1), run on ECO 2's routed database with ECO 2's netlist as the start. The layout script now takes each new register's clock from the resynthesized netlist and gives it a leaf of that clock's tree and a segment in a chain of that clock. ECOs 1 and 2 rebuilt by it give their released final DEFs byte for byte.

Review
------

The repaired crossing was reviewed once from the patched RTL, by simulation of the crossing alone beside that of 1.3. The review found no access that met a core reset and was served, and one case, in 1.3 as well, in which an access set up while the bus interface leaves its own reset takes more wait states than were stated. Interface, Resets now states 7 for such accesses. Design review, ECO 3 lists the cases and what the review did not cover.
