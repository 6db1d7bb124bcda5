Hand-off views
==============

``make views`` now builds every view that chip integration takes from the block, and ``make view-timing`` times the block from those views alone (commit 8008b3f). Both ran on the build of layout 6, on a branch that held the views changes (commits 8008b3f and f8abe88) on top of commit efa0819, whose layout stages were not redone because their inputs are unchanged. At four threads ``make views`` took 4 minutes 25 seconds and ``make view-timing`` 9 minutes 58 seconds.

.. list-table:: Views in ``build/views``
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
   * - GDS
     - ``bwt_engine.gds``
     - 
     - 
   * - LEF abstract
     - ``bwt_engine.lef``
     - 
     - 
   * - Liberty
     - ``bwt_engine.func.SS.lib``, ``bwt_engine.func.FF.lib``
     - SS, FF
     - func
   * - Liberty
     - ``bwt_engine.shift.SS.lib``, ``bwt_engine.shift.FF.lib``
     - SS, FF
     - shift
   * - netlist for simulation and equivalence
     - ``bwt_engine.v``
     - 
     - 
   * - netlist for LVS
     - ``bwt_engine.lvs.v``
     - 
     - 
   * - SPEF
     - ``bwt_engine.SS.spef``, ``bwt_engine.FF.spef``
     - SS, FF
     - 
   * - SDC
     - ``bwt_engine.func.sdc``, ``bwt_engine.shift.sdc``
     - SS and FF
     - func, shift
   * - scan chains
     - ``bwt_engine.scan_chains.csv``
     - 
     - shift

The LEF abstract is byte for byte the one that the earlier target wrote. The logic netlist is byte for byte the netlist that the scan shift check simulated in this build. The LVS netlist holds the 618,271 fill and tap instances that the logic netlist leaves out, and the supply connections.

Parasitics
----------

The kit's extraction rules hold one model (``DensityModel 0``), so there is no maximum or minimum RC corner. Sign-off extracts the layout once, and its ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file (equal MD5 sums). The earlier views copied the flow's own extraction, which differs from sign-off's:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Nets
     - Wire capacitance
   * - the router's, in the finish stage (``build/final.spef``)
     - 116,808
     - 200.06 pF
   * - sign-off's
     - 116,808
     - 184.77 pF

The views are therefore extracted as sign-off extracts them, with OpenROAD's extractor on the final DEF, the kit's rules, and the via resistances of the kit's ``setRC.tcl``, which the technology LEF lacks. The result is sign-off's SPEF byte for byte after the six header lines, and it is written once under each corner's name.

Constraints
-----------

The project's constraints take their port delays from a script of the sign-off command, which they source by its install path. The view SDC is written from the final database with both corners loaded, the view SPEF read and clocks propagated, so each delay is a number against a register's clock pin (``-reference_pin``). The earlier view SDC, written the same way, could not be read alone at FF. It named the slow library in all 385 ``set_driving_cell`` lines, and OpenSTA stops on the first of them when only the fast Liberty is loaded (``library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found``). It also put the SRAM derates on the flow's renamed fast copies of the macro views, which no session on the kit's Liberty holds. The new writer drops the library names and merges the derates that then repeat.

LEF pin order
-------------

``make views`` reads the north-edge signal pins of the LEF from west to east and stops unless they are exactly those of ``flow/bwt_engine/north_pins.txt``::

   LEF PINS PASS: 762 north pins in the frozen order, west to east (283.122 x 188.73 um)

On a copy of the LEF with the shapes of ``fab_rd_req_valid`` and ``fab_rd_req_ready`` swapped it failed as it must::

   $ python3 flow/checks/lef_pins.py --lef build/scratch/bwt_engine.swapped.lef --macro bwt_engine --order flow/bwt_engine/north_pins.txt
   position 1: LEF has fab_rd_req_ready, order has fab_rd_req_valid
   LEF PINS FAIL: the LEF's 762 north pins leave the order of 762 at position 1
   (exit 1)

Scan chains
-----------

The chain list is traced on the final database from each ``scan_in`` port through buffers, inverters, scan inputs and the lockup latch to its ``scan_out`` port::

   scan chains: 20383 flops in 8 chains, 2548, 2548, 2549, 2547, 2548, 2548, 2548, 2547

The total and the range equal those of the scan shift check (20,383 flops, 2,547 to 2,549 a chain). Chain 0 opens with 136 flops of the APB domain, and the lockup latch follows position 136. On a copy of the database in which the scan input of ``u_fabric_port.fab_wr_data[104]$_DFFE_PP_`` was disconnected, the trace stopped::

   SCAN CHAINS FAIL: chain 7 ends after 2398 cells without reaching scan_out[7]

