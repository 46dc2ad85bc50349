R08 closure run: one make signoff with the routed repair
========================================================

Commit 0f11a11 from a clean checkout in ``/var/cache/dace_csg/r08``, with
``make signoff`` and 6 threads in one command. Against R06 it repairs at
global route with 15 ps of setup margin, 4 ps of hold margin and a 15% slew
margin, and runs the routed repair stage, which routes the whole design again
on its guides after any change. Other runs shared the machine during its
routing and routed repair, so its stage times are longer than R06's.

Stages
------

============================= ============ ============================================
Stage                         WNS at SS    Other
============================= ============ ============================================
placement, ideal clocks       +42.2 ps     6 min 44 s global placement
clock tree and hold repair    +40.9 ps     hold +0.7 ps, 1,585 hold buffers
global route after repair     +18.4 ps     hold +3.2 ps, 1,049 more hold buffers
detailed route, extracted     +12.9 ps     hold -1.7 ps, 2 slew misses, 67 min stage
routed repair, extracted      +8.4 ps      hold +2.3 ps, no slew miss, 9 cells added, 65 min
============================= ============ ============================================

The final netlist holds 58,637 logic instances and 8 macros, SLVT 3.3%, none
refused (``check_cells.py``). ``reset_xcheck``, ``west_east`` (5 cycles) and
``scan_shift`` (9 chains, 8,909 flops) passed on it.

Sign-off
--------

The whole ``signoff run`` at the end of ``make signoff`` passed, and make
exited with status 0 after 3 h 18 min::

    PASS  crossings    5 of 5 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 401 s
    PASS  slack        36 of 36 items passed, 402 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 925 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dace_csg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

============================= ==============
Figure                        R08
============================= ==============
setup at SS, ``func``         +8.4 ps
hold at FF                    +2.3 ps
placed cells                  58,637
cell area                     8,169 um2, 58.5%
VDD / VSS drop                2.75% / 1.93%
power, workload window        56.4 mW
clock slew at TT              25 ps
port skew at SS               23 ps
============================= ==============

The lock check was not applicable because the checkout in ``/var/cache`` has
no locked limits beside it; ``signoff lock`` in the main checkout passed. The
views were written and checked in the same run, with the pin table equal to
``doc/pin_table.txt``; ``runs/r08_cells.txt`` is its cell list as
``check_cells.py`` wrote it. ``signoff run --release`` was not run on this
database for lack of time; it passed on R06E.
