.. ------------------------------------------------------------------
.. plan.rst  Gizycko-PLCR specification and implementation plan
.. ------------------------------------------------------------------

==========================================
Gizycko-PLCR subscriber policer datasheet
==========================================

1. Description
==============

Gizycko-PLCR polices the upstream and downstream traffic of one 100G access
port. Each direction meters up to 256 × NUM_BANKS subscribers with a two-rate,
three-colour meter, colours every packet descriptor that the classifier sends,
and takes back the tokens of packets that the queue manager later drops. The
block is one flat ASAP7 macro clocked at 1.0 GHz, with a 100 MHz register port,
memory BIST on all of its SRAM macros and full scan.

Each direction sustains one descriptor and one refund every four-cycle slot, so
250 M of each per second, against the 148.8 Mpps of minimum-size frames at
100 Gbit/s. Every decision leaves exactly 10 cycles after its descriptor enters.

The block contains, per direction, a slot sequencer, NUM_BANKS meter banks, a
profile RAM, a meter pipeline with its hazard unit and refill-and-colour
datapath, a refund queue and ten counters. The register port, the clock and
reset control and the test control are shared. NUM_BANKS is 8 unless section
13 says otherwise.

2. Interfaces in brief
======================

The ports, the register map and the outcome of every conflict are given in
the Gizycko-PLCR interface specification. The edges follow the data flow:

* descriptors enter on the west edge, together with ``slot_start``;
* decisions leave on the east edge, where refunds and ``*_rfd_ready`` also sit;
* the register port, the clocks and the resets sit on the north edge;
* scan and BIST ports sit on the south edge.

Colours are coded 0 green, 1 yellow, 2 red. Code 3 on a descriptor is invalid.
The refund bucket is 0 for committed and 1 for excess tokens.

3. Slot schedule and admission order
====================================

3.1 Slot phase
--------------

A slot is four core cycles, numbered phase 0 to 3. The block owns the phase and
shows it on ``slot_start``, a registered output that is high in phase 0 of every
slot while the schedule runs. The classifier takes the phase from
``slot_start`` and never from a reset, because each side synchronizes ``rst_n``
on its own and the two can be released one cycle apart.

The schedule runs once the restamp pass that follows every core reset has ended
(section 6.2), and never in BIST mode. A descriptor is accepted when
``*_desc_valid`` is high in a cycle in which ``slot_start`` is high. A valid in
any other cycle, including one before the first ``slot_start``, is dropped and
counted as misaligned. While the core is in reset or in BIST mode a valid is
dropped without being counted. There is no backpressure on descriptors.

3.2 Meter operations
--------------------

Each direction issues two meter operations per slot into one pipeline.
Operation A issues in phase 1 and operation B in phase 3. They are filled in
the order of priority below.

.. table:: Operation priorities

   ======  ====================================================================
   Slot    Candidates, highest priority first
   ======  ====================================================================
   A       accepted descriptor, register meter request, sweep step
   B       refund at the queue head, register meter request, sweep step
   ======  ====================================================================

During the restamp pass both operations of every slot are restamp steps, and in
BIST mode or in reset no operation issues. A register meter request takes the
first free A or B operation, so at line rate it waits a few slots, and with
descriptors and refunds in every slot it waits until one of them is missing.

3.3 Arrival order
-----------------

The meter result of every operation equals that of applying the operations one
after another in issue order, and the block defines arrival order as this order
of admission to the meter pipeline. Within one slot, A is applied before B, so a
descriptor and a refund admitted in the same slot are applied descriptor first.

A refund is admitted when it reaches the head of the refund queue, one per slot,
so a descriptor that reaches the pins after a refund can be admitted before it
while older refunds are queued. No order at the pins is claimed between
descriptors and refunds. The exact admission cycle of a refund is given in
section 7.

4. Meter pipeline
=================

4.1 Stages
----------

Cycles below count from the operation's cycle 0, which for operation A is the
cycle in which its descriptor is at the west pins (phase 0). Operation B runs
the same stages two cycles later.

