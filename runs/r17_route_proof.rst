R17: incremental route on release 1.1's database
================================================

R17 tries the ECO route of release 1.2 on one small edit before the ECO
relies on it. Each attempt opens release 1.1's final database (R16's
``6_final.odb``) in a session of its own, reads sign-off's SS and FF
parasitics of R16, puts a ``BUFx2_ASAP7_75t_R`` ahead of each of the 40 worst
FF hold endpoints whose setup slack is at least 60 ps, and legalizes the new
cells with every other cell locked. Only the 80 nets on the new buffers lose
their wires and get guides by hand. No global route and no extraction run
before the detailed route, which starts from the stored wires of the other
56,236 signal nets. The script was a scratch driver around
``flow/eco_route.tcl`` and is not kept; the attempts ran at 12 threads, the
last at 14.

Before the edit the session read setup +8.2 ps at SS and hold +1.0 ps at FF,
sign-off's figures, and 202 FF endpoints under 8 ps.

Attempts
--------

=========== ============================ ============================================== ==============
Attempt     Router passes                Violations by pass                             Ended
=========== ============================ ============================================== ==============
R17A        up to 64                     512 after pass 0 (0 at 10 and 20%, 228 at      DRT-1231 in
                                         30%), 483 after pass 1                         pass 2
R17B        up to 64                     512 after pass 0                               stopped to
                                                                                        change the
                                                                                        pass count
R17C        3 (passes 0 to 2)            512, 483                                       DRT-1231 in
                                                                                        pass 2
R17D        1 (pass 0)                   512, 44 of them on the 80 routed nets          judged, failed
R17E        up to 7, clock rules off     47, 15, 10, 0                                  0 violations
=========== ============================ ============================================== ==============

Pass 0 took 18 to 21 minutes and pass 1 about 23, each over the whole block,
at 24 to 26 GB. Both stops name the same pin::

    [ERROR DRT-1231] Pin shadow_model/a3_engine\[0\]$_DFF_P_/SE does not have access point

That pin is on ``net5510``, a leaf of the scan-enable tree that the edit did
not touch. The router ripped it up in pass 2 to mend a neighbouring
violation and then found no access point for the pin.

Diagnosis
---------

Most violations do not come from the edit. R16's probe, which opened the
routed database with no change at all, read 0 at 10 and 20% of pass 0 and
185 at 30 and 40%, and R17's edit of 80 nets reads 228 at the same point.
R17D's report sorts the 512 after pass 0:

=================================================== =====
Violation                                           Count
=================================================== =====
metal spacing on M1 to M3 with a clock net on one   457
side, most of them clock nets with the tree's
non-default rule against a rail
on a net of a new buffer                            12
metal spacing between a rail and a signal net       10
other, among them the rest of the 44 on the 80      33
routed nets that the stage's judgement counted
=================================================== =====

The clock nets carry the tree's non-default rule (double spacing), which
the stored clock wires of release 1.1 do not keep against the rails and
their neighbours everywhere. Sign-off's routing and DRC checks know no such
rule and found nothing in R16. The router's later passes chase these
violations across the block, fix about 30 in a pass of 23 minutes, and rip
up untouched nets on the way, which is how the scan-enable leaf lost its
access.

The earlier attempts (R08, R10), which reached 0.9 to 2.1 million
violations, ran a global route or an extraction in the session before the
detailed route. Extraction rewrites the stored wires (odb's ``orderWires``),
and a global route gives new guides to nets whose wires the router then
reads against them. R17 does neither and stays at about 500; which of the
two steps broke the earlier attempts was not isolated.

Fix that followed
-----------------

The ECO route takes the non-default rules off the 135 clock nets that carry
one while the router works and puts them back after, runs up to seven
passes, and fails on any violation left on a net that it routed. R17E is
that route on the same 40-buffer edit, at 8 threads beside a sign-off run.
It ran after release 1.2's own rounds (R18), which had already used it.

=================================== ===================
Figure                              R17E
=================================== ===================
nets rerouted by the stage          80 of 56,316
violations by pass                  47, 15, 10, 0
detailed route                      28.9 min, 24.6 GB
setup at SS before / after (ps)     +8.2 / +8.2
hold at FF before / after (ps)      +1.0 / +2.8
=================================== ===================

The slack after the route is the session's own extraction of the routed
design. The database was not run through sign-off.
