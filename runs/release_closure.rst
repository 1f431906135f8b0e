Fixed outline, ECO routing and the release run
==============================================

The block had been signed off from a clean clone of 49406fa (run record
"Threshold-voltage swap after the ECO"), but the flow still derived the outline
from a utilization on every run, and its ECO routed every signal net again to
place one hold buffer. This record covers the fixed outline, the work on the
ECO's routing and the ``make signoff`` from a clean checkout that signs off
release 1.0. The macro has a typical view only, so every figure through it is
an estimate.

Fixed outline
-------------

The locked limits now hold the goal ``die_area_um2`` of at most 27,971 um2,
the freeze outline. ``flow/config.mk`` gives the freeze die and core as
``DIE_AREA = 0 0 197.127 141.893`` and ``CORE_AREA = 2.052 2.160 195.102
139.860``, in place of ``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO`` and
``CORE_MARGIN``. Both corners of the core sit on the site grid (0.054 x
0.270 um), so the floorplan has the 510 rows of the derived outline of 49406fa
and every later stage starts from the same rows.

The floorplan check (``make check-floorplan``, in CI on the placed database and
in ``make signoff`` on the final one) now requires the two settings and no
``CORE_UTILIZATION``, holds the database's die and core to the freeze outline
and 1.4:1, and reports the freeze netlist's utilization of the core. On the
final database of 49406fa::

    check_floorplan: PASS outline_setting: DIE_AREA = 0 0 197.127 141.893, CORE_AREA = 2.052 2.160 195.102 139.860
    check_floorplan: PASS die: die 0.000 0.000 197.127 141.893 um, 27970.9 um2
    check_floorplan: PASS core: core 2.052 2.160 195.102 139.860 um
    check_floorplan: PASS aspect: core 193.050 x 137.700 um, 1.402 to 1
    check_floorplan: PASS utilization_at_synthesis: 14122.5 um2 of synthesized cells and macros fill 53.1% of the core
    check_floorplan: PASS inside_core: 0 placed instances reach outside the core

``make floorplan-faults`` (also in CI) runs the check on three bad outlines,
and each must fail::

    floorplan_faults: die_setting caught, 1 targets missed: check_floorplan: FAIL outline_freeze: DIE_AREA 0 0 200.000 141.893 and CORE_AREA ...
    floorplan_faults: utilization_setting caught, 4 targets missed: check_floorplan: FAIL settings: DIE_AREA is not set in ...
    floorplan_faults: wide_die caught, 2 targets missed: check_floorplan: FAIL die: die 0.000 0.000 199.000 141.893 um, 28236.7 um2
    floorplan_faults: every bad outline was caught

The SLVT share of the floorplan check and its placed utilization now leave out
fill and decap cells, which had been counted on the final database (1.7% of
142,230 cells with fill against 2.3% of 60,270 without).

ECO routing
-----------

The ECO had routed every signal net again because an earlier trial that kept
the wires gave the detailed router 2.3 million markers in its first pass. We
traced the cause to the extraction at the start of the ECO session. Extraction
rewrites the routed wires in memory: a DEF written from the routed database
held 1,326,597 wire segments and 103,916 patch rectangles, and the same
database written after ``extract_parasitics`` held 156,455 and 203. The first
trial of this run kept the wires of 60,415 of the 60,417 nets and saw the same
damage::

    [INFO FLW-0983] eco: 2 nets to route again
    [INFO FLW-0987] eco: 60415 nets keep their wires, 2 nets have guides
        Completing 40% with 894989 violations.

``flow/eco_extract.tcl`` now extracts the routed database in a session of its
own and writes ``5_eco_before.spef``, which the ECO reads for each corner. The
ECO (``flow/eco.tcl``) records each net's pins, masters and places before its
edits, and afterwards removes the wires of only the nets whose record changed,
clears the guides of every net that keeps its wires, runs the incremental
global route and writes ``5_eco_edit.odb``. ``flow/eco_route.tcl`` routes that
database in a new session and fails on any violation left. With the extraction
moved, the router's first pass over the kept wires went from 894,989 to 6
violations at 40%, and then stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 6 violations.
        Completing 40% with 6 violations.
    [ERROR DRT-1231] Pin u_binv_table.gen_head\[0\].kept_match\[42\]$_DFF_P_/SE does not have access point

The flop is at (163.35, 84.78) um, far from the one hold buffer of the ECO at
(137.27, 2.43) um, and its ``scan_en`` net was not touched. We tried four ways
round it on the routed database of 49406fa, each with the same error at the
same pin unless noted:

