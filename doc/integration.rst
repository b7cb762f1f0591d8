ORE integration
===============

ORE is handed to the chip's top level as one hard block, ``ore``, with the
partition ``ore_lanes`` (instance ``u_lanes``) placed inside it. The block
runs on the always-on supply VDD_AON, the partition on the switched supply
VDD_SW, and the regulator that switches VDD_SW stands outside the chip.
These notes give what the owner of the chip's top level needs to place,
power, clock, constrain and test the block. The ports and their protocols
are in the Interface note, and the structure and its margins in the
Specification.

Outline and pins
----------------

The block is a rectangle of 267.5 x 205.77 um with its core 1.08 um inside
the edge. Signal pins stand on M4 on the west and east edges and on M5 on
the south and north edges, at a pitch of 0.096 um. Signals inside the block
route on M1 to M7, and M8 and M9 carry power only. The LEF view obstructs
every layer over the whole outline.

Each interface keeps to one span of its edge, and within it the pins follow
a fixed order. The spans below are those that the floorplan allows. The
exact place of every pin is in ``ore_pins.csv``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Pins in order (west and east from south to north, south and north from west to east)
   * - west
     - y 36 to 96
     - ``pd_tlast``, ``pd_tready``, ``pd_tvalid``, ``pd_tdata[255:0]``, ``pd_tid[3:0]``
   * - west
     - y 98 to 106
     - ``prd_ready``, ``prd_valid``, ``prd_id[3:0]``, ``prd_page[31:0]``
   * - west
     - y 108 to 148
     - ``upd_ready``, ``upd_valid``, ``upd_key[63:0]``, ``upd_length[9:0]``, ``upd_offset[13:0]``, ``upd_page[31:0]``, ``upd_way[1:0]``
   * - west
     - y 150 to 188
     - ``req_ready``, ``req_valid``, ``req_key[63:0]``, ``req_tag[15:0]``
   * - east
     - 40 um either side of mid-height
     - ``obj_tlast``, ``obj_tready``, ``obj_tvalid``, ``obj_tdata[255:0]``, ``obj_tkeep[31:0]``, ``obj_tuser[17:0]``
   * - south
     - x 10 to 100
     - ``pclk``, ``presetn``, ``apb_penable``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``, ``pwr_sw_en``, ``pwr_sw_good``
   * - north
     - x 100 to 111
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[0]`` to ``scan_out[3]``
   * - north
     - above the east strip (x 261 to 266.5)
     - ``scan_out[4]``, ``scan_out[5]``

Buses run from their highest bit, except ``scan_out``. In the pin file the
supply pins are listed under ``north``, because they are M9 areas inside
the outline and not on an edge.

Bumps and supplies
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Supplies
   * - VDD_AON
     - 0.7 V, always on
     - every cell of ``ore`` and the four index SRAMs, the clamps and the east strip
   * - VDD_SW
     - 0.7 V, switched off the chip
     - ``ore_lanes`` only, through its own bumps and M9 straps over the partition
   * - VSS
     - 0 V
     - both, as one net joined in metal

