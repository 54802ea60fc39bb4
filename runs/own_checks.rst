.. ------------------------------------------------------------------
.. own_checks.rst  Own sign-off checks and their results
.. ------------------------------------------------------------------

===================
Own sign-off checks
===================

The signoff command does not trace scan chains, simulate from an unknown
start, or measure the targets of the requirements that have no check of
their own, and it does not judge the LEF and Liberty views of the
hand-off. Nine short scripts cover those, and ``make own-checks`` runs
them all (``scripts/checks.mk``). Each prints one PASS, OPEN or MISS line
per item and exits 1 on a miss, unless ``signoff/pending`` lists the
check under its key (a key without a colon), in which case the misses are
reported as OPEN. A listed check that passes is a miss. A check that
cannot run (no database, no netlist, no clock tree, a tool error) misses.
The full log of each check is ``build/own_checks/KEY.log``.

1. Checks
=========

The table lists the checks, what each runs and what it holds the design
to. Databases are taken from the final results (``PLCR_RESULTS``, which
the Makefile sets to ``build/flow/results/asap7/plcr/base``), the final
one (``6_final``) when it exists, else the latest stage (the placed
one for ``slvt_share`` and ``outline``, the clock tree one or later for
``port_skew``).

===========  =====================  =======================================  ==================================
Key          Script                 Run                                      Limit
===========  =====================  =======================================  ==================================
scan_shift   ``scan_shift.py``      Icarus, laid-out netlist, test_mode and  every scan_out repeats its scan_in
                                    scan_en high, a random bit a cycle on    after exactly the chain's length,
                                    all 16 scan_in pins, twice the longest   16 chains within one flop, every
                                    chain plus 64 cycles                     scan flop on a chain
reset_x      ``reset_x.py``         Icarus four-state, RTL, synthesized and  no control output unknown from the
                                    laid-out netlists, every flop and        fourth register-port clock of
                                    memory word unknown at the start, both   reset to 400 ns after release
                                    resets held 50 ns, functional and BIST
                                    mode
macro_slack  ``macro_slack.tcl``    OpenSTA, functional mode, SS, paths to   40 ps setup slack (estimate)
                                    SRAM inputs and from SRAM read data
slvt_share   ``slvt_share.tcl``     cell count of the database, taps, fill   SLVT at most 28% of cells
                                    and SRAMs left out
ir_bist      ``bist_activity.py``,  Icarus run of 1,000 cycles of BIST on    2% static drop per rail
             ``ir_bist.tcl``        the same netlist for the cell activity,
                                    PSM with the SRAM powers of the
                                    specification, fed on the M7 straps
outline      ``outline.tcl``        floorplan and checked database against   core as CORE_AREA, core about 2:1,
                                    ``flow/config.mk``                       53% +/- 1 starting utilization
port_skew    ``port_skew.tcl``      OpenSTA, functional mode, SS, clock      a record: sign-off's clocks check
                                    arrival at the registers that capture    judges these registers
                                    or launch each interface's ports
lef          ``check_lef.tcl``      OpenROAD reads ``build/handoff/plcr.     outline as DIE_AREA, every port a
                                    lef`` back                               pin on its planned edge, VDD and
                                                                             VSS on M7, obstructions to M7 only
liberty      ``check_liberty.tcl``  OpenSTA reads ``plcr_SS.lib`` and        every port with its direction,
                                    ``plcr_FF.lib``                          supplies as pg_pin, the arcs of
                                                                             each interface, FF faster than SS
===========  =====================  =======================================  ==================================

The cell models for the simulations are the platform's RVT models, copied
in ``build/own_checks/cells`` under the LVT and SLVT names as well, with
their timing checks replaced by plain connections. The clock tree has
zero delay there, so each flop output is delayed by 20 ps to keep a flop
on a late leaf from sampling its neighbour's new value. The clock gate is
the project's own model, and the SRAMs are the project's overwrite models.

2. Results
==========

The checks ran on run 25's final database (``vtswap/6_final.odb`` and
``6_final.v``, the register-port mend of commit ``f331c6c``) by ``make
test-results`` and ``make own-checks`` in run 25's clone after its sign-off
run (runs/README.rst, 3.37), with sign-off's extracted SS SPEF of that run.
Every check passed, the RTL legs of ``reset_x`` included. Run 26's ``make
signoff``, the clean build of release 1.4, rebuilt the same final database
(the same MD5) and ran every check again at its end, with the same results
and figures.

===========  ================================================================
Key          Run 25, final database
===========  ================================================================
scan_shift   PASS: 16 chains of 268 to 269 flops, all 4,289 scan flops
             shifted, chain 0 inverting, chain order file in agreement for
             all 16 chains
