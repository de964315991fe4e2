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

<img src="runs/020_functional_mends.png" width="220" alt="rld_top routed">

*The head's final database (run 020) on the 53% outline (die 2,038.08 x
3,262.14 um): H-ARQ SRAMs on the east edge, window SRAMs at the west edge,
the pass-through stages at their pins.*

## Status

**Head.** The RTL has clock gates on the register groups that hold in most
cycles (327 gates; specification, section 13), the cdma2000 short PN
sequences with the inserted zero (section 4), a transmit bus that passes
every word at two cycles through any reset (Interface, section 3), ring
answers whose two data words come from one READ (Interface, section 6.3) and
32 contexts only. Run 020
([runs/020_functional_mends.rst](runs/020_functional_mends.rst)) built
`5ea78a1` twice from empty build folders with `make views THREADS=8`, with
identical databases and views; its views are committed (`dd1856c`).
In a clean clone at `1ad3d4c` (build B), `make signoff THREADS=8
SIGNOFF_FLAGS=--record` ended **SIGNOFF PASS** in the `func` and `shift`
modes (29 checks passed; lock, frozen, levels, faults and record not
applicable) and renewed `runs/signoff.csv`. Of the own checks that it runs
after, the scan shift and four-state simulations passed and
`scripts/check_layout_targets.tcl` failed on the core_clk spread, so the
command exited non-zero. The same sign-off in the working checkout at
`dd1856c` (build A) gave the same figures and failed only `record`, against
release 1.2's `runs/signoff.csv`. The head is signed off by the command but
is not a release.

The figures below are from run 020's sign-off run at `dd1856c` and the own
checks on the same build.

| Target | Requirement | Measured (run 020) | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` |
| ACK latency | at most 100 cycles | 26 in workload, 30 in tracking (with a slip nearly every 16 chips on all 32 contexts), 34 worst over all runs | `signoff`, bench and goals |
| Bench against the model | bit-exact | 16 of 16 items | `signoff`, design and bench |
| RTL coverage | 90% lines and branches | 98.61% lines, 98.19% branches | `signoff`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `signoff`, mutants |
| Gate-level simulation | bench passes on both netlists | 24 of 24 items | `signoff`, gatesim |
| Core clock, slow corner | 9.2477 ns, no negative slack | setup +0.488 ns | `signoff`, slack |
| Hold, every corner | no negative slack (aim +0.05 ns) | +0.031 ns fast (`ant_data[5]` to `u_sample_in`); the flow reads +0.087 ns | `signoff`, slack |
| Slew, capacitance, fanout | Liberty's limits | none over (worst slew 0.513 ns at `u_harq5.u_sram/A_DIN[11]`, limit 0.595) | `signoff`, electrical |
| Clock slew | at most 150 ps (typical) | 121.33 ps | `signoff`, clocks |
| Port registers near the clock mean | at most 0.5 ns | 0.311 ns slow | `signoff`, clocks |
| Power | total at most 74.8 mW; clock network at most 26.7 mW (release aims) | 59.31 mW; clock network 31.25 mW (**missed**), sequential 19.39 mW | `signoff`, power |
| core_clk insertion, slow, late derate | mean at most 3.0 ns, spread at most 0.5 ns | 2.466 ns, spread 0.710 ns (**missed**) | `scripts/check_layout_targets.tcl` |
| Utilization | at most 53% | 51.81% | `scripts/check_layout_targets.tcl` |
| Static IR drop | 3% a rail | 0.054% VDD, 0.052% VSS | `signoff`, ir |
| DRC, LVS, antenna | clean | pass (density not checked by the deck run) | `signoff`, drc, lvs, antenna |
| Parasitics | every net extracted | pass (3 of 3) | `signoff`, parasitics |
| Views rebuilt | committed views equal a rebuild | 3 of 3 | `signoff`, rebuilt |
| Scan | 8 chains shift | pass (13,838 flops) | `scripts/scan_shift_sim` |
| No unknown control output after reset | none | pass | `scripts/four_state_sim` |

**Release 1.2** (`398ae4d`, run 018) is the last release. It was signed off
from an empty build folder in a clean clone (SIGNOFF PASS), and lacks the
four functional mends above. Releases 1.0 and 1.1 and their runs are
recorded in `runs/`.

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
- Specification, interface, integration notes and review record. The
  integration notes describe run 020's build. Every review finding has its
  test or run, named in [doc/design_review.rst](doc/design_review.rst).
- RTL of every unit, reference model, vector generator and the
  self-checking testbench, bit-exact; coverage and mutants in CI. The four
  functional mends each have a test that fails before them: `make
  pn-check`, the locked bench's `core_reset` and `test_mode` runs, `make
  ring-test` and `make contexts-check`.
- Constraints for the `func` and `shift` modes; the flow from synthesis to
  GDS in scripted stages, each saving its database; the hand-off views,
  each timing view written in an OpenROAD session of its own. Two builds
  of one commit give the same databases and views (runs 017, 018, 020).
- The clock gates are checked against release 1.2 with the mends applied
  (`make gate-probe`, `make gate-equiv`).

Open:
- Not a release: release 1.3 (the clock-power work) waits, and the head's
  `runs/signoff.csv` and views are run 020's.
- Clock-network power 31.25 mW against 26.7 mW: 4,067 gate copies and the
  bottom buffers that feed them cost more than the leaf buffers they
  replaced (run 019's record). Listed in `signoff/pending` as a project row.
- The core_clk spread 0.710 ns at the slow corner (at most 0.5), so
  `check_layout_targets` fails and `make signoff` exits non-zero; listed
  in `signoff/pending` as a project row.
- Fast hold +0.031 ns in sign-off, under the +0.05 ns aim, on an input
  path that the flow reads at +0.087 ns; the difference was not traced.
- 1,345 register clock pins over 0.150 ns at the slow corner behind gate
  copies, which have one size; sign-off's clock slew (typical corner)
  passes. Two SRAM inputs stay at 0.513 ns after the `pins` stage (own aim
  0.50 ns, Liberty 0.595 ns).
- The OpenROAD-side SPEF check of `make views` (`read_spef_checked`)
  misses warnings that OpenROAD prints through its logger; the
  OpenSTA-side timing check of the views catches them (run 017).
- Mutant survivors and weaknesses of the bench are listed in
  [runs/README.md](runs/README.md). The bench crosses the inserted zero of
  the I sequence in one run and that of Q in none; `make pn-check` covers
  both at unit level.
- `.ci/run` (`make -j3 ci THREADS=8`) passed on a clean clone of `205ef66`
  in 1,533 s beside a sign-off run, over the 20-minute aim; placement of the
  gated netlist is most of it.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make -j3 ci` | The test command (`.ci/run` runs it with `THREADS=8`): `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the finger-state file's equivalence proof (`make rf-equiv`) and unit bench (`make rf-test`), the short PN, ring answer and contexts checks, and the three clock-gate checks below, side by side. A clean clone of `205ef66` passed it in 1,533 s beside a sign-off run |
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
| `views/` | The head's abstract and timing models (run 020), compared at sign-off |
