Runs
====

One row for each run that decided something. Times are in ps, areas in um2. Each run's record gives its commit, the report lines and the cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - first synthesis, L = 16 and 32
     - 827a0e5
     - synthesis
     - -109 (estimate)
     - -57,320 (estimate)
     -
     -
     -
     - 13,513
     - 001-first-synthesis
   * - first layout, plan's outline
     - 827a0e5, 74e31e6
     - final
     - +0.7
     - 0
     - +4.7
     - 0
     - 0
     - 17,100
     - 002-first-layout
   * - frozen outline, layout 1 (old netlist)
     - e97afd5
     - final
     - +72.8
     - 0
     - +6.4
     - 0
     - 0
     - 16,911
     - 003-frozen-outline
   * - frozen outline, layout 2
     - 4aa1592
     - final
     - +35.4
     - 0
     - +0.5
     - 0
     - 0
     - 17,040
     - 003-frozen-outline
   * - frozen outline, layout 3
     - 193b0ab
     - final
     - +85.5
     - 0
     - +10.5
     - 0
     - 0
     - 17,041
     - 003-frozen-outline
   * - frozen outline, layout 4
     - 9b4209e
     - final
     - +85.5
     - 0
     - +10.5
     - 0
     - 0
     - 17,041
     - 003-frozen-outline
   * - rebuild of layout 4 on a new machine
     - f3c3399
     - final
     - +85.5
     - 0
     - +10.5
     - 0
     - 0
     - 17,041
     - 004-reset-review
   * - layout 5, reset cases of the second review
     - 3150770
     - final, whole sign-off run (FAIL: clocks, exceptions)
     - +111.0 (sign-off +133.4)
     - 0
     - +10.2 (sign-off +10.1)
     - 0
     - 0
     - 17,030
     - 004-reset-review
   * - layout 6, own buffer for each leaf RAM clock pin
     - 246b059
     - final, whole sign-off run (SIGNOFF PASS)
     - +97.5 (sign-off +112.6)
     - 0
     - +7.5 (sign-off +7.1)
     - 0
     - 0
     - 16,940
     - 004-reset-review
   * - layout 6 rebuilt by ``make signoff`` from a clean checkout
     - 3cac751
     - final, whole sign-off run (SIGNOFF PASS, record check passed)
     - +97.5 (sign-off +112.6)
     - 0
     - +7.5 (sign-off +7.1)
     - 0
     - 0
     - 16,940
     - 005-clean-rebuild
   * - ``make ci`` in two branches, from an empty build folder
     - d26049f
     - global placement, early sign-off run (PARTIAL, as in CI)
     -
     -
     -
     -
     -
     -
     - 006-ci-time
   * - hand-off views of layout 6, timed from the views alone
     - 8008b3f
     - views
     - +112.6 (sign-off +112.6)
     - 0
     - +7.1 (sign-off +7.1)
     -
     -
     - 16,940
     - 007-handoff-views
   * - layout 7, bank clock gates at their pin channels, ECO hold repair to the flow's margin
     - 0024e2c
     - final, whole sign-off run (SIGNOFF PASS, record written)
     - +94.2 (sign-off +108.9)
     - 0
     - +13.5 (sign-off +13.1)
     - 0
     - 0
     - 17,150
     - 009-macro-clocks-and-hold
   * - layout 7, four more DRC draws (seeds 1 to 4)
     - 0024e2c
     - drc only (PARTIAL, each PASS)
     -
     -
     -
     -
     - 0
     -
     - 010-drc-draws
   * - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - b7057e4
     - final, whole sign-off run with the release bars (SIGNOFF PASS, record check passed)
     - +94.2 (sign-off +108.9)
     - 0
     - +13.5 (sign-off +13.1)
     - 0
     - 0
     - 17,150
     - 011-release-1.0
   * - ``make ci`` on a fresh clone of the release commit
     - b7057e4
     - global placement, early sign-off run (PARTIAL, as in CI)
     -
     -
     -
     -
     -
     -
     - 011-release-1.0
   * - trial C: setup repair of failing paths after the tree and after global route (5 ps), layout 7's placement, four threads
     - ced9ca9 with the scripts of the working tree
     - final
     - +39.0
     - 0
     - +11.1
     - 0
     - 0
     - 16,763
     - 012-layout-8
   * - trial E: placement without the placer's repair passes, 65 ps after global route
     - ced9ca9 with the scripts of the working tree
     - final
     - +64.8
     - 0
     - +11.1
     - 0
     - 0
     - 16,693
     - 012-layout-8
   * - layout 8a: first layout of the new flow, sign-off slack and power only
     - ced9ca9 with the scripts of the working tree
     - final, sign-off ``--only slack,electrical,power`` (PARTIAL, each PASS)
     - +90.9 (sign-off +103.2)
     - 0
     - +11.1 (sign-off +8.5)
     - 0
     - 0
     - 16,555
     - 012-layout-8
   * - trial F: bank gates moved before the tree's setup repair
     - ced9ca9 with the scripts of the working tree
     - final
     - +94.8
     - 0
     - +11.1
     - 0
     - 0
     - 16,680
     - 012-layout-8
   * - trial L: no setup repair after the tree
     - 7fe73f0 with the tree stage's setup repair restricted
     - ECO, stopped
     - -31.9 (before the ECO's repair)
     -
     - +7.5
     - 0
     - 0
     -
     - 012-layout-8
   * - layout 8: scan chains by clock leaf, bank gates one level up, repair of failing paths, ECO to 90 ps setup and 13 ps hold
     - 7fe73f0
     - final, sign-off ``--only placement,routing,power,slack,record --record`` (PARTIAL, each PASS, record written)
     - +89.9 (sign-off +101.7)
     - 0
     - +12.9 (sign-off +11.5)
     - 0
     - 0
     - 16,567
     - 012-layout-8
   * - layout 8, ten DRC draws (seeds 5 to 14) beside the release run's own
     - 7fe73f0
     - drc only (PARTIAL, each PASS)
     -
     -
     -
     -
     - 0
     -
     - 014-drc-draws-layout-8
   * - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - 516139d
     - final, whole sign-off run with the release bars (SIGNOFF PASS, 29 checks, record check passed)
     - +89.9 (sign-off +101.7)
     - 0
     - +12.9 (sign-off +11.5)
     - 0
     - 0
     - 16,567
     - 013-release-1.1
   * - ``make ci`` on a fresh clone of the release commit
     - 516139d
     - global placement, early sign-off run (PARTIAL, as in CI)
     -
     -
     -
     -
     -
     -
     - 013-release-1.1
   * - layout 8 rebuilt on an empty build folder; DRC draw of seed 5 again, window probes of seeds 0 and 6 to 44, full draws of seeds 26, 17 and 30
     - b03d91a
     - drc only (PARTIAL, each full draw PASS)
     -
     -
     -
     -
     - 0
     -
     - 015-drc-seed-probes-layout-8
   * - layout 8 rebuilt on an empty build folder; full DRC draws of seeds 36 and 37; windows of 41 seeds placed on the die's grid; ``make drc-undrawn`` on the 138 undrawn windows with its control, and the same check on the windows of seed 36
     - 39e752f, 0a712dc, 3023141
     - drc only (PARTIAL, each full draw PASS); own check on the undrawn windows PASS
     -
     -
     -
     -
     - 0
     -
     - 016-drc-undrawn-windows-layout-8
   * - ECO 1 on layout 8: one-cycle count, count registered with +1, count registered and incremented on the way out, count with its own stamp; repair with start cells free, kept from sizing, locked; reuse of layout cells limited by slack
     - working tree between 7f0b932 and 4d8324a
     - ECO routed, filled and extracted; sign-off ``frozen`` on the fourth attempt
     - -153.0, -478.6, -1,086 (placed), +89.9, +74.6, +79.0, +89.7 (flow)
     - 0 on the kept attempt
     - +13.0 (flow)
     - 0
     - 0
     - 16,628 (flow)
     - 017-eco1-layout-8
   * - release 1.2: record of ECO 1 by a sign-off run of its own, then ``make signoff-eco1 SIGNOFF_FLAGS=--release`` on a clean checkout
     - 83e105c (record), ad0d711
     - SIGNOFF PASS, 30 checks; own checks PASS
     - +101.7
     - 0
     - +11.5
     - 0
     - 0
     - 16,461
     - 018-release-1.2
   * - ECO 2 on ECO 1: first patch (refusal window of four edges) against the three cases, then the reset notice; layout with dead-net and scan-order fixes; whole sign-off run with ``--record``
     - working tree between f2e6c2d and ac31a6c
     - ECO routed, filled and extracted; sign-off FAIL on ``crossings`` only (entry moved, then PASS alone)
     - +89.5 (flow), +101.7 (sign-off)
     - 0
     - +13.0 (flow), +11.5 (sign-off)
     - 0
     - 0
     - 16,469
     - 019-eco2-eco1
   * - release 1.3: ``make signoff-eco2 SIGNOFF_FLAGS=--release`` on a clean checkout, with the ECO's figures recorded by the run of 019
     - 2973ffb
     - SIGNOFF PASS, 30 checks; own checks PASS
     - +101.7
     - 0
     - +11.5
     - 0
     - 0
     - 16,469
     - 020-release-1.3
   * - ECO 3 on ECO 2: first patch (clear of the returned notice's synchronizer) dropped at the testbench's bring-up, then the history of the notice; layout with a clock tree leaf and scan segment of the new registers' own clock; whole sign-off run with ``--record``
     - 4877175, figures in 37ee448
     - ECO routed, filled and extracted; SIGNOFF PASS, 29 checks; own checks PASS
     - +89.5 (flow), +101.7 (sign-off)
     - 0
     - +13.0 (flow), +11.7 (sign-off)
     - 0
     - 0
     - 16,470
     - 021-eco3-eco2
   * - release 1.4: ``make signoff-eco3 SIGNOFF_FLAGS=--release`` on a clean checkout, with the ECO's figures recorded by the run of 021
     - 37ee448
     - SIGNOFF PASS, 30 checks; own checks PASS
     - +101.7
     - 0
     - +11.7
     - 0
     - 0
     - 16,470
     - 022-release-1.4
