.. ===========================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ===========================================================================

====================
Design Review Record
====================

1 Scope
=======

The plan of ``rld_top`` was reviewed twice before design work, each time from
the requirements and the plan alone. The first review worked concrete cases
through the block architecture: ordinary operation, limits, errors and mode
changes, and the budgets. The second review read the revised plan for the
timing of starts, formats, resets and the ring. Each fault was reported with
a case that fails, and the Reverse-Link Demodulator Specification and the
Reverse-Link Demodulator Interface include all the fixes.

A critical fault misses a requirement of the exit criteria. A major fault gives
a wrong result, a hang or a port violation in a legal case. A minor fault
removes a margin that a budget relies on. The last column names the testbench
run, RTL assertion or flow run that must show the fix. All ten testbench runs
pass on the RTL with the assertions active, and the figures they gave are
quoted where a finding depends on one. The checks of the placed and routed
design ran in the first full pass (run 005), and section 5 gives their
results. A section cited alone is one of the
Reverse-Link Demodulator Specification, and one marked Interface is one of the
Reverse-Link Demodulator Interface.

2 First Review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The sizing rule allowed 24 contexts. A first synthesis slightly over
       31,000 cells at 32 contexts would choose 24, and 72 tap-chips a chip
       miss the 96 needed.
     - Critical
     - CONTEXTS is 32, 40 or 48. If 32 already exceeds 31,000 cells it stays
       32 and the planned size is corrected (section 14). The first synthesis
       gave about 52,400 cells, so CONTEXTS stays 32.
     - workload run, ``FIGURE tap_chips_per_chip`` 96 against the goal of 96
   * - 2
     - Single-port window copies written at each strobe take a cycle from
       both lanes twice a chip, which leaves 172 of the 176 tap-chip slots.
     - Critical
     - The window copies are dual-port 256x32 macros, read on port A and
       written on port B (section 11).
     - scheduler idle-slot assertion (``rld_scheduler``) in all runs, and the
       workload run
   * - 3
     - With four users ready at one strobe, the early and late pairs of chip 99
       reach S2 after the burst of chip 100 has stepped the code generator.
       They despread with the wrong chip's code bits, half of which differ, so
       the tracking sums are noise and fingers slip at random.
     - Major
     - The generator keeps the previous chip's code bits for early and late
       taps (section 4).
     - workload run, with the model checking each slip, and the tracking run
   * - 4
     - All four users' slots end within a few strobes. An ACK queued in
       arrival order behind three RRI and DRC jobs of about 48 cycles each
       leaves about 174 cycles after its last sample.
     - Major
     - Each user's ACK has its own comparator outside the engine, and its
       queue goes ahead of all other results (sections 9.3 and
       9.4).
     - ack_align run, ``FIGURE ack_latency_cycles`` 34 against 100
   * - 5
     - A short ``rst_n`` pulse ends before the ring node sees the core status.
       If the core ignores a request that is high at release, the node waits
       forever. With a longer pulse the node reports an error and the core
       then makes the write anyway.
     - Major
     - A request high at release is acknowledged with the error flag and no
       access, and the node raises no new request until the acknowledge is low
       (Interface, section 6.5).
     - core_reset run, ``rst_n`` pulses at several offsets inside ring writes
       and reads
   * - 6
     - The request rises and ``ring_rst_n`` falls 15 ns later. The core has
       seen the request, then samples address and data that the ring reset has
       just cleared, and writes 0 to register 0.
     - Major
     - The holding registers are not cleared by the ring reset, and an access
       that the core has seen completes (Interface, section 6.5).
     - ring_reset run, checking that the addressed register holds its old or
       new value and no other register changes
   * - 7
     - One access holds the crossing for about six ring cycles, while a
       three-word frame can arrive every three. The second of two
       consecutive frames to the block has no defined outcome, and the ring
       cannot be stalled.
     - Major
     - A frame that finds the crossing busy is answered busy and has no
       effect. Read data returns in the next frame to the block (interface,
       section 6.3).
     - ring_b2b run
   * - 8
     - ``rst_n`` falls 0.3 ns before an edge while ``soft_valid`` and
       ``soft_ready`` are high. The valid flop clears inside the turbo
       decoder's setup window, so it may count a word that the block drops.
     - Major
     - Each reset is synchronized in assertion as well as release
       (section 12.2).
     - core_reset and ring_reset runs, ports checked at clock edges only, and
       recovery and removal in static timing
   * - 9
     - Turned R90, the window macros' upright Metal4 supply bars run east-west,
       parallel to the horizontal Metal5 straps. No strap crosses them and the
       supply pins stay open.
     - Major
     - The window SRAMs are unrotated, R0 and MX, with their pin edges facing
       a shared channel (section 15.4).
     - placed-design floorplan check (macro orientation) and the grid check of
       the first placed run
   * - 10
     - An outline sized from the placed cell area of 0.73 mm2 gives 53% before
       the clock tree and repair, which add 15 to 20%, so the final layout
       measures 55.5 to 56%.
     - Major
     - The outline is set from the routed cell area of the first full pass
       (section 15.1). The size correction listed as item 3 of the
       corrections from implementation changes the figures of this case but
       not the rule.
     - routed utilization script on each routed run
   * - 11
     - The hold budget used ``A_ADDR``. ``A_DIN`` needs 0.2 ns more at the slow
       corner (1.05 against 0.85 ns), so an early SRAM clock sized from
       ``A_ADDR`` leaves the 384 H-ARQ data inputs short.
     - Minor
     - The early SRAM clock arrival is derived from ``A_DIN`` hold and checked
       against ``A_MEN`` and ``A_WEN`` setup (section 11.2).
     - hold at both corners in the first full pass
   * - 12
     - The dual-port macro of fix 2 has no conflict handling. A read of the
       entry written in the same cycle returns undefined data.
     - Minor
     - A tap issues only after its sample's write, and the spread limit keeps
       all reads two entries clear of the write (section 5.4).
     - window no-conflict assertion (``rld_window_ram``) in all runs

