Dace-CSG design plan
====================

Dace-CSG drives chosen sets of one last-level cache cluster and checks what
the cluster does with the traffic. Six stream engines build 46-bit physical
addresses that land on chosen set indices of chosen slices, and an arbiter
sends their requests to the cluster's request queue on the north port. A
shadow model of one 16-way slice predicts the hit, the victim and the
writeback of every request for a programmable window of 256 sets. The checker
takes the cluster's fills, writebacks and counter snapshots from the west
port, one 128-bit record per cycle, judges each record against its prediction
and its own counters, and passes it out of the east port five cycles later
with a verdict. You program the block and read its mismatch log over the
register ring on the south edge.

One block sits beside each last-level cache cluster in the validation
stepping of the server processor, eight per die. It is one flat level,
``dace_csg``, on ASAP7. Synthesis keeps the module hierarchy so that placement
guides and reports can find every unit by name. What is seen at the ports and
registers is specified in the Dace-CSG interface specification, which this
plan follows wherever the two could differ.

Every figure in this plan is an estimate from the unit sizes, the LEF views
or the Liberty tables. Figures from runs are recorded under ``runs/``, each
named with its run.

=============================== ==================================================
Target                          Value
=============================== ==================================================
Core clock ``clk_core``         1.111 ns (900 MHz) at SS, 0.63 V, 100 C, 5% OCV
Setup and hold uncertainty      30 ps and 8 ps, hold checked at SS and FF
Ring clock ``clk_ring``         10 ns (100 MHz), asynchronous to ``clk_core``
Scan shift                      10 ns on both clocks
Model throughput                one access every two cycles, 450 million per second
West to east latency            five cycles, input register to output register
Size                            about 50,000 placed instances and eight macros
Outline                         rectangle, 1.6 to 1 east-west, 54% utilization
Routing                         signals on M1 to M7, supply on M8 and M9
Static IR drop                  3% of the supply on each rail
Cells                           approved list only, SLVT at most 28% of instances
=============================== ==================================================

Units
-----

``NUM_ENGINES`` sets the size. It was planned at 8 and may move from 6 to 12.
It is set once, after the first synthesis, so that the placed instance count
comes nearest 50,000. The first synthesis at 8 engines gave 61,787 cells, and
one engine with its registers in the bank costs about 3,250 (run R01 under
``runs/``). ``NUM_ENGINES`` is therefore 6, the count nearest the estimate,
which placed at 54,582 logic instances (run R02). The table below keeps the
plan's estimates at 8 engines.

==================== ========= =========================================================== ==========
Module               Instances Function                                                    Cells
==================== ========= =========================================================== ==========
``stream_engine``    8         set and slice sequencer, address synthesis, LFSR tag fill,  20,000
                               hash inversion by the correction vectors, request mix
``slice_hash``       10        XOR hash of PA[45:6] to the 4-bit slice, one in each        2,500
                               engine, one in the model, one in the checker for
                               other-requester records
``hash_solver``      1         correction vectors by sequential elimination after each     1,500
                               mask write, in under 64 cycles
``tag_crc``          2         CRC-21 of the 29-bit tag, in the model for the prediction   400
                               and in the checker for the record
``req_arbiter``      1         round robin over the engines, one grant every two cycles,   3,000
                               ID allocation from the busy vector, north-port credits,
                               retirement
``shadow_model``     1         A1 to A4, tag compare, same-set bypass, victim choice, tag  5,000
                               and PLRU update, sweep
``plru_tree``        1         victim and update of the 15-bit tree                        150
``pred_queue``       1         two prediction copies, write and read by cycle parity       800
``req_port``         1         four-entry skid buffer to the north port                    600
``record_checker``   1         C0 to C5, record decode, comparison, per-ID arrival bits,   5,000
                               polluted marks, timeouts, verdict (the checker; its module
                               name avoids the SystemVerilog keyword ``checker``)
``event_counters``   1         the checker's counts of each record kind and of mismatches  1,500
``mismatch_log``     1         log write pointer, overflow count, read by the ring         300
``csr_bank``         1         core-domain configuration and status registers, read mux    4,000
``ring_node``,       1 each    ring frame receive, forward and reply, four-phase           1,000
``ring_bridge``                handshake to the core domain
Total                                                                                      45,750
==================== ========= =========================================================== ==========

Placement adds timing repair buffers, the clock trees and about 1,400 hold
buffers on the macro inputs, which brings the count near 50,000. Wrappers hold
every memory (``sram_256x128``, ``sram_256x64``, ``rf_64x64_2p``), the clock
gate (``clock_gate``) and the synchronizer (``sync_2ff``). The memory models
are the project's own, written from the LEF and Liberty pins, and their read
data changes at every enabled edge, writes included.

Synthesized size
----------------

Synthesis keeps the unit hierarchy, so Yosys reports every module on its own
(``build/flow/reports/synth_stat.txt``). The table sets the synthesized cells
of each unit, with its submodules and without the macros, against the
estimates of the Units table at six engines. It comes from the frozen RTL with
the changes made after the freeze, among them the four copies of the model's
same-set flag that run R04 called for.

================================ ========= ========= =========== ========== =====
Module                           Instances Estimate  Synthesized Area (um2) Ratio
================================ ========= ========= =========== ========== =====
``stream_engine``                6         15,000    12,054      1,569.0    0.8
``slice_hash``                   2         2,000     632         78.0       0.3
``tag_crc``                      2         400       346         55.5       0.9
``hash_solver``                  1         1,500     2,407       315.9      1.6
``req_arbiter``                  1         3,000     10,315      1,126.3    3.4
``shadow_model``                 1         5,000     7,511       993.2      1.5
``plru_tree``                    2         150       142         12.7       0.9
``pred_queue``                   1         800       481         53.5       0.6
``req_port``                     1         600       1,163       158.5      1.9
``record_checker``               1         5,000     7,940       1,131.5    1.6
``event_counters``               1         1,500     1,601       191.2      1.1
``mismatch_log``                 1         300       624         74.9       2.1
``csr_bank``                     1         4,000     9,186       1,160.0    2.3
``ring_node``, ``ring_bridge``   1 each    1,000     1,008       125.5      1.0
top level, ``sync_2ff``                              29          2.8
Total                                      40,250    55,439      7,048.6    1.4
================================ ========= ========= =========== ========== =====

