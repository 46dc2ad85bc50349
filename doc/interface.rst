Dace-CSG interface
==================

Dace-CSG sits beside one last-level cache cluster. Its stream engines send
requests to the cluster on the north port, a shadow model of one 16-way slice
predicts the outcome of each request, and the checker compares what the
cluster reports on the west port with those predictions. Every record leaves
on the east port exactly five ``clk_core`` cycles later with a verdict. You
program and read the block over the register ring on the south edge.

This page is what you verify against. Every number that a testbench needs is
given here once.

Ports
-----

All ports except the ring and the resets are synchronous to the rising edge
of ``clk_core``.

================== ===== ===== =========================================================
Port               Dir   Width Function
================== ===== ===== =========================================================
``clk_core``       in    1     core clock, 900 MHz
``clk_ring``       in    1     ring clock, 100 MHz, asynchronous to ``clk_core``
``rst_core_n``     in    1     core-domain reset, active low, asynchronous assertion
``rst_ring_n``     in    1     ring-domain reset, active low, asynchronous assertion
``obs_valid``      in    1     west record valid
``obs_data``       in    128   west record
``ann_valid``      out   1     east record valid
``ann_data``       out   128   east record, ``obs_data`` unchanged
``ann_verdict``    out   4     east verdict
``req_valid``      out   1     north request valid
``req_data``       out   64    north request
``req_ready``      in    1     north request ready
``ring_in_valid``  in    1     ring byte valid, on ``clk_ring``
``ring_in_data``   in    8     ring byte, on ``clk_ring``
``ring_out_valid`` out   1     ring byte valid, on ``clk_ring``
``ring_out_data``  out   8     ring byte, on ``clk_ring``
``scan_en``        in    1     scan shift enable, 0 in functional mode
``scan_in``        in    9     scan chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on ``clk_ring``
``scan_out``       out   9     scan chain outputs
================== ===== ===== =========================================================

``scan_en`` must be 0 in functional operation. In the RTL the scan outputs are
tied low. The chains are stitched during implementation and every chain
inverts, because the scan flip-flops have only an inverted output.

Clocks and resets
-----------------

Both resets are asserted asynchronously at the port and pass through a
two-flop synchronizer in their own domain. Every flip-flop then resets
synchronously, so the clock of a domain must run while its reset is low.

=============== =================================== ===================================
Reset           Minimum low time                    Why
=============== =================================== ===================================
``rst_core_n``  50 ns (45 ``clk_core`` cycles,      the ring side must see the core
                5 ``clk_ring`` cycles)              bridge acknowledge fall and finish
                                                    any reply capture before the core
                                                    side can load a new reply
``rst_ring_n``  50 ns (5 ``clk_ring`` cycles,       the core side must see the bridge
                45 ``clk_core`` cycles)             request fall
=============== =================================== ===================================

A domain is in reset from the fourth rising edge of its clock after its reset
port falls until the fourth rising edge after the port rises. The two-flop
synchronizer and one possibly metastable sample account for the four edges.
Transfers before the first of those edges complete normally.

Shorter pulses are outside the specification. The model's tag sweep runs
after the reset ends, so it does not lengthen the reset.

A reset of the core domain alone does the following.

- Every register in the core domain takes its reset value, as listed in
  `Registers`_. Engines stop, every request ID is free, the counters read 0
  and the log is empty (its contents are kept, the count is 0).
- Records in the checker pipeline are lost. ``ann_valid`` is 0 while the
  core domain is in reset, and stays 0 until the first record accepted after
  the reset reaches the east port.
- ``obs_valid`` is ignored while the core domain is in reset. A record
  sampled at the fifth rising edge of ``clk_core`` after ``rst_core_n``
  rises, or later, is accepted. Records sampled at the four edges before may
  be dropped.
- ``req_valid`` is 0 during reset and stays 0 until the model sweep has ended
  and the model has been armed again (see `Model state`_). A request that was
  offered on the north port but not accepted before the reset is withdrawn.
- A ring access that is still pending when the core domain leaves reset,
  whether it reached the core side before or during the reset, is not
  executed. The core side answers it with status 3 (aborted), and takes a
  new access only after the ring side has withdrawn that request. An access
  that the core had already executed before the reset stays done. An access
  whose last byte arrives up to four ``clk_ring`` cycles before the core
  domain leaves reset can reach the core side only after it, and is then
  executed as usual with status 0.