.. table:: Pipeline stages

   =====  ==============================================================  ============
   Cycle  Work                                                            Place
   =====  ==============================================================  ============
   0      descriptor pins into the input register                         west strip
   1      phase and range check, bank decode, hazard compare, issue       middle band
   2      address and chip enable to the bank, read at the end of cycle   bank field
   3      read data through the bank mux into the meter register          middle band
   4      profile index, own or forwarded, to the profile RAM             middle band
   5      profile data into the profile register                          profile RAM
   6      ``now_units``, elapsed units, older forwarded result            datapath
   7      carry-save products of elapsed units and both rates             datapath
   8      forward merge, credit, cap at the bursts, coupling              datapath
   9      colour and debit, or refund credit; result and decision         datapath
   10     decision at the east pins; write data toward the bank field     middle band
   11     write data at the bank, written at the end of the cycle         bank field
   =====  ==============================================================  ============

A bank is read at the end of cycle 2 and written at the end of cycle 11, nine
cycles later. Operation A therefore reads at the end of phase 2 and writes at
the end of phase 3, and operation B reads at the end of phase 0 and writes at
the end of phase 1. A bank never sees a read and a write in the same cycle, and
the banks need no arbiter. The profile RAM is read by A at the end of phase 0
and by B at the end of phase 2. Register profile accesses use the ends of
phases 1 and 3.

Decision latency is 10 cycles for every accepted descriptor, with a valid
subscriber or not. The eleventh cycle that the requirements allow is kept in
reserve. It may only be spent before the bank read or after the decision has
left the write-back path, since a stage between the read and the write would
give reads and writes the same parity.

4.2 Hazards and forwarding
--------------------------

An operation issued 2, 4, 6 or 8 cycles after an older one on the same
subscriber reads the bank before the older one has written it back. The hazard
unit compares subscribers at issue and records the youngest such older
operation. The operation then uses that operation's result in place of the
word that it read, and adds no product of its own. A result of an operation 4,
6 or 8 cycles older is taken from the result history in cycle 6. The result of
the operation 2 cycles older is taken at the edge that loads it into the
result register, at the end of cycle 7, so the loop from one result through
the next operation's merge and colour stages spans two cycles with no
compressor in it. The history holds the results of the last four operations
(the result register and the entries behind it) and shifts every two
cycles.

Time advances in ticks of 64 cycles, so the forwarded result was stamped at
most one tick, and so at most one timestamp unit, before the current time. The
forward merge therefore adds either nothing or exactly one rate to the
forwarded tokens, and needs no multiplier.

A register meter write may change the profile index. It forwards its new index
to cycle 4 of every younger operation on the same subscriber, so that those
read the new profile. It always stamps the current time in the unit of its new
profile, whatever its data holds, so its result is never older than the
forwarding assumes (design review finding 6).

5. Word formats and rate arithmetic
===================================

5.1 Memories
------------

Each direction owns NUM_BANKS + 2 macros, 20 in all at NUM_BANKS = 8.
Subscriber ``s`` lives in bank ``s / 256`` at row ``s % 256``. A subscriber at
or above 256 × NUM_BANKS is invalid. It is coloured red without a meter access
and counted.

.. table:: Macros

   ==============  =====================  ========  ======================================
   Memory          Macro                  Count     Contents
   ==============  =====================  ========  ======================================
   meter bank      ``fakeram_256x64``     2 × NB    meter word of 256 subscribers
   profile RAM     ``fakeram_256x128``    2         256 profiles
   refund queue    ``fakeregfile_64x64``  2         64 queued refunds
   ==============  =====================  ========  ======================================

The meter word holds the state of one subscriber.

.. table:: Meter word

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   21:0      committed tokens ``Tc``
   43:22     excess tokens ``Te``
   55:44     timestamp, in units of 2^k ticks of the subscriber's profile
   63:56     profile index
   ========  ==========================================================

The profile word holds the rates and bursts shared by many subscribers.

.. table:: Profile word

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   23:0      committed rate ``CR``, token units per 2^k ticks
   47:24     excess rate ``ER``, token units per 2^k ticks
   51:48     rate exponent ``k``, 0 to 15
   69:52     committed burst ``CBS``, bytes
   87:70     excess burst ``EBS``, bytes
   88        colour-aware
   89        coupling
   127:90    zero
   ========  ==========================================================

The refund queue word is 64 bits wide, with the subscriber in bits 11:0, the
length in bits 25:12 and the bucket in bit 26.

5.2 Tokens and rates
--------------------

A token is 1/16 byte, so a 22-bit count holds 256 KiB. The token caps are
``Cmax = CBS × 16`` and ``Emax = EBS × 16``. A descriptor or refund of length
``L`` bytes moves ``16 × L`` tokens.

