Hand-off fixes and the release 1.1 run
======================================

Read as a top-level team would take it, the release 1.0 hand-off had five
faults: timing models more optimistic than the block, inputs that loaded the
top with long internal wires, buses out of index order, no spare cells, and an
ECO that did not keep the routed wires. Hold at FF was also only +7.3 ps. This
record covers the fixes, the trial runs that decided them, and the ``make
signoff`` from a clean checkout that signs off release 1.1. The RTL, the
targets and the locked limits are unchanged. The macro has a typical view only,
so every figure through it is an estimate.

Pin plan and port buffers
-------------------------

``flow/pin_place.tcl`` now places every pin itself (specification, section Pin
plan), and ``flow/port_buffers.tcl`` moves the buffer of every signal port into
the row beside its pin after global placement, with the pin net dont_touch.
On the first placement with both (``make place`` in the working checkout,
commit 6920b9e, four threads)::

    [INFO FLW-0946] Port buffers: 177 placed beside their pins, 19 inputs drive nothing (...)
    check_floorplan: PASS pin_order: every interface contiguous and in the plan's order, every bus from bit 0 up
    check_floorplan: PASS pin_pitch: least pitch between signal pins 0.672 um (at least 0.096)
    check_floorplan: PASS port_buffers: 177 signal ports meet one buffer each, the farthest 4.0 um from its pin (limit 5.0); 19 inputs drive nothing

Placement timing (``scripts/placed_timing.tcl``, func at SS, placement
parasitics) went from +3.0 ps on release 1.0's placed database to -22.6 ps.
The worst path now starts at ``binv_ack``, whose ``BUFx2`` at the pin drives
22.4 fF with a 147 ps slew, where the top's own driver had driven that wire
before. Repair after the clock tree sizes such buffers up, and the flow's own
setup slack after it was +11.7 ps against +10.4 ps in the release 1.0 run, so
the buffers cost nothing that repair could not recover.

``make floorplan-faults`` swaps ``req_addr[3]`` and ``req_addr[4]`` on the
placed database (``tests/cases/bus_out_of_order.tcl``), and the check refuses
it::

    floorplan_faults: bus_out_of_order caught, 1 targets missed: check_floorplan: FAIL pin_order: east edge: req_addr[4] where req_addr[3] is planned

Spare cells
-----------

63 groups of nine cells on a nine by nine grid (specification, section Spare
cells) are laid after scan stitching and the port buffers. On the placed
database of the integrated flow (commit a0e3fe5, three threads)::

    check_floorplan: PASS spare_count: 567 cells in 63 groups of 9
    check_floorplan: PASS spare_reach: 63 complete unused groups; the farthest free point (89, 95) is 14.6 um from one (limit 16.0)
    floorplan_faults: spare_removed caught, 3 targets missed: check_floorplan: FAIL spare_count: 62 NAND2x1_ASAP7_75t_L, not 63
    floorplan_faults: spare_misused caught, 5 targets missed: check_floorplan: FAIL spare_ties: spare_c6_r2_inv/A is not on the tie net of spare_c6_r2; ...

Two things broke on the way and were fixed:

- The project's constraint check failed the placed database, because
  ``check_setup`` lists the 63 spare flops' clock pins, which are tied low, as
  unclocked. The check now lets that warning pass only when every pin listed
  is a spare flop's clock. With the clock of ``u_walk_engine.busy`` cut as well
  (``tests/cases/unclocked_flop.tcl``) it still fails::

      check_constraints: sf_slice_func: 0 warnings reading the constraints, 2 from check_setup

- The spare fault case that half uses a group first tied a spare inverter to
  ``rst_n``'s pin net, which is now dont_touch (ODB-0373). It now takes the
  reset buffer's output.

``signoff run --early`` on that placed database passed its four checks and
said nothing of the spares. ``runs/sf_slice_spares.png`` shows the groups over
the final placement of the release run.

Timing models
-------------