- The ring node and the ring side of the bridge are not affected.

A reset of the ring domain alone does the following.

- The ring node drops any frame it is receiving or sending. ``ring_out_valid``
  is 0 during the reset. After the reset the node waits until it sees
  ``ring_in_valid`` low before it takes the next frame, so the tail of a frame
  cut by the reset is never parsed as a new frame.
- The ring side of the bridge withdraws a pending access. If the core side
  had already executed it, it stays done and its reply is lost. The ring side
  takes no new access until the core side has withdrawn its acknowledge.
- The core domain is not affected.

When both resets are asserted together, each domain does what is listed
above, and no access is aborted because none can be pending after both.

North port
----------

``req_valid`` and ``req_ready`` form a standard valid and ready handshake. A
request transfers on a rising edge of ``clk_core`` where both are 1. Once
``req_valid`` is 1, it and ``req_data`` hold until the transfer. ``req_ready``
may change in any cycle. No request is ever dropped by the block, however
long ``req_ready`` stays low.

======== ======================================================
Bits     Field
======== ======================================================
[39:0]   line address, physical address bits 45 to 6
[40]     1 for a store, 0 for a load
[44:41]  engine number, 0 to ``NUM_ENGINES`` - 1
[52:45]  request ID, 0 to 255
[63:53]  zero
======== ======================================================

Requests leave in the order in which the model handled them, so the north
port order is the model order. A request ID is in use from the request's
grant until the ID retires (see `Retirement`_). No two requests that are in
use at the same time carry the same ID.

The model accepts one request every two ``clk_core`` cycles, 450 million per
second, whatever the number of engines, as long as the engines have
requests, an ID is free and the north port accepts. The engines are served
round robin.

West records
------------

A record is accepted in each cycle in which ``obs_valid`` is 1. There is no
ready signal, and records may arrive in every cycle. The record kind is in
bits [2:0].

==== ================= ================================================================
Kind Name              Meaning
==== ================= ================================================================
0    fill              the request missed and its line was filled
1    hit               the request hit
2    writeback         a dirty victim line was written back for the request
3    snapshot          the cluster's performance counters
4    other             another requester filled a line in this cluster
5-7  reserved          malformed
==== ================= ================================================================

Fill and hit records are called completion records.

========== ============================= =========================== ============================
Bits       Completion (kinds 0 and 1)    Writeback (kind 2)          Other requester (kind 4)
========== ============================= =========================== ============================
[2:0]      kind                          kind                        kind
[3]        a writeback follows           ignored                     ignored
[11:4]     request ID                    request ID                  ignored
[51:12]    line address PA[45:6]         victim line address         line address PA[45:6]
[127:52]   not checked                   not checked                 not checked
========== ============================= =========================== ============================

Bit 3 of a completion record is set by the cluster when a writeback record
belongs to the same request, for a tracked or an untracked request alike.

A snapshot record carries three 32-bit counts of this block's requests, as
counted by the cluster: fills in [63:32], hits in [95:64] and writebacks in
[127:96]. Bits [31:3] are not checked. The cluster must send every record
that a snapshot counts before that snapshot, and must send the record of another requester
for a set before any record of an engine request that the cluster handled
after that requester's fill.

East records
------------

A record accepted at the west port appears on the east port exactly five
cycles later: if it is sampled at rising edge *n*, ``ann_valid`` is 1 from
edge *n* + 5 for one cycle, with ``ann_data`` equal to the accepted
``obs_data`` and the verdict in ``ann_verdict``. Records keep their order.
``ann_data`` and ``ann_verdict`` are undefined while ``ann_valid`` is 0.

======= ===================== ================================================================
Code    Verdict               Meaning
======= ===================== ================================================================
0x0     match                 a tracked request's record that agrees with its prediction
0x1     untracked             an untracked request's record whose address agrees
0x2     other                 a record of another requester
0x3     snapshot match        all three snapshot counts agree
0x4     polluted              a tracked request whose set another requester has filled
0x8     hit mismatch          a fill where a hit was predicted, or a hit where a fill was
0x9     address mismatch      the completion's line address differs from the request's
0xA     writeback mismatch    a writeback that was not predicted, went to another line,
                              or disagrees with bit 3 of the completion
