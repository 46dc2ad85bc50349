R15: SIGNOFF PASS after the record, release run cut off
=======================================================

R15 is ``make signoff THREADS=12`` in a clean clone of commit a53a020, with
the locked files beside it, run once from start to end (174 minutes). Its
design files equal R14's (commit 49ae751) except the routed repair, which
now runs in two rounds: round 2 reads round 1's rerouted design again,
repairs once more when setup, hold, slew or a clock driver misses, and keeps
the design as it is when nothing misses (``flow/eco.tcl``, ``ECO_ROUND``).

Verdict
-------

``make signoff``: SIGNOFF FAIL, 28 passed; failed: record; not applicable:
frozen, antenna, rebuilt, levels, faults. The lock check ran and passed.
The record check failed only because ``runs/signoff.csv`` still held R06E's
figures, from which 1.1's cell area (7,817.3 against 8,150 um2), power
(42.355 against 56.381 mW), synthesized cells (52,989 against 55,439) and
wire length (509,690 against 532,210 um) depart by design.

Release runs
------------

All on R15's build, in the same checkout, at 12 threads:

1. ``signoff run signoff/dace_csg.toml --record -j 12 --out
   build/signoff/record``: SIGNOFF PASS, 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record (17 figures written to
   ``runs/signoff.csv``, not compared). The file was committed (29b7478)
   and pulled into the checkout.
2. ``make signoff THREADS=12`` again: every flow and view stage up to date
   by its content key, the own checks on the final netlist passed again
   (cells, reset, latency, scan shift, views and their failing cases), and
   ``signoff run``: SIGNOFF PASS, 29 passed, the record among them (19 of
   19 items); not applicable: frozen, antenna, rebuilt, levels, faults
   (30 minutes in all). ``make`` then stopped on the own hold-buffer count
   (1,919 over 1,317), as it is written to.
3. ``make release THREADS=12``: started, and cut off when the machine was
   shut down; R15's build was lost with it, so no release verdict exists
   for R15. Run R16 (``r16_release.rst``) builds the same design files
   again from a clean clone and carries the release.

Sign-off's notes on the passing run, as printed: paths through the macros
are estimates (typical-only views); activity comes from a run without cell
delays, so glitch power is left out; the equivalence check compares with
``scan_en`` at 0 and rests 51 of 27,915 compare points on 20,000 random
cycles rather than a proof; the DRC deck ran on 62 of the die's 308
windows; mutant survivors 4 (``req_arbiter`` age logic, synchronized reset
inverted) and 101 (``event_counters`` hit counter bit 25).

Results by stage
----------------

The flow's own figures, setup at SS / hold at FF; the routed rows are on the
flow's extraction.

==================================== ============== ============== ==============
Figure                               R08 (1.0)      R14            R15
==================================== ============== ============== ==============
setup / hold after the tree (ps)     +40.9 / +0.7   +21.1 / +1.6   +21.1 / +1.6
global route before repair (ps)      -65.4 / n/a    -70.2 / -27.5  -70.2 / -27.5
global route after repair (ps)       +18.4 / +3.2   +16.1 / -9.1   +16.1 / -9.1
routed, before the repair (ps)       +12.9 / -1.7   -1.3 / -16.4   -1.3 / -16.4
round 1: flavour swaps kept          none           4,222          4,222
round 1: clock drivers upsized       0              4              4
round 1: cells added, resized        9, 0           37, 6          37, 6
round 1: nets with changed pins      not read       87             87
after round 1 and its reroute (ps)   +8.4 / +2.3    +10.9 / -7.5   +10.9 / -7.5
round 2: flavour swaps kept          no round       no round       210
round 2: cells added                 no round       no round       10 (20 nets)
after round 2 and its reroute (ps)   no round       no round       +8.2 / +1.0
slew misses after the last round     0              0              0
==================================== ============== ============== ==============

Every figure up to round 1 equals R14's to the last digit, and round 2
equals the trial on R14's repaired database (``r14_release.rst``) at 12
threads as it did at 6. Each round routes the whole block again on its
guides (review finding H1): all 56,276 signal nets of the final database,
of which 87 (round 1) and 20 (round 2) had pins that the repair changed.

Sign-off figures
----------------

==================================== ============== ============== ==============
Figure                               R08 (1.0)      R14            R15
==================================== ============== ============== ==============
setup at SS                          +8.4 ps        +10.9 ps       +8.2 ps
hold at FF                           +2.3 ps        -7.5 ps        +1.0 ps
hold at SS                           not read       not read       +12.8 ps
cell area                            8,169 um2      7,816.6 um2    7,817.3 um2
placed cells                         58,637         55,345         55,355
power in the workload window         56.39 mW       42.36 mW       42.35 mW
clock network power                  6.83 mW        4.18 mW        4.18 mW
register power                       9.37 mW        7.26 mW        7.26 mW
combinational power                  4.56 mW        4.09 mW        4.09 mW
macro power                          35.64 mW       26.83 mW       26.83 mW
leakage                              1.09 mW        1.07 mW        1.07 mW
clock slew at TT, worst              25 ps          50.9 ps        50.9 ps
port skew at SS                      23 ps          25.8 ps        26.7 ps
VDD drop                             2.75%          2.15%          2.15%
wire length                          not read       509,797 um     509,689 um
line / branch coverage               99.3 / 98.4%   pass           99.3 / 98.3%
mutants, all / control               100 / 95%      pass           96.7 / 95%
hold buffers, final                  2,641          1,910          1,919
==================================== ============== ============== ==============

Power figures rest on the macros' typical-only views and the limits' macro
figures, so they are estimates, as sign-off notes. Hold buffers are the
project's own count (``scripts/hold_classes.tcl`` on ``6_final.odb``):
1,600 functional, 38 functional and scan, 44 at macro inputs, 237 on scan
links.

Goals
-----

- Power: met, 42.35 mW against 50.7.
- Cell area: met, 7,817.3 um2 against 7,840.
- Hold buffers in the final netlist: 1,919 against 1,317, missed (R14's
  cause: the 24-register leaves made global route add 551 hold buffers).
  ``make signoff`` runs this count after the sign-off and stops on it.

Stage times at 12 threads
-------------------------

Synthesis to detailed placement 11 min, tree 3 min, routing 42 min, routed
repair round 1 42 min, round 2 41 min, final 3 min, views 8 min, sign-off
about 14 min.
