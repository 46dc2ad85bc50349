R09: gated RTL and the new clock tree stage, to global route
=============================================================

R09 is a trial of release 1.1's first changes, built from the working tree of
commit 6c8579c (the RTL of f28a1f1 and its clock tree stage) in a checkout of
its own with 6 threads, through global route and its repair. It was stopped
in detailed routing, so no figure below comes from extraction or sign-off.
The release 1.0 figures beside it are R08's own reports at the same stages.

What changed
------------

The RTL clocks each of the eight macros through an ICG on the macro's own
enable and puts 2,275 registers behind 52 clock gates (``runs/r08_power.rst``
gives the reasons). The clock tree stage takes each memory gate off the clock
port before the tree and feeds it from a tap 80 ps plus 25 ps ahead of the
mean register latency, and it orders every scan chain again by clock leaf
once the tree is built. The stage's log shows every memory gate within 7 ps
of its target:

::

   cts: 8 memory clock gates taken off the clock ports
   cts: mean latency of 4665 ungated core registers 408.5 ps
   cts: memory gate shadow_model/tag0/clock_gate from clknet_leaf_1_clk_core at 302.9 ps, target 303.5 ps
   cts: memory gate shadow_model/plru/clock_gate from delaynet_8_clk_core at 310.0 ps, target 303.5 ps
   cts: 8900 scan links made again

Results
-------

==================================== ============== ==============
Figure                               R08 (1.0)      R09
==================================== ============== ==============
synthesized cells                    55,439         52,989
synthesized cell area                7,048.6 um2    6,796.8 um2
design area after the clock tree     16,164 um2     15,970 um2
setup at SS after the tree           +40.9 ps       +5.7 ps
hold at FF after the tree            +0.7 ps        -2.1 ps
hold buffers after the tree          1,585          1,448
of them on scan inputs only          1,017          153
of them functional                   515            1,216
global route before repair, setup    -65.4 ps       -72.7 ps
global route before repair, TNS      -348.4 ps      -2,227.2 ps
slew misses before repair            44             122
global route after repair, setup     +18.4 ps       +16.0 ps
global route after repair, hold      +3.2 ps        +0.6 ps
hold buffers after global route      2,634          1,895
global route wire length             640,068 um     629,595 um
global route overflow                0              0
==================================== ============== ==============

The same clock tree stage run on R08's placement, without the gated RTL,
gave 597 hold buffers at the tree, 60 of them on scan inputs, so the chain
order alone removes most of the scan-shift class. With the gated RTL the
functional class more than doubled and took most of that gain back. Where
those buffers sit was counted by the load they serve: 129 on ``D`` pins of
``record_checker`` registers, 117 on inverters in ``shadow_model``, 75 on
inverters in ``csr_bank``, 69 on NOR gates in ``shadow_model``, 43 on AND
gates in ``mismatch_log`` and 41 on inverters in ``pred_queue``. The
inverters and gates in the memory units lead to macro pins, whose clocks
now come through the memory gates. The cause was not traced further.

The scan reorder did not lengthen the wiring: global route wire length fell
1.6% against R08.

Global route in R05 and R08
---------------------------

The slack before the global route repair fell from -36.8 ps in R05 to
-65.4 ps in R06 and R08, with the same clock tree stage result (+40.9 ps).
Global route alone, repeated on both clock tree databases, gives the same
two figures. Both worst paths are the synchronized core reset's fan-out,
ten placement buffers deep, into ``csr_bank``:

::

   R05:  2   18.0   36.4   30.0  533.5 v place4696/Y (BUFx6f_ASAP7_75t_L)
         1    1.4   20.8   34.9  568.3 ^ _09_/Y (INVx4_ASAP7_75t_R)
         2   20.0   49.8   29.1  597.4 ^ place3720/Y (BUFx6f_ASAP7_75t_L)
   R08:  2   22.9   42.3   28.9  532.4 v place4696/Y (BUFx6f_ASAP7_75t_L)
         1    1.4   28.0   55.8  588.3 ^ _09_/Y (INVx4_ASAP7_75t_R)
         2   22.5   55.0   33.0  621.2 ^ place3720/Y (BUFx6f_ASAP7_75t_L)

Global route gave two nets of that fan-out 4.9 and 2.5 fF more wire, which
slowed the ``INVx4`` between them from 34.9 to 55.8 ps, and the path ends
28.6 ps later. R06 routed 33 more nets than R05 (its tie cells) on the same
layer capacities, so the router took other routes. The repair recovers the
path in every run, so the fan-out was not changed.

