.. ------------------------------------------------------------------
.. interface.rst  Gizycko-PLCR ports, protocols and register map
.. ------------------------------------------------------------------

======================================
Gizycko-PLCR interface specification
======================================

1. Description
==============

Gizycko-PLCR meets its neighbours on four edges. The classifier sends at most
one descriptor per direction and slot on the west edge, timed by
``slot_start``. The queue manager on the east edge receives one decision per
accepted descriptor and returns drop refunds on a valid/ready link. The
register port on the north edge loads profiles and meters and reads counters
and BIST results, and the south edge carries scan and memory BIST. The
upstream (``us_``) and downstream (``ds_``) paths are identical and
independent. They share only the clocks, the slot phase and the register port.

Cycles are cycles of the core clock ``clk`` unless they are named as
``reg_clk`` cycles. A signal is sampled "in cycle c" at the rising edge that
ends cycle c. The phase of a cycle is its position in the four-cycle slot, and
phase 0 is a cycle in which ``slot_start`` is high. An operation is admitted
to the meter pipeline in its issue cycle, which is the phase-1 cycle of the
slot for operation A and the phase-3 cycle for operation B. The meter
arithmetic, the colour rules and the pipeline stages are given in the
datasheet, sections 4 and 5. The rules below hold for NUM_BANKS from 6 to 10,
and the figures are given for the planned 8.

2. Ports
========

2.1 Port list
-------------

The table below lists every port of the top module ``plcr``. The budget is the
external input or output delay in the ``func`` and ``bist`` modes, counted
from the mean arrival of the named clock at the port registers.

.. table:: Ports

   ==============================================  ===  =====  =====  =======  ====================
   Port                                            Dir  Width  Edge   Clock    Budget
   ==============================================  ===  =====  =====  =======  ====================
   ``clk``                                         in   1      north  none     core clock
   ``rst_n``                                       in   1      north  none     asynchronous
   ``reg_clk``                                     in   1      north  none     register-port clock
   ``reg_rst_n``                                   in   1      north  none     asynchronous
   ``slot_start``                                  out  1      west   clk      output 450 ps
   ``us_desc_valid``, ``ds_desc_valid``            in   1      west   clk      input 400 ps
   ``us_desc_subscriber``, ``ds_desc_subscriber``  in   12     west   clk      input 400 ps
   ``us_desc_length``, ``ds_desc_length``          in   14     west   clk      input 400 ps
   ``us_desc_color``, ``ds_desc_color``            in   2      west   clk      input 400 ps
   ``us_desc_handle``, ``ds_desc_handle``          in   16     west   clk      input 400 ps
   ``us_dec_valid``, ``ds_dec_valid``              out  1      east   clk      output 450 ps
   ``us_dec_handle``, ``ds_dec_handle``            out  16     east   clk      output 450 ps
   ``us_dec_color``, ``ds_dec_color``              out  2      east   clk      output 450 ps
   ``us_rfd_valid``, ``ds_rfd_valid``              in   1      east   clk      input 550 ps
   ``us_rfd_subscriber``, ``ds_rfd_subscriber``    in   12     east   clk      input 550 ps
   ``us_rfd_length``, ``ds_rfd_length``            in   14     east   clk      input 550 ps
   ``us_rfd_bucket``, ``ds_rfd_bucket``            in   1      east   clk      input 550 ps
   ``us_rfd_ready``, ``ds_rfd_ready``              out  1      east   clk      output 500 ps
   ``reg_req``                                     in   1      north  reg_clk  input 4 ns
   ``reg_we``                                      in   1      north  reg_clk  input 4 ns
   ``reg_addr``                                    in   12     north  reg_clk  input 4 ns
   ``reg_wdata``                                   in   32     north  reg_clk  input 4 ns
   ``reg_ack``                                     out  1      north  reg_clk  output 4 ns
   ``reg_rdata``                                   out  32     north  reg_clk  output 4 ns
   ``scan_en``                                     in   1      south  clk      input 500 ps
   ``test_mode``                                   in   1      south  clk      input 500 ps
   ``scan_in``                                     in   16     south  clk      input 500 ps
   ``scan_out``                                    out  16     south  clk      output 500 ps
   ``bist_mode``                                   in   1      south  clk      input 500 ps
   ``bist_start``                                  in   1      south  clk      input 500 ps
   ``bist_done``                                   out  1      south  clk      output 500 ps
   ``bist_fail``                                   out  1      south  clk      output 500 ps
   ==============================================  ===  =====  =====  =======  ====================

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries a
load of 4 fF. The scan and BIST budgets are 50% of the clock of the mode. A
``scan_in`` bit whose chain begins on register-port flops (the chain order
file of the hand-off names them) drives only flops that run on ``reg_clk``
outside shift, so in the functional and BIST modes it is timed against
``reg_clk``, with 5 ns, and the other bits against ``clk``. In
the ``shift`` mode the only clock is ``clk`` at 10 ns, the register port runs
on it, and every port, the resets included, has 5 ns each way. In the other
modes ``rst_n`` and ``reg_rst_n`` are bounded by a maximum delay of 1 ns to the
first flop of their synchronizers.

