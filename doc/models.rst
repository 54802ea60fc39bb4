.. ------------------------------------------------------------------
.. models.rst  Murphi models of the crossings, links and pipeline
.. ------------------------------------------------------------------

=====================================
Gizycko-PLCR protocol models
=====================================

Two Murphi models check the protocols of the block before its RTL is final.
The message model covers the register-port crossing between ``reg_clk`` and
``clk`` with a reset of either domain at any moment, and the descriptor and
refund links against the slot schedule. The pipeline model follows the meter
pipeline of one direction cycle by cycle and compares every result with a
serial application of the same operations. Both are explicit-state models,
checked exhaustively by Rumur at the smallest size at which operations
collide. Their rules follow the datasheet and the interface specification.
Where a model found a rule that fails, the rule adopted in the model is given
in section 6, and the failing rule stays in the model behind a constant, so
that ``make model`` shows the failure.

1. Message model
================

1.1 Register crossing
---------------------

The register side, the core side and the requester are three state machines.
The register side has the states idle, local, forward and acknowledge, and a
flush handshake that runs beside them. While the flush runs, a core-domain
access waits, and so does a read of ID or PORT_STATUS unless the core is seen
in reset. A request that is still high at the first edge after a
register-port reset is answered at once with the aborted bit. The core side
has the states wait-low, idle, busy and done. The requester runs the
four-phase handshake and starts one of three kinds of access: a read of a
register-domain address (ID, PORT_STATUS), a core-domain register answered in
the next cycle, or a meter command that waits in the core for the restamp
pass and for a free operation. At a register-port reset the requester either
drops its request or holds it through the reset, and it may start a new
access in the first ``reg_clk`` cycle after the reset ends.

Each clock edge is one rule, and the two clocks interleave with two to six
core edges per register edge. A level that crosses a domain goes through two
flops of the receiving clock. When the level changed since the last edge of
that clock, the first flop may keep its old value for one edge, which covers
metastability and pulses shorter than a clock period. Resets are events
between edges. A reset lasts at least one edge of its own domain, so a pin
pulse that the reset synchronizer misses is no event at all, and a pulse of
one core cycle is shorter than the register side's view of
``core_in_reset``. The synchronizers themselves are not reset. The address,
data and write flag of a forwarded access, and the read data and status of a
completion, are held registers without reset and are read when their level
is seen.

Every access carries an identifier that exists only in the model. It travels
with the forward level, with the held request data and with the completion,
so the model can tell which access a completion belongs to.

The checks below are assertions in the rules. A message that a state does
not expect fails one of them. The late answers of section 6, rule 2, are
expected in every state and ignored outside the one that waits for them.

.. table:: Register crossing checks

   ====================================================  ==========================================
   Check                                                 Fails when
   ====================================================  ==========================================
   completion handed to another access                   a forward takes a completion of another
                                                         access
   access executed twice                                 the core takes an access it executed
   access not answered within its bound                  an access waits more than 26 register
                                                         edges after it started or after the last
                                                         reset of either domain
   acknowledge carries another access                    the requester sees another access's data
   acknowledge without a request                         ``reg_ack`` is high while the requester
                                                         is idle
   forward and flush requests seen together              the core sees both levels high
   request forwarded during a flush                      the core takes a request while its flush
                                                         acknowledge is high
   forward pending during a flush                        the register side forwards before the
                                                         flush has ended
   no free access identifier                             the model ran out of identifiers
   ====================================================  ==========================================

No transfer is taken by a domain in reset, because both sides use
synchronous resets that override every other update. The progress bound
replaces a liveness property. The wait for the restamp pass and the wait for
a free operation are bounded to 4 register edges each, so every access must
end within a fixed number of edges unless a reset restarts it. Rumur's own
liveness check would accept an access that ends only after a later reset.

1.2 Slot and refund links
-------------------------

The second part of the message model runs on the core clock alone, one rule
per cycle. It holds the two-flop core reset synchronizer, the slot phase,
the restamp pass (one slot), ``bist_mode``, the registered ``slot_start`` and
``rfd_ready`` outputs, the descriptor input register, and the refund input
register, queue (depth 4), read stage and head register. The queue manager
offers refunds, in range or out of range, and holds each until it is taken.
``rfd_ready`` follows the interface specification's rule: it is high in
cycle c + 1 when the schedule runs in cycle c and the queue count after the
edge, plus one while ``rfd_ready`` is high, is at most depth − 1. A follower
classifier sends a descriptor four cycles after every ``slot_start`` it sees.

