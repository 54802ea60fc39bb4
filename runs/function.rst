.. ------------------------------------------------------------------
.. function.rst  Testbench, coverage and mutant record
.. ------------------------------------------------------------------

===============================
Testbench, coverage and mutants
===============================

1. Runs
=======

The testbench (``tb/plcr_tb.sv``) has twelve runs, listed in ``design.json``.
``signoff run signoff/plcr.toml --only lock,design,bench`` passed all of them
at commit ``416cc62`` in 58 to 68 s of build and run time. The figures below
are from that run.

.. table:: Bench figures

   ==========================  =======  =========
   Figure                      Value    Limit
   ==========================  =======  =========
   cycles_per_decision         4.000    4.0
   cycles_per_refund           4.000    4.0
   latency_max_cycles          10       11
   latency_min_cycles          10       spread 0
   bist_cycles                 5,123    8,000
   ==========================  =======  =========

The workload trace (``+test=workload +trace``) was also checked against the
Python reference model with ``scripts/check_trace.py``. It passed with 5,320
decisions and 5,448 refunds, and the same checker fails a trace with one
colour flipped.

1.1 Reset-edge tests
--------------------

The tests below check the register crossing and the transfer outputs at the
edges of a reset. Each was run on the RTL of commit ``c9eb250`` (for the
decision test, ``69c5fc1``), where it fails, and passes on the RTL of commit
``61a04f6`` with the bench of commit ``c7b6d5c``. ``reg_reset_request_taken``
fails on the RTL of commit ``db24e35`` and passes on that of ``f331c6c``.

.. table:: Reset-edge tests

   ==================================  ==================  ==================================================
   Test                                Run                 First failing line on the older RTL
   ==================================  ==================  ==================================================
   ``short_core_reset_meter_write``    ``model_cases``     ``k=0 line 52 'expect D0 either data 1000 or data
                                                           3000' failed: D0 acknowledged, data 0x00000000``
   ``short_core_reset_profile_write``  ``model_cases``     ``k=0 line 45 'expect Q0 either data 0x2100ABCD or
                                                           data 0x67001234' failed: ... data 0x00000000``
   ``short_core_reset_meter_read``     ``model_cases``     ``k=0 line 41 'expect D0 data 0' failed: D0
                                                           acknowledged, data 0x00000bb8``
   ``dropped_read_in_reset``           ``reg_reset``       ``the read of MTR_DATA1 raised two edges later
                                                           returned 0x504c4352 ...``
   ``first_reset_cycle_outputs``       ``reset_offsets``   ``slot_start 0 us_rfd_ready 1 ds_rfd_ready 1 in
                                                           cycle f+2 ... core reset in effect from f+2``
   ``first_reset_cycle_decisions``     ``reset_offsets``   ``us_dec_valid 1 ds_dec_valid 1 in cycle f+3 ...
                                                           core reset in effect from f+3``
   ``outputs_in_first_reset_cycle``    ``model_cases``     ``p=0 line 34 'expect us_rfd_ready 0 ...':
                                                           us_rfd_ready is 1 at 4240 ns``
   ``reg_reset_request_taken``         ``model_cases``     ``k=0 line 67 'expect G either data 195 or data
                                                           0' failed: G acknowledged, data 0x000000e9``
   ==================================  ==================  ==================================================

The three short-reset cases raise a command at a ``reg_clk`` edge and pulse
``rst_n`` low for 2 ns at nine offsets from 0.4 ns before that edge to 7.6 ns
after it. The command must complete with the aborted bit within 16
``reg_clk`` cycles and must not run after the reset, and the next access must
be answered within 40. On ``c9eb250`` every offset up to 7.6 ns failed.
``dropped_read_in_reset`` drops a read of ``ID`` or ``PORT_STATUS`` as
``reg_rst_n`` falls at six points of the cycle (12 runs, all failed on
``c9eb250``). The quiet-output check of every run now starts at the first
cycle of a core reset, measured from the ``rst_n`` fall, so the bench no
longer exempts that cycle. ``case_reset_outcome`` no longer accepts a read
that ran after a core reset that the register side did not see, so
``short_core_reset_forward`` and ``short_core_reset_after_ack`` also fail on
``c9eb250``. ``reg_reset_request_taken`` lets ``reg_rst_n`` fall at ten points
of the cycle before the edge at which the port first samples a meter write,
and counts the green decisions that the written tokens pay for: on
``db24e35`` each point gave 233 (0xe9) where one execution gives 195, and the
access completed without the aborted bit.

2. Coverage
===========