The core keeps a 27-bit tick counter, reset to 0 by a core reset, that advances
every 64 cycles. A rate is an integer number of tokens per 2^k ticks, and a
meter's timestamp counts units of 2^k ticks of its profile. Every credit is
then an exact integer, and no rounding loss builds up at low rates or with
frequent updates (design review finding 5). For a line rate of ``R`` bit/s,
one tick carries ``R × 1.28e-7`` tokens, and the profile rate is that figure
times 2^k, rounded once when the profile is written. Software chooses the
smallest ``k`` for which the rate reaches 1,024, which bounds the rounding
error below 0.05%.

.. table:: Example profiles

   ============  =====  ===========  ==================  ==============
   Rate          k      CR           Exact value         Error
   ============  =====  ===========  ==================  ==============
   2 Mbit/s      12     1,049        1,048.576           +0.040%
   15 Mbit/s     10     1,966        1,966.08            −0.004%
   100 Mbit/s    7      1,638        1,638.4             −0.024%
   100 Gbit/s    0      12,800       12,800              0
   ============  =====  ===========  ==================  ==============

The timestamp has 12 bits and wraps after 4,096 units, which is 2^k × 262.1 µs
and at least 262.1 µs.

5.3 Refill and colour
---------------------

Every meter operation first brings the meter to the current time. With
``now_units = (tick >> k) mod 4096``, sampled in the operation's cycle 6, and
``elapsed = (now_units − timestamp) mod 4096``, the credits are
``elapsed × CR`` committed and ``elapsed × ER`` excess tokens. Products of
2^23 or more saturate, since no cap reaches them. Then

* ``Tc1 = min(Tc + creditC, Cmax)``, and the overflow is ``Tc + creditC − Tc1``;
* ``Te1 = min(Te + creditE + overflow, Emax)`` with coupling, and
  ``Te1 = min(Te + creditE, Emax)`` without.

A descriptor of ``L`` bytes is then coloured as a two-rate three-colour meter
with committed and excess buckets. Let ``T = 16 × L``. In colour-blind mode the
pre-colour is ignored. In colour-aware mode a green pre-colour allows every
outcome, yellow allows yellow or red, and red gives red.

#. If green is allowed and ``T ≤ Tc1``, the decision is green and ``Tc1``
   falls by ``T``.
#. Otherwise, if yellow is allowed and ``T ≤ Te1``, the decision is yellow and
   ``Te1`` falls by ``T``.
#. Otherwise the decision is red and no tokens are taken.

A descriptor with colour code 3 is red in either mode, takes no tokens and is
counted. A refund adds ``T`` to the bucket that it names, capped at that
bucket's burst. A sweep step and a register meter read only refill. A restamp
step keeps both token counts and the profile index and only sets the
timestamp. A register meter write sets both token counts and the profile
index as given, with no cap. Every operation writes its meter back with the
timestamp ``now_units``.

6. Sweep and restamp
====================

6.1 Sweep
---------

A meter that no packet touches for longer than the timestamp wrap would read
a folded elapsed time. The sweep prevents this by walking all 256 × NUM_BANKS
subscribers of a direction and refilling each one. It takes every A operation
without a descriptor or register request and every B operation without a
refund or register request, and wraps at the end of the subscriber range.

At the line rate of 148.8 Mpps at least 40% of the A operations are free, so a
full pass of 2,048 subscribers takes at most 5,120 slots (20.5 µs), one
twelfth of the shortest wrap. Refunds only use B, and at most one per slot
arrives, so the bound holds with any refund load. If some span of 4,096 units
holds fewer than 256 × NUM_BANKS operations of the direction without a
descriptor, refund or register request, a meter that nothing touched in that
span reads a folded elapsed time and is under-credited, never over-credited,
since the folded value is smaller than the true one.

6.2 Restamp after a core reset
------------------------------

A core reset alone restarts the tick counter while the meter words keep their
old timestamps, which would over-credit (design review finding 9). After every
core reset the block therefore runs a restamp pass, which uses both operations
of every slot to rewrite each meter's timestamp with the current time, keeping
its tokens and profile index. The pass takes 128 × NUM_BANKS slots, 4,096
cycles at NUM_BANKS = 8. ``slot_start`` and ``*_rfd_ready`` stay low until it
ends, and register meter requests wait for it.

After power-up the meter and profile words are undefined, and software must
write every profile and every subscriber's meter before that subscriber's
traffic starts. Changing a profile's rate exponent while subscribers use it
leaves their timestamps in the old unit, so those meters must be rewritten.

