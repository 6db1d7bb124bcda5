DRC draws over layout 8
=======================

The sign-off command runs the kit's DRC deck on a draw of 111 of the die's 551 windows of 10 um, a fifth of the die, and the draw changes with the seed and with the layout. Layout 8 (commit 7fe73f0, run record Hold buffers, timing buffers and bank clocks, layout 8) was drawn by the release run of 1.1 and by ten more runs of the drc check alone, each with its own seed and output folder, on the GDS of the working build, which is streamed from the same final DEF as the release run's::

   signoff run signoff/bwt_engine.toml --only drc --seed N -j 2 --out build/signoff-drc-seedN

The extra draws ran beside the sign-off runs of layout 8, three or four at a time. Every draw passed with no marker outside the rules that stock blocks break too, which the command counts but does not judge. The SRAM macros are black boxes, taken as their LEF pins, in every draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers not judged (stock rules)
     - Area of the die drawn
     - Time
   * - seed 5
     - 111 of 551
     - PASS, 3 of 3 items
     - 94,232
     - 20.2%
     - 4,066 s
   * - seed 6
     - 111 of 551
     - PASS, 3 of 3 items
     - 94,243
     - 20.2%
     - 4,103 s
   * - seed 7
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,942
     - 20.5%
     - 4,059 s
   * - seed 8
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,406
     - 20.3%
     - 4,118 s
   * - seed 9
     - 111 of 551
     - PASS, 3 of 3 items
     - 93,589
     - 20.6%
     - 4,255 s
   * - seed 10
     - 111 of 551
     - PASS, 3 of 3 items
     - 96,315
     - 20.4%
     - 4,297 s
   * - seed 11
     - 111 of 551
     - PASS, 3 of 3 items
     - 96,703
     - 20.2%
     - 4,344 s
   * - seed 12
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,554
     - 20.5%
     - 4,208 s
   * - seed 13
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,892
     - 20.2%
     - 4,400 s
   * - seed 14
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,092
     - 20.4%
     - 4,304 s
   * - seed 0, in the release run of 1.1
     - 111 of 551
     - PASS, 3 of 3 items
     - 95,933
     - 20.3%
     - 4,906 s

``flow/checks/drc_windows.py`` places each window of each run by the layers that span it and adds up the area that the draws cover together::

   together: 377 distinct windows, 34499 um2 of 53434 um2 (64.6% of the die)

The eleven draws together cover 64.6% of the die, short of the 90% that release 1.1 asks for, and 35.4% of the die was not drawn in any of them, so no DRC result stands for it. The draws are not uniform over the die: across the first seven, 40% of the windows were never drawn while others were drawn up to six times, against 21% and at most three or four for draws of equal chance. Mapped on the die, the windows seldom drawn lie over the two rows of text banks, which are black boxes to the deck, and along the die's west and east edges; the draws favour windows with cells in them. Each further draw of a fifth added about 12 new windows, so 90% was out of reach in this session. The shortfall is listed in ``tb/pending``. There was no marker to fix.

Twelve probe runs, started at once to read which windows other seeds would draw, ran the machine out of memory before their window files were complete. The machine stopped the first sign-off run of layout 8's recorded checks with them, and none of the probes is counted here.
