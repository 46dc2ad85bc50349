R05 closure pass: early macro clock, fewer hold buffers, gate simulation fixed
==============================================================================

The RTL of commit 011286a (four same-set flag copies and the set-sequence fix)
with the flow of commit d18c0bb, from a clean checkout in
``/var/cache/dace_csg/r05`` with ``make signoff`` and 6 threads. Its routing
stage ran the routed repair inside the routing session, and the repair stopped
there after 60 minutes of routing::

    eco: 5_3_eco_before setup_wns_slow_ps 17.0, setup_tns_ps 0.0, hold_wns_fast_ps -5.6, slew_violations 5
    [INFO RSZ-0042] Inserted 37 tie TIELOx1_ASAP7_75t_L instances.
    [ERROR EST-0104] inconsistent parasitics state

The routed database before the repair (``5_2_droute.odb``, 0 router
violations) was kept. The checkout was moved to commit 04f5eb3, which makes
the repair a stage of its own again and changes nothing before it, the fill
and write steps of the routing stage were run by hand on that database, and
``make signoff`` went on from there. The repair stage, in a session of its
own, made its changes (37 tie cells, 2 slew buffers, 42 hold buffers on 42
endpoints) and then started a full second detailed routing pass, which stopped
after about 30 minutes::

    Error: checkConnectivity break, net obs_data[79]

The figures below are therefore those of the routed database without the repair:
its final stage and a whole ``signoff run`` were run on a copy
(``build/flow_noeco``). The record run (``--record``) repeated that sign-off
from the main checkout.

Stages
------

============================= ============ ============================================
Stage                         WNS at SS    Other
============================= ============ ============================================
placement, ideal clocks       +42.2 ps     6 min 30 s global placement
clock tree and hold repair    +40.9 ps     hold +0.7 ps, 1,585 hold buffers
global route before repair    -36.8 ps     hold -28.1 ps, 24 slew misses
global route after repair     +13.1 ps     hold +0.6 ps, 731 more hold buffers
detailed route                n/a          0 violations, 682,457 vias, 47 min
final, extracted              +17.0 ps     hold -5.6 ps at FF
============================= ============ ============================================

The final netlist holds 58,240 logic instances and 8 macros from the approved
set, with an SLVT share of 3.3% (``check_cells.py``), at 58% utilization.

Hold buffers
------------

``scripts/hold_classes.tcl`` sorts the hold buffers of the clock tree stage by
the pins that they serve. In R04 most buffers sat at the outputs of the A4
word registers, which feed both the tag macros' write data and the A3 merge,
because every fake memory input wants 50 ps of hold and the macro clock pins
hung on register leaves, 24 ps after the registers. Each macro clock pin now
has a buffer of its own on a tap about 80 ps ahead of the registers at SS
(49 ps measured after routing), and the tree stage repairs hold with 2 ps over
the constraints' 8 ps uncertainty instead of 10.

=============================== ======= ============== ==========
Class at the clock tree stage   R04     R05, early     R05, also
                                        macro clock    2 ps margin
=============================== ======= ============== ==========
functional                      2,014   716            515
functional and scan shift       738     329            53
scan shift                      1,143   1,597          1,017
macro inputs                    617     3              0
all                             4,512   2,645          1,585
=============================== ======= ============== ==========

The global route repair of R05 added 731 buffers (R04: 37), since the tree
stage now leaves less margin. In all R05 placed 2,316 hold buffers against
4,549 in R04. The largest class left is scan shift: a chain link runs from a
flop's output straight to its neighbor's scan input, and at zero skew the
SDFH clock-to-output at FF does not cover the scan input's hold time and the
8 ps uncertainty. It was not changed in this run.

Clock latency by group
----------------------

``scripts/clock_groups.tcl`` on the extracted final databases, latency at SS
in ps (min, mean, max):

=================================== ===================== =====================
Group                               R04                   R05
=================================== ===================== =====================
ungated ``clk_core`` registers      306.6, 321.9, 361.2   307.2, 341.3, 361.6
``a3_word_gate`` registers          314.6, 327.1, 338.7   346.0, 357.2, 366.7
``a4_word_gate`` registers          329.3, 342.7, 366.0   318.9, 336.3, 375.0
engine register gates (6)           means 332.9 to 341.3  means 338.2 to 365.6
macros                              333.6, 346.2, 371.1   284.2, 292.7, 305.8
=================================== ===================== =====================

The gated groups lie within 25 ps of the ungated mean in both runs. The
"60 ps early" of the R04 skew report was the clock gate's own clock pin, not
its registers. The macros are now 49 ps ahead of the registers.

Sign-off
--------

The whole run on the database without the repair::

    OPEN  slack     fail hold/func/FF: -0.005645 ns, shadow_model/a4_word[131]$_DFF_P_/QN to
                    shadow_model/tag1/macro/wd_in[3]; 9 of 18727 endpoints miss, by 0.01877 ns in all
    OPEN  electrical fail slew/func/SS: 5 pins over; worst csr_bank/_15213_/B 0.3524 ns (at most 0.32)
    OPEN  ir        fail drop/VDD: 3.0914 % (at most 3), 21.6 mV at shadow_model/plru/macro (119.2, 16.08)
    FAIL  crossings fail synchroniser/rst_core_n: stage 1 of 2 (core_reset_sync.first_stage) must feed
                    one flip-flop of its own clock and nothing else, and feeds core_reset_sync.q, scan_out[6]
    figures: setup_slack_ns=0.017033 hold_slack_ns=-0.005645 power_mw=56.367 cell_area_um2=8137.2

Gate simulation passed every run on both netlists, so power (56.4 mW) and IR
drop were measured for the first time, and the clock slew passed at TT. These
three failed in that run only because their pending rows were still listed.

================== ======================= =======================
Item               R04                     R05
================== ======================= =======================
setup at SS        -33.5 ps                +17.0 ps
hold at FF         -0.28 ps, 2 endpoints   -5.6 ps, 9 endpoints
slew over 320 ps   68 pins, worst 457 ps   5 pins, worst 352 ps
clock slew at TT   66.6 ps, 3 pins         passes
gate simulation    0 of 12 runs (final)    12 of 12 runs
power              no figure               56.4 mW
IR drop            no figure               VDD 3.09%, VSS passes
logic instances    60,402                  58,240
================== ======================= =======================

Causes and what follows
-----------------------

- The crossings failure is new: the chain order knew synchronizer first stages
  only behind a port or the other clock through buffers, and the reset
  synchronizers take their port through the synchronous reset gate. Commit
  e8d9448 knows them by name (140 first stages where 136 were found); it needs
  a new layout run.
- The hold misses are on macro write data, where the repair stage had added 42
  hold buffers before it stopped; the slew misses were left to the same stage,
  which also gives each of the 37 tie loads its own cell.
- The routed repair in a session of its own routes the whole design again,
  as a trial on the R04 database had shown, and in R05 that pass stopped on a
  connectivity break of a port net that the repair had not touched. Within
  the routing session the repair stops on EST-0104. The trial that ran the
  repair without the router ran in a session of its own, so it could not show
  that stop. The flow now takes the final views from the routed design unless
  ``ROUTED_REPAIR=1`` is given, so ``make signoff`` rebuilds what R05 measured.
- The VDD drop is 0.09 points over at the PLRU register file near the south
  edge, between two bump columns. It was not worked on.
