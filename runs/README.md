# Runs of rld_top

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty; hold is at the
fast corner where a clock tree exists. Area is standard-cell area without
fill. Each run has a record (`.rst`) and a layout picture in this folder.

`signoff.csv` holds the main figures of the last complete sign-off run. It is
written by `signoff run signoff/rld.toml --record` (run 020 at present) and
is not edited by hand; later runs are compared with it.

| Run | Commit | Stage reached | WNS (ns) | TNS (ns) | Hold WNS (ns) | Overflow | DRC | Cells | Cell area (mm2) | Utilization |
|---|---|---|---|---|---|---|---|---|---|---|
| [001](001_planned_outline_place.rst) | de818ef | placement, planned outline | +0.988 | 0 | -0.545 (ideal clocks, not repaired) | 3,262 (trial global route) | not run | 79,589 | 1.421 | 64.2% |
| [002](002_trial_outline_place.rst) | 119454e | placement, trial outline | +0.988 | 0 | -0.553 (ideal clocks, not repaired) | not run | not run | 79,634 | 1.422 | 48.6% |
| [003](003_region_tree_global_route.rst) | d63c557 | global route, trial outline | +0.002 (global-route estimate) | 0 | +0.005 (fast) | 0 | not run | 85,977 | 1.604 | 51.4% |
| [004](004_detailed_route_extracted.rst) | d63c557 | detailed route, fill, GDS (database lost, no picture) | -4.894 (extracted) | -1,763 | -0.098 (fast, extracted) | 0 | 0 router violations | 85,977 | 1.604 | 51.4% |
| [005](005_first_full_pass.rst) | d379c44 | GDS and `signoff` in both modes (verdict FAIL: `port_buffers` not listed; other misses open) | -1.381 (`signoff`); -2.169 (own extraction) | -60.13 (`signoff`) | -0.016 (fast, `signoff`) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items) | 87,972 | 1.635 | 51.8% |
| [006](006_second_pass.rst) | f24f712 | GDS; `signoff --only rtl,equiv,electrical,antenna` (antenna, rtl, port buffers pass; slew and capacitance open) | -3.440 (own extraction, after the ECO); -0.181 (global route) | -192.6 (after the ECO) | -0.077 (fast, after the ECO) | 0 | 0 router violations, 0 antenna nets (`signoff` antenna passes) | 88,611 (global route) | 1.641 | 51.9% |
| [007](007_registered_reads_outline.rst) | 244e4ce | global route, 53% outline (stopped on overflow) | +0.129 (tree stage) | 0 | +0.047 (fast, tree stage) | 64 tiles | not run | 79,404 (placement) | 1.438 (placement) | 49.9% (placement) |
| [008](008_lane_region.rst) | c8e463f | tree stage (clock spread 1.968 ns) | -7.385 (tree stage, after repair) | -705.8 | +0.050 (fast, tree stage) | not finished | not run | 79,494 (placement) | 1.439 (placement) | 49.9% (placement) |
| [009](009_field_gates_global_route.rst) | da8bc5e (sign-off from a43916b) | GDS and `signoff` in both modes (verdict FAIL: slack, electrical; clocks open) | -0.385 (`signoff`); -0.598 (own extraction, after the ECO); -2.505 (before it); -0.034 (global route) | -1.373 (`signoff`) | -0.108 fast, -0.167 slow (`signoff`); +0.021 (fast, own extraction) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items), antenna passes | 71,842 synthesized, 86,199 at global route | 1.641 (`signoff`) | 53.0% |
| [010](010_clock_chain.rst) | e692718 | global route (stopped at the setup floor) | -0.678 (global-route estimate, after repair) | -3.770 | -0.150 (fast, global route) | 0 | not run | 86,067 (global route) | 1.637 | 53.0% |
| [011](011_scaled_estimates.rst) | 82cc2ff (ECO with d708546 and 1e2c5a9) | GDS; `signoff` in two runs covering every check but drc and rebuilt (slack passes; 7 slew pins, 1 clock-slew pin; lvs, rtl, ir and 22 more pass) | +0.078 (`signoff`); -0.084 (own extraction, after the ECO); -0.609 (before it); -0.277 (global route) | 0 (`signoff`) | +0.072 fast (`signoff`) | 0 | 0 router violations; `signoff` antenna passes | 71,697 synthesized, 86,603 at global route | 1.646 (global route) | 53.19% (routed) |
| [012](012_read_selects.rst) | 959a0bf (sign-off from 0d80680) | GDS and `signoff` in both modes (verdict FAIL: clocks on a stale pending row; electrical open on 8 SRAM slew pins) | +0.360 (`signoff`); +0.159 (own extraction, after three ECO rounds); -0.090 (before them); -0.510 (global-route estimate, scaled, after repair) | 0 (`signoff`) | +0.084 fast (`signoff`); +0.081 (fast, own extraction) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items) | 71,415 synthesized, 86,709 placed | 1.651 | 53.21% |
| [013](013_sram_pin_repair.rst) | 77d5c36 (sign-off from 4a660da) | run 012's database with the `pins` stage, GDS and `signoff` in both modes (verdict PASS, 30 checks passed) | +0.356 (`signoff`); +0.160 (own extraction) | 0 (`signoff`) | +0.082 fast (`signoff`); +0.081 (fast, own extraction) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items) | 71,415 synthesized, 86,741 placed | 1.652 | 53.22% |
| [014](014_clean_checkout_release.rst) | eabfa15 (release 1.0) | `make signoff` in a clean clone from an empty build folder: every stage, GDS, views and `signoff` in both modes (verdict PASS, 31 checks passed; own layout check fails at 53.22%) | +0.356 (`signoff`); +0.160 (own extraction); -0.510 (global route) | 0 (`signoff`) | +0.082 fast (`signoff`) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items) | 71,415 synthesized, 86,741 placed | 1.652 | 53.22% |
| [015](015_shared_ties_clock_leaves.rst) | 3c4d73c to detailed route; deb6625 from the ECO on | `make signoff` in a clean clone, the stages from the ECO on redone after two flow fixes: GDS, views and `signoff` in both modes (verdict PASS, 29 checks passed; own checks pass) | +0.427 (`signoff`); +0.294 (own extraction, after three ECO rounds); +0.064 (before them); -0.404 (global route) | 0 (`signoff`) | +0.070 fast (`signoff`); +0.023 (fast, own extraction) | 0 congested tiles | 0 router violations; `signoff` drc passes (3 of 3 items) | 71,415 synthesized, 84,507 final without fill | 1.582 | 52.13% |
| [016](016_designed_clock_tree.rst) | e9cbe34 (two builds and three routes); 49e5c01 (first trial); 7a2cfc7 (second trial) | builds of release 1.1's flow to global route (they part in the tree stage at `optimize_mirroring`) and three detailed routes of one global-route database (identical); first trial of the designed clock network to detailed route (stopped, not converging); second trial of the held pass-through stages: detailed route converged (0 violations, 0 antenna nets), extracted before the ECO (`check_layout_targets` passes: core_clk mean 1.736 ns, spread 0.324 ns slow) and after its first round (+0.405 ns, hold +0.049 ns fast, spread 0.439 ns); stopped in the ECO's second round | +0.122 (second trial, own extraction, before the ECO); -0.095 (its global route); -0.140 (first trial, global route) | 0 (extracted) | +0.028 fast, +0.062 slow (second trial, own extraction) | 0 congested tiles | second trial: 0 router violations; first trial: 2,833 after six iterations, stopped | 83,088 (second trial, global route) | 1.528 (global route) | 51.31% (routed) |
| [017](017_release_builds.rst) | e7bd68c (two builds); 8caae49 (first pair, stopped in its views); d771f71 (net names fixed, not yet built) | two clean builds of e7bd68c to the final database and views, identical stage by stage; `make views` fails its timing check (nets named like cells, 1,001 SPEF warnings), sign-off run for figures stops in rtl, structure, equiv and crossings (Yosys refuses the netlist); `check_layout_targets` passes (core_clk mean 1.629 ns, spread 0.476 ns slow, 51.82%) | +0.272 (own extraction, final); +0.261 (`signoff` slack, incomplete clock-net parasitics); -0.232 (global route) | 0 | +0.080 fast (own, final); +0.084 (`signoff`) | 0 congested tiles | 0 router violations, 0 antenna nets | 84,534 final without fill | 1.562 | 51.82% |
| [018](018_release_1_2.rst) | e3be5b0 (two builds); 398ae4d (views, sign-off); d771f71 (a build to the views, sign-off checks for figures) | release 1.2: two clean builds of e3be5b0 to the views, identical stage by stage; `make signoff THREADS=8 SIGNOFF_FLAGS=--record` at 398ae4d on build B: SIGNOFF PASS, `rebuilt` passes on the three views; `check_layout_targets` fails on the core_clk spread (0.517 ns slow); clock-network power 28.68 mW | +0.469 (`signoff`); +0.469 (own extraction, final); +0.310 (before the ECO); -0.059 (global route) | 0 | +0.084 fast (`signoff`); +0.082 (own, final) | 0 congested tiles | 0 router violations; `signoff` antenna and drc pass | 84,242 final without fill | 1.558 | 51.76% |
| [019](019_clock_gates.rst) | 4b93f0a RTL, efce78b flow (build); 44cb7b1 (rebuild of release 1.2 for the activity table) | clock gates on 13 register groups (327 gates); one build to the final database and GDS; `signoff --only power,slack,clocks,electrical,parasitics`: power, slack, clocks, electrical pass, parasitics fails on one net (`net24418`); total power 59.53 mW (78.73), clock network 31.32 mW (28.68); `check_layout_targets` fails on the spread (0.816 ns); ECO round dropped (setup -0.180 ns after rerouting) | +0.425 (`signoff`); +0.425 (own extraction, final); +0.415 (before the ECO); -0.288 (global route) | 0 | +0.024 fast (`signoff` and own, final) | 0 congested tiles | 0 router violations, 0 antenna nets | 77,376 final without fill | 1.558 | 51.77% |
| [020](020_functional_mends.rst) | 5ea78a1 (two builds, RTL ac26af0); dd1856c (views, sign-off in the checkout); 1ad3d4c (sign-off with `--record` in a clean clone) | short PN taps, pass-through valids without reset, ring answer data held, CONTEXTS 32; two builds from empty folders, identical stage by stage; `make signoff THREADS=8` at dd1856c: 30 checks pass, `record` fails against release 1.2's `signoff.csv`; `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in the clean clone at 1ad3d4c: SIGNOFF PASS (29 checks); `check_layout_targets` fails on the spread (0.710 ns); total power 59.31 mW, clock network 31.25 mW | +0.488 (`signoff`); +0.488 (own extraction, final); +0.290 (before the ECO); -0.227 (global route) | 0 | +0.031 fast (`signoff`); +0.087 (own, final) | 0 congested tiles | 0 router violations, 0 antenna nets; `signoff` drc and lvs pass | 62,041 synthesized | 1.561 | 51.81% |

