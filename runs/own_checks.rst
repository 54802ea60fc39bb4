.. ------------------------------------------------------------------
.. own_checks.rst  Own sign-off checks and their results
.. ------------------------------------------------------------------

===================
Own sign-off checks
===================

The signoff command does not trace scan chains, simulate from an unknown
start, or measure the targets of the requirements that have no check of
their own. Seven short scripts cover those, and ``make own-checks`` runs
them all (``scripts/checks.mk``). Each prints one PASS, OPEN or MISS line
per item and exits 1 on a miss, unless ``signoff/pending`` lists the
check under its key (a key without a colon), in which case the misses are
reported as OPEN. A listed check that passes is a miss. A check that
cannot run (no database, no netlist, no clock tree, a tool error) misses.
The full log of each check is ``build/own_checks/KEY.log``.

1. Checks
=========

The table lists the checks, what each runs and what it holds the design
to. Databases are taken from ``build/flow/results/asap7/plcr/base``, the
final one (``6_final``) when it exists, else the latest stage (the placed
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
===========  =====================  =======================================  ==================================

The cell models for the simulations are the platform's RVT models, copied
in ``build/own_checks/cells`` under the LVT and SLVT names as well, with
their timing checks replaced by plain connections. The clock tree has
zero delay there, so each flop output is delayed by 20 ps to keep a flop
on a late leaf from sampling its neighbour's new value. The clock gate is
the project's own model, and the SRAMs are the project's overwrite models.

2. Results
==========

The checks ran on the final database of run 11 (``6_final.odb`` and
``6_final.v``), built by ``make signoff`` in a clean clone of commit
``b85eb70``, after its sign-off run (runs/README.rst, 3.16). Every check
passed.

===========  ================================================================
Key          Run 11, final database
===========  ================================================================
scan_shift   PASS: 16 chains of 267 to 268 flops, all 4,285 scan flops
             shifted, chains 13 to 15 inverting
reset_x      PASS: 9 control outputs known in all 415 samples, RTL,
             synthesized and laid-out netlists, func and bist modes
macro_slack  PASS: 323.0 ps to SRAM inputs, 227.1 ps from read data, wires
             estimated from placement (estimate)
slvt_share   PASS: 1,616 of 29,861 cells, 5.4%
ir_bist      PASS: 44.7 mW, VDD 12.50 mV (1.79%), VSS 13.10 mV (1.87%)
             (estimate)
outline      PASS: core as CORE_AREA, 262.44 x 131.22 um, aspect 2.00,
             starting utilization 53.4%
port_skew    PASS: a record, see below
===========  ================================================================

They ran again on run 12's final database, after its sign-off run and
the hand-off chain order, and all passed: ``scan_shift`` also found the
chain order file in agreement with the simulated chains for all 16
chains, read data reached flops with 286.4 ps to spare, SLVT was 1,615 of
30,000 cells (5.4%), and the IR drop, the outline and the core-port clock
arrivals were those of run 11.

The worst IR drop is at the two refund RAMs on the east edge. The power
of 44.7 mW is 7.5 mW of cells and 37.2 mW of SRAMs. The outline check
also notes 87.3% for the final database, whose cell area counts the
filler cells.

The final database gave the clock arrivals below at SS, with wires
estimated from placement. The register-port interfaces are on ``reg_clk``
behind the clock multiplexer and are left out of the core-clock total.
Sign-off's port-skew item, which measures the same registers against the
mean arrival of all registers with extracted wires, failed on this
database (runs/README.rst, 3.16).

=========================  =========  ==================  ===========  =========
Interface                  Registers  Insertion (ps)      Mean (ps)    Skew (ps)
=========================  =========  ==================  ===========  =========
Upstream descriptors       45         367.0 to 388.7      385.6        21.6
Downstream descriptors     45         366.8 to 386.5      382.3        19.6
Upstream decisions         19         382.6 to 386.8      384.0        4.2
Downstream decisions       19         394.3 to 396.1      395.1        1.8
Slot reference             1          368.6               368.6        0.0
Upstream refunds           28         383.7 to 392.1      388.3        8.4
Downstream refunds         28         394.1 to 394.7      394.4        0.5
Refund ready               2          389.2 to 389.3      389.3        0.1
Register port requests     60         150.9 to 242.4      225.1        91.4
Register port answers      33         178.4 to 239.7      237.6        61.3
BIST start                 1          376.5               376.5        0.0
BIST status                2          369.9 to 386.9      378.4        17.0
All core-clock ports       190        366.8 to 396.1      387.1        29.2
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
==================================  ==========================================  ========================================

4. Estimates and what was not run
=================================

The SRAM timing views are abstract and typical only, so the macro slack
is an estimate. Every figure uses wires estimated from placement: the
checks read a sign-off SPEF only when it is newer than the database, and
they found none in run 11.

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
