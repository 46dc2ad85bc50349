R08 power: groups, units, clock gating and hold buffers
=======================================================

This record splits the sign-off power of release 1.0 (run R08) by cell
group, by top-level unit, by clock gate and by hold buffer class. It reads
R08's own sign-off data: the final database and netlist of the sign-off
layout, the TT parasitics, the port loads that sign-off took from the
``func`` SDC, and the pin activity that sign-off counted in the ``workload``
bench run. The window is 16,815 ns to 25,822 ns (9,007 ns, 8,107 cycles of
``clk_core``), printed by the bench as ``workload_window_start_ns`` and
``workload_window_end_ns``. Sign-off writes no VCD or SAIF. It counts the
toggles and high time of every net in a Verilator run of the final netlist
and sets them on each pin with ``set_power_pin_activity``, and that script is
the activity file used here.

Every figure below comes from ``scripts/power_groups.tcl`` (lines that begin
with ``GROUP``, ``UNIT``, ``MACRO``, ``GATE``, ``HOLD``, ``ENABLE`` and
``CLOCK_PINS``), run once with the TT Liberty and once with the SS Liberty and
the SS parasitics, except the hold buffer counts, which come from
``scripts/hold_classes.tcl``. The macros have a typical view only, so every
figure that includes them is an estimate.

Reproducing the sign-off total
------------------------------

Sign-off sums the Liberty power of every instance at TT and then adds the
macro power of the specification's IR budget to each macro copy (2.0 mW per
256x128, 1.2 mW per 256x64, 0.9 mW for the two-port, 12.5 mW in all). The
Liberty part is 43.893 mW here, the same as sign-off's, so the total matches.

========================= ============ ================================ ===========
Sign-off group            Sign-off mW  This script                      mW
========================= ============ ================================ ===========
clock                     6.83         tree buffers and clock gates     6.829
sequential                9.37         registers                        9.367
combinational             4.56         combinational and hold buffers   4.560
macro                     35.64        macros, plus 12.5 mW of budget   35.638
total                     56.39                                         56.393
========================= ============ ================================ ===========

Power by group
--------------

The clock tree is found by walking from ``clk_core`` and ``clk_ring`` through
every cell up to the register and macro clock pins. The register clock pins
are the registers' internal power that goes away when their clock pins are
given no activity.

================================= ====== ========= ========== ========= =========
Group (TT)                        Cells  Internal  Switching  Leakage   Total mW
================================= ====== ========= ========== ========= =========
clock tree buffers                1,255  3.681     3.139      0.004     6.824
clock gates (ICG)                 8      0.004     0.001      0.000     0.005
register clock pins               8,909  8.443                          8.443
registers, rest                          0.357     0.543      0.023     0.924
combinational logic               45,824 1.205     3.072      0.032     4.308
hold buffers                      2,641  0.178     0.074      0.000     0.252
macros, Liberty                   8      21.867    0.239      1.031     23.138
macros, budget from the limits                                          12.500
total                                                                   56.393
================================= ====== ========= ========== ========= =========

The combinational count is the 58,637 logic instances less the registers,
clock and hold cells. The script's own count (385,727) also holds the 339,903
fill and tap cells, which have no power. Leakage is 1.090 mW at TT and 1.528 mW with the
SS Liberty. Of that, the standard cells leak 0.059 mW at TT and 0.496 mW at
SS, and the macros 1.031 mW in both, because they have only a TT view.

Macros
------

The fakeram Liberty charges a fixed energy on every clock edge, whether or
not ``ce_in`` is high, so about 2.42 mW of each macro's power is clock-pin
power (4.84 mW for the two-port, which has two clocks). The enable fractions
are the share of time the pin is high in the window. For the two-port the
columns give ``ren_in`` and ``wen_in``.

============ ================== ========== ======== ======= ======= ============= ========
Instance     Macro              Clock pin  Other    ce_in   we_in   Budget added  Total
============ ================== ========== ======== ======= ======= ============= ========
``tag0``     fakeram_256x128    2.419      0.180    0.563   0.063   2.0           4.599
``tag1``     fakeram_256x128    2.419      0.193    0.562   0.062   2.0           4.612
``tag2``     fakeram_256x128    2.419      0.186    0.563   0.063   2.0           4.605
``tag3``     fakeram_256x128    2.419      0.202    0.562   0.062   2.0           4.621
``plru``     fakeregfile_64x64  4.838      0.171    0.500   0.250   0.9           5.909
``pred0``    fakeram_256x64     2.419      0.151    0.814   0.500   1.2           3.770
``pred1``    fakeram_256x64     2.419      0.156    0.807   0.500   1.2           3.775
``mlog``     fakeram_256x64     2.419      0.129    0.000   0.000   1.2           3.748
============ ================== ========== ======== ======= ======= ============= ========

All figures in mW. "Other" is the remaining internal, switching and leakage
power. ``mlog`` is never enabled in the window, because the workload logs no
mismatch, yet it draws the same clock-pin power as a busy macro.

Power by unit
-------------

