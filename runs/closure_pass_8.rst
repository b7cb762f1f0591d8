Closure pass 8
==============

This pass is one uninterrupted ``make signoff RECORD=--record`` of commit
6beef49 (the flow with the strip's own clock leaf, e239447, and the repair
of slew and load after setup repair at the top's global route, 0205221),
started on a fresh clone with ``build`` linked to an empty cache folder.
Both levels ran from synthesis to GDS, then the hand-off views, sign-off of
both levels and the own checks. ``signoff run --release`` ran on each level
beside it with an output folder of its own: on the partition once its views
were written, on the top once its GDS was written.

Results
-------

Both levels pass sign-off, the top now with the slew repair::

    SIGNOFF PASS ore_lanes: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ore_lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS ore: 30 passed; not applicable: frozen, antenna, rebuilt, faults                        (--release)

The top's sign-off inside ``make signoff`` did not finish: the top's
``--release`` run, the make's own top sign-off and the own checks ran at
the same time, the machine ran out of memory, and the kernel stopped the
make's top sign-off (``Out of memory: Killed process 22466 (python3)``,
8.7 GB). ``make signoff`` therefore failed in ``signoff-levels`` as well as
in the own checks (below). The ``--release`` run of the top on the same
databases completed, and ``signoff run signoff/ore.toml --record`` was then
run again alone on them, writing its figures to ``runs/signoff.csv``::

    SIGNOFF PASS ore: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``--release`` run of the top is no longer started beside ``make
signoff``.

The partition's figures equal those of closure pass 7 to the last digit,
and the top's those of the scratch top of closure pass 7 (built from global
route with 0205221): both flows repeat exactly at their fixed thread counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass 7
     - This pass
   * - ``ore_lanes`` verdict; setup / hold
     - PASS; +15.6 / +2.8 ps
     - PASS (and ``--release``); +15.6 / +2.8 ps
   * - ``ore_lanes`` clock slew (typical) / port-register skew / drop
     - 46.6 / 39.5 ps / 0.51%
     - 46.6 / 39.5 ps / 0.51%
   * - ``ore`` verdict
     - OPEN: electrical
     - PASS (``--release``)
   * - ``ore`` setup, slow corner / hold
     - +17.9 / +3.7 ps (ECO: 245 swaps)
     - +17.4 / +3.3 ps (ECO: 223 swaps, setup -10.3 ps before it)
   * - ``ore`` slew limit
     - 8 scan-enable pins over, up to 328.1 ps
     - none over; worst 289.3 ps at the slow corner (``u_dispatch/_14994_/A``)
   * - ``ore`` repair after global route
     - 3 buffers removed in setup repair, no slew repair after it
     - 3 slew violations found after setup repair, 5 buffers in 3 nets
   * - ``ore`` port-register skew (slow) / clock slew (typical)
     - 42.9 / 23.8 ps
     - 44.4 / 23.9 ps
   * - ``ore`` static drop VSS / VDD_AON / VDD_SW
     - 1.48 / 1.63 / 0.46%
     - 1.48 / 1.63 / 0.46%
   * - ``ore`` hold buffers after the tree, after global route (repair's messages)
     - 1,310, 478
     - 1,303, 566
   * - ``ore`` placed cells, power
     - 62,539, 124.8 mW
     - 62,544, 124.8 mW
   * - placed cells, both levels
     - 103,878
     - 103,883
   * - flat timing, as the own check ran in ``make signoff``
     - setup +20.2, hold +2.9 ps: pass
     - setup +9.4, hold -7.0 ps at the fast corner in ``func`` and ``func_iso`` (23 endpoints): fail
   * - flat timing, with the constraints of each corner (commit 64d951c)
     - not run
     - setup +9.4 ps (slow), hold +2.9 ps (fast): pass in every mode and corner

Own checks in ``make signoff``::

    isolation PASS  power-sim PASS  reset-x PASS  scan-shift PASS  flat-timing FAIL
    targets OPEN  clock-tree PASS  assertions PASS  bumps PASS

Isolation found 317 nets leaving the partition and 317 clamps, all in the
east strip on VDD_AON, with 10 enable buffers on ``iso_n``. The power-off
simulation examined 9,977 always-on registers, 4 always-on SRAM outputs and
the block's outputs, and none turned unknown. Targets: SLVT 17.2% (pass),
utilization 50.80% against 52% and 103,883 placed cells against about
48,000 (open, as listed in ``signoff/pending``).

The flat-timing miss
--------------------

::

    FAIL: func fast: hold WNS -7.0 ps, 23 endpoints failing
    FAIL: func_iso fast: hold WNS -7.0 ps, 23 endpoints failing

Worst path: ``prd_ready`` to ``u_reader/ev_page_read``, with the input's
minimum delay of 0 counted from the clock pin of
``u_merge/g_row[26].g_slot[2].slot_tag[9]`` (205.0 ps at the fast corner),
and the capturing register clocked at 259.3 ps. All 23 endpoints are
reached from input ports; no path between registers fails (``shift`` at the
fast corner, which shares them, holds +3.3 ps, as sign-off does).

The flat check read the hand-off SDC, which was written once a mode, at the
slow corner, with each port budget's reference register resolved there: the
register nearest the mean clock arrival at the slow corner. That register
lies behind a slot clock gate, whose branch is relatively faster at the fast
corner, about 10 ps before the fast corner's mean. Sign-off resolves the
reference in each corner's session (``u_dispatch/match_data[144]`` at the
slow corner on its own extraction, ``u_csr/counters[177]`` at the fast
one) and met hold. The hand-off Liberty views were already written one
corner a session with their own resolution; only the SDC and the checks
that read it were tied to the slow corner.

