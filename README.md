# Dace-CSG

Dace-CSG is a cache-way and replacement stress generator for one last-level
cache cluster. Six stream engines send requests that land on chosen sets of
chosen slices, a shadow model of one 16-way slice predicts the hit, victim and
writeback of every request, and a checker compares the cluster's fills,
writebacks and counter snapshots with those predictions and passes each record
on, five cycles later, with a verdict. It is one flat block, `dace_csg`, on
ASAP7 with the approved cell list, at 900 MHz, with eight SRAM macros.

![Layout of dace_csg](runs/layout.png)

The picture is the routed layout of run R05, drawn from its DEF: standard
cells colored by top-level unit, the eight macros outlined and named, and the
pins marked on the die edge by group. The four tag macros and the PLRU
register file sit in the middle of the south half, the prediction queue
copies west of them and the log macro in the south-west corner.

**Status: not signed off. Release 1.0 is not cut.** The figures below come
from run R05: the RTL of commit 011286a, routed by the flow of commit d18c0bb
(whose routing steps commit 04f5eb3 keeps), measured before the routed repair
stage, whose second routing pass stopped on a connectivity error. Its whole `signoff run`, repeated with
`--record` to write `runs/signoff.csv`, passed 24 checks and left four open:
the reset synchronizer at the end of scan chain 6 fails the crossings check,
and hold (-5.6 ps at FF), slew (5 pins) and the VDD drop (3.09%) miss their
limits. Its verdict was SIGNOFF FAIL only because the record check's own
pending row was still listed; that row is now removed. Gate simulation, power and the clock slew pass for
the first time. Every open item stands in `signoff/pending` with its figure,
and `runs/r05_closure.rst` gives the causes and the fixes made since.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack at least 0 | +17.0 ps | R05, sign-off |
| hold at SS and FF, 8 ps uncertainty | at least 0 | -5.6 ps at FF on 9 of 18,727 endpoints (macro write data) | R05, sign-off |
| model throughput | at least 450 M accesses/s | 450 | bench `workload`, commit 011286a |
| west input register to east output register | at most 5 cycles | 5 | bench `workload`; `west_east` on the RTL |
| size | about 50,000 placed instances (corrected plan: about 60,000) | 58,240 placed logic instances at 6 engines, the smallest count allowed; 55,439 synthesized | R05, `check_cells.py`, sign-off |
| clock skew and latency | ports within 5% or 30 ps of the mean | port skew 23 ps at SS; mean register latency 341 ps, macros 49 ps ahead | R05, sign-off, `clock_groups.tcl` |
| clock slew | at most 60 ps at TT | worst 26 ps | R05, sign-off |
| slew | at most 320 ps at SS | 5 pins over, worst 352 ps | R05, sign-off |
| outline | 1.6:1 at 54% starting utilization, die at most 29,276 um2 | core 210.816 x 131.760 um, die 29,276 um2, 58% after routing | R05, sign-off |
| routing | signals M1 to M7, supply M8 and M9 | as set, 0 router violations, DRC and LVS pass | R05, sign-off |
| approved cells | nothing outside the set | 0 refused cells | R05, `check_cells.py` |
| SLVT share | at most 28% | 3.3% | R05, `check_cells.py` |
| gate simulation | every run on both netlists | 12 of 12 runs on each | R05, sign-off |
| power | measured from the workload window | 56.4 mW (macro power estimated) | R05, sign-off |
| static IR drop | at most 3% per rail | VDD 3.09%, VSS within | R05, sign-off |
| scan shift at 100 MHz | every chain shifts | 9 chains, 8,909 flops (8 of 1,094 on `clk_core`, 157 on `clk_ring`) | R05 final netlist, `scan_shift` |
| no unknown control output after reset | four-state simulation | pass on the RTL and the final netlist | R05 final netlist, `reset_xcheck`; `west_east` passes there too |
| hand-off views | LEF, SS and FF models, netlists, SPEF, standalone SDC, pin table, cell list | every view written and checked; pin table equal to `doc/pin_table.txt` | R05, `make views-only` |
| coverage | 90% of lines and branches | 99.3% of lines, 98.4% of branches | R05, sign-off |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95% (survivor 100 listed below) | R05, sign-off |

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
| `make final` | database, netlist, DEF, GDS and picture of the routed design |
| `make eco`, `make final ROUTED_REPAIR=1` | the routed repair (clock slew, tie cells, slew, setup, hold, with the changed nets routed again) and the final views from it; off by default, see the open items |
| `make views` | LEF, SS and FF timing models, netlists, SPEF, standalone SDC, pin table and cell list of the final database |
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

## Open items

- Crossings: scan chain 6 of R05 ends on the core reset synchronizer's first
  stage. The chain order now knows the reset synchronizers by name (commit
  e8d9448); a new layout run is needed.
- The routed repair stage (`flow/eco.tcl`) routes the whole design again in
  a session of its own, and in R05 that pass stopped on
  `checkConnectivity break, net obs_data[79]`; inside the routing session the
  repair stops on EST-0104. Its repair part ran on R05 (37 tie cells, 2 slew
  buffers, 42 hold buffers), so hold and slew are from before it. The stage is
  off by default (`ROUTED_REPAIR=1` runs it), so `make signoff` rebuilds R05.
- Hold: -5.6 ps at FF on 9 macro write-data endpoints. Slew: 5 pins over
  320 ps at SS, worst 352 ps.
- Static IR drop: VDD 3.09% at the PLRU register file near the south edge,
  against 3%. Not worked on.
- Scan shift is the largest class of hold buffers left (1,017 of 1,585 at the
  clock tree stage).
- Mutant survivor 100 (bit 25 of the hit counter) can only show after 2^25
  hits, at least 37 ms of simulated time, far beyond the bench's 40-second
  budget.
- `make signoff` has not yet run from a clean checkout to its end in one
  command. The views have no TT corner, since the flow loads only SS and FF.
- The engine count places about 16% above the 50,000 estimate even at 6
  engines; the plan gives the synthesized size by unit and the corrected
  planned size.