Instance names carry the hierarchy prefix. The clock tree is a unit of its
own, because the tree cells are named by the clock tree step, not by the unit
they feed. Macros count in the unit that holds them.

==================== ====== ========= ==========
Unit                 Cells  TT mW     SS Liberty
==================== ====== ========= ==========
``shadow_model``     8,439  17.977    17.544
``pred_queue``       551    5.439     5.383
``record_checker``   8,163  4.227     3.524
``mismatch_log``     616    2.683     2.663
``req_arbiter``      9,801  1.883     1.591
``csr_bank``         8,893  0.881     0.808
engines (6)          11,711 2.103     1.776
``hash_solver``      2,222  0.427     0.363
``req_port``         1,111  0.423     0.351
``event_counters``   1,565  0.353     0.302
ring (node, bridge)  909    0.070     0.064
clock tree           1,263  6.829     5.533
top-level cells      3,401  0.598     0.492
Liberty total               43.893    40.394
==================== ====== ========= ==========

The top-level row holds 2,363 of the hold buffers, the port buffers and the
reset synchronizers (its cell count leaves out fill and tap cells). The 12.5 mW of macro budget is not
in the unit rows: 8.9 mW belongs to ``shadow_model``, 2.4 mW to
``pred_queue`` and 1.2 mW to ``mismatch_log``.

Clock gating
------------

1,822 of the 8,909 registers (20.5%) sit behind one of the eight clock
gates. The open share is the number of ``GCLK`` pulses per ``clk_core``
cycle, and it equals the share of time ``ENA`` is high.

============================================== ========= ===========
Clock gate                                     Registers Open share
============================================== ========= ===========
``shadow_model/a3_word_gate``                  512       0.250
``shadow_model/a4_word_gate``                  512       0.250
``csr_bank/engine_register[0..5]``, each       133       0.000
============================================== ========= ===========

The engine registers are written only while the bench programs the block,
before the window, so their gates stay closed in it.

Hold buffers
------------

``scripts/hold_classes.tcl`` counts the buffers by the pins they serve. The
toggle rate and power are from the final database only, because the activity
exists only for the final netlist.

======================= ===== ======== ======= =================== ==========
Class                   CTS   Global   Final   Toggles per cycle   TT mW
                              route
======================= ===== ======== ======= =================== ==========
functional              515   798      799     0.313               0.150
functional and scan     53    344      344     0.089               0.024
scan shift              1,017 1,492    1,498   0.081               0.078
total                   1,585 2,634    2,641                       0.252
======================= ===== ======== ======= =================== ==========

The scan-shift buffers toggle with the functional data of the flop that
drives them, at about 0.08 transitions per cycle, so together they take 0.08
mW, 0.14% of the total.

Enable registers
----------------

An enable register here is a flop whose D pin is driven by an AND-OR,
OR-AND, AND or OR cell that takes the flop's own output back, directly or
through one inverter. This finds the hold term of a load enable. It misses
enables that synthesis built from NAND and NOR trees, so the counts are a
lower bound.

==================== ======= =============== ========== ============
Unit                 Flops   Enable register Area (um2) TT mW
==================== ======= =============== ========== ============
engines (6)          1,590   566             265.7      0.641
``record_checker``   2,133   510             245.4      0.577
``req_arbiter``      1,015   404             197.4      0.504
``csr_bank``         1,566   121             57.4       0.136
``ring``             201     114             53.7       0.050
``shadow_model``     1,315   96              44.0       0.149
``pred_queue``       74      71              32.1       0.102
``hash_solver``      377     70              31.9       0.079
``event_counters``   256     53              24.9       0.061
``req_port``         264     10              5.0        0.020
``mismatch_log``     116     7               3.3        0.008
synchronizers        2       0               0.0        0.000
total                8,909   2,022           960.8      2.327
==================== ======= =============== ========== ============

Area and power include the flop and the gate in front of it. With the SS
Liberty the enable registers take 1.956 mW.

What was not measured
---------------------

- The register clock-pin split stops the clock pins in OpenSTA and takes the
  difference. It was not checked pin by pin against the Liberty tables.
- The SS run uses the same activity and the TT macro Liberty. Its dynamic
  figures are given only beside the TT ones; the SS leakage is the figure it
  was run for.
- Hold buffer toggles and power at the clock tree and global route stages
  were not measured, since no activity exists for those netlists.
- The enable register count is structural, as described above.

How to run it
-------------

The script reads every input from the environment::

    POWER_DB=build/signoff/NAME/layout/final.odb \
    POWER_SPEF=build/signoff/NAME/parasitics/TT.spef \
    POWER_ACTIVITY=build/signoff/NAME/activity/activity.tcl \
    POWER_SDC=build/signoff/NAME/power/ports.sdc \
    POWER_LIBS="TT cell Liberty and build/signoff/NAME/power/macro*.lib" \
    openroad -no_init -threads 1 -exit scripts/power_groups.tcl

The macro Liberty files of the sign-off power folder are the kit's with the
clocked output arcs made combinational, as sign-off uses them.