The ``shadow_model`` row includes its clock gates and flag copies, while its
``plru_tree``, ``slice_hash`` and ``tag_crc`` instances have rows of their
own. The model has two ``plru_tree`` instances, one for the victim in A2 and
one for the update in A3. The estimate counted a ``slice_hash`` in every
engine, but the engines fold the hash into their own pipeline as parities over
four groups of ten line bits. Only the model and the checker instantiate
``slice_hash``, and the hash of each engine is counted in ``stream_engine``.

Synthesis comes out 15,189 cells (38%) over the estimate, and seven units
account for the excess. Most of it is register state that the estimates left
out. Synthesis maps every register to ``DFFHQNx1``, which has no enable, no
reset and only an inverted output, so a register bit that loads on a
condition or resets synchronously takes a gate in front of its flop and often
an inverter behind it.

``req_arbiter``, 3.4 times its estimate
  The arbiter keeps three bits for each of the 256 request IDs, the busy bit
  and a two-bit age state for the timeout, which are 768 of its 1,015 flops.
  Every one of these bits has its own next-state logic, fed by one-hot decodes
  of up to four IDs in a cycle (grant, retirement, ring clear and logged
  timeout). Four 256-to-1 selects read single bits (the busy bit of the
  retired and of the cleared ID, the free bit at the pointer and the
  timed-out bit at the scan position). The free-ID search needs a 16-bit
  priority encoder for each of the 16 groups of IDs and one more for the
  pointer's own group.

``csr_bank``, 2.3 times
  The estimate was a fixed 4,000 cells, but most of the bank grows with the
  engine count. Each engine has 199 register bits (run, count, issued,
  random-set flag, store and repeat ratios, target slice, set base and mask,
  tag base and mask, seed and seed load), two 32-bit counters with their
  adders and compares, and a select of eight 32-bit read words. The bank
  synthesized to 11,520 cells at eight engines (run R01) and to 9,186 at six,
  about 1,170 cells per engine. The four 40-bit hash masks add 160 bits.

``mismatch_log``, 2.1 times
  The log adds 324 cells for a 32-bit overflow count, the 64-bit word that a
  log read captures for the ring, and the 64-bit select between a mismatch
  record and a timeout entry.

``req_port``, 1.9 times
  The port holds four 64-bit entries (the output register and three behind
  it), 256 flops that each need a load select, and a three-to-one select of
  the oldest entry.

``record_checker``, 1.6 times
  The checker has 2,133 flops. The 128-bit record is registered at each of
  the six stages C0 to C5 (768 flops). The completion and writeback arrival
  bits of every ID and the polluted mark of every set are three 256-bit
  vectors (768), and C2 registers the one-hot ID and set selects for the
  read-modify-write at C3 (512). Each 256-bit vector needs a 256-way AND-OR
  read and write logic of its own.

``hash_solver``, 1.6 times
  Beside the four 29-bit working rows, the solver keeps the pivot row of every
  column (116 bits) and the published correction vectors (116 bits), 377
  flops in all, and forms the solution with 116 four-term AND-OR terms.

``shadow_model``, 1.5 times
  The A3 merged word and the A4 new word are 512-bit registers, 1,024 of the
  model's 1,311 flops, with a 512-bit merge select by the same-set flag and a
  512-bit rewrite of the accessed way. The bypass doubles the 16 way
  compares, and the victim's 32-bit entry comes through a 16-to-1 select.

Planned size
~~~~~~~~~~~~

The plan now counts on about 60,000 placed cells at six engines, not 50,000.
Synthesis gives 55,439 cells, and the back end adds buffers. The final
netlist of run R04 held 60,402 logic cells, and its hold repair at the fast
corner inserted 4,512 buffers, where this plan expected about 1,400 (see
Memories).

``NUM_ENGINES`` stays at 6, the smallest count that the architecture accepts.
One engine with its registers costs about 3,200 synthesized cells (about 2,010 in
``stream_engine`` and about 1,170 in ``csr_bank``), so no allowed count comes
nearer 50,000. The excess lies in state that the function needs (request IDs
and their ages, arrival marks, the bypass words and the engine registers), so
no function is removed and no logic is added to reach a size. The outline
rests on the synthesized cell area (see Outline), which already holds these
units, so the correction does not move it. The synthesis above gives 7,048.6
um2 of cells and the same core of 210.816 x 131.760 um.

Shadow model
------------

A line is 64 bytes. The set index is PA[16:6] and the tag is PA[45:17], 29
bits. ``MODEL_SELECT`` picks one slice and a window of 256 sets by PA[16:14],
and every other request is predicted as untracked. A tag macro word holds four
ways of 32 bits (29 tag bits, valid, dirty and a spare bit written 0), so four
macros hold the 16 ways. The 256x128 macro has no write mask, so every tag
write rewrites all four ways of its word. A PLRU word holds the 15-bit fields
of four sets, and every PLRU write uses the bit mask of the two-port macro so
that a neighbor's field is never touched.

===== ==================================================================================
Stage Work
===== ==================================================================================
A0    The arbiter grants one engine when an ID and a north-port credit are free, and
      assigns the ID.
