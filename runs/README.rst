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
global route of the placed database; no run has reached detailed routing,
so there is no DRC count yet.

===  =========  ==============  ========  =========  ========  ========  =====  ==========
Run  Stage      RTL             WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
===  =========  ==============  ========  =========  ========  ========  =====  ==========
1    floorplan  development     n/a       n/a        n/a       n/a       n/a    n/a
2    place      full, 26,138    -47.3     -2,321     -16.7     n/a       n/a    4,097
3    place      full, 25,469    -44.9     -694       -16.5     0         n/a    4,108
4    place      full, 25,294    -49.4     -654       -16.7     0         n/a    4,121
===  =========  ==============  ========  =========  ========  ========  =====  ==========

Run 2 was timed with the functional constraints in the flow. In the BIST
mode its worst slack was -2,467 ps and in the shift mode -1,181 ps (see
3.3).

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
