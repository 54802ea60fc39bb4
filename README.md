# Gizycko-PLCR

Gizycko-PLCR is a two-direction subscriber policer with token refund for one
100G access port of a broadband network gateway. Each direction colours one
packet descriptor and applies one drop refund every four-cycle slot with a
two-rate, three-colour meter per subscriber (256 × NUM_BANKS subscribers),
and every decision leaves exactly 10 cycles after its descriptor. The block
is one flat ASAP7 macro at 1.0 GHz with 20 SRAM macros, a 100 MHz register
port, March C− memory BIST and full scan. It is specified in
`doc/plan.rst` (datasheet) and `doc/interface.rst` (ports, registers and
ordering rules), and `doc/integration.rst` is the datasheet for chip
integration.

![Routed layout of run 14 after the ECO](doc/images/plcr_routed.png)

## Status

@STATUS@

| Target (requirements) | Measured | Source |
|---|---|---|
@TABLE@

## Release 1.0

@RELEASE@

## Hand-off views

`make handoff` writes the views below from the final database into
`build/handoff/`, and `make signoff` runs it after the sign-off run. None of
them is committed; `build/handoff/notes.txt` says where each came from.

| View | File | Content |
|---|---|---|
| GDS | `plcr.gds` | routed and filled layout (the final database's GDS) |
| LEF | `plcr.lef` | outline, every signal pin with its layer and side, VDD and VSS on the M7 straps, obstructions on M1 to M7 |
| Liberty | `plcr_SS.lib`, `plcr_FF.lib` | timing model in the functional mode, one corner per session, without derates and without the input driving cell |
| Netlist | `plcr.v`, `plcr_physical.v` | final Verilog, and the same with the physical-only cells |
| SPEF | `plcr_SS.spef`, `plcr_FF.spef` | sign-off's own extraction of the final database |
| SDC | `plcr_func.sdc`, `plcr_bist.sdc`, `plcr_shift.sdc` | the three modes, resolved, in ps and fF |
| Scan chain order | `plcr_scan_chains.txt` | the 16 chains traced on the final database (`make scan-chains`) |

The `signoff` command judges the database, GDS, SPEF and constraints that
the views come from, not the LEF and Liberty files themselves, so the own
checks `lef` and `liberty` read those two back (runs/own_checks.rst).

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
OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python
3.11 and, for `make model` only, Rumur (Debian package `rumur`). Only
`SIGNOFF PASS` from `signoff run signoff/plcr.toml` counts as signed off.

## Test command

```
make -j2 ci
```

`.ci/run` calls it. It runs `signoff run signoff/plcr.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement and
scan stitching, `signoff run --early` on the placed database and `make
check-floorplan`, which holds the placed design to the floorplan and scan
rules. Items still open are listed in `signoff/pending`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, top module `plcr` |
| tb/ | self-checking testbench (twelve runs) and the BIST testbench of `make test-results` |
| model/ | Python reference model, Murphi models, SRAM and clock-gate simulation models |
| constraints/ | SDC of the modes `func`, `bist` and `shift`, and the flow's merged SDC |
| flow/ | ORFS settings, the floorplan, pin, power-grid, scan and clock hooks, the shift-hold step, the ECO stage and the hand-off views |
| scripts/ | own checks, reports and helpers |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration datasheet, design review, models |
| runs/ | run table and run records, own checks, function and test results |
| tests/cases/ | directed cases and bad inputs of the own checks |

## Other targets

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages in build/flow (`cts` includes the shift-mode hold step) |
| `make eco` | the timing ECO on the routed database (flow/eco.tcl, flow/eco_shift.tcl), whose result is the final database |
| `make signoff` | the flow to GDS, the ECO, the full `signoff run`, the scan chain order, the hand-off views, the BIST and scan runs and the own checks |
| `make handoff` | hand-off views in build/handoff |
| `make scan-chains` | scan chain order for hand-off, traced on the final database |
| `make test-results` | BIST and scan runs on the final netlist (runs/test_results.rst) |
| `make own-checks` | the project's own checks (scripts/checks.mk, runs/own_checks.rst) |
| `make integration-figures` | the generated tables of doc/integration.rst |
| `make picture-route`, `make picture-place` | layout pictures |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make cases` | regenerates the model's tests/cases/*.case |
| `make model` | runs the Murphi models (outside CI) |
