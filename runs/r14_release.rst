R14: the 1.1 candidate, hold missed by 7.5 ps on five scan links
==================================================================

R14 is ``make signoff THREADS=12`` in a clean clone of commit 49ae751, with
the locked files beside it, run once from start to end (144 minutes). It
builds the gated RTL on release 1.0's outline with the changes recorded in
``r12_trials.rst``: leaf clusters of up to 24 registers within 40 um,
register clock nets over 40 ps at SS split between their driver and a copy,
the synchronized core reset register hung 35 ps ahead of the register mean,
the scan-enable tree at BUFx8, and a routed repair that keeps 5% of the slew
limit and 5 ps of setup and upsizes clock drivers over 60 ps at SS.

Verdict
-------

SIGNOFF FAIL: 26 passed; failed: slack, goals, record; not applicable:
frozen, antenna, rebuilt, levels, faults. The lock check ran and passed.

- slack: hold at FF -7.5 ps in ``func`` and ``shift``, 5 of 18,704 endpoints,
  21.6 ps in all. Setup at SS +10.9 ps.
- goals: every goal of the configuration is met (power 42.356 mW against
  50.7, cell area 7,816.6 um2 against 7,840); the item that fails is the
  pending row for the cell area, under which nothing fails any more. The row
  is removed in the commit that records this run.
- record: ``runs/signoff.csv`` still holds R06E's figures, and R14's cell
  area, power, synthesized cells and wire length lie outside 2% of them, as
  the changes since release 1.0 intend. ``--record`` was not run, since the
  run failed on slack.

Every item that R11 failed besides these passes: setup, the four slew pins
(electrical passes), and the clock slew at TT (worst 50.9 ps against 60).

The hold miss
-------------

All five failing endpoints are scan inputs fed straight from another flop.
The worst runs from ``engine[4].stream_engine/second_line[38]`` to
``engine[0].stream_engine/previous_line[19]/SI``: both leaves hang on
``clkbuf_4_13_0_clk_core_regs``, which the routed repair upsized from BUFx12
to BUFx16f (its sinks saw 68.0 ps at SS), and the capture leaf
(``clkbuf_leaf_112``, 24 registers) took 49.8 ps against the launch leaf's
20.9 ps at FF. The routed repair's hold pass (30 buffers) ran after the
upsize, on the extracted wires from before it; the whole-block reroute then
left these five. The routed repair has no second round.

Results by stage
----------------

==================================== ============== ============== ==============
Figure                               R08 (1.0)      R11            R14
==================================== ============== ============== ==============
scan-enable buffers downsized        none           none           176
clock nets split at the tree         none           none           31
hold buffers after the tree          1,585          1,197          1,329
setup / hold after the tree (ps)     +40.9 / +0.7   +4.8 / -1.9    +21.1 / +1.6
global route before repair (ps)      -65.4 / n/a    -73.5 / -11.5  -70.2 / -27.5
hold buffers added at global route   1,049          324            551
global route after repair (ps)       +18.4 / +3.2   +16.1 / +3.3   +16.1 / -9.1
router violations after detail       0              0              0
routed, before the repair (ps)       +12.9 / -1.7   -4.9 / -7.6    -1.3 / -16.4
flavour swaps kept                   none           4,310          4,222
clock drivers upsized there          0              0              4
cells added by the routed repair     9              29             37
after the repair and reroute (ps)    +8.4 / +2.3    -10.4 / +0.9   +10.9 / -7.5
slew misses after it                 0              4              0
==================================== ============== ============== ==============

The tree-stage figures are the flow's on placement estimates, those of global
route on its estimates, and the rest on extracted parasitics; R14's last row
equals sign-off's.

Sign-off figures
----------------

==================================== ============== ============== ==============
Figure                               R08 (1.0)      R11            R14
==================================== ============== ============== ==============
setup at SS                          +8.4 ps        -10.4 ps       +10.9 ps
hold at FF                           +2.3 ps        +0.9 ps        -7.5 ps
cell area                            8,169 um2      7,921.6 um2    7,816.6 um2
placed cells                         58,637         not read       55,345
power in the workload window         56.39 mW       44.19 mW       42.36 mW
clock network power                  6.83 mW        not read       4.18 mW
register power                       9.37 mW        not read       7.26 mW
combinational power                  4.56 mW        not read       4.09 mW
macro power                          35.64 mW       not read       26.83 mW
leakage                              1.09 mW        not read       1.07 mW
clock slew at TT, worst              25 ps          96.6 ps        50.9 ps
port skew at SS                      23 ps          30.9 ps        25.8 ps
VDD drop                             2.75%          not read       2.15%
wire length                          not read       512,920 um     509,797 um
hold buffers, final                  2,641          1,546          1,910
==================================== ============== ============== ==============

The power figures rest on the macros' typical-only views and the limits'
macro figures, so they are estimates, as sign-off notes. Hold buffers are
the project's own count (``scripts/hold_classes.tcl``); R14's 1,910 are
1,597 functional, 38 functional and scan, 44 at macro inputs and 231 on scan
links.

Final cell area by kind (``6_final_cells.txt``): 8,909 flops 3,247.5 um2;
logic and inverters 3,915.8 um2; BUFx2 (hold, port and placement buffers)
3,980 cells, 290.1 um2; clock trees (BUFx8, BUFx12, BUFx16f and the 68
ICGx3) about 256 um2, against 322 um2 in R11.

Goals
-----

- Power: met, 42.36 mW against 50.7.
- Cell area: met, 7,816.6 um2 against 7,840.
- Hold buffers in the final netlist: 1,910 against 1,317, missed, and more
  than R11's 1,546. The larger leaf clusters saved 100 um2 of clock buffers
  after the tree stage, and global route then read their clocks further from
  the tree stage's estimates and added 551 hold buffers where R11 added 324.
  ``make signoff`` stopped on SIGNOFF FAIL before its own count, which was
  read on the final database with the same script.

Stage times at 12 threads: placement 6 min, tree 3 min, routing 45 min,
routed repair 44 min, final 3 min; sign-off about 14 minutes.

Not done
--------

- ``--record`` and ``--release`` were not run on R14, since it failed.
- A second round of the routed repair on R14's repaired database was run as
  a trial beside the sign-off (below); it is not in the flow yet.

Trial: a second round of the routed repair
------------------------------------------

The routed repair stage (``flow/eco.tcl`` of 49ae751, 6 threads) ran again
with R14's repaired database as its input, in a build folder of its own. On
the extracted wires it found setup +10.9 ps and hold -7.5 ps, kept 210 more
flavour swaps, upsized no clock driver, added 10 cells (20 nets changed),
and routed the whole block again (0 router violations):

==================================== ===============
Figure                               second round
==================================== ===============
before it, setup / hold              +10.9 / -7.5 ps
after the reroute, setup / hold      +8.2 / +1.0 ps
slew misses after it                 0
==================================== ===============

These are the flow's figures on its own extraction, which on R14's final
database equalled sign-off's to the last digit (+10.9 / -7.5 ps). The trial
was not taken through the final stage or sign-off. A flow whose routed repair
runs a second round when a miss remains after the reroute, as review finding
H1 asks, would have closed R14.