0xB     snapshot mismatch     a snapshot count differs from the checker's count
0xC     unknown ID            the record's ID is not in use
0xD     duplicate             a second completion, or a second writeback, for one ID
0xE     malformed             reserved kind
======= ===================== ================================================================

Codes 0x5, 0x6 and 0xF are never used. Code 0x7 marks a timeout entry in the
log and never appears on the east port. Every verdict of 0x8 or above is a
mismatch: it is counted in ``MISMATCH_COUNT`` and written to the log.

Predictions
-----------

The model keeps one prediction for each request ID, written when the request
passes the model. A prediction holds these fields.

=========== ===== =================================================================
Field       Width Content
=========== ===== =================================================================
tracked     1     the request falls in the tracked slice and window
hit         1     the model predicts a hit
writeback   1     the model predicts a writeback of a dirty victim
set         11    the request's set index PA[16:6]
victim tag  29    the tag of the predicted victim, when writeback is 1
tag check   21    the CRC of the request's tag PA[45:17], defined below
=========== ===== =================================================================

The tag check is the CRC-21 of the 29-bit tag, shifted in from bit 28 down to
bit 0, with polynomial 0x102899 (x^21 + x^20 + x^13 + x^11 + x^7 + x^4 + x^3 + 1),
an initial value of 0, no reflection and no final inversion. For a 29-bit tag
*t* it is the remainder of *t* times x^21 divided by the polynomial. A
completion's address agrees with its request when its set index equals the
stored set and the CRC-21 of its tag equals the stored tag check.

Checking a record
~~~~~~~~~~~~~~~~~

Records are judged one at a time in arrival order, and each record sees every
change made by the records before it, even one that arrived in the previous
cycle. For a completion record with ID *i* the first rule that applies gives
the verdict.

#. *i* is not in use: unknown ID.
#. A completion for *i* has already arrived: duplicate.
#. The address does not agree: address mismatch.
#. The request is untracked: writeback mismatch if bit 3 is 0 and a writeback
   record for *i* has already arrived, otherwise untracked.
#. The request's set is polluted: polluted.
#. A fill where hit is predicted, or a hit where hit is not predicted: hit
   mismatch.
#. Bit 3 differs from the predicted writeback: writeback mismatch.
#. Otherwise: match.

For a writeback record with ID *i*:

#. *i* is not in use: unknown ID.
#. A writeback for *i* has already arrived: duplicate.
#. The request is untracked: writeback mismatch if the record's set index
   differs from the stored set, otherwise untracked.
#. The request's set is polluted: polluted.
#. Writeback is not predicted, or the record's line address differs from the
   victim line (victim tag and stored set): writeback mismatch.
#. Otherwise: match.

An other-requester record gets verdict other. If its line address lies in the
tracked slice and window, it marks that set polluted. A set stays polluted
until the next model sweep. A record judged while a sweep runs marks no set,
so invalidate the cluster's sets in the new window after the sweep has ended.
A snapshot record gets snapshot match or snapshot mismatch, and a record of a
reserved kind gets malformed. These three kinds do not look at bits [11:4].

Retirement
~~~~~~~~~~

A completion or writeback record with an unknown-ID verdict changes nothing.
Any other such record marks its kind as arrived for its ID. An ID retires
when its completion has arrived and either its bit 3 was 0 or its writeback
has arrived. Retirement frees the ID and clears its arrival marks, so a later
record with the same ID gets unknown ID until the ID is granted again. A
record in the next cycle already sees the retirement.

A duplicate completion leaves the ID's arrival marks as the first completion
set them, and in particular does not change the recorded bit 3. Two records
of one ID in consecutive cycles are both counted. A writeback
may arrive before or after its completion, and completions of different IDs
may arrive in any order.

Timeouts
~~~~~~~~

When ``AGE_LIMIT`` is not 0, an ID that stays in use too long is logged once
with verdict 0x7 and counted in ``TIMEOUT_COUNT``. With *T* = 64 times
``AGE_LIMIT`` cycles, the entry is written when the ID has been in use for
more than *T* and at most 2 *T* + 512 cycles. An ID that is in use when
``AGE_LIMIT`` is written times out at most 2 *T* + 512 cycles after the write.
A timeout is counted even when the log is full. The window holds while
mismatch entries leave the log free in at least half the cycles, because a
mismatch entry goes first. The ID stays in use, so a late record is still
judged against its own prediction. Writing the ID to ``ID_CLEAR`` frees it.