``signoff run --only coverage`` passed, with at least 90% of lines and of
branches, on the RTL and bench of commit ``94d894e``. One point in a constant function or in code that a
parameter switches off is not counted.

3. Mutants
==========

The signoff mutant draw (default seed, 30 mutants over all modules and 20 in
control logic) is unchanged by bench edits, since it comes from the RTL text.
On the RTL of commit ``a67d49a`` and later it left six survivors with the
bench of commit ``416cc62``. Three of them (7, 101 and 104) are now caught by
the runs below, and ``signoff run signoff/plcr.toml --only
lock,design,bench,coverage,mutants -j 4`` on the present bench reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 541 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The same command took 9 min 47 s of wall time before these changes and
9 min 4 s after them, and the twelve runs took 50.7 s and 32.2 s of
simulation in all (``rtl_simulation_s``). The machine was shared in both, so
the difference is load and not the bench. Each change adds to an existing run
and no run was added. Measured one at a time on the mutant build,
``idle_wrap`` grew from 7.3 s to 7.9 s, and ``cases`` and ``model_cases``
grew by 8 and 9 µs of simulated time (112 to 120 µs, 692 to 701 µs).

On the RTL of commit ``61a04f6`` (the mended reset edges) the draw changes
with the RTL text. ``signoff run --only bench,coverage,mutants -j 4`` with
the bench of commit ``c7b6d5c`` reported the same rates and the same three
survivors (0, 3 and 9), none in the mended logic, and mutants drawn in the
reset synchronizer, the reset flag's synchronizer, ``slot_start`` and
``rfd_ready`` were caught. The twelve runs now take about 44 s of
simulation, and sign-off notes that over 40 s makes gatesim and mutants
slow.

.. code-block:: text

   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

3.1 Caught survivors
--------------------

Each kill was first confirmed by running the mutant build of the sign-off
with ``+signoff_mutant=N`` on the one run, and then by the sign-off's own
mutant check. The table gives the run and the first failing line.

.. table:: Survivors now caught

   ===  ====================  ==================================  ==============================================
   No.  Run                   Case or change                      First failing line with the mutant
   ===  ====================  ==================================  ==============================================
   7    ``test=idle_wrap``    upstream starved for 3,100 ticks    ``us meter read of subscriber 1943 returned
                                                                  ... te 1827811 stamp 3700 profile 4``
   101  ``test=cases``        ``excess_product_overflow.case``    ``us handle 287 (subscriber 62, length 1500,
                                                                  ...) was red, scoreboard expected yellow``
   104  ``test=model_cases``  ``core_reset_during_flush.case``    ``'expect B not-before A.req+1600' failed:
                                                                  ... PORT_STATUS 0x00000003, req at 8070,
                                                                  ack at 8580 ns``
   ===  ====================  ==================================  ==============================================

Survivor 7 (digit 5 "times three" term of the upstream excess product stuck
at 0) removes bit 11 of ``3 × ER`` from the row of digit 5, which is worth
2^11 × 4^5 = 2^21 = 2,097,152 units, whenever bits 11:10 of the elapsed
count are both 1, so for 3,072 to 4,095 units in one refill. Run
``idle_wrap`` wrote ``big_credit`` (CR 1,021, ER 1,093 per tick, K = 0, both
bursts 262,143 bytes) with empty buckets and read it at tick 3,700, but
upstream idled. The sweep then takes both operations of every slot, so it
passes all 2,048 subscribers in 1,024 slots (64 ticks) and no refill of
``big_credit`` saw more than about 64 units. The read of 3,924,963 units
(1,093 × 3,591) was the sum of some 56 sweep steps, and the 3,591 that the
run printed as idle units was the timestamp field. Upstream now also runs
descriptors and refunds at 100% for 3,100 ticks from the start of the
downstream starved window, and the bench fails any free upstream operation in
it. The first operation on ``big_credit`` after the window sees between 3,100
and about 3,240 units, so digit 5 is 3. Since 3 × 1,093 = 3,279 =
0b1100_1100_1111, bit 11 of the triple is 1 and the term counts. The read
at tick 3,700 still expects 3,924,963 excess units, below the cap of
4,194,288, and the mutant gives 1,827,811, exactly 2^21 less.

Survivor 101 (overflow flag of the upstream excess product blind to the sum
row) needs a product of 2^24 or more whose high bits lie in the sum row only.
In ``excess_product_overflow.case`` profile 15 has ER = 2^23, EBS = 1,500
bytes and K = 0. A frame of subscriber 62 empties its excess bucket in tick
0, decoy traffic fills every A and B operation of slots 2 to 31 so that no
sweep step reaches it, and its next frame (slot 32, tick 2) sees 2 units. The
product 2 × 2^23 = 2^24 is a single row, so its high bit is in the sum row
and its low 24 bits are 0. The bucket fills and the frame is yellow; with the
mutant the credit is 0 and the frame is red.