The checks are that no descriptor or refund is taken while the core is in
reset or in BIST mode, that a descriptor is taken only in phase 0 and is never
issued into the restamp pass, that refunds are admitted in acceptance order
at the cycles of the datasheet's admission rule (7, 6, 5 or 4 cycles after
acceptance in phase 0, 1, 2 or 3 with an empty queue), that the queue never
overflows, that an offered refund is taken within 3 cycles while the
schedule runs, and that the follower loses a descriptor only after a core
reset.

2. Pipeline model
=================

The pipeline model holds the issue register and the records of the six
operations in flight, issued every two cycles, the four-entry result history,
two meter banks with one subscriber each, and a serial shadow of the meter
words. Operation A issues in phase 1 and carries a descriptor, a register
meter write or a sweep step. Operation B issues in phase 3 and carries a
refund, a register meter write or a sweep step. Both operations of the first
slot restamp the two subscribers. A new register operation waits until the
previous one has reached cycle 9.

Each operation reads its bank at the end of cycle 2, sends its profile index
in cycle 4 (its own, or the new index of the youngest older register write to
its subscriber), samples the tick in cycle 6, takes the result of the
youngest older operation to its subscriber from the history in cycle 8 (the
RTL takes it in cycle 6, or at the end of cycle 7 for the operation two cycles
older, which gives the same result), forms its result and decision in cycle 9, and writes its bank at the end of
cycle 11. The tick advances at most twice in a run, at least 8 cycles apart.
Tokens run from 0 to 7 and timestamps wrap at 4 units. The two profiles
differ in rates, bursts, rate exponent (0 and 1) and coupling.

The shadow applies every operation alone, in issue order, at the time the
operation sampled in cycle 6. Words are tracked for subscriber 0. Subscriber
1 is traffic that occupies operations, its bank, the profile port and
history entries, which carry their subscriber. The two subscribers are
symmetric in every rule, so a fault that shows on subscriber 1 shows on
subscriber 0 with the roles exchanged. Fields of an operation that no later
stage reads are undefined, and so are history entries that no operation in
flight will read.

.. table:: Pipeline checks

   ==========================================  ==================================================
   Check                                       Fails when
   ==========================================  ==================================================
   result differs from serial application      a result word differs from the shadow's
   decision differs from serial application    a descriptor's colour differs from the shadow's
   bank differs from serial application        a bank holds another word than the shadow while
                                               nothing is in flight for it
   forwarded result more than one unit old     the forward merge would need more than one rate
   forward source missing from the history     the history no longer holds the source
   result forwarded from another subscriber    the history entry belongs to another subscriber
   bank read and written in one cycle          a bank sees a read and a write in one cycle
   ==========================================  ==================================================

The order of operations is checked through the shadow, which applies them in
issue order, and through the bank check. One write per read holds by the
fixed stage numbers. Profile reads fall in phases 0 and 2 by construction.

3. Running the models
=====================

``make model`` runs scripts/run_murphi.sh, which needs Rumur from the Debian
package ``rumur``. The fragment model/Makefile.murphi adds the targets
``model-tools``, which installs it, and ``model-murphi``, which passes
``MURPHI_THREADS`` to the script. For every run the script sets the model's constants, translates the
model with ``rumur --deadlock-detection stuck``, compiles the verifier with
``cc -std=c11 -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s
(``MURPHI_THREADS`` sets fewer). A run that must fail stops at the first error
that a thread finds. Each such run breaks a single rule, so only its own
check can fail, and its trace is close to the shortest. A run fails when its
outcome differs from the expected one, when it exceeds the limit, or when a
tool step fails. Output goes to build/murphi/RUN, where run.log holds
the verifier's report and, for a failing run, the counterexample trace. The
script ends with a line giving the number of runs passed and failed.

4. Results
==========

