.. ===========================================================================
.. plan.rst    Reverse-link demodulator specification and floorplan
.. ===========================================================================

======================================
Reverse-Link Demodulator Specification
======================================

1 Design
========

The block ``rld_top`` demodulates the cdma2000 1xEV-DO reverse link of four
users received on two antennas, and combines their H-ARQ subpackets. For each
user it removes the long and short PN codes, despreads the pilot, RRI, DRC, ACK
and data channels over several fingers an antenna, weights the fingers by their
channel estimates, and decodes RRI, DRC and ACK for the MAC processor. Data
symbols are combined with earlier subpackets in SRAM and streamed to the turbo
decoder on request. The picocell modem carries six of these blocks, two a
sector.

The block is one flat hard macro in IHP SG13G2. Its core clock runs at
108.1344 MHz, which is 88 cycles a chip. It holds eight kit SRAMs and
84,242 standard cells in the routed layout of release 1.2
(section 14). Results are bit-exact against the reference model.
Ports, registers and the ring protocol are specified in the Reverse-Link
Demodulator Interface.

The parameter ``CONTEXTS`` gives the number of finger contexts. It is 32, and
elaboration stops for any other value. A context is one finger of one antenna
of one user, so each user owns ``CPU = CONTEXTS/4 = 8`` contexts, two antennas
of ``F = CONTEXTS/8 = 4`` fingers each. The context index is
``c = u*CPU + a*F + f`` for user ``u``, antenna ``a`` and finger ``f``, and the
local index within the user is ``l = a*F + f``.

1.1 Units
---------

The block contains the units below, one module a file. The cell counts are
those of the first synthesis at 32 contexts, a generic Yosys mapping to kit
cells at the slow corner without scan flops or buffering. Each unit was mapped
on its own, so the unit counts add up to slightly more than the whole-block
count of section 14. The finger-state file's count is that of its registered
reads (section 7), mapped the same way; its first structure mapped to 7,603
cells.

=====================  ===================  ==========================================================  ===========
Unit                   Module               Function                                                    Cells
=====================  ===================  ==========================================================  ===========
Sample input           ``rld_sample_in``    Registers ``ant_data``, numbers samples, writes both        164
                                            window SRAMs on port B
Window memories        ``rld_window_ram``   Two SRAM wrappers, 256 samples of both antennas, one        macro
                                            copy a lane
Code generators        ``rld_code_gen``     Short PN I and Q, long code and chip index of each user     2,255
Scheduler              ``rld_scheduler``    Positions, readiness, issue of taps to the lanes            7,660
Lanes                  ``rld_lane`` (2)     Window read, despread, pilot sum and estimate update        880 each
Finger-state file      ``rld_finger_rf``    CONTEXTS x 40 bits, registered reads, two write ports       7,380
Weighting              ``rld_weighting``    Conjugate multiply, Walsh signs, per-user sums              8,475
Time tracking          ``rld_tracking``     Early-minus-late sums and half-chip slips                   3,267
Decoder                ``rld_decoder``      ACK thresholds, shared RRI and DRC transform engine         7,515
H-ARQ combiner         ``rld_harq``         Symbol scaling, combine, stream-out                         5,292
H-ARQ memories         ``rld_harq_ram``     Six SRAM wrappers with capture flops                        68 each
MAC port               ``rld_mac_port``     Result queues with ACK priority, command input              2,433
Ring node              ``rld_ring_node``    Register ring protocol in the ring clock domain             409
Registers              ``rld_regs``         Configuration and status in the core domain                 4,986
Pass-through           ``rld_passthru``     Two flop stages for the 128-bit transmit bus                259
Wrappers               ``rld_clock_gate``,  Clock gate, two-flop synchronizer, reset synchronizer
                       ``rld_sync``,
                       ``rld_reset_sync``
=====================  ===================  ==========================================================  ===========

2 Number Formats
================

Datapath values are two's complement. The operators below are used
throughout this specification and in the reference model.

==================  ==============================================================
Operator            Definition
==================  ==============================================================
``rsh(x, n)``       ``floor((x + 2^(n-1)) / 2^n)`` for ``n > 0``, and ``x`` for
                    ``n = 0`` (arithmetic shift, rounding half up)
``sat(x, m)``       ``x`` clamped to ``[-m, m]``
``W(n, N, j)``      Walsh chip of function ``n`` of length ``N`` at chip ``j``,
                    +1 when ``popcount(n & (j mod N))`` is even and -1 otherwise
                    (Hadamard order)
Code bit            Bit value 0 maps to +1 and bit value 1 to -1
==================  ==============================================================

Antenna samples are 8-bit I and Q of each antenna, and despread values are
10 bits (section 6.1). The pilot sum is 10 bits a component and saturates at
+/-511. The channel estimate is also 10 bits, and its filter keeps it within
+/-511 without a clamp (section 6.2). Soft symbols are 8 bits and saturate at
+/-127, also when subpackets are combined. A maximum search over RRI or DRC
hypotheses resolves a tie to the lower index. The data payload is BPSK or
QPSK only.

3 Time Base and User Start
==========================

A chip is 88 core cycles, and ``ant_strobe`` marks one half-chip sample every
44 cycles. A slot is 2,048 chips (180,224 cycles, 1.667 ms) and a half slot is
1,024 chips. The block has no other time mark. Sample ``n`` is the ``n``-th
accepted strobe after the core domain leaves reset, counted from 0, so the
host knows the number of each sample from the time at which it released
``rst_n``. The 32-bit count of samples written so far is readable as
SAMPLE_COUNT.

Sample ``n`` is written to address ``n mod 256`` of both window SRAMs. A tap
may read it from the cycle after that write.

3.1 User state
--------------

Each user has the working state below. It is loaded from shadow registers
when a start of the user is applied (section 3.2).

====================  =======  ===================================================
State                 Bits     Meaning
====================  =======  ===================================================
Short PN I            15       Code state of the current chip
Short PN Q            15       Code state of the current chip
Long code             42       Code state of the current chip
Chip index ``j``      11       Position of the current chip in the slot, 0 to 2047
Interlace ``i``       2        Interlace of the current slot, 0 to 2
``pos_c``             16       Per context, the sample index (mod 2^16) that holds
                               the on-time tap of the current chip
Active                1        The user's chips are issued
====================  =======  ===================================================

3.2 Start at a programmed sample
--------------------------------

Software writes the shadow registers PN_STATE, LC_STATE, SLOT_POS (first chip
index ``j0`` and interlace ``i0``), START_SAMPLE and the context offsets
``o_c`` (0 to 255), and then sets USER_CTRL.start, which arms the user. When
sample ``S`` is written with ``S`` equal to START_SAMPLE while the user is
armed, the load is requested and the user is no longer armed.

The scheduler applies the load once the user's group in flight has drained.
Until then only groups whose samples all precede ``S`` can become ready, so
groups on earlier samples complete first and no group mixes the old and the
new run. A stopped user whose last taps have drained loads in the cycle
after the request. When the load is applied:

* the three code states are taken from PN_STATE and LC_STATE,
* ``j = j0`` and ``i = i0``,
* ``pos_c = (S + o_c) mod 2^16`` for each context of the user,
* the user's finger-state entries, tracking sums and channel sums are cleared,
* the user becomes active.

The decoder bins and the H-ARQ slot state of the user are cleared by the same
start, delayed along with the chip results, so a chip result that reached the
result bus before the start still counts for the old run. The user's H-ARQ
slot in progress is abandoned (section 10.3).

The first chip of the user has index ``j0``, and its on-time tap of context
``c`` is sample ``S + o_c``. Because the load is tied to a sample number and
not to the time of a register write, the result of a start does not depend on
when the ring writes arrive against the strobes. The shadow registers are read
when the load is applied and not when sample ``S`` is written, so software
writes them before it arms the user and leaves them unchanged until the load.
Two starts of one user must be applied at least 1,000 cycles apart, because
the decoder holds at most one symbol of a user while earlier slot-end jobs of
that user are pending.

USER_CTRL.stop makes the user inactive and disarms it at once, and it also
cancels a requested load that has not yet been applied. No further tap of the
user is issued, and taps already issued run through the pipeline. A chip whose
on-time burst was cut by the stop produces no chip result, while a chip whose
burst was complete still produces its result. Setting start on an active user
keeps it running until sample ``S``, after which it is reloaded as above.

The long-code masks, SCALE and CONTEXT_ENABLE are live registers, which act at
once and are not loaded by a start. Their use is given in the Reverse-Link
Demodulator Interface, sections 7.2 and 9.

4 Code Generators
=================

Each user has one generator, stepped once a user chip. The registers shift
towards the upper bit and take the feedback bit into bit 0, so bit ``k`` of a
short PN register holds the PN bit of the chip ``k`` chips before the current
one, and bit 0 that of the current chip. The feedback bits are listed below.

===========  ======  =============================================================  ================
Register     Bits    Feedback bit                                                   Output bit
===========  ======  =============================================================  ================
PN I         15      ``s[1]^s[5]^s[6]^s[7]^s[9]^s[14]``, inverted when              ``s[0]``
                     ``s[13:0]`` is zero
PN Q         15      ``s[2]^s[3]^s[4]^s[8]^s[9]^s[10]^s[11]^s[14]``, inverted when  ``s[0]``
                     ``s[13:0]`` is zero
Long code    42      XOR of ``L[41-e]`` for ``e`` in {0, 1, 2, 3, 5, 6, 7, 10, 16,  ``parity(L & MASK_I)``,
                     17, 18, 19, 21, 22, 25, 26, 27, 31, 33, 35}                    ``parity(L & MASK_Q)``
===========  ======  =============================================================  ================