Fix (commit 64d951c): ``make handoff`` writes the constraints of every mode
at every corner (``ore.<mode>.<corner>.sdc``), each resolved in its own
corner's session, and the flat timing check and the hand-off comparison read
the SDC of the corner that they time. On this pass's databases, in a copy of
the build folder with 64d951c: ``make handoff`` wrote nine SDCs (the fast
corner's ``func`` reference register is ``u_dispatch/lane_start_byte[5]``);
``make check-flat-timing`` passes in every mode and corner::

    mode       corner     setup WNS    setup TNS     hold WNS   failing setup/hold
    func       slow             9.4          0.0         18.9                0 / 0
    func       fast           187.7          0.0          2.9                0 / 0
    func_iso   slow             9.4          0.0         18.9                0 / 0
    func_iso   fast           187.7          0.0          2.9                0 / 0
    shift      slow          4292.5          0.0         18.9                0 / 0
    shift      fast          4573.5          0.0          3.3                0 / 0

and ``make check-flat-timing-fails`` still fails on the tight clock, as it
must. The worst flat setup path, ``pd_tid[2]`` to
``u_dispatch/skid_index[2]`` at +9.4 ps, is the input path that read
+20.2 ps in closure pass 7; the slow corner's reference register was then
``u_merge/desc_offset[22]`` and is now ``slot_tag[9]`` (clocked at
408.2 ps there), so the budget counts from a later edge. How much of the
11 ps is the reference and how much the path was not separated.

``make handoff-compare`` on the new views: 37 of 144 figures differ by more
than 8 ps (38 in closure pass 7): 30 are the views' earliest clock to
output at both corners (the view keeps the latest arc only), five are input
setup and hold of ``pd_tvalid``, ``pd_tid[3]`` and ``obj_tready`` at the
slow corner by 8.9 to 10.6 ps, and ``pwr_sw_good`` setup (31.3 ps slow, 12.9 ps fast). The
latest clock to output agrees within 8 ps on every port. The integration
notes carry the table of closure pass 7; the differences of this pass are
of the same kinds.

What is still open
------------------

- Release 1.0: this pass was one uninterrupted ``make signoff`` of one
  commit from a clean checkout, and both levels pass ``--release``, but the
  make failed (flat timing, and its own top sign-off stopped for memory).
  The fix is in 64d951c, which changes no stage of either level's layout;
  the release is one ``make signoff`` of that or a later commit.
- The placed-cell count, 103,883, and utilization, 50.80%, as before.
- The hand-off views' differences from the netlists, above.
