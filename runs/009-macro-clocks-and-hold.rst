Macro clock slew and hold margin, layout 7
==========================================

Layout 6 signed off with five bank clock pins at 63 to 101 ps of slew at TT and hold at FF at +7.1 ps, below the 10 ps that the flow repairs to after global route. Layout 7 fixes both at their cause in the clock tree and ECO scripts. The RTL, the pin order and the outline are unchanged. Layout 7 was built from the placement of layout 6 (commit 0024e2c, stages from the clock tree on, eight threads), and every figure below comes from ``make macro-clocks``, ``make added-cells``, the flow's stage reports and a sign-off run of ``--only slack,electrical`` on it, unless a line says otherwise.

Bank clock slew
---------------

Every bank is clocked by its own ICG, which the tree script sizes to ICGx4 and which drives the bank's clock pin alone. The bank's clock pin sits at the top corner of its pin edge, in the 8 um channel of its pair. On layout 6 the placer had put eleven gates beside their channel's mouth, with 3 to 16 um of wire, and five far from it: the gates of banks 1, 3 and 4 at the far side of the spine (27 to 31 um), and those of banks 0 and 2 above the upper row (77 and 80 um). That wire, not the drive, made the slew. A gate with 3 um of wire gave 49 ps at TT, and one with 80 um gave 101 ps.

The tree script now places each bank's gate at the mouth of its bank's pin channel, just clear of the 2 um halo, and legalizes it before the tree is built (commit fffe7bb). Every gate now has 2.7 to 5.0 um of wire, and every macro clock pin is within 51 ps at TT. The leaf RAMs keep their own BUFx12 beside the pin from layout 6.

``make macro-clocks`` reads the final database with one corner a session, and holds every macro clock pin to 60 ps at TT, the registers' clock slew limit. On layout 6 it failed, as it must::

   5 macro clock pins above 60 ps
   macro-clocks: 5 macro clock pins above 60 ps at TT

and on layout 7 it passes::

   worst macro clock slew 50.8 ps
   0 macro clock pins above 60 ps

Latency is the clock arrival at the macro pin at SS. Skew is that arrival less the clock arrival of each register that launches into the macro's inputs or captures its read data (948 to 1,660 registers a macro), averaged over them. A positive skew means that the macro is clocked later.