Survivor 104 forces the state of the register side to idle in every flush
cycle, but ``flush_done`` and ``flush_answered`` keep their real condition.
The handshake therefore still ends only after the acknowledge falls, and the
earlier description (ends without seeing the acknowledge fall) was wrong. The
register side instead passes through idle in every other cycle of the flush,
which only slows it (``reg_reset_stale_completion.case`` acknowledges B after
16 instead of 14 ``reg_clk`` cycles). In an idle cycle, though, a core reset
seen by the register side answers a waiting request at once with the aborted
bit. In ``core_reset_during_flush.case`` meter read A waits for a restamp pass,
``reg_rst_n`` pulses, read B is raised in the first ``reg_clk`` cycle after it
and so must wait for the flush and complete normally (interface
specification, section 6.4), and a core reset of 100 ns then cuts A. The
design acknowledges B after the core reset with status 0 and data 0; the
mutant acknowledges it during the reset with status 3.

3.2 Remaining survivors
-----------------------

The three survivors below are still listed, with the reason that no run
fails.

.. table:: Surviving mutants

   ===  ================================================  ==================================================
   No.  Mutant                                            Why no run fails
   ===  ================================================  ==================================================
   0    reset value of the BIST inversion flag inverted   The flag is read only while a command is valid,
                                                          and every run starts by loading it.
   3    bank read enable also on empty operations         An empty operation's read data is never used, and
                                                          reads never meet writes on one edge.
   9    restamp pass not stopped by ``bist_mode``         ``bist_mode`` changes only under reset, so the
                                                          term is redundant in legal use.
   ===  ================================================  ==================================================

4. Weaknesses of the bench
==========================

``profile_write_in_traffic.case`` (run ``model_cases``) now rewrites the rates
and committed burst of a profile in use while every upstream A operation is
busy. Its subscriber is green four times before the write and exactly three
times after it, so the green counter reads 7, which also gives one exact
counter read while traffic runs. The points below are known and not covered.

* The exact ``rfd_ready`` rule and the sweep's order are checked only through
  their effects (no overflow, the fold), not cycle by cycle at the pins.
  The reference model checks the ready rule on the workload trace.
* A register meter operation is checked to land in some free operation inside
  its window, not in the first one.
* No run uses ``test_mode`` or scan, and ``scan_out`` is not checked.
* Only NUM_BANKS = 8 is simulated, since the bench may not override
  parameters. The generated meter cases hold for 6 to 10 banks in the model.
* Counter wrap is not reached. The fastest counters (red bytes and refund
  bytes) add at most 16,383 per slot, so a wrap takes at least 262,161 slots
  (1,048,644 cycles), several times the longest run.
* A change of a live profile's rate exponent is not run, because the
  specification leaves colours and tokens undefined until every meter of the
  profile is rewritten, and the rewrite is an ordinary meter write.
* A profile write with traffic on the same subscriber at the moment of the
  write is not run, because its colours depend on the write's admission
  cycle, which the pins do not show.
* Other counter reads during traffic are checked against a range, and exact
  values only after traffic has drained.
* An access aborted by a core reset is accepted only if it was raised up to
  40 ns after ``rst_n`` rises. After a short reset ``PORT_STATUS[0]`` can
  stay high somewhat longer, so a later abort would be flagged. No case
  raises one there.
* Decisions due in the two cycles before the core reset takes effect are
  allowed to go missing, since the specification abandons operations in
  flight without naming those cycles.
* The reset-edge tests sample ``rst_n`` at one point of the cycle in the RTL
  simulation, and are not run on a netlist.
* ``reg_reset_request_taken`` runs only the two-edge latency of the
  register-port reset synchronizer, which is the only one the RTL simulation
  gives. Its expectations accept 0 greens and 0 tokens as the outcome of an
  aborted write that never ran, independently of the aborted bit, so a write
  that was lost while its access completed normally would pass it. The
  meter read alone cannot see a second execution, since the bucket is dry
  either way; the green count does.
* ``reg_ack`` is checked 0 only from the fourth ``reg_clk`` cycle after
  ``reg_rst_n`` falls. The interface specification (3.2) gives it as 0 from
  the second cycle of the reset, which is the third cycle after the fall at
  the two-edge synchronizer latency.
