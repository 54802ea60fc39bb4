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
