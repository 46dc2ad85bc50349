R04 gate simulation: the lost first ring frame
==============================================

Every bench run failed on the final netlist of R04 from every start, while the
synthesized netlist passed. R04 was built again from commit 7cc9f86, whose
flow is that of R04, in ``build/flow_r04`` with 6 threads. It gave the same
final slacks (-33.5 ps setup, -0.3 ps hold), and the failure was already there on
the clock tree database, so ``4_cts.odb`` stood in as the final netlist for a
quicker loop (``signoff run ... -D flow=build/cts_probe --only gatesim``)::

    fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL: 25 errors,
         after: ERROR at 985.858 ns, core cycle 886: no ring reply to a read of 0000

Diagnosis
---------

Both netlists were built again from the ``.cmd`` files of the sign-off output,
with a ``$display`` on every register of the ring node, the ring bridge and the
reset synchronizers, and run from the same start. The flattened netlists
collapse the clock tree, so every register of a domain sits on the port net in
both, and the clock tree is not the cause.

The first register to differ was ``ring_node.input_valid``. The bench drove the
first frame from 136 ns, at a falling edge of ``clk_ring``, and the synthesized
netlist took ``ring_in_valid`` at the rising edge at 141 ns. The final netlist
took it one edge later, so the node parsed the frame from its second byte,
found no read command and never asked the bridge. A probe on the flop's D net
showed the cause::

    P 136000 DVAL in_valid 1 rstqn 0 d 0 se 0     <- input high, D net not evaluated
    P 141000 CLKR d 0 s 0                         <- rising edge samples the stale 0
    P 141000 DVAL in_valid 1 rstqn 0 d 1 se 0     <- D net evaluated after the edge

In the final netlist the D input of a scan flop is a mux, so the net
``ring_in_valid | reset`` feeds two terms and the Verilator model keeps it as a
variable of its own. The model evaluated that variable only after rising edges
of ``clk_ring``, because the bench wrote ``ring_in_valid`` from a method of its
step class, a write that the model does not order the design's logic after. In
the synthesized netlist the same OR is folded into the flop's assignment, which
reads the port at the edge, so it passed by chance. Nonblocking writes in the
class did not change the result.

Fix
---

The bench now copies every input port from a module-level process, with
nonblocking assignments, on any change of the values that the steps write
(``tb/dace_csg_tb.sv``, commit 011286a). The ports keep the same timing, which
the interface specification allows (inputs change at the falling edge). The
ring run on the same netlist then passed:

============================== ================== ==================
Netlist                        Before the fix     After the fix
============================== ================== ==================
synthesized, 12 runs x 4       12 of 12 runs      11 of 12 runs
clock tree database, 12 x 4    0 of 12 runs       11 of 12 runs
============================== ================== ==================

The run that still fails after the fix is ``engines``, on both netlists,
because those netlists hold the RTL before the set-sequence fix of the same
commit, and the run now changes the target of a running engine. The gate
simulation of sign-off repeats every run on the final netlist of each new run,
so a relapse shows there.
