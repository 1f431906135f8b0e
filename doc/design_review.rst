Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan later added five
cases, the models and the bench found two more, and a reading of the routed
block's flow and notes found three. Reading the release 1.0 hand-off as a top
would take it found five more and a hold margin. After release 1.1.1 a
reading of the register map against error-handling software found one more,
a sweep of the clk-domain reset against a register access found another, and
a sweep of the requester's input path against the same reset one more. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A held set in one bank releases a burst of responses while the other bank
       keeps responding. Two responses a cycle overflow a two-entry buffer, and a
       throttled buffer gave 0.93 to 0.988 requests a cycle.
     - high
     - 12-entry response FIFO with 12 credits taken at issue and returned when
       the response leaves.
     - ``test=workload`` (requests_per_cycle); ``test=hazards`` (same-set burst in
       one bank while the other streams)
   * - 2
     - On a full filter, a drain finds two victims a row but admission was decided
       at E5, so later rows had already issued and victims collided. Cleared
       source words left lines tracked nowhere.
     - high
     - Table room reserved at issue (one for a request read, two for a drain
       read), returned at E5; two victims a bank a cycle; 48 entries.
     - ``test=drain_idle`` (every victim checked); ``test=backpressure`` and
       ``test=workload`` (misses to full sets during a drain)
   * - 3
     - The port flops loaded at E6 and a separate request register added a cycle,
       so lookups took 8 cycles.
     - high
     - Queue entries are the capture flops, the merge units sit at the east end of
       the centre band, the E5 register is the port's response register.
     - ``test=idle`` (idle_latency_cycles, expected 6)
   * - 4
     - Re-enabling a pair let 256 initialization writes per bank take every slot,
       and ``req_ready`` stayed low for about 230 cycles.
     - medium
     - The initialization walk uses the drain's slots.
     - ``test=workload`` (re-enable under load, rate checked during the walk)
   * - 5
     - A double error answered a broadcast but allocated nothing, and a drain of
       that pair cleared the bad word, so a read-unique later missed while
       another cluster held the line.
     - high
     - Broadcast answer with allocation in a healthy way; a drain never clears an
       uncorrectable word and reports a failed drain.
     - ``test=ecc``
   * - 6
     - A clk-domain reset re-enables a pair that the SoC had powered off, so its
       initialization writes are lost.
     - high
     - Integration rule: every pair's arrays are powered before ``rst_n`` is
       released.
     - ``test=reset_clk`` (reset after a clean and a failed drain, then every
       entry allocated and both pairs hit)
   * - 7
     - Synchronous resets act late at the ports. ``req_ready`` still reads 1 at
       the next edge, and a reset held read data returns 0x00.
     - medium
     - Handshake outputs ANDed with their raw reset (``cfg_ack`` with
       ``cfg_rst_n``; for ``rst_n`` see findings 27 and 28); held read data has
       no reset and is not reloaded in reset.
     - ``test=reset_clk`` (every handshake output low right after ``rst_n``
       falls; a read caught by the reset returns the value after it),
       ``test=reset_port``, ``test=reset_cfg``
   * - 8
     - The kit's macro model ORs writes, so in a four-state simulation the array
       stays unknown and the first allocation drives unknowns.
     - medium
     - The project's own macro model, used in every simulation.
     - four-state Icarus run after reset (``make xcheck``)
   * - 9
     - A home node holding ``binv_ready`` low while its own request waits on a
       victim deadlocks the slice.
     - medium
     - Integration rule: ``binv_ready`` and ``binv_ack`` never depend on
       ``req_ready`` or on responses.
     - ``test=backpressure`` (48 victims held, the next read waits, ``req_ready``
       falls, then ``binv_ready`` is released)

