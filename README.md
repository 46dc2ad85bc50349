# Dace-CSG

Dace-CSG is a cache-way and replacement stress generator for one last-level
cache cluster. Six stream engines send requests that land on chosen sets of
chosen slices, a shadow model of one 16-way slice predicts the hit, victim and
writeback of every request, and a checker compares the cluster's fills,
writebacks and counter snapshots with those predictions and passes each record
on, five cycles later, with a verdict. It is one flat block, `dace_csg`, on
ASAP7 with the approved cell list, at 900 MHz, with eight SRAM macros.

![Layout of dace_csg](runs/r15_layout.png)

The picture is the routed layout of release 1.1 (run R16, equal to R15's), drawn from its
DEF: standard cells colored by top-level unit, the eight macros outlined and
named, and the pins marked on the die edge by group. The four tag macros and
the PLRU register file sit in the middle of the south half, the prediction
queue copies west of them and the log macro in the south-west corner.
Release 1.0's picture (run R08) is `runs/layout.png`.

**Status: release 1.1 is signed off (run R16, design files of commit
a53a020). In one clean clone, `make signoff` gave SIGNOFF PASS with 29
passed, the lock check and the record among them, and `signoff run
--record` and `make release` passed on the same build. It meets the power
goal (42.35 mW against 50.7) and the cell-area goal (7,817.3 um2 against
7,840), and misses the hold-buffer goal (1,919 against 1,317; see Open
items), on which `make signoff` stops after the sign-off.**

## Releases

| Release | Design files built | First commit that describes it | Run | Verdict | Rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 0f11a11 | dee847f | R08, `make signoff` of a clean checkout of 0f11a11, 6 threads, 3 h 18 min | SIGNOFF PASS, 28 passed; the lock check was not applicable in that checkout | `git checkout 0f11a11`, then `make signoff THREADS=6` beside the locked files |
| 1.1 | a53a020 | 286734c | R16, `make signoff` of a clean clone of 29b7478 at 12 threads, 6 h 33 min, lock check passed; `--record` and `make release` on the same build (`runs/r16_release.rst`) | SIGNOFF PASS, 29 passed; release bars passed; hold-buffer goal missed | `git checkout 29b7478`, then `make signoff THREADS=12` beside the locked files |

Release 1.0's own commit still carries the README and record of run R05, so
dee847f is the first commit that describes it. `signoff run --release` and
`--record` ran on R06E, an earlier repaired copy of R06, not on R08's
database (`runs/r06_closure.rst`), and `runs/signoff.csv` holds R06E's
figures; R08's record check passed against them. From release 1.1 on,
`make signoff`, `signoff run --record` and `make release` come from one
database of one clean checkout in which the lock check runs, and the release
commit holds that run's README, record and `runs/signoff.csv`.

Release 1.1's design files are those of a53a020. Its first build, R15,
passed after the record but lost its build before `make release` had ended
(`runs/r15_release.rst`). R16 built commit 29b7478, which adds only R15's
record and documents, and its figures equal R15's to the last digit.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack at least 0 | +8.2 ps | R16, sign-off |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +12.8 ps at SS, +1.0 ps at FF | R16, sign-off |
| model throughput | at least 450 M accesses/s | 450 | bench `workload`, R16 sign-off |
| west input register to east output register | at most 5 cycles | 5 | bench `workload`; `west_east` on the R16 final netlist |
| size | about 50,000 placed instances (corrected plan: about 60,000) | 55,355 placed cells at 6 engines, the smallest count allowed; 52,989 synthesized | R16, sign-off |
| clock skew and latency | ports within 5% or 30 ps of the mean | port skew 26.7 ps at SS; mean register latency 379 ps | R16, sign-off |
| clock slew | at most 60 ps at TT | worst 50.9 ps | R16, sign-off |
| slew | at most 320 ps at SS | no pin over | R16, sign-off |
| outline | 1.6:1 at 54% starting utilization, die at most 29,276 um2 | core 210.816 x 131.760 um, die 29,276 um2, 57.2% after routing | R16, sign-off |
| routing | signals M1 to M7, supply M8 and M9 | as set, 0 router violations, DRC and LVS pass | R16, sign-off |
| approved cells | nothing outside the set | 0 refused cells | R16, `check_cells.py` |
| SLVT share | at most 28% | 0.8% (435 of 55,355) | R16, `check_cells.py` |
| gate simulation | every run on both netlists | 24 of 24 items | R16, sign-off |
| power | measured from the workload window | 42.35 mW (macro power estimated) | R16, sign-off |
| static IR drop | at most 3% per rail | VDD 2.15%, VSS 1.52% | R16, sign-off |
| scan shift at 100 MHz | every chain shifts | 9 chains, 8,909 flops (8 of 1,094 on `clk_core`, 157 on `clk_ring`) | R16 final netlist, `scan_shift` |
| no unknown control output after reset | four-state simulation | pass on the RTL and the final netlist | R16 final netlist, `reset_xcheck` |
| hand-off views | LEF, SS, TT and FF models, netlists, SPEF, standalone SDC, pin table, cell list | every view written and checked; pin table equal to `doc/pin_table.txt` | R16, `make views` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | R16, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (survivors 4 and 101 listed below) | R16, sign-off |

Release 1.1 adds three goals, held in the sign-off configuration (power and
cell area) and in `make signoff` (hold buffers). The measured column above
is release 1.1's (R16); release 1.0's figures are in `runs/r15_release.rst`
beside them.

| Goal for 1.1 | Bound | Release 1.0 (R08) | Release 1.1 (R16) |
| --- | --- | --- | --- |
| power in the workload window | at most 50.7 mW | 56.4 mW | 42.35 mW, met (sign-off) |
| cell area | at most 7,840 um2 | 8,169 um2 | 7,817.3 um2, met (sign-off) |
| hold buffers in the final netlist, `scripts/hold_classes.tcl` | at most 1,317 | 2,641 | 1,919, missed (final database) |
| setup at SS / hold at FF | at least 0 | +8.4 / +2.3 ps | +8.2 / +1.0 ps (sign-off) |
| clock slew at TT | at most 60 ps | 25 ps | 50.9 ps (sign-off) |

Sign-off's own power groups, release 1.0 (R08) against release 1.1 (R16),
TT, workload window (estimates wherever a macro counts):

| Group | R08 (mW) | R16 (mW) |
| --- | --- | --- |
| macros, Liberty and the limits' figures | 35.64 | 26.83 |
| registers | 9.37 | 7.26 |
| clock network | 6.83 | 4.18 |
| combinational logic | 4.56 | 4.09 |
| leakage | 1.09 | 1.07 |
| total | 56.39 | 42.35 |

Cell area by kind, from placement to the final netlist: R11 grew 425.9 um2
after placement, 305 um2 of it in the clock trees; R14's clock trees take
about 256 um2 and its scan-enable tree 31 um2 less than R11's
(`runs/r12_trials.rst`, `runs/r14_release.rst`). R15 builds R14's design up
to the routed repair's first round, equal to the last digit, and adds 10
hold buffers in the second round (+0.7 um2).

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
| `make bench` | the twelve testbench runs on the RTL of release 1.1 |
| `make place` | approved cells, synthesis, floorplan, pins, power grid, placement, scan, detailed placement |
| `make route` | clock tree, global routing with repair, antennas, detailed routing and fill |
| `make final` | database, netlist, DEF, GDS and picture of the repaired design (`ROUTED_REPAIR=0` takes the routed design) |
| `make eco` | the routed repair on extracted parasitics (clock drivers, slew, setup, hold) in two rounds; each keeps the routed design when nothing misses and otherwise routes the whole design again on its guides |
| `make views` | LEF, SS, FF and TT timing models, netlists, SPEF, standalone SDC, pin table and cell list of the final database |
| `make eco-bench`, `make eco-function` | the testbench, and coverage and mutants, on the patched RTL of release 1.2 (`build/eco/src`) |
| `make eco-layout` | release 1.1's final database, then the release 1.2 ECO on it in `build/eco/flow/`: netlist patch, spare clusters, hold repair, incremental route, final views |
| `make signoff` | release 1.1 to its final database, the ECO, the own checks on the ECO netlist, its views, and the whole `signoff run` of `signoff/dace_csg_eco.toml`, which stops make on SIGNOFF FAIL |
| `make release` | the release bars of `signoff run --release` on the ECO database |
| `make signoff-base`, `make release-base` | release 1.1 alone, as it was released: its own checks, views and sign-off under `signoff/dace_csg.toml` |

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
| `ring+halt` (release 1.2) | the `ring` run, then halt on error: every event kind, the north port stalled at the halt, resume, an event and a resume in one cycle, the log full, each reset while halted, and no halt with the enables at 0 |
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

- `signoff/pending` is empty. R15, the first build of 1.1's design files,
  needed two passes of `signoff run`, since `runs/signoff.csv` still held
  R06E's figures. R16 passed in one, against R15's record.
- Hold buffers in the final netlist: 1,919 in R16 and R15 (1,910 in R14) against
  the goal of 1,317, more than R11's 1,546. The leaf clusters of 24
  registers that met the area goal made global route add 551 hold buffers
  where R11 added 324. Four attempts missed the goal: each clock gate hung
  on its tap through its own buffer (R11, 1,546), scan chains ordered by
  leaf buffer, hold repair at the tree stage on global-route parasitics
  (trials TI and TJ), and removing hold buffers with 30 ps of hold to spare
  at global route (3 of 1,733 went); see `runs/r12_trials.rst` and
  `runs/r14_release.rst`.
  The count cannot stand in `signoff/pending`: the locked list of open items
  takes only `dace_csg:` keys, while the requirements put an own script's
  miss under a key without a colon. `make signoff` runs the count after the
  sign-off and fails on a miss.
- The routed repair still routes the whole block again in each of its two
  rounds (review finding H1); each round took about 41 minutes at 12
  threads in R15 and 91 to 95 minutes on R16's slower machine. The
  routed database of R16, opened unchanged in a session of its own, read
  back with 185 router violations at 40% of the first pass, where the
  incremental attempts below stood at up to 2 million
  (`runs/r16_release.rst`).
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
  engines (55,355 placed cells in R16); the plan gives the synthesized size
  by unit and the corrected planned size.
