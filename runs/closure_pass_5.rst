Closure pass 5
==============

This pass builds the partition's clock tree and the top's again from the
placed databases of closure pass 4, with two new tree hooks, the strip's
clock fed from inside the tree, a tolerance in the ECO's hold rule, and the
flat timing check reading the hand-off constraints. The partition was routed
first in a checkout of its own and its views taken over by the top run, so
both levels come from the files of commit 27007d0. A first run of the top
with only the strip's new feed was stopped in detailed routing when the
machine ran out of memory (a partition route and two analysis sessions ran
beside it), so its figures are not recorded.

Causes and fixes
----------------

Partition clock slew and skew at lane 1's ``residue[178]``. The register
stood 37.5 um from its leaf buffer (``clkbuf_leaf_11``), in the mouth of the
channel between lane 1's and lane 2's upper SRAMs, while the buffer of
another leaf of the same gate and depth (``clkbuf_leaf_9``) stood 16.5 um
away. The router took the leaf net from the buffer north over lane 2's
SRAM on M5 and M6 and back down the channel, 186 um of wire for loads
within 18 x 51 um (lane 0's same leaf: 53 um), which gave 118 ps of clock
slew and 62.8 ps of port skew. The tree builder's clustering leaves such
registers on far leaves: on the partition's placed tree, 19 registers stood
more than 25 um from their leaf buffer, 14 of them with a leaf of the same
gate and depth within 25 um. ``post_cts.tcl`` now moves each of them to the
nearest such leaf before the SRAM clock pins and the repair
(``CLOCK_SINK_REACH`` = 25 um). At the top the same rule moves 3 registers,
among them ``u_index/s2_tag[3]`` (74.5 um from its leaf buffer, 1.9 um from
another's), the pin over the clock slew limit in closure pass 4.

Early merge table tags. The 64 tag registers that came 47 to 55 ps early
are those of slot 0 in rows 10, 14, 21 and 31. Their slot gates hang on
``clkbuf_leaf_6_clk_core``, driven straight from ``clkbuf_2_3_0_clk_core``,
while the other rows' slot gates hang on leaves behind
``delaybuf_0_clk_core`` (41 ps at the slow corner in closure pass 4's
routed top). ``clock_gate_balance.tcl`` gives a gate whose registers arrive
more than 30 ps before those of the median gate a delay buffer in front of
its clock pin. On the placed tree of closure pass 4 it picks exactly these
four gates (45 ps before the median gate). The median gate, not the mean
of all registers, is the reference: on the placed tree every gated branch
of the merge table reads 40 to 70 ps early against the other registers,
where the routed tree put them within 18 ps.

Flat timing. The check read the project's constraints on both netlists, so
the port budgets counted from the register nearest the mean over both
levels (``u_csr/counters[371]``, 513.5 ps) instead of the top's
(``counters[215]``, 453.9 ps). It now reads the hand-off constraints, which
carry the budgets as the top's own timing resolved them. The hand-off
session read its constraints before the extraction, so its budgets had
counted from ``u_dispatch/head_data[0]`` (23 ps after the mean); it now
reads the extraction first. Read again under ``-path`` after the
constraints, the partition's parasitics doubled its nets' capacitance
(setup -380 ps on one path), so only the top's are read again. On the
databases of closure pass 4 the check then reads +16.7 ps of setup at the
slow corner in ``func`` (sign-off's top: +15.7 ps).

Strip clock feed. In closure pass 4 the hook fed the strip's corner
repeater from the clock port's own net. It now leaves that net out and
chose ``clknet_1_0_0_clk_core_regs`` (926.0 ps against a mean of 909.6 ps
on the placed tree). The five pins over the slew limit on the port's net
are gone, and the mean clock arrival at the top's registers fell from 454
to 362 ps at the slow corner. The strip's two registers still come 58 ps
before that mean at the slow corner (limit 46.9 ps), so the placed estimate
of the chain round the partition reads about 75 ps slow; the typical and
fast corners pass.

ECO hold rule. A hold round is now taken back only if it costs more than
1 ps of setup below the margin. The top's ECO made 263 swaps (setup -19.3 to
+25.5 ps in the flow's timing, hold +2.9 ps); sign-off reads hold +3.5 ps,
and the two scan hops in ``u_dispatch`` meet it.

Results
-------

``make signoff RECORD=--record`` ran end to end on the final databases of
both levels (layout from commit 27007d0, bench of commit 17a0494), with
the figures written to ``runs/signoff.csv``. Both levels come out OPEN: no
check fails outside the pending list.

::

    SIGNOFF OPEN ore_lanes (not signed off): 26 passed; open: clocks
    SIGNOFF OPEN ore (not signed off): 26 passed; open: routing, clocks, levels
      port_skew/func/SS/clk_core fail 0.057944 ns (at most 0.046875),
        clamp_enable_q$_SDFF_PN0_/CLK at 0.3042, mean 0.3621; 2 of 9075 port registers over
      rules/Metal_Spacing/M3 fail 1: VSS and u_dispatch/net9239 at 55.618 52.920 um
      slew/func/TT fail 92.947 ps (at most 60), g_lane[1].u_lane/residue[142]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass 4
     - This pass
   * - ``ore_lanes`` verdict
     - OPEN: clocks
     - OPEN: clocks (one pin)
   * - ``ore_lanes`` clock slew, typical corner
     - 118 ps at 3 pins (``residue[178]``)
     - 92.9 ps at one pin (``residue[142]``)
   * - ``ore_lanes`` port-register skew, slow corner
     - 62.8 ps at one register
     - met
   * - ``ore_lanes`` setup / hold
     - +14.8 / +5.0 ps
     - +7.0 / +3.3 ps (ECO: 19 swaps)
   * - ``ore_lanes`` hold buffers in the final database
     - 7,828
     - 7,702
   * - ``ore_lanes`` placed cells, power, drop
     - 40,462, 67.8 mW, 0.51%
     - 40,325, 67.7 mW, 0.51%
   * - ``ore`` verdict
     - FAIL: clocks, electrical, ir (stale row); open: slack, levels
     - OPEN: routing, clocks, levels
   * - ``ore`` setup, slow corner / hold
     - +15.7 / -1.7 ps
     - +16.0 / +3.5 ps
   * - ``ore`` port-register skew, slow corner
     - 158 ps at 66 registers
     - 57.9 ps at the strip's 2 registers
   * - ``ore`` clock slew, typical corner
     - 61.9 ps at one pin
     - met
   * - ``ore`` slew limit
     - 5 pins over on the clock port's net
     - met
   * - ``ore`` static drop VSS / VDD_AON / VDD_SW
     - 1.44 / 1.69 / 0.46%
     - 1.44 / 1.61 / 0.46%
   * - ``ore`` router, deck, LVS
     - 0 markers, pass, pass
     - 1 marker (M3 spacing, also in the routing check), pass, pass
   * - ``ore`` global route overflow
     - 0
     - 0
   * - ``ore`` hold buffers in the final database
     - 5,207
     - 3,590
   * - ``ore`` placed cells, power
     - 64,280, 124.8 mW
     - 62,607, 124.5 mW
   * - flat timing, setup / hold
     - -13.1 / -1.7 ps
     - +10.9 / -6.8 ps

Own checks on the final databases: isolation (317 nets leaving the
partition, 317 clamps in the strip on VDD_AON, 6 enable buffers),
power-sim (9,977 always-on registers, no port unknown), reset-x,
scan-shift, clock-tree, assertions and bumps pass. Flat timing is open on
hold (below), and targets on the placed-cell count (102,932 against about
48,000) and utilization (50.80% against the frozen 52%).

.. image:: ore_grt_demand.png

Routing demand at global route (``congestion_map.py``): the highest tile
holds 87.3% of its tracks at 54.7 52.4 um; 176 of 10,738 tiles are over 60%
and 10 over 80%. The partition's map (``ore_lanes_grt_demand.png``) peaks at
72.4%, with 54 of 5,063 tiles over 60%.

What is still open
------------------

- The strip's two registers, 58 ps early at the slow corner. The feed's
  choice rests on the placed estimate of a long chain; the next step is to
  judge the candidates with that estimate's error of this pass taken out,
  or to balance the strip's leaf against a register leaf of the same
  level in the tree.
- Lane 1's ``residue[142]``: its leaf buffer stands south-west of the
  corner of lane 1's upper SRAM, the register in the channel mouth north of
  it, and the router took the leaf net over the SRAM on M5 to M7 and back
  into the channel from the north (173 um). The leaf buffer in the channel
  mouth (``clkbuf_leaf_9``, 16.3 um from the register) routes its own
  registers there in 60 um, so the reach of 25 um is not the whole rule: a
  register in an SRAM channel needs a leaf whose buffer stands in that
  channel.
- One M3 spacing marker left by the router after 15 passes.
- Flat hold, -6.8 ps at the fast corner on 8 write-data inputs of the
  partition's buffer SRAMs, where the partition alone reads +3.3 ps. The
  partition's ECO keeps 2 ps of hold; flat timing needs about 10 ps more at
  those inputs.
- The placed-cell count and the utilization, as before.
- Hold buffers are counted here as the instances named ``hold*`` in the
  final databases. The repair's own message (RSZ-0032) gives only its last
  pass (183 at the top's tree in closure pass 4, where the table above
  counts 5,207 in the end). Hold-buffer figures that earlier records took
  from that message can therefore be too low; they were not counted again.
