Design review
=============

The plan was reviewed before design work began, by reading it against the
requirements, the ASAP7 macro views and their Liberty. Each finding below is
a failing case worked through the plan, with its fix and the test or run
that covers it. A second reading of the plan later added S1 to S6, a
reading of release 1.0 added H1 to H5, a reading of release 1.1 added J1 to
J5, and a review of the release 1.2 plan added E1 to E5. Run names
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
   * - H1
     - The routed repair destroys every signal wire and routes the block
       again after adding a few cells, which moved setup from +12.9 to
       +8.4 ps in R08 and would outdate every view after a metal fix.
     - high
     - Reroute only the nets whose pins changed or moved, with an
       incremental global route, then extract and repair once more.
     - Release 1.2's ECO route (J3): in R18 the two rounds routed 389 and
       15 nets around the stored wires, 812 nets changed in all against
       56,368, and sign-off read 0 router and DRC violations
       (``runs/r18_release.rst``). Release 1.1's own routed repair stage
       is frozen as released and still routes the whole block. Earlier
       attempts: 986 nets on R08's database (2.08 million violations and a
       crash), 72 nets on R10's (1.9 million), ``runs/r17_route_proof.rst``
       for the cause.
   * - H2
     - Release 1.0 names a commit whose README and record describe run R05,
       and its release and record runs came from another database.
     - high
     - The README keeps a table of releases with the commit built, the first
       commit that describes it, the run and the verdict. From 1.1 on,
       ``make signoff``, ``--record`` and ``make release`` come from one
       database of one clean checkout with the lock check.
     - The releases table in the README
   * - H3
     - Scan chains are ordered by position before the clock tree, so
       neighbours hang on branches up to 60 ps apart and scan shift takes
       1,017 of the 1,585 hold buffers at the clock tree.
     - medium
     - After the tree is built, each chain is ordered again by clock leaf,
       latest leaf first, nearest leaf within 5 ps of the latest.
     - The clock tree stage on R08's placement: 597 hold buffers, 60 of them
       on scan inputs (``scripts/hold_classes.tcl``)
   * - H4
     - The plan and the integration notes gave the 3% IR-drop limit on two
       supplies, 18.9 mV and 21 mV.
     - medium
     - Both give the basis that sign-off computes, 3% of the typical
       corner's 0.7 V (21 mV), and the block's share of the chip's budget.
     - The plan (Power grid) and the integration notes (Power)
   * - H5
     - The routed repair works to 0 ps setup and 2 ps hold before a full
       reroute, so sign-off reads a different result.
     - medium
     - The margins stay in the flow and are derived in the plan. With H1's
       incremental route the repair's result would be what sign-off reads.
     - Partly. The routed repair runs a second round on the first round's
       rerouted and extracted design; in run R15 the first round left hold
       at -7.5 ps at FF and the second ended at +8.2 ps setup and +1.0 ps
       hold, the figures sign-off then read (``runs/r15_release.rst``). Each
       round still routes the whole block (H1).
   * - J1
     - The locked list of open items took only ``dace_csg:`` keys, so the own
       hold-buffer miss of release 1.1 (1,919 against 1,317) could not be
       listed and ``make signoff`` ended in an error after SIGNOFF PASS.
     - high
     - The locked list is one row ``*``. The miss stands in
       ``signoff/pending`` under the count's own key, ``hold_buffers``, and
       a listed miss no longer stops ``make``.
     - ``signoff lock`` with the row in place; the release run's open items
       and the exit of ``make signoff``
   * - J2
     - Sign-off reads +1.0 ps of hold at FF, and chip flat timing has read
       hold 4 to 6 ps worse for a block than its own run.
     - high
     - The ECO brings hold to +6 ps or more at FF and SS in both modes,
       flavour swaps of the path cells first, buffers after.
     - Goals on sign-off's four hold figures in the ECO's configuration
   * - J3
     - Each routed repair round still destroys all 56,276 signal wires and
       routes the whole block again.
     - high
     - Prove an incremental route on one small edit first, then route the
       ECO with it.
     - The routing proof (``runs/r17_route_proof.rst``) and
       ``nets_rerouted`` in the frozen check
   * - J4
     - The block has no spare cells, so any fix in the stepping needs new
       base layers.
     - medium
     - Spare clusters on a 20 um grid in free sites, placed by the ECO.
     - The frozen check (no start cell moved) and the spare list in the
       integration notes
   * - J5
     - The 24-register leaves read 50.9 ps of clock slew against 60 ps, so a
       new flop on such a leaf can break the limit.
     - medium
     - The ECO's new flops hang on leaves with room.
     - Sign-off's clock slew on the ECO database
   * - E1
     - The make rule of release 1.1 ends on the own hold-buffer count, so the
       ECO, its sign-off and its views would never run.
     - high
     - ``make signoff`` builds release 1.1 to its final database without
       signing it off again, and a listed miss does not stop it.
       ``make signoff-base`` keeps the release 1.1 rule.
     - The release 1.2 run reaching the ECO's sign-off
   * - E2
     - On the slower machine release 1.1 alone took 6 h 33 min, so its
       sign-off, the ECO, a second sign-off and the views would not fit one
       session.
     - high
     - No second sign-off of release 1.1, and a time budget for the ECO
       stages measured on the slower machine.
     - The stage times in the release 1.2 record
   * - E3
     - Incremental routes on this block ended with millions of router
       violations, and only whole-block routes have worked.
     - high
     - Prove the method on about 40 hold buffers on the start database, then
       use it for the ECO.
     - ``runs/r17_route_proof.rst``, then ``nets_rerouted`` of the release
       1.2 run
   * - E4
     - A repair to +5 ps reads about +4 ps at sign-off, since the routed
       result has read 1 to 2 ps below the repair's figure.
     - medium
     - A goal of +6 ps at sign-off, a repair margin of 9 ps, flavour swaps
       first since they change no wire, and a count of the FF endpoints
       under the margin before the route.
     - The goals and the endpoint count in the release 1.2 record
   * - E5
     - The ``ring`` run reads and writes 0x001C and expects the no-register
       status, so a register there would fail an existing check.
     - medium
     - ``HALT_CONTROL`` sits at 0x0050, which no run probes, and ``INFO``
       reads version 2 from release 1.2 on.
     - The existing runs on the patched RTL, changed only in the version that
       ``INFO`` reads, and the new ``halt`` run