The table below gives the runs of scripts/run_murphi.sh on the project
machine (15 cores, shared with other work), each on 4 threads. Times are the
verifier's run alone. The whole script, with translation and compilation,
took 5 min 23 s.

.. table:: Model runs

   ======================  ==============================  ===========  ========  ===========================================
   Run                     Constants                       States       Time (s)  Outcome
   ======================  ==============================  ===========  ========  ===========================================
   register_crossing       as specified                      4,435,812      39.9  no error
   flush_answers_local     FLUSH_RULE=2                      4,550,919      41.1  no error
   slot_and_refund         SUBJECT=1                            11,240       0.2  no error
   ready_rule_planned      SUBJECT=1 READY_RULE=0               10,392       0.1  no error
   meter_pipeline          as specified                     12,794,980     100.9  no error
   no_flush                FLUSH_RULE=0                         51,025       0.3  completion handed to another access
   flush_state_planned     FLUSH_RULE=1                      2,327,189      19.5  access not answered within its bound
   wait_low_ignores        ABORT_ANSWER=0                    1,853,387      15.8  access not answered within its bound
   held_request_taken      HELD_REQUEST=0                    1,263,448       9.6  access executed twice
   same_clock_rate         RATIO_MIN=1 RATIO_MAX=1             619,368       3.7  completion handed to another access
   outputs_late_clear      SUBJECT=1 EARLY_CLEAR=0                 132       0.0  refund or descriptor accepted while the
                                                                                  core is in reset
   bist_pin_early          SUBJECT=1 BIST_RULE=0                   129       0.0  descriptor issued while the schedule is
                                                                                  stopped, or refund accepted in BIST mode
   history_three           HISTORY=3                           191,260       0.6  result differs from serial application
   write_in_cycle_12       WRITE_CYCLE=12                       60,128       0.2  bank read and written in one cycle
   no_profile_forward      PROFILE_FORWARD=0                   236,595       0.9  result differs from serial application
   tick_every_7            TICK_GAP=7                        1,630,894       8.0  forwarded result more than one unit old
   write_keeps_stamp       WRITE_STAMPS_NOW=0                  287,568       1.1  forwarded result more than one unit old
   ======================  ==============================  ===========  ========  ===========================================

For a run that must fail, the states are those explored until a thread found
the error, and they vary from run to run. The run same_clock_rate also raises
ACCESS_LIMIT to 60, so that its failure is the misattributed completion and
not the progress bound.

The pipeline model first ran with both subscribers tracked, descriptor
colours and lengths, two refund lengths, register reads and either profile
on both subscribers at the start. It passed 65 million states in 15 min
without ending and was cut as section 7 states. In the message model the
longest access took 26 register edges (the run fails with a bound of 25),
the longest wait of an offered refund was 3 cycles (it fails with 2), and
three access identifiers were never exhausted.

Each check that no constant reaches was also seen to fail once on a model
edited by hand: an acknowledge with another identifier, ``reg_ack`` kept
through a register reset, a forward during the flush with and without the
register-side check, a core that never drops its flush acknowledge, a
last-in first-out refund queue, ``rfd_ready`` without its limit or one
entry looser than the interface rule, a head register that is never loaded,
``rfd_ready`` during a two-slot restamp pass, ``slot_start`` in phase 2, in
BIST mode or in the restamp pass, a reversed admission table, a five-cycle
slot, one access identifier, history entries dropped one operation early, a
hazard compare that ignores the subscriber, a changed decision colour and a
lost bank write. Each failed on its own check.

5. Counterexamples and cases
============================

Each counterexample is kept as a case in tests/cases/ for the testbench, in
the format of section 8. The first table lists rules, as first planned or
left open, that the models showed to fail.

