.. ------------------------------------------------------------------
.. test_results.rst  BIST and scan results of the final netlist
.. ------------------------------------------------------------------

==========================
BIST and scan test results
==========================

Gizycko-PLCR tests its 20 SRAM macros with two March C− controllers at the
core clock and its 4,289 flops (4,285 before the mended reset edges)
through 16 scan chains. This record gives the
results that the acceptance asks for, on the RTL and on the final netlist of
run 12 (``build/flow/results/asap7/plcr/base/6_final.v``, written 22 Dec
2026 23:15 UTC, with its chain file ``scan_chains.txt``). ``make
test-results`` repeats the own runs of sections 2 to 4 on a given netlist
(``scripts/test_results.mk``), and ``make test-results-cases`` repeats the
bad inputs of section 5.

The same runs were repeated on the final netlists of run 14, the database
of release 1.0, of run 16, the build of commit ``2952ee1`` on which release
1.1 rests, of run 21, the build of commit ``e24fea3`` on which release 1.2 rests,
of run 23, the build of the mended reset edges on which release 1.3
rests (run 24), each by its ``make signoff``, and of run 25, the build of
the register-port mend (sections 1.1 to 1.5), with the same results but
for the chain lengths of 1.4 and 1.5. Sections 2 to 5 give the earlier runs on run 12 in full.

The SRAMs are simulated with the project's overwrite models
(``model/sram``), which have the macros' pins and no timing. Pass and fail
results of the macros rest on those abstract models and are estimates. The
cycle count is set by the BIST controllers alone.

1. Runs
=======

The runs below made the figures of this record. R1 to R3 are runs of the
sign-off command from its full run on run 12 (``build/signoff/full``),
whose gate-level netlist is the same file as ``6_final.v`` (equal MD5).
R4 to R8 were made by the command below, started on 23 Dec 2026 at 01:51
UTC, on copies of run 12's netlist and chain file.

::

   make test-results TEST_OUT=build/test_results_dev/final \
     TEST_NETLIST=build/test_results_dev/run12/6_final.v \
     TEST_CHAINS=build/test_results_dev/run12/scan_chains.txt

The own BIST runs use ``tb/plcr_bist_tb.sv``, a short testbench that reads
``BIST_FAIL`` back on the register port and is not one of the design's
sign-off runs. The RTL is that of run 12, last changed in commit
``a67d49a``. Netlist runs take the kit's Verilog cell models
(``scripts/cell_models.py``) with the project's clock gate model.

.. table:: Runs

   ====  ===================================================  ============================  ==================================
   Run   Command                                              Design                        Date (UTC)
   ====  ===================================================  ============================  ==================================
   R1    ``signoff run signoff/plcr.toml -j 8 --out           RTL                           22 Dec 2026 23:25 (bench)
         build/signoff/full``, bench ``+test=bist``
   R2    the same, gatesim ``+test=bist`` from three random   final netlist of run 12       22 Dec 2026 23:33 to 23:36
         starts and all ones
   R3    the same, gatesim ``+test=bist_fault``               final netlist of run 12       22 Dec 2026 23:33 to 23:34
   R4    ``make test-bist-map`` (``check_bist_map.py``)       ``doc/interface.rst``, RTL    23 Dec 2026 01:51
   R5    ``make test-bist-rtl``, ``plcr_bist_tb`` without     RTL (Verilator)               23 Dec 2026 01:51
         and with ``+fault=all``
   R6    ``make test-bist-gate``, ``plcr_bist_tb`` without    final netlist of run 12       23 Dec 2026 02:04
         and with one ``+fault=`` per macro kind              (Verilator, one random
                                                              start)
   R7    ``make test-scan-shift`` (``scan_shift.py``)         final netlist of run 12       23 Dec 2026 02:05
                                                              (Icarus)
   R8    ``make test-scan-x`` (``test_scan_x.py``)            final netlist of run 12       23 Dec 2026 02:09
                                                              (Icarus, four-state)
   R9    ``make own-checks`` after run 12's sign-off, its     final netlist of run 12       22 Dec 2026 23:50
         ``scan_shift`` check, logged in
         ``build/own_checks/scan_shift.log``
   ====  ===================================================  ============================  ==================================

