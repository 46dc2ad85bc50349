# Dace-CSG

Dace-CSG is a cache-way and replacement stress generator for one last-level
cache cluster. Six stream engines send requests that land on chosen sets of
chosen slices, a shadow model of one 16-way slice predicts the hit, victim and
writeback of every request, and a checker compares the cluster's fills,
writebacks and counter snapshots with those predictions and passes each record
on, five cycles later, with a verdict. It is one flat block, `dace_csg`, on
ASAP7 with the approved cell list, at 900 MHz, with eight SRAM macros.

![Layout of dace_csg](runs/layout.png)

The picture is the routed layout of run R08, drawn from its DEF: standard
cells colored by top-level unit, the eight macros outlined and named, and the
pins marked on the die edge by group. The four tag macros and the PLRU
register file sit in the middle of the south half, the prediction queue
copies west of them and the log macro in the south-west corner.

**Status: release 1.0 is signed off (run R08). Release 1.1, which recovers
power and area on the same outline, pins, macros and function, is not
signed off: its candidate, run R14 (one uninterrupted `make signoff` of
commit 49ae751), gave SIGNOFF FAIL on hold at FF (-7.5 ps on five scan
links), on a pending row whose goal it met, and on the record. It met the
power goal (42.36 mW) and the cell-area goal (7,816.6 um2), and passed
setup (+10.9 ps), slew and clock slew, which R11 had failed. The layout
picture of R14 is `runs/r14_layout.png`.**

## Releases

| Release | Design files built | First commit that describes it | Run | Verdict | Rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 0f11a11 | dee847f | R08, `make signoff` of a clean checkout of 0f11a11, 6 threads, 3 h 18 min | SIGNOFF PASS, 28 passed; the lock check was not applicable in that checkout | `git checkout 0f11a11`, then `make signoff THREADS=6` beside the locked files |
| 1.1 | not cut; candidate 49ae751 | | R14, `make signoff` of a clean clone at 12 threads, 144 min, lock check passed (`runs/r14_release.rst`) | SIGNOFF FAIL: slack (hold), goals (a pending row left over), record | `git checkout 49ae751`, then `make signoff THREADS=12` beside the locked files |

Release 1.0's own commit still carries the README and record of run R05, so
dee847f is the first commit that describes it. `signoff run --release` and
`--record` ran on R06E, an earlier repaired copy of R06, not on R08's
database (`runs/r06_closure.rst`), and `runs/signoff.csv` holds R06E's
figures; R08's record check passed against them. From release 1.1 on,
`make signoff`, `signoff run --record` and `make release` come from one
database of one clean checkout in which the lock check runs, and the release
commit holds that run's README, record and `runs/signoff.csv`.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack at least 0 | +8.4 ps | R08, sign-off |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +2.3 ps at FF | R08, sign-off |
| model throughput | at least 450 M accesses/s | 450 | bench `workload`, R08 sign-off |
| west input register to east output register | at most 5 cycles | 5 | bench `workload`; `west_east` on the R08 final netlist |
| size | about 50,000 placed instances (corrected plan: about 60,000) | 58,637 placed cells at 6 engines, the smallest count allowed; 55,439 synthesized | R08, sign-off |
| clock skew and latency | ports within 5% or 30 ps of the mean | port skew 23 ps at SS; mean register latency 342 ps | R08, sign-off |
| clock slew | at most 60 ps at TT | worst 25 ps | R08, sign-off |
| slew | at most 320 ps at SS | no pin over | R08, sign-off |
| outline | 1.6:1 at 54% starting utilization, die at most 29,276 um2 | core 210.816 x 131.760 um, die 29,276 um2, 58.5% after routing | R08, sign-off |
| routing | signals M1 to M7, supply M8 and M9 | as set, 0 router violations, DRC and LVS pass | R08, sign-off |
| approved cells | nothing outside the set | 0 refused cells | R08, `check_cells.py` |
| SLVT share | at most 28% | 3.3% (1,923 of 58,637) | R08, `check_cells.py` |
| gate simulation | every run on both netlists | 12 of 12 runs on each | R08, sign-off |
| power | measured from the workload window | 56.4 mW (macro power estimated) | R08, sign-off |
| static IR drop | at most 3% per rail | VDD 2.75%, VSS 1.93% | R08, sign-off |
| scan shift at 100 MHz | every chain shifts | 9 chains, 8,909 flops (8 of 1,094 on `clk_core`, 157 on `clk_ring`) | R08 final netlist, `scan_shift` |
| no unknown control output after reset | four-state simulation | pass on the RTL and the final netlist | R08 final netlist, `reset_xcheck` |
| hand-off views | LEF, SS and FF models, netlists, SPEF, standalone SDC, pin table, cell list | every view written and checked; pin table equal to `doc/pin_table.txt` | R08, `make views` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R08, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95% (survivor 100 listed below) | R08, sign-off |