The short PN registers generate the cdma2000 pilot PN sequences, with the
characteristic polynomials
P_I(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
P_Q(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1, and with one 0
inserted after the run of 14 zeros, so the period is 2^15 chips. The inverted
feedback inserts the zero, so state 0x4000 is followed by 0x0000, whose current
chip is the inserted zero, and 0x0000 by 0x0001. Every 15-bit value, 0
included, is a state of the sequence.

The long-code feedback follows the polynomial
x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 + x^18 +
x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1.

The code bits of a chip are ``bI = pnI ^ lcI`` and ``bQ = pnQ ^ lcQ``, taken
from the state as it stands for that chip. The loaded state is the state of
chip ``j0``, so PN_STATE gives the short PN bits of the user's first chip and
of the 14 chips before it, the first chip's in bit 0. Any value is allowed.
Each step advances all three registers once and sets
``j = j + 1``. After chip 2047 the index wraps to 0 and ``i = (i + 1) mod 3``.

The generator keeps the code bits of the previous chip beside those of the
current one. On-time taps use the current chip's bits, and early and late taps
use the previous chip's bits, because the early and late pairs of chip ``k-1``
are issued after the on-time taps of chip ``k`` have stepped the generator.

5 Scheduler
===========

The scheduler issues taps to the two lanes. A tap is one chip of one context
at one timing offset (on-time, early or late).

5.1 Issue groups
----------------

The chips of an active user are processed in order. The group of chip ``k``
contains:

1. the on-time taps of chip ``k`` of all ``CPU`` contexts, two a cycle, local
   contexts (0, 1), (2, 3) and so on on (lane 0, lane 1),
2. the early and late pairs of chip ``k-1`` of all ``CPU`` contexts, one context
   a cycle in local order, early on lane 0 and late on lane 1.

The group of the first chip after a start has no pairs.

Chip ``k`` of a user is ready when all of these hold:

* the user is active,
* the user's previous group has left the pipeline, which means its last tap has
  passed S7 and any slip it caused has been applied to the positions,
* sample ``pos_c(k)`` has been written for all contexts of the user, enabled
  or not. A tap can issue in the cycle after that write at the earliest,
* while a start of the user is requested but not applied, every
  ``pos_c(k)`` precedes the start sample (section 3.2).

A ready group is issued after two cycles in which the scheduler checks
readiness and steps the code generator. The group's positions are formed
beforehand by a pass over the user's contexts, one a cycle, which also gives
the latest position and the spread.

5.2 Arbitration
---------------

In each cycle the scheduler chooses as below:

1. on-time bursts first, lowest user index first, and a burst once started runs
   to its end,
2. then the early and late pairs of groups whose burst is done, lowest user
   first.

No result depends on the arbitration, only on the per-user order of section
5.1. The arbitration affects the ACK latency, whose budget is derived in
section 9.5. A lane slot is never left idle while a ready tap exists, and no
context's on-time tap is issued to both lanes in one cycle. The scheduler
asserts both rules.

5.3 Positions and slips
-----------------------

The tap of context ``c`` reads the sample below. The window address is the
sample index mod 256.

=========  ========================
Tap        Sample index
=========  ========================
On-time    ``pos_c(k)``
Early      ``pos_c(k-1) - 1``
Late       ``pos_c(k-1) + 1``
=========  ========================

The position advances by ``pos_c(k+1) = pos_c(k) + 2 + slip``, where the slip
(-1, 0 or +1) is the one decided by time tracking at the end of the early and
late pair of chip ``k-1``. A slip decided on the pair of chip ``m`` therefore
first changes chip ``m+2``. Slips are decided only at chips with
``j mod N_t = N_t - 1`` (section 8.2), so a position can move at most once in
16 chips.

5.4 Spread limit
----------------

The spread of a user at the readiness of a chip is the largest less the
smallest of ``pos_c - pos_0``, each a signed 16-bit difference to the user's
local context 0. If it exceeds 240 half-chips, all taps of that group read zero
samples and STATUS.spread for the user is set. The limit follows from the
window size:

* The earliest sample that a group of chip ``k`` reads is the early tap of chip
  ``k-1``. Since a slip is at most +1, ``pos_c(k-1) >= pos_c(k) - 3``, so the
  earliest read is ``pos_min(k) - 4``.
* The group is ready once sample ``pos_max(k)`` is written. Its last tap
  normally reads within ``6 x CPU + 4`` cycles of that write (readiness, code
  step and tap register, then its own burst and pairs behind the bursts and
  pairs of three other users), which is 52 cycles and less than two strobe
  periods. So only sample ``pos_max(k) + 1`` can be written
  meanwhile. One more sample is allowed for a group delayed by the tail of its
  previous group or by further bursts of other users, which gives a latest
  written sample ``w <= pos_max(k) + 2``.
* A read must stay two entries clear of the next write ``w + 1``. One entry
  covers a write that lands between the issue in S0 and the read in S1, and one
  covers the rule that port A never reads the entry port B writes in the same
  cycle. So a read of sample ``a`` needs ``a + 256 - (w + 1) >= 2``, or
  ``a >= w - 253``.
* With the two bounds, ``pos_min(k) - 4 >= pos_max(k) + 2 - 253``, which holds
  for a spread of up to 247.

The limit is set at 240, which leaves seven samples (308 cycles) of margin
below the 247 that the window allows. The scheduler compares the spread with
240 once for each group, after the position pass. The multipath spread that it
allows, 120 chips, is wider than a picocell needs.

5.5 Disabled contexts and tap count
-----------------------------------

A context whose CONTEXT_ENABLE bit is 0 advances its position by two samples a
chip and never slips. It still counts for readiness and spread, and still
occupies its issue slots. Its window read is not made and its sample is taken
as zero. Its finger-state entry and tracking sum stay zero, and it adds nothing
to any channel sum.

TAP_COUNT adds one for each tap of an enabled context that is issued on a
lane. An early and late pair therefore counts two.

5.6 Tap-chip slots
------------------

The two lanes give 176 tap-chip slots a chip, because the window SRAMs are
written on port B and all cycles are free for reads. The taps used are
``3 x CONTEXTS = 96`` a chip. In issue cycles, a user's group takes
``CPU/2 + CPU = 12`` cycles, so four users take 48 of the 88 cycles of a
chip.

6 Lane Pipeline
===============

Each lane takes one tap a cycle through stages S0 to S4, and the weighting
unit takes both lanes' taps through stages S5 to S10, as listed below.

=======  ======================================================================
Stage    Work
=======  ======================================================================
S0       The scheduler registers the tap: valid, context, tap type, user, chip
         index of the tap's chip, zero flag, last flag (last on-time tap of the
         group), window address and read enable
S1       Window SRAM read on port A, finger-state read select registered
S2       Read data from the capture flops at the SRAM pins, antenna select and
         despread, finger-state entry read into the lane's read register
S3       Finger-state entry with forwarding, pilot sum, write announced
S4       Estimate filter, finger-state write (on-time only) and estimate for
         weighting with forwarding
S5, S6   Complex multiply by the conjugate estimate, rounded in S6
S7       Sum of the two lanes' on-time products, early-minus-late difference
         to time tracking
S8       Sum over the on-time taps of the chip
S9       Walsh signs of the chip, read of the user's channel sums
S10      Add to the user's channel sums, chip result registered
=======  ======================================================================

6.1 Despread
------------

The sample is taken from the context's antenna ``a``, so ``I = ant_a_I`` and
``Q = ant_a_Q``, or zero when the zero flag is set. With ``cI = 1 - 2*bI`` and
``cQ = 1 - 2*bQ`` the despread values are

``yI = I*cI + Q*cQ`` and ``yQ = Q*cI - I*cQ``,

10-bit values from -256 to +256. The value +256 occurs when I and Q are both
-128 and both code bits are 1.

6.2 Pilot sum and estimate
--------------------------

Only on-time taps update the finger-state entry, with the pilot on Walsh 0.
For each component ``p = rsh(y, 3)`` (-32 to 32) and ``s' = sat(s + p, 511)``.
If ``j mod 16 = 15`` the estimate is updated to
``e' = e + rsh(s' - e, 2)`` and the written sum is 0. Otherwise ``e' = e`` and
the written sum is ``s'``. The tap writes ``{e', sum}``. Early and late taps
write nothing, and a disabled context writes zero.

The filter needs no clamp. Its result always lies between the old estimate
``e`` and the new sum ``s'``, both within +/-511, so ``e'`` is within +/-511 as
well. An assertion in ``rld_lane`` checks this on every update.

6.3 Forwarding rule
-------------------

A write in S4 of either lane in cycle ``n`` is seen by all reads in S3 or S4
of either lane in cycle ``n``, as if the file were read at S3 and S4 with
write-through forwarding. Section 7 gives the registered structure that
implements this rule. A context written by one lane is therefore read,
updated, by either lane in the next cycle. The estimate that a tap uses for
weighting is the entry's estimate as it stands when the tap is in S4,
including a write in S4 in that cycle. An on-time tap so uses its own ``e'``,
and the pair of chip ``k-1`` uses the estimate after the on-time update of chip
``k``.

7 Finger-State File
===================

The file holds one 40-bit entry for each context, in flops. Its layout is
``{est_Q, est_I, sum_Q, sum_I}``, ten bits each, with ``sum_I`` in bits 9:0.

The file has the ports below, three for each lane. Reads are registered,
so no context decoder lies in the same cycle as the pilot adder or a clock
gate's enable.

=============  ======  =======  ==================================================
Port           Stage   Bits     Use
=============  ======  =======  ==================================================
Entry read     S1-S3   40       Context announced at S1 and held at S2, entry at
                                S3 for the pilot sum and the estimate update
Estimate       S4      20       Estimate half (bits 39:20) for weighting
Write          S3, S4  40       Context announced at S3, data at S4, on-time taps
                                only
=============  ======  =======  ==================================================

The lane announces its read context at S1 (``rf_rd_next_ctx``) and holds it at
S2 (``rf_rd_ctx``). The file decodes the S1 context into a one-hot select of
32 flops for each lane (``rd_sel``), loaded at the same edge as the lane's S2
context register, so in S2 the select names the S2 context. The S2 read is an
AND-OR of the select and the entries, and loads a 40-bit read register. The S2
context itself forms the clear and the write matches below. The value loaded
is the entry as it will stand after the cycle's S4 writes and clears: zero
when a start of the context's user is applied, else the data of an S4 write of
that context (lane 0 first), else the stored entry. At S3 the register is
replaced by the data of an S4 write of the same cycle to the same context.
That match is formed at S2 from the write announcements of both lanes and
registered, so the forwarding multiplexer is selected from flops.

The select and the S2 context agree because the lane loads its S1 and S2
registers in every cycle without a hold, and because the core reset sets the
select to context 0 and the lane's contexts to 0. A hold added to the lane's
S2 stage must therefore hold the select as well. An assertion in the file
checks in every cycle out of reset that each select is the decode of its S2
context.

The estimate at S4 needs no decoder of its own. The S3 entry, cleared when a
start of its user is applied in that cycle, is the entry as it stands at S4
before the S4 writes, so it is registered and replaced at S4 by the data of a
matching S4 write of that cycle. The match is again registered from the
write announcements.

A lane announces its write at S3 (on-time tap and context). The file
registers the announcement as a one-hot enable for each lane and entry, so
every entry's clock gate is enabled by an OR of two flops and the user's
start. The two lanes cannot write one context in one cycle, since the
scheduler does not give one context's on-time tap to both lanes, and the file
asserts this. Entries of a user are cleared when a start of the user is
applied, and a clear takes precedence over a write in the same cycle.

