# Mezereon-SF snoop-filter slice

`sf_slice` is one slice of the snoop filter in a mobile SoC's coherent
interconnect. It tracks which of four CPU clusters may hold each line of its
address range, answers the home node's lookups in six cycles at one request a
cycle, allocates on a miss, back-invalidates victims, and drains a way pair
when the power controller turns it off. It is built for ASAP7 at 900 MHz on ten
`fakeram_256x64` macros (two ways a word), after the 256x128 macro of the first
plan was withdrawn.

![routed layout](runs/sf_slice_routed.png)

**Status: release 1.3.1, signed off.** Release 1.3.1 is commit **058c2df**.
It corrects the integration notes and changes no input of the build, so its
design and database are release 1.3's (019ff13). Its `make signoff
SIGNOFF_ARGS=--record`, run in a clean clone that started with an empty build
folder, gave SIGNOFF PASS from `signoff run` (version 1.6d) with 28 checks
passed, the `die_area_um2` goal of the fixed outline among them (lock, frozen,
antenna, rebuilt, levels and record not applicable), and every one of the
project's own scripts passed. `signoff run --release` on the same database, compared with that record, also gave SIGNOFF PASS, with 29 checks passed (record 20 of 20) and nothing open, and `make views` passed with the
model comparison and pin-order check. The lock, which a clone outside the
project's own folder cannot see, was compared in a run of its own from the
checkout (`--only lock`) and passed. Every figure of that run equals release
1.3's (section "Release 1.3.1"). The commits after 058c2df add documents and
records only.

## Targets and results

Routed timing is extracted. The macro has a typical timing view only, so every
figure through it is an estimate. The figures are those of release 1.3.1
(`make signoff` of 058c2df, release record "Release 1.3.1"), which equal
release 1.3's (`make signoff` of 019ff13).

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C | setup and hold met in both modes at every corner: worst setup +33.4 ps (func, SS), worst hold +13.8 ps (FF, from `req_addr[32]`), +14.0 ps between registers | `signoff` slack and its FF hold report |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | bench `test=idle` |
| Request rate, sustained workload with a drain | at least 0.99 a cycle | 0.998 | bench `test=workload` |
| Drain with no requests | at most 2,000 cycles | 1,066 | bench `test=drain_idle` |
| Drain under the sustained workload | at most 20,000 cycles | 8,303 | bench `test=workload` |
| Cells | about 47,000 (limit 94,000) | 56,044 synthesized, 50,644 without buffers and ties; 59,820 placed, 567 of them spare cells | `signoff` size, structure |
| Ways | 10 to 14 | 10 (nearest 47,000 cells) | synthesis at 10, 12 and 14 ways |
| Outline | rectangle 1.4:1 at 53%; die area at most 27,971 um2 (locked limits) | fixed in the flow (`DIE_AREA`, `CORE_AREA`): die 197.127 x 141.893 um, 27,970.9 um2; core 193.050 x 137.700 um (1.40:1), 53.2% of it filled by the synthesized netlist | `signoff` goals, floorplan check |
| Pins | edges as given | every interface on its edge, contiguous, in the interface list's order, every bus from bit 0 up; every signal pin on one buffer within 4.0 um | floorplan check, views check |
| Line and branch coverage | at least 90% | 99.8% and 98.8% (one case arm of the table's room count not reached, see "Open or listed") | `signoff` coverage |
| Mutants caught | 85% of all, 70% of control | 30 of 30, and 19 of 20 control mutants (the survivor is the walk-slot term that `make mutant-equivalence` proves equal to the RTL) | `signoff` mutants |
| Clock insertion and skew, SRAM pins included | 350 ps, 80 ps | 296.2 ps and 64.7 ps, extracted | clock report on the final database |
| SLVT share | at most 25% | 2.2% (1,330 of 59,745 cells) | clock report on the final database |
| Static IR drop | 2% a rail | 1.20% VDD (8.4 mV), 1.15% VSS (8.0 mV) | `signoff` ir |
| Slew and capacitance | Liberty's 320 ps and 23 fF | 0 pins over; worst 286 ps (SS) and 14.4 fF (FF) | `signoff` electrical |
| DRC, LVS | clean | pass (DRC on a sample of windows, stock-rule markers aside; LVS traces metal to the cells' pins, no device deck in the kit) | `signoff` drc, lvs |
| Antennas | clean | N/A, the kit has no antenna rules | `signoff` antenna |
| Power on the workload | reported | 82.1 mW at TT, 55.8 mW of it the macros (estimate): 25.8 mW from their typical view and the specification's 3 mW each on top | `signoff` power |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC by mode, Liberty at slow and fast | all written; the four timing models are no more optimistic than the block's own timing (worst excess 0.0 ps), every signal input at most 1.24 fF, pins in order; the views check passed | `make views` |

## What is closed and what is open

Closed at this commit:

- Specification (with the pin plan and the spare cells), interface note,
  integration notes (outline, pins with their loads and drives, pin order,
  inputs with logic before their first flop, clocks, resets, scan, spare cells,
  power, timing models, what the views leave out) and the design review table
  with every finding and its covering run (doc/).
- Two Murphi models of the message protocol and of the bank pipeline
  (`make model`), with a failing variant for each rule they guard.
- RTL of every unit at full size, ten ways, frozen but for the two changes of
  release 1.2 and the register-port change of release 1.3; a self-checking bench with a transaction-level reference model,
  and every run passes with the figures above.
- The flow to GDS on the fixed outline, with the project's own pin plan, port
  buffers, floorplan, grid, scan, spare cells, clock, ECO and threshold-voltage
  swap stages. The floorplan check holds the database to the outline, the pin
  order, the port buffers and the spare grid, and is seen to fail on three bad
  outlines, a bus out of order and two spare faults (`make floorplan-faults`,
  in CI).
- Timing at 900 MHz after routing and the ECO, in both modes at every corner,
  with at least +10 ps of hold at FF on every path, ports included, and the
  clock tree inside its insertion and skew limits; static IR drop, slew and
  capacitance inside their limits. The ECO's fast-corner reference of the
  input budgets is seen to stop on two bad constraint sets (`make
  fast-reference-faults`, in CI).
- The hand-off views of both modes at both corners (`make views`). The timing
  models are moved to the block's own timing of each port's budget and the
  views check compares every port; it fails on the models as
  `write_timing_model` writes them (`tests/cases/views_models_as_written.sh`),
  on an input over 4 fF and on pins out of order.
- The worst setup and hold path of each mode and corner are in
  `runs/worst_paths.rst`, and the run's figures in `runs/signoff.csv`.

Open or listed:

- Nothing is listed in `signoff/pending`.
- The ECO keeps the routed wires, but only after retries. In the release 1.3
  run each of its two rounds took two tries (the first tries left 8 and 4
  violations against kept wires); the stage took about 70 minutes. Each later
  try routes the named nets again. Its incremental global route now allows
  congestion, so the detailed router alone resolves the few overflowed gcells.
- Hold at FF is +13.8 ps, from `req_addr[32]`, and +14.0 ps between
  registers. The top still has to leave its own 4 to 6 ps for flat timing
  inside the +10 ps that the block keeps.
- Setup (+33.4 ps) has 5.0 ps less margin than in release 1.2 (+38.4 ps), and
  hold at FF 0.2 ps less; both are inside their limits. Skew improved from
  76.0 to 64.7 ps. The new placement and tree of release 1.3 are the cause,
  and the swap stage stops once no endpoint is under 30 ps (release record
  "Release 1.3").
- Coverage fell from 100% of lines and 99.2% of branches to 99.8% and 98.8%:
  the arm of the table's room count for four entries taken in one cycle
  (`rtl/sf_binv_table.sv`, the `default` of `case (take_sum)`) is no longer
  reached. Release 1.2's bench reached it; which run did, and why none does
  now that the register port's timing and the bench have changed, was not
  traced. No directed test reaches it yet.
- To read hold at sign-off's reference, the ECO and swap stages also move the
  inputs' maximum delays to that register, so they read input setup better
  than sign-off does (5.8 ps on `req_addr[13]`). They repair no setup.
- The bench does not kill one control mutant of the walk's slot logic in bank 1
  (`'!walk_first[c]'` held at 1). `make mutant-equivalence` proves it equal to
  the RTL at every output and register. The `signoff` mutants check proved it
  equivalent in the release 1.1, 1.1.1 and 1.2 runs and in the `make ci` run
  of 019ff13 (20 of 20 control mutants caught, one more proved equivalent),
  but left it a survivor in the release 1.3 run (19 of 20, against a bar of
  14). Why its proof did not close in that run was not traced; sign-off runs
  before release 1.0 also left it a survivor.
- The views check compares the models with block figures that the same
  session measures, and only `make model-derate-probe` measures four ports
  independently. The models carry the block's derates, so a top that derates
  the block's instance counts them twice (pessimistic).
- The 63 spare flops are on no scan chain, and their clocks are tied low.
- The macros' share of the power adds the specification's 3 mW a macro to the
  access power that their typical view already gives (25.8 mW for the ten),
  so it may count that power twice. The power and IR drop figures are
  pessimistic there.
- Figures through the macro rest on its typical-only timing view and on 3 mW a
  macro, so they are estimates. DRC runs on a sample of 60 of 300 windows (two
  more draws, `--seed 2` and `3`, passed on the release 1.3 database), LVS
  traces metal only (the kit has no device deck), and the kit has no antenna
  rules. The other known weaknesses are listed in the specification (section
  "Known weaknesses").

## Release 1.3.1

Release 1.3.1 is commit **058c2df**. It changes the integration notes alone,
so that every figure in them is true of the release 1.3 database: the notes
still gave figures of release 1.2 and earlier under the heading of the release
1.3 run. One of them would have failed every good part at scan test. They gave
scan chain 7 as 57 flops returning inverted data, where it holds 56 flops and
returns its data as shifted in. The design, its constraints and flow, and the
targets and locked limits are those of release 1.3.

- Corrected: the scan chain table, the scan flop count (7,681) and the shift
  mode's slack, the worst hold and setup paths, the logic levels of the budget
  table, the scan ports' model constraints, power (82.1 mW), the drop of each
  rail (8.39 mV and 8.02 mV), the SPEF's wire capacitance (72.34 pF), the DRC
  and LVS counts, the model area and the spare groups' state (all 63 complete
  and unused). The views check's failing cases were run again on the release
  1.3 views, and their counts replace release 1.0's.
- Made explicit: the reference register of each corner and the two means the
  budgets can be read against (262.1 ps midway, 280.2 ps late, at SS), the
  rising and falling clock tree paths of the models, and which figures of the
  timing-model method are release 1.0's.
- The macros' 55.8 mW is 25.8 mW from their typical view plus the
  specification's 3 mW a macro, which may count their access power twice.
  The targets table says so, and the weakness is listed above.
- The figures that the release 1.3 record does not keep were read from a
  clean `make signoff` of 5511ec6 and `make views` on its database, which
  reproduced the release 1.3 run's `runs/signoff.csv`, pictures, worst paths
  and generated tables exactly.

| Figure | Release 1.3 (019ff13) | Release 1.3.1 (058c2df) |
|---|---|---|
| Verdict | SIGNOFF PASS, 28 checks; `--release` 29 | SIGNOFF PASS, 28 checks; `--release` 29 |
| Worst setup, func SS; hold at FF | +33.4 ps; +13.8 ps | +33.4 ps; +13.8 ps |
| Clock insertion, skew; SLVT share | 296.2 ps, 64.7 ps; 2.2% | 296.2 ps, 64.7 ps; 2.2% |
| Static IR drop; power | 1.20% and 1.15%; 82.1 mW | 1.20% and 1.15%; 82.1 mW |
| Coverage; mutants | 99.8% and 98.8%; 30 of 30, 19 of 20 | 99.8% and 98.8%; 30 of 30, 19 of 20 |
| Views | passed, worst excess 0.0 ps, largest input 1.24 fF | passed, the same check lines |
| `runs/signoff.csv`, pictures, worst paths | | byte for byte as release 1.3's |

The release 1.3.1 run took 173 minutes on eight threads. Of the 103 figures in
the `signoff` report only the RTL simulation's time differs from the rerun of
5511ec6 (release record "Release 1.3.1").

Release 1.3 stays buildable from 019ff13, and 058c2df builds the same
database.

## Release 1.3

Release 1.3 is commit **019ff13**. Its figures come from `make signoff
SIGNOFF_ARGS=--record` of 019ff13 in a clean clone whose build folder started
empty, on eight threads, then `signoff run signoff/sf_slice.toml --release`
and `make views` on the same database (release record "Release 1.3"). The
documents and records that describe the release were committed after it. The
targets and the locked limits are those of release 1.0.

What changed:

- The register port under a clk-domain reset, for a requester that takes
  `cfg_ack` through a path inside its 2.5 ns output budget (design review,
  finding 28). `rst_n` used to force `cfg_ack` low at once, so such a
  requester could take an acknowledge that the port then recorded as
  unanswered. The clk side performed the access again after the reset, and
  its acknowledge answered the requester's next access: a write behind it was
  lost, and a read behind it returned another register's value. Now `cfg_ack`
  comes from one flop that changes only at `cfg_clk` edges. It rises only
  while the port's view of `rst_n` is released, and once risen it stays high
  until `cfg_req` is seen low, whatever `rst_n` does. The request level falls
  at the edge after the acknowledge rose, and `cfg_rdata` loads with the
  synchronized acknowledge. Interface change: `rst_n` no longer forces
  `cfg_ack` low, `cfg_ack` falls at the first edge that samples `cfg_req` low,
  and `cfg_rdata` can change while `cfg_ack` is low from the fall of `rst_n`
  to the third `cfg_clk` edge after its rise (interface note, sections
  Register port and Resets). What release 1.2's mend gave is kept: no new
  acknowledge is seen before the fifth `cfg_clk` edge after the release, an
  access not yet answered is performed and answered after the reset, the held
  read data is never loaded for an answer while it changes, and no
  acknowledge from before a reset, however short, answers an access after it.
  Release 1.2's reset sweeps still pass, with their checks tightened.
- The bench checks that `cfg_ack` and `cfg_rdata` change only at `cfg_clk`
  edges, and the `test=reset_port` run sweeps requester paths of 0 to 2.5 ns
  against `rst_n` at 12 offsets of the acknowledge's cycle, with nothing, a
  read or a write behind (288 points, all failing on the release 1.2 port).
  The hazards run now sends a lookup of a held line into every table entry of
  both banks; the mutants check drew a mutant from the changed RTL that the
  bench had let survive, and it is caught now.
- The ECO's incremental global route allows congestion, since in a
  development run of this RTL it stopped on one unit of overflow on M2. The
  block was laid out anew from the changed RTL with release 1.2's flow
  otherwise; every mask changes.

| Figure | Release 1.2 (6641a05) | Release 1.3 (019ff13) | Cause of the change |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | |
| Worst setup, func SS | +38.4 ps (`binv_ack` to the table's acknowledge pointer) | +33.4 ps (`binv_ready` to `u_binv_table.out_addr[29]`) | new placement; the swap stage stops once no endpoint is under 30 ps (194 cells swapped) |
| Worst hold, FF | +14.0 ps (`cfg_wdata[8]`) | +13.8 ps (`req_addr[32]`) | the ECO repairs to 14 ps by the flow's timing, and its second round ended at 13.8 ps, which sign-off reads too |
| Least register-to-register hold, FF | +14.1 ps | +14.0 ps | |
| Worst hold, SS | +37.5 ps | +35.9 ps | |
| ECO | round 1 on its second try, round 2 on its first | both rounds on their second try | new placement |
| Cells synthesized, placed | 56,509, 60,213 | 56,044, 59,820 | changed RTL (one flop and the answered logic fewer), new placement |
| Clock insertion, skew | 296.3 ps, 76.0 ps | 296.2 ps, 64.7 ps | new tree |
| SLVT share | 2.0% (151 cells swapped) | 2.2% (194 cells swapped) | |
| Static IR drop | 1.20% VDD, 1.15% VSS | 1.20% VDD, 1.15% VSS | the peak is again at a leaf clock buffer on x 48.06 um (`clkbuf_6_21__f_clk_regs`, y 109 um) |
| Worst slew, capacitance | 292 ps, 13.1 fF | 286 ps, 14.4 fF | new placement |
| Power on the workload, TT | 81.9 mW | 82.1 mW | |
| Request rate, loaded drain, idle drain | 0.996, 8,339, 1,062 cycles | 0.998, 8,303, 1,066 cycles | the register-port handshake that starts and polls the drains ends sooner; not traced further |
| Coverage | 100%, 99.2% | 99.8%, 98.8% | one case arm of the table's room count no longer reached (see "Open or listed") |
| Mutants | 29 of 30; 20 of 20, one more proved equivalent | 30 of 30; 19 of 20 | the register-port survivor is gone with its term, and the mutant drawn from the new RTL that survived at first is caught by the new hazards test; the check did not prove the walk-slot mutant in this run |
| Largest model optimism against the block | 0.0 ps | 0.0 ps | |
| Largest signal input, slow model | 1.36 fF | 1.24 fF | |
| Clock inputs, slow model | 9.87 fF (`clk`), 3.43 fF (`cfg_clk`) | 9.92 fF, 4.39 fF | new tree; not traced further |

Setup and hold at FF give up margin against release 1.2, each inside its
limit, for the causes in the table, and so does coverage. The spare groups
are all unused again (63 complete groups, the farthest free point 14.4 um
from one). Scan chains hold 1,090, 1,089 (five), 1,090 and 56 flops.

What stays open is listed above and in the specification's known weaknesses.
The hand-over items are those of release 1.1, with the views written from the
release 1.3 database. Release 1.2 stays buildable from 6641a05.

## Release 1.2

Release 1.2 is commit **6641a05**. Its figures come from `make signoff
SIGNOFF_ARGS=--record` of 6641a05 in a clean clone whose build folder started
empty, on eight threads, then `signoff run signoff/sf_slice.toml --release`
and `make views` on the same database (release record "Release 1.2"). The
documents and records that describe the release were committed after it. The
targets and the locked limits are those of release 1.0.

What changed:

- ECC_LAST is RO, W0. Any write clears `valid` and the new bit 14,
  `overwritten`, which is set when an error is recorded while `valid` is set;
  an error in the clearing write's own cycle is recorded as a fresh record
  (interface note, section Register port; design review, finding 26).
- The register port under a clk-domain reset (finding 27). A write raised
  9.6 ns or more before `rst_n` fell used to be acknowledged during the reset
  and lost, and a read returned the value from before the reset. The cfg side
  now has its own three-flop view of `rst_n`, which gates `cfg_ack`; an
  access whose acknowledge the requester has not sampled is performed and
  answered after the reset, an acknowledged access is never answered twice,
  and the clk side performs no access in reset. `cfg_ack` is now low while
  `rst_n` is low and at the first four `cfg_clk` edges after it rises
  (interface note, section Resets). The bench's new run `test=reset_port`
  sweeps the reset across writes and reads, and fails on the old port.
- The mend needs flops with an asynchronous clear, which no spare group
  holds, so the block was laid out anew from the changed RTL with release
  1.1.1's flow; every mask changes. A metal-only patch of ECC_LAST from spare
  cells on release 1.1.1's base layers was built and signed off in a
  development run first, but not released (run record "Release 1.2
  candidate: the ECC_LAST patch from spare cells"). Its scripts (`eco/`,
  `flow/patch.tcl`, `scripts/patch_boxes.tcl`, `scripts/patch_image.py`,
  `scripts/frozen_layers.py`, `scripts/eco_design.py` and
  `signoff/sf_slice_eco.toml`) stay in the tree outside the build and CI, and
  run at commit a4a21fc (`make signoff` there).
- Documents: the interface note, specification and integration notes close
  nine gaps (response order within a bank, a no-change WAY_ENABLE write during
  a walk, equal injection positions, the walks' row order, one record for
  errors of one cycle, clocks running in reset, the scrub of a corrected
  source word, the held read data, and the clock trunk's rule as built).

| Figure | Release 1.1.1 (258d621) | Release 1.2 (6641a05) | Cause of the change |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | |
| Worst setup, func SS | +43.8 ps | +38.4 ps (`binv_ack` to the table's acknowledge pointer) | new placement; the swap stage stops once no endpoint is under 30 ps (151 cells swapped) |
| Worst hold, FF | +14.0 ps (between registers) | +14.0 ps (`cfg_wdata[8]`) | |
| Least register-to-register hold, FF | +14.0 ps | +14.1 ps | |
| Worst hold, SS | +38.5 ps | +37.5 ps | |
| ECO | round 1 on its third try, round 2 on its second | round 1 on its second try, round 2 on its first | |
| Cells synthesized, placed | 56,681, 60,550 | 56,509, 60,213 | changed RTL, new placement |
| Clock insertion, skew | 295.3 ps, 69.8 ps | 296.3 ps, 76.0 ps | new tree: 69.0 ps after the tree stage, 76.0 ps with the routed parasitics (not traced further) |
| SLVT share | 2.0% | 2.0% (151 cells swapped) | |
| Static IR drop | 1.02% VDD, 0.98% VSS | 1.20% VDD, 1.15% VSS | the peak lies at the same clock buffer site as before (x 48 um, y 100 um), now a leaf driver of the new tree (not traced further) |
| Worst slew, capacitance | 290 ps, 12.5 fF | 292 ps, 13.1 fF | new placement |
| Power on the workload, TT | 81.8 mW | 81.9 mW | |
| Coverage | 100%, 99.2% | 100%, 99.2% | |
| Mutants | 30 of 30; 20 of 20, one more proved equivalent | 29 of 30; 20 of 20, one more proved equivalent | a redundant term of the mended port is drawn |
| Largest model optimism against the block | 0.0 ps | 0.0 ps | |
| Largest signal input, slow model | 1.38 fF | 1.36 fF | |

Setup, skew and IR drop give up margin against release 1.1.1, each inside
its limit, for the causes in the table. The spare groups are all unused
again (63 complete groups, the farthest free point 14.5 um from one).

What stays open is listed above and in the specification's known weaknesses.
The hand-over items are those of release 1.1, with the views written from the
release 1.2 database.

## Release 1.1.1

Release 1.1.1 is commit **258d621**, and stays buildable from it. It completes release 1.1's hand-off with
the hold margin that a top's flat timing needs: at least +10 ps on every hold
path at FF, ports included. Its figures come from `make signoff
SIGNOFF_ARGS=--record` of 258d621 in a clean clone whose build folder started
empty, on eight threads, then `signoff run signoff/sf_slice.toml --release`
and `make views` on the same database (run record "Hold after the ECO's
routing, and the release 1.1.1 run"; release record "Release 1.1.1"). The
documents and run records that describe the release were committed after it.
The RTL, the targets and the locked limits are those of release 1.0; the pin
plan, port buffers, spares and models are built as in release 1.1.

What changed, in the ECO and swap stages only:

- Input budgets as sign-off reads them. With both corners loaded, the
  constraints' SDC procedures (from the `signoff` command) referenced the input budgets to a register whose clock
  came 2.6 ps later at FF than sign-off's, so the flow read hold from every
  input port 2.6 ps better than sign-off. The ECO and swap stages now
  reference the inputs' minimum delays to sign-off's register at FF as well
  (`flow/fast_reference.tcl`).
- A second hold round on the ECO's own routing. Release 1.1 repaired hold on
  the global router's estimate of the new buffers' wires, which the detailed
  router drew shorter (+14.8 ps read, +1.9 ps routed). Round 2 starts from
  round 1's routed database and SPEF, puts a buffer before each endpoint still
  under 14 ps, on the endpoint's own net, and routes those nets incrementally.
  Nets that the incremental global route leaves without guides get guides of
  their gcells. If round 2 cannot route, round 1's database is kept.

| Figure | Release 1.0 (2eb8832) | Release 1.1 (5d925f1) | Release 1.1.1 (258d621) | Cause of the change from 1.1 |
|---|---|---|---|---|
| Worst setup, func SS | +30.5 ps | +43.8 ps | +43.8 ps | |
| Worst hold, FF | +7.3 ps (`scan_in[2]`) | +1.9 ps (`scan_in[1]`) | +14.0 ps (between registers) | second hold round, fast-corner reference |
| Least hold from a port, FF | +7.3 ps | +1.9 ps | +14.1 ps (`req_addr[7]`) | as above |
| Least register-to-register hold, FF | +10.7 ps | +13.4 ps (given as +14.7 ps in release 1.1) | +14.0 ps | round 1 repairs every path under 14 ps in the new view |
| Worst hold, SS | not recorded | +23.3 ps | +38.5 ps | as above |
| ECO | full route after two failed tries | incremental, third try | incremental: round 1 on its third try, round 2 on its second | second hold round |
| Cells placed | | 60,529 | 60,550 | 12 endpoint buffers and round 1's repair in the new view |
| Clock insertion, skew | 293.4 ps, 64.4 ps | 295.3 ps, 69.8 ps | 295.3 ps, 69.8 ps | |
| SLVT share | 2.3% | 2.0% | 2.0% (133 cells swapped, as in 1.1) | |
| Static IR drop | 1.07% VDD, 1.02% VSS | 1.02% VDD, 0.98% VSS | 1.02% VDD, 0.98% VSS | |
| Worst slew, capacitance | 259 ps, 16.4 fF | 290 ps, 12.5 fF | 290 ps, 12.5 fF | |
| Power on the workload, TT | 81.9 mW | 81.8 mW | 81.8 mW | |
| Largest model optimism against the block | 46.6 ps | 0.0 ps | 0.0 ps | |
| Largest signal input, slow model | 20.5 fF | 1.38 fF | 1.38 fF | |

No figure of release 1.1 got worse. The hold figures from a port and between
registers come from a scratch timing session that read each release's
sign-off database and FF parasitics and listed every hold path under 20 ps
(run record). The register-to-register hold of release 1.1 had been misread
from sign-off's short hold report; the least is +13.4 ps. Clock
insertion, skew and worst slew, worse than in release 1.0 but inside their
limits, are as in release 1.1, whose section gives the cause.

What stays open is listed above and in the specification's known weaknesses.
The hand-over items are those of release 1.1.


## Release 1.1

Release 1.1 is commit **5d925f1**. Its figures come from `make signoff
SIGNOFF_ARGS=--record` of 5d925f1 in a clean clone whose build folder started
empty, on eight threads, then `signoff run signoff/sf_slice.toml --release` and
`make views` on the same database, all passed (run record "Hand-off fixes and
the release 1.1 run"; release record "Release 1.1"). The documents and run
records that describe the release were committed after it. The RTL, the
targets and the locked limits are those of release 1.0.

What changed, for the top that integrates the block:

- Timing models no more optimistic than the block. Every port arc is set to
  the block's own timing of the port's budget, derates and driving cells
  included, and the views check fails on more than 1 ps of optimism.
- One buffer beside every signal pin. Every signal input is at most 1.38 fF
  in the slow models (`binv_ready` was 20.5 fF).
- Pins in order. Each interface is one contiguous group on its edge, in the
  interface list's order, every bus from bit 0 up.
- Spare cells. 63 groups of nine cells on a nine by nine grid, named by grid
  point, for metal-only fixes.
- An ECO that keeps the wires. In the release run it finished incrementally
  on its third try, kept the wires of 60,032 nets and routed 144 again.

| Figure | Release 1.0 (2eb8832) | Release 1.1 (5d925f1) | Cause of the change |
|---|---|---|---|
| Worst setup, func SS | +30.5 ps | +43.8 ps | pin plan and port buffers, and fewer near-critical paths to swap |
| Worst hold, FF | +7.3 ps (`scan_in[2]`) | +1.9 ps (`scan_in[1]`) | ECO routing after its hold repair (see above) |
| Least register-to-register hold, FF | +10.7 ps | +14.7 ps (misread: +13.4 ps, see release 1.1.1) | |
| Largest signal input capacitance, slow model | 20.5 fF (`binv_ready`) | 1.38 fF (`binv_ack`) | a buffer beside every pin |
| Largest model optimism against the block | 46.6 ps | 0.0 ps | models moved to the block's own timing |
| Buses out of index order | 10 | 0 | pin plan |
| Spare cells | none | 567 in 63 groups | spare hook |
| ECO | full route after two failed tries | incremental, third try: 60,032 nets kept, 144 routed again, 13.5 min of routing | trunk nets and marker nets routed again |
| Clock insertion, skew | 293.4 ps, 64.4 ps | 295.3 ps, 69.8 ps | the tree left the clock-tree stage at 316.5 ps and 54.3 ps (316.9 and 57.4 in 1.0); routing, and the ECO's routing of the trunk nets again, added the rest (not traced further) |
| SLVT share | 2.3% | 2.0% | fewer near-critical setup paths |
| Static IR drop | 1.07% VDD, 1.02% VSS | 1.02% VDD, 0.98% VSS | |
| Worst slew, capacitance | 259 ps, 16.4 fF | 290 ps, 12.5 fF | slew: a different placement and routing (not traced further) |
| Power on the workload, TT | 81.9 mW | 81.8 mW | |

What stays open is listed above and in the specification's known weaknesses.

Handed over:

| Item | Where |
|---|---|
| RTL, frozen at WAYS = 10 | `rtl/`, with the macro's behavioural model in `sim/` |
| Self-checking bench and its reference model | `tb/` |
| Constraints by mode | `constraints/sf_slice_func.sdc`, `constraints/sf_slice_shift.sdc`, with the shared environment and asynchronous files, and the flow's own SDC |
| Flow hooks | `flow/` (ORFS configuration with the fixed outline, pin plan, port buffers, floorplan, grid, scan, spare cells, clock, ECO and SLVT swap stages) |
| Views | built by `make signoff` and then `make views` into `build/flow/views/`: GDS, LEF, netlist, SPEF, standalone SDC for each mode, and Liberty for `func` and `shift` at SS and FF |
| Integration notes, specification, interface note, design review | `doc/` |
| Run records, sign-off record, worst paths, layout pictures | `runs/` |


## Release 1.0

Release 1.0 is commit **2eb8832**. Its design inputs (RTL, constraints, flow
and the scripts that `make signoff` runs) are those of the release run:
`make signoff` of 2eb8832 in a clean clone with an empty build folder, then
`signoff run signoff/sf_slice.toml --release` and `make views` on the same
database, all passed (run record "Fixed outline, ECO routing and the release
run"; release record "Release 1.0"). The documents and run records that
describe the release were committed after it.

Handed over:

| Item | Where |
|---|---|
| RTL, frozen at WAYS = 10 | `rtl/`, with the macro's behavioural model in `sim/` |
| Self-checking bench and its reference model | `tb/` |
| Constraints by mode | `constraints/sf_slice_func.sdc`, `constraints/sf_slice_shift.sdc`, with the shared environment and asynchronous files, and the flow's own SDC |
| Flow hooks | `flow/` (ORFS configuration with the fixed outline, floorplan, grid, scan, clock, ECO and SLVT swap stages) |
| Views | built by `make signoff` and then `make views` into `build/flow/views/`: GDS, LEF, netlist, SPEF, standalone SDC for each mode, and Liberty for `func` and `shift` at SS and FF |
| Integration notes, specification, interface note, design review | `doc/` |
| Run records, sign-off record, worst paths, layout picture | `runs/` |

What stays open is listed above and in the specification's known weaknesses.

## Using it

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
signs the block off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and the ASAP7 kit as installed with the flow. `make
model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state check, the proof of the equivalent mutant, the memory set-up check, synthesis to placement, `signoff --early`, the floorplan check and its faults, and the fast-reference faults |
| `make model` | the two Murphi models (outside CI) |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make place` | synthesis, floorplan and placement, one database per stage |
| `make signoff` | the whole flow to GDS, the ECO and threshold-voltage swap stages, the full `signoff` run and the project's own scripts (clock report, floorplan check, scan shift, four-state check, mutant proof) and the pictures |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty for `func` and `shift` at the slow and fast corners with every port arc set to the block's own timing, netlist, SPEF, and standalone SDC for each mode, then the views check (model against block, input capacitance, pin order) |
| `make integration-tables TABLE_RUN="..."` | the pin and input-depth tables of the integration notes, from the views |
| `make floorplan-faults` | the floorplan check on three bad outlines, a bus out of order and two spare faults, each of which must fail (also in `make ci`) |
| `make fast-reference-faults` | the ECO's fast-corner reference of the input budgets on two bad constraint sets, each of which must stop it (also in `make ci`) |
| `make views-check CHECKED_VIEWS=...` | the views check alone, on any folder of views |
| `make spare-image` | the spare groups over the final placement (`runs/sf_slice_spares.png`, also in `make signoff`) |
| `make model-derate-probe` | what `write_timing_model` sets aside (derates, driving cells, port delays), measured on four ports at both corners |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
`build/` holds every result and is rebuilt from the committed files; a stage is
redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | the project's behavioural model of `fakeram_256x64` |
| `eco/` | the unreleased spare-cell patch of ECC_LAST (RTL and bench patches, connections); outside the build, it runs at commit a4a21fc |
| `tb/` | the self-checking bench and its reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | ORFS configuration and the project's hooks, the ECO and threshold-voltage swap stages among them |
| `scripts/`, `checks/` | flow scripts and the project's own checks |
| `signoff/` | the locked limits, the sign-off configuration, the open items, and the configuration of the unreleased spare-cell patch (`sf_slice_eco.toml`, outside the build) |
| `doc/` | specification, interface note, integration notes, design review |
| `runs/` | run table, run records, sign-off record, worst paths and layout pictures |
| `tests/cases/` | planted faults and mutants that the project's own checks must catch |