.. table:: Counterexamples against planned rules

   ===================  ==============================================================  ====================================
   Run                  Cause                                                           Case
   ===================  ==============================================================  ====================================
   no_flush             Without the flush, an access forwarded just before a register   reg_reset_stale_completion.case,
                        reset completes after it, while the next access is forwarded,   reg_reset_during_restamp.case
                        and acknowledges it. The shortest trace needs no restamp wait,
                        because the completion is still in the first synchronizer
                        stage when the register side checks ``core_done`` low.
   flush_state_planned  With the flush as a state that takes no request, a register     port_status_in_core_reset.case
                        reset while ``rst_n`` is held low leaves even ID and
                        PORT_STATUS unanswered until the core leaves reset.
   wait_low_ignores     A core that ignores a request after its reset until it falls    short_core_reset_forward.case
                        never answers an access forwarded across a core reset too
                        short for the register side to see.
   held_request_taken   Without the held-request rule, a request held high through a    reg_req_held_through_reset.case
                        register reset is forwarded again and executed twice.
   same_clock_rate      With equal clock rates the core misses a one-edge flush         none (section 6, rule 4)
                        request and the flush ends on an old acknowledge.
   outputs_late_clear   ``slot_start`` and ``rfd_ready`` keep their value in the first  outputs_in_first_reset_cycle.case
                        cycle of the synchronized reset, and a transfer taken then is
                        lost.
   bist_pin_early       ``bist_mode`` rising as ``rst_n`` falls reaches the logic two   bist_mode_with_reset.case
                        cycles before the reset, and a descriptor taken in that slot
                        is issued in BIST mode.
   ===================  ==============================================================  ====================================

The message model found two more faults while it was written. Both come from
a core reset of one or two cycles that lands within the synchronizer latency
after a request level has fallen, so the core answers a request that has
already been answered.

.. table:: Counterexamples found during modelling

   ==========================================  =============================================  ==================================
   Finding                                     Rule adopted                                   Case
   ==========================================  =============================================  ==================================
   A second flush acknowledge arrives after    A flush acknowledge is taken only while the    short_core_reset_in_flush.case
   the flush has ended, also while the next    flush waits for it
   access is forwarded
   A second, aborted completion arrives in     A completion is taken only in the forward      short_core_reset_after_ack.case
   the acknowledge or idle state               state, and a forward waits for ``core_done``
                                               seen low
   ==========================================  =============================================  ==================================

Each pipeline run that must fail breaks one planned rule, which shows that
the rule is needed. Three of their traces are directed tests.

.. table:: Pipeline counterexamples

   ==================  =================================================================  ==================================
   Run                 Trace                                                              Case
   ==================  =================================================================  ==================================
   history_three       A descriptor 8 cycles after the restamp of its subscriber reads    restamp_forward_distance_8.case
                       the word from before the core reset.
   no_profile_forward  A refund 2 cycles after a meter write that changes the profile     meter_write_profile_forward.case
                       caps at the old profile's bursts.
   write_keeps_stamp   A meter write keeps an old stamp, and the refund 2 cycles later,   meter_write_stamp_forward.case
                       across a tick, needs two units of credit.
   tick_every_7        Two ticks 7 cycles apart fall between an operation's cycle 6 and   none, ticks are 64 cycles apart
                       that of one 8 cycles younger.
   write_in_cycle_12   A write in cycle 12 meets the read of the operation 10 cycles      none, the stage count is fixed
                       younger.
   ==================  =================================================================  ==================================

6. Decisions for the specification
==================================

The models depend on the rules below. Rules 2, 4, 11 and 13 are not yet
stated in the datasheet or the interface specification, or differ from them.

#. While the flush handshake runs, core-domain accesses wait. While the
   register side sees the core in reset, it answers ID and PORT_STATUS and
   completes core-domain accesses at once with the aborted bit, as the
   interface specification states (run register_crossing). The flush as a
   state that takes no request at all fails (flush_state_planned). A flush
   that waits behind a meter command has no time bound under full load
   (rule 13), and ID and PORT_STATUS wait with it. Answering them during the
   flush as well also passes (flush_answers_local) and is the safer rule.
#. A completion is taken only while an access is forwarded, and a flush
   acknowledge only while the flush waits for it. Both are ignored in every
   other state, because after a short core reset the core answers, as
   aborted, a request whose fall is still in its synchronizer. The register
   side forwards only after it has seen ``core_done`` low. Waiting for the flush acknowledge to fall is not needed
   for safety, and it is kept to close the handshake.
