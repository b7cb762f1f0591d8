Repair trials
=============

These runs find what the next layout of both levels will meet. Neither
level of them is signed off.

L1: commit edd4290
------------------

The area recovery RTL with the functional modes holding ``scan_en`` at 0 by
case analysis at both levels, laid out from an empty build folder
(``make -j2 ore-finish``, 8 threads a level).

The partition routed with no router violation. The flow's final report
read setup +15.4 ps and hold +1.5 ps, and 4,527 pins over the slew limit,
every one of them an SE pin on one unbuffered ``scan_en`` net::

    g_lane[0].u_lane/g_entry[7].entry_tags[30]$_DFF_P_/SE  320.00 160836.64 -160516.64 (VIOLATED)
    west_data[1]$_DFF_P_/SE               320.00 160836.58 -160516.58 (VIOLATED)

The repair after placement leaves a net that case analysis holds constant
alone, so the scan enable tree, which it had built while ``scan_en`` was
timed, was never built. The placement hook now lifts the case analysis for
that repair step only (``flow/scripts/place_fanout.tcl``, commit 0356533).
On L1's partition, the step then inserted 1,634 buffers in 521 nets
against 1,360 in 520, and ``scan_en`` drives one buffer.

The top met hold after the tree (826 hold buffers) with setup at -30.3 ps.
Global route's repair ended setup at -14.0 ps, and its hold repair found
611 endpoints, the worst at -89.8 ps::

    [INFO RSZ-0046] Found 611 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -89.776 | -6539.284 | u_dispatch/lane_data[30]$_DFF_P_/SI
          180 |       0 |     142 |            0 |    +0.1% | -68.983 | -3275.390 | u_dispatch/lane_data[30]$_DFF_P_/SI

After 180 iterations (about 50 minutes) it was still at -69.0 ps and was
stopped. On the tree's placed estimate at the fast corner the same path
reads -12.1 ps. Its launch register hangs on the register tree and its
capture register behind the dispatcher's ``lane_data`` clock gate on the
gate tree, and the two trees part at the clock port itself. The port
drives three loads over one unbuffered net: the register tree's first
delay buffer 35 um away, the gate tree's root 144 um away at (67, 104) and
the partition's clock gate 100 um east. On the placed estimate the clock
reaches the first at 59.0 ps and the second at 122.5 ps at the fast
corner. That wire delay does not scale with the cells, so the builder's
balance at the slow corner does not hold at the fast one, and no common
path takes the difference out. This matches the probe of the earlier top
trials, where the skew between the merge table's and the dispatcher's
registers grew from 31 ps to 108 ps on global route. The clock probe of
L1's tree below shows that those arrivals were the platform's estimate,
and that the port net is not the cause.

L1t: a repeated clock trunk
---------------------------

From L1's placement, the port was given a trunk of three ``BUFx24``
repeaters ending above the keep-out beside both tree roots, with every
clock sink moved to its end, before the tree was built. The tree builder
then balanced the gate tree against the register tree with a long chain
of delay buffers (up to ``delaynet_136_clk_core``), the strip's clock feed found no register mean (it looks
the register tree up by its name), and the repair after the tree started
at -573 ps. It was stopped in that repair. The trunk needs the strip feed,
the gate balance and the partition's clock gate to follow it before it is
tried again.

L2: commit aae6061
------------------

