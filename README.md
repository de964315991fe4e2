# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/005_first_full_pass.png" width="220" alt="rld_top routed">

*Run 005, routed (die 2,060.16 x 3,296.16 um): H-ARQ SRAMs on the east edge,
window SRAMs at the west edge, the finger-state file's crowded routing north
of them.*

## Status

The design is **not signed off**. The first full pass (run 005) reached GDS,
and `signoff run signoff/rld.toml --record` on it ran to the end in both
modes: **SIGNOFF FAIL**, with 24 checks passed (drc and lvs among them),
one failed check (electrical, whose `port_buffers` item was not yet on the
pending list) and four open (slack, antenna, clocks, rtl: every miss a row
of `signoff/pending`). Its figures are in `runs/signoff.csv`. The RTL, the
reference model and the testbench are complete at full size, and the **RTL
is frozen at commit `633dff3`**, its last change; a later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Figures come from run 005: flow scripts at commit `d379c44`, sign-off
configuration at `b8786f8`, RTL at `633dff3`, the complete sign-off run with
the pending list of `5cc47bc`. The flow has changed since: run 006 (flow at
`f24f712`, [runs/006_second_pass.rst](runs/006_second_pass.rst)) adds port
buffers, buffering of long clock wires, slew and capacitance repair at
global route, antenna repair on the routed wires and a hold margin of
0.08 ns, and synthesizes without FSM extraction. It reached detailed route
with no antenna violation and no routing violation, and its ECO stage was
stopped in its antenna rounds at hand-in; it has not been through a
sign-off run, so the table below is still run 005's. A clean-clone
run of `.ci/run` on `4d35b15` (the flow of run 006) passed in 22.3 minutes.

| Target | Requirement | Measured (run 005) | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff`, bench) |
| ACK latency | at most 100 cycles | 34 worst (ack_align), 26 in workload | bench runs |
| Bench against the model | bit-exact | 15 of 15 items pass | `signoff`, bench |
| RTL coverage | 90% lines and branches | passes (3 of 3 items) | `signoff`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | passes, 2 of 2 items | `signoff`, mutants |
| Gate-level simulation | bench passes on both netlists | passes, 22 of 22 items (synthesized and final netlists) | `signoff`, gatesim |
| Core clock, slow corner | 9.2477 ns, no negative slack | setup WNS -1.381 ns, 109 of 27,724 endpoints | `signoff`, slack (listed in `signoff/pending`) |
| Hold, every corner | no negative slack | -0.016 ns fast, 2 endpoints | `signoff`, slack (listed) |
| Slew and capacitance | Liberty's limits | 112 pins over slew, 38 over capacitance (slow) | `signoff`, electrical (listed) |
| A buffer at each port | every switching port | 76 ports meet logic directly | `signoff`, electrical (failed: not listed in that run; listed now) |
| Antenna | no violation | 106 nets | `signoff`, antenna (listed) |
| Cells | the limits plan 62,000; the synthesized netlist may hold 1.5 times that | 73,684 synthesized, 87,638 at global route | `signoff`, size |
| Utilization | 53% | 51.83% routed (1,635,121 um2 cells + 1,776,210 um2 SRAMs over 6,581,366 um2 core) | `scripts/check_layout_targets.tcl` |
| Outline | 1.6:1, long side north-south | 2,060.16 x 3,296.16 um die (ratio 1.6000) | `scripts/check_layout_targets.tcl` |
| Clock spread, core_clk | registers on port paths near the mean arrival | 0.964 ns over all registers (slow), 0.500 (fast); `signoff` clocks: 14 of 16 items pass, clock slew 233.67 ps at 11 register pins at the typical corner (at most 150, listed) | own script; `signoff`, clocks |
| Scan | 8 chains shift | 8 chains, 13,556 flops | `scripts/scan_shift_sim` |
| No unknown control output after reset | none | 0 | `scripts/four_state_sim` |
| Static IR drop | 3% a rail | passes, 2 of 2 items | `signoff`, ir |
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

The die's ratio is 1.6006 and the utilization 52.96%. The layout of run 005
still uses the trial outline (die 2,060.16 x 3,296.16 um, 51.83%).

## What is closed and what is open

Closed:
- Specification, interface and review record; every review finding has its
  test or run, named in [doc/design_review.rst](doc/design_review.rst).
- RTL of every unit at full size, frozen at `633dff3`; reference model,
  vector generator and the self-checking testbench, passing bit-exact;
  coverage is in CI.
- Constraints for the `func` and `shift` modes; the flow from synthesis to
  GDS in scripted stages, each saving its database, with scan chains
  stitched by placement, one clock tree a clock with the early SRAM clock,
  repair at both corners, global and detailed route, antenna diodes, an ECO
  stage on the routed database, fill and GDS.
- The own checks on the final database: scan shift through all eight
  chains, the four-state simulation, utilization, outline and clock figures
  (all pass, run 005).

Open (each sign-off miss is a row of `signoff/pending`):
- Setup at the slow corner (-1.381 ns in run 005's sign-off run). The
  routed nets in the finger-state file's region run 3 to 4.7 times their
  half-perimeter, where the global route saw room
  ([runs/005_first_full_pass.rst](runs/005_first_full_pass.rst)). Run 006
  does not address this: its global route reads -0.181 ns and its routed
  database, extracted, -2.430 ns. A trial that padded the finger-state
  file's cells congested the window SRAMs' channel instead and was dropped
  ([runs/006_second_pass.rst](runs/006_second_pass.rst)).
- Hold at the fast corner (-0.016 ns in run 005); run 006 repairs with a
  0.08 ns margin, not yet signed off.
- Slew and capacitance limits (112 and 38 pins in run 005). Run 006
  repairs them at global route as well; its routed database still has 430
  electrical violations before its ECO (493 in run 005).
- Antenna violations on 106 nets (run 005). Run 006 repairs antennas on the
  routed wires: 91 nets after detailed route, none after three rounds; the
  ECO's reroute of 944 nets then left 48, and its antenna rounds had not
  ended at hand-in (each round of routing takes 7 to 30 minutes).
- 76 ports meet logic directly, not a buffer of their own (`signoff`
  electrical, `port_buffers`, run 005). Run 006 buffers every port at
  placement (460 buffers).
- Clock slew at the typical corner: 233.67 ps at 11 register clock pins
  (at most 150, run 005). Run 006 buffers clock wires over 600 um.
- The `rtl` proof: 32 registers `u_regs.core_rdata[*]` differ from the RTL,
  every difference through `u_regs.g_5607`, a register that Yosys's FSM
  extraction made when it recoded `u_regs.link_state` and
  `u_regs.read_class`; `equiv` and `gatesim` pass. Run 006 synthesizes
  without FSM extraction; not yet through the proof.
- The core_clk spread at global route grew from 0.637 ns (run 005) to
  1.221 ns in run 006, between the decoder's gated subtrees and the
  registers south of the window SRAMs; not yet mended.
- The outline is not yet resized to the 53% figures above.
- Mutant survivors that no port-level test can expose are listed in
  [runs/README.md](runs/README.md).
- The ECO stage runs one round: a second round stopped inside
  `repair_timing` with GRT-0703.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement under `build/rld/` |
| `make check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | Clock tree, global and detailed route, ECO on the routed database, fill and GDS (about 3 h 10 min with 8 threads in run 005; the detailed-route stage alone took 2 h 37 min in run 006 with its antenna rounds) |
| `make eco` | The ECO stage alone, on the detailed-routed database |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/rld.toml` and the own checks |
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
| `doc/` | Specification, interface, review record |