2.2 Codes
---------

The colour and bucket fields use the codes below.

.. table:: Field codes

   ==================================  =====  =====================================
   Field                               Code   Meaning
   ==================================  =====  =====================================
   ``*_desc_color``, ``*_dec_color``   0      green
   ``*_desc_color``, ``*_dec_color``   1      yellow
   ``*_desc_color``, ``*_dec_color``   2      red
   ``*_desc_color``                    3      invalid, handled as red (section 4.3)
   ``*_rfd_bucket``                    0      committed tokens
   ``*_rfd_bucket``                    1      excess tokens
   ==================================  =====  =====================================

A decision never carries code 3.

2.3 Static pins
---------------

``bist_mode`` may change only while ``rst_n`` is low and has been sampled low
by three edges of ``clk``, and ``test_mode`` only while both ``rst_n`` and
``reg_rst_n`` are low. ``scan_en`` and ``test_mode``
are low in the ``func`` and ``bist`` modes. In the RTL ``scan_out`` is held at
0, and the 16 chains are stitched at placement.

3. Clocks, resets and slot reference
====================================

3.1 Clocks
----------

The two clocks are listed below.

.. table:: Clocks

   ===========  ============================  ==========================================
   Clock        Frequency                     Logic clocked
   ===========  ============================  ==========================================
   ``clk``      1.0 GHz, 100 MHz in shift     both directions, BIST, core register side
   ``reg_clk``  100 MHz, asynchronous         register port (``clk`` in ``test_mode``)
   ===========  ============================  ==========================================

3.2 Resets
----------

Both resets are active low. Each pin passes through a two-flop synchronizer on
its own domain's clock. The register-port reset takes effect, and ends, two or
three ``reg_clk`` edges after ``reg_rst_n`` moves. The core reset is taken one
register later, three or four ``clk`` edges after ``rst_n`` moves, and
``slot_start``, ``*_dec_valid`` and ``*_rfd_ready`` are cleared one edge ahead
of it, so they are low in every cycle of the core reset. A reset pulse must hold the pin
low for at least two cycles of the domain's clock. ``test_mode`` bypasses both
synchronizers.

The table below gives the effect of each reset alone.

.. table:: Effect of one reset

   ==================  ==========================================================  ===========================================
   Reset pin           Its own domain                                              Seen from the other domain
   ==================  ==========================================================  ===========================================
   ``rst_n``           Clears the slot phase, the tick counter, the pipelines,     ``PORT_STATUS[0]`` reads 1 and core-domain
                       the refund queues, the counters, the core-domain            accesses complete with the aborted bit
                       registers and the BIST state. Operations in flight are      (section 6.4).
                       abandoned, decisions not yet at the pins are never sent
                       and accepted refunds not yet applied are discarded.
                       ``slot_start``, ``*_dec_valid`` and ``*_rfd_ready`` are
                       low. Meter banks and profile RAMs keep their contents.
                       A restamp pass follows the reset (section 3.3).
   ``reg_rst_n``       ``reg_ack`` and ``reg_rdata`` are 0 from the second cycle   Traffic continues. A register access pending
                       of the reset, ``PORT_STATUS[2:1]`` is cleared and no        in the core completes there and its
                       request is taken. A flush handshake follows the reset       completion is discarded.
                       (section 6.4).
   ==================  ==========================================================  ===========================================

A refund accepted after ``rst_n`` falls and before the core reset takes
effect is discarded with the rest of the queue, like every accepted refund not
yet applied.

A meter whose operation was in flight when a core reset took effect holds the
result of the operations admitted before some point, in admission order, so
its tokens are not known outside the block. Software rewrites such a meter
before its traffic resumes.

3.3 Slot reference, restamp pass and tick
-----------------------------------------

Slot 0 begins in the first cycle after the core reset ends, and that cycle is
phase 0. The restamp pass takes both operations of slots 0 to
128 × NUM_BANKS − 1 in both directions. Its pointer starts at subscriber 0
after every core reset and advances by one at each operation, A before B, so
that slot j restamps subscribers 2j and 2j + 1. The pass leaves the sweep
pointer at 0, where the first sweep step starts.

