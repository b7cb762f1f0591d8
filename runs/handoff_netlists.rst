Hand-off from the netlists
==========================

This run is ``make handoff``, ``make handoff-compare`` and ``make
handoff-compare-fails`` with the scripts of commit 70d3a02, on a build
folder that holds the databases of closure pass 8. Those equal release
1.0's: the final netlists and DEF of both levels are the same bytes, and the
extractions differ only in their date line. No layout stage ran. A first
form with the scripts of commit 2f9e6dd, which took the input checks at no
transition, ran the same three targets and is described at the end.

What changed
------------

Release 1.0 wrote each Liberty view with ``write_timing_model`` in the top's
own database, where the partition is read as its own view, with the
constraints' ``BUFx4_ASAP7_75t_R`` driver on every data input. The
comparison with the netlists (run "Closure pass 8") found 37 of 144 figures
more than 8 ps off:

- 30 earliest clock-to-output figures: ``write_timing_model`` keeps the
  latest arrival of each clock-to-output arc only, so the view gave the
  latest as the earliest, up to 301.1 ps late (``upd_ready``, slow corner)
  and 206.2 ps at the fast corner. A hold check at the chip's top against
  the view would have been optimistic by that much.
- the setup and hold of ``pd_tvalid`` and ``pd_tid[3]`` at the slow corner,
  8.9 to 9.7 ps, setup pessimistic and hold optimistic: the view counted
  the driver's delay into the port's load into each check, and a chip's
  timing counts its own driver into the pin's capacitance again. Every
  other input showed the same sign, 1.3 to 8.0 ps at the slow corner.
- the hold of ``obj_tready`` at the slow corner, -10.6 ps, from the
  partition's own view, and the setup of ``pwr_sw_good``, 31.3 ps (slow)
  and 12.9 ps (fast).

The same views gave ``clk_core`` a maximum clock-tree latency of 80.1 ps
against a minimum of 263.9 ps (slow corner).

