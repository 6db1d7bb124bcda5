Layout in the frozen outline
============================

Four layouts were made in the outline frozen from the measured area, 283.12 x 188.73 um. The first kept the netlist of run 002 to see the new outline alone. The second took the RTL of commit 4aa1592, the third and fourth the RTL of commit 7859c85 (97,391 cells after synthesis). Every one routed with no router violation and no overflow against the real capacity.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - WNS / TNS (ps)
     - Hold (ps)
     - Cells, cell area (um2), utilization
   * - 1
     - new outline, netlist of run 002
     - +72.8 / 0
     - +6.4
     - 119,686, 16,911, 54.8%
   * - 2
     - RTL 4aa1592; scan enable repaired with its case analysis lifted; port nets held
     - +35.4 / 0
     - +0.5
     - 120,974, 17,040, 55.0%
   * - 3
     - RTL 7859c85; slew repair on global-route wires; hold margin 10 ps after global route; ECO repairs hold under 3 ps and slew
     - +85.5 / 0
     - +10.5
     - 120,997, 17,041, 55.0%
   * - 4
     - supply nets no longer held (commit 9b4209e, rerun from placement)
     - +85.5 / 0
     - +10.5
     - 120,997, 17,041, 55.0%

Layout 1 showed that the outline alone changes little: the spine fell to 46.8% and setup grew by 72 ps. Its worst path was a leaf RAM read into a head FIFO's marker register.

Sign-off's timing checks on layout 2 failed twice. The electrical check found the scan enable's slew over the limit at 20 SE pins, the worst 0.371 ns, behind a BUFx3 of the scan enable tree that drives 17 loads over about 90 x 100 um. The placement estimate had read those nets as meeting the limit, so repair_design now runs again on global-route parasitics with the case analysis lifted, and the ECO counts slew misses too. The slack check found hold at the FF corner 3.8 ps short on two paths from scan_in[6] to a scan input pin, where sign-off's extraction read port paths up to 4 ps worse than the flow. The hold margin after global route went from 5 to 10 ps, and the ECO repairs hold below 3 ps. On layout 3 the ECO found setup +85.8 ps, hold +2.2 ps and no slew miss, and rerouted 631 nets. Sign-off then read setup +96.4 ps at SS and hold +10.3 ps at FF, and passed slack (42 items) and electrical (13 items), LVS (7 items) and DRC (on 111 of 551 windows).

Sign-off's grid check failed on layout 3 with 1,219,122 filler supply pins on no net. Holding the port nets had also held VDD and VSS, and global_connect skips a held net. Layout 4 holds only signal port nets and passes the grid check.

The worst setup path runs from a tie port's step word register into bank 13's address through 9 hold buffers (about 280 ps). Those buffers serve the SRAM's 50 ps hold time (55 ps with its derate), with the SRAM clock 15 to 30 ps after the launching register. With 85 to 96 ps of setup margin the SRAM clock arrival was left as it is.

Flow figures of layout 4: starting utilization 52.1%, spine density 43.2%, SLVT 3.7% (4,256 of 115,302 cells), the flow's own static drop estimate 1.05% on each rail, clock skew 45 ps on the core clock.

Not run on layout 4 by the time of this record: the routing check (it passed on layout 1), and the sign-off checks clocks, sdc, constrained and exceptions, whose runs were stopped after 12 minutes on layout 3 to leave time for the others. The whole sign-off run recorded in the README covers them.
