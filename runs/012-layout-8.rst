Hold buffers, timing buffers and bank clocks, layout 8
======================================================

Layout 7 (release 1.0, commit b7057e4) carried 8,159 hold buffers and 9,752 timing buffers beside 96,345 synthesized cells. Layout 8 takes most of them back inside the same outline, with the RTL, the pin order, the constraints and the sign-off limits unchanged. It is built by commit 7fe73f0 at eight threads from the synthesized netlist on. Its figures come from the flow's stage reports, ``make added-cells``, ``make macro-clocks`` and the sign-off run ``--only placement,routing,power,slack,record --record`` on it (each check PASS; the record check wrote ``runs/signoff.csv``), unless a line names another source. A first such run, which also held the ``constrained`` and ``exceptions`` checks, was stopped by the machine's memory running out while DRC draws started beside it; its slack, power and routing checks had passed with the same figures.

The trials named below ran from the working tree in scratch clones, each from the placement of layout 7 or of layout 8, at four threads (trials A to E) or eight (F to L); their figures are the flow's own. Only layout 8 is on a commit.

.. list-table:: Release 1.0 against layout 8
   :header-rows: 1

   * - Figure
     - Layout 7 (1.0)
     - Layout 8
     - Target of 1.1
   * - hold buffers, ``make added-cells``
     - 8,159
     - 1,905
     - at most 4,000
   * - cells at the end, without taps, fill and decap (``make slvt``)
     - 116,523
     - 105,080
     - at most 110,000
   * - cell area, sign-off
     - 16,984 um2
     - 16,401 um2
     - below 1.0
   * - power, sign-off (workload, SS)
     - 79.79 mW
     - 79.69 mW
     - below 1.0
   * - setup at SS, mode ``func``, sign-off
     - +108.9 ps
     - +101.7 ps
     - at least +100 ps
   * - hold, both modes, sign-off
     - +13.1 ps at FF
     - +11.5 ps at FF (+24.2 at SS)
     - at least +10 ps
   * - timing buffers of placement and repair
     - 9,752 (and 179 slew buffers)
     - 4,114
     -
   * - SLVT share
     - 3.9%
     - 2.5%
     - at most 28%
   * - worst macro clock slew at TT
     - 50.8 ps
     - 52.9 ps
     - 60 ps

Hold buffers by stage were 3,385 after the tree, 2,408 after global route and 2,366 in the ECO on layout 7, and are 1,249, 541 and 115 on layout 8. By the endpoints that their paths reach:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Layout 7
     - Layout 8
   * - scan inputs (shift paths)
     - 5,589
     - 551
   * - fabric port registers
     - 767
     - 866
   * - text bank write data, address and control pins
     - 1,169
     - 80
   * - leaf RAM pins
     - 406
     - 318
   * - others
     - 228
     - 90

Setup repair before detailed routing
------------------------------------

On layout 7 the setup repair after global route found six ends under its 5 ps margin and resized 2,363 cells for them, 1,710 to another threshold voltage, because the layout tool's repair sizes every cell of the design before detailed routing whenever one end fails. The hold repair behind it then found 377 ends and added 2,255 buffers. The repair procedures of the flow now take the tool's own options from the hook file in tools/: setup repair changes cells of failing paths only, and hold repair pads only the ends under its margin.

Restricting the repair of the tree stage as well failed (the first run of trial C): after the tree, placement estimates read 36 ends up to 89 ps late, and the restricted repair left 26 of them as they were. Without any setup repair after the tree (trial L), 5,474 ends were under the 65 ps margin after global route, and the ECO began at -31.9 ps with 4,919 ends under 90 ps. The tree stage therefore still sizes the whole design (16,149 cells, 9,237 to another threshold voltage), and later stages repair only what fails.

With a 5 ps margin after global route (trial C), the flow's setup on extracted wires ended at +39.0 ps, far under the target of +100 ps. A 65 ps margin gave +52.4 and +64.8 (trials D and E), because the global routes read some bank address paths 13 ps better than extraction. The ECO now repairs the routed design to 90 ps, which sign-off read 12 to 15 ps better on layouts 7 and 8a. On layout 8 the step after global route repaired 28 ends under 65 ps::

   [INFO RSZ-0051] Resized 52 instances: 8 up, 0 up match, 2 down, 42 VT
   [INFO RSZ-0032] Inserted 336 hold buffers.

and the ECO 13 ends under 90 ps on the extracted design (31 cells resized, 23 to another threshold voltage), after which the flow reads +89.9 ps.