3 Second Review
===============

The cases of the second review are listed below. They were found by reading
the plan, and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A user's PN codes cannot be started on a known chip. The antenna port
       has no time mark, and the code state arrives in several ring writes
       that are asynchronous to the strobes, so a state that takes effect on
       the last write lands before or after a given strobe by chance. Slot
       boundaries have the same problem, so results cannot be bit-exact.
     - Critical
     - Sample 0 is the first strobe after the core reset, whose release time
       the host knows. Each user's code state, slot position and finger
       positions load from shadow registers at a programmed sample, once the
       user's groups on earlier samples have drained (section 3.2).
     - start_phase run
   * - 2
     - Soft symbols are packed into SRAM words as they arrive, but the payload
       format, BPSK or QPSK, is known only from the RRI of the same slot,
       which is decoded at the slot end.
     - Major
     - Symbols are always combined in the QPSK layout, and the format is
       applied at stream-out (sections 10.2 and 10.4).
     - workload run with QPSK and BPSK subpackets
   * - 3
     - A ring reset in the middle of a frame leaves the remaining words on the
       ring. A node leaving reset can take them as the start of a new frame
       and fall out of step with the host.
     - Major
     - A frame is three words with valid high, followed by at least one cycle
       low. Cut frames are discarded, and after a reset a node ignores its
       input until valid has been low (Interface, sections 6.1 and 6.5).
     - ring_reset run, with resets in mid-frame, cut frames and a frame right
       after the reset
   * - 4
     - A new subpacket is armed on a region that is still streaming to a slow
       turbo decoder. Its combine overwrites words that the stream has not yet
       sent, so the decoder receives a mix of two packets.
     - Major
     - Combining has priority. The stream ends early with ``soft_last`` on a
       word already read, and an EVENT with the aborted flag gives the words
       sent (section 10.4).
     - harq_abort run
   * - 5
     - Even with a synchronized assertion, the port flops would clear through
       their reset-to-output arcs, which are not timed against the port
       budgets, so a port output can change late in the cycle.
     - Major
     - The asynchronous clear is delayed by one cycle, and the port handshake
       flops have no asynchronous clear and are cleared through D in that
       cycle (section 12.2).
     - core_reset and ring_reset runs, and the port flop check of ``make
       check`` (the five handshake port registers have RESET_B tied high in
       the placed netlist, run 002)

4 Corrections from Implementation
=================================

The corrections below were found while the RTL, the reference model and the
testbench were written and checked against each other, and not by a review.
The plan and the interface include them. The new outline of item 3 changes
the floorplan and has not been reviewed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - I and Q both at -128 with both code bits 1 give a despread value of
       +256, which the planned 9-bit value cannot hold.
     - Major
     - Despread values are 10 bits, from -256 to +256 (section 6.1).
     - bit-exact comparison with the model in all runs; the tracking run feeds
       1,043 samples with I and Q both at -128
   * - 2
     - With a tracking period of 2,048 chips, the early-minus-late sum
       reaches about 4.2 million, beyond the range of the planned 20-bit sum.
     - Major
     - The sum is 23 bits (section 8.2).
     - bit-exact comparison with the model in all runs. Whether a run passes
       20 bits is not checked
   * - 3
     - The first synthesis maps 32 contexts to about 52,400 cells against the
       31,000 planned, and the first placement run fills the planned
       4.98 mm2 core to 64.2% against the 53% target.
     - Major
     - CONTEXTS stays 32 and the planned size is corrected. The outline is
       estimated again at 6.43 to 6.57 mm2 of core and is set from the routed
       cell area of the first full pass (sections 14 and 15.1).
     - first synthesis and first placement run, and the routed utilization
       script once a routed run exists
   * - 4
     - A start loaded in the cycle of the start sample's write would meet a
       group of the old run still in the pipeline, which mixes the two runs
       in one chip.
     - Major
     - The load is requested at that write and applied once the user's group
       in flight has drained. Groups on earlier samples complete first
       (section 3.2).
     - start_phase run
   * - 5
     - The ACK budget counted four full bursts and an 8-stage pipeline and
       gave 30 cycles, while the built design needs 34 cycles when four
       users' half slots end at one strobe.
     - Minor
     - The budget is counted again from the built pipeline, 34 cycles at 32
       contexts and an estimated 38 and 42 at 40 and 48 (section 9.5).
     - ack_align run, ``FIGURE ack_latency_cycles`` 34 against 100

5 Results of the Routed Runs
============================

The findings whose check needs a placed or routed layout were checked in the
first full pass, run 005 (flow scripts at commit ``d379c44``, RTL at
``633dff3``), by ``signoff run signoff/rld.toml`` and the project's own
scripts on its final database. The run record is
``runs/005_first_full_pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Check run
     - Result
   * - First review, 9
     - Macro orientation in the placed-design floorplan check (CI), and the
       ``grid`` and ``macros`` checks of ``signoff`` on the routed design
     - The window SRAMs are R0 and MX. ``grid`` passes 7 of 7 items: every
       supply pin is on its net, and each net is in one piece. ``macros``:
       11 of 11 items pass: the SRAMs lie inside the die,
       overlap nothing and reach the grid.
   * - First review, 10, and correction 3
     - ``scripts/check_layout_targets.tcl`` on the routed database
     - 51.83% (1,635,121 um2 of cells and 1,776,210 um2 of SRAMs over a
       6,581,366 um2 core). The outline that gives 53% from this routed area
       is a core of 1,997.76 x 3,224.34 um inside a die of
       2,038.08 x 3,262.14 um (ratio 1.6006); the layout has not been
       resized to it yet.
   * - First review, 11
     - SRAM clock leads measured by the tree stage, and hold in ``signoff``
       at every corner with the early SRAM clock
     - Every SRAM clock is 1.04 to 1.32 ns ahead of the register mean at the
       slow corner (0.84 ns needed for ``A_DIN`` hold) and 0.41 to 0.64 ns
       at the fast corner, as built by the tree stage. Hold misses at the
       fast corner on 2 endpoints, both inside the decoder
       (``u_decoder.stream_rri[8]`` by 0.016 ns and
       ``u_decoder.sweep_count[20]`` by 0.013 ns); no SRAM pin misses hold.
       The miss is listed in ``signoff/pending``.