The rule of section 6.3 follows the four-read, two-write register file with
forwarding of the RV01 RISC-V core (RV01 CPU module, dual-issue version,
sections "WB Stage" for the register file and "ID Stage" for the operand
forward logic). Only the S4 writes are forwarded here, because no later stage
writes the file. The registered reads are this block's own arrangement: the
first full pass placed a 5-bit context register, 32 decoders, the 32-way
AND-OR, the forwarding multiplexer and the pilot adder in one cycle, and the
write decode in front of the clock gates' enables, and both failed setup at
the slow corner in its sign-off run. Decoded at S2, the five context bits
still reached all 32 entries through 16 to 20 logic levels, the worst setup
path of the layouts built that way, so the read decode was moved to S1.

Each entry has four clock gates, one for each 10-bit field, all enabled by a
write or a clear of that entry. One gate for all 40 bits left a subtree
spread along the read multiplexers, 1.0 to 1.4 ns later than the ungated
registers at the slow corner. The two 40-bit read multiplexers fan out beside
the lanes and multipliers, so the file sits between the lanes and the
weighting unit (section 15.4).

8 Weighting and Tracking
========================

8.1 Channel sums
----------------

The weighted value of a tap is ``z = y * conj(e)``:

``zr = yI*eI + yQ*eQ``, ``zi = yQ*eI - yI*eQ``, ``zr' = rsh(zr, 8)``,
``zi' = rsh(zi, 8)``, each from -1022 to 1022 because ``|yI|``, ``|yQ|`` are
at most 256 and ``|eI|``, ``|eQ|`` at most 511.

The product is formed in S5 and S6. The on-time products of a chip are summed
over its taps in S7 and S8, and since all taps of a chip share its Walsh chips,
the signs of the chip index ``j`` are applied once to that sum in S9 and added
to the user's sums in S10.

============  ====================  =========================  ======
Sum           Term                  Closed when                Bits
============  ====================  =========================  ======
``data_i``    ``W(2,4,j) * zr'``    ``j mod 4 = 3``            18
``data_q``    ``W(2,4,j) * zi'``    ``j mod 4 = 3``            18
``rri``       ``W(4,16,j) * zr'``   ``j mod 16 = 15``          20
``drc``       ``W(8,16,j) * zi'``   ``j mod 16 = 15``          20
``ack``       ``W(12,16,j) * zr'``  ``j mod 1024 = 1023``      26
============  ====================  =========================  ======

The widths are large enough that no sum overflows. A sum is cleared when it is
closed and when a start of the user is applied. For each chip of a user whose
on-time burst was complete, the weighting unit sends one chip result with the
sums closed on that chip to the decoder and the H-ARQ combiner. The result is
on the result bus in the cycle after the chip's last on-time tap leaves S10,
which is 11 cycles after that tap was in S0.

8.2 Time tracking
-----------------

For the pair of chip ``m`` of context ``c`` the tracking unit adds
``d = zrE' - zrL'``, the difference of the early and late real parts, to the
23-bit sum ``acc_c``. The width covers the longest period, since 2,048 chips
of at most 2,044 each give about 4.2 million, and the sum never saturates.
With ``N_t = 2^TRACK.log2`` (TRACK.log2 from 4 to 11) and
``T = TRACK.threshold`` (16 bits, unsigned), at ``j(m) mod N_t = N_t - 1``:

* ``acc_c > T`` gives slip -1,
* ``acc_c < -T`` gives slip +1,
* otherwise the slip is 0,

and ``acc_c`` is cleared. The slip moves ``pos_c`` as in section 5.3. The sum
of a disabled context stays 0 and it does not slip.

9 Decoder
=========

Symbols are scaled per user with SCALE.sym_shift (0 to 15) as
``sym(x) = sat(rsh(x, sym_shift), 127)``.

9.1 RRI
-------

The symbol index in the slot is ``s = j / 16`` (0 to 127). Each closed RRI
sum adds ``sym(rri)`` to bin ``B[s mod 16]``. At the slot end (chip 2047
closed) the engine forms ``C[v] = sum over i of W(v,16,i) * B[i]`` for ``v``
from 0 to 15. The value is the ``v`` with the largest ``C[v]``, signed, with
ties to the lower ``v``, and the metric is ``C[value]`` in 16 bits. The bins are
cleared after the slot end and when a start of the user is applied.

9.2 DRC
-------

With ``d = sym(drc)``, ``s = j / 16``, ``q = s mod 8`` and ``p = (s / 8) mod 8``,
each closed DRC sum adds ``d`` to ``D[p][q]``. At the slot end the engine forms

``E[c][p] = sum over q of W(c,8,q) * D[p][q]`` and
``F[c][v] = sum over p of W(v,8,p) * E[c][p]``,

and picks the pair ``(c, v)`` with the largest ``|F|``, ties to the lower index
``8c + v``. The value is ``v + 8`` when ``F`` is negative and ``v`` otherwise,
the cover is ``c`` and the metric is ``|F|`` in 16 bits. A transmitted DRC
symbol of value ``d`` and cover ``c`` is ``(-1)^d[3] * W(d[2:0],8,p) *
W(c,8,q)``.

9.3 ACK
-------

At ``j = 1023`` and ``j = 2047`` (half slots 0 and 1) the closed 26-bit ACK sum
is compared with ACK_THRESHOLD, a signed 26-bit register. The ACK bit is 1 when
the sum is greater than or equal to the threshold. Each user has its own
comparator outside the shared engine, so RRI and DRC work cannot delay an ACK.
The sum is registered from the chip result, and the comparison and the push
of the ACK word follow in the next cycle.

9.4 Engine and result order
---------------------------

One sequential engine computes RRI and DRC of all users after that user's slot
end. Jobs run in order of slot end, lower user first on a tie. A job takes 136
cycles and pushes its RRI word and then its DRC word in consecutive cycles at
its end. With no job waiting, a slot's RRI word is pushed 138 cycles after the
ACK word of its chip 2047, and its DRC word in the next cycle. Up to eight jobs
can wait. ACK results enter a separate queue and leave ahead of any waiting
RRI, DRC or EVENT word. The queues and word formats are given in the
Reverse-Link Demodulator Interface, section 5.

9.5 ACK latency budget
----------------------

The ACK latency runs from the cycle in which ``ant_strobe`` carries the last
on-time sample of a user's half slot (the latest finger's on-time sample of
chip 1023 or 2047) to the first cycle in which ``mac_res_valid`` shows that ACK
word, with ``mac_res_ready`` high. It must not exceed 100 cycles, which is the
share that the forward-link scheduler leaves this block. The worst case is four
users whose half slots end at one strobe, because the last user's burst waits
behind the other three.

The four ACK words then reach the ACK queue four cycles (``CPU/2``) apart. The
port sends one word a cycle with ``mac_res_ready`` high, so none of them waits
behind another.

The budget for that case is given below.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Strobe registered                                      1
Window write and latest-sample update                  1
Readiness check and code step                          2
Tap register, first pair of the burst in S0            1
Bursts of three earlier users (``3 x CPU/2``)          12
Own burst up to its last pair (``CPU/2 - 1``)          3
S0 of the last pair to the chip result on the bus      11
ACK sum registered, compared and pushed                1
ACK queue and output register                          2
Wait on the port behind earlier ACK words              0
Total                                                  34
=====================================================  ======

A user whose ACK chip meets no other user's at the strobe takes 22 cycles. In
the bench run ack_align the four ACK words of one half slot left 22, 26, 30
and 34 cycles after the strobe, and the worst latency was 34 cycles. The
workload run measured 26 cycles.

The budget assumes that each user's previous group has left the pipeline when
the strobe arrives. In the case above the last user's last pair issues 48
cycles (``1.5 x CONTEXTS``) after the first burst begins, and its next group
can become ready only after the 11-cycle drain and the position pass of 10
cycles (``CPU + 2``). That is 73 cycles after the strobe, 17 cycles before
cycle 90, in which the next chip's sample is first seen. With every user
issuing a group each chip, a user's next group can therefore be ready at most
71 cycles after its previous one was.

A slip of -1 shortens the interval between two on-time samples of a context to
44 cycles once. When that context is the user's latest, the next chip's sample
is seen at cycle 46, and the user's group for it is up to 27 cycles late. Each
later chip gives back at least 17 cycles, so the next group is at most 10
cycles late and the one after it waits for its sample again. Slips take effect
only on chips with ``j mod N_t = 1`` (section 5.3), so a user has caught up by
the chip with ``j mod 16 = 3``, at least twelve chips before its next ACK chip
(``j`` = 1023 or 2047), and slips add nothing to the budget above. The second
epoch of the bench run tracking has four users on one set of paths, every
context enabled and TRACK = 0x0000_0004 on noise for 2,400 chips (4,426 slips
in the model). The run's worst ACK latency, over both epochs, is 30 cycles.

10 H-ARQ Combiner
=================

10.1 Regions
------------

Region ``r = 3u + i`` holds user ``u``, interlace ``i``, so there are twelve.
Region ``r`` lives in SRAM ``u_harq[r/2]`` at words ``512 x (r mod 2)`` onward
and has 512 words of eight soft symbols. Byte ``b`` of a word is bits
``8b+7:8b``.

10.2 Symbol layout
------------------

A data symbol is produced for each closed data sum, at ``j mod 4 = 3``. Its
index in the slot is ``m = (j / 4) mod 512``, and its components are
``sI = sat(rsh(data_i, data_shift), 127)`` and ``sQ`` in the same way.
Symbols are always stored in the QPSK layout, because the payload format is
known only from the RRI of the same slot. In slot position ``js`` (0 to 3) of a
subpacket, symbol ``m`` goes to word ``128 x js + m/4``, with ``sI`` in byte
``2 x (m mod 4)`` and ``sQ`` in byte ``2 x (m mod 4) + 1``. A QPSK subpacket
slot fills 128 words, and the format is applied at stream-out.

10.3 Combining
--------------

Each region keeps ``filled`` (0 to 4), the number of slots written since the
first subpacket of its packet began. An ARM command of region ``r`` with length
``n`` slots applies to the next ``n`` slots of interlace ``i`` that begin at
chip 0 after the ARM, at slot positions ``js = 0`` to ``n-1``. With the first
flag set, ``filled`` is set to 0 when the first of these slots begins.

A word is combined and written once, after its fourth symbol. A word whose
``js`` is at least ``filled`` (as it stood when the slot began) is written
without reading. Any other word is read, added byte by byte as
``sat(old + new, 127)`` and written back. After each combined slot
``filled = max(filled, js + 1)``, and after ``js = n-1`` the region is idle. A
new ARM replaces one that has not finished and takes effect at the next slot
boundary of that interlace, with ``js`` restarting at 0. A slot already being
combined completes under the earlier ARM. An ARM that takes effect in the
same cycle as the beginning of a slot of its interlace waits for the next such
slot. Symbols of a slot whose region is not armed are discarded.

