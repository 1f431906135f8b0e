Sign-off run of the freeze netlist
==================================

The freeze netlist went through the whole flow from a fresh clone with an empty
build folder: synthesis with every RTL register kept, the grid set from the drop
map, placement with buffered scan ports and a 280 ps slew target, clock tree,
global and detailed routing (48 minutes on eight threads), the new ECO stage,
fill, GDS, then ``signoff run signoff/sf_slice.toml --record -j 14`` and the
project's own scripts. The inputs of the stages up to routing are those of
commit 5d2b7fa. The ECO stage changed three times before its database was
sound, and the result below is from the database of commit f2968ef. The macro has a
typical view only, so every figure through it is an estimate.

Trial without the ECO
---------------------

A copy of the routed database went through finish and the full ``signoff`` run
with the ECO stage skipped by hand, to see the rest early. ``slack`` failed on
one hold path, and ``ir``, ``electrical`` and ``rtl`` failed only on the rows of
``signoff/pending`` for the misses of the run of 0a6becb, under which nothing
failed any more::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.000817 ns (at least 0), scan_in[1] to bank0_pair2.u_way_pair.data_e3[7]$_DFF_P_/SI; 1 of 16108 endpoints miss, by 0.000817 ns in all
    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row sf_slice:ir:drop/VDD: remove the row
    SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: rtl, ir, slack, electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

Its passing items included ``drop/VDD 1.0724 % (at most 2)``, ``slew/func/SS 0
pins over; worst place9137/A 0.2571 ns`` and ``random 0 differences from the RTL
in 64 random runs of 20000 cycles``.

The ECO stage saw the same miss on its own extraction (worst hold -1.2 ps at
the fast corner, where the flow's global-route estimates had 15 ps of margin).

ECO stage
---------

- First attempt: hold repair ahead of the global router's start. Its buffer
  broke repair from global-route estimates (``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'place6963/Y'``). All repair now works on the
  extracted parasitics with the router started first.
- Second attempt: one hold buffer, two nets rerouted, the other wires kept. The
  detailed router's first pass ended ``Completing 100% with 2280591
  violations`` (14,911 in the flow's own first pass), so we stopped it. The ECO
  now destroys every signal wire and routes from the guides, which took 45
  minutes and ended with no violation.
- Third attempt: routed clean, but the ECO wrote its database after the
  closing extraction, and ``extract_parasitics`` drops the router's patches.
  Sign-off said so (``note: no wire has a patch``) and found 7,878 markers in the 12 of its 17 failing rules that it printed in
  ``routing`` (corner spacing on M2 to M7, end-of-line on M3 and M4), failures in
  ``drc``, and three 3 nm M2 stubs missing from the GDS in ``lvs``. The database
  is now written before that extraction, and a database with nothing to mend is
  copied, not rewritten.

On the first sign-off run's database the driver sizing had taken the pins over
300 ps from 41 to 15 (worst 330.6 to 308.7 ps) before any rerouting. In this run
no pin was over 310 ps, so no driver was sized. The ECO's own report::

   [INFO FLW-0981] eco before: 0 pins over the slew limit, worst hold -1.2 ps, worst setup 3.0 ps
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0983] eco: 60415 nets to route again
   [INFO FLW-0981] eco after: 0 pins over the slew limit, worst hold 7.0 ps, worst setup 0.7 ps

The stage took 53 minutes, 45 of them in detailed routing, which ended with no
violation.

Result
------

``signoff run signoff/sf_slice.toml --record -j 14``::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The other passing checks were design, bench, coverage, grid, macros,
parasitics, corners, constrained, exceptions, clocks, sdc, mutants and goals.
``lock`` is N/A in a clone outside the project's folder. ``signoff run --only
lock`` from the project's checkout passed (2 of 2 items). ``record`` is N/A in a
run that writes ``runs/signoff.csv``. Some of the items::

    slack setup/func/SS 0.000669 ns (at least 0), u_binv_table.write_pointer[1]$_SDFF_PN0_/QN to u_binv_table.gen_head[0].loaded_low[8]$_DFF_P_/D
    slack hold/func/FF 0.006743 ns (at least 0), scan_in[2] to gen_bank[0].u_issue.operation_e3[47]$_DFF_P_/SI
    ir drop/VDD 1.0696 % (at most 2), 7.49 mV at clkbuf_4_4_0_clk_regs (48.06, 99.63)
    ir drop/VSS 1.023 % (at most 2), 7.16 mV at clkbuf_4_4_0_clk_regs (48.06, 99.9)
    electrical slew/func/SS 0 pins over; worst place9137/A 0.258 ns (at most 0.32)
    electrical port_buffers 0 ports meet logic with no buffer or pad between
    rtl registers 7724 of 7800 registers' next states proved equal to the RTL
    rtl random 0 differences from the RTL in 64 random runs of 20000 cycles
    mutants control 95 % (at least 70), 19 of 20 caught; survivor rtl/sf_bank_issue.sv:167 '!walk_first[c]' stuck at 1

The project's own scripts on the final database::

    clock_report: PASS insertion 292.3 ps at the slow corner (limit 350)
    clock_report: PASS skew 63.8 ps over 7636 clk sinks with the macros (limit 80)
    clock_report: PASS SLVT 1064 of 60262 cells, 1.8% (limit 25%)
    check_floorplan: every floorplan and scan target met
    SCAN PASS 8 chains shifted 256 bits each
    XCHECK PASS after 1464 clk cycles
    MUTANT EQUIVALENCE PASS: the mutant equals sf_bank_issue at every output and register

``make views`` wrote the hand-off views from this database, and its check
passed (62 clock-to-output, 57 setup and 56 hold arcs from clk in each model).

Before and after
----------------

==========================  ==========================  ==========================
Figure                      Run of 0a6becb              This run
==========================  ==========================  ==========================
Synthesized cells           55,769                      56,681
Final cells (clock report)  57,389                      60,262
Worst setup, func SS        met                         +0.7 ps
Worst hold, FF              met                         +6.7 ps
IR drop VDD / VSS           3.93% / 3.32%               1.07% / 1.02%
Pins over 320 ps (SS)       12                          0 (worst 258 ps)
Unbuffered scan ports       6                           0
rtl registers differing     2,161                       0
Clock insertion / skew      289.2 / 43.3 ps             292.3 / 63.8 ps
Verdict                     FAIL, 25 passed             PASS, 28 passed
==========================  ==========================  ==========================

Not checked
-----------

- Setup at the slow corner has 0.7 ps of slack, so the result holds for this
  database only. Any later change needs the whole run again.
- DRC ran on 60 of the die's 300 windows, with 31,568 markers of the 20 rules
  that stock blocks break too left unjudged. LVS traces metal and vias to the
  cells' pins, because the kit has no device-level deck.
- Every figure through the macro rests on its typical-only view and on 3 mW a
  macro.
