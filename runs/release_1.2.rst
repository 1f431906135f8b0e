Release 1.2
===========

Release 1.2 of ``sf_slice`` is commit 6641a05. It makes ECC_LAST clearable,
with an overwritten bit (design review, finding 26), and mends the register
port's handling of a clk-domain reset (finding 27). The mend needs flops with
an asynchronous clear, which no spare group holds, so the block was laid out
anew from the changed RTL with the flow of release 1.1.1. This record holds
the tool's verdict lines, the figures against the targets and against release
1.1.1 with the cause of each change, and what was not run.

Runs
----

All on one clean clone of 6641a05 whose build folder started empty, on eight
threads:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to the
   GDS, the full ``signoff`` run, the project's own scripts and the pictures;
   ``runs/signoff.csv`` written. 146 minutes.
2. ``make views NUM_CORES=4``, beside the ``signoff`` run of step 1, then
   ``make integration-tables``, on the same database.
3. ``signoff run signoff/sf_slice.toml -j 8 --release --out
   build/signoff_release``: the release bars, compared with the record of
   step 1.

And from the project's checkout, which holds the lock:
``signoff run signoff/sf_slice.toml --only lock`` with its own ``--out``.
CI (``.ci/run`` with ``CI=true`` and an empty home) passed on a clean clone
of 6641a05, with 897 s for ``make ci``.

Verdicts
--------

Run 1::

    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    8 of 8 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  faults       4 of 4 items passed, 610 s
    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's scripts in the same run::

    clock_report: PASS insertion 296.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 76.0 ps over 7637 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1223 of 60138 cells, 2.0% (limit 25%)
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1478 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

Run 2::

    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Run 3::

    PASS  faults       4 of 4 items passed, 612 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report marks the run as a release run, with no check left unrun.

The lock::

    PASS  lock         2 of 2 items passed, 0 s

Figures against the targets
---------------------------

=====================================  ============================  ============================  ============================
Target (requirements)                  Limit                         Release 1.1.1 (258d621)       Release 1.2 (6641a05)
=====================================  ============================  ============================  ============================
clock, SS 0.63 V 100 C                 900 MHz                       setup +43.8 ps, hold +14.0 ps  setup +38.4 ps, hold +14.0 ps
lookup latency, uncontended            at most 7 cycles              6                             6
request rate with a drain              at least 0.99 a cycle         0.996                         0.996
drain with no requests                 at most 2,000 cycles          1,062                         1,062
drain under the workload               at most 20,000 cycles         8,339                         8,339
cells, synthesized                     about 47,000 (limit 94,000)   56,681                        56,509
outline                                at most 27,971 um2            27,970.9 um2                  27,970.9 um2
coverage                               90% lines and branches        100% and 99.2%                100% and 99.2%
mutants                                85% of all, 70% of control    30 of 30; 20 of 20, one more  29 of 30; 20 of 20, one more
                                                                     proved equivalent             proved equivalent
clock insertion, skew                  350 ps, 80 ps                 295.3 ps, 69.8 ps             296.3 ps, 76.0 ps
SLVT share                             at most 25%                   2.0%                          2.0%
static IR drop                         2% a rail                     1.02% VDD, 0.98% VSS          1.20% VDD, 1.15% VSS
slew, capacitance                      320 ps, 23 fF                 290 ps, 12.5 fF               292 ps, 13.1 fF
DRC, LVS                               clean                         pass (sample; metal only)     pass (sample; metal only)
=====================================  ============================  ============================  ============================

Hold at FF in release 1.2: +14.0 ps from ``cfg_wdata[8]`` and +14.1 ps
between registers (the sign-off's FF hold report, whose ten paths lie
between +14.0 and +15.7 ps); at SS +37.5 ps. Power on the workload is 81.9 mW
at TT, 55.8 mW of it the macros at 3 mW each (an estimate), and leakage
1.39 mW. The views' largest signal input is 1.36 fF (``binv_ack``), the clock
inputs 9.87 fF (``clk``) and 3.43 fF (``cfg_clk``).

What moved, and why
-------------------

