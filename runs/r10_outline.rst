R10: first 1.1 build, stopped by the pin table and by hold after the routed repair
=================================================================================

R10 is ``make signoff THREADS=8`` on a clean checkout of commit eef2595 with
the locked files beside it: the gated RTL, gates hung on the tree through
their own buffers, the checked flavour swaps and the TT views. It ran from
synthesis to the final database and stopped in the views, before sign-off.

What failed
-----------

The pin table of the final database differed from ``doc/pin_table.txt`` in
every position:

::

   < # die 215.136 x 136.080 um, pin centers in um from the south-west corner, ...
   > # die 213.408 x 135.000 um, pin centers in um from the south-west corner, ...
   views: doc/pin_table.txt differs from the final database; copy build/flow/views/dace_csg_pins.txt over it

The floorplan stage sized the core from the synthesized area at 54%, so the
smaller gated netlist (6,796.8 um2 against 7,048.6) gave a smaller die and
moved every pin. Trial R09 had the same outline, which its records did not
compare. The outline is fixed at RTL freeze, so commit 2407425 sets the core
to release 1.0's 210.816 x 131.760 um. The starting utilization is then 53.1%,
within the floorplan check's 2 points of 54%, and the pin stage's table
equals ``doc/pin_table.txt`` in every position (the scan outputs read their
clock only once the chains are stitched).

The routed repair also left hold at FF at -15.6 ps, which sign-off would
have failed:

::

   eco: 5_3_eco_before setup_wns_slow_ps 11.2, setup_tns_ps 0.0, hold_wns_fast_ps -3.0, slew_violations 7, capacitance_violations 0
   eco: 5_3_eco_swapped setup_wns_slow_ps 11.2, setup_tns_ps 0.0, hold_wns_fast_ps -2.6, slew_violations 7, capacitance_violations 0
   eco: clkbuf_6_42_0_clk_core_regs BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, sink slew 124.4 ps
   eco: 5 clock drivers upsized
   eco: swapped 4415, added 15, resized 5, moved 0, removed 0, clock_drivers_upsized 5, nets_rerouted 38
   eco: 5_3_eco_after setup_wns_slow_ps 13.8, setup_tns_ps 0.0, hold_wns_fast_ps -15.6, slew_violations 3, capacitance_violations 0

The tree builder had left the buffers of one level under
``clkbuf_4_10_0_clk_core_regs`` in a column 55 to 91 um from their leaves.
The repair upsized five of them after extraction, and hold was repaired on
the old clock wires, so the reroute that followed moved those clocks: the
worst path now captures under ``clkbuf_leaf_501_clk_core_regs``, whose stage
takes 67.4 ps at FF, 68 ps after its launch. Commit 74d2d11 upsizes every tree
buffer whose sinks see more than 60 ps at SS on the placement estimate once
the tree is built, ahead of every repair and of the latency targets. On R10's
tree the same rule picks those five buffers and one more. Commit 4507ad6 had
put the upsizes at the start of the routing stage, where the new footprints
stopped the repair with EST-0104 (inconsistent parasitics state), before and
after global route alike.

An incremental second round was tried on a copy of R10's repaired database:
33 hold buffers and 3 more cells, 72 nets with their wires removed, an
incremental global route, then detailed route. The router's first pass
stood at 1.9 million violations at 80% and 27 GB, as in the attempt on R08,
and was stopped.

Figures
-------

==================================== ============== ==============
Figure                               R08 (1.0)      R10
==================================== ============== ==============
hold buffers after the tree          1,585          1,171
setup after the tree                 +40.9 ps       +9.7 ps
global route before repair, setup    -65.4 ps       -49.5 ps
global route before repair, TNS      -348.4 ps      -1,036.4 ps
global route after repair            +18.4 / +3.2   +22.2 / +4.0 ps
hold buffers added at global route   1,049          369
router violations after detail       0              0
routed, before the routed repair     +12.9 / -1.7   +11.2 / -3.0 ps
flavour swaps kept                   none           4,415 cells
after the routed repair              +8.4 / +2.3    +13.8 / -15.6 ps
hold buffers, final                  2,641          1,551
cell area, final (no taps)           8,169 um2      7,922.6 um2
==================================== ============== ==============

Stage times at 8 threads: placement 6 min, tree 3 min, routing 59 min, routed
repair 56 min, final database 3 min.

Not run
-------

Sign-off, the record and the release bars did not run on R10, so its power
is not measured.
