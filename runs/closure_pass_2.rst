Closure pass 2
==============

This pass takes both levels through the flow again with the fixes below,
each aimed at a miss of the closure pass ("Closure pass") at its cause. The
partition's layout is from commit 0b7d03f and the top's from commit 870e47d.
The figures of the final databases and of ``make signoff`` are at the end.

The top's rule-check and deck violations
----------------------------------------

The closure pass's routed top carried 34,028 violations of signoff's rule
check and 32,535 of the deck (corner spacing on M2 to M6, V1 enclosure by
M2), while the router had ended with one marker. The router's checker,
run on one 11 x 18 um window of each stored database, found none on the
router's own output (``5_2_route.odb``, ``5_3_fillcell.odb``) and 26,140 on
the final one. The database in between is the post-route ECO's: it read the
routed database, extracted it to time the swaps, and wrote it again.
Extraction drops the router's patches from the database in memory (sign-off's
own notes on the routing check say the same), so every patch was gone.

- ``eco.tcl`` now only chooses the swaps, on its own extraction, and writes
  them to ``eco_swaps.tsv``; ``eco_apply.tcl`` makes them in a session of
  its own, with no extraction, on the router's database. Both read the
  router's output, so a rerun of the stage starts from the same database.
- On the closure pass's routed top, the new stage made the same 428 swaps
  and the window that had 26,140 markers had none.
- The ECO also drives harder the nets of pins over 300 ps of slew (the
  limit is 320), by the same threshold-voltage swaps, and takes back any
  such swap that breaks hold.

Static drop at the top
----------------------

The closure pass read 23.0% of drop on VSS, 21.0% on VDD_SW and 12.2% on
VDD_AON against 1.8%. Its voltage map on VSS showed 64 mV at the cell
nearest a bump and 161 mV at the worst, so most of the drop lay between
the bumps and the grid and in the grid's top layers, not in the rails.
Each net had one 1.6 um strap every 25 um on M8 and on M9, 6.3 ohm a
square on layers of 0.4 ohm a square, and each bump fed a 1.6 um square of
one strap, up to 12.5 um from the nearest M8 strap of its net.

- M8 and M9 carry supply only. Their widest wire is 2 um, and wide wires
  keep 1 um apart, so each net now takes a 1.5 um strap every 5 um on both
  layers (1.3 ohm a square), with a via array at every crossing
  (``pdn_ore.tcl``). The 5 um pitch divides the bump pitch, so every bump
  stands over the same straps. An offset of 4 um left a channel on M8 at
  the east edge that pdngen could not repair (PDN-0179); 2 um is used.
- A bump is a 16 um pad over the straps. ``bump_sources.tcl`` writes, from
  the floorplan's grid, four feed points along every strap of the bump's
  net under its pad (48 on VDD_AON, 64 on VDD_SW, 120 on VSS) into the
  sign-off configuration, and the own check ``bumps`` writes them again
  from the present floorplan and finds them there; it fails on a point
  moved by 5 um.
