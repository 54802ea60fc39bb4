.. ------------------------------------------------------------------
.. hold_cells.rst  Hold cells and hold margins of plcr by class
.. ------------------------------------------------------------------

==========
Hold cells
==========

The flow adds hold delay in three repairs: after the clock tree
(``flow/post_cts.tcl``), in the shift step (``flow/shift_hold.tcl``) and
after global routing (ORFS). Each names its cells ``hold*``, mostly
HB4xp67 delay cells. This record classes them by the endpoint that they
serve, gives the loss of hold slack from the flow's estimate to the
extraction by endpoint class, from which the repair margins follow, and
splits the sign-off power by part.

1. Method
=========

``make hold-cells HOLD_RUN="run N"`` lists the hold cells of the
databases after each repair (``4_1_cts``, ``4_cts``, ``5_1_grt``), then
traces every hold cell of the final database with sign-off's FF
extraction, in ``func`` and in ``shift``. Each cell is classed by what
its output reaches through other hold cells, and by the worst hold path
through it (shift mode for scan links and chain heads, func for the
rest). ``make hold-margin`` times every flop input and SRAM input at FF
twice on the same netlist: on the global-route database with the flow's
placement estimate, and on the routed database with the flow's
extraction (``6_final.spef``, the extraction that sign-off uses). Each
endpoint is classed by its worst hold path: launch and capture on one
leaf net (``leaf``), under one clock gate (``gate``), from a port
(``port``), or else (``other``); in shift, a capture behind the
register-port clock mux is marked ``mux``. The tables below are printed
by ``scripts/hold_cells.py`` and ``scripts/hold_margin.py`` and copied
here as they came.

2. Estimate to extraction (run 16)
==================================

Run 16 was rebuilt from commit ``f5dd871`` in a clean clone (the same
cell counts and slacks as run 16 at every stage compared). ``make
hold-margin`` timed every flop input and SRAM input at FF on its
global-route database with the placement estimate, the one that the
repairs after the tree and in the shift step use, and on its routed
database with the flow's extraction. A loss is the estimate's slack less
the extracted one, taken over the endpoints within 60 ps of zero in the
estimate, since the margin decides only those.

    Hold slack lost from the placement estimate to the extraction, run 16 (rebuilt), func, by endpoint class
    (10025 endpoints timed in both; 10025 and 10025 in each file).

    ========  =====  =========  =============  ============  ===========  ===========  ==================
    Endpoint  Link   Endpoints  near (<60 ps)  mean loss ps  p99 loss ps  max loss ps  worst extracted ps
    ========  =====  =========  =============  ============  ===========  ===========  ==================
    D         gate   80         27             -0.3          4.0          4.0          31.8
    D         leaf   871        820            -0.2          0.8          2.4          29.7
    D         other  3132       1929           -0.9          9.2          14.9         23.2
    D         port   193        104            -7.0          18.6         22.3         20.6
    SI        gate   581        385            -0.0          3.8          17.1         25.1
    SI        leaf   1560       895            -0.2          4.6          8.6          26.5
    SI        other  2126       1719           -0.7          9.6          17.4         16.1
    SI        port   16         12             4.3           11.9         11.9         25.4
    sram      other  1466       525            -5.2          19.3         29.4         19.3
    ========  =====  =========  =============  ============  ===========  ===========  ==================

    Hold slack lost from the placement estimate to the extraction, run 16 (rebuilt), shift, by endpoint class
    (9732 endpoints timed in both; 9732 and 9732 in each file).

    ========  =========  =========  =============  ============  ===========  ===========  ==================
    Endpoint  Link       Endpoints  near (<60 ps)  mean loss ps  p99 loss ps  max loss ps  worst extracted ps
    ========  =========  =========  =============  ============  ===========  ===========  ==================
    D         gate       73         27             -0.3          4.0          4.0          31.8
    D         leaf       855        821            -0.2          0.8          2.4          29.7
    D         mux gate   2          0              -             -            -            113.3
    D         mux leaf   13         0              -             -            -            119.0
    D         mux other  36         0              -             -            -            94.7
    D         mux port   52         0              -             -            -            90.5
    D         other      2650       1946           -0.9          9.2          14.9         23.2
    D         port       150        27             2.2           18.9         18.9         31.1
    SI        gate       569        385            -0.0          3.8          17.1         25.1
    SI        leaf       1495       895            -0.2          4.6          8.6          26.5
    SI        mux gate   12         0              -             -            -            98.1
    SI        mux leaf   65         0              -             -            -            92.7
    SI        mux other  22         0              -             -            -            120.0
    SI        mux port   4          0              -             -            -            62.4
    SI        other      2106       1718           -0.7          9.6          17.4         16.1
    SI        port       12         2              15.0          18.7         18.7         35.9
    sram      other      1502       533            -5.3          18.4         27.8         19.3
    sram      port       114        1              5.5           5.5          5.5          43.9
    ========  =========  =========  =============  ============  ===========  ===========  ==================