reset_x      PASS: 9 control outputs known in all 415 samples, RTL,
             synthesized and laid-out netlists, func and bist modes
macro_slack  PASS: 334.7 ps to SRAM inputs, 243.4 ps from read data,
             extracted wires (estimate)
slvt_share   PASS: 2,082 of 28,471 cells, 7.3%
ir_bist      PASS: 44.4 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, core-clock port registers 270.3 to 297.6 ps
             at SS (mean 287.8, spread 27.3 ps)
lef          PASS: 7 items, 308 signal pins on M4 (187) and M5 (121), 25
             M7 shapes each for VDD and VSS
liberty      PASS: 9 items, 211 setup, 209 hold and 76 clock-to-output
             arcs at each corner, FF 1.58 to 1.86 times faster
===========  ================================================================

Sign-off's port-skew item, which measures the core-clock port registers
against the mean arrival of all registers, passed at 40.5 ps at SS. The
latest port register is on the upstream decisions (297.6 ps) and the
earliest on the downstream descriptors (270.3 ps).

The checks ran on run 23's final database (``vtswap/6_final.odb`` and
``6_final.v``, the mended reset edges of commit ``61a04f6``) at the end of
run 24's ``make signoff`` (runs/README.rst, 3.36), with sign-off's
extracted SS SPEF of that run. Release 1.3 rests on it. Every check passed
but the RTL leg of ``reset_x``, which Icarus does not compile
(``rtl/plcr_reg_core.sv:232: error: This assignment requires an explicit
cast.``, a conditional operator between two enumerated states); the
netlist legs passed.

===========  ================================================================
Key          Run 24, run 23's final database
===========  ================================================================
scan_shift   PASS: 16 chains of 268 to 269 flops, all 4,289 scan flops
             shifted, chain 0 inverting, chain order file in agreement for
             all 16 chains
reset_x      MISS: RTL does not compile in Icarus; PASS: 9 control outputs
             known in all 415 samples, synthesized and laid-out netlists,
             func and bist modes
macro_slack  PASS: 372.2 ps to SRAM inputs, 205.9 ps from read data,
             extracted wires (estimate)
slvt_share   PASS: 1,726 of 28,538 cells, 6.0%
ir_bist      PASS: 44.4 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, core-clock port registers 281.3 to 318.9 ps
             at SS (mean 303.5, spread 37.6 ps)
lef          PASS: 7 items, 308 signal pins on M4 (187) and M5 (121), 25
             M7 shapes each for VDD and VSS
liberty      PASS: 9 items, 211 setup, 209 hold and 76 clock-to-output
             arcs at each corner, FF 1.58 to 1.84 times faster
===========  ================================================================

Sign-off's port-skew item, which measures the core-clock port registers
against the mean arrival of all registers, passed at 30.3 ps at SS. The
latest port register is on the upstream descriptors (318.9 ps) and the
earliest on the BIST status (281.3 ps).

The same checks on the final database of run 21 (``vtswap/6_final.odb``
and ``6_final.v``), the build of commit ``e24fea3`` on which release 1.2
rests, at the end of its ``make signoff`` (runs/README.rst, 3.35), with
sign-off's extracted SS SPEF of that run. Every check passed. Run 20
(commit ``31738ac``, the same flow files) printed the same lines.

===========  ================================================================
Key          Run 21, final database
===========  ================================================================
scan_shift   PASS: 16 chains of 267 to 268 flops, all 4,285 scan flops
             shifted, chains 13 to 15 inverting, chain order file in
             agreement for all 16 chains
reset_x      PASS: 9 control outputs known in all 415 samples, RTL,
             synthesized and laid-out netlists, func and bist modes
macro_slack  PASS: 319.0 ps to SRAM inputs, 283.7 ps from read data,
             extracted wires (estimate)
slvt_share   PASS: 1,576 of 28,170 cells, 5.6%
ir_bist      PASS: 44.4 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, see below
lef          PASS: 7 items, 308 signal pins on M4 (187) and M5 (121), 25
             M7 shapes each for VDD and VSS
liberty      PASS: 9 items, 211 setup, 209 hold and 76 clock-to-output
             arcs at each corner, FF 1.61 to 1.83 times faster
===========  ================================================================

The same checks on the final database of run 16 (``vtswap/6_final.odb``
and ``6_final.v``), the database of release 1.1, at the end of its ``make
signoff`` (runs/README.rst, 3.30), with sign-off's extracted SS SPEF of
that run, also all passed:

===========  ================================================================
Key          Run 16, final database
===========  ================================================================
scan_shift   PASS: 16 chains of 267 to 268 flops, all 4,285 scan flops
             shifted, chains 13 to 15 inverting, chain order file in
             agreement for all 16 chains
reset_x      PASS: 9 control outputs known in all 415 samples, RTL,
             synthesized and laid-out netlists, func and bist modes
macro_slack  PASS: 326.6 ps to SRAM inputs, 291.5 ps from read data,
             extracted wires (estimate)
slvt_share   PASS: 1,618 of 31,741 cells, 5.1%
ir_bist      PASS: 44.6 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, see below
lef          PASS: 7 items, 308 signal pins on M4 (187) and M5 (121), 25
             M7 shapes each for VDD and VSS
liberty      PASS: 9 items, 211 setup, 209 hold and 76 clock-to-output
             arcs at each corner, FF 1.61 to 1.89 times faster
===========  ================================================================

The same checks on the final database of run 14 (``6_final.odb`` and
``6_final.v``), the database of release 1.0, at the end of its ``make
signoff`` (runs/README.rst, 3.24), with sign-off's extracted SS SPEF of
that run, also all passed:

===========  ================================================================
Key          Run 14, final database
===========  ================================================================
scan_shift   PASS: 16 chains of 267 to 268 flops, all 4,285 scan flops
             shifted, chains 13 to 15 inverting, chain order file in
             agreement for all 16 chains
reset_x      PASS: 9 control outputs known in all 415 samples, RTL,
             synthesized and laid-out netlists, func and bist modes
macro_slack  PASS: 374.7 ps to SRAM inputs, 275.6 ps from read data,
             extracted wires (estimate)
slvt_share   PASS: 1,620 of 29,901 cells, 5.4%
ir_bist      PASS: 44.6 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, see below
lef          PASS: 7 items, 308 signal pins on M4 (187) and M5 (121), 25
             M7 shapes each for VDD and VSS
liberty      PASS: 9 items, 211 setup, 209 hold and 76 clock-to-output
             arcs at each corner, FF 1.60 to 1.89 times faster
===========  ================================================================

The same checks, without ``lef`` and ``liberty``, passed on the final
databases of runs 11 and 12 with wires estimated from placement, because
the checks then looked for sign-off's SPEF in a folder that ``make
signoff`` no longer writes. The worst IR drop is at the two refund RAMs on
the east edge.

Run 21's final database gave the clock arrivals below at SS, with
extracted wires and the 5% late derate, as the check prints them. The
register-port interfaces are on ``reg_clk`` behind the clock multiplexer
and are left out of the core-clock total, which is computed here from the
printed lines (the check prints no total). Sign-off's port-skew item,
which measures the same registers against the mean arrival of all
registers without the derate, passed at 22.6 ps at SS (run 16: 14.5 ps).
Run 21's port registers are clocked about 20 ps earlier than run 16's
and spread less (11.6 ps against 22.1 ps over the core-clock ports); its
tree has leaf clusters of at most 40 um and the chains follow it
(runs/README.rst, 3.31 to 3.34).

=========================  =========  ==================  ===========  =========
Interface                  Registers  Insertion (ps)      Mean (ps)    Skew (ps)
=========================  =========  ==================  ===========  =========
Upstream descriptors       45         287.0 to 290.8      288.8        3.8
Downstream descriptors     45         279.4 to 291.0      287.8        11.6
Upstream decisions         19         285.2 to 287.0      285.5        1.8
Downstream decisions       19         284.4 to 287.7      286.4        3.3
Slot reference             1          279.5               279.5        0.0
Upstream refunds           28         282.6 to 286.4      284.4        3.8
Downstream refunds         28         284.4 to 287.7      285.1        3.3
Refund ready               2          284.3 to 284.5      284.4        0.2
Register port requests     60         128.9 to 219.3      202.0        90.4
Register port answers      33         156.2 to 217.8      215.2        61.6
BIST start                 1          287.0               287.0        0.0
BIST status                2          280.3 to 283.6      282.0        3.3
All core-clock ports       190        279.4 to 291.0      286.6        11.6
=========================  =========  ==================  ===========  =========

Run 16's, in the same form:

