Hand-off from the netlists
==========================

This run is ``make handoff``, ``make handoff-compare`` and ``make
handoff-compare-fails`` with the scripts of commit 2f9e6dd, on a build
folder that holds the databases of closure pass 8. Those equal release
1.0's: the final netlists and DEF of both levels are the same bytes, and the
extractions differ only in their date line. No layout stage ran.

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
  other input showed the same sign, from 1.3 to 7.2 ps.
- the hold of ``obj_tready`` at the slow corner, -10.6 ps, from the
  partition's own view, and the setup of ``pwr_sw_good``, 31.3 ps (slow)
  and 12.9 ps (fast).

The same views gave ``clk_core`` a maximum clock-tree latency of 80.1 ps
against a minimum of 263.9 ps (slow corner).

Now ``flow/scripts/handoff_liberty.tcl`` writes, for ``func`` and
``func_iso`` at each corner, the view from both final netlists with their
extraction and the hand-off constraints of that mode and corner (the port
budgets resolved in the top's own session, as before), with the
``set_driving_cell`` commands left out, and then the early view: the same
library with each clock-to-output table moved by the difference between
the earliest and the latest arrival at its port, rise and fall apart. The
comparison reads the view with ``read_liberty -max`` and the early view
with ``-min``. The hand-off also carries the partition's netlist and
extraction (``ore_lanes.v``, ``ore_lanes.spef``), which the top's netlist
names as a module.

Tool lines
----------

``make handoff``, one line a session::

    VIEWS func slow: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 303.5 ps (upd_ready rise)
    VIEWS func typical: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 242.1 ps (upd_ready rise)
    VIEWS func fast: 383 clock-to-output arcs of 383 ports moved, 0 kept; the widest move 206.9 ps (upd_ready rise)
    VIEWS func_iso slow: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 303.5 ps (upd_ready rise)
    VIEWS func_iso typical: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 242.1 ps (upd_ready rise)
    VIEWS func_iso fast: 75 clock-to-output arcs of 75 ports moved, 0 kept; the widest move 206.9 ps (upd_ready rise)

Written from the top's database, the ``func`` views had also held arcs at
``scan_out[4]`` and ``scan_out[5]``, the partition's chains, which the case
analysis of ``test_mode`` holds at 0 in ``func``; the partition's view did
not carry that constant. Written from the netlists, they hold none. The
``clk_core`` latency range is now 263.9 to 427.7 ps at the slow corner.

``make handoff-compare``::

    0 of 144 figures differ by more than the tolerance or have a path on one side only

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner: within 8 ps, largest difference
     - Fast corner: within 8 ps, largest difference
   * - setup of an input
     - 20 of 20, -7.2 ps (``pd_tdata[255]``)
     - 20 of 20, -2.9 ps (``upd_way[1]``)
   * - hold of an input
     - 19 of 19, +6.8 ps (``pd_tdata[255]``)
     - 19 of 19, +2.7 ps (``upd_way[1]``)
   * - clock to output, latest
     - 16 of 16, -3.0 ps (``pwr_sw_en``)
     - 16 of 16, -3.4 ps (``pwr_sw_en``)
   * - clock to output, earliest
     - 16 of 16, -2.7 ps (``pwr_sw_en``)
     - 16 of 16, -3.5 ps (``pwr_sw_en``)

The hold of ``pwr_sw_good`` has no path on either side at both corners
(its constraint is a maximum delay only) and is counted apart. The input
checks now lean the other way: with no driver, the view takes them at a
zero input transition, so its setup requirement is 4.1 to 7.2 ps smaller
and its hold requirement 3.6 to 6.8 ps larger than the netlist's at the
slow corner (1.0 to 2.9 and 1.4 to 2.7 ps at the fast corner), on every
compared input but ``pwr_sw_good``. That is within the tolerance, and is
said in the integration notes.

``make handoff-compare-fails``, with the slow view's ``req_valid`` setup
moved 50 ps later and the slow early view's ``upd_ready`` clock to output
moved 50 ps earlier::

    request        req_valid        setup                slow        89.4      134.3       44.9  FAIL
    update         upd_ready        clock_to_output_min  slow       437.5      387.3      -50.2  FAIL
    The hand-off comparison failed on the moved setup arc and the moved early arc, as it must.

A first form of the second case moved nothing (its table parser took the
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
     - 725,996, 725,155, 724,948
   * - ``ore_func_slow_early.lib``, ``ore_func_typical_early.lib``, ``ore_func_fast_early.lib``
     - 726,117, 725,279, 725,069
   * - ``ore_func_iso_slow.lib``, ``ore_func_iso_typical.lib``, ``ore_func_iso_fast.lib``
     - 416,460, 416,543, 416,644
   * - ``ore_func_iso_slow_early.lib``, ``ore_func_iso_typical_early.lib``, ``ore_func_iso_fast_early.lib``
     - 416,585, 416,671, 416,769
   * - ``ore_lanes.v``, ``ore_lanes.spef``
     - 8,112,330, 85,963,611

What was not run
----------------

``make signoff`` was not run with these scripts: the layout, sign-off and
the own checks do not read the Liberty views (flat timing reads the
constraints, which are unchanged), so their figures are release 1.0's.
Release 1.0 itself handed off the earlier views.
