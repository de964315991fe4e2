# rld_top: cdma2000 1xEV-DO reverse-link demodulator

`rld_top` demodulates the cdma2000 1xEV-DO reverse link of four users on two
antennas, decodes their RRI, DRC and ACK channels for the MAC processor and
combines their H-ARQ subpackets for the turbo decoder. It is one flat hard
macro in IHP SG13G2, clocked at 108.1344 MHz (88 cycles a chip), with 32
finger contexts and eight kit SRAMs. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/002_trial_outline_place.png" width="220" alt="Placed rld_top">

*Placed design, run 002 (trial outline 2,060 x 3,296 um): H-ARQ strip on the
east edge, window SRAMs at the west edge.*

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the layout has reached placement.
The clock tree, routing, GDS and the full `signoff` run have not been done.

Measured results against the targets of the requirements are listed below.
Figures come from commit `119454e` (bench, mutants and run 002, reproduced by a clean-clone run of `.ci/run`) unless a row says otherwise.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Tap-chips a chip | at least 96 | 96 | bench run `workload` (`signoff --only bench`) |
| ACK latency | at most 100 cycles | 34 worst (ack_align), 26 in workload | bench runs |
| Bench against the model | bit-exact | 11 of 11 runs pass | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| RTL coverage | 90% lines and branches | passes (3 of 3 items) | `signoff --only coverage` |
| Core clock, slow corner with OCV | 9.2477 ns | placed WNS +0.988 ns, TNS 0 (ideal clocks) | run 002 |
| Cells | about 31,000 planned | 73,684 synthesized, 79,589 placed | runs 001, 002 |
| Utilization | 53% | 48.6% at placement | run 002 |
| Outline | 1.6:1, long side north-south | 2,060.16 x 3,296.16 um die (trial) | run 002 |
| Hold, both corners | no violation | not repaired yet | open |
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
  with scan chains stitched by placement.

Open:
- Clock tree, timing repair at both corners, routing, GDS and the full
  `signoff` run (first full pass).
- Congestion over the H-ARQ strip seen in a trial global route of run 001
  (3,262 overflow on the planned outline).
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