The bumps stand on a 50 um grid, in columns at x = 27.02 + 50k and rows at
y = 20 + 50j (um from the block's south-west corner), with power and ground
alternating. Every power bump over the partition carries VDD_SW.

.. list-table:: Bumps by row (north row first)
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x 27.02
     - x 77.02
     - x 127.02
     - x 177.02
     - x 227.02
   * - 170
     - VDD_AON
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 120
     - VSS
     - VDD_AON
     - VSS
     - VDD_SW
     - VSS
   * - 70
     - VDD_AON
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 20
     - VSS
     - VDD_AON
     - VSS
     - VDD_SW
     - VSS

Each bump is taken as a 16 um pad over the M9 straps of its net (1.5 um
wide, one of each net every 5 um), which it feeds at four points along each
strap under it; ``flow/scripts/bump_sources.tcl`` writes these points from
the floorplan, and the own check ``bumps`` finds them unchanged in the
sign-off configuration. Static drop inside the block was judged with these
bumps as the sources, and the block uses the whole budget of 1.8%
(``ore``) and 0.6% (``ore_lanes``) of the Specification. Drop in the package
and up to the bumps must therefore be carried by the chip outside that
budget.

Power intent
------------

``ore.upf`` describes the block and ``ore_lanes.upf`` the partition alone.
The chip's UPF can load ``ore.upf`` in the scope of the instance and must
connect its three supply ports.

.. list-table::
   :header-rows: 1

   * - Item
     - In ``ore.upf``
   * - supply ports
     - ``VDD_AON``, ``VDD_SW``, ``VSS``
   * - power domains
     - ``PD_TOP`` (the whole block, supply set ``SS_AON``) and ``PD_LANES`` (``u_lanes``, supply set ``SS_SW``)
   * - power states
     - ``SS_AON`` is always ``ON``. ``SS_SW`` and ``PD_LANES`` are ``ON`` or ``OFF``, with the logic of ``OFF`` corrupted.
   * - isolation
     - ``ISO_LANES``: every output of ``PD_LANES``, clamped to 0 in the parent, on ``SS_AON``, enable ``iso_n`` active low
   * - switches, level shifters, retention
     - none

The clamps are already in the netlist, so no tool may insert another.
``ISO_LANES`` names each of the 317 clamp cells together with the partition
port it isolates. A clamp is the kit's AND2 cell of ``ore_iso_clamp`` placed
in the always-on strip along the east edge (x 261 to 267.5 um). Its second
input is the clamp enable, the output of the register ``clamp_enable_q`` in
the same strip. While the enable is low, every output of the partition
reaches ``ore`` and the ports as 0. ``test_mode`` forces the enable high.

Power sequence
--------------

ORE asks for VDD_SW with ``pwr_sw_en`` and learns that it is up from
``pwr_sw_good``. The regulator takes ``pwr_sw_en`` as a level and must
follow it with ``pwr_sw_good``: high once VDD_SW is in range, and low again
after ``pwr_sw_en`` has fallen and the rail is off. The states and their
cycle counts are those of the Interface note (section Power states), and
seen from the pins they give the order below. Cycles are of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Step
     - Pins and partition
   * - power-up starts (``PWR_CTRL.on`` is 1, its reset value)
     - ``pwr_sw_en`` rises, but only while the synchronized ``pwr_sw_good`` is low
   * - rail up
     - the regulator raises ``pwr_sw_good``. It passes a two-flop synchronizer, then 64 cycles follow.
   * - partition reset
     - the partition clock starts, ``sw_rst_n`` stays low for 16 cycles and is high for 8 more with the clamps still closed
   * - operation
     - the clamps open in the second cycle of ``ON``, 9 cycles after ``sw_rst_n`` rises, and ``req_ready`` may rise
   * - power-down starts (``PWR_CTRL.on`` set to 0)
     - requests are refused until every accepted request is answered and the engine is empty
   * - isolation
     - the clamps close in the second cycle of ``FALL``
   * - rail off
     - one cycle later, with the clamps closed for a full cycle, ``sw_rst_n``, the partition clock and ``pwr_sw_en`` fall together
   * - rail down
     - ORE waits for ``pwr_sw_good`` low, at the earliest three cycles into ``FALL``, and is then ``OFF``

``pwr_sw_en`` comes from a register and is bounded to half a period
(468.75 ps) outside the block. ``pwr_sw_good`` is asynchronous. It is
bounded to one period from the pin to the first synchronizer flop and has
no hold check. A core reset returns the sequencer to ``OFF``, so it drops
``pwr_sw_en`` and cycles VDD_SW. ORE leaves ``OFF`` only once
``pwr_sw_good`` is low, so a regulator that never lowers it holds the lanes
off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Assertion and release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - asserted asynchronously, released through a synchronizer. Bounded to one ``clk_core`` period, no removal check.
   * - ``presetn``
     - 2 ``pclk`` cycles
     - asserted asynchronously, released through a synchronizer. Bounded to one ``pclk`` period, no removal check.

``sw_rst_n`` is generated inside the block and has no pin. In test mode the
reset synchronizers are bypassed. What each reset clears, and the reset of
the buffer fabric's return path that ``rst_core_n`` needs, are in the
Interface note.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 937.5 ps (1066.67 MHz), 10 ns in ``shift``
     - every port but APB, power-good and the resets
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk_core``, APB only

``clk_core`` enters on the north edge and ``pclk`` on the south edge, and
both are buffered inside the block. The Liberty views are written without a driver on the clock ports, so their
arcs start at the clock pin and include the block's own insertion delay.
The block was closed with 28 ps of setup and 8 ps of hold uncertainty on
every clock and 5% on-chip variation on cells and nets.

The port budgets below are what the block leaves to its neighbours. They
count from the mean arrival of the clock at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - request, index update
     - ``clk_core``
     - 330 ps
     - 330 ps
   * - page read
     - ``clk_core``
     - 420 ps
     - 420 ps
   * - page data
     - ``clk_core``
     - 470 ps
     - 470 ps
   * - object stream
     - ``clk_core``
     - 420 ps
     - 420 ps
   * - APB
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``pwr_sw_en``
     - ``clk_core``
     -
     - 468.75 ps
   * - scan in and out
     - the chain's clock
     - 40% of the period
     - 40% of the period
   * - ``scan_en``
     - ``clk_core``
     - 10% of the period, early and late
     -

Every other minimum delay is 0. Inputs are modelled as driven by a
``BUFx4_ASAP7_75t_R`` and outputs as loaded by 4 fF. In the hand-off SDC
each budget names the clock pin of one port register inside the block as
its reference (``-reference_pin``), so that SDC applies to the block's
netlist only. The reference is the top's register nearest the mean arrival,
chosen on the final extraction at each corner, as sign-off chooses it in
each corner's session; there is one SDC for each mode and corner. In
closure pass 8 a single SDC resolved at the slow corner named
``u_merge/g_row[26].g_slot[2].slot_tag[9]``, a register behind a slot clock
gate, which lies about 10 ps before the mean at the fast corner; flat
timing with it missed hold at the fast corner by 7.0 ps (23 endpoints, from
``prd_ready`` and other inputs), where sign-off, with the fast corner's own
reference (``u_csr/counters[177]``), met hold. A flat run of both netlists
must read these SDCs rather than the block's own constraints, which would
take the mean over the partition's registers too and moved every budget by
59.6 ps in closure pass 4. With the Liberty views the chip's own
constraints apply at the pins.

Keep-out
--------

A square of 20 x 20 um at x 97 to 117 um and y 92.885 to 112.885 um is kept
for the thermal and process monitor. ORE has no cell, signal or power shape
on M1 to M7 in it. Its power straps on M8 and M9 are not cut there.
The monitor is the only thing that may stand there. Note that the LEF view
still obstructs the square on every layer, like the rest of the outline, so
the obstruction must be opened on M1 to M7 before the monitor is placed.

Scan and test pins
------------------

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns.
In functional operation both pins must be held at 0. ``test_mode`` opens the
clamps, keeps ``sw_rst_n`` released, ``pwr_sw_en`` high and the partition
clock running, and bypasses the reset synchronizers. VDD_SW must therefore
be up for the whole of a test.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Level
   * - 0, 1, 2
     - ``scan_in[0..2]``, ``scan_out[0..2]``
     - ``clk_core``
     - ``ore``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - ``ore``
   * - 4, 5
     - ``scan_in[4..5]``, ``scan_out[4..5]``
     - ``clk_core``
     - ``ore_lanes``, out through clamps

Every scan output is gated by ``test_mode`` and is 0 outside test. The
chain lengths are in the Specification (section Test).

Views
-----

``make handoff`` writes the views into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
   * - ``6_final.gds``
     - layout of ``ore`` with ``ore_lanes`` merged in, for assembly. The SRAM cells are empty, since the kit's SRAMs have no layout.
   * - ``ore.lef``
     - abstract for placement and routing at the top, with pins and every layer obstructed over the outline
   * - ``ore_func_<corner>.lib``
     - timing of the block with VDD_SW on, at the slow, typical and fast corners
   * - ``ore_func_iso_<corner>.lib``
     - timing with VDD_SW off and the clamps closed, at the same corners
   * - ``ore.<mode>.<corner>.sdc``
     - the block's constraints in ``func``, ``func_iso`` and ``shift`` at the slow, typical and fast corners, with the port budgets resolved at that corner
   * - ``6_final.v``, ``6_final.spef``
     - netlist and extraction of ``ore``, with ``u_lanes`` as an instance of ``ore_lanes``
   * - ``ore.upf``, ``ore_lanes.upf``
     - power intent of the block and of the partition
   * - ``ore_pins.csv``
     - every pin with its edge, order, layer and position

The Liberty views carry no derates, because ``write_timing_model`` sets them
aside, so the chip's own on-chip variation applies to the block's arcs as
to any cell. Their input arcs include the delay of the
``BUFx4_ASAP7_75t_R`` that the constraints place on every data input. Each
clock-to-output arc holds the latest arrival only, and the same value is
used as the earliest, so a hold check at a receiver of an ORE output is
optimistic by the spread between the block's early and late paths.

What rests on estimates
-----------------------

The kit's SRAMs (``fakeram_256x128`` for the index, ``fakeram7_64x256`` for
the lane buffers) have a typical view only, and it is used at every corner.
The block's own constraints give them twice the derate (10%), but the
Liberty views carry no derate. Every figure whose path passes an SRAM is
therefore an estimate, and so are the SRAM power figures (5 mW and 6 mW a
macro) that the static drop rests on. The comparison below marks such
figures.