``slot_start`` is a registered output. It is high in every phase-0 cycle in
which the slot schedule runs, and low in every other cycle. The schedule runs
from the first cycle of slot 128 × NUM_BANKS, which is 512 × NUM_BANKS cycles
(4,096 at NUM_BANKS = 8) after the first cycle out of reset, until the next
core reset. It never runs in BIST mode.

The 27-bit tick counter reads 0 in the first cycle out of reset and advances at
the end of every 64th cycle, so in cycle r + n, where r is the first cycle out
of reset, it holds n / 64 rounded down. The first ``slot_start`` falls in the
first cycle of tick 8 × NUM_BANKS, so a checker can take the tick count from
``slot_start``. An operation samples the tick counter in its cycle 6.

4. Descriptors and decisions
============================

4.1 Acceptance
--------------

A descriptor is accepted when ``*_desc_valid`` is high in a cycle in which
``slot_start`` is high. Its subscriber, length, colour and handle are sampled
in that cycle only, and it is admitted as operation A in the next cycle. There
is no backpressure.

A valid in any other cycle is dropped and counted as misaligned. This includes
a valid in phase 1, 2 or 3, a valid before the first ``slot_start``, and a
valid in any phase during the restamp pass. A valid is neither accepted nor
counted while the core is in reset or in BIST mode.

4.2 Decision timing
-------------------

A descriptor accepted in cycle c gives its decision in cycle c + 10, a phase-2
cycle. In that cycle ``*_dec_valid`` is high, ``*_dec_handle`` carries the
descriptor's handle and ``*_dec_color`` its colour. In every other cycle the
three outputs are 0. The latency is the same for every accepted descriptor,
whatever its subscriber, length or colour code, and decisions leave in the
order of their descriptors.

4.3 Outcomes
------------

The outcome of each kind of descriptor and the counters that it advances are
listed below. Counter indices are those of section 7.5.

.. table:: Descriptor outcomes

   ======================================  ==========  ===============================  ==========
   Descriptor                              Decision    Meter                            Counters
   ======================================  ==========  ===============================  ==========
   valid subscriber, green                 0           refilled, committed debited      0
   valid subscriber, yellow                1           refilled, excess debited         1
   valid subscriber, red                   2           refilled, no debit               2, 3
   valid subscriber, colour code 3         2           refilled, no debit               2, 3, 9
   invalid subscriber, colour 0 to 2       2           no access                        2, 3, 6
   invalid subscriber, colour code 3       2           no access                        2, 3, 6, 9
   misaligned                              none        no access                        8
   ======================================  ==========  ===============================  ==========

Counter 3 adds the length field, in bytes, of every red decision, whatever
made it red. A subscriber is invalid at or above 256 × NUM_BANKS.

5. Refunds
==========

5.1 Handshake
-------------

A refund is accepted in cycle c when ``*_rfd_valid`` and ``*_rfd_ready`` are
both high in cycle c. Its subscriber, length and bucket are sampled in that
cycle only. The block places no rule on ``*_rfd_valid`` or the fields in a
cycle in which ``*_rfd_ready`` is low, and nothing is taken in such a cycle.

5.2 Range check and queue
-------------------------

In cycle c + 1 the subscriber is range-checked. A refund with a subscriber at
or above 256 × NUM_BANKS is dropped there and counted in counter 7, and it
takes no queue entry. A valid refund is written into the 64-entry queue at the
end of cycle c + 1. The queue is read at most once per slot, at the end of the
phase-1 cycle, and only if it holds an entry written at an earlier edge. The
entry read moves into the head register at the end of the phase-2 cycle and is
admitted as operation B in the phase-3 cycle.

5.3 Admission cycle
-------------------

The table below gives the admission cycle of a refund accepted in cycle c
that finds the queue and the head register empty.

.. table:: Admission with an empty queue

   ===========  ===========  ===========  ===============  ==========
   Phase of c   Queue write  Queue read   Head register    Admitted
   ===========  ===========  ===========  ===============  ==========
   0            end of c+1   end of c+5   end of c+6       c+7
   1            end of c+1   end of c+4   end of c+5       c+6
   2            end of c+1   end of c+3   end of c+4       c+5
   3            end of c+1   end of c+2   end of c+3       c+4
   ===========  ===========  ===========  ===============  ==========

A refund accepted in slot s with an empty queue is therefore admitted by
operation B of slot s + 1. In general, let E(n) be the cycle from the table
for the n-th valid refund in acceptance order. It is admitted in cycle
T(n) = max(E(n), T(n − 1) + 4), so with a backlog the refunds are admitted one
slot apart in acceptance order. Its credit is applied in cycle T(n) + 8 (op
cycle 9), and counters 4 and 5 are updated at the end of cycle T(n) + 9.

