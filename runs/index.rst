Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Trial placement, ``ore_lanes``
     - a109a3d
     - detailed placement
     - -230
     - -6.5
     - +12
     - not routed
     - not run
     - 17,476 um2, 36,511 cells
   * - Trial placement, ``ore``
     - a109a3d
     - detailed placement
     - -328
     - -82.9
     - +30
     - not routed
     - not run
     - 39,147 um2, 65,596 cells
   * - Lane count, ``ore_lanes`` with three lanes
     - c4a8ff8
     - synthesis
     -
     -
     -
     -
     -
     - 27,876 cells
   * - Three-lane placement, ``ore_lanes``
     - da62304
     - detailed placement
     - -130
     - -1.22
     - -11.7
     - not routed
     - not run
     - 13,592 um2, 31,051 cells
   * - Three-lane placement, ``ore``
     - da62304
     - detailed placement
     - -159
     - -16.9
     - +5.8
     - not routed
     - not run
     - 37,163 um2, 64,036 cells
   * - First full pass, ``ore_lanes``
     - 14b729c
     - GDS, sign-off
     - -49
     - -1.04
     - -3.8
     - 0 after 9 iterations
     - 0 router, deck pass
     - 5,414 um2, 44,875 cells
   * - First full pass, ``ore``
     - e6d9f9a
     - detailed routing, not finished
     - -565 (global route, flow estimate)
     - -138.8
     - not reached
     - 1,630 left after 15 iterations
     - 12,742 router markers after the second pass
     - not reached

   * - Second full pass, ``ore_lanes``
     - 75af34b, b2bc078
     - GDS, sign-off OPEN
     - -27
     - -0.08
     - +3.0
     - 0
     - 0 router, deck pass
     - 5,458 um2, 45,344 cells
   * - Second full pass, ``ore``
     - 75af34b, bd4e175, 71523a8
     - GDS, sign-off FAIL
     - -323
     - -18.1
     - -20.6
     - 525 left after 15 iterations
     - 648 router markers, 19 shorts
     - 114,112 placed instances over both levels
   * - Tag pool, ``ore``
     - df0fb76
     - synthesis
     -
     -
     -
     -
     -
     - 48,874 cells without the partition (53,994 before, same script)
   * - Closure pass, ``ore_lanes``
     - 082c7b4
     - GDS, sign-off OPEN
     - +5.9
     - 0
     - +5.2
     - 0
     - 0 router, deck pass
     - 5,042 um2, 39,344 cells
   * - Closure pass, ``ore``
     - c6f0d0c
     - GDS, sign-off FAIL
     - -15.5
     - -0.09
     - +0.3
     - 0
     - 1 router marker, 34,028 rule-check and 32,535 deck violations
     - 9,195 um2, 62,286 cells (101,630 over both levels)
   * - Closure pass 2, ``ore_lanes``
     - 0b7d03f
     - GDS, sign-off FAIL (record; clocks open)
     - +10.1
     - 0
     - +5.0
     - 0
     - 0 router, deck pass
     - 5,168 um2, 40,462 cells
   * - Closure pass 2, ``ore``
     - 870e47d
     - GDS, sign-off FAIL
     - -83.8
     - -0.08
     - -3.0
     - 0
     - 0 router, rule check 1 short, deck pass
     - 9,267 um2, 62,959 cells (103,421 over both levels)
   * - Closure pass 3, ``ore``
     - 3ba567d
     - GDS, sign-off OPEN (hold, drop, levels)
     - +3.5
     - 0
     - -3.3
     - 0
     - 0 router, rule check, deck and LVS pass
     - 9,216 um2, 62,511 cells (102,973 over both levels)
   * - Closure pass 4, ``ore_lanes`` (layout of closure pass 2, ECO again)
     - 9557986
     - GDS, sign-off OPEN (clocks)
     - +14.8
     - 0
     - +5.0
     - 0
     - 0 router, deck pass
     - 5,168 um2, 40,462 cells
   * - Closure pass 4, ``ore``
     - 9557986
     - GDS, sign-off FAIL (clocks, electrical; slack open)
     - +15.7
     - 0
     - -1.7
     - 0
     - 0 router, rule check, deck and LVS pass
     - 9,336 um2, 64,280 cells (104,742 over both levels)
   * - Closure pass 5, ``ore_lanes`` (tree and routing again)
     - 27007d0
     - GDS, sign-off OPEN (clocks)
     - +7.0
     - 0
     - +3.3
     - 0
     - 0 router, deck pass
     - 5,158 um2, 40,325 cells
   * - Closure pass 5, ``ore``
     - 27007d0
     - GDS, sign-off OPEN (routing, clocks, levels)
     - +16.0
     - 0
     - +3.5
     - 0
     - 1 router marker (M3 spacing), deck and LVS pass
     - 9,211 um2, 62,607 cells (102,932 over both levels)
   * - Closure pass 6, ``ore_lanes`` (tree, routing and ECO again)
     - a3dd5d0
     - GDS, SIGNOFF PASS
     - +14.7
     - 0
     - +5.8
     - 0
     - 0 router, deck and LVS pass
     - 5,267 um2, 41,792 cells
   * - Closure pass 6, ``ore``
     - a3dd5d0
     - GDS, sign-off OPEN (clocks, electrical)
     - +13.4
     - 0
     - +2.0
     - 0
     - 0 router, deck and LVS pass
     - 9,226 um2, 62,812 cells (104,604 over both levels)
   * - Closure pass 7, ``ore_lanes`` (clean checkout, empty build folder)
     - 3bd9709
     - GDS, SIGNOFF PASS
     - +15.6
     - 0
     - +2.8
     - 0
     - 0 router, deck and LVS pass
     - 5,232 um2, 41,339 cells
   * - Closure pass 7, ``ore`` first tree (stopped: strip clock on a shared leaf)
     - 3bd9709
     - global route, stopped
     -
     -
     -
     -
     - not run
     -
   * - Closure pass 7, ``ore``
     - e239447
     - GDS, sign-off OPEN (electrical)
     - +17.9
     - 0
     - +3.7
     - 0
     - 0 router, deck and LVS pass
     - 9,224 um2, 62,539 cells (103,878 over both levels)
   * - Closure pass 7, ``ore`` from global route again (scratch build)
     - 0205221
     - GDS, SIGNOFF PASS
     - +17.4
     - 0
     - +3.3
     - 0
     - 0 router
     - 9,226 um2
   * - Closure pass 8, ``ore_lanes`` (one ``make signoff`` of a clean checkout)
     - 6beef49
     - GDS, SIGNOFF PASS, ``--release`` PASS
     - +15.6
     - 0
     - +2.8
     - 0
     - 0 router, deck and LVS pass
     - 5,232 um2, 41,339 cells
   * - Closure pass 8, ``ore`` (same run; flat timing failed on the slow corner's SDC)
     - 6beef49
     - GDS, SIGNOFF PASS (``--release`` and ``--record``)
     - +17.4
     - 0
     - +3.3
     - 0
     - 0 router, deck and LVS pass
     - 9,226 um2, 62,544 cells (103,883 over both levels)
   * - Release 1.0, ``ore_lanes`` (one ``make signoff`` of a clean checkout)
     - 64d951c
     - GDS, SIGNOFF PASS, ``--release`` PASS
     - +15.6
     - 0
     - +2.8
     - 0
     - 0 router, deck and LVS pass
     - 5,232 um2, 41,339 cells
   * - Release 1.0, ``ore`` (same run; every own check passes but targets, open)
     - 64d951c
     - GDS, SIGNOFF PASS, ``--release`` PASS
     - +17.4
     - 0
     - +3.3
     - 0
     - 0 router, deck and LVS pass
     - 9,226 um2, 62,544 cells (103,883 over both levels)
   * - Area recovery trials, R3, ``ore_lanes`` (its own sign-off)
     - 65769e4
     - GDS, SIGNOFF PASS
     - +22.4
     - 0
     - +1.3
     - 0
     - 0 router, deck and LVS pass
     - 4,459 um2, 30,311 cells
   * - Area recovery trials, T4, ``ore`` (against R2's views)
     - 6b11a3d
     - global route, stopped in hold repair (DPL-0036)
     - -1.7
     -
     - -45
     - 0
     - not routed
     - 53,910 cells after the tree
   * - L1, ``ore_lanes``
     - edd4290
     - routed
     - +15.4 (flow)
     -
     - +1.5 (flow)
     - 0
     - 0 (router)
     - 4,473 um2 of standard cells
   * - L1, ``ore``
     - edd4290
     - global route's hold repair, stopped
     - -14.0
     - -0.65
     - -69.0
     - not read
     - not routed
     -
   * - L2, ``ore_lanes``
     - aae6061
     - global route, stopped in detailed route
     - -58.4
     -
     - +10.0 (flow)
     - not read
     - not routed
     - 31,471 cells in synthesis
   * - L3, ``ore_lanes``
     - e2adb31
     - global route
     - -25.5 (flow)
     -
     - -44.0 (flow)
     - not read
     - not routed
     -
   * - L4, ``ore_lanes``
     - b3e2c02
     - global route, stopped in detailed route
     - -25.5 (flow)
     -
     - -44.0 (flow)
     - 0
     - not routed
     -
   * - L5, ``ore_lanes``
     - e93f120
     - global route; detailed route not ended
     - +10.9 (flow, global route)
     -
     - +10.1 (flow, global route)
     - 0
     - 7 (router, not ended)
     -
   * - L6, ``ore_lanes`` (a branch that did not land)
     - not landed
     - GDS, SIGNOFF FAIL (electrical: 88 SE pins at 339 ps)
     - met (sign-off)
     -
     - met (sign-off)
     - not kept
     - not reached
     -
   * - L6, ``ore`` (same run)
     - not landed
     - GDS, SIGNOFF FAIL (electrical, slack, clocks, crossings, exceptions, routing)
     - -1.8
     -
     - -18.5
     - not kept
     - 2 (router, M5 and M6 at the keep-out)
     -
   * - L7, ``ore_lanes``
     - 61c3764
     - global route, stopped in its incremental route after the repair
       (``GRT-0232`` in ``make signoff`` of d41ae28)
     - +25.8 (flow, before the incremental route)
     -
     - -70.5 (flow)
     - 0 at the first route, not cleared after the repair
     - not routed
     - 32,353 cells in synthesis
   * - L8, ``ore_lanes`` (first run, without the repairs after hold)
     - not landed (first form of 320042d)
     - global route
     - -525.2 (flow, end of stage)
     -
     - -12.6 (flow, end of stage)
     - 0
     - not routed
     - 38,110 cells
   * - L8, ``ore_lanes``
     - 320042d
     - detailed route, stopped in its first optimization iteration
     - -335.9 (flow, end of stage)
     - -2.1
     - -27.8 (flow, end of stage)
     - 0
     - 14,020 (router, stopped)
     - 38,226 cells, 14,853 um2
   * - L9, ``ore_lanes`` (band taken out again in 5d769ef)
     - 25cb5c1
     - first global route, stopped with ``GRT-0116``
     - +0.1 (flow, after the tree)
     -
     - -15.9 (flow, after the tree)
     - 1,039
     - not routed
     - 828,810 um of global route wire (L8: 660,441)
   * - L9, ``ore_lanes``, band 20 um wide
     - not landed
     - global route, stopped in its incremental route after the repair
     - +0.3 (flow, after the tree)
     -
     - -9.5 (flow, after the tree)
     - 0 at the first route
     - not routed
     - 1,515 buffers in the repair after the first route (L8: 371)
   * - L10, ``ore_lanes``, west edge registers two tree levels up
     - not landed
     - clock tree
     - +0.3 (flow, after the tree)
     -
     - -59.6 (flow, after the tree)
     - not routed
     - not routed
     - west edge registers up to 35.2 ps after the mean (fast)
   * - L11, ``ore_lanes``
     - 9c6e325 (RTL of 61c3764)
     - global route
     - -104.3 (flow, end of stage)
     -
     - -20.9 (flow, end of stage)
     - 0
     - not routed
     - L8's tree database
   * - L12, ``ore_lanes``
     - 2680745
     - first global route, stopped with ``GRT-0116``
     - -14.8 (flow, after the tree)
     -
     - -22.7 (flow, after the tree)
     - 94
     - not routed
     - 32,702 cells in synthesis, 730,936 um of global route wire
   * - L12, ``ore_lanes``, 15% off M2 to M7
     - 0fd95bd
     - global route stage, stopped in its setup repair
     - -59.7 (flow, stopped repair at global route)
     -
     - -22.7 (flow, after the tree)
     - 0
     - not routed
     - 680,598 um of global route wire; the repair started from -225.9
   * - L13, ``ore_lanes``, hold trim after the tree
     - 35cbe4b (RTL of 2680745)
     - global route stage
     - +0.03 (flow, after the tree); -120.3 (flow, global route, after its hold repair)
     -
     - -22.7 (flow, after the tree); +7.0 (flow, global route)
     - 0
     - not routed
     - 15 hold buffers trimmed after the tree; 678,907 um of global route wire
   * - Top probe, ``ore``, partition views from L13's tree
     - 7e6c538
     - global route stage
     - -21.1 (flow, end of stage)
     -
     - +10.0 (flow, end of stage)
     - 0
     - not routed
     - worst path from the core reset synchronizer to ``obj_tvalid``; 645,376 um

Each run that decided something has a record beside this table: Trial
placement, Lane count, Three-lane placement, First full pass, Second full
pass, Tag pool, Closure pass, Closure pass 2, Closure pass 3, Closure pass
4, Closure pass 5, Closure pass 6, Closure pass 7, Closure pass 8 and
Release 1.0, with the domain results in their own record; "Cell breakdown
of release 1.0" and "Area recovery trials" belong to release 1.1, and
"Repair trials" to the RTL repairs after it. "Hand-off from
the netlists" (commit 70d3a02) wrote the Liberty views again from release
1.0's databases, with no layout stage, so it has a record but no row.