A1    The request register drives the tag and PLRU read addresses. The same-set flag
      (this set equals the previous access's set) is registered.
A2    The 16 way compares run on the macro output and, in parallel, on the previous
      access's new word. The same-set flag selects the hit vector, which is registered
      with the 512 read bits and the PLRU field. The hash of the request gives the
      tracked flag.
A3    The merged word (macro data or the previous new word, by the same-set flag) gives
      the hit way, the first invalid way or the PLRU victim. The new tag word and PLRU
      field are formed, and the prediction is written to ``pred0``.
A4    The tag and PLRU writes, the prediction written to ``pred1``, and the request
      pushed to ``req_port``.
===== ==================================================================================

Accesses enter A1 every second cycle. Grants are aligned so that A3 always
falls on an even cycle and A4 on an odd one. A1 is then even as well, so every
single-port tag macro is read in even cycles and written in odd cycles.

The access right after another one to the same set reads the macro before the
earlier write has landed. The bypass covers exactly this case. The earlier
access's new word and PLRU field are held in the write-data registers, A2
compares against them beside the macro compare, and A3 takes the whole merged
word, tags, valid and dirty bits included, under the same flag. An access two
slots later reads after the write and needs no bypass. The macro output is
registered in A2 because the macro drives new data at its next enabled edge,
the write edge included.

Request IDs are the prediction queue index. They are allocated from a 256-bit
busy vector by a forward search from a rotating pointer, and the arbiter stops
only when no ID is free. A grant also takes one of four north-port credits,
which comes back when the request leaves ``req_port``. Four credits cover the
loop from grant to departure at one grant every two cycles, so ``req_port``
never overflows while ``req_ready`` is low. Requests leave in model order and
only after both prediction copies are written.

After every core reset and every accepted write of ``MODEL_SELECT`` or a hash
mask, the model sweeps its tag and PLRU macros to zero in 256 cycles. The
arbiter grants nothing until the sweep has ended and the model is armed.

Checker
-------

Each record carries a kind, a request ID and a line address. The ID addresses
the prediction queue, so completions may arrive in any order. The model writes
``pred0`` only in even cycles and ``pred1`` only in odd ones, so the checker
reads ``pred1`` in even cycles and ``pred0`` in odd ones and takes one record
every cycle without a conflict.

===== =============================== ========================================================
Stage Place                           Work
===== =============================== ========================================================
C0    west pins                       record registered at the west edge
C1    checker column                  ID to the address of the copy not being written, CRC-21
                                      of the record's tag
C2    checker column                  copy selected, set and tag check compared, results
                                      registered
C3    checker column, beside ``mlog`` per-ID arrival bits read and written, verdict completed,
                                      counters, polluted marks and log updated, snapshot
                                      compared after every earlier update
C4    east column                     record and verdict moved east across the tag field
C5    east pins                       record and verdict registered at the east edge
===== =============================== ========================================================

The trace fabric aligns records by timestamp, so the path from the west input
register to the east output register is fixed at five cycles at most. The
checker uses exactly five, the same for every record. C0 and C5 put a register
right at the pins, because the west input delay takes 445 ps and the east
output delay 555 ps of the 1,111 ps period. The three steps that each take a
large part of a cycle get a stage of their own: the prediction read (C1 to
C2), the compare (C2) and the read-modify-write of the per-ID state (C3). C4
gives the crossing to the east a whole cycle.

West to east path
~~~~~~~~~~~~~~~~~

At the estimated outline the record travels about 215 um from the west pins
to the east pins. C0 to C3 stay in the west within about 90 um of each other,
and the verdict then crosses about 150 um from the checker column to the east
column in C4. The snapshot compare at C3 needs record bits [127:32], so the
full record stays in the west up to C2. Its 128 data bits carry no logic after
that, so their C3 copies may be placed anywhere between C2 and C4, and the
channel rows in the tag field can hold them. The record therefore crosses the
field on M5 to M7 between C2 and C4, in hops of about 80 um, and the verdict
in one hop of about 150 um.

On M6 (11.9 ohm and 0.176 fF per um in the platform's wire table) 150 um
is about 1.8 kohm and 26 fF. With one repeater the hop takes about 260 ps
from register to register (``SDFHx1`` clock to output 160 ps into the first
half, ``BUFx4f`` 50 ps, wire 12 ps, setup 33 ps), an estimate from that table
and the Liberty. Distance is therefore not what limits the path, and the five
stages are set by the logic. The 84 um height of the tag field offers about
1,300 M6 tracks, and the straps take about a fifth. The crossing needs 133 of
them (record, verdict and valid).

Memories
--------

The macro sizes are from the LEF views in the ASAP7 platform. All signal pins
are on one long edge on M4, and M1 to M4 are blocked over the whole macro.

=============== ====================== ============= ======================================
Instance        Macro                  Size (um)     Use
=============== ====================== ============= ======================================
``tag0``        ``fakeram_256x128``    16.72 x 84.00 tags and state of ways 0 to 3
``tag1``        ``fakeram_256x128``    16.72 x 84.00 ways 4 to 7
``tag2``        ``fakeram_256x128``    16.72 x 84.00 ways 8 to 11
``tag3``        ``fakeram_256x128``    16.72 x 84.00 ways 12 to 15
``plru``        ``fakeregfile_64x64``  8.36 x 28.00  PLRU fields of four sets per word,
                                                     two-port, both clocks on ``clk_core``
``pred0``       ``fakeram_256x64``     16.72 x 42.00 prediction per request ID, written at A3
``pred1``       ``fakeram_256x64``     16.72 x 42.00 the same prediction, written at A4
``mlog``        ``fakeram_256x64``     16.72 x 42.00 mismatch log, read through the ring
=============== ====================== ============= ======================================

The macros have a typical timing view only. Sign-off derates them by 10%, and
every figure that rests on them is an estimate. Clock to output is 218 ps, and
setup and hold are 50 ps on every input. At the fast corner a flop's clock to
output is about 40 ps and a ``BUFx2`` adds about 16 ps (Liberty, FF), so each
of the 916 macro data and control inputs needs one or two hold buffers. That
is about 1,400 buffers and 100 um2.

Clocks, resets and modes
------------------------

============== ====================== =========== ========================================
Clock          Function               Shift       Registers
============== ====================== =========== ========================================
``clk_core``   1.111 ns               10 ns       engines, arbiter, model, checker,
                                                  registers, every macro
``clk_ring``   10 ns, asynchronous    10 ns       ring node and the ring side of the bridge
============== ====================== =========== ========================================

The SDC clock names equal the port names. In ``func`` both clocks run at
their functional periods and ``scan_en`` is 0. In ``shift`` both clocks run at
10 ns, ``scan_en`` is 1 and every chain shifts. The constraints are written
for each mode.

Both clock trees use approved RVT or LVT buffers. The macros' clock pins are
balanced with the register tree rather than left on a tree of their own, and
the sign-off holds the clock slew at register pins to 60 ps at the typical
corner. The ``clk_ring`` tree is small and stays in the south-east corner.

No ASAP7 scan flop has an asynchronous reset, so every flop resets
synchronously. Each reset port passes through a ``sync_2ff`` of its own
domain, so the clock must run while reset is low. The minimum lengths of
``rst_core_n`` and ``rst_ring_n``, and what a reset of one domain alone does,
are given in the interface specification (Clocks and resets). The ring bridge
crosses between the domains with a four-phase request and acknowledge, each
through a ``sync_2ff``. Its address, data and reply holding registers have no
reset and load only on the handshake, so a reset of one side never changes
what the other side is sampling.

Clock gates are instances of the ``clock_gate`` wrapper around an ICGx cell
(RVT or LVT, x1 or larger). Its SE pin is driven by ``scan_en``, so every
gated register shifts. The wrapper ORs the domain's synchronized reset into
the enable, so a gated register still sees its synchronous reset.

Scan
~~~~

The design is fully scanned. Scan is inserted by the project's own script
after placement, which cuts the core flops into eight strips of equal count
from west to east and stitches each strip in placement order. Once the clock
tree is built, the tree step orders each chain again by clock leaf: the
latest leaf comes first, the next leaf is the nearest of those within 5 ps
of the latest left, and the flops of a leaf follow nearest first. A shift
path then never runs from an early clock into a later one, which would need
a hold buffer. The first and last flop of each chain keep their places, so
the scan ports and the chain ends stay as stitched. On the placement of
release 1.0 this took the hold buffers of the clock tree stage from 1,585 to
597, and those on scan inputs from 1,017 to 60.

Every clock gate is hung on the tap of the register tree whose latency lands
its registers (or, for a memory gate, its macro 80 ps early) on the mean of
the ungated registers. Each one hangs through a BUFx8 of its own placed at the
tap's driver, so the tap sees one pin and a short wire. Hung directly, gates
up to 100 um away loaded taps high in the tree: on the gated RTL's placement
(trial R09) the leaves under two such taps were clocked up to 100 ps after the
rest, and the tree stage needed 1,448 hold buffers. Through their own buffers
it needed 1,171 on the same placement, and the worst hold before repair rose
from -67.5 to -59.2 ps. Moving the tree builder's far buffers to the centre of
their sinks was also tried there, and gave 1,426: it is not in the flow.

The tree builder clusters up to 24 registers within 40 um under each leaf
buffer. Left to cluster by the buffers' load limit, it gave run R11's register
tree 573 leaves of about eight registers and 650 buffers; on R11's placement
the larger clusters gave 220 buffers and 100 um2 less cell area after the tree
stage, with as many hold buffers there (1,226 against 1,197), though global
route then added more (run R12).

Once the tree is built and its buffers upsized, every register clock net
whose sinks still see more than 40 ps at SS is split between its driver and
a copy of it: the sinks go to the nearer of the two farthest apart, each
buffer moves to the centre of its half, and both hang on the driver's input,
so the registers keep their level. Distance, not drive, set those slews: in
R11 a BUFx24 clocked nine registers up to 80 um away, and they saw 96.6 ps at
TT after routing against the 60 ps limit. The tree stage's estimate reads
low: a leaf of 24 registers in run R12 read 43.9 ps at SS there and 60.1 ps
at TT once routed. The routed repair upsizes the driver of any clock net
whose sinks see more than 60 ps at SS on extracted wires (run R14: four tree
buffers, none of them on a leaf); in R14 the worst register clock pin read
50.9 ps at TT.

The synchronized core reset register (``core_reset_sync``) hangs on a tap of
its own 35 ps ahead of the register mean. Its fan-out reaches every register
with a synchronous reset through up to nine buffers, and in R11 it set the
worst setup slack (-10.4 ps, into the arbiter's per-ID state, whose gated
clock came 45 ps early). The register also drives the valid outputs, so the
35 ps stay inside the 55.5 ps that the limits allow between port registers.

========= ============ ==================================================
Chain     Clock        Scan ports
========= ============ ==================================================
0 to 7    ``clk_core`` ``scan_in[7:0]``, ``scan_out[7:0]``
8         ``clk_ring`` ``scan_in[8]``, ``scan_out[8]``
========= ============ ==================================================

Chains never mix clocks, so no lockup latch is needed. The ASAP7 scan flops
(SDFH) have only an inverted output, so every link of a chain inverts, and
the test program must know the position of each flop in its chain. The stitch
step reports the order and length of every chain.

``scan_en`` is constant in both sign-off modes, so only the slew limit binds
its nets. The placement repair builds its fan-out tree from BUFx16f and BUFx24
(176 of them, 62 um2 in run R11, most driving about 50 scan-enable pins); the
placement stage then takes each to a BUFx8 of the same flavour, and back where a
pin of its net would see more than 200 ps at SS. On R12's placement all 176
went and the cell area fell by 31 um2.

Approved cells
--------------

The yield plan of this stepping approves only part of the library. A script
derives the approved set from the installed Liberty at build time, with these
rules:

- no logic cell with drive below x1 (fill, tap and decap cells are exempt)
- no combinational cell with more than four inputs
- no SLVT flop, latch or clock gate
- SLVT elsewhere at most 28% of instances, RVT and LVT otherwise free

Synthesis, timing repair, the clock trees, hold repair and every ECO draw only
from that set. A check of the final netlist reports every cell outside it and
the SLVT share of instances.

The rules remove more than they seem to. NAND4 and NOR4 exist only as xp25
and xp75, so a wide AND takes ``AND4x1`` or a tree of two- and three-input
gates. Every five-input cell goes, among them AND5, OR5, AO221, AO32 and
AOI221. The hold buffers HB1 to HB4 are all xp67, so hold repair uses
``BUFx2`` and larger buffers. The smallest inverter is ``INVx1``.
Flops come from ``DFFHQNx1`` to ``x3`` and ``SDFHx1`` to ``x4`` in RVT or
LVT, so the fastest flops of the library are not available. SLVT is left to
timing repair on the paths that need it.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze. The core area is the synthesized cell
area plus the macro area, divided by 0.54, at 1.6 to 1 east-west:

  core area = (cell area + macro area) / 0.54,
  width = square root of (1.6 x core area), height = width / 1.6

The macro area follows from the LEF sizes:

=================== ===== ============= ==========
Macro               Count Size (um)     Area (um2)
=================== ===== ============= ==========
fakeram_256x128     4     16.72 x 84.00 5,617.9
fakeram_256x64      3     16.72 x 42.00 2,106.7
fakeregfile_64x64   1     8.36 x 28.00  234.1
Total               8                   7,958.7
=================== ===== ============= ==========

The cell area comes from the synthesis of the frozen RTL. Before it the plan
worked from a starting estimate of about 215 x 134 um (28,810 um2, ratio
1.60), which implies 0.54 x 28,810 - 7,959 = 7,600 um2 of cells. Every size
below that depends on the outline is still given at that estimate.

The frozen RTL (see `RTL freeze`_) synthesizes to 7,043.8 um2 of cells (run
R03, ``build/flow/reports/core_size.txt``), which gives the outline that the
flow uses:

=================== ======================================================
Item                Value
=================== ======================================================
core area           (7,043.8 + 7,958.7) / 0.54 = 27,782 um2
core                210.816 x 131.760 um (27,777 um2, ratio 1.600), snapped
                    to the placement sites and rows
die                 215.136 x 136.080 um (29,276 um2)
utilization         54.0% at the floorplan, 56.9% after placement (R02)
=================== ======================================================

The flow holds the core at these figures. The gated RTL of release 1.1
synthesizes to 6,796.8 um2, so its starting utilization in the same core is
53.1%. Sized again from that netlist, the core would shrink to 209.088 x
130.680 um and move every pin (run R10).

A change in cell area moves the outline at about 0.0037 um of width per um2
of core. One engine more or less (about 420 um2 of cells, 780 um2 of core)
moves the width by about 3 um and the height by about 2 um.

Macro arrangement
~~~~~~~~~~~~~~~~~

The tag macros are flush with the south core edge in the middle, as two pairs
whose pin edges face each other across a channel. Every macro is flush with a
core edge, because the short rows beside a macro that floats in the core get
no taps. The table gives the order from west to east along the south edge at
the estimated outline, with the orientation that points the pins as shown.

=============================== ================= =========== ===========
Item                            Orientation, pins Width (um)  x (um)
=============================== ================= =========== ===========
``mlog``, south-west corner     MY, pins east     16.72       0 to 16.7
checker column                                    27.0        to 43.7
``pred0`` with ``pred1`` above  R0, pins west     16.72       to 60.4
halo                                              3.0         to 63.4
``tag0``                        MY, pins east     16.72       to 80.2
channel A                                         14.0        to 94.2
``tag1``                        R0, pins west     16.72       to 110.9
halo                                              2.0         to 112.9
``plru``                        MY, pins east     8.36        to 121.2
PLRU pin channel                                  5.0         to 126.2
``tag2``                        MY, pins east     16.72       to 143.0
channel B                                         14.0        to 157.0
``tag3``                        R0, pins west     16.72       to 173.7
east column                                       41.3        to 215.0
=============================== ================= =========== ===========

The macro row needs 173.7 um, and the east column about 25 um more for the
ring, the register bank and C4 and C5. A core narrower than about 200 um
(25,000 um2, or 5,500 um2 of cells) would not hold this row. Below that size
the macro arrangement, not the utilization, sets the outline.

``pred0`` and ``pred1`` are stacked flush south with their pins facing the
checker column, and ``mlog`` faces the same column from the corner. ``plru``
sits between the pairs, flush south, with rows above it in the gap. Those rows
are short, so the tap step must give each row segment its own taps.

Bands
~~~~~

The tag field is 84 um tall, which leaves a band of about 48 um above it (45
um of rows after the 2 um halo). That band, about 110 um wide, holds the model
pipeline, the arbiter, ``req_port`` and ``plru_tree``, with the north pins over
them. The engines fill the north band to either side, about half on each.
The checker runs along the west, with C0 at the west pins above ``mlog`` and
C1 to C3 in the checker column, crosses the field on upper metal and ends in
the east column. The ring node, the ring bridge, the register bank and the
hash solver sit in the south-east corner near the ring pins.

The estimated cell area is 36% of the core outside the macros, so the bands
have room. The east column is the fullest, at about 50% with four engines,
the register bank, the ring and the solver. The placer may move an engine into
the model band.

Channels
~~~~~~~~

Each tag pair channel is about 14 um wide and 84 um tall (1,176 um2). It holds
the logic that must sit next to the macro pins.

================================================= ====== ==========
Content of one channel                            Cells  Area (um2)
================================================= ====== ==========
write-data registers, 2 x 128 (``SDFHx1``)        256    93
A2 read-data registers, 2 x 128                   256    93
A3 merge and tag insertion, per bit               512    67
way compares, 8 ways of 29 XNOR2 and 11 gates     320    50
bypass compares against the write-data registers  320    50
request tag copy and hit-vector registers         50     15
hold buffers, 276 macro inputs, one or two each   410    30
Total                                             2,124  398
================================================= ====== ==========

That is 34% of the channel, which leaves room for the routes to the 534 macro
pins on its two sides. At 54% the content needs about 9 um of rows, and the
halo and pin access of about 2.5 um on each side bring the channel to 14 um.
The halos between macros that carry no logic (beside ``pred0`` and ``pred1``,
and behind ``tag1``) get soft placement blockages.

Pins
~~~~

West and east pins are on M4 and north and south pins on M5, both at a 0.048
um track pitch. No pin lies over a macro, because M1 to M4 are blocked there.

====== ===================================== ==== ================================= ============ ===============
Edge   Ports                                 Pins Span                              Length (um)  Tracks per pin
====== ===================================== ==== ================================= ============ ===============
West   ``obs_valid``, ``obs_data``           129  y 44 to 134, above ``mlog``       90           14
East   ``ann_valid``, ``ann_data``,          133  full height                       134          21
       ``ann_verdict``
North  ``req_valid``, ``req_data``,          66   middle 60 um, over the model band 60           19
       ``req_ready``
South  ring ports, clocks, resets,           24   east column                       41           36
       ``scan_in[8]``, ``scan_out[8]``
South  ``scan_en``, ``scan_in[7:0]``,        17   checker column                    27           33
       ``scan_out[7:0]``
====== ===================================== ==== ================================= ============ ===============

Every edge keeps at least 14 tracks per pin, so pin density limits no edge.
The north port shares the middle of the die with the model band, which is why
the north pins stay within 60 um over it.

Tag compare in one cycle
------------------------

The architecture fixes the tag read and the 16-way compare into one cycle,
from the macro read to the registered hit vector. The path starts at the
macro's clock pin and ends at a scan flop in the channel.

=========================================================== ==========
Item                                                        ps
=========================================================== ==========
period                                                      1,111
setup uncertainty                                           -30
macro clock to output, 218 ps derated by 10%                -240
capture flop setup, ``SDFHx1`` RVT at SS                    -33
clock branch OCV, 50 ps uncommon insertion, 5% each way     -5
left for compare, select and wire, derated delays           803
left before the 5% derate (803 / 1.05)                      765
=========================================================== ==========

One way compares 29 tag bits and the valid bit. The levels below use RVT
cells at SS, 0.63 V, 100 C, with a 30 ps input slew and a 2.5 fF load, and
take the slower of rise and fall. They are estimates from the Liberty tables,
not from a timing run.

===== ================================================== ==========
Level Cell                                               ps
===== ================================================== ==========
1     ``XNOR2x1``, one per tag bit                       43
2     ``AND4x1``, 30 terms to 8                          63
3     ``AND4x1``, 8 to 2                                 63
4     ``AND2x2``, 2 to 1                                 42
5     ``AO22x1``, 2:1 select by the same-set flag        56
      wire and pin load in the channel, allowance        20
      total                                              287
      with the 5% derate                                 301
===== ================================================== ==========

The path leaves about 500 ps of slack in this estimate. Levels 4 and 5 can
also merge into one ``AO31x2`` (about 45 ps) with the bypass term precomputed
from registers, and LVT cells are about 25% faster. The gate count is
therefore not the difficulty. What can break the cycle is distance, because
each channel gathers 256 macro outputs and the request tag must reach 16 x 29
compare inputs in two channels 64 um apart.

From a single register in the model band the tag would arrive after about 215
ps (clock to output 97 ps, two ``BUFx4f`` levels of about 48 ps, 20 ps of
wire), close to the macro data at 240 ps. Each channel therefore gets its own
copy of the A1 tag register, which brings the tag in about 150 ps. The copies
carry a keep attribute so that synthesis does not merge them.

Power grid
----------

=========== =========== ==========================================================
Layer       Direction   Use
=========== =========== ==========================================================
M1, M2      horizontal  followpins on the row rails
M5          vertical    straps over the rows, and over every macro to reach its M4
                        supply pins
M6          horizontal  straps
M7          vertical    straps
M8          horizontal  straps
M9          vertical    straps and the block's supply pins
=========== =========== ==========================================================

Straps run on every layer from M5 to M9, each crossing the one above it, so
current from the M9 pins reaches every layer at every crossing. The via
arrays between M6 and M7 and between M8 and M9 use the cut pitches that the
ASAP7 rule deck requires. M5 and M6 start from the kit's stock straps (0.12 um
at 2.16 um pitch and 0.288 um at 4.32 um pitch). M7 straps are 0.544 um wide
at 10.8 um pitch, and M8 and M9 straps 1.6 um wide at 10.8 um pitch. M9 is
thin (0.4 ohm a square) and each bump feeds it at one point, so the top straps
come twice as often as they did up to run R05. The VDD drop fell from 3.09%
in R05 to 2.75% in R06 with that change alone. The straps keep off the pin
edges of the macros, so the M4 pins stay reachable.

Static IR drop stays within 3% of the supply on each rail. Sign-off computes
it at the typical corner with the workload's power, so the limit is 3% of
0.7 V = 21 mV for VDD and the same for VSS. The macros are counted at their
Liberty power and, on top of it, at the power given for IR analysis.

===================== ===== ========== ================= ==========
Macro                 Count mW each    mA each at 0.7 V  Total (mW)
===================== ===== ========== ================= ==========
fakeram_256x128       4     2.0        2.86              8.0
fakeram_256x64        3     1.2        1.71              3.6
fakeregfile_64x64     1     0.9        1.29              0.9
Total                 8                                  12.5
===================== ===== ========== ================= ==========

The macros draw 17.9 mA in all. The tag field (four tag macros and ``plru``,
8.9 mW) draws 12.7 mA from about 110 x 84 um, which makes it the densest load
and the place to check first. The logic's share comes from the power of the
sustained workload on the final netlist. It is recorded with the first IR run.

Routing
-------

Signals and clocks use M1 to M7, and nothing but the supply uses M8 and M9.
The router starts at M2, because M1 holds the cell pins and the followpins.
Over the macros M1 to M4 are blocked, so every net that crosses the macro
field, the 128-bit record among them, runs on M5 to M7. Clock nets are routed
on M4 to M7.


Timing margins
--------------

Each repair works to more than sign-off asks, by what the next stage was
measured to take back. Sign-off's own hold uncertainty of 8 ps is in the
constraints, and the margins below come on top of it.

================ ======= ============================== ========= ===========================================
Stage            Setup   Hold                           Slew      Source of the size
================ ======= ============================== ========= ===========================================
Clock tree       5 ps    2 ps                           none      the tree stage's own estimate, with global
                                                                  route to follow
Global route     15 ps   4 ps, 14 ps at macro inputs    15%       R06: extraction took 13.4 ps of setup on
                                                                  the worst path, 3 ps of hold, and 13 pins
                                                                  rose past 320 ps. R05: hold at the macro
                                                                  inputs fell 7.6 ps, against at most 2 ps at
                                                                  the registers
Routed repair    5 ps    2 ps                           5%        extracted parasitics, the kind sign-off uses;
                                                                  R11's whole-block reroute took 5.5 ps of
                                                                  setup and left four pins 2 ps over 320 ps
================ ======= ============================== ========= ===========================================

The 4 ps hold margin at global route covers R06's loss of 3 ps with 1 ps to
spare, and the 10 ps added at the macro inputs covers R05's extra loss of
5.6 ps there. The routed repair is followed by a route of the whole block
(see the review's finding H1). In R08 that route left setup at +8.4 ps
against +12.9 ps before the repair, so the repair's own result is not what
sign-off reads until the route is incremental.

The routed repair therefore runs in two rounds. The second round extracts
the first round's rerouted design again and, when setup, hold, slew or a
clock driver still misses, repairs and routes once more; when nothing misses
it keeps the wires and only swaps flavours. In R14 the single round left
hold at -7.5 ps at FF on five scan links; the same repair run once more on
R14's repaired database gave +8.2 ps setup and +1.0 ps hold with no slew
miss, on the flow's extraction, which equalled sign-off's on R14.

The routed repair first swaps cells to the next higher threshold flavour
(SLVT to LVT, LVT to RVT) in three passes, at setup slacks of 400, 250 and
150 ps, leaving clock drivers alone. Cells on one path can spend the same
slack within a pass, so every swapped cell whose slack then falls under 10 ps,
or that drives or feeds a pin over its slew limit, goes back to its flavour,
and the check repeats until no cell goes back. On R08's routed design this
made 6,065 swaps and took 19 cells back, and setup went from +12.9 to +12.7 ps
with the slew misses unchanged at two.

RTL freeze
----------

The RTL is frozen at commit 461fb9b, with ``NUM_ENGINES`` at 6. From there an
RTL change needs a reason from a report, a review or a failing test, and the
outline above stays as it is. The changes made before the freeze and the
reports that called for them are in the commit history and the run records.

Two changes were made after the freeze in commit 011286a, and clock gates
were added for release 1.1. The reason for the gates is the power report of
release 1.0 (run R08, ``runs/r08_power.rst``): 21.8 of the macros' 23.1 mW of
Liberty power is drawn on their clock pins in every cycle, enabled or not
(the log macro is never enabled in the workload window and still draws
2.4 mW), and 2,022 registers load on a condition through a gate in front of
each flop.

=================================== ===================================================== ==========================
Change                              Reason                                                Checked by
=================================== ===================================================== ==========================
The model's same-set flag is        The R04 report: setup -33.5 ps at SS from the flag,   bench, coverage, mutants,
registered in four copies           which drove about 560 selects through a five-level    equivalence and gate
(``flag_copy``), one for each tag   buffer tree. Each copy drives the 128-bit quarter of  simulation of run R05
macro's quarter of the word, so     the merged word and the four hit bits of that macro,
that each drives about 140 selects  and copy 0 also the PLRU field.
A target change rewinds the set     A failing test: an ``ENG_TARGET`` write to an engine  ``engines``, which fails
sequence of a running engine to     running in sequential order skipped three sets, the   on the frozen RTL
the oldest request not sent         requests that the flush dropped, against the rule
                                    that the sequence counts up by one each request.
Each memory wrapper clocks its      The R08 power report: each macro's Liberty puts about bench (16 runs), coverage,
macro through an ICG enabled by     2.4 mW on its clock pin in every cycle, and the       mutants, ``reset_xcheck``,
the macro's own enable (read or     macros are enabled in 0 to 81% of the cycles of the   ``west_east``; equivalence
write for the two-port file). SE    workload window. The macro's enable pins stay as      and gate simulation wait
is tied low, since no macro is in   they were, so it sees the same accesses.              for a sign-off run
a scan chain.
Registers that load together sit    The R08 power report: 2,022 registers load through a  as above
behind one ``clock_gate``: 52       gate in front of the flop, and the register clock
gates over 2,275 flops in           pins draw 8.4 mW. Synthesis fell from 55,439 to
``csr_bank``, ``req_arbiter``,      52,989 cells and from 7,048.6 to 6,796.8 um2.
``shadow_model``, ``req_port``,
``pred_queue`` and
``mismatch_log``. A gate opens in
every cycle in which one of its
registers loaded before.
=================================== ===================================================== ==========================

ECO of releases 1.2 and 1.3
---------------------------

Release 1.2 adds halt on error (see the interface specification, Halt on
error) to release 1.1 as an ECO on release 1.1's final database, the way the
validation stepping takes its late fixes. Release 1.3 is the same ECO with
the counter-clear mend (``eco/rtl_counts.patch``, see the interface
specification, Counters) applied after the halt patch. The RTL, testbench, constraints
and flow scripts of release 1.1 stay as they are, so ``make`` still rebuilds
that database. The RTL and testbench changes are patches in ``eco/``, which
``make`` applies to a copy in ``build/eco/src``. The ECO has its own sign-off
configuration, ``signoff/dace_csg_eco.toml``, with the block's limits, a
``[frozen]`` table on release 1.1's final database, and its own goals.

======================= ============================================================= ====================
Stage                   Work                                                          Result
======================= ============================================================= ====================
patched copy            the patches in ``eco/``, in name order, on a copy of the RTL, ``build/eco/src``
                        testbench and design file
synthesis               the frozen ``flow/synth.tcl`` on the patched RTL              ``1_synth.v``
netlist patch           new registers and the fan-in cones of the changed ones        ``7_1_netlist.odb``
                        copied from that synthesis, dead gates swept, new flops
                        stitched into the nearest chain and hung on a leaf with room
spares, hold, route     spare clusters, flavour swaps and hold buffers, then the      ``7_2_hold.odb``
                        changed nets routed around the stored wires
second round            the same repair on the round's own extraction, kept as it is  ``7_3_repair.odb``
                        when nothing misses
final                   the frozen ``flow/final.tcl``: database, netlist, DEF, GDS,   ``6_final.odb``
                        picture and extraction
======================= ============================================================= ====================

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch. The patched RTL is synthesized with the
frozen script, and every register of the new netlist is compared with the
register of the same name in release 1.1's synthesized netlist: first by
the structure of its fan-in cone, cut at registers, ports, macro outputs and
clock-gate outputs, then, where the structure differs, by a proof that the
two cones compute the same function. New registers and registers whose
function changed get the new cone, copied from the synthesis under new
names, and the start cells that then drive nothing are removed. The ECO
netlist is compared with that synthesis by sign-off's equivalence check.

Spare cells
~~~~~~~~~~~

The ECO places spare clusters so that later fixes of the stepping can be
made in the metal layers alone. The clusters stand on a 20 um grid over the
standard-cell area, in free sites, and no cell of release 1.1 moves. No
cluster is placed over a macro or its halo, or in a channel narrower than
20 um, because the channels between the tag macros hold the way compares and
the hold buffers at the macro pins. The grid is shifted to the offset that
fits the most clusters, which gives 47 on this floorplan.

Each cluster holds eleven approved RVT spares and one tie cell. Every spare
input is tied low through the cluster's tie cell, the flop's clock, scan
input and scan enable included, and every output is left open. The gates
and the tie cells are dont_touch. The flops are not, because a dont_touch
flop stops the clock tree builder, and they belong to no scan chain. An
instance is named ``spare_NN_KIND``, with the clusters numbered from 00 row
by row from the south-west corner, and the tie net of a cluster is
``spare_NN_low``.

=========== =================== =========== ============
Kind        Master              Per cluster In the block
=========== =================== =========== ============
inverter_x1 INVx1_ASAP7_75t_R   1           47
inverter_x4 INVx4_ASAP7_75t_R   1           47
buffer_x2   BUFx2_ASAP7_75t_R   1           47
buffer_x4   BUFx4_ASAP7_75t_R   1           47
nand2       NAND2x1_ASAP7_75t_R 1           47
nor2        NOR2x1_ASAP7_75t_R  1           47
aoi21       AOI21x1_ASAP7_75t_R 1           47
aoi22       AOI22x1_ASAP7_75t_R 1           47
oai21       OAI21x1_ASAP7_75t_R 1           47
oai22       OAI22x1_ASAP7_75t_R 1           47
flop        SDFHx1_ASAP7_75t_R  1           47
tie         TIELOx1_ASAP7_75t_R 1           47
Total                           12          564
=========== =================== =========== ============

Hold margin
~~~~~~~~~~~

Flat timing inside a chip has read hold 4 to 6 ps worse for a block than the
block's own run, so the ECO brings sign-off's hold slack to +6 ps or more at
FF and SS in both modes. The routed result has read 1 to 2 ps below the
repair's own figure, so the first round repairs to 9 ps on the start
database's extraction and the second to 8 ps on the ECO's own. A
threshold-flavour swap keeps the footprint and the pins, so it changes no
wire: every cell on a hold path under the margin, the launching register
included, goes to the next slower flavour (SLVT to LVT, LVT to RVT) where its
setup slack at SS is 40 ps or more, and any swapped cell whose setup slack
then falls under 10 ps goes back. Buffers take what is left. On release
1.1's database, 262 FF endpoints were under 9 ps, and the swaps alone took
hold at FF from +1.0 to +6.2 ps with setup at +8.5 ps.

Incremental route
~~~~~~~~~~~~~~~~~

Only the nets whose pins changed or moved lose their wires. They get route
guides by hand (their pins' routing cells on M1 to M4 and the box around
their pins on M2 to M4), and every other net keeps its wires and its stored
guides. No global route runs in the ECO's sessions, because it would give
new guides to nets whose stored wires the detailed router then reads against
them, and no extraction runs before the route, because extraction rewrites
the stored wires. While the router works, the 135 clock nets that carry the
tree's non-default rule lose it, and they get it back afterwards: with the
rule on, the stored clock wires of release 1.1 read back with about 460
spacing violations that sign-off's checks, which know no such rule, do not
find, and the router's later passes chased them across the block without
converging (``runs/r17_route_proof.rst``). The router runs up to seven
passes and ends early once nothing is left. A violation left on a net that
the ECO routed fails the stage. A net on which the router stops without pin
access (DRT-1231) also loses its wires, and the route runs again.

Round 1 reads the start database's parasitics from
``build/backend/6_final.spef``, and round 2 its own extraction of round 1.
A cell of release 1.1 must not move. Round 1 holds cells at their size
while ``repair_design`` runs (its name test, which looks for ``eco_`` at the
start of the full name, held the patch's cells too, since they sit in their
modules), and its hold repair only adds buffers. Round 2 lets the resizer
size every cell and keeps a new size of an earlier cell only where the wider
cell fits at its place, growing into free sites of its row; elsewhere the
old master goes back and setup is repaired once more with that cell held.
