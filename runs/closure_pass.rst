Closure pass
============

This pass takes both levels through the flow again with the fixes below,
each aimed at a miss of the second full pass ("Second full pass") at its
cause. The figures of the final databases and of ``make signoff`` are at the
end.

Partition hold and the SRAM clocks
----------------------------------

The second pass put 4,527 hold buffers into ``ore_lanes`` after the tree and
1,764 more after global route. We counted the loads of the tree step's hold
buffers on its database: 2,245 sat on scan inputs (``SI``), 510 on flop data
inputs and most of the rest in chains in front of those. Of the 2,239 scan
inputs with a hold buffer, 2,130 took their data from a flop behind another
clock gate: the chains ran by location through the lanes' entry gates, and
every hop between two gated branches shifted across their skew.

- Scan stitching keeps each clock gate's flops together and orders the
  gates' groups by location (``scan_stitch.tcl``).
- Each SRAM gets a BUFx24 of its own beside its clock pin, fed one tree
  level above the register leaf nearest to it (``post_cts.tcl``,
  ``SRAM_CLOCK_LEVELS``). In the second pass the SRAM pins hung on register
  leaves: lane 1's ``beat_credit`` leaf also drove two SRAMs up to 50 um
  away, which gave that register 74.4 ps of clock slew and the partition's
  port-register skew miss.
- Two levels above the leaf clocked the SRAMs so early that the tree step's
  hold repair ran out of buffers (RSZ-0060) on the second pass's placement,
  so one level is used.

.. list-table:: Hold buffers in ``ore_lanes``
   :header-rows: 1

   * - Run
     - After the tree
     - After global route
   * - Second full pass
     - 4,527
     - 1,764
   * - SRAM clock buffers only, on the second pass's placement
     - 3,845
     - not run
   * - This pass (SRAM clock buffers and chains by clock gate)
     - 1,742
     - 751

The scan outputs of both levels now leave through a BUFx4f beside the port,
after their ``test_mode`` gate.

The top's power grid
--------------------

The partition's VSS pins on M7 met only its own M8 and M9 straps, which the
top's grid did not reach, so 28 shapes were cut off. ``pdn_pins.tcl`` now
carries each of the 13 VSS pins north on M7 to the top's VSS strap on M8
above the partition, and each of the partition's 8 VSS straps on M8 east to
the strip's VSS strap on M7, found by query. ``check_power_grid`` on the new
floorplan database finds every shape of VSS, VDD_AON and VDD_SW connected.
It also showed a tap below the keep-out without VSS: the rail of the row
that touches the keep-out was cut by pdngen, so that row is now split around
the keep-out too.

The 13 differences between the partition's LEF and the top's copy of it
were the obstructions' south edge (1.057 um in the placed view, 0.043 um in
the routed one). The view now writes every obstruction as the outline.

The top's size and the crowding north-west of the keep-out
----------------------------------------------------------

Of the 1,945 nets whose pins spanned the 20 um square north-west of the
keep-out in the second pass, 1,005 were the merge table's and 690 the
dispatcher's own, and only 34 reached the partition. The crowding was the
two units' logic folded round the keep-out's corner, not the partition's
pins.

- The shared tag pool ("Tag pool" run record) stores each tag once and
  carries descriptor indices through the dispatcher.
- A partial placement blockage of 40% density, 15 um wide, on the
  keep-out's west, north and south sides was tried and taken out again:
  global placement counted its fill as fixed area inside the always-on
  strip's region (1,219 um2 in 1,088 um2) and diverged (GPL-0305).

Timing at its cause
-------------------

- The clamp enable is registered in the always-on strip
  (``clamp_enable_q``) and ``obj_done`` is registered beside the object
  ports (``obj_done_q``), both placed in the strip's group by the floorplan.
  The clamp path is one cycle now, and its multicycle exception is gone.
- Repair after the top's global route runs again. Before each legalization
  cells over a macro or a keep-out are moved across the nearest edge
  (``evict_cells.tcl``), which removes the cause of DPL-0036.
- A post-route ECO stage swaps threshold voltages on failing paths
  (``eco.tcl``). An ECO that added cells and routed them again left the
  partition with over a million violations in its first detailed-route
  pass, and the resizer's own swap move crashed in the global router's
  callbacks, so the swaps are made by ``replace_cell`` with the outlines
  checked. On the second pass's routed partition it took setup from
  -27.4 ps to +13.9 ps with 68 swaps (flow timing on its own extraction).

Function
--------

- The top's gate-level runs failed because the partition's assertions were
  evaluated before any reset had reached the partition: from a random start
  the partition was clocked with ``sw_rst_n`` and its synchronizer high. The
  netlists matched the RTL at every edge of the top's ports once the
  partition's reset had acted. The assertions are now armed at their first
  edge in reset.
- APB accesses complete in the access phase, with one wait state.
- The top's crossing list names every synchronizer and handshake, and the
  SDC bounds only those paths between the two clocks.

``ore_lanes`` results
---------------------

The partition was routed with 0 router violations; the post-route ECO found
setup +5.9 ps and hold +5.2 ps on its own extraction and changed nothing.
``signoff run signoff/ore_lanes.toml --record`` on the layout built from
commit 082c7b4 gives SIGNOFF OPEN, 26 checks passing, with only the slew
limit pending::

    fail slew/func/SS: 16 pins over; worst g_lane[2].u_lane/_08980_/B 0.3681 ns (at most 0.32),
         _1007_/A 0.3414 ns (at most 0.32)
    SIGNOFF OPEN ore_lanes (not signed off): 26 passed; open: electrical