## Mutant survivors

The mutant check was run three times with `signoff run signoff/rld.toml --only
mutants -j 2`. On the eleven earlier bench runs it caught 26 of 30 mutants over
all modules and 19 of 20 in control logic. With the `test_mode` run added it
caught 27 of 30 (90%) and 19 of 20 (95%). The third check ran after the
scheduler fix of 835d5f6 and the stop races added to `start_phase`. The RTL
had also changed in c7b4302 since the second, so the draw moved, and it caught
28 of 30 (93.3%) and 19 of 20 (95%). Its survivors are 6, 24 (the
`grant_pair[1]` mutant, survivor 25 below, now at line 530) and 103. Mutant 23
(`u_harq.user_position` never reset) was set aside without proof under the
check's rule for changes to a RAM's idle pins, unused reads or word order, and
another was drawn.

The fourth check ran on f7470e2, with the closing frame of the bench, the
start and stop write of `start_phase` and the model's TRACK fix (weaknesses
below). It caught 27 of 30 (90%) and 19 of 20 (95%), and its survivors are 6,
23, 24 and 103. Mutant 23 counts as a survivor this time because the check's
analysis of it stopped undecided (its `spread23.log` ends in the property
check at 7.9 s). `rtl/rld_harq.sv` has not changed since the third check, so
the drop from 28 to 27 rests on that analysis and not on the bench. The
survivors of the first check and their outcome are listed below.