#. After its reset the core answers a request that is still high with an
   aborted completion and does not execute it. The architecture plan's rule
   (section 7), to ignore the request until it falls, hangs an access when
   the reset is too short for the register side to see. The RTL holds the
   core in wait-low for longer than the model does: it sets a reset flag at
   every core reset, shows it in ``PORT_STATUS[0]`` and executes no request
   until the register side has acknowledged the flag through both
   synchronizers. The model has no check that an access answered as aborted
   never runs, nor that the register side sees every core reset. In an RTL
   whose core leaves wait-low after one edge, a request forwarded just before
   a short reset ends is still low in the core's synchronizer there, is taken
   as new afterwards and runs on the staging that the reset cleared, while
   the register side has answered it as aborted.
#. The crossing needs the core clock at least twice as fast as the register
   clock. The block runs it at 10 times. Register traffic in ``test_mode``,
   where both domains run on ``clk``, is not covered.
#. A request still high at the first ``reg_clk`` edge after a register-port
   reset is answered at once with the aborted bit and is not forwarded. A
   requester may drop its request in the reset or hold it, and may start a
   new access in the first cycle after the reset. The RTL raises ``reg_ack``
   only for a request that is high at the same edge, so a request dropped in
   the reset gets no acknowledge and leaves the port to the flush. It narrows
   this rule to a request that is high at the edge before the synchronized
   reset starts and at every edge of that reset, and that was high at the
   edge before that as well or that the port had already taken. The port
   takes requests until the synchronized reset acts, so a request first taken
   at the last edge before it has been forwarded and may have run
   (reg_reset_request_taken.case). A request
   that is low at some edge of the synchronized reset is a new access, which
   waits for the flush and is then served, so an access raised in the first
   cycle after ``reg_rst_n`` rises is not lost to the synchronizer delay. The model keeps
   the wider rule and does not check the narrower one.
#. The held request data (address, data, write flag) have no reset and change
   only when a new request is forwarded. The core may take a request whose
   level was still in its synchronizer when ``reg_rst_n`` asserted.
#. The completion's read data and status have no reset and stay stable while
   ``core_done`` is high.
#. ``slot_start`` and ``*_rfd_ready`` must be low in every cycle in which the
   core is in reset. The model clears them from the first stage of the core
   reset synchronizer. The RTL takes the core reset one register after the
   synchronizer and clears them, and ``*_dec_valid``, from its last stage, one
   cycle ahead of the reset, which is the model's timing relative to the reset without logic on
   a synchronizer's first stage.
#. ``bist_mode`` changes only while ``rst_n`` is low and has been sampled low
   by two edges of ``clk`` (three in the RTL, whose core reset is one register
   after the synchronizer), and not in the cycle in which ``rst_n`` rises.
#. The interface specification's ready rule (queue count plus the ready
   itself at most 63) never overflows the queue, and one entry looser does.
   The first planned rule (at most 62 held after the edge) is also safe
   (ready_rule_planned). While the schedule runs, an offered refund waits at
   most 3 cycles for ``rfd_ready``.
#. The forward merge adds at most one rate only while the tick advances at
   most once in 8 core cycles. It advances every 64. Every operation must
   sample the tick in the same operation cycle, wherever stages 6 to 8 are
   placed.
#. A register meter write stamps the current time in its new profile's unit
   and forwards its new profile index to cycle 4 of younger operations. The
   result history has four entries. No stage may be added between the bank
   read and the bank write.
#. A register meter access completes only when an operation is free. Under
   full load on both A and B it waits until the load drops, so its
   completion time has no bound. The model bounds this wait.
#. After an access starts, and after a reset of either domain, the model ends
   every access within 26 register edges, counting a wait for the restamp
   pass and a wait for a free operation of at most 4 register edges each.
   At NUM_BANKS = 8 the restamp pass lasts 4,096 core cycles, about 410
   register cycles, which adds directly to an access that waits behind it.
#. The restamp pass gives operation A of restamp slot ``i`` subscriber ``2i``
   and operation B subscriber ``2i + 1``, as the interface specification
   states. The case restamp_forward_distance_8.case depends on this order.

7. What the models leave out
============================

The message model has one direction and one requester. It has no register
map beyond the three kinds of access, no rejected status, no profile access
timing, no counters and no BIST run. The restamp pass and the wait for a free
operation are bounded waits, not the pipeline. The refund queue is 4 deep,
and refund and descriptor contents are not modelled. The register crossing
runs at two to six core edges per register edge and was not checked at the
real ratio of 10, which would multiply the states without adding behaviour.
``test_mode`` clocking is left out.

