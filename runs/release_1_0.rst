Release 1.0
===========

Release 1.0 is commit 64d951c. This run is one ``make signoff
RECORD=--record`` of that commit, started at 16:56 UTC on a fresh clone
with ``build`` linked to an empty cache folder: both levels from synthesis
to GDS (the partition's views at 18:17, the top's GDS at 19:51), the
hand-off views (20:04), sign-off of both levels and the project's own
checks. The make ended at 20:31 without error. ``signoff run --release`` ran on each level with an output folder
of its own: on the partition once its views were written, while the top
was in its early stages; on the top once the make's own sign-off of the top
had ended, so that no two sign-offs of the top shared the memory (closure
pass 8).

The commit differs from closure pass 8's (6beef49) only in the hand-off
views and the checks that read them (an SDC for each mode and corner), so
every layout stage of both levels ran from the same inputs, and the layouts
and sign-off figures equal closure pass 8's: the flow repeats exactly at its
fixed thread counts. ``runs/signoff.csv`` as the run wrote it is the
committed one.

Sign-off
--------

::

    SIGNOFF PASS ore_lanes: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ore: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ore_lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (--release)
    SIGNOFF PASS ore: 30 passed; not applicable: frozen, antenna, rebuilt, faults                        (--release)

Own checks in the same ``make signoff``::

    isolation PASS  power-sim PASS  reset-x PASS  scan-shift PASS  flat-timing PASS
    targets OPEN  clock-tree PASS  assertions PASS  bumps PASS

Flat timing of both final netlists with their extraction and the hand-off
constraints of each corner::

    mode       corner     setup WNS    setup TNS     hold WNS   failing setup/hold
    func       slow             9.4          0.0         18.9                0 / 0
    func       fast           187.7          0.0          2.9                0 / 0
    func_iso   slow             9.4          0.0         18.9                0 / 0
    func_iso   fast           187.7          0.0          2.9                0 / 0
    shift      slow          4292.5          0.0         18.9                0 / 0
    shift      fast          4573.5          0.0          3.3                0 / 0

Targets::

    PASS slvt_share 17.2% (at most 32%)
    FAIL utilization 50.80% (52% within 0.5 points)
    FAIL placed_instances 103883 (about 48000, taken as 43200 to 52800, 10% either side)

Both misses are listed in ``signoff/pending`` with their cause, so the
check reads OPEN. Isolation: 317 nets leave the partition and 317 clamps
were found, all in the always-on strip on VDD_AON, the enable reaching them
through 10 buffers inserted by the flow. Power-off simulation: all 9,977
always-on registers watched, none turned unknown; no output unknown in 548
port-watch cycles; 50 beats checked after power-up; 4,934 cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ore_lanes``
     - ``ore``
   * - setup, slow corner / hold, fast corner
     - +15.6 / +2.8 ps
     - +17.4 / +3.3 ps
   * - port-register skew, slow corner / clock slew, typical corner
     - 39.5 / 46.6 ps
     - 44.4 / 23.9 ps
   * - worst slew (limit 320 ps)
     - met
     - 289.3 ps
   * - static drop
     - 0.51%
     - VSS 1.48%, VDD_AON 1.63%, VDD_SW 0.46%
   * - power
     - 68.0 mW
     - 124.8 mW (the partition's included)
   * - placed cells
     - 41,339
     - 62,544 (103,883 over both levels)
   * - router markers, deck, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - post-route ECO
     - 627 swaps
     - 223 swaps, 0 pins over 300 ps

Hand-off views
--------------

``make handoff``, inside this run, wrote into ``build/handoff`` (314 MB in
all), sizes in bytes:

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``6_final.gds``
     - 181,705,922
   * - ``6_final.spef``
     - 127,564,571
   * - ``6_final.v``
     - 10,415,351
   * - ``ore.lef``
     - 150,441
   * - ``ore_func_slow.lib``, ``ore_func_typical.lib``, ``ore_func_fast.lib``
     - 728,034, 727,272, 727,120
   * - ``ore_func_iso_slow.lib``, ``ore_func_iso_typical.lib``, ``ore_func_iso_fast.lib``
     - 416,488, 416,656, 416,814
   * - ``ore.func.slow.sdc``, ``ore.func.typical.sdc``, ``ore.func.fast.sdc``
     - 644,442, 645,765, 627,037
   * - ``ore.func_iso.slow.sdc``, ``ore.func_iso.typical.sdc``, ``ore.func_iso.fast.sdc``
     - 665,549, 666,872, 648,144
   * - ``ore.shift.slow.sdc``, ``ore.shift.typical.sdc``, ``ore.shift.fast.sdc``
     - 621,267, 624,247, 622,089
   * - ``ore.upf``, ``ore_lanes.upf``
     - 2,731, 976
   * - ``ore_pins.csv``
     - 37,131

``make handoff-compare`` was not run on this hand-off; on closure pass 8's
identical databases and views it found 37 of 144 figures more than 8 ps
from the netlists (record "Closure pass 8").

What stays open
---------------

The block is not fully signed off: both levels pass sign-off and its
release bars, but the own targets check stays open on two items, each in
``signoff/pending`` with its figure and cause.

- Placed cells: 103,883 over both levels against about 48,000, after the
  three attempts that the specification names (the lane count, the shared
  tag pool, and the SRAM clocking).
- Utilization: 50.80% at the floorplan stage on the present netlist against
  52%; the outline was fixed at the RTL freeze from 52.03% and is locked,
  and the shared tag pool shrank the netlist after it.
- The hand-off Liberty views differ from the netlists on 37 of 144
  compared figures, above.
