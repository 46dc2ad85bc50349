R12: clock tree, reset and scan-enable trials for release 1.1
=============================================================

R11 failed sign-off on three items and missed the cell-area goal. This record
gives what was read on R11's databases, the trials run on its placement, and
runs R12 and R13, two ``make signoff`` runs that were stopped before their
routed repair: R12 once trial SE had shown a smaller scan-enable tree, R13
once R12's routed design had shown clock slews at the limit. Run R14 carries
the fixes of both.

What R11's databases showed
---------------------------

- Setup (-10.4 ps): all nine failing endpoints start at the synchronized core
  reset register ``core_reset_sync/q``. Its fan-out runs through ten
  placement buffers in a daisy chain (five BUFx5 with 35 to 56 loads each in
  ``req_arbiter``), 1.02 ns of data path, into ``age_low`` and ``id_busy`` of
  the arbiter's per-ID state. The launch register's clock arrived at 418 ps
  (23 ps after the register mean of 395 ps) and the capture, under the
  ``gen_id_state[10]`` clock gate, 45 ps earlier. The worst endpoint not on
  the reset was +24.0 ps (``plru`` read data into ``a3_victim_onehot``).
- Clock slew (17 pins over 60 ps at TT): read with sign-off's TT parasitics,
  the 17 pins sit on two nets. ``clknet_4_4__leaf_shadow_model/a3_request_clock``
  is driven by a BUFx24 (upsized from BUFx16f by the tree stage) that clocks
  nine registers up to 80.6 um away: 96.6 ps at the farthest, 53.9 ps at the
  nearest. ``clknet_2_1_0_req_arbiter/model_clk`` is a BUFx16f clocking twelve
  registers up to 46.7 um away, 54.9 to 75.5 ps. Upsizing did not help: wire,
  not drive, set the slew.
- The tree stage's placement estimate against the routed slew at SS, for the
  register clock nets: 102.1 against 99.3 ps (``a3_request_clock``), 68.4
  against 78.1 ps (``model_clk``), 57.3 against 58.4 ps. A net of BUFx8
  leaf inputs under ``a4_word_clock`` read 53.2 ps estimated and 90.1 ps
  routed; its leaves passed.
- Cell area (7,921.6 um2): from placement to the final netlist the area grew
  by 425.9 um2, all of it buffers. The clock trees took 305 um2 (792 BUFx8,
  261 BUFx12, 329 BUFx16f, 68 ICGx3), the hold buffers 112.7 um2 (1,546
  BUFx2). Of the placement repair's buffers, 176 BUFx16f and BUFx24 (62 um2)
  form the fan-out tree of ``scan_en``, most driving about 50 scan-enable
  pins. Every gated register group had a tree of its own with BUFx16f at its
  root and last level, five of them even for 48 registers in a 28 x 7 um box.

Trials on R11's placement
-------------------------

Each trial ran the tree stage at 4 threads on R11's placed database, and some
the global-route part of the routing stage after it (``route.tcl`` up to its
detailed route). Hold buffers are counted by ``scripts/hold_classes.tcl``;
area is the standard-cell area without tap cells. TA and every trial after it
carry the net split and the early reset register (below), the split at 55 ps;
R12 and SE split at 50 ps.

=========================== ========== ========= ============= ============= ========= ========= ==========
Trial                       area after hold bufs setup / hold  global route  hold bufs area      hold bufs
                            the tree   at tree   after tree    before repair added at  after     after
                            (um2)                (ps)          setup / hold  global    global    global
                                                               (ps)          route     route     route
=========================== ========== ========= ============= ============= ========= ========= ==========
R11 (12 threads)            7,885.0    1,197     +4.8 / -1.9   -73.5 / -11.5 324       7,919.5   1,521
TA: split, early reset      7,889.3    1,233     +22.0 / -1.9  not run
TB: root and sinks BUFx8    7,818.6    907       +8.2 / +1.2   -87.6 / -28.7 811       7,886.6   1,718
TC: root BUFx12, tree BUFx8 7,834.1    1,089     +5.1 / -1.6   not run
TD: root BUFx8, sinks BUFx4 7,817.5    1,202     +11.9 / +1.5  not run
TE: root BUFx4              7,850.2    1,622     +6.3 / +1.4   not run
TF: clusters 16 in 30 um    7,822.9    1,286     +7.0 / +0.1   -74.9 / -27.3 485       7,872.5   1,771
TG: clusters 24 in 40 um    7,785.3    1,226     +12.4 / +1.5  -78.6 / -41.6 896       7,857.2   2,122
TI: TG, tree repair on      7,778.5    1,105     see below     -12.8 / -37.7 934       7,852.2   2,039
global-route parasitics
TJ: R11 clusters, tree      7,888.5    1,210     see below     -69.1 / -14.4 1         7,922.6   1,580
repair on global route
=========================== ========== ========= ============= ============= ========= ========= ==========