Counters
~~~~~~~~

The checker counts accepted records by kind, whatever their verdict. A record
sampled at the west port at rising edge *n* is counted by kind at edge *n* + 3
and, with a verdict of 0x8 or above, in ``MISMATCH_COUNT`` at edge *n* + 4.
The fill, hit and writeback counts are the ones that a snapshot is compared
with, and each includes every record accepted before the snapshot. A counter
clear written through the ring in the same cycle as an update leaves the
counter at 0. The edge after a clear takes no mismatch count, so a clear drops
both counts of a record or neither.

Halt on error
~~~~~~~~~~~~~

From release 1.2 on, the block can stop sending requests at the first
failure, so that the log and the counters show the cluster's state close to
it. Release 1.1 has no halt.

``HALT_CONTROL`` selects the events that halt the block. With bit 0 set,
every record with a verdict of 0x8 or above is an event, also one whose
count a counter clear drops. With bit 1 set, every timeout entry is
an event, which is every timeout counted in ``TIMEOUT_COUNT``, even when the
log is full. An event counts when its enable bit is set at the edge at which
the event is counted. An event sets the halted flag, which reads as
``STATUS`` bit 5. With both enable bits at 0, their reset value, the flag is
never set and the block works exactly as release 1.1 does. Clearing an
enable bit does not clear a flag that is already set.

The flag is set one edge after the event is counted. A record sampled at the
west port at rising edge *n* gets its verdict and its kind count in the
checker at edge *n* + 3, is counted in ``MISMATCH_COUNT`` and logged at edge
*n* + 4, and sets the flag at edge *n* + 5, the edge at which it appears on
the east port. A ``STATUS`` read executed after that edge reads bit 5 as 1.

While the flag is set, the arbiter grants no request. The last grant comes
at the latest at the edge at which the flag is set, which for a record is
edge *n* + 5, two cycles after its verdict. Every request granted up to that
edge completes as usual.

- A request already offered on the north port keeps ``req_valid`` and
  ``req_data`` until it is accepted.
- The other granted requests follow in model order. At most four requests
  transfer on the north port after the edge at which the flag is set,
  because no more than four can be between the arbiter and the port.
- With ``req_ready`` at 1 throughout, a request granted at edge *g* is
  offered from edge *g* + 5, so no request is offered after edge *n* + 10.

The flag does not affect the checker. It goes on judging, counting and
logging every record, and forwards each one to the east port five cycles
after it was sampled. IDs retire and time out as before, and a later event
while the flag is set is counted and logged as usual.

``ENG_ISSUED`` and ``ENG_COUNT`` count grants, so each grant is counted at
the edge after it, *n* + 6 at the latest. ``REQUEST_COUNT`` goes on counting
the granted requests as they transfer on the north port. Once they have all
left, which ``STATUS`` bit 4 shows, the three registers keep their values
until the flag is cleared. An engine keeps its run bit and its next request,
and sends that request after the resume. An engine whose ``ENG_COUNT``
reaches 0 at its last grant clears its run bit as usual.

Writing 1 to ``CONTROL`` bit 3 (resume) clears the flag, and the arbiter
grants again from its next decision. A resume while the flag is clear does
nothing. If an event would set the flag at the same edge at which a resume
clears it, the event wins and the flag stays set. A core reset clears the
flag and ``HALT_CONTROL``. A ring reset alone changes neither.

Shadow model
------------

Addresses
~~~~~~~~~

A line is 64 bytes. The set index is PA[16:6] and the tag is PA[45:17]. The
slice number has four bits. Bit *s* is the parity of PA[45:6] masked by the
40-bit ``HASH_MASK`` *s*, where mask bit *k* selects PA[6 + *k*].

A request is tracked when its slice number equals ``MODEL_SELECT.slice`` and
PA[16:14] equals ``MODEL_SELECT.window``. The model tracks those 256 sets,
each 16 ways of a tag, a valid bit and a dirty bit, and a 15-bit tree
pseudo-LRU state per set.