Second review and later findings
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A back-invalidation of a line can reach a cluster before the fill of the
       request that allocated it, which then installs the line untracked. Making
       the home node wait for every open transaction on the line deadlocks
       against a newer request that waits in the slice.
     - high
     - An acknowledge waits for the fills of answered transactions on the line and
       never for unanswered ones. The slice offers a back-invalidation only after
       every response produced before its victim was chosen has left.
     - protocol model; ``test=hazards`` (both banks stalled so the response
       FIFO is full when the victim is chosen); the order check runs in every run
   * - 11
     - Re-enabling a pair after a failed drain ran the initialization walk, which
       erased the uncorrectable word that made its set answer as a broadcast.
     - high
     - Enabling a failed pair starts no walk and keeps its contents.
     - protocol model; ``test=ecc``
   * - 12
     - With the table full and slow acknowledges, every freed entry went to a
       request and a drain read, which needs two, never issued.
     - high
     - Waiting for table room counts as walk starvation. At 31 the walk takes the
       next slot and request reservations stop until it has its room.
     - pipeline model; ``test=backpressure`` (``binv_ready`` one cycle in four,
       a miss into a full set offered every cycle)
   * - 13
     - A clk-domain reset alone forgets lines that the clusters still cache, and a
       late acknowledge from before the reset frees a new victim's entry.
     - high
     - Integration rule: before ``rst_n`` is released the clusters hold no line of
       the slice and every back-invalidation is acknowledged or cancelled.
     - ``test=reset_clk`` (cluster model checks the rule)
   * - 14
     - Output budgets count from the clock pin, so insertion delay eats the
       back-invalidation budget. A 48-entry read mux driving the pins fits only an
       ideal clock.
     - high
     - Port budgets from the mean clock arrival; ``binv_*`` driven from a
       prefetched output register beside the north pins.
     - placed timing of the ``binv_*`` outputs (flow run records)
   * - 15
     - Found by the message model: a read-shared answered as a broadcast (presence
       1111, unique 0) can hide a unique copy whose entry was in the uncorrectable
       word. A home node that snoops only when unique is set leaves two holders,
       one of them unique.
     - high
     - Integration rule: on a broadcast answer to a read-shared the home node
       snoops every other cluster out of unique ownership before the fill.
     - protocol model (``broken-broadcast`` fails); ``test=ecc`` (the bench's
       cluster model applies the rule)
   * - 16
     - Found by the bench's workload run: with the walk taking every free slot, a
       drain ran the banks near full load and the port took 0.966 to 0.994
       requests a cycle.
     - high
     - Walk pacing: under traffic a walk step every 32 cycles, starvation limit
       31.
     - ``test=workload`` (requests_per_cycle, drain_loaded_cycles)

Findings on the routed block
----------------------------

These were found by reading the flow, the integration notes and the run records
of the first full sign-off, before the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The flow derived the outline from ``CORE_UTILIZATION`` on every run, so
       any change to the netlist moved the die, the pins and the grid, while the
       integration notes called the outline fixed at RTL freeze.
     - medium
     - The freeze die and core go to the flow as ``DIE_AREA`` and
       ``CORE_AREA``. The floorplan check holds the placed and final databases to
       that outline and to 1.4:1, reports the freeze netlist's utilization of the
       core, and fails if ``CORE_UTILIZATION`` is set. The limits hold the die
       area as a goal.
     - ``make check-floorplan`` (CI and ``make signoff``); ``make
       floorplan-faults`` (three bad outlines, each caught); the ``signoff`` goal
       ``die_area_um2``
   * - 18
     - The integration notes said that ``req_*`` go straight to or from a flop,
       but the worst setup path at SS runs from ``req_addr[15]`` through an XOR
       and an AND tree into ``u_binv_table.gen_head[1].loaded_low[31]``.
     - medium
     - The integration notes list every input that passes through logic before
       its first flop, with its depth and the setup that the models give it. The
       RTL stays frozen, because every such input meets its budget in the
       block's own timing.
     - ``make integration-tables`` (``scripts/input_depth.tcl`` on the final
       database and the models)
   * - 19
     - The ECO routed every signal net again, about 45 minutes, to place one
       hold buffer, so no wire of the routed database survived it.
     - medium
     - The routed database is extracted in a session of its own, because
       extraction rewrote the kept wires in memory. Only the nets that the edits
       touch are routed again; a kept pin that the router names without an
       access point (DRT-1231) has its net routed again in a further try. When
       the incremental routing still ends with violations, the stage routes
       every signal net and says so in ``eco_route.txt``. Not closed: with the
       kept wires the router left violations around the clock root, so the
       release's ECO fell back to the full route. A trial after the release run
       that also routed again the 14 nets with a non-default rule routed clean
       in 17 minutes with 60,400 nets' wires kept. Closed in release 1.1 by
       row 24.
     - run record "Fixed outline, ECO routing and the release run" (the ECO
       stage of ``make signoff`` of 2eb8832, its ``eco_route.txt`` and router
       lines, and the trial)