- With the new grid, a scratch analysis of our own (OpenROAD's
  ``analyze_power_grid``, the closure pass's cell powers, the partition at
  its own run's 67.7 mW) still read 2.54% on VDD_SW and 2.15% on VSS. Its
  currents showed the partition's whole current entering its 13 VDD and
  13 VSS pins at one height, the middle of the block: the analysis feeds
  an instance's current into each pin shape at that shape's middle, and
  each of the partition's supply pins was one M7 strap the full height of
  the block. The cells under a strap draw their current along it, so the
  partition's view now writes each strap as abutting pieces of 20 um
  (``abstract.tcl``); their union is the strap. The top's grid vias onto
  the pins are the same with either view (494 on VDD_SW and 518 on VSS
  over the partition, each at the same place), and the partition's VSS is
  joined north once a strap (``pdn_pins.tcl``). The same scratch analysis
  then read 0.31% on VDD_SW, 1.20% on VSS and 1.31% on VDD_AON on the
  placed top.
- The placed partition's views and its routed views write the same files.
  ``make`` now builds the routed views after the placed ones, so a rerun of
  the placed views can no longer leave the top with them at its tree.

Slew on nets held by case analysis
----------------------------------

The flow times the functional mode, where ``test_mode`` is held low, and
repair skips a net whose value the case analysis fixes. The ``test_mode``
port net and the nets behind its first gates kept their placement's wires
and drivers: at the top the inverter of ``test_mode`` drove the sequencer's
gates with 927 ps of slew, and in the partition the port net reached 336
ps. Before global route, both levels now lift the case on ``test_mode`` for
one repair of slew and load and set it again (``constant_nets.tcl``). At
the top this repair found 28 nets over and put 53 buffers on them.

In the partition the same repair also splits nets of more than 48 loads and
buffers wires over 140 um, for the two other nets that missed: a 151 um
wire from an AND2x2 to its single load (368 ps) that the placement's
estimate had passed, and a 62-load enable (325 ps) whose driver was already
SLVT. Bounds of 32 loads and 100 um put in 1,966 buffers on 1,581 nets and
were taken back before global route had finished; 48 and 140 put in 745 on
510 nets.

The strip's clock
-----------------

The strip east of the partition holds the clamp enable's and the
finished-object registers. No top wire may cross the partition, so the
tree reached the strip's leaf over a repeater at the partition's corner, and
the closure pass clocked ``obj_done_q`` 85 ps after the mean of the port
registers. After the tree, ``strip_clock.tcl`` now feeds the repeater chain
into the strip's leaf from the tree level whose arrival comes nearest the
mean register arrival, measured on the placed tree: in this pass 917 ps
from ``clknet_1_1_0`` against a mean of 907 ps, and 1,072 ps from the leaf
level it had.

The bump feed points and their check
------------------------------------

The feed points of the sign-off configuration are written by
``flow/scripts/bump_sources.tcl`` from the floorplan's grid and checked by
the own check ``bumps`` inside ``make signoff``: it wrote them again from
this pass's floorplan and found them unchanged (PASS), and it fails on a
configuration with one feed point moved by 5 um (``check-bumps-fails``).

Routing demand
--------------

``flow/scripts/congestion_map.py`` draws the demand that the global
router's guides put on M2 to M7 against the tracks of each 2.28 um tile,
before the grid and the macros take their share. Global route had no
overflow at either level.

.. image:: ore_grt_demand.png

``ore``: the highest tile holds 98% of its tracks at 41.0 50.2 um, in the
south-west of the logic; 202 of 10,738 tiles are over 60% and 12 over 80%.
The partition (east) and the keep-out take no top wire.

.. image:: ore_lanes_grt_demand.png

``ore_lanes``: the highest tile holds 70% of its tracks; 60 of 5,063 tiles
are over 60% and none over 80%.

Results
-------

``make signoff`` ran end to end on the final databases of both levels
(layout pictures ``ore_final.png`` and ``ore_lanes_final.png``). The
figures below are sign-off's unless the row names an own check. The
figures moved from ``runs/signoff.csv``, and ``make record`` was not run on
this pass, so ``record`` fails at both levels; ``levels`` fails at the top
with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass
     - This pass
   * - ``ore_lanes`` verdict
     - OPEN (slew)
     - FAIL (record); open: clocks
   * - ``ore_lanes`` setup / hold, slow / fast corner
     - +5.9 / +5.2 ps
     - +10.1 / +5.0 ps
   * - ``ore_lanes`` pins over the slew limit
     - 16 (worst 368 ps)
     - 0
   * - ``ore_lanes`` clocks
     - pass
     - clock slew 118 ps at 3 pins (typical), port skew 62.8 ps at 1 register
   * - ``ore_lanes`` placed cells
     - 39,344
     - 40,462
   * - ``ore`` verdict
     - FAIL
     - FAIL (drc row stale, electrical row stale, levels, record); open: routing, ir, lvs, slack, clocks
   * - ``ore`` rule-check violations (``routing``)
     - 34,028
     - 0, and one short of VDD_AON to VSS on M8 at 262.7 13.4 um
   * - ``ore`` deck (``drc``)
     - 32,535 violations
     - pass
   * - ``ore`` LVS
     - 6 M2 shapes missing from the GDS
     - none missing; the same short
   * - ``ore`` static drop VSS / VDD_SW / VDD_AON
     - 23.0 / 21.0 / 12.2%
     - 2.04 / 0.37 / 2.01%
   * - ``ore`` setup, slow corner
     - -15.5 ps (10 endpoints)
     - -83.8 ps (1 endpoint, ``obj_tready`` to ``obj_done_q``)
   * - ``ore`` hold, fast corner
     - +0.3 ps
     - -3.0 ps (2 scan inputs in ``u_merge``)
   * - ``ore`` pins over the slew limit
     - 19 (worst 927 ps)
     - 0
   * - ``ore`` port-register skew
     - 85.1 ps at the slow corner (``obj_done_q``)
     - met at the slow corner; 48.6 ps (typical) and 51.8 ps (fast) at ``u_merge/g_miss[3].queue_tag``
   * - ``ore`` placed cells
     - 62,286
     - 62,959 (103,421 over both levels)
   * - flat timing (own check), setup slow / hold fast
     - -16.2 ps / met
     - -110.5 ps (func, 47 endpoints), -25.6 ps (func_iso, 46) / -3.0 ps
   * - isolation, power-sim, reset-x, scan-shift, clock-tree, assertions, bumps (own checks)
     - pass
     - pass (317 of 317 clamps in the strip on VDD_AON; 9,977 always-on registers, none turned unknown)
   * - targets (own check)
     - SLVT 17.6%, utilization 50.80%, placed 101,630
     - SLVT 17.5%, utilization 50.80%, placed 103,421

Misses and their causes
-----------------------

Each of the top's new misses was traced to its cause on this pass's
databases. The fixes were committed after the pass and go through layout in
the next one; none of them is in the figures above.

- Setup at ``obj_done_q`` (-83.8 ps). Placement's repair had buffered the
  finished-object gate's output while ``obj_done_q`` still stood west of the
  partition; when the register moved to the strip, its input ran from the
  gate in the strip round the partition and back through 26 repeaters
  (480 ps). The closure pass hid this behind the register's late clock (85
  ps after the mean), which the strip-clock step took away. Fix
  (``strip_buffers.tcl``): the register takes the gate's output directly,
  and the three buffers left without a load are removed; on this pass's
  placement the path then meets with 380 ps.