6 Finger-State File after the First Full Pass
=============================================

The sign-off run of the first full pass (run 005) missed setup at the slow
corner by 1.381 ns, and both worst path groups ran through the finger-state
file. Commit ``c7b4302`` therefore registers the entry read at S2 with the
cycle's S4 writes and clears folded in, forms the S4 estimate from the S3
entry and decodes the write one cycle early (section 7). The change was
reviewed against the rule of section 6.3 by working the cases below through
the cycles of the new RTL. A tap at S0 in cycle ``t`` reads its context at S2
in ``t+2``, its entry at S3 in ``t+3`` and its estimate at S4 in ``t+4``,
where an on-time tap also writes.

Two checks were written for the change and both run in ``make ci``. The
equivalence check (``make rf-equiv``) is a miter of both lanes and the file
at ``c7b4302`` against both lanes and the file of its parent, which read at S3
and S4 with write-through forwarding. It compares every ``out_*`` output, the
write data and the window read port of both lanes in every cycle from reset,
with the single-writer property as an assumption on the tap inputs. It is a
full proof, in which ABC's signal correspondence merges the two structures by
induction and PDR proves the remaining outputs for every depth. The testbench
(``make rf-test``) drives the file alone with the port timing of section 7
and checks every S3 entry and S4 estimate of a valid tap against a model of
the rule. It runs the directed cases named below and 200,000 cycles of
constrained-random taps that keep the single-writer property, with starts in
one cycle of 64 and a core reset about every 5,000 cycles. Each directed case
also fails if it no longer reaches the situation that it is named for.

Two later commits changed the file again without changing its function:
``e2d7fe5`` gives each 10-bit field of an entry a clock gate of its own, and
the following commit forms the one-hot write decode by a shift, because
Icarus Verilog rejected the earlier loop (the four-state simulation stopped
at elaboration). The equivalence proof was run again on that RTL, with each
field's flops enabled by their entry's enable, and passed in 73 s; the
testbench passed as well. A copy of the file with the read register loading
the inverted value made the proof fail.

The cases and their results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 32 26 20

   * - Case
     - Expected by the rule
     - Result
     - Shown by
   * - On-time taps of one context on lane 0 in ``t`` and ``t+1``
     - The second tap's S3 read in ``t+4`` returns the first tap's S4 write
       of ``t+4``
     - Met. The forward register was set in ``t+3`` from the first tap's
       write announcement and the second tap's S2 context.
     - ``same_lane_b2b``, equivalence proof
   * - The same on lane 0 in ``t`` and lane 1 in ``t+1``
     - As above, on the other lane
     - Met. Each lane's forward registers compare with both lanes'
       announcements.
     - ``other_lane_b2b``, equivalence proof
   * - On-time tap in ``t``, tap of the same context on either lane in
       ``t+2``
     - The S3 read in ``t+5`` returns the write of ``t+4``, the update in the
       next cycle of requirement 7
     - Met. The write is folded into the read register at the S2 read in
       ``t+4``.
     - ``write_two_before_read``, equivalence proof
   * - On-time tap in ``t``, tap of the same context in ``t+3``
     - The S3 read in ``t+6`` returns the stored entry
     - Met
     - ``write_three_before_read``, equivalence proof
   * - Both lanes write different contexts in one cycle, and both contexts
       are read by both lanes at S3 in that cycle and at S2 and S3 later
     - Each read returns the write of its own context
     - Met. The fold-in and both forwarding multiplexers select per write
       port, lane 0 first.
     - ``both_lanes_write``, equivalence proof
   * - Late tap on lane 1 at S4 in the cycle of lane 0's on-time write of the
       same context, and an early tap one cycle behind
     - Both estimates are the written ``e'``
     - Met, through the registered estimate match and through the S3 entry
       that the estimate register takes
     - ``estimate_forward``, equivalence proof
   * - Start of user 2 in the cycle of an S4 write of context 17, with a
       write of user 0 in the same cycle
     - Reads in that cycle return the write, context 17 is zero afterwards,
       and user 0 keeps its write
     - Met. The write data is gated by the start as before, and the read
       register loads zero.
     - ``start_with_write``, equivalence proof
   * - Start in the cycle of a tap's S2 read
     - The S3 read in the next cycle returns zero, or a write of that cycle
     - Met
     - ``start_with_write``, ``start_at_s4``, equivalence proof
   * - Start in the cycle of a tap's S3 read
     - The S3 read returns the entry before the clear, and the estimate at S4
       in the next cycle is zero unless written in that cycle
     - Met. The estimate register loads zero for a started user.
     - ``start_with_write``, ``start_at_s4``, equivalence proof
   * - Start in the cycle of a tap's S4 estimate
     - The estimate before the clear, with a write of that cycle
     - Met. The estimate register was loaded a cycle before the start.
     - ``start_at_s4``, equivalence proof
   * - Core reset with taps in flight, then taps issued from the first cycle
       after release
     - Every entry reads zero until written, and back-to-back taps forward
       as in the first case
     - Met. The read, forward, estimate and write port registers are reset
       with the lanes.
     - ``reset_first_taps``, equivalence proof (reset is free in every cycle
       after the first)
   * - One context's on-time tap on both lanes in one cycle
     - Excluded by the scheduler and asserted by the file
     - Both structures give lane 0 priority in the entry, the fold-in and
       every forwarding multiplexer, so their lane outputs still agree.
     - Equivalence proof run once without the assumption and the file's
       assertion

