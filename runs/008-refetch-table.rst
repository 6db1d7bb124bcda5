Refetch latency per bank on the RTL and the final netlist
=========================================================

``make refetch-table THREADS=4`` ran on a branch that held the testbench and check changes (commits ff97524 to 2d904a9) on top of commit efa0819. It runs the testbench's ``refetch`` test with ``+refetch_table`` twice, on the RTL and on the final netlist of layout 6, and checks the table that each run prints. The netlist is the one the scan check writes from the final database, without fill, taps and decaps (SHA-256 0170313414f3d08ba9a74f1314283c2178eeb2d0c57f24ef8d0907d3a1b4d8d5). It was copied into the build folder, so no layout stage ran. Both runs are zero delay, with ``scan_en`` held low by the testbench and the kit's RVT cell models, wrappers for the LVT and SLVT names, and the project's SRAM models.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Simulation
     - Result
   * - ``make refetch-rtl``
     - 11.7 s
     - 9 s
     - 16 of 16 banks at 5 edges
   * - ``make refetch-netlist``
     - 25.7 s
     - 23 s
     - 16 of 16 banks at 5 edges

The whole target took 28.5 s, so the case list was not shortened. The two simulation logs are equal line for line, and so are the two tables::

   simulation: exit 0 after 23 s, log build/refetch/netlist/simulation.log
   FIGURE refetch_cycles 5
   checks done: 0 bench, 0 fabric and 0 link errors, 16 completions, 5545 reads, 11110 writes
   BENCH PASS
   bank  0: 5  refetch;refetch+period2+period3;refetch_level0;refetch_level1;refetch_level2;refetch_level3;period1_len7;period2_len8
   bank  1: 5  refetch;refetch+period2+period3;refetch_level0;refetch_level1;refetch_level2;refetch_level3
   REFETCH TABLE PASS: 16 of 16 banks measured, worst 5 cycles (limit 6), 176 register reads, build/views/refetch_netlist.csv

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL, commit 00bf7ea)
     - RTL, 2d904a9
     - Final netlist, 2d904a9
   * - Banks measured
     - 16
     - 16
     - 16
   * - Worst latency (edges)
     - 5
     - 5
     - 5

The table is printed, not written
---------------------------------

The first version of the testbench wrote the table to a file named by the plusarg. The sign-off command's design check failed on it, because the testbench may write no files::

   fail bench/writes: 1 places where the bench writes a file: tb/bwt_engine_tb.sv:238 $fopen

The testbench now prints the rows with the prefix ``REFETCH TABLE`` when it is given ``+refetch_table``, and the check writes them to ``build/views``. Without the plusarg its output is unchanged. On the testbench of commit a0982c6 the sign-off command's design and bench checks passed (14 and 16 items, in Verilator), and its bench binary with ``+test=refetch +refetch_table`` printed the same 16 rows.

Seen failures
-------------

On a copy of the final netlist in which the data input of ``u_apb_regs.refetch_max[37]`` (bit 1 of bank 9's latency) was tied high, ``make refetch-netlist`` failed as it must. The simulator itself exited 0, so the check judges the log::

   ERROR: REFETCH[9] = 00000002, expected 0 or a flag with latency 5 (cycle 1334)
   ERROR: REFETCH[9] = 80000007, expected 0 or a flag with latency 5 (cycle 15016)
   bank 9: latency 7 is above the limit of 6 (refetch;refetch+period2+period3;refetch_level0;refetch_level1;refetch_level2;refetch_level3)
   REFETCH TABLE FAIL: 12 problems

The check alone, on edited copies of the netlist run's table with that run's log, failed on bank 9 set to 7 and on bank 12 left out::

   bank 9: latency 7 is above the limit of 6 (refetch;refetch+period2+period3;refetch_level0;refetch_level1;refetch_level2;refetch_level3)
   bank 9: the table gives 7, the log's register reads 5
   REFETCH TABLE FAIL: 2 problems
   bank 12 is missing from the table
   REFETCH TABLE FAIL: 1 problem

A netlist path that does not exist ended in ``missing build/nothing.v`` and a failure before any simulation.

Not checked
-----------

The latency is the engine's own count in the REFETCH registers. The testbench does not count the edges itself, so a probe that miscounts in the same way in both views would not be seen. Only steps that did not wait are counted, as the limit asks, and no case measures a bank under contention. The netlist ran once from unknown state, without cell delays and without the random start states that the sign-off command's gate simulation uses. Banks 1 to 15 are measured only by reads after the 4 KB cases, where ``period2`` and ``period3`` cannot be told apart from ``refetch``, and not by the 7 and 8-byte cases.
