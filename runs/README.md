# Runs of rld_top

One row a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty; hold is at the
fast corner where a clock tree exists. Area is standard-cell area without
fill. Each run has a record (`.rst`) and a layout picture in this folder.

`signoff.csv` holds the main figures of the last complete sign-off run. It is
written by `signoff run signoff/rld.toml --record` (run 005 at present) and
is not edited by hand; later runs are compared with it.

| Run | Commit | Stage reached | WNS (ns) | TNS (ns) | Hold WNS (ns) | Overflow | DRC | Cells | Cell area (mm2) | Utilization |
|---|---|---|---|---|---|---|---|---|---|---|
| [001](001_planned_outline_place.rst) | de818ef | placement, planned outline | +0.988 | 0 | -0.545 (ideal clocks, not repaired) | 3,262 (trial global route) | not run | 79,589 | 1.421 | 64.2% |
| [002](002_trial_outline_place.rst) | 119454e | placement, trial outline | +0.988 | 0 | -0.553 (ideal clocks, not repaired) | not run | not run | 79,634 | 1.422 | 48.6% |
| [003](003_region_tree_global_route.rst) | d63c557 | global route, trial outline | +0.002 (global-route estimate) | 0 | +0.005 (fast) | 0 | not run | 85,977 | 1.604 | 51.4% |
| [004](004_detailed_route_extracted.rst) | d63c557 | detailed route, fill, GDS (database lost, no picture) | -4.894 (extracted) | -1,763 | -0.098 (fast, extracted) | 0 | 0 router violations | 85,977 | 1.604 | 51.4% |
| [005](005_first_full_pass.rst) | d379c44 | GDS and `signoff` in both modes (verdict FAIL: `port_buffers` not listed; other misses open) | -1.381 (`signoff`); -2.169 (own extraction) | -60.13 (`signoff`) | -0.016 (fast, `signoff`) | 0 | 0 router violations; `signoff` drc passes (3 of 3 items) | 87,972 | 1.635 | 51.8% |
| [006](006_second_pass.rst) | f24f712 | detailed route (ECO stopped in its antenna rounds at hand-in) | -0.181 (global-route estimate); -2.430 (own extraction, before the ECO) | -2.566 (global route) | +0.020 (fast, global route); -0.148 (fast, extracted) | 0 | 0 router violations, 0 antenna nets | 88,611 (global route) | 1.641 | 51.9% |

## Mutant survivors that no port-level test exposes

From `signoff run --only mutants` (26 of 30 caught over all modules, 19 of 20
in control logic). Each was read against the bench; the reasons are below.

| Survivor | Change | Why the ports cannot show it |
|---|---|---|
| 6 | `u_decoder.g_stage[0].line` never reset | always loaded before it is read |
| 16 | reset bypass input inverted under `test_mode` | `test_mode` is 0 in every functional run; scan mode is checked by the scan shift simulation |
| 23 | lane 1 port-A read decode for context 2 | lane 1 reads port A only for odd contexts' on-time taps |
| 25 | `grant_pair[1]` stuck at 0 in the user tag of pair taps | pair taps use only their context and chip downstream |
| 103 | first group's drain count | the first group after a start has no pairs or slips, so its drain ends long before the next chip |
