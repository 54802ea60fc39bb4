.. ------------------------------------------------------------------
.. README.rst  Flow runs of the plcr block
.. ------------------------------------------------------------------

=========
Flow runs
=========

The block is built with OpenROAD-flow-scripts on the ASAP7 platform by
``make synth``, ``make floorplan`` and ``make place`` (``flow/flow.mk``), in
``build/flow``. ``make check-floorplan`` holds the placed database to the
floorplan and scan rules.

1. Conditions
=============

Setup figures are at the slow corner (SS, 0.63 V, 100 C) and hold figures
at the fast corner (FF), with the sign-off constraints of the functional
mode (``constraints/plcr_func.sdc``): 30 ps setup and 8 ps hold
uncertainty, 5% derates on cells and nets, 10% on the SRAMs. Before the
clock tree the clocks are ideal, so hold figures only show where repair
will be needed. Wires are estimated from placement. The SRAM timing views
are abstract and typical only, so every figure that involves an SRAM pin is
an estimate.

2. Runs
=======

The table lists every run that reached a stage. Area is the standard-cell
area with taps, without the 14,513 um2 of SRAMs. Overflow is from a trial
global route of the placed database up to run 4, and from the flow's own
global route from run 9 on. Runs 5 to 8 were started on drafts of the
refill rework while it was being written, each synthesized afresh, and
were overtaken by the next draft; run 9 is built from the committed RTL.
Placement and clock tree figures from run 9 on are timed with
``constraints/plcr_func.sdc`` in a session of one corner; the global route
figures are the flow's own, with ``plcr_flow.sdc`` and the exceptions of
3.8.

===  =========  ==============  ========  =========  ========  ========  =====  ==========
Run  Stage      RTL             WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
===  =========  ==============  ========  =========  ========  ========  =====  ==========
1    floorplan  development     n/a       n/a        n/a       n/a       n/a    n/a
2    place      full, 26,138    -47.3     -2,321     -16.7     n/a       n/a    4,097
3    place      full, 25,469    -44.9     -694       -16.5     0         n/a    4,108
4    place      full, 25,294    -49.4     -654       -16.7     0         n/a    4,121
5    place      draft 1         -78.1     -7,259     n/a       n/a       n/a    n/a
6    cts        draft 2         -38.0     -6,327     n/a       n/a       n/a    n/a
7    cts        draft 3         +52.3     0          -95.6     n/a       n/a    n/a
8    cts        draft 4         +1.1      0          +8.9      n/a       n/a    4,933
9    place      a67d49a         +65.0     0          -13.8     n/a       n/a    3,963
9    cts        a67d49a         +9.6      0          +12.1     n/a       n/a    4,914
9    grt        a67d49a         +4.8      0          +19.4     0         n/a    4,945
10   place      a67d49a         +85.7     0          n/a       n/a       n/a    n/a
11   cts        a67d49a         +15.3     0          +11.1     n/a       n/a    n/a
11   grt        a67d49a         +0.1      0          +19.8     0         n/a    n/a
11   route      a67d49a         n/a       n/a        n/a       n/a       0      n/a
11   sign-off   a67d49a         +3.3      0          -117.8    n/a       0      4,470
12   cts        a67d49a         -6.7      n/a        +11.1     n/a       n/a    n/a
12   grt        a67d49a         +0.9      0          +13.5     0         n/a    n/a
12   route      a67d49a         n/a       n/a        n/a       n/a       0      n/a
12   sign-off   a67d49a         +27.7     0          -59.3     n/a       0      4,482
13   cts        a67d49a         -4.2      n/a        +11.1     n/a       n/a    n/a
13   grt        a67d49a         +0.4      0          +19.5     0         n/a    n/a
14   cts        a67d49a         +14.8     0          +11.3     n/a       n/a    n/a
14   grt        a67d49a         +4.1      0          n/a       0         n/a    n/a
14   route      a67d49a         n/a       n/a        n/a       n/a       0      n/a
14   sign-off   a67d49a         +46.8     0          -16.8     n/a       0      4,475
14   eco        a67d49a         +46.8     0          -16.5     n/a       452    n/a
===  =========  ==============  ========  =========  ========  ========  =====  ==========

Runs 11 and 12 give the flow's own figures up to global route (the tree's
after its repair), and run 11's sign-off row gives the worst setup and hold
over every mode and corner from ``signoff run`` (3.16), with the cell area
of its final database. Run 11 was built by ``make signoff`` in a clean
clone of commit ``b85eb70``; run 12 starts from run 11's resized placement
with the flow of commit ``882cccd`` (3.17, 3.20).

Run 2 was timed with the functional constraints in the flow. In the BIST
mode its worst slack was -2,467 ps and in the shift mode -1,181 ps (see
3.3). Runs 5 to 8 give the flow's figures: run 6 was stopped by hand in
its repair, run 7 stopped on RSZ-0060 with the hold figure from before
repair (3.9). With ``plcr_flow.sdc``, where ``bist_mode`` and ``scan_en``
are still timed at placement, run 9 placed at -104.8 ps and -5,473 ps.

3. Records
==========

3.1 Scan swap and the flow's SDC (run 1)
----------------------------------------

The first floorplan, on a development netlist with the planned ports and
SRAM hierarchy, stopped in macro placement::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 624 STA-0562