The new file keeps its own copies of the lanes' S3 context, S4 context and
write enable (the read registers, the forward registers and the write port
registers). They agree with the lanes only because the lane pipeline runs
free, with no stall or hold between S2 and S4, and because the lanes and the
file share ``core_rst_n``. A stall added to the lanes, or a reset of the file
alone, would break the rule without an assertion firing. The clear terms now
index ``user_start`` by the S2 context of every cycle, idle S2 slots
included. At 32 contexts every 5-bit value is a context. At 40 or 48 an idle
slot whose context lies beyond the last would index past ``user_start``,
which was not checked, because both checks run at 32 contexts.

The findings of this review are listed below. The first is not a fault of
the function, and it is rated major because a sign-off script cannot run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``scripts/four_state_sim rtl`` stops at elaboration. Icarus Verilog 13
       rejects the write ``wr_hit[lane][c] <=`` in the write port loop of
       ``rld_finger_rf``, a variable index into both dimensions of a packed
       array. The previous file passes the same script (XPROP PASS, no
       unknown control output), so ``make signoff`` cannot pass.
     - Major
     - Open. The RTL is unchanged by this review. The miss is listed in
       ``signoff/pending``.
     - ``scripts/four_state_sim`` (``make own-checks``)
   * - 2
     - The S2 fold-in with the lane 1 write term removed is not refuted by
       the equivalence check within its 300 s limit. The target fails on the
       time-out but gives no counterexample.
     - Minor
     - None in the check. The testbench fails this change in 4 of its 10
       cases.
     - ``make rf-test``

Each check was seen to fail on changed copies of the new file, made in the
build folder and passed as ``RF_RTL``, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Change to ``rld_finger_rf``
     - ``make rf-equiv``
     - ``make rf-test``
   * - Lane 0 select of the S3 forwarding multiplexer inverted
     - Fails, counterexample
     - Fails, 10 of 10 cases
   * - Clear dropped from the S2 fold-in
     - Fails, counterexample
     - Fails, 2 cases
   * - Clear dropped from the estimate register
     - Fails, counterexample
     - Fails, 2 cases
   * - Lane 1 term dropped from the S4 estimate forwarding
     - Fails, counterexample
     - Fails, 10 of 10 cases
   * - Lane 1 term dropped from the S2 fold-in
     - Fails on the time-out
     - Fails, 4 cases
   * - Lane 0 forward register matched against the S3 context instead of
       the S2 context
     - Fails, counterexample
     - Fails, 10 of 10 cases

With the RTL of ``c7b4302``, ``make rf-test`` passed in 27 to 28 s, 638,987
checks with no failure. On the shared machine ``make rf-equiv`` passed in 64
to 96 s with the ``scorr`` pass alone, and in 69 s with the faster ``&scorr``
pass ahead of it, as committed. Run one after the other, the two targets then
took 97 s. The mutant results above were taken with the committed engine
line. The proof ties ``test_mode`` low and
models each entry's clock gate as an enable of its flop, samples the
asynchronous reset once a cycle, and leaves out the lanes' filter range
assertion, a datapath property that the two structures share. Scan mode, where every
clock gate is open and both structures overwrite their entries, was not
compared. The top-level testbench, ``signoff`` and timing were not run for
this review.

6.1 Read Select Decoded at S1
-----------------------------

Commit ``b125f81`` moves the decode of the entry read one stage earlier. The
S2 read decode from ``u_lane0.s2_ctx[4]`` to ``g_read[0].data_q`` was the
worst setup path of run 009 (16 logic levels and -0.034 ns at global route,
-2.505 ns extracted before its ECO) and of run 011 (19 levels at placement,
20 levels and -0.277 ns at global route). Run 011 has no record in
``runs/``, so its figures are those given in the commit.

Each lane now also presents its S1 context (``rf_rd_next_ctx``, taken from
``s1_ctx``). The file registers its decode as a one-hot select of 32 flops
for each lane (``rd_sel``, reset to context 0), and the S2 read is an AND-OR
of the select and the entries. The S2 context (``rd_ctx``) still forms the
start clear, the write matches of the read register, the forward registers
and the S3 context register. The assertion ``read_select`` states that each
lane's select is the decode of its S2 context in every cycle out of reset.
The equivalence proof now runs ``scorr -F 2`` and starts the selects at
context 0, and ``make rf-test`` compiles with ``--assert``.

A tap at S0 in cycle ``t`` stands in ``s1_ctx`` in ``t+1``. The edge at the
end of ``t+1`` loads both ``s2_ctx`` and ``rd_sel`` from it, so in ``t+2``
both name the tap's context. Neither register has an enable or a hold, both
are clocked by the ungated core clock, and both are reset by ``core_rst_n``,
which is one net in ``rld_top``. A select that differs from the S2 context
can therefore only be left by a scan shift, and the next functional or
capture edge loads both from ``s1_ctx`` again.

