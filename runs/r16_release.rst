R16: release 1.1
================

R16 is ``make signoff THREADS=12`` in a clean clone of commit 29b7478, with
the locked files beside it, run once from start to end. Its design and flow
files equal those of a53a020, which R15 built (``r15_release.rst``), and its
``runs/signoff.csv`` holds R15's record. R15's build was lost before its
``make release`` had ended, so R16 builds the same files again and carries
``make signoff``, ``signoff run --record`` and ``make release`` on one
database.

The machine was new, with 15 cores. Every figure of the flow equals R15's to
the last digit, but each routing pass took about twice as long as on R15's
machine (92 minutes for the routing stage against 42).

Verdict
-------

All three ran on R16's build in the same checkout, at 12 threads.

1. ``make signoff THREADS=12`` (07:58 to 14:31, 6 h 33 min): SIGNOFF
   PASS, 29 passed, the lock check and the record (19 of 19 items, against
   R15's figures) among them; not applicable: frozen, antenna, rebuilt,
   levels, faults. ``make`` then stopped on the own hold-buffer count
   (1,919 over 1,317), as it is written to.
2. ``signoff run signoff/dace_csg.toml --record -j 12 --out
   build/signoff/record``, started beside the sign-off run of item 1:
   SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record. The ``runs/signoff.csv`` it wrote is equal to
   R15's, byte for byte.
3. ``make release THREADS=12``, started beside items 1 and 2: every stage
   up to date, ``signoff run --release``: SIGNOFF PASS, 29 passed, release
   bars held.

Sign-off's notes, as printed: paths through the macros are estimates
(typical-only views), so power and IR drop are estimates too; activity
comes from a run without cell delays, so glitch power is left out; mutant
survivors 4 (``req_arbiter`` age logic, synchronized reset inverted) and
101 (``event_counters`` hit counter bit 25).

Results by stage
----------------

The flow's own figures, setup at SS / hold at FF; the routed rows are on the
flow's extraction.

==================================== ============== ==============
Figure                               R15            R16
==================================== ============== ==============
setup / hold after the tree (ps)     +21.1 / +1.6   +21.1 / +1.6
hold buffers after the tree          1,329          1,329
global route before repair (ps)      -70.2 / -27.5  -70.2 / -27.5
global route after repair (ps)       +16.1 / -9.1   +16.1 / -9.1
routed, before the repair (ps)       -1.3 / -16.4   -1.3 / -16.4
round 1: swaps, drivers, added       4,222, 4, 37   4,222, 4, 37
after round 1 and its reroute (ps)   +10.9 / -7.5   +10.9 / -7.5
round 2: swaps, added, nets          210, 10, 20    210, 10, 20
after round 2 and its reroute (ps)   +8.2 / +1.0    +8.2 / +1.0
==================================== ============== ==============

Sign-off figures
----------------

Every figure of sign-off's report equals R15's (``r15_release.rst``, which
also gives release 1.0's beside them): setup at SS +8.155 ps, hold at FF
+1.022 ps and at SS +12.842 ps, 55,355 placed cells, 7,817.3 um2 of cells,
42.355 mW in the workload window, clock slew 50.9 ps at TT, port skew
26.7 ps, VDD drop 2.15%, 509,689 um of wire, 0 router and DRC violations,
99.3% of lines and 98.3% of branches, mutants 96.7% and 95%. Hold buffers
in the final netlist (``scripts/hold_classes.tcl``): 1,919.

Stage times at 12 threads
-------------------------

Synthesis to detailed placement 16 min, tree 5 min, routing 92 min, routed
repair round 1 91 min and round 2 95 min, final 7 min, views about 20 min,
sign-off about 38 min (the last part beside the record and release runs).

A probe of the routed repair (review finding H1)
------------------------------------------------

An incremental round needs the detailed router to take a routed database
back in a session of its own and keep its wires. R16's ``5_route.odb`` was
opened so, unchanged, and routed in detail for one pass at 3 threads beside
R16 (``detailed_route -droute_end_iter 1``). The pass stood at 0 violations
at 10% and 20% of the die and at 185 at 30% and 40%, at 20 GB, and was
stopped there because R16's own router needed the memory. The incremental
attempts on R06 and R10 stood at 0.93 million violations at 30% and 1.9
million at 80% of the same pass. The stored wires therefore read back
nearly clean, and the millions came with the edits and the new guides of
those attempts. Which of them breaks the router was not probed. The stage
still routes the whole block.
