Snoop-filter slice interface
============================

The slice ``sf_slice`` is seen through four interfaces: the home-node request and
response channels, the back-invalidation channel, the register port on its own
clock, and the scan ports. This note gives everything that a bench or an
integrator can observe at those ports. Edges are counted from the acceptance edge
E0, the ``clk`` edge at which ``req_valid`` and ``req_ready`` are both high.

Ports
-----

=====================  =====  =====  ==========  ==============================================
Port                   Dir    Width  Clock       Meaning
=====================  =====  =====  ==========  ==============================================
``clk``                in     1                  900 MHz slice clock
``rst_n``              in     1      async       clk-domain reset, active low
``req_valid``          in     1      clk         request offered
``req_ready``          out    1      clk         slice takes a request at this edge if valid
``req_addr``           in     34     clk         line address
``req_opcode``         in     2      clk         0 read-shared, 1 read-unique, 2 evict, 3 lookup
``req_cluster``        in     2      clk         requesting cluster
``req_id``             in     8      clk         returned with the response
``rsp_valid``          out    1      clk         one response this cycle, no backpressure
``rsp_hit``            out    1      clk         line tracked before the update
``rsp_presence``       out    4      clk         clusters that may hold the line, before the update
``rsp_unique``         out    1      clk         one cluster may hold it modified, before the update
``rsp_id``             out    8      clk         the request's ``req_id``
``slice_id``           in     2      clk         strap, equals ``addr[1:0]`` of every line of the slice
``binv_valid``         out    1      clk         back-invalidation offered
``binv_ready``         in     1      clk         home node takes it at this edge if valid
``binv_addr``          out    34     clk         victim line address
``binv_mask``          out    4      clk         clusters to invalidate
``binv_ack``           in     1      clk         one pulse per back-invalidation, in send order
``cfg_clk``            in     1                  200 MHz register clock, asynchronous to ``clk``
``cfg_rst_n``          in     1      async       cfg-domain reset, active low
``cfg_req``            in     1      cfg_clk     four-phase request
``cfg_ack``            out    1      cfg_clk     four-phase acknowledge
``cfg_write``          in     1      cfg_clk     1 write, 0 read
``cfg_addr``           in     4      cfg_clk     word address
``cfg_wdata``          in     32     cfg_clk     write data
``cfg_rdata``          out    32     cfg_clk     read data, valid while ``cfg_ack`` is high
``scan_en``            in     1                  scan shift enable, 0 in functional mode
``scan_in``            in     8                  chain inputs (7 clk chains, then the cfg_clk chain)
``scan_out``           out    8                  chain outputs
=====================  =====  =====  ==========  ==============================================

``req_ready``, ``rsp_*``, ``binv_valid``, ``binv_addr``, ``binv_mask`` and
``cfg_ack`` and ``cfg_rdata`` come straight from flops. ``req_ready``,
``rsp_valid`` and ``binv_valid`` are also forced low while ``rst_n`` is low, and
``cfg_ack`` while ``cfg_rst_n`` is low, so that no transfer completes in the
cycles before the synchronized reset arrives. ``rst_n`` does not force
``cfg_ack`` low. It changes only at ``cfg_clk`` edges (see Resets).

Line address
------------

========  ======================================================
Bits      Use
========  ======================================================
1:0       slice select, not stored and not checked
2         bank
10:3      row in the bank's macros (the set within the bank)
33:11     23-bit tag
========  ======================================================

``binv_addr[1:0]`` is ``slice_id`` as registered from the strap.

