Snoop-filter slice specification
================================

The slice ``sf_slice`` tracks which of the four CPU clusters may hold each line
that maps to it. It answers the home node's lookups, allocates an entry on a
miss, back-invalidates the victim when a set is full, and drains a way pair when
the power controller turns it off. Four slices, interleaved by line address,
track 1.25 MB against the 1 MB of private L2 in the clusters.

The first plan stored four ways in each word of a 256x128 macro. That shape was
withdrawn, so the slice is built on ten ``fakeram_256x64`` macros with two ways
a word, and keeps the lookup latency and the request rate of the first plan. The
slice is one flat hardened block on ASAP7 at 900 MHz. What is seen at the ports
and registers is given in the interface note (Snoop-filter slice interface), and
this document does not repeat it.

Organization
------------

- 512 sets of ``WAYS`` = 10 ways, so 5,120 entries a slice and 20,480 in four
  slices, which is 1.25 MB of 64-byte lines. ``WAYS`` is a package parameter
  (even, 10 to 14). The plan had 12. It was set to the value whose trial
  synthesis came nearest the 47,000-cell estimate (table below).

======  ========  ==========================  =======  ===============  ==========
WAYS    Cells     Without buffers and ties    Flops    Cell area um2    Macro um2
======  ========  ==========================  =======  ===============  ==========
10      52,558    47,852                      6,992    6,696            7,022
12      55,307    50,470                      7,502    7,105            8,427
14      58,755    53,676                      8,013    7,557            9,831
======  ========  ==========================  =======  ===============  ==========

The counts come from the flow's synthesis (LVT, slow corner, before scan and
placement) of the RTL with walk pacing, as kept in the run table of cell counts.
The issue-stage rework that followed (line flags a cycle ahead, bank 1's
decisions in parallel) brought ten ways to 55,650 cells (49,947 without buffers
and ties, 7,201 flops, 6,942 um2), still nearest 47,000 at ten ways.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``WAYS`` = 10, as last changed in commit 0a6becb. Since
synthesis keeps every RTL register as a flip-flop of its own (no merging of
equal registers across way pairs), the freeze netlist has 56,681 cells, 51,624
without buffers and ties, 7,701 flops, 7,100 um2 of cells and 7,022 um2 of
macros. At 53% utilization and 1.4:1 it gives a core of 193.050 x 137.700 um
(26,583 um2) and a die of 197.127 x 141.893 um (27,971 um2). A later RTL change
needs a reason from a report, a review or a failing test.

The freeze was lifted for release 1.2, for two changes: ECC_LAST became
clearable with an overwritten bit (design review, finding 26), and the register
port's handling of a clk-domain reset was mended (finding 27). The second needs
flops with an asynchronous clear, which no spare group holds, so release 1.2 is
laid out anew from the changed RTL. Release 1.1.1 stays buildable from its own
commit. Release 1.3 changes the register port again, so that an acknowledge
once risen is held until ``cfg_req`` falls (finding 28), and is laid out anew
from that RTL with release 1.2's flow.

- Line address bits 1:0 select the slice, bit 2 the bank, bits 10:3 the row and
  bits 33:11 are the tag.
- An entry is tag[22:0], presence[26:23] and unique[27], 28 bits. It is live when
  presence is not zero. A free entry is all zeros.
- A macro word holds ways 2p (bits 27:0) and 2p+1 (bits 55:28) of one set and an
  8-bit check (bits 63:56).
- Bank b holds the sets with ``addr[2] = b``. Way pair p of bank b is macro p of
  that bank. ``WAYS/2`` macros a bank.

SEC-DED code
------------

The check is a Hsiao (64,56) code. Data bit i has the column ``H[i]``, the i-th
8-bit value of weight three in increasing numeric order (``0x07``, ``0x0B``,
``0x0D``, ``0x0E``, ``0x13`` and so on), and the check bits have the unit columns.
So ``check[j]`` is the parity of the data bits whose column has bit j set, 21 of
them for every j, and a zero word has a zero check.

On a read the syndrome is the stored check XOR the check of the stored data.

==========================  ===============================================
Syndrome                    Result
==========================  ===============================================
zero                        clean
weight one                  check bit in error, data used, word corrected
equal to ``H[i]``           data bit i flipped back, word corrected
any other value             uncorrectable
==========================  ===============================================

A corrected word is written back, with a fresh check, when the operation that
read it makes no other write to that macro.

