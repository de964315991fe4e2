# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/012_read_selects_routed.png" width="220" alt="rld_top routed">

*Run 012's final database on the 53% outline (die 2,038.08 x 3,262.14 um):
H-ARQ SRAMs on the east edge, window SRAMs at the west edge. Run 013 adds
31 buffers to it.*

## Status

The design is **signed off**: the sign-off run of run 013 ended **SIGNOFF
PASS** in the `func` and `shift` modes, with 30 checks passed and frozen,
levels, faults and record not applicable. The own checks pass but one: the
utilization script reports 53.22% against the 53% of the requirements'
outline (section What is closed and what is open). `make signoff` from a
clean checkout, which rebuilds from synthesis (about 4 h with 8 threads),
was not run for this release; the database was built by the committed
stages in two build folders (run 012's stages up to the ECO, then the
`pins` stage, final and GDS).

Release 1.0 (tag `v1.0`) hands over this state: the views in `views/`,
the integration notes in [doc/integration.rst](doc/integration.rst), and
the GDS, netlists, SPEF and SDC that `make views` rebuilds from the final
database. The released database is run 013's: run 012's routed and repaired database
(flow and RTL of `959a0bf`, three ECO rounds) with the `pins` stage of
`77d5c36`, which puts a buffer beside 50 SRAM input pins whose slew was
over 0.50 ns at the slow corner
([runs/013_sram_pin_repair.rst](runs/013_sram_pin_repair.rst)). Its sign-off
run is `signoff run signoff/rld.toml -j 7 --record` at commit `4a660da`, in
both modes; its figures are in `runs/signoff.csv` and in the table below.

The sign-off run before it, on run 012's database at `0d80680`
([runs/012_read_selects.rst](runs/012_read_selects.rst)), ended SIGNOFF
FAIL with 28 checks passed: electrical was open on 8 SRAM input pins over
their slew limit (worst 0.667 ns against 0.5952 ns), and clocks failed on a
pending row for the clock slew that nothing failed under any more (89.98 ps
against 150). Run 013 repairs the first, and the row was removed.

Since the last README:
- The finger-state file decodes its read context at S1 into one-hot select
  flops (`b125f81`). Run 012 placed the file's worst path at +1.595 ns, so
  the 1.5 ns aim of placed slack is met, and no path of the file is near
  the worst after routing.
- Global route read -0.510 ns and the extraction before the ECO -0.090 ns,
  so the routed design now reads better than global route (run 009: 2.47 ns
  worse).
- The ECO ran three rounds, each in its own session (`1e2c5a9`), with a
  repair of register clock pins over 150 ps of slew (`959a0bf`).
- The flow's own timing reads 0.16 to 0.20 ns more pessimistic than
  sign-off. The cause is traced in the run 011 record (section Flow and
  sign-off timing): the flow reads the kit's standard-cell Liberty, whose
  input pins carry capacitance ranges, and sign-off reads a copy without
  them.

