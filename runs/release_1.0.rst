Release 1.0
===========

Release 1.0 of ``sf_slice`` is commit 2eb8832. This record holds the tool's own
verdict lines, the figures against the targets of the requirements, and what
was not run. The run itself is described in the run record "Fixed outline, ECO
routing and the release run", section "Release run".

Runs
----

All on one clean clone of 2eb8832 whose build folder started empty, on eight
threads:

1. ``make signoff`` (first invocation, ``--release --record`` together): every
   stage from synthesis to the GDS, and the project's own scripts, passed; the
   ``signoff`` command refused the combined arguments without running a check
   (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
   in a run of your own``).
2. ``make signoff SIGNOFF_ARGS=--record``: nothing rebuilt; the full ``signoff``
   run and the project's own scripts; ``runs/signoff.csv`` written.
3. ``signoff run signoff/sf_slice.toml -j 8 --release --out
   build/signoff_release``: the release bars, compared with that record.
4. ``make views``, then ``make integration-tables``, on the same database.

And from the project's checkout, which holds the lock:
``signoff run signoff/sf_slice.toml --only lock`` with its own ``--out``.

Verdicts
--------

Run 2::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Run 3::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 611 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sf_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report marks the run as a release run, with no check left unrun.

The lock::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL sf_slice (not signed off): 1 passed; not run: design, bench, ...

Run 4::

    views_check: every view is present and the four timing models hold their arcs

Figures against the targets
---------------------------

=====================================  ============================  ====================================================
Target (requirements)                  Limit                         Release 1.0
=====================================  ============================  ====================================================
clock, SS 0.63 V 100 C                 900 MHz                       met in both modes at SS, TT and FF; setup +30.5 ps,
                                                                     hold +7.3 ps
lookup latency, uncontended            at most 7 cycles              6
request rate with a drain              at least 0.99 a cycle         0.996
drain with no requests                 at most 2,000 cycles          1,062
drain under the workload               at most 20,000 cycles         8,339
cells                                  about 47,000 (limit 94,000)   56,681 synthesized, 51,624 without buffers and ties
outline                                1.4:1 at 53%; at most         die 197.127 x 141.893 um, 27,970.9 um2; core 1.40:1,
                                       27,971 um2                    53.1% of it filled at synthesis
coverage                               90% lines and branches        100% and 99.2%
mutants                                85% of all, 70% of control    30 of 30; 20 of 20, one more proved equivalent
clock insertion, skew                  350 ps, 80 ps                 293.4 ps, 64.4 ps
SLVT share                             at most 25%                   2.3%
static IR drop                         2% a rail                     1.07% VDD, 1.02% VSS
slew, capacitance                      320 ps, 23 fF                 0 pins over; 259 ps, 16.4 fF
DRC, LVS                               clean                         pass (60 of 300 windows; metal only)
=====================================  ============================  ====================================================

Power on the workload is 81.9 mW at TT, 55.8 mW of it the macros at the
3 mW a macro that their typical-only view gives (an estimate).

Not run or not closed
---------------------

- Antennas: the kit has no antenna rules, so nothing was checked.
- DRC ran on 60 of the die's 300 windows; no other draw was run on this
  database. LVS traces metal and vias to the cells' pins; the kit has no device
  deck.
- The lock is compared only from the project's checkout; the clean clone has
  no lock beside it, so its runs list the lock as not applicable.
- The ECO's incremental routing did not finish in the release run, and the
  stage routed every signal net again. A trial on a copy of the database
  showed the change that lets it finish; that change is not in the release.
- The timing models do not carry the constraints' derates (``make
  model-derate-probe``); the integration notes give the block's own slack to
  budget by.
- CI (``make ci`` through ``.ci/run``, with ``CI=true`` and an empty home)
  passed on a clean clone of 2eb8832 in 755 s and on one of 51ea3ef, which adds
  the probe and the documents, in 774 s. It was not run on the commit that adds
  this line.