5.4 Ready rule
--------------

``*_rfd_ready`` is a registered output. It is high in cycle c + 1 if and only
if the slot schedule runs in cycle c and Q(c) + R(c) is at most 63. Q(c) is the
number of valid refunds written into the queue up to and including the end of
cycle c, less those read from it by the end of cycle c. R(c) is 1 when
``*_rfd_ready`` is high in cycle c, whether or not a refund is offered then,
because the refund at the pins in cycle c is not yet registered when the next
ready is computed. A refund dropped by the range check is never counted in Q.
The queue therefore never holds more than 64 entries.

``*_rfd_ready`` is low in reset, during the restamp pass and in BIST mode, and
it first rises in the cycle after the first ``slot_start``. At one refund per
slot the count stays far below the limit, so the link sustains one refund
every four cycles. With refunds offered in every cycle the queue fills, and
``*_rfd_ready`` then admits one refund per slot.

6. Register port
================

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``, and every input
is sampled directly on that clock:

#. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them until it samples ``reg_ack``
   high.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from that
   edge for as long as ``reg_ack`` stays high.
#. The requester drops ``reg_req``.
#. The block drops ``reg_ack``. The requester may then raise ``reg_req`` for
   the next access.

The block raises ``reg_ack`` only for a request that it has sampled high, and
drops it only after it has sampled ``reg_req`` low. After a write,
``reg_rdata`` carries no defined value. An access is executed at most once, and
its completion answers no other access.

6.2 Local and forwarded accesses
--------------------------------

``ID`` and ``PORT_STATUS`` are answered in the register domain without the
core. Every other address is forwarded to the core. The request level crosses
through a two-flop synchronizer, with the write flag, address and data held
stable beside it, and the completion and its read data return the same way.
Each crossing is bounded to 1 ns. A read or write of a core-domain register
completes as soon as the core has taken it. A command on ``MTR_CMD`` completes
once the result of its pipeline operation is registered (op cycle 9), and a
command on ``PRF_CMD`` once its profile RAM access is done. A rejected command
completes at once. The latency of a forwarded access is therefore not fixed,
and a meter command at full load waits until a slot has a free operation.

6.3 Access status
-----------------

``PORT_STATUS[1]`` (aborted) and ``PORT_STATUS[2]`` (rejected) describe the
most recent access other than a read of ``PORT_STATUS`` itself. An aborted
access may or may not have been executed, is never executed twice and, for a
read, returns 0. A rejected command was not executed. Every other access clears
both bits.

6.4 Resets and the flush handshake
----------------------------------

The core sets a reset flag at every core reset and holds it until the
register side has seen the flag through its two-flop synchronizer and the
acknowledge has come back through the core's. ``PORT_STATUS[0]`` shows the
flag as the register side sees it, so it rises for every core reset, however
short, up to three ``reg_clk`` cycles after the reset takes effect. The flag
clears one ``clk`` cycle after the reset ends, or later when the acknowledge
arrives later, and ``PORT_STATUS[0]`` falls up to three ``reg_clk`` cycles
after that. Until the acknowledge has fallen again the core executes no
request and answers one that it sees high as aborted. After every
register-port reset, and after every core reset, the register side runs a
flush handshake before it forwards another request. It raises a flush
request once ``PORT_STATUS[0]`` is 0 again. The core answers only when no register access is
pending in it or in its pipeline, and the handshake ends when the register
side sees the answer fall again. A meter command that waits for an operation, for example
through the restamp pass, holds the flush until it completes.

The outcome of an access depends on the state that the register side sees, as
listed below.

.. table:: Access outcome by state

   ===========================================  =====================  ===================================================
   State seen by the register side              ``ID``, status         Core-domain address
   ===========================================  =====================  ===================================================
   register-port reset active                   not taken              not taken, ``reg_ack`` 0 from the second cycle of
                                                                       the reset
   flush handshake running                      waits for the flush    waits for the flush
   core reset flag (``PORT_STATUS[0]`` = 1)     answered               completed at once, aborted, read data 0
   otherwise                                    answered               forwarded and executed
   ===========================================  =====================  ===================================================

The cases at the edges of each reset are these:

* An access forwarded when a core reset takes effect completes with the
  aborted bit and read data 0 and is never replayed. A completion that the
  core raised before the reset is kept. A command raised before or during a
  core reset therefore either runs before the reset on the data staged before
  it, or completes with the aborted bit and does not run after the reset.
* An access raised while the register side still sees the core in reset
  completes with the aborted bit, even just after ``rst_n`` has risen. One
  raised after the register side has seen the core leave reset waits for the
  flush and then completes normally.
