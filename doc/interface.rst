.. ===========================================================================
.. interface.rst    Ports, registers and protocols of rld_top
.. ===========================================================================

==================================
Reverse-Link Demodulator Interface
==================================

1 Ports
=======

``rld_top`` has two clock domains. All data ports run on ``core_clk``
(port ``clk``, 9.2477 ns), and the register ring runs on ``ring_clk`` (50 ns),
which is asynchronous to it. The function behind the ports is given in the
Reverse-Link Demodulator Specification, and the edge numbering of the resets in
its section 12.

The ports are listed below. The budget is the external delay of the port
against its clock at the slow corner, which is the input delay of an input and
the output delay of an output. The minimum external delay is 0 ns.

========================  ====  =====  ============  =====  ===========
Port                      Dir   Width  Clock         Edge   Budget (ns)
========================  ====  =====  ============  =====  ===========
``ant_data``              in    32     ``core_clk``  West   3.3
``ant_strobe``            in    1      ``core_clk``  West   3.3
``txbus_out_data``        out   128    ``core_clk``  West   4.6
``txbus_out_valid``       out   1      ``core_clk``  West   4.6
``txbus_in_data``         in    128    ``core_clk``  East   4.6
``txbus_in_valid``        in    1      ``core_clk``  East   4.6
``soft_data``             out   64     ``core_clk``  East   3.7
``soft_user``             out   2      ``core_clk``  East   3.7
``soft_interlace``        out   2      ``core_clk``  East   3.7
``soft_last``             out   1      ``core_clk``  East   3.7
``soft_valid``            out   1      ``core_clk``  East   3.7
``soft_ready``            in    1      ``core_clk``  East   3.7
``mac_res_data``          out   32     ``core_clk``  North  4.2
``mac_res_valid``         out   1      ``core_clk``  North  4.2
``mac_res_ready``         in    1      ``core_clk``  North  4.2
``mac_cmd_data``          in    32     ``core_clk``  North  4.2
``mac_cmd_valid``         in    1      ``core_clk``  North  4.2
``mac_cmd_ready``         out   1      ``core_clk``  North  4.2
``ring_in_data``          in    16     ``ring_clk``  South  20
``ring_in_valid``         in    1      ``ring_clk``  South  20
``ring_out_data``         out   16     ``ring_clk``  South  20
``ring_out_valid``        out   1      ``ring_clk``  South  20
``clk``                   in    1      clock         South
``ring_clk``              in    1      clock         South
``rst_n``                 in    1      async         South
``ring_rst_n``            in    1      async         South
``scan_en``               in    1      static        South
``test_mode``             in    1      static        South
``scan_in``               in    8      see 8         South
``scan_out``              out   8      see 8         South
========================  ====  =====  ============  =====  ===========

Inputs are modelled as driven by sg13g2_buf_2 and outputs as loaded by
15 fF. All flops are clocked on the rising edge.

1.1 Valid and ready
-------------------

The soft-symbol port and both MAC ports use the same handshake. A word is
transferred on a rising edge at which both valid and ready are high. Once the
sender raises valid, it keeps valid high and the data stable until the
transfer. The receiver may change ready at any time.

1.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and may change at any time. A
reset is taken when the first synchronizer flop samples its pin low, so a low
pulse that covers a full period of its clock is always taken. Both clocks must
run during reset. No port offers or accepts a transfer while the logic behind
it is in reset, as the Reverse-Link Demodulator Specification, section 12.3
states.

2 Antenna Samples
=================

``ant_data`` carries one half-chip sample of both antennas, 8-bit two's
complement each, qualified by ``ant_strobe``. The strobe is a one-cycle pulse
every 44 cycles, and the sample is taken on the edge at which the strobe is
high.

=========  ========
Bits       Field
=========  ========
7:0        ant0_I
15:8       ant0_Q
23:16      ant1_I
31:24      ant1_Q
=========  ========

