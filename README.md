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

**The design is not signed off.** In the second full pass both levels were
taken to GDS and `make signoff` ran end to end (run "Second full pass").
`ore_lanes` comes out of `signoff` OPEN, with its setup (-27 ps), clock and
port-buffer misses pending. The top `ore` fails: it was routed with 648
router markers left near the keep-out, its VSS grid does not reach the
partition, its timing was not repaired after global route, and its
gate-level runs fail. Every miss stands in `signoff/pending` with its
figure.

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
instances against about 48,000 (run record "Tag pool").

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| lookups per 1000 cycles | at least 1000 | 1000 | signoff bench `lookups` |
| page beats per 1000 cycles | at least 1000 | 1000 | signoff bench `workload` |
| objects per 1000 cycles | at least 1000 | 1000 | signoff bench `objects` |
| hit to `prd_valid` | at most 7 cycles | 6 | signoff bench `latency` |
| utilization at RTL freeze | 52% | 52.03% | First full pass |
| placed instances, both levels | about 48,000 | 114,112 with taps and SRAMs (45,344 cells in `ore_lanes`) | Second full pass |
| SLVT share of instances | at most 32% | 15.0% | Second full pass |
| setup, slow corner, routed | 0 ps | -27 ps (`ore_lanes`), -323 ps (`ore`), -323.5 ps flat | Second full pass |
| hold, fast corner, routed | 0 ps | +3.0 ps (`ore_lanes`), -20.6 ps (`ore`, and flat) | Second full pass |
| static IR drop | 1.8% `ore`, 0.6% `ore_lanes` | 0.51% (`ore_lanes`); `ore` not judged, its VSS is not in one piece | Second full pass |
| DRC and LVS | clean | `ore_lanes` clean; `ore` 66 deck violations and 19 shorts near the keep-out, and a VSS open | Second full pass |
| line and branch coverage | at least 90% | 99.5% and 99.3% (`ore`), 100% (`ore_lanes`) | signoff coverage |

Timing is sign-off's, with extracted parasitics, 5% derates and the
uncertainty of the specification. The SRAM views are typical only, so every
figure that rests on them is an estimate.

## What is closed and what is open

Closed:
- the specification, interface, review record and protocol models
  (`doc/`, `make model`)
- the full-size RTL, passing its twelve testbench runs at both levels, with
  line and branch coverage over 99% in CI
- constraints for `func`, `func_iso` and `shift` at both levels
- scan stitching, clock trees, routing and GDS of both levels, the
  partition's views, the top's hand-off views, the UPF of both domains, and
  the project's own sign-off scripts, each seen to fail on a bad input
- on the final databases: isolation (317 of 317 clamps in the strip on
  VDD_AON), the power-off simulation, the reset simulation, the scan shift
  through all six chains, the clock-tree check and the assertion runs pass

Open (each with its figure in `signoff/pending`):
- the top's crowding north-west of the keep-out, where its detailed routing
  left 648 markers and sign-off found 19 shorts
- the partition's VSS pins on M7 are not joined to the top's grid, so the
  top's VSS is open and its IR drop cannot be judged
- the top's timing (setup -323 ps, hold -20.6 ps, 309 slew misses), with no
  repair after global route, and the long paths around the partition (clamp
  enable, idle flags)
- the top's gate-level runs fail on an assertion in lane 0 from seed 3, not
  yet diagnosed, and its crossing list has not been written
- setup (-27 ps) and clock figures of `ore_lanes`, and the scan outputs'
  port buffers at both levels
- the placed-instance count is over twice the target. The tags of joined
  requests are stored and selected several times over, and hold repair in
  front of the SRAMs adds thousands of buffers.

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
| `make handoff` | the top's GDS, LEF, Liberty for `func` and `func_iso` at each corner, netlist, SPEF, SDC, UPF and pin order in `build/handoff/` |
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
| `flat-timing` | both final netlists with their SPEF in `sta`, every mode and corner |
| `targets` | SLVT share, utilization and placed-instance count over both levels |
| `clock-tree` | skew and insertion delay at the port registers of each level and across the boundary, and clock slew where the SDC limits it |
| `assertions` | the twelve bench runs built with assertions on, so that the clamp-enable assertion is evaluated (also in CI) |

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
