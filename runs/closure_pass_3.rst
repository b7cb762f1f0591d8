Closure pass 3
==============

This pass takes the top through the flow again from placement with the
four fixes that closure pass 2 ("Closure pass 2") traced to their causes.
The partition is the layout of closure pass 2, unchanged (its post-route
ECO ran again with the hold rule below and made the same 194 swaps). The
top's layout is from commit 3ba567d. The figures are those of ``make
signoff`` on the final databases, and of ``signoff run --record`` on the top
after the pending list was brought up to date.

What changed
------------

- ``strip_buffers.tcl``: ``obj_done_q`` takes the finished-object gate's
  output directly; the three repair buffers that had taken its input round
  the partition and back were removed at placement. At global route the
  block then met setup with its 20 ps margin (closure pass 2: -80 ps at
  ``obj_done_q``).
- ``pdn_ore.tcl``: the partition's M8 and M9 straps lie on the top's tracks
  (offsets 3.864 um on M8 and 0.056 um on M9 from the partition's edges),
  so no shape of one supply overlaps another's on M7 to M9; the bumps' feed
  points were written again from this floorplan (VSS now 115 points).
- ``eco.tcl``: a swap on a failing hold path is taken back.
- ``post_cts_ore.tcl``: the index SRAMs' clock buffers stand 8 um south of
  the north edge.

The first detailed route of this pass was killed by the kernel for memory
(28 GB) while a sign-off run of the partition ran beside it; the route was
run again alone from the same global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass 2
     - This pass
   * - ``ore_lanes`` verdict
     - FAIL (record); open: clocks
     - OPEN: clocks (figures recorded)
   * - ``ore`` verdict
     - FAIL
     - FAIL in ``make signoff`` (three pending rows of closure pass 2 no longer failed, and the figures moved); OPEN (ir, slack, levels) in ``signoff run --record`` with the rows brought up to date
   * - ``ore`` setup, slow corner
     - -83.8 ps (``obj_done_q``)
     - +3.5 ps
   * - ``ore`` hold
     - -3.0 ps (2 scan inputs)
     - -3.3 ps at the fast and -1.8 ps at the typical corner, one endpoint: ``prd_ready`` to ``u_reader/prd_valid``
   * - ``ore`` rule check, deck, LVS
     - one short of VDD_AON to VSS on M8
     - pass
   * - ``ore`` port-register skew and clock slew
     - over at the typical and fast corners
     - pass
   * - ``ore`` static drop VSS / VDD_SW / VDD_AON
     - 2.04 / 0.37 / 2.01%
     - 2.01 / pass / 1.88%
   * - ``ore`` pins over the slew limit
     - 0
     - 0
   * - ``ore`` placed cells
     - 62,959
     - 62,511 (102,973 over both levels)
   * - flat timing (own check), setup slow / hold fast
     - -110.5 ps / -3.0 ps
     - -8.1 ps (11 endpoints, worst ``pd_tid[3]`` to ``u_dispatch/entry_beats[16]``) / +2.3 ps
   * - isolation, power-sim, reset-x, scan-shift, clock-tree, assertions, bumps (own checks)
     - pass
     - pass
   * - targets (own check)
     - SLVT 17.5%, utilization 50.80%, placed 103,421
     - SLVT 17.5%, utilization 50.80%, placed 102,973

.. image:: ore_grt_demand.png

Routing demand at global route (``congestion_map.py``): the highest tile
holds 86% of its tracks at 47.9 47.9 um; 171 of 10,738 tiles are over 60%
and 10 over 80%. Global route had no overflow.

What is left
------------

- Hold at ``u_reader/prd_valid`` from the input ``prd_ready`` (-3.3 ps).
  The flow's own timing after routing read -11.4 ps before the ECO, which
  makes threshold-voltage swaps for setup and slew only; a swap toward a
  slower threshold voltage on that path, or a delay cell with an
  incremental route, is the next step.
- Static drop of 2.01% on VSS at a clock tree's dummy load (``clkload5``)
  and 1.88% on VDD_AON at an SRAM clock buffer, both in the 10 um channels
  between the index SRAMs, whose grid the SRAMs' halos thin. Moving the
  SRAM buffers 8 um south took VDD_AON from 2.01 to 1.88%; the channels'
  straps are the next step.
- The partition's clock check at one register, the placed-cell count and
  utilization, as in ``signoff/pending``.