Prediction rule
~~~~~~~~~~~~~~~

For a tracked request the model looks up its set.

- If a valid way holds the tag, the request hits that way. A store sets the
  way's dirty bit, and a load leaves it.
- Otherwise it misses. The victim is the lowest-numbered invalid way, or the
  pseudo-LRU way when all 16 are valid. A writeback is predicted when the
  victim is valid and dirty, with the victim's tag. The way then holds the
  new tag, valid, and dirty for a store or clean for a load.
- In both cases the accessed way becomes the most recently used.

An untracked request changes nothing and is predicted untracked.

The pseudo-LRU state has node bits 0 to 14, node 0 at the root and the
children of node *n* at 2 *n* + 1 (ways below, lower half) and 2 *n* + 2
(upper half). To find the pseudo-LRU way, start at node 0 and take the lower
child where the bit is 0 and the upper child where it is 1. After four steps
you reach node *m*, 15 to 30, and the way is *m* - 15. To mark way *w* as
most recently used, walk from the root towards *w* and set each node's bit so
that it points away from *w*: 1 when *w* is in the lower half, 0 when it is in
the upper half.

Two requests to one set or one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests are handled strictly one after another in model order, and each
sees every change made by the one before it, even when they are to the same
set in consecutive model slots. So a second request to a line that the first
one filled is predicted to hit, and a store hit followed by a miss that
evicts that way predicts the writeback. A request that repeats the line of
the request before it while that line is still being filled (a fill race)
is predicted to hit. The cluster is expected to report it as a hit.

Model state
~~~~~~~~~~~

The model clears its tags and pseudo-LRU state (a sweep, 256 cycles) after
every core reset and after every accepted write of ``MODEL_SELECT`` or a
``HASH_MASK`` register. The sweep also clears the polluted marks. After the
sweep the model waits until ``CONTROL.arm`` is written, and no engine issues
until then. Arm the model only after the cluster's sets in the new window have
been invalidated after the sweep has ended and every earlier request of this
block has completed, because the model starts from invalid lines.

Writes to ``MODEL_SELECT`` and to the ``HASH_MASK`` registers are accepted
only while every engine's run bit is 0 and no request is between the
arbiter and the north port. Otherwise the write is refused with reply status
2 and changes nothing.

Stream engines
--------------

Each engine makes requests for one target slice. For each request it forms
the set index and the tag, hashes the line address, and flips tag bits by the
correction vectors so that the hash equals the target.

- Set index: ``(SET_BASE & ~SET_MASK) | (sequence & SET_MASK)``, where the
  sequence counts up by one each request in sequential mode and is taken from
  the engine's LFSR in random mode. The sequence starts at 0 after a core
  reset and continues across stops, seed writes and target changes.
- Tag before correction: ``(TAG_BASE & ~TAG_MASK) | (random & TAG_MASK)``,
  from the engine's LFSR.
- Correction: with *d* the hash of that address XOR the target slice, the tag
  is XORed with the correction vector *s* for each bit *s* set in *d*.
- Kind: a store when the engine's 8-bit random value is below
  ``STORE_RATIO``.
- Repeat: when another 8-bit random value is below ``REPEAT_RATIO``, the
  request repeats the line of the engine's previous request, with a new kind.
  The first request after the run bit was 0, after a seed write or after a
  change of ``ENG_TARGET`` is never a repeat, so a repeat never crosses a
  hash-mask or target change. A repeat may follow a write of ``ENG_SET``,
  ``ENG_TAG_BASE`` or ``ENG_TAG_MASK``.

A write of ``ENG_SET``, ``ENG_TAG_BASE``, ``ENG_TAG_MASK`` or the set order
and ratio fields of ``ENG_CTRL`` to a running engine applies from the next
request that the engine builds, and up to three requests already built are
sent with the old fields. A stop, a seed write or a target change discards
them.

Each correction vector *s* changes only tag bits and flips exactly slice bit
*s* of the hash. The hash solver computes them after every accepted mask
write, in under 64 cycles. If the tag bits of the four masks are not linearly
independent, no such vectors exist: ``STATUS.hash_ok`` is 0, and no engine
issues until the masks are changed. Every request that an engine sends while
``STATUS.hash_ok`` is 1 therefore hashes to the engine's target slice.

