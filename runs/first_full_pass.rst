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

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ore_lanes``
     - ``ore``
   * - placed cells (sign-off's ``placed_cells``)
     - 44,875
     - TOP_PLACED
   * - utilization of its own core
     - 59.0%
     - TOP_UTIL
   * - setup WNS, slow corner, ``func``
     - -49 ps (73 endpoints, TNS -1.04 ns)
     - TOP_SETUP
   * - hold WNS, fast corner
     - -3.8 ps (one endpoint)
     - TOP_HOLD
   * - router violations, DRC, LVS
     - 0, pass, pass
     - TOP_DRC
   * - verdict
     - FAIL
     - TOP_VERDICT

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
``test_mode``. That change has not yet been taken through layout.

Not run or not judged
---------------------

- No repair after detailed routing has been run at either level.
- Power and IR drop were not measured at the partition (above).
