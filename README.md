# Dace-CSG

Dace-CSG is a cache-way and replacement stress generator for one last-level
cache cluster. Six stream engines send requests that land on chosen sets of
chosen slices, a shadow model of one 16-way slice predicts the hit, victim and
writeback of every request, and a checker compares the cluster's fills,
writebacks and counter snapshots with those predictions and passes each record
on, five cycles later, with a verdict. It is one flat block, `dace_csg`, on
ASAP7 with the approved cell list, at 900 MHz, with eight SRAM macros.

![Layout of dace_csg](runs/r19_layout.png)

The picture is release 1.3 (run R19), drawn from its DEF against release
1.1's: release 1.1's cells in grey, the eight macros outlined and named, the
47 spare clusters in blue, the patch (halt on error and the counter-clear
mend) in orange, the repair buffers in green and the gates that the patch
removed as red crosses. The
four tag macros and the PLRU register file sit in the middle of the south
half, the prediction queue copies west of them and the log macro in the
south-west corner. Release 1.1's unit picture is `runs/r15_layout.png`.

**Status: release 1.3 is signed off (run R19). It is release 1.1 with halt on error and a mend of the counter clear, added as one ECO on release 1.1's final database with 47 spare clusters and hold slack at +8.7 ps at FF. Release 1.2 could clear a record's kind count and keep its mismatch count; release 1.3 takes both or neither. From a new machine with an empty build, `make final` rebuilt release 1.1 equal to R16, then `make signoff` ran the ECO and its sign-off under `signoff/dace_csg_eco.toml` and gave SIGNOFF PASS with 30 passed, the lock, frozen and record checks among them; `make release` and `signoff run --record` passed on the same database. The ECO meets its goals: hold +8.7 ps at FF and +18.9 ps at SS against +6, 921 nets rerouted against 2,800, and 42.38 mW against 50.7. Setup at SS is +2.7 ps. Release 1.1's hold-buffer miss stays listed in `signoff/pending`.**

## Releases

| Release | Design files built | First commit that describes it | Run | Verdict | Rebuild |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 0f11a11 | dee847f | R08, `make signoff` of a clean checkout of 0f11a11, 6 threads, 3 h 18 min | SIGNOFF PASS, 28 passed; the lock check was not applicable in that checkout | `git checkout 0f11a11`, then `make signoff THREADS=6` beside the locked files |
| 1.1 | a53a020 | 286734c | R16, `make signoff` of a clean clone of 29b7478 at 12 threads, 6 h 33 min, lock check passed; `--record` and `make release` on the same build (`runs/r16_release.rst`) | SIGNOFF PASS, 29 passed; release bars passed; hold-buffer goal missed | `git checkout 29b7478`, then `make signoff THREADS=12` beside the locked files; from release 1.2's commit, `make signoff-base THREADS=12` |
| 1.2 | 0751630 | a515240 | R18, the release 1.2 ECO on R16's build in the same clone (`runs/r18_release.rst`) | SIGNOFF PASS, 30 passed, after a `--record` run (SIGNOFF PASS, 29 passed, record not applicable); release bars passed; all goals met | `git checkout 0751630`, then `make signoff THREADS=12` beside the locked files |
| 1.3 | eef4574 | 7dafa92 | R19, `make final` then `make signoff` in a checkout with an empty build at 12 threads, 4 h 40 min, lock check passed; `make release` and `--record` on the same build (`runs/r19_release.rst`) | SIGNOFF PASS, 30 passed; release bars passed; all ECO goals met | `git checkout eef4574`, then `make signoff THREADS=12` beside the locked files |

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

| Target | Limit | Release 1.1 (R16) | Release 1.3 (R19) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack at least 0 | +8.2 ps | +2.7 ps |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +12.8 ps at SS, +1.0 ps at FF | +18.9 ps at SS, +8.7 ps at FF |
| model throughput | at least 450 M accesses/s | 450 | 450 |
| west input register to east output register | at most 5 cycles | 5 | 5 (bench, and `west_east` on the ECO netlist) |
| size | about 50,000 placed instances (corrected plan: about 60,000) | 55,355 placed cells at 6 engines, the smallest count allowed; 52,989 synthesized | 55,979 placed cells, 564 of them spares; 52,782 synthesized |
| clock skew and latency | ports within 5% or 30 ps of the mean | port skew 26.7 ps at SS; mean register latency 379 ps | port skew 26.9 ps; mean latency 381 ps |
| clock slew | at most 60 ps at TT | worst 50.9 ps | worst 51.2 ps |
| slew | at most 320 ps at SS | no pin over | no pin over |
| outline | 1.6:1 at 54% starting utilization, die at most 29,276 um2 | core 210.816 x 131.760 um, die 29,276 um2, 57.2% after routing | unchanged, 57.5% after the ECO |
| routing | signals M1 to M7, supply M8 and M9 | as set, 0 router violations, DRC and LVS pass | as set, 0 router violations, DRC and LVS pass |
| approved cells | nothing outside the set | 0 refused cells | 0 refused cells (`check_cells.py` on the ECO netlist) |
| SLVT share | at most 28% | 0.8% (435 of 55,355) | 0.8% (456 of 55,979) |
| gate simulation | every run on both netlists | 24 of 24 items | 24 of 24 items |
| power | measured from the workload window | 42.35 mW (macro power estimated) | 42.38 mW (estimated the same way) |
| static IR drop | at most 3% per rail | VDD 2.15%, VSS 1.52% | VDD 2.15% |
| scan shift at 100 MHz | every chain shifts | 9 chains, 8,909 flops | 9 chains, 8,916 flops, the 47 spare flops outside them (`scan_shift` on the ECO netlist) |
| no unknown control output after reset | four-state simulation | pass on the RTL and the final netlist | pass on the patched RTL and the ECO netlist (`reset_xcheck`) |
| hand-off views | LEF, SS, TT and FF models, netlists, SPEF, standalone SDC, pin table, cell list | every view written and checked; pin table equal to `doc/pin_table.txt` | every view written from the ECO database and checked; pin table equal to `doc/pin_table.txt` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | 99.3%, 98.3% on the patched RTL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (survivors 4 and 101 listed below) | 96.7% and 95%, the same survivors |

