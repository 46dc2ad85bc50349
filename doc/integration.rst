Dace-CSG integration notes
==========================

Dace-CSG is a hard block, one per last-level cache cluster, eight per die.
It sends requests to the cluster's request queue on its north edge, takes the
cluster's observed fills, writebacks and counter snapshots on its west edge,
and passes every record out of its east edge five ``clk_core`` cycles later
with a verdict. The register ring enters and leaves on the south edge, beside
the clocks, resets and scan ports. These notes give what you need to place,
connect, time, power and test the block. The ports, records and registers are
specified in the Dace-CSG interface specification.

Ports and edges
---------------

====== ================================================ ================================ =====
Edge   Ports                                            Neighbor                         Layer
====== ================================================ ================================ =====
West   ``obs_valid``, ``obs_data[127:0]``               the cluster's observed records   M4
East   ``ann_valid``, ``ann_data[127:0]``,              the trace fabric                 M4
       ``ann_verdict[3:0]``
North  ``req_valid``, ``req_data[63:0]``,               the cluster's request queue      M5
       ``req_ready``
South  ``ring_in_valid``, ``ring_in_data[7:0]``,        the previous and next ring nodes M5
       ``ring_out_valid``, ``ring_out_data[7:0]``
South  ``clk_core``, ``clk_ring``, ``rst_core_n``,      chip clocks and resets           M5
       ``rst_ring_n``
South  ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]`` chip test access                 M5
====== ================================================ ================================ =====

The pin order is written with the owners of the neighboring blocks and kept
in ``flow/pin_order.txt``, which gives the exact position of every pin. The
edge assignment behind it is as follows.

- West pins are spread over the upper 90 um of the edge, above the mismatch
  log macro in the south-west corner.
- East pins are spread over the full height of the edge.
- North pins lie within 60 um near the middle of the edge, over the model.
- On the south edge the ring ports, the clocks, the resets and the ring scan
  chain (``scan_in[8]``, ``scan_out[8]``) lie east of the tag macros. ``scan_en``
  and the core chains lie between the mismatch log and the prediction macros.

The block uses every metal layer inside its outline, signals up to M7 and its
supply grid on M8 and M9. Chip signals must therefore route around it.

Clocks
------

============= ======================== ========== =========================================
Clock         Functional               Shift      Source
============= ======================== ========== =========================================
``clk_core``  1.111 ns (900 MHz)       10 ns      the clock of the cluster's request queue,
                                                  observed stream and the trace fabric
``clk_ring``  10 ns (100 MHz)          10 ns      the register ring's clock, common to every
                                                  node on the ring
============= ======================== ========== =========================================

The west, east and north ports are synchronous to ``clk_core``, so the
cluster and the trace fabric must time their side of these ports with the
same clock. The ring ports are synchronous to ``clk_ring``. The two clocks are
asynchronous to each other, and the block crosses between them inside. In
shift mode both clocks come from the test clock at 10 ns.

Port budgets count from the mean clock arrival at the block's port
registers, so you balance the neighbors' clocks against the clock latency of
the block. The Liberty view of the block gives that latency at each corner.

Resets
------

Both resets are active low and may fall at any time. Each passes through a
two-flop synchronizer of its own clock, and every flop then resets
synchronously, so the clock of a domain must run while its reset is low. You
may reset either domain alone or both together, and each must stay low for
at least 50 ns. No port accepts a transfer
while the logic behind it is in reset, and the interface specification
(Clocks and resets) gives the edges at which each domain enters and leaves
reset. ``req_valid`` stays 0 after a core reset until the model has swept its
memories (256 cycles) and software has armed it again. After ``rst_ring_n``
rises, the ring node waits for ``ring_in_valid`` low before it takes a frame.
A ring access that is pending at a core reset is answered with status 3 and is
not executed. An access whose last byte arrives up to four ``clk_ring``
cycles before the core domain leaves reset can reach the core side only after
it, and is then executed as usual with status 0.

Port timing
-----------

The budgets below are the block's sign-off limits. Each is given against the
clock of its interface, and the last column is what the period leaves inside
the block after the external delay and the 30 ps setup uncertainty.

=========== =================================== ============= ================ ================= ===========
Interface   Ports                               Clock         Input delay (ns) Output delay (ns) Inside (ps)
=========== =================================== ============= ================ ================= ===========
West        ``obs_*``                           ``clk_core``  0 to 0.445                         636
East        ``ann_*``                           ``clk_core``                   0 to 0.555        526
North       ``req_*``                           ``clk_core``  0 to 0.500       0 to 0.500        581
South       ``ring_*``                          ``clk_ring``  0 to 4.0         0 to 4.0          5,970
Scan, func  ``scan_in[7:0]``, ``scan_out[7:0]`` ``clk_core``  0 to 0.555       0 to 0.555        526
Scan, func  ``scan_in[8]``, ``scan_out[8]``     ``clk_ring``  0 to 5.0         0 to 5.0          4,970
Scan, shift ``scan_in``, ``scan_out``           chain's clock 0 to 5.0         0 to 5.0          4,970
=========== =================================== ============= ================ ================= ===========

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 3 fF load. The
minimum delays are 0, so an input may change right at the clock edge at the
block's registers, and an output does not change before that edge. The west
and east data buses meet a register at the pins, and ``req_data`` comes from
a register. The valid outputs ``ann_valid``, ``req_valid`` and
``ring_out_valid`` are each a register ANDed with the synchronized reset of
its domain, so that they fall as soon as the domain enters reset.
``req_ready`` reaches the north buffer's load enables through a few gates.
The clocks and resets carry no budget.

