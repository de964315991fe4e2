# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/015_shared_ties_clock_leaves.png" width="220" alt="rld_top routed">

*Run 015's final database on the 53% outline (die 2,038.08 x 3,262.14 um):
H-ARQ SRAMs on the east edge, window SRAMs at the west edge.*

## Status

Release 1.1 (`deb6625`, tag `v1.1`) was signed off in the build that made
its views: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone
ended **SIGNOFF PASS** in the `func` and `shift` modes, with 29 checks passed
and lock, frozen, levels, faults and record not applicable, and every own
check passed (run 015; its figures are in `runs/signoff.csv` and the table
below). That clone was built from synthesis through detailed routing at
`3c4d73c` and redid the stages from the ECO on at `deb6625`.

**A clean rebuild of release 1.1 does not reproduce it.** `make signoff
THREADS=8` in a clean clone of `e9cbe34` (design inputs equal to `deb6625`)
with an empty build folder, on another machine of the same kind, ended
SIGNOFF FAIL in 23,118 s: 29 checks passed and every own check passed
(setup +0.487 ns, fast hold +0.081 ns, 85.67 mW, 52.13%), but `rebuilt`
failed on both Liberty views (668 entries differ in the slow one, 658 in the
fast one; the LEF matched). That build equals run 015 up to global route
and parts at detailed route. On this machine, two clean builds of
`e9cbe34` gave the same databases up to placement and parted in the tree
stage, where `optimize_mirroring` mirrored 38,572 cells in one and 38,573
in the other from the same input; the first, routed globally, gave
-0.389 ns against run 015's -0.404 ns. The flow since `49e5c01` leaves
`optimize_mirroring` out, and two builds of one later commit on this
machine then gave the same databases and views (run 017).
Release 1.1's sign-off therefore stands for the build that made its views
and is not reproduced by a rebuild of its commit. Release 1.2, to be signed
off from an empty build folder with views that match, is not made yet.

Work toward release 1.2 on `main` (runs 016 and 017); the table below is
still release 1.1's, and no build of `main` has been signed off:
- Two clean builds of `e7bd68c`, side by side on one machine from empty
  build folders, gave the same output at every stage and the same views
  byte for byte (run 017,
  [runs/017_release_builds.rst](runs/017_release_builds.rst)). Detailed
  routing of one global-route database repeats as well (run 016).
- Those builds cannot be released: the designed `core_clk` network named
  each buffer and its output net alike, so the SPEF reads 1,001 or more
  nodes as cell pins and sign-off's Yosys refuses the netlist (`rtl`,
  `structure`, `equiv` and `crossings` stop), and `make views` fails its
  timing check. `d771f71` renames the nets and makes the tree stage stop
  on any net named like a cell; it has not been built to the end yet.
