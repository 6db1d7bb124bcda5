First synthesis and the leaf count
==================================

The first synthesis of the complete RTL set the leaf count. The plan accepts L = 16 or L = 32 and takes whichever lies nearer 50,000 cells (L = 8 cannot meet the throughput target). Both were synthesized at the slow corner with the project's synthesis script, on RVT and LVT cells, with registers kept by name. The L = 32 netlist was made from a scratch copy of the RTL with only the leaf count in the sizes package changed, and that copy was not kept.

.. list-table::
   :header-rows: 1

   * - Leaf count
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack before repair (ps)
   * - 16
     - 97,057
     - 20,280
     - 25,872
     - -109
   * - 32
     - 149,985
     - 31,472
     - 33,419
     - -259

L = 16 was kept, being the nearer of the two to 50,000 cells. L = 32 also comes within a few cells of the sign-off size bar (1.5 times the specification's planned 100,000 cells) before any scan or repair cells.

Both counts are far above the requirements' estimate of about 50,000 cells. The registers explain most of it. By module at L = 16, the merge tree holds 7,883 registers (fifteen 4-entry output FIFOs of 66 bits, the node heads and the four tie ports' contexts and pipelines), the leaf prefetch 6,721 (three-entry head FIFOs for 16 leaves and one 512-bit line buffer per leaf RAM), the fabric port 1,772 and the crossbar 1,217. The cell area by module from a hierarchical trial synthesis was 6,126 um2 for the merge tree, 5,037 um2 for the leaf prefetch (its four macros included), 1,323 um2 for the crossbar and 906 um2 for the fabric port.

The synthesis estimate missed the clock by 28 ps. Its worst paths were the reset-gated descriptor credit output, a level-1 to level-2 FIFO path of the merge tree and the tie port's length compare. None was a structural miss, so the RTL went to layout unchanged.

Runs: RTL of commit 827a0e5 with the synthesis script of commit baa005f, and the same RTL with LEAVES = 32.

Rebuilt at the frozen RTL
-------------------------

The scratch copy was replaced by ``make synth-leaves`` (``LEAVES=32``), which copies the RTL under the build folder, changes only the leaf count in the sizes package and runs the project's synthesis script. Its run on the frozen RTL of commit 52aa8d9 gave 150,875 cells, 31,482 registers, 33,463 um2 and a worst slack of -224 ps before repair (synthesis report ``build/leaves_32/synth/results.txt``), against 97,109 cells, 20,387 registers, 25,914 um2 and -241 ps at L = 16 (``build/synth/results.txt`` of the same RTL). The choice of L = 16 stands.