* An access raised in the first ``reg_clk`` cycle after a register-port reset
  ends waits for the flush and then completes normally.
* The register side takes requests until the synchronized reset takes
  effect, two or three ``reg_clk`` edges after ``reg_rst_n`` falls. A request
  that is high at the edge before the synchronized reset and at every edge of
  it belongs to the access that the reset interrupted if the register side
  had already taken it or if it was high at the edge before that as well. It
  completes at once with the aborted bit and is not forwarded again, so it
  runs at most once. A request raised before the fall, or in the first
  ``reg_clk`` cycle after it, and held until the reset ends is such a
  request. Every other request is a new access, which waits for the flush and
  then completes normally; among them is every request that is low at the
  third ``reg_clk`` edge after the fall or at a later edge of the reset.
* A register-port reset alone leaves an access pending in the core to finish
  there. Its completion is discarded, and the flush keeps it from answering
  the next access.

7. Register map
===============

7.1 Summary
-----------

Addresses are 12-bit word addresses and every register is 32 bits wide. The
access types are RO (read only, writes ignored), RW, and CMD (a write executes
a command, and a read returns the last command written, executed or rejected).
Unused bits read 0. Addresses not listed read 0 and ignore writes, and neither
is rejected. A core reset sets every core-domain register to the value below,
and a register-port reset clears ``PORT_STATUS[2:1]``.

.. table:: Register map

   ==============  ====================  ======  ==============  ========
   Address         Name                  Access  Reset value     Domain
   ==============  ====================  ======  ==============  ========
   0x000           ``ID``                RO      0x504C4352      register
   0x001           ``PORT_STATUS``       RO      section 7.2     register
   0x004           ``CORE_STATUS``       RO      section 7.2     core
   0x008           ``BIST_STATUS``       RO      0               core
   0x009           ``BIST_FAIL``         RO      0               core
   0x010 to 0x012  ``PRF_DATA0`` to 2    RW      0               core
   0x013           ``PRF_DATA3``         RO      0               core
   0x014           ``PRF_CMD``           CMD     0               core
   0x018           ``MTR_DATA0``         RW      0               core
   0x019           ``MTR_DATA1``         RW      0               core
   0x01A           ``MTR_DATA2``         RW      0               core
   0x01B           ``MTR_CMD``           CMD     0               core
   0x100 to 0x109  upstream counters     RO      0               core
   0x200 to 0x209  downstream counters   RO      0               core
   ==============  ====================  ======  ==============  ========

``ID`` holds the ASCII characters "PLCR".

7.2 Status registers
--------------------

``PORT_STATUS`` has the fields below. After a register-port reset bits 2:1
read 0.

.. table:: PORT_STATUS (0x001)

   ======  =============  =====================================================
   Bits    Field          Description
   ======  =============  =====================================================
   0       core_reset     1 while the register side sees the core reset flag
                          (6.4)
   1       aborted        previous access aborted by a core reset
   2       rejected       previous command rejected
   ======  =============  =====================================================

``CORE_STATUS`` has the fields below. At NUM_BANKS = 8 it reads 0x0801 during
the restamp pass, 0x0804 while the schedule runs and 0x0802 in BIST mode.

.. table:: CORE_STATUS (0x004)

   ======  ==============  ====================================================
   Bits    Field           Description
   ======  ==============  ====================================================
   0       restamp         1 during the restamp pass
   1       bist_mode       the ``bist_mode`` pin
   2       running         1 while the slot schedule runs
   15:8    num_banks       NUM_BANKS
   ======  ==============  ====================================================

7.3 Profile access
------------------

The profile word of the datasheet, section 5.1, is staged in ``PRF_DATA0`` to
``PRF_DATA2`` as shown below. Bits 127:90 of the profile word are zero, so
``PRF_DATA2[31:26]`` and ``PRF_DATA3`` are not stored and read 0.

.. table:: Profile staging

   =============  ======  =================  ================================
   Register       Bits    Profile word bits  Field
   =============  ======  =================  ================================
   ``PRF_DATA0``  23:0    23:0               committed rate ``CR``
   ``PRF_DATA0``  31:24   31:24              excess rate ``ER[7:0]``
   ``PRF_DATA1``  15:0    47:32              excess rate ``ER[23:8]``
   ``PRF_DATA1``  19:16   51:48              rate exponent ``k``
   ``PRF_DATA1``  31:20   63:52              committed burst ``CBS[11:0]``
   ``PRF_DATA2``  5:0     69:64              committed burst ``CBS[17:12]``
   ``PRF_DATA2``  23:6    87:70              excess burst ``EBS``
   ``PRF_DATA2``  24      88                 colour-aware
   ``PRF_DATA2``  25      89                 coupling
   =============  ======  =================  ================================

