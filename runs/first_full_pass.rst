First full pass
===============

Both levels from the frozen RTL (commit da62304) through scan stitching,
clock trees, routing, fill and GDS, then ``make signoff``. ``ore_lanes`` was
built with the flow of commit 14b729c and ``ore`` with that of commit
e6d9f9a, each with 8 threads. The partition's inputs did not change between
the two commits. Timing figures are sign-off's unless a flow report is
named.

Outline and utilization
-----------------------

The outline was fixed at RTL freeze from the floorplan stage of this run.
``make check-targets`` measures 52.03%: the standard cells and taps of
``ore`` (9,023 um2) and ``ore_lanes`` (4,122 um2) and the ten SRAMs
(14,955 um2) over a core of 54,010 um2 (754 rows of 4,913 sites). The die is
267.5 x 205.77 um.

Partition routing
-----------------

The partition needed three floorplans before its global route converged.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 127.98 x 175.23 um, signals on M2 to M5
     - 57,528 overflow after 10 extra iterations, stopped; 14,146 gcells with
       no horizontal capacity over the SRAM rows
   * - the same with signals on M2 to M7, supply pins on M7
     - 2,893 overflow after 10 iterations, at the west edge where the beat
       enters (``lane_data`` and ``west_data`` in 2,067 and 1,703 reports)
   * - 137.97 x 187.38 um, channels of 15.5 and 20.5 um, beat and tag pins
       interleaved
     - converged, 0 overflow

The beat's 256 bits fan out to all three lanes from registers beside the
west pins. With the pins in order the beat took 25 um of the band and its
fan-out met the lane 0 bank at the band's foot. The wider partition takes
4 um of the east strip and 12 um of the north channel.

Scan enable and hold
--------------------

With ``scan_en`` timed at a minimum input delay of 0, hold repair after the
tree buffered every scan-enable pin of the partition (6,854 hold buffers).
``scan_en`` changes only in test, 40% of a shift period after an edge, so
its minimum input delay is now 40% of the period in the partition and 10%
in the top. Hold repair then inserted 4,901 buffers in the partition, nearly
all in front of the buffer SRAMs' write data, address and enables, whose
hold time is 50 ps at every corner.

Top clock tree
--------------

Against the partition's view, whose clock tree path is at most 0.42 ns, the
tree builder put 252 delay buffers (6.3 ns) between ``clk_core`` and the
top's register tree. The partition's clock gate is now taken off the tree
and joined to the clock's root after it, as the SRAM clock pins are joined
to the nearest register leaf.

Top routing
-----------

The first global route of the top overflowed and was stopped after 12
iterations (5,961 overflow at the tenth). The lane inputs, which enter the
partition's west edge in front of the keep-out, had to turn through a
corridor of 2 um between the two, and index logic had spread into the
north channel. The partition now stands 6 um east of the keep-out. Soft
blockages over the channels were tried and dropped: they raised the
minimum feasible density to 0.56, over the target of 0.55, and global
placement diverged (GPL-0305).

Top timing
----------

The figures below are the flow's own, with estimated parasitics, since the
top did not reach sign-off in this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Worst path or note
   * - detailed placement
     - -175 ps
     - -3.0 ns
     - ``u_merge/miss_count`` through the dispatcher and back through the merge table to ``u_intake.ready_held``, 31 cells with 180 to 250 ps slews between units
   * - clock tree, after repair
     - -89 ps
     - -6.2 ns
     - ``obj_tvalid``; 6,710 hold buffers, most at the partition's inputs
   * - global route, no repair
     - -565 ps
     - -138.8 ns
     - repair after global route left out (below)

The hold buffers at the partition's inputs follow from its clock. Its
registers are clocked after the top's, since the partition's tree (0.27 to
0.42 ns at the slow corner in its view) is about as deep as the top's and
starts from the top's root, so the top's paths into it need delay.