A slot counts in ``filled`` and advances ``js`` once its last word (chip 2047)
has been written, a few cycles after that chip's result. A start or a stop of
the user abandons its slot in progress, and it travels with the chip results.
Of that slot, the results on the result bus after the cycle of a stop's
USER_CTRL write, or after the cycle in which a start is applied (section 3.2),
are neither combined nor counted, although they still reach the decoder.
Words written before stay, and neither ``js`` nor ``filled`` of the region
advances for the slot, also when its chip 2047 is among those results.

10.4 Stream-out
---------------

A STREAM command of region ``r`` sends the first ``128 x filled`` words in QPSK
format or the first ``64 x filled`` words in BPSK format, with ``filled`` as it
stands when the stream starts. QPSK words are sent as stored. BPSK output word
``n`` takes the I bytes of stored words ``w0 = 2n`` and ``w1 = 2n + 1`` as
``{w1.b6, w1.b4, w1.b2, w1.b0, w0.b6, w0.b4, w0.b2, w0.b0}``, byte 7 first.
Each word is tagged with user and interlace, the final word carries
``soft_last``, and an EVENT word is pushed in the cycle after the transfer of
that word. One stream runs at a time and STREAM commands wait in order. A
stream takes ``filled`` in the cycle in which it takes its command from the
queue, and with ``filled = 0`` it sends nothing and pushes its EVENT in the
next cycle.

Combining has priority over streaming on an SRAM. When a combine access to a
region is granted while a stream of that region still has words to read, the
stream is aborted and issues no further read. Reads already issued complete,
the words they return are delivered, the last of them carries ``soft_last``,
and an EVENT with the aborted flag is pushed after its transfer. In BPSK a
stored word read without its odd partner gives no output word. A combine
access after the stream has issued all its reads does not abort it, and the
stream completes with the aborted flag 0. The stream shows a word on the port
only after the next word has been read, or when no further word can arrive, so
an abort can always mark a word that has not yet been shown. An abort before
the first read sends no word and pushes its EVENT as soon as nothing is left in
flight. The port behaviour is given in the Reverse-Link Demodulator Interface,
sections 4 and 9.

11 Memories
===========

The block holds eight kit SRAMs, each behind a wrapper in which the macro
instance is ``u_sram``. The BIST pins are tied off, ``A_DLY`` is tied to 1 and
the bit masks are tied high because whole words are always written.

==============================  ================================  ================  ======================================
Instance                        Macro                             Size (um)         Contents
==============================  ================================  ================  ======================================
``u_window0``, ``u_window1``    RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97   Sample window of both antennas, one
                                                                                    copy a lane, read on A, written on B
``u_harq0`` to ``u_harq5``      RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46   Soft symbols, two regions a macro
==============================  ================================  ================  ======================================

The macros take 1.776 mm2. A window word is ``{ant1_Q, ant1_I, ant0_Q,
ant0_I}``. The two window ports have no conflict handling, so no read may
address the entry being written in that cycle. The readiness rule of section
5.1 and the spread limit of section 5.4 ensure this, and the window wrapper
asserts it.

11.1 Read budgets
-----------------

The figures below come from the kit's Liberty views. The 1024x64 access is
the ``A_DOUT`` table of RM_IHPSG13_1P_1024x64_c2_bm_bist at the slow corner
(1.08 V, 125 C), and the window access is the ``A_DOUT`` table of
RM_IHPSG13_2P_256x32_c2_bm_bist at the same corner. The access ranges are
taken at a clock slew of 8 ps over the loads of the table (0.8 to 64 fF). The
margins that the release build leaves on these paths are given in section
11.2.

=============================  ==============  ====================================
Path (slow corner)             Access (ns)     Left for wire and capture setup (ns)
=============================  ==============  ====================================
1024x64 read, no early clock   7.27 to 7.41    9.2477 - 0.28 - 1.05 x 7.41 = 1.19
1024x64 read, 1.0 ns early     7.27 to 7.41    2.19
256x32 read on port A          5.25 to 5.39    9.2477 - 0.28 - 1.05 x 5.39 = 3.31
=============================  ==============  ====================================

The factor 1.05 is the late OCV derate and 0.28 ns the setup uncertainty. The
capture setup of the scan flop sg13g2_sdfrbpq_1 is about 0.32 ns, so a 1024x64
read leaves under 0.9 ns of wire without the early clock. Each SRAM output is
therefore captured by flops placed at its pins with no logic in between.

11.2 Input hold and early SRAM clock
------------------------------------

The largest hold requirement at the SRAM inputs is on ``A_DIN``. On the
1024x64 it is 1.05 ns at the slow corner and 0.41 ns at the fast corner
(1.32 V, -55 C), against 0.85 and 0.34 ns on ``A_ADDR`` and 0.38 and 0.18 ns
on ``A_MEN`` and ``A_WEN``. The window macro's ``B_DIN`` needs 1.03 and 0.40 ns.
These are the table entries at 8 ps clock and data slew. An SRAM input is
driven by a flop in the same channel, so its path has almost no wire, and
without help each of the 384 H-ARQ data inputs and 64 window data inputs would
need delay cells.

The clock tree therefore gives the eight SRAM clock pins an arrival earlier
than the register mean. With ``t_cq`` the smallest clock-to-output delay of
sg13g2_sdfrbpq_1 (0.27 ns slow, 0.12 ns fast), 5% early derate and 0.05 ns hold
uncertainty, the early arrival ``t_e`` must satisfy
``t_e >= t_hold + 0.05 - 0.95 x t_cq``:

========  ===============  =============  ===================
Corner    ``t_hold`` (ns)  ``t_cq`` (ns)  ``t_e`` needed (ns)
========  ===============  =============  ===================
Slow      1.05             0.27           0.84
Fast      0.41             0.12           0.35
========  ===============  =============  ===================

The planned value is 0.9 to 1.05 ns at the slow corner: at least the
0.84 ns needed and 0.06 ns more, and no earlier than the lead needs, since
the paths into the SRAM inputs pay for it. The flow sets it by pad buffers
on the register trunk and on the SRAM branches (section 12.4). It is built
from clock buffer delay and wire, which are about 2.0 to 2.6 times shorter at
the fast corner, so the fast lead is about 0.37 to 0.50 ns, at or just above
the 0.35 ns needed there; a shortfall at the fast corner is left to hold
repair, which delays the SRAM inputs that need it.
Note that the fast SRAM view is at -55 C and the fast cell view at -40 C, the
closest pair in the kit.

The early clock takes the same time from the paths into the SRAM inputs. The
setup of ``A_MEN`` and ``A_WEN`` is 0.45 to 0.61 ns at the slow corner (8 ps
clock slew, data slews up to 0.19 ns), and the launching flop needs up to
0.46 ns with derate. A path into an SRAM control input so keeps
``9.2477 - 0.28 - 1.05 - 0.61 - 0.46 = 6.85 ns`` for logic and wire at the
largest lead, above the 6 ns per stage that the RTL is designed to. The
window SRAMs take the same early arrival.

The figures of the rest of this section come from release 1.2's build
(run 018, commit ``e3be5b0``, views committed at ``398ae4d``). Its lead is given below, as printed by
``scripts/integration_figures.tcl`` (``CORNER=slow`` and ``CORNER=fast``) on
the final database with the final extraction of each corner. The lead is the
register mean less the arrival at the ten SRAM clock pins, both with the late
derate.

======  ==================  ==============  ==============  ===========
Corner  Register mean (ns)  SRAM pins (ns)  Lead (ns)       Needed (ns)
======  ==================  ==============  ==============  ===========
Slow    2.387               1.404 to 1.616  0.771 to 0.983  0.84
Fast    1.053               0.672 to 0.741  0.312 to 0.381  0.35
======  ==================  ==============  ==============  ===========

In run 019's build of the gated RTL (not a release) the same scripts give a
register mean of 2.454 ns and SRAM pins at 1.284 to 1.519 ns at the slow
corner, a lead of 0.935 to 1.170 ns, and 1.082 ns and 0.620 to 0.692 ns at
the fast corner, a lead of 0.390 to 0.462 ns. There the built lead is at
least the lead derived above at both corners, with the worst hold slack at
an SRAM input +0.193 ns at the fast corner (``u_harq0.u_sram/A_DIN[63]``).
The pads are still set on the tree stage's estimates, so the agreement was
not designed.

The worst slacks at the SRAM pins are listed below, printed by
``scripts/plan_figures.tcl`` (``CORNER=slow`` and ``CORNER=fast``) on the
same database. The read rows time the path from the clock through ``A_DOUT``
to the capture flop, and the 1024x64 read row compares with the 2.19 ns that
section 11.1 leaves for wire and capture setup at a 1.0 ns lead.

=======================================  =====  ===============  ==============  ==============
Pins                                     Count  Setup slow (ns)  Hold slow (ns)  Hold fast (ns)
=======================================  =====  ===============  ==============  ==============
1024x64 ``A_DIN``                        384    5.970            0.686           0.187
1024x64 ``A_ADDR``                       60     1.634            1.068           0.333
1024x64 ``A_MEN``, ``A_WEN``, ``A_REN``  18     1.168            2.299           0.747
1024x64 read                             384    1.656            5.658           1.973
256x32 ``B_DIN``                         64     6.878            0.335           0.085
256x32 ``B_ADDR``, ``B_MEN``, ``B_WEN``  20     5.729            0.605           0.189
256x32 ``A_ADDR``, ``A_MEN``, ``A_REN``  20     5.228            0.547           0.150
256x32 read                              64     3.488            4.188           1.482
=======================================  =====  ===============  ==============  ==============

The worst setup path into an SRAM input is from ``u_harq.stream_qpsk`` to ``u_harq5.u_sram/A_WEN`` (1.168 ns at the slow corner).

The SRAM inputs are also where the slew limit binds. Their data, address and
control pins allow 0.595 ns at the slow corner, and a long net from a small
buffer can exceed it. The ``pins`` stage therefore puts a buffer beside the
SRAM pins of every net over 0.50 ns at the slow corner. In the release build
it buffers 52 SRAM pins on 31 nets (31 buffers, 62 nets routed again). The electrical check of the release's sign-off
run gives no pin over its slew, capacitance or fanout limit at any corner in either mode (19 of 19 items), with a worst SRAM input slew of
0.490 ns at ``u_harq5.u_sram/A_DIN[16]`` at the slow corner (at most 0.5952 ns).

12 Clocks and Resets
====================

12.1 Clocks
-----------

The block has two clocks and two modes. The constraints use the names below.

============  ============  ==========  ============  ===========  ==============================
Clock         Port          Period      Setup unc.    Hold unc.    Relation
============  ============  ==========  ============  ===========  ==============================
``core_clk``  ``clk``       9.2477 ns   0.28 ns       0.05 ns      88 cycles a chip
``ring_clk``  ``ring_clk``  50 ns       1.0 ns        0.05 ns      Asynchronous to ``core_clk``
============  ============  ==========  ============  ===========  ==============================