Power
-----

The block has one supply, VDD and VSS, at 0.63 V at the slow corner. Its
supply pins are the M9 straps, which run north to south across the whole
block. Connect the chip grid to every M9 strap.

The block holds its static IR drop within 3% of the supply on each rail,
measured from its M9 pins with the power of the workload run at the typical
corner. The limit is therefore 3% of 0.7 V, 21 mV, and this is the basis
that the block's sign-off computes. Release 1.0 (run R08) drops 19.2 mV
(2.75%) on VDD and 13.5 mV (1.93%) on VSS. The figure assumes that the chip
feeds each rail from a bump array at a 43.2 um pitch both ways, with one
source point on an M9 strap under each bump, 15 points for each rail, and
the VSS columns midway between the VDD columns. The points are listed in the
``[power]`` table of the sign-off configuration. A single point under each
bump is the pessimistic case, since a bump pad also touches the strap along
its width, and a sparser feed raises the drop.

The block's share of the chip's budget is its own drop from the M9 pins
down, at most 21 mV. The chip grid's drop from the bumps to those pins adds
to it, so the chip must hold its own part of the total budget to the
difference.

For the chip's IR analysis, take the block's total power from its sign-off
run as one figure (56.4 mW in R08). That total already holds each macro
twice over: once at its Liberty power, driven by the workload's activity,
and once more at the figure below, which the block's limits add on top. Do
not add the figures below to it again. They are given for a chip analysis
that models the macros on their own.

===================== ===== ==========
Macro                 Count mW each
===================== ===== ==========
fakeram_256x128       4     2.0
fakeram_256x64        3     1.2
fakeregfile_64x64     1     0.9
===================== ===== ==========

The macros have a typical view only, so every power figure that includes
them is an estimate.

Scan
----

The block is fully scanned with nine chains.

========= ============ ==================================================
Chain     Clock        Ports
========= ============ ==================================================
0 to 7    ``clk_core`` ``scan_in[7:0]``, ``scan_out[7:0]``
8         ``clk_ring`` ``scan_in[8]``, ``scan_out[8]``
========= ============ ==================================================

To shift, hold ``scan_en`` at 1 and run both clocks at 10 ns (100 MHz).
``scan_en`` must be 0 in functional operation. The chains never mix clocks.
Every scan flop has only an inverted output, so every link of a chain
inverts, and your test program needs the chain order and length that the
stitch step reports. In the RTL the scan outputs are tied low, so a chip
simulation from RTL sees 0 on them.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views/`` from the final
database of the flow (``6_final.odb``, the result of the routed repair stage),
and ``make signoff`` runs it too. None of the views is kept in the repository.
The timing views come at three corners: SS (0.63 V, 100 C), FF and TT. The flow
itself loads only SS and FF; the TT views are written from the same final
database and parasitics with the kit's TT libraries. Each corner's constraints
and model are written in an OpenROAD session that holds only that corner's
libraries, so no other corner's delays reach them.

============================ ==================================================================
View                         How it is made
============================ ==================================================================
``dace_csg.gds``             the final layout, streamed by KLayout in the final stage; the fake
                             memories have no layout, so their cells stay empty
``dace_csg.lef``             ``write_abstract_lef -bloat_occupied_layers``: the outline, every
                             signal pin on its layer and edge (M4 west and east, M5 north and
                             south), VDD and VSS as M9 straps, obstructions on M1 to M9
``liberty/dace_csg_CORNER``  ``write_timing_model`` in a session that holds only the SS, FF or TT
                             libraries, from the extracted parasitics and the functional
                             constraints without ``set_driving_cell``
``dace_csg.v``               the logic cells and macros, tie cells included, without fill, tap,
                             decap or antenna cells, for simulation and timing
``dace_csg_physical.v``      every instance with its supply connections, for LVS
``dace_csg.spef``            OpenRCX with the kit's one rule file, which serves every corner
``sdc/dace_csg_MODE_CORNER`` the ``func`` and ``shift`` constraints at SS, FF and TT, each standing
                             alone
``dace_csg_cells.txt``       every cell master of the final netlist with its count, threshold
                             flavor, drive and verdict against the approved set
============================ ==================================================================