The correction flags of each read also go to the register block. It counts the
failed words and records the read's error in ECC_LAST at E5, two cycles after
the correction at E3. How a clearing write meets an error in its own cycle is
given in the interface note (Snoop-filter slice interface, section Register
port).

Way-pair states
---------------

Each pair has one state, common to both banks.

============  ==========  ==========  =======  ==================================================
State         Looked up   Allocated   Clocked  Entered by
============  ==========  ==========  =======  ==================================================
enabled       yes         yes         yes      initialization walk end; enabling a failed pair
draining      yes         no          yes      clearing its WAY_ENABLE bit
failed        yes         no          yes      a drain that left an uncorrectable word
disabled      no          no          no       a drain that ended clean
initializing  no          no          yes      setting its WAY_ENABLE bit while disabled
============  ==========  ==========  =======  ==================================================

A request issued at the edge where a WAY_ENABLE change takes effect uses the
masks from before the change. A pair's clock gate opens for the pair's clocked
state or for its chip select, so an operation issued at the edge where the pair
becomes disabled still gets its macro edge.

A pair that is not looked up has its read data masked to a free, clean word
before any logic uses it, because a macro with chip select low gives no defined
output. An operation takes the looked-up and allocatable masks at issue and keeps
them to its end, so a state change never splits an operation.

Bank pipeline
-------------

Each bank has one array slot a cycle, a read of all its clocked macros or a write
of any of them at one row. A read and a write share the array control registers
beside the macros, so a write sampled at edge X+1 takes the slot of a read that
would issue at X.

====  =========  ==========================================  ===========================================================
Edge  Stage      Where                                       Work in the cycle before the edge
====  =========  ==========================================  ===========================================================
E0    accept     east strip                                  request written into its bank's 12-entry queue
E1    issue      east strip to bank                          hazard check, slot arbitration, row and controls registered
E2    read       macro                                       macros sample the row
E3    correct    pin channel                                 SEC-DED correction of each word, registered beside its macro
E4    compare    pin channel to merge                        tag compare of each way, hits and entries registered
E5    merge      centre band east end to east strip          response registered at the port, free way and victim chosen
E6    write      merge to channel                            new words encoded into the write registers
E7    write      macro                                       macros sample the write
====  =========  ==========================================  ===========================================================

The response is sampled by the home node at E6, so an uncontended lookup takes
six cycles against the seven allowed. The spare cycle is kept for a transport
stage if the routed read path needs one.

Slot priority in each bank, highest first:

1. A pending write: the operation at E5 that changes a word, moves a drained
   entry or writes back a corrected word.
2. A walk step whose starvation count has reached 31.
3. The queue head's read.
4. A walk step: a drain read or an initialization write.

Issue conditions:

- An operation holds its row from issue until its write has been sampled at E7.
  A victim enters the table at E6, so by then the line compare covers it. The
  queue head waits while its row is held by any of the six operations in E1 to
  E6 of its bank. So does a drain read. The next read of a row issues at E8 of
  the earlier operation or later.
- The queue head waits while its line (bank, row and tag) is in the
  back-invalidation table.
- A read-shared or read-unique reserves one table entry at issue, and a drain
  read two. The unused ones are returned at E5. Evicts and lookups never
  allocate and reserve nothing.
- A request read takes one of 12 response credits, returned when its response
  leaves the port. Bank 0 wins a single credit or a single table entry that both
  banks want in one cycle.
- An initialization write needs no row hold, because the pair that it writes is
  neither looked up nor allocated.

Walk pacing. A walk step may take a slot that the queue head leaves free only
when no request has entered that bank's queue at any of the last 32 edges.
Otherwise the walk waits, and while requests flow a bank gives it one step in 32
cycles plus the write that follows. With no traffic the walk takes every free
slot. We first let the walk take every free slot, which ran the banks near full
load during a drain: each bank needs about 0.75 slots a cycle for the sustained
workload (a read for every request and a write for about half), the queues
filled and the bench measured 0.966 to 0.994 requests a cycle. The spacing was
then set by the bench's workload run over 64 seeds:

=========================  ===========  ===========  ===================  ==================
Quiet window and limit     Mean rate    Worst rate   Seeds under 0.99     Loaded drain
=========================  ===========  ===========  ===================  ==================
no pacing, 15              0.9842       0.9661       11 of 24             2,063
16 and 15                  0.9902       0.9731       28 of 64             4,214
24 and 23                  0.9951       0.9881       1 of 24              6,300
32 and 31                  0.9965       0.9903       0 of 64              8,341
48 and 47                  0.9979       0.9944       0 of 64              12,437
=========================  ===========  ===========  ===================  ==================