The core period is 0.05 ps under 1/108.1344 MHz. In the mode ``func``
``scan_en`` and ``test_mode`` are 0. In the mode ``shift`` both are 1 and both
clocks run at 40 ns (25 MHz). Timing is signed off at the slow corner with 5%
OCV, and hold also at the fast corner.

The only functional crossing is the register access between ``rld_ring_node``
and ``rld_regs``. It is a four-phase handshake. The request and the acknowledge
each pass a two-flop synchronizer, and address and write data are held stable
while the request is high. Read data is held stable while the acknowledge is
high. The ring node sees the core reset through a two-flop
synchronizer.

The figures of section 12 come from release 1.2's build (run 018, commit ``e3be5b0``, views committed at ``398ae4d``)
and its sign-off run. The clock trees of the build are listed below. The core
tree has 1,857 buffers and inverters and the ring tree
43, clock gates aside. The figures are the arrivals of the
rising edge at every register clock pin with the late derate, measured by
``scripts/check_layout_targets.tcl`` (``TARGET_STAGE=routed``) on the final
database with the final extraction of each corner. The spread is the latest
arrival less the earliest.

============  ======  =========  ========  =========  ========  ===========
Clock         Corner  Registers  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
============  ======  =========  ========  =========  ========  ===========
``core_clk``  Slow    13,648     2.162     2.387      2.679     0.517
``core_clk``  Fast    13,648     0.953     1.053      1.201     0.248
``ring_clk``  Slow    158        0.585     0.591      0.603     0.018
``ring_clk``  Fast    158        0.242     0.247      0.256     0.014
============  ======  =========  ========  =========  ========  ===========

The port budgets count from the mean arrival (section 15.5), and the SRAM
clock pins arrive early on purpose (section 11.2). The slow and fast
insertion delays of ``core_clk`` differ by a factor of 2.3,
so a chip tree that balances the block against its neighbours must do so at
both corners.

A clock gate whose registers are port registers can sit at a shallow point of
the tree, and its whole group then arrives early. The ``portclk`` stage puts a
chain of ``sg13g2_buf_2`` ahead of the clock pin of each such gate to bring
its registers within 0.5 ns of the mean. With the gates copied down to the
leaf level (section 12.4) no group is that early, and in the release build
the stage found no gate more than 0.35 ns early and logged "nothing to move".

The release's sign-off run gives the mean arrival at three corners and the
distance of the port registers from it, as listed below. Its ``core_clk``
spread over all registers is 0.492 ns at the slow corner,
and the worst clock slew is 93.37 ps at the typical corner against the limit of
150 ps.

============  =======  =========  ==============  =======================  ==========
Clock         Corner   Mean (ns)  Port registers  Farthest from mean (ns)  Limit (ns)
============  =======  =========  ==============  =======================  ==========
``core_clk``  Slow     2.273      467             0.278                    0.5
``core_clk``  Typical  1.458      467             0.169                    0.5
``core_clk``  Fast     1.002      467             0.106                    0.5
``ring_clk``  Slow     0.563      35              0.011                    1.5
``ring_clk``  Typical  0.356      35              0.010                    1.5
``ring_clk``  Fast     0.235      35              0.009                    1.5
============  =======  =========  ==============  =======================  ==========

12.2 Reset of each domain
-------------------------

Each of ``rst_n`` (core) and ``ring_rst_n`` (ring) is active low and is taken
through a separate ``rld_reset_sync``, which synchronizes both assertion and
release. Two flops give ``rst_early_n``, and a third gives the internal reset,
which clears all other flops of the domain asynchronously. The three flops have
no reset of their own, so both edges of the pin are taken on a clock edge. The
clocks run during reset. In ``test_mode`` the pin drives both outputs
directly.

The edges are numbered as follows. The same numbering holds for the ring
domain on ``ring_clk``.

===================================  ===========================================
Event                                Edge
===================================  ===========================================
Pin sampled low by the first flop    ``A``
``rst_early_n`` low                  after ``A+1``
Port handshake flops cleared         ``A+2``, through their D input
All other flops cleared              just after ``A+2``, asynchronously
Pin sampled high by the first flop   ``E``
``rst_early_n`` high                 after ``E+1``
Asynchronous clear released          after ``E+2``
First edge at which logic acts       ``E+3``
===================================  ===========================================

The port handshake flops (``mac_res_valid``, ``mac_cmd_ready``, ``soft_valid``
and, in the ring domain, ``ring_out_valid``) have no asynchronous clear. They
are cleared through D while ``rst_early_n`` is low, so they fall on edge
``A+2`` like the rest of the domain, and no valid or ready output changes
between clock edges when a reset is asserted. The data outputs
``mac_res_data``, ``soft_data``, ``soft_user``, ``soft_interlace``,
``soft_last`` and ``ring_out_data`` are cleared asynchronously just after edge
``A+2``, when their valid is already low.

A core reset alone clears the core domain, which includes the configuration,
the user state, the positions, the H-ARQ region state, the queues and the
sample count. The window and H-ARQ SRAM contents are not cleared, but no
region can be streamed before it is written again, because ``filled`` is 0.
The ring node keeps running and answers each frame to the block with the
error status. A ring reset alone clears the ring node except for its address
and data holding registers, and the core runs on.

12.3 Ports in reset
-------------------

No port accepts or offers a transfer while the logic behind it is in reset.
From edge ``A+2`` of the core reset until the logic acts again:

* ``mac_res_valid``, ``mac_cmd_ready`` and ``soft_valid`` are low,
* ``ant_strobe`` is ignored, so the first strobe sampled at edge ``E+3`` or
  later is sample 0,
* ``mac_cmd_ready`` is first high after edge ``E+3``, so the first command is
  taken at edge ``E+4`` at the earliest,
* data outputs carry no meaning while their valid is low.

A transfer whose handshake completes at edge ``A+1`` or ``A+2`` completes on the
port, and the reset then discards it with the rest of the state.

The pass-through flops, valid and data, have no reset, so the transmit bus
passes every word at exactly two cycles through a reset of either domain and
drops none. Its behaviour after power-up and in test mode is given in the
Reverse-Link Demodulator Interface, sections 3 and 8.

During a ring reset ``ring_out_valid`` is low from edge ``A+2`` of
``ring_clk``, and ``ring_out_data`` reads 0. Ring words sampled at edge ``E+3``
or later are passed on again, two ring cycles later. The node takes part in a
frame only when the frame's first word follows a cycle in which
``ring_in_valid`` was sampled low at edge ``E+3`` or later. The first frame
that can be taken therefore has its first word sampled at edge ``E+4``, and a
frame whose first word is sampled at edge ``E+3`` is passed on unchanged.

12.4 The core_clk network
-------------------------

``core_clk`` is built by the flow's own script (``flow/clock_tree.tcl``), not
by the tree builder, so that every register reaches the clock port through
the same number of cells and no later stage has to move a group of
registers toward the mean. ``ring_clk``, whose 158 registers sit together in
the ring node, is left to the tree builder.

The network is derived from the register distribution and the gates' fanout
as follows. Liberty's fanout limit of 8 binds every level.

* Leaf drivers. The 2,979 ungated registers are clustered by position, at
  most 8 within a half perimeter of 150 um, each cluster behind an
  sg13g2_buf_4: at least 373 leaf buffers. The 10,669 gated registers sit
  behind 327 clock gates (section 13.2), and each gate is cloned for every
  cluster of at most 3 of its registers within a half perimeter of 80 um,
  so that the gate itself is the leaf driver: at least 3,557 gates and
  clones. The gate (sg13g2_slgcp_1, one size only) is weaker than the
  buffer on the same load, hence its smaller cluster: with 5 registers
  within 150 um, the clock pins behind the gates read 0.155 to 0.222 ns at
  the slow corner once extracted, over the 0.150 ns that the flow holds
  there for the typical corner's 150 ps, and the wire of such a net
  outweighs its five clock pins. With 3 within 80 um the net's wire is
  about half as long and its pins three fifths, so the slew at these pins
  is expected under 0.150 ns without buffers below the gates. Gated and
  ungated registers so stand at the same depth. Where a register clock pin
  still comes out over 0.150 ns at the slow corner once routed, the ECO
  mends the net at the leaf driver's depth: a leaf buffer takes the next
  size, and a gate or a leaf buffer at the largest size gets a copy that
  takes the far half of its registers, on a net that feeds leaf drivers.
  No cell is put below a leaf driver.
* Bottom buffers. The leaf drivers are clustered again, at most 8 within
  250 um, behind an sg13g2_buf_8: at least 615 bottom buffers (more with
  the clusters that the span splits). The span
  keeps a bottom net from reaching across an SRAM: the H-ARQ capture flops
  stand in the channel rows between the SRAM pairs.
* Upper levels. The bottom buffers are cut into compact parts, up to 8 a
  level, until each part holds at most 8. Each cut runs along x or y at
  the count that gives the two halves the smallest sum of half perimeters
  while each half still fits its parts, so that a cut runs through an SRAM
  or an empty band rather than across the members on either side of it
  (cut at the median count, one lowest-level net spanned both sides of the
  west window SRAMs, 254 x 499 um, and a port register behind it came
  0.52 ns after the register mean at the slow corner). A part is cut into
  as many parts as hold it at 85% of the next level's capacity. The 658
  bottom buffers of the release build are more than 8 parts of 64 hold, so
  the top takes 2 parts, then 12, then 88 parts of at most 8: a top buffer
  and three levels of sg13g2_buf_16, each at the centroid of its part.
  Every link of a level gets the same number of repeaters (sg13g2_buf_16),
  enough that no segment exceeds 700 um: the links of the three levels
  reach at most 1,185, 1,038 and 773 um, one repeater each.
* Trunk. The ``clk`` pin stands in the middle of the south edge, about
  1,600 um from the top buffer at the registers' centroid: a root buffer at
  the pin and two repeaters.

The network aims at a mean insertion of at most 3.0 ns over all
``core_clk`` registers at the slow corner with the late derate, and a
spread (latest less earliest arrival) of at most 0.5 ns, with 0.4 ns the
aim; ``scripts/check_layout_targets.tcl`` judges both once a tree exists.

Every register is so 12 cells from the pin: root, two trunk repeaters, top,
and a repeater and a node at each of the three levels below it, bottom
buffer and leaf driver. At about 0.2 ns a stage at the slow corner (a loaded
sg13g2_buf_16 with up to 700 um of wire, estimated with the flow's wire
model), the insertion is about 2.5 ns. The buffers keep the size of their
level.