The causes of the models' optimism and the method that removes it are in the
integration notes, section Timing models. In short, ``write_timing_model``
sets aside the derates, the driving cells and the port delays, and the fast
model took the latest arrival at each output. The models are now written as
before and every port arc is then set to the block's own timing of the budget.
On the release 1.0 database the worst optimism against the block's own timing
went from 41.9 ps of setup margin (``req_valid``, func at SS) and 46.6 ps of
clock-to-output (``rsp_valid``) to 0.0 ps, over 7,528 port figures in the four
models. The models as ``write_timing_model`` writes them fail the new check
(``tests/cases/views_models_as_written.sh``)::

    views_check: FAIL sf_slice_func_slow.lib: req_valid setup against clk: model margin 149.6 ps, block slack 107.7 ps (req_valid rise), 41.9 ps optimistic; 1 pins over 1 ps
    views_check: FAIL sf_slice_func_slow.lib: binv_ack setup against clk: model margin 75.3 ps, block slack 37.2 ps (binv_ack rise), 38.1 ps optimistic; 1 pins over 1 ps
    views_check: FAIL sf_slice_func_slow.lib: input binv_ready has 20.53 fF, over 4.0 fF

ECO that keeps the wires
------------------------

Trials on a copy of the release 1.0 routed database, at six threads:

=========================================  ============  ================  ===============================  ==========================
Trial                                      Hold buffers  Nets routed again  Violations by iteration         Result
=========================================  ============  ================  ===============================  ==========================
hold repaired to 15 ps, trunks rerouted    147           307               302, 32, 37, 29, 25, 25          stopped, out of memory
hold repaired to 14 ps, end iteration 8    30            75                93, 5, 2, 2, 2                   2 shorts left, 17 min
the same, end iteration 20                 30            75                93, 5, 2 and 2 to the end        2 shorts left, 22 min
=========================================  ============  ================  ===============================  ==========================

Each first try stopped on DRT-1231 at one scan-enable pin, as in the release
1.0 run, and the next try routed that pin's net again. The two shorts that
stayed were on M2, inside a new hold buffer's footprint, each against a kept
net (``net9801`` and ``_000804_``). The router does not move a kept wire whose
guides were cleared, so no number of iterations clears such a short.

Two changes went into the stage:

- The nets with a non-default rule (the clock trunks) are routed again with
  the touched nets. An incremental try stops at detailed-route iteration 8
  (the router skips numbers once few markers are left, so that is five or six
  passes), and a try that ends with violations names the nets of its markers
  for the next try, which routes both sides of every short again. Up to five
  tries, then the full route, and ``eco_route.txt`` says which was used, with
  the nets kept, the nets routed again and the routing time.
- Hold: ``repair_timing -hold_margin`` reads picoseconds, and release 1.0 gave
  it ``10e-12``, so its ECO repaired hold to zero. That is why 1.0 ended at
  +7.3 ps. The ECO now starts below 13 ps and repairs to 14 ps, and the
  threshold-voltage swap keeps a floor of 13 ps.

A proactive variant, which also routes again every kept net with M1 or M2
wiring over a new or resized cell, was written and caught both shorts in a
replay, but was not run end to end and is not in the release.

The first run of the integrated flow
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` of 0105bec (the flow with the pin plan,
the port buffers, the spares and the ECO before the marker retry) ran in a
clean clone with an empty build folder, on eight threads, in 166 minutes. Its
ECO repaired hold with 8 buffers, which touched 120 nets, and routed them with
the 14 trunk nets. The first try stopped on DRT-1231 at
``bank0_pair4.u_way_pair.data_e3[18]/SE``, and the second went 324, 28, 24,
12, 11, 11, 9 markers and stopped at 9, so the stage routed every signal net
again (49 minutes). ``signoff`` passed with 28 checks, setup +40.0 ps and hold
+6.7 ps at FF (``scan_in[1]``). That run led to the marker retry above, and is
not the release.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` of 5d925f1 ran in a clean clone whose
build folder started empty, on eight threads, from 00:02 to 02:23 on the day
of this record: synthesis to detailed routing by 01:17, the ECO to 02:01, the
threshold-voltage swap and the final stage with the GDS by 02:04. The
stages before the ECO gave the same figures as the first run. The ECO::

    eco_route: incremental, try 3, after 2 failed tries, with the nets of the pins named by DRT-1231 and of the markers routed again
    eco_route: try 1 failed: [ERROR DRT-1231] Pin bank0_pair4.u_way_pair.data_e3\[18\]$_DFF_P_/SE does not have access point
    eco_route: try 2 failed: [ERROR FLW-0991] eco: 9 routing violations after the ECO
    eco_route: try 2 left markers on 18 nets not yet routed again
    eco_route: incremental routing, 144 nets to route again: 120 touched by the edits, 14 with a non-default rule, 1 of pins named by DRT-1231, 9 named by markers
    eco_route: 60032 nets keep their wires, 145 nets have guides
    eco_route: detailed routing took 00:13:30 (810 s)
    eco_route: violations by iteration: 371 9 5 1 1 0