Walk starvation. A walk that wants a slot in a bank and does not get one, for any
reason, adds one to that bank's starvation count. At 31 the walk outranks the
queue head in that bank, and until the walk step has issued no request in either
bank may reserve table room, nor may the other bank's walk unless it is starving
too (bank 0 first when both are). Without that last rule, a full table freeing
one entry every four cycles let bank 0's unstarved drain take each pair of freed
entries while bank 1's starving drain waited for all 256 of bank 0's rows. The count clears when a walk step issues. A drain
therefore finishes under any request pattern, even with the table full and
acknowledges slow. The first plan counted starvation only while the walk could
have been admitted. With the table full that is never true, so a drain could
starve for as long as misses kept taking every freed entry. Under the sustained
workload the loaded drain takes about 8,300 cycles. The worst case, a step
waiting 31 cycles plus a set hold plus two acknowledges at every row, is about
256 x 60 = 15,400 cycles against the 20,000 allowed.

Merge (E5)
----------

The merge unit of a bank sees the corrected entries, their hit flags and the
health of each word.

- A request takes the lookup rules of the interface note. The first free
  allocatable healthy way is the lowest numbered one. With none free, a 16-bit
  LFSR (x^16 + x^14 + x^13 + x^11 + 1, stepped every cycle) picks a start way and
  the first allocatable healthy way at or after it, wrapping, becomes the victim.
  With no allocatable healthy way nothing is allocated.
- A drain step looks at the two entries of the draining pair. A live entry moves
  to a free allocatable healthy way of the set, lowest first, the second to the
  next one. If no such way is left, the entry becomes a victim with its presence
  as the mask. The source word is written as zero in the same slot as the
  destinations. An uncorrectable source word is left as it is and marks the drain
  failed. A source word with no live entry is not written unless it was
  corrected, and then the scrub writes it back.
- The LFSR of each bank starts from its own seed (0xACE1 in bank 0, 0x1D0F in
  bank 1) and the start way is its low four bits, less ``WAYS`` when they reach
  it. The choice is free for verification.
- An evict that leaves no presence writes the whole entry as zeros.
- Victims go to the table at E6, up to two a bank a cycle, with the address
  ``{tag, row, bank, slice_id}``.
- Scrub: each corrected word that the operation does not otherwise write is
  written back, also by lookups and by drain steps that find nothing to move.
- A drain step moves the way-2p entry first. When only one free way is left,
  the way-2p+1 entry becomes a victim. Both source ways are cleared when either
  is live.

Back-invalidation table
-----------------------

One 48-entry table serves both banks and the drain. Entries are kept in a ring:
written in order, sent in order and freed in order by ``binv_ack``. Each bank's
issue stage compares its queue head's line against every entry between the
oldest unacknowledged one and the newest. Each entry also keeps the count of
responses that the slice had produced when its victim was chosen, and the entry
is offered only when that many have left the port. The ring's head is prefetched
into an output register beside the north pins, which drives ``binv_valid``,
``binv_addr`` and ``binv_mask`` with no logic after it.

Room: free entries are 48 less the entries held less the reservations. With an
acknowledge latency of 24 cycles or less about 24 entries are sent and waiting
and about 12 reserved, so the channel can run at one back-invalidation a cycle.

Drain and initialization walks
------------------------------

The walk engine holds one row cursor for each bank. Both walks take the rows in
order from row 0. A drain issues a drain read at each row of the bank, using the
slots that requests leave free. The row's write follows at E7 as a pending
write. With no requests a bank takes 256 read slots and at most 256 write slots,
so the back-invalidation channel is the bound: a full filter has 1,024 victims,
about 1,100 cycles against 2,000. The walk ends when both cursors have passed
row 255 and the last step's write has been sampled. The pair then becomes
disabled, or failed if an uncorrectable word was left.

An initialization walk writes zero words into the pair at each row, one slot a
row, in the walk's slots. After a clk-domain reset the same walk writes every
macro of both banks at once, 256 cycles. ``req_ready`` rises when it ends.

Clocks, resets and modes
------------------------

- ``clk`` 1.111 ns (900 MHz) at SS, 0.63 V, 100 C. ``cfg_clk`` 5.0 ns,
  asynchronous to ``clk``.
- Modes ``func`` and ``shift``. In shift ``scan_en`` is 1 and both clocks run at
  10 ns.