=============================================================  ===================================
Trial                                                          Result
=============================================================  ===================================
router's own pin access with every kept wire in place          DRT-1231 at 40% of the first pass
``pin_access`` before the edits, ``-no_pin_access``            DRT-1231
access points found with every kept wire detached, then        DRT-1231
reattached, ``-no_pin_access``
the database's access points of the first routing,             DRT-0218, guides of the two new
``-no_pin_access``                                             nets not connected (the new cell
                                                               has no access point)
kept nets marked ``FIXED``                                     DRT-1231
=============================================================  ===================================

So the cause of the 2.3 million markers is found and removed. What stopped
the incremental routing next was the router's pin access on a kept net. The
stage (commit 2eb8832) now answers DRT-1231 with a further try: the pin that
the router names goes into ``5_eco_reroute_pins.txt``, its net is routed again
with the touched nets (the pin is disconnected and connected again, so that
the incremental global route gives the net guides), and the stage tries again,
up to four tries. A try that fails in any other way, or names a pin already
listed, ends the tries, and the stage then routes every signal net.

In the release run (``make signoff`` of 2eb8832 from a clean checkout, below)
the tries went as follows, in the router's and the stage's own lines::

    [INFO FLW-0981] eco before: 0 pins over the slew limit, worst hold -1.2 ps, worst setup 3.0 ps
    [INFO FLW-0983] eco: incremental routing, 2 nets to route again
    [INFO FLW-0987] eco: 60415 nets keep their wires, 2 nets have guides
    eco_route: try 1 failed: [ERROR DRT-1231] Pin u_binv_table.gen_head\[0\].kept_match\[42\]$_DFF_P_/SE does not have access point
    [INFO FLW-0988] eco: net net9887 of pin u_binv_table.gen_head\[0\].kept_match\[42\]$_DFF_P_/SE is routed again
    [INFO FLW-0983] eco: incremental routing, 3 nets to route again
    [INFO FLW-0987] eco: 60414 nets keep their wires, 3 nets have guides
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 25 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 7 violations.
    ...                                  (7 violations through the 24th iteration)
    [INFO DRT-0195] Start 25th optimization iteration.
        Completing 100% with 44 violations.
    ...
    [INFO DRT-0195] Start 64th optimization iteration.
        Completing 100% with 169 violations.
    [INFO FLW-0989] eco: detailed routing left 169 violations
    [ERROR FLW-0991] eco: 169 routing violations after the ECO

So rerouting the named pin's net cured the missing access point, and the first
pass then went through. The router could not clear its last 7 violations, and
the later iterations, which rip up more, made them worse. The 160 markers of
its final report (120 end-of-line keep-out, 29 shorts, 10 end-of-line spacing,
one cut spacing; 125 of them on M2) all lie in one window, x 93.6 to 108.7 um
and y 63.6 to 81.6 um. That window is centred on the root buffer of the
register clock tree, ``clkbuf_0_clk_regs`` at (100.0, 75.6) um, with 15 of
the tree's ``BUFx12`` buffers and the trunk nets that carry the double-spacing
rule (``clock_trunk``). We read the database and the marker report and did not
run a further trial, so the cause stands as probable, not shown: the router
does not keep the trunk nets' wires, routed under their non-default rule, clean
when it routes around them without their guides. The next step is to route the
trunk nets again with the touched nets, or to route again every net named in a
try's markers.

After the failed tries the stage routed every signal net, as before, and its
report says so::

    eco_route: full, because the incremental routing failed after 2 tries: [ERROR FLW-0991] eco: 169 routing violations after the ECO
    eco_route: pin routed again: u_binv_table.gen_head\[0\].kept_match\[42\]$_DFF_P_/SE

The two tries cost about an hour of the run (13:53 to 14:51 on this machine,
most of it in the second try's 64 iterations). Until the incremental routing
works, a metal-only change after the release is routed in full, which keeps the
cells and their places but not the wires.

Cause of the ECO's violations, shown after the run
--------------------------------------------------

After the release run we tested the reading above on a copy of its routed
database (``5_route_drt.odb`` and ``5_eco_before.spef``), in a scratch clone of
6278d45 whose ``flow/eco.tcl`` also routed again every net with a non-default
rule, disconnecting and connecting one pin of each for new guides, as it does
for a pin that DRT-1231 names::

    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
        continue
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      dict set reroute [$net getName] ndr
    }