The fifth check ran in CI on `19dadff`, the RTL with the clock gates of
release 1.3 (`make -j3 ci`). It caught 27 of 30 (90%) and 18 of 20 (90%),
one mutant of the control draw being proved equivalent. Its survivors are
6 (as below, now at line 535), 7, 23, 96 and 101:

- 7: `u_weighting.s5_interlace` is never reset (`rtl/rld_weighting.sv:102`).
  The S5 tags load on every edge and are zero in a slot that is not issued,
  so the reset value is overwritten in the first cycle after reset. Not
  analysed further.
- 23: `grant_pair[1]` stuck at 0 (`rtl/rld_scheduler.sv:611`), survivor 25
  below.
- 96: `~rst_n` stuck at 1 in `g_user[2].pass_new_enable`
  (`rtl/rld_scheduler.sv:411`). The gate then stays open, and the
  registers behind it load their data input on every edge, which the bench
  did not see at the ports. Not analysed further; `make gate-probe`
  compares the registers with release 1.2's and would be the check to
  try on it.
- 101: the `drain_count` constant of user 2, survivor 103 below.

The bench's runs take 47 s in the sign-off build with the clock gates of
release 1.3, against 17 s before; the check notes that over 40 s makes
gatesim and mutants slow (the mutant check took 431 s in CI).