The SRAM clock pins get four branches of their own from the root, one for
each H-ARQ pair and one for the window pair, each a chain of sg13g2_buf_16
with segments of at most 700 um and an sg13g2_buf_8 beside the pins. The
farthest pair lies about 3.3 mm from the pin, four repeaters, and arrives
about 1.8 ns after the edge at the slow corner. Section 11.2 needs the SRAM
pins 0.84 ns ahead of the register mean, so the register trunk takes pad
buffers until every SRAM pair leads by at least 0.9 ns, and the nearer
pairs take pad buffers on their own branch until they lead by at most
1.05 ns. The register mean is so set by the farthest SRAM pair, at about
2.7 to 2.8 ns, under the 3.0 ns aimed at.

Release 1.2's network, on 140 gates, is in run 018's record. In run 019's
build of the gated RTL (``4b93f0a``, not a release) the tree stage makes 506
leaf buffers, 4,409 gated leaf drivers (327 gates and 4,082 copies), 658
bottom buffers, 103 buffers and 102 repeaters in four levels above them and
a trunk of two repeaters, against the least counts derived above. With that
stage's placement estimates the SRAM pairs lead the register mean by 0.931
to 1.023 ns at the slow corner and 0.338 to 0.479 ns at the fast corner, and
the registers arrive at 2.510 to 3.073 ns at the slow corner (mean
2.740 ns). On the final database ``scripts/check_layout_targets.tcl`` gives
the figures below (late derate, final extraction). The mean meets the
3.0 ns aim and the spread misses 0.5 ns. The latest registers stand behind
gate copies whose clock pins read 0.15 to 0.17 ns of slew at the slow corner
(``u_scheduler`` context positions and pass registers, ``u_weighting`` user
sums, 2.93 to 2.95 ns), and no cell was added below a leaf driver after the
tree stage.

============  ======  =========  ========  =========  ========  ===========
Clock         Corner  Registers  Min (ns)  Mean (ns)  Max (ns)  Spread (ns)
============  ======  =========  ========  =========  ========  ===========
``core_clk``  Slow    13,648     2.137     2.454      2.953     0.816
``core_clk``  Fast    13,648     0.964     1.082      1.381     0.417
============  ======  =========  ========  =========  ========  ===========

13 Scan and Clock Gating
========================

13.1 Scan
---------

All flops become scan flops in the layout flow, and the RTL ties
``scan_out`` low. There are eight chains. Chains 0 to 6 hold ``core_clk``
flops and chain 7 holds ``ring_clk`` flops, with ``scan_in[k]`` and
``scan_out[k]`` as the ends of chain ``k``. No chain ends on the first stage of
a synchronizer. ``scan_en`` and ``scan_in`` are not read by the RTL and only
connect to the scan flops. ``test_mode`` bypasses both reset synchronizers and
enables the test input of all clock gates, so all flops shift.

13.2 Clock gates
----------------

The clock gates are ``rld_clock_gate`` wrappers of sg13g2_slgcp_1. A gate
serves a group of registers that load under one condition, and its enable is
that condition as the register had it before it was gated, so a gated
register loads in exactly the cycles in which the ungated one would have
loaded. The register itself then loads on every edge of its gated clock and
needs no hold multiplexer. Every enable added with release 1.3 is also
asserted while the unit's reset is active. A simulation that starts in reset
sees no falling edge of the reset, and the clear of a register behind a
closed gate would then wait for a clock edge. The one exception is
``core_rdata``, which has no reset (section 12.2).

Next to each gate the RTL asserts, on the ungated clock and out of reset,
that the register's next value under the old load condition equals its
present value or the enable is high (``*_gate_open``). ``make gate-test``
runs the testbench's twelve runs with the assertions active. With the
enable of one tracking accumulator ANDed with a data bit, nine of the twelve
runs failed on ``accumulator_gate_open``. The assertion restates the
condition that the enable is made of, so it catches an enable changed without
it, not a condition that is wrong in both places or a gate that opens too
often. Two checks therefore compare the gated RTL with release 1.2 itself.
``make gate-equiv`` proves each of the eight changed units equal to its
release 1.2 source at every port in every cycle, with the gate modelled by
its latch and ``test_mode`` low. ``make gate-probe`` runs the twelve runs with
both cores side by side and compares the ports and every gated register at
each falling edge of ``clk``. Both fail on a copy with a wrong enable in any
of the eight units (section 7 of the Design Review Record).

In capture and shift every gate is open, so a gated register takes its D
input on every edge, where release 1.2 held some of these registers. After
``test_mode`` falls the block must therefore be reset (``rst_n``) and
configured again before use, as after a scan test of release 1.2, whose
finger-state entries and decoder bins were already overwritten in shift.

The gated groups are listed below. Gates marked 1.2 were in release 1.2, the
others are the groups that section 13.3 selects.

===========  ========================================  =====  =====  =========================================  =======
Unit         Registers                                 Flops  Gates  Enable                                     Release
===========  ========================================  =====  =====  =========================================  =======
finger_rf    Context fields                            1,280  128    Write hit or start of the user             1.2
decoder      Bins of each user                         3,008  4      Bin shift of the user                      1.2
passthru     East and west data stages                 256    2      Valid of the stage before                  1.2
harq0 to 5   SRAM read capture                         384    6      Read pending                               1.2
regs         Access, ACK threshold, tracking, read     201    5      Link state, register address               1.3
regs         User registers, 13 a user                 1,124  52     User write to the register                 1.3
code_gen     Code state of each user                   348    4      User start or chip step                    1.3
scheduler    Context position and slip                 640    32     Position write or slip of the context      1.3
scheduler    Pass statistics of each user              324    12     Pass stage                                 1.3
mac_port     Queue entries                             640    20     Write to the entry                         1.3
tracking     Accumulators                              736    32     Update of the context or user start        1.3
weighting    S8, S9 and chip result stages             363    3      Valid of the stage before                  1.3
weighting    Sums of each user                         408    4      Update or user start                       1.3
harq         Region arm and state                      144    2      Arm, arm taken or combine finish           1.3
harq         Slot and word of each user                316    8      Symbol load, stop, slot begin or word      1.3
harq         Output FIFO entries and soft symbol       325    5      FIFO push to the entry, FIFO pop           1.3
decoder      ACK sums and held symbols of each user    172    8      ACK close or hold of the user              1.3
===========  ========================================  =====  =====  =========================================  =======

In the synthesized netlist, 327 gates serve 10,669 of the 13,806 flops. The 2,979 ``core_clk``
flops left on the ungated clock are the decoder's Hadamard delay lines
(804), the lane and weighting data paths, the tracking and finger-state read
stages, valids, counters, pointers, synchronizers and the groups whose
saving section 13.3 puts under 0.5 mW. The 158 ``ring_clk`` flops of the
ring node are not gated.

13.3 Register activity
----------------------

The groups to gate were chosen from the register activity of the workload
run, measured on release 1.2 (commit ``44cb7b1``) before any gate was added.
``make activity`` (``scripts/register_activity.py`` with the groups of
``scripts/register_groups.tsv``) runs the testbench's workload run with a
monitor beside the core and counts, at each of the 202,776 ``core_clk``
edges after reset, the registers whose value changes. Each flop of the
synthesized netlist is placed in exactly one group, and a group is one or
more registers of a unit that load under one kind of condition. The clock
power comes from the sign-off power check of release 1.2 at the typical
corner on the same workload (``power/instances.tsv`` of the check, 78.73 mW
in all): each flop's clock pin takes 3.35 uW (Liberty, 0.1 ns clock slew),
and its leaf and bottom clock drivers are shared among the flops that each
drives (``scripts/clock_loads.tcl`` on release 1.2's final database).

The saving of a gate is the clock power of the cycles in which its registers
hold, less the gate's own copies in the clock tree:

``saving = (1 - load) x (3.35 uW + leaf share) x flops - 2.35 uW x ceil(flops / 3)``

where ``load`` is the share of cycles in which the gate's registers change,
and a gate copy (sg13g2_slgcp_1, whose clock pin takes 2.35 uW) serves at
most three registers (section 12.4). A group is gated when its saving is at
least 0.5 mW and the RTL already gives the condition under which it loads
(an enable with a hold multiplexer). The groups over the bar and those under
it are listed below, as the script printed them.

=========  ================  =====  ========  =========  ===========  =============
Unit       Registers         Flops  Load (%)  Hold (uW)  Saving (uW)  Decision
=========  ================  =====  ========  =========  ===========  =============
regs       global registers  201    0.02      998.9      768.4        gate
regs       user registers    1124   0.00      5604.2     4293.0       gate
scheduler  sample loads      80     0.45      397.9      300.0        under the bar
scheduler  context state     640    1.07      3160.5     2414.6       gate
scheduler  pass statistics   324    5.09      1537.1     1170.6       gate
mac_port   queue entries     640    0.00      3155.7     2438.1       gate
mac_port   port registers    43     0.01      209.6      161.4        under the bar
tracking   accumulators      736    0.94      3647.5     2785.5       gate
weighting  result stages     363    5.90      1707.0     1298.2       gate
weighting  user sums         408    1.06      2019.5     1550.4       gate
harq       region state      144    0.00      748.0      588.4        gate
harq       word assembly     316    0.23      1642.8     1285.5       gate
harq       combiner          78     0.25      440.9      338.7        under the bar
harq       stream            64     0.13      344.8      259.4        under the bar
harq       output FIFO       325    0.08      1770.5     1354.1       gate
code_gen   code state        348    1.07      1720.6     1329.9       gate
decoder    ACK and held      172    0.00      889.8      672.9        gate
decoder    jobs and engine   85     0.08      422.6      324.4        under the bar
sample_in  sample input      64     2.23      334.8      246.2        under the bar
=========  ================  =====  ========  =========  ===========  =============

The thirteen groups to gate hold 5,741 flops, and their derived saving is
21.95 mW, so the total power is expected at about 57 mW against release
1.2's 78.73 mW. Of that saving, 3.35 uW a flop in each hold cycle (about
19 mW) is the flops' own clock-pin power, which the power check counts as
sequential, and the rest is leaf and bottom drivers, less the gate copies,
which it counts in the clock network. The six groups under the bar would
add 1.63 mW together.

Built (run 019), the gates took 22.25 mW from the sequential power (41.68
to 19.43 mW) and the total came to 59.53 mW, but the clock network grew
from 28.68 to 31.32 mW. The derivation counted the gate copies and left the
levels above the leaves as they were, whereas the 4,409 copies (7.85 mW,
nearly all of it internal power with the clock running) need 663
sg13g2_buf_8 below the upper levels (11.67 mW, against 7.90 mW) and a
fourth upper level. Run on run 019's RTL, final database and power check,
``make activity`` finds no gated group clocked in more than a few cycles
beyond those in which it loads.

Another 2,565 ``core_clk`` flops hold in most cycles but have no load
condition in the RTL, and their hold cycles cost 9.13 mW. The largest are
the decoder's Hadamard delay lines (804 flops, 3.99 mW), which shift every
cycle and keep recirculating while the transform engine waits. The tap tags
of the lanes, the scheduler and the weighting stage, the H-ARQ and decoder
symbol capture and ``tap_count`` load on every edge and are zero or
unchanged in an idle slot, so their enable would be a new condition derived
from the slot valids. They are left ungated.