1.1 Runs on run 14 (release 1.0)
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` in run 14's clone ran ``make
test-results`` on ``build/flow/results/asap7/plcr/base/6_final.v`` and
its chain file on 23 Dec 2026 between 05:27 and 05:47 UTC, after the
sign-off run, whose bench and gatesim runs ``bist`` and ``bist_fault``
also passed on the same netlist. The table gives the results.

.. table:: Release runs (run 14)

   ==================================  ==============================================================
   Run                                 Result
   ==================================  ==============================================================
   ``test-bist-map``                   PASS, map of ``doc/interface.rst`` matches the RTL, NUM_BANKS
                                       6 to 10
   ``test-bist-rtl``                   5,123 cycles, ``BIST_STATUS`` 0x00000001, ``BIST_FAIL``
                                       0x00000000; with ``+fault=all`` each of the 20 macros set only
                                       its own bit (0x00000001 to 0x00080000)
   ``test-bist-gate``                  5,123 cycles, ``BIST_STATUS`` 0x00000001, ``BIST_FAIL``
                                       0x00000000; faults in ``u_us.g_bank[5]`` (0x00000020),
                                       ``u_ds.u_profile`` (0x00040000) and ``u_us.u_refund_ram``
                                       (0x00000200) each set only the macro's own bit (estimate)
   ``test-scan-shift``                 19 items passed: 16 chains of 267 to 268 flops, all 4,285 scan
                                       flops shifted, chain file in agreement for all 16 chains
   ``test-scan-x``                     all 4,285 scan flops captured known values in 4 captures with
                                       every SRAM output unknown
   ==================================  ==============================================================

1.2 Runs on run 16 (signed off)
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` in run 16's clone (commit
``2952ee1``) ran ``make test-results`` on
``build/flow/results/asap7/plcr/vtswap/6_final.v``, the netlist of the
signed-off database, and its chain file on 23 Dec 2026 between 15:55 and
16:15 UTC, after the sign-off run, whose bench and gatesim runs ``bist``
and ``bist_fault`` also passed on the same netlist. Every result equals
run 14's in the table above: ``test-bist-map`` passed for NUM_BANKS 6 to
10; ``test-bist-rtl`` and ``test-bist-gate`` took 5,123 cycles with
``BIST_STATUS`` 0x00000001 and ``BIST_FAIL`` 0x00000000, and the faults in
``u_us.g_bank[5]``, ``u_ds.u_profile`` and ``u_us.u_refund_ram`` set only
bits 5, 18 and 9 (estimate, abstract SRAM models); ``test-scan-shift``
passed 19 items (16 chains of 267 to 268 flops, all 4,285 scan flops
shifted, chain file in agreement); ``test-scan-x`` found all 4,285 scan
flops known in 4 captures.

