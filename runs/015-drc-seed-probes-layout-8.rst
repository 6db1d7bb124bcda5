DRC seed probes over layout 8
=============================

Release 1.1 asks for DRC draws of layout 8 that together cover at least 90% of the die's windows. Eleven draws covered 64.6% (run record DRC draws over layout 8). This record reads which windows the sign-off command's draw picks for 41 seeds, to find seeds that draw the windows not yet drawn, and states why 90% is out of the command's reach.

Layout
------

The build folder was empty on this machine. ``make gds views picture`` at commit b03d91a (flow of commit 7fe73f0, eight threads) rebuilt layout 8; the layout picture is byte for byte the committed one. The sign-off command is version 1.6d.

A full draw of seed 5 on the rebuilt GDS::

   signoff run signoff/bwt_engine.toml --only drc --seed 5 -j 2 --out DIR

passed (drc 3 of 3 items, SIGNOFF PARTIAL as for any ``--only`` run) with 94,232 markers in the 14 rules that stock blocks break too, the count that run record DRC draws over layout 8 gives for seed 5, and its windows cover the same 20.2% of the die. It took 1,871 s with nothing else on the machine.

Windows by seed
---------------

The command writes the window files of a draw within about three minutes of its start, before the deck runs. Each probe started the drc check alone with one seed at one job, waited for all 111 window files, and stopped the run; a probe gives the windows that the seed would draw and no DRC result. The seeds 0 and 6 to 14 were probed again: with the full draw of seed 5 they give the same 377 distinct windows and 34,499 um2 (64.6% of the die) that run record DRC draws over layout 8 read from its eleven full draws, so a seed draws the same windows on the rebuilt layout, and the earlier draws' results stand for the windows they drew. Seeds 15 to 44 were probed for the first time. ``flow/checks/drc_windows.py --json`` placed the windows of every probe::

   together: 458 distinct windows, 41454 um2 of 53433 um2 (77.6% of the die)

.. list-table::
   :header-rows: 1

   * - Figure, over the 41 seeds 0 and 5 to 44
     - Value
   * - distinct windows drawn by any seed
     - 458 of 551 (77.6% of the die)
   * - windows that no seed draws
     - 93
   * - windows drawn by one seed only
     - 62
   * - windows drawn by three seeds or fewer
     - 116
   * - most draws of one window
     - 26 of 41
   * - windows in the two text bank rows drawn by any seed, and their mean draws
     - 129, 5.7 draws each
   * - other windows drawn by any seed, and their mean draws
     - 329, 11.6 draws each

The draw is weighted towards windows with cells: the two rows of text banks, which are black boxes taken as their LEF pins, are drawn half as often as the rest of the die where they are drawn at all, and about a hundred of their windows fell in none of the 41 draws. Even all 41 seeds drawn in full would cover 77.6% of the die. Choosing seeds greedily by the windows they add to the eleven draws gives 10, 9, 8, 7, 6 and 6 new windows for the best six seeds (26, 36, 37, 31, 15, 18), then fewer, so that every further full draw of about half an hour at two jobs adds 1% of the die or less.

So the command cannot serve the 90% asked for: it draws a fifth of the windows by its own weighting, and takes neither a list of windows nor a run over the whole die. The item stays open in ``tb/pending`` with a reason that starts with ``tool:``.

Further full draws
------------------

The best seeds by the greedy choice over the first 31 probes, 26, 17 and 30, were drawn in full beside the other work, each with its own output folder, three at a time at two jobs each beside the stand-in below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers not judged (stock rules)
     - New windows against the eleven earlier draws
     - Time
   * - seed 26
     - 111 of 551
     - PASS, 3 of 3 items
     - 94,333
     - 10
     - 1,916 s
   * - seed 17
     - 111 of 551
     - PASS, 3 of 3 items
     - 93,420
     - 8
     - 1,932 s
   * - seed 30
     - 111 of 551
     - PASS, 3 of 3 items
     - 94,737
     - 7
     - 1,930 s

With the eleven draws of run record DRC draws over layout 8 (seed 5 drawn again here, the others' windows read again by probes)::

   together: 402 distinct windows, 36524 um2 of 53433 um2 (68.4% of the die)

Fourteen draws cover 68.4% of layout 8; 31.6% of the die was not drawn, most of it over the text bank rows and along the west and east edges. No draw had a marker to fix.

Stand-in over the whole die
---------------------------

As the project's own stand-in for the windows that no draw covers, the flow's own KLayout deck for the kit (``platforms/asap7/drc/asap7.lydrc`` under ``FLOW_HOME``, deep mode, eight threads) was started on the whole GDS of layout 8. In this GDS the SRAM macros are empty cells, so it would not check spacing to the macros' pins, which the sign-off command adds from their LEF. After an hour it had reached line 186 of the deck's 561 at 8.8 GB and was stopped unfinished to end the session, so it gave no result: no own check stands in for the undrawn 31.6% of the die. A stand-in that runs the deck on the undrawn windows only is the next step.