The RTL repairs of the lane hand-over, the valid outputs in reset and the
joins of queued reads, laid out from an empty build folder with L1's flow.
The partition grew to 31,471 cells in synthesis. Its global route ended
with setup at -58.4 ps at 313 endpoints, every one a read-side register of
a lane loaded on its grant::

    g_lane[2].u_lane/read_tag[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1188.8 1247.2  -58.4 (VIOLATED)
    g_lane[2].u_lane/read_tag[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1218.2 1274.1  -55.9 (VIOLATED)

The path starts at the hand-over's west edge register of lane 0, which
selected the rotation (a net buffered to 256 byte multiplexers) and the
write address, and from them the bank write. The bank write blocks the
lane's read request, which the arbiter turns into lane 2's grant. That is
about 830 ps of logic after the clock to output, with the launch clock
63 ps after the capture clock. Commit e2adb31 decodes the command kinds
(whole, opening, continuing, closing, rotation select) ahead of the west
edge registers, so the lane selects and writes on registers, and the bank
write no longer passes the rotation select.

The run was stopped in the partition's detailed route. On the placed top,
with ideal clocks at the slow corner, ``obj_tvalid`` read -84.4 ps from the
core reset synchronizer at (108.7, 187.4) by the north clock and reset
ports to the east port at (267.4, 88.2), about 260 um of buffered wire.
Commit 98f5089 gives the object stream's valid a synchronizer of its own
beside the east ports. The placed top's worst path between registers read
-636.9 ps (``u_intake.ready_held`` through the merge table) against
-511.3 ps on L1's, before any repair.

L3: commit e2adb31, partition only
----------------------------------

The partition with the decoded command kinds, to global route in a build
folder of its own. The lanes' read side now reads +27.7 ps at global
route, and the flow's report reads setup -25.45 ps and hold -44.0 ps,
both on lane command inputs (``west_data[243]`` behind a hold buffer, and
``west_end_byte[5]`` at the fast corner).

The inputs are timed from the clock arrival at the register of mean
arrival, which here is a register behind one of lane 2's queue entry
gates (``ICGx1``). The west edge registers hang on the ungated register
tree. Against that reference they are clocked 49 ps early at the slow
corner (269.9 against 319.4 ps) and 47 ps late at the fast corner (225.3
against 178.7 ps), because the weak gate's delay grows 2.4 times from the
fast to the slow corner and the tree of buffers does not. The window of
the input budget closes from both sides::

    lane_data[243] -> west_data[243]     slow, setup  -22.6 (170.7 ps hold buffer on the path)
    lane_end_byte[5] -> west_end_byte[5] fast, hold   -42.5

A layout of commit b3e2c02 from an empty build folder (L4), whose
partition RTL and flow are L3's, gave the same figures at global route.
It was stopped in the partition's detailed route for L5, with its top
placed and not timed.

L5: gate strength, partition only
---------------------------------

L4's placed partition, its tree built again with every ``ICGx1`` clock
gate (65) swapped to ``ICGx3`` before the builder balanced it, which is
the change of commit e93f120. After the tree the flow read setup -6.2 ps
and hold -46.7 ps before its hold repair, and its global route then
ended with both met::

    [INFO FLW-0009] Clock clk_core slack 12.963
    worst slack min 10.06
    worst slack max 10.89

Global route left no overflow (35.5% of the routing resources used).
The detailed route (12 threads) went from 18,228 violations after its
first pass to 7 after the fourth optimization iteration, and was still in
its stubborn-tile iterations with those 7 when this record was written.
Its timing after routing was not read.

Clock probe of L1's tree
------------------------

L1's database after the tree was timed at the fast corner with the
estimates side by side. The tree builder balances on M5's resistance, the
platform's clock estimate is 2.5 times higher, and the global route gives
each net its own layers:

.. list-table::
   :header-rows: 1

   * - Clock arrival, fast corner, early (ps)
     - platform estimate
     - M5 estimate
     - global route
   * - gate tree root ``clkbuf_0_clk_core/A``
     - 105.9
     - 63.4
     - 63.9
   * - register tree's first buffer ``delaybuf_33_clk_core/A``
     - 59.0
     - 41.2
     - 43.2
   * - capture register ``u_dispatch/lane_data[30]``
     - 341.5
     - 261.6
     - 316.1
   * - worst hold (ps, endpoints)
     - -69.5 (753)
     - +4.2 (0)
     - -44.9 (114)

The port net arrives at global route as the builder assumed, so the
figures of 59.0 and 122.5 ps in L1's record came from the platform's
estimate, and the port net is not the cause. The port net routes 256 um on M4 to M6.
The capture clock gains 55 ps below the gate tree's root, in branch and
leaf nets that route slower than the M5 estimate (their layers were not
read). Holding every clock net to M5 to M7 in the probe, against M4 to M7
by default, left hold at -57.4 ps, so that is not the mend either. The tree must be built
and balanced on an estimate of the layers that its nets take, which is
open.

L6: both levels signed off, from a tree that did not land
----------------------------------------------------------

L6 laid out both levels of a branch of 115971f that carried an earlier
form of the lane queue change and the router change of the clock probe (no
nets ranked by slack, congestion allowed on every call of the top's global
route), and ran ``make signoff`` on them. Its commits did not land, and
the repairs that it asked for are made again in the commits named below. Both levels routed, and sign-off failed at both:

.. list-table::
   :header-rows: 1

   * - Item
     - ``ore_lanes``
     - ``ore``
   * - electrical
     - 88 SE pins at 339 ps (limit 320), 1 pin over its load
     - 222 SE pins up to 409 ps, 5 pins at 331 ps on one repeater net
   * - slack
     - passed
     - setup -1.8 ps (``pd_tid[3]`` to ``skid_valid``), hold -18.5 ps at
       the fast corner (``lane_data[49]`` QN to a merge ``slot_tag`` SI)
   * - clocks
     - passed
     - 402 of 10,063 clock pins over 60 ps at the typical corner, worst
       157.2 ps
   * - crossings and exceptions
     - passed
     - the stream's reset synchronizer merged into the core one by
       synthesis; two ``scan_en`` exceptions matched no path
   * - routing
     - not reached
     - 2 spacing violations on M5 and M6 at the keep-out's obstruction edge
   * - bench, gate-level runs, drop, DRC, LVS
     - not reached
     - passed

The causes and the commits that answer them:

- ``scan_en`` and ``test_mode`` are held at 0 in the functional
  constraints, so the repairs after global route left their nets alone.
  Every ``repair_design`` of that stage now runs with both cases lifted
  (eda3ae4).
- The hold misses were scan inputs on nets shared with functional loads.
  Each such scan input under the hold margin gets its own buffer before
  hold repair after the tree and after global route, and the top repairs
  hold once more after global route (7455eab).
- The port budgets' reference register is chosen from clock arrivals when
  the constraints are read. The ECO read them before its extraction and
  timed ``pd_tid[3]`` to ``skid_valid`` at +20.61 ps, where sign-off read
  -1.84 ps. The ECO, the repair after the tree and the partition views now
  load wires first (2f33acc, 66c9e5b).
- A ``BUFx16f`` repeater with 15 loads read 331 ps at the typical and fast
  corners, and an ``AOI21x1`` on an SRAM's write data 23.54 fF against
  23.04 fF; the top keeps 30% slew margin and the partition 30% load
  margin at global route (d3b1896).
- The clock misses sit on the merge table's gated leaves, whose buffers
  the tree builder leaves at a corner of their registers, up to 70 um away.
  The top's leaf buffers now move to the median of their registers, and a
  leaf over 40 um is split in two (8ce161c). On L6's tree the placement
  estimate went from 490 clock pins over 60 ps to 2.
- Synthesis merged the stream's synchronizer with the core one, so
  ``obj_tvalid`` takes the core reset again and the crossing entry is gone
  (7d3cbf9). The ``scan_en`` bound to the ``pclk`` flops is removed
  (e546676), since case analysis holds ``scan_en`` in every mode.

The router's two spacing violations at the keep-out's edge have no mend
in the tree.

L7: commit 61c3764
------------------

Both levels of the lane queue change (entries taken when complete) with
the repairs above, laid out in one build folder with ``make -j2``, 8
threads a level.

A first placement of the lane change (02a56d7) put the grant to the lane's
credit counter behind an adder: on the placed estimate ``owed[7]`` read
-574.0 ps and the repair after the tree started at -637.3 ps. The counts
are now formed from registers and the grant only selects among them
(61c3764), and the run was started again.

The partition's repair after the tree ended at setup -46.7 ps
(``wd_in[56]`` of an SRAM) and hold -55.1 ps (``west_start_byte[14]``).
Global route had no overflow; its setup repair ended at +25.8 ps against a
margin of 40 ps, and its hold repair at -70.5 ps at ``west_end_byte[13]``,
a lane command input::

    final |  7 | 1384 | 217 | 20 | 45 | +0.3% |  25.824 | -739.9 | 0.0 | 6 | west_going_on\[1\]$_SDFF_PN0_/D
    final |  0 |    7 |   0 | +1.1% | -70.450 | -815.874 | west_end_byte[13]$_DFF_P_/D

The hold repair's own count reads 7 buffers, but the design grew from
36,475 to 38,894 cells in it (the 217 setup buffers included), so it
placed about 2,200 hold buffers.
The incremental route after that repair then disabled the non-default
rule of one clock net after another to ease congestion (``GRT-0273`` on
23 clock nets, among them the queue entries' gated clocks of lane 1 and
the arbiter's response entries), and had run for over two hours when the
run was stopped. ``make signoff`` of commit d41ae28, which has the same
RTL and flow for the partition, stopped at that point from a clean
checkout with ``GRT-0232`` (routing congestion too high). The top was
placed and waited for the partition's routed views.

The leaf buffer change was tried on this commit's placed top against the
placed partition's views, in a build of its own: 917 leaf buffers were
placed and 90 copies made. On the placement estimate at the slow corner,
with clock wires on M5, one clock pin of 10,063 stays over 60 ps, the
partition's clock gate on the unbuffered root net (218.2 ps).

L8: commit 320042d
------------------

The partition of L7 (the same RTL) with the flow changes below, laid out
from L7's placement in a build of its own, 8 threads.

L7's global route stage was first repeated step by step on its own tree
database, with a database and a congestion report after each route. The
first route needed 16 of its 30 extra iterations and ended without
overflow. The repair after it added 396 buffers for slew and load, 217
for setup and about 2,200 hold buffers. The incremental route of that
placement, allowed to end with congestion, left overflow and read setup
at -754.2 ps. The same placement was then routed in full from scratch in
two sessions side by side: with the tree's 92 clock nets on their
double-spacing rule, it was still in its 21st extra iteration when it was
stopped; with the rules off, it ended without overflow::

    Total          2723037       1013499           37.22%             0 /  0 /  0

The partition's global route now takes the rules off before its first
route (FLW 941), as the top's does.

Hold repair left the lane command inputs' misses in place. On L7's tree
database it reached ``west_start_byte[9]`` at -33.3 ps of hold
with 178.2 ps of setup to spare, but the port buffer also feeds a decoder
input under the hold margin with -16.5 ps of setup. The repair pads every
load under its margin with one buffer and takes the buffer out again when
the design's worst setup falls::

    repair end west_start_byte[9]$_DFF_P_/D hold_slack=-33.332 setup_slack=178.207
     input297/Y hold_slack=-21.279/-33.332 setup_slack=178.207/189.771 fanouts=2
     insert hold14771

and the endpoint stayed at -33.3 ps. A register data input under the
hold margin beside a setup-critical load now gets a buffer of its own
before hold repair, after the tree and after global route (FLW 977), and
so does any load pin on the worst hold paths after global route (FLW 990).
On the tree 30 inputs were parted, and the repair after the tree ended at
hold -42.6 ps (TNS -91 ps) against -55.1 ps (TNS -326 ps) in L7. What is
left there are ``west_opening`` and ``west_going_on``, whose setup path
and hold path meet in one gate.

The first run of L8's global route stage (FLW 941 and 977) ended without
overflow in 46 minutes. Its repairs left setup at -0.6 ps on the global route's
estimate, the incremental route took the new nets, and the stage's own
hold repair (``grt_hold.tcl``) ended at hold -12.6 ps. Setup then read
-525.2 ps: a hold buffer midway on a long lane input net drove 33 fF at
785 ps of slew::

     1   33.0  784.9  374.2 1341.0 ^ hold13800/Y (HB4xp67_ASAP7_75t_R)
     1   40.9  282.6  231.1 1572.1 ^ input481/Y (BUFx2_ASAP7_75t_L)
               433.8  119.7 1691.8 ^ west_tags[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

On that database a repair of slew and load alone brought setup back to
-136.8 ps with hold at -12.0 ps, and parting the load pins of the worst
hold paths moved hold from -12.6 to -7.4 ps. ``grt_hold.tcl`` now repairs
slew and load after its hold repair, then setup to the margin that hold
keeps, then hold again. The stage was run again with it:

.. list-table::
   :header-rows: 1

   * - Point in the stage (L8, second run)
     - Setup (ps)
     - Hold (ps)
   * - end of the flow's repair
     - -0.6
     - -36.2
   * - hold repair of ``grt_hold.tcl`` (8 load pins parted)
     -
     - -7.8
   * - slew and load (82 buffers), then setup repair
     - -122.5
     -
   * - hold repair once more
     -
     - +6.3
   * - after the last incremental route
     - -335.9
     - -27.8

Every incremental route of the stage ended without overflow, and the
stage took 58 minutes and ended at 38,226 cells. Each route of the
repaired nets moved the lane input paths, though, and every one of the 15
worst setup endpoints and of the 5 hold misses left is a west edge
register behind a lane input (``west_tags``, ``west_data``,
``west_rsp_tag``, ``west_going_on``)::

     1    1.1   15.0    2.6  967.0 ^ lane_tags[105] (in)
     1   26.3  627.7  317.4 1284.4 ^ hold13754/Y (HB4xp67_ASAP7_75t_R)
     1   26.9  187.9  191.6 1476.0 ^ input310/Y (BUFx2_ASAP7_75t_L)
               225.0   45.6 1521.6 ^ west_tags[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -335.9   slack (VIOLATED)

The 494 west edge registers behind lane inputs stand a median 28 um and
up to 91 um (Manhattan) from their pins on this database, so each input
takes its hold delay (L7's worst input missed hold by 70.5 ps) on a long
net, where a delay cell drives the wire.

L8's detailed route started from 23,482 violations after its initial
route and was stopped at 70% of its first optimization iteration
(14,020), to free the cores for L9.

L9: west edge registers in a band
---------------------------------

The registers of the lane inputs were held in an inclusive region 8 um
wide along the west edge, as tall as the west pins' span (FLW 991, commit
25cb5c1), from L8's floorplan in a build of its own::

    [INFO FLW-0991] 526 west edge registers held in a band of 7.99 x 114.21 um.

.. list-table::
   :header-rows: 1

   * - Placement
     - L8
     - L9
   * - registers behind lane inputs to their pin, median (um)
     - 27.5
     - 9.0
   * - same, 90th percentile and worst (um)
     - 65.5, 90.6
     - 23.9, 40.0
   * - worst lane input path, placement estimate (ps)
     - +2.7
     - +20.2
   * - worst and total setup, placement estimate
     - -627.3 ps, -521.1 ns
     - -657.9 ps, -425.1 ns

The worst setup at placement is in the lanes' credit counters in both,
before any repair.

The repair after the tree then met setup, and left much less hold than
L8's::

    final |  10 |  924 | 100 | 10 | 25 | +0.1% |    0.112 | -718.2 | 0.0 | 0 | g_lane\[1\].u_lane/g_bank\[0\].u_sram/u_macro/wd_in[240]
    final |   5 |   10 |   0 | +1.3% | -15.860 | -27.138 | west_opening[1]$_SDFF_PN0_/D

against setup -46.7 ps and hold -42.6 ps (TNS -91 ps) in L8. The first
global route, though, ended after its 30 extra iterations with overflow
on every layer and a quarter more wire than L8's::

    Total          2723050       1238634           45.49%             9 /  7 / 1039
    [INFO GRT-0018] Total wirelength: 828810 um
    [ERROR GRT-0116] Global routing finished with congestion.

against 660,441 um and no overflow in L8. The registers' outputs (the
beat and the tags to all three lanes) all leave the narrow band. The band
was taken out again (5d769ef), so the present flow places as L8 did.

The same script with a band 20 um wide (19.98 x 114.21 um, not landed)
met setup after the tree at +0.3 ps with hold at -9.5 ps (TNS -11.4 ps),
and its first global route ended without overflow after 17 extra
iterations, with 761,355 um of wire. Run again to its end, the stage's
repair after that route found 690 slew and 100 load misses and inserted
1,515 buffers in 600 nets (L8: 177, 31 and 371 buffers in 185 nets), and
the incremental route after it had not ended after 35 minutes (L8: 72
s), so it was stopped and its timing after global route is not known::

    [INFO RSZ-0034] Found 690 slew violations.
    [INFO RSZ-0036] Found 100 capacitance violations.
    [INFO RSZ-0038] Inserted 1515 buffers in 600 nets.

The band moves the long wires from the inputs to the registers' outputs,
which fan out to all three lanes, and it was not landed. A band that
holds only the registers whose inputs miss hold was not tried.

L10: the west edge inputs after the tree
----------------------------------------

The lane inputs are timed from the clock's mean arrival, and no clock path
is common to that reference and the register that captures an input. The
derates of 5% on each side then ask every input for about 34 ps of hold
delay at the fast corner (10% of 205 ps of latency, the uncertainty and
the hold time), plus 1.05 times the register's lateness against the mean,
while the setup side leaves about 196 ps at the slow corner, less 0.95
times that lateness, for the port buffer, the wire and any delay cell.
Delay cells and buffers are about three times slower at the slow corner,
so every picosecond of hold delay costs about three of setup. In L8 after
global route the west edge registers stood a median 10.3 ps and at most
38.1 ps after the mean at the slow corner (5.0 and 29.0 ps at the fast
one), against 5.5 and 22.2 ps (0.5 and 13.9 ps) on the tree's estimate.

Three trials from L8's placement tried to give the inputs that room after
the tree. None was landed.

- Delay cells beside the data pins: each west edge register with a hold
  shortfall got ``HB4xp67`` cells at its own data pin before the repair,
  so that the port buffer drove the wire (1,107 cells at 503 pins). The
  inputs then read about -120 ps of setup during the repair, which ended
  at -106.8 ps, and the run was stopped.
- The west edge registers on early leaves, two tree levels up: the
  registers of each of the 48 leaves that hold them hung on a buffer of
  their own, fed two levels above their leaf. At the fast corner they
  stood a median 6.4 ps before the mean, but the leaves at the west edge
  (x under 25 um), whose new buffers all hung on one long source net, stood
  up to 35.2 ps after it. The repair after the tree met setup (+0.3 ps),
  but hold repair stopped at -59.6 ps (TNS -2.0 ns) with 22 buffers, at
  ``west_opening[0]`` behind ``lane_valid[0]``, clocked 41 ps after the
  mean.
- Three levels up: setup -24.0 ps and hold -103.7 ps (TNS -10.5 ns).

So an earlier clock at the west edge helps only where its feed is short,
and the registers at the edge itself are those with the longest feed.

A probe on L8's database at the end of its global route stage then ran
one more slew and load repair, as the stage now ends (``grt_hold.tcl``).
It found 24 slew misses, inserted 33 buffers in 19 nets and took setup
from -335.9 ps (TNS -2.13 ns) to -130.5 ps (TNS -1.35 ns) on the global
route's estimate, with hold unchanged at -27.8 ps. The worst path left
is a plain lane input, ``lane_data[127]`` to ``west_data[127]``, through
three hold buffers, two wire repeaters and the port buffer (313 ps at the
slow corner), into a register clocked 5 ps before the mean::

     1   19.0   86.7   55.2 1019.6 ^ lane_data[127] (in)
     1    5.3   48.1   70.0 1089.6 ^ hold17206/Y (BUFx2_ASAP7_75t_R)
     1   10.2   47.6   51.9 1141.5 ^ wire18087/Y (BUFx4f_ASAP7_75t_R)
     1    7.1   42.9   65.1 1206.7 ^ wire18086/Y (BUFx3_ASAP7_75t_R)
     1    3.4   18.7   37.5 1244.2 ^ hold14535/Y (BUFx4_ASAP7_75t_SL)
     1    4.1   37.0   41.1 1285.3 ^ hold17207/Y (BUFx2_ASAP7_75t_R)
     1    6.8   46.4   45.3 1330.5 ^ input36/Y (BUFx2_ASAP7_75t_L)
                            -130.5   slack (VIOLATED)

Those inputs need their registers near their pins, which the bands gave
at placement but which crowded the route, or less hold delay than the
derates now ask.

L11: the global route stage with its last slew repair
-----------------------------------------------------

L8's tree database (the RTL of 61c3764) went through the global route
stage of commit 9c6e325, which ends with that slew and load repair, in a
build of its own (8 threads, 61 minutes). Every route ended without
overflow, and the stage's last repair found 21 slew misses and inserted
30 buffers in 19 nets::

    worst slack min -20.93
    worst slack max -104.25

against -27.8 ps and -335.9 ps at the end of L8's stage. Its detailed
route was not run, since the lanes' RTL changes with the next layout.

L12: the lane's hole, partition to global route
-----------------------------------------------

Commit 2680745 (the lane that steps over a held extent, and the flow of
L11) was laid out from an empty build folder by the flow's own make, 8
threads, as ``make signoff`` runs it. Synthesis gave 32,702 cells (32,353
before). The repair after the tree met setup to -14.8 ps (worst at an
SRAM's write data) and hold to -22.7 ps (TNS -49 ps) with 3 hold buffers,
against -46.7 ps and -42.6 ps in L8. The first global route then ended
with overflow after its 30 extra iterations::

    Total          2722162       1115582           40.98%             6 /  1 / 94
    [INFO GRT-0018] Total wirelength: 730936 um
    [ERROR GRT-0116] Global routing finished with congestion.

against no overflow and 660,441 um in L8, most of it on M4 (53) and M6
(25), so ``make signoff`` of that commit stops in the partition's first
global route.

The platform takes 25% off every routing layer. L12's tree database was
routed again in two builds of its own (6 threads each): with no nets
ranked by slack alone, the first route was stopped in its 23rd extra
iteration, and with 15% off M2 to M7 as
well it ended without overflow after 11 extra iterations, with 680,598 um
of wire::

    Total          3078290       1044113           33.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 680598 um

Its repair then inserted 311 buffers in 162 nets and the incremental route
after it ended in 186 s. The partition's routes now take both settings
(``global_route_ore_lanes.tcl``, ``GRT_VARS_ore_lanes``); the rest of that
stage, its detailed route and the top were not run.

L12's global route stage
------------------------

L12's tree database went on through the global route stage with both
settings, in the same build of its own. After the first route and its
repair, the flow's setup repair started from -225.9 ps at
``west_tags[126]``, with 1,953 endpoints short of its 40 ps margin, and
had reached -59.7 ps after 250 moves when the build was stopped.

The database written after the tree reads the same path at -100.7 ps on
the placement estimate, with two ``HB4xp67`` in a row and hold at +78.2 ps
at the fast corner::

    lane_tags[126] (in)                   8.4   972.1
    hold16524/Y (HB4xp67_ASAP7_75t_R)   161.8  1133.9
    input333/Y (BUFx2_ASAP7_75t_L)       58.0  1191.9
    hold16525/Y (HB4xp67_ASAP7_75t_R)   137.4  1329.3
    -100.7   slack (VIOLATED)

Hold repair sizes its padding by the delay cells' fast-corner delay (48 and
59 ps here), and they are about three times slower at the slow corner. In
the session, setup read -14.8 ps before the hold repair and again after
it, but the legalization that follows the repair moved cells by up to
20.7 um (4% more wire), and the written database read -101.9 ps (TNS
-9,732 ps). The flow now removes hold buffers from paths short of setup
while every corner keeps its hold margin without them, the buffer's own
delay counted with 20% to spare (``hold_trim.tcl``): after that
legalization in the step after the tree, then with a setup repair and a
second legalization, and after each hold repair at global route. The
platform's ``remove_buffers`` refuses the delay cells (``RSZ-0097``), so
the loads move to the buffer's input net by the timer's netlist edits.
On L12's tree database it removed 15 buffers, and setup went to -6.8 ps
(TNS -14.6 ps) with hold unchanged at -21.4 ps.

L13: the hold trim, partition to global route
----------------------------------------------

L12's RTL with the trim after the tree, from L12's placement, by the
flow's own make at 8 threads. In the step after the tree, the setup
repair ended at -14.8 ps and the hold repair at -22.7 ps, as in L12; the
legalization after them moved cells by up to 20.7 um, the trim removed 15
buffers, and setup was repaired again::

    [INFO FLW-0993] Round 1: 15 hold buffers removed from paths short of setup.
        final |       1 |     175 |        9 |      1 |     4 |    +0.0% |    0.033 |     -738.7 |        0.0 |      0 | g_lane\[2\].u_lane/residue\[211\]$_DFF_P_/D

The second legalization moved cells by up to 19.7 um, and the tree step
with the buffers removed in the database and with the timer's edits gave
the same result.

The first global route ended without overflow (678,907 um). The flow's
repair after it inserted 316 buffers in 161 nets for slew, and its setup
repair started from -137.7 ps at lane 2's ``read_tag[15]`` with 1,909
endpoints short of its 40 ps margin and ended at -1.5 ps; its hold repair
ended at -9.2 ps. The stage's own hold repair (``grt_hold.tcl``) then
reached +7.0 ps of hold.

The trim at that point removed 68 buffers, and the estimate after it
stopped the stage with ``EST-0104`` (inconsistent parasitics state), in
three forms: two rounds inside an incremental route with the buffers
removed in the database (the second round removed 15 more), one round with
the timer's netlist edits, and one round with a full route after it. On
L13's tree database, a global route and a trim of 3 buffers with an
incremental route around it ran to the end in both forms, so the cause is
not found. The trim now runs after the tree only (commit 35cbe4b).

Without it, the slew repair after the stage's hold repair inserted 178
buffers in 94 nets, and the setup repair after that started from
-120.3 ps at ``west_data[195]``, with 592 endpoints short of its 10 ps
margin, and ended at -68.4 ps there; the hold repair after it ended at
-0.8 ps and the last slew repair inserted 136 buffers in 63 nets. The
incremental route after that repair had not ended after 75 minutes and
was stopped, so the stage wrote no database::

        final |     104 |     334 |       38 |      0 |    26 |    -0.0% |  -68.364 |    -1001.3 |     -533.1 |     23 | west_data\[195\]$_DFF_P_/D
        final |       2 |       0 |            0 |    +0.0% |  -0.778 |  -0.778 | g_lane[1].u_lane/g_entry[6].entry_tags[38]$_DFF_P_/SI

The lane inputs are again the worst paths at global route: the hold
padding that the stage adds to them, sized at the fast corner, costs their
setup about three times as much at the slow corner.

Top probe with the partition's tree views
-----------------------------------------

The top of commit 7e6c538, placed against L12's placed partition views,
was built against views that ``abstract.tcl`` wrote from L13's tree database
(one corner a session), in a build of its own, since the routed partition
was not reached. This is not the flow's order, and the tree's clock
latency differs from a routed partition's. In the step after the tree,
the hold repair found 1,657 endpoints and ended at +10.0 ps, the trim found
nothing to remove, and the second setup repair ended at +0.7 ps. Global route ended without overflow
(645,376 um), and the stage ended at::

    worst slack min 10.00
    worst slack max -21.13

The worst path runs from the core reset synchronizer's ``released``
register to ``obj_tvalid``, through six repeaters that route the net
around the partition in a channel (about 200 ps of the path).

Not run
-------

Sign-off ran on L6 only, and stopped at the partition's electrical
item, so its later items were not reached there. No flat timing or own
check was run on any of these runs. L3 and the probe did not run past
global route, L5's detailed route had not ended, L8's detailed route was
stopped, and L7 to L9 are described as far as they had run.