- Uncertainty is 33 ps setup on clk, 150 ps setup on cfg_clk and 10 ps hold on
  both, in both modes.
- Each reset is synchronized by two flops in its own domain that clear at once
  and release on the clock. ``rst_n`` also has a three-flop synchronizer on
  ``cfg_clk``, the register port's view of the clk-domain reset. Other flops
  have a synchronous reset, because ASAP7's scan flops have no asynchronous one.
  The handshake outputs ``req_ready``, ``rsp_valid``, ``binv_valid`` and
  ``cfg_ack`` are ANDed with their raw reset, so they fall as soon as it
  asserts (``cfg_ack`` with ``cfg_rst_n``).
- Each macro's clock passes an ICG whose enable is its pair's clocked state and
  whose test enable is ``scan_en``.

A clk-domain reset alone empties the queues, pipeline, response FIFO and table,
drops accepted requests, enables every pair and reruns the initialization walk.
The register values held in the clk domain are reset too. The clk side
performs no register access in reset, so the held read data keeps its value
while the cfg side may take it.

The register port's acknowledge comes from one flop, ``ack_raised``, which
changes only at ``cfg_clk`` edges. It rises only while the cfg side's view of
the clk-domain reset is released, and once risen it stays high until
``cfg_req`` is seen low, whatever ``rst_n`` does. A requester that takes the
pin through any path inside its output budget therefore sees the same answer
that the port has recorded. The request level falls at the edge after the
acknowledge rose, so the clk side does not perform an answered access again.
An access not yet answered when ``rst_n`` falls keeps its request level and is
performed after the reset, so a read caught by the reset returns the value
after it. The view's third flop makes sure that the acknowledge synchronizer
has sampled the level after the reset cleared it, however short the reset, so
no acknowledge from before the reset answers an access. ``clk_ready`` is the
only register-port signal that ``rst_n`` changes between edges, and only
``ack_raised`` depends on it. ``cfg_rdata`` loads whenever the synchronized
acknowledge is up for an unanswered access, also while the view is asserted,
so the value that an acknowledge carries was loaded at the same edge, from held
read data that was stable.

A cfg-domain reset alone clears only the cfg side of the handshake.

Crossings
---------

=========================================  ================  ===================================================
Signal                                     Scheme            Note
=========================================  ================  ===================================================
request level, cfg_clk to clk              synchronizer      two flops
acknowledge level, clk to cfg_clk          synchronizer      two flops
captured address, write flag and data      qualified         stable while the request level is high
held read data, clk to cfg_clk             qualified         loaded only outside a clk-domain reset, held while the acknowledge level is high, taken on the synchronized acknowledge into ``cfg_rdata``, which answers only at an edge where the cfg side's view of the reset is released
``rst_n``, ``cfg_rst_n``                   reset             to their own synchronizers and the output ANDs; ``rst_n`` also to the three-flop synchronizer on ``cfg_clk``
=========================================  ================  ===================================================

Floorplan
---------

The plan estimated the standard cells at about 5,200 um2 (47,000 cells at 0.11
um2) and twelve macros at 8,427 um2. The flow sets the core at 53% of the
synthesized netlist's area, scan and repair not counted. On the freeze netlist
(7,100 um2 of cells and 7,022 um2 of macros, 10 x 16.72 x 42.0) that is a core
of 193.050 x 137.700 um (26,583 um2, 1.40:1, landscape) in a die of 197.127 x
141.893 um with 2 um margins. Scan flops and repair bring it to 55.3% after
placement (floorplan check of the freeze netlist).

- Bank 0's macros stand in a row on the south core edge and bank 1's on the north
  edge: two back-to-back pairs (R0 with its pins west beside MY with its pins
  east) and a fifth macro in R0 whose pins face the second pair's east pins. The
  north row is flipped (MX and R180) so that the clock pins, at the top of each
  pin edge, face the centre.
- A row is 10 + 5 x 16.72 + 2 x 16 = 125.6 um wide. Pin channels of 16 um lie
  between the pairs and beside the fifth macro, and 10 um at the west end. Each
  holds the way-pair logic of the macros that face it.
- The centre band, 141 - 2 x 42 = 57 um high less the row margins, holds both
  banks' merge units at its east end, the walk engine and, at its west end, the
  register block.
- The east strip, about 198 - 126 = 72 um wide less the row's east margin, holds
  the queues, the issue units, the response register and FIFO and, at its north
  end under the ``binv_*`` pins, the back-invalidation table and its output
  register.