Each step checks its own result and stops the build on a difference: the
abstract against the database, every timing model read back, and each
standalone SDC against the repository's constraints, port by port. The
repository's constraints count the port budgets from the clock arrival at a
register near the mean. The standalone SDC writes that arrival as a number
for each corner, added to the input delays and taken from the output delays,
and gives the same setup and hold slack at every port.

The timing models hold the clock latency of the block on both clock ports and
no derate, so your sign-off applies its own on-chip variation. The macros have
a typical timing view only, so every figure that rests on them, in the models
and in the block's own sign-off, is an estimate.

The pin table (``doc/pin_table.txt``) lists every pin with its edge, layer,
center position, direction and clock domain. ``scripts/pin_table.tcl`` writes
it from the routed database, and the build stops when it differs from the
committed copy or from ``flow/pin_order.txt``.

Release 1.3
-----------

Release 1.3 is release 1.1 with halt on error and the counter-clear mend
added as one ECO on release 1.1's routed database. Release 1.2 had halt on
error alone. Pins, pin order, outline, macros, the place of every
release 1.1 cell and the clock tree above the leaves are unchanged, so the
abstract and the pin table are those of release 1.1.

============================ ===================================================================
Change                       What you see
============================ ===================================================================
``HALT_CONTROL`` at 0x0050   RW, reset 0: [0] halt on mismatch, [1] halt on timeout
``STATUS`` bit 5             the halted flag, set by an enabled event, cleared by a resume or a
                             core reset
``CONTROL`` bit 3            resume
``INFO`` [15:8]              version 2 (release 1.1 reads 1)
counter clear                takes both counts of a record or neither (see the interface
                             specification, Counters)
============================ ===================================================================

While the flag is set the block sends no new request on the north port,
finishes every request in flight, and goes on judging and forwarding every
record east at five cycles. The interface specification (Halt on error)
gives the cycles.

The ECO brings the block's own hold slack to at least +6 ps at FF and SS in
both modes, so that the 4 to 6 ps that flat chip timing has taken from a
block's hold is covered: sign-off of release 1.3 (run R19) reads +8.7 ps at
FF and +18.9 ps at SS in ``func`` and ``shift``, against +1.0 and +12.8 ps in
release 1.1, with setup at +2.7 ps at SS.

Spare cells
~~~~~~~~~~~

Spare clusters let the stepping make later fixes in the metal layers alone.
47 clusters stand on a 20 um grid over the standard-cell area, none over a
macro, its halo or the channels between the tag macros. Each holds eleven RVT
spares (two inverters, two buffers, NAND2, NOR2, AOI21, AOI22, OAI21, OAI22
and one scan flop) and one ``TIELOx1_ASAP7_75t_R``. Every spare input is tied
low through the cluster's tie cell, the flop's clock, scan input and scan
enable included, and every output is open. The gates and tie cells are
dont_touch, and the flops are in no scan chain. An instance is named
``spare_NN_KIND`` and the tie net of a cluster ``spare_NN_low``. To use a
spare, disconnect the inputs that you need from the tie net and route the
new connections in metal. The ECO build writes the list of every spare with
its master and place to ``build/eco/flow/reports/7_2_spares.txt``.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make signoff`` writes the views of release 1.3 into ``build/eco/flow/views/``
from the ECO's final database (``build/eco/flow/6_final.odb``), in the same
way and with the same checks as release 1.1's. ``make signoff-base`` rebuilds
release 1.1 and its views in ``build/flow/views/``.

What the neighbors must guarantee
---------------------------------

The block judges the cluster by its records, so it relies on the neighbors
to follow these rules. Where the cluster breaks one, its records get mismatch
verdicts even though the cache may be right.

- The request queue may hold ``req_ready`` low for any time. The block holds
  ``req_valid`` and ``req_data`` until the transfer and never drops a request.
- The cluster sends a record for a request only after it has accepted that
  request on the north port. It copies the request ID (``req_data[52:45]``)
  into bits [11:4] of the record.
- The cluster sets bit 3 of a completion record exactly when a writeback
  record belongs to the same request, for tracked and untracked requests
  alike.
- A writeback and the completion of the same request may come in either
  order, and completions of different requests in any order.
- A snapshot comes after every record that it counts.
- The record of another requester for a set comes before any record of an
  engine request that the cluster handled after that requester's fill.
- A request that repeats a line that is still being filled is reported as a
  hit.
- The cluster's sets in a new window are invalidated after the sweep has ended,
  and every earlier request of the block has completed, before software arms
  the model.
- The west stream never waits. Records may come in every cycle.
- The trace fabric takes a record in every cycle in which ``ann_valid`` is 1,
  exactly five cycles after the record was accepted, and ignores
  ``ann_data`` and ``ann_verdict`` while ``ann_valid`` is 0.
- On the ring, one frame travels at a time. A frame is one unbroken run of
  ``ring_in_valid`` with at least one idle cycle after it, and the block is
  addressed by its hop count, its position on the ring.
- The chip runs both clocks while a reset is low, keeps each reset low for at
  least its minimum time, and holds ``scan_en`` at 0 outside test.
