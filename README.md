# Gizycko-PLCR

Gizycko-PLCR is a two-direction subscriber policer with token refund for one
100G access port of a broadband network gateway. Each direction colours one
packet descriptor and applies one drop refund every four-cycle slot with a
two-rate, three-colour meter per subscriber (256 × NUM_BANKS subscribers),
and every decision leaves exactly 10 cycles after its descriptor. The block
is one flat ASAP7 macro at 1.0 GHz with 20 SRAM macros, a 100 MHz register
port, March C− memory BIST and full scan. It is specified in
`doc/plan.rst` (datasheet) and `doc/interface.rst` (ports, registers and
ordering rules).

![Placed layout](doc/images/plcr_placed.png)

## Status

Not signed off. The RTL, the testbench (twelve runs), the constraints of the
three modes and the flow through scan stitching, the clock trees and global
route are complete at NUM_BANKS = 8. Detailed routing, the GDS and the full
sign-off run in every mode are the next work; no `signoff run` of the timing,
layout or deck groups has been made yet. RTL freeze is not declared. Figures
come from the runs named in the last column (runs/README.rst) and from the
bench at commit `92aa87e`.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | placed WNS +65.0 ps, TNS 0 (`func` SDC, ideal clocks); WNS +4.8 ps, TNS 0 at global route, flow timing with derates and uncertainty; +9.6 ps after the tree with the `func` SDC | run 9 |
| Hold at FF | +19.4 ps at global route (flow timing); shift-mode hold −28.4 ps on two synchronizer inputs, fixed in the flow after run 9 | run 9, signoff/pending |
| One descriptor and one refund per slot per direction | 4.0 cycles per decision, 4.0 cycles per refund | bench run `workload` |
| Decision latency ≤ 11 cycles, fixed | 10 cycles in every run (spread 0) | bench |
| BIST of all 20 macros within 8,000 cycles | 5,123 cycles, per-macro results on the register port | bench run `bist` |
| About 50,000 cells | 25,294 cells at the first synthesis (NUM_BANKS = 8) | runs/README.rst, 3.6 |
| Outline about 2:1 at 53% starting utilization | die 264.60 × 133.38 µm, core 262.44 × 131.22 µm, 53.5% at the start | flow/config.mk, own check `outline` |
| Macro-pin setup slack ≥ 40 ps in `func` at SS | 355 ps into the macros, 205 ps from read data after the tree (estimate: abstract SRAM models, placement wires) | own check `macro_slack` on run 9's tree |
| SLVT ≤ 28% of cells | 4.4% | own check `slvt_share`, run 9's tree |
| Scan: 16 chains within one flop | 16 chains of 267 to 268 flops, shift simulated through every chain | own check `scan_shift`, `make check-floorplan` |
| Static IR ≤ 2% per rail, every macro in BIST | VDD 1.79%, VSS 1.89% (estimate: macro powers of the requirements, placement wires) | own check `ir_bist`, run 9's tree |
| Signal routing on M1 to M7 | MAX_ROUTING_LAYER = M7; global route on M1 to M7 with no overflow | run 9 |

NUM_BANKS stays at 8: the cell count hardly follows the bank count (24,561
to 26,511 cells for 6 to 10 banks), and 9 or 10 banks do not fit a 2:1
outline at 53% utilization (runs/README.rst, section 3.6).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3.11 and, for
`make model` only, Rumur (Debian package `rumur`). Only `SIGNOFF PASS` from
`signoff run signoff/plcr.toml` counts as signed off.

## Test command

```
make -j2 ci
```

`.ci/run` calls it. It runs `signoff run signoff/plcr.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement and
scan stitching,
`signoff run --early` on the placed database and `make check-floorplan`,
which holds the placed design to the floorplan and scan rules. Items still
open are listed in `signoff/pending`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, top module `plcr` |
| tb/ | self-checking testbench (eleven runs) |
| model/ | Python reference model, Murphi models, SRAM and clock-gate simulation models |
| constraints/ | SDC of the modes `func`, `bist` and `shift`, and the flow's merged SDC |
| flow/ | ORFS settings and the floorplan, pin, power-grid, scan and clock hooks |
| scripts/ | own checks and helpers |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, models |
| runs/ | run table and run records |
| tests/cases/ | directed cases and bad inputs of the own checks |

## Other targets

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages in build/flow |
| `make scan-chains` | scan chain order for hand-off, traced on the final database |
| `make own-checks` | the project's own checks (scripts/checks.mk, runs/own_checks.rst) |
| `make signoff` | the flow to GDS, the full `signoff run` and the own checks |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture-place` | layout picture of the placed block |
| `make cases` | regenerates tests/cases/*.case from the reference model |
| `make model` | runs the Murphi models (outside CI) |