- Pins: ``req_*`` on the south half of the east edge, ``rsp_*`` and ``slice_id``
  on its north half, ``binv_*`` on the north edge east of the bank 1 row,
  ``cfg_*`` in the west edge's centre band, ``clk`` and ``rst_n`` in the
  southwest channel, ``scan_*`` on the south edge east of the bank 0 row. The
  pin plan is given below.
- Signals use M1 to M7. Rails are on M1 and M2, M5 straps over the macros land
  their M4 supply pins, and an M5 and M6 mesh at 5.4 um carries the rails to M7
  straps at 21.6 um and an M8 and M9 mesh at 10.8 um, with the block's supply
  pins on M9. The grid keeps 1 um off the macros. The limit is 2% static drop
  per rail with 3 mW on every macro. The pitches were set from the drop map
  (run record "Power grid from the drop map").

Pin plan
--------

The pin plan (``flow/pin_place.tcl``) places every pin itself, so that a top
can route each bus straight to the block:

- Each interface is one contiguous group on its edge. The interfaces that
  share an edge follow the plan's interface list, south to north on the east
  and west edges and west to east on the north and south edges.
- Inside a group the ports follow the list's order, and every bus starts
  with bit 0 at its lowest position.
- East and west pins are on M4 tracks and north and south pins on M5 tracks,
  0.084 um deep and 0.024 um wide. Each group has one uniform pitch, the
  widest multiple of the 0.048 um track pitch that fits its span, but at most
  1.344 um, and it is centred in its span. Two groups on one edge are two
  pitches apart. No pitch is below the 0.096 um that the top routes to in
  release 1.0.

==========================  =====  =====  ==================================  ==========
Group                       Edge   Pins   Centres (um)                        Pitch (um)
==========================  =====  =====  ==================================  ==========
``clk``, ``rst_n``          south  2      x 3.996 and 7.020                   3.024
``req_*``                   east   48     y 4.428 to 67.596                   1.344
``rsp_*``                   east   15     y 94.524 to 113.340                 1.344
``slice_id``                east   2      y 116.028 and 117.372               1.344
``binv_*``                  north  41     x 135.516 to 189.276                1.344
``cfg_*``                   west   73     y 46.812 to 95.196                  0.672
``scan_*``                  south  17     x 151.644 to 173.148                1.344
==========================  =====  =====  ==================================  ==========

The centres were read from the placed database of the integrated flow (``make
place`` of commit a0e3fe5). ``req_*`` fill the south half of the east edge,
``rsp_*`` and ``slice_id`` are centred in its north half, ``binv_*`` in the
north edge east of the bank 1 row, ``cfg_*`` in the centre band and ``scan_*``
on the south edge east of the bank 0 row.

Every signal input drives one buffer, and every output is driven by one. The
flow's port buffering gives each port its ``BUFx2``, and scan stitching gives
the scan ports theirs. After global placement ``flow/port_buffers.tcl`` moves
each of these buffers into the row beside its pin, and sets the net between
pin and buffer dont_touch, so that repair neither removes the buffer nor adds
to that net. Repair may still size the buffer. The top then sees one buffer's
input and no internal wire at an input, and one buffer's drive at an output.
The 19 inputs that drive nothing (``req_addr[1:0]`` and 17 bits of
``cfg_wdata``) have no buffer. ``clk`` and ``cfg_clk`` are the clock trees'
roots and are left to the tree builder.

The floorplan check holds the placed and the final database to this plan
(items ``pin_sides``, ``pin_order``, ``pin_pitch`` and ``port_buffers``, with
every buffer within 5 um of its pin), and ``make floorplan-faults`` shows it
failing on a bus with two bits swapped.

Spare cells
-----------

We leave groups of spare cells in the block so that a late functional fix can
be made in the metal layers alone. They are created after global placement and
scan stitching, at their grid points, and detailed placement legalizes them
with the rest of the netlist. Every group has its own tie-low cell, to which
every input of the group is tied, the flop's clock included. No output is
connected. Every spare except the flop is dont_touch. The flop is left free,
because a dont_touch flop stops the clock tree builder.

