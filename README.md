# Mezereon-SF snoop-filter slice

`sf_slice` is one slice of the snoop filter in a mobile SoC's coherent
interconnect. It tracks which of four CPU clusters may hold each line of its
address range, answers the home node's lookups in six cycles at one request a
cycle, allocates on a miss, back-invalidates victims, and drains a way pair
when the power controller turns it off. It is built for ASAP7 at 900 MHz on ten
`fakeram_256x64` macros (two ways a word), after the 256x128 macro of the first
plan was withdrawn.

![routed layout](runs/sf_slice_routed.png)

**Status: signed off.** `signoff run` (version 1.6d) gave SIGNOFF PASS with 29
checks passed (lock, frozen, antenna, rebuilt and levels not applicable), and
every one of the project's own scripts passed. The lock, which a clone outside
the project's own folder cannot see, was compared in a run of its own from the
checkout and passed. The RTL is frozen at WAYS = 10 (RTL as of commit 0a6becb).

The figures below come from `make signoff` of commit 49406fa in a fresh clone
that started with an empty build folder, on eight threads (run record
"Threshold-voltage swap after the ECO", section "Full run from a clean
checkout"): synthesis to GDS, the ECO stage, the stage that swaps the cells of
near-critical setup paths to SLVT on the routed database, the full `signoff`
run in both modes at the slow, typical and fast corners, and the project's own
scripts. Every figure equalled that of the first run of the swap (commit
c467949), which wrote `runs/signoff.csv`; the commits after 49406fa change the
views check and documents only.

## Targets and results

Routed timing is extracted. The macro has a typical timing view only, so every
figure through it is an estimate.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Clock | 900 MHz at SS, 0.63 V, 100 C | setup and hold met in both modes at every corner: worst setup +29.9 ps (func, SS), worst hold +6.7 ps (FF) | `signoff` slack |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | bench `test=idle` |
| Request rate, sustained workload with a drain | at least 0.99 a cycle | 0.996 | bench `test=workload` |
| Drain with no requests | at most 2,000 cycles | 1,062 | bench `test=drain_idle` |
| Drain under the sustained workload | at most 20,000 cycles | 8,339 | bench `test=workload` |
| Cells | about 47,000 (limit 94,000) | 56,681 synthesized, 51,624 without buffers and ties; 60,270 placed | `signoff` size, structure |
| Ways | 10 to 14 | 10 (nearest 47,000 cells) | synthesis at 10, 12 and 14 ways |
| Outline | rectangle 1.4:1 at 53% | die 197.127 x 141.893 um, core 193.050 x 137.700 um (1.40:1) at 53% of the synthesized netlist | floorplan check |
| Line and branch coverage | at least 90% | 100% and 99.2% | `signoff` coverage |
| Mutants caught | 85% of all, 70% of control | 30 of 30, and 19 of 20 control mutants; the survivor is proved equal to the RTL | `signoff` mutants, `make mutant-equivalence` |
| Clock insertion and skew, SRAM pins included | 350 ps, 80 ps | 292.3 ps and 63.8 ps, extracted | clock report on the final database |
| SLVT share | at most 25% | 2.3% (1,366 of 60,262 cells) | clock report on the final database |
| Static IR drop | 2% a rail | 1.07% VDD, 1.02% VSS (7.5 mV) | `signoff` ir |
| Slew and capacitance | Liberty's 320 ps and 23 fF | 0 pins over; worst 258 ps (SS) and 16.0 fF | `signoff` electrical |
| DRC, LVS | clean | pass (DRC on a sample of windows, stock-rule markers aside; LVS traces metal to the cells' pins, no device deck in the kit) | `signoff` drc, lvs |
| Antennas | clean | N/A, the kit has no antenna rules | `signoff` antenna |
| Power on the workload | reported | 81.9 mW at TT, 55.8 mW of it the macros at 3 mW each (estimate) | `signoff` power |

## What is closed and what is open

Closed at this commit:

- Specification, interface note, integration notes and the design review table
  with every finding and its covering run (doc/).
- Two Murphi models of the message protocol and of the bank pipeline
  (`make model`), with a failing variant for each rule they guard.
- RTL of every unit at full size, ten ways, frozen; a self-checking bench with
  a transaction-level reference model, and every run passes with the figures
  above.
- The flow to GDS with the project's own floorplan, grid, scan, clock, ECO and
  threshold-voltage swap stages; the power grid set from the drop map (run
  record "Power grid from the drop map"); the hand-off views (`make views`,
  run on the database of the fresh run, its check passed); CI.
- Timing at 900 MHz after routing and the ECO, in both modes at every corner,
  with the clock tree inside its insertion and skew limits.
- Static IR drop, slew, scan port buffers and the netlist-against-RTL comparison,
  the misses of the earlier run.
- The worst setup and hold path of each mode and corner are in
  `runs/worst_paths.rst`, and the run's figures in `runs/signoff.csv`.

Open:

- Nothing is listed in `signoff/pending`.
- Hold has 6.7 ps to spare at the fast corner, on a path from the `scan_in[2]`
  port with the specification's input delay of 0; between registers the least
  is 10.7 ps (run record "Threshold-voltage swap after the ECO"). Setup has
  29.9 ps at the slow corner.
- The bench does not kill one control mutant of the walk's slot logic in bank 1
  (`'!walk_first[c]'` held at 1). `make mutant-equivalence` proves it equal to
  the RTL at every output and register. The `signoff` mutants check proved it
  equivalent in the trial run without the ECO and left it a survivor in every
  sign-off run since (19 of 20, above the 70% bar).
- Figures through the macro rest on its typical-only timing view and on 3 mW a
  macro, so they are estimates.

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
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, and standalone SDC for each mode |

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