The scan swap replaces every flop instance. Run in ``POST_FLOORPLAN_TCL``,
it deleted the registers that the crossing exceptions name, and the
floorplan step then wrote its SDC with empty ``-from`` lists. OpenROAD
cannot swap a DFFHQN for an SDFH in place (ODB-0045, the pin counts
differ). The swap now runs at the start of macro placement
(``PRE_MACRO_PLACE_TCL``), which writes no SDC, and keeps every register's
name, so the SDC written by the floorplan step stays valid.

3.2 Outline at 53% (first synthesis of the full RTL)
----------------------------------------------------

The plan's outline of 272 x 136 um assumed 50,000 cells of 0.10 um2. The
full RTL synthesized to 26,138 cells and 3,104 um2 of standard cells, so
53% asks for about 34,100 um2, or 261 x 131 um at 2:1. On the plan's
outline the first macro placement found the east strip 9.9 um wide
(FLW-0904), because the bank field had a 10 um west strip.

The bank rows set the width: four face-to-face pairs with 12 um channels
and 4 um between pairs take 193.76 um, the profile channel and the two
profiles 49.44 um, and the east escape and refund RAMs at least 16.86 um.
The west strip was dropped, since descriptors enter the middle band
directly, and the core was set to 262.44 x 131.22 um, 52.5% at the start
with the scan flops and taps. Eight banks fit at 2:1. The derivation is in
``flow/config.mk``.

3.3 Merged constraints for the flow (run 2 to run 3)
----------------------------------------------------

Run 2 used the functional SDC in the flow. With ``bist_mode`` at 0 the BIST
broadcast nets are constant, so repair never saw them. In the BIST mode a
single NAND2x1 drove 90 collar loads::

    90  146.6 1833.4  735.8  891.3 ^ _30889_/Y (NAND2x1_ASAP7_75t_L)
    39  199.0 1147.5 2074.3 3081.3 v _33864_/Y (INVx1_ASAP7_75t_L)
                            -2467.2   slack (VIOLATED)

The shift mode failed on the same nets from the ``bist_mode`` pin. The flow
now reads ``constraints/plcr_flow.sdc``, which leaves ``bist_mode`` and
``scan_en`` free and holds only ``test_mode`` at 0, so every path that BIST
or scan uses at 1 GHz is repaired with the functional ones. Sign-off keeps
the three mode files with their own case analysis.

The table compares the two runs at placement, slow corner, ideal clocks.

=====  ================  ================
Mode   Run 2 WNS / TNS   Run 3 WNS / TNS
=====  ================  ================
func   -47 / -2,321      -45 / -694
bist   -2,467 / -956k    -45 / -694
shift  -1,181 / -122k    +4,122 / 0
=====  ================  ================

3.4 Supplies of placement buffers (run 3 to run 4)
--------------------------------------------------

``make check-floorplan`` on run 3 found the port and repair buffers off
the grid::

    MISS  supplies     6634 supply pins off VDD/VSS: place7890/VDD, ...

They are added after the grid was built. ``flow/post_place.tcl`` runs
``global_connect`` after detailed placement, and run 4 passes the rule. Run
4 also moved the descriptor pins onto the middle band's stretch of the west
edge and the decision and refund pins clear of the refund RAMs.

3.5 Placement of the full RTL (run 4)
-------------------------------------

Run 4 placed 27,177 cells (5,294 taps and end caps besides), 9.6% of them
SLVT, at 54.1% utilization. The trial global route had no overflow; the
busiest layers were M4 (22%), M2 (21%) and M3 (20%), with 344 mm of wire.
The BIST mode has the functional figures and the shift mode meets timing.
All 56 failing endpoints are inside the refill stages of the meter
pipelines. The worst path groups are listed below.

=======  =========  ===========================================================
Slack    Endpoints  Path
=======  =========  ===========================================================
-49.4    1          u_ds stage7_excess_product -> excess_full (merge, cap)
-31.7    5          u_us profile register -> stage7_committed_product (multiply)
-25.9    6          u_ds profile register -> stage7_committed_product (multiply)
-22.9    6          u_ds stage6_spill_base -> stage7_spill_early
-22.3    3          u_ds profile register -> stage7_excess_product (multiply)
-14.9    15         u_ds stage7_latest -> refilled_excess (credit, cap)
=======  =========  ===========================================================

Paths between registers and SRAM pins keep 191 ps (from the read data) and
342 ps (to the SRAM inputs) at placement, against the 40 ps required. The
signoff early run on the placed database (lock, placement taps,
constrained, exceptions, sdc) ended SIGNOFF PARTIAL with all five passing;
it noted 4,161 scan inputs without a driver, as the chains are not
stitched yet.

A trial clock tree on run 3 with the stock settings (no timing repair)
gave register latencies of 263 to 417 ps, 154 ps of skew, and a worst
setup slack of -145 ps, again only in the refill stages and the counters
they feed. The SRAM clock pins were still on the stock macro tree.

The flow's own clock tree step, with the constraints read again in
``flow/post_cts.tcl``, was started once on run 3 and stopped by hand after
seven minutes of repair, with the worst slack still at -102 ps, so the
repair after the tree has no result yet. Not run: routing, the hold and
slack figures of sign-off, IR drop and DRC. The scan chains are not
stitched, so ``make check-floorplan`` reports them as the open item
``floorplan_chains`` of ``signoff/pending``.

3.6 Choice of NUM_BANKS
-----------------------

The first synthesis at NUM_BANKS = 8 gave 25,294 cells, half the planned
50,000. The other sizes were synthesized with the same settings
(``make synth FLOW_WORK=build/flow_nbN NUM_BANKS=N``) to see which comes
nearest the plan and whether it fits the 2:1 outline at 53%.