Every figure of the layout comes from a new placement and tree, because the
RTL changed by a few registers (ECC_LAST's overwritten bit, the register
port's answered flag and its three-flop view of ``rst_n``). Nothing else in
the flow changed.

- Setup, +43.8 to +38.4 ps. The worst path is now the ``binv_ack`` input (610
  ps of budget outside) to ``u_binv_table.ack_pointer[5]``, eight cells in the
  block. The threshold-voltage swap stage stops once no endpoint is under 30
  ps: it swapped 151 cells (133 in release 1.1.1) and left +38.8 ps by the
  flow's timing. In release 1.1.1 the worst path ran between registers, from
  the table's acknowledge pointer to a queue head, at +43.8 ps.
- Skew, 69.8 to 76.0 ps, with insertion 296.3 ps. The macro clock pins come
  earliest (220.3 ps against 225.5 ps), the registers span 269.9 to 296.3
  ps. The tree left the clock-tree stage at 69.0 ps of skew with placement
  parasitics, and the routed parasitics moved it to 76.0 ps. Not traced
  further.
- Static IR drop, 1.02% to 1.20% on VDD. The peak lies where it lay in the
  earlier releases, at a clock buffer on x 48.06 um near y 100 um, on the west
  edge of the centre band; in release 1.2 that buffer is the leaf driver
  ``clkbuf_6_20__f_clk_regs``. The top's share of the 2% falls from 0.98% to
  0.80%. Not traced further.
- Mutants, 30 of 30 to 29 of 30. The draw now takes a mutant of the mended
  port that holds the term ``!req_level`` in the clear of ``ack_raised`` at
  1. That term is redundant at the rated clocks (specification, section
  Known weaknesses), and no test can catch it.
- Cells: 56,509 synthesized (56,681), 60,213 placed (60,550).

The bench's new checks
----------------------

The register-port checks were written from the interface note apart from the
RTL and were seen to fail on three ports, each in a scratch copy:

- the port of release 1.1.1: ``test=reset_port`` failed with 397 errors, the
  first ``cfg_ack is high while rst_n is low`` and ``ECC_INJECT reads 00000000
  after a write caught by rst_n 9.62 ns after cfg_req, expected 00002b1d``; 34
  of 60 writes were lost and 33 of 60 reads returned the value from before the
  reset;
- the mended port with its view of ``rst_n`` released after two edges:
  ``cfg_ack is high at cfg_clk edge 4 after the rst_n release`` (20 errors);
- the mended port without its answered flag: ``cfg_ack rose again in an access
  to word 5 (and word 0) that the requester had seen acknowledged``.

The read caught by the reset in ``test=reset_clk``, now held to the value after
the reset alone, comes 2.9 ns after ``cfg_req``, before the clk side performs
it, so it passed on the old port too; the read sweep of ``test=reset_port`` is
the case that fails there.

The ECO
-------

Round 1 put 16 hold buffers in. Its first incremental try routed 77 nets again
(63 touched, 14 with a non-default rule) and left 3 violations after 1,153 s
of detailed routing. The second try also routed the 3 nets of those markers
and ended clean in 903 s. Round 2 put 7 endpoint buffers before the endpoints
still under 14 ps, routed 28 nets again and ended clean in 872 s, with hold
14.0 ps by the flow's timing. The stage took 56 minutes. The main detailed
route took 40 minutes and ended with 0 violations.

Not run or not closed
---------------------

- Antennas: the kit has no antenna rules, so nothing was checked.
- DRC ran on 60 of the die's 300 windows in the release run. Two more draws
  on the same database, ``signoff run --only drc --seed 2`` and ``--seed 3``
  with their own ``--out``, passed too (``PASS drc 3 of 3 items``, 30,461 and
  32,328 stock-rule markers not judged); the draws can share windows, and the
  rest of the die was not checked. LVS traces metal and vias to the cells'
  pins; the kit has no device deck.
- The lock is compared only from the project's checkout; the clean clone has
  no lock beside it, so its runs list the lock as not applicable.
- The spare-cell patch of ECC_LAST on release 1.1.1's base (run record
  "Release 1.2 candidate: the ECC_LAST patch from spare cells") was not
  released, and its two-build comparison of the base's final DEF was not
  made. Its scripts run at commit a4a21fc.
- CI was not run on the commits after 6641a05, which add documents and
  records only.
