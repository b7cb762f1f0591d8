# ORE, the packed-object read engine

ORE reads packed objects out of 16 KiB flash pages for an object-storage SSD
controller. It hashes each 64-bit key into a 4-way index held in four SRAMs,
merges requests for one page into one of 16 open page reads, streams every
page once from the buffer fabric, cuts each requested object out of it in one
of three lanes and returns it, tagged, on a 256-bit AXI4-Stream to host DMA.
It is built in ASAP7 with OpenROAD-flow-scripts at 1066.67 MHz (937.5 ps) as
two levels: the top `ore` on VDD_AON and the partition `ore_lanes` (the lanes
and the output arbiter) on the switched supply VDD_SW.

![ore after routing, with ore_lanes east of the keep-out](runs/ore_final.png)

**Release 1.0 is commit 64d951c**, made by one `make signoff` of that
commit from a clean checkout into an empty build folder (run "Release
1.0"): both levels from synthesis to GDS, the hand-off views, sign-off and
the own checks. Both levels pass sign-off and `signoff run --release`:
`ore_lanes` with setup +15.6 ps and hold +2.8 ps, `ore` with setup
+17.4 ps and hold +3.3 ps, every clock, slew, drop, router, deck, LVS and
`levels` item met. Flat timing of both netlists passes in every mode and
corner, and the isolation, power-off, reset, scan, clock-tree, assertion
and bump checks pass on the final databases.

**The block is not fully signed off on its own targets:** the placed-cell
count (103,883 against about 48,000) stays over its target after the lane
count, the shared tag pool and the SRAM clocking. It stands in
`signoff/pending` with its figure and causes, and the own targets check
reads OPEN. Utilization is a target at the RTL freeze and was met there
(52.03%); the present netlist fills 50.80% of the same outline, since the
tag pool shrank it after the outline was fixed.

**The present commit is not laid out.** After release 1.0 the RTL of the
lanes, the merge table and the dispatcher was made smaller (run record
"Area recovery trials"; synthesis: `ore_lanes` 29,063 to 25,678 cells,
`ore` 57,561 to 51,878), each change proved against release 1.0's RTL by
`make check-equivalence`. Six repairs followed, each with a bench test
that fails before it and passes after it, or a check of its own:

- a beat in which one object ends and the next begins, or one with two or
  three one-beat objects, passes in one cycle while the other lanes hold
  objects of other reads (test `interleave`): a lane ends its object and
  starts the next in one command, and a lane held by another read takes
  whole objects; the partition decodes each lane command's kind ahead of
  its west edge registers, which a trial layout needed for the lanes' read
  side (tests `full_lane` and `spent_lane` cover lanes short of credits)
- every lane object takes its queue entry when it is complete, so whole
  objects behind a held object of another read are read out ahead of it
  and crowded beats no longer stall while the output is free (tests
  `interleave` and `behind_space`). `ore_lanes` synthesizes to 32,353
  cells and `ore` to 52,689 (commit 61c3764)
- the lane's allocator steps over the extent of a held object, so the beat
  credits of whole objects behind it return as the output takes them, and
  a lane runs short while the output is free only in the rare order listed
  as open (test `held_rate`: two reads pause on held lanes while a third
  brings three objects in every fourth beat up to beat 508, with
  `pd_tready` low in 40 cycles before the repair and in none after it;
  test `held_chains` places objects past a hole and takes holes over).
  `ore_lanes` synthesizes to 32,702 cells
- `prd_valid` and `obj_tvalid` are low from the assertion of `rst_core_n`
  (test `reset_valid`)
- a request for an object of a page whose read is still queued joins it in
  any beat, and an issued read keeps a margin of one beat (test
  `queued_join`, the pipeline model)
- the functional modes hold `scan_en` at 0 by case analysis at both
  levels, which the flow and the flat check now read as they are
- the floorplan check runs on both final databases in `make signoff`
  (`floorplan-final`) and is seen to reject a moved pin and a cell, a wire
  and a power stripe in the keep-out

Trial layouts (run record "Repair trials") show what is left. L6, from a
branch that did not land, routed both levels and ran `make signoff`: the
partition failed on scan-enable slew and the top on slew, setup -1.8 ps,
hold -18.5 ps, 402 clock pins over 60 ps, two exceptions, a merged reset
synchronizer and two router violations at the keep-out's edge. The flow
and constraint changes that answer them are in this commit (scan-enable
repair at global route, own buffers for scan inputs on shared nets, wires
loaded before the constraints, slew and load margins, top leaf buffers at
their registers), but have not been through a finished layout. L7, of
commit 61c3764, and `make signoff` of commit d41ae28 stopped in the
partition's global route with `GRT-0232`: the incremental route after the
repair could not clear the congestion that about 2,200 hold buffers
brought, with the clock nets' spacing rules in place. The partition's
global route now takes those rules off before it routes, gives hold
buffers on nets shared with setup-critical loads a net of their own, and
repairs slew and setup again after its hold repair. L8, of that flow on
the same RTL, ended the partition's global route without overflow, but
with setup at -335.9 ps and hold at -27.8 ps on the flow's estimate, all
of it at the west edge registers of the lane inputs, which stood up to 91
um (median 28 um) from their pins and took their hold delay on those long
nets. A band 8 um wide for those registers along the west edge (trial L9)
brought them to a median 9 um from their pins and met setup after the tree
(+0.1 ps, hold -15.9 ps), but its first global route ended with 1,039
overflow, so the band was taken out again and the placement of those
registers stays open. The partition of commit 2680745 (trial
L12, the flow's own make at 8 threads, as `make signoff` runs it) met
setup to -14.8 ps and hold to -22.7 ps in the session after the tree, but
its first global route ended with 94 overflow after 30 extra iterations
(`GRT-0116`, 730,936 um of wire). The partition's routes now take 15% off
M2 to M7 in place of the platform's 25% and rank no nets by slack, and
L12's tree then routed without overflow (680,598 um), but the setup repair
after that route started from -225.9 ps at the lane inputs. The database
written after the tree read -101.9 ps there: the legalization after the
hold repair had moved cells by up to 20.7 um, and lane inputs carried two
`HB4xp67` in a row with +78 ps of hold. The step after the tree now
removes hold buffers from paths short of setup while every corner keeps
its hold margin, and repairs setup again (`hold_trim.tcl`). In trial L13
(this flow, L12's RTL) that step removed 15 buffers and ended at
+0.03 ps of setup; the first global route had no overflow (678,907 um),
and the flow's repair after it reached -1.5 ps of setup (margin 40 ps)
and -9.2 ps of hold. The stage's own hold repair then brought hold to
+7.0 ps; after the slew repair that follows it, setup read -120.3 ps at
the lane inputs, and the next setup repair ended at -68.4 ps at
`west_data[195]` (margin 10 ps) with hold at -0.8 ps; the incremental route after the last slew
repair had not ended after 75 minutes and was stopped. The trim at that
point stopped the stage with `EST-0104` in three forms, so it runs after
the tree only. L8's detailed route started from 23,482 violations. A top
placed with this commit and built against the partition's views from L13's
tree database (a probe, not the flow's order) ended global route with
setup -21.1 ps at `obj_tvalid`, whose path from the core reset
synchronizer runs around the partition through six channel repeaters, and
hold +10.0 ps. No sign-off, flat timing, hand-off comparison or own check
has run on this commit.

**The last finished layout is of commit 64d951c (release 1.0).** It lacks
every repair above: the faults of `prd_valid` and `obj_tvalid` in reset,
of requests for a queued read's first beats, and of the lane rate with
reads interleaved are in it; it was signed off with `scan_en` timed in the
functional modes while its flow and its flat check held it at 0; and the
top's floorplan check never ran on its final database. The figures below
are release 1.0's. Release 1.0 is rebuilt with
`git checkout 64d951c && make signoff`.

## RTL freeze

The RTL is frozen at commit da62304. The outline is fixed from it: a die of
267.5 x 205.77 um (1.3 to 1) with a core of 265.30 x 203.58 um, sized so
that the standard cells, taps and SRAMs of both levels fill 52% of the core
on the frozen netlist. The measurement is 52.03% at the floorplan stage
(28,100 um2 over 54,010 um2, run "First full pass", `make check-targets`).
From now on an RTL change needs a reason from a report, a review row or a
failing test, and is recorded with it.

The RTL was changed after the freeze to hold each request tag once, in a
tag pool of the merge table, because the top synthesized to 58,392 cells at
sign-off, the router crowded north-west of the keep-out where the merge
table's and dispatcher's nets meet, and both levels placed 114,112
instances against about 48,000 (run record "Tag pool"). Three more changes
followed, each with its reason in the run record "Closure pass": APB
accesses complete in the access phase with one wait state (`apb_penable`
was unread), the clamp enable and the finished-object flag are registered
in the always-on strip (the paths between the power sequencer and the strip
missed setup by up to 323 ps), and the partition's assertions are armed at
their first edge in reset (the top's gate-level runs failed on them from a
random start).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| lookups per 1000 cycles | at least 1000 | 1000 | signoff bench `lookups`, Release 1.0 (64d951c) |
| page beats per 1000 cycles | at least 1000 | 1000 | signoff bench `workload`, Release 1.0 (64d951c) |
| objects per 1000 cycles | at least 1000 | 1000 | signoff bench `objects`, Release 1.0 (64d951c) |
| hit to `prd_valid` | at most 7 cycles | 6 | signoff bench `latency`, Release 1.0 (64d951c) |
| utilization at RTL freeze | 52% | 52.03% on the frozen netlist, met (present netlist 50.80%, for information) | First full pass (da62304); present netlist: Release 1.0 (64d951c) |
| placed cells, both levels (taps, endcaps, fill and decap left out) | about 48,000 | 103,883 (41,339 in `ore_lanes`, 62,544 in `ore`) | Release 1.0 (64d951c) |
| SLVT share of instances | at most 32% | 17.2% | Release 1.0 (64d951c) |
| setup, slow corner, routed | 0 ps | +15.6 ps (`ore_lanes`), +17.4 ps (`ore`), +9.4 ps flat | Release 1.0 (64d951c) |
| hold, routed | 0 ps | +2.8 ps (`ore_lanes`), +3.3 ps (`ore`), +2.9 ps flat (fast corner) | Release 1.0 (64d951c) |
| static IR drop | 1.8% `ore`, 0.6% `ore_lanes` | 0.51% (`ore_lanes`); `ore` 1.48% VSS, 1.63% VDD_AON, 0.46% VDD_SW | Release 1.0 (64d951c) |
| DRC and LVS | clean | deck, LVS and router clean at both levels | Release 1.0 (64d951c) |
| line and branch coverage | at least 90% | 99.7% and 99.6% (`ore`), 100% (`ore_lanes`) | signoff coverage, Release 1.0 (64d951c) |
| mutants caught at `ore` | at least 26 of 30 | 26 of 30 | signoff mutants, Release 1.0 (64d951c) |

Timing is sign-off's, with extracted parasitics, 5% derates and the
uncertainty of the specification. The SRAM views are typical only, so every
figure that rests on them is an estimate.

## What is closed and what is open

Closed:
- the specification, interface, review record (with the changes after the
  freeze) and protocol models (`doc/`, `make model`), and the integration
  notes (`doc/integration.rst`)
- the full-size RTL, passing its twelve testbench runs at both levels
  (three of them now also run `interleave`, `full_lane`, `spent_lane`,
  `queued_join`, `reset_valid`, `behind_space`, `held_rate` and
  `held_chains`), with 99.6% of lines and 99.6% of branches covered and
  26 of 30 mutants caught at the top (98.8%, 99.4% and 28 of 30 in the
  partition); the resets run
  covers each reset alone in mid-traffic, an access in the first cycle
  after each, both at their minimum lengths in either order, and each reset
  in each cycle of a transfer between the clocks in both directions; a
  second latency run starts every register at a random value (Verilator
  seed 1007), so its check of the reset values can find a register that
  `rst_core_n` does not clear
- the reset of the page-read event register, which that run checks from
  the one start that can show its loss. The event must start at 1 with
  the reader's own reset register at 0, and `PAGE_READS` then reads 1
  after the reset. Verilator 5.046 draws each register's start from the
  seed and the register's hierarchical name. It also merges the units'
  identical reset registers (each a copy of `core_rst_n` registered on
  `clk_core`), and the name that survives depends on the build. Seed 1007
  starts the event at 1 under the top's or the reader's name and every
  one of these copies at 0, so the run shows the loss whichever copy a
  build of the bench keeps. A renamed register, a new copy of the reset or another Verilator
  version moves the draw, and the seed must then be chosen again. Starts
  of all zeros or all ones never show the loss, and no reset during
  operation can. The core reset gates `prd_valid` as it asserts, so the
  event register loads 0 at the edge where the reader's own reset
  register falls
- constraints for `func`, `func_iso` and `shift` at both levels, with the
  top's crossing list complete
- release 1.0 (commit 64d951c, run "Release 1.0"): one `make signoff`
  from a clean checkout, and `signoff run --release` on both levels
- `ore_lanes`: SIGNOFF PASS and `--release` PASS (timing, clocks, the slew
  limit, gate-level runs, power, IR drop, DRC and LVS)
- `ore`: SIGNOFF PASS and `--release` PASS: setup, hold, the slew limit
  (worst 289.3 ps), the clock limits (port-register skew 44.4 ps, clock
  slew 23.9 ps), static drop on all three supplies, gate-level runs 24 of
  24, size (52,295 cells against 66,000), the router (no marker), the deck
  and LVS clean, global route without overflow and `levels`
- flat timing of both final netlists in every mode and corner with the
  hand-off constraints of each corner: setup +9.4 ps, hold +2.9 ps
- the isolation, power-off simulation, reset, scan-shift, clock-tree,
  assertion and bump checks on the final databases
- the always-on strip's clock: its registers have a leaf of their own, fed
  round the partition through repeaters every 80 um, and lie within the
  port-register skew in every corner
- the hand-off Liberty views, written from both netlists with an early
  view for the earliest clock to output (run "Hand-off from the netlists",
  commit 70d3a02, on release 1.0's databases): 143 of 144 compared figures
  within 8 ps of the netlists. A clean `make signoff` of commit 0ce166b
  gave the same layouts as release 1.0, both levels SIGNOFF PASS and every
  own check passing but targets. Release 1.0 itself handed off the earlier
  views, written in the top's database, which gave the latest clock to
  output as the earliest (up to 301 ps late) and failed 37 of the 144

Open (each target with its figure in `signoff/pending`):
- the placed-cell count, 103,883 against about 48,000, after the lane
  count, the shared tag pool and the SRAM clocking

Open outside the targets:
- the layout of the present commit, with the RTL repairs above: both
  levels must be laid out, signed off in `func`, `func_iso` and `shift`,
  and pass flat timing and the own checks, `floorplan-final` on the top
  for the first time; in L8 the partition's global route ended with setup
  at -335.9 ps and hold at -27.8 ps (flow estimate) at the west edge
  registers of its lane inputs, and L6's two router violations at the
  keep-out's edge have no mend. The lane inputs are timed from the mean
  clock arrival with no common clock path, so the derates alone ask each
  of them for about 34 ps of hold delay at the fast corner, which costs
  about three times as much setup at the slow one. The global route stage
  now ends with one more slew repair, and from L8's tree it ends at setup
  -104.3 ps and hold -20.9 ps (L11). Bands that hold those registers beside their pins crowded
  the route (8 um: 1,039 overflow; 20 um: 1,515 repair buffers and an
  incremental route that did not end), and clocking them two or three
  tree levels early (L10) left hold at -59.6 ps and -103.7 ps after the
  tree; none of these landed (run record "Repair trials"). With this
  commit's lane the partition's first global route ended with 94 overflow
  (L12) until its layer adjustment was lowered; with it, only the start of
  the global route stage has run
- the dispatcher's timing after the hand-over repair: in a timing estimate
  of the unit alone (its synthesis in `sta` at the slow corner, ideal
  clock, no wires) its worst path between registers has 387.7 ps of slack
  against 445.6 ps before the repair; in a layout it was timed only in
  L6's routed top, a branch that did not land, whose worst setup path
  (-1.8 ps) was `pd_tid[3]` to `skid_valid`
- the lane proof covers only the commands that release 1.0 could send:
  whole objects beside a held object, entries behind a held extent, the
  hole that the allocator steps over, the kept beat credits and
  hand-overs are covered by the bench tests (`interleave`,
  `behind_space`, `full_lane`, `spent_lane`, `held_rate`) and the lane's
  assertions, not by a proof, and the written data is not compared
- a lane still runs short of room while the output is free in one rare
  order. A second held object that settles more than 32 beats short of an
  earlier hole keeps the earlier rule (the beats of whole objects behind
  it return after it has been read) unless it takes the hole over when
  the hole is released, which it cannot if another such object closed
  first, if it closes in the cycle of the release, or if the allocator
  passed the hole after its object closed and it lies before the hole.
  With 32-beat objects that lane runs short after about 32 beats of whole
  objects behind it. While whole objects lie behind a hole the lane also
  keeps 32 freed beats back, and a hole grows with each object placed
  past it and is released only with its last object
- the bench places held objects past a hole and makes one take a hole
  over (test `held_chains`), but in its sign-off run it never releases a
  hole that the allocator passed after its object closed (four lines of
  the lane), and the partition's mutants 15 and 22 survive in the rule
  for a second held object short of a hole (`closing` stuck at 1 in
  `lap_plain`, and the reset value of `plain_closed` inverted); the
  test's steps are counted from the lane's sizes at the ports, so a slow
  object stream can make a seed miss one of its cases
- kept beat credits are returned one a cycle only in cycles without a
  credit of their own, so while a lane reads a beat every cycle they wait;
  no test measures the rate in that case
- `make handoff-compare` fails on one figure: the view's setup of
  `pwr_sw_good` at the slow corner is 8.4 ps over the netlist's
  (pessimistic), because that asynchronous input's buffer was placed
  125 um from its pin, beside the power sequencer, and the view can only
  lump the 17 fF of that wire into the pin's capacitance

## Running it

The test command, which CI runs:

    make test

It runs `signoff` on the RTL and bench of both levels (lock, design, bench,
mutants and coverage), synthesizes and places `ore_lanes`, synthesizes `ore`,
runs `signoff run --early` on both, checks the placed partition against
the floorplan (and that the check rejects a moved pin), and runs the bench
with assertions on (and shows that run reject a bad case). Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, the hand-off views, `signoff run` on `ore_lanes` and `ore`, and the project's own checks (hours) |
| `make handoff` | the top's GDS, LEF, netlist, SPEF, UPF and pin order, the partition's netlist and SPEF, the SDC of each mode at each corner, and for `func` and `func_iso` at each corner a Liberty view and its early view (earliest clock to output), both from the netlists, in `build/handoff/` |
| `make handoff-compare` | the Liberty views against the netlists and SPEF at a few ports of each interface |
| `make record` | `signoff run --record` on both levels, after a change that moves the figures |
| `make ore_lanes-finish`, `make ore-finish` | one level to GDS |
| `make check-NAME` | one own check (below); `make check-NAME-fails` shows it fail on a bad input |
| `make model` | builds and runs the two Rumur protocol models |
| `make pictures-final` | the routed layout pictures in `runs/` |

The project's own checks cover what `signoff` does not measure:

| Check | What it does |
|---|---|
| `isolation` | every net leaving VDD_SW in the final top netlist reaches only its UPF clamp, on the isolation enable, placed in the east always-on strip |
| `power-sim` | four-state Icarus simulation of both final netlists with VDD_SW logic forced unknown, then power return, reset and traffic |
| `reset-x` | four-state Icarus simulation in which no control output is unknown after reset |
| `scan-shift` | shifts a pattern through every chain of both final netlists |
| `flat-timing` | both final netlists in `sta` with one SPEF, the partition's stitched into the top's at its pins, every mode and corner, with the hand-off constraints (the port budgets as the top's own timing resolves them) and the partition's SRAM derates |
| `targets` | SLVT share and placed-instance count over both levels, and utilization at the floorplan stage for information |
| `clock-tree` | skew and insertion delay at the port registers of each level and across the boundary, and clock slew where the SDC limits it |
| `assertions` | the twelve bench runs built with assertions on, so that the clamp-enable assertion is evaluated (also in CI) |
| `bumps` | writes the bumps' feed points again from the top's floorplan and finds them unchanged in `signoff/ore.toml` |
| `floorplan-final` | the floorplan check on the final database of each level with that level's settings: no cell, pin, fill, wire, via or power shape on M1 to M7 in the top's keep-out, every pin on its edge, signal pins and wires at or below M7, macros in R0 or MY, and every scan flop enabled from `scan_en`; utilization is given for information. CI runs the same check on the placed partition only |

Results go to `build/`, which may be a link to a cache folder.

## Tools

- `signoff` (version 1.6d), the project's sign-off command. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), and the
  ASAP7 platform
- Verilator and Icarus Verilog
- Python 3, for the netlist set-up of the gate-level simulations
- Rumur and a C compiler, for `make model`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, package `ore_pkg` first |
| `models/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `protocol/` | Rumur models of the messages and of the pipeline |
| `constraints/` | SDC by level and mode |
| `power/` | UPF of both domains |
| `flow/` | ORFS configuration and Tcl hooks by level, hand-off views |
| `checks/` | the project's own sign-off scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run records, the table of runs, sign-off figures and layout pictures |
| `tests/cases/` | inputs that the project's own checks are tried on |