==========  ======  ====================  ==================  ==============  =====
NUM_BANKS   Cells   Cell area (um2)       Macro area (um2)    2:1 core width  Row
==========  ======  ====================  ==================  ==============  =====
6           24,561  3,099                 11,704              235 um          fits
8           25,294  3,139                 14,513              258 um          fits
9           26,511  3,214                 15,917              269 um          293 um
10          24,908  3,050                 17,318              277 um          310 um
==========  ======  ====================  ==================  ==============  =====

The cell count hardly follows the bank count, since a bank adds one
collar and one input of the read mux, and ABC moves the total by a few
hundred cells from run to run. The bank rows set the width. A pair takes
49.44 um (two macros of 16.72 um, a 12 um pin channel and 4 um to the next
pair), the profile RAMs with their channel 49.44 um and the east strip at
least 16.86 um. Nine banks need 293 um and ten need 310 um against cores of
269 and 277 um, so neither fits. NUM_BANKS stays at 8, the largest count
that fits, and the block stays at about 25,000 cells, below the plan's
estimate. No logic is added to reach the planned size.

3.7 Scan chains (runs 5 to 9)
-----------------------------

``flow/scan_stitch.tcl`` runs in ``POST_DETAIL_PLACE_TCL``. It cuts the
flops by x into 16 strips of equal count, and each chain climbs the west
half of its strip and comes down the east half, so that both ends lie at
the south edge. The scan pins, which the pin placer had put anywhere on
that edge while they were unconnected, move below their own strip. Each
synchronizer's first stage is followed on its chain by its own second
stage, so that it feeds no other flop and never ends a chain, and the
register-port flops come first on the chains that hold them, so that every
chain ends on a core flop. Buffers at ``scan_in`` and ``scan_out`` replace
the RTL's tie cells. The first stitch put the register-port flops last, and
a trial of the crossings check then found them driving ``scan_out``, which
is timed on ``clk``::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
      u_reg_port.u_done_sync.q (reg_clk) to scan_out[13] (clk).

Run 9 has 16 chains of 267 and 268 flops. ``make scan-chains``
writes the order, traced through the final netlist, to
``build/flow/results/asap7/plcr/base/scan_chains.txt``.

``make check-floorplan`` still reports the chains rule as open. Its trace
follows every flop's output through buffers and inverters and counts an
output port it reaches as a branch, so the 74 flops that drive ``dec_*``,
``rfd_ready``, ``reg_ack``, ``reg_rdata`` and ``slot_start`` each end a
chain there::

    chain 0 ends at '... slot_start' after 43 flops

It also compares the list of loads with the name ``scan_out[i]``, which
never match, since Tcl writes that list as ``{scan_out[i]}``. With both
lines mended in a scratch copy (only ``scan_out`` ports counted, the first
load compared) the rule passed on run 9's placement::

    PASS  chains       16 chains of 267 to 268 flops

3.8 Static mode pins and the clock tree (runs 6 and 7)
------------------------------------------------------

In run 6 the repair after the tree chased the same endpoint for over a
hundred passes::

    172* | ... |  -37.979 |  -70.6 |  -6326.9 |  745 | u_us.g_bank\[7\].u_bank.u_ram/wd_in[41]

The path starts at ``bist_mode``, which the flow's SDC leaves free with an
input delay of 500 ps, and runs through the collar multiplexers to the SRAM
data pins. ``scan_en`` to the clock-gate SE pins was the worst endpoint
before repair (-180.7 ps). Both pins are static and held by case analysis
in every sign-off mode, so ``flow/post_cts.tcl`` adds a false path from
them after it reads the SDC again; the registers of the BIST and scan logic
stay timed. Without the two pins, run 6's tree read +31.2 ps of setup
slack before any repair, against -180.7 ps with them, and run 7's tree
+52.3 ps.

The tree builder had also treated the core clock's input of the
register-port clock multiplexer as a sink, with a string of 12 delay
buffers in front of it. In the shift mode, where ``test_mode`` selects
``clk`` there, the register-port flops were then clocked at 453 ps, against
about 190 ps for the core flops at FF, and hold failed by up to 257 ps on
every path into them. The hook removes the string and joins the
multiplexer one level above where it began, which left -41 ps on the
reset input of the register-port synchronizer at FF before repair.

3.9 SRAM clocks and hold repair (runs 7 and 8)
----------------------------------------------

Few flops are ungated (524 of about 4,300), so the register tree has no
leaf near most banks: the nearest was 99 um from the west bank of the
upstream row. Each SRAM clock pin now gets a chain of BUFx12 at most 40 um
apart, the last beside its pin, fed from the register tree as many levels
up as the chain has buffers and one more. With one buffer hung on the
leaves' parent nets, the SRAMs were clocked at 356 to 500 ps at SS against
about 325 ps for the registers, and with the tap moved up, at 322 to 413 ps.

The hold repair of run 7 stopped on the stock limit of new buffers::

    [INFO RSZ-0046] Found 4991 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6331 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of the endpoints below the 20 ps margin at FF, 2,673 were scan inputs,
1,271 SRAM inputs (the fakeram has a 50 ps hold time) and 1,049 data
inputs. With the limit doubled (``-max_buffer_percent 40``), run 8 closed
at +1.1 ps setup and +8.9 ps hold after 9,324 hold buffers, 3.6% of area.

3.10 Run 9 to GDS
-----------------