The top's global route ended with 1,630 overflow (1,128 on M2, at most 5 in
a gcell) after 15 iterations. Three of the flow's steps after it had to be
left out, each after a failed run: repair, whose repeaters over the
partition could not be legalized (DPL-0036); the incremental route around
power recovery, which dropped every route when ended with overflow
(EST-0005); and antenna repair, after which the routes were gone too. The
kit has no antenna rules. Detailed routing started from 39,220 markers and
stood at 12,742 after its second pass, at 20 minutes a pass, when this
record was written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ore_lanes``
     - ``ore``
   * - placed cells (sign-off's ``placed_cells``)
     - 44,875
     - not reached
   * - utilization of its own core
     - 59.0%
     - 52.7% at placement, over both levels
   * - setup WNS, slow corner, ``func``
     - -49 ps (73 endpoints, TNS -1.04 ns)
     - -565 ps at global route (flow estimate)
   * - hold WNS, fast corner
     - -3.8 ps (one endpoint)
     - not reached
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 39,220 and 12,742 router markers after the first two passes
   * - verdict
     - FAIL
     - not run

Lines from sign-off of ``ore_lanes``::

  fail setup/func/SS: -0.04927 ns (at least 0), g_lane[1].u_lane/offset[2]$_DFFE_PP_/QN to g_lane[1].u_lane/g_bank[1].u_sram/u_macro/wd_in[173]; 73 of 15054 endpoints miss
  fail slew/func/SS: 68 pins over; worst g_lane[2].u_lane/_09124_/B 0.3568 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.047311 ns (at most 0.046875)
  fail final/test=workload: fails from seed1, ones: %Error: ore.sv:472: Assertion failed in ore_tb.dut

Scan outputs outside test
-------------------------

Every gate-level run of the partition's final netlist failed the top's
clamp-enable assertion, and so power and IR drop could not be measured. The
RTL ties the scan outputs low, but the stitching drove each one from the last
flop of its chain, which has no reset, so the partition's outputs were not
all zero when the clamps were released. The project's reset simulation
found the same at the top: ``scan_out[0..2]`` unknown for 600 cycles after
reset, ``scan_out[3]`` for 30 and ``scan_out[4..5]`` from the release of the
clamps. The stitching now drives each scan output through an AND with
``test_mode``, so that it stays low outside test as the RTL has it. That
change came after this run's placement and has not been taken through
layout.

Own checks
----------

The top's final database did not exist, so the own checks ran on the
latest inputs there were: the top after global route (``5_1_grt``, its
netlist written from that database), the routed partition, and the placed
databases of both levels. Each check's make target takes such inputs as
variables. Each was also run once on a bad input, where it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Result
     - On its bad input
   * - ``isolation``
     - top after global route
     - 317 nets leave VDD_SW, 317 clamps, all in the east strip and on
       VDD_AON; fails on 7,946 repair cells whose supply pins the flow joins
       only at its final step
     - one clamp moved out of the strip and one bypassed: fails, naming both
   * - ``targets``
     - floorplan and placed databases
     - SLVT 17.1% (pass), utilization 52.03% (pass), 95,801 placed
       instances (fail)
     - both levels in SLVT, and limits either side of each figure: fails on
       each
   * - ``scan-shift``
     - top after global route, routed partition
     - all six chains shift (3,090, 3,090, 3,090, 762, 2,232 and 2,232
       flops), 0 of 6 failed
     - a flop left out of chain 2: fails
   * - ``reset-x``
     - the same
     - fails: ``scan_out`` unknown after reset (above)
     - the regulator enable's flop without reset: fails on ``pwr_sw_en``
   * - ``power-sim``
     - the same
     - passes: with the rail off for 375 cycles, none of the 10,037 always-on
       registers turned unknown and no top output was unknown while the
       clamps were on; 6 responses checked before power-down and 6 after
       power-up and reset. 3,926 of 10,549 always-on bits were already
       unknown before power-down (never written in the short run), so a leak
       into them would not be seen
     - a clamp held open: fails on ``obj_tlast``
   * - ``flat-timing``
     - not run; needs both final netlists
     - 
     - ``clk_core`` at 300 ps on the synthesized netlists: fails on setup
   * - ``clock-tree``
     - not run on a final database
     - 
     - a 5 ps clock-path slew limit: fails

Not run or not judged
---------------------

- The top did not finish detailed routing, so it has no GDS, hand-off
  views or sign-off run, and ``make signoff`` has not run end to end. Its
  second pass left 11,420 markers, too slow a fall to finish within 20
  passes. The overflow around the keep-out's north-west corner comes first
  in the next pass.
- ``ore_lanes`` was judged by ``signoff run`` on its own (verdict FAIL,
  items listed in ``signoff/pending``). Its GDS, LEF and Liberty views per
  corner were written from the routed database.
- No repair after detailed routing has been run at either level.
- Power and IR drop were not measured at the partition (above).