.. list-table:: Macro clock pins, layout 6 and layout 7 (wire in um, times in ps)
   :header-rows: 1

   * - Macro
     - Wire, 6
     - Wire, 7
     - Slew TT, 6
     - Slew TT, 7
     - Slew SS, 6
     - Slew SS, 7
     - Latency SS, 6
     - Latency SS, 7
     - Skew SS, 6
     - Skew SS, 7
   * - bank 0
     - 79.6
     - 3.1
     - 100.7
     - 49.4
     - 136.0
     - 78.0
     - 580.5
     - 511.6
     - 119.0
     - 83.1
   * - bank 1
     - 28.7
     - 3.2
     - 63.5
     - 49.3
     - 95.0
     - 77.8
     - 551.9
     - 509.7
     - 89.0
     - 78.9
   * - bank 2
     - 76.7
     - 2.9
     - 97.2
     - 49.0
     - 132.1
     - 77.4
     - 578.0
     - 530.0
     - 115.8
     - 100.8
   * - bank 3
     - 27.1
     - 3.5
     - 63.1
     - 50.2
     - 94.6
     - 78.7
     - 559.3
     - 528.7
     - 96.5
     - 97.6
   * - bank 4
     - 30.8
     - 3.7
     - 65.8
     - 49.9
     - 97.8
     - 78.5
     - 557.3
     - 519.0
     - 95.9
     - 90.4
   * - bank 5
     - 16.0
     - 2.9
     - 56.5
     - 49.0
     - 86.7
     - 77.3
     - 541.5
     - 520.9
     - 78.6
     - 90.1
   * - bank 6
     - 2.9
     - 3.0
     - 49.7
     - 49.6
     - 77.9
     - 77.8
     - 534.1
     - 508.0
     - 72.0
     - 78.8
   * - bank 7
     - 3.6
     - 3.2
     - 49.8
     - 49.1
     - 78.2
     - 77.4
     - 535.6
     - 505.0
     - 72.8
     - 73.8
   * - bank 8
     - 8.7
     - 3.1
     - 52.3
     - 49.2
     - 81.3
     - 77.5
     - 552.3
     - 510.3
     - 90.9
     - 81.7
   * - bank 9
     - 6.5
     - 3.5
     - 52.1
     - 49.7
     - 81.1
     - 78.2
     - 552.8
     - 510.3
     - 89.9
     - 79.5
   * - bank 10
     - 6.4
     - 2.9
     - 52.2
     - 49.9
     - 81.3
     - 78.5
     - 550.6
     - 518.6
     - 88.4
     - 89.3
   * - bank 11
     - 8.9
     - 2.7
     - 54.2
     - 49.1
     - 83.7
     - 77.4
     - 552.5
     - 518.5
     - 89.8
     - 87.4
   * - bank 12
     - 4.0
     - 3.1
     - 50.1
     - 49.9
     - 78.9
     - 78.4
     - 541.6
     - 527.5
     - 80.1
     - 98.9
   * - bank 13
     - 3.0
     - 3.0
     - 49.5
     - 49.1
     - 77.9
     - 77.5
     - 541.1
     - 528.8
     - 78.2
     - 97.9
   * - bank 14
     - 3.9
     - 3.1
     - 49.6
     - 49.8
     - 78.1
     - 78.1
     - 542.4
     - 509.4
     - 80.3
     - 80.2
   * - bank 15
     - 3.0
     - 5.0
     - 48.9
     - 50.8
     - 77.2
     - 79.3
     - 541.6
     - 509.6
     - 78.8
     - 78.4
   * - leaf RAM 0
     - 5.9
     - 5.9
     - 25.2
     - 25.8
     - 35.8
     - 36.8
     - 468.1
     - 432.7
     - 5.8
     - 5.2
   * - leaf RAM 1
     - 5.5
     - 4.8
     - 25.0
     - 25.3
     - 35.6
     - 36.4
     - 474.3
     - 435.7
     - 13.5
     - 9.4
   * - leaf RAM 2
     - 6.2
     - 5.0
     - 25.6
     - 25.5
     - 36.2
     - 36.7
     - 469.5
     - 433.8
     - 9.9
     - 9.3
   * - leaf RAM 3
     - 6.0
     - 6.0
     - 24.9
     - 25.7
     - 35.4
     - 36.7
     - 468.2
     - 441.5
     - 9.3
     - 16.9

The banks are still clocked 74 to 101 ps after the registers around them at SS (51 to 66 ps at TT), by the delay of their clock gate, which the tree balances at its input. This skew helps the setup of the bank address paths and costs hold on them, which is where the bank pins' hold buffers come from (below). The leaf RAMs sit within 17 ps of their registers.

Cells added after synthesis
---------------------------

``make added-cells`` compares the final database with the synthesized netlist by instance name. Hold buffers are grouped by the endpoints that their paths reach, found by the timing graph's fanout.

.. list-table:: Cells of the final layout, without fill and decap
   :header-rows: 1

   * - Class
     - Layout 6
     - Layout 7
   * - synthesized (kept from the netlist)
     - 96,343
     - 96,345
   * - timing buffers of placement and setup repair
     - 9,779
     - 9,752
   * - hold buffers
     - 5,505
     - 8,159
   * - taps and end caps
     - 5,695
     - 5,695
   * - clock tree
     - 897
     - 996
   * - port buffers
     - 850
     - 851
   * - tie cells
     - 259
     - 259
   * - slew, capacitance and fanout buffers
     - 175
     - 179
   * - scan lockup latch and a gate rebuilt by setup repair
     - 1
     - 2
   * - total
     - 119,504
     - 122,238