The strobe is ignored while the core is in reset, and the first strobe taken
after it is sample 0 (Reverse-Link Demodulator Specification, section 12.3).
Each later strobe adds one. To make sample 0 a known strobe, ``rst_n`` must
rise after the previous strobe and at least four cycles before the strobe that
is to be sample 0, which covers the one-cycle uncertainty of the synchronizer.
The budgets of the specification assume strobes exactly 44 cycles apart.

3 Pass-Through Bus
==================

``txbus_out_data`` and ``txbus_out_valid`` equal ``txbus_in_data`` and
``txbus_in_valid`` delayed by exactly two core cycles. Both data stages are
enabled by their valid, so while ``txbus_out_valid`` is low ``txbus_out_data``
holds the last word that passed with valid high.

The pass-through flops have no reset. Every word passes at exactly two cycles
whatever the state of ``rst_n``, ``ring_rst_n`` and the core's reset, and no
word is dropped. After power-up ``txbus_out_valid`` is unknown until the second
``clk`` edge, after which it follows ``txbus_in_valid`` of two cycles before,
and ``txbus_out_data`` is unknown until the first word has passed. The bus in
test mode is given in section 8.

4 Soft-Symbol Port
==================

The soft-symbol port carries the words of one stream at a time to the turbo
decoder. Its signals are given below.

====================  ====================================================
Signal                Meaning
====================  ====================================================
``soft_data[63:0]``   Eight soft symbols, byte ``b`` in bits ``8b+7:8b``
``soft_user``         User of the stream
``soft_interlace``    Interlace of the stream (0 to 2)
``soft_last``         Final word of the stream
``soft_valid``        Word valid
``soft_ready``        Turbo decoder takes the word
====================  ====================================================

A STREAM command of region ``r = 3u + i`` sends ``128 x filled`` words in QPSK
or ``64 x filled`` words in BPSK, in word order from 0. ``filled`` is taken in
the cycle in which the stream takes its command, which is when the previous
stream has ended. A slot counts in ``filled`` a few cycles after the result of
its chip 2047, so a STREAM sent after the RRI word of that slot has been
received always includes the slot.

The two formats are packed as below, where ``sI(m)`` and ``sQ(m)`` are the I
and Q soft symbols of symbol ``m`` of the word's slot, and ``w0``, ``w1`` are
stored words ``2n`` and ``2n+1``.

