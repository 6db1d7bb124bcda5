Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by reading and arithmetic, and no flow or simulation was run. Every finding was fixed in the plan, which became the Specification. Run names refer to the testbench's runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A window across the block end reads bytes past N or needs a third word. With N = 300 the key of rotation 295 needs words 36, 37 and 0. With N = 136 or 4104 the last word and word 0 share bank 0, so a two-word request is never granted.
     - serious
     - 16-byte head register H[k] = T[k mod N] filled at load. Bytes at q >= N come from H[q - N], and no fetch reads a word at or past the end.
     - ``lengths`` (every listed length, ties across the end), ``large`` (32767 and 32768), ``periodic``
   * - 2
     - A core reset alone with reads in flight. The router returns the aborted block's beats first, and they load as the next block's text.
     - serious
     - ``rst_n`` also resets the router's endpoint and the queue manager's link endpoints (integration requirement), and the endpoint drops the responses of reads accepted before the reset (second review, case 3). The testbench's endpoint models reset with it, while its fabric model keeps the traffic in flight.
     - ``core_reset``
   * - 3
     - One end of a credit link resets. Credits are counted twice, a half-sent descriptor misframes every later one, or the completion credits are lost and the engine hangs.
     - serious
     - Same reset rule as finding 2. Initial credits are granted after each core reset, 16 cycles after the release and once the bases are committed (second review, cases 1 and 2).
     - ``core_reset``
   * - 4
     - A 40-bit base written in two APB writes straddles a block start and sends 32 KB of runs to a wrong address. A core reset alone leaves the core's copy different from the APB registers.
     - serious
     - Registers in the core domain, reached by handshake. Staged bases take effect on a commit write, and each block copies the committed set at its start.
     - ``commit`` (base update straddling a block start), ``core_reset`` (after a core reset no descriptor is taken before a commit, second review case 1), ``apb_reset`` (presetn during an access)
   * - 5
     - Three records with equal keys meet at one node. A late step of the resolved tie returns after the next tie opens and orders it wrongly.
     - serious
     - Sequence bit on each context's steps, and stale results are dropped.
     - ``periodic`` (three equal keys at one node, every level)
   * - 6
     - L chosen by cell count alone picks L = 8, which needs four passes for 4 KB (16,384 record cycles) and misses the throughput target.
     - serious
     - L is 16 or 32.
     - first-synthesis cell counts at L = 16 and 32, run record First synthesis and the leaf count
   * - 7
     - Two rotations of one step share a word (period-2 text, rotations 0 and 2). The step was split as a conflict, and the latency lost its spare edge.
     - serious
     - Shared words are read once. A step is split only for two rows of one bank.
     - ``refetch`` (period-2 and period-3 text)
   * - 8
     - The kit's bank model ORs each write into the old word and drives X when not enabled. The second block is ORed onto the first, and four-state simulation fills the store with X.
     - serious
     - Own models of both macros.
     - two or more blocks back to back in every run, and the four-state reset check of the RTL
   * - 9
     - The primary index was returned only on the completion link and over APB, not over the fabric.
     - serious
     - Trailer line at the destination plus N rounded up to 64.
     - every run, which checks the trailer of every block
   * - 10
     - An unaligned source address (a 300-byte block at ...012C) lands at store byte 44 and spans six lines.
     - serious
     - Every address is 64-byte aligned. An unaligned or out-of-range descriptor completes with an error status.
     - ``errors``
   * - 11
     - The 8 um pin channels cannot hold cells (too short for taps), so the crossbar and the SRAM hold buffers crowd a 30 um spine to about 87%.
     - serious
     - Hard placement blockage on every channel. The spine runs the full width and is sized from synthesis at 60% or less. Even and odd 8-to-1 return selects replace a 16-to-1 select.
     - run records First layout in the plan's outline and Layout in the frozen outline (spine density and congestion)
   * - 12
     - A single leaf that supplies a long stretch alone refills at about 0.89 records per cycle, about 420 stall cycles in pass 3 of a segment-ordered 4 KB text.
     - serious
     - Consecutive runs spread over the four leaf RAMs, one line buffer per RAM. The RAM read is issued from a registered count into a three-entry head FIFO instead of in the pop cycle, which keeps the rate. The rate is derived and listed as a limit.
     - ``segments`` (its rate stated). ``workload`` stays random tie-free text.
   * - 13
     - A transfer completes at the first edge of a reset, because registered ready, credit and ``apb_pready`` outputs drop one edge late.
     - minor
     - Those outputs are gated by the synchronized reset.
     - ``core_reset``, ``apb_reset``
   * - 14
     - A clock gate closed during reset leaves its registers unreset, and the aborted block's records enter the next one.
     - minor
     - Every clock gate is forced on while its domain's reset is asserted.
     - ``core_reset``
   * - 15
     - A registered ready input repeats a read request at the next edge and moves every later line to the wrong leaf.
     - minor
     - Ready inputs drive the output registers' load enable directly, the one unregistered port path.
     - ``stalls``
   * - 16
     - The completion overtakes the block's own output writes when the router holds the last line while the consumer reads after the completion.
     - minor
     - Integration requirement that an accepted write is visible to every port before the queue manager acts on a later completion.
     - none in the testbench. Integration notes, Integration requirements.

