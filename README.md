# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/003_region_tree_global_route.png" width="220" alt="rld_top at global route">

*Run 003 at global route (trial outline 2,060 x 3,296 um): H-ARQ strip on the
east edge with its datapath region to the west, window SRAMs at the west
edge.*

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size. The layout has reached global route with
clock trees, timing repair at both corners and no overflow (run 003).
Detailed routing, GDS and the full `signoff` run have not been completed.

Measured results against the targets of the requirements are listed below.
Function figures come from commit `119454e` (reproduced by a clean-clone
run of `.ci/run`); layout figures come from run 003, whose scripts are in
commit `d63c557` (the placement of run 003 passes `make check` and
`signoff --early`).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff --only bench`) |
| ACK latency | at most 100 cycles | 34 worst (ack_align), 26 in workload | bench runs |
| Bench against the model | bit-exact | 11 of 11 runs pass | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| RTL coverage | 90% lines and branches | passes (3 of 3 items) | `signoff --only coverage` |
| Core clock, slow corner with OCV | 9.2477 ns | WNS +0.988 ns placed (ideal clocks); +0.002 ns, TNS 0 after the tree and repair, global-route estimates | run 003 |
| Cells | about 31,000 planned | 73,684 synthesized, 79,649 placed, 85,977 at global route | run 003 |
| Utilization | 53% | 48.6% placed, 51.4% at global route | run 003 |
| Outline | 1.6:1, long side north-south | 2,060.16 x 3,296.16 um die (trial) | run 003 |
| Hold, both corners | no violation | +0.193 ns slow, +0.005 ns fast at global route | run 003 |
| Clock skew, core_clk | registers on port paths near the mean arrival (`signoff` clocks check) | 0.58 ns spread over all registers, slow corner (not yet balanced) | run 003 |
| Routing overflow | none | 0 at global route | run 003 |
| Static IR drop | 3% a rail | not run | open |
| DRC, LVS | clean | not run | open |

## What is closed and what is open

Closed:
- Specification, interface and review record, with the second review's five
  cases settled in the specification and covered by bench runs.
- RTL of every unit at full size (CONTEXTS = 32, since 32 contexts already
  exceed the planned 31,000 cells; the planned size is corrected in the
  specification, section 14).
- Reference model, vector generator and the self-checking testbench, passing
  bit-exact; mutants and coverage meet their bars.
- Constraints for the `func` and `shift` modes and the flow through placement
  with scan chains stitched by placement; clock trees with the early SRAM
  clock, repair at both corners and global route without overflow.

Open:
- Detailed routing, fill, GDS and the full `signoff` run (first full pass);
  the own checks on a final database.
- The core clock tree spreads 0.58 ns over its registers (gated decoder bins
  early, finger-state branches late) and is not balanced yet.
- Mutant survivors that no port-level test can expose are listed in
  [runs/README.md](runs/README.md).
- RTL freeze is not declared.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only its `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`.
`.ci/run` installs the Debian packages it uses and checks for the rest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, scan, power grid and placement under `build/rld/` |
| `make check` | Floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | Clock tree, global and detailed route, fill and GDS (detailed routing not yet completed on this design) |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/rld.toml` and the own checks (not yet run to completion) |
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
