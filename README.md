# Mezereon-SF snoop-filter slice

`sf_slice` is one slice of the snoop filter in a mobile SoC's coherent
interconnect. It tracks which of four CPU clusters may hold each line of its
address range, answers the home node's lookups in six cycles at one request a
cycle, allocates on a miss, back-invalidates victims, and drains a way pair
when the power controller turns it off. It is built for ASAP7 at 900 MHz on ten
`fakeram_256x64` macros (two ways a word), after the 256x128 macro of the first
plan was withdrawn.

![routed layout](runs/sf_slice_routed.png)

**Status: release 1.0, signed off.** `make signoff` of commit 2eb8832, run in
a clean clone that started with an empty build folder, gave SIGNOFF PASS from
`signoff run` (version 1.6d) with 28 checks passed, the `die_area_um2` goal of
the fixed outline among them (lock, frozen, antenna, rebuilt, levels and record
not applicable), and every one of the project's own scripts passed. `signoff
run --release` on the same database, compared with that record, also gave
SIGNOFF PASS, with 29 checks passed (record 20 of 20) and nothing open. The
lock, which a clone outside the project's own folder cannot see, was compared
in a run of its own from the checkout (`--only lock`) and passed. The RTL is
frozen at WAYS = 10 (RTL as of commit 0a6becb).

The figures below come from that run (run record "Fixed outline, ECO routing
and the release run", section "Release run"), on eight threads: synthesis to
GDS on the fixed outline, the ECO stage, the stage that swaps the cells of
near-critical setup paths to SLVT on the routed database, the full `signoff`
run in both modes at the slow, typical and fast corners, and the project's own
scripts. It wrote `runs/signoff.csv`. The commits after 2eb8832 change
documents and run records and add a probe of the timing models (`make
model-derate-probe`, its script and its Makefile target); none changes the
RTL, the constraints, the flow or a script that `make signoff` runs.

## Targets and results

Routed timing is extracted. The macro has a typical timing view only, so every
figure through it is an estimate.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C | setup and hold met in both modes at every corner: worst setup +30.5 ps (func, SS), worst hold +7.3 ps (FF) | `signoff` slack |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | bench `test=idle` |
| Request rate, sustained workload with a drain | at least 0.99 a cycle | 0.996 | bench `test=workload` |
| Drain with no requests | at most 2,000 cycles | 1,062 | bench `test=drain_idle` |
| Drain under the sustained workload | at most 20,000 cycles | 8,339 | bench `test=workload` |
| Cells | about 47,000 (limit 94,000) | 56,681 synthesized, 51,624 without buffers and ties; 60,270 placed | `signoff` size, structure |
| Ways | 10 to 14 | 10 (nearest 47,000 cells) | synthesis at 10, 12 and 14 ways |
| Outline | rectangle 1.4:1 at 53%; die area at most 27,971 um2 (locked limits) | fixed in the flow (`DIE_AREA`, `CORE_AREA`): die 197.127 x 141.893 um, 27,970.9 um2; core 193.050 x 137.700 um (1.40:1), 53.1% of it filled by the synthesized netlist | `signoff` goals, floorplan check |
| Line and branch coverage | at least 90% | 100% and 99.2% | `signoff` coverage |
| Mutants caught | 85% of all, 70% of control | 30 of 30, and 20 of 20 control mutants, with one more proved equivalent by `signoff` | `signoff` mutants |
| Clock insertion and skew, SRAM pins included | 350 ps, 80 ps | 293.4 ps and 64.4 ps, extracted | clock report on the final database |
| SLVT share | at most 25% | 2.3% (1,380 of 60,262 cells) | clock report on the final database |
| Static IR drop | 2% a rail | 1.07% VDD, 1.02% VSS (7.5 mV) | `signoff` ir |
| Slew and capacitance | Liberty's 320 ps and 23 fF | 0 pins over; worst 259 ps (SS) and 16.4 fF (FF) | `signoff` electrical |
| DRC, LVS | clean | pass (DRC on a sample of windows, stock-rule markers aside; LVS traces metal to the cells' pins, no device deck in the kit) | `signoff` drc, lvs |
| Antennas | clean | N/A, the kit has no antenna rules | `signoff` antenna |
| Power on the workload | reported | 81.9 mW at TT, 55.8 mW of it the macros at 3 mW each (estimate) | `signoff` power |
| Hand-off views | GDS, LEF, netlist, SPEF, SDC by mode, Liberty at slow and fast | all written, with Liberty for the `func` and `shift` modes at SS and FF (four models, one session each); the views check passed | `make views` |

## What is closed and what is open

Closed at this commit:

- Specification, interface note, integration notes (outline, pins by edge and
  layer, inputs with logic before their first flop, clocks, resets, scan,
  power, what the views leave out) and the design review table with every
  finding and its covering run (doc/).
- Two Murphi models of the message protocol and of the bank pipeline
  (`make model`), with a failing variant for each rule they guard.
- RTL of every unit at full size, ten ways, frozen; a self-checking bench with
  a transaction-level reference model, and every run passes with the figures
  above.
- The flow to GDS on the fixed outline, with the project's own floorplan, grid,
  scan, clock, ECO and threshold-voltage swap stages; the floorplan check holds
  the database to the outline and is seen to fail on three bad outlines (`make
  floorplan-faults`); CI.
- Timing at 900 MHz after routing and the ECO, in both modes at every corner,
  with the clock tree inside its insertion and skew limits; static IR drop,
  slew and capacitance inside their limits.
- The hand-off views of both modes at both corners (`make views`, run on the
  release run's database, its check passed; the check is seen to fail on
  faulty models, `tests/cases/`).
- The worst setup and hold path of each mode and corner are in
  `runs/worst_paths.rst`, and the run's figures in `runs/signoff.csv`.

Open or listed:

- Nothing is listed in `signoff/pending`.
- The ECO stage does not yet keep the routed wires. It tries the incremental
  routing first; in the release run the router named a kept pin without an
  access point (DRT-1231), and after that pin's net was routed again it left
  violations around the root of the register clock tree that it could not
  clear, so the stage routed every signal net again. A trial after the run on
  a copy of its database, with the 14 nets that carry a non-default rule routed
  again too, kept the wires of 60,400 nets and routed clean in 17 minutes; that
  change is not in the committed stage, since it needs a new sign-off run (run
  record "Fixed outline, ECO routing and the release run").
- The timing models leave the top 5 to 42 ps more input margin than the
  block's own timing of the same budget. One cause is found:
  `write_timing_model` does not apply the constraints' timing derates (`make
  model-derate-probe`). The integration notes tell the top to budget by the
  block's own slack.
- Hold has 7.3 ps to spare at the fast corner, on a path from the `scan_in[2]`
  port with the specification's input delay of 0; between registers the least
  is 10.7 ps. Setup has 30.5 ps at the slow corner.
- The bench does not kill one control mutant of the walk's slot logic in bank 1
  (`'!walk_first[c]'` held at 1). `make mutant-equivalence` proves it equal to
  the RTL at every output and register, and the `signoff` mutants check proved
  it equivalent in the release run; in the sign-off runs between the first trial
  and the release it was left a survivor (19 of 20, above the 70% bar).
- Figures through the macro rest on its typical-only timing view and on 3 mW a
  macro, so they are estimates. DRC runs on a sample of 60 of 300 windows, LVS
  traces metal only (the kit has no device deck), and the kit has no antenna
  rules. The other known weaknesses are listed in the specification (section
  "Known weaknesses").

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
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty for `func` and `shift` at the slow and fast corners, netlist, SPEF, and standalone SDC for each mode, then the views check |
| `make integration-tables TABLE_RUN="..."` | the pin and input-depth tables of the integration notes, from the views |
| `make floorplan-faults` | the floorplan check on three bad outlines, each of which must fail (also in `make ci`) |
| `make model-derate-probe` | whether the timing models carry the constraints' derates (they do not) |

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