.. list-table:: The setup repair after global route and the hold repair behind it
   :header-rows: 1

   * - Figure
     - Layout 7
     - Layout 8
   * - ends repaired
     - 6 (under 5 ps)
     - 28 (under 65 ps)
   * - cells resized
     - 2,363
     - 52
   * - of them to another threshold voltage
     - 1,710
     - 42
   * - hold buffers added behind it
     - 2,255
     - 336

Hold on the shift paths
-----------------------

A shift path runs from one flop's QN to the next flop's scan input. The worst of them at FF on layout 7 are set by the clock, not by the wire. Within one leaf of the tree, the clock reconvergence pessimism removal credits the whole common clock path, and a path without any buffer has 36 ps of hold slack (``report_checks -path_delay min`` on the final database of layout 7, mode ``shift``, FF)::

    199.8 ^ u_merge_tree...u_fifo.entry[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    250.0 v u_merge_tree...u_fifo.entry[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
    228.3 ^ u_merge_tree...u_fifo.entry[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     10.0   clock uncertainty
    -28.8   clock reconvergence pessimism
      4.7   library hold time
     36.4   slack (MET)

Between leaves, the two clock paths part high in the tree, the 5% derate of each separate branch counts, and a launching flop behind a level clock gate can be clocked well before a capturing flop on a free leaf. In this path the capturing flop's clock arrives 43 ps after the launching flop's, of which only 8.8 ps are credited, and four buffers were needed::

    200.7 ^ u_merge_tree.gen_tie[2].u_tie_port.step_room_a[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    237.4 v .../QN, then hold22202, hold22203, hold24729, hold26533
    243.6 ^ u_crossbar.leader[2]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
     10.0   clock uncertainty
     -8.8   clock reconvergence pessimism
     10.2   library hold time
     47.4   slack (MET)

Clock-to-output at FF is 37 to 50 ps, the scan input's hold time 5 to 10 ps and the uncertainty 10 ps, so the repair margin of 10 ps on top decides only the paths between leaves. Layout 7's chains were stitched in placement order before the tree was built, and 6,536 of the 20,383 shift paths crossed leaves. 3,755 of those needed delay, 5,549 buffers in all, against 51 among the 13,847 paths within a leaf.

After the tree is built, each chain is now ordered again between its first and last flop by the leaf nets that clock its flops (``flow/scan_order.tcl``). Each launching flop keeps the net that fed its old successor, so the loads of every output tree stay as placement repair left them. A first version ordered the leaves by their flops' mean place in the old chain, which made long links across the chain's band: the repair after the tree added 749 to 756 slew buffers, whether a scan input joined the launching flop's own output net or the net that fed its old successor. With the leaves in a serpentine of two strips over the band and the nearest flop next within a leaf, it added 16, and the eight chains measure 38.3 mm from cell to cell against 40.7 mm in placement order.

.. list-table:: Shift paths between leaves
   :header-rows: 1

   * - Figure
     - Layout 7
     - Layout 8
   * - shift paths between leaves
     - 6,536
     - 1,460
   * - hold buffers on scan inputs, ``make added-cells``
     - 5,589
     - 551

The eight chains keep 2,547 to 2,548 flops, the lockup latch stays after chain 0's APB flops, and ``make scan-check`` shifts through all eight chains of the final netlist.

Clock arrival at the banks
--------------------------

The banks' clock gates sat on leaf nets, so each bank was clocked one gate delay after the registers around it. Specification, Clock tree derives the choice from the slack on both sides of the banks: the read side has more than 400 ps of setup and 228 ps of hold slack at every bank, and the write side's worst address paths need the ECO's repair after they lose about 45 ps. Every bank gate now takes its clock from the input net of its leaf buffer, one level up the tree.

Three trials from the placement of layout 8 compared the choice (hold buffers by the endpoints that their paths reach):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates moved
     - Hold buffers on bank pins
     - All hold buffers
     - Flow setup, ps
   * - H
     - none
     - 437
     - 2,101
     - +91.3
   * - G
     - 10 banks with address slack over 170 ps
     - 529
     - 2,478
     - +90.3
   * - I (layout 8 before the ECO's 13 ps hold margin)
     - all 16
     - 78
     - 1,827
     - +89.9

Moving ten banks saved no buffers on bank pins: the six banks that stayed late kept 2 to 81 buffers each right at their pins, and the rest is within the few hundred buffers by which trials differ from run to run. With all 16 moved, no bank keeps more than 9 at its pins. An earlier trial (F) moved the gates before the tree's setup repair: the placement estimates then read the moved banks' address paths 219.5 ps late, and the repair resized 59,265 cells and rebuilt 6,818 cones of logic. The script moves the gates after that repair.

.. list-table:: Bank clock pins at SS, ``make macro-clocks`` (ps; skew is the pin's arrival less the mean arrival of the registers that exchange data with the bank)
   :header-rows: 1

   * - Bank
     - Latency, 7
     - Latency, 8
     - Skew, 7
     - Skew, 8
   * - 0
     - 511.6
     - 449.8
     - 83.1
     - 29.5
   * - 1
     - 509.7
     - 449.8
     - 78.9
     - 29.3
   * - 2
     - 530.0
     - 466.5
     - 100.8
     - 46.1
   * - 3
     - 528.7
     - 464.3
     - 97.6
     - 43.7
   * - 4
     - 519.0
     - 475.7
     - 90.4
     - 55.4
   * - 5
     - 520.9
     - 451.0
     - 90.1
     - 30.4
   * - 6
     - 508.0
     - 453.0
     - 78.8
     - 32.7
   * - 7
     - 505.0
     - 455.5
     - 73.8
     - 34.9
   * - 8
     - 510.3
     - 458.7
     - 81.7
     - 38.4
   * - 9
     - 510.3
     - 457.7
     - 79.5
     - 37.2
   * - 10
     - 518.6
     - 448.3
     - 89.3
     - 28.0
   * - 11
     - 518.5
     - 457.9
     - 87.4
     - 37.3
   * - 12
     - 527.5
     - 462.0
     - 98.9
     - 41.7
   * - 13
     - 528.8
     - 457.3
     - 97.9
     - 36.8
   * - 14
     - 509.4
     - 453.7
     - 80.2
     - 33.4
   * - 15
     - 509.6
     - 455.9
     - 78.4
     - 35.3

The bank clock slew at TT is 49.0 to 52.9 ps, under the 60 ps limit. The leaf RAMs' clocks are unchanged (skew 6 to 14 ps at SS).

Timing buffers
--------------

Of layout 7's 9,752 timing buffers, 9,654 were already in the placed design. They came from the placer's own repair passes, which buffer for slew, load and fanout at overflows of 0.3 and 0.18 while the cells are still spread out::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 450.901 um^2 (+2.95%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 269.890 um^2 (+1.72%)

The setup repair after the tree added 1,692 and removed 1,718. By the nets that they buffer, read from the final database, 4,387 of the 9,752 stood on trees of over 64 sinks (1,260 on ``scan_en``), 1,775 on trees of 17 to 64, and 5,408 on trees spanning 100 um or more. No setup end needed them: the placer priced wires of the spread-out placement, which the final placement does not have.

The placer now keeps the netlist as it is (``-keep_resize_below_overflow 0``), and the repair after placement buffers what the placed design needs: 4,010 buffers on 2,049 nets for 1,979 slew misses, 16 after the tree and 88 after global route, 4,114 in all (584 on ``scan_en``). Placement alone with this setting (trial B) ended with 2,285 fewer cells than trial C from layout 7's placement.

Hold at sign-off
----------------

The first layout with these changes (8a, with only two banks moved) passed sign-off's slack check with setup +103.2 ps at SS but hold +8.5 ps at FF, under the 1.1 target of +10 ps, on a shift path (``step_valid`` to ``step_word[24]/SI`` in the tie ports) that the flow read at +10.9 ps. The hold repair now pads missed ends to the margin and no further, so sign-off's extraction, 2.4 ps worse here, reaches the target. The ECO repairs hold to 13 ps, which added 115 buffers on layout 8, and the flow reads +12.9 ps.

Sign-off
--------

At sign-off, setup at SS in mode ``func`` is +101.7 ps, on a tie port path (``window_b[57]`` to ``tie_result_less[1]``), and no longer on a bank address. Hold is +11.5 ps at FF in both modes, on the APB address input, and +24.2 ps at SS. Shift setup is +4,861.5 ps. Power on the workload at SS is 79.69 mW against 79.79: clock 7.43, sequential 16.16 and combinational 4.06 mW, leakage 3.09 mW, and 52.04 mW of SRAMs. The 6,254 hold buffers and 5,638 timing buffers taken out carried little of the workload's activity, so power fell by 0.1 mW. Cell area is 16,401 um2 against 16,984, and wire length 1.117 m against 1.098 m.

What was not tried or not checked
---------------------------------

The layout tool's power recovery (``repair_timing -recover_power``) was run twice, with the cells' footprints held and after global route, and changed no cell either time; the kit's Liberty states no footprints. The 10% slew margin of the repair after placement, which adds 4,010 buffers on placement estimates, was not varied. Power comes from the sign-off run only. The trials' figures are the flow's and were not judged by sign-off, except layout 8a's slack and power.