Liberty against the netlist
---------------------------

``make handoff-compare`` times the final netlists of both levels with their
extraction and ``ore.func.<corner>.sdc``, and then the view ``ore_func_<corner>.lib``
alone in a wrapper, at the slow and fast corners. For a few ports of each
interface it compares the setup and hold requirement of each input and the
latest and earliest clock to output of each output, both without derates,
each from the path with the worst slack at the port. The table goes to
``build/handoff/compare.txt``, and the target fails on any difference above
8 ps, the hold uncertainty. ``make handoff-compare-fails`` shows that it
rejects a view in which one setup arc was moved by 50 ps.

On the hand-off of run "Closure pass 7", 38 of 144 figures differ by more
than 8 ps, and the target fails; the table below is that run's. On the
views of run "Closure pass 8", which equal those of release 1.0, 37 differ,
of the same kinds (30 earliest clock to output, five input setup and hold
figures at the slow corner by 8.9 to 10.6 ps, and ``pwr_sw_good`` setup). No compared path passes an SRAM. The
``pwr_sw_good`` hold check has no path on either side and is counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner, within 8 ps
     - Fast corner, within 8 ps
   * - setup of an input
     - 16 of 20
     - 19 of 20
   * - hold of an input
     - 16 of 20 (one without a path)
     - 19 of 20 (one without a path)
   * - clock to output, latest
     - 16 of 16
     - 16 of 16
   * - clock to output, earliest
     - 0 of 16
     - 2 of 16