Run 9 is built from the committed RTL with the flow as it stands, except
for the synchronizer buffers of 3.11, which came after its tree. Its tree
closed at +9.9 ps of setup and +12.8 ps of hold in the flow's own timing,
with 9,465 hold buffers. Global routing ended without overflow::

    Total          3656326        607335           16.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 409543 um

Before its repair the global route read -34.7 ps and -445 ps, and after it
+4.8 ps with no failing endpoint and 397 more hold buffers, so detailed
routing was started. When this record was written the detailed route was
in its repair passes (12,274 markers after the first), and the fill, the
GDS, the hand-off chains and the full sign-off run
(``signoff run signoff/plcr.toml -j 8 --out build/signoff/full``) were
queued behind it. Its DRC count, the final figures and the sign-off
verdict are not in this record yet.

3.11 Shift-mode hold at the core synchronizers
----------------------------------------------

Timed in the shift mode on run 9's tree, two endpoints missed hold, both
first stages of synchronizers whose source is a register-port flop::

    u_reg_core.u_flush_req_sync.stage1$_DFF_P_/D  254.42  225.98  -28.44 (VIOLATED)
    u_reg_core.u_fwd_req_sync.stage1$_DFF_P_/D    255.95  230.37  -25.58 (VIOLATED)

The flow has no hold check on them, since they cross from ``reg_clk``, but
in the shift mode both sides run on ``clk``. ``flow/post_cts.tcl`` now puts
four BUFx2 in front of each after the repair. On run 9's tree that gave
+12.2 ps there and left the worst shift-mode hold at +3.4 ps (FF), with
the functional figures unchanged. Run 9's layout does not have them yet.

3.12 Refill stages at placement (run 10)
----------------------------------------

Run 10 placed the restructured refill stages in ``build/flow_pipe2`` with
four threads in place of eight, so its placement differs from run 9's. All
56 failing endpoints of run 4 were in the refill stages: ripple adders in
series in the cycle-8 merge, and the profile register read across the block
in cycle 7. With carry-save products, local rate copies and a precomputed cap
sum, the worst refill path is +133.4 ps and the colour stage +156.8 ps. The
worst path of the block moved to the downstream issue stage, which did not
change::

    u_ds.u_pipe.stage1_forward_profile[0]    +85.7 ps   (run 10)

The same hazard compare ranged from +53 to +152 ps over four placements, so
that margin follows placement, not logic.

3.13 Detailed route of run 9 (abandoned)
----------------------------------------

Detailed routing of run 9 started from its global route (no overflow, 409,543
um of wire) and ended twice with the shell that started it, each time in
its second pass::

    [INFO DRT-0199]   Number of violations = 12274.
        Completing 40% with 9242 violations.

Run 9 was not routed again: its tree and its 9,465 hold buffers were
superseded by run 11 (3.14), and its fill, GDS and sign-off never ran.

3.14 Hold repair after the tree (run 11)
----------------------------------------

Run 9 needed 9,465 hold buffers (3.7% of area) at the tree, and its first
detailed-route pass left 12,274 markers. Before its repair, the tree read
-129.3 ps of hold at FF over 4,646 endpoints. The arrivals at the
registers of ``clk`` spread from about 250 to 420 ps at SS (report_clock_latency
on ``4_1_cts_tree.odb``)::

     249.85         network latency u_ds.u_pipe.u_color_debit.result_word[7]$_DFF_P_/CLK
             420.66 network latency u_ds.u_refund_queue.ram_read_addr[3]$_SDFFE_PP0P_/CLK

Two causes were found. The tree builder feeds the 524 ungated registers
through a string of three BUFx24 delay buffers, and the platform's ``*xp*``
pattern in DONT_USE_CELLS bars the HB1xp67 to HB4xp67 delay cells along
with the weak cells, so every hold fix was built from BUFx2. The delay
buffers proved a small part: ``-delay_buffer_derate 0`` left the tree
unchanged (the same 278.46 ps setup skew), and the groups' mean arrivals
were only 15.1 ps apart. ``post_cts.tcl`` now takes out such buffers while
that brings the means closer (one was taken, to -8.4 ps), repairs setup
first and then hold with the HB cells allowed, and bars them again for
the later stages.

The following table compares the two runs at the tree (flow timing,
``plcr_flow.sdc``, slow and fast corners).

=============================  ===========  ===========
Figure                         Run 9        Run 11
=============================  ===========  ===========
Hold before repair (ps)        -129.3       -107.7
Endpoints below hold margin    4,646        4,466
Hold cells inserted            9,465        850
Area added by hold repair      +3.7%        +2.0%
Setup after repair (ps)        +9.9         +15.3
Hold after repair (ps)         +12.8        +11.1
Global route wire (um)         409,543      385,207
=============================  ===========  ===========

The spread inside each group is left as the tree builder made it; its
causes have not been traced yet.

3.15 Scan outputs after reset (run 11)
--------------------------------------

The four-state reset simulation (own check ``reset_x``) found every
``scan_out`` unknown after reset on run 9's netlist: each chain ended on a
pipeline data flop that no reset clears. Ending each chain on a reset flop
instead does not work at this floorplan, since three of the sixteen
placement strips (the bank field at x = 106 to 150 um) hold no ungated
flop with a synchronous reset. ``scan_stitch.tcl`` now drives each
``scan_out`` from an AND2x4 of the last QN and ``scan_en``, so the outputs
are low outside shift. On run 11's netlist after the tree, ``reset_x``
passes in the func and bist modes, ``scan_shift`` shifts through all 16
chains, and the chain writer traces each chain through its gate.

3.16 Full sign-off of run 11
----------------------------

