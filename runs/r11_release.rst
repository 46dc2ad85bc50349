R11: the 1.1 candidate, setup missed after the routed repair
============================================================

R11 is ``make signoff THREADS=12`` in a clean checkout of commit 2407425
with the locked files beside it: the gated RTL, the outline of release 1.0,
gates hung on the tree through their own buffers, the checked flavour swaps
and the TT views. It was stopped twice as its routing stage began, and the
checkout moved each time, which ``make signoff`` then continued:

- to 4507ad6, which upsized weak tree buffers at the start of the routing
  stage. Its repair stopped at once with ``[ERROR EST-0104] inconsistent
  parasitics state``, and a trial on the same database showed the same error
  with the upsizes after global route and after a second global route, and
  none without them.
- to 74d2d11, which upsizes them in the tree stage instead. Make ran the tree
  stage and every stage after it again, and reused synthesis, floorplan,
  placement and scan, whose inputs had not changed.

So R11 is not one uninterrupted ``make signoff`` of one commit, although a
clean checkout of 74d2d11 has the same inputs at every stage.

Results by stage
----------------

==================================== ============== ==============
Figure                               R08 (1.0)      R11
==================================== ============== ==============
die                                  215.136 x      215.136 x
                                     136.080 um     136.080 um
tree buffers upsized at the tree     none           3 (sink slews
                                                    102.1, 72.7 and
                                                    67.9 ps at SS)
hold buffers after the tree          1,585          1,197
setup / hold after the tree          +40.9 / +0.7   +4.8 / -1.9 ps
global route before repair, setup    -65.4 ps       -73.5 ps
global route before repair, TNS      -348.4 ps      -5,006.2 ps
global route after repair            +18.4 / +3.2   +16.1 / +3.3 ps
hold buffers added at global route   1,049          324
global route wire length             640,068 um     619,086 um
router violations after detail       0              0
routed, before the routed repair     +12.9 / -1.7   -4.9 / -7.6 ps
flavour swaps kept                   none           4,310 cells
cells added by the routed repair     9              29
clock drivers upsized there          0              0
after the routed repair and reroute  +8.4 / +2.3    -10.4 / +0.9 ps
slew misses after it                 0              4 (up to 322 ps)
hold buffers, final                  2,641          1,546
==================================== ============== ==============

Stage times at 12 threads: placement 7 min, tree 3 min, routing 47 min,
routed repair 45 min, final database 3 min.

The setup miss
--------------

Setup held at +16.1 ps at global route and fell to -4.9 ps on the extracted
routed design, a fall of 21 ps against R08's 5.5 ps. The routed repair mended it
before the reroute, and the reroute of the whole block took it to -10.4 ps
(TNS -42.9 ps). The worst path is the core reset fan-out, the same one that
set R06's and R08's slack at global route:

::

   417.9 ^ core_reset_sync/q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   564.1 v _09_/Y (INVx4_ASAP7_75t_R)               fanout 9
   793.6 v place4028/Y (BUFx2_ASAP7_75t_L)          fanout 12
  1099.1 v req_arbiter/place4023/Y (BUFx5_ASAP7_75t_L)   fanout 35
  1317.9 v req_arbiter/place4021/Y (BUFx5_ASAP7_75t_SL)  fanout 37
  1439.2 ^ req_arbiter/age_low[164]$_SDFF_PP0_/D
        -10.4   slack (VIOLATED), capture clock 372.6 ps

The synchronized reset reaches the arbiter's ``age_low`` registers through
eight repair and placement buffers in a chain, and the synchronizer's own clock is 45 ps later than the capture
registers'. A registered copy of the reset for each ID group, or a buffer
tree built for that net alone, would shorten the chain. Both are changes for
the next build, and neither is in R11.

The four slew misses are 1.6 to 2.0 ps over 320 ps on ``shadow_model``
inputs, left by the reroute.

Sign-off
--------

The sign-off run of ``make signoff`` gave:

::

   FAIL  electrical   fail slew/func/SS: 4 pins over; worst shadow_model/_08685_/A 0.322 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.010444 ns (at least 0), core_reset_sync/q$_SDFF_PP0_/QN to req_arbiter/age_low[164]$_SDFF_PP0_/D; 9 of 18755 endpoints miss, by 0.04288 ns in all
   FAIL  clocks       fail slew/func/TT: 96.585 ps (at most 60), shadow_model/prediction_entry[54]$_DFF_P_/CLK; 17 of 8909 pins over
   FAIL  goals        fail cell_area_um2: 7921.6 (at most 7840)
   figures: ... cell_area_um2=7921.6 wire_length_um=5.1292e+05 power_mw=44.187 ... setup_slack_ns=-0.010444 hold_slack_ns=0.000872
   SIGNOFF FAIL dace_csg (not signed off): 23 passed; failed: slack, clocks, electrical, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Power in the workload window is 44.19 mW against 56.39 mW in R08 and the goal
of 50.7 mW, so its pending row is removed. Cell area is 7,921.6 um2 against
8,169 and the goal of 7,840. Hold at FF is +0.9 ps. The record check failed
on area, power, synthesized cells and wire length, which differ from R06E's
record by more than 2%, as the changes intend; no new record was written,
since the run failed. The lock check was not applicable, because the
checkout had the locked files copied in but no ``../shared/lock`` beside it.
The 17 register clock pins over 60 ps at TT sit in ``shadow_model``; their
driver was not traced.

Not run or not met
------------------

``signoff run --record`` and ``make release`` were not run on R11, since its
sign-off failed.

No second round of the routed repair ran after the reroute, since the stage
has none: an incremental round stopped the detailed router on R10's database
(``runs/r10_outline.rst``), and a second whole reroute takes 45 minutes.
