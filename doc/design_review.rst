Design review
=============

The plan was reviewed before design work began, by reading it against the
requirements, the ASAP7 macro views and their Liberty. Each finding below is
a failing case worked through the plan, with its fix and the test or run
that covers it. A second reading of the plan later added S1 to S6. Run names
are the testbench's plusargs (``+test=NAME``), as listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back dirty evictions bring one record a cycle to a single-port
       prediction memory that the model also writes every second cycle.
     - high
     - Two copies of the prediction queue. The model writes one at A3 and
       the other at A4, and the checker reads the copy not being written.
     - ``evict``, with a record in nearly every cycle, most of them dirty
       evictions
   * - R2
     - A second access to the same set in the next model slot reads stale
       valid and dirty bits, takes the same way again and loses a dirty bit.
     - high
     - The whole merged word and PLRU field, not only the hit vector, are
       taken from the previous access under the registered same-set flag.
     - ``sameset``, with fill then fill, and a store hit then the eviction of
       that way
   * - R3
     - The macro drives new read data at every enabled edge, so A3 saw data
       of another set.
     - high
     - The 512 read bits and the PLRU field are registered in A2. The
       project's own macro models read before write at every enabled edge.
     - ``sameset`` and ``evict``, and every run in gate-level simulation
   * - R4
     - A sequential ID counter wraps past live requests when the cluster is
       slow, and a new prediction overwrites a live one.
     - high
     - IDs come from a busy vector by a forward search from a rotating
       pointer. A timed-out ID stays in use until its record or ``ID_CLEAR``.
     - ``ids``, with every ID in use behind a slow cluster, and a lost record
       that arrives late
   * - R5
     - Macros start with random contents, and a core reset or window change
       leaves stale lines that predict false hits.
     - high
     - Tags and PLRU bits are swept after every core reset and every model
       or hash change, and model and hash writes are refused while engines
       run.
     - ``reset_core`` and ``window``, and the four-state reset simulation
   * - R6
     - A snapshot one cycle after a fill is compared before the fill is
       counted, and two records of one ID in consecutive cycles miss each
       other.
     - high
     - Snapshots are compared at C3 after every earlier update, and the
       per-ID arrival marks are read and written in C3.
     - ``sameset`` and ``evict``, with snapshots right after fills and records
       of one ID in consecutive cycles
   * - R7
     - With straps only on M5, M6, M8 and M9, current from the M9 pins reaches
       the rails only where straps happen to overlap.
     - high
     - Straps on every layer from M5 to M9, with the cut pitches that the
       ASAP7 deck needs. From run R06 the M8 and M9 straps come every
       10.8 um, which took the VDD drop from 3.09% (R05) to 2.75%.
     - sign-off run, grid and ir checks
   * - R8
     - A register behind a closed clock gate sees no edge during reset, so an
       engine enable survives a core reset.
     - medium
     - The clock gate wrapper ORs the synchronized reset into its enable.
     - ``reset_core``, with core resets while every engine runs and a record
       in the first cycle after each
   * - R9
     - A bridge holding register cleared by one side's reset while the other
       side samples it returns zero as valid data.
     - medium
     - The bridge's address, data and reply registers have no reset and load
       only on the handshake.
     - ``reset_step``, with resets of each domain and of both stepped over a
       ring write
   * - R10
     - A ring reset that ends inside a frame makes the node parse data bytes
       as a header.
     - medium
     - A frame is one unbroken run of valid bytes. The node waits for valid
       low after reset and drops a run of the wrong length.
     - ``reset_ring``, which cuts a write after each of its bytes, and
       ``ring``, which sends frames of the wrong length
   * - R11
     - Every macro input needs 50 ps of hold, and a flop's fast clock-to-output
       is about 41 ps, so each of about 900 macro pins needs hold buffers.
     - medium
     - The macro channels leave room for the buffers. From run R05 each
       macro clock pin has a buffer of its own on a tap 80 ps ahead of the
       registers at SS, which covers the hold without buffers on the inputs
       (617 hold buffers at the macro pins in R04, 3 after the change at the
       clock tree stage). From run R06 the global route repair gives the
       macro inputs 10 ps more hold margin than the registers, since their
       slack fell 7.6 ps from global route to extraction in R05.
     - the hold reports of every routed run at the fast corner, and the
       ``slack`` check of sign-off
   * - S1
     - An untracked request's late writeback record arrives after its ID was
       retired and granted again, and is matched against the new request.
     - high
     - Every completion record carries a writeback-follows bit, and every ID,
       tracked or not, retires on that bit.
     - ``ids``, with an untracked writeback 400 cycles after its completion
       while every ID is in use
   * - S2
     - With ``req_ready`` low and IDs free, the arbiter keeps granting and the
       four-entry north buffer overflows, losing requests that the model
       already counted.
     - high
     - A grant takes a north-port credit, returned when the request leaves.
       Four credits cover the loop at one request every two cycles.
     - ``stall``, with the north port stalled for 400 cycles while IDs are
       free
   * - S3
     - After a sweep the model starts empty while the cluster still holds
       lines, and a hash mask change keeps lines placed under the old hash.
     - high
     - Mask writes are treated like window writes. After each sweep the model
       waits for ``CONTROL.arm``, written once the cluster's tracked sets are
       invalid.
     - ``window``, with a window change and new hash masks between traffic
       phases
   * - S4
     - Another requester's fill evicts a tracked line that the model still
       holds, and every later prediction in that set is wrong.
     - medium
     - One polluted mark per tracked set, set by an other-requester record
       and cleared by the sweep. Records of a polluted set get their own
       verdict.
     - ``window``, where another requester fills half of the 256 tracked sets
       before an engine visits every set
   * - S5
     - The 64-bit prediction cannot hold both 29-bit tags, so an error in an
       unstored tag bit of a completion passes.
     - medium
     - The way number is dropped and the request's tag is kept as a CRC-21.
     - ``faults``, with single-bit errors in the low and high tag bits
   * - S6
     - A ring write repeated by the bridge after a core reset restarts an
       engine that the reset had stopped.
     - medium
     - After a core reset the core side answers a request that is already
       high with status 3 and does not execute it.
     - ``reset_step``, with a core reset stepped over a ring write that is
       answered with status 3