The pipeline model has one direction, two subscribers and two profiles, and
tracks the words of one subscriber. To finish within 5 minutes it leaves out
colour-aware profiles, colour code 3, descriptor lengths other than one
token unit, refund lengths other than one unit, register meter reads (the
same datapath as a sweep step, with its result returned), invalid
subscribers, profile writes while subscribers use the profile, and a core
reset in the middle of a run. The start state is the cycle after a core
reset with an empty pipeline and a meter word of 1 and 1 tokens, any
timestamp and either profile. Time advances by two ticks at most, tokens stay
within 0 to 7 and timestamps wrap at 4 units. The decision latency, the
refund queue and the counters are not modelled.

8. Case file format
===================

A case file is plain text with one statement per line and ``#`` comments.
The register-port and link cases give times in ns from the start of the case
(``clk`` at 1 ns, ``reg_clk`` at 10 ns). A pin event at time T is applied
just after the clock edge at T, so the edge at T + 1 ns is the first to
sample it. The pipeline cases count slots and cycles instead, with slot K
beginning in cycle 4K after a phase-0 cycle that the case names, and reuse
the ``profile``, ``meter``, ``desc`` and ``expect DIR HANDLE COLOUR`` lines of
the reference-model cases.

.. table:: Case statements

   ==================================================  ==============================================================
   Statement                                           Meaning
   ==================================================  ==============================================================
   ``case NAME``, ``run RUN``                          case name, and the model run of section 4 that gave the trace
   ``clock NAME PERIOD``                               clock period in ns
   ``at T pin NAME VALUE``                             drive a pin at time T
   ``at T access NAME read ADDR``                      the requester starts a read at the first ``reg_clk`` edge at or
                                                       after T, and waits for its end before its next access
   ``at T access NAME write ADDR DATA [hold]``         the same for a write; ``hold`` keeps ``reg_req`` high through a
                                                       register-port reset
   ``at T desc|refund ... every slot|cycle``           a stream of descriptors or refunds from T
   ``poll T read ADDR until bitI V``                   repeated reads from T until bit I reads V
   ``sweep VAR V1 V2 ...``                             replay the case once for each value of VAR
   ``reset core T``                                    ``rst_n`` low for 10 cycles from T
   ``regop K A|B write DIR SUB C E P [stamp S]``       register meter write (committed C and excess E tokens, profile
                                                       P, timestamp field S) issued as operation A or B of slot K
   ``admit K B refund DIR SUB LENGTH BUCKET``          a refund admitted as operation B of slot K
   ``quiet tick C1 C2``, ``boundary tick C``           no tick boundary between cycles C1 and C2; the tick advances
                                                       between cycles C − 1 and C
   ``expect NAME ack within N reg_clk [after EVENT]``  ``reg_ack`` of the access rises within N cycles of its
                                                       ``reg_req``, or of the event named
   ``expect NAME data V``, ``data bitI V``             read data of the access, whole or one bit
   ``expect NAME aborted V``                           PORT_STATUS bit 1 read right after the access
   ``expect NAME either ... or ...``                   one of two outcomes
   ``expect NAME not-before T``, ``expect NAME none``  no acknowledge before T, or none at all
   ``expect PIN V from T1 to T2``                      the output holds V in every cycle from T1 to T2
   ``expect meter DIR SUB C E P``                      meter word read back after the case
   ``illegal TEXT``, ``legal``                         the stimulus above breaks a port rule and the testbench's
                                                       assertion must flag it; ``legal`` starts a legal part
   ==================================================  ==============================================================

Times are sums of products of numbers and these names: ``NAME.req`` (``reg_req`` of
access NAME rises), ``NAME.done`` (its handshake has ended), ``first_slot``
(the first ``slot_start`` cycle after the latest release of ``rst_n``),
``restamp_end`` (the first ``slot_start`` after the reset under test),
``end`` (end of the case), ``NUM_BANKS``, ``K`` (a slot that the testbench
chooses), and the subscribers ``LAST_A`` = 256 × NUM_BANKS − 2 and ``LAST_B``
= 256 × NUM_BANKS − 1.
