.. ------------------------------------------------------------------
.. function.rst  Testbench, coverage and mutant record
.. ------------------------------------------------------------------

==============================
Testbench, coverage and mutants
==============================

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

2. Coverage
===========

``signoff run --only coverage`` passed, with at least 90% of lines and of
branches, on the RTL and bench of commit ``94d894e``. One point in a constant function or in code that a
parameter switches off is not counted.

3. Mutants
==========

The signoff mutant draw caught 26 of 30 mutants over all modules (2 others
were proved equivalent) and 18 of 20 in control logic on the RTL of commit
``a67d49a`` and later (the restructured refill stages), in
``signoff run --only bench,coverage,mutants``. Earlier draws on weaker
benches caught 23 and 25 of 30; the bench changes that raised the score are
given in the commit message of ``416cc62``. The survivors are listed below
with what is known of them.

.. table:: Surviving mutants

   ===  ================================================  ==================================================
   No.  Mutant                                            Why no run fails
   ===  ================================================  ==================================================
   0    reset value of the BIST inversion flag inverted   The flag is read only while a command is valid,
                                                          and every run starts by loading it.
   3    bank read enable also on empty operations         An empty operation's read data is never used, and
                                                          reads never meet writes on one edge.
   7    digit 5 "times three" term of the excess          Not understood. Run ``idle_wrap`` reads a meter
        product stuck at 0                                after 3,591 units at rates 1,021 and 1,093, where
                                                          digit 5 is 3, and still passes with the mutant.
                                                          Listed as a weakness of the bench.
   9    restamp pass not stopped by ``bist_mode``         ``bist_mode`` changes only under reset, so the
                                                          term is redundant in legal use.
   101  overflow flag of the excess product blind to      No run makes an excess product of 2^24 tokens or
        the sum row                                       more below the caps' saturation. Listed as a
                                                          weakness of the bench.
   104  flush handshake ends without seeing the           The bench runs no register-port reset while an
        acknowledge fall                                  acknowledge from the previous flush is still high.
   ===  ================================================  ==================================================

4. Weaknesses of the bench
==========================

These are known and not yet covered.

* The exact ``rfd_ready`` rule and the sweep's order are checked only through
  their effects (no overflow, the fold), not cycle by cycle at the pins.
  The reference model checks the ready rule on the workload trace.
* A register meter operation is checked to land in some free operation inside
  its window, not in the first one.
* No run uses ``test_mode`` or scan, and ``scan_out`` is not checked.
* Only NUM_BANKS = 8 is simulated. Counter wrap, a change of a live profile's
  rate exponent and profile writes during traffic are not exercised.
* Counter reads during traffic are checked against a range; exact values are
  checked only after traffic has drained.
