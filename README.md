# Balalaika-TGR

Balalaika-TGR is the two-dimensional track-group soft recovery engine of a
TDMR drive SoC. It takes a tile of four adjacent tracks (4,096 soft values
each) from a broadcast bus, iterates normalized min-sum over the column
checks across the tracks and the row checks along them, with an inter-track
interference correction of the channel values, and streams out the hard
decisions. It is one ASAP7 hard macro, `balalaika_tgr`, with ten 256 x 128
SRAMs, built for 1.0625 GHz and stacked four high in the SoC.

![Routed layout of run ct16, instances coloured by unit](runs/layout.png)

The specification is `doc/specification.rst`, its timing exceptions
`doc/constraints.rst`, the port and register contract `doc/interface.rst`,
the chip-level notes `doc/integration.rst`, the review of the plan
`doc/design_review.rst` and the hand-off views `doc/views.rst`. Run records
are in `runs/`.

**Status: not signed off.** The full-size design (LANES = 8, ten SRAMs) is
routed to GDS in run `ct16`, and a whole `signoff run` in both modes at SS,
TT and FF passes every check except one: 4 pins at SS and 1 at TT are over
the 320 ps slew limit (worst 337.8 ps), on two long signal nets whose routed
slew exceeds the global-route estimate (`signoff/pending`,
`runs/10_ct16.rst`). Setup and hold are met at every corner in both modes.
The sign-off ended SIGNOFF OPEN with 27 checks passed. The figures below
come from `make -j3 signoff-record FLOW_VARIANT=ct16` at commit `b6a580f`
and a repeat of its sign-off run with `--record` (`runs/signoff.csv`), once a
stale pending row was removed. That build reused the synthesis, floorplan
and placement of run `ct15` because their stage keys were unchanged; a run
from an empty `build/` was not made. The RTL is frozen at commit `054807a` with a
257.58 x 171.72 um outline.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup +10.0 ps (SS), +227.5 (TT), +287.1 (FF); hold +24.7, +15.6, +3.3 ps; equal in `func` and `shift` | `signoff run`, run `ct16` routed (`make slack-table`) |
| `clk_fab` | 1.876 ns | setup +134.7 ps (SS), +298.2 (TT), +392.2 (FF); hold +25.4, +12.7, +5.3 ps; equal in `func` and `shift` | `signoff run`, run `ct16` routed |
| Iteration | 4,096/LANES = 512 cycles | 512 cycles, measured on the ports | bench `workload`, `signoff run`, `ct16` |
| Function | bit-exact against the model | 11 runs pass, 27 cases; gate-level runs pass on the synthesized and routed netlists | `signoff run` (bench, gatesim), run `ct16` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `signoff run`, `ct16` |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | `signoff run`, `ct16` (also in CI) |
| Size | about 50,000 placed cells (planned) | 62,979 cells synthesized, 75,924 standard cells routed, fill and taps left out; the plan is corrected by unit in `doc/specification.rst` | synthesis at RTL freeze, run `ct16` (`make vt-check`) |
| Outline | width 1.5 x height, 52% utilization | 257.58 x 171.72 um (44,231.6 um2), fixed at RTL freeze; 11,452.2 um2 of standard cells | `signoff run`, run `ct16` |
| SLVT share | 32% of cells or less | 9.35% (7,100 SLVT, 68,817 LVT, 7 RVT) | `make vt-check`, run `ct16` |
| Scan | full scan, 16 + 2 chains | 18 chains, 12,441 flip-flops, 335 to 736 long; the shift simulation passes through every chain, and again with both resets toggling during the shift | `make scan-check`, run `ct16` |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | `make xcheck` |
| Clock insertion / skew | 350 ps / 80 ps per clock at SS | `clk_core` 343.1 / 58.6 ps, `clk_fab` 282.0 / 49.0 ps with the routed SPEF | `make clock-check`, run `ct16` |
| Slew | 320 ps | 4 pins over at SS (worst 337.8 ps), 1 at TT, none at FF; open | `signoff run`, run `ct16` |
| IR drop | 3% per rail, 6 mW per SRAM | 2.86% (20.0 mV) on the worse rail, both rails pass; an estimate, since the SRAM power is the stated 6 mW | `signoff run`, run `ct16` |
| Liberty views | port arcs within 10 ps of flat STA | all 4,376 port arcs (setup, hold, late and early clock-to-output) within 10 ps at SS, TT and FF, worst 1.1 ps; hand-off constraints give the sign-off port slacks in `func`, and in `shift` except four or five listed reset-path arcs | `make views-compare`, run `ct16` |
| Stacked pair | setup and hold met on both crossings at SS and FF | met with the models alone: broadcast setup +446.7 / hold +256.4 ps and DRAM bus +1,482.8 / +156.7 ps at SS; +667.8 / +132.0 and +1,617.9 / +79.9 ps at FF | `make views-stack`, run `ct16` |
| DRC, LVS | clean | router: 0 violations; LVS (traced, the kit has no deck) and the sampled DRC windows pass | `signoff run`, run `ct16` |
| LANES = 4 | builds and runs | 56,958 cells (generic synthesis), 1,024-cycle iteration, three bench runs pass | `make lanes4` |