Second review
-------------

A second reading of the plan and the requirements, with nothing run, raised four more cases. Each held for the plan and is fixed in the Specification and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset alone clears the committed scratch bases to 0, which pass the alignment check. The queue manager, which need not know of the reset, sends a 32 KB block. Pass 1 writes its runs from fabric address 0, and pass 2 reads and writes the same region, so the block completes with good status and wrong output.
     - serious
     - A configured flag, cleared by the core reset and set by a COMMIT write, shown in STATUS bit 1. No descriptor credit is granted while it is clear.
     - ``core_reset`` (a descriptor queued across a core reset alone waits for the commit, and a commit during the reset has no effect)
   * - 2
     - The engine and the queue manager synchronize ``rst_n`` each on their own and leave reset in different cycles. A credit sent to the end still in reset is lost for good: the link hangs after the first flit of a descriptor, or completions stall.
     - serious
     - The engine sends its first descriptor credit 16 cycles after its own release. The integration notes require the queue manager's endpoints to leave reset by the twelfth edge after ``rst_n`` rises, eight cycles after the engine, and to send their first completion credit 16 cycles after their own release.
     - ``core_reset`` (queue manager model released at the first and at the twelfth edge after ``rst_n`` rises)
   * - 3
     - The router's endpoint is reset with the engine, but the shared fabric is not. Responses to reads accepted before the reset still return, carry no tag, and are loaded as the next block's first text line.
     - serious
     - The integration notes require the endpoint to drop the responses of reads accepted before the reset and to take no new request until every earlier read and write has finished.
     - ``core_reset`` (fabric model keeps its traffic in flight across the reset)
   * - 4
     - The APB reset asserts between ``pclk`` edges, but the bus interface samples it as a synchronous reset. With skew in the reset tree, the address and data registers can clear at one edge while the request register loads 1, and the core performs a write with a partly cleared address or data.
     - serious
     - Each reset synchronizer has two plain stages behind its clearing stages, and every register takes its reset from the last one, so a reset asserts at a clock edge for the whole domain and its paths are timed. The asynchronously asserted copy only gates the ready, credit and ``apb_pready`` outputs. The core reset is built the same way.
     - own reset path check on the synthesized netlist (no path from ``rst_n`` or ``presetn`` reaches a register's data input), the sign-off slack check on the paths from the last stage, and ``apb_reset`` (writes cut off by presetn at several offsets leave either the old or the whole new value)

ECO 1
-----

The plan of functional ECO 1 (Functional ECO 1) was reviewed once before its RTL patch, by a reviewer who had only the requirements, the Specification and the plan and who worked the first completion after a core reset, back-to-back blocks, an error completion between two blocks, a held completion credit and scan shift through it. Two of the serious cases rested on facts of 1.1 that the plan did not state, and the plan now states them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two descriptors are buffered. One block stamp, loaded when a descriptor is taken, counts the second block from the first one's completion, and an error descriptor behind a good block would carry the good block's time.
     - serious as read
     - None needed in the RTL: each buffered descriptor keeps its own acceptance count in 1.1 (``desc_stamp``, ``tail_stamp``), which the control unit copies when it takes it. The plan and Interface, Completion link say so.
     - completion check on every completion of every run, with descriptors queued behind running blocks in ``lengths``, ``stalls``, ``refetch`` and ``errors``; a mutant that loses the waiting descriptor's stamp fails seven runs
   * - E2
     - LAST_CYCLES loads a difference formed one cycle after the field's, so the two differ by one on every completion.
     - serious as read
     - None needed: the field and ``done_cycles`` load the same count at the same edge, and LAST_CYCLES loads ``done_cycles`` at the next. The plan states the edges.
     - read of LAST_CYCLES after each completion; mutants that put LAST_CYCLES one above the field or one completion behind fail every run
   * - E3
     - "From acceptance to ``cmpl_valid``" can be read as e - a or e - a + 1.
     - minor
     - Interface, Completion link defines the count as e - a and names both cycles.
     - 32-bit compare in the completion check; a mutant with the field one high fails every run
   * - E4
     - Two error completions 2 cycles apart, and a read started after the first returns the second one's count.
     - minor
     - Interface states that a read returns what LAST_CYCLES holds when the core serves the access. The testbench accepts the field of that completion or of a later one, and the ``errors`` run holds the next completion credit until the read has returned, so that each read sees exactly one completion.
     - every run reads LAST_CYCLES after each completion (13 reads in ``errors``, each with no later completion in flight)
   * - E5
     - A completion that holds a credit as ``rst_n`` falls is still sent before the core registers enter reset, and LAST_CYCLES is then cleared.
     - minor
     - Unchanged from 1.1. Interface says that LAST_CYCLES keeps the count until the next completion or core reset. The queue manager's endpoint is in reset then.
     - ``core_reset``
   * - E6
     - Copied registers under new names have no partner in the RTL, and equivalence fails.
     - minor
     - Registers keep their names: the 32 completion registers exist in layout 8, and registers that the ECO adds take the resynthesized netlist's names.
     - sign-off equivalence and RTL checks of the ECO configuration
   * - E7
     - 32 flops stitched one by one behind their nearest scan flops break up to 32 shift connections, and one behind the APB segment would sit ahead of the lockup latch.
     - minor
     - The completion registers keep their places in the chains. Registers that the ECO adds form one segment behind a core-domain scan flop whose output feeds the next scan input directly and is no synchronizer's first stage. Hold is repaired after it.
     - ``make scan-check`` on the ECO netlist; sign-off crossings and hold in both modes
   * - E8
     - 32 clock pins on one leaf net double its load, and cone inputs joined at the root of the reset tree load a net that reaches every register.
     - minor
     - A leaf net takes at most four new registers, and a cone input on a register's output joins the nearest branch of that output's buffer tree.
     - sign-off clock slew, skew and hold on the ECO layout
   * - E9
     - A tie shared by bits 31 and 32 of ``cmpl_data`` is removed and bit 31 floats.
     - minor
     - Layout 8 has no ties on these bits. Only logic that is left with no load is removed.
     - sign-off structure (no undriven net)
   * - E10
     - No test reaches a count of 2^18, so bits 63:50 of the field never toggle and a mutant there survives.
     - minor
     - Listed as a weakness. It was so in 1.1, where the bits were constant.
     - sign-off coverage and mutants of the ECO configuration

After the review the count's subtraction and its wire to the completion register at the north edge missed the clock by 153 ps in one cycle (run record ECO 1 on layout 8). The RTL patch therefore registers the count beside the counter, with a stamp one below ``block_stamp`` that is loaded with it, which adds 64 registers. The interface and the cases above are unchanged.

The registered count was reviewed once more, from the RTL patch, the control unit, the descriptor link and the register file, by a reviewer who had not written it. Write C(k) for ``cycle_count`` in cycle k and a for the cycle that transfers the descriptor's second flit. ``desc_stamp`` is C(a) + 1, and in the IDLE cycle t that takes the descriptor ``block_stamp`` loads C(a) - 1 and ``count_stamp`` C(a) - 2 at the same edge, so ``block_cycles`` equals ``cycle_count - block_stamp`` from t + 2 on. The earliest completion is sent in t + 2 (an error straight from CHECK), and ``cmpl_valid`` in t + 3 carries e - a. The review worked the first completion after a core reset (earliest acceptance at C = 19, so ``desc_stamp - 3`` cannot wrap there, field 5), back-to-back blocks with the next descriptor taken in the ``cmpl_valid`` cycle, a descriptor waiting behind a block whose completion then held a credit for 372 cycles (field 406), an error completion between two blocks, the shortest block (5 cycles), ``cycle_count`` wrapping past 2^32 - 1 (acceptance at 2^32 - 1, field 5), a core reset in mid-traffic, and scan shift through the 64 new flops followed by a core reset. It found no fault. The reviewer also ran a unit testbench of its own and mutants of the new logic against the project's testbench. That testbench is not in the repository, so its results are not counted here. The three notes below are listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E11
     - The earliest error completion is sent in the first cycle whose ``block_cycles`` was formed against the new stamp, so the margin is zero. A stamp loaded one cycle late (in CHECK) gives the earliest error completions a wrong field.
     - note
     - None needed: the load and ``block_stamp``'s load share the same cycle in every case worked.
     - ``errors`` run of the ECO's testbench, the only run that sends a completion straight from CHECK; a mutant that loads in CHECK fails it
   * - E12
     - The ``desc_present`` term of ``count_stamp``'s load is redundant, because the stamp is loaded again in the IDLE cycle that takes the descriptor and no completion comes earlier. A mutant that drops the term changes no output and cannot be caught.
     - note
     - Listed. The RTL patch is not changed for a mutant.
     - sign-off mutants of the ECO configuration, which replace a mutant proved to change no output
   * - E13
     - As for bits 63:50 of the field (E10), bits 31:18 of ``count_stamp`` and ``block_cycles`` never toggle in the testbench, and no run reaches the wrap of ``cycle_count``.
     - minor
     - Listed as a weakness.
     - none in the repository

ECO 2
-----

The three faults that functional ECO 2 repairs (Functional ECO 2) were found in release 1.2 after its sign-off, by simulation of APB accesses across a core reset alone. They are F1 to F3 below. The repaired crossing was then reviewed once, from the patched RTL, by a reviewer who had not written it and who ran the bus interface and the register block in a harness of its own with synchronizers that resolve early, late or at random: about 1.4 million random accesses with core resets from 1 to 40 ns apart, ``presetn`` pulses, both resets together, and ``clk`` at 850 MHz and at four times ``pclk``, each access checked for the number of times the core served it, its answer against that, its read data and deadlock. That harness is not in the repository, so its counts are not figures of this project. The review's findings are F4 to F7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - COMMIT with uncommitted, non-zero staged bases; ``rst_n`` falls 20 ns after the setup edge for 8 ns. The access ends without an error, and after the reset STATUS reads 2, the active bases 0, and the four descriptor credits come at the 22nd to 25th edges after ``rst_n`` rises: the core served the COMMIT, was reset, and served the still raised request again.
     - serious
     - The core refuses requests from its reset until the APB side has seen the reset (reset notice, returned through a synchronizer) and two edges after, by holding its acknowledge high with an error answer; an answer given before the reset is held.
     - ``core_reset`` run (sequence ``commit_across_reset``: the case and 80 cases with the fall 12 to 30 ns after the setup edge and 6 to 20 ns low); it fails on the RTL of 1.2
   * - F2
     - COMMIT with ``rst_n`` falling 11 ns before the setup edge and rising 1 ns after it. The access ends with an error, yet the COMMIT takes effect: the bus interface withdrew its raised request and answered itself, and the core, out of reset, served it.
     - serious
     - The bus interface no longer withdraws a raised request; it answers an access itself only while no request is raised.
     - ``core_reset`` run (sequence ``commit_in_reset``); fails on the RTL of 1.2
   * - F3
     - Read of ID with ``rst_n`` falling 19 ns after the setup edge for 40 ns. The access ends without an error and returns 0, because the reset cleared the answer while its acknowledge crossed.
     - serious
     - The answer of a served access is held through the reset until its request falls.
     - ``core_reset`` run (sequence ``read_across_reset``, falls 0 to 40 ns after the setup edge); fails on the RTL of 1.2
   * - F4
     - The SCRATCH registers are written and served, a core reset alone follows, and a COMMIT after it commits bases of 0 and brings the credits, with every access ending without an error. This holds also when the last SCRATCH write is served just before the reset.
     - serious
     - None in the RTL: the reset clears the staged bases, and software writes them again and then COMMIT after every core reset, as the integration notes require. A check of the bases written since the reset would be a new feature. Interface, Resets now says that a write served before the reset does not count.
     - none in the testbench; listed in the integration notes' open items
   * - F5
     - A second core reset within about 20 ns of the first finds the returned notice still high, so its own notice clears before the APB side samples it. No answer is wrong, because the first notice is still seen, but an access can then wait one more cycle for the acknowledge: 5 wait states, where single resets give at most 4.
     - note
     - None needed. Interface, Resets gives 5 wait states, and the Specification describes the second reset's case.
     - the bound is checked by every run of the ECO's testbench; back-to-back resets that close are not in it
   * - F6
     - An APB requester that ``presetn`` does not reset keeps its access open across the APB reset, and the bus interface takes it as a new access, so a REFETCH_CLEAR is served twice.
     - note
     - None: the APB requester is reset with ``presetn``, as AMBA APB expects. The integration notes state it.
     - none
   * - F7
     - ``reg_rdata`` and ``reg_error`` have no plain reset value. With both resets released 8 ns after power-up, they stay unknown after the resets, until the first access is served; the unknown value never reaches ``apb_prdata``.
     - note
     - None needed: the bus interface reads them only with the acknowledge, which is known after the resets.
     - the four-state reset check (``make reset-x-check``) on the ECO's RTL

The review also derived the two figures of Interface, Resets for ``clk`` at four times ``pclk`` or faster: an access that meets a core reset ends within 5 wait states, and a setup phase at the fifth ``pclk`` edge after ``rst_n`` rises, or later, is served. The ``reset_release`` sequence of the ``core_reset`` run measured the fifth edge at 850 and 100 MHz, with ``rst_n`` low for 5 ns and for about 20 ns. Not reviewed: the engine beyond the register block after the reset, timing of the new paths, and protocol violations of the APB requester. The review also saw the core's register reset drop for exactly one ``clk`` cycle when ``rst_n`` falls again three or four edges after it rose, which the crossing handles and whose effect on the other units was not checked.

ECO 3
-----

The fault that functional ECO 3 repairs (Functional ECO 3) was found in release 1.3 after its sign-off, by simulation of an APB access set up while the bus interface leaves its own reset and the core is in reset. It is G1 below. G2 is the fault of the first repair that was tried, and G3 was found by the review of the repair that was kept, in release 1.3 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - SCRATCH bases written, not committed. ``presetn`` falls, ``rst_n`` 0.2 ns later; ``presetn`` rises 40 ns later and ``rst_n`` 50 ns after it fell, so the core leaves reset just after the second ``pclk`` edge after ``presetn`` rises, where a COMMIT has its setup phase. The access ends without an error after 7 wait states, STATUS reads 2 and the credits follow, with the bases that the reset cleared. The bus interface is still in reset at that setup phase and starts the access two edges after leaving it, while the returned notice had let the core end its refusal meanwhile.
     - serious
     - The bus interface keeps a history of the notice's synchronized copy over three ``pclk`` edges, without reset, and refuses an access that starts at its access phase when any of it is set.
     - ``core_reset`` run (sequence ``reset_overlap``: 497 cases, setup phases at the second to eighth edge after ``presetn`` rises, ``rst_n`` rising from 15 ns before to 25 ns after the setup edge, and rising before ``presetn``); 40 cases fail on the RTL of 1.3
   * - G2
     - The first repair cleared the last stage of the notice's synchronizer on the APB side while the bus interface was in reset, so that the core kept refusing until that side had seen the notice. With the two resets overlapping, which every power-up does, the core then refused every access until the eighth ``pclk`` edge after ``presetn`` rises: the testbench's bring-up read of ID, set up before the eighth edge, ended with an error.
     - serious
     - The first repair was dropped for the history above, which refuses only an access that waited through the bus interface's reset.
     - every run of the testbench (bring-up); run record ECO 3 on ECO 2
   * - G3
     - ``presetn`` low for 40 ns, a COMMIT set up at the second ``pclk`` edge after it rises, and ``rst_n`` falling 35 ns after that setup edge, between the fifth and sixth edges, for 15 ns. The bus interface starts the access at the fifth edge and raises its request at the sixth, when its copy of the notice is still low. The core, already in reset, refuses the request, and the refusal returns through the acknowledge's synchronizer: the access ends with ``apb_pslverr``, data 0 and no effect, but after 6 wait states where 5 were stated. ``rst_n`` falling 26.6 to 40.8 ns after a setup edge at the second edge gives 6 or 7, and 26.7 to 30.8 ns after one at the third edge gives 6. Release 1.3 answers every such case in the same way.
     - moderate
     - None in the RTL, since an access set up in the bus interface's reset is decided only after that reset ends. Interface, Resets states 7 wait states for an access set up at the second, third or fourth edge after ``presetn`` rises that meets a core reset. The figure is the most that the review's sweeps measured, and it agrees with the review's count of edges (at most 9 minus the setup edge), but it is not proven.
     - the review's own harness only; in ``reset_overlap`` ``rst_n`` always falls 0.2 ns after ``presetn``

The review of ECO 3 read the patched bus interface and register block against Interface, Resets and ran the two versions of the bus interface, those of 1.3 and of the patch, side by side in a harness of its own with the top's reset synchronizers and the register block at 850 and 100 MHz. Its sweeps moved the fall and rise of ``rst_n`` around setup phases at the second to eighth edge after ``presetn`` rises, with the two resets overlapping in either order, two core resets, about 100,000 random cases per seed with ``presetn`` pulses shorter than a ``pclk`` period, and synchronizers that resolve early or late at random. No access that met a core reset was served or had an effect on the patch (1.3 served 111 to 1,312 per sweep), and every answer that changed from 1.3 belongs to an access that Interface, Resets lets the patch refuse. The most wait states of a refused access that meets a core reset were 7, 6 and 5 at the second, third and fourth edge, and 4 from the fifth. The history's missing reset let no unknown value reach an output in four-state power-ups. Not reviewed: the other testbench runs, the netlist and layout, other clock ratios, APB requesters that break the protocol, accesses cut off by ``presetn``, and core resets shorter than four ``clk`` edges.