- The split: every register clock net whose sinks still see more than the
  threshold at SS after upsizing is split between its driver and a copy of
  it (TA: three nets, among them both of R11's failing nets). The early
  reset register hung on ``clknet_leaf_6_clk_core`` at 371.8 ps, its target.
  TA's tree-stage setup rose from +4.8 to +22.0 ps.
- TG took the register tree from 650 to 220 buffers and the cell area after
  the tree by 100 um2, with as many hold buffers there, but global route
  then found hold at -41.6 ps and added 896 buffers. Global route moves the
  clocks of the larger leaves more than the tree stage's estimate does.
- TI and TJ repaired setup and hold in the tree stage on a global route of
  their own. The routing stage's own global route then read the clocks
  differently again: TI ended global route with hold at -7.3 ps, and TJ
  gained nothing in area. Neither is in the flow.
- ``set_opt_config -set_early_buffer_sizing_cap_ratio`` at 20 and at 40
  left the placement repair's buffers as they were (7,493.5 um2 both).

Run R12
-------

R12 is ``make signoff THREADS=12`` in a clean checkout of commit 75de2a4,
with the locked files beside it: TG's clusters (24 registers within 40 um),
the net split at 50 ps, the early reset register, and the routed repair's
new margins (5% of the slew limit, 5 ps of setup). Placement was R11's.

========================================= ===================
Figure                                    R12
========================================= ===================
clock nets split                          13
global route before repair, setup / hold  -83.5 / -38.1 ps
hold buffers added at global route        746
global route after repair                 +15.5 / +1.6 ps
cell area after global route              7,854.4 um2
hold buffers after global route           1,930
========================================= ===================

R12's routing stage took 53 minutes and left 0 router violations. Run R13
(below) had started beside it, so R12 was stopped as its routed repair began.
Its routed database, extracted with the rules the routed repair uses and read
with the slow and fast views, and with the TT views for the clock pins, gave:

========================================= ===================
Figure                                    R12 routed
========================================= ===================
setup at SS / hold at FF                  -4.1 / -5.2 ps
slew misses at SS                         1
register clock pins at TT, worst          60.11 ps (limit 60)
register clock pins over 55 ps at TT      4, all on one leaf
========================================= ===================

The four pins (``a4_word[198]``, ``[324]``, ``[325]``, ``[378]``) share
``clknet_leaf_11_shadow_model/a4_word_clock``, a BUFx8 clocking 24 registers,
which the tree stage had estimated at 43.9 ps at SS, under the split
threshold of 50 ps. The routed repair upsized clock drivers only over 70 ps
at SS, so it would have left them.

Trial SE: the scan-enable tree
------------------------------

``scan_en`` is constant in both sign-off modes, so only the slew limit binds
its nets. After the placement repair, each BUFx16f and BUFx24 of its tree
goes to a BUFx8 of the same flavour, and back where a pin of its net would
see more than 200 ps at SS. On R12's scan-stitched database (tree and
global-route stages at 4 threads):

========================================= =============== ===============
Figure                                    R12             SE
========================================= =============== ===============
scan-enable buffers downsized             none            176, none back
cell area after placement                 7,493.5 um2     7,462.5 um2
setup / hold after the tree               not read        +9.7 / +1.7 ps
global route before repair, setup / hold  -83.5 / -38.1   -75.9 / -20.3 ps
hold buffers added at global route        746             547
global route after repair                 +15.5 / +1.6    -7.8 / -0.9 ps
cell area after global route              7,854.4 um2     7,800.0 um2
hold buffers after global route           1,930           1,730
========================================= =============== ===============

SE's miss after global route is one path in ``shadow_model``, from
``a3_hit[2]`` to ``a4_plru[12]``, whose capture clock came 49 ps before its
launch clock; the routed repair works on it. This is in the flow (commit
4970f75).

Run R13
-------

R13 is ``make signoff THREADS=12`` in a clean checkout of commit 4970f75.
Its tree and global-route figures equal trial SE's above to the last digit
(13 nets split, 1,186 hold buffers after the tree, -75.9 / -20.3 ps before
the global-route repair), so the 4-thread trials and the 12-thread runs
agree here. R13 was stopped in its routing stage when R12's routed design
showed the clock slews above. Commit 49ae751 splits register clock nets over
40 ps at SS instead of 50, and the routed repair upsizes clock drivers over
60 ps at SS instead of 70; run R14 builds it.

SE also tried taking out the hold buffers whose worst hold slack at their
output was 30 ps or more after the global-route repair: 3 of 1,733 went.
On R12's saved global-route database, routed again from the start, the same
rule took 126 of 1,930, since a new global route reads the clocks
differently. It is not in the flow.
