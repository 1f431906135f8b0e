Hold after the ECO's routing, and the release 1.1.1 run
=======================================================

Release 1.1 (5d925f1) ended with +1.9 ps of hold at FF on the path from the
``scan_in[1]`` port and +9.6 ps from ``req_addr[13]``, under the +10 ps that
the block keeps on every hold path at FF, ports included, for a top's flat
timing. This record traces the loss, gives the changes to the ECO stage
(commits bf2769a and 258d621) and the trials on a copy of the release 1.1
build, and describes the release 1.1.1 run.

Causes
------

Both were found with scratch OpenROAD sessions on the databases of the
release 1.1 run (its routed database before the ECO, ``5_route_drt.odb``,
with the ECO's extraction of it, and its final database with the ECO's
extraction of that), each reporting the path from ``scan_in[1]`` to
``bank0_pair2.u_way_pair.read_e2`` at the fast corner.

1. The repair timed its new buffer's nets by the global router's estimate,
   which read longer wires than the detailed router drew. Repeating the ECO's
   repair on the routed database gave the path +14.8 ps, with one new buffer
   (``hold14057``) driving 10.6 fF and the port buffer driving 10.9 fF. Once
   routed they drove 6.8 fF and 9.3 fF, and the data arrived 10.6 ps earlier
   after the launch. The release 1.1 run record put the loss down to routing
   the clock-trunk and marker nets again; the clock arrivals at the two
   registers of this path moved by 0.4 and 0.7 ps only.
2. The flow read hold from every input port 2.6 ps better than sign-off. The
   constraints reference each input budget to the register whose clock
   arrives nearest the mean arrival, ranked by the SDC procedures that the
   ``signoff`` command supplies. With both corners loaded, and before the SPEF
   is read, they picked ``bank1_pair3.u_way_pair.data_e3[12]`` for both corners; sign-off,
   one corner at a time on extracted parasitics, picked
   ``u_binv_table.entry_mask[40][3]`` at FF, whose clock came 2.6 ps earlier
   there. The flow's worst hold after the ECO was +4.5 ps where sign-off
   read +1.9 ps, and ``req_addr[13]`` read +12.2 ps against +9.6 ps.

Together: 10.6 ps of wire, 1.5 ps of reference register and 0.8 ps of clock
and library hold time make the 12.9 ps between the repair's +14.8 ps and
sign-off's +1.9 ps on the worst path.

Changes
-------

- ``flow/fast_reference.tcl``: in the ECO, its routing report and the swap
  stage, after the SPEF is read, each input's minimum delay is referenced
  again (``-add_delay``) to the register that sign-off picks at the fast
  corner, ranked as those procedures rank them. On the release 1.1 database the
  flow then read +9.58 ps and +1.89 ps on the two paths above, as sign-off
  did. OpenSTA keeps one reference pin for a port's delays of one clock edge,
  so the maximum delays move too: setup from ``req_addr[13]`` read 5.8 ps
  better at SS in the flow. These stages repair no setup, and every ``clk``
  input had at least 43.8 ps of setup at sign-off in release 1.1. ``make
  fast-reference-faults`` (in ``make ci``) runs it on two bad constraint
  sets, an input budget without a reference pin and a minimum input delay of
  5 ps, and both stopped it with FLW-0974 in CI's run on a clean clone of
  bf2769a (``.ci/run`` with ``CI=true`` and an empty home, 701 s for ``make
  ci``).
- Hold rounds. The ECO now runs in up to two rounds. A round starts when a
  path is under 12 ps of hold at FF and repairs every path under 14 ps to
  14 ps; the 2 ps are for the routing that follows. Round 1 starts from the
  detailed router's database and uses ``repair_timing`` as before. Round 2
  starts from round 1's routed database and its SPEF, and puts one
  ``BUFx2`` at a time before each endpoint under 14 ps, on the endpoint's own
  net, where setup there keeps 60 ps. It gets three incremental tries and no
  full route; if they fail, round 1's database is kept. The swap stage's hold
  floor is 12 ps.
- Guides. The incremental global route gave no guides to some nets that
  ``insert_buffer`` changed, nor to a kept net named by a marker (FLW-0995 in
  trial C below). Every net to be routed that has none now gets guides of the
  gcells around its pins on M1 to M3, and the stage stops if a net to be
  routed still has none.
- The ECO stage's hash covers the Makefile's ECO section, the retry settings
  among them.

Trials
------

