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

![Routed layout of run 12](doc/images/plcr_routed.png)

## Status

Not signed off. The block has been built from RTL to a routed GDS twice,
and the full sign-off run in every mode (`func`, `bist`, `shift`) has been
made on both builds. Run 11 was built by `make signoff` in a clean clone of
commit `b85eb70` (runs/README.rst, 3.16). Run 12, with the flow fixes of
commit `882cccd`, is the latest: `SIGNOFF FAIL` with 25 groups passed,
failed only through a pending row that it had made obsolete and that is now
removed, and open on slew at the `test_mode` port, shift-mode hold at the
register-port inputs, port-register skew and a clock slew at TT (3.20).
These stand in `signoff/pending`. The own checks all passed on the final
databases of runs 11 and 12 (runs/own_checks.rst). Figures come from the runs named in
the last column and from the bench at commit `92aa87e`.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | worst setup slack +27.7 ps over every mode and corner, extracted | run 12, sign-off |
| Hold at FF (every mode) | `func` and `bist` met; `shift` −59.3 ps at SS, −40.5 ps at FF (44 to 55 endpoints) | run 12, sign-off |
| Clock skew at the port registers ≤ 50 ps | 55.2 ps at SS, 77 of 221 registers over | run 12, sign-off |
| Clock slew at TT ≤ 60 ps | 66.5 ps on 16 pins | run 12, sign-off |
| One descriptor and one refund per slot per direction | 4.0 cycles per decision, 4.0 cycles per refund | bench run `workload` |
| Decision latency ≤ 11 cycles, fixed | 10 cycles in every run (spread 0) | bench |
| BIST of all 20 macros within 8,000 cycles | 5,123 cycles, per-macro results on the register port | bench run `bist` |
| About 50,000 cells | 24,678 cells synthesized, 29,861 in run 11's final database | runs 11 and 12 |
| Outline about 2:1 at 53% starting utilization | die 264.60 × 133.38 µm (35,292 µm²), core 262.44 × 131.22 µm (34,437 µm²), 53.4% at the start | run 11, own check `outline` |
| Macro-pin setup slack ≥ 40 ps in `func` at SS | 323.0 ps into the macros, 227.1 ps from read data (estimate: abstract SRAM models, placement wires) | own check `macro_slack`, run 11 |
| SLVT ≤ 28% of cells | 5.4% | own check `slvt_share`, run 11 |
| Scan: 16 chains within one flop | 16 chains of 267 to 268 flops, shift simulated through every chain | own check `scan_shift`, run 11 |
| Static IR ≤ 2% per rail, every macro in BIST | VDD 1.79%, VSS 1.87% (estimate: macro powers of the requirements) | own check `ir_bist`, run 11 |
| Signal routing on M1 to M7, DRC clean | routed on M2 to M7, 0 router violations, sign-off DRC passed | runs 11 and 12 |
| Power | 108.9 mW (sign-off's `power` group) | run 12 |

## RTL freeze and outline

The RTL is frozen at commit `a67d49a` (the restructured refill stages);
nothing under `rtl/` has changed since. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit and in
`runs/`. The outline follows from the first synthesis at NUM_BANKS = 8
(runs/README.rst, 3.2): 3,139 µm² of cells, 303 µm² for the scan swap,
154 µm² of taps and 14,513 µm² of SRAMs come to 18,109 µm², which at 53%
asks for 34,168 µm²; the bank rows set the width. The core is 262.44 ×
131.22 µm and the die 264.60 × 133.38 µm, with die_area_um2 = 35,292.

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
| tb/ | self-checking testbench (twelve runs) |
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
| `make signoff` | the flow to GDS, the full `signoff run`, the scan chain order and the own checks (133 minutes on 8 threads in run 11) |
| `make picture-route` | layout picture of the routed block |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture-place` | layout picture of the placed block |
| `make cases` | regenerates tests/cases/*.case from the reference model |
| `make model` | runs the Murphi models (outside CI) |