The cases were worked through the cycles of the new RTL as for the previous
change, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - Case
     - Expected by the rule
     - Result
     - Shown by
   * - On-time taps of one context on lane 0 in ``t`` and ``t+1``
     - The second tap's S3 read in ``t+4`` returns the first tap's S4 write
       of ``t+4``
     - Met. The second tap's select is loaded at the end of ``t+2`` from its
       own S1 context, and the forward register still compares the write
       announcement with ``rd_ctx``.
     - ``same_lane_b2b``, ``random``, equivalence proof
   * - The same on lane 0 in ``t`` and lane 1 in ``t+1``
     - As above, on the other lane
     - Met. Each lane has a select of its own, loaded from its own S1
       context.
     - ``other_lane_b2b``, equivalence proof
   * - Both lanes write different contexts in one cycle, and both contexts
       are read by both lanes at S2 and S3
     - Each read returns the write of its own context
     - Met. The writes do not reach the selects, and the read register still
       takes the write by port, lane 0 first.
     - ``both_lanes_write``, equivalence proof
   * - Start of a user in the cycle of a tap's S2 read
     - The S3 read in the next cycle returns zero, or a write of that cycle
     - Met. The clear is still indexed by ``rd_ctx`` and takes precedence
       over the AND-OR, so the select does not matter in that cycle.
     - ``start_with_write``, ``start_at_s4``, equivalence proof
   * - Core reset with taps in flight
     - No tap in flight writes, and every entry reads zero until written
     - Met. ``s1_ctx``, ``s2_ctx`` and ``rd_sel`` are reset together and
       hold context 0 throughout the reset, while the assertion is disabled.
     - ``reset_first_taps``, ``random`` (a reset about every 5,000 cycles),
       equivalence proof (reset free in every cycle after the first)
   * - Taps issued from the first cycle ``r`` after the reset
     - The first tap's S3 read in ``r+3`` returns zero, and back-to-back taps
       forward as in the first case
     - Met. In ``r`` and ``r+1`` the select and the S2 context both hold
       context 0 over an idle S2 slot. The edge at the end of ``r+1`` loads
       both from the first tap's S1 context.
     - ``reset_first_taps``, equivalence proof
   * - Reset value of the select
     - No effect on a lane
     - Met, and never seen by a lane. In ``r`` and ``r+1`` the S2 slot is
       idle and every entry is zero, so any select reads zero. Only
       ``read_select`` sees the value (finding 1).
     - Bad copies below
   * - A hold or an enable on the lane's ``s2_ctx``, or a reset of one
       register and not the other
     - The select follows the S2 context in every cycle
     - None exists. ``rld_lane`` loads S1 and S2 in every cycle without an
       enable, neither unit has a stall input, and both reset pins are
       connected to ``core_rst_n``. A hold added to S2 later must hold ``rd_sel`` as
       well, and ``read_select`` fails when it does not.
     - ``read_select`` in both checks, bad copy with the select loaded from
       ``rd_ctx``
   * - ``test_mode`` and scan shift
     - The function is unchanged in ``test_mode``, and no structure relies
       on a one-hot select during or after a shift
     - Met. In the RTL ``test_mode`` reaches neither the lanes nor the
       select, so the select follows the S2 context there too. In the layout
       the 64 select flops are scan flops, and a shift can leave a select that is zero, several-hot or apart from
       ``s2_ctx``. The AND-OR then returns zero or the OR of several entries,
       which is plain logic with no contention, and the first capture or
       functional edge makes both registers agree again without a reset.
     - Read from the RTL, nothing run
   * - 40 or 48 contexts, an idle S2 slot whose context lies beyond the last
     - The read of an idle slot is not used
     - The select is all zero and reads zero, as the compare did, and
       ``read_select`` holds because both of its sides are zero.
     - Read from the RTL, not run (both checks run at 32 contexts)

The checks below were run on the RTL of ``b125f81``, with at most three
threads on a machine busy with other work. The two commits after it change
the flow only.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - Check
     - Command
     - Time
     - Result
   * - Unit testbench
     - ``make rf-test``
     - 19 s
     - ``FINGER RF PASS``, 10 of 10 cases, 638,987 checks, no failure
   * - Equivalence proof
     - ``make rf-equiv``
     - 63 s
     - PASS. PDR proves every assertion for every depth, among them the
       file's own ``read_select`` of both lanes and ``single_writer``, which
       the miter keeps.
   * - Four-state simulation
     - ``scripts/four_state_sim rtl build/xprop``
     - 2 s
     - ``XPROP PASS``, no unknown control output with unknown or driven
       inputs (419 core and 75 ring edges each)
   * - Sign-off groups
     - ``signoff run signoff/rld.toml -j 3 --only
       lock,design,bench,mutants,coverage``
     - 964 s
     - ``SIGNOFF PARTIAL``, as the other groups were not asked for. All five
       groups pass. The twelve bench runs end with ``BENCH PASS``
       (``tap_chips_per_chip`` 96, worst ``ack_latency_cycles`` 34). Lines
       98.42% and branches 97.99%. Mutants 27 of 30 caught (90%) and 19 of
       20 in control logic (95%).

The sign-off bench model contains ``read_select`` of both lanes behind
Verilator's run-time assertion switch, although its command has no
``--assert``, and no bench run reported it. One mutant of the sign-off check hit
the new AND-OR (bit 4 of a lane 1 term stuck at 0) and was caught by the
``ring_reset`` run. Its four survivors lie in the decoder, the H-ARQ
combiner and the scheduler. The top-level runs never take the read
register's write matches or the S3 forwarding (lines 166, 168, 191 and 193
of ``rld_finger_rf.sv`` are uncovered), because the scheduler issues a
context's next chip only after its write. The cases of the first three rows
therefore rest on the unit testbench and the proof.