7. Refund queue
===============

The queue manager offers refunds on a valid/ready link. A refund is accepted at
the end of a cycle in which both ``*_rfd_valid`` and ``*_rfd_ready`` are high.
In the next cycle its subscriber is range-checked. An invalid refund is dropped
and counted. A valid one is written into the 64-entry queue at the end of that
cycle.

The queue is read once per slot, at the end of phase 1, if it holds an entry
written at an earlier edge. The entry then moves into a head register at the
end of phase 2 and is admitted as operation B in phase 3. With an empty queue a
refund accepted at the end of cycle ``c`` is therefore admitted in cycle
``c + 7``, ``c + 6``, ``c + 5`` or ``c + 4`` when cycle ``c`` is in phase 0, 1,
2 or 3. With older refunds queued, each refund is admitted one slot after the
one before it, in acceptance order.

``*_rfd_ready`` is a registered output. It is low in reset, during the restamp
pass and in BIST mode.

While the schedule runs, ``*_rfd_ready`` follows a count of the refunds held
in the input register, the range check and the queue, so that the queue never
overflows. The count and the exact rule are defined in section 5.4 of the
interface specification.

8. Counters
===========

Each direction has ten 32-bit counters that wrap and are cleared by a core
reset. Their addresses are given in the interface specification, section
7.5.

.. table:: Counters

   =====  ===============================================================
   Index  Counts
   =====  ===============================================================
   0      green decisions
   1      yellow decisions
   2      red decisions, including invalid subscribers and colour code 3
   3      bytes of red decisions
   4      refunds applied
   5      bytes of refunds applied
   6      descriptors with an invalid subscriber
   7      refunds with an invalid subscriber, dropped
   8      misaligned descriptors
   9      descriptors with colour code 3
   =====  ===============================================================

9. Register port and clock domains
==================================

9.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk`` at 100 MHz, which is
asynchronous to the core clock. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack``
with ``reg_rdata`` valid for a read, the requester drops ``reg_req``, and the
block drops ``reg_ack``. Identification and port status are answered in the
register domain. Every other register lives in the core domain, and its access
is forwarded through a two-stage synchronizer on a request level, with address
and data crossing as held, qualified data. The completion and its read data
return the same way. Every crossing is bounded to 1 ns by ``set_max_delay``.

A register meter request runs through the pipeline as an operation, so it is
ordered with traffic like any other operation. A profile access uses the
profile RAM at the end of phase 1 or 3. Counter reads return the value at the
cycle in which the core takes the request.

9.2 Resets of one domain
------------------------

The transaction state of the register port lives in the register domain, so a
reset of one domain alone can neither repeat an access nor hand its
acknowledge to the next one. An access in flight when either reset asserts may
or may not have been executed, and is never executed twice.

.. table:: Reset cases

   ===========================  ==============================================================
   Event                        Outcome
   ===========================  ==============================================================
   core reset, port idle        Core-domain accesses complete with the aborted bit and read
                                data 0 from the reset until ``PORT_STATUS[0]`` is 0 again.
                                The port then runs the flush handshake before it forwards
                                again.
   core reset, access           The access completes with the aborted bit and is never
   forwarded                    replayed. The core holds a reset flag until the register
                                domain has acknowledged it, and until the acknowledge has
                                fallen again answers every request that it sees with an
                                aborted completion and
                                executes none. The register domain therefore sees even a
                                two-cycle reset, and no command runs on the staging that
                                the reset cleared.
   register-port reset alone    ``reg_ack`` and ``reg_rdata`` are 0 from the second cycle of
                                the reset. After
                                it, the port runs a flush handshake with the core, which
                                the core answers only when no register access is pending
                                or in its pipeline. The old access completes in the core
                                and its completion is discarded. No request is forwarded
                                and ``reg_req`` is not taken until the flush ends. A
                                request that the port took before the synchronized reset
                                acted, or that was high at the two edges before it, and
                                that stays high through the reset completes with the
                                aborted bit and is not forwarded again, so it runs at most
                                once. ``reg_ack`` rises only for
                                a request that is high at the same edge, so a request
                                dropped as the reset asserts gets no acknowledge.
   ===========================  ==============================================================

The flush handshake is needed because an access forwarded just before a
register-port reset can still be waiting in the core, for example through the
restamp pass. Without it, the completion of that access would arrive after
the reset and acknowledge the next access, which was never executed.

9.3 Test mode
-------------

