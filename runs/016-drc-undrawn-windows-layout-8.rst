DRC of the undrawn windows of layout 8
======================================

Release 1.1 asks for DRC draws of layout 8 that together cover at least 90% of the die's windows. The sign-off command draws 111 of the 551 windows for each seed, weighted towards windows with cells, and takes no list of windows, so the item is open in ``tb/pending`` as the tool's (run record DRC seed probes over layout 8). This record places the draws' windows exactly, adds two draws, and runs the project's own stand-in, ``make drc-undrawn``, on every window that no draw covered.

Layout
------

The build folder was empty on this machine. ``make gds views picture`` at commit 39e752f (flow of commit 7fe73f0, eight threads) rebuilt layout 8: the final DEF and the synthesized netlist are byte for byte those of run record DRC seed probes over layout 8, and so is the layout picture. The sign-off command is version 1.6d.

Window placement
----------------

The command cuts each window from the GDS with every shape near it kept whole, so straps and wires run on far past the window. ``flow/checks/drc_windows.py`` used to take the window's place from the layers that span it, which gave some windows shifted by half a window and some only a wire wide, and added up the area of those boxes. It now lays the die's grid over the GDS's top cell (29 by 19 windows of 9.76 by 9.94 um) and places each window file on the one window that all of its shapes come within 1 um of, allowing 100 shapes for a tap cell from outside. A file that fits no window or more than one stops the script. Every one of the 4,551 window files of the 41 seeds below fitted exactly one window.

The fourteen draws of run records DRC draws over layout 8 and DRC seed probes over layout 8 (seeds 0, 5 to 14, 17, 26 and 30, their window files read again by probes) cover 402 windows, 73.0% of the die, where the area of the old boxes gave 68.4%. The old figure was low because the boxes were smaller than the windows.

The window files of seeds 15, 16, 18 to 25, 27 to 29, 31 to 35 and 38 to 44 were read again by probes, as in run record DRC seed probes over layout 8, and placed on the grid. The 41 seeds 0 and 5 to 44 together draw 458 windows, 83.1% of the die, where the old boxes' area gave 77.6%; the counts of windows are unchanged: 93 windows are never drawn, 62 once, 116 three times or fewer, and one window 26 times. 90% of the die is 496 windows.

Two more draws
--------------

Seeds 36 and 37, the best remaining seeds by the greedy choice of run record DRC seed probes over layout 8, were drawn in full, each at two jobs with its own output folder, beside the runs below::

   signoff run signoff/bwt_engine.toml --only drc --seed N -j 2 --out DIR

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers not judged (stock rules)
     - New windows
     - Time
   * - seed 36
     - PASS, 3 of 3 items
     - 94,818 in 14 rules
     - 6
     - 3,610 s
   * - seed 37
     - PASS, 3 of 3 items
     - 92,869 in 16 rules
     - 5
     - 3,519 s

Seed 37 is the first draw to show the stock rules ``V1.S.4`` (4 markers) and ``LIG.SDT.S.8`` (2). With them, sixteen draws cover 413 windows, 75.0% of the die, and 138 windows (25.0%) have no draw. The 25 other probed seeds would add 45 windows in all, the best of them 6, 5 and 4 (seeds 31, 15 and 22), at about an hour for each draw. Even all 41 seeds fall 38 windows short of 90%, so the item stays open in ``tb/pending`` with a reason that starts with ``tool:``. The windows are listed in ``runs/drc_windows_layout8.json``, written by ``drc_windows.py --json`` from the sixteen draws' folders.

Stand-in for the undrawn windows
--------------------------------

``flow/checks/drc_undrawn.py`` runs the flow's KLayout deck for the kit (``platforms/asap7/drc/asap7.lydrc`` under ``FLOW_HOME``, read in place) on each window of the same grid that no draw covered. Each window is cut from the GDS with 1 um of layout around it, with every tap cell within 31 um of it added, since the deck's latch-up rule looks 30 um for a tap, and with the SRAM macros' LEF pin shapes drawn into their cells, which the GDS holds empty. The cut is flattened, so each marker comes back in the die's coordinates once for each place, and only markers that touch the window count. A rule is named by its deck output, or by its description where the output's own name is blank or doubled.

