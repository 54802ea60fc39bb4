.. ------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their fixes
.. ------------------------------------------------------------------

===========================
Gizycko-PLCR design review
===========================

The table below lists every fault found in the review of the plan, with its
failing case, its severity, the fix or the reason for none, and the test or run
that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 16 34 8 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1. Slot phase unknown to the classifier
     - The classifier and the block synchronize ``rst_n`` separately and can
       leave reset one cycle apart. Every descriptor then arrives outside
       phase 0 and is dropped until the next reset.
     - high
     - A registered ``slot_start`` output on the west edge marks phase 0 and
       has a 450 ps output budget. Descriptors outside it, and those before the
       first ``slot_start``, are dropped and counted.
     - testbench run ``reset_offsets``
   * - 2. Kit SRAM models cannot pass BIST or traffic
     - The kit models of ``fakeram_256x64`` and ``fakeram_256x128`` OR each
       write into the old word and drive unknowns after an idle cycle. March
       C− then fails every macro, and a debit never lowers a token count.
     - high
     - Overwrite models of all three macros, with the LEF pins, are the only
       simulation models. The design uses a macro output only in the cycle
       after a read.
     - testbench runs ``bist`` and ``workload``
   * - 3. Arrival order of a refund and newer descriptors
     - A refund at the pins in phase 3 and a descriptor of the same subscriber
       in the next phase 0 are admitted descriptor first, so the descriptor can
       be red where pin order would make it green. With q refunds queued,
       q + 1 descriptors overtake each refund.
     - high, fixed by definition
     - Arrival order is the order of admission to the meter pipeline, since
       the required queue sits ahead of the meter. The admission cycle of
       every refund is specified, and A is applied before B within a slot.
     - testbench runs ``storm`` and ``cases``, Murphi model
       ``model/murphi/plcr_pipeline.m``
   * - 4. Register meter requests starve refunds
     - With B serving register requests ahead of refunds, polling one meter
       every 15 slots during one refund per slot fills the queue in 3.8 µs.
       The link then runs at 4.29 cycles per refund.
     - high
     - B takes the queued refund first, then a register request, then a sweep
       step. Register requests also take A operations without a descriptor.
     - testbench run ``workload``, with register polling at full refund rate
   * - 5. Token rounding stops low rates from refilling
     - With 4 fractional token bits and 14-bit rates, each update lost up to
       1/16 byte. A 15 Mbit/s profile with 64-byte frames every tick got
       7.8 Mbit/s, and a 2 Mbit/s profile never refilled.
     - high
     - A rate is an integer number of token units per 2^k ticks with a
       per-profile exponent, and the timestamp counts those units, so every
       credit is exact.
     - testbench runs ``rates`` and ``cases``
   * - 6. Register meter write with its own timestamp
     - A meter write carrying timestamp 900 at tick 1000, followed 2 cycles
       later by a descriptor, forwards one rate of credit. The same descriptor
       10 cycles later gets 100 ticks of credit, so the result depends on the
       spacing.
     - medium
     - A meter write always stamps the current time, and the timestamp is
       read-only on the register port.
     - testbench run ``storm``, with writes 2 to 12 cycles ahead of
       descriptors, Murphi model ``model/murphi/plcr_pipeline.m``
   * - 7. One-sided resets repeat or misattribute a register access
     - A core reset pulse after the core has completed a meter write, but
       before ``reg_req`` falls, makes the core run the write again. The
       second completion then acknowledges the next access.
     - medium
     - The transaction state is held in the register domain. A forwarded
       access caught by a core reset completes with the aborted bit and is
       never replayed, and each side waits to see the other's signal low after
       its own reset.
     - testbench runs ``core_reset`` and ``reg_reset``, Murphi model
       ``model/murphi/plcr_messages.m``
   * - 8. ``bist_mode`` changed with traffic present
     - ``bist_mode`` rising with descriptors in flight and 20 refunds queued
       gives decisions coloured from March data and loses decisions and
       refunds.
     - medium
     - ``bist_mode`` and ``test_mode`` are static and change only under reset.
       ``slot_start`` and ``*_rfd_ready`` stay low in BIST mode, and leaving
       BIST takes a core reset and a reload.
     - testbench run ``bist``, entered under reset, with the mode pins checked
       in every run
   * - 9. Core reset restarts the tick counter under old timestamps
     - A subscriber emptied at tick 3000, then a short core reset, then a
       packet at tick 2 reads 1,098 elapsed ticks and refills to a full burst.
     - medium
     - A restamp pass after every core reset rewrites each timestamp with the
       current time and keeps tokens and profile index. ``slot_start`` and
       ``*_rfd_ready`` stay low until it ends.
     - testbench run ``core_reset``
   * - 10. More than eight banks do not fit the first floorplan
     - At 10 banks the core at 53% utilization is about 290 by 145 µm, and the
       columns as first drawn leave less than 2 µm for the east strip.
     - medium
     - Both refill datapaths move to the middle band, and the east strip keeps
       only the east registers, the refund queues and a profile's pin escape,
       about 15 µm. If the chosen NUM_BANKS still does not fit 2:1 at 53%, the
       largest count that fits is used and the reason recorded.
     - floorplan and global-placement run at the chosen NUM_BANKS
   * - 11. Planned size in the limits
     - The cell limit of 100,000 against the planned 50,000 lets a netlist of
       up to 150,000 cells pass the size check.
     - none
     - No change. Synthesis settings alone move the count by half, so the
       limit is a ceiling at twice the plan. The planned size stays 50,000,
       and the synthesized count is reported against it.
     - no change
   * - 12. Width of the per-macro fail field
     - A fail field sized for the planned eight banks (20 bits) leaves four
       macros without a fail bit at NUM_BANKS = 10.
     - low
     - The field is 2 × (NUM_BANKS + 2) bits wide.
     - testbench run ``bist_fault``
   * - 13. Range check of refunds and register meter requests
     - A refund for subscriber 2,100 at NUM_BANKS = 8 addresses bank 8, which
       does not exist, yet would count as applied.
     - low
     - Refunds and register meter requests pass the same range check as
       descriptors. An invalid refund is dropped and counted, and an invalid
       meter command is rejected.
     - testbench run ``errors``
   * - 14. Place of a spare pipeline cycle
     - A stage added between the bank read and the write-back puts reads and
       writes on edges of the same parity, so a bank can be asked to read and
       write in one cycle.
     - low
     - A spare cycle may go only before the bank read or after the decision
       has left the write-back path.
     - Murphi model ``model/murphi/plcr_pipeline.m``, testbench run
       ``workload`` (fixed latency)
   * - 15. Bank read path budget
     - The bank mux sits up to about 200 µm from the farthest macro, and a
       budget with little wire allowance understates cycle 3.
     - low
     - The budget is about 650 ps of 1 ns, with 150 ps of wire.
     - floorplan and global-placement run
   * - 16. Chip straps assumed for IR
     - The block's IR drop depends on the pitch of the chip's M8 straps, which
       the plan did not state, so the 2% limit could not be shared out.
     - low
     - The integration notes assume chip M8 straps every 20 µm, which keeps
       the lateral drop in M7 near 0.2%. The M7 straps are sized against that
       pitch.
     - floorplan and global-placement run, static IR at sign-off
   * - 17. After a register-port reset, the old access's completion answers
       the next request
     - In the restamp pass a forwarded meter read A waits, and ``reg_rst_n``
       pulses for 50 ns. The register side sees the completion low and
       forwards write B, then A completes and its completion acknowledges B,
       which never ran.
     - high
     - A flush handshake follows every register-port reset. The core answers
       it only when no register access is pending or in its pipeline, and no
       request is forwarded until it ends.
     - testbench runs ``reg_reset`` (fails with the flush bypassed) and
       ``model_cases`` (cases ``reg_reset_during_restamp`` and
       ``reg_reset_stale_completion``), Murphi model
       ``model/murphi/plcr_messages.m`` (run ``no_flush`` fails)
   * - 18. A core reset shorter than a ``reg_clk`` period hangs the
       register port
     - A forwarded meter read waits in the core, and ``rst_n`` is low for
       5 ns between two ``reg_clk`` edges. The register side never sees the
       reset and keeps the request high, while a core that waits for the
       request to fall after its reset never answers.
     - high
     - The core answers a request that it finds still high after its reset
       at once, with the aborted bit, without executing it.
     - testbench run ``model_cases`` (case ``short_core_reset_forward``),
       Murphi model ``model/murphi/plcr_messages.m`` (run
       ``wait_low_ignores`` fails)
   * - 19. A register-port reset repeats a write
     - The core executes a meter write, and ``reg_rst_n`` pulses before
       ``reg_ack`` rises. The requester keeps ``reg_req`` high, the reset
       clears the transaction state, and the write is forwarded again after
       6,000 bytes of traffic, over-crediting the meter.
     - high
     - A request that stays high from before ``reg_rst_n`` falls until the
       reset ends, or that the port took before the synchronized reset
       acted and that stays high through it, completes at once with the
       aborted bit and is not forwarded again. One that was low at an edge
       of the reset is a new access.
     - testbench run ``model_cases`` (cases
       ``reg_req_held_through_reset`` and ``reg_reset_request_taken``),
       Murphi model
       ``model/murphi/plcr_messages.m`` (run ``held_request_taken`` fails)
   * - 20. A meter or profile access in BIST mode never ends
     - In BIST mode a meter read is forwarded, but no pipeline operation
       issues, so ``reg_ack`` never rises and the BIST results can no longer
       be read.
     - medium
     - In BIST mode, writes to ``MTR_CMD`` and ``PRF_CMD`` complete at once
       with the rejected bit and no macro access. Counters, status and the
       BIST registers stay readable.
     - testbench run ``bist`` (meter command in BIST mode, then the BIST
       results read on the register port)