On a copy of the release 1.1 build, from its routed database, with eight
threads. Round 1 with the fast reference, in trial B: 118 endpoints under
14 ps, worst -9.7 ps (as sign-off reads it); 133 nets touched by the edits;
the first try stopped on DRT-1231 at
``bank0_pair4.u_way_pair.data_e3[18]/SE``, as in the release 1.1 run, the
second left 9 shorts on M2 between kept nets and new hold-buffer nets, and
the third, with those 18 nets routed again, routed clean in 15 min
(violations by iteration 305, 9, 5, 1, 1, 0). The flow's worst hold after it
was +4.3 ps. Trials B to D started round 2 from that database; trial A,
run before the fast reference was written, started it from the release 1.1
run's own ECO database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 8 48

   * - Trial
     - Round 2
     - Buffers
     - Nets
     - Result
   * - A
     - ``repair_timing`` to 17 ps (before the fast reference)
     - 1,368
     - 2,738
     - stopped while routing: 1,403 endpoints under 17 ps, far more than
       round 2 should touch
   * - B
     - ``repair_timing`` to 14 ps
     - 3
     - 26
     - routed on the first try; worst hold +7.2 ps (``req_addr[11]`` to
       ``gen_bank[1].u_queue.ring[2][20]``, where the repair read 14 ps),
       ``scan_in[1]`` +12.4 ps
   * - C
     - endpoint buffers
     - 12
     - 37
     - 4 markers after 8 iterations; the next try stopped on FLW-0995 (no
       guides)
   * - D
     - endpoint buffers, guides for every net
     - 12
     - 37
     - 3 nets given guides of their gcells; 1 short (a kept scan net and a
       new endpoint net at one flop) after 8 iterations; the second try was
       stopped to keep memory for the release run, which then ran the same
       round

