Second full pass
================

Both levels again from the frozen RTL, with the scan outputs gated by
``test_mode`` at stitching and the fixes below, each found in the first full
pass. ``ore_lanes`` was built with the flow of commit 75af34b and its fill,
final database and views again at commit b2bc078 (below). ``ore`` was placed
and given its clock tree at commit 75af34b, routed at commit bd4e175 and
finished at commit 71523a8.
Every stage ran with 8 threads, the top's detailed routing with 14. Timing
figures are sign-off's unless a flow report is named.

Changes from the first pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Finding in the first pass
     - Change
     - Effect
   * - the partition's clock gate, an ICGx1 beside the clock port, drove
       104 um of wire to the partition's clock pin (231 ps of cell and 94 ps
       of wire at the slow corner), so the partition's registers were
       clocked 170 ps after the top's
     - after the tree the gate is an ICGx4 beside the partition's clock pin
     - top hold buffers 6,710 to 1,352; on the first pass's tree the two
       levels' registers came within 20 ps at both corners
   * - four nets crossed the partition at the top (clamp-enable repeaters and
       the strip's idle gate), 964 of 1,630 overflow
     - such nets are split by repeaters along the nearer channel after
       placement, after the tree's repair and before global route
     - no net crosses the partition; top overflow 525
   * - the partition's slew misses (68 pins) and setup (-49 ps) at sign-off,
       against a clean estimate at global route
     - repair after global route keeps 20% slew and capacitance margins and
       40 ps of setup margin
     - slew misses gone, setup -27 ps
   * - scan outputs followed unreset chain flops outside test
     - each scan output is ANDed with ``test_mode`` at stitching
     - the partition's gate-level runs, power and IR drop pass

The flow's own make ran the route goals side by side under a parallel make,
so fill read the previous run's routed database and the partition's first
final database of this pass was identical to the first pass's. Its sign-off
run, discarded, showed the same figures to the picosecond. Each route goal
now has its own call, the flow's make runs with ``-j1``, and fill, the final
database and the views were made again from this pass's route.

Partition
---------

``ore_lanes`` routed as in the first pass, with no overflow at global route.
Its detailed route fell from 15,980 markers after the router's first pass to
2,984, 2,485, 123, 18 and 0 after the sixth. Its sign-off run judged the
final database as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Second full pass
   * - placed cells
     - 44,875
     - 45,344
   * - hold buffers (tree, global route)
     - 4,901
     - 4,527 and 1,764
   * - setup WNS, slow corner
     - -49 ps, 73 endpoints
     - -27 ps, 7 endpoints (TNS -0.08 ns)
   * - hold WNS, fast corner
     - -3.8 ps
     - +3.0 ps
   * - pins over the slew limit, slow corner
     - 68
     - 0
   * - port-register skew, slow corner
     - 47.3 ps (limit 46.9)
     - 49.6 ps
   * - clock slew, typical corner
     - 68.9 ps (limit 60)
     - 74.4 ps
   * - gate-level runs, power, IR drop
     - fail (scan outputs)
     - pass: 67.9 mW, 0.51% (limit 0.6%)
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The scan outputs now leave through their ``test_mode`` gates with no buffer
before the port, which the electrical check's port-buffer rule rejects. Both
clock misses are at lane 1's ``beat_credit`` register.

Top
---

The top's placement and tree came out as below (flow estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - First full pass
     - Second full pass
   * - detailed placement, setup WNS / TNS
     - -175 ps / -3.0 ns
     - -66 ps / -0.97 ns
   * - clock tree after repair, setup WNS
     - -89 ps
     - -2.2 ps
   * - hold buffers after the tree
     - 6,710
     - 1,352
   * - nets split around the partition
     - none
     - 0 after placement, 3 after the tree, 2 before global route
   * - global route overflow
     - 1,630 (964 over the partition)
     - 525 (none over the partition)
   * - global route, setup WNS / TNS, no repair
     - -565 ps / -138.8 ns
     - -436 ps / -66.2 ns

The first global route of this pass still left one net across the
partition: a clamp-enable repeater west of it drove clamps in the strip and
one buffer in the north channel, and the router went straight over the
partition (241 of 781 overflow) rather than take the detour that the net's
box allowed. The split before global route now takes every net with pins on
both sides, and that route was stopped and run again.

The rest of the overflow lies north-west of the keep-out (x 90 to 100 um,
y 105 to 130 um), in the dispatcher's and the merge table's own nets: 295
and 124 of the nets reported there. It is local crowding, not a corridor
across the design.

At global route the worst paths are the long detours that the partition
forces. Repair after global route is still left out, as in the first pass
(DPL-0036):

- the clamp enable from ``u_power.iso_n_q`` to the object stream's clamps
  and on to ``obj_tdata`` (two-cycle path): -436 ps. The enable goes around
  the partition through four repeaters and then fans out to 317 clamps.
- the partition's idle flags through the strip's AND gate and around the
  partition to ``u_power.done_q``: -395 ps
- ``obj_tready`` into the partition: -135 ps
- ``scan_en`` to the APB counters' scan enables (one-period bound): -71 ps,
  and the snapshot counters in ``u_csr`` and the dispatcher's slots: -50 ps

Detailed routing of the top ran its 15 passes (16 with the first) with 14
threads, from 37,560 markers after the first to 12,646, 11,530, 2,653, 1,547
and 1,005 after the seventh, then slowly to 648 after the last, with one
thread working the last region for most of each late pass. 619 of the 648
lie in one 20 um square north-west of the keep-out (x 80 to 100 um, y 100 to
120 um), the spot where global route left its overflow: end-of-line
keep-out (240), shorts (234) and spacing, on M2 to M5. Routing took 2 h 48
min (peak 28 GB). The placement there has to thin out before the next pass, for example
with a partial placement blockage along the keep-out's north-west corner.

Sign-off
--------

``make signoff`` then ran end to end on the final databases: both levels
were up to date, so it wrote the hand-off views and ran ``signoff run
--record`` on ``ore_lanes`` and then ``ore``, beside the own checks. A first
attempt was stopped when the own checks could not compile the top's final
netlist: the channel repeaters' output nets had the repeaters' own names,
which Verilog forbids in one scope. The top's final step now renames those
30 nets, and the top's finish was run again before ``make signoff``.

``ore_lanes`` came out SIGNOFF OPEN: 24 checks pass, and slack, clocks and
electrical fail as pending lists them. ``ore`` comes out SIGNOFF FAIL, and its ``levels`` check is open while the
partition is. What it found, all in ``signoff/pending``:

- routing: the 648 router markers; DRC: 66 deck violations on M4 to M6,
  V4 and V5 around (97, 114) um; LVS: 19 shorts, and VSS open at the
  partition's M7 pins
- grid and macros: the partition's VSS pins on M7 are not joined to the
  top's VSS straps, so VSS is not in one piece and IR drop is not judged
  (it read 17.9% on VDD_AON and 21.1% on VDD_SW that way)
- slack: setup -323 ps at the slow corner (882 endpoints, worst
  ``u_power.local_rst_n`` to ``u_power.done_q``), the clamp enable to
  ``obj_tdata`` -287 ps, hold -20.6 ps at the fast corner (207 endpoints)
- electrical: 309 pins over the slew limit, and the scan outputs' missing
  port buffers
- gatesim: 0 of 24 items pass; the runs read fail from seed 3 on an
  assertion in lane 0 (``ore_lane.sv`` line 301), not yet diagnosed
- crossings: the top's crossing list was never judged before and lacks 735
  entries; structure: ``apb_penable`` is not read
- clocks: port-register skew 94.5 ps (limit 46.9 ps, 388 of 9,271 port
  registers) and clock slew 233 ps (limit 60 ps) at nine pins. The own
  clock-tree check passes: it reports skew and insertion delay with no bar
  of its own, and judges clock slew only where the constraints limit it,
  which they do not.
- size: 58,392 cells against 51,000; mutants: 25 of 30, as before

Lines from sign-off of ``ore``::

  fail setup/func/SS: -0.32345 ns (at least 0), u_power.local_rst_n$_DFF_P_/QN to u_power.done_q$_SDFF_PN0_/D; 882 of 31171 endpoints miss
  fail hold/func/FF: -0.020649 ns (at least 0), u_index/upd_b_entry[25]$_DFFE_PP_/QN to u_index/g_way[2].u_sram/u_macro/wd_in[25]; 207 of 30406 endpoints miss
  fail opens: 1 of 69615 nets open: VSS (u_lanes/VSS on M7 at 126.104 102.906 um does not reach port VSS)
  fail drop/VDD_AON: 17.945 % (at most 1.8), 126 mV at clkbuf_leaf_338_clk_core (225.774, 201.69)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final databases
   * - ``isolation``
     - pass: 317 nets leave VDD_SW, 317 clamps, all in the strip on VDD_AON
   * - ``power-sim``, ``reset-x``, ``scan-shift``
     - pass (the scan outputs are now low outside test)
   * - ``clock-tree``
     - pass
   * - ``assertions``
     - pass, 12 of 12 runs
   * - ``targets``
     - SLVT 15.0% and utilization 52.03% pass; 114,112 placed instances
       fail
   * - ``flat-timing``
     - fails: setup -323.5 ps (``func``) and -87.8 ps (``func_iso``) at the
       slow corner, hold -20.6 ps at the fast corner in every mode

In ``make signoff`` the flat-timing check stopped on a clock tree's dummy
loads, whose outputs have no net, and so failed without figures. The check
now passes over a driver without a net, and the figures above are from
``make check-flat-timing`` run again on the same databases right after.

Not run or not judged
---------------------

- No ECO after routing at either level, and no repair after the top's
  global route.
- The top's IR drop, since its VSS is open.
- The SPEF read in the first attempt warned on the channel repeaters' nets
  (a net and an instance of one name); the rerun of the top's finish wrote
  them apart.