All cells are LVT at x1 strength, the smallest that the flow's dont-use list
allows (``BUFx2`` is the kit's smallest buffer). The kit has no 2:1 multiplexer
in any flavour, so ``AO22x1`` stands in for one, with the group's inverter on
the select. The flop is ``SDFHx1``, the design's own scan flop. A group is
3.942 um of cells in one 0.270 um row, 1.064 um2:

=======  =========================  ==========
Suffix   Cell                       Width (um)
=======  =========================  ==========
nand2    ``NAND2x1_ASAP7_75t_L``    0.324
nor2     ``NOR2x1_ASAP7_75t_L``     0.324
inv      ``INVx1_ASAP7_75t_L``      0.162
buf      ``BUFx2_ASAP7_75t_L``      0.270
aoi21    ``AOI21x1_ASAP7_75t_L``    0.432
oai21    ``OAI21x1_ASAP7_75t_L``    0.432
ao22     ``AO22x1_ASAP7_75t_L``     0.486
sdfh     ``SDFHx1_ASAP7_75t_L``     1.350
tie      ``TIELOx1_ASAP7_75t_L``    0.162
=======  =========================  ==========

The groups stand on a grid of nine columns and nine rows, numbered from the
southwest corner:

- Columns 0, 2 and 4 run down the middle of the west end channel and the two
  pin channels (x = 6.052, 53.492 and 102.932 um), and columns 6 to 8 divide
  the east strip in three (x = 140.560, 162.377 and 184.194 um). These hold a
  group in every row.
- Columns 1, 3 and 5 stand over the macro spans (x = 28.772, 78.212 and
  119.292 um) and hold a group only in rows 3 to 5, which lie in the centre
  band.
- Rows are 15.3 um apart, from y = 9.81 um to y = 132.21 um.

That gives 6 x 9 + 3 x 3 = 63 groups and 567 cells, 63 of each master, with
67.1 um2 of cell area, 0.25% of the 193.050 x 137.700 um core. A group is named
by its grid point (``spare_c3_r5_nand2``, with its tie net
``spare_c3_r5_low``), and the hook lists every spare with its master and
place in ``spare_cells.txt`` among the flow's reports. In a trial on a copy of
release 1.0's global placement, taken through the flow's resize and detailed
placement steps, the spares raised placed utilization from 55.3% to 55.6%,
legalization moved none of them more than 1.6 um, and design repair inserted
the same 17 buffers as in the release.

The floorplan check requires, on the placed and on the final database, 63
cells of each master, every group complete, every input of an unused spare on
its own group's tie net, no unused spare output on a net, dont_touch on every
unused spare but the flops, each spare within 5 um of its grid point, and
every point of the core outside the macros' keep-outs within 16 um of a
group. Spares that a fix has taken are listed in the check and are exempt
from the tie, output and dont_touch rules. After a fix the check also reports
how far the farthest free point lies from a complete unused group.

Release 1.3 is laid out anew, so every spare group is complete and unused.

Clocking
--------

The clock enters at the southwest corner, and an H-tree feeds the channels, the
centre band and the east strip. Fourteen clock nets carry a non-default rule.
The net from the ``clk`` pin and the nets driven by the first three buffer
levels of both trees (``clkbuf_0`` to ``clkbuf_2``), 11 in all, take the route
preparation's ``clock_trunk`` rule, double spacing on M4 to M7 at minimum width,
because the layers' width tables allow no wider wire. Three root nets of the
tree builder (``cfg_clk`` among them) keep its own double-spacing rule. In
release 1.3 their wires lie on M2 to M5, and six of them reach M6. The detailed
router and the ECO's incremental routing route them to their rules and end with
no violation. The sign-off routing and DRC checks hold them to the deck's own
spacing, not the doubled one.

The SRAM clock pins are sinks of the register tree. Insertion must stay under
350 ps and skew under 80 ps at the slow corner, SRAM pins included. Macro inputs
need 50 ps of hold at every corner plus the 10% derate of their typical-only
view, so the macros are clocked about 30 ps ahead of their channel registers,
which also helps the read path.

Timing budget
-------------

At SS the clk cycle leaves about 1,020 ps after 33 ps of uncertainty, the 5%
derate, clock-to-output and setup. Macro outputs come 240 ps after the clock
(218 ps plus the 10% derate of the typical-only view).

=======================================================================  ======================  ========
Path                                                                     Estimate (ps)           Total
=======================================================================  ======================  ========
macro, SEC-DED syndrome and correction, channel register                 240 + 250 + 50 wire     540
channel register, 23-bit compare, 170 um to the merge                    60 + 100 + 120          280
merge registers, 10-way select, 110 um east, bank arbiter, response      60 + 250 + 90 + 30      430
queue head, held-row compares (6 rows), line flags, arbiter, 100 um      60 + 300 + 80           440
next head against the 48 table lines, a cycle ahead, flag registers      60 + 350 + 60           470
decision, word merge, SEC-DED encode, write register                     60 + 300 + 80           440
table head to the binv output register                                   60 + 200 + 60           320
=======================================================================  ======================  ========

The line compare is made a cycle ahead: each bank compares the line that its
queue head may load at the next edge, from the queue or straight from the port,
against the table, and keeps a flag per entry, so the issue cycle only ORs
flags. Bank 1 works out its decision for each of bank 0's three outcomes (no
issue, a head read, a drain read) in parallel, and bank 0's decision only picks
the result.