Each check was seen to fail on changed copies of the file, made in ``/tmp``
and passed as ``RF_RTL``, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Change to ``rld_finger_rf``
     - ``make rf-equiv``
     - ``make rf-test``
   * - AND-OR indexed with ``c ^ 1``
     - Fails, counterexample at step 25 on ``out_est_i`` and ``out_est_q``
       (127 s)
     - Fails, 9 of 10 cases and 371,591 failures. ``reset_first_taps``
       passes, since each of its reads after the reset finds zero or a
       forwarded write, and ``read_select`` does not fire.
   * - Select reset to context 1
     - Fails, ``read_select`` of both lanes at step 2 (70 s)
     - Fails, ``read_select`` at the first edge after the first reset
       (23 ns), which stops the simulation
   * - Select loaded from ``rd_ctx``, one cycle late
     - Fails, ``read_select`` of lane 1 at step 5 (115 s)
     - Fails, ``read_select`` at 51 ns
   * - Select reset to context 1 with ``read_select`` removed
     - Passes (69 s)
     - Passes, 638,987 checks

The finding of this review is listed below. No fault of the function was
found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The reset value of ``rd_sel`` reaches no lane output. A copy that
       resets the select to context 1 and drops ``read_select`` passes both
       checks, so only the assertion holds the value. A mutant of that value
       survives every bench run whose assertions are off.
     - Minor
     - None. Context 0 matches the reset of ``s2_ctx``, so ``read_select``
       holds from the first cycle.
     - ``read_select`` in ``make rf-test`` and ``make rf-equiv``

No synthesis, placement or timing was run for this review. The gain on the
S2 read and the new S1 path from ``s1_ctx`` through the decode to the 64
select flops are therefore not measured. Scan mode was neither simulated
nor proved, since the proof ties ``test_mode`` low, and 40 and 48 contexts
were not run.

7 Clock Gates of Release 1.3
============================

Release 1.3 puts 187 further clock gates in eight units, in front of the
groups that the clock-gating section of the specification lists for the
release. Each gate is an ``rld_clock_gate`` with ``test_enable`` tied to
``test_mode``. Its enable is the load condition that the register had in
release 1.2, ORed with the unit's reset (``rst_n`` low), and the register
behind it loads on every edge of the gated clock with the hold multiplexer
removed. The only enable without a reset term is that of ``core_rdata``,
which has no reset. Next to each gate an assertion ``*_gate_open`` checks on
the ungated clock that the register either keeps its value or has its gate
open. The change was reviewed as the net difference from release 1.2
(``44cb7b1``), with the cell model of ``sg13g2_slgcp_1`` that the bench uses.
Its latch is open while ``CLK`` is low, as the kit's Liberty gives for a
``latch_posedge_precontrol`` gate, so an enable that is high in the cycle
before edge ``t`` passes edge ``t`` and no other.

Elaborated with ``read_slang``, the design holds 327 gates (140 of release
1.2), every one on ``clk`` with ``SCE`` on ``test_mode``. They serve 10,672
register bits at RTL. The unit table of the clock-gating section gives
10,669, because its S8, S9 and chip result row counts 363 flops where the RTL
has 366 behind those three gates (47, 202 and 117). The other rows agree
with the RTL. The difference may be flops that synthesis removes, which was
not checked, since no synthesis was run.

Two checks were written for the review, and both compare the change with
release 1.2 rather than with a restated condition. The lockstep check
(``make gate-probe``) runs the top-level testbench's twelve runs with a
stand-in for ``rld_top`` that holds both the gated core and the release 1.2
core, fed with the same inputs. At every falling ``clk`` edge it compares all
ports and every gated register group, the finger-state entries and read
selects included. Comparison pauses while ``test_mode`` is high and until
the next core reset, and ``core_rdata`` until the next read. Both checks
take release 1.2 with the later functional mends applied
(``tests/gating/mends.patch``: short PN taps, pass-through valids, ring
answer data and the contexts check), so that the gates are the only
difference. The
equivalence check (``make gate-equiv``) builds for each changed unit a miter
of the unit against its release 1.2 source. The clock, both resets and every
input are free in every solver step, ``test_mode`` is tied low, and
``clk2fflogic`` turns each flop and each gate latch into logic on the solver
step, so the gate is modelled with its latch rather than as a flop enable.
It proves every port equal in every cycle from a zero start, for any input
sequence. An array read past its last element reads zero in both copies,
as in the simulator. With free values there, the proof of ``rld_harq``
fails on a false counterexample, a stream command of interlace 3 that reads
``region_filled`` past region 11.

