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
every layer over the whole outline. The own check ``floorplan-final`` of
``make signoff`` finds each pin on its edge and every signal wire at or below
M7 in the final database.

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
both are buffered inside the block. The Liberty views are written without a driver on any port, so their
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
   * - ``scan_en``, in ``shift`` only
     - ``clk_core``
     - 10% of the period, early and late
     -

The functional modes hold ``scan_en`` and ``test_mode`` at 0 by case
analysis, so neither is timed there. Every other minimum delay is 0. Inputs are modelled as driven by a
``BUFx4_ASAP7_75t_R`` and outputs as loaded by 4 fF. The object stream
must reach host DMA through no component that removes null bytes, because
a miss or error beat keeps no byte. In the hand-off SDC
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

A flat run must read one SPEF of the whole design. OpenSTA keeps one
parasitic network for each flat net, so the order of two reads decides
what the 836 nets that cross the boundary carry:

- Read after the partition's SPEF (``read_spef -path u_lanes``), the top's
  SPEF replaces each boundary net's network by the top's side alone, and
  the partition's loads on it get no wire delay. In the flat check of
  release 1.0 hold slack at ``g_lane[2].u_lane/g_bank[1].u_sram`` read
  17.6 ps at the fast corner, against 32.4 ps with both sides and 31.4 ps
  for the partition alone.
- Read the other way round, the partition's side joins the top's, but the
  coupling capacitors at the partition's ports are dropped, 22.9 fF over
  the 836 nets.

We therefore stitch the partition's SPEF into the top's at the pins of
``u_lanes`` (``checks/stitch_spef.py``) and read the result once.

Keep-out
--------

A square of 20 x 20 um at x 97 to 117 um and y 92.885 to 112.885 um is kept
for the thermal and process monitor. ORE has no cell, signal or power shape
on M1 to M7 in it. Its power straps on M8 and M9 are not cut there. The
same check holds the final database to this: no cell, pin, fill, routed wire,
via or power shape may overlap the square on M1 to M7, and the M1 to M7
obstructions must cover it.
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
   * - ``ore_<mode>_<corner>_early.lib``
     - the early view of each of those: the same cell with the earliest clock to output, to be read as the minimum library beside the view as the maximum
   * - ``ore.<mode>.<corner>.sdc``
     - the block's constraints in ``func``, ``func_iso`` and ``shift`` at the slow, typical and fast corners, with the port budgets resolved at that corner
   * - ``6_final.v``, ``6_final.spef``
     - netlist and extraction of ``ore``, with ``u_lanes`` as an instance of ``ore_lanes``
   * - ``ore_lanes.v``, ``ore_lanes.spef``
     - netlist and extraction of ``ore_lanes``, which the top's netlist names as a module; read the extraction with ``read_spef -path u_lanes``
   * - ``ore.upf``, ``ore_lanes.upf``
     - power intent of the block and of the partition
   * - ``ore_pins.csv``
     - every pin with its edge, order, layer and position

The Liberty views carry no derates, because ``write_timing_model`` sets them
aside, so the chip's own on-chip variation applies to the block's arcs as
to any cell. They are written from the final netlists of both levels with
the hand-off constraints, less the ``BUFx4_ASAP7_75t_R`` driver that the
constraints place on every data input, so their input checks start at the
pin and the chip's own driver and wire come before it. Each check is a
scalar taken at the transition that the constraints' driver gives at that
pin, 13 to 29 ps at the slow corner on the compared inputs and 79 ps at
``pwr_sw_good``, whose net is 17 fF long.

``write_timing_model`` keeps the latest arrival of each clock-to-output arc
only, and a tool that reads the view alone takes the same value as the
earliest. A hold check at a receiver of an ORE output would then be
optimistic by the spread between the block's early and late paths: up to
304 ps at the slow corner and 207 ps at the fast corner, at ``upd_ready``.
The early view ``ore_<mode>_<corner>_early.lib`` is therefore written
beside each view, in the same session (``flow/scripts/handoff_liberty.tcl``):
each clock-to-output table of the view is moved by the difference between
the earliest and the latest arrival at its port in the netlists, rise and
fall apart, and every other group is the view's own. Read both at one
corner, for example::

    read_liberty -max ore_func_fast.lib
    read_liberty -min ore_func_fast_early.lib

The output transitions of the early view are those of the latest path.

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
with its early view alone in a wrapper, at the slow and fast corners. For a
few ports of each interface it compares the setup and hold requirement of
each input and the latest and earliest clock to output of each output, both
without derates, each from the path with the worst slack at the port. The
table goes to ``build/handoff/compare.txt``, and the target fails on any
difference above 8 ps, the hold uncertainty. ``make handoff-compare-fails``
shows that it rejects a view in which one setup arc was moved 50 ps later
and an early view in which one clock to output was moved 50 ps earlier.

Run "Hand-off from the netlists" wrote the views of this section from the
databases of release 1.0 and compared them: 143 of the 144 figures agree
within 8 ps, and the comparison fails on the setup of ``pwr_sw_good`` at
the slow corner, 8.4 ps pessimistic. The two ``pwr_sw_good`` hold figures
have no path on either side, since the constraints bound that input by a
maximum delay only. No compared path passes an SRAM.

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
   * - clock to output, earliest (early view)
     - 16 of 16, -2.7 ps (``pwr_sw_en``)
     - 16 of 16, -3.5 ps (``pwr_sw_en``)

On every compared input but ``pwr_sw_good`` the view's setup requirement is
0 to 1.1 ps larger than the netlist's and its hold requirement 0.1 to
1.7 ps smaller. The input buffer of ``pwr_sw_good`` was placed 125 um from
its pin, beside the power sequencer that it feeds, so the pin drives 17 fF
of wire, which the view can only show as a lumped pin capacitance. The
wrapper's driver then sees the whole of it, where in the netlist the wire's
resistance shields part of it from the driver. The setup figure of that
asynchronous input is therefore pessimistic, and we leave the miss listed
rather than widen the tolerance. Views taken at no input transition had
passed all 144 figures, but only because two errors cancelled at
``pwr_sw_good``. Every other input was then 4.1 to 7.2 ps optimistic in
setup at the slow corner.

Earlier views, written by ``write_timing_model`` in the top's own database
with the partition read as its view, failed this comparison on 37 of the
144 figures (run "Closure pass 8", whose views equal release 1.0's): the
earliest clock to output of every output but two was the latest, up to
301 ps late (``upd_ready``, slow corner); the setup and hold of
``pd_tvalid`` and ``pd_tid[3]`` at the slow corner were 8.9 to 9.7 ps off
in the optimistic direction for hold, because the view counted the
constraints' driver into its checks and the wrapper counted it again, and
``obj_tready`` by 10.6 ps, from the partition's view; and ``pwr_sw_good``
setup by 31.3 ps. The same views held a maximum clock-tree latency of
80.1 ps at ``clk_core`` against a minimum of 263.9 ps; the views written
from the netlists hold 427.7 ps (slow corner), the latest register of
either level.

Open items
----------

* No route into the keep-out is reserved. The monitor's signals can reach it
  only across the outline, which the LEF obstructs on every layer.
* Release 1.0 (commit 64d951c) handed off the earlier views described above;
  ``make handoff`` from a later commit writes the views of this section from
  the same databases.
* ``make handoff-compare`` fails on one figure, the setup of ``pwr_sw_good``
  at the slow corner (8.4 ps over the netlist's, pessimistic), as described
  above.
