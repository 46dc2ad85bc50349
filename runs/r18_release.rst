R18: release 1.2
================

R18 builds release 1.2, halt on error added to release 1.1 as an ECO on
release 1.1's final database. It ran in the clone of R16 (clean clone of
29b7478, ``runs/r16_release.rst``) with R16's build folder, after that clone
was moved forward to the release 1.2 commits, at 12 threads. Every stage of
release 1.1 was up to date by the content of its inputs, so make ran only
the ECO: the patched copy, its synthesis, the netlist patch, two repair
rounds with the incremental route, the final stage, then the own checks,
views and sign-off. Release 1.1's base build took 6 h 33 min on this
machine in R16; a new clone would add it.

The ECO stages needed five starts of ``make eco-layout``, each resuming from
the stages already built. Round 2 first stopped in ``repair_design``
(RSZ-3006: its name test held the patch's cells dont_touch), was stopped
twice while its repair put back resized cells that could have grown in
place and then left setup at -14.2 ps, and the final stage then stopped on
a missing backend folder. Each fix went into the flow (commits 4685972,
4f2383a, 11ff63c, a668c4d) before the stage ran again; round 1 and the
netlist patch ran once.

Stages
------

===================== ======== ===================================================================
Stage                 Time (s) Result
===================== ======== ===================================================================
synthesis             153      52,833 cells (sign-off's count), against release 1.1's 52,989
netlist patch         407      6 registers and 94 gates added, 73 gates removed, 3 start nets
                               given one gate, 4 register inputs rewired, 319 nets with changed
                               pins; every patched end point proved equal to the synthesis
round 1               1,760    47 spare clusters (564 cells), 225 flavour swaps, 14 hold buffers,
                               389 nets routed in 1,295 s
round 2               1,742    1 swap, 4 buffers, 5 cells resized (2 grown in place), 15 nets
                               routed in 1,251 s
final                 293      database, netlist, DEF, GDS, picture and extraction
===================== ======== ===================================================================

The six new flops hang on leaves with 6 to 11 sinks (J5) and each joins a
different chain (``scan_in[2]`` to ``scan_in[7]``, 1,094 to 1,095 flops).

Timing by step
--------------

The flow's own figures, setup at SS and hold at FF, with the scan enable
free for the hold figures of the repair.

==================================================== ============== ===========
Step                                                 Setup (ps)     Hold (ps)
==================================================== ============== ===========
release 1.1, R16's extraction                        +8.2           +1.0
netlist patch, new nets unannotated                  +8.2           -27.7
after 225 flavour swaps                              +8.5           -19.4
after 14 hold buffers                                +8.5           +9.0
round 1 routed and extracted                         -56.8          +7.5
round 2 repaired, before its route                   +7.3           +8.6
round 2 routed and extracted                         +7.1           +8.8
==================================================== ============== ===========

266 FF endpoints were under the 9 ps repair margin before round 1, and the
swaps, which change no wire, took hold at FF from +1.0 to +6.2 ps on
release 1.1's own netlist (a trial on R16's database before R18). The -27.7
and -19.4 ps are paths from the new flops, whose nets had no parasitics
before their route. Round 1's -56.8 ps is one path into ``reply_data[1]``
through its copied read multiplexer, whose cells were placed unsized; round
2 sized them and buffered the long nets, which also cleared ten slew misses
on the nets of the new scan link into ``record_checker/halt_event`` and of
one copied gate.

Routing
-------

==================================== =========== ===========
Figure                               Round 1     Round 2
==================================== =========== ===========
nets routed by the stage             389         15
router violations after pass 0       6,124       639
passes to 0 violations               6           4
router time (min)                    21.6        20.9
==================================== =========== ===========

The clock nets lose their non-default rule for the route (see R17). With
the rule off, pass 0 read more violations than R17's 512 and the later
passes cleared them in under 10 minutes. The router reroutes nets around its
violations beyond the stage's own list, so the frozen check's
``nets_rerouted`` is the figure that counts.

Sign-off
--------

All three ran on R18's build in the same checkout at 12 threads, in this
order. The ECO configuration had no row in ``runs/signoff.csv``, so the
record run came first.

1. ``signoff run signoff/dace_csg_eco.toml --record -j 12 --out
   build/signoff/record`` (19:56 to 20:18): SIGNOFF PASS, 29 passed;
   not applicable: antenna, rebuilt, levels, faults, record (17 figures
   written). An earlier start of this run, stopped after the frozen check,
   had failed it on the 47 spare flops as added clock sinks; they were
   added to the exceptions (commit 8f361e8).
2. ``make signoff THREADS=12`` (from 20:18): every stage up to date, the own checks, views
   and ``signoff run`` side by side (20:25 to 20:54, after one start at
   20:18 stopped when ``make release`` shared its patched copy, commit
   0751630): SIGNOFF PASS, 30 passed, the lock, frozen (7 of 7), record (19
   of 19) and goals (9 of 9) among them; not applicable: antenna, rebuilt,
   levels, faults. Own checks on the ECO netlist: ``check_cells`` PASS (0
   refused, SLVT 0.8%, 448 of 55,964), ``reset_xcheck`` PASS,
   ``west_east`` PASS (5 cycles), ``scan_shift`` PASS (8,915 flops on nine
   chains, six of them one flop longer, and 47 spare flops outside them).
   Views written and checked, pin table equal to ``doc/pin_table.txt``.
   Hold buffers: 1,919 in release 1.1 and 1,933 in release 1.2, over 1,317
   and listed in ``signoff/pending``, so make went on (exit 0).
3. ``make release THREADS=12``, beside item 2: every stage up to date, ``signoff run
   --release`` (to 20:46): SIGNOFF PASS, 30 passed, release bars held.

Sign-off's figures (record run):

======================================= ============== ==============
Figure                                  Release 1.1    Release 1.2
                                        (R16)          (R18)
======================================= ============== ==============
setup at SS, func (ps)                  +8.2           +7.1
hold at FF, func and shift (ps)         +1.0           +8.8
hold at SS, func and shift (ps)         +12.8          +19.9
hold at TT (ps)                         +6.5           +15.2
clock slew at TT (ps)                   50.9           51.2
port skew (ps)                          26.7           26.9
power in the workload window (mW)       42.35          42.37
leakage at TT (mW)                      1.07           1.07
VDD drop                                2.15%          2.15%
placed cells                            55,355         55,964
synthesized cells                       52,989         52,833
cell area (um2)                         7,817.3        7,889.6
wire length (um)                        509,689        513,486
router and DRC violations               0, 0           0, 0
coverage, lines / branches              99.3 / 98.3%   99.3 / 98.3%
mutants, all / control                  96.7 / 95%     96.7 / 95%
======================================= ============== ==============

The frozen check against R16's ``6_final.odb``: ports, pins, pin order,
outline, placement and clock tree kept; cells added 682 (564 spare cells,
100 of the patch, 18 repair buffers), removed 73, resized 224, moved 0;
``nets_rerouted`` 812 of 56,368 signal nets, against the goal of 2,800.
The stages' own lists count 404 nets, so the router changed about 400 more
around its violations. All nine goals passed: the four hold figures at
+6 ps or more, ``nets_rerouted``, power, throughput, latency and the die
area. Sign-off's notes: the macro paths, power and IR drop are estimates
(typical-only views); 51 of 27,948 equivalence points rest on 20,000
random cycles (``req_port`` entries); mutant survivors 4 and 101 as in
release 1.1.

Not checked
-----------

Signoff's mutant sample held no mutant of the halt logic, so the new logic
has coverage from the ``ring+halt`` run but no mutant score of its own. The
netlist stage's later robustness edits (a new net name already in the
database, a port on a buffered net) were made after R18's netlist patch and
are not in the repository, since they would have rebuilt the ECO.
