# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration datasheet is
[doc/integration.rst](doc/integration.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/018_release_1_2.png" width="220" alt="rld_top routed">

*Release 1.2's final database (run 018) on the 53% outline (die 2,038.08 x
3,262.14 um): H-ARQ SRAMs on the east edge, window SRAMs at the west edge,
the pass-through stages at their pins.*

## Status

**Head (not released).** The RTL now has clock gates on the thirteen
register groups that hold in most cycles (327 gates over 10,669 of the
13,806 flops; specification, section 13), chosen from the workload run's
register activity on a rebuild of release 1.2. The bench passes bit-exact
(16 of 16, 96 tap-chips a chip), coverage and mutants pass in CI, and the
gated units are proved equal to release 1.2 at their ports (`make
gate-equiv`). One build of it reached the final database (run 019,
[runs/019_clock_gates.rst](runs/019_clock_gates.rst); RTL `4b93f0a`, flow
`efce78b`), with these figures from `signoff run --only
power,slack,clocks,electrical,parasitics` and the own checks:

| Figure | Release 1.2 (run 018) | Head (run 019) | Aim |
|---|---|---|---|
| Total power (sign-off) | 78.73 mW | 59.53 mW (-24.4%) | at most 74.8 mW: met |
| Sequential power | 41.68 mW | 19.43 mW | |
| Clock-network power | 28.68 mW | 31.32 mW | at most 26.7 mW: **missed** |
| core_clk mean / spread, slow, late derate | 2.387 / 0.517 ns | 2.454 / 0.816 ns | 3.0 / 0.5 ns: spread **missed** |
| Setup slow / hold fast (sign-off) | +0.469 / +0.084 ns | +0.425 / +0.024 ns | +0.30 / +0.05 ns: hold **missed** |
| Utilization | 51.76% | 51.77% | at most 53% |
| `parasitics` | pass | **fails** on one net (`net24418`) | pass |

No full sign-off run, views or release were made of the head. The committed
views, `runs/signoff.csv` and the sections of the specification and the
integration notes that give built figures (other than sections 12.4 and
13) are release 1.2's.