.. list-table:: Hold buffers by the endpoints they serve
   :header-rows: 1

   * - Endpoints
     - Layout 6
     - Layout 7
   * - scan inputs (shift paths)
     - 3,221
     - 5,589
   * - fabric port registers
     - 758
     - 767
   * - text bank write data pins
     - 653
     - 657
   * - text bank address pins
     - 316
     - 469
   * - leaf RAM pins
     - 257
     - 406
   * - output ports
     - 129
     - 0
   * - all others
     - 171
     - 271

The timing buffers come from timing-driven placement and the setup repair after the tree. Scan inputs take most of the hold buffers, because a scan flop's SI is wired straight from the previous flop's output: the paths are a single wire. The SRAM pins need 50 ps of hold at every corner, and the banks are clocked late (above).

By stage, layout 7 took 3,385 hold buffers after the tree, 2,408 after global route and 2,366 in the ECO. Of those after global route, 2,255 followed the setup repair of six endpoints: before detailed routing the repair resizes all cells together for slack and area (2,363 instances, 1,710 of them to another threshold voltage), which takes hold margin from paths that met it. The option that restricts it to failing paths is the layout tool's own and not an OpenROAD option, so the flow keeps the step and counts its cost here.

Hold margin from route to sign-off
----------------------------------

.. list-table:: Worst hold slack at FF (ps)
   :header-rows: 1

   * - Point
     - Layout 6
     - Layout 7
   * - route stage, global-route parasitics, after repair to a 10 ps margin
     - +10.0
     - +10.0
   * - route stage, extracted after detailed routing
     - +7.5
     - +9.0
   * - ECO stage (flow's final report)
     - +7.5, nothing repaired
     - +13.5
   * - sign-off, mode func
     - +8.7
     - +13.1
   * - sign-off, mode shift
     - +7.1
     - +13.1

The margin is lost in detailed routing, where the extracted wires of the short scan and port paths come out faster than global routing estimated them, and sign-off's own extraction reads them up to 0.4 ps worse again. The ECO stage repaired hold only below 3 ps. It now repairs the routed design on its extracted wires whenever hold is below the flow's 10 ps margin, with a 1 ps allowance for sign-off's extraction, and routes the changed nets again (commit 939a6a3). On layout 7 it found 52 endpoints below 11 ps and inserted 2,366 hold buffers, with no routing violation, and setup stayed at +94.2 ps in the flow. A trial with a 12 ps allowance inserted 2,472 and ended at +14.8 ps; it was not kept.

Sign-off's timing on layout 7 (``--only slack,electrical``, both passed)::

   PASS  electrical   13 of 13 items passed, 1618 s
   PASS  slack        42 of 42 items passed, 1622 s

with setup +108.9 ps at SS in mode func (+112.6 on layout 6), hold +13.1 ps at FF and +34.1 ps at SS in both modes, and shift setup +4,854 ps. Cell area in the flow's report rose from 16,940 to 17,150 um2 (1.2%), most of it in hold buffers.

The whole sign-off run of layout 7 at commit 0024e2c then passed, and wrote the figures to ``runs/signoff.csv``::

   PASS  clocks       16 of 16 items passed, 7584 s
   PASS  slack        42 of 42 items passed, 2856 s
   PASS  drc          3 of 3 items passed, 5793 s
   PASS  lvs          7 of 7 items passed, 1685 s
   figures: ... cell_area_um2=16984 wire_length_um=1.0977e+06 power_mw=79.792 period_ns=1.176 setup_slack_ns=0.10892 hold_slack_ns=0.013096 ...
   SIGNOFF PASS bwt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its clocks check read the registers' clock slew at 27.8 ps at TT, under the 60 ps limit, and the port registers' skew at most 13.3 ps. The own checks that ``make signoff`` runs after the command passed on the same layout: scan shift on all 8 chains (2,547 to 2,549 flops), 0 unknown in 9,334 reset checks, 11 reset endpoints, 94 floorplan and scan targets, SLVT 3.9% (4,528 of 116,523 cells), the macro clock pins, and the timing from the views within 0.4 ps of sign-off.

The macro clock pins' slew at FF was not reported.
