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

![Routed layout of run 25](doc/images/plcr_routed.png)

## Status

Release 1.4 (commit `2ac76ab`) is the last signed-off state (section
Releases). Its layout is run 26's: `make signoff` on 8 threads in a clean
clone of commit `2ac76ab` with an empty build folder, built from RTL to
GDS. That commit holds the RTL of the register-port mend (`f331c6c`) and
the hand-off views and record of run 25, the build of the same RTL that
wrote them (runs/README.rst, 3.37). Run 26's verdict:

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1637 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS plcr: 30 passed; not applicable: frozen, antenna, levels, faults

The tables below are run 26's. The not-applicable groups have nothing to
judge there: no frozen database is named, ASAP7 has no antenna rules, the
block holds no hardened block and no fault is planted. `rebuilt` compared
the views committed in `handoff/` with the ones that the same make
rebuilt, and `record` compared the run with `runs/signoff.csv`, which run
25 wrote. The own checks ran at the end of the same make on the final
database. Timing figures on paths that touch the SRAMs, power and IR rest
on the abstract SRAM views and the specification's SRAM powers and are
estimates.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C | worst setup slack +31.9 ps over every mode and corner, extracted | run 26, sign-off |
| Hold at FF (every mode) | +14.0 ps at FF, +38.8 ps at SS, in `func`, `bist` and `shift` | run 26, sign-off |
| Clock skew at the port registers ≤ 50 ps | 40.5 ps at SS, 31.3 at TT, 25.4 at FF, none over | run 26, sign-off |
| Clock slew at TT ≤ 60 ps | 38.9 ps | run 26, sign-off |
| Slew, capacitance, fanout within Liberty and SDC limits | no pin over; worst slew 0.285 ns at SS against 0.32 | run 26, sign-off |
| One descriptor and one refund per slot per direction | 4.0 cycles per decision, 4.0 cycles per refund | bench run `workload`, run 26 sign-off |
| Decision latency ≤ 11 cycles, fixed | 10 cycles in every run (spread 0) | bench, run 26 sign-off |
| BIST of all 20 macros within 8,000 cycles | 5,123 cycles, per-macro results on the register port | bench run `bist`, run 26 sign-off; runs/test_results.rst |
| About 25,000 cells at NUM_BANKS = 8 (ceiling 50,000 in the limits). The plan's 50,000 was corrected after the first synthesis gave 25,294 cells at 8 banks, and 9 or 10 banks do not fit the 2:1 outline (runs/README.rst, 3.6) | 24,681 cells synthesized, 28,471 placed in the final database | run 26, sign-off |
| Outline about 2:1 at 53% starting utilization | die 264.60 × 133.38 µm (35,292 µm², goal at most 35,292.4), core 262.44 × 131.22 µm, 53.4% at the start | run 26, sign-off and own check `outline` |
| Static IR in the functional workload | VDD 1.27%, VSS 1.23% (sign-off's `ir`, fed at the M7 pins; estimate) | run 26, sign-off |
| Signal routing on M1 to M7, DRC clean | routed on M2 to M7, 0 router violations, sign-off DRC and LVS passed | run 26, sign-off |
| Power | 108.6 mW in the functional workload (99.2 mW of it in the SRAM views, an estimate) | run 26, sign-off |

Own checks (run 26, at the end of its `make signoff`; runs/own_checks.rst):

| Target (requirements) | Measured | Source |
|---|---|---|
| Macro-pin setup slack ≥ 40 ps in `func` at SS | 334.7 ps into the macros, 243.4 ps from read data, extracted wires (estimate: abstract SRAM models) | own check `macro_slack`, run 26 |
| SLVT ≤ 28% of cells | 7.3% (2,082 of 28,471 cells) | own check `slvt_share`, run 26 |
| Scan: 16 chains within one flop | 16 chains of 268 to 269 flops, shift simulated through every chain | own check `scan_shift`, run 26 |
| Static IR ≤ 2% per rail, every macro in BIST | VDD 1.79%, VSS 1.87% with every SRAM in BIST (estimate: SRAM powers of the requirements) | own check `ir_bist`, run 26 |
| No unknown control output after reset | 9 control outputs known in all 415 samples on the RTL and on the synthesized and laid-out netlists, `func` and `bist` | own check `reset_x`, run 26 |

## Reset edges (releases 1.3 and 1.4)

Five faults at the edges of a reset were mended in the RTL after freeze,
each with a bench test that fails on the older RTL (runs/function.rst,
1.1), the first four in release 1.3 and the fifth in release 1.4:

- a register command that met a short core reset could run after it on
  the staging that the reset cleared, while the register side had
  answered it as aborted or had not seen the reset. The core now holds a
  reset flag until the register side has acknowledged it through both
  synchronizers, and runs no request until then;
- the acknowledge of a request dropped in a register-port reset answered
  the next request. `reg_ack` now rises only for a request sampled high at
  the same edge;
- `slot_start`, both `*_rfd_ready` and both `*_dec_valid` kept their
  value through the first cycle of a core reset. The core reset is now one
  register after its synchronizer, and these outputs clear from the
  synchronizer's last stage, so the core reset takes effect one `clk` edge
  later than before (doc/interface.rst, 3.2);
- a register command first sampled at the last `reg_clk` edge before the
  synchronized register-port reset was forwarded, executed, and after the
  flush executed again. A request that the port has taken when that reset
  acts, and that stays high through it, now completes with the aborted
  bit and runs at most once (doc/interface.rst, 6.4).

The figures of each layout:

| Item | Run 21 (release 1.2) | Runs 23 and 24 (release 1.3) | Run 26 (release 1.4) |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS`, then `--release` | run 23 `SIGNOFF FAIL` (rebuilt, crossings), run 24 `SIGNOFF PASS`, 30 passed, then `--release`; own check `reset_x` missed its RTL leg | run 26 `SIGNOFF PASS`, 30 passed (rebuilt 7/7, record 21/21), every own check passed, then `--release` |
| Registers | 4,285 | 4,289 (the extra reset stage, the flag and its acknowledge synchronizer) | 4,289 |
| Synthesized cells | 24,678 | 24,788 | 24,681 |
| Hold cells (three repairs) | 2,150 | 2,393 (runs/hold_cells.rst, 9), against at most 2,800 | 2,302 (runs/hold_cells.rst, 10) |
| Hold cells on a net with an SI pin and other loads | 16 | 11, each listed in runs/hold_cells.rst, 9 | 12, each listed in runs/hold_cells.rst, 10 |
| Standard-cell power, functional workload at TT | 9.272 mW | 9.213 mW | 9.348 mW |
| Standard-cell area | 4,294.4 µm² | 4,322.9 µm² | 4,325.0 µm² |
| Worst setup slack, every mode and corner | +30.7 ps | +32.2 ps | +31.9 ps |
| Worst hold slack | +14.2 ps (FF) | +13.6 ps (FF) | +14.0 ps (FF) |
| Port-register skew, SS/TT/FF (at most 50 ps) | 22.6/19.4/17.5 ps | 30.3/24.6/20.2 ps | 40.5/31.3/25.4 ps |
| Clock slew at TT (at most 60 ps) | 33.2 ps | 35.5 ps | 38.9 ps |
| Worst signal slew at SS (at most 0.32 ns) | 0.297 ns | 0.303 ns | 0.285 ns |
| Clock-tree power | 3.995 mW | 3.960 mW | 4.034 mW |

Each release has a new layout, so pin positions moved within their
planned edges, and a top must take the LEF of the release it uses.

## Hold cells and clock power (release 1.2)

Release 1.1 spent 5,600 hold cells on 4,285 flops, most of them on scan
links (runs/hold_cells.rst). The flow now orders the scan chains on the
built clock tree (`flow/scan_restitch.tcl`), leaves the scan links within
one domain to the shift step, repairs hold to a margin by class of
capture, each set from the loss of hold slack from the estimate to the
extraction measured on run 16 (runs/hold_cells.rst), gives each chain head
its `scan_in` port wire's estimated delay on top, keeps leaf clusters
within 40 µm, and gives the cells of paths under 30 ps of setup slack
their SLVT twins on the routed database (`flow/eco_vt.tcl`). Runs 18
(commit `f5ea42f`) and 19 (commit `cc46665`) built earlier forms of this
flow and read `SIGNOFF FAIL` (runs/README.rst, 3.32, 3.33); run 20 (commit
`31738ac`) and run 21 (commit `e24fea3`, the same flow files and the
committed views) read `SIGNOFF PASS` (3.34, 3.35). Standard-cell power is
sign-off's `power_mw` less `macro_power_mw`, at TT in the functional
workload.

| Item | Run 16 (release 1.1) | Run 19 | Run 21 (release 1.2) | Aim of release 1.2 |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: clock slew 63.4 ps at TT, hold −28.8 ps in `shift` at one chain head | `SIGNOFF PASS`, then `--release`: `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, then `--release` |
| Hold cells (all three repairs, final database) | 5,600 | 2,220 | 2,150 | at most 2,800 |
| Hold cells on a net with an SI pin and other loads | 1,321 | 15, each listed in runs/hold_cells.rst, 6 | 16, each listed with its reason in runs/hold_cells.rst, 7 | none, or listed |
| Standard-cell power, functional workload at TT | 9.646 mW | 9.259 mW | 9.272 mW | less |
| Standard-cell area | 4,660.1 µm² | 4,300.8 µm² | 4,294.4 µm² | less |
| Worst setup slack, every mode and corner | +23.4 ps | +14.4 ps | +30.7 ps | at least +23.4 ps |
| Worst hold slack, every mode and corner | +16.1 ps | −28.8 ps | +14.2 ps (FF) | not negative |
| Port-register skew, SS/TT/FF (at most 50 ps) | 14.5/10.4/12.8 ps | 27.3/23.9/21.5 ps | 22.6/19.4/17.5 ps | met |
| Clock slew at TT (at most 60 ps) | 31.9 ps | 63.4 ps | 33.2 ps | met |
| Worst signal slew at SS (at most 0.32 ns) | 0.309 ns | 0.306 ns | 0.297 ns | met |
| Static IR in the workload | 1.27% | 1.27% | 1.27% | met |
| Clock-tree power | 4.31 mW, 1,075 instances | 4.00 mW, 937 instances | 4.00 mW, 947 instances | reported |

Power by part, from sign-off's instance report of the same workload at TT
(`scripts/power_parts.py`; the SRAM rows are the abstract views' own
figures, while sign-off's `macro_power_mw` of 99.2 mW uses the
specification's SRAM powers; estimates):

| Part | Run 16 (mW) | Run 21 (mW) |
|---|---|---|
| SRAM views | 62.040 | 62.040 |
| Clock tree (1,075 and 947 instances) | 4.309 | 3.995 |
| Flops (4,285) | 2.908 | 2.966 |
| Hold cells (5,600 and 2,150) | 0.360 | 0.199 |
| Other standard cells | 2.069 | 2.111 |
| Standard cells | 9.646 | 9.272 |

The hold cells that remain on nets with an SI pin and other loads (16 in
run 21) are each listed with the reason in runs/hold_cells.rst, section 7.
The clock tree takes 3.995 mW in run 21 against 4.309 mW in run 16 (7%
less), with 947 instances against 1,075; it is reported, not a target.

## Releases

Release 1.4 (commit `2ac76ab`) rests on run 26, `make signoff` in a clean
clone of that commit, which rebuilt every level from RTL to GDS and
compared the hand-off views committed in `handoff/` and the record in
`runs/signoff.csv` (both of run 25) with its own. After the make's views
were built, `signoff run signoff/plcr.toml --release -j 6` in the same
clone, on the same database, applied the release bars:

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 2180 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS plcr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 (commit `7dc9b9e`) rests on run 23's layout (commit `61a04f6`,
the mended reset edges), signed off by run 24 (commit `59240ca`) with the
hand-off views committed in `handoff/`. After run 24's `make signoff`,
`signoff run signoff/plcr.toml --release -j 6` in the same clone, on the
same database, applied the release bars and compared the run with
`runs/signoff.csv`:

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  crossings    9 of 9 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 1912 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS plcr: 30 passed; not applicable: frozen, antenna, levels, faults

The RTL leg of the own check `reset_x` did not compile on release 1.3, so
it is not signed off in full; release 1.4 mends that.

Release 1.2 (commit `ea5b388`) rests on run 21 (commit `e24fea3`) and the hand-off views
committed in `handoff/`, which sign-off's `rebuilt` group compared with
the ones that run 21 rebuilt. After run 21's `make signoff`, `signoff run
signoff/plcr.toml --release -j 8` in the same clone, on the same database,
applied the release bars and compared the run with `runs/signoff.csv`:

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1675 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS plcr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 (commit `f5dd871`) rests on run 16 (commit `2952ee1`), whose
`--release` run read `SIGNOFF PASS plcr: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. Release 1.0 (commit `e3e53be`)
rests on run 14, which read `SIGNOFF OPEN` on slew and shift-mode hold
(runs/README.rst, 3.22 to 3.24); both were closed in run 16. Release tags
are not kept in the repository: each release is named here by its commit.

Open items that sign-off does not judge:

- the routed ECO stage (`make eco`): this OpenROAD's detailed router
  reworks the whole layout on a routed database, and the stage has not
  converged (runs/README.rst, 3.26 and 3.29). `make signoff` does not use
  it; slew misses and paths under 30 ps of setup slack are mended on the
  routed database by `flow/eco_vt.tcl`;
- the Liberty views are written without derates, because
  `write_timing_model` sets the SDC's derates aside while it times the
  block (`make check-liberty-arc` misses by 30.7 ps at SS and 12.6 ps
  at FF on run 25's final database), so a top
  that applies its own 5% keeps only 5% of the SRAMs' 10%
  (doc/integration.rst, 9.2);
- mutant survivors 0, 3 and 9 (runs/function.rst, section 3);
- the `scan_in` port buffers sit beside their chain heads, up to about
  220 µm from the south-edge pins, so the chip's driver sees that wire;
  the shift-hold margin of each head includes the wire's estimated delay,
  and moving the buffers to the pins was not tried;
- figures on paths that touch the SRAMs, power and IR rest on the
  abstract SRAM views and are estimates.

## Hand-off views

`make handoff` writes the views below from the final database into
`build/handoff/`. `make signoff` builds them from a sign-off run of the
`parasitics` check alone before the full sign-off run, and writes
`build/handoff/notes.txt`, which says where each came from, after it.
The LEF, Liberty, SDC and chain order views of run 25 are committed in
`handoff/` (handoff/README.rst), and sign-off compares them with the
rebuilt ones: in run 26 all 7 `rebuilt` items passed.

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

The RTL was frozen at commit `a67d49a` (the restructured refill stages).
It changed after freeze only for five faults at the edges of a reset, at
commits `69c5fc1`, `61a04f6` and `f331c6c`, each named there with the bench
test that fails on the older RTL (runs/function.rst, 1.1, and
runs/README.rst, 3.36 and 3.37); `f331c6c` also rewrites one next-state
choice that Icarus did not compile, without a change of function.
A later RTL change needs a reason from a report, a review or a failing
test, named in its commit and in `runs/`. The outline follows from the first synthesis at NUM_BANKS = 8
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
| handoff/ | committed hand-off views (LEF, Liberty, SDC, chain order), generated |

## Other targets

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages in build/flow (`cts` includes the shift-mode hold step) |
| `make eco` | the routed timing ECO on base's database (flow/eco.tcl, flow/eco_shift.tcl), variant `eco`; last run at commit `a903eab` on run 14's database, not routed to the end, and not part of `make signoff` or CI |
| `make vt-swap` | slew repair on the routed database by SLVT swaps of the same footprint (flow/eco_vt.tcl), variant `vtswap`, the final database |
| `make signoff` | the flow to GDS, the SLVT swaps, the full `signoff run`, the scan chain order, the hand-off views, the BIST and scan runs and the own checks |
| `make handoff` | hand-off views in build/handoff |
| `make scan-chains` | scan chain order for hand-off, traced on the final database |
| `make test-results` | BIST and scan runs on the final netlist (runs/test_results.rst) |
| `make own-checks` | the project's own checks (scripts/checks.mk, runs/own_checks.rst) |
| `make integration-figures` | the generated tables of doc/integration.rst |
| `make hold-cells`, `make hold-margin` | hold cells of the final database by class, and the hold slack lost from the estimate to the extraction by class (runs/hold_cells.rst) |
| `make committed-views` | copies the rebuilt LEF, Liberty, SDC and chain order views into handoff/ |
| `make check-liberty-arc` | the models' `bist_done` arc against derated flat timing (misses: the views carry no derates) |
| `make picture-route`, `make picture-place` | layout pictures |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make cases` | regenerates the model's tests/cases/*.case |
| `make model` | runs the Murphi models (outside CI) |