| Target | Requirement | Measured (run 013 sign-off, `4a660da`) | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff`, bench) |
| ACK latency | at most 100 cycles | 26 in workload, 34 worst over all runs | `signoff`, bench |
| Bench against the model | bit-exact | 16 of 16 items pass | `signoff`, design and bench |
| RTL coverage | 90% lines and branches | 98.4% lines, 97.99% branches | `signoff`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff`, mutants |
| Gate-level simulation | bench passes on both netlists | passes, 24 of 24 items | `signoff`, gatesim |
| Core clock, slow corner | 9.2477 ns, no negative slack | setup WNS +0.356 ns (both modes) | `signoff`, slack |
| Hold, every corner | no negative slack | +0.082 ns fast, +0.181 ns typical, +0.315 ns slow, in both modes | `signoff`, slack |
| Slew and capacitance | Liberty's limits | no pin over slew, capacitance or fanout at any corner in either mode (worst slew at the slow corner 0.502 ns at `u_harq4.u_sram/A_WEN`, at most 0.5952) | `signoff`, electrical |
| Clock slew | at most 150 ps (typical) | 89.98 ps, 0 of 13,806 pins over | `signoff`, clocks |
| A buffer at each port | every switching port | passes | `signoff`, electrical |
| Antenna | no violation | passes | `signoff`, antenna |
| Cells | the limits plan 62,000; the synthesized netlist may hold 1.5 times that | 71,415 synthesized (65,004 without buffers and ties), 86,741 placed | `signoff`, size |
| Utilization | 53% | 53.22% routed (misses the own check's limit of 53%) | `signoff`, size; `scripts/check_layout_targets.tcl` |
| Outline | 1.6:1, long side north-south, die area of the limits | 2,038.08 x 3,262.14 um die, 6,648,502 um2 | `signoff`, goals; `scripts/check_layout_targets.tcl` |
| Clock spread, core_clk | aim 0.4 ns | 1.068 ns over all registers (slow), 0.458 ns (fast); port registers within 0.5 ns of the mean | own script on run 013; `signoff`, clocks |
| Scan | 8 chains shift | 8 chains pass (13,806 flops) | `scripts/scan_shift_sim` on run 013 |
| No unknown control output after reset | none | none | `scripts/four_state_sim` |
| Static IR drop | 3% a rail | 1.04 mV VDD (0.087%), 0.901 mV VSS (0.075%) | `signoff`, ir |
| Power | reported | 103.30 mW | `signoff`, power |
| DRC, LVS | clean | both pass (drc 3 of 3 items, the kit's deck, density not checked; lvs 11 of 11) | `signoff`, drc and lvs |

### Outline for 53% utilization

The routed standard-cell area of the first full pass is 1,635,121 um2
(without fill), with 1,776,210 um2 of SRAMs. At 53% (standard cells and
macros over the core), as a 1.6:1 rectangle with the long side north-south,
in whole sites and rows and with the present margins, the outline is:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Core | 1,997.76 | 3,224.34 | 6,441,457 |
| Die | 2,038.08 | 3,262.14 | 6,648,502 |

The die's ratio is 1.6006 and the utilization 52.96%. Runs 007 to 013 use
this outline. Run 005 used the trial outline (die 2,060.16 x 3,296.16 um,
51.83%).

## What is closed and what is open

Closed:
- Specification, interface, integration notes and review record; every
  review finding has its test or run, named in
  [doc/design_review.rst](doc/design_review.rst).
- RTL of every unit at full size; reference model, vector generator and
  the self-checking testbench, passing bit-exact; coverage and mutants are
  in CI.
- Constraints for the `func` and `shift` modes; the flow from synthesis to
  GDS in scripted stages, each saving its database; the hand-off views.
- Sign-off: run 013's sign-off run passes every check in both modes
  (SIGNOFF PASS at `4a660da`), so `signoff/pending` is empty. Setup went
  from -1.381 ns (run 005) to +0.356 ns, hold from -0.016 ns to +0.082 ns,
  slew from 112 pins to none, capacitance from 38 pins to none, clock slew
  from 11 pins to none (89.98 ps), antenna from 106 nets to none; the port
  buffers and the `rtl` proof pass since run 006.
- Own checks on run 013's final database: scan shift through all eight
  chains and the four-state simulation pass.

Open:
- `make signoff` from a clean checkout was not run on this release; its
  rebuild from synthesis takes about 4 h with 8 threads, and the stages of
  run 012 and 013 were made by the same committed scripts. Neither was
  `signoff run --release` (the release bars).
- Utilization: 53.22% on run 013's final database (53.21% on run 012's),
  over the own check's 53%. The outline is the frozen 53% outline; the
  repairs after placement add the rest.
- The core_clk tree: its spread over all registers at the slow corner is
  1.068 ns on run 013 (aim 0.4 ns; run 009: 1.750 ns). The gated subtrees
  still arrive late because the tree builder balances the gates' clock pins.
- The ECO's `repair_design` judges the nets that it has buffered with
  placement estimates, so rerouted nets can come back over a limit; the
  `pins` stage mends the SRAM inputs after it. A trial round with a 20%
  slew margin was stopped before its result (run 012 record).
- The flow times with the kit's standard-cell Liberty and sign-off with a
  copy that has no pin-capacitance ranges, so the flow reads setup 0.16 to
  0.20 ns worse. Which revision both should read is not settled.
- The views' own timing check reads fast hold +0.032 ns on run 013 (on the
  antenna inputs in run 012) where sign-off reads +0.082 ns; not traced. The integration notes
  tell the chip team to take the lower figure.
- The pass-through stages sit together near the east edge, so each output
  bit runs about 1.6 mm to the west edge (integration notes, section 6).
- The H-ARQ combiner's SRAM select (`combine_ram` to `combine_data`, 28
  levels) read -0.510 ns at run 012's global route and is met after the
  ECO; no registered select or proven multicycle exception was made.
- Mutant survivors and weaknesses of the bench, open and fixed, are listed
  in [runs/README.md](runs/README.md). The reset value of the finger-state
  file's read selects reaches no lane output, so only the file's
  `read_select` assertion guards it (design review, section 6.1).
- `make ci` took 34 min 49 s on a clean clone of `2c80b56`, with a sign-off
  run alongside (aim 20 min); placement alone takes about 22 min since the
  flow's 1.0 ns slew limit.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the finger-state file's equivalence proof (`make rf-equiv`) and unit bench (`make rf-test`). A clean clone of `2c80b56` passed `.ci/run` in 34 min 49 s on a machine running a sign-off run; placement takes about 22 min of it since the flow's 1.0 ns slew limit |
| `make place` | Synthesis, floorplan, scan, power grid and placement under `build/rld/` |
| `make check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | Clock tree, global and detailed route, ECO on the routed database in up to three rounds (`ECO_ROUNDS`), the SRAM input repair (`pins`), fill and GDS (run 012: detailed route 5,731 s, the three ECO rounds 6,217 s; run 013's `pins` stage 1,981 s, all with 8 threads) |
| `make eco` | The ECO stage alone, on the detailed-routed database |
| `make pins` | The SRAM input slew repair alone, on the ECO's database |
| `make views` | Hand-off views from the final database into `build/rld/views/`, each read back and checked |
| `make model-check` | The timing models against the flat netlist on port paths |
| `make signoff` | Rebuilds to GDS and the views, runs `signoff run signoff/rld.toml` and the own checks |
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