``PRF_CMD`` has the fields below.

.. table:: PRF_CMD (0x014)

   ======  ==========  ========================================================
   Bits    Field       Description
   ======  ==========  ========================================================
   7:0     index       profile index
   8       direction   0 upstream, 1 downstream
   9       write       1 writes the staged word, 0 reads into the staging
   ======  ==========  ========================================================

A profile is written by writing ``PRF_DATA0`` to ``PRF_DATA2`` and then
``PRF_CMD`` with bit 9 set. It is read by writing ``PRF_CMD`` with bit 9
clear, which fills ``PRF_DATA0`` to ``PRF_DATA2``. The access uses the next
free profile RAM edge of its direction, at the end of a phase-1 or phase-3
cycle, and ``reg_ack`` follows it. Both directions share the staging
registers. Profile commands do not wait for the restamp pass, and in BIST
mode they are rejected.

7.4 Meter access
----------------

The meter staging registers have the fields below. Tokens count 1/16 byte.

.. table:: Meter staging

   =============  ======  ======  ================================================
   Register       Bits    Access  Field
   =============  ======  ======  ================================================
   ``MTR_DATA0``  21:0    RW      committed tokens ``Tc``
   ``MTR_DATA1``  21:0    RW      excess tokens ``Te``
   ``MTR_DATA2``  7:0     RW      profile index
   ``MTR_DATA2``  27:16   RO      timestamp, from the last meter read
   =============  ======  ======  ================================================

``MTR_CMD`` has the fields below.

.. table:: MTR_CMD (0x01B)

   ======  ==========  ========================================================
   Bits    Field       Description
   ======  ==========  ========================================================
   11:0    subscriber  subscriber number
   12      direction   0 upstream, 1 downstream
   13      write       1 writes the meter, 0 reads it
   ======  ==========  ========================================================

A meter write takes ``Tc``, ``Te`` and the profile index from the staging
registers and writes them as given, with no cap. It reads the profile that it
names in its cycle 4 and stamps the meter with ``now_units`` in that profile's
unit, whatever the staged timestamp holds. The staging registers keep their
values. A meter read refills the meter to the current time like a sweep step,
writes it back and loads the refilled word into ``MTR_DATA0`` to
``MTR_DATA2``, timestamp included. A subscriber at or above 256 × NUM_BANKS is
rejected, and the staging registers are unchanged. Section 9.1 gives the order
of a meter command against traffic.

7.5 Counters
------------

Each direction has ten 32-bit counters that wrap and are cleared by a core
reset. The table gives their addresses and the cycle at whose end each is
updated, where c is the pin cycle of the descriptor or the acceptance cycle of
the refund and T is the admission cycle of the refund. Addresses 0x10A to
0x1FF and 0x20A to 0x2FF read 0.

.. table:: Counters

   =====  ========  ==========  ==========================================  ===========  =========
   Index  Upstream  Downstream  Counts                                      Adds         Updated
   =====  ========  ==========  ==========================================  ===========  =========
   0      0x100     0x200       green decisions                             1            c + 10
   1      0x101     0x201       yellow decisions                            1            c + 10
   2      0x102     0x202       red decisions                               1            c + 10
   3      0x103     0x203       red bytes                                   length       c + 10
   4      0x104     0x204       refunds applied                             1            T + 9
   5      0x105     0x205       refund bytes                                length       T + 9
   6      0x106     0x206       descriptors with an invalid subscriber      1            c + 10
   7      0x107     0x207       refunds with an invalid subscriber          1            c + 1
   8      0x108     0x208       misaligned descriptors                      1            c + 1
   9      0x109     0x209       descriptors with colour code 3              1            c + 10
   =====  ========  ==========  ==========================================  ===========  =========

8. Memory BIST
==============

8.1 Operation
-------------

A BIST run is made in the following order:

#. With ``rst_n`` low, ``bist_mode`` is set to 1. ``rst_n`` is then released.
#. A rising edge of ``bist_start``, sampled on ``clk`` while ``bist_mode`` is
   1 and the core is out of reset, starts both controllers. It clears
   ``bist_done``, ``bist_fail`` and every per-macro fail bit.
#. ``bist_done`` rises when both controllers have finished, within 8,000
   cycles of the start edge (about 5,150 cycles), and stays high until the
   next start. ``bist_fail`` is high if any macro has failed.
#. To leave BIST, ``rst_n`` is taken low, ``bist_mode`` is set to 0, and after
   the reset every profile and meter is written again, since March C−
   overwrites them. Without a run, BIST mode changes no word.