Release 1.1 adds three goals, held in the sign-off configuration (power and
cell area) and in `make signoff` (hold buffers). Every item above must still
pass. No 1.1 layout has been signed off yet, so the measured column above is
release 1.0's; the column for 1.1 below is R14's, which failed sign-off.

| Goal for 1.1 | Bound | Release 1.0 (R08) | 1.1 so far |
| --- | --- | --- | --- |
| power in the workload window | at most 50.7 mW | 56.4 mW | 42.36 mW, met (R14, sign-off) |
| cell area | at most 7,840 um2 | 8,169 um2 | 7,816.6 um2, met (R14, sign-off) |
| hold buffers in the final netlist, `scripts/hold_classes.tcl` | at most 1,317 | 2,641 | 1,910, missed (R14 final database; R11 had 1,546) |
| setup at SS / hold at FF | at least 0 | +8.4 / +2.3 ps | +10.9 / -7.5 ps (R14, sign-off) |
| clock slew at TT | at most 60 ps | 25 ps | 50.9 ps (R14, sign-off) |

Sign-off's own power groups, release 1.0 (R08) against the 1.1 candidate
(R14), TT, workload window (estimates wherever a macro counts):

| Group | R08 (mW) | R14 (mW) |
| --- | --- | --- |
| macros, Liberty and the limits' figures | 35.64 | 26.83 |
| registers | 9.37 | 7.26 |
| clock network | 6.83 | 4.18 |
| combinational logic | 4.56 | 4.09 |
| leakage | 1.09 | 1.07 |
| total | 56.39 | 42.36 |

Cell area by kind, from placement to the final netlist: R11 grew 425.9 um2
after placement, 305 um2 of it in the clock trees; R14's clock trees take
about 256 um2 and its scan-enable tree 31 um2 less than R11's
(`runs/r12_trials.rst`, `runs/r14_release.rst`).

Release 1.0's power by group, from `runs/r08_power.rst` (TT, workload
window; every figure that includes a macro is an estimate, since the macros
have a typical view only):

| Group | mW |
| --- | --- |
| macros, Liberty (21.8 of it on their clock pins in every cycle) | 23.1 |
| macros, IR-analysis figures that the limits add | 12.5 |
| register clock pins | 8.4 |
| clock tree buffers and gates | 6.8 |
| combinational logic and hold buffers | 4.6 |
| registers, rest | 0.9 |
| total | 56.4 |

Leakage is 1.09 mW at TT and 1.53 mW at SS, 1.03 mW of it in the macros.

## What you need

