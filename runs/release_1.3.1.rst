Release 1.3.1
=============

Release 1.3.1 of ``sf_slice`` is commit 058c2df. It corrects the integration
notes, which still gave figures of release 1.2 and earlier under the heading of
the release 1.3 run. The worst of them would have failed every good part at
scan test: the notes gave scan chain 7 as 57 flops returning inverted data,
where release 1.3 has 56 flops, so chain 7 returns its data as shifted in.
058c2df changes no input of the build, so the design and its database are
those of release 1.3 (019ff13). This record holds the runs that the corrected
figures were read from, the release run of 058c2df and what was not run.

Runs
----

Both on a clean clone whose build folder started empty, on eight threads:

1. ``make signoff SIGNOFF_ARGS=--record`` of 5511ec6, the last commit of
   release 1.3's records, and ``make views NUM_CORES=4`` on its database. The
   release record keeps no SPEF capacitance, DRC or LVS count, drop in mV,
   model figure or reference-register arrival, and the release 1.3 build was
   no longer on the machine, so the notes' figures were read from this run.
   It wrote ``runs/signoff.csv``, both pictures, the worst-path record and the
   pin and input-depth tables byte for byte as release 1.3's run did.
2. ``make signoff SIGNOFF_ARGS=--record`` of 058c2df, the release run, with
   ``make views NUM_CORES=4`` beside it on the same database, then
   ``signoff run signoff/sf_slice.toml -j 8 --release --out
   build/signoff_release``.

The failing cases of the views check (``tests/cases/views_models_as_written.sh``,
``views_both_corners.tcl`` and ``shift_model_without_scan_in.py``) were run
again on the views of run 1, because the notes gave their release 1.0 counts.

Verdicts
--------

Run 1::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    clock_report: PASS insertion 296.2 ps at the slow corner (limit 350)
    clock_report: PASS skew 64.7 ps over 7637 clk sinks with the macros (limit 80)
    check_floorplan: PASS scan_chains: lengths 1090 1089 1089 1089 1089 1089 1090 56
    SCAN PASS 8 chains shifted 256 bits each
    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps

Run 2::

    PASS  mutants      2 of 2 items passed, 688 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 614 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    clock_report: PASS insertion 296.2 ps at the slow corner (limit 350)
    clock_report: PASS skew 64.7 ps over 7637 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1330 of 59745 cells, 2.2% (limit 25%)
    check_floorplan: PASS scan_chains: lengths 1090 1089 1089 1089 1089 1089 1090 56
    check_floorplan: PASS spare_reach: 63 groups in place; the farthest free point (89, 95) is 14.4 um from one (limit 16.0)
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1428 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register
    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    views_check: sf_slice_func_slow.lib: 0 signal inputs over 4.0 fF, largest 1.24 fF (binv_ack)
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Run 2, ``--release``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock, from the checkout::

    PASS  lock         2 of 2 items passed, 0 s

Failing cases on the release 1.3 views::

    views_models_as_written.sh       views_check: 174 faults (worst 51.3 ps slow, 35.3 ps fast, rsp_valid from clk)
    views_both_corners.tcl           views_check: 138 faults (96 outputs at 90% to 93% of the slow clock-to-output, 42 margin faults)
    shift_model_without_scan_in.py   views_check: 48 faults (16 arcs missing, 32 timed checks without an arc)

Figures corrected in the notes
------------------------------

=========================================  ==============================  ==============================
Figure                                     Notes before                    Release 1.3 database
=========================================  ==============================  ==============================
scan chain 7                               57 flops, inverted              56 flops, as shifted in
scan flops                                 7,682                           7,681
shift mode, setup SS and hold FF           +5.37 ns, +14.0 ps              +5.38 ns, +13.8 ps
worst hold at FF, between registers        +14.0 ps (``cfg_wdata[8]``),    +13.8 ps (``req_addr[32]``),
                                           +14.1 ps                        +14.0 ps
worst setup path                           ``binv_ack``, 8 cells, +38.4    ``binv_ready``, 7 cells, +33.4
power on the workload, TT                  81.9 mW                         82.1 mW
static drop, VDD and VSS                   8.38 and 8.06 mV                8.39 and 8.02 mV
wire capacitance in the SPEF               74.39 pF (release 1.0)          72.34 pF
DRC stock-rule markers, main draw          31,516 (release 1.0)            30,868
DRC draws of seeds 2 and 3                 on an earlier database          passed on this database
LVS nets                                   60,438 (release 1.0)            59,456
timing model area                          14,977.6 um2 (release 1.0)      15,028.2 um2
scan port model constraints                release 1.2 and 1.0 models      release 1.3 models
logic levels in the budget table           2 to 7, 6 and 8, 1 and 3        2 to 6, 8, 1 or 2 and 4
spare groups                               release 1.2's state             all 63 complete and unused
=========================================  ==============================  ==============================

Other lines now say what they rest on: the reference register of each corner
and the two means (262.1 ps midway between early and late, 280.2 ps late),
the rising and falling clock tree paths of the models, and the release 1.0
database for the figures that explain the model method. The macros' 55.8 mW is
25.8 mW from their typical view plus the specification's 3 mW a macro, which
the sign-off adds on top and which may count their access power twice. That
is now listed as a weakness.

Release run against release 1.3
-------------------------------

Run 2 took 173 minutes and wrote ``runs/signoff.csv``, both pictures and the
worst-path record byte for byte as release 1.3's run did. Of the 103 figures
in the ``signoff`` report, only the RTL simulation's time differs from run 1.
The views check printed the same lines as in run 1. So every figure of release
1.3 holds for release 1.3.1: setup +33.4 ps, hold at FF +13.8 ps, insertion
296.2 ps with 64.7 ps of skew, SLVT 2.2%, drop 1.20% and 1.15%, power 82.1 mW,
30,868 stock-rule DRC markers, 59,456 nets traced, coverage 99.8% and 98.8%,
mutants 30 of 30 and 19 of 20.

Not run or not closed
---------------------

- Nothing in the design changed, so no bench, coverage or mutant result is
  new. The walk-slot control mutant was again left a survivor by the
  ``signoff`` mutants check in run 1 (19 of 20), and ``make
  mutant-equivalence`` proved it equal to the RTL.
- The ``--seed 2`` and ``--seed 3`` DRC draws were not run again. Their counts
  in the notes are release 1.3's.
- CI was not run on 058c2df, which changes documents only, and the release
  1.3 commits 019ff13 and 7c04d34 passed it.
- What release 1.3 left open stays open (README, "Open or listed").