- By the flow's own timing, on those incomplete clock-net parasitics, the
  builds of `e7bd68c` end at setup +0.272 ns (aim +0.30) and fast hold
  +0.080 ns; `scripts/check_layout_targets.tcl` passes with core_clk mean
  1.629 ns and spread 0.476 ns at the slow corner (at most 3.0 and 0.5 ns,
  aim 0.4) and 51.82% utilization; the pass-through flops stand at most
  68.73 um from their pins (release 1.1: about 1.6 mm); `portclk` moves
  nothing and logs so. A sign-off run on the same database, for figures,
  read setup +0.261 ns and fast hold +0.084 ns (within 0.011 ns of the
  flow's final stage).
- The flow reads the cell Liberty that sign-off reads (`49e5c01`), leaves
  `optimize_mirroring` out (`49e5c01`), and every stage's stamp holds the
  kit's and platform's files that it reads and the tools' versions
  (`f989d86`).
- Open in that work: no sign-off power figure for the designed network
  yet; the SRAM lead, set on placement estimates, comes out 0.599 ns at the
  slow corner once extracted (0.84 ns derived; hold met by the flow's own
  timing); the upper tree levels are split by count, not by macros; the
  OpenROAD-side SPEF check of `make views` misses warnings that OpenROAD
  prints through its logger (the OpenSTA-side check caught them).

Release 1.1 (tag `v1.1`) hands over this state: the views in `views/`
(run 015's), the integration notes in
[doc/integration.rst](doc/integration.rst), whose section 10 gives run
015's figures, and the GDS, netlists, SPEF and SDC that `make views`
rebuilds from the final database.

Release 1.0 (tag `v1.0`, commit `eabfa15`) is run 013's database. `make
signoff THREADS=8` in a clean clone of `eabfa15`, with an empty build
folder, rebuilt it in 12,047 s and ended SIGNOFF PASS with 31 checks
passed; its figures equal run 013's and its rebuilt views equal the
committed ones (run 014,
[runs/014_clean_checkout_release.rst](runs/014_clean_checkout_release.rst)).
Its utilization, 53.22%, misses the own layout check's 53%.

Since release 1.0 (run 015,
[runs/015_shared_ties_clock_leaves.rst](runs/015_shared_ties_clock_leaves.rst)):
- Placement shares tie cells, one for up to 8 loads within a 60 um tile
  (2,585 ties to 489), and the clock tree's leaf buffers are
  `sg13g2_buf_4` in place of `sg13g2_buf_16` (`09a6b70`). Routed cell area
  fell from 1,651,251 to 1,581,524 um2 and utilization from 53.22% to
  52.13%; power fell from 103.30 to 85.68 mW.
- The ECO's setup repair works to a 0.15 ns margin, and a round stands
  unless it leaves more negative slack or more electrical violations
  (`68a5960`). The first ECO of the clean build dropped a round that mended
  every hold miss because one setup endpoint got worse; with the change its
  three rounds took the routed database from +0.064 ns setup and -0.056 ns
  fast hold to +0.294 ns and +0.076 ns (flow's own timing).
- A new stage, `portclk` (`47dde2c`, `da9c4db`), puts buffers ahead of
  clock gates whose port registers arrive far before the register mean. The
  first sign-off run of the clean build failed `clocks` on the
  pass-through's 256 data flops, 0.793 ns before the core_clk mean against
  0.5 ns allowed; the stage put 11 buffers ahead of the two pass-through
  gates, which brought them to 0.19 and 0.23 ns before the mean. It took
  fast-corner hold from +0.076 to +0.023 ns (flow's own timing), and the
  core_clk spread over all registers fell from 1.200 to 0.862 ns at the slow
  corner (flow's own final stage).

| Target | Requirement | Measured (release 1.1: run 015 sign-off, `deb6625`) | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff`, bench) |
| ACK latency | at most 100 cycles | 26 in workload, 34 worst over all runs | `signoff`, bench |
| Bench against the model | bit-exact | 16 of 16 items pass | `signoff`, design and bench |
| RTL coverage | 90% lines and branches | 98.4% lines, 97.99% branches | `signoff`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) | `signoff`, mutants |
| Gate-level simulation | bench passes on both netlists | passes, 24 of 24 items | `signoff`, gatesim |
| Core clock, slow corner | 9.2477 ns, no negative slack | setup WNS +0.427 ns (both modes), at `u_harq3.u_sram/A_WEN` | `signoff`, slack |
| Hold, every corner | no negative slack | +0.070 ns fast, +0.136 ns typical, +0.260 ns slow, in both modes (a scan input of `u_passthru.east_data[31]`) | `signoff`, slack |
| Slew and capacitance | Liberty's limits | no pin over slew, capacitance or fanout at any corner in either mode (worst slew at the slow corner 0.492 ns at `u_harq1.u_sram/A_DIN[13]`, at most 0.5952) | `signoff`, electrical |
| Clock slew | at most 150 ps (typical) | 84.01 ps, 0 of 13,806 pins over | `signoff`, clocks |
| Port registers near the clock mean | at most 0.5 ns | 0.289 ns slow, 0.195 ns typical, 0.144 ns fast (core_clk) | `signoff`, clocks |
| A buffer at each port | every switching port | passes | `signoff`, electrical |
| Antenna | no violation | passes | `signoff`, antenna |
| Cells | the limits plan 62,000; the synthesized netlist may hold 1.5 times that | 71,415 synthesized (65,004 without buffers and ties), 84,507 in the final database without fill | `signoff`, size; `scripts/area_by_kind.tcl` |
| Utilization | 53% | 52.13% routed | `scripts/check_layout_targets.tcl` (passes) |
| Outline | 1.6:1, long side north-south, die area of the limits | 2,038.08 x 3,262.14 um die, 6,648,502 um2 | `signoff`, goals; `scripts/check_layout_targets.tcl` |
| Clock spread, core_clk | aim 0.4 ns | 0.903 ns over all registers (slow, late derate), 0.438 ns (fast) | `scripts/check_layout_targets.tcl` on run 015 |
| Scan | 8 chains shift | 8 chains pass (13,806 flops) | `scripts/scan_shift_sim` on run 015 |
| No unknown control output after reset | none | none | `scripts/four_state_sim` |
| Static IR drop | 3% a rail | 1.42 mV VDD (0.118%), 0.991 mV VSS (0.083%) | `signoff`, ir |
| Power | reported | 85.68 mW (clock 35.56 mW) | `signoff`, power |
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