| Survivor | Change, as the check reports it | Outcome |
|---|---|---|
| 6 | `u_decoder.g_stage[0].line` is never reset (`rtl/rld_decoder.sv:491`) | Equivalent (below) |
| 16 | `rst_pin_n` inverted in `test_mode ? rst_pin_n : reset_late` of `u_core_reset` (`rtl/rld_reset_sync.sv:28`) | Caught by run `test_mode` in the second check. The core stays in reset while `rst_n` is high, so `txbus_out_valid` stays low where words must pass |
| 23 | lane 1 port-A read decode for context 2 | lane 1 reads port A only for odd contexts' on-time taps |
| 25 | `grant_pair[1]` stuck at 0 in the `next_user` logic (`rtl/rld_scheduler.sv:528`), so user 1's early and late taps carry user 0 | Equivalent (below) |
| 103 | bit 0 of the constant inverted in `g_user[2].drain_count` (`rtl/rld_scheduler.sv:341`), so user 2 drains its first group for 12 cycles instead of 11 | Open (below). Survives the third and fourth checks, in which `start_phase` stops user 2 in both of the mutant's last two drain cycles |

The `test_mode` run adds 4,946 cycles and 0.06 s to the 18 s that the twelve
runs take, each run simulated alone in the bench's Verilator build. The stop
races lengthen `start_phase` from 24,772 to 40,126 cycles and from 0.26 s to
0.46 s in the same kind of build.

### Survivor 6

The stage-0 delay line of the serial transform (`rtl/rld_decoder.sv`, lines
469 to 502) shifts in every cycle and feeds only `line_in` and `result`. While
`second_half` is 0, `line_in` is the new sample (line 488), so every stage
refills its whole line before adding or subtracting it, and the stage origins
of line 467 (1, 34, 51, 60, 65 and 68 for stages 0 to 5) make each stage start
as the previous stage's first valid output arrives. After a reset
`engine_time` stays 0 until the first job, and stage 2 takes the RRI input
then (lines 478 to 480), so the old contents circulate in stages 0 and 1 only.
In the first job they reach `drc_stage[6]` at engine times 54 to 69, between
the RRI window (22 to 37) and the DRC window (70 to 133) of lines 530 and 531,
and from time 70 on no register of the transform holds them. `rri_value` and
`drc_value` are used only inside those windows (lines 536 to 561), so no
output depends on what the line holds at reset.

### Survivor 25

A tap's user tag is only carried along. `tap_user` goes to the two lanes alone
(`rtl/rld_top.sv`, lines 368 and 408), which pass it from S1 to `out_user`
unchanged (`rtl/rld_lane.sv`, lines 120 to 373). Lane 1's tag is read only by
the assertion at line 437 of `rtl/rld_weighting.sv`, which synthesis drops.
Lane 0's tag becomes `s6_user`, which forms `burst_first` (line 207) and
`s7_user` (line 231). An early or late tap gives `s5_ontime` 0 (line 117), so
`s7_valid` is 0 in its cycle (line 229), and `s7_first` and `s7_user` are used
only by the S8 registers under `if (s7_valid)` (lines 258 to 276). The pair
path to tracking (`pair_ctx`, `pair_chip`, `pair_diff`) has no user. The tag
of an early or late tap therefore reaches no register that an output reads.

