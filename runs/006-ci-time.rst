CI in two branches
==================

``make ci`` ran twice on this machine on 2026-12-21, each time from an empty build folder with an empty HOME, as ``.ci/run`` runs it. With its steps one after another, on commit efa0819 with the limits of commit 4ba8568, it passed in 24 minutes 26 seconds. With two branches side by side, the change of commit d26049f on the same tree, it passed in 15 minutes 32 seconds. Both runs were made on a branch that held only those changes on top of commit efa0819.

Cause
-----

The steps of ``make ci`` ran in series, although the function checks need no layout and the flow needs none of the function checks. Two steps took 20 of the 24 minutes. The function checks spent most of their 11 minutes on the mutants, and the early sign-off run most of its 9 minutes on its timing runs. Neither used its eight jobs for long. Sampled every 5 seconds, each kept 3.3 cores busy on average.

Fix
---

Commit d26049f splits ``make ci`` into two branches that run side by side. ``ci-function`` runs the sign-off command's function checks and then ``make prove-age``. ``ci-layout`` runs synthesis and the flow through global placement, the equivalence of the placed netlist, the early sign-off run, ``make targets`` and ``make reset-paths``. Before the change the steps of the two branches took 12 minutes 20 seconds and 12 minutes 3 seconds. Each branch writes its own log (``build/logs/ci-function.log`` and ``build/logs/ci-layout.log``). ``make ci`` waits for both, prints the verdict lines of each, and fails when either fails, printing the last 40 lines of the failed log.

The function checks now take seven jobs (``CI_FUNCTION_JOBS``), so that with the eight threads of the layout and of the early run the two branches stay within the machine's 15 cores. The layout keeps eight threads, the count at which it repeats exactly.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, wall
     - Before, cores mean / peak
     - Before, peak memory
     - After, wall
   * - function checks (``ci-function``)
     - 11:21 (8 jobs)
     - 3.3 / 8.0
     - 5.4 GB
     - 13:53 (7 jobs)
   * - age proof (``ci-function``)
     - 0:59
     - 1.0 / 1.2
     - 0.2 GB
     - 1:16
   * - synthesis (``ci-layout``)
     - 0:28
     - 2.0 / 3.8
     - 0.9 GB
     - 0:39
   * - floorplan, grid and placement (``ci-layout``)
     - 1:35
     - 4.0 / 6.1
     - 1.8 GB
     - 2:28
   * - equivalence (``ci-layout``)
     - 0:34
     - 2.7 / 6.5
     - 2.6 GB
     - 0:38
   * - early sign-off run (``ci-layout``)
     - 8:37 (8 jobs)
     - 3.3 / 7.0
     - 6.7 GB
     - 10:55 (8 jobs)
   * - targets (``ci-layout``)
     - 0:14
     - 0.5 / 1.0
     - 0.3 GB
     - 0:13
   * - reset paths (``ci-layout``)
     - 0:35
     - 1.7 / 3.9
     - 1.0 GB
     - 0:37
   * - ``make ci``
     - 24:26
     - 3.6 / 8.0
     - 6.7 GB
     - 15:32

Cores and memory are summed over the processes of the run in samples taken every 5 seconds, so short processes are partly missed. The mean for the whole of ``make ci`` is its user and system time over its wall time instead. The times before are those of the printed command lines, and the times after are read from the files that each step writes. In the run after, the steps of the two branches overlap and are not told apart in the samples. The whole run kept 5.3 cores busy on average and 7.5 at most, and its processes held at most 10.5 GB together.

The first global placement of the flow took 35.9 s of wall time before and 56.3 s after, for about the same CPU time (177 s and 167 s), which shows the busier machine of the second run.

Load
----

Other jobs shared the machine in both runs. During the first run the one-minute load average was 4.4 to 15.1 (mean 9.2), and the other jobs kept 5.8 cores busy on average. During the second it was 17.1 to 23.9 (mean 20.6), the other jobs kept 10.0 cores busy, all 15 cores were busy in 163 of 185 samples, and 15 GB of memory was free at the start. Most steps of the second run therefore took longer than in the first, the flow by 56%, and the function checks also had one job fewer. A run on a quiet machine was not made.

Checks
------

Both runs passed with the same checks. The function checks ran with the same ``--only`` list and drew the same 50 mutants (the same numbers, groups and changes). Both caught 29 of 30 and 20 of 20, with mutant 26 the survivor. Only the run that caught mutants 20 and 94 differs, and mutant 96 was caught by a failing run where the CI run of commit 6031213 counted it as hung. The figures are equal but for the simulation time. The early run's figures are equal (85,552 timed endpoints, 11 exceptions, 1,047 excepted endpoints), the equivalence check ended in exit 0, and targets, reset paths and the age proof passed::

   PASS  mutants      2 of 2 items passed, 830 s
   PASS  sdc          21 of 21 items passed, 653 s
   TARGETS PASS (94 checks)
   RESET PATHS PASS
   prove-age: the age counter changes no output (k-induction); both negative controls fail as they must
   ci: both branches passed

The new recipe was made to fail with stand-ins for the two branches, read from an extra makefile through ``MAKE``, that exit with a given code after a given delay. With either branch failing, or both, ``make ci`` exited with status 2 and printed the end of each failed log. This held also where the failed branch ended first and the other passed later (paths shortened)::

   ci: failed, the end of .../logs/ci-layout.log:
   make[1]: *** [.../fake.mk:4: ci-layout] Error 4
   make: *** [Makefile:139: ci] Error 1

A TERM sent to ``make ci`` while both stand-ins were running left neither running.

Before the first run
--------------------

A first attempt at commit efa0819 failed the lock check, because the locked limits file had gained a die area goal (at most 53,434 um2, the frozen outline)::

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/bwt_engine.limits.toml

Commit 4ba8568 takes the locked file, and both runs above include it.
