DRC draws over layout 7
=======================

The sign-off command runs the kit's DRC deck on a draw of 111 of the die's 551 windows of 10 um, a fifth of the die. Layout 6 was checked on one draw only. Layout 7, the layout of the whole sign-off run at commit 0024e2c (run record Macro clock slew and hold margin, layout 7), was checked on that run's draw and on four more, each a run of the drc check alone with another seed and its own output folder, on the same GDS::

   signoff run signoff/bwt_engine.toml --only drc --seed N -j 2 --out build/signoff-drc-seedN

Every draw passed with no marker outside the rules that stock blocks break too, which the command counts but does not judge. The SRAM macros are black boxes, taken as their LEF pins, in every draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers not judged (stock rules)
     - Area of the die drawn
     - Time
   * - seed 0, in the whole sign-off run
     - 111 of 551
     - PASS, 3 of 3 items
     - 86,616
     - 20.1%
     - 5,793 s
   * - seed 1
     - 111 of 551
     - PASS, 3 of 3 items
     - 86,136
     - 19.8%
     - 4,976 s
   * - seed 2
     - 111 of 551
     - PASS, 3 of 3 items
     - 86,046
     - 20.2%
     - 4,968 s
   * - seed 3
     - 111 of 551
     - PASS, 3 of 3 items
     - 86,723
     - 20.2%
     - 4,506 s
   * - seed 4
     - 111 of 551
     - PASS, 3 of 3 items
     - 88,699
     - 19.6%
     - 4,786 s

The reports give only the count of windows, not their places. ``flow/checks/drc_windows.py`` reads each window's GDS in the runs' drc folders and places the window by the layers that span it, since straps and rails run on past its edges. The five draws share windows, so together they cover less than five fifths::

   together: 314 distinct windows, 28874 um2 of 53434 um2 (54.0% of the die)

The other 46% of the die was not drawn in any of the five runs, and no DRC result stands for it. There was no marker to fix. The four extra draws ran beside the whole sign-off run, two jobs each.