### Survivor 103

The longer drain moves user 2's first position pass after a start one cycle
later. The next group waits for its sample, which is written 88 cycles after
the first group's, because a first group has no pairs and so no slip shortens
that step. In `start_phase` the first group's drain ends 27 cycles after its
sample with user 2 alone and 35 cycles after it with users 0 and 1 on the same
samples, so the issue cycles stay the same. This rests on reading the RTL and
on those runs, not on a proof.

Before 835d5f6 a stop taken in the added cycle let the mutant issue one more
group (fixed weakness below), which a scratch run caught. With the fix the
mutant goes to IDLE in that cycle as the unmutated RTL does. The first two
stop races of `start_phase` take the stop in the unmutated RTL's last drain
cycle and in the cycle after it, which are the mutant's last two drain
cycles, and the third check still reports 103 as a survivor. After a stop in
the added cycle the unmutated RTL has written context 16 in the first cycle of
its pass and the mutant has not, so CONTEXT_POS is the one register that shows
the mutant. CONTEXT_POS of a stopped user is not defined by the
Reverse-Link Demodulator Interface, section 7.1 (weakness below), so no run
may read it there, and 103 stays open without a test at the ports.

### Fixed weakness: a stop in the last drain cycle

Before 835d5f6 the DRAIN branch of `rtl/rld_scheduler.sv` moved an active user
to PASS when `drain_count` was 0, and a stop changed the state only outside
DRAIN. A stop taken in that cycle cleared `active` but kept the move to PASS,
so the user ran its position pass and issued one more group while
USER_ACTIVE read 0. The Reverse-Link Demodulator Specification, section 3.2,
and the Reverse-Link Demodulator Interface, section 9, say that no further tap
of a stopped user is issued. Commit 835d5f6 sends the user to IDLE when the
stop meets the last drain cycle.

Run `start_phase` shows the fault in two of its stop races, both on user 2
with chip 1023 next, so that a further group gives an ACK word. The first
race stops the first group after a start in its last drain cycle. The third
stops a group with pairs in its last drain cycle after the user's restart
sample has been written, while the load waits for the drain. The run was simulated once with the scheduler of
835d5f6^ in a scratch copy of the RTL.

| Scheduler | `start_phase` | Mismatches |
|---|---|---|
| 835d5f6^ | BENCH FAIL | unexpected ACK words 0x24000000 (first race) and 0x24000008 (third race) |
| 835d5f6 | BENCH PASS | none |

A stop in the last drain cycle of a stopped user whose start is pending would
need a start and stop in one USER_CTRL write during the group's burst or
pairs, the start sample within the 11 drain cycles that follow and a second
stop in the last of them. Frames to the block are at least three ring cycles
(16 core cycles) apart, so that case cannot be reached from the ports and was
not simulated.

### Weakness: CONTEXT_POS after a stop, now not defined

The scheduler writes the positions of chip k+1 in the position pass that
follows the drain of chip k. A stop during the drain, or in its last cycle,
leaves the positions of chip k, and a stop during the pass leaves only the
contexts already passed advanced. The model gives the positions of chip k+1
once the group of chip k is done. Two scratch runs reloaded user 2 at sample
301 or 307 with offsets 0, stopped it after its first group and read
CONTEXT_POS of contexts 16 to 23.

| Stop taken | RTL reads | Model |
|---|---|---|
| last drain cycle, start 301 | 0x12D in all eight | 0x12F |
| first pass cycle, start 307 | 0x135 in context 16, 0x133 in the others | 0x135 |

The Reverse-Link Demodulator Specification, sections 3.1, 3.2 and 5.1, and
the Reverse-Link Demodulator Interface, section 7.1, were read for what a
stopped user's positions hold. `pos_c` is the sample of the on-time tap of the
current chip, a group's positions are formed by a pass over the contexts
before it issues, and a stop issues no further tap. Neither document says
whether the pass of the next chip still runs after a stop, so the value is
left open and neither the RTL nor the model is wrong. Commit f7470e2 adds to
section 7.1 of the interface that CONTEXT_POS is not defined after a stop
until the user's next start is applied. The model now raises an error for a
read of CONTEXT_POS of a stopped user, so no case can expect a value there. A
scratch copy of the generator with a read of context 16 after the start and
stop write of `start_phase` stopped with `ValueError: CONTEXT_POS of context
16 read while user 2 is stopped`.

