Closure pass 4
==============

This pass takes the top through the flow again from its floorplan, with
the three misses of closure pass 3 that sit at the top traced to their
causes. The partition keeps the layout of closure pass 2; only its
post-route ECO ran again, with the corrected margins below. Three trials on
the partition's clock tree and one on the top's grid were stopped and are
recorded here, since each changed what the next step was.

Causes and fixes
----------------

Static drop in the channels between the index SRAMs. The drop along the
rails from the only M5 strap pair of a channel (at its east side) to a
clock buffer 4.4 um west of it was 6.6 mV of the 14 mV worst:

::

    clkbuf_5_8__f_clk_core_regs  29.646 140.94  14.04 mV
    u_index/_5606_               30.618 140.94  12.67 mV
    u_index/_7271_               33.210 140.94   8.69 mV
    PHY_EDGE_ROW_518_2_Right_721 34.614 140.94   7.36 mV

``pdn_ore.tcl`` now adds one more VDD_AON/VSS pair on M5 through each of the
two channels (at 31.1 and 79.7 um), halfway between two of the grid's pairs.

Hold at ``prd_ready`` to ``u_reader/prd_valid``. The post-route ECO made
threshold-voltage swaps for setup and slew only. It now also moves
combinational cells on a failing hold path to the next slower threshold
voltage where the worst setup path through the cell keeps 30 ps, and takes
a round back whole if setup falls under its margin. Two faults in the ECO
were found on the way: its setup and hold margins were compared in seconds
against a report in ps, so setup swaps stopped at 0 ps rather than at the
margin; and swaps made while a list of paths was still in use left the
timer with stale paths and crashed it (``Assertion '__n < this->size()'``).
Both are fixed. On the routed top of closure pass 3, the new ECO took the
flow's own hold figure from -11.1 to -6.9 ps (432 swaps, setup +7.3 ps);
what it left was a scan input whose hold buffers were already of the
slowest threshold voltage, a path that sign-off does not time in the
functional modes.