Findings on the release 1.0 hand-off
------------------------------------

These were found by reading the release 1.0 views, pin table and run records
as a top-level team would use them when it places, times or later patches the
block.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The timing models were more optimistic than the block. At SS the func
       model left ``req_valid`` 149.6 ps of setup margin where the block's own
       timing of the same budget left 107.7 ps, and ``binv_ack`` 75.3 against
       37.2 ps, so a top timed with the models could pass while the block
       missed.
     - high
     - The model is written as before, then every port arc is set to the
       block's own timing of the budget, derates and driving cells included,
       rounded toward pessimism (integration notes, section Timing models). The
       views check compares every port's model margin with the block's own and
       fails on more than 1 ps of optimism.
     - ``make views`` (views check); ``tests/cases/views_models_as_written.sh``
       (the models as ``write_timing_model`` writes them fail the check, 176
       margin faults on the release 1.0 views)
   * - 21
     - Inputs loaded the top with long internal wires. ``binv_ready`` carried
       20.5 fF and ``binv_ack`` 19.0 fF in the slow model, and the first buffer
       of ``binv_ready`` sat about 100 um from its pin.
     - medium
     - Every signal input drives one buffer, and every output is driven by one,
       placed in the row beside its pin. The net between pin and buffer is
       dont_touch, so repair neither removes the buffer nor adds to the net.
       The views check holds every signal input to 4 fF in the slow models.
     - floorplan check item ``port_buffers`` (placed and final databases);
       ``make views`` (capacitance limit, failing on the release 1.0 views with
       14 inputs over 4 fF)
   * - 22
     - Bus bits were out of index order in ten buses, and the ``binv_*`` pins
       formed three clusters, so a top that routes buses in order would cross
       bits at the block's edge.
     - medium
     - The pin plan is a script. Each interface is one contiguous group on its
       edge, in the order of the interface list, every bus from bit 0 up, at a
       uniform pitch never under the 0.096 um of release 1.0.
     - floorplan check items ``pin_order`` and ``pin_pitch``; ``make
       floorplan-faults`` (``tests/cases/bus_out_of_order.tcl`` caught);
       ``make views`` (order check on the abstract, failing on the release 1.0
       abstract with 17 faults)
   * - 23
     - The block had no spare cells, so a late functional fix would need new
       placement and routing rather than a change in the metal layers.
     - medium
     - 63 groups of nine cells (NAND2, NOR2, inverter, buffer, AOI21, OAI21,
       AO22 in place of a multiplexer, a scan flop and a tie-low cell) on a
       nine by nine grid, inputs tied, dont_touch on all but the flops, named
       by grid point (specification, section Spare cells).
     - floorplan check items ``spare_*`` (placed and final databases); ``make
       floorplan-faults`` (a spare removed and a group half used, both caught)
   * - 24
     - The ECO did not keep the routed wires. In the release 1.0 run the
       incremental try failed on violations around the clock root and the
       stage routed every signal net again, after about an hour of tries.
     - medium
     - The nets with a non-default rule (the clock trunks) are routed again
       with the touched nets, an incremental try is bounded to a few
       iterations, and the full route stays as a fallback that
       ``eco_route.txt`` states with the nets kept, the nets routed again and
       the time.
     - the ECO stage of the release 1.1 run: incremental on the third try,
       60,032 nets kept and 144 routed again (run record "Hand-off fixes and
       the release 1.1 run")
   * - 25
     - Hold at FF was +7.3 ps, from ``scan_in[2]`` with an input delay of 0.
       Flat timing at a top reads hold inside a block 4 to 6 ps worse than the
       block alone.
     - medium
     - Release 1.1: the ECO repairs hold to 14 ps (release 1.0 gave
       ``repair_timing`` its margin in seconds where it reads picoseconds, so
       it repaired to zero); its routing then left +1.9 ps (``scan_in[1]``).
       Release 1.1.1: the ECO and swap stages reference the input budgets at
       the fast corner as sign-off does (the flow had read every input port
       2.6 ps better), and a second hold round starts from the ECO's routed
       database and SPEF and puts a buffer before each endpoint under 14 ps
       (the repair had read the new buffers' wires longer than they were
       routed). ``make fast-reference-faults`` (CI) shows the reference stop
       on two bad constraint sets.
     - ``signoff`` slack of the release 1.1.1 run: +14.0 ps at FF between registers, +14.1 ps from the nearest port
       (``req_addr[7]``) (run record
       "Hold after the ECO's routing, and the release 1.1.1 run")

Register port review (release 1.2)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - ECC_LAST was read-only and kept ``valid`` until a clk-domain reset.
       Software that read it, handled the error and cleared the two counters
       found the same record at its next poll, could not tell it from a new
       error at the same row, and could not know that records had been
       overwritten between two polls. The bench asserted the old rule (a
       write to ECC_LAST changed nothing).
     - medium
     - ECC_LAST is RO, W0: any write clears ``valid`` and the new bit 14,
       ``overwritten``, which is set when an error is recorded while
       ``valid`` is set. An error in the clearing write's own cycle is
       recorded as a fresh record (interface note, section Register port;
       specification, section RTL freeze).
     - ``test=registers`` (clearing write), ``test=ecc`` (clear and
       overwrite, a clear with nothing recorded, the same-cycle sweep),
       ``test=reset_clk`` (reset clears both), on the RTL and on the
       netlists (``gatesim`` of the release 1.2 run)
   * - 27
     - ``cfg_clk`` 200 MHz, ``clk`` 900 MHz. A register write raised 9.6 ns
       or more before ``rst_n`` falls is performed, its acknowledge level
       crosses while the clk domain is in reset, and ``cfg_ack`` rises 3 to
       15 ns after ``rst_n`` fell. The reset has undone the write, and the
       request level has fallen, so it is never performed again (34 of 60
       offsets from 0 to 22 ns). A read returns the value from before the
       reset. Once the reset clears the acknowledge level, the held read data
       is reloaded in every reset cycle while the cfg side may take it. The
       bench allowed an acknowledge in the first three ``cfg_clk`` edges of a
       clk-domain reset and the pre-reset value of a caught read.
     - high
     - The cfg side has its own view of ``rst_n``, a three-flop synchronizer
       on ``cfg_clk`` that clears at once. No acknowledge rises while it is
       asserted, so an access not answered when the reset arrives stays
       pending and is performed and answered after the reset. The clk side
       performs no access in reset (interface note, section Resets;
       specification, section Clocks, resets and modes). How an
       acknowledge already risen is kept is finding 28.
     - ``test=reset_port`` (ECC_INJECT writes, WAY_ENABLE reads and
       WAY_ENABLE writes at 60 offsets each; a requester that holds
       ``cfg_req`` through a reset after its acknowledge), the bench-wide
       checks of ``cfg_ack`` while ``rst_n`` is low and at the first four
       edges after it, and of one acknowledge an access; fails on the
       unmended port
   * - 28
     - ``cfg_clk`` 200 MHz, ``clk`` 900 MHz, a requester whose flops take
       ``cfg_ack`` and ``cfg_rdata`` through a 1.0 ns path. A read of
       WAY_ENABLE is acknowledged, and ``rst_n`` falls 0.625 ns before the
       next ``cfg_clk`` edge. ``rst_n`` withdrew the acknowledge at once, but
       the requester had taken it, while the port recorded the access as
       unanswered. The clk side performed the read again after the reset,
       and its acknowledge answered the requester's next access, a write of
       ECC_INJECT that was never performed. Every point at which ``rst_n``
       fell within the path before the next edge failed so.
     - high
     - ``rst_n`` no longer forces ``cfg_ack`` low. The acknowledge comes from
       one flop that changes only at ``cfg_clk`` edges, rises only while the
       view of ``rst_n`` is released, and stays high until ``cfg_req`` is
       seen low. The request level falls at the edge after the acknowledge
       rose, and ``cfg_rdata`` loads on the synchronized acknowledge, so the
       value that an acknowledge carries is loaded at its own edge (interface
       note, sections Register port and Resets; specification, section
       Clocks, resets and modes).
     - ``test=reset_port`` (requester paths of 0, 1.0, 2.0 and 2.5 ns,
       ``rst_n`` at 12 offsets across the cycle in which ``cfg_ack`` rose, a
       WAY_ENABLE read or ECC_INJECT write first, and nothing, a read or a
       write behind), the bench-wide checks that ``cfg_ack`` and
       ``cfg_rdata`` change only at ``cfg_clk`` edges and ``cfg_rdata`` never
       while ``cfg_ack`` is high; fails on the release 1.2 port at all 288
       points