The cases were worked through the cycles of the RTL, with the results
below. A tap, start or access in cycle ``t`` is one whose condition is high
between edges ``t-1`` and ``t``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - Case
     - Expected by the rule
     - Result
     - Shown by
   * - Every changed unit, any input sequence, ``test_mode`` low
     - Each port equal to release 1.2 in every cycle
     - Met for all eight units (``rld_regs``, ``rld_code_gen``,
       ``rld_scheduler``, ``rld_mac_port``, ``rld_tracking``,
       ``rld_weighting``, ``rld_harq``, ``rld_decoder``)
     - ``make gate-equiv``, 8 of 8 proved
   * - The twelve bench runs, the whole core
     - Ports, gated registers, finger-state entries and read selects equal
       to release 1.2 in every cycle
     - Met in 1,961,514 compared cycles
     - ``make gate-probe``, ``make gate-test``
   * - ``rst_n`` in mid-traffic, with ring accesses in flight, and an access
       on each port in the first cycle after it (``rld_regs``,
       ``rld_mac_port``, ``rld_harq``)
     - Every gated register cleared from edge ``A+2``, and the first write,
       command and stream after ``E+3`` as in release 1.2
     - Met. The clear is asynchronous and also has its gate open in reset.
       ``link_state`` and the request synchronizer, which no core reset
       clears, stay on the ungated clock, and the access registers are
       cleared as before. A request high at release still gets the error
       acknowledge.
     - ``core_reset`` under ``make gate-probe``, ``make gate-equiv`` (reset
       free in every step)
   * - Register behind a gate with a reset value other than zero
       (``track_log2``, 4)
     - 4 after every reset, also in a simulation that starts in reset and
       sees no falling edge of ``rst_n``
     - Met. Without the reset term in ``u_track_gate`` the register stays
       0 from the first cycle in simulation. In silicon the asynchronous
       clear acts without a clock edge, so the term matters to simulation
       only.
     - Bad copy below, ``make gate-probe`` and ``make gate-test`` fail in
       all twelve runs
   * - Stale value behind a closed gate after a reset or a start
       (tracking accumulators, weighting sums, code state, ACK sums)
     - Cleared wherever release 1.2 cleared it
     - Met. The user's start is in the enable of every group that it
       clears, and the clear keeps its priority in the always block.
     - ``start_phase`` and ``tracking`` under ``make gate-probe``,
       ``make gate-equiv``
   * - ``ring_rst_n`` in mid-traffic and mid-frame, and the first frame
       after it
     - Core registers unchanged, except by an access that the core has
       seen (Interface, section 6.5)
     - Met. The ring domain has no new gate, and the access registers load
       from the ring node's holding registers, which the ring reset keeps.
     - ``ring_reset`` and ``ring_b2b`` under ``make gate-probe``
   * - Enable high in the first cycle after the reset release
     - The register loads at edge ``E+3`` as in release 1.2
     - Met. ``rst_n`` rises just after edge ``E+2``, so in the low phase
       before ``E+3`` the latch takes the load condition alone. The access
       registers' condition can be high in reset, since ``link_state`` and
       the request synchronizer are not reset, and the clear holds those
       registers then, as in release 1.2.
     - ``make gate-equiv``, ``core_reset`` under ``make gate-probe``
   * - Load in the cycle that the enable rises, and back-to-back loads
       (S8 on consecutive ``s7_valid``, the position pass, queue pushes)
     - One load for each cycle with the condition high
     - Met. A latch that stays high passes consecutive edges, and one that
       rises in the low phase passes the next edge.
     - ``make gate-equiv`` (latch modelled), ``workload`` and
       ``backpressure`` under ``make gate-probe``
   * - Two load conditions of one register (scheduler context: position
       write and slip, H-ARQ region: slot completion and ARM taken, H-ARQ
       slot: start, stop and slot begin, tracking: update and start)
     - Every condition opens the gate
     - Met. No ``if`` branch was lost. A copy without the slip term, and
       one without the ARM term, fail.
     - Bad copies below, ``make gate-equiv``
   * - Enable read from a register behind its own gate (``u_arm_gate``,
       whose enable reads ``arm_pending``)
     - No lock-up, and no difference from release 1.2
     - Met. ``arm_pending`` changes only with the gate open, and the reset
       term opens the gate whatever a scan shift left in it. No other enable
       reads its own group.
     - ``make gate-equiv``, read from the RTL
   * - Registers that loaded in every cycle
     - Left on the ungated clock
     - Met (``startup``, ``tap_count``, ``s8_done``, ``s9_done``,
       ``res_valid``, ``ack_event``, ``user_word_ready``, the port handshake
       flops)
     - Read from the RTL, not run
   * - Glitches on an enable
     - GCLK free of glitches
     - Met by the cell. Every enable comes from ``core_clk`` flops, except
       that of ``u_soft_gate``, which also takes the ``soft_ready`` input
       through ``fifo_pop``. Glitches in the high phase find the latch
       closed, and in the low phase GCLK is low. The timing of the
       ``soft_ready`` path into the gate was not checked.
     - Read from the RTL, no timing run
   * - Multiple drivers and widths
     - Each register bit driven from one block
     - Met. ``read_slang`` elaborates with no error, and Verilator's 35
       ``MULTIDRIVEN`` warnings name arrays whose elements are each driven
       from one generate block.
     - Elaboration and ``make gate-test`` build logs
   * - Scan shift, ``test_mode`` high
     - All gates open, all flops shift
     - Met in the RTL. All 327 gates have ``SCE`` on ``test_mode``.
     - Elaborated netlist, the scan shift simulation was not run
   * - The cycle in which ``test_mode`` falls
     - No runt pulse, and the state after test mode as the Interface
       states it
     - No runt pulse when ``test_mode`` changes away from a rising edge,
       since the latch is closed while ``CLK`` is high. With ``rst_n``
       high the gated registers keep the values loaded in capture, where
       release 1.2 held them (finding 2).
     - ``test_mode`` under ``make gate-probe`` (LOCKSTEP NOTE, 63 group
       differences in the 8 cycles up to the core reset, none after it)
   * - One-cycle finger-state update and bypass, with the gated units that
       feed it (starts, code bits, context enables) and read it
       (weighting, tracking)
     - The select and the S2 context agree, and every read returns the
       entry of section 6.3
     - Met. The lanes and the file are unchanged, ``user_start`` is not
       gated, and the entries and read selects equal those of release 1.2
       in every compared cycle. ``read_select`` held in all twelve runs.
     - ``make gate-probe``, ``make gate-test``
   * - 40 or 48 contexts
     - As at 32
     - Not run. ``LAST_REG`` of ``rld_regs`` then takes a third offset
       register, read from the RTL only.
     - Read from the RTL, not run