Timing from the views
---------------------

``make view-timing`` runs one OpenSTA session for each mode and corner that reads only the logic netlist, the kit's Liberty, the macros' Liberty, the view SPEF and the view SDC. Each session fails on a loaded net without parasitics, an unconstrained or unclocked endpoint, or any warning other than the kit's Liberty warnings and the note that the two clocks have no common period. The 80 unannotated drivers are adder carry outputs that drive nothing.

.. list-table:: Worst slack in ps, layout 6
   :header-rows: 1

   * - Mode, corner
     - Views setup
     - Sign-off setup
     - Views hold
     - Sign-off hold
   * - func, SS
     - +112.56
     - +112.56
     - +11.61
     - +11.61
   * - func, FF
     - +322.60
     - +322.38
     - +7.12
     - +7.12
   * - shift, SS
     - +4,853.11
     - +4,853.12
     - +11.61
     - +11.61
   * - shift, FF
     - +4,911.63
     - +4,911.63
     - +7.12
     - +7.12

::

   flow's final report, func: setup 97.5 (views +15.1), hold 7.5 (views -0.4)
   VIEW TIMING PASS: within 0.2 ps of sign-off in 4 sessions

With the flow's own SPEF put in place of the view SPEF, the check failed::

   func   SS     setup     102.4     112.6  -10.2
   func   FF     setup     299.2     322.4  -23.2
   VIEW TIMING FAIL: the views differ from sign-off by up to 23.2 ps, more than 2.0 ps

The views thus reproduce sign-off, and not the flow's final report, whose setup slack is 15.1 ps lower. The table splits that gap between the extraction and the timer. Its first and third rows are sessions of the router's timer on the final database with the project's constraints, one corner a session. The first equals the flow's report.

.. list-table:: func, worst slack in ps
   :header-rows: 1

   * - Parasitics
     - Timer
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - the router's extraction
     - the router's
     - +97.5
     - +7.46
     - +13.23
   * - the router's extraction
     - OpenSTA
     - +102.4
     - +7.25
     - +13.18
   * - sign-off's extraction
     - the router's
     - +106.4
     - +7.14
     - +11.76
   * - sign-off's extraction
     - OpenSTA
     - +112.6
     - +7.12
     - +11.61

The extraction accounts for about 10 ps and the timer for about 5 ps. On the worst path the router's timer gives the arc of ``_133027_`` (``AO331x1_ASAP7_75t_R``) 61.9 ps against sign-off's 57.3 ps, and the rest of the path and its clocks add 1.6 ps. Hold at FF, the block's thinnest margin, agrees within 0.4 ps in every row.

Shift mode and the clock gates
------------------------------

The first shift-mode session read the kit's Liberty unchanged and stopped on 10,052 unconstrained endpoints, the scan inputs of the registers behind clock gates. With ``scan_en`` at 1 the gates' output arc carries a condition under which OpenSTA passes no rising edge (``signoff help closing``, asap7). The sessions therefore read a copy of the sequential cells' Liberty without that condition, as sign-off's timing does, and the figures above equal sign-off's in both modes. The integration notes tell the chip to do the same in shift mode.

Liberty views
-------------

Each Liberty view is written with only its own corner loaded, from the view SPEF and a copy of the constraints without ``set_driving_cell``. The model writer leaves out exceptions given with ``-through`` or ``-to``. In both modes those are the bounds between the two clocks and the shift mode's hold exception to inner pins, and no port has arcs to both clocks, so no arc of the views loses an exception. The func and shift views have the same arcs and differ by at most 2.6 ps, in a few tables of ``clk`` and, at FF, one hold table of ``scan_in[1]``. ``scan_en`` has no arc in either, because both modes hold it constant. With its case analysis removed in a session on the views at SS, it reached the scan flops' SE pins 80 ps to 1.68 ns after the port.

Not checked
-----------

- The LVS netlist was not compared with the GDS, and the logic netlist was not run through the equivalence check here. It equals the scan shift check's netlist, which that check simulated.
- The Liberty views were not compared with flat timing of their ports, and no chip-level run has read them, nor the SPEF with ``read_spef -path``.
- The LEF check judges the north edge only. The west pins, obstructions and supply pins of the LEF were not checked.
- The order of the scan chain list was not checked against the stitch script's order, only its counts against the scan shift check.
- No TT views were written, though sign-off times TT too.
- The timing of ``scan_en`` between shift and capture is in neither mode, and so in no view.