| Tool | Use |
| --- | --- |
| `signoff` (installed on the machine) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang`, OpenROAD, KLayout | synthesis, floorplan to GDS, stream |
| Verilator, Icarus Verilog | the testbench through `signoff`, the own simulation checks |
| Python 3, GNU make | scripts and the build |
| ASAP7 platform under `$FLOW_HOME/platforms/asap7` | LEF, Liberty, GDS, layer maps (read in place, never copied) |

`.ci/run` checks that these are installed and runs `make ci`, which is the
test command. It prints one line per step and closes with `N passed, N failed`.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | bench, coverage and mutants, the reset and latency checks and their failing cases, the flow through scan stitching with the cell, floorplan and early sign-off checks |
| `make bench` | the twelve testbench runs on the RTL |
| `make place` | approved cells, synthesis, floorplan, pins, power grid, placement, scan, detailed placement |
| `make route` | clock tree, global routing with repair, antennas, detailed routing and fill |
| `make final` | database, netlist, DEF, GDS and picture of the repaired design (`ROUTED_REPAIR=0` takes the routed design) |
| `make eco` | the routed repair on extracted parasitics (clock drivers, slew, setup, hold) in two rounds; each keeps the routed design when nothing misses and otherwise routes the whole design again on its guides |
| `make views` | LEF, SS, FF and TT timing models, netlists, SPEF, standalone SDC, pin table and cell list of the final database |
| `make signoff` | everything from a clean checkout to GDS, the own checks on the final netlist, the views, and the whole `signoff run`, which stops make on SIGNOFF FAIL |
| `make release` | the release bars of `signoff run --release` on the final database |

Stages keep their databases under `build/flow/` and run again only when the
content of their inputs changes. Make `build/` a link to a folder of your
own under `/var/cache` if you want results to outlive the checkout.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file; `rtl/models/` the behavioural models of the three macros |
| `tb/` | the testbench, the cluster model it plays and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow by stage, the pin order and the make rules |
| `scripts/` | approved cell set, cell and floorplan checks, own simulation checks, pin table, hold buffer classes, clock latency by group |
| `tests/` | benches of the own checks, and `tests/cases/` with the bad inputs they must fail on |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |

## Testbench runs

| Run | What it checks |
| --- | --- |
| `workload` | every engine at full rate; prints the throughput and the west-to-east latency, and gives the activity for power |
| `evict` | back-to-back dirty evictions with a record in nearly every cycle |
| `sameset` | two accesses to one set in consecutive model slots, fill races, snapshots right after fills |
| `faults` | every mismatch verdict from injected cluster faults, the log read through the ring |
| `ids` | all 256 IDs in use behind a slow cluster, lost and late records, timeouts, `ID_CLEAR` |
| `stall` | the north port held off for hundreds of cycles with IDs free |
| `window` | window and hash changes between traffic phases, a mask set with no solution, pollution of every set |
| `ring` | register reset values, frame forwarding, dropped and truncated frames |
| `reset_core`, `reset_ring`, `reset_step` | each reset alone and both together at 50 ns, in mid-traffic, stepped over a ring-to-core transfer |
| `engines` | seeds, store share, repeats, set order and writes while the engines run |

## RTL freeze

The RTL is frozen at commit 461fb9b with `NUM_ENGINES` at 6 (see the plan,
RTL freeze). The outline follows from that synthesis: core 210.816 x 131.760
um, die 215.136 x 136.080 um. Two changes followed in commit 011286a, each
with its reason in the plan: four copies of the model's same-set flag (setup
in R04) and the set-sequence rewind on a target change (a failing test).
For release 1.1, commit f28a1f1 clocks each macro through a clock gate on its
own enable and puts 2,275 registers behind 52 clock gates, with the R08
power report as its reason (see the plan, RTL freeze).

## Own checks beside the sign-off command

`signoff` judges the design. The project's own scripts cover only what it
does not measure, and each is shown failing once on a bad input.

| Check | Script | Bad input |
| --- | --- | --- |
| approved cells and SLVT share | `scripts/check_cells.py` | `tests/cases/cells_bad.v` |
| utilization, outline, pin sides, keep-outs, macro orientation, routing layers, chains | `scripts/check_floorplan.tcl` | `tests/cases/floorplan_bad.tcl` |
| four-state reset simulation | `scripts/sim_check.sh reset_xcheck` | reset withheld |
| five-cycle west-to-east path | `scripts/sim_check.sh west_east` | an expected latency of 4 |
| scan shift through every chain | `scripts/sim_check.sh scan_shift` | the RTL, which has no chains |
| hold buffers in the final netlist | `scripts/hold_classes.tcl` with `HOLD_LIMIT` | a target of 10 |

## Open items

- Release 1.1 is not signed off. Its candidate, run R14
  (`runs/r14_release.rst`), missed hold at FF by 7.5 ps on five scan links
  from flop to flop. The routed repair upsized a tree buffer above both
  leaves of the worst one after its wires were extracted, repaired hold,
  and then routed the whole block again; it has no second round. A second
  round on R14's repaired database, run as a trial, ended at +8.2 ps setup
  and +1.0 ps hold with no slew miss on the flow's extraction (see its
  record); the flow does not run it yet, and no sign-off was run on it.
- `--record` and `--release` were not run on R14, since it failed, so
  `runs/signoff.csv` still holds R06E's record and R14's record check
  failed on the figures that 1.1 moves on purpose (area, power,
  synthesized cells, wire length). The cell-area row of `signoff/pending`
  is removed, since R14 met the goal; the list is now empty.
- Hold buffers in the final netlist: 1,910 in R14 against the goal of
  1,317, more than R11's 1,546. The leaf clusters of 24 registers that met
  the area goal made global route add 551 hold buffers where R11 added 324.
  The count cannot stand in `signoff/pending`: the locked list of open items
  takes only `dace_csg:` keys, while the requirements put an own script's
  miss under a key without a colon. `make signoff` runs the count after the
  sign-off and fails on a miss.
- The routed repair still routes the whole block again (review finding H1).
  An incremental stage in the order that the closing notes give routed 986
  of 59,578 nets on R08's routed database, and the detailed router ended
  with 2.08 million violations and a crash. A hold round of 72 nets on R10's
  repaired database stood at 1.9 million violations at 80% of the router's
  first pass.
- A mutant survives in `req_arbiter` (the synchronized reset inverted in the
  logic of one ID group's age bits): the bench never times out an ID of
  that group. The bench is locked at release 1.0's, so no test was added.
  Mutant survivor 101 (bit 25 of the hit counter) still needs 2^25 hits,
  beyond the bench's 40-second budget.
- The tree stage's placement estimate reads clock slews low on large
  leaves (43.9 ps at SS estimated, 60.1 ps at TT routed, in R12); the split
  threshold of 40 ps carries that error as margin.
- The supply pins of the abstract are the M9 straps only (the M8 straps lie
  under them).
- The engine count places about 11% above the 50,000 estimate even at 6
  engines (55,345 placed cells in R14); the plan gives the synthesized size
  by unit and the corrected planned size.