## Hand-off views

`make views` writes the hand-off set of the routed database into
`build/views/out`: the GDS, the LEF abstract, the netlist, the SPEF, a late
(setup) and an early (hold) Liberty model at SS, TT and FF, and the
constraints of each mode and corner with plain-number port delays.
`make views-compare` checks every port arc of the models and the hand-off
constraints against flat STA on the routed block, and `make views-stack`
times two stacked instances with the models alone (`doc/views.rst`). None
of these files is committed. No release has been made, since the design is
not signed off.

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest,
and the machine's `signoff` command, which is the project's sign-off. Only
the ASAP7 kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case files against their generator, `signoff` on the sources, bench, coverage and mutants, the flow through global placement with the scan chains stitched, `signoff --early` on that database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the flow to GDS, the whole `signoff run`, the project's own checks and the views; `make signoff-record` also renews `runs/signoff.csv` |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-eco`, `flow-finish`, `flow-gds` | the ORFS flow by stage into `build/flow`; a stage reruns when the content of its inputs changes (`scripts/stage_key.sh`), and `make flow-do-STEP` restarts one ORFS step. `flow-eco` repairs setup on the routed database by threshold swaps on extracted parasitics (`flow/eco.tcl`) |
| `make views`, `views-compare`, `views-stack` | hand-off views and their checks: the LEF check, every port arc early and late against flat STA, the hand-off constraints against the sign-off procedures, and two stacked instances (`doc/views.rst`) |
| `make layout-picture` | `runs/layout.png` from the latest database of a run |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make hold-buffers`, `make slack-table` | hold buffers of the latest database by path class; worst setup and hold per clock, mode and corner of the last sign-off run |
| `make lanes4` | synthesis and a model-compared bench run at LANES = 4 |

`.ci/run` installs pytest and NumPy and calls `make ci`.

`signoff` is the sign-off: only its SIGNOFF PASS at every level, with the
project's own checks passing, signs the design off. The project's own checks
(`scripts/README.rst`) cover what it does not measure: the scan shift
through every chain, the four-state run after reset, clock insertion and
skew per clock, the SLVT share, the LANES = 4 build, and the floorplan and
pin rules (`scripts/check_floorplan.tcl`).

## Known weaknesses

- Four pins at SS and one at TT exceed the slew limit by up to 17.8 ps, on
  two long signal nets of placement repair buffers (`runs/10_ct16.rst`).
  The routed-database ECO can only swap threshold flavours: in this
  OpenROAD the resizer finds no global route for some nets of a routed
  database (RSZ-0074), so buffers cannot be added there, and SLVT drivers
  leave 321 to 329 ps. The fix belongs at global route, which was not rerun.
- Hold at FF is met by 3.3 ps. The 10 ps flow margin on registers that
  capture from a port or across the clock halves was set from `ct15`, but
  the register-block path lost 23 ps from the global-route estimate to the
  routed extraction in `ct16`, and RVT swaps in the ECO closed the rest.
- The figures come from a sign-off build that reused the cached synthesis,
  floorplan and placement (unchanged stage keys), not from an empty
  `build/`.
- The design is 51% above the planned 50,000 cells after routing, mostly
  in the lanes and the bank ports (`doc/specification.rst`, Size). LANES
  stays 8, since 4 lanes miss the 512-cycle iteration goal.
- Detailed routing takes 93 minutes on 14 threads and 35.6 GB.
- In `shift` the plain-number hand-off constraints read the reset path to
  `ahb_hreadyout` and `ahb_hresp` up to 285 ps more optimistically than
  sign-off; `views-sdc-check` lists those arcs (`scripts/views/sdc_known.txt`).
- The scan check simulates without cell delays and finds only scan flops;
  the shift-mode reset exceptions rest on that simulation and on the
  netlist having no other flop (`doc/constraints.rst`). No mode times a
  scan capture cycle (`test_mode` high, `scan_enable` low).
- The clock scripts keep the tree builder off the leaf nets with
  `cts::set_skip_clock_nets`, an internal OpenROAD command.
- Five mutants survive the bench: no port shows them under the
  specification (`runs/02_mutants.rst`).
- Check-state set 2 never takes the prefetch or current role, so its select
  logic for those roles is never used (found by a second mutant draw).
- Events of one kind closer than about 20 `clk_core` cycles are merged, so
  `TILE_COUNT.DROPPED` can undercount a burst of one-beat tiles.
- The layout picture labels cells by the registers they feed and leaves
  hold buffers and the cells behind them unlabelled (about 1,250 in `ct15`).