### Fixed weakness: the last frame of a run is not checked

The data of a ring read reaches the testbench in the answer to the next frame,
so the read in the last frame of a run was never compared. Eleven of the
twelve runs ended with a read: TRACK in `test_mode`, STATUS in `ack_align`,
`backpressure`, `harq_abort`, `harq_regions` and `tracking`, ID in
`core_reset`, `ring_b2b`, `start_phase` and `workload`, and USER_ACTIVE in
`ring_reset`. Since ab61325 `finish_run` sends one more READ of ID to the
block whenever an access is outstanding and accepts only status 1 in its
answer, so the outcome and data of the last access of every run are compared.
`start_phase` no longer needs its own closing read of ID, which 72c060f
removed. `passthru` makes no access and gets no closing frame. On f7470e2
`signoff run signoff/rld.toml --only design,bench -j 2` passes 16 of 16 bench
items, with 96 tap-chips a chip and a worst ACK latency of 34 cycles.

The first bench run with the closing frame failed in `test_mode`:

```
MISMATCH at 46038000 ns: read data 00000004, expected 00000000 (mask ffffffff)
```

The read is TRACK after the final functional reset. The Reverse-Link
Demodulator Interface, section 7.1, gives TRACK the reset value 0x0000_0004,
so the RTL was right and the model, which read 0 and did not clamp the period
on read-back, was wrong. Commit 6778f93 corrects the model, and the expected
value of that read is the only change to the regenerated cases.

With the expected value of the last read changed by one bit in scratch copies
of the case files, each run was simulated once with the bench of d187e04 and
once with the bench of f7470e2, both built by `signoff run signoff/rld.toml
--only design,bench -j 2`. Unchanged, both runs pass in the sign-off runs of
both commits.

| Run | Last read | Expected | Bench of d187e04 | Bench of f7470e2 |
|---|---|---|---|---|
| `test_mode` | TRACK | 0x4 changed to 0x5 | BENCH PASS | BENCH FAIL, `read data 00000004, expected 00000005` |
| `ack_align` | STATUS | 0x0 changed to 0x1 | BENCH PASS | BENCH FAIL, `read data 00000000, expected 00000001` |

### Fixed weakness: start and stop in one USER_CTRL write in the model

The Reverse-Link Demodulator Interface, section 9, says that a USER_CTRL write
with start and stop set stops the user and arms it again, and
`rtl/rld_regs.sv` does so. `RldModel.write_user` took the stop and dropped
the start. Commit 72c060f makes the model take the stop first and then the
start. `start_phase` now ends with such a write to user 2 while it runs. The
user is started at sample 910 at chip 100, and USER_CTRL reads 0x2 (active) at
sample 940. START_SAMPLE 980 and chip 1022 are then written, and USER_CTRL is
written with 0x3. It reads 0x1 (armed, not active) at once and 0x2 from
sample 990, and the new run gives the ACK word 0x24000000 of chip 1023. Only
`start_phase` changes when the cases are regenerated. Its antenna samples
from 846 on change too, because user 2's transmitted signal now runs on after
its last stop, while no user is active.

With the model's old USER_CTRL handling in a scratch copy, the regenerated
`start_phase` failed on the RTL with the bench of f7470e2.

```
MISMATCH at 400878000 ns: unexpected result word 24000000
MISMATCH at 403788000 ns: read data 00000001, expected 00000000 (mask ffffffff)
MISMATCH at 423088000 ns: read data 00000002, expected 00000000 (mask ffffffff)
BENCH FAIL
```

The last of these is the final read of the run, which the closing frame
compares.

`start_phase` grows from 40,126 to 45,809 cycles. Each run was simulated
alone, the two builds in turn, with the Verilator builds of d187e04 and
f7470e2 on a loaded machine (load average about 10). The twelve runs took
26.1 s and 23.9 s, and `start_phase` 0.49 s and 0.63 s, so the load outweighs
the change. The bench check of `signoff` gave `rtl_simulation_s` 28.1 s and
37.4 s for the same two builds, run at different times under different load.