When ``ENG_COUNT`` is not 0, it counts down by one for each request that the
engine sends, and the engine clears its own run bit when it reaches 0.

Register ring
-------------

Frames
~~~~~~

The ring carries bytes on ``ring_in_data`` and ``ring_out_data``. A frame is
one unbroken run of cycles with ``ring_in_valid`` at 1, followed by at least
one cycle at 0. Multi-byte fields are sent most significant byte first.

=========== ======================================== ======
Frame       Bytes                                    Length
=========== ======================================== ======
read        hop, 0x01, address (2)                   4
write       hop, 0x02, address (2), data (4)         8
reply       0xFF, status, data (4)                   6
=========== ======================================== ======

The hop byte of a request is 0x00 to 0xFE. A node that receives a request
with hop 0 executes it and sends a reply. A request with another hop count
is sent on with the hop count lowered by 1, and a reply is sent on
unchanged. A frame of the wrong length for its first two bytes, or with an
unknown command, is dropped and not sent on. Keep one frame on the ring at a
time. A frame that arrives while the node is still handling the previous one
is dropped.

While neither domain is in reset, a frame that a node sends starts at most
64 ``clk_ring`` cycles after the last byte of the frame that caused it, and is one unbroken run of
``ring_out_valid``. The data of a write reply is 0.

====== ===============================================================
Status Meaning
====== ===============================================================
0      done
1      no register at this address
2      refused, a model or hash write while an engine runs
3      aborted by a core reset, not executed
====== ===============================================================

Register reads have no side effects, so you can repeat a read that got no
reply. Writes of the same value can also be repeated, apart from the
write-one actions in ``CONTROL`` and ``ID_CLEAR``.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Bits that are not listed
read 0 and ignore writes. A write to a read-only register is ignored and
answered with status 0. An address that is not a multiple of 4, or that holds
no register, is answered with status 1. W1 and WO registers read 0.

======== =================== ==== ======== =======================================================
Address  Name                Type Reset    Fields
======== =================== ==== ======== =======================================================
0x0000   ``INFO``            RO   note 1   [7:0] ``NUM_ENGINES``, [15:8] version
0x0004   ``CONTROL``         W1   0        [0] arm, [1] clear counters, [2] clear log,
                                           [3] resume
0x0008   ``STATUS``          RO   note 2   [1:0] model state, [2] hash_ok, [3] solver busy,
                                           [4] pipeline empty, [5] halted
0x000C   ``MODEL_SELECT``    RW   0        [3:0] slice, [6:4] window
0x0010   ``AGE_LIMIT``       RW   0        [15:0] timeout unit count, 0 disables
0x0014   ``ID_CLEAR``        WO   n/a      [7:0] request ID to free
0x0018   ``OUTSTANDING``     RO   0        [8:0] number of IDs in use
0x0020   ``HASH_MASK_LO`` 0  RW   note 3   mask bits 31 to 0 (PA[37:6]); masks 1 to 3 at
                                           0x0028, 0x0030, 0x0038
0x0024   ``HASH_MASK_HI`` 0  RW   note 3   [7:0] mask bits 39 to 32 (PA[45:38]); masks 1 to 3 at
                                           0x002C, 0x0034, 0x003C
0x0040   ``CORRECTION`` 0    RO   note 3   [28:0] correction vector, tag bits; 1 to 3 at 0x0044 to
                                           0x004C
0x0050   ``HALT_CONTROL``    RW   0        [0] halt on mismatch, [1] halt on timeout
0x0080   ``FILL_COUNT``      RO   0        fill records
0x0084   ``HIT_COUNT``       RO   0        hit records
0x0088   ``WRITEBACK_COUNT`` RO   0        writeback records
0x008C   ``OTHER_COUNT``     RO   0        other-requester records
0x0090   ``SNAPSHOT_COUNT``  RO   0        snapshot records
0x0094   ``MISMATCH_COUNT``  RO   0        records with a verdict of 0x8 or above
0x0098   ``TIMEOUT_COUNT``   RO   0        timeout entries
0x009C   ``LOG_COUNT``       RO   0        [8:0] entries in the log
0x00A0   ``LOG_OVERFLOW``    RO   0        entries lost because the log was full
0x00A4   ``REQUEST_COUNT``   RO   0        requests sent on the north port
0x0100   engine registers    RW   0        engine *e* at 0x0100 + 0x20 *e*, below
0x0800   log entries         RO   note 4   entry *i* at 0x0800 + 8 *i*, low word then high word
======== =================== ==== ======== =======================================================