Flat timing. The flat timing of both final netlists read 11.6 ps less than
the flow's timing with the partition's views on the worst path
(``pd_tid[3]`` to ``u_dispatch/entry_beats[16]``), so the top's ECO now
keeps 20 ps of setup (the partition's keeps 5 ps).

Strip clock. With the grid change alone, the top's global route left 242
overflow on M6, all of it one clock net (``net9717``) taken straight over
the partition: the tree's wire repair had put the strip's leaf and a leaf
west of the partition (``clkbuf_leaf_172``) on one repeater at 117 um, and
the strip's clock hook then moved that shared repeater. In closure pass 3
the repeater in front of the strip's leaf stood at the partition's
south-east corner and drove that leaf alone. ``strip_clock.tcl`` now gives
the strip's leaf a repeater of its own in the south channel at that corner,
and moves only repeaters that drive nothing else. Global route then had no
overflow.

Trials that were stopped
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Why it was stopped
   * - partition tree with leaves held to 30 um (``CTS_CLUSTER_DIAMETER``)
     - hold repair after the tree ran out at 6,865 buffers (RSZ-0060), with
       -53 ps left at the buffer SRAMs' write data
     - the SRAMs' clock, hung one level above their nearest register leaf,
       no longer led the registers that write them
   * - partition registers more than 30 um from their leaf buffer moved to a
       copy of it (11 copies), routed and signed off
     - SIGNOFF FAIL: port-register skew 51.7 ps at 14 registers of lane 1's
       residue group (one before), clock slew 105 ps at one pin, and the
       ``test_mode`` port net routed with 252 um of wire missed the slew
       limit (425 ps) at two pins
     - the residue group's registers of lane 1 lie over 182 um of the
       partition's height; its subtree, not a far leaf, makes them late
   * - each partition clock gate whose registers lie more than 60 um apart
       split by place (9 copies)
     - the tree's mean arrival fell by 28 ps, and the SRAMs' write data
       missed hold by 70 ps before repair (6,617 hold buffers)
     - the SRAM clock level is chosen against the old tree; stopped after
       the tree
   * - top M5 straps every 2.7 um
     - M3 lost 3.6% and M5 6% of their tracks to the via stacks, and global
       route left 242 overflow on M6
     - the overflow came from the strip clock (above), but the narrower
       change was kept

Results
-------

``make signoff RECORD=--record`` ran end to end on the final databases
(partition layout of closure pass 2 with its ECO rerun, top from commit
9557986), with the figures written to ``runs/signoff.csv``. The pending list
still held the row for the top's drop when the top's run began, and a row
under which nothing fails counts as a failure, so the top's ``ir`` check
reads FAIL although every drop passed; the row was removed after the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass 3
     - This pass
   * - ``ore_lanes`` verdict
     - OPEN: clocks
     - OPEN: clocks (residue[178], unchanged)
   * - ``ore_lanes`` setup / hold
     - +10.1 / +5.0 ps
     - +14.8 / +5.0 ps (ECO: 335 swaps)
   * - ``ore`` verdict
     - OPEN (ir, slack, levels)
     - FAIL: clocks, electrical, ir (the stale row); open: slack, levels
   * - ``ore`` setup, slow corner
     - +3.5 ps
     - +15.7 ps
   * - ``ore`` hold
     - -3.3 ps (``prd_ready`` to ``u_reader/prd_valid``)
     - -1.7 ps at the fast and -0.3 ps at the typical corner, two scan-chain hops in ``u_dispatch``; ``prd_ready`` met
   * - ``ore`` static drop VSS / VDD_AON / VDD_SW
     - 2.01 / 1.88 / 0.46%
     - 1.44 / 1.69 / 0.46% (VDD_AON worst at ``strip_clock_repeater``)
   * - ``ore`` slew limit
     - met
     - 5 pins over, all on the clock port's net: ``strip_clock_repeater/A`` 493 ps, ``clkbuf_regs_0_clk_core/A`` 407 ps
   * - ``ore`` port-register skew / clock slew
     - met
     - 158 ps (66 of 9,075: the strip's two registers 159 ps and 64 merge-table tag registers 47 to 55 ps before the mean) / 61.9 ps at one pin at the typical corner
   * - ``ore`` rule check, deck, LVS, routing
     - pass
     - pass (router: 0 violations after 15 passes)
   * - ``ore`` global route overflow
     - 0
     - 0
   * - ``ore`` placed cells
     - 62,511
     - 64,280 (104,742 over both levels)
   * - flat timing (own check), setup slow / hold fast
     - -8.1 / +2.3 ps
     - -13.1 ps (11 endpoints, ``pd_tid[3]`` to ``u_dispatch/entry_beats[16]``) / -1.7 ps (the two scan hops)
   * - isolation, power-sim, reset-x, scan-shift, clock-tree, assertions, bumps (own checks)
     - pass
     - pass

Static drop at the top (``signoff`` ir):

::

    drop/VSS      1.4397 % (at most 1.8), 10.1 mV at clkbuf_leaf_261_clk_core_regs (4.59, 187.38)
    drop/VDD_AON  1.694 % (at most 1.8), 11.9 mV at strip_clock_repeater (257.58, 5.13)
    drop/VDD_SW   0.45843 % (at most 1.8), 3.21 mV at u_lanes (191.8, 109.548)

.. image:: ore_grt_demand.png

Routing demand at global route (``congestion_map.py``): the highest tile
holds 87.4% of its tracks at 52.4 47.9 um; 212 of 10,738 tiles are over 60%
and 9 over 80%. Global route had no overflow.

What failed, and why
--------------------

The strip's clock hook chose the clock port's own net as the feed of the
new corner repeater, because on the placed tree its estimate came nearest
the mean arrival (898.4 against 909.6 ps). Routed, the wire round the
partition from the port's net loaded the port and the root buffer over the
slew limit, and clocked the strip's two registers 159 ps before the mean.
Another 64 port registers, tags of the merge table behind its gated slot
clocks, came 47 to 55 ps early; they passed in closure pass 3 and are not
yet traced. The
hook now leaves nets without a driving cell out of the choice (committed
after this run, not yet through layout). Its estimate of the strip's
arrival on the placed tree has also proved far from the routed figure, so
the choice should be checked on the routed tree.

The ECO's hold round slowed 13 cells and was taken back whole, because
setup, already under its 20 ps margin at 14.4 ps, moved by less than
0.1 ps. The rule now allows 1 ps (committed after this run, not yet through
layout). The two hold misses left are scan hops from one register's output
to the next one's scan input, where the ECO has no combinational cell to
slow.

Flat timing reads -13.1 ps on the path where sign-off's own timing of the
top reads +53.8 ps (``pd_tid[3]`` to ``u_dispatch/entry_beats[16]``). The
port budgets count from the register whose clock arrives at the mean, and
the flat check evaluates that mean over both levels' registers, where the
partition's 4,500 registers arrive about 100 ps after the top's. Its input
budgets therefore start at ``u_csr/counters[371]`` (513.5 ps in the flat
session), where sign-off's start at ``u_csr/counters[215]`` (453.9 ps, the
top's mean). The flat check should take the budgets as the top's timing
resolves them; until then its input paths are judged against a later
start than sign-off's.

What is left
------------

- The strip's clock feed (clocks and slew at the top), then the two scan
  hops' hold, by the two fixes above.
- The partition's clock at lane 1's residue group, as in
  ``signoff/pending``.
- The flat check's port budgets (above), the placed-cell count and
  utilization.
