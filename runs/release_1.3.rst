Release 1.3
===========

Release 1.3 of ``sf_slice`` is commit 019ff13. It keeps a register-port
acknowledge high through a clk-domain reset until ``cfg_req`` falls, so that a
requester that takes ``cfg_ack`` through a path inside its 2.5 ns output budget
and the port always agree on whether an access was answered (design review,
finding 28). The block was laid out anew from the changed RTL with the flow of
release 1.2. This record holds the tool's verdict lines, the figures against
the targets and against release 1.2 with the cause of each change, the bench
work behind the change, and what was not run.

Runs
----

All on one clean clone of 019ff13 whose build folder started empty, on eight
threads:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to the
   GDS, the full ``signoff`` run, the project's own scripts and the pictures;
   ``runs/signoff.csv`` written. 150 minutes.
2. ``make views NUM_CORES=4``, beside the ``signoff`` run of step 1, then
   ``make integration-tables``, on the same database.
3. ``signoff run signoff/sf_slice.toml -j 8 --release --out
   build/signoff_release``: the release bars, compared with the record of
   step 1.
4. ``signoff run signoff/sf_slice.toml --only drc --seed 2`` and ``--seed 3``,
   each with its own ``--out``.

And from the project's checkout, which holds the lock:
``signoff run signoff/sf_slice.toml --only lock`` with its own ``--out``.
CI (``.ci/run`` with ``CI=true`` and an empty home) passed on a clean clone
of 019ff13, with 713 s for ``make ci``.

A development run of the changed RTL in the checkout's build folder came
first. Its ECO stopped in the first round: the incremental global route of the
145 nets that the hold repair touched ended with one unit of overflow on M2
(GRT-0116), and the full fallback stopped the same way. The global router had
ended with no overflow before the ECO. The ECO now passes
``-allow_congestion`` to that global route, and the stage's own count of
detailed-routing violations judges the result. That run was stopped at the
next placement, because the release run was started, and none of its figures
is used.

Verdicts
--------

Run 1::

    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  rtl          7 of 7 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 660 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 610 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's scripts in the same run::

    clock_report: PASS insertion 296.2 ps at the slow corner (limit 350)
    clock_report: PASS skew 64.7 ps over 7637 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1330 of 59745 cells, 2.2% (limit 25%)
    check_floorplan: PASS scan_chains: lengths 1090 1089 1089 1089 1089 1089 1090 56
    check_floorplan: PASS spare_reach: 63 groups in place; the farthest free point (89, 95) is 14.4 um from one (limit 16.0)
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1428 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

Run 2::

    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    views_check: sf_slice_func_slow.lib: 0 signal inputs over 4.0 fF, largest 1.24 fF (binv_ack)
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Run 3::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock::

    PASS  lock         2 of 2 items passed, 0 s

Figures against the targets
---------------------------

=====================================  ============================  ============================  ============================
Target (requirements)                  Limit                         Release 1.2 (6641a05)         Release 1.3 (019ff13)
=====================================  ============================  ============================  ============================
clock, SS 0.63 V 100 C                 900 MHz                       setup +38.4 ps, hold +14.0 ps  setup +33.4 ps, hold +13.8 ps
lookup latency, uncontended            at most 7 cycles              6                             6
request rate with a drain              at least 0.99 a cycle         0.996                         0.998
drain with no requests                 at most 2,000 cycles          1,062                         1,066
drain under the workload               at most 20,000 cycles         8,339                         8,303
cells, synthesized                     about 47,000 (limit 94,000)   56,509                        56,044
outline                                at most 27,971 um2            27,970.9 um2                  27,970.9 um2
coverage                               90% lines and branches        100% and 99.2%                99.8% and 98.8%
mutants                                85% of all, 70% of control    29 of 30; 20 of 20, one more  30 of 30; 19 of 20
                                                                     proved equivalent
clock insertion, skew                  350 ps, 80 ps                 296.3 ps, 76.0 ps             296.2 ps, 64.7 ps
SLVT share                             at most 25%                   2.0%                          2.2%
static IR drop                         2% a rail                     1.20% VDD, 1.15% VSS          1.20% VDD, 1.15% VSS
slew, capacitance                      320 ps, 23 fF                 292 ps, 13.1 fF               286 ps, 14.4 fF
DRC, LVS                               clean                         pass (sample; metal only)     pass (sample; metal only)
=====================================  ============================  ============================  ============================

Hold at FF in release 1.3: +13.8 ps from ``req_addr[32]`` and +14.0 ps
between registers (the sign-off's FF hold report, whose ten paths lie between
+13.8 and +16.4 ps); at SS +35.9 ps. Power on the workload is 82.1 mW at TT,
55.8 mW of it the macros at 3 mW each (an estimate), and leakage 1.39 mW. The
views' largest signal input is 1.24 fF (``binv_ack``), the clock inputs 9.92
fF (``clk``) and 4.39 fF (``cfg_clk``).

What moved, and why
--------------------