Note 1: ``INFO`` reads ``NUM_ENGINES`` in [7:0] and the version in [15:8],
which is 2 from release 1.2 on. Release 1.1 reads version 1. It has no
``HALT_CONTROL`` (0x0050 is answered with status 1), ignores ``CONTROL``
bit 3 and reads ``STATUS`` bit 5 as 0.
Note 2: after a core reset ``STATUS`` reads model state 0 (sweep), halted 0,
and hash_ok, solver busy and pipeline empty as they are.
Note 3: mask *s* resets to the single bit 11 + *s*, which selects PA[17 + *s*],
so the hash is solvable after reset.
Note 4: entries that were never written read undefined data.

Model state 0 is the sweep, 1 is waiting for ``CONTROL.arm`` and 2 is armed.
``STATUS`` bit 4 is 1 when the arbiter has no grant in flight, the model
pipeline is empty and the north port's buffer is empty, all together.
``REQUEST_COUNT`` counts a transfer on the north port at the edge after it.
Writing 1 to ``CONTROL.arm`` in any other state does nothing. The counter
clear sets every count from 0x0080 to 0x00A4 to 0 apart from ``LOG_COUNT``
and ``LOG_OVERFLOW``, which the log clear sets to 0.

Engine registers, at offset from the engine's base:

====== ================= ====================================================================
Offset Name              Fields
====== ================= ====================================================================
0x00   ``ENG_CTRL``      [0] run, [1] random set sequence, [15:8] ``STORE_RATIO``,
                         [23:16] ``REPEAT_RATIO``
0x04   ``ENG_TARGET``    [3:0] target slice
0x08   ``ENG_SET``       [10:0] ``SET_BASE``, [26:16] ``SET_MASK``
0x0C   ``ENG_TAG_BASE``  [28:0] ``TAG_BASE``
0x10   ``ENG_TAG_MASK``  [28:0] ``TAG_MASK``
0x14   ``ENG_SEED``      LFSR seed, loaded when written; reads the value written, and a seed of 0
                         loads 1
0x18   ``ENG_COUNT``     requests left, 0 for no limit
0x1C   ``ENG_ISSUED``    RO, requests sent since reset
====== ================= ====================================================================

Log entries
~~~~~~~~~~~

Each mismatch and each timeout writes one 64-bit entry at index
``LOG_COUNT``, which then counts up. When 256 entries are held, further
entries are counted in ``LOG_OVERFLOW`` and not written.

======== ====================================================
Bits     Field
======== ====================================================
[3:0]    verdict
[6:4]    record kind, 0 for a timeout
[15:8]   request ID
[55:16]  the record's line address bits, 0 for a timeout
[63:56]  zero
======== ====================================================

The request ID and line address fields hold ``obs_data[11:4]`` and
``obs_data[51:12]`` whatever the record kind.

Accesses that meet
~~~~~~~~~~~~~~~~~~

============================================== =================================================
Case                                           Outcome
============================================== =================================================
two requests to one set in consecutive slots   the second sees the first's update
a request repeating a line still being filled  predicted hit
a record and its own prediction                the record always follows its request on the
                                               north port, so the prediction is in place
two records of one ID in consecutive cycles    both counted, the second sees the first
completion and writeback of one ID             either order, retirement after both
completions of different IDs                   any order
ring counter clear and a record update         the clear wins, the counter reads 0
halt event and ``CONTROL.resume`` in one cycle the event wins, the halted flag stays set
ring ``ID_CLEAR`` and a record of that ID      the record is judged first, then the ID is freed
log write by a record and a log read           the read waits, the entry is written first
timeout entry and a mismatch entry             the mismatch entry first, the timeout one cycle later
model or hash write while engines run          refused with status 2
ring access pending at a core reset            aborted with status 3, not executed, unless it
                                               reaches the core side only after the reset
                                               (then executed with status 0)
============================================== =================================================