The whole stage took 44 minutes: about 9 for the first try, 19 for the second
and 15 for the third. Of the 18 marker nets, 9 were
already being routed again as hold-buffer or trunk nets. The flow's own
figures around the ECO and the swap::

    [INFO FLW-0981] eco before: 0 pins over the slew limit, worst hold -8.6 ps, worst setup 3.6 ps
    [INFO FLW-0981] eco after: 0 pins over the slew limit, worst hold 4.5 ps, worst setup 4.5 ps
    [INFO FLW-0993] eco vt: 133 cells swapped in all
    [INFO FLW-0991] eco vt after: worst setup 43.8 ps, worst hold 4.5 ps, 0 endpoints under 30 ps of setup slack

The ECO repaired hold to +14 ps on the parasitics from before its routing.
Routing the trunk, clock-leaf and marker nets again moved the clock arrivals
and the wires of the short input paths, and the flow's own worst hold fell to
+4.5 ps, with no repair after the routing. At sign-off the worst hold at FF is
+1.9 ps, from ``scan_in[1]`` (input delay 0) to
``bank0_pair2.u_way_pair.read_e2``, and +9.6 ps from ``req_addr[13]``. Every
register-to-register hold path keeps +14.7 ps or more. The next step is a hold
repair on the ECO's own extracted parasitics, followed by one more incremental
route of the few nets it touches.

``signoff``::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
worst setup, func SS                   +30.5 ps            +43.8 ps
worst hold, FF                         +7.3 ps             +1.9 ps
least register hold, FF                +10.7 ps            +14.7 ps
ECO                                    full route          incremental, try 3
cells swapped to SLVT                  316                 133
clock insertion, skew (SS)             293.4 ps, 64.4 ps   295.3 ps, 69.8 ps
SLVT share                             2.3%                2.0%
static IR drop, VDD and VSS            1.07%, 1.02%        1.02%, 0.98%
power on the workload, TT              81.9 mW             81.8 mW
=====================================  ==================  ==================

The project's own scripts on the final database::

    clock_report: PASS insertion 295.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 69.8 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1211 of 60458 cells, 2.0% (limit 25%)
    check_floorplan: PASS pin_order: every interface contiguous and in the plan's order, every bus from bit 0 up
    check_floorplan: PASS port_buffers: 177 signal ports meet one buffer each, the farthest 4.0 um from its pin (limit 5.0); 19 inputs drive nothing
    check_floorplan: PASS spare_count: 567 cells in 63 groups of 9
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register
    spare_image: 63 groups drawn in runs/sf_slice_spares.png

``make views`` on the same database::

    views_check: sf_slice_func_slow.lib: 0 signal inputs over 4.0 fF, largest 1.38 fF (binv_ack)
    views_check: sf_slice_func_slow.lib: 1912 port figures compared with the block, largest excess of model margin over block slack -0.0 ps (binv_addr[10] from clk)
    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Not run or not closed
---------------------

- Hold at FF is under the +10 ps aim on two input paths (above).
- The proactive ECO variant was not run end to end.
- No metal-only change has been made with the spare cells.
- The extra DRC draws (``--seed``) were not run on this database.
- CI (``.ci/run`` with ``CI=true`` and an empty home) passed on a clean clone
  of 5d925f1, in 475 s for ``make ci``. It was not run on the commits that
  add the documents and records.