Every figure of the layout comes from a new placement and tree, because the
RTL changed by a few gates and one flop (the register port's answered flag is
gone). The flow changed only in the ECO's global route.

- Setup, +38.4 to +33.4 ps. The worst path is now the ``binv_ready`` input
  to ``u_binv_table.out_addr[29]``. The swap stage stops once no endpoint is
  under 30 ps by the flow's timing: it swapped 194 cells (151 in release 1.2)
  and left +33.3 ps by the flow's timing, from +2.6 ps after the ECO.
- Hold at FF, +14.0 to +13.8 ps. The ECO repairs every path under 12 ps to 14
  ps by the flow's timing (13.8 ps after its second round); sign-off reads
  the same.
- Skew, 76.0 to 64.7 ps. The macro clock pins come earliest (231.5 to 266.3
  ps), the registers span 265.2 to 296.2 ps. Not traced further.
- Coverage, 100% to 99.8% of lines and 99.2% to 98.8% of branches. The
  ``default`` arm of ``case (take_sum)`` in the table's room count (four
  entries taken in one cycle) is no longer reached. Which run of release 1.2
  reached it was not traced.
- Mutants. The draw from the new RTL first took a mutant that the bench let
  survive (bank 0's ``loaded_high[4]`` stuck at 0); the hazards run now checks
  a held line at every table entry of both banks and catches it (see below).
  The check left the walk-slot mutant, which ``make mutant-equivalence``
  proves equal to the RTL, a survivor in this run, though it proved it
  equivalent in the ``make ci`` run of the same commit. Not traced further.
- Bench figures: 0.998 requests a cycle (0.996), 8,303 cycles for the loaded
  drain (8,339) and 1,066 for the idle one (1,062). The drains are started and
  polled through the register port, whose handshake now ends one round trip
  sooner. Not traced further.
- Cells: 56,044 synthesized (56,509), 59,820 placed (60,213).

The bench's new checks
----------------------

The register-port checks were written from the interface note apart from the
RTL, and each was seen to fail on a port in a scratch copy:

- the port of release 1.2: the requester-path sweep failed at all 288 points
  (paths of 0, 1.0, 2.0 and 2.5 ns, ``rst_n`` at 12 offsets, three kinds of
  access behind). A withdrawn acknowledge was taken at 2 of 12 offsets with
  the 1.0 ns path, 5 with 2.0 ns and 6 with 2.5 ns, exactly where ``rst_n``
  fell less than the path before the next edge. The case of the design review
  gave ``access 2 of 2 took 0000001f, expected 00000000`` and ``register word
  5 reads 00000000, expected 00000e27``;
- a port whose view of ``rst_n`` releases one edge early: a new acknowledge
  at an edge up to 4 after the release (61 times);
- a port whose answer ignores the view: a new acknowledge while ``rst_n`` is
  low (88 times);
- a port whose ``cfg_rdata`` is cleared by ``rst_n``: a change between edges
  and while ``cfg_ack`` was high;
- a port whose view releases seven edges late: the answer bound of the sweeps
  (165 times).

The check that ``cfg_ack`` falls at the first edge that samples ``cfg_req``
low fails throughout on the release 1.2 port, which waited for the clk side.
The hazards run's new test failed on scratch copies with ``loaded_high``
stuck at 0 for bank 0 entry 4, bank 0 entry 37 and bank 1 entry 21, each with
9 to 15 errors, lookups answered 6 to 18 cycles after acceptance and before
the acknowledge.

The ECO
-------

Round 1 put 27 hold buffers in and sized one driver. Its first incremental try
routed 157 nets again and left 8 violations after 1,044 s of detailed routing;
the second also routed the 16 nets of those markers and ended clean in 918 s,
with hold 6.1 ps by the flow's timing. Round 2 put 29 endpoint buffers before
the endpoints still under 14 ps; its first try left 4 violations after 944 s,
and its second ended clean, with hold 13.8 ps. The stage took about 70
minutes. The main detailed route took 34 minutes and ended with 0 violations.

Not run or not closed
---------------------

- Antennas: the kit has no antenna rules, so nothing was checked.
- DRC ran on 60 of the die's 300 windows in the release run. Two more draws
  on the same database (run 4) passed too (``PASS drc 3 of 3 items``, 29,728
  and 31,890 stock-rule markers not judged); the draws can share windows, and
  the rest of the die was not checked. LVS traces metal and vias to the cells' pins; the kit has
  no device deck.
- The lock is compared only from the project's checkout; the clean clone has
  no lock beside it, so its runs list the lock as not applicable.
- No directed test reaches the table's room-count arm for four entries.
- A write performed again after a reset shorter than a ``cfg_clk`` cycle, and
  a reset that falls inside the capture window of an acknowledge's edge, are
  not simulated (specification, section Known weaknesses).
- CI also passed on a clean clone of 7c04d34 (829 s), the commit that adds
  this record and the release's documents; later commits change records only
  and were not run in CI.