``make signoff`` in a clean clone of commit ``b85eb70`` built run 11 from
synthesis to GDS and ran ``signoff run signoff/plcr.toml -j 8`` and the
own checks, in 133 minutes on 8 threads (detailed routing 74 of them).
Detailed routing converged in seven passes (11,685, 1,613, 1,211, 51, 2,
2 and 0 violations)::

    [INFO DRT-0199]   Number of violations = 0.

The verdict and the failing items, in the tool's own words::

    FAIL  electrical   9 of 19 items passed, 218 s
            fail slew/func/SS: 933 pins over; worst _29138_/D 11.29 ns (at most 0.32), _29128_/D 11.29 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    OPEN  slack        51 of 54 items passed, 220 s
            fail hold/shift/SS: -0.11779 ns (at least 0), scan_in[11] to u_reg_port.fwd_wdata[15]$_DFF_P_/SI; 84 of 9800 endpoints miss, by 3.561 ns in all
            fail hold/shift/FF: -0.06462 ns (at least 0), scan_in[11] to u_reg_port.fwd_wdata[15]$_DFF_P_/SI; 88 of 9800 endpoints miss, by 2.298 ns in all
    FAIL  clocks       16 of 21 items passed, 596 s
            fail port_skew/func/SS/clk: 0.056777 ns (at most 0.05), u_us.u_desc_in.handle[8]$_DFF_P_/CLK at 0.329, mean 0.2722; 124 of 221 port registers over
            fail slew/func/TT: 74.911 ps (at most 60), u_ds.u_pipe.u_refill.stage6_committed_triple[21]$_DFF_P_/CLK; 17 of 4285 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plcr: run once with --record, and commit it
    SIGNOFF FAIL plcr (not signed off): 24 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The electrical slew items failed in every mode at every corner, port
skew in func and bist at SS, and the clock slew in every mode at TT only. Every other group passed: placement,
size, structure, grid, design, equiv, crossings, lvs, parasitics, corners,
power, exceptions, constrained, sdc, macros, ir, routing, rtl, bench,
coverage, gatesim (24 items), drc (3 items, on 76 of 378 windows) and
mutants. The run's figures::

    figures: synth_cells=24678 die_area_um2=35292 core_area_um2=34437 cell_area_um2=4469.6
             wire_length_um=3.3008e+05 power_mw=108.88 period_ns=1 setup_slack_ns=0.003325
             hold_slack_ns=-0.11779 timed_endpoints=30400 latency_spread_cycles=0

The causes, read from the reports:

- ``electrical/slew``: ``_29138_/D`` is on ``_06988_``, the output of one
  INVx1 of ``test_mode`` with 540 loads. The flow holds ``test_mode`` at
  0 by case analysis, and the stock repair skips nets held constant, so
  neither it nor the port's own net was ever buffered.
- ``electrical/port_buffers``: the AND gate of 3.15 drove ``scan_out``
  directly.
- ``slack/hold/shift``: in shift mode the register-port flops run on
  ``clk`` through the clock mux and two levels of the register-port tree,
  about 170 ps after the core flops at SS (0.4215 ns at
  ``u_reg_port.fwd_wdata[15]``). The flow times ``test_mode`` at 0, so it
  never saw ``scan_in`` or ``core_rdata`` into those flops. Held at 1 in
  the flow, the mode still hid them: OpenSTA passes no clock edge through
  an ICG whose SE is held at 1, and ``test_mode`` holds every SE at 1.
- ``clocks/port_skew``: all 190 port registers of ``clk`` lie in the late
  part of the arrivals, 307 to 329 ps against a mean of 272 ps over all
  4,182 registers (the ``sink`` lines of ``timing/func/SS/sta.tsv``). The
  flow's estimate put the ungated registers 8.4 ps before the gated ones
  after its trim (3.14); routed and extracted, the register tree behind
  the ungated registers came out about 50 ps later than that. Not fixed.
- ``clocks/slew``: 17 clock pins of the refill stage-6 registers over 60
  ps at TT, behind one leaf. Not traced yet.
- ``record``: no ``runs/signoff.csv`` yet.

The own checks ran on the same database after the sign-off run. All
passed (runs/own_checks.rst, section 2).

A second run on the same build, ``signoff run signoff/plcr.toml -j 4
--record``, wrote ``runs/signoff.csv``, the record that the check
``record`` compares later runs with (generated by that command, not
edited). It gave the same verdict and figures, with ``record`` not
applicable::

    SIGNOFF FAIL plcr (not signed off): 24 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3.17 Run 12
-----------

