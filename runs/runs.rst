Runs
====

One row for each run that decided something. Slack and hold are at SS and
FF in func mode, from the flow's own reports on extracted parasitics where
the run was routed. The records beside this file give the causes and fixes.

==== ======= ================================== ========== ======= ========= ======== ======== ================
Run  Commit  Stage reached                      WNS (ps)   TNS     Hold (ps) Overflow DRC      Area
==== ======= ================================== ========== ======= ========= ======== ======== ================
R01  95d9b74 synthesis, 8 engines               n/a        n/a     n/a       n/a      n/a      61,787 cells
R02  13225eb placement, 6 engines               +57.9      0       n/a       n/a      n/a      7,043 um2 cells
R03  13225eb routed, GDS, whole sign-off        +27.2      0       -2.2      0        0        8,260 um2 cells
R04  4d7ea71 routed, GDS, whole sign-off        -33.5      -33.5   -0.3      0        0        8,408 um2 cells
R05  04f5eb3 routed, GDS, whole sign-off        +17.0      0       -5.6      0        0        8,137 um2 cells
R06  11b1477 routed, GDS, whole sign-off        -5.8       -5.8    -1.2      0        0        8,149 um2 cells
R06E d8f4da4 R06 repaired, whole sign-off       +5.1       0       +0.2      0        0        8,150 um2 cells
R08  0f11a11 make signoff, SIGNOFF PASS         +8.4       0       +2.3      0        0        8,169 um2 cells
R09  6c8579c global route, trial                +16.0      0       +0.6      0        n/a      16,250 um2 design
R10  eef2595 make signoff, stopped              +13.8      0       -15.6     0        0        7,923 um2 cells
R11  74d2d11 make signoff, SIGNOFF FAIL         -10.4      -42.9   +0.9      0        0        7,922 um2 cells
R12  75de2a4 make signoff, stopped at repair    -4.1       n/a     -5.2      0        0        7,854 um2 cells
R13  4970f75 make signoff, stopped in routing   -7.8       -7.8    -0.9      0        n/a      7,800 um2 cells
R14  49ae751 make signoff, SIGNOFF FAIL         +10.9      0       -7.5      0        0        7,817 um2 cells
R15  a53a020 make signoff, PASS after record    +8.2       0       +1.0      0        0        7,817 um2 cells
R16  29b7478 make signoff, SIGNOFF PASS (1.1)   +8.2       0       +1.0      0        0        7,817 um2 cells
R17  29b7478 ECO route trial on R16, 80 nets    n/a        n/a     n/a       n/a      512      n/a
R18  0751630 ECO on R16, release 1.2            +7.1       0       +8.8      0        0        7,890 um2 cells
R19  eef4574 ECO on R16 rebuilt, release 1.3    +2.7       0       +8.7      0        0        7,891 um2 cells
==== ======= ================================== ========== ======= ========= ======== ======== ================

R02 and R03 were built from the working tree of the commit named, before the
freeze. R04 is the frozen RTL of commit 461fb9b with the flow of commit
4d7ea71. R05 is the RTL of commit 011286a; its routed database was made by the flow
of commit d18c0bb, whose routing steps commit 04f5eb3 keeps unchanged, and its
figures are those before the routed repair stage (see its record). R06 ran
without the routed repair, which was then tried on a copy of its routed
database; R06E is that repaired copy, signed off (SIGNOFF PASS). DRC is the
router's count and the kit deck's verdict, which passed in every routed run.

R09's figures are the flow's global-route reports after repair, without
extraction; its area is the placed design area with the macros, as the flow
prints it.

R10 stopped in the views on a pin table that the smaller die had moved, and
its routed repair left hold at -15.6 ps; its figures are the flow's own on
extracted parasitics, and its cell area is the final design area less the
macros and tap cells.

R11 was stopped twice as its routing stage began and continued from commits
4507ad6 and 74d2d11 (see its record); its figures are sign-off's.

R12 was stopped as its routed repair began and R13 in its routing stage (see
``r12_trials.rst``). R12's figures are the flow's own on extracted parasitics
before the routed repair; R13's are the flow's global-route reports after
repair. Their areas are the standard-cell area without tap cells at those
points.

R14 is one uninterrupted ``make signoff`` of a clean clone of 49ae751 with
the locked files beside it; its figures are sign-off's (see its record).

R15 is one uninterrupted ``make signoff`` of a clean clone of a53a020 with
the locked files beside it, followed on the same build by ``signoff run
--record`` and ``make signoff`` again with that record, which passed. Its
``make release`` was cut off when the machine was shut down, and the build
was lost with it. Its figures are sign-off's (see its record).

R16 is one uninterrupted ``make signoff`` of a clean clone of 29b7478 (the
design files of a53a020 and R15's record) with the locked files beside it,
followed on the same build by ``signoff run --record`` and ``make
release``. It is release 1.1, and its figures equal R15's.

R17 is a set of trials of the incremental route on R16's final database in
sessions of their own (``r17_route_proof.rst``); its DRC column is the
router's own count after its first pass, and no database was kept. R18 is
release 1.2, the ECO on R16's build in R16's clone (``r18_release.rst``);
its figures are sign-off's.

R19 is release 1.3, ``make final`` and then ``make signoff`` in a checkout
with an empty build on a new machine (``r19_release.rst``). Its release 1.1
stages equal R16's to the last digit, and its figures are sign-off's.

``signoff.csv`` beside this file holds the main figures of R16 for
``dace_csg`` and of R19 for ``dace_csg_eco``, as the ``signoff run
--record`` of each run wrote them; the record check compares every later run
with them. R15 and R16 wrote the same figures. Until R15 it held R06E's,
and R19's rows replace R18's.