Flavour swaps on R08's routed design
------------------------------------

The routed repair stage of commit b02bd23 ran on a copy of R08's routed
database (4 threads). It swapped 6,065 cells to a higher threshold flavour
(2,553 at 400 ps of setup slack or more, 2,193 at 250 ps, 1,319 at 150 ps),
which took setup from +12.9 to -8.9 ps, since cells on one path spent the
same slack within a pass. The repair added 13 cells and resized 3, and the
stage then routed the whole block again:

::

   eco: 5_3_eco_before setup_wns_slow_ps 12.9, setup_tns_ps 0.0, hold_wns_fast_ps -1.7, slew_violations 2, capacitance_violations 0
   eco: 5_3_eco_swapped setup_wns_slow_ps -8.9, setup_tns_ps -32.0, hold_wns_fast_ps -1.7, slew_violations 6, capacitance_violations 0
   eco: 5_3_eco_after setup_wns_slow_ps 11.7, setup_tns_ps 0.0, hold_wns_fast_ps 1.7, slew_violations 1, capacitance_violations 0

One slew miss remains after the reroute, so the stage needs a second round
before it can serve a release. Its leakage was not measured.

Swaps with a check, on R08's routed design
------------------------------------------

The stage of commit edaf71d takes a swap back where the cell's setup slack
falls under 10 ps, or where it drives, or feeds the driver of, a pin over its
slew limit, and checks again until nothing goes back. On the same copy of
R08's routed database (4 threads), after the same 6,065 swaps:

::

   eco: round 1 of the swap check, 19 cells restored to their flavour
   eco: round 2 of the swap check, 0 cells restored to their flavour
   eco: 5_3_eco_swapped setup_wns_slow_ps 12.7, setup_tns_ps 0.0, hold_wns_fast_ps -1.7, slew_violations 2, capacitance_violations 0

The two slew misses and the hold figure are those of R08's routed design
before any swap, which the repair then mends.

Clock tree trials on R09's placement
------------------------------------

Each trial below ran the clock tree stage (6 threads) on R09's placed
database, and some the global-route part of the routing stage after it. The
first row is R09 itself.

==================================== =========== =========== ============ ============
Trial                                hold bufs   hold before setup after  design area
                                     at the tree repair (ps) tree (ps)    after GRT
==================================== =========== =========== ============ ============
R09: gates hung directly on taps     1,448       -67.5       +5.7         16,250 um2
gates hung through a buffer each     1,171       -59.2       +9.7         16,002 um2
 and far tree buffers moved to the   1,426       -59.7       +19.7        not run
 centre of their sinks
 and small gated subtrees collapsed  1,252       -82.1       +7.9         15,934 um2
==================================== =========== =========== ============ ============

- Hung directly, a gate's pin and its wire of up to 100 um loaded taps high in
  the register tree. The registers under them were clocked late: 87 flops
  at 500 to 520 ps at SS and 124 at 480 to 500, and the hold misses before
  repair included ``csr_bank/decode_data`` at -57.8 ps, whose capture leaf sat
  74.7 ps behind its parent at FF. Through a buffer of its own at the tap's
  driver, each gate loads its tap with one pin, and no flop was left over
  500 ps. This is in the flow (commit edaf71d).
- The tree builder left six buffers of one level in a column 55 to 91 um from
  their leaves. Moving every buffer more than 25 um from the centre of its
  sinks to that centre (51 moved, then 5) raised the mean register latency
  from 408.5 to 423.2 ps and gave 1,426 hold buffers: rejected.
- The tree builder gives every gated net a tree of its own with BUFx16f at
  its root, five to nine buffers even for 32 registers. Driving subtrees of
  at most 32 registers from the gate itself, and those of 33 to 72 from one
  BUFx16f, collapsed 50 subtrees and took the clock buffers from 1,304 to
  1,036 (293.8 to 209.1 um2). The design area after global route fell by
  68 um2, but hold before repair at the tree fell to -82.1 ps, the hold
  buffers there rose by 81, global route began at -71.5 ps of setup, and its
  repair left hold at -4.1 ps. Not in the flow; the
  release's area goal is not met without it (see R10).
- ``repair_timing -recover_power 100`` after the global-route repair of the
  second row had resized 3,553 cells when it was stopped, with setup going
  from +22.2 to +16.7 ps and its area column at -0.0%: threshold swaps at
  equal area. The
  routed repair's swaps do the same work on extracted parasitics.

Not run
-------

Detailed route, extraction, the routed repair and sign-off were not run on
R09, so its power and final area are not measured.