``test_mode`` selects ``clk`` for the register domain through a clock
multiplexer, bypasses both reset synchronizers, forces every clock gate open
and masks every macro output to 0.

10. Memory BIST
===============

Each direction has one March C− controller at the core clock, which drives all
NUM_BANKS + 2 macros of its direction in parallel. It broadcasts a compact
command (valid, write, address, background, inversion, compare, clear), and
each macro's collar builds its own data pattern and compares its own read data
one cycle after the read. No wide data bus leaves a collar. The 64-entry refund
RAM acts only on addresses below 64, which keeps the March order.

The algorithm is ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0),
10N operations, run with a solid and a checkerboard background. With N = 256
and one operation per cycle a run takes about 5,150 cycles against the limit of
8,000. In the checkerboard background bit ``i`` of the word at address ``a`` is
``i mod 2`` XOR ``a mod 2``, inverted with the March data value.

``bist_mode`` gives the collars every macro port and stops the functional
logic. It is a static pin that may change only while ``rst_n`` is low, so no
operation is in flight when the macros change hands (design review finding 8).
A rising edge of ``bist_start`` starts a run. ``bist_done`` stays high from the
end of the run until the next start, and ``bist_fail`` shows whether any macro
failed. A sticky fail bit per macro is readable on the register port. BIST
overwrites every meter and profile word, so leaving BIST needs a core reset and
a reload.

11. Test
========

Every flop is a scan flop, stitched into 16 chains balanced to within one flop
and ordered by placement. ASAP7 scan flops have no asynchronous reset, so all
logic uses synchronous resets from reset synchronizers. ``test_mode`` is static
and may change only while both resets are low. Clock gates are explicit
instances of ``ICGx1_ASAP7_75t_L`` on every register group with an enable,
and their test enable is ``test_mode`` or ``scan_en``.

12. Floorplan and clocking
==========================

12.1 Floorplan
--------------

The die is a rectangle about twice as wide east-west as it is tall, sized from
the synthesized area at 53% starting utilization. The upstream banks form a
row along the north edge and the downstream banks a row along the south edge.
In each row the banks stand in face-to-face pairs, one mirrored, whose pins
(on M4, on the macro's west edge) share a channel of about 12 µm. The two
profile RAMs stand back to back east of the bank field, vertically centred.
The middle band between the bank rows holds the issue logic, the bank muxes,
the hazard units and the BIST controllers, with both refill datapaths at its
east end. The east strip holds the decision and refund registers and the
refund queues. The register-port logic sits in the north-east corner beside
the register pins.

12.2 Clocking
-------------

The core clock enters on the north edge. The SRAM clock pins are taken off the
tree before clock tree synthesis and hung on the register tree after it, so
that macros and flops share one insertion delay. Clock wires are estimated on
M5, the layer they route on. LVT is the primary flavour, for flops and clock
buffers, and SLVT is limited to 28% of cells.

12.3 Power grid
---------------

The grid uses the M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M8 and M9 are left to the chip. Macro supply pins on M4
join M5 straps over each macro. The chip's M8 straps of each rail are assumed
every 20 µm, which keeps the lateral drop in M7 near 0.2% and leaves most of
the 2% limit to the lower layers.

13. Sizes and margins
=====================

The figures below are derived from the requirements and the plan. Those that
rest on the abstract SRAM timing and power models are estimates.

.. table:: Derived sizes

   =============================  ================================================
   Item                           Derivation
   =============================  ================================================
   Throughput                     one descriptor and one refund per 4 ns slot per
                                  direction, 250 M/s each
   Free A operations at line      1 − 148.8 / 250 = 40.5%
   rate
   Sweep pass                     2,048 / 0.405 ≈ 5,060 slots, 20.2 µs
   Timestamp wrap                 4,096 × 64 ns × 2^k ≥ 262.1 µs
   Restamp pass                   128 × NUM_BANKS slots, 4,096 cycles at 8 banks
   BIST run                       2 × 10 × 256 operations plus control ≈ 5,150
                                  cycles, against 8,000
   Bank read path (cycle 3)       240 ps clock-to-output with 10% derate, about
                                  150 ps of wire, a 3-level mux, setup, 30 ps
                                  uncertainty, 30 ps skew and 40 ps margin, about
                                  650 ps of 1,000 ps (estimate)
   Macro area                     16 × 702.24 + 2 × 1,404.48 + 2 × 234.08 = 14,513 µm²
   =============================  ================================================