It ran with the pin of try 1 listed and at six threads, with the router's end
iteration set to 12 (the stage uses 64)::

    [INFO FLW-0983] eco: incremental routing, 17 nets to route again
    [INFO FLW-0987] eco: 60400 nets keep their wires, 17 nets have guides
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 57 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 3 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 0 violations.
    [INFO FLW-0989] eco: detailed routing left 0 violations
    [INFO FLW-0981] eco after: 0 pins over the slew limit, worst hold 8.0 ps, worst setup 2.2 ps
    [INFO DRT-0267] cpu time = 01:33:42, elapsed time = 00:16:59, memory = 19102.63 (MB), peak = 20906.32 (MB)

The 17 nets are the 14 nets with a rule (the 11 clock-trunk nets, among them
``clk`` and ``clknet_0_clk_regs``, and ``clk_regs``, ``cfg_clk`` and
``net9957`` with the tree builder's rules), the ``SE`` net of try 1 and the two
nets of the hold buffer. With the trunks routed again, the incremental
routing kept the wires of 60,400 nets and routed clean in three iterations and
17 minutes, against 43 minutes for the full route. So the kept wires of the
nets with a non-default rule are what the router could not clear. The committed
stage does not route them again yet: the change came after the release run,
and putting it in means another ``make signoff`` from a clean checkout. Until
then the release's ECO is the full route, and this trial is the evidence for
the change. The scratch database was not taken further (no threshold-voltage
swap, final stage or sign-off).

Release run
-----------

``make signoff`` of 2eb8832 ran in a clean clone whose build folder started
empty, on eight threads, from 12:48 to 16:18 on the day of this record:
synthesis to routing by 13:48, the ECO's two tries to 14:51, the full ECO route
to 15:41, the threshold-voltage swap and the final stage with the GDS by 15:55.
The first invocation passed ``--release --record`` together, and the
``signoff`` command refused that combination without running a check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

The project's own scripts ran and passed in that invocation too. ``make
signoff SIGNOFF_ARGS=--record`` was then run again in the same clone. Every
stage was up to date, so nothing was rebuilt, and it ran the full ``signoff``
run in both modes at SS, TT and FF and the project's scripts::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 608 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The goals include ``die_area_um2``: ``27971 (at most 27971)``. The project's own
scripts on the final database::

    clock_report: PASS insertion 293.4 ps at the slow corner (limit 350)
    clock_report: PASS skew 64.4 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1380 of 60262 cells, 2.3% (limit 25%)
    check_floorplan: PASS die: die 0.000 0.000 197.127 141.893 um, 27970.9 um2
    check_floorplan: PASS aspect: core 193.050 x 137.700 um, 1.402 to 1
    check_floorplan: PASS utilization_at_synthesis: 14122.5 um2 of synthesized cells and macros fill 53.1% of the core
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

The ECO and swap stages::

    [INFO FLW-0981] eco before: 0 pins over the slew limit, worst hold -1.2 ps, worst setup 3.0 ps
    [INFO FLW-0989] eco: detailed routing left 0 violations
    [INFO FLW-0981] eco after: 0 pins over the slew limit, worst hold 6.6 ps, worst setup 7.6 ps
    [INFO FLW-0992] eco vt: round 0 swapped 316 cells to SLVT and undid 0
    [INFO FLW-0991] eco vt after: worst setup 32.8 ps, worst hold 6.6 ps, 0 endpoints under 30 ps of setup slack

Figures of the ``signoff`` run (its report and ``runs/signoff.csv``):

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack, worst              +30.5 ps (func, SS, ``req_addr[15]``)
hold slack, worst               +7.3 ps (FF, ``scan_in[2]``); 10.7 ps between
                                registers
shift mode, setup at SS         +5.36 ns
die                             197.127 x 141.893 um, 27,970.9 um2
placed cells                    60,270 (57.3% of the core, without fill)
synthesized cells               56,681 (51,624 without buffers and ties)
wire                            412,664 um, 675,867 vias, 0 router violations
slew and capacitance            0 pins over; worst 259 ps (SS), 16.4 fF (FF)
IR drop                         1.07% VDD (7.49 mV), 1.02% VSS
power, workload at TT           81.9 mW, 55.8 mW of it the macros (estimate)
mutants                         30 of 30; control 20 of 20 with one more
                                proved equivalent
DRC                             0 judged on 60 of 300 windows (31,516
                                markers of 19 stock rules not judged)
==============================  ==========================================

Against the run of 49406fa, setup rose from +29.9 to +30.5 ps and hold from
+6.7 to +7.3 ps, and the swap took 316 cells where it had taken 302. The
difference arises in or after the ECO; its cause was not traced. The worst paths of
each mode and corner are in ``runs/worst_paths.rst``, generated from this run's
timing reports.