Between flops of one leaf net the largest loss is 8.6 ps (SI) and 2.4 ps
(D), across leaf nets 17.4 ps (SI) and 14.9 ps (D), from ports 22.3 ps,
into the SRAMs 29.4 ps. Behind the register-port clock mux no endpoint
came within 60 ps in the estimate: over all 206 of them the largest loss
was 29.7 ps at the four chain heads (``SI mux port``), 14.3 ps from the
register-port inputs and under 4 ps for the rest, with at least 62.4 ps
left after extraction. The flow therefore repairs to 10 ps within a leaf
net, 25 ps across leaf nets and 30 ps for ports, SRAMs, chain heads and
the link from the register-port domain (``flow/config.mk``). Each margin
lies above the largest loss of its class; across leaf nets and from ports
7 to 8 ps remain for a top that times the block flat, within a leaf net
1.4 ps and into the SRAMs 0.6 ps (as in run 16, where the SRAM inputs
were at 30 ps too), with sign-off's 8 ps hold uncertainty on top. The 60 ps
that the shift step added behind the clock mux since run 12, whose mux
branch still carried the delay string that ``flow/post_cts.tcl`` now takes
out, becomes 10 ps on top of the port margin.

3. Hold cells of run 16
=======================

``make hold-cells`` on run 16 (rebuilt), with the flow's extraction of the
routed database at FF (``HOLD_SPEF``), printed:

    Hold cells of run 16 (rebuilt) by the endpoint that they serve (5600 cells, 565.8 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               2843   289.6     2666    153       24      0         2558   54.7               62.4           3.8          46.6           21.3
    Scan link, SI and functional loads    1579   160.0     1499    42        38      0         1341   47.5               48.8           6.0          49.7           19.8
    Chain head (scan_in to the first SI)  5      0.5       2       3         0       0         0      -                  -              -2.7         103.4          43.3
    Register to register (D or logic)     651    62.6      349     178       124     0         326    50.5               51.3           14.3         69.4           26.8
    SRAM input pins                       3      0.2       0       0         3       0         0      9.5                40.2           50.0         58.3           40.3
    Input ports to registers              519    52.8      368     145       6       0         0      -                  -              -3.4         121.0          20.6
    All                                   5600   565.8     4884    521       195     0         4225
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 16 (rebuilt) by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    SI pins only               2583
    an SI pin and other loads  1320
    another hold cell          787
    other logic                634
    D pins only                273
    SRAM pins only             3
    =========================  =====

Capture-launch is the clock arrival at the capture flop less that at the
launch flop, which the cells make up; clock-to-Q includes the load of the
link. Of the 5,600 cells, 4,422 serve scan links, and 4,165 of those came
from the repair after the tree, which held each link to the functional
30 ps margin. 1,579 of them sit on a net that also feeds functional
logic, 1,341 directly on a flop's QN. The strips of the first stitch link
flops of different leaf nets (runs/README.rst, 3.31): such a
link carries a mean arrival difference of about 50 ps. The 519 cells on
port inputs mostly serve the register-port inputs (``reg_wdata`` and
``reg_addr``, 218 cells), which the shift step held 60 ps above the port
margin behind the clock mux.

4. Hold cells of run 18
=======================

Run 18 built the flow with the chains on the tree and the margins of
section 2 (runs/README.rst, 3.32). Its swap stage stopped on the slew of
the ``test_mode`` net, so the cells are those of base's routed database,
traced with the flow's extraction at FF (``make hold-cells
FLOW_WORK=... VT_VARIANT=base``); the swap changes no hold cell.

    Hold cells of run 18 by the endpoint that they serve (2155 cells, 217.1 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               302    30.7      2       297       3       0         298    66.3               69.2           4.9          41.6           37.3
    Scan link, SI and functional loads    17     1.7       0       17        0       0         15     71.7               60.7           4.5          58.2           50.6
    Chain head (scan_in to the first SI)  1      0.1       0       1         0       0         0      -                  -              -2.8         108.2          59.0
    Register to register (D or logic)     1395   140.2     1222    100       73      0         1175   49.0               53.4           10.7         43.7           19.3
    SRAM input pins                       2      0.2       2       0         0       0         0      30.6               56.1           50.0         84.9           71.3
    Input ports to registers              438    44.1      318     99        21      0         0      -                  -              -2.2         96.5           20.9
    All                                   2155   217.1     1544    514       97      0         1488
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 18 by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    other logic                1441
    SI pins only               299
    D pins only                217
    another hold cell          181
    an SI pin and other loads  15
    SRAM pins only             2
    =========================  =====

    Hold cells of run 18 whose output net feeds an SI pin and other loads: 15.

    ========  ============  =====  ==============================================  ============================================  ========
    Cell      Drives        Step   Worst hold path from                            to                                            slack ps
    ========  ============  =====  ==============================================  ============================================  ========
    hold6981  SI:1,logic:1  shift  u_reg_core.core_rdata[14]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[14]$_SDFF_PP0_/D         68.80
    hold6985  SI:1,logic:1  shift  u_reg_core.core_rdata[16]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[16]$_SDFF_PP0_/D         76.80
    hold7100  SI:1,logic:1  shift  u_reg_port.local_status_read$_DFFE_PP_/QN       u_reg_port.state[3]$_DFF_P_/SI                61.89
    hold7101  SI:1,logic:1  shift  u_reg_core.core_rdata[2]$_SDFF_PP0_/QN          u_reg_core.core_rdata[25]$_SDFF_PP0_/SI       53.59
    hold7103  SI:1,logic:2  shift  u_reg_port.fwd_req$_SDFFE_PP0P_/QN              u_reg_core.u_fwd_req_sync.stage1$_DFF_P_/D    53.41
    hold7108  SI:1,logic:2  shift  u_reg_port.request_history[0]$_DFF_P_/QN        u_reg_port.stale_request$_DFFE_PP_/SI         58.31
    hold7111  SI:1,logic:1  shift  u_reg_port.flush_pending$_SDFF_PP1_/QN          u_reg_port.state[2]$_DFF_P_/SI                65.71
    hold7114  SI:1,logic:2  shift  u_reg_port.state[1]$_DFF_P_/QN                  u_reg_port.request_history[0]$_DFF_P_/SI      64.98
    hold7115  SI:1,logic:1  shift  u_reg_port.flush_req$_SDFFE_PP0P_/QN            u_reg_core.u_flush_req_sync.stage1$_DFF_P_/D  50.96
    hold7118  SI:1,logic:1  shift  u_reg_port.u_core_reset_sync.stage1$_DFF_P_/QN  u_reg_port.u_core_reset_sync.q$_DFF_P_/SI     50.60
    hold7122  SI:1,logic:1  shift  u_reset.u_reg_sync.stage1$_DFF_P_/QN            u_reset.u_reg_sync.stage2$_DFF_P_/SI          59.07
    hold7127  SI:1,logic:1  shift  u_reg_port.u_done_sync.stage1$_DFF_P_/QN        u_reg_port.u_done_sync.q$_DFF_P_/SI           51.96
    hold7128  SI:1,logic:1  shift  u_reg_port.u_flush_ack_sync.stage1$_DFF_P_/QN   u_reg_port.u_flush_ack_sync.q$_DFF_P_/SI      51.73
    hold7190  SI:1,logic:1  shift  u_reg_port.local_status$_DFFE_PP_/QN            u_reg_port.aborted$_SDFFE_PP0P_/SI            60.20
    hold7230  SI:1,logic:1  shift  u_reg_port.state[3]$_DFF_P_/QN                  u_reset.u_reg_sync.stage1$_DFF_P_/SI          76.66
    ========  ============  =====  ==============================================  ============================================  ========

The 15 cells whose output net feeds an SI pin and other loads all come
from the shift step, and all sit on links or paths of the register-port
domain and its synchronizers, whose flops are behind the clock mux in
shift. There the step holds every capture to 40 ps, so a flop output
whose SI link and functional loads both fell short took one cell for both.
Each keeps more than 50 ps of hold slack at FF in its mode, so none of them
lengthens a path that binds.

5. Power by part
================

``scripts/power_parts.py`` splits sign-off's ``power/instances.tsv`` (the
functional workload at TT) by part. Standard-cell power is the total less
the SRAM views; sign-off's ``power_mw`` adds the specification's SRAM
powers on top (``macro_power_mw``, 99.24 mW in both runs). Run 16 comes
from ``signoff run --only power`` on its rebuilt final database, run 18
from the sign-off run on base's routed database (3.32 of runs/README.rst).

    Sign-off power of run 16 (rebuilt) by part.

    ====================  =========  ===========  ============  ==========  ========
    Part                  Instances  Internal mW  Switching mW  Leakage mW  Total mW
    ====================  =========  ===========  ============  ==========  ========
    SRAM views            20         59.440       0.023         2.578       62.040
    Clock tree            1,075      2.575        1.727         0.008       4.309
    Flops                 4,285      2.587        0.309         0.012       2.908
    Hold cells            5,600      0.130        0.228         0.002       0.360
    Other standard cells  85,051     0.838        1.193         0.037       2.069
    Standard cells        96,011     6.130        3.457         0.059       9.646
    All                   96,031     65.569       3.480         2.637       71.687
    ====================  =========  ===========  ============  ==========  ========

    Sign-off power of run 18 by part.

    ====================  =========  ===========  ============  ==========  ========
    Part                  Instances  Internal mW  Switching mW  Leakage mW  Total mW
    ====================  =========  ===========  ============  ==========  ========
    SRAM views            20         59.440       0.023         2.578       62.041
    Clock tree            911        2.192        1.621         0.007       3.820
    Flops                 4,285      2.592        0.375         0.012       2.979
    Hold cells            2,155      0.083        0.130         0.001       0.213
    Other standard cells  85,984     0.839        1.219         0.037       2.096
    Standard cells        93,335     5.706        3.345         0.057       9.108
    All                   93,355     65.146       3.368         2.635       71.149
    ====================  =========  ===========  ============  ==========  ========

