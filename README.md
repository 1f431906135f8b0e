# Mezereon-SF snoop-filter slice

`sf_slice` is one slice of the snoop filter in a mobile SoC's coherent
interconnect. It tracks which of four CPU clusters may hold each line of its
address range, answers the home node's lookups in six cycles at one request a
cycle, allocates on a miss, back-invalidates victims, and drains a way pair
when the power controller turns it off. It is built for ASAP7 at 900 MHz on ten
`fakeram_256x64` macros (two ways a word), after the 256x128 macro of the first
plan was withdrawn.

![routed layout](runs/sf_slice_routed.png)

**Status: release 1.1, signed off.** `make signoff SIGNOFF_ARGS=--record` of commit 5d925f1,
run in a clean clone that started with an empty build folder, gave SIGNOFF PASS
from `signoff run` (version 1.6d) with 28 checks passed, the `die_area_um2`
goal of the fixed outline among them (lock, frozen, antenna, rebuilt, levels
and record not applicable), and every one of the project's own scripts passed.
Its ECO finished incrementally. `signoff run --release` on the same database,
compared with that record, also gave SIGNOFF PASS, with 29 checks passed (record 20 of 20) and nothing open, and `make views` passed with the
new model comparison and pin-order check. The lock, which a clone outside the
project's own folder cannot see, was compared in a run of its own from the
checkout (`--only lock`) and passed. The RTL is frozen at WAYS = 10 (RTL as of
commit 0a6becb). One aim of the release is not met: hold at FF is +1.9 ps on a
path from the `scan_in[1]` port, under the +10 ps that a top needs (see
below). The commits after 5d925f1 change documents and run records only.

## Targets and results