- The short of VDD_AON to VSS. The partition's grid counted its offsets
  from the partition's edges and the top's from the core's, so the
  partition's VSS straps, carried east to the strip by ``pdn_pins.tcl``,
  overlapped the top's VDD_AON straps on M8 (37 overlaps on the floorplan,
  which sign-off's trace reports as one short). Fix (``pdn_ore.tcl``): the
  partition's straps are put on the top's tracks, VSS over VSS; no shape of
  one net then overlaps another's on M7 to M9.
- Hold (-3.0 ps). The post-route ECO's setup swaps made a register of
  ``u_merge`` faster on a scan hop. Fix (``eco.tcl``): any swap on a failing
  hold path is taken back. On this pass's routed top the ECO then ends at
  -2.2 ps of setup and +1.5 ps of hold in the flow's own timing.
- Drop at the north edge (2.04% VSS, 2.01% VDD_AON). Only 13 cells read
  over 12.6 mV, all in the top row of the 10 um channels between the index
  SRAMs, where their clock buffers (BUFx24) stand beside the SRAMs' clock
  pins and an M5 strap ends 3 um short of the row. Rows 8 um further south
  read 5 to 9 mV. Fix (``post_cts_ore.tcl``): the four buffers move 8 um
  south.
- The top's port-register skew at the typical and fast corners (39 and 97
  registers of ``u_merge``'s miss queues clocked early) and the flat-timing
  misses other than ``obj_done_q`` are not yet traced.
- ``ore_lanes`` clocks: see ``signoff/pending``; the tree is the closure
  pass's and the leaf net's route took 186 um of wire for loads within
  18 x 51 um.
