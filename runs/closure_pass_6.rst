Closure pass 6
==============

This pass builds the partition's clock tree again from its placed database
of closure pass 5 with a shorter clock sink reach and a hold margin at its
SRAM clock pins, reruns the partition's ECO with the SRAM pins' setup
uncertainty restored, and then builds the top from its clock tree with the
strip's clock estimate corrected and a second router run for any marker
the first leaves. The flat timing check now derates the partition's SRAMs
as the partition's own constraints do. Both levels come from the files of
commit a3dd5d0 (the partition's tree, placement repair and route from
the files of commit ee130cc, which a3dd5d0 changes only in the ECO), bench of
commit 17a0494.

Causes and fixes
----------------

Partition clock slew at lane 1's ``residue[142]`` (92.9 ps in closure pass
5). On the placed tree the register stood 20.0 um from its leaf buffer,
which stands south-west of the corner of lane 1's upper SRAM, while the
buffer of another leaf of the same gate and depth (``clkbuf_leaf_9``) stood
17.4 um away in the channel; at a reach of 25 um the register stayed, and
the router took its leaf net over the SRAM. The partition's reach is now
18 um (``CLOCK_SINK_REACH``): 55 registers move on the new tree (14 at 25 um
in closure pass 5).

Flat hold at the partition's SRAM write data (-6.8 ps in closure pass 5,
+3.3 ps in the partition alone). Two causes. The flat check read the
hand-off constraints, which derate only the top's SRAMs, so the partition's
buffer SRAMs had a 50 ps hold requirement where the partition's own
constraints give 55 ps (10% check derate on a typical-only view); with the
derate, closure pass 5's databases read -11.8 ps flat at the fast corner
(63 endpoints). The other 10 ps is the clock at the partition's port: timed alone, the
port's driver model gives the launching branch 26.0 ps and the SRAM's
branch 14.0 ps at the fast corner with no pessimism removed between them,
while flat timing drives the port from the top's clock gate with a 12 ps
slew (35 ps alone), which makes the partition's first buffer on the
launching side 7.6 ps faster. The partition's repairs
now time hold at the SRAM clock pins with 23 ps of uncertainty (the
constraints' 8 ps and 15 ps for these two effects): by the repair's message, 1,965 hold buffers after
the tree (1,721 in closure pass 5) and 1,276 after global route (1,299).

A fault in that margin, found by this pass's first partition sign-off: a
clock uncertainty set on a pin replaces the clock's for both checks, so
with the hold value alone the SRAM pins had no setup uncertainty in the
repairs and the ECO. The ECO read +5.6 ps; sign-off read -12.2 ps at the
slow corner on two write-data inputs (``west_valid[1]`` to lane 1's bank 0
``wd_in[102]``). ``sram_uncertainty.tcl`` now sets hold and setup together,
and the ECO uses it: 944 swaps, setup +2.5 ps and hold +5.8 ps in the ECO's
timing, sign-off +14.7 / +5.8 ps. The tree's and global route's repairs of
this pass still ran with the fault, so their setup repair at the SRAM
inputs was 28 ps short, and the ECO made up for it; ``post_cts.tcl`` uses
the same file from the next commit on, not yet through layout.

Strip clock. The hook's placed estimate of the strip's chain read about
74 ps slow in closure pass 5 (chosen at 926.0 ps against a mean of 909.6
ps, signed off 58 ps before the mean at the slow corner).
``STRIP_CLOCK_CORRECTION`` = -74 ps is added to the strip's estimate before
the tree levels are compared: the hook now picks ``clknet_2_0_0_clk_core_regs``
(940.7 ps corrected, against 909.6), one level below closure pass 5's.

Router markers. ``route_markers.tcl`` runs after the top's detailed route:
it reads the router's report, destroys the wires of the signal nets named
in its markers, gives them guides again and runs the router once more.
A top run started on the partition's first views was stopped in its clock
tree stage once that sign-off had shown the fault; the partition's ECO,
final step and views ran again, and the top was built from them.

Results
-------

``make signoff RECORD=--record`` ran end to end on the final databases of
both levels, with the figures written to ``runs/signoff.csv``.
``ore_lanes`` is signed off; the top comes out OPEN, with two items open in
``signoff/pending``, both from the strip's clock feed.

::

    SIGNOFF PASS ore_lanes: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN ore (not signed off): 27 passed; open: clocks, electrical
      port_skew/func/SS/clk_core fail 0.076268 ns (at most 0.046875),
        obj_done_q$_DFF_P_/CLK at 0.4579, mean 0.3816; 2 of 9075 port registers over
        (TT 0.089224, FF 0.096725)
      slew/func/SS fail 1 pins over; worst strip_clock_repeater/A 0.4469 ns (at most 0.32),
        the same pin in every mode and corner

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass 5
     - This pass
   * - ``ore_lanes`` verdict
     - OPEN: clocks
     - PASS
   * - ``ore_lanes`` clock slew, typical corner
     - 92.9 ps at one pin (``residue[142]``)
     - 30.9 ps worst
   * - ``ore_lanes`` port-register skew
     - met
     - 35.8 ps worst
   * - ``ore_lanes`` setup / hold
     - +7.0 / +3.3 ps (ECO: 19 swaps)
     - +14.7 / +5.8 ps (ECO: 944 swaps)
   * - ``ore_lanes`` hold buffers in the final database
     - 7,702
     - 9,162
   * - ``ore_lanes`` placed cells, power, drop
     - 40,325, 67.7 mW, 0.51%
     - 41,792, 68.0 mW, 0.51%
   * - ``ore`` verdict
     - OPEN: routing, clocks, levels
     - OPEN: clocks, electrical
   * - ``ore`` setup, slow corner / hold
     - +16.0 / +3.5 ps
     - +13.4 / +2.0 ps (ECO: 266 swaps)
   * - ``ore`` port-register skew, slow corner
     - 57.9 ps, the strip's 2 registers early
     - 76.3 ps, the strip's 2 registers late (89.2 TT, 96.7 FF)
   * - ``ore`` slew limit
     - met
     - 447 ps at ``strip_clock_repeater/A``
   * - ``ore`` static drop VSS / VDD_AON / VDD_SW
     - 1.44 / 1.61 / 0.46%
     - 1.44 / 1.74 / 0.46% (VDD_AON worst at the strip's corner repeater)
   * - ``ore`` router, deck, LVS
     - 1 marker (M3 spacing), pass, pass
     - 0 markers, pass, pass
   * - ``ore`` global route overflow
     - 0
     - 0
   * - ``ore`` hold buffers in the final database
     - 3,590
     - 3,795
   * - ``ore`` placed cells, power
     - 62,607, 124.5 mW
     - 62,812, 124.9 mW
   * - flat timing, setup / hold
     - +10.9 / -6.8 ps (partition's SRAMs not derated)
     - +0.3 / -23.1 ps (the strip's ``obj_done_q``)

The top's router ended with no marker, so ``route_markers.tcl`` found
nothing to route again; its second router run was tried once by hand on
closure pass 5's routed top, where it destroyed and re-guided the marker's
net and started the router, and was stopped in the router's first pass (the
router reads the whole design again, 19 GB at 10% of that pass), so it has
not yet been seen to clear a marker.

Own checks on the final databases: isolation (317 nets leaving the
partition, 317 clamps in the strip on VDD_AON, 6 enable buffers),
power-sim (9,977 always-on registers, none turned unknown, no port
unknown), reset-x, scan-shift, clock-tree, assertions and bumps pass.
Flat timing is open on hold at the strip (below), and targets on the
placed-cell count (104,604 against about 48,000) and utilization (50.80%
against the frozen 52%); the SLVT share is 17.4%.

Flat timing. Setup meets with +0.3 ps at the slow corner (``obj_tready`` to
the arbiter's head clock gate). The partition's SRAM write data now meet hold (worst flat hold
in ``func_iso`` at the fast corner +2.0 ps, a top scan input). In ``func``
at the fast corner the strip's ``obj_done_q`` misses hold by 23.1 ps: its
clock comes 171 ps through the strip's corner repeater, whose input is the
unbuffered feed (sign-off's top reads hold there against the partition's
view, whose output budgets are the constraints', and meets it).

.. image:: ore_grt_demand.png

Routing demand at global route (``congestion_map.py``): the highest tile
holds 86.8% of its tracks at 54.7 52.4 um; 170 of 10,738 tiles are over 60%
and 9 over 80%. The partition's map (``ore_lanes_grt_demand.png``) peaks at
70.6%, with 51 of 5,063 tiles over 60%.

What is still open
------------------

- The strip's clock feed. Corrected by closure pass 5's error, the hook
  fed the strip's corner repeater from ``clknet_2_0_0_clk_core_regs``, one
  unbuffered wire of about 311 um from that level's buffer at 56.2, 115.3 um
  to the repeater at 257.0, 4.9 um. The wire's slew (447 ps) made the strip
  76 ps late at the slow corner, broke the slew limit, and gives the flat
  hold miss. The two passes show that the placed estimate of an unbuffered
  wire this long is no guide in either direction (closure pass 5: 16 ps
  late by the estimate, 58 ps early signed off; this pass: 31 ps late by
  the corrected estimate, 76 ps late signed off). The next commit drops the
  correction and judges each tree level with a chain of repeaters every
  80 um along the south channel in place; on this pass's placed top it
  picks ``clknet_1_0_0_clk_core_regs`` over two repeaters (894.0 against a
  mean of 909.6 ps), legal after the tree step; not yet routed.
- The partition's tree and global-route repairs ran with the SRAM pins'
  setup uncertainty missing (above); the ECO made it up, and the next
  commit sets it in the tree step too.
- The placed-cell count, 104,604 (the partition holds 1,460 more hold
  buffers than in closure pass 5, after the hold margin at its SRAMs), and
  the utilization, as before.
- Release 1.0.