The check fails on a marker of any rule outside the sixteen that the draws report as stock, and on a window whose deck run fails, whose report is missing or has a marker it cannot read, or whose report lacks one of the stock rules. Markers inside a macro's outline on the layers that its LEF obstructs (M1 to M4) are counted apart and not judged: the only metal there is the macro's own abstract, whose power stripes on M4 lie 24 nm from the edge pins, plus the last 24 nm of each wire that lands on a pin.

First runs
~~~~~~~~~~

The first run, on the windows of seed 36 and without the tap cells, failed with 110 ``ACTIVE.LUP.1`` markers, each in a window whose cut held no tap. Adding the taps within 31 um cleared them. With the pins drawn in and without the macro outlines set apart, a window on a bank's pin edge gave 16 ``M4.S.2`` markers between the bank's edge pins and its own M4 power stripes. Both are properties of the cut, not of the layout, and were fixed in the check. The first run of the control ended with no report, since the deck writes a relative report path into the input's folder; the check failed with the window counted as not checked, and the script now passes absolute paths.

Against the command on the same windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 111 windows of seed 36, which the command passed with 94,818 stock markers, the stand-in gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off command, seed 36
     - Stand-in, same windows
   * - markers beyond the stock rules
     - 0
     - 0
   * - stock markers
     - 94,818
     - 95,029
   * - markers inside macro outlines, not judged
     - (not reported)
     - 209 (``M4.S.2`` 80, ``M4.S.3`` 129)

Both give markers in the same 14 stock rules, and per rule the stand-in gives the same count or up to 0.4% more (``V6.M7.AUX.2``: 10,638 in the command's ``violations.txt``, 10,678 here; six rules, ``GATE.S.1`` among them, the same count). The stand-in counts each marker that touches its window, edges included, which may account for the few more; the difference was not traced marker by marker.

Control
~~~~~~~

``make drc-undrawn`` first runs the check on the undrawn window at (30.5, 150.5), west of the first bank, with a 10 nm wide M3 bar added there, and requires it to fail on ``M3.W.1`` at that place::

   MARKER M3.W.1 at [30.5, 150.5, 30.7, 150.51] in window 0
   DRC UNDRAWN FAIL: 1 markers beyond the stock rules, 0 windows not checked
   drc-undrawn: the control's M3 bar is reported

Undrawn windows
~~~~~~~~~~~~~~~

``make drc-undrawn`` at commit 3023141, eight jobs beside six window probes, took 894 s after the control's 62 s::

   windows checked: 138 of 551, 13388 um2 (25.0% of the die)
   ...
   deck rules read: 258; stock markers: 70335
     M4.S.2: 682 markers inside macro outlines on layers that the macros obstruct, not judged
     M4.S.3: 1206 markers inside macro outlines on layers that the macros obstruct, not judged
   DRC UNDRAWN PASS

The 70,335 stock markers lie in 12 of the 16 stock rules, 33,352 of them in ``V7.M8.AUX.2``. No marker of another rule lies in any of the 138 windows, so there was nothing to fix. A first run of the same windows, before the script took its grid from ``drc_windows.py``, gave the same figures.

What was not checked
--------------------

- Nothing here is sign-off: the command's draws cover 75.0% of the die, short of the 90% that release 1.1 asks for, and the item stays open in ``tb/pending``.
- The stand-in judges no marker of the sixteen stock rules and no marker inside a macro's outline on M1 to M4; a fault of a wire's last 24 nm on a macro pin would not be seen.
- The macros are their LEF pins only, as in the command's draws; their obstructions are not drawn, so spacing from routing to a macro's edge is checked only at its pins.
- The deck's own rule set is the only rule set; rules that the deck does not code are not checked anywhere.
- ``runs/drc_windows_layout8.json`` holds the draws of layout 8 only; for any other layout the draws' windows must be placed again, or ``make drc-undrawn`` checks the wrong windows.