The die's ratio is 1.6006 and the utilization 52.96%. Runs 007 to 015 use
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
- Sign-off: run 015's sign-off run passes every check in both modes
  (SIGNOFF PASS at `deb6625`), so `signoff/pending` is empty, and every
  own check passes. Setup went from -1.381 ns (run 005) to +0.427 ns, hold
  from -0.016 ns to +0.070 ns, slew from 112 pins to none, capacitance from
  38 pins to none, clock slew from 11 pins to none (84.01 ps), antenna from
  106 nets to none, utilization from 53.22% (release 1.0) to 52.13%; the
  port buffers and the `rtl` proof pass since run 006.
- Release 1.0 rebuilt from a clean checkout: `make signoff` on `eabfa15`
  from an empty build folder gave SIGNOFF PASS with the committed figures
  and views (run 014).

Open:
- Release 1.1 does not rebuild to its views (section Status); release 1.2
  is not made. `signoff run --release` (the release bars) has not been run.
- A rebuild of release 1.1 on another machine of the same kind parted from
  run 015 in detailed routing, from the same global-route database. On this
  machine the router repeats exactly (run 016); the path by which the other
  machine's route parted was not found.
- The core_clk spread: 0.903 ns on release 1.1 (run 015). The designed
  network on `main` reached 0.476 ns at the slow corner on run 017's final
  database (at most 0.5, aim 0.4), on clock-net parasitics that the name
  clash left incomplete.
- Fast-corner hold is +0.070 ns in sign-off (+0.023 ns by the flow's own
  timing), on scan inputs of the pass-through's east stage, which the
  `portclk` stage's later clock brought down from +0.082 ns at release 1.0.
- The ECO's `repair_design` judges the nets that it has buffered with
  placement estimates, so rerouted nets can come back over a limit; the
  `pins` stage mends the SRAM inputs after it (44 pins in run 015).
- Release 1.1's flow timed with the kit's standard-cell Liberty and
  sign-off with the flow platform's copy, which has no pin-capacitance
  ranges, so the flow read setup 0.13 to 0.20 ns worse (run 015: +0.294
  against +0.427 ns). The flow on `main` reads the platform's copy
  (`49e5c01`); on run 017's database the flow's final stage and a sign-off
  run agreed within 0.011 ns (setup) and 0.004 ns (fast hold), both on the
  same incomplete clock-net parasitics.
- In release 1.1 the pass-through stages sit together near the east edge,
  so each output bit runs about 1.6 mm to the west edge (integration notes,
  section 6; 2,468 um from flop to pin on a clean build of `e9cbe34`). The
  flow on `main` holds each stage at its pins: 68.73 um at most in run
  017's routed builds. The specification's paragraph on the deviation
  (section 15.3) stays until release 1.2 replaces release 1.1.
- The H-ARQ combiner's SRAM select (`combine_ram` to `combine_data`, 27
  levels) is the second worst setup group (+0.337 ns by the flow's own
  timing on run 015); no registered select or proven multicycle exception
  was made.
- Mutant survivors and weaknesses of the bench, open and fixed, are listed
  in [runs/README.md](runs/README.md). The reset value of the finger-state
  file's read selects reaches no lane output, so only the file's
  `read_select` assertion guards it (design review, section 6.1).
- `make ci` took 20 min 48 s (`.ci/run` on a clean clone of `92b0b9b`,
  with an empty HOME and a flow build and a sign-off run beside it; 20 min
  7 s on `deb6625` with nothing else running), against the aim of 20 min.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, and the finger-state file's equivalence proof (`make rf-equiv`) and unit bench (`make rf-test`). A clean clone of `92b0b9b` passed `.ci/run` in 1,248 s with a flow build and a sign-off run beside it (`deb6625`: 1,207 s with nothing else running) |
| `make place` | Synthesis, floorplan, scan, power grid and placement under `build/rld/` |
| `make check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | Clock tree, global and detailed route, ECO on the routed database in up to three rounds (`ECO_ROUNDS`), the SRAM input repair (`pins`), the port-register clock stage (`portclk`), fill and GDS (run 015 with 8 threads: detailed route 2,267 s, the three ECO rounds 2,826 s, `pins` 482 s, `portclk` 870 s) |
| `make eco` | The ECO stage alone, on the detailed-routed database |
| `make pins` | The SRAM input slew repair alone, on the ECO's database |
| `make portclk` | Buffers ahead of clock gates whose port registers arrive more than 0.35 ns before the register mean, on the `pins` database |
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