A rising edge of ``bist_start`` with ``bist_mode`` low is ignored. A start
edge during a run restarts the run. ``bist_mode`` must be stable from at
least one cycle before ``rst_n`` is released, since the core decides at the
end of its reset whether a restamp pass follows.

A run that passes leaves the checkerboard background of its last March
element in every word. Bit ``i`` of the word at address ``a`` is then
``i mod 2`` XOR ``a mod 2``, so profile 0 reads 0xAAAAAAAA in ``PRF_DATA0``
and profile 1 reads 0x55555555 after a core reset. A core reset does not
change the RAM contents.

8.2 BIST register map
---------------------

``BIST_STATUS`` mirrors the BIST pins.

.. table:: BIST_STATUS (0x008)

   ======  ========  ==============================================================
   Bits    Field     Description
   ======  ========  ==============================================================
   0       done      both controllers finished, equal to ``bist_done``
   1       fail      any per-macro fail bit set, equal to ``bist_fail``
   2       running   a run is in progress
   ======  ========  ==============================================================

``BIST_FAIL`` holds one sticky fail bit per macro, 2 × (NUM_BANKS + 2) bits in
all, as listed below. Bits above 2 × NUM_BANKS + 3 read 0. The instance is
the macro's own, with its name in the netlist, and ``i`` runs from 0 to
NUM_BANKS − 1.

.. table:: BIST_FAIL (0x009)

   =================  ==========  ========================  =================================  =====================
   Bit                Bit, NB=8   Macro                     Instance                           Cell
   =================  ==========  ========================  =================================  =====================
   i < NUM_BANKS      0 to 7      upstream meter bank i     ``u_us.g_bank[i].u_bank.u_ram``    ``fakeram_256x64``
   NUM_BANKS          8           upstream profile RAM      ``u_us.u_profile.u_ram``           ``fakeram_256x128``
   NUM_BANKS + 1      9           upstream refund queue     ``u_us.u_refund_ram.u_ram``        ``fakeregfile_64x64``
   NUM_BANKS + 2 + i  10 to 17    downstream meter bank i   ``u_ds.g_bank[i].u_bank.u_ram``    ``fakeram_256x64``
   2 × NUM_BANKS + 2  18          downstream profile RAM    ``u_ds.u_profile.u_ram``           ``fakeram_256x128``
   2 × NUM_BANKS + 3  19          downstream refund queue   ``u_ds.u_refund_ram.u_ram``        ``fakeregfile_64x64``
   =================  ==========  ========================  =================================  =====================

8.3 Ports in BIST mode
----------------------

In BIST mode no meter operation issues. ``slot_start``, ``*_rfd_ready`` and
``*_dec_valid`` stay low, and descriptors are neither accepted nor counted.
The register port stays in service as described in section 9.9.

9. Conflicts and ordering
=========================

9.1 Register meter command and traffic on one subscriber
--------------------------------------------------------

A meter command becomes one operation of its direction's pipeline and is
ordered with the descriptors, refunds and sweep steps of the same subscriber
by admission, as every operation is (datasheet, section 3.3). Once the core has
taken the command and the restamp pass has ended, the operation takes the
first A operation without a descriptor or the first B operation without a
refund, whichever comes first. Operations admitted earlier are applied before
it and operations admitted later after it. A descriptor admitted after a meter
write is coloured from the written tokens, refilled from the write's own
timestamp, and a meter read returns the word after every earlier operation.

The admission cycle lies behind the clock-domain crossing and is not visible
at the pins. It falls after ``reg_req`` rises and before ``reg_ack`` rises,
and a check accepts the outcome of any single admission point in that window.
Software that needs the point can read the timestamp in ``MTR_DATA2[27:16]``
after a meter read.

9.2 Successive meter commands
-----------------------------

A meter command cannot issue before the result of the previous one is
registered, because ``reg_ack`` of the previous command follows that result
and register accesses are strictly sequential. Two meter commands on one
subscriber are therefore applied in the order in which they were made.

9.3 Profile write and operations reading the profile
----------------------------------------------------

A profile write changes the profile RAM at the end of one phase-1 or phase-3
cycle X. Every operation whose profile read, at the end of its cycle 4, comes
after X uses the new word, and every operation whose read came before X uses
the old one. Operations read at the ends of phase-0 and phase-2 cycles, so no
read coincides with X. As in section 9.1, X falls between the rise of
``reg_req`` and the rise of ``reg_ack`` and is not visible at the pins.

An operation credits the time since the subscriber's last operation at the
rates that it reads. After a rate change, time before the write may therefore
be credited at the new rates, and whether a sweep step on that subscriber fell
in the interval, crediting part of it at the old rates, is free. A change of
the rate exponent ``k`` leaves the timestamps of the profile's subscribers in
the old unit, so software must rewrite the meter of every subscriber that uses
the profile. Until it has done so, the colours and tokens of those subscribers are
undefined.