Standard-cell power falls from 9.646 to 9.108 mW (power_mw 108.89 to
108.35 mW). The clock tree takes 3.820 mW against 4.309 (911 instances of
buffers, dummy loads and clock gates against 1,075), from the leaf
clusters of 24 registers; the hold cells 0.213 mW against 0.360. Leakage
of the standard cells is 0.057 mW of it, so a threshold swap for leakage
would gain little. The clusters of 24 broke the clock slew limit on two
leaves (3.32), and the next build uses clusters of 16, whose clock power
is not yet measured.

6. Hold cells of run 19
=======================

Run 19 built the flow of commit ``cc46665`` (leaf clusters of up to 16
registers, runs/README.rst 3.33) from a clean clone; the cells are those
of its final database, traced with sign-off's extraction at FF (``make
hold-cells HOLD_RUN="run 19"`` in that clone).

    Hold cells of run 19 by the endpoint that they serve (2220 cells, 223.3 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               314    32.1      2       312       0       0         312    62.8               67.1           4.9          41.0           37.7
    Scan link, SI and functional loads    17     1.7       0       17        0       0         15     74.1               59.8           4.4          60.2           38.3
    Chain head (scan_in to the first SI)  2      0.2       1       0         1       0         0      -                  -              1.1          49.1           26.3
    Register to register (D or logic)     1464   146.3     1264    99        101     0         1275   44.2               51.6           12.5         40.7           16.2
    SRAM input pins                       2      0.2       2       0         0       0         0      26.9               57.5           50.0         84.9           77.5
    Input ports to registers              421    42.8      319     96        6       0         0      -                  -              -2.4         94.4           25.7
    All                                   2220   223.3     1588    524       108     0         1602
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 19 by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    other logic                1556
    SI pins only               314
    D pins only                167
    another hold cell          166
    an SI pin and other loads  15
    SRAM pins only             2
    =========================  =====

    Hold cells of run 19 whose output net feeds an SI pin and other loads: 15.

    ========  ============  =====  ==============================================  ============================================  ========
    Cell      Drives        Step   Worst hold path from                            to                                            slack ps
    ========  ============  =====  ==============================================  ============================================  ========
    hold7020  SI:1,logic:1  shift  u_reg_core.core_rdata[14]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[14]$_SDFF_PP0_/D         65.42
    hold7024  SI:1,logic:1  shift  u_reg_core.core_rdata[16]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[16]$_SDFF_PP0_/D         75.95
    hold7041  SI:1,logic:1  shift  u_reg_core.core_rdata[6]$_SDFF_PP0_/QN          u_reg_port.reg_rdata[6]$_SDFF_PP0_/D          38.27
    hold7144  SI:1,logic:1  shift  u_reg_core.core_rdata[2]$_SDFF_PP0_/QN          u_reg_core.core_rdata[25]$_SDFF_PP0_/SI       54.51
    hold7153  SI:1,logic:1  shift  u_reg_port.fwd_req$_SDFFE_PP0P_/QN              u_reg_port.state[4]$_DFF_P_/SI                55.66
    hold7156  SI:1,logic:1  shift  u_reg_port.u_core_reset_sync.stage1$_DFF_P_/QN  u_reg_port.u_core_reset_sync.q$_DFF_P_/SI     50.51
    hold7160  SI:1,logic:1  shift  u_reset.u_reg_sync.stage1$_DFF_P_/QN            u_reset.u_reg_sync.stage2$_DFF_P_/SI          57.96
    hold7165  SI:1,logic:1  shift  u_reg_port.u_done_sync.stage1$_DFF_P_/QN        u_reg_port.u_done_sync.q$_DFF_P_/SI           52.02
    hold7166  SI:1,logic:1  shift  u_reg_port.u_flush_ack_sync.stage1$_DFF_P_/QN   u_reg_port.u_flush_ack_sync.q$_DFF_P_/SI      52.01
    hold7170  SI:1,logic:1  shift  u_reg_port.flush_req$_SDFFE_PP0P_/QN            u_reg_core.u_flush_req_sync.stage1$_DFF_P_/D  49.84
    hold7184  SI:1,logic:2  shift  u_reg_port.request_history[0]$_DFF_P_/QN        u_reg_port.stale_request$_DFFE_PP_/SI         57.27
    hold7214  SI:1,logic:1  shift  u_reg_port.flush_pending$_SDFF_PP1_/QN          u_reg_port.state[2]$_DFF_P_/SI                65.24
    hold7231  SI:1,logic:1  shift  u_reg_port.local_status$_DFFE_PP_/QN            u_reg_port.aborted$_SDFFE_PP0P_/SI            60.17
    hold7241  SI:1,logic:2  shift  u_reg_port.state[1]$_DFF_P_/QN                  u_reg_port.request_history[0]$_DFF_P_/SI      64.16
    hold7273  SI:1,logic:1  shift  u_reg_port.state[3]$_DFF_P_/QN                  u_reset.u_reg_sync.stage1$_DFF_P_/SI          73.31
    ========  ============  =====  ==============================================  ============================================  ========

The class counts follow run 18's: 2,220 cells in all against 2,155, the
register-to-register class a little larger (1,464 against 1,395) with the
smaller leaves, and the same 15 cells of the shift step on nets that feed
an SI pin and other loads, all on the register-port domain and its
synchronizers behind the clock mux. The chain-head class holds 2 cells,
neither on ``scan_in[0]``, whose head missed hold in shift at sign-off
(3.33 of runs/README.rst).

7. Hold cells of run 20
=======================

Run 20 built the flow of commit ``31738ac`` (runs/README.rst, 3.34) from a
clean clone and was signed off; the cells are those of its final
database, traced with sign-off's extraction at FF (``make hold-cells
HOLD_RUN="run 20"`` in that clone).

    Hold cells of run 20 by the endpoint that they serve (2150 cells, 215.5 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               312    31.7      2       307       3       0         308    60.2               65.7           4.9          41.4           38.4
    Scan link, SI and functional loads    19     1.9       0       19        0       0         16     69.9               60.3           3.7          58.6           50.6
    Chain head (scan_in to the first SI)  2      0.2       0       2         0       0         0      -                  -              -2.7         136.8          125.4
    Register to register (D or logic)     1432   142.8     1208    107       117     0         1259   41.2               50.8           12.7         39.8           21.1
    Input ports to registers              385    38.9      298     75        12      0         0      -                  -              -3.1         84.2           22.7
    All                                   2150   215.5     1508    510       132     0         1583
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 20 by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    other logic                1523
    SI pins only               310
    D pins only                175
    another hold cell          126
    an SI pin and other loads  16
    =========================  =====

    Hold cells of run 20 whose output net feeds an SI pin and other loads: 16.

    ========  ============  =====  ====================================================  ====================================================  ========
    Cell      Drives        Step   Worst hold path from                                  to                                                    slack ps
    ========  ============  =====  ====================================================  ====================================================  ========
    hold6949  SI:1,logic:1  shift  u_reg_core.core_rdata[14]$_SDFF_PP0_/QN               u_reg_port.reg_rdata[14]$_SDFF_PP0_/D                 68.04
    hold6953  SI:1,logic:1  shift  u_reg_core.core_rdata[16]$_SDFF_PP0_/QN               u_reg_port.reg_rdata[16]$_SDFF_PP0_/D                 78.65
    hold6993  SI:1,logic:1  shift  u_reg_core.core_rdata[2]$_SDFF_PP0_/QN                u_reg_core.core_rdata[25]$_SDFF_PP0_/SI               53.20
    hold7049  SI:1,logic:1  shift  u_reg_port.u_core_reset_sync.stage1$_DFF_P_/QN        u_reg_port.u_core_reset_sync.q$_DFF_P_/SI             50.65
    hold7053  SI:1,logic:1  shift  u_reset.u_reg_sync.stage1$_DFF_P_/QN                  u_reset.u_reg_sync.stage2$_DFF_P_/SI                  56.02
    hold7058  SI:1,logic:1  shift  u_reg_port.u_done_sync.stage1$_DFF_P_/QN              u_reg_port.u_done_sync.q$_DFF_P_/SI                   51.47
    hold7059  SI:1,logic:1  shift  u_reg_port.u_flush_ack_sync.stage1$_DFF_P_/QN         u_reg_port.u_flush_ack_sync.q$_DFF_P_/SI              51.28
    hold7063  SI:1,logic:1  shift  u_reg_port.flush_req$_SDFFE_PP0P_/QN                  u_reg_port.flush_answered$_SDFFE_PP0P_/SI             52.00
    hold7081  SI:1,logic:2  shift  u_reg_port.request_history[0]$_DFF_P_/QN              u_reg_port.stale_request$_DFFE_PP_/SI                 92.74
    hold7084  SI:1,logic:1  shift  u_reg_port.request_history[1]$_DFF_P_/QN              u_reg_port.flush_pending$_SDFF_PP1_/SI                53.83
    hold7101  SI:1,logic:1  shift  u_reg_port.reset_seen$_DFF_P_/QN                      u_reg_port.request_history[1]$_DFF_P_/SI              54.96
    hold7124  SI:1,logic:1  shift  u_reg_port.local_status$_DFFE_PP_/QN                  u_reg_port.aborted$_SDFFE_PP0P_/SI                    58.79
    hold7125  SI:1,logic:1  shift  u_reg_port.fwd_req$_SDFFE_PP0P_/QN                    u_reg_port.state[4]$_DFF_P_/SI                        56.75
    hold7134  SI:1,logic:1  shift  u_reg_port.flush_pending$_SDFF_PP1_/QN                u_reg_port.state[2]$_DFF_P_/SI                        63.98
    hold7146  SI:1,logic:2  shift  u_reg_port.state[1]$_DFF_P_/QN                        u_reg_port.request_history[0]$_DFF_P_/SI              64.71
    hold7287  SI:1,logic:1  shift  u_ds.u_counters.g_counter[7].value[28]$_SDFF_PP0_/QN  u_ds.u_counters.g_counter[7].value[30]$_SDFF_PP0_/SI  59.58
    ========  ============  =====  ====================================================  ====================================================  ========

Of the 2,150 cells, 16 sit on a net that feeds an SI pin and other loads,
each listed above with its worst hold path: 15 on the register-port domain
and its synchronizers behind the clock mux, as in runs 18 and 19, and one
on a counter of ``u_ds.u_counters``. All come from the shift step, where
a flop output whose SI link and functional loads both fell short took one
cell for both, and each keeps more than 50 ps of hold slack at FF in its
mode, so none lengthens a path that binds. The two chain-head cells carry
136.8 ps on average, the port-wire margin of ``flow/shift_hold.tcl``.

8. Run 21
=========

Run 21, the clean build of the release commit ``e24fea3`` (runs/README.rst,
3.35), rebuilt run 20's final database exactly (the same MD5), so the
tables of section 7 hold for run 21 as well. ``make hold-cells`` was not
run again on run 21.

9. Hold cells of run 23
=======================

Run 23 built the mended RTL of commit ``61a04f6`` from a clean clone
(runs/README.rst, 3.36). The cells are those of its final database, traced
with sign-off's extraction at FF by ``make hold-cells HOLD_RUN="run 23"``
with ``FLOW_RESULTS``, ``FINAL_RESULTS`` and ``HOLD_SPEF`` pointed at that
clone's build folder.

    Hold cells of run 23 by the endpoint that they serve (2393 cells, 241.3 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               327    33.4      3       324       0       0         325    63.8               67.4           4.9          40.9           32.6
    Scan link, SI and functional loads    14     1.4       0       14        0       0         11     92.9               60.8           4.2          78.6           50.9
    Chain head (scan_in to the first SI)  3      0.3       0       3         0       0         0      -                  -              -2.8         220.0          148.6
    Register to register (D or logic)     1523   153.0     1305    135       83      0         1214   45.9               51.8           14.9         47.9           23.1
    SRAM input pins                       26     2.6       24      0         2       0         0      25.6               52.1           50.0         84.7           43.5
    Input ports to registers              500    50.6      331     155       14      0         0      -                  -              -2.7         114.8          36.1
    All                                   2393   241.3     1663    631       99      0         1550
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 23 by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    other logic                1499
    SI pins only               326
    D pins only                297
    another hold cell          236
    SRAM pins only             26
    an SI pin and other loads  9
    =========================  =====

    Hold cells of run 23 whose output net feeds an SI pin and other loads: 11.

    ========  ============  =====  ==============================================  =========================================  ========
    Cell      Drives        Step   Worst hold path from                            to                                         slack ps
    ========  ============  =====  ==============================================  =========================================  ========
    hold7067  SI:1,hold:1   shift  u_reg_core.core_rdata[19]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[19]$_SDFF_PP0_/D      80.50
    hold7085  SI:1,hold:1   shift  u_reg_core.core_rdata[22]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[22]$_SDFF_PP0_/D      78.07
    hold7093  SI:1,logic:1  shift  u_reg_core.core_rdata[4]$_SDFF_PP0_/QN          u_reg_port.reg_rdata[4]$_SDFF_PP0_/D       54.52
    hold7219  SI:1,logic:1  shift  u_reg_port.request_history[1]$_DFF_P_/QN        u_reg_port.request_history[0]$_DFF_P_/SI   51.00
    hold7234  SI:1,logic:1  shift  u_reg_port.flush_pending$_SDFF_PP1_/QN          u_reg_port.state[1]$_DFF_P_/SI             59.10
    hold7275  SI:1,logic:1  shift  u_reg_port.state[1]$_DFF_P_/QN                  u_reg_port.flush_req$_SDFFE_PP0P_/SI       61.91
    hold7277  SI:1,logic:1  shift  u_reg_port.flush_req$_SDFFE_PP0P_/QN            u_reg_port.flush_answered$_SDFFE_PP0P_/SI  52.20
    hold7291  SI:1,logic:1  shift  u_reset.u_reg_sync.stage1$_DFF_P_/QN            u_reset.u_reg_sync.domain_rst$_DFF_P_/SI   54.26
    hold7293  SI:1,logic:1  shift  u_reg_port.u_core_reset_sync.stage1$_DFF_P_/QN  u_reg_port.u_core_reset_sync.q$_DFF_P_/SI  50.94
    hold7295  SI:1,logic:1  shift  u_reg_port.u_done_sync.stage1$_DFF_P_/QN        u_reg_port.u_done_sync.q$_DFF_P_/SI        51.06
    hold7345  SI:1,logic:1  shift  u_reg_port.request_history[0]$_DFF_P_/QN        u_reg_port.reset_seen$_DFF_P_/SI           57.91
    ========  ============  =====  ==============================================  =========================================  ========

Run 23 took 2,393 cells against 2,150 in run 20, 243 more, of which 115
are on input ports (500 against 385) and 91 between registers. The layout
is new, so the repairs met other wires and another tree, and the extra
reset stage and flag add four flops to the core domain. Eleven cells sit
on a net that feeds an SI pin and other loads, all from the shift step on
the register-port domain and its synchronizers, each with more than 50 ps
of hold slack at FF in its mode.

10. Hold cells of run 25
========================

Run 25 built the RTL of commit ``f331c6c`` from a clean clone
(runs/README.rst, 3.37). The cells are those of its final database, traced
with sign-off's extraction at FF by ``make hold-cells HOLD_RUN="run 25"``
in that clone.

    Hold cells of run 25 by the endpoint that they serve (2302 cells, 231.8 um2).
    Path figures are means over the worst hold path through each cell: shift mode for
    scan links and chain heads, func mode for the rest.

    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Class                                 Cells  Area um2  by cts  by shift  by grt  by later  on QN  capture-launch ps  clock-to-Q ps  lib hold ps  hold cells ps  worst slack ps
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============
    Scan link, SI pins only               320    32.6      2       318       0       0         319    63.7               67.2           5.0          40.0           42.1
    Scan link, SI and functional loads    14     1.4       0       14        0       0         12     81.4               60.3           4.3          59.7           48.3
    Chain head (scan_in to the first SI)  1      0.1       0       1         0       0         0      -                  -              -2.5         198.9          123.6
    Register to register (D or logic)     1547   155.2     1335    121       91      0         1272   46.3               51.3           11.4         43.6           23.1
    SRAM input pins                       3      0.2       0       0         3       0         0      11.6               55.5           50.0         29.8           34.7
    Input ports to registers              417    42.2      276     127       14      0         0      -                  -              -3.2         103.2          37.3
    All                                   2302   231.8     1613    581       108     0         1603
    ====================================  =====  ========  ======  ========  ======  ========  =====  =================  =============  ===========  =============  ==============

    Hold cells of run 25 by what each drives directly.

    =========================  =====
    Drives                     Cells
    =========================  =====
    other logic                1550
    SI pins only               320
    D pins only                251
    another hold cell          166
    an SI pin and other loads  12
    SRAM pins only             3
    =========================  =====

    Hold cells of run 25 whose output net feeds an SI pin and other loads: 12.

    ========  ============  =====  ==============================================  ===================================================  ========
    Cell      Drives        Step   Worst hold path from                            to                                                   slack ps
    ========  ============  =====  ==============================================  ===================================================  ========
    hold7093  SI:1,logic:1  shift  u_reg_core.core_rdata[1]$_SDFF_PP0_/QN          u_reg_port.reg_rdata[1]$_SDFF_PP0_/D                 48.30
    hold7119  SI:1,logic:1  shift  u_reg_core.core_rdata[13]$_SDFF_PP0_/QN         u_reg_port.reg_rdata[13]$_SDFF_PP0_/D                58.02
    hold7204  SI:1,logic:2  shift  u_reg_port.u_done_sync.q$_DFF_P_/QN             u_reg_port.state[2]$_DFF_P_/SI                       66.28
    hold7206  SI:1,logic:1  shift  u_reg_port.reset_seen$_DFF_P_/QN                u_reg_port.stale_request$_DFFE_PP_/SI                56.52
    hold7211  SI:1,logic:1  shift  u_reg_core.core_rejected$_DFF_P_/QN             u_reg_core.core_rdata[24]$_SDFF_PP0_/SI              51.38
    hold7254  SI:1,logic:1  shift  u_reg_core.core_rdata[0]$_SDFF_PP0_/QN          u_us.u_counters.g_counter[7].value[3]$_SDFF_PP0_/SI  50.45
    hold7266  SI:1,logic:1  shift  u_reg_port.flush_req$_SDFFE_PP0P_/QN            u_reg_port.u_flush_ack_sync.stage1$_DFF_P_/SI        50.83
    hold7269  SI:1,logic:1  shift  u_reset.u_reg_sync.stage1$_DFF_P_/QN            u_reset.u_reg_sync.domain_rst$_DFF_P_/SI             56.69
    hold7275  SI:1,logic:1  shift  u_reg_port.u_done_sync.stage1$_DFF_P_/QN        u_reg_port.u_done_sync.q$_DFF_P_/SI                  51.33
    hold7277  SI:1,logic:1  shift  u_reg_port.u_core_reset_sync.stage1$_DFF_P_/QN  u_reg_port.u_core_reset_sync.q$_DFF_P_/SI            51.28
    hold7282  SI:1,logic:1  shift  u_reg_port.request_history[0]$_DFF_P_/QN        u_reg_port.state[1]$_DFF_P_/SI                       51.23
    hold7286  SI:1,logic:1  shift  u_reg_port.u_flush_ack_sync.stage1$_DFF_P_/QN   u_reg_port.u_flush_ack_sync.q$_DFF_P_/SI             52.18
    ========  ============  =====  ==============================================  ===================================================  ========

Run 25 took 2,302 cells against 2,393 in run 23, 91 fewer: 83 fewer on
input ports (417 against 500) and 23 fewer at the SRAM inputs (3 against
26), 24 more between registers. The layout is new, so the repairs met
other wires and another tree. Twelve
cells sit on a net that feeds an SI pin and other loads, all from the shift
step, each with at least 48 ps of hold slack at FF in its mode.