.. list-table:: ``ore_lanes``, second full pass against this pass
   :header-rows: 1

   * - Figure
     - Second full pass
     - Closure pass
   * - placed cells (``placed_cells``)
     - 45,344
     - 39,344
   * - hold buffers, tree and global route
     - 6,291
     - 2,493
   * - setup slack, slow corner
     - -27 ps
     - +5.9 ps
   * - hold slack, fast corner
     - +3.0 ps
     - +5.2 ps
   * - port-register skew, slow corner
     - 49.6 ps
     - 33.2 ps
   * - clock slew, typical corner
     - 74.4 ps
     - 41.8 ps
   * - pins over the slew limit
     - 0
     - 16 (worst 368 ps)
   * - scan outputs without a port buffer
     - 2
     - 0
   * - IR drop, VDD and VSS
     - 0.51%
     - 0.51% and 0.50%
   * - power, sustained workload
     - 67.9 mW
     - 67.7 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24

``ore`` results
---------------

The top was taken from synthesis to GDS with the commits up to c6f0d0c
(flow inputs) and routed with 14 threads. Three stops on the way were fixed
at their cause and are in the history:

- The tree step found a channel repeater's name taken, because repair had
  left a net that was split after placement crossing the partition again.
- After the tree and after global route, the clock buffer, a load and two
  setup-repair buffers stood in the strip or over the partition, where the
  detailed placer could not reach a row (DPL-0036). Cells in the strip now
  join its group, and setup and hold repair run in two steps with
  legalization through the hooks between.
- A first global route missed setup by 562 ps on the clamp path, because the
  scan swap had made ``clamp_enable_q`` anew outside the strip's group and
  global placement left it 250 um west of the clamps. It is moved into the
  strip before legalization now.

Global route ended with no overflow on any layer (525 in the second pass),
setup +8.4 ps in the flow's report after repair, and 775 plus 406 hold
buffers. Detailed routing went 28,258, 7,196, 635, 124, 60 and down to 1
marker in 15 passes (about 36 minutes), against 648 left in the second pass.
The post-route ECO found setup -63.4 ps on its own extraction and swapped 428
cells, to -54.1 ps; the rest of the failing paths had no faster cell.

``make signoff`` ran end to end on these databases. ``ore_lanes`` is OPEN
(slew), and ``ore`` fails::

    SIGNOFF FAIL ore (not signed off): 16 passed; failed: gatesim, size,
      structure, macros, grid, record; open: routing, ir, drc, lvs, slack,
      clocks, electrical, levels

The failures under gatesim, size, structure, macros and grid are their
pending rows, which nothing fails any more: gate-level runs 24 of 24, 52,295
cells against 66,000, ``apb_penable`` read, the partition's LEF equal to the
layout's copy and VSS in one piece. ``record`` failed because the figures
moved; ``signoff run signoff/ore.toml --record`` was run afterwards on the
same databases and wrote the top's figures to ``runs/signoff.csv`` (it read
the pending list from before the rows above were removed, so it repeats the
same verdict).

.. list-table:: ``ore``, second full pass against this pass
   :header-rows: 1

   * - Figure
     - Second full pass
     - Closure pass
   * - synthesized cells (flow)
     - 64,672
     - 57,561
   * - cells at sign-off (buffers and ties aside)
     - 58,392
     - 52,295
   * - placed cells
     - 68,768
     - 62,286
   * - global-route overflow
     - 525
     - 0
   * - router markers after 15 passes
     - 648
     - 1
   * - setup, slow corner
     - -323 ps
     - -15.5 ps
   * - hold, fast corner
     - -20.6 ps
     - +0.3 ps
   * - port-register skew, slow corner
     - 94.5 ps
     - 85.1 ps (2 registers)
   * - clock slew, typical corner
     - 233 ps
     - 28.2 ps
   * - pins over the slew limit, slow corner
     - 309
     - 19
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - unlisted crossings
     - 735
     - 0
   * - IR drop
     - not judged
     - 23.0% VSS, 21.0% VDD_SW, 12.2% VDD_AON
   * - rule-check violations on the routed database
     - not counted alike
     - 34,028
   * - deck violations
     - 66
     - 32,535

The worst setup path runs from ``u_dispatch/read_desc[10]`` through the tag
pool's row select in the merge table to ``u_dispatch/rsp_tag[14]``: the pool
moved the 32-row select into the response path. The worst slew is the
``test_mode`` net and the gates that OR it into the sequencer's outputs.

What failed or went unchecked
-----------------------------

- The routed top carries 34,028 rule-check violations and the deck 32,535,
  mostly corner spacing on M2 and M3 and V1 enclosure by M2, while the
  router counted 1. Only 208 of 2,000 sampled violations lie within 1.5 um
  of an ECO-swapped cell. The cause is not found.
- Static IR drop fails on every supply at the top; the grid and the bump
  plan were not changed in this pass.
- Six M2 shapes of the database are missing from the GDS (LVS gds/wires).
- The partition's 16 slew pins and the top's 19 are not repaired.
- Both levels place 101,630 cells against about 48,000 after the three
  planned attempts (lane count, tag pool, SRAM clocking).
- A congestion picture of the top at global route was not produced: the
  GUI's estimated-congestion heat map stayed empty in the offscreen session.
  Global route's own report is above (0 overflow on M2 to M7).