Port budgets count from the mean clock arrival at the registers. The home-node
channels leave 1,111 - 33 - 445 = 633 ps inside for a path to or from a flop in
the east strip (``req_addr`` also feeds the table compare of the next head), and the back-invalidation outputs 468 ps from their
output register beside the north pins.

Protocol and pipeline models
----------------------------

Two Murphi models were written before the RTL and are run by ``make model``
outside CI, each in well under five minutes on two threads.

The message model has two clusters, two lines that map to one set of three ways
(the drained pair and one way that stays enabled), the home node, the queue, the
response port, a two-entry back-invalidation table, the pair's states and one
uncorrectable word at a time. Each cluster has one request outstanding, because
a request per cluster and line did not finish in five minutes. It leaves out
resets, the lookup opcode, correctable errors, the register port, more than two
clusters, snoop messages and data. It checks that every held line is tracked
(by its entry, by its table entry or by a broadcast set), that a unique copy has
no other copy beside it, response and table order, and deadlock. It passed
(604,876 states in 24 s).

The pipeline model has one bank of three rows with a two-entry queue, two
credits, a four-entry table, a starvation limit of 3 and acknowledges at most
four cycles apart. Lookup contents are replaced by a free choice at E5 of
writing and of zero to two victims. It checks read-modify-write order, one array
access a slot, table overflow, lost reservations and credits, and that a drain
read waits a bounded time. It passed (370,786 states in 29 s), and the worst
wait of a drain read was 18 cycles.

Broken variants, each a make target that must fail, show what the rules guard:

==========================================================  =========================================
Variant                                                     Result
==========================================================  =========================================
acknowledge without waiting for the fill                    held line untracked
back-invalidation sent ahead of an older response           held line untracked
acknowledge also waits for unanswered requests              deadlock
``binv_ready`` depending on the request path                deadlock
initialization walk on re-enabling a failed pair            held line untracked
read-shared broadcast that snoops nobody                    two holders, one of them unique
starvation counted only while the walk could be admitted    drain read waits without bound
==========================================================  =========================================

What the models settled, now part of this document and the interface note:

- The home node's rules for acknowledges, broadcasts and fills, listed with the
  integration rules in the interface note.
- The slice updates an entry at lookup, so its state leads the clusters'. A
  cluster named in an answered read-unique may keep its copy until the home node
  snoops it, and a scoreboard must allow for that.
- An operation holds its row from E1 until E7 even when it decides not to write.
- Both banks' reservations in one cycle are checked against the room together,
  bank 0 first, since both read the same registered count.
- The starvation count rises in every cycle in which the walk wants a slot and
  does not issue, including cycles spent waiting for its own row. Counting only
  lost arbitration and missing room let a request stream aimed at the walk's next
  row stretch each count to seven cycles (a worst wait of 18 cycles in the model
  against 12 with every cycle counted).
- The drain's progress bound assumes that the home node keeps acknowledging.
  With acknowledges at most four cycles apart, a drain read waits at most about
  the starvation limit plus one set hold plus two acknowledges.
- An uncorrectable word is rewritten only by the initialization walk after a
  clk-domain reset.

Verification
------------

- A transaction-level reference model in SystemVerilog is the bench's
  scoreboard. The bench is written from this document and the interface note by
  an author other than the RTL's.
- Every simulation uses the project's own behavioural model of
  ``fakeram_256x64``: a write replaces the word and the output is unknown while
  chip select is low. The kit's model ORs a write into the word and keeps an
  unknown array unknown.
- The bench prints ``FIGURE requests_per_cycle`` and ``FIGURE
  drain_loaded_cycles`` in the run ``test=workload`` (a request offered every
  cycle at uniform addresses with about half changing an entry, while a drain
  runs), ``FIGURE drain_idle_cycles`` in a run that fills all 5,120 entries and
  drains a pair with no requests, and ``FIGURE idle_latency_cycles`` over
  isolated requests of every kind. Back-invalidations are acknowledged 4 to 24
  cycles after their transfer.