Every figure in the last two columns is sign-off's unless it names an own
check. Release 1.3's come from R19's `make signoff`, and release 1.2's
(R18) are in `runs/r19_release.rst` beside them.

The ECO adds its own goals in `signoff/dace_csg_eco.toml`:

| ECO goal | Bound | Release 1.1 (R16) | Release 1.3 (R19) |
| --- | --- | --- | --- |
| hold slack at FF and SS, `func` and `shift` | at least +6 ps | +1.0 ps at FF | +8.7 ps at FF, +18.9 ps at SS, met |
| signal nets rerouted by the ECO (frozen check) | at most 2,800 (5% of 56,276) | n/a | 921, met |
| power in the workload window | at most 50.7 mW | 42.35 mW | 42.38 mW, met |
| cell area, reported | none | 7,817.3 um2 | 7,890.7 um2 (66.5 of it spares) |
| hold buffers in the final netlist, reported | none for the ECO | 1,919 | 1,931 |

Release 1.1 added three goals, held in its sign-off configuration (power and
cell area) and in `make signoff-base` (hold buffers); release 1.0's figures
are in `runs/r15_release.rst` beside them.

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
| `make ci` | bench, coverage and mutants, the reset and latency checks and their failing cases, all on the patched RTL of release 1.3; the flow of release 1.1 through scan stitching with the cell, floorplan and early sign-off checks |
| `make bench` | the twelve testbench runs on the RTL of release 1.1 |
| `make place` | approved cells, synthesis, floorplan, pins, power grid, placement, scan, detailed placement |
| `make route` | clock tree, global routing with repair, antennas, detailed routing and fill |
| `make final` | database, netlist, DEF, GDS and picture of the repaired design (`ROUTED_REPAIR=0` takes the routed design) |
| `make eco` | the routed repair on extracted parasitics (clock drivers, slew, setup, hold) in two rounds; each keeps the routed design when nothing misses and otherwise routes the whole design again on its guides |
| `make views` | LEF, SS, FF and TT timing models, netlists, SPEF, standalone SDC, pin table and cell list of the final database |
| `make eco-bench`, `make eco-function` | the testbench, and coverage and mutants, on the patched RTL of release 1.3 (`build/eco/src`) |
| `make eco-xcheck`, `make eco-west-east`, `make eco-checks-negative` | the reset and latency checks and their failing cases on the patched RTL |
| `make eco-layout` | release 1.1's final database, then the ECO on it in `build/eco/flow/`: netlist patch, spare clusters, hold repair, incremental route, final views |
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
| `faults+clear` (release 1.3) | the `faults` run, then counter clears written through the ring while records with unknown IDs arrive, first a fill in every cycle, then fills, hits, writebacks, other requesters' and malformed records stepped under the clear; after each clear the counts must be those of every record from one point of the stream on |
| `ids` | all 256 IDs in use behind a slow cluster, lost and late records, timeouts, `ID_CLEAR` |
| `stall` | the north port held off for hundreds of cycles with IDs free |
| `window` | window and hash changes between traffic phases, a mask set with no solution, pollution of every set |
| `ring` | register reset values; every engine register written, read back, and read as 0 after a core reset (added in `eco/tb.patch`); frame forwarding, dropped and truncated frames |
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

- Hold buffers in the final netlist, an own goal of release 1.1: 1,919 in
  R16 against 1,317, listed in `signoff/pending` under `hold_buffers` with
  its cause and the four attempts (`runs/r12_trials.rst`,
  `runs/r14_release.rst`). Release 1.3 adds 12 (1,931 in R19). A
  listed miss no longer stops `make`.
- The ECO route leaves the clock nets' non-default rule off while
  the router works, because with it on the stored clock wires of release 1.1
  read back with about 460 spacing violations that the router chased across
  the block (`runs/r17_route_proof.rst`). The router still reroutes nets
  around its violations beyond the ECO's own list: 921 nets changed in R19
  where the stages listed 469.
- Setup at SS is +2.7 ps in release 1.3, against +7.1 ps in release 1.2, on
  the `ENG_ISSUED` count of engine 0; round 1's route left -94.1 ps there
  and round 2 repaired it (`runs/r19_release.rst`).
- The halt logic has no mutant in sign-off's sample of 50; it is covered by
  the `ring+halt` run and by coverage only.
- The halt run is joined to the `ring` run (`+test=ring+halt`) and the
  counter-clear run to the `faults` run (`+test=faults+clear`), because the
  bench takes at most twelve runs; the first part of each runs first and as
  before.
- The counter-clear mend has no mutant in sign-off's sample of 50; it is
  covered by the `faults+clear` run, which fails on release 1.2's RTL.
- A mutant survives in `req_arbiter` (the synchronized reset inverted in the
  logic of one ID group's age bits): the bench never times out an ID of
  that group. The bench is locked at release 1.0's, and no test for it has
  been added through the bench patch.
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
