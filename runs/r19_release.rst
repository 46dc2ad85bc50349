R19: release 1.3
================

R19 builds release 1.3: release 1.2's halt on error with the counter-clear
mend (``eco/rtl_counts.patch``), as one ECO on release 1.1's final
database. In release 1.2 a record's kind count is taken at edge *n* + 3 and
its mismatch count at *n* + 4, and a counter clear at *n* + 3 kept the
mismatch of the record whose fill count it cleared (``FILL_COUNT`` 97
against ``MISMATCH_COUNT`` 98 after a clear in a stream of unknown-ID
fills). The mend holds the mismatch count off in the edge after a clear, so
a clear takes both counts of a record or neither. The bench run
``faults+clear`` fails on release 1.2's RTL with 14 errors and passes on
release 1.3's.

The machine was new, with no build. R19 ran in the main checkout with the
locked files beside it and ``build/`` a link to an empty folder, at 12
threads: ``make final`` (release 1.1, from 03:42), then ``make
eco-layout``, which stopped as it is written to after the netlist patch
because the committed exceptions differed from the new patch's. The
regenerated ``signoff/dace_csg_eco_except.toml`` was copied over
(commit eef4574) and ``make eco-layout`` went on from the netlist patch.
Then ``make signoff`` and ``make release`` ran side by side, and
``signoff run --record`` after them.

Release 1.1 again
-----------------

Every figure of the flow that R16's record lists equals R16's: setup
+21.1 ps and hold +1.6 ps with 1,329
hold buffers after the tree, -70.2 / -27.5 ps at global route before repair
and +16.1 / -9.1 ps after it, 4,222 swaps and 37 cells added in round 1,
210 swaps, 10 cells and 20 nets in round 2, and +8.2 / +1.0 ps at the end.
The stages took 14.5 min to detailed placement, 4.1 for the tree, 58.6 for
routing, 59.1 and 54.2 for the two routed repair rounds and 4.1 for the
final stage, 3 h 16 min in all.

ECO stages
----------

===================== ======== ===================================================================
Stage                 Time (s) Result
===================== ======== ===================================================================
synthesis             117      52,782 cells (sign-off's count), against release 1.2's 52,833
netlist patch         340      7 registers and 138 gates added, 102 gates removed, 5 start nets
                               given one gate, 16 register inputs rewired, 388 nets with changed
                               pins; all 75 patched end points proved equal to the synthesis
round 1               1,521    47 spare clusters (564 cells), 228 flavour swaps, 12 hold buffers,
                               456 nets routed in 1,188 s
round 2               1,242    5 buffers, 3 cells resized, 13 nets routed in 883 s
final                 222      database, netlist, DEF, GDS, picture and extraction
===================== ======== ===================================================================

``event_counters/cleared`` joins the chain from ``scan_in[3]`` on a leaf of
17 sinks; the six halt registers sit as in release 1.2, one a chain.

================================================ ============== ===========
Step (flow's own figures)                        Setup (ps)     Hold (ps)
================================================ ============== ===========
release 1.1, R16's extraction                    +8.2           +1.0
netlist patch, new nets unannotated              +8.2           -11.0
after 228 flavour swaps                          +8.5           -3.3
after 12 hold buffers                            +8.5           +9.0
round 1 routed and extracted                     -94.1          +8.6
round 2 repaired, before its route               +2.3           +8.6
round 2 routed and extracted                     +2.7           +8.7
================================================ ============== ===========

Round 1's -94.1 ps (416 end points, 9,864 ps in all) runs from
``csr_bank/engine_register[0].run``, whose output drove 13 fF at a slew of
212 ps after the route, into the age registers of ``req_arbiter``. Round 2
resized its drivers and buffered three nets. It left 7 slew misses on the
round-1 extraction, which the new route and extraction cleared, so the
last figure is the one that counts. The worst path at the end is the
``ENG_ISSUED`` count of engine 0, +2.7 ps, 4.4 ps less than release 1.2's
margin.

Router violations went 7,413, 631, 419, 24, 0 in round 1 and 455, 34, 7, 0
in round 2, with the clock nets' non-default rule off during the route as
in R18.

Sign-off
--------

1. ``make signoff THREADS=12`` (every stage up to date; the own checks,
   views and sign-off side by side, 08:00 to 08:21): SIGNOFF PASS, 30
   passed, the lock, frozen (7 of 7), record (19 of 19, against R18's
   figures) and goals (9 of 9) among them; not applicable: antenna,
   rebuilt, levels, faults. Exit 0. Own checks on the ECO netlist:
   ``check_cells`` PASS (0 refused, SLVT 0.8%, 456 of 55,979),
   ``reset_xcheck`` PASS, ``west_east`` PASS (5 cycles), ``scan_shift``
   PASS (8,916 flops on nine chains, 47 spare flops outside them). Views
   written and checked. Hold buffers: 1,919 in release 1.1 and 1,931 in
   release 1.3, over 1,317 and listed in ``signoff/pending``.
2. ``make release THREADS=12``, started a minute after item 1: SIGNOFF
   PASS, 30 passed, release bars held.
3. ``signoff run signoff/dace_csg_eco.toml --record -j 12 --out
   build/signoff/record``, after item 1 (08:22 to 08:35): SIGNOFF PASS,
   29 passed; not applicable: antenna, rebuilt, levels, faults, record (17
   figures written over R18's in ``runs/signoff.csv``).

========================================= ============== ============== ==============
Figure (sign-off)                         Release 1.1    Release 1.2    Release 1.3
                                          (R16)          (R18)          (R19)
========================================= ============== ============== ==============
setup at SS, func (ps)                    +8.2           +7.1           +2.7
hold at FF, func and shift (ps)           +1.0           +8.8           +8.7
hold at SS, func and shift (ps)           +12.8          +19.9          +18.9
hold at TT (ps)                           +6.5           +15.2          +15.0
clock slew at TT (ps)                     50.9           51.2           51.2
port skew (ps)                            26.7           26.9           26.9
power in the workload window (mW)         42.35          42.37          42.38
VDD drop                                  2.15%          2.15%          2.15%
placed cells                              55,355         55,964         55,979
synthesized cells                         52,989         52,833         52,782
cell area (um2)                           7,817.3        7,889.6        7,890.7
wire length (um)                          509,689        513,486        514,181
router and DRC violations                 0, 0           0, 0           0, 0
coverage, lines / branches                99.3 / 98.3%   99.3 / 98.3%   99.3 / 98.3%
mutants, all / control                    96.7 / 95%     96.7 / 95%     96.7 / 95%
========================================= ============== ============== ==============

The frozen check against release 1.1's ``6_final.odb`` (rebuilt here, equal
to R16's): ports, pins, pin order, outline, placement and clock tree kept;
726 cells added, 102 removed, 226 resized, 0 moved; ``nets_rerouted`` 921,
against the goal of 2,800. The stages' own lists hold 469 nets, so the
router changed about 450 more around its violations.

Not checked
-----------

Sign-off's mutant sample of 50 holds no mutant in the new clear logic; the
``faults+clear`` run covers it. The setup margin is 2.7 ps, so a chip that
needs more than that at this corner has to take it from the block's port
budgets; no third round was run to raise it.