- Two Murphi models, of the message protocol and of the bank pipeline, are run
  by ``make model`` outside CI.
- The one control mutant that the bench cannot kill (``'!walk_first[c]'`` held
  at 1 in the issue unit's ``walk_last``) only reaches the outputs through
  ``walk_issue = select_walk_first || select_walk_last``, where it is absorbed.
  ``make mutant-equivalence`` proves it equal to the RTL with Yosys's equivalence
  passes, in CI.

Known weaknesses
----------------

- The register port's handling of a clk-domain reset relies on ``clk``
  running at its rated rate while ``rst_n`` is low (integration rule). With
  ``clk`` stopped during a short reset, the acknowledge level would not be
  cleared and a read caught by the reset could be answered with the value
  from before it.
- ``last_overwritten`` is only ever set while
  ``last_valid`` is, so the term ``last_overwritten`` in its next state is
  redundant and a mutant that drops it cannot be caught by any test.
- Hold at the fast corner has +13.8 ps of slack from the nearest input port
  (``req_addr[32]``) and +14.0 ps between registers in release 1.3. Flat timing at a top level can
  read hold inside a block 4 to 6 ps worse than the block alone, which the
  +10 ps that the block keeps on every hold path at FF is for. The ECO gets
  there in two rounds, the second on the parasitics of the first's routing,
  with the input budgets referenced at the fast corner as sign-off references
  them (run record "Hold after the ECO's routing, and the release 1.1.1
  run"). The ECO's hold figures are the flow's own; sign-off's are the judge.
  Setup at the slow corner has +33.4 ps in release 1.3, after 194 cells were
  swapped to SLVT on the routed database; the swap stage stops once no
  endpoint is under 30 ps.
- The Hsiao code miscorrects about half of all triple-bit errors. Only single
  and double errors are specified.
- The bench's rate figure moves by about 0.005 between seeds, and by a similar
  amount between functionally identical builds of the same seed.
- If ``rst_n`` falls inside the capture window of the ``cfg_clk`` edge at
  which an acknowledge would rise, ``ack_raised`` can go metastable and
  ``cfg_ack`` can settle late in that cycle, which takes the settling time
  from the requester's 2.5 ns. Either settled value leaves the port and the
  requester in agreement. Zero-delay simulation cannot show this.
- The reset sweeps of ``test=reset_port`` require each caught access to be
  answered at the fifth to tenth ``cfg_clk`` edge after the release. The
  upper bound is the bench's own estimate, not a figure of the interface.
  The ``clk`` phase at each raised ``cfg_req`` is not set and drifts across a
  sweep.
- The requester-path sweep cannot tell a WAY_ENABLE read answered before the
  reset from one answered after it, since both read all ones. Such a mix-up
  is still caught through the access behind and the read-back. A write
  performed again after a reset shorter than a ``cfg_clk`` cycle is not
  exercised, because every reset in the bench lasts at least 60 ns.
- The ECO keeps the routed wires, but only after retries. In the release 1.3
  run each round's first try left violations against kept wires (8 after 17
  minutes of detailed routing, then 4), and each second try, which also routed
  the nets of those markers again, routed clean. The stage took about 70
  minutes. Its incremental global route allows congestion, because it stopped
  on one unit of overflow on M2 in a development run of the release 1.3 RTL,
  so the detailed router and the stage's violation count are the only judges
  of the rerouted nets. In release 1.2 round 1 needed two tries and round 2
  one.
- To raise the input budgets' hold to sign-off's reference at the fast corner,
  the ECO and swap stages reference the inputs' minimum delays again with
  ``-add_delay``. OpenSTA keeps one reference pin for a port's delays of one
  clock edge, so the maximum delays move too, and these stages read setup from
  inputs better at the slow corner than sign-off does (5.8 ps from
  ``req_addr[13]`` on the release 1.1 database; other ports were not
  measured). They repair no setup.
- The timing models are moved to the block's own timing of each port's budget
  (integration notes, section Timing models). The views check compares them
  with figures that the same session measures, and only ``make
  model-derate-probe`` measures four ports independently. The models carry
  the block's derates, so a top that derates the block's instance counts them
  twice, which is pessimistic. Their setup and hold constraints are scalars
  that do not follow the input transition.