Routed timing is extracted. The macro has a typical timing view only, so every
figure through it is an estimate. The figures are those of release 1.1 (`make signoff` of 5d925f1, run record "Hand-off fixes and the release 1.1 run").

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C | setup and hold met in both modes at every corner: worst setup +43.8 ps (func, SS), worst hold +1.9 ps (FF) | `signoff` slack |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | bench `test=idle` |
| Request rate, sustained workload with a drain | at least 0.99 a cycle | 0.996 | bench `test=workload` |
| Drain with no requests | at most 2,000 cycles | 1,062 | bench `test=drain_idle` |
| Drain under the sustained workload | at most 20,000 cycles | 8,339 | bench `test=workload` |
| Cells | about 47,000 (limit 94,000) | 56,681 synthesized, 51,624 without buffers and ties; 60,529 placed, 567 of them spare cells | `signoff` size, structure |
| Ways | 10 to 14 | 10 (nearest 47,000 cells) | synthesis at 10, 12 and 14 ways |
| Outline | rectangle 1.4:1 at 53%; die area at most 27,971 um2 (locked limits) | fixed in the flow (`DIE_AREA`, `CORE_AREA`): die 197.127 x 141.893 um, 27,970.9 um2; core 193.050 x 137.700 um (1.40:1), 53.1% of it filled by the synthesized netlist | `signoff` goals, floorplan check |
| Pins | edges as given | every interface on its edge, contiguous, in the interface list's order, every bus from bit 0 up; every signal pin on one buffer within 4.0 um | floorplan check, views check |
| Line and branch coverage | at least 90% | 100% and 99.2% | `signoff` coverage |
| Mutants caught | 85% of all, 70% of control | 30 of 30, and 20 of 20 control mutants, with one more proved equivalent by `signoff` | `signoff` mutants |
| Clock insertion and skew, SRAM pins included | 350 ps, 80 ps | 295.3 ps and 69.8 ps, extracted | clock report on the final database |
| SLVT share | at most 25% | 2.0% (1,211 of 60,458 cells) | clock report on the final database |
| Static IR drop | 2% a rail | 1.02% VDD, 0.98% VSS (7.2 mV) | `signoff` ir |
| Slew and capacitance | Liberty's 320 ps and 23 fF | 0 pins over; worst 290 ps (FF) and 12.5 fF (FF) | `signoff` electrical |
| DRC, LVS | clean | pass (DRC on a sample of windows, stock-rule markers aside; LVS traces metal to the cells' pins, no device deck in the kit) | `signoff` drc, lvs |
| Antennas | clean | N/A, the kit has no antenna rules | `signoff` antenna |
| Power on the workload | reported | 81.8 mW at TT, 55.8 mW of it the macros at 3 mW each (estimate) | `signoff` power |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC by mode, Liberty at slow and fast | all written; the four timing models are no more optimistic than the block's own timing (worst excess 0.0 ps), every signal input at most 1.38 fF, pins in order; the views check passed | `make views` |

## What is closed and what is open

Closed at this commit:

- Specification (with the pin plan and the spare cells), interface note,
  integration notes (outline, pins with their loads and drives, pin order,
  inputs with logic before their first flop, clocks, resets, scan, spare cells,
  power, timing models, what the views leave out) and the design review table
  with every finding and its covering run (doc/).
- Two Murphi models of the message protocol and of the bank pipeline
  (`make model`), with a failing variant for each rule they guard.
- RTL of every unit at full size, ten ways, frozen; a self-checking bench with
  a transaction-level reference model, and every run passes with the figures
  above.
- The flow to GDS on the fixed outline, with the project's own pin plan, port
  buffers, floorplan, grid, scan, spare cells, clock, ECO and threshold-voltage
  swap stages. The floorplan check holds the database to the outline, the pin
  order, the port buffers and the spare grid, and is seen to fail on three bad
  outlines, a bus out of order and two spare faults (`make floorplan-faults`,
  in CI).
- Timing at 900 MHz after routing and the ECO, in both modes at every corner,
  with the clock tree inside its insertion and skew limits; static IR drop,
  slew and capacitance inside their limits.
- The hand-off views of both modes at both corners (`make views`). The timing
  models are moved to the block's own timing of each port's budget and the
  views check compares every port; it fails on the models as
  `write_timing_model` writes them (`tests/cases/views_models_as_written.sh`),
  on an input over 4 fF and on pins out of order.
- The worst setup and hold path of each mode and corner are in
  `runs/worst_paths.rst`, and the run's figures in `runs/signoff.csv`.

Open or listed:

- Nothing is listed in `signoff/pending`.
- The ECO keeps the routed wires, but it took three tries in the release run
  (44 minutes): the first stopped on a kept pin without an access point
  (DRT-1231) and the second left 9 markers against kept wires. Each later try
  routes those nets again. A variant that also routes again every kept net
  with M1 or M2 wiring over a new cell, which caught both shorts of a trial
  in a replay, is not in the stage. The stage's hash does not cover the
  Makefile's retry settings.
- Hold at FF is +1.9 ps on the path from `scan_in[1]` to the first flop of
  its chain, and +9.6 ps from `req_addr[13]`, both with the specification's
  input delay of 0, against the +10 ps that a top's flat timing needs. Between
  registers the least is +14.7 ps (10.7 ps in release 1.0). The ECO repairs
  hold to 14 ps on the parasitics from before its routing, and routing the
  clock-trunk and marker nets again afterwards lowered the flow's own worst
  hold from 14 to 4.5 ps; no repair follows the routing yet. Release 1.0 had
  +7.3 ps on such a path, so this margin was given up, for the reason above.
  The top must keep its own hold margin on `scan_in` and `req_addr` (integration
  notes, section Clocks and resets).
- The bench does not kill one control mutant of the walk's slot logic in bank 1
  (`'!walk_first[c]'` held at 1). `make mutant-equivalence` proves it equal to
  the RTL at every output and register. The `signoff` mutants check left it a
  survivor in the release 1.1 run (19 of 20, above the 70% bar), as in the
  sign-off runs before release 1.0.
- The views check compares the models with block figures that the same
  session measures, and only `make model-derate-probe` measures four ports
  independently. The models carry the block's derates, so a top that derates
  the block's instance counts them twice (pessimistic).
- The 63 spare flops have their clocks tied low and are on no scan chain. No
  metal-only change has yet been made with the spares.
- Figures through the macro rest on its typical-only timing view and on 3 mW a
  macro, so they are estimates. DRC runs on a sample of 60 of 300 windows, LVS
  traces metal only (the kit has no device deck), and the kit has no antenna
  rules. The other known weaknesses are listed in the specification (section
  "Known weaknesses").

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
| Least register-to-register hold, FF | +10.7 ps | +14.7 ps | |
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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state check, the proof of the equivalent mutant, the memory set-up check, synthesis to placement, `signoff --early` and the floorplan check |
| `make model` | the two Murphi models (outside CI) |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make place` | synthesis, floorplan and placement, one database per stage |
| `make signoff` | the whole flow to GDS, the ECO and threshold-voltage swap stages, the full `signoff` run and the project's own scripts |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty for `func` and `shift` at the slow and fast corners with every port arc set to the block's own timing, netlist, SPEF, and standalone SDC for each mode, then the views check (model against block, input capacitance, pin order) |
| `make integration-tables TABLE_RUN="..."` | the pin and input-depth tables of the integration notes, from the views |
| `make floorplan-faults` | the floorplan check on three bad outlines, a bus out of order and two spare faults, each of which must fail (also in `make ci`) |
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
| `tb/` | the self-checking bench and its reference model |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | ORFS configuration and the project's hooks, the ECO and threshold-voltage swap stages among them |
| `scripts/`, `checks/` | flow scripts and the project's own checks |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface note, integration notes, design review |
| `runs/` | run table, run records, sign-off record, worst paths and layout pictures |
| `tests/cases/` | planted faults and mutants that the project's own checks must catch |
