R06 closure pass: tie cells, macro hold margin, denser top straps
================================================================

Commit 11b1477 from a clean checkout in ``/var/cache/dace_csg/r06``, with
``make signoff`` and 6 threads, in 1 h 56 min of wall time. Against R05 it
changed three things, each at the cause that R05 showed:

- ``repair_tie_fanout`` before port buffering, so that every constant input
  gets a tie cell beside it (37 new TIELO cells) instead of one per module.
- At the global route repair, 18 ps of hold uncertainty on the eight macro
  clock pins instead of 8 ps, because the macro write-data hold slack of R05
  fell 7.6 ps from global route to extraction.
- M8 and M9 straps every 10.8 um instead of 21.6 um.

The routed repair stage was off (``ROUTED_REPAIR=0``), so the final views are
those of the routed design.

Stages
------

============================= ============ ============================================
Stage                         WNS at SS    Other
============================= ============ ============================================
placement, ideal clocks       +42.2 ps     6 min 13 s global placement
clock tree and hold repair    +40.9 ps     hold +0.7 ps, 1,585 hold buffers
global route before repair    -65.4 ps     hold -38.2 ps, 44 slew misses
global route after repair     +7.6 ps      hold +1.8 ps, 868 more hold buffers
detailed route                n/a          0 violations, 57 min in the routing stage
final, extracted              -5.8 ps      hold -1.2 ps at FF, 13 slew misses
============================= ============ ============================================

Sign-off
--------

The whole ``signoff run`` ended in SIGNOFF FAIL with 23 checks passed::

    FAIL  crossings    5 of 6 items passed
            fail pending/*: nothing fails under the pending row dace_csg:crossings: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row dace_csg:ir: remove the row
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 13 pins over; worst csr_bank/_13795_/B 0.3615 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.005774 ns (at least 0), shadow_model/a2_line[24]$_DFFE_PP_/QN to shadow_model/a3_hit[6]$_DFFE_PP_/D
            fail hold/func/FF: -0.003952 ns (at least 0), scan_in[3] to shadow_model/a3_word[0]$_DFF_P_/SI
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: -0.005774, recorded as 0.017033 (within 0.0222)

Crossings and IR drop pass; their failures only ask for the pending rows to
go. The static drop is 2.75% on VDD (19.2 mV of 0.7 V) and 1.93% on VSS,
against 3.09% and 2.21% in R05, with the bump sources unchanged. The macro
write-data hold misses of R05 are gone, and the tie nets left the slew list.

What still missed
-----------------

Every remaining miss was within its limit at global route:

============================= ============== ============== ====================================
Item                          Global route   Extracted      Where
============================= ============== ============== ====================================
setup at SS                   +7.6 ps        -5.8 ps        A2 line to A3 hit, one endpoint
hold at FF                    +1.8 ps        -4.0 ps        scan input port to an A3 word SI pin
slew at SS                    0 pins         13 pins        ``csr_bank`` and one model net
============================= ============== ============== ====================================

The setup path starts on an ``SDFHx1`` that drives 20 fF at 195 ps of slew,
and its capture register is clocked 56 ps ahead of the launch. Commit d8f4da4
therefore repairs at global route with 15 ps of setup margin, 4 ps of hold
margin and a 15% slew margin, and turns the routed repair stage on.

Routed repair on the R06 database
---------------------------------

The routed repair stage (``flow/eco.tcl``) was run on a copy of R06's routed
database. Its repair part found 5 slew misses, 1 setup endpoint and 12 hold
endpoints, and added 17 cells and resized one. Routing only the changed nets
failed in two ways:

- With ``global_route -start_incremental`` and ``-end_incremental`` in the
  new session, the global router routed every net again and the detailed
  router reported 928,348 violations at 30% of its first pass, 2.3 million at
  its end, and then crashed (``checkConnectivity break``, exit 139).
- With the stored guides kept and guides made by hand for the 39 changed nets
  only, the first pass again reached 928,430 violations at 30%, and the run
  was stopped.

With every signal wire removed and the design routed again on its guides,
the first pass ran like the routing stage's (3,176 violations at 30%, against
2,985), and the router reached 0 violations in its seventh pass. The whole
stage took 58 minutes with 6 threads, beside other runs. The stage now does that. Its own reports on the
extracted result::

    eco: 5_3_eco_before setup_wns_slow_ps -5.8, setup_tns_ps -5.8, hold_wns_fast_ps -1.2, slew_violations 13, capacitance_violations 0
    eco: added 17, resized 1, moved 0, removed 0, clock_drivers_upsized 0, nets_rerouted 39
    eco: 5_3_eco_after setup_wns_slow_ps 5.1, setup_tns_ps 0.0, hold_wns_fast_ps 0.2, slew_violations 0, capacitance_violations 0

Own checks and views
--------------------

The final netlist holds 58,412 logic instances and 8 macros, SLVT 3.3%, no
refused cell. The own checks on it passed (``reset_xcheck``, ``west_east`` at
5 cycles, ``scan_shift`` through 9 chains and 8,909 flops), the hand-off views
were written, and the pin table equals ``doc/pin_table.txt``.

R06E: the routed repair on R06, signed off
------------------------------------------

The repaired database of that trial (``5_eco.odb``) went through the final
stage of commit 11b1477 (``FINAL_SOURCE`` set to it, unchanged since) and a
whole ``signoff run`` in the R06 checkout, with the pending list empty as in
commit 0f11a11. This run is called R06E. It was assembled by hand from two
commits' stages and is not a ``make signoff`` of one commit::

    PASS  crossings    5 of 5 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  ir           2 of 2 items passed, 964 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dace_csg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the checkout in ``/var/cache`` has
no locked limits beside it; the limits file that the configuration includes
is the locked copy.

============================= ============== ==============
Item                          R06            R06E
============================= ============== ==============
setup at SS, ``func``         -5.8 ps        +5.1 ps
hold at FF                    -4.0 ps        +0.2 ps
pins over 320 ps at SS        13             0
placed cells                  58,412 logic   58,429
VDD / VSS drop                2.75% / 1.93%  2.75% / 1.93%
power, workload window        56.4 mW        56.4 mW
============================= ============== ==============

The same database then passed ``signoff run --release`` (SIGNOFF PASS, 28
checks) and a run with ``--record``, which wrote ``runs/signoff.csv``. In its
checkout, ``check_cells.py`` (58,429 logic cells, SLVT 3.3%, none refused),
``reset_xcheck``, ``west_east`` (5 cycles) and ``scan_shift`` (9 chains,
8,909 flops) passed on its final netlist, and ``make views-only`` wrote and
checked every view, with the pin table equal to ``doc/pin_table.txt``. The
cell list of that run is ``runs/r06e_cells.txt``, as ``check_cells.py``
wrote it.