9.4 Refund and descriptors of one subscriber
--------------------------------------------

A refund and the descriptors of its subscriber are applied in order of
admission (datasheet, section 3.3). A descriptor at the pins in cycle d is
admitted in cycle d + 1, and a refund in the cycle given in section 5.3. When
a descriptor and a refund are admitted in the same slot, the descriptor is
applied first. No order at the pins is implied, and with refunds queued,
descriptors that reach the pins after a refund can be applied before it.

9.5 Sweep steps
---------------

A sweep step refills a meter and writes it back. Because credits are exact
integers and caps apply to sums of non-negative credits, a refill split into
two steps gives the same word as one refill while the profile is unchanged
and the elapsed time stays within the timestamp wrap. Sweep steps therefore
change no decision and no read result, and a check need not follow the position
of the sweep, except as stated in section 9.3 and across a core reset, whose
restamp pass keeps the tokens of the meter's last refill. The sweep takes every
A operation without a descriptor or meter command and every B operation without
a refund or meter command.

9.6 Counter reads during traffic
--------------------------------

A counter read returns the value that the counter held in the cycle in which
the core took the request. Whether the updates made at the end of that cycle
are included is free. Since that cycle is not visible at the pins, a check
accepts any value that the counter held between the rise of ``reg_req`` and
the rise of ``reg_ack``.

9.7 Two register accesses
-------------------------

Register accesses are strictly sequential. An access completes before the
next one can start, so a read returns every earlier write, and a command uses
the staging registers as the accesses before it left them. A meter read
command followed by reads of ``MTR_DATA0`` to ``MTR_DATA2`` returns that
command's result.

9.8 Accesses during and after a reset
-------------------------------------

From a core reset until ``PORT_STATUS[0]`` is 0 again, a core-domain access
completes with the aborted bit and read data 0. During a register-port reset
no request is taken and ``reg_ack`` is 0 from the second cycle of the reset,
and after it no request is taken until the flush handshake ends. An access in the first cycle after either reset ends
waits for the flush and then completes normally, or, while the register side
still sees the core in reset, completes with the aborted bit. Section 6.4
gives every case.

After a core reset the counters, the staging registers and the command
registers read 0, and the profiles keep their contents.

9.9 BIST mode
-------------

In BIST mode, a write to ``MTR_CMD`` or ``PRF_CMD`` completes with the
rejected bit and has no effect. Counters, status and BIST registers can be
read. The counters read 0, since ``bist_mode`` changes only under a core reset
and nothing is counted in BIST mode. The staging registers can be written and
read.

9.10 Descriptors and refunds during the restamp pass
----------------------------------------------------

During the restamp pass every descriptor valid, including one in phase 0, is
dropped and counted as misaligned, and ``*_rfd_ready`` is low, so no refund is
taken. A meter command waits for the end of the pass and then takes the first
free operation as in section 9.1. Profile commands and counter reads are
served during the pass.

9.11 Subscribers out of range
-----------------------------

The three sources that name a subscriber treat one at or above
256 × NUM_BANKS as follows:

* A descriptor is accepted and gets a red decision in cycle c + 10 without a
  meter access. It counts in counters 2, 3 and 6, and in counter 9 if its
  colour code is 3.
* A refund is accepted, dropped at the range check in cycle c + 1 and counted
  in counter 7. It is never admitted and never counts in Q(c) of section 5.4.
* A meter command on ``MTR_CMD`` issues no operation and completes with the
  rejected bit.

10. Limit values
================

10.1 Zero length
----------------

A descriptor of length 0 is green whenever its pre-colour allows green, even
from an empty committed bucket, and yellow when only yellow is allowed. It
takes no tokens. A refund of length 0 counts as applied, adds 0 to counter 5
and leaves the tokens as refilled.

10.2 Tokens above the cap
-------------------------

Tokens written above the cap by a meter write stay in the meter word until the
next refill, which is the next operation on that subscriber other than a
restamp step. That refill caps them, and the excess counts as overflow, which
goes to the excess bucket when the profile's coupling flag is set (datasheet,
section 5.3). A meter read is such a refill, so it never returns a token count
above the cap.

10.3 Wrap of the timestamp
--------------------------

A meter that no operation touches for 4,096 units of its profile reads a
folded elapsed time and is under-credited, never over-credited. The sweep
prevents this while every span of 4,096 units (65,536 slots at ``k`` = 0) holds
at least 256 × NUM_BANKS operations of the direction without a descriptor,
refund or meter command, which the 100G line rate always leaves (datasheet,
section 6.1).
