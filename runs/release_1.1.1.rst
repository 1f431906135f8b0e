Release 1.1.1
=============

Release 1.1.1 of ``sf_slice`` is commit 258d621. It completes release 1.1's
hand-off with at least +10 ps of hold at FF on every path, ports included.
This record holds the tool's own verdict lines, the figures against the
targets of the requirements and against releases 1.0 and 1.1, and what was
not run. The run itself is described in the run record "Hold after the ECO's
routing, and the release 1.1.1 run", section "Release run".

Runs
----

All on one clean clone of 258d621 whose build folder started empty, on eight
threads:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage from synthesis to the
   GDS, the full ``signoff`` run, the project's own scripts and the pictures;
   ``runs/signoff.csv`` written.
2. ``make views`` (four threads, beside the ``signoff`` run of step 1), then
   ``make integration-tables``, on the same database.
3. ``signoff run signoff/sf_slice.toml -j 6 --release --out
   build/signoff_release``: the release bars, compared with the record of
   step 1.

And from the project's checkout, which holds the lock:
``signoff run signoff/sf_slice.toml --only lock`` with its own ``--out``.

Verdicts
--------

Run 1::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Run 2::

    views_check: every view is present, the four timing models hold their arcs, and no model is more optimistic than the block's own timing by more than 1.0 ps
    pin_order: 198 signal pins of sf_slice in the order of the interface list

Run 3::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 607 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report marks the run as a release run, with no check left unrun.

The lock::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL sf_slice (not signed off): 1 passed; not run: design, bench, ...

Figures against the targets
---------------------------

=====================================  ============================  ============================  ============================  ============================
Target (requirements)                  Limit                         Release 1.0                   Release 1.1                   Release 1.1.1
=====================================  ============================  ============================  ============================  ============================
clock, SS 0.63 V 100 C                 900 MHz                       setup +30.5 ps, hold +7.3 ps  setup +43.8 ps, hold +1.9 ps  setup +43.8 ps, hold +14.0 ps
lookup latency, uncontended            at most 7 cycles              6                             6                             6
request rate with a drain              at least 0.99 a cycle         0.996                         0.996                         0.996
drain with no requests                 at most 2,000 cycles          1,062                         1,062                         1,062
drain under the workload               at most 20,000 cycles         8,339                         8,339                         8,339
cells, synthesized                     about 47,000 (limit 94,000)   56,681                        56,681                        56,681
outline                                at most 27,971 um2            27,970.9 um2                  27,970.9 um2                  27,970.9 um2
coverage                               90% lines and branches        100% and 99.2%                100% and 99.2%                100% and 99.2%
mutants                                85% of all, 70% of control    30 of 30; 20 of 20            30 of 30; 20 of 20, one more  30 of 30; 20 of 20, one more
                                                                                                   proved equivalent             proved equivalent
clock insertion, skew                  350 ps, 80 ps                 293.4 ps, 64.4 ps             295.3 ps, 69.8 ps             295.3 ps, 69.8 ps
SLVT share                             at most 25%                   2.3%                          2.0%                          2.0%
static IR drop                         2% a rail                     1.07% VDD, 1.02% VSS          1.02% VDD, 0.98% VSS          1.02% VDD, 0.98% VSS
slew, capacitance                      320 ps, 23 fF                 259 ps, 16.4 fF               290 ps, 12.5 fF               290 ps, 12.5 fF
DRC, LVS                               clean                         pass (sample; metal only)     pass (sample; metal only)     pass (sample; metal only)
=====================================  ============================  ============================  ============================  ============================

Hold at FF in release 1.1.1: +14.0 ps between registers and +14.1 ps from the
nearest port (``req_addr[7]``); at SS +38.5 ps. Power on the workload is
81.8 mW at TT, 55.8 mW of it the macros at the 3 mW a macro that their
typical-only view gives (an estimate).

No figure got worse than in release 1.1. Clock insertion, skew and worst
slew, worse than in release 1.0 but inside their limits, are as in release
1.1, whose record gives the cause. The least register-to-register hold of
release 1.1 was +13.4 ps, not the +14.7 ps that its documents gave (run
record, section "Release run").

Not run or not closed
---------------------

- Antennas: the kit has no antenna rules, so nothing was checked.
- DRC ran on 60 of the die's 300 windows in the release run. Two more draws
  on the same database, ``signoff run --only drc --seed 2`` and ``--seed 3``
  with their own ``--out``, passed too (``PASS drc 3 of 3 items``, 30,919
  and 32,756 stock-rule markers not judged); the draws can share windows, and
  the rest of the die was not checked. LVS traces metal and vias to the cells'
  pins; the kit has no device deck.
- The lock is compared only from the project's checkout; the clean clone has
  no lock beside it, so its runs list the lock as not applicable.
- CI (``make ci`` through ``.ci/run``, with ``CI=true`` and an empty home)
  passed on a clean clone of 258d621 in 462 s for ``make ci`` (and on
  bf2769a, the first of the two ECO commits, in 701 s). It was not run on the
  commits that add the documents and records.