Run 12 takes run 11's resized placement (``3_4_place_resized.odb``, the
same netlist) through the flow of commit ``882cccd``, which answers the
first three causes of 3.16. ``cts_pre.tcl`` repairs the nets of
``test_mode`` with the pin free (one net over its limits, nine buffers),
``post_cts.tcl`` repairs hold a second time with ``test_mode`` and
``scan_en`` at 1 and the ICG SE pins held at 0 (76 hold cells, from
-68.6 ps to +20.0 ps in the flow's estimate), and ``scan_stitch.tcl``
puts a port buffer behind each AND gate. The shift repair cost setup in
the flow's timing (-6.7 ps after the tree); the repair at global route
brought it back to +0.9 ps with no overflow.

3.18 Port-register arrival (run 13, to global route)
---------------------------------------------------

Sign-off measures the port registers against the mean arrival of all
registers (the ``sink`` lines of ``timing/func/SS/sta.tsv``), and run 11's
190 registers of the core-clock ports sat at 307 to 329 ps against a mean
of 272 ps. Their clock path is the ungated register tree, seven levels
with two of the tree builder's delay buffers left after the trim of 3.14,
for example at ``u_us.u_desc_in.handle[8]`` (routed, SS)::

    1019.06 ^ clk (in)
    1052.26 ^ delaybuf_27_clk/Y (BUFx24_ASAP7_75t_L)
    1083.61 ^ delaybuf_28_clk/Y (BUFx24_ASAP7_75t_L)
    1116.07 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
    ...
    1305.83 ^ u_us.u_desc_in.handle[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Estimated from placement after the tree, the same registers were 1.4 ps
before the mean, so the routed and extracted tree put them about 52 ps
later than the estimate. The trim in run 13 therefore compares the port
registers with the mean of all registers, not the ungated with the gated
registers, and aims at 32 ps before the mean in the estimate, which would
leave about 20 ps after it once routed. Run 13 starts from run 12's placed
database with that change only (run 12's flow otherwise).

====================================  ==========  ==========
Figure (flow timing)                  Run 12      Run 13
====================================  ==========  ==========
Delay buffers taken out               1           2
Port registers against the mean (ps)  -1.4        -17.1
Setup after the tree (ps)             -6.7        -4.2
Setup at global route (ps)            +0.9        +0.4
Hold at global route (ps)             +13.5       +19.5
Overflow at global route              0           0
Wire at global route (um)             385,448     385,061
Standard-cell area at global route    4,636       4,628
====================================  ==========  ==========

Aiming at 52 ps before the mean took out all three delay buffers (-50.9
ps), and setup fell to -23.7 ps after the tree, so the smaller target was
kept. Run 13 was not routed in this session; whether the port registers
meet sign-off's 50 ps is open until it is.

3.19 Timing ECO stage, first version (not run to the end)
------------------------------------------

``make eco`` (``flow/eco.tcl``) repairs setup at SS and hold at FF on the
routed database of ``base`` with sign-off's own SPEF of each corner, when
it is newer than the database, and else with estimates from global route.
It then routes the changes incrementally, fills, and writes the variant
``eco``, which ORFS finishes to ``6_final`` and GDS. It times with
``plcr_flow.sdc``, so it sees no shift-mode path, and it repairs no slew.

It was tried on copies of run 11's final database and sign-off SPEF. With
the default margins (0 ps setup, 10 ps hold) it found nothing to repair,
and its own extraction read +3.3 ps setup and +13.1 ps hold, as sign-off
did in func and bist. With margins of 5 and 15 ps it added six cells and
resized one, on 14 nets, and only those seven cells moved. In both tries
detailed routing took up the whole layout again and was stopped after 34
and 38 minutes, in its first pass, so the router's DRC count, the antenna
rounds and the figures after a routed ECO have not been seen. The wire
removal on changed nets found no wire to remove in either try.

3.20 Full sign-off of run 12
----------------------------

Run 12 was routed clean in eight passes (11,545, 1,624, 1,230, 56, 3, 2,
2 and 0 violations; 90 minutes on 8 threads beside other runs), finished
to GDS, and signed off with ``signoff run signoff/plcr.toml -j 8
--record``, which renewed ``runs/signoff.csv``::

    FAIL  electrical   13 of 20 items passed, 409 s
            fail pending/port_buffers: nothing fails under the pending row plcr:electrical:port_buffers: remove the row
            fail slew/func/SS: 10 pins over; worst _32163_/A 0.3603 ns (at most 0.32), _30136_/A 0.3602 ns (at most 0.32)
    OPEN  slack        51 of 54 items passed, 410 s
            fail hold/shift/SS: -0.059268 ns (at least 0), reg_req to u_reg_port.request_history[0]$_DFF_P_/D; 44 of 9800 endpoints miss, by 1.455 ns in all
            fail hold/shift/FF: -0.040513 ns (at least 0), reg_wdata[5] to u_reg_port.fwd_wdata[5]$_DFF_P_/D; 55 of 9800 endpoints miss, by 1.211 ns in all
    OPEN  clocks       16 of 21 items passed, 932 s
            fail port_skew/func/SS/clk: 0.055211 ns (at most 0.05), u_us.u_desc_in.handle[1]$_DFF_P_/CLK at 0.329, mean 0.2738; 77 of 221 port registers over
            fail slew/func/TT: 66.532 ps (at most 60), u_ds.u_pipe.u_refill.stage6_committed_triple[21]$_DFF_P_/CLK; 16 of 4285 pins over
    figures: ... cell_area_um2=4481.6 wire_length_um=3.3064e+05 power_mw=108.87 period_ns=1
             setup_slack_ns=0.027738 hold_slack_ns=-0.059268 ...
    SIGNOFF FAIL plcr (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the misses of the two runs.

===========================  ======================  ======================
Item                         Run 11                  Run 12
===========================  ======================  ======================
Worst setup (ps)             +3.3                    +27.7
Electrical slew              933 pins, 11.29 ns      10 pins, 0.360 ns
Port buffers                 16 ports                none
Hold in shift (SS)           -117.8 ps, 84 ends      -59.3 ps, 44 ends
Port skew (SS)               56.8 ps, 124 over       55.2 ps, 77 over
Clock slew (TT)              74.9 ps, 17 pins        66.5 ps, 16 pins
===========================  ======================  ======================

The failure of ``electrical`` comes from the pending row of the port
buffers, which this run fixed; the row is removed, so the same build now
reads ``electrical`` as open. The ten slew pins are on the ``test_mode``
port net itself, which the estimate kept under its limit and the routed
wire did not. The shift-mode hold misses left are the register-port inputs
(``reg_req``, ``reg_wdata``) into the register-port flops. The flow times
those inputs on ``reg_clk``, while the shift mode times them on ``clk``,
which reaches the flops through the clock mux, so the shift repair of
3.17 did not see them. Port skew is the subject of run 13 (3.18). Every
other group passed, lock included.

3.21 Clock arrival by register group (runs 12 to 14)
----------------------------------------------------

``scripts/clock_groups.tcl`` walks the tree up from every register and
SRAM clock pin and reports the arrival at SS per group: ungated registers
on core ports, other ungated registers, registers behind a clock gate,
SRAM clock pins and the register-port flops behind the clock mux. It was
run on the final databases of runs 12 and 14 with sign-off's SS SPEF, and
with the placement estimate on run 12's final database and on the CTS
results of runs 13 and 14. Arrivals include the 5% late derate of the SDC, which sign-off's
port-skew figures leave out.

==========================  ============  ============  ============  ============  ============
Group (SS, mean ps)         Run 12 SPEF   Run 12 est.   Run 13 est.   Run 14 est.   Run 14 SPEF
==========================  ============  ============  ============  ============  ============
Port registers (ungated)    345.5         387.1         370.5         349.5         306.6
Other ungated registers     335.8         376.2         359.6         340.5         302.7
Gated registers             288.7         311.6         311.6         333.8         310.9
SRAM clock pins             294.1         332.3         314.8         294.3         256.8
All clk registers           295.1         320.2         318.1         335.0         310.1
Port registers after mean   +50.4         +66.9         +52.4         +14.5         -3.5
Spread of all clk registers 82.0          104.8         88.2          70.3          66.1
==========================  ============  ============  ============  ============  ============

The ungated registers, which hold every core port, sat two delay buffers
below the tree builder's balance point and came out 57 ps after the gated
ones once routed. Run 13's trim took one of them out, by a figure that the
CTS step measured as 17 ps before the mean; the standalone estimate of the
same tree puts the port registers 52 ps after it, so the in-step measure
was wrong and the trim too small. The flow now takes out every delay
buffer that feeds ungated registers only (two in run 14). Their loads then
hang on the trunk, which slows the trunk by about 20 ps for every
register, so the gated ones move with it and the groups meet within 16 ps
in the estimate. Routed and extracted, run 14's port registers came 3.5
ps before the mean, and the spread of all clk registers fell from 82.0 to
66.1 ps. The SRAM clock pins hang on the ungated branches, so they moved
earlier with them: 54 ps before the registers' mean, against 1 ps in run
12. That favours the read paths and costs the paths into the SRAMs, whose
setup slack sign-off still passed (3.22).

The clock slew miss of run 12 came from a leaf buffer that the tree
builder left at its branch point, at x = 176 um, beside a dummy load
(``clkload271``), driving 14 to 17 refill stage-6 registers at x = 204 to
227 um across an SRAM channel. The flow now moves every leaf buffer that
sits more than 10 um from the centre of its registers to that centre,
with its dummy loads (69 in run 14). The worst estimated clock-pin slew at
TT fell from 106.5 ps on run 12's tree (66.5 ps at sign-off) to 29.0 ps,
and no pin is over 50 ps. A first try that skipped leaves with a dummy
load moved 19 and left that leaf at 84 ps.

Hold repair after the tree added 3,348 cells in run 14 (+1.8% area),
against 850 (+2.0%) in run 11: more and smaller delay cells for a similar
area. The shift-mode pass of ``flow/shift_hold.tcl`` added 490 more for
244 endpoints, most of them into the register-port flops with their 60 ps
of added uncertainty, and left +13.7 ps in its estimate.

3.22 Run 14: clean build with the tree and shift fixes
-----------------------------------------------------

Run 14 was built by ``make finish`` in a clean clone of commit ``8b5b459``
with 8 threads. Its first tree left the stage-6 leaf of 3.21 unmoved, so
the CTS step and everything after it were built again at ``8885bfd``
from the same placement (the later commits change no flow input before
the tree). Detailed routing took eight passes (11,767, 1,688, 1,196, 53,
7, 6, 6 and 0 violations, about an hour), global route had no overflow.
``make signoff`` then ran in the same clone at ``f9fc97f``, where the
flow was up to date::

    OPEN  electrical   10 of 19 items passed, 323 s
            fail slew/func/SS: 21 pins over; worst _32163_/A 0.3492 ns (at most 0.32), _30136_/A 0.3492 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst u_ds.u_pipe.u_refill.stage6_excess_base[8]$_DFF_P_/SE 0.3237 ns (at most 0.32), ...
            fail slew/func/FF: 18 pins over; worst u_ds.u_pipe.u_refill.stage6_excess_base[8]$_DFF_P_/SE 0.3346 ns (at most 0.32), ...
    OPEN  slack        51 of 54 items passed, 325 s
            fail hold/shift/SS: -0.016786 ns (at least 0), scan_in[13] to u_reg_port.u_done_sync.stage1$_DFF_P_/SI; 2 of 9800 endpoints miss
    FAIL  clocks       21 of 23 items passed, 879 s
            fail pending/port_skew/*: nothing fails under the pending row plcr:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row plcr:clocks:slew/*: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail hold_slack_ns: -0.016786, recorded as -0.059268 (within 0.02)
    SIGNOFF FAIL plcr (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

Port skew and clock slew now pass, so their pending rows are removed. The
table compares the two routed runs.

===========================  ======================  ======================
Item                         Run 12                  Run 14
===========================  ======================  ======================
Worst setup (ps)             +27.7                   +46.8
Hold in shift (SS)           -59.3 ps, 44 ends       -16.8 ps, 2 ends
Port skew, clk (SS)          55.2 ps, 77 over        15.3 ps, 0 over
Port skew, clk (TT, FF)      48.2, 43.8 ps           10.5, 9.8 ps
Clock slew (TT)              66.5 ps, 16 pins        32.7 ps, 0 pins
Electrical slew (SS)         10 pins, 0.360 ns       21 pins, 0.349 ns
Cell area (um2)              4,481.6                 4,475.4
Power (mW)                   108.87                  108.8
===========================  ======================  ======================

The slew and capacitance margins did not reach the ``test_mode`` net,
because the net is driven by the port itself: ORFS's port buffering skips
an input under case analysis, and repair_design leaves a net that a port
drives alone. It spans 90 x 110 um to 13 pins. The other slew misses (TT
and FF) are on the ``SE`` pins behind one scan-enable buffer of 71 loads
(``place5327``), which the placement repair built and which no later
estimate put over its limit. The two shift misses are the chain heads of
``scan_in[13]`` and ``scan_in[11]`` into the register-port flops: the
routed mux branch came out later again than the 60 ps that the shift
pass allowed. ``record`` fails because the hold figure moved by more than
its tolerance since run 12's record; the record is renewed with the
released run. The ECO stage (3.23) takes up the slew and hold misses.

3.23 ECO stage on run 14 (stopped in detailed routing)
------------------------------------------------------

The ECO stage now runs in two OpenROAD sessions, since the SDC helper of
the sign-off command refuses to move a port's reference-pin input delay
from ``reg_clk`` to ``clk`` within one session (and deleting the clock
first crashes OpenSTA). ``flow/eco.tcl`` reads the routed database with
its extracted SPEF, buffers every input port that drives more than one
pin, repairs slew and capacitance with the flow's margins, then setup and
hold in ``func`` and ``bist``, legalizes the new and resized cells with all
others locked, and globally routes the changed nets.
``flow/eco_shift.tcl`` loads ``plcr_shift.sdc`` alone, repairs hold, and
detailed-routes every net that differs from the routed database. The
flow's own ``6_final.spef`` of run 14 equals sign-off's ``SS.spef`` and
``FF.spef`` but for the date line, so the stage reads it. Three earlier
tries stopped at once: ``insert_buffer`` crashed in the legalizer
(``dpl::Opendp::pointOffMacro``, so the port buffers are now made in the
database), the first condition buffered 200 ports that drive one hold
cell, and ``repair_design`` could not build a tree from the global route
of one untouched net (RSZ-0074, so changed nets are now estimated from
placement).

``make eco NUM_CORES=8`` on run 14 (commit ``614d217``)::

    [INFO FLW-0962] eco: port buffer on scan_en, which drove 4 pins
    [INFO FLW-0962] eco: port buffer on test_mode, which drove 13 pins
    [INFO FLW-0952] eco before func  setup     WNS     46.8 ps  TNS       0.0 ps
    [INFO FLW-0952] eco before func  hold_fast WNS      6.7 ps  TNS       0.0 ps
    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0957] eco func/bist: 18 cells added, 7 resized, 0 removed, 46 nets to route
    [INFO FLW-0952] eco before shift hold_slow WNS    -16.5 ps  TNS     -29.6 ps
    [INFO FLW-0952] eco before shift hold_fast WNS     -5.6 ps  TNS     -10.8 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0955] eco: 54 nets differ from the routed database, 47 to route
    [INFO DRT-0199]   Number of violations = 961.
    [INFO DRT-0199]   Number of violations = 452.
    [ERROR DRT-1231] Pin u_us.u_pipe.u_bank_mux.meter_word\[63\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ds.u_pipe.stage9_subscriber\[5\]$_DFF_P_/D does not have access point

The repair found what sign-off had found: the shift figures before repair
(-16.5 ps at SS) match sign-off's -16.8 ps, and the slew misses were the
two port nets and the scan-enable buffer. The detailed router did not
keep to the 47 nets. Its first pass ran over the whole layout for 26
minutes and left 961 violations, its second 452 after 18 minutes, and the
third stopped with DRT-1231 on pins of two nets that the ECO had not
touched, as the tool notes on ECOs describe. Both sessions begin with a
fresh global route, whose guides differ from those that the layout was
routed on, which is the likely reason that so much of the layout was
reworked. The stage has therefore not produced a routed database, its
router DRC count after the last pass, its antenna rounds (ASAP7 has no
antenna rules) or its figures after repair. The next try should keep the
stored guides for untouched nets and, on DRT-1231, take the named nets'
wires off and route again. ``make signoff`` signs off base until then.

3.24 Sign-off record of run 14 (release 1.0)
--------------------------------------------

With the pending rows of port skew and clock slew removed and the rows of
slew and shift hold carrying run 14's figures, ``make signoff
SIGNOFF_ARGS=--record`` in run 14's clone at commit ``186ebd3`` renewed
``runs/signoff.csv``::

    OPEN  electrical   10 of 19 items passed, 238 s
    OPEN  slack        51 of 54 items passed, 238 s
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN plcr (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The misses are those of 3.22. ``lock`` does not apply in a clone outside
the project's folder; ``signoff lock`` in the working copy passed on the
same limits.