=======  ==================================  ==========================================
Byte     QPSK word ``n``                     BPSK word ``n``
=======  ==================================  ==========================================
0        ``sI(4n')``                         ``w0.b0``
1        ``sQ(4n')``                         ``w0.b2``
2        ``sI(4n'+1)``                       ``w0.b4``
3        ``sQ(4n'+1)``                       ``w0.b6``
4        ``sI(4n'+2)``                       ``w1.b0``
5        ``sQ(4n'+2)``                       ``w1.b2``
6        ``sI(4n'+3)``                       ``w1.b4``
7        ``sQ(4n'+3)``                       ``w1.b6``
=======  ==================================  ==========================================

In the QPSK column ``n' = n mod 128`` is the word within its slot, and the
word belongs to slot position ``n / 128`` of the subpacket. A BPSK word so
holds the I symbols ``8n`` to ``8n+7`` of the subpacket, since the even bytes
of a stored word are its I symbols. A stream with ``filled = 0`` sends no
word. Each word carries the stream's user and interlace, and only its final
word carries ``soft_last``. ``soft_valid`` may be low between words of one
stream, for example while a combine holds the SRAM.

When a combine access to the region is granted while the stream still has
words to read, the stream is cut short and issues no further read. Reads
already issued complete, the words they return are still sent, the last of
them with ``soft_last``, and no word already shown with ``soft_valid`` high
changes. In BPSK a stored word read without its odd partner gives no output
word. If no word had been read, no word is sent. A combine access after the
stream has issued all its reads does not cut it short.

Each stream ends with an EVENT word (section 5.1). It gives the words sent,
including the last, and whether the stream was cut short. The EVENT is pushed
as listed below.

======================================  ===============================================
Stream                                  EVENT pushed
======================================  ===============================================
Words sent                              In the cycle after the transfer of the word with
                                        ``soft_last``
``filled = 0``                          In the cycle after the stream takes its command,
                                        0 words, aborted flag 0
Cut short before any word was read      Once no read is left in flight, 0 words,
                                        aborted flag 1
======================================  ===============================================

5 MAC Port
==========

5.1 Result words
----------------

``mac_res_data`` carries four kinds of word, told apart by bits 31:30. Fields
not listed are 0.

=======  ====================================================================
Kind     Fields
=======  ====================================================================
ACK      [31:30] 0, [29:28] user, [27] half slot (0 for chip 1023, 1 for chip
         2047), [26] ACK bit, [25:0] ACK sum
RRI      [31:30] 1, [29:28] user, [27:26] interlace of the slot, [25:22] RRI
         value, [15:0] metric
DRC      [31:30] 2, [29:28] user, [27:26] interlace of the slot, [25:22] DRC
         value, [21:19] cover, [15:0] metric
EVENT    [31:30] 3, [29:28] user, [27:26] interlace, [25] aborted, [9:0] words
         sent
=======  ====================================================================

The ACK sum and the RRI metric are two's complement, and the DRC metric and
the words sent are unsigned. Their meaning is given in the Reverse-Link
Demodulator Specification, sections 9 and 10.

5.2 Result queues
-----------------

Results wait in three queues inside ``rld_mac_port``, listed below.

=========  =======  ===========================  =====================
Queue      Depth    Words                        Overflow flag
=========  =======  ===========================  =====================
ACK        8        ACK                          STATUS.ack_overflow
Result     8        RRI and DRC                  STATUS.res_overflow
Event      4        EVENT                        STATUS.evt_overflow
=========  =======  ===========================  =====================

Words of one queue leave in the order in which they were pushed. When the
output register is free, it takes the head of the ACK queue, otherwise of the
result queue, otherwise of the event queue. A word pushed into an empty queue
while the output register is free is shown two cycles after its push. A word
shown on ``mac_res_data`` stays there until it is taken, so an ACK that arrives
while an RRI word waits on the port follows that word. A push into a full queue
is dropped and sets the queue's sticky overflow flag, also when the queue pops
a word in the same cycle.

5.3 Command words
-----------------

``mac_cmd_data`` carries H-ARQ commands in the format below. Bits not listed
are ignored.

=========  ==================================================================
Bits       Field
=========  ==================================================================
31:28      Opcode: 1 ARM, 2 STREAM
27:26      User
25:24      Interlace (0 to 2)
2:1        ARM: subpacket length in slots minus 1 (3 is the standard four
           slots). Ignored by STREAM
0          ARM: first subpacket of a new packet when 1. STREAM: format, 0 BPSK,
           1 QPSK
=========  ==================================================================

A command is executed in the cycle after its transfer. A command with any
other opcode or with interlace 3 is taken but rejected. It has no effect and
sets STATUS.cmd_rejected.

An ARM applies to the next slots of its interlace that begin at chip 0 after
it, as the specification's section 10.3 describes. To be sure of the slot that
an ARM selects, it must be taken at least one chip (88 cycles) before the
earliest on-time sample of chip 0 of that slot among the user's contexts. An
ARM taken closer to the boundary may apply to that slot or to the next slot of
the same interlace, three slots later.

One stream runs at a time, and up to two STREAM commands wait behind it in
order. ``mac_cmd_ready`` is low while the command register holds a STREAM that
finds the wait queue full, and any command behind it waits too. It is also low
during a core reset, is first high after edge ``E+3``, and is high at all other
times.

6 Register Ring
===============

The register ring links the blocks of the modem in a loop that the host
drives. Each node passes on all frames after a fixed delay and answers the
frames addressed to it. The ring cannot be stalled.

6.1 Frames
----------

A word is 16 bits on ``ring_in_data``, qualified by ``ring_in_valid`` and
sampled on the rising edge of ``ring_clk``. A frame is exactly three words
with valid high in three consecutive cycles, followed by at least one cycle
with valid low. The words are as follows.

======  =====================================================================
Word    Bits
======  =====================================================================
0       [15:14] op, [13:12] status (0 from the host), [11:8] node,
        [7:0] register address
1       Data [31:16]
2       Data [15:0]
======  =====================================================================

The operations are listed below.

====  ========  ===========================================================
Op    Name      Action
====  ========  ===========================================================
0     WRITE     Write the data to the register of the addressed node
1     READ      Read the register of the addressed node
2     ENUM      Assign node addresses
3     Reserved  Passed on unchanged by all nodes
====  ========  ===========================================================

Each word leaves on ``ring_out_data`` with ``ring_out_valid`` exactly two ring
cycles after it arrived, so a word present on ``ring_in_data`` in cycle ``n`` is
present on ``ring_out_data`` in cycle ``n+2``. Frames not addressed to this
node, and op 3 frames, are passed on unchanged.

A frame cut short, with valid low before its third word, is discarded by all
nodes and has no effect. Its words have already been passed on, and the host
discards them when they return. In a run of valid high longer than three
words, the first three words are handled as a frame, and the words after the
third are passed on unchanged and otherwise ignored.

6.2 Enumeration
---------------

After a ring reset the node has no address, and it passes all WRITE and READ
frames on unchanged. An ENUM frame gives the node the frame's node field as its
address, and the node passes the frame on with the node field increased by one
(mod 16). The status field, the register address and words 1 and 2 pass
unchanged. The address is taken after the third word, so a cut ENUM frame
assigns no address, although its first word has already left with the
increased node field. Every later ENUM assigns a new address. Only a ring
reset clears the address, and a core reset leaves it.

6.3 Answers
-----------

A WRITE or READ frame whose node field equals the node's address is replaced
by the answer below, with the same delay.

======  =====================================================================
Word    Bits
======  =====================================================================
0       [15:14] op, [13:12] status, [11:8] node, [7:6] prev, [5:0] 0
1       Read data [31:16]
2       Read data [15:0]
======  =====================================================================

The status gives the fate of this frame, and prev the outcome of the latest
accepted access whose acknowledge the node has seen. Words 1 and 2 carry the
read data as it stood when word 0 passed the node, which is the data of the
last READ completed by then, so both halves come from one READ. Status, prev
and the read data are all decided when word 0 passes, and the read data is
carried in every answer, whatever its status.

==========  ===========  =====================================================
Field       Value        Meaning
==========  ===========  =====================================================
status      1            Accepted, the access starts after the third word
status      2            Busy, the previous access is still in progress, no
                         effect
status      3            Error, the core is in reset, no effect
prev        0            No access accepted since the ring reset has completed
prev        1            Done
prev        3            Error, acknowledged by the core without an access
==========  ===========  =====================================================

The read data of a READ therefore returns in the next frame addressed to the
block after the READ has completed. It is zero after a ring reset and after a
READ that ended in error. A WRITE does not change it. Status 3 takes precedence
over status 2, and status 2 over status 1. A frame answered busy can already
carry the outcome of the access that is still finishing, once the node has
seen its acknowledge.

6.4 Access timing
-----------------

An accepted access crosses into the core domain by a four-phase handshake. Its
request rises at the ring edge after the one that samples the frame's third
word, and the node stays busy until it sees the acknowledge low again. At the
rated clocks a frame to the block whose first word follows the third word of
an accepted frame after four or fewer idle ring cycles is answered busy, and
after five or more it finds the node free. The host must wait for an answer
with status 1 before it counts an access as started. Accesses are made in the
order in which they were accepted.

The core side of the handshake has the timing below, counted in core cycles
from the cycle in which the request leaves the core's two-flop synchronizer.

=======================================  ==========================================
Event                                    Core cycles
=======================================  ==========================================
WRITE, register written and acknowledge  2, at the same edge
raised
READ, acknowledge raised with the read   3
data
Acknowledge lowered                      1 after the synchronized request is low
=======================================  ==========================================

6.5 Ring and core resets
------------------------

While the core is in reset, as seen by the ring node through its synchronizer,
each WRITE and READ to the block is answered with status 3. The core side of
the handshake (request synchronizer, acknowledge, error flag and read data) is
not cleared by the core reset, so an acknowledge and its read data stay valid
until the request falls, even when a core reset arrives in the middle of the
handshake. A request seen while the core is in reset, or in its first two
cycles after the reset ends (core edges up to ``E+4``), is acknowledged with
the error flag and makes no access, so the next answer shows prev 3. An access
already acknowledged before the reset keeps its outcome (prev 1 and its read
data), although the core reset then clears the registers. Requests seen from
edge ``E+5`` on are served normally. The node raises no new request until it
has seen the acknowledge low.

A ring reset clears the ring node, its address, its prev field and its read
data, and drops a pending request. An access whose request the core has already
seen completes, but its outcome is not reported, and no other access is made.
The address and data holding registers keep their values through the ring
reset, so the completing access uses the address and data that were accepted.
The node stays busy while an acknowledge from before the ring reset is still
high.

During the ring reset ``ring_out_valid`` is low from ring edge ``A+2`` and
``ring_out_data`` reads 0. Words sampled from ring edge ``E+3`` on are passed on
again, two ring cycles later. The node takes part in a frame only when its
first word follows a cycle in which ``ring_in_valid`` was sampled low at edge
``E+3`` or later, so a frame cut by the reset is never taken as a new one. The
first frame that can be taken has its first word sampled at edge ``E+4``, and a
frame whose first word is sampled at edge ``E+3`` is passed on unchanged. The
host then enumerates again.

7 Registers
===========

Registers are 32 bits at word addresses in the core domain. Unmapped addresses
read 0 and ignore writes, and the access completes without error. They are
0x07 to 0x0F, offsets 0xE and 0xF of each user, 0x50 to 0x7F, and 0xA0 to
0xFF. Bits not listed read 0 and ignore writes. The core reset
sets each register to the value given.

7.1 Block registers
-------------------

The block registers are listed below.

=======  ===============  ======  ============  ==================================================
Addr     Name             Access  Reset         Fields and effect
=======  ===============  ======  ============  ==================================================
0x00     ID               RO      0x524C_4401   Block identifier
0x01     STATUS           W1C     0             [3:0] spread, one bit a user, [4] ack_overflow,
                                                [5] res_overflow, [6] evt_overflow,
                                                [7] cmd_rejected. Sticky, a write of 1 clears
0x02     TAP_COUNT        RO      0             Taps of enabled contexts issued. Any write clears
0x03     SAMPLE_COUNT     RO      0             Samples written since the core reset
0x04     ACK_THRESHOLD    RW      0             [25:0] signed ACK threshold
0x05     TRACK            RW      0x0000_0004   [3:0] log2 of the tracking period, [31:16]
                                                slip threshold
0x06     USER_ACTIVE      RO      0             [3:0] active flag of each user
0x80+c   CONTEXT_POS      RO      0             [15:0] ``pos_c`` of context ``c``
=======  ===============  ======  ============  ==================================================

A TRACK.log2 value outside 4 to 11 is clamped to that range when written, and
the register reads back the clamped value. CONTEXT_POS exists for the 32
contexts (0x80 to 0x9F). The position pass of each group writes the user's
positions one context a cycle, so a read returns those of the chip whose group
issues or of the next chip, and during a pass some of each. After a stop,
CONTEXT_POS of the user's contexts is not defined until its next start is
applied (section 7.3). It can hold the positions of the chip in which the stop
was taken, those of the next chip, or some of each.

7.2 User registers
------------------

Each user ``u`` has the registers below at ``0x10 + 0x10 x u`` plus the offset
given. All reset to 0.

=======  ===============  ======  ===================================================
Offset   Name             Access  Fields and effect
=======  ===============  ======  ===================================================
0x0      USER_CTRL        W       [0] start: arm the user, also when it is already
                                  armed. [1] stop: deactivate and disarm at once
0x0      USER_CTRL        R       [0] armed, [1] active
0x1      START_SAMPLE     RW      Sample number at which an armed user loads
0x2      PN_STATE         RW      [14:0] short PN I state, [30:16] short PN Q state,
                                  of chip ``j0`` (Specification, section 4)
0x3      LC_STATE_LO      RW      Long-code state bits 31:0
0x4      LC_STATE_HI      RW      [9:0] long-code state bits 41:32
0x5      MASK_I_LO        RW      Long-code mask I bits 31:0 (live)
0x6      MASK_I_HI        RW      [9:0] long-code mask I bits 41:32 (live)
0x7      MASK_Q_LO        RW      Long-code mask Q bits 31:0 (live)
0x8      MASK_Q_HI        RW      [9:0] long-code mask Q bits 41:32 (live)
0x9      SLOT_POS         RW      [10:0] first chip index ``j0``, [17:16] interlace
                                  ``i0``. A write of 3 to ``i0`` stores 0
0xA      SCALE            RW      [3:0] data_shift, [11:8] sym_shift (live)
0xB      CONTEXT_ENABLE   RW      [7:0] enable of local context ``l`` (live)
0xC      OFFSET0          RW      Byte ``b``: offset ``o_c`` of local context ``b``
0xD      OFFSET1          RW      Byte ``b``: offset of local context ``4 + b``
=======  ===============  ======  ===================================================

PN_STATE, LC_STATE, SLOT_POS, START_SAMPLE and the offsets are shadow
registers, read only when a load of the user is applied. The registers marked
live act at once and are written while the user is stopped.

7.3 Starting a user
-------------------

A user is started by the sequence below.

1. Write the shadow registers, the masks, SCALE and CONTEXT_ENABLE, with the
   user stopped. The offsets of one user's contexts must lie within 240 of
   each other, the spread limit of the Reverse-Link Demodulator
   Specification, section 5.4. A wider spread makes every group of the user
   read zero samples and sets STATUS.spread for the user.
2. Read SAMPLE_COUNT and write START_SAMPLE a safe distance ahead of it.
3. Write USER_CTRL with start set.

The load is requested when sample START_SAMPLE is written, and USER_CTRL then
reads armed 0. An arm is in time when its USER_CTRL write lands (section 6.4)
at or before the edge that samples the strobe of sample START_SAMPLE. The load
is applied once the user's group in flight has drained, which for a stopped
user is the next cycle, and USER_CTRL then reads active 1. If the count has
already passed START_SAMPLE, the user stays armed until the 32-bit count comes
round again, about 29 minutes later. A distance of 1,024 samples
(about 0.42 ms) leaves ample time for the read and the two writes over the
ring.

The shadow registers are read when the load is applied, not when the sample is
written. Software therefore writes them before it arms the user and leaves them
unchanged until USER_CTRL reads active. A running user can be restarted by the
same sequence without stopping it. It runs on until sample START_SAMPLE and
loads once its groups on earlier samples have completed, which no register
shows, so its shadows are left unchanged for at least 1,000 cycles after that
sample.

Two starts of one user must be applied at least 1,000 cycles (23 samples)
apart. Otherwise the RRI and DRC words of the slot that ends before the second
start are not defined.

8 Ports in Test
===============

``scan_en`` is 0 and ``test_mode`` is 0 in functional operation. In scan
shift both are 1 and both clocks run at 40 ns. ``test_mode`` bypasses the
reset synchronizers, so the reset pins then act directly, and it enables all
clock gates. The eight chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. The RTL ties
``scan_out`` low, and the chains are stitched in the layout flow.

With ``test_mode`` 1 and ``scan_en`` 0 (capture) the flops take their
functional inputs. While ``rst_n`` is low the core is in reset, and
``mac_res_valid``, ``mac_cmd_ready`` and ``soft_valid`` are low. The
pass-through still passes words at two cycles, also with ``rst_n`` low.
Because its clock gates are open, ``txbus_out_data`` follows ``txbus_in_data``
of two cycles before in every cycle and is defined only while
``txbus_out_valid`` is high. In shift the pass-through flops are on the scan
chains like every other flop, so the bus carries chain data and no valid
traffic. ``test_mode`` is changed only after ``rst_n`` has
held its level for at least three ``clk`` edges, so that the bypass never
changes the reset state. The registers hold no configuration or state across
test: after ``test_mode`` falls the core is reset through ``rst_n`` and every
register is written again before traffic resumes.

9 Concurrent Requests
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, the testbench must
accept either outcome.

=====================================  ===================================================
Case                                   Outcome
=====================================  ===================================================
Two lanes on one context               Never for on-time taps, which the scheduler gives to
                                       one lane and asserts. The early and late taps of a
                                       context use both lanes in one cycle and only read
Finger-state write and read in one     The read returns the written value. Two writes to
cycle                                  one entry in one cycle never occur
Combine and stream on one SRAM         The combine goes first and the stream waits, with
                                       ``soft_valid`` low if no word is ready. A combine
                                       access to the streaming region itself ends the
                                       stream early if the stream still has words to
                                       read (section 4)
ARM of a region that is streaming      The stream runs on until the first combine access
                                       to the region. It ends early if it still has words
                                       to read then, and otherwise completes
STREAM of a region that is streaming   Waits in order and starts after the current stream,
                                       with ``filled`` as it stands then
STREAM while two wait                  ``mac_cmd_ready`` stays low until one starts
ARM while an earlier ARM of the        The new one replaces it from the next slot boundary
region has not finished                of the interlace. A slot already being combined
                                       completes under the earlier ARM
Frame to the block while busy          Status 2, no effect
Frame to the block in core reset       Status 3, no effect
Access pending when the core leaves    Acknowledged with error, no access, prev 3
reset
Ring reset during an access            Completes if the core saw the request, otherwise no
                                       access. No other register changes
Frame cut short                        Discarded by all nodes, no effect
Result queue full                      The new word is dropped and the queue's overflow
                                       flag is set, also when the queue pops a word in the
                                       same cycle
Start and stop in one USER_CTRL        The user stops and is armed again, so it loads
write                                  anew at sample START_SAMPLE
Start of an armed user                 The user stays armed, and START_SAMPLE as it stands
                                       at the sample write applies
Stop during a user's group             No new tap issues, and taps already issued finish.
                                       A chip whose on-time burst was complete produces
                                       its chip result, which reaches the ACK comparator
                                       and the RRI and DRC bins. After the cycle of the
                                       write, results are neither combined nor counted
                                       (Specification, section 10.3). A chip whose burst
                                       was cut produces none
Start or stop during a combined slot   The user's slot in progress is abandoned. Words
                                       already written stay, and ``filled`` and the slot
                                       position of the region do not advance
Start of an active user                The user runs on until sample START_SAMPLE,
                                       completes its groups on earlier samples and then
                                       reloads
Arm in the cycle of the write of       The load waits for the next pass of the count
sample START_SAMPLE
Stop in the cycle of the write of      The start is cancelled, and the user is stopped
sample START_SAMPLE, or before the     and disarmed like any stop
load is applied
Shadow write while armed               The shadows are read when the load is applied. A
                                       write before that is used by the load, and a later
                                       one is not (section 7.3)
Two starts of one user within 1,000    The RRI and DRC words of the slot that ends before
cycles                                 the second start are not defined
Live register write, active user       The user's results are not defined until its next
                                       start. Other users are not affected
TRACK or ACK_THRESHOLD write while     Takes effect at once. A tracking decision or ACK
users run                              comparison in the cycles of the write may use
                                       either value, context by context
STATUS clear as a flag is set          The flag stays set
TAP_COUNT write as taps issue          The count restarts with the taps of that cycle
=====================================  ===================================================
