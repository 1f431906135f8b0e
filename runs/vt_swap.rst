Threshold-voltage swap after the ECO
====================================

The sign-off run of the freeze netlist (run record "Sign-off run of the freeze
netlist") passed with 0.7 ps of setup slack at the slow corner, so the block
held no margin for an integration change. This run adds a stage that swaps the
cells of the near-critical setup paths from LVT to SLVT on the routed
database, and signs the result off. The macro has a typical view only, so every
figure through it is an estimate.

Before the change
-----------------

``signoff`` had moved to version 1.6d since that run. ``signoff run
signoff/sf_slice.toml -j 14`` on the unchanged database of commit f2968ef (the
build of that run) gave::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with ``setup_slack_ns=0.000669`` and ``hold_slack_ns=0.006743``, the figures of
the earlier run.

Cause and change
----------------

The worst setup path at SS ran from the back-invalidation table's write pointer
through 18 cells, all LVT but the clock tree (runs/worst_paths.rst of the
earlier run). The flow maps logic to LVT and keeps SLVT for the clock tree and
repair, and the final netlist had 1,064 SLVT cells, 1.8% of 60,262 against the
specification's 25%. An ASAP7 SLVT cell has the outline, pins and metal of its
LVT twin and differs only in the threshold implant layer (the two LEF files
differ only in the ``LVTN``/``SLVTN`` and ``LVTP``/``SLVTP`` obstruction
names), so a swap needs no new routing.

``flow/eco_vt.tcl`` (``make vt``, a stage between ``eco`` and ``final``) reads
the ECO's routed database and the parasitics that the ECO extracted from it,
one corner at a time, and swaps each LVT cell on the paths under 30 ps of setup
slack whose pins all have 20 ps of hold slack or more; a swap that leaves a pin
of the cell under 10 ps of hold is undone. It stops with an error if worst setup
or hold got worse. It writes ``5_route.odb`` for the finishing stage, and lists
the swapped cells in ``reports/.../5_eco_vt.txt``. The database is not
extracted in that session, because extraction drops the detailed router's
patches from the database in memory (run record "Sign-off run of the freeze
netlist").

The ECO stage itself did not change. Its result, the database of the earlier
run, was kept as ``5_route_eco.odb``, as ``run-eco`` now does, and the new stage,
the finishing stage and ``make signoff`` ran from there.

The stage's own report (about 3.5 minutes)::

    [INFO FLW-0991] eco vt before: worst setup 0.7 ps, worst hold 7.0 ps, 47 endpoints under 30 ps of setup slack
    [INFO FLW-0991] eco vt round 0: worst setup 30.7 ps, worst hold 7.0 ps, 0 endpoints under 30 ps of setup slack
    [INFO FLW-0992] eco vt: round 0 swapped 302 cells to SLVT and undid 0
    [INFO FLW-0993] eco vt: 302 cells swapped in all
    [INFO FLW-0991] eco vt after: worst setup 30.7 ps, worst hold 7.0 ps, 0 endpoints under 30 ps of setup slack

Result
------

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on commit c467949::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The other passing checks were placement, size, structure, bench, design, grid,
crossings, macros, equiv, coverage, parasitics, corners, gatesim, exceptions,
constrained, clocks, sdc, mutants and goals. ``lock`` is N/A in a clone outside
the project's folder. Some of the items::

    slack setup/func/SS 0.029916 ns (at least 0), req_addr[15] to u_binv_table.gen_head[1].loaded_low[31]$_DFF_P_/D
    slack hold/func/FF 0.006743 ns (at least 0), scan_in[2] to gen_bank[0].u_issue.operation_e3[47]$_DFF_P_/SI
    slack output_setup/func/SS 0.19909 ns (at least 0), u_binv_table.out_valid$_SDFFE_PN0P_/QN to binv_valid
    ir drop/VDD 1.0697 % (at most 2), 7.49 mV at clkbuf_4_4_0_clk_regs (48.06, 99.63)
    electrical slew/func/SS 0 pins over; worst place9137/A 0.258 ns (at most 0.32)
    power total 81.93 mW on the run test=workload, mode func, corner TT
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles

The project's own scripts in the same ``make signoff``::

    clock_report: PASS insertion 292.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 63.8 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1366 of 60262 cells, 2.3% (limit 25%)
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

The routed picture did not change (``make routed-image`` wrote the same file),
since the swap changes only implant layers, which it does not draw.

Full run from a clean checkout
------------------------------

``make signoff`` of commit 49406fa then ran in a fresh clone whose build
folder started empty, on eight threads (``NUM_CORES`` 8, ``signoff run -j 8``):
synthesis, floorplan, placement, clock tree, global and detailed routing (52
minutes), the ECO (one hold buffer, every signal net routed again, 48 minutes of
detailed routing ending with no violation), the swap, finish and GDS, then the
full ``signoff`` run and the project's own scripts, 2 hours 47 minutes in all.
The ECO and swap reports equalled the lines above, and so did every figure of
the sign-off::

    [INFO FLW-0981] eco before: 0 pins over the slew limit, worst hold -1.2 ps, worst setup 3.0 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0981] eco after: 0 pins over the slew limit, worst hold 7.0 ps, worst setup 0.7 ps
    [INFO FLW-0993] eco vt: 302 cells swapped in all
    [INFO FLW-0991] eco vt after: worst setup 30.7 ps, worst hold 7.0 ps, 0 endpoints under 30 ps of setup slack
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    clock_report: PASS insertion 292.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 63.8 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1366 of 60262 cells, 2.3% (limit 25%)
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

``record`` compared the run's figures with ``runs/signoff.csv`` as written by
the c467949 run and found all 20 within bounds. The final netlist equalled that
run's byte for byte; the databases and GDS differ in their bytes and were not
compared shape by shape.

``make views`` ran on that database too; its check, with the comparison of
the two models described under Views, passed with the same lines as on the
c467949 database.

Two further draws of DRC windows on the c467949 database, ``signoff run --only
drc --seed 2`` and ``--seed 3`` (60 windows each, which may overlap the first
draw), passed with no judged marker (30,925 and 31,412 markers of the stock
rules aside).

Hold left for the top level
---------------------------

The signoff command's notes on closing (``signoff help closing``, ASAP7 at
20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat timing
at a top level than for the block alone. An OpenROAD session on the final database (the flow's SDC, the
final SPEF read for each corner, ``report_checks -path_delay min -from
[all_registers -clock_pins] -format end``) gave 10.7 ps as the worst hold slack
between registers of ``clk`` (into ``u_binv_table.out_addr[6]``'s scan input)
and 14.5 ps for ``cfg_clk``. The 6.7 ps of the sign-off's worst hold path start
at the ``scan_in[2]`` port with the specification's input delay of 0, which the
top sets itself. That session is not part of the repository.

Views
-----

In the same commit series ``make views`` gained ``scripts/views_sdc.tcl``, which
reads each mode's constraints on the final database at the slow corner and
writes them out with ``write_sdc`` as ``sf_slice_func.sdc`` and
``sf_slice_shift.sdc``. The block's own constraints source the ``signoff``
command's ``sdc.tcl`` for ``at_mean_arrival``. The written files source nothing
and name the chosen reference register (``gen_bank[1].u_queue.ring[7][39]``
for ``clk``, ``u_cfg_port.cfg_rdata[8]`` for ``cfg_clk``) in every port delay.
``make views`` ran on this database and its check passed::

    views_check: sf_slice_slow.lib: clk arcs 62 to outputs, 57 setup, 56 hold
    views_check: sf_slice_fast.lib: clk arcs 62 to outputs, 57 setup, 56 hold
    views_check: every view is present and both timing models hold the clk arcs

The check's new part was run once on a copy of the views with a ``source``
line added to the func SDC, the shift SDC's ``scan_en`` case set to 0 and its
referenced input delays removed. It failed with exit code 1::

    views_check: sf_slice_func.sdc sources another file
    views_check: sf_slice_shift.sdc does not hold scan_en at 1
    views_check: sf_slice_shift.sdc has no input delay referenced to a register
    views_check: 3 faults

The check then gained a comparison of the two timing models: each output's
clock-to-output (rise, least load) in the fast model must be under 80% of the
slow model's. On this database the models of ``make views`` gave 63% at most
(``binv_addr[8]``), ``rsp_valid`` 348.9 ps fast against 589.7 ps slow. A fast
model written in one session with both corners loaded (a throwaway script,
``define_corners slow fast``, each corner's libraries, ``write_timing_model
-scene fast``; not in the repository) gave 588.8 ps at ``rsp_valid``, 99% to
100% of the slow model at every output, and the check failed on it with exit
code 1 and 62 faults, such as::

    views_check: binv_valid: fast clock-to-output 505.5 ps is 100% of the slow 507.2 ps

Before and after
----------------

==========================  ==========================  ==========================
Figure                      Freeze sign-off run         This run
==========================  ==========================  ==========================
Worst setup, func SS        +0.7 ps                     +29.9 ps
Worst hold, FF              +6.7 ps                     +6.7 ps
SLVT cells (clock report)   1,064 (1.8%)                1,366 (2.3%)
Power on the workload (TT)  81.92 mW                    81.93 mW (leakage 1.386 to 1.389 mW)
IR drop VDD / VSS           1.07% / 1.02%               1.07% / 1.02%
Verdict                     PASS, 28 passed             PASS, 28 passed
==========================  ==========================  ==========================

Not checked
-----------

- DRC ran on 60 of the die's 300 windows in each sign-off run, and on two more
  draws of 60 once. The deck's one rule on the threshold layers (VT.AUX.2, no
  overlap of LVT, SLVT and SRAMVT) gave no marker in any of these draws, and
  no marker names a threshold layer. Windows not drawn were not checked.
- Every figure through the macro rests on its typical-only view and on 3 mW a
  macro.