Now ``flow/scripts/handoff_liberty.tcl`` writes, for ``func`` and
``func_iso`` at each corner, the view from both final netlists with their
extraction and the hand-off constraints of that mode and corner (the port
budgets resolved in the top's own session, as before), with the
``set_driving_cell`` commands left out and each data input's check taken
at the transition that the driver gives there (kept by a first session of
each corner as ``set_input_transition``), and then the early view: the same
library with each clock-to-output table moved by the difference between
the earliest and the latest arrival at its port, rise and fall apart. The
comparison reads the view with ``read_liberty -max`` and the early view
with ``-min``. The hand-off also carries the partition's netlist and
extraction (``ore_lanes.v``, ``ore_lanes.spef``), which the top's netlist
names as a module.

Tool lines
----------

``make handoff``, one line a session::

    TRANSITIONS slow: 526 data inputs
    VIEWS func slow: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 304.3 ps (upd_ready rise)
    VIEWS func_iso slow: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 304.3 ps (upd_ready rise)
    TRANSITIONS typical: 526 data inputs
    VIEWS func typical: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 242.5 ps (upd_ready rise)
    VIEWS func_iso typical: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 242.5 ps (upd_ready rise)
    TRANSITIONS fast: 526 data inputs
    VIEWS func fast: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 207.1 ps (upd_ready rise)
    VIEWS func_iso fast: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 207.1 ps (upd_ready rise)

Written from the top's database, the ``func`` views had also held arcs at
``scan_out[4]`` and ``scan_out[5]``, the partition's chains, which the case
analysis of ``test_mode`` holds at 0 in ``func``; the partition's view did
not carry that constant. Written from the netlists, they hold none. The
``clk_core`` latency range is now 263.9 to 427.7 ps at the slow corner.

``make handoff-compare``::

    power_control  pwr_sw_good      setup                slow      -165.2     -156.8        8.4  FAIL
    1 of 144 figures differ by more than the tolerance or have a path on one side only

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner: within 8 ps, largest difference
     - Fast corner: within 8 ps, largest difference
   * - setup of an input
     - 19 of 20, +8.4 ps (``pwr_sw_good``)
     - 20 of 20, +5.8 ps (``pwr_sw_good``)
   * - hold of an input
     - 19 of 19, -1.7 ps (``pd_tvalid``)
     - 19 of 19, -1.3 ps (``pd_tvalid``)
   * - clock to output, latest
     - 16 of 16, -3.0 ps (``pwr_sw_en``)
     - 16 of 16, -3.4 ps (``pwr_sw_en``)
   * - clock to output, earliest
     - 16 of 16, -2.7 ps (``pwr_sw_en``)
     - 16 of 16, -3.5 ps (``pwr_sw_en``)

The hold of ``pwr_sw_good`` has no path on either side at both corners
(its constraint is a maximum delay only) and is counted apart. Every other
compared input is within 1.7 ps. The one miss is ``pwr_sw_good``, an
asynchronous input whose buffer (``input325``) the placer put 125 um from
the pin, at (47.5, 77.5) um beside the power sequencer that it feeds, so
the pin drives 17 fF of wire (its driver's transition 79 ps at the slow
corner). The view shows that net as a lumped pin
capacitance, which the wrapper's driver sees whole, while the netlist's
driver sees part of it behind the wire's resistance. So the view's setup
requirement is 8.4 ps larger, a pessimistic error. The miss stays listed.
The cure would be to hold that buffer at its pin in the layout, which this
run did not change.

``make handoff-compare-fails``, with the slow view's ``req_valid`` setup
moved 50 ps later and the slow early view's ``upd_ready`` clock to output
moved 50 ps earlier::

    request        req_valid        setup                slow        89.4      139.4       50.0  FAIL
    update         upd_ready        clock_to_output_min  slow       437.5      387.3      -50.2  FAIL
    The hand-off comparison failed on the moved setup arc and the moved early arc, as it must.

The same target failed the same two rows on the first form's views. A
first form of the second case moved nothing (its table parser took the
``values`` line for a table's name) and stopped with its own error, which
is how it was found; the case now names the tables it moves.

Views
-----

Sizes in bytes of what changed against release 1.0's hand-off (the GDS,
LEF, top netlist and extraction, constraints, UPF and pin order are the same
sizes as listed in the record "Release 1.0"):

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``ore_func_slow.lib``, ``ore_func_typical.lib``, ``ore_func_fast.lib``
     - 725,870, 725,071, 724,912
   * - ``ore_func_slow_early.lib``, ``ore_func_typical_early.lib``, ``ore_func_fast_early.lib``
     - 725,991, 725,195, 725,033
   * - ``ore_func_iso_slow.lib``, ``ore_func_iso_typical.lib``, ``ore_func_iso_fast.lib``
     - 416,334, 416,459, 416,608
   * - ``ore_func_iso_slow_early.lib``, ``ore_func_iso_typical_early.lib``, ``ore_func_iso_fast_early.lib``
     - 416,459, 416,587, 416,733
   * - ``ore_lanes.v``, ``ore_lanes.spef``
     - 8,112,330, 85,963,611

First form: no input transition
-------------------------------

With the scripts of 2f9e6dd the views' input checks were taken with no
driver and so at a zero transition. The comparison then passed all 144
figures, but the inputs leaned one way: the view's setup requirement was
4.1 to 7.2 ps smaller than the netlist's at the slow corner (1.0 to 2.9 ps
at the fast corner) and its hold requirement 3.6 to 6.8 ps larger, on
every compared input but ``pwr_sw_good``. That is optimistic in setup for
every synchronous input. ``pwr_sw_good`` passed (-0.5 ps) only because the
missing transition and the lumped capacitance cancelled there. Commit
70d3a02 takes each check at the driver's transition.

Clean run of the whole flow
---------------------------

One ``make signoff`` of commit 0ce166b (these scripts and this record's
first draft) from a fresh clone into an empty build folder, 22:54 to 02:21
UTC, then ``make handoff-compare``. The make ended without error::

    SIGNOFF PASS ore_lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ore: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    isolation PASS  power-sim PASS  reset-x PASS  scan-shift PASS  flat-timing PASS
    targets OPEN  clock-tree PASS  assertions PASS  bumps PASS

Sign-off compared its figures with ``runs/signoff.csv`` (the ``record``
item passed), and flat timing read setup +9.4 ps and hold +2.9 ps, as in
release 1.0. The final netlists and DEF of both levels are the same bytes
as release 1.0's, and the Liberty views and early views the same bytes as
this record's. ``make handoff-compare`` gave the same single miss
(``pwr_sw_good`` setup, slow corner, 8.4 ps). The hand-off folder held
407 MB. ``signoff run --release`` was not run on this build; release 1.0's
stands. Release 1.0 itself handed off the earlier views.