1.3 Runs on run 21 (release 1.2)
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` in run 21's clean clone (commit
``e24fea3``) ran ``make test-results`` on
``build/flow/results/asap7/plcr/vtswap/6_final.v``, the netlist of the
final database, and its chain file on 24 Dec 2026 between 12:38
and 12:51 UTC, after the sign-off run, whose bench and gatesim runs ``bist`` and
``bist_fault`` also passed on the same netlist. Every result equals run
14's in the table of 1.1: ``test-bist-map`` passed for NUM_BANKS 6 to
10; ``test-bist-rtl`` and ``test-bist-gate`` took 5,123 cycles with
``BIST_STATUS`` 0x00000001 and ``BIST_FAIL`` 0x00000000, and the faults
in ``u_us.g_bank[5]``, ``u_ds.u_profile`` and ``u_us.u_refund_ram`` set
only bits 5, 18 and 9 (estimate, abstract SRAM models);
``test-scan-shift`` passed 19 items (16 chains of 267 to 268 flops, all
4,285 scan flops shifted, chain file in agreement); ``test-scan-x``
found all 4,285 scan flops known in 4 captures. The chains of run 21
follow the built clock tree (runs/README.rst, 3.31), so their order
differs from run 16's; their lengths and inversions are the same.

1.4 Runs on run 24 (release 1.3)
--------------------------------

``make signoff`` of run 24 (run 23's clone at commit ``59240ca``, the
mended reset edges; runs/README.rst, 3.36) ran ``make test-results`` on
``build/flow/results/asap7/plcr/vtswap/6_final.v``, run 23's final
netlist, and its chain file on 25 Dec 2026 after the sign-off run, whose
bench and gatesim runs ``bist`` and ``bist_fault`` also passed on the same
netlist. ``test-bist-map`` passed for NUM_BANKS 6 to 10;
``test-bist-rtl`` and ``test-bist-gate`` took 5,123 cycles with
``BIST_STATUS`` 0x00000001 and ``BIST_FAIL`` 0x00000000, and the faults
in ``u_us.g_bank[5]``, ``u_ds.u_profile`` and ``u_us.u_refund_ram`` set
only bits 5, 18 and 9 (estimate, abstract SRAM models);
``test-scan-shift`` passed 19 items (16 chains of 268 to 269 flops, all
4,289 scan flops shifted, chain file in agreement); ``test-scan-x``
found all 4,289 scan flops known in 4 captures. The mended RTL has four
more flops than run 21's, so chain 0 holds 269 and the others 268, and
chain 0 is the one that inverts.

1.5 Runs on run 25
------------------

``make test-results`` in run 25's clone (commit ``3eebb75``, the
register-port mend of ``f331c6c``; runs/README.rst, 3.37) ran on
``build/flow/results/asap7/plcr/vtswap/6_final.v``, run 25's final
netlist, and its chain file on 25 Dec 2026 after the sign-off run, whose
bench and gatesim runs ``bist`` and ``bist_fault`` also passed on the same
netlist. ``test-bist-map`` passed for NUM_BANKS 6 to 10;
``test-bist-rtl`` and ``test-bist-gate`` took 5,123 cycles with
``BIST_STATUS`` 0x00000001 and ``BIST_FAIL`` 0x00000000, and the faults
in ``u_us.g_bank[5]``, ``u_ds.u_profile`` and ``u_us.u_refund_ram`` set
only bits 5, 18 and 9 (estimate, abstract SRAM models);
``test-scan-shift`` passed 19 items (16 chains of 268 to 269 flops, all
4,289 scan flops shifted, chain file in agreement, chain 0 inverting);
``test-scan-x`` found all 4,289 scan flops known in 4 captures. Run 26's
``make signoff``, the clean build of release 1.4, rebuilt the same final
netlist and ran the same runs with the same results.

2. Memory BIST
==============

2.1 Run time
------------

A BIST run is started with ``bist_mode`` set under reset and a rising edge
of ``bist_start``. The table gives the cycles from the start edge to
``bist_done`` at a 1 ns core clock against the specification's limit of
8,000 (goal ``bench_bist_cycles``).

.. table:: BIST cycles

   ====  ===============================  ======  ======  ======
   Run   Design                           Cycles  Limit   Result
   ====  ===============================  ======  ======  ======
   R1    RTL                              5,123   8,000   pass
   R2    final netlist, 4 starts          5,123   8,000   pass
   R5    RTL                              5,123   8,000   pass
   R6    final netlist                    5,123   8,000   pass
   ====  ===============================  ======  ======  ======

Every faulty run of R5 and R6 also took 5,123 cycles, so a fail does not
stop the March test. Sign-off recorded ``bench_bist_cycles = 5123`` against
the goal's 8,000 in R1.

2.2 Fail bits without a fault
-----------------------------

After a run without a fault ``BIST_STATUS`` read 0x00000001 (done, not
failed) and ``BIST_FAIL`` read 0x00000000 on the register port, in R5 and
in R6. The table gives the flag of each macro as read (estimate).

.. table:: Pass flags read back

   ========  ===================================  =====================  ====  ==============
   Bits      Instance                             Cell                   RTL   Final netlist
   ========  ===================================  =====================  ====  ==============
   0 to 7    ``u_us.g_bank[0..7].u_bank.u_ram``   ``fakeram_256x64``     pass  pass
   8         ``u_us.u_profile.u_ram``             ``fakeram_256x128``    pass  pass
   9         ``u_us.u_refund_ram.u_ram``          ``fakeregfile_64x64``  pass  pass
   10 to 17  ``u_ds.g_bank[0..7].u_bank.u_ram``   ``fakeram_256x64``     pass  pass
   18        ``u_ds.u_profile.u_ram``             ``fakeram_256x128``    pass  pass
   19        ``u_ds.u_refund_ram.u_ram``          ``fakeregfile_64x64``  pass  pass
   ========  ===================================  =====================  ====  ==============

R1 and R2 check the same register values inside ``plcr_tb`` (run ``bist``)
without printing them, and leave BIST through a core reset.

2.3 Read faults
---------------

A read fault holds bit 0 of the read data of one macro at 0
(``tb/plcr_sram_fault_pkg.sv``, selected by the wrapper's instance path).
The table gives the runs on the final netlist, one macro of each kind. In
each, ``bist_fail`` rose, ``BIST_STATUS`` read 0x00000003 and
``BIST_FAIL`` had the macro's own bit set and no other (estimate).

.. table:: Read faults on the final netlist (R6)

   =================================  =====================  ===  ==========
   Macro with the fault               Cell                   Bit  BIST_FAIL
   =================================  =====================  ===  ==========
   ``u_us.g_bank[5].u_bank.u_ram``    ``fakeram_256x64``     5    0x00000020
   ``u_ds.u_profile.u_ram``           ``fakeram_256x128``    18   0x00040000
   ``u_us.u_refund_ram.u_ram``        ``fakeregfile_64x64``  9    0x00000200
   =================================  =====================  ===  ==========

On the RTL (R5, ``+fault=all``) the fault was put in each of the 20 macros
in turn, one BIST run each, and each run read ``BIST_FAIL`` as 1 shifted
left by the macro's bit, 0x00000001 to 0x00080000. In R3 the sign-off's
``bist_fault`` run passed from all four starts, with faults in both
profile RAMs at once (bits 8 and 18) and then in downstream bank 1 alone
(bit 11).

3. Scan
=======

3.1 Chains
----------

The chain file was traced on run 12's final database by ``make
scan-chains`` (``scripts/write_scan_chains.tcl``). Its 16 chains are listed
below. A parity of 1 means that a bit leaves ``scan_out`` inverted.

.. table:: Scan chains of run 12

   ========  ================  ================  =====  ===============
   Chains    Input             Output            Flops  scan_out parity
   ========  ================  ================  =====  ===============
   0 to 12   ``scan_in[n]``    ``scan_out[n]``   268    0
   13 to 15  ``scan_in[n]``    ``scan_out[n]``   267    1
   ========  ================  ================  =====  ===============

The chains hold 13 × 268 + 3 × 267 = 4,285 flops, every scan flop of the
netlist, and differ by one flop at most, against the specification's
limit of one.

3.2 Shift
---------

``scripts/scan_shift.py`` holds ``test_mode`` and ``scan_en`` high, shifts
a random bit into every ``scan_in`` for 600 cycles at 100 MHz and checks
that each ``scan_out`` repeats its input after exactly the chain's length.
The table gives its results.

.. table:: Shift simulation

   ====  ==============================================================  ======
   Run   Result lines                                                    Result
   ====  ==============================================================  ======
   R7    chains 0 to 12: 268 flops, 333 bits out true; chains 13 to      pass
         15: 267 flops, 334 bits out inverted; 16 chains of 267 to 268
         flops, balanced within one flop; all 4285 scan flops shifted;
         ``scan_chains.txt`` gives the same length and inversion for
         all 16 chains
   R9    the same lines, on the same netlist and chain file              pass
   ====  ==============================================================  ======

3.3 Macro outputs in capture
----------------------------

``scripts/test_scan_x.py`` replaces the three SRAM models by models whose
every output is unknown at every instant, as a tester must assume for an
untested memory. In a four-state simulation of the final netlist with
``test_mode`` and both resets high, it loads all chains with random bits,
applies one capture edge with the other inputs at random known values,
and unloads through ``scan_out``, four times. Sample k of an unload is the
flop k places before ``scan_out`` in the chain file, so an unknown bit
names the flop that captured it.

.. table:: Unknown macro outputs in capture

   ====  ============================================================  ======
   Run   Result                                                        Result
   ====  ============================================================  ======
   R8    20 macros with every output unknown; all 4285 scan flops      pass
         captured known values in 4 captures
   ====  ============================================================  ======

The ``test_mode`` mask of each wrapper therefore keeps every unknown macro
output away from the scan flops, the BIST fail flags included.

4. BIST register map
====================

``scripts/check_bist_map.py`` reads the ``BIST_FAIL (0x009)`` table of
``doc/interface.rst`` and the RTL. From the RTL it follows the read of
``BIST_FAIL`` in ``plcr_reg_core``, the two ``plcr_dir`` instances, the
fail flag of each collar and the macro inside it, and it evaluates both
sides for every NUM_BANKS from 6 to 10. It fails when a bit names another
instance or cell, when a bit is missing on either side, or when the
column for NUM_BANKS = 8 disagrees with the bit expressions.

On the table as it stood, the check failed because the table gave no cell
and named the collar wrappers (``u_us.g_bank[i].u_bank``) in place of the
macro instances. The table now names each macro instance as the netlist
does (``u_us.g_bank[i].u_bank.u_ram``) with its cell, and says that ``i``
runs from 0 to NUM_BANKS − 1. No bit moved. R4 then passed with all 20
fail bits at NUM_BANKS = 8, and 16 to 24 bits at 6 to 10, naming the same
instance and cell as the RTL.

5. Bad inputs
=============

Each own check of this record was seen to fail once on a bad input from
``tests/cases``. They were seen with ``make test-results-cases``
on 23 Dec 2026 from 01:45 to 01:50 UTC, with the netlist of R6.

.. table:: Bad inputs

   ==============================  ===================================  ===========================================
   Case                            Change                               Seen
   ==============================  ===================================  ===========================================
   bist_map_swapped.rst            upstream profile RAM and refund      MISS at every NUM_BANKS, bits 8 and 9 at
                                   queue rows swapped                   NUM_BANKS = 8
   bist_map_swapped_rtl.patch      ``BIST_FAIL`` read with the          ``check_bist_map.py``: MISS at every
                                   directions swapped, in a copy of     NUM_BANKS; ``plcr_bist_tb +fault=all``:
                                   ``plcr_reg_core.sv``                 BIST_FAIL 0x00000400, expected 0x00000001
   scan_x_unmasked_macro.txt       D of the fail flag of upstream       1 of 4285 scan flops captured an unknown,
                                   bank 2 taken from its macro's read   ``u_us.g_bank[2].u_bank.bist_fail``, in all
                                   data bit 7, in a copy of the         4 captures
                                   netlist
   ==============================  ===================================  ===========================================

``scan_shift.py`` has its own bad input (``scan_shift_broken_chain.txt``),
recorded in runs/own_checks.rst, section 3.

6. Not run
==========

The following were not run or not checked:

* BIST and capture with delays. All simulations are zero-delay; timing of
  the ``bist`` and ``shift`` modes is left to sign-off's static timing.
* Faults other than a stuck read bit 0 per macro: no address, write,
  coupling or retention faults, and no count of the faults that March C−
  finds. Real macros were not simulated, only the overwrite models.
* Read faults on the netlist in more than one macro of each kind. All 20
  macros had a fault of their own on the RTL only.
* The synthesized netlist in the own runs. Sign-off simulated it with the
  ``bist`` and ``bist_fault`` runs.
* NUM_BANKS other than 8 in simulation. The register map check covers 6
  to 10 from the source text.
* Test patterns for the logic (ATPG), fault coverage, and capture at the
  core clock. The capture check judges only unknown values, not the
  captured data.
* Any netlist after run 12. ``make test-results`` runs on a later one
  with ``TEST_NETLIST`` and ``TEST_CHAINS``.