The script fails on a group pattern that matches no flop, a flop in no group
or in two, a groups file without its columns, an instance-table line that it
cannot read, and a simulation that ends without counts.

14 Size
=======

The finger contexts set the area. The first synthesis at 32 contexts
(section 1), a generic Yosys mapping to kit cells at the slow corner without
scan flops or buffering, gave about 52,400 cells (1.08 mm2). That exceeds the
planned 31,000 cells, so the planned size is corrected. The weighting unit, the
scheduler, the finger-state file and the decoder take more than half of the
cells (section 1.1).

The figures of this section come from release 1.2's build (run 018, commit ``e3be5b0``, views committed at ``398ae4d``)
and its sign-off run. The size of the final design is given below by stage.
The counts are those of the flow's stage reports. The final row leaves out
fill and decap cells, as the utilization does (section 15.1), and is printed
by ``scripts/area_by_kind.tcl`` on the final database.

====================================  ======  ===============
Stage                                 Cells   Cell area (um2)
====================================  ======  ===============
Synthesis, flow netlist               71,415  1,183,202
Floorplan, synthesis buffers removed  67,597  1,145,968
Scan flops inserted                   67,597  1,346,365
Placed and repaired                   78,238  1,442,433
Clock trees built and repaired        82,828  1,543,459
Global route, repaired                83,872  1,552,724
Final, after 3 ECO rounds             84,242  1,557,693
====================================  ======  ===============

The synthesis row leaves out the eight SRAMs. The clock trees and the repairs
after placement add 8.0% to the placed cell area, against
the 15 to 20% that the outline allowed for. The three ECO rounds and
the stages after them add 370 cells and 4,969 um2 to the global-route netlist.
The size check of the release's sign-off run gives 65,004
synthesized cells, buffers and ties aside, against the 62,000 planned in the
locked limits and the check's bound of 93,000.

Synthesis gives every constant pin a tie cell of its own. After global
placement, ties of one kind within a 60 um tile are merged up to the fanout
limit of 8, which leaves 477 ties of 2,585. The standard cells of the final
database are listed below by kind, as ``scripts/area_by_kind.tcl`` prints
them.

=======================  ======  ==========  ======
Kind                     Cells   Area (um2)  Share
=======================  ======  ==========  ======
antenna                  929     5,057       0.32%
buffer:clock_tree        1,900   38,309      2.46%
buffer:electrical        4,109   41,171      2.64%
buffer:hold              571     9,324       0.60%
buffer:logic_buffer      4,993   28,818      1.85%
buffer:placement_repair  9,060   74,998      4.81%
buffer:port              461     3,346       0.21%
buffer:scan              8       73          0.00%
buffer:sram_pin          31      450         0.03%
buffer:timing            3       29          0.00%
clock_gate               1,829   56,415      3.62%
flop                     13,806  877,549     56.34%
logic                    46,065  418,693     26.88%
tie                      477     3,462       0.22%
All, without fill        84,242  1,557,693   100%
=======================  ======  ==========  ======

15 Floorplan
============

15.1 Outline
------------

The outline is a 1.6:1 rectangle with its long side north-south, so that the
128-bit bus crosses the short way. Utilization is counted as standard cells
and macros over the core, fill and decap cells aside, and the target is 53%.
The clock trees and repair grow the placed cell area (section 14), so the
outline was set from the routed cell area of the first full pass and frozen
with the RTL.

The first full pass routed 1,635,121 um2 of standard cells with the
1,776,210 um2 of the SRAMs. The frozen outline holds that area at 53% in
whole sites (0.48 um) and rows (3.78 um), with margins of 20.16 um east and
west and 18.90 um north and south. The locked limits hold the die area
between 6,642,000 and 6,655,000 um2.

The figures of section 15 come from release 1.2's build (run 018, commit ``e3be5b0``, views committed at ``398ae4d``) and
its sign-off run. The frozen outline and the build's use of it are compared
below, as printed by ``scripts/check_layout_targets.tcl``
(``TARGET_STAGE=routed``) on the final database. The last column is the
outline that the same script derives for 53% from the build's cell area.

=====================  ====================================  =============================  ===============================
Quantity               Frozen outline, first full pass area  Frozen outline, release build  53% outline, release build area
=====================  ====================================  =============================  ===============================
Core (um)              1,997.76 x 3,224.34                   1,997.76 x 3,224.34            1,974.72 x 3,186.54
Die (um)               2,038.08 x 3,262.14                   2,038.08 x 3,262.14            2,015.04 x 3,224.34
Die area (um2)         6,648,502                             6,648,502                      6,497,174
Die height over width  1.6006                                1.6006                         1.6001
Standard cells (um2)   1,635,121                             1,557,693                      1,557,693
Utilization            52.96%                                51.76%                         52.98%
=====================  ====================================  =============================  ===============================

The build fills the frozen outline to 51.76%, against the target of
at most 53%. Its sign-off run gives a utilization of
51.76% and a die area of 6,648,502 um2, which passes, against
the die-area goal of the locked limits.

15.2 H-ARQ strip
----------------

The six 1024x64 SRAMs form one strip on the east edge, flush with the east and
north core edges and unrotated. Their signal pins lie on one long edge (350
pins on Metal2), so they are stacked as three pairs whose pin edges face an
80 um channel, the upper macro of a pair in R0 and the lower in MX. Pairs are
20 um apart with their pinless edges facing. The strip measures

``784.48 x (3 x (2 x 336.46 + 80) + 2 x 20) = 784.48 x 2,298.76 um``.

Flush with the east and north core edges, the strip spans x = 1,233.44 to
2,017.92 um and y = 944.48 to 3,243.24 um. An 80 um channel holds 21 rows and
carries the wrappers of its two SRAMs (70 cells each, the 64 read capture
flops among them), with the buffers of the routes to 700 pins. Placement is
held to 30% density in the channels, and the plan estimated about
22,000 um2 of cells, 35% of the 62,758 um2. The channels of the release build
hold the cells below, counted by cell centre by ``scripts/plan_figures.tcl``
on the final database.

=======  ========================  =====  ===============  =======
Channel  SRAMs                     Cells  Cell area (um2)  Density
=======  ========================  =====  ===============  =======
0-1      ``u_harq0``, ``u_harq1``  544    13,379           21.3%
2-3      ``u_harq2``, ``u_harq3``  570    15,076           24.0%
4-5      ``u_harq4``, ``u_harq5``  557    13,998           22.3%
=======  ========================  =====  ===============  =======

The 20 um gaps are blocked for placement and carry straps and routes only.
The H-ARQ datapath is placed in a region 250 um wide along the strip's west
side, 30 um outside the macros' 10 um halo (x = 943.44 to 1,193.44 um). The
combiner's spread within it is given with the other units in section 15.4.

15.3 South band
---------------

The strip ends ``944.48 - 18.90 = 925.58 um`` above the south core edge, which
leaves a macro-free band of 1.85 mm2 across the whole width. The 128-bit bus
crosses in that band, because Metal1 to Metal4 are blocked over the SRAMs and
no repeater can be placed there. The 129 wires need about 55 um of one
horizontal layer at a pitch of 0.42 um. The pass-through input pins lie on
the east edge and the output pins on the west edge, both within the band
(section 15.5).

The east stage stands in a fence at the east input pins and the west stage in
a fence at the west output pins. Each fence holds its stage's registers in
rows over its pins' span and in columns from the pin edge. On the release
build's final database the east stage's flops lie at x = 1964.64 to 2000.64 um
and y = 283.50 to 446.04 um, and the west stage's at x = 20.16 to 57.12 um
and y = 752.22 to 914.76 um. No flop lies farther than
68.73 um from its pin. These places are printed by
``scripts/integration_figures.tcl``, and the slack of the pass-through
segments is given in section 15.5.

The band's cells fill 32.4% of it, and the units placed there
are given in section 15.4.

15.4 Window SRAMs and units
---------------------------

The two window SRAMs stand one above the other at the west edge, centred on
the core height and unrotated, so that their upright Metal4 supply bars cross
the Metal5 straps. The upper one (``u_window0``) is R0 and the lower one
(``u_window1``) MX, with their pin edges facing a 60 um channel (15 rows), so
the pair is ``2 x 136.97 + 60 = 333.94 um`` high. The pair spans
y = 1,464.10 to 1,798.04 um and x = 20.16 to 722.99 um, and the channel's
centre line (y = 1,631.07 um) is the core's middle. Placement in the channel
is held to 40%, and in the release build its cells, the read capture flops
among them, fill 17.5% of it.

Between the window SRAMs and the strip a column of
``1,997.76 - 702.83 - 784.48 = 510.45 um`` is free over the 2,298.76 um above
the band. The lanes and the finger-state file are placed by data flow in a
region 600 um high north of the window pair, from the west core edge to 30 um
short of the H-ARQ datapath region. That region steers global placement only
and is removed right after it, because it would otherwise bar the clock
tree's and the repairs' buffers.

The units of the release build lie as below, given as the 10th to 90th
percentile of the centres of the cells that keep the unit's name. They are
printed by ``scripts/plan_figures.tcl`` on the final database.

=================  ============  ==============  ===================================
Unit               x (um)        y (um)          Place
=================  ============  ==============  ===================================
Lanes              36 to 330     1,813 to 2,115  North of the window pair, west edge
Finger-state file  190 to 805    1,899 to 2,334  East of the lanes
Weighting          182 to 817    1,177 to 2,897  North and south of the file
MAC port           660 to 894    2,754 to 3,143  North, west of its pins
Decoder            716 to 1,371  342 to 2,671    Column and band
H-ARQ combiner     984 to 1,173  1,238 to 2,614  Datapath region
Scheduler          86 to 377     588 to 1,378    West edge, below the window pair
Sample input       47 to 522     1,004 to 1,393  Below the window pair
Code generators    412 to 655    308 to 1,246    Band, west half
Time tracking      709 to 883    180 to 739      Band
Registers          327 to 603    293 to 1,102    Band, west half, and above it
Ring node          415 to 573    40 to 161       Band, at the ring pins
=================  ============  ==============  ===================================

The standard cells take 33.4% (1.558 of 4.665 mm2) of the core outside the
macros. The column is 35.3% full, the area west of it above
the window pair 30.5%, and the area below the window pair
50.7%.

15.5 Pins and port budgets
--------------------------

The pin edges follow the data flow. The pins of the release build are listed
below, printed by ``scripts/integration_figures.tcl`` on its final database.
Metal3 and Metal4 pins stand 1.26 um and 1.44 um apart.