Requests and responses
----------------------

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` is registered and never depends on ``req_valid``. It is high
only while both bank queues can take a request, and it is low from reset until
the initialization walk after it has ended.

Every accepted request gets exactly one response, with ``rsp_valid`` high for one
cycle. The home node has no ready and must sink one response per cycle. The state
returned is the state found before the request's own update:

=========================  ========  ===============  ==========  ===========================================
Case                       rsp_hit   rsp_presence     rsp_unique  Update
=========================  ========  ===============  ==========  ===========================================
read-shared, hit           1         found            found       requester added, unique cleared
read-shared, miss          0         0000             0           allocate {requester}, unique 0
read-unique, hit           1         found            found       presence {requester}, unique 1
read-unique, miss          0         0000             0           allocate {requester}, unique 1
evict, hit                 1         found            found       requester removed; no presence frees the entry
evict, miss                0         0000             0           none
lookup, hit or miss        as above  as above         as above    none
no healthy match, set has  1         1111             0           read-shared allocates presence 1111, unique 0;
an uncorrectable word                                             read-unique allocates {requester}, unique 1;
                                                                  evict and lookup change nothing
=========================  ========  ===============  ==========  ===========================================

- A write is made only when something changes. An evict by a cluster that is not
  in presence changes nothing.
- Allocation takes the first free allocatable way of the set (lowest way number).
  When none is free, a pseudo-random allocatable way is chosen and its entry
  becomes a victim for the back-invalidation channel. Which way is chosen is free
  for verification. A bench learns it from ``binv_addr``.
- A way whose word is uncorrectable never matches, is never free and is never
  a victim.
- Without contention the response is sampled by the home node at E6, six cycles
  after acceptance. The requirement allows seven.

Responses to one line leave in request order. Responses of one bank leave in
acceptance order. Responses of the two banks may pass each other, and the ID
tells them apart.

Back-invalidation channel
-------------------------

Victims leave on ``binv_valid``, ``binv_addr`` and ``binv_mask`` in the order in
which they entered the back-invalidation table. A transfer happens at an edge
where ``binv_valid`` and ``binv_ready`` are both high. ``binv_valid`` stays high
with the same address and mask until it is taken.

- ``binv_ack`` carries one single-cycle pulse for each back-invalidation taken,
  in send order. An acknowledge frees the oldest sent entry.
- An acknowledge that arrives with no sent entry waiting is ignored and counted
  in STATUS.
- A back-invalidation is offered only after every response that the slice
  produced up to the edge at which its victim was chosen has left the response
  port. That count includes the response of the operation that chose it and the
  other bank's response at the same edge.
- Victims of one edge enter the table bank 0 first. Within a bank, a drain step's
  entry from way 2p goes ahead of the one from way 2p+1.
- The outputs come from a register beside the north pins. The table holds 48
  entries.

Register port
-------------

The registers live in the clk domain. An access is a four-phase handshake on
``cfg_clk``:

1. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They must stay stable until ``cfg_ack`` is high.
2. The slice captures them, performs the access in the clk domain and raises
   ``cfg_ack`` with ``cfg_rdata`` holding the addressed register's value as read
   in the access cycle, before a write takes effect. This holds for writes too.
3. The requester drops ``cfg_req``.
4. The slice drops ``cfg_ack`` at the first ``cfg_clk`` edge that samples
   ``cfg_req`` low. The next access may raise ``cfg_req`` after that. The slice
   starts it once the clk side has dropped its own acknowledge of the last one.

``cfg_rdata`` never changes while ``cfg_ack`` is high, and outside a clk-domain
reset it changes only as ``cfg_ack`` rises. From the fall of ``rst_n`` to the
third ``cfg_clk`` edge after its rise, it can also change while ``cfg_ack`` is
low. An access takes about six
``cfg_clk`` cycles plus two ``clk`` synchronizer stages each way.

====  =================  ======  ========================================================
Word  Name               Access  Contents
====  =================  ======  ========================================================
0     WAY_ENABLE         RW      bit p enables way pair p, p < WAYS/2; reset all ones
1     STATUS             RO      walk state, rejected writes, failed drains, stray acks
2     ECC_CORRECTED      RO, W0  saturating count of corrected words; any write clears
3     ECC_UNCORRECTABLE  RO, W0  saturating count of uncorrectable words; any write clears
4     ECC_LAST           RO, W0  last error seen; any write clears valid and overwritten
5     ECC_INJECT         RW      error injection into the next array write of one bank
6-15  none               RO      read 0, writes ignored
====  =================  ======  ========================================================

STATUS:

=======  ================  ==================================================================
Bits     Field             Meaning
=======  ================  ==================================================================
0        busy              a walk is running
1        kind              1 initialization walk, 0 drain
4:2      pair              pair of the current or last walk; 7 after a clk-domain reset
13:5     rows              rows done by the slower bank in the current or last walk, 0 to 256
14       rejected          the last WAY_ENABLE write was ignored; cleared by an accepted one
23:16    failed            bit p: the drain of pair p left an uncorrectable word in place
31:24    stray             acknowledges with no sent entry, saturating at 255
=======  ================  ==================================================================

Bits that the tables do not name read 0 and ignore writes. WAY_ENABLE bits at
``WAYS/2`` and above are among them, so a write that differs only there changes
nothing. ECC_CORRECTED and ECC_UNCORRECTABLE are 32 bits wide and stop at
0xFFFFFFFF. A clearing write in the same cycle as an increment wins, and an
error decoded in the two or three cycles before the clear may still be counted
after it. After a clk-domain reset WAY_ENABLE reads all ones, ECC_LAST reads 0
with valid and overwritten clear, ECC_INJECT reads 0, and STATUS shows the
initialization walk of pair 7 (kind 1, busy while it runs, rows 256 once it has
ended).

STATUS.rows counts the rows whose walk step has issued in the slower bank.
STATUS.failed[p] is set when the drain of pair p ends with an uncorrectable word
left, and cleared when the pair is enabled again.

ECC_LAST:

=======  ================  ==================================================================
Bits     Field             Meaning
=======  ================  ==================================================================
0        valid             an error was recorded since the last clear or clk-domain reset
1        kind              1 uncorrectable, 0 corrected
2        bank              bank of the failed word
10:3     row               row of the failed word
13:11    pair              way pair of the failed word
14       overwritten       an error was recorded while valid was set, replacing a record
=======  ================  ==================================================================

Each error sets valid and replaces kind, bank, row and pair. When several words
fail in one cycle the uncorrectable one wins, then the lower bank, then the
lower pair. They make one record, so they never set overwritten among
themselves. An error reaches ECC_LAST at E5 of the read that found it, which for
a request is five cycles after acceptance and one cycle before the home node
samples the response.

A write to ECC_LAST clears valid and overwritten whatever its data, and kind,
bank, row and pair keep their values. Software acknowledges a record this way
and can tell at its next poll whether records were replaced in between. Unlike
the counters' clear, this one does not win over an error in its own access
cycle. Such an error is recorded as a new record, so ECC_LAST then reads valid 1
and overwritten 0.

ECC_INJECT: bits 5:0 first bit position in the 64-bit stored word, bits 13:8
second position, bit 16 two bits (flip the second position too), bit 20 bank,
bit 31 arm. With both positions equal, that bit flips once. While armed, the
next array write slot of that bank flips those bits in every word that it writes
(request update, drain step, scrub or initialization write), and arm clears at
that write. The flip is applied after encoding, so positions 56 to 63 flip check
bits. The other fields keep their values. A register write in the same cycle as
the arm's clear wins.

Counting. Every read of a word of a looked-up pair is decoded. Each corrected
word adds one to ECC_CORRECTED and each uncorrectable one to ECC_UNCORRECTABLE,
for request reads and drain reads alike. A set that keeps an uncorrectable word
counts it again at every read.

Way enables
-----------

A write to WAY_ENABLE is accepted only if it changes at most one bit, no walk is
running and at least one bit stays set. Otherwise it is ignored and sets
STATUS.rejected. While no walk runs, a write that changes nothing is accepted
and does nothing.

- Clearing bit p starts a drain of pair p in both banks. The pair is no longer
  allocated at once. Lookups still see its entries until the drain has passed
  their set. Live entries move to free allocatable ways of the same set, or leave
  as back-invalidations. When the walk ends the pair's clock is gated and its
  chip select is held low, and the SoC may power its arrays off.
- A word of the pair that is uncorrectable cannot be drained. The walk leaves it,
  finishes the other rows and sets STATUS.failed[p]. The pair then stays clocked
  and looked up but is never allocated, and the set keeps answering as a
  broadcast.
- Setting bit p of a drained pair starts an initialization walk that writes zero
  words into the pair, because its arrays may have been powered off. The pair is
  looked up and allocated once the walk ends.
- Setting bit p of a pair whose drain failed starts no walk. The pair becomes
  allocatable again at once with its contents kept, and STATUS.failed[p] clears.
  Its arrays must have stayed powered while the failure stood.

Resets
------

A clk-domain reset (``rst_n`` low) empties the queues, the pipeline, the response
FIFO and the back-invalidation table, drops accepted requests without a response,
sets every way pair enabled, clears the counters and STATUS, and reruns the
initialization walk on every pair (256 cycles). ``req_ready`` and ``binv_valid``
stay low until the walk ends.

The register port raises no acknowledge while the clk domain is in reset. Once
``rst_n`` has fallen, a new acknowledge is seen at the fifth ``cfg_clk`` edge
after ``rst_n`` rises at the earliest. An acknowledge that had already risen
when ``rst_n`` fell is not withdrawn. It stays high until the slice has seen
``cfg_req`` low, as in any access, and ``cfg_rdata`` holds its value meanwhile.
So the requester and the slice always agree on whether an access was answered,
whatever the requester's input path and wherever ``rst_n`` falls:

- An access answered before the reset is complete, with the register's value
  from before the reset. The reset then undoes a write. A reset that ends
  within a ``cfg_clk`` cycle of the acknowledge can also let the clk side perform
  the write again after it, which is harmless because every register write is
  idempotent. The access is not answered again.
- An access not yet answered when the reset arrives is performed after the reset
  and answered once, with the register's value after it, so a read caught by the
  reset returns that value (WAY_ENABLE reads all ones). A write caught by the
  reset can be performed both before and after it.

A WAY_ENABLE write that lands while the initialization walk runs is rejected.

A cfg-domain reset (``cfg_rst_n`` low) clears the register-port handshake only.
The way enables, counters and any walk keep going. An access caught by it is
performed once or not at all. After it the slice starts no new access until the
clk side's acknowledge of the old one has fallen.

Where requests meet
-------------------

===========================================  =========================================================================
Case                                         Outcome
===========================================  =========================================================================
Two requests to one line                     Served in acceptance order. The second sees the first's update.
Two requests to one set (one bank)           Served in acceptance order. A request waits until the earlier one's
                                             write is done (its read is at least seven cycles after the other's).
Requests to the two banks                    Independent. Their responses may pass each other.
Request whose line is in the table           Waits in its queue until the acknowledge frees the entry, then looks up
                                             (normally a miss). Requests behind it in the same bank wait too.
Request to a set under a drain step          Waits for the drain step's write, then sees the moved entries.
Both banks respond in one cycle              Both responses leave, one cycle after the other. Which goes first is free.
Table full                                   A read-shared or read-unique at a queue head waits for room. Evicts and
                                             lookups need no room.
Response FIFO full                           Cannot happen. A request issues only with a response credit (12).
``binv_ready`` low                           The table fills, reads wait for room, the queues fill and ``req_ready``
                                             falls. Everything resumes when ``binv_ready`` rises.
WAY_ENABLE write while a walk runs           Ignored, STATUS.rejected set.
WAY_ENABLE write clearing the last set bit   Ignored, STATUS.rejected set.
Victim chosen while its line's response is   The back-invalidation is held until every response produced before the
still in the response FIFO                   victim was chosen has left.
Acknowledge with no sent entry               Ignored and counted in STATUS.stray.
Drain under a request stream                 While requests flow, a walk takes one slot in 32 cycles. A walk that has
                                             waited 31 cycles for a slot or for table room takes the next slot, and new
                                             request reservations, and the other bank's walk unless it is starving too,
                                             stop until it has its room.
===========================================  =========================================================================

Integration rules
-----------------

- ``binv_ready`` and ``binv_ack`` never depend on ``req_ready`` or on responses.
  Otherwise a full table and a stalled queue could wait on each other.
- The home node acknowledges a back-invalidation only after the clusters have
  dropped the line, which includes waiting for the fills of transactions on that
  line that the slice has already answered. It never waits for a transaction on
  that line that is still unanswered, because such a request waits in the slice
  for the acknowledge.
- The home node serves the answers for one line in response order, and starts
  a transaction's snoops only after the fill of the previous transaction on that
  line has arrived. A cluster drops its copy when it sends an evict.
- A read-shared answered with presence 1111 and unique 0 (a broadcast) can hide a
  unique copy whose entry was in the uncorrectable word. The home node then
  snoops every other cluster out of unique ownership before it fills the
  requester.
- Every way pair's arrays are powered before ``rst_n`` is released, because a
  clk-domain reset enables and initializes every pair.
- Both clocks run while their resets are low. At power-up ``cfg_clk`` runs for
  at least two cycles while ``cfg_rst_n`` is low, before either reset is
  released.
- A clk-domain reset forgets every entry. Before ``rst_n`` is released, the
  clusters must hold no line of this slice and every earlier back-invalidation
  must have been acknowledged or cancelled. An acknowledge of a back-invalidation
  sent before the reset must not arrive after it.
- A pair whose drain failed keeps its arrays powered until it is enabled again.
- ``slice_id`` is static while ``rst_n`` is high.
- ``scan_en`` is 0 in functional mode.