Typical rows:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Corner
     - Netlist (ps)
     - Liberty (ps)
     - Difference (ps)
   * - ``req_valid``
     - setup
     - slow
     - 93.4
     - 94.6
     - 1.2
   * - ``obj_tdata[0]``
     - clock to output, latest
     - fast
     - 368.4
     - 367.6
     - -0.8
   * - ``obj_tdata[0]``
     - clock to output, earliest
     - fast
     - 335.6
     - 366.4
     - 30.8
   * - ``upd_ready``
     - clock to output, earliest
     - slow
     - 438.0
     - 737.6
     - 299.6
   * - ``obj_tready``
     - hold
     - slow
     - 178.5
     - 167.5
     - -11.0
   * - ``pwr_sw_good``
     - setup
     - slow
     - -165.0
     - -133.8
     - 31.2

The latest clock to output agrees everywhere, the object stream included,
and the clamp path is a one-cycle arc. Two groups differ:

* The earliest clock to output of every output but two is late by up to
  300 ps, because the view holds the latest arrival only. A hold check at
  the chip's top against the view is optimistic by that much, so hold into
  a neighbour must be judged on the netlist and SPEF.
* Three inputs differ by 8.4 to 11.0 ps at the slow corner (``pd_tvalid``,
  ``pd_tid[3]``, ``obj_tready``, setup and hold), and ``pwr_sw_good``,
  which enters a synchronizer, by 12.8 to 31.2 ps in setup.

Open items
----------

* The hand-off holds no view of ``ore_lanes``, so ``6_final.v`` and
  ``6_final.spef`` cannot be timed or simulated without the partition's own
  results.
* No route into the keep-out is reserved. The monitor's signals can reach it
  only across the outline, which the LEF obstructs on every layer.
* The Liberty comparison fails on the hand-offs of closure passes 7 and 8
  (the latter equal to release 1.0's), on the earliest clock to output
  above all, for the reasons above.