=========================  =========  ==================  ===========  =========
Interface                  Registers  Insertion (ps)      Mean (ps)    Skew (ps)
=========================  =========  ==================  ===========  =========
Upstream descriptors       45         295.3 to 314.9      312.1        19.7
Downstream descriptors     45         292.8 to 313.1      308.5        20.3
Upstream decisions         19         303.4 to 306.0      304.2        2.6
Downstream decisions       19         312.9 to 313.9      313.4        1.0
Slot reference             1          294.6               294.6        0.0
Upstream refunds           28         303.5 to 311.6      307.7        8.0
Downstream refunds         28         312.9 to 313.7      313.3        0.8
Refund ready               2          307.9               307.9        0.0
Register port requests     60         142.5 to 232.3      215.4        89.8
Register port answers      33         169.7 to 231.2      228.7        61.5
BIST start                 1          302.0               302.0        0.0
BIST status                2          314.7 to 314.8      314.8        0.1
All core-clock ports       190        292.8 to 314.9      310.0        22.1
=========================  =========  ==================  ===========  =========

Run 14's, in the same form:

=========================  =========  ==================  ===========  =========
Interface                  Registers  Insertion (ps)      Mean (ps)    Skew (ps)
=========================  =========  ==================  ===========  =========
Upstream descriptors       45         293.4 to 308.7      305.8        15.3
Downstream descriptors     45         291.8 to 306.2      302.9        14.4
Upstream decisions         19         302.5 to 305.3      303.4        2.8
Downstream decisions       19         312.0 to 313.0      312.6        1.0
Slot reference             1          293.3               293.3        0.0
Upstream refunds           28         302.6 to 309.7      306.5        7.1
Downstream refunds         28         312.1 to 312.8      312.4        0.7
Refund ready               2          306.7               306.7        0.0
Register port requests     60         134.7 to 225.0      207.7        90.3
Register port answers      33         162.5 to 223.4      221.0        60.9
BIST start                 1          301.8               301.8        0.0
BIST status                2          316.3 to 316.4      316.4        0.1
All core-clock ports       190        291.8 to 316.4      306.6        24.6
=========================  =========  ==================  ===========  =========

3. Bad inputs
=============

Each check was seen to miss on its bad input from ``tests/cases``, on
the placed database (``port_skew`` on the clock tree database).
``make own-checks-cases`` repeats that with ``signoff/pending`` ignored.
The scan and clock tree cases need a database with chains and a tree.

==================================  ==========================================  ========================================
Case                                Change                                      Seen
==================================  ==========================================  ========================================
scan_shift_broken_chain.txt         SI of the 1,000th scan flop moved to        chain 7: 195 of 398 bits wrong after
                                    ``scan_en`` in a copy of the netlist        209 cycles
reset_x_running_no_reset.patch      reset of ``running`` removed from a copy    ``us_rfd_ready``, ``ds_rfd_ready`` and
                                    of ``plcr_timebase.sv``                     ``slot_start`` unknown after release,
                                                                                in 397 of 415 samples
macro_slack_slow_sram.tcl           every SRAM arc twice as slow                read data to flop -0.3 ps, 3 endpoints
                                                                                under 40 ps
slvt_share_swap.txt                 LVT inverters, buffers, NAND2 and NOR2      SLVT 30.5% of cells
                                    made SLVT in memory
ir_bist_sparse_feed.txt             chip M8 straps every 60 um, on every        VDD 4.94%, VSS 7.53%
                                    second M7 strap
outline_bad.mk                      CORE_AREA with a 5 um margin                core is not CORE_AREA
port_skew_unclocked.txt             clock pins of the upstream descriptor       upstream descriptors: no clocked
                                    registers disconnected in memory            register on a timed path
                                                                                (``4_cts.odb``)
lef_bad.lef                         wrong size, pins missing, on the wrong      6 misses (run 12's views)
                                    side or direction, VDD on M6, no VSS,
                                    obstructions to M5 and on M8
liberty_bad.lib                     as the FF model: ports, pg_pins and 495     3 misses (run 12's views)
                                    arcs missing, one output slower at FF
==================================  ==========================================  ========================================

4. Estimates and what was not run
=================================

The SRAM timing views are abstract and typical only, so the macro slack
is an estimate. The checks read sign-off's SPEF when it is newer than the
database, which it was in runs 14, 16 and 21; in runs 11 and 12 they used wires
estimated from placement.

The IR figures are estimates. The SRAM powers are the specification's
(1.8, 3.0 and 1.2 mW), given to PSM by ``set_pdnsim_inst_power``, which
took them: its total equals the cells' power plus 37.2 mW. The cell power
is OpenSTA's at TT from the activity of a zero-delay gate simulation of
1,000 cycles of March C-, which has no glitches, with wires estimated from
placement. The feed points are where chip M8 straps every 20 um would
cross the M7 straps (VDD at y = 10, 30, ... um, VSS at y = 20, 40, ... um).
The drop of the chip grid above M7 is not included.

Port skew was measured at SS only. In run 11 ``make signoff`` did not yet
write the hand-off chain order before the own checks, so the chain order
file was not compared with the simulated chains; it does now.
