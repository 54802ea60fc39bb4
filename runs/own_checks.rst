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

The checks were run on two databases of the current flow: a placed one,
whose scan chains are stitched in placement, and the clock tree database
(``4_cts.odb``) of a later placement. The routed and final databases did
not exist. ``outline`` reads the floorplan and the final or placed
database, so it ran on the placed one only.

===========  ===============================================  ===============================================
Key          Placed (``3_place.odb``)                          Clock tree (``4_cts.odb``)
===========  ===============================================  ===============================================
scan_shift   PASS: 16 chains of 270 to 271 flops, 4,331       PASS: 16 chains of 267 to 268 flops, 4,283
             scan flops                                       scan flops
reset_x      MISS: ``scan_out[15:0]`` unknown in all 415      MISS: the same
             samples of the laid-out netlist, both modes
macro_slack  PASS: 371 ps to SRAM inputs, 196 ps from read    PASS: 355 ps and 205 ps (estimate)
             data, ideal clocks (estimate)
slvt_share   PASS: 1,594 of 25,273 cells, 6.3%                PASS: 1,562 of 35,363 cells, 4.4%
ir_bist      PASS: 42.5 mW, VDD 1.79%, VSS 1.87% (estimate)   PASS: 45.4 mW, VDD 1.79%, VSS 1.89% (estimate)
outline      PASS: core as CORE_AREA, aspect 2.00, starting   not run
             utilization 53.5%
port_skew    MISS: no clock tree                              PASS: a record, see below
===========  ===============================================  ===============================================

The RTL and the synthesized netlist keep all 9 control outputs known in
both modes, because the RTL ties ``scan_out`` low. Once the chains are
stitched, each ``scan_out`` pin follows the last flop of its chain, and
every chain ends on a pipeline data register without a reset
(``u_ds.u_pipe.u_refill.refilled_excess[16]``,
``u_ds.u_refund_queue.subscriber_q[6]`` and others). ``scan_out`` then
stays unknown after reset in functional mode. Ending each chain on a
register with a reset, or gating ``scan_out`` with ``scan_en``, would
clear it.

The worst IR drop is at the two refund RAMs on the east edge
(``u_ds.u_refund_ram.u_ram`` at 0.6875 V), not at the logic. In
``4_cts.odb`` the tree and hold buffers (9,326 cells) still had open
supply pins. The check joins them to the rails in memory with
``global_connect`` before the analysis, so that their current counts.
The power of 45.4 mW is 8.2 mW of cells and 37.2 mW of SRAMs.

The clock tree database gave the clock arrivals below at SS. The
register-port interfaces are on ``reg_clk`` behind the clock multiplexer
and are left out of the core-clock total.

=========================  =========  ==================  ===========  =========
Interface                  Registers  Insertion (ps)      Mean (ps)    Skew (ps)
=========================  =========  ==================  ===========  =========
Upstream descriptors       45         393.6 to 410.7      405.7        17.1
Downstream descriptors     45         393.6 to 410.6      403.3        17.1
Upstream decisions         19         377.3 to 391.4      385.9        14.1
Downstream decisions       19         398.0 to 398.6      398.2        0.7
Slot reference             1          397.4               397.4        0.0
Upstream refunds           28         384.9 to 385.6      385.3        0.7
Downstream refunds         28         398.2 to 398.8      398.5        0.6
Refund ready               2          391.1 to 391.3      391.2        0.2
Register port requests     59         176.4 to 280.0      257.8        103.6
Register port answers      33         203.9 to 267.4      265.1        63.5
BIST start                 1          398.9               398.9        0.0
BIST status                2          388.8 to 396.6      392.7        7.7
All core-clock ports       190        377.3 to 410.7      398.0        33.4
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
is an estimate. The placed figures use ideal clocks, and every figure
uses wires estimated from placement. No sign-off SPEF existed, so none
was read.

The IR figures are estimates. The SRAM powers are the specification's
(1.8, 3.0 and 1.2 mW), given to PSM by ``set_pdnsim_inst_power``, which
took them: its total equals the cells' power plus 37.2 mW. The cell power
is OpenSTA's at TT from the activity of a zero-delay gate simulation of
1,000 cycles of March C-, which has no glitches, with wires estimated from
placement. The feed points are where chip M8 straps every 20 um would
cross the M7 straps (VDD at y = 10, 30, ... um, VSS at y = 20, 40, ... um).
The drop of the chip grid above M7 is not included.

Port skew was measured at SS only. The chain order file is compared with
the simulated chains once ``6_final.v`` and ``scan_chains.txt`` exist.
The routed and final databases were not checked, because the flow had
not produced them.