**Release 1.2** (release commit `398ae4d`, its views built from
`e3be5b0`) is signed off from an empty build folder. Two clean clones of
`e3be5b0`, built side by side on one machine with `make views THREADS=8`
from empty build folders, gave the same output at every stage and the same
views byte for byte (run 018,
[runs/018_release_1_2.rst](runs/018_release_1_2.rst)). Build A's abstract
LEF and Liberty views were committed (`398ae4d`); in build B's clone, at
`398ae4d`, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` redid only the
`portclk` stage (it moved nothing again and wrote the same database) and
ended **SIGNOFF PASS** in the `func` and `shift` modes, with 29
checks passed and lock, frozen, levels and faults not applicable;
`rebuilt` passed on all three views. Its figures are in `runs/signoff.csv`
and the table below. Of the own checks that `make signoff` runs after it, the scan shift simulation (8 chains, 13,806 flops) and the four-state simulation passed and `scripts/check_layout_targets.tcl` failed on the core_clk spread (0.517 ns, at most 0.5), so the command exited non-zero (4,202 s in all). `signoff run signoff/rld.toml --release`
ran beside it on the same build and failed `record` alone, because it compared with release 1.1's `runs/signoff.csv` before the `--record` run had renewed it (power 78.734 against 85.675 mW, timed endpoints 73,525 against 70,147); its other 29 checks passed with the same figures. Run again on that build once the record was renewed (the clone at `398ae4d` with the new `runs/signoff.csv` and the release commit's empty `signoff/pending`), `--release` ended **SIGNOFF PASS** with 30 checks passed, `record` 17 of 17.

Against release 1.1 (run 015) the designed `core_clk` network, the
pass-through stages at their pins and the ECO's setup margin give:

| Figure | Release 1.1 (run 015) | Release 1.2 (run 018) | Aim |
|---|---|---|---|
| Clock-network power (sign-off) | 35.56 mW | 28.68 mW (-19.4%) | at most 26.7 mW (-25%): **missed** |
| Total power (sign-off) | 85.68 mW | 78.73 mW | below 85.68 mW |
| core_clk insertion mean, slow, late derate | 4.424 ns | 2.387 ns | at most 3.0 ns |
| core_clk spread, all registers, slow, late derate | 0.903 ns | 0.517 ns | at most 0.5, aim 0.4: **missed** |
| Setup, slow (sign-off / flow final) | +0.427 / +0.294 ns | +0.469 / +0.469 ns | at least +0.30 ns |
| Hold, fast (sign-off / flow final) | +0.070 / +0.023 ns | +0.084 / +0.082 ns | at least +0.05 ns |
| Utilization (own check) | 52.13% | 51.76% | at most 53% |
| Standard-cell area without fill | 1,581,524 um2 | 1,557,693 um2 | |
| Pass-through, farthest flop from its pin | about 1.6 mm (both data stages beside the east pins) | 68.73 um (longest routed wire from a west flop to its pin: 264.43 um) | at most 100 um |
| `portclk` stage | 11 buffers | nothing to move | no change |
| Flow run time, 8 threads, empty folder to views | not measured as one build (a clean rebuild of `e9cbe34` took 23,118 s with sign-off, on another machine) | 7,833 s (7,378 s to the final database) | |

The spread and core_clk figures are `scripts/check_layout_targets.tcl`'s
on the final database with the final stage's extraction; the power figures
are the sign-off power check's on the same workload run at the typical
corner.

| Target | Requirement | Measured (release 1.2: run 018 sign-off at `398ae4d`) | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff`, bench and goals) |
| ACK latency | at most 100 cycles | 26 in workload, 34 worst over all runs | `signoff`, bench and goals |
| Bench against the model | bit-exact | 16 of 16 items pass | `signoff`, design and bench |
| RTL coverage | 90% lines and branches | 98.42% lines, 97.99% branches | `signoff`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) | `signoff`, mutants |
| Gate-level simulation | bench passes on both netlists | passes, 24 of 24 items | `signoff`, gatesim |
| Core clock, slow corner | 9.2477 ns, no negative slack | setup WNS +0.469 ns (func), at `u_decoder.g_bins[3].u_bin_gate.u_icg_clone131/GATE` | `signoff`, slack |
| Hold, every corner | no negative slack | +0.084 ns fast, +0.160 ns typical, +0.278 ns slow, in both modes (fast: `ring_in_data[0]` to `u_ring_node.word_data[0]`) | `signoff`, slack |
| Slew and capacitance | Liberty's limits | no pin over slew, capacitance or fanout at any corner in either mode (worst slew at the slow corner 0.490 ns at `u_harq5.u_sram/A_DIN[16]`, at most 0.5952) | `signoff`, electrical |
| Clock slew | at most 150 ps (typical) | 93.37 ps, 0 of 13,806 pins over | `signoff`, clocks |
| Port registers near the clock mean | at most 0.5 ns | 0.278 ns slow, 0.169 ns typical, 0.106 ns fast (core_clk, `u_passthru.txbus_out_data[85]`) | `signoff`, clocks |
| Clock network power | release aim at most 26.7 mW | 28.68 mW of 78.73 mW (missed) | `signoff`, power |
| core_clk insertion | mean at most 3.0 ns, spread at most 0.5 ns (aim 0.4), slow, late derate | mean 2.387 ns, spread 0.517 ns (2.162 to 2.679; missed); fast: mean 1.053, spread 0.248 ns | `scripts/check_layout_targets.tcl` (fails on the spread) |
| A buffer at each port | every switching port | passes | `signoff`, electrical |
| Antenna | no violation | passes | `signoff`, antenna |
| Cells | the limits plan 62,000; the synthesized netlist may hold 1.5 times that | 71,415 synthesized (65,004 without buffers and ties), 84,242 in the final database without fill | `signoff`, size; `scripts/area_by_kind.tcl` |
| Utilization | 53% | 51.76% routed | `scripts/check_layout_targets.tcl` (passes) |
| Outline | 1.6:1, long side north-south, die area of the limits | 2,038.08 x 3,262.14 um die, 6,648,502 um2 | `signoff`, goals; `scripts/check_layout_targets.tcl` |
| Scan | 8 chains shift | 8 chains pass (13,806 flops) | `scripts/scan_shift_sim` on the sign-off build |
| No unknown control output after reset | none | none (XPROP PASS) | `scripts/four_state_sim` |
| Static IR drop | 3% a rail | 1.03 mV VDD (0.086%), 1.06 mV VSS (0.088%) | `signoff`, ir |
| Power | reported | 78.73 mW (clock 28.68, sequential 41.68, combinational 6.85, SRAM 1.53 mW) | `signoff`, power |
| DRC, LVS | clean | both pass (drc 3 of 3 items, the kit's deck, density not checked; lvs 11 of 11) | `signoff`, drc and lvs |
| Views rebuilt | committed views equal a rebuild | LEF and both Liberty views equal (3 of 3 items) | `signoff`, rebuilt |

Release 1.1 (`deb6625`) was signed off only in the build that
made its views: a clean rebuild of it on another machine of the same kind
failed `rebuilt` on both Liberty views (run 016). Release 1.0
(`eabfa15`) was rebuilt from a clean checkout to its views (run 014).
Their records are in `runs/`.

### Outline for 53% utilization

The routed standard-cell area of the first full pass is 1,635,121 um2
(without fill), with 1,776,210 um2 of SRAMs. At 53% (standard cells and
macros over the core), as a 1.6:1 rectangle with the long side north-south,
in whole sites and rows and with the present margins, the outline is:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 1,997.76 | 3,224.34 | 6,441,457 |
| Die | 2,038.08 | 3,262.14 | 6,648,502 |

The die's ratio is 1.6006 and the utilization 52.96%. Runs 007 to 015 use
this outline. Run 005 used the trial outline (die 2,060.16 x 3,296.16 um,
51.83%).

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review record; every
  review finding has its test or run, named in
  [doc/design_review.rst](doc/design_review.rst). The integration notes
  describe release 1.2 alone, with figures from run 018's build and sign-off
  run; the specification does too, except sections 12.4 and 13, which
  describe the clock gates of the head and give run 019's figures.
- RTL of every unit at full size; reference model, vector generator and
  the self-checking testbench, passing bit-exact; coverage and mutants are
  in CI. The constraints, outline and pins are release 1.1's; the RTL has
  release 1.3's clock gates (section 13 of the specification), reviewed in
  section 7 of the review record, with `make gate-test`, `make gate-probe`
  and `make gate-equiv` in CI.
- Constraints for the `func` and `shift` modes; the flow from synthesis to
  GDS in scripted stages, each saving its database; the hand-off views,
  each timing view written in an OpenROAD session of its own.
- Sign-off of release 1.2 from an empty build folder: SIGNOFF PASS at
  `398ae4d`, with `rebuilt` passing on the committed views (run 018).
  Two clean builds of one commit on one machine give the same databases and
  views byte for byte (runs 017 and 018).
- The designed `core_clk` network: every register is the same number of
  cells from the `clk` pin, gate copies stand over 3 registers within
  80 um, the upper levels are cut into compact parts, and `portclk` moves
  nothing (sign-off `clocks` passes on the tree alone: port registers
  within 0.278 ns of the mean at the slow corner). Insertion mean 2.387 ns
  at the slow corner with the late derate (4.424 ns in release 1.1).
- The pass-through stages at their pins (68.73 um at most), and the
  specification's deviation paragraph on them removed.
- Flow against sign-off: the flow reads the Liberty files that sign-off
  reads; its final stage read setup +0.469 ns and fast hold +0.082 ns, and
  the sign-off run +0.469 and +0.084 ns (within 0.002 ns).

Open:
- The head (run 019) is not signed off: no full sign-off run, no views.
  Its sign-off `parasitics` check fails on one net (`net24418`, a placement
  buffer's net to `u_harq1.u_sram/A_DIN[20]`, whose extracted wire falls
  into two parts that do not touch), from the detailed route or its antenna
  rounds, cause not traced, LVS not run; fast hold is +0.024 ns (aim +0.05) after the ECO
  dropped its only round (setup -0.180 ns after rerouting 686 nets).
- With the clock gates the clock network takes 31.32 mW (run 019): 4,409
  gate copies (7.85 mW) and the 663 sg13g2_buf_8 that feed their clock
  pins (11.67 mW) cost more than the 670 leaf buffers they replaced. The
  specification's derivation (section 13.3) left the bottom and upper
  levels out. A tree sized by load cut the tree stage's estimate by
  2.1 mW on release 1.2's placement but widened the spread at global route
  (1.048 ns against 0.871 on run 019's placement), and was not kept.
- The core_clk spread is 0.816 ns in run 019, set by gate copies with
  long leaf nets (0.15 to 0.17 ns of clock slew at the slow corner).
- Clock-network power is 28.68 mW in the sign-off power check, 19.4% below
  release 1.1's 35.56 mW, against the release aim of at least 25% (at most
  26.7 mW); listed in `signoff/pending` as a project row. By the power
  check's instance table, the sg13g2_buf_4 leaves take 11.89 mW, the
  sg13g2_buf_8 (mostly bottom buffers) 7.78 mW, the sg13g2_buf_16 of the
  upper levels and trunk 5.47 mW and the clock-gate copies 3.43 mW; no
  smaller network has been built.
- The core_clk spread over all registers is 0.517 ns at the slow corner
  with the late derate (at most 0.5, aim 0.4), so
  `scripts/check_layout_targets.tcl` fails and `make signoff` exits
  non-zero although the sign-off command passes; listed in
  `signoff/pending` as a project row. The latest registers are three
  west pass-through flops behind an ECO clock-pin buffer (2.679 ns) and
  the `u_harq3` capture flops (2.63 ns); without the three, the spread is
  0.47 ns.
- The SRAM clock lead is set on the tree stage's placement estimates
  (0.93 to 0.99 ns there) and comes out 0.771 to 0.983 ns at the slow
  corner and 0.312 to 0.381 ns at the fast corner once extracted, under
  the 0.84 and 0.35 ns derived in the specification (section 11.2). Hold
  at every SRAM input is met by sign-off's timing.
- The clock-power and spread misses stand in `signoff/pending` as project rows; they were added after the release commit, so the `--release` run that passed read an empty pending list.
- The OpenROAD-side SPEF check of `make views` (`read_spef_checked`)
  misses warnings that OpenROAD prints through its logger; the
  OpenSTA-side timing check of the views catches them (run 017).
- The ECO's `repair_design` judges the nets that it has buffered with
  placement estimates, so rerouted nets can come back over a limit; the
  `pins` stage mends the SRAM inputs after it (52 pins over 0.50 ns, 31
  buffers, in run 018).
- Mutant survivors and weaknesses of the bench, open and fixed, are listed
  in [runs/README.md](runs/README.md). The reset value of the finger-state
  file's read selects reaches no lane output, so only the file's
  `read_select` assertion guards it (design review, section 6.1).
- `make -j3 ci` took 1,694 s (28 min 14 s) on a clean clone of `cd3d227` with nothing else running but short probes, against the aim of 20 min, and 1,402 s on a clean clone of `19dadff` with a build's detailed route beside it. Placement takes most of it (1,329 s and 1,061 s; 831 s for release 1.2's netlist), and synthesis waited 263 s beside the mutant runs.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command (`.ci/run` runs it with `THREADS=8`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the finger-state file's equivalence proof (`make rf-equiv`) and unit bench (`make rf-test`), the short PN, ring answer and contexts checks, and the three clock-gate checks below, side by side. A clean clone of `cd3d227` passed it in 1,694 s with nothing else running (placement 1,329 s) |
| `make pn-check` | The model's and `rld_code_gen`'s short PN codes against chips typed in from the standard's recursions, around the inserted zero and from other states, and the period of 2^15 chips (`PN_MODEL`, `PN_RTL` name other copies) |
| `make ring-test` | `rld_ring_node` alone against a core-side responder: READs followed one to ten idle cycles later by another frame, at every eighth of the core period, each answer's status, prev and both halves of its read data checked (`RING_RTL` names another copy) |
| `make contexts-check` | `rld_top` elaborates at 32 contexts and stops at 40 and 48 (`CONTEXTS_RTL` names another copy) |
| `make gate-test` | The bench's twelve runs with the RTL's assertions on, among them one `*_gate_open` assertion at each clock gate of release 1.3 |
| `make gate-probe` | The twelve runs with the gated core and release 1.2's core side by side, every port and gated register compared at each falling `clk` edge. Release 1.2's sources get the later functional mends first (`tests/gating/mends.patch`) |
| `make gate-equiv` | A proof that each unit changed by the clock gates equals its release 1.2 source, with the same mends, at every port (`test_mode` low) |
| `make activity` | The workload run's register loads by group and family (`scripts/register_activity.py`); with `ACTIVITY_POWER` naming a sign-off power check's instance table, the clock power of hold cycles from it and the final database |
| `make place` | Synthesis, floorplan, scan, power grid and placement under `build/rld/` |
| `make check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | Clock tree, global and detailed route, ECO on the routed database in up to three rounds (`ECO_ROUNDS`), the SRAM input repair (`pins`), the port-register clock stage (`portclk`), fill and GDS (run 018 with 8 threads, two builds side by side: placement 920 s, tree 313 s, global route 275 s, detailed route 2,046 s, the three ECO rounds 2,549 s, `pins` 904 s, `portclk` 266 s, final 130 s) |
| `make eco` | The ECO stage alone, on the detailed-routed database |
| `make pins` | The SRAM input slew repair alone, on the ECO's database |
| `make portclk` | Buffers ahead of clock gates whose port registers arrive more than 0.35 ns before the register mean, on the `pins` database; it logs "nothing to move" and copies the database where no group is that early (so in run 018) |
| `make views` | Hand-off views from the final database into `build/rld/views/`, each read back and checked |
| `make model-check` | The timing models against the flat netlist on port paths |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/rld.toml` and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make route-image` | Picture of the final layout (run at the THREADS of the build, since the thread count is part of every stage's stamp) |
| `python3 model/gen_cases.py` | Regenerates the bench vectors in `tests/cases/` |
| `scripts/run_own_checks.sh DB` | Scan shift simulation, four-state simulation and layout targets |

`build/` is not committed. Every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `tests/` | Testbench, generated vectors, scan and four-state benches |
| `model/` | Reference model and vector generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records and layout pictures |
| `doc/` | Specification, interface, integration notes, review record |
| `views/` | The release's abstract and timing models, compared at sign-off |