=======  ==========================================================  =======  =============================
Edge     Ports                                                       Layer    Position (um)
=======  ==========================================================  =======  =============================
West     ``txbus_out_data``, ``txbus_out_valid``                     Metal3   y = 758.94 to 920.22
West     ``ant_data``, ``ant_strobe``                                Metal3   y = 1,598.10 to 1,638.42
East     ``txbus_in_data``, ``txbus_in_valid``                       Metal3   y = 292.74 to 454.02
East     ``soft_*``                                                  Metal3   y = 821.94 to 910.14
North    ``mac_res_*``, ``mac_cmd_*``                                Metal4   x = 927.84 to 1,024.32
South    ``ring_*``, ``ring_clk``, ``ring_rst_n``                    Metal4   x = 556.32 to 606.72
South    ``clk``, ``rst_n``, ``test_mode``, ``scan_en``              Metal4   x = 1,017.12 to 1,021.44
South    ``scan_in``, ``scan_out``                                   Metal4   x = 174.72 to 1,862.40
=======  ==========================================================  =======  =============================

The east pins lie in the band because the strip is flush with the east core
edge above it, and the 20 um margin outside the core is too narrow for 200
signals. The north pins lie west of the strip for the same reason. The
antenna pins face the window channel, and each scan chain's two ends sit
side by side.

Each data port is timed against the mean arrival of its clock at the block's
registers, with the delay outside the block that the requirements give. The
block keeps for itself the period less the setup uncertainty and that delay.
The margins that the release build leaves are listed below. They are printed
by ``scripts/plan_figures.tcl`` (``CORNER=slow`` and ``CORNER=fast``) on the
final database with the functional constraints and the final extraction of
each corner. Hold is smallest at the fast corner for every group.

============================  ========  ============  ================  =====================  ====================
Ports                         Clock     Outside (ns)  Left inside (ns)  Setup slack slow (ns)  Hold slack fast (ns)
============================  ========  ============  ================  =====================  ====================
``ant_data``, ``ant_strobe``  core_clk  3.3           5.668             2.649                  0.165
``txbus_in_*``                core_clk  4.6           4.368             1.708                  0.213
``txbus_out_*``               core_clk  4.6           4.368             3.291                  0.174
``soft_*`` outputs            core_clk  3.7           5.268             3.319                  0.271
``soft_ready``                core_clk  3.7           5.268             0.758                  0.389
``mac_*`` inputs              core_clk  4.2           4.768             0.495                  0.274
``mac_*`` outputs             core_clk  4.2           4.768             3.724                  0.266
``ring_in_*``                 ring_clk  20            29.0              27.660                 0.084
``ring_out_*``                ring_clk  20            29.0              28.374                 0.144
============================  ========  ============  ================  =====================  ====================

The two ready inputs steer wide output registers. ``soft_ready`` reaches the
64 ``soft_data`` flops of the H-ARQ combiner, and ``mac_res_ready`` reaches
``mac_res_data``. The antenna inputs reach their capture flops in
``u_sample_in`` through a buffer and a multiplexer.

The segment between the two pass-through stages crosses the band in one
cycle. Its setup and hold slack, printed by
``scripts/integration_figures.tcl`` (``CORNER=slow`` and ``CORNER=fast``),
is +6.061 ns setup at the slow corner and +0.445 ns hold at the fast corner.

The slack check of the release's sign-off run gives
no negative slack at any corner (36 of 36 items) in both modes. Its functional figures are listed
below. The output columns cover the paths that end at an output port.

=======  ==========  =========  =================  ================
Corner   Setup (ns)  Hold (ns)  Output setup (ns)  Output hold (ns)
=======  ==========  =========  =================  ================
Slow     +0.469      +0.278     +3.291             +0.422
Typical  +2.192      +0.160     +3.716             +0.244
Fast     +3.141      +0.084     +3.958             +0.144
=======  ==========  =========  =================  ================

Its worst hold path is from ``ring_in_data[0]`` to ``u_ring_node.word_data[0]`` (+0.084 ns at the fast corner). Sign-off extracts the
layout itself and takes the port budgets' reference register from its own
arrivals, so its port figures can differ from those of the table above.

16 Power
========

The supply nets are VDD and VSS. Each SRAM's ``VDD!`` and ``VDDARRAY!`` join
VDD and ``VSS!`` joins VSS. The grid has 0.44 um Metal1 rails, horizontal
Metal5 straps 2.0 um wide at a 20 um pitch over the SRAMs, which cross their
upright Metal4 supply pins, and vertical TopMetal1 straps, which are the
block's supply pins. TopMetal2 is left free for the chip's grid, and no signal
or supply of the block runs above TopMetal1.

The figures of this section come from release 1.2's build (run 018, commit ``e3be5b0``, views committed at ``398ae4d``)
and its sign-off run. The TopMetal1 straps of the build are listed below,
printed by ``scripts/integration_figures.tcl`` on its final database. A VDD
and a VSS strap 4.0 um apart recur every 75.6 um, so the straps take 10.6% of
TopMetal1 and run the full core height.

===  ======  ==========  ============  ===========  ==========  ================
Net  Straps  Width (um)  First x (um)  Last x (um)  Pitch (um)  y extent (um)
===  ======  ==========  ============  ===========  ==========  ================
VDD  27      4.00        48.16         2013.76      75.60       18.68 to 3243.87
VSS  27      4.00        40.16         2005.76      75.60       18.27 to 3243.46
===  ======  ==========  ============  ===========  ==========  ================

16.1 Static IR drop and power
-----------------------------

The static drop limit is 3% of the supply on each of VDD and VSS. It is the
block's own share, counted from its TopMetal1 pins, because the chip's drop
above those pins adds to it. It is analysed with the supply fed where the
chip's horizontal TopMetal2 straps would cross the block's TopMetal1 straps,
at the pitch that the integration notes state. With one strap of each net
every 200 um, 16 chip straps cross the 27 straps of each net at 432 feed
points (``signoff/power_feeds.toml``, written by ``scripts/power_feeds.tcl``
from the final database).

The drop is analysed at the typical corner (1.20 V), where 3% is 36 mV, with
the power of the testbench's workload run on the final netlist and extracted
parasitics. The figures below come from the release's sign-off run
(``signoff run signoff/rld.toml --record``, both modes). Its ir and power
checks give pass and pass, and its verdict is
SIGNOFF PASS.

===  ==========  =========  =========  ==================
Net  Worst (mV)  Worst (%)  Limit (%)  Worst at x, y (um)
===  ==========  =========  =========  ==================
VDD  1.03        0.086      3          1199.76, 2539.65
VSS  1.06        0.088      3          1217.04, 1690.05
===  ==========  =========  =========  ==================

The power of the same run is listed below by group. It covers the workload
run of 1,875,688 ns at 100% annotation of 298,158 pins, without glitch power. The SRAM figure rests on
the kit's scalar power values, so it is an estimate.

=============  ==========
Group          Power (mW)
=============  ==========
Sequential     41.68
Combinational  6.85
Clock          28.68
SRAM macros    1.53
Total          78.73
=============  ==========

Of the total, 58.11 mW is internal, 20.60 mW
switching and 0.02 mW leakage power.

17 Verification
===============

The reference model comes before the RTL. It is bit-exact to this
specification and timing-free, and gives for a stimulus the ordered
outputs of the block: ACK words in order, RRI, DRC and EVENT words in order,
each soft-symbol word with its tags, ring answers and TAP_COUNT. The
self-checking top-level testbench is written from this specification and the
Reverse-Link Demodulator Interface, independently of the RTL. It compares all
outputs with the model and ends with ``BENCH PASS`` or ``BENCH FAIL``.
Because the data of a READ returns in the answer to the next frame to the
block, the testbench ends each run with a READ of ID whenever an access is
outstanding, so the last access of every run is compared.

The testbench runs are listed below.

================  ============================================================
Run               Purpose
================  ============================================================
workload          Four users at 32 contexts, all channels, QPSK and BPSK
                  subpackets, throughput and activity for power
ack_align         All users' half slots and slots end at one strobe
core_reset        ``rst_n`` in mid-traffic, ring accesses during the reset, an
                  access on each port in the first cycle after it
ring_reset        ``ring_rst_n`` in mid-traffic and mid-frame, cut frames
ring_b2b          Back-to-back frames to the block and to other nodes
backpressure      Long stretches of ``soft_ready`` and ``mac_res_ready`` low,
                  queue overflow
harq_abort        A combine into a streaming region, commands on a streaming
                  region
start_phase       Starts at programmed sample counts with ring writes at
                  varied phases against the strobe, and stops of one user in
                  the last cycle of a drain, in the cycle after it, in that
                  last cycle with a restart pending, in the cycle that
                  applies a start and with the write of the start sample,
                  and a write of start and stop together to a running user
tracking          Fingers placed a half chip and a whole chip off the path,
                  slips checked against the model, periods up to 2,048 chips,
                  samples of -128 and saturating pilot sums, then after a
                  core reset four users on one set of paths with all 32
                  contexts enabled and a slip nearly every 16 chips
passthru          The two-cycle pass-through, also checked in all other runs
harq_regions      Multi-slot subpackets over all twelve regions and six SRAMs,
                  ARMs in mid-slot, a blocked command port
test_mode         ``rst_n`` low and then high with ``test_mode`` 1 and
                  ``scan_en`` 0, between two functional epochs
================  ============================================================

The workload run prints ``FIGURE tap_chips_per_chip N`` from TAP_COUNT read
over the ring after a measured number of chips, and each run that produces
ACK words prints ``FIGURE ack_latency_cycles N`` with its worst ACK latency.
The goals are at least 96 for the first at 32 contexts and at most 100 for the
worst of the second over all runs.

All twelve runs end with ``BENCH PASS`` on the RTL at 32 contexts, bit-exact
against the model. The figures that they gave are listed below.

===========  ===============================  ======  ===========================
Run          Figure                           Value   Goal
===========  ===============================  ======  ===========================
workload     ``tap_chips_per_chip``           96      At least 96
workload     ``ack_latency_cycles``           26      At most 100
ack_align    ``ack_latency_cycles``           34      At most 100, worst of all
                                                      runs
===========  ===============================  ======  ===========================

Assertions in the RTL are active in all runs: the window no-conflict assertion
in ``rld_window_ram``, the one-lane and idle-slot assertions in
``rld_scheduler``, the single-writer and read-select assertions in
``rld_finger_rf`` and the estimate range assertion in ``rld_lane``. The flow
adds a placed-design floorplan check (utilization, keep-outs, pin sides, macro
orientation, scan chains and routing layers) and a utilization script on each
routed run. For release 1.2's build the scan shift simulation on the final
database and the four-state simulation give SCAN PASS (8 chains, 13,806 flops shifted) and XPROP PASS, and the
utilization script gives the figure of section 15.1 against 53%; the same
script fails on the core_clk spread, 0.517 ns against 0.5 ns (section 12.4).