Each check was seen to fail on changed copies of the RTL, made in the build
folder and passed as ``GATE_RTL``, with the results below. The lockstep
check compiles the RTL assertions by default, and those copies that tripped
an assertion first were also run with ``GATE_CHECKS=--no-assert``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Change to the gated RTL
     - ``make gate-test``
     - ``make gate-probe``
     - ``make gate-equiv``
   * - Tracking accumulator gate of context 5 without the update term
     - Fails 9 of 12 runs (``accumulator_gate_open``)
     - Fails 9 of 12. Without assertions the same 9 fail on the lockstep
       (accumulator 5, first at cycle 8,604), and 8 of them end in
       ``BENCH PASS``.
     - Fails, counterexample at step 7
   * - Scheduler context gate without the slip term
     - Fails 3 of 12 (``context_gate_open``)
     - Fails 3 of 12, also without assertions (slips, first at cycle
       11,817)
     - Fails on the 1,200 s time-out, undecided
   * - ``u_track_gate`` without the reset term
     - Fails 12 of 12
     - Fails 12 of 12 (``track_log2`` 0 from cycle 1)
     - Passes (54 s), since the asynchronous clear needs no clock edge in
       the proof
   * - S9 gate enabled by ``s7_valid`` and ``s7_last``, a stage early
     - Fails 9 of 12
     - Fails 9 of 12 (S9 registers, first at cycle 8,332 of ``ack_align``)
     - Fails, counterexample at step 11
   * - MAC port entry gates opened by a push into a full queue
     - Fails 1 of 12 (``backpressure``, ``BENCH FAIL``)
     - Fails 1 of 12 (result queue, first at cycle 17,583)
     - Fails, counterexample at step 13
   * - H-ARQ region gate without the ARM-taken term
     - Fails 5 of 12 (``region_gate_open``)
     - Fails 5 of 12. Without assertions the same 5 fail on the lockstep
       (region state, first at cycle 8,739), and 4 of them end in
       ``BENCH PASS``.
     - Fails, counterexample at step 23
   * - ACK-sum gate of each user opened by every user's ACK close
     - Passes 12 of 12
     - Fails 9 of 12 (ACK sums, first at cycle 8,952)
     - Passes (47 s), since a sum loaded by another user's close is
       reloaded before ``ack_bit`` is read
   * - Code state gate without the start term
     - Fails 9 of 12 (``state_gate_open``)
     - Fails 9 of 12, also without assertions (code generator outputs,
       first at cycle 6,648)
     - Fails, counterexample at step 1

The equivalence check compares ports only. A register that differs from
release 1.2 without reaching a port in any cycle, such as the ACK sums of
the copy above, passes it, and only the lockstep check finds it. The
lockstep check in turn sees only what the twelve runs reach.

The findings of this review are listed below. No fault of the function was
found. Neither finding is a margin of a budget, and both are rated minor
because no result of the block is wrong in a legal case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each ``*_gate_open`` assertion compares the register with the load
       condition written out again, and the enable is that condition ORed
       with the reset, so with the committed RTL every one holds by
       construction. Those of ``rld_code_gen``, of the H-ARQ arm, region
       and word gates and of the ``rld_regs`` read registers reduce to
       ``!c || (c | ~rst_n)``. They fail when an enable is edited apart from
       its assertion, but not when a condition is wrong in both, nor when a
       gate opens too often. The copy whose ACK-sum gates open on every
       user's ACK close passes all twelve runs of ``make gate-test``.
     - Minor
     - None in the RTL. ``make gate-probe`` and ``make gate-equiv`` compare
       with release 1.2 instead of with a restated condition.
     - ``make gate-probe``, ``make gate-equiv``
   * - 2
     - The Interface, section 8, lets ``test_mode`` fall once ``rst_n`` has
       held its level for three edges, with ``rst_n`` high, and says
       nothing of the state afterwards. In capture every gate is open, so
       the newly gated flops, among them the access, ACK threshold,
       tracking and user registers, take their D input in every cycle,
       where release 1.2 held them. In the ``test_mode`` run, 63 compared
       register groups differed from release 1.2 in the 8 cycles between
       the fall of ``test_mode`` and the core reset that the run then
       applies. Release 1.2 already lost its finger-state entries and
       decoder bins this way.
     - Minor
     - Open. The Interface, section 8, should require a core reset after
       ``test_mode`` falls and a new configuration before functional use.
     - ``test_mode`` under ``make gate-probe`` (LOCKSTEP NOTE line)

The checks below were run on the RTL of the change, with at most four
threads on a machine busy with other work.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - Check
     - Command
     - Time
     - Result
   * - Bench with RTL assertions
     - ``make gate-test``
     - 43 s
     - ``GATE TEST PASS``, 12 of 12 runs
   * - Lockstep against release 1.2
     - ``make gate-probe``
     - 77 to 93 s
     - ``GATE PROBE PASS``. Each of the 12 runs ends in ``BENCH PASS`` and
       ``LOCKSTEP PASS``, 1,961,514 cycles compared in all.
   * - Unit equivalence
     - ``make gate-equiv``
     - 176 s
     - ``GATE EQUIV PASS``, 8 of 8 units proved (``rld_code_gen`` 1 s,
       ``rld_tracking`` 10 s, ``rld_mac_port`` 4 s, ``rld_scheduler``
       34 s, ``rld_weighting`` 22 s, ``rld_harq`` 20 s, ``rld_decoder``
       42 s, ``rld_regs`` 43 s)
   * - Four-state simulation
     - ``scripts/four_state_sim rtl build/xprop``
     - 2 s
     - ``XPROP PASS``, no unknown control output (419 core and 75 ring
       edges each)
   * - Sign-off groups
     - ``signoff run signoff/rld.toml -j 2 --only design,bench``
     - 45 s
     - ``SIGNOFF PARTIAL``, as the other groups were not asked for. Both
       groups pass (design 14 of 14, bench 16 of 16), with
       ``bench_tap_chips_per_chip`` 96 and ``bench_ack_latency_cycles`` 26.

No synthesis, placement, clock tree, timing or power run was made for this
review. The saving of the new gates, the setup of each enable at its gate,
the ``soft_ready`` path into ``u_soft_gate`` and the spread of the larger
gated population in the tree are therefore not measured. Scan shift was
read from the RTL and not simulated, the equivalence proof ties
``test_mode`` low, and 40 and 48 contexts were not run.