Trial B shows why round 2 no longer uses ``repair_timing``: its buffer on
``req_addr[11]``'s net of several loads had that net routed again as a whole,
and the delay to the loads that the buffer did not take fell with the new
route. Trial A's margin of 17 ps was dropped before the fast reference and
the endpoint buffers were written.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` of 258d621 ran in a clean clone whose
build folder started empty, on eight threads, from 04:49 to 07:06 on the day
of this record (136 min): synthesis to detailed routing by 05:34, the ECO to
06:44, the threshold-voltage swap and the final stage with the GDS by 06:54,
then ``signoff`` and the project's scripts. The stages before the ECO took
45 minutes, against 77 in the release 1.1 run on a busier machine; their
figures are those of release 1.1. Round 1 of the ECO was that of trial B
above, try for try, and round 2 that of trial D. ``eco_route.txt``, shortened
(the marker nets of round 1 are the 18 of trial B)::

    eco_route: round 1: incremental, try 3, after 2 failed tries, with the nets of the pins named by DRT-1231 and of the markers routed again
    eco_route: round 1: try 1 failed: [ERROR DRT-1231] Pin bank0_pair4.u_way_pair.data_e3\[18\]$_DFF_P_/SE does not have access point
    eco_route: round 1: try 2 failed: [ERROR FLW-0991] eco: 9 routing violations after the ECO
    eco_route: round 1: try 2 left markers on 18 nets not yet routed again
    eco_route: eco round 1: from 5_route_drt.odb and 5_eco_before.spef, hold repaired to 14 ps if under 12 ps
    eco_route: round 1: incremental routing, 157 nets to route again: 133 touched by the edits, 14 with a non-default rule, 1 of pins named by DRT-1231, 9 named by markers
    eco_route: round 1: 60028 nets keep their wires, 158 nets have guides
    eco_route: round 1: detailed routing took 00:13:06 (786 s)
    eco_route: round 1: violations by iteration: 305 9 5 1 1 0
    eco_route: round 1: routed with 0 pins over the slew limit and worst hold 4.3 ps, another round follows
    eco_route: round 2: incremental, try 2, after 1 failed tries, with the nets of the pins named by DRT-1231 and of the markers routed again
    eco_route: round 2: try 1 failed: [ERROR FLW-0991] eco: 1 routing violations after the ECO
    eco_route: round 2: try 1 left markers on 2 nets not yet routed again
    eco_route: round 2: net of a marker routed again: _001576_
    eco_route: round 2: net of a marker routed again: eco_hold_net_414129
    eco_route: eco round 2: from 5_eco_round1.odb and 5_eco_round1.spef, hold repaired to 14 ps if under 12 ps
    eco_route: round 2: incremental routing, 38 nets to route again: 23 touched by the edits, 14 with a non-default rule, 0 of pins named by DRT-1231, 1 named by markers
    eco_route: round 2: 60160 nets keep their wires, 34 nets have guides
    eco_route: round 2: detailed routing took 00:11:28 (688 s)
    eco_route: round 2: violations by iteration: 73 2 2 0
    eco_route: round 2: routed with 0 pins over the slew limit and worst hold 14.0 ps, at or above 12 ps, the rounds end

Round 2's log adds that four nets got guides of their gcells (FLW-0968):
the marker net ``_001576_`` and three nets that ``insert_buffer`` split; the
report's count of 34 guided nets is taken before them. Round 2 put 12
endpoint buffers in (``eco_hold_1`` to ``eco_hold_12``): two before the
first flop of chain 1 (from +4.3 ps), three before ``gen_bank[1].u_queue``
ring flops fed from ``req_addr[11]`` and ``req_addr[19]`` (from +7.0 to
+10.0 ps), and seven before endpoints between +10.6 and +14.0 ps; the least
setup at any of them was 142.3 ps. The whole stage took 70 minutes: 42 for
round 1 and 28 for round 2. The swap then took the same 133 cells as in
release 1.1::

    [INFO FLW-0991] eco vt after: worst setup 43.8 ps, worst hold 14.0 ps, 0 endpoints under 30 ps of setup slack

``signoff``::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         Release 1.1         Release 1.1.1
=====================================  ==================  ==================  ==================
worst setup, func SS                   +30.5 ps            +43.8 ps            +43.8 ps
worst hold, FF                         +7.3 ps             +1.9 ps             +14.0 ps
least hold from a port, FF             +7.3 ps             +1.9 ps             +14.1 ps
least register hold, FF                +10.7 ps            +13.4 ps            +14.0 ps
worst hold, SS                         not recorded        +23.3 ps            +38.5 ps
ECO                                    full route          incremental, try 3  two rounds, incremental
cells swapped to SLVT                  316                 133                 133
clock insertion, skew (SS)             293.4 ps, 64.4 ps   295.3 ps, 69.8 ps   295.3 ps, 69.8 ps
SLVT share                             2.3%                2.0%                2.0%
static IR drop, VDD and VSS            1.07%, 1.02%        1.02%, 0.98%        1.02%, 0.98%
worst slew, capacitance                259 ps, 16.4 fF     290 ps, 12.5 fF     290 ps, 12.5 fF
power on the workload, TT              81.9 mW             81.8 mW             81.8 mW
=====================================  ==================  ==================  ==================

The worst hold at FF is now between registers
(``bank0_pair2.u_way_pair.old_e5[17]`` to ``write_word_q[45]``'s scan input),
+14.0 ps, and the least from a port is +14.07 ps, from ``req_addr[7]``. The
port and register figures in the table come from scratch sessions that read
each release's sign-off database with its FF parasitics in the ``func`` mode
and listed every hold path under 20 ps (about 3,600 in release 1.1.1); the
path from ``scan_in[1]`` is no longer among them.

Correction: the release 1.1 documents gave the least register-to-register
hold at FF as +14.7 ps. The same scratch session on that release's sign-off
database reads +13.43 ps, from ``bank1_pair2.u_way_pair.write_word_q[19]`` to
``write_word_q[47]``'s scan input. The +14.7 ps was the one register path
among the ten of sign-off's hold report, which lists five paths a clock group
(it was ``u_cfg_port.req_level`` in the ``cfg_clk`` group). Release 1.0's +10.7 ps
was checked the same way and stands.

The project's own scripts on the final database::

    clock_report: PASS insertion 295.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 69.8 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1211 of 60479 cells, 2.0% (limit 25%)
    check_floorplan: PASS pin_order: every interface contiguous and in the plan's order, every bus from bit 0 up
    check_floorplan: PASS port_buffers: 177 signal ports meet one buffer each, the farthest 4.0 um from its pin (limit 5.0); 19 inputs drive nothing
    check_floorplan: PASS spare_count: 567 cells in 63 groups of 9
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register
    spare_image: 63 groups drawn in runs/sf_slice_spares.png

``make views`` (four threads, beside the ``signoff`` run) on the same database::

    views_check: sf_slice_func_slow.lib: 0 signal inputs over 4.0 fF, largest 1.38 fF (binv_ack)
    views_check: sf_slice_func_slow.lib: 1912 port figures compared with the block, largest excess of model margin over block slack -0.0 ps (binv_addr[10] from clk)
    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Then ``signoff run signoff/sf_slice.toml -j 6 --release --out
build/signoff_release`` on the same database::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 607 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report marks the run as a release run, with no check left unrun. The
lock, compared from the project's checkout with ``--only lock``, passed (2 of
2).

Not run or not closed
---------------------

- Round 2's second try in trial D was stopped, so the release run was the
  first to run it to the end.
- The variant that routes again every kept net with M1 or M2 wiring over a
  new cell is still not in the stage; both rounds' markers were such shorts.
- No metal-only change has been made with the spare cells.
- DRC: besides the release run's 60 windows, two more draws (``--seed 2``
  and ``--seed 3``) passed on this database; the rest of the die was not
  checked.

