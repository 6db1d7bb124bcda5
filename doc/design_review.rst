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
     - ``rst_n`` also resets the router's endpoint and the queue manager's link endpoints (integration requirement). The testbench's models reset with it.
     - ``core_reset``
   * - 3
     - One end of a credit link resets. Credits are counted twice, a half-sent descriptor misframes every later one, or the completion credits are lost and the engine hangs.
     - serious
     - Same reset rule as finding 2. Initial credits are granted after each core reset.
     - ``core_reset``
   * - 4
     - A 40-bit base written in two APB writes straddles a block start and sends 32 KB of runs to a wrong address. A core reset alone leaves the core's copy different from the APB registers.
     - serious
     - Registers in the core domain, reached by handshake. Staged bases take effect on a commit write, and each block copies the committed set at its start.
     - ``commit`` (base update straddling a block start), ``core_reset`` (a block with no APB write after the reset), ``apb_reset`` (presetn during an access)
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
