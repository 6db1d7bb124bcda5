Functional ECO 2
================

Release 1.3 has the register block alone decide whether an APB access that meets a core reset alone (``rst_n`` pulsed while ``presetn`` stays high) is served, and has the bus interface end the access with that answer (Interface, Resets). The change is made as an ECO on release 1.2 (ECO 1 on layout 8): the RTL, constraints, testbench and flow of 1.1 and the patches of ECO 1 stay as they are, and the change is a further pair of patches in ``eco/`` with the same layout script. Design review, ECO 2 gives the failing cases of 1.2 that it removes.

Register transfer changes
-------------------------

The core decides, and the bus interface reports what the core did. A core reset can be shorter than a ``pclk`` cycle, so the APB side learns of it from a notice that the core holds until the APB side's synchronized copy of it comes back.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Behaviour
   * - ``reset_notice``
     - ``apb_regs``
     - set by the core reset and cleared after it, when the bus interface's synchronized copy of it comes back high through ``u_seen_sync``
   * - ``settle[1:0]``
     - ``apb_regs``
     - holds the refusal for two edges after ``reset_notice`` clears, because a request raised as the bus interface saw the notice can reach ``req_sync`` an edge after the returned copy
   * - ``u_seen_sync``
     - ``apb_regs``
     - two-flop synchronizer of the returned notice
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - ``apb_regs``
     - while the core reset, the notice or the two edges after it last, the acknowledge is held high and the answer reads as an error with data 0, so no access is served; an answer given before the reset is held until its request falls

The bus interface takes ``reset_notice`` in place of the core's register reset through its existing synchronizer, and returns that synchronizer's output. It no longer withdraws a raised request: only the acknowledge or ``presetn`` drops it, and the access ends with the core's answer. An access whose request is not raised yet when it sees the notice is still answered at once with an error. Since ``access`` is unchanged as a function of ``req_sync`` and ``reg_ack``, every register that an access writes keeps its next state, and the 77 changed registers are the register block's answer, the bus interface's handshake and answer registers, its notice synchronizer's first stage and the five new registers.

The five new registers are the scan flops that the flow uses for plain flops (``SDFHx1``). They take their clock from the nearest leaf nets of the core clock tree and their scan enable from the nearest branch of the ``scan_en`` tree, and form one segment of a core chain, with the synchronizer's two stages in data order. No port, clock, mode or constraint changes. The sign-off configuration of the ECO lists the notice and its returned copy as synchronized crossings.

Verification
------------

The sign-off command runs at most twelve testbench runs, and the testbench of 1.1 has twelve, so the cases are four sequences added to the ``core_reset`` run, which also runs each alone as its own test. ``commit_across_reset`` writes COMMIT with staged, uncommitted bases while ``rst_n`` falls 20 ns after the setup edge for 8 ns, and then over 80 cases with the fall 12 to 30 ns after the setup edge and ``rst_n`` low for 6 to 20 ns. After each reset STATUS bit 1 and the active bases must read 0 and no descriptor credit may come until a COMMIT written after the reset, which must then bring the credits and the newly staged bases. ``commit_in_reset`` writes COMMIT with ``rst_n`` falling 11 ns before the setup edge and rising 1 ns after it, and the access must end with ``apb_pslverr`` and no effect. ``read_across_reset`` reads ID with ``rst_n`` falling 0 to 40 ns after the setup edge for 40 ns, and each read must return 0x42575401 without ``apb_pslverr``, or 0 with it. ``reset_release`` moves the rise of ``rst_n`` across a ``pclk`` period in 40 steps, with ``rst_n`` low for 5 ns and for about 20 ns, and reads ID and writes a scratch register with their setup phase at the first to sixth ``pclk`` edge after the rise; every access from the fifth edge on must be served. In every run an access that meets a core reset must end within 5 wait states, and with data 0 when it ends with ``apb_pslverr``. Run record ECO 2 on ECO 1 gives their results on the RTL of 1.2 and on the patched RTL.

Sign-off proves the ECO's netlist equal to the resynthesized patched RTL and to the patched RTL, register by register.

Gate patch, placement and routing
---------------------------------

The gate patch, placement, repair and routing are those of ECO 1 (Functional ECO 1), run on ECO 1's routed database with ECO 1's netlist as the start. Where the patch changes only how a register is reset or enabled, synthesis names the register after another inferred cell, so such registers take the names that they have in ECO 1's netlist before the sweep, and keep their cells in the layout. The logic that then drives nothing, the old data inputs of the changed registers, is removed.

Review
------

The repaired crossing was reviewed once from the patched RTL by a reviewer who had not written it. Design review, ECO 2 lists the cases and what became of them.
