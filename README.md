# Balalaika-TGR

Balalaika-TGR is the two-dimensional track-group soft recovery engine of a
TDMR drive SoC. It takes a tile of four adjacent tracks (4,096 soft values
each) from a broadcast bus, iterates normalized min-sum over the column
checks across the tracks and the row checks along them, with an inter-track
interference correction of the channel values, and streams out the hard
decisions. It is one ASAP7 hard macro, `balalaika_tgr`, with ten 256 x 128
SRAMs, built for 1.0625 GHz and stacked four high in the SoC.

![Routed layout of run ct15, instances coloured by unit](runs/layout.png)

The specification is `doc/specification.rst`, the port and register
contract `doc/interface.rst`, the chip-level notes `doc/integration.rst` and
the review of the plan `doc/design_review.rst`, the hand-off views
`doc/views.rst`. Run records are in `runs/`.

**Status: not signed off.** The full-size design (LANES = 8, ten SRAMs) is
routed to GDS in run `ct15` with no router violation, and a whole `signoff
run` has been made on it in both modes at SS, TT and FF
(`runs/09_ct15.rst`, figures in `runs/signoff.csv`). Setup is met at every
corner after a threshold-swap ECO on the routed database, the ground rail,
LVS, parasitics and the scan port buffers pass, and the open items are hold
at FF (-6.3 ps on 24 endpoints), 19 to 24 pins over the slew limit, and
the items named in `signoff/pending`, each with its figure and cause. The RTL
is frozen at commit `054807a` with a 257.58 x 171.72 um outline
(`doc/specification.rst`, RTL freeze). Each figure below names its run; the
runs are listed in `runs/README.rst`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup met at SS, TT and FF (worst +10.6 ps at SS); hold -6.3 ps at FF on 24 endpoints, met at SS and TT | `signoff run`, run `ct15` routed |
| `clk_fab` | 1.876 ns | WNS +156.4 ps (`ahb_hresp`) with ideal clocks | run `base`, detailed placement |
| Iteration | 4,096/LANES = 512 cycles | 512 cycles, measured on the ports | bench `workload`, `signoff --only bench` |
| Function | bit-exact against the model | 11 runs pass, 27 cases; gate-level runs pass on the synthesized and routed netlists | `signoff run` (bench, gatesim), run `ct15` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | `signoff --only coverage` (in CI) |
| Size | about 50,000 placed cells | 70,570 instances placed (49,454 in the lanes) in `base`; 75,534 standard cells routed in `ct15`, fill and taps left out | runs `base`, `ct15` |
| Outline | width 1.5 x height, 52% utilization | 257.58 x 171.72 um (44,231.6 um2), 51.98%, fixed at RTL freeze | run `base`, floorplan |
| SLVT share | 32% of cells or less | 10.4% routed (`ct15`) | `make vt-check` |
| Scan | full scan, 16 + 2 chains | 18 chains, 12,441 flip-flops, shift simulation passes on the routed netlist | run `ct15`, `make scan-check` |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | `make xcheck`, run `ct15` synthesis |
| Clock insertion / skew | 350 ps / 80 ps per clock at SS | `clk_core` 344.4 / 56.4 ps, `clk_fab` 291.1 / 51.7 ps with the routed SPEF | `make clock-check`, run `ct15` |
| Setup and hold, both modes, SS, TT and FF | met with extracted parasitics | 34 of 36 slack items pass; the misses are the hold rows at FF above | `signoff run`, run `ct15` |
| IR drop | 3% per rail, 6 mW per SRAM | 2.75% (19.2 mV) on the worse rail, both rails pass | `signoff run`, run `ct15` |
| Liberty views | port arcs within 10 ps of flat STA | routed `ct15`: all 3,234 arcs within 10 ps at SS, TT and FF (worst clock-to-output 1.1 ps at SS) | `make views-compare`, run `ct15` (SPEF) |
| Stacked pair | setup and hold met on both crossings at SS and FF | met on the routed models: hold +258.2 ps (broadcast) and +175.2 ps (DRAM bus) at SS, +135.0 and +91.7 ps at FF | `make views-stack`, run `ct15` |
| DRC, LVS | clean | router: 0 violations; LVS (traced, the kit has no deck) and the sampled DRC windows pass | `signoff run`, run `ct15` |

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
| `make views`, `views-compare`, `views-stack` | hand-off views and their checks (`doc/views.rst`) |
| `make layout-picture` | `runs/layout.png` from the latest database of a run |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make lanes4` | synthesis and a model-compared bench run at LANES = 4 |

`.ci/run` installs pytest and NumPy and calls `make ci`.

`signoff` is the sign-off: only its SIGNOFF PASS at every level, with the
project's own checks passing, signs the design off. The project's own checks
(`scripts/README.rst`) cover what it does not measure: the scan shift
through every chain, the four-state run after reset, clock insertion and
skew per clock, the SLVT share, the LANES = 4 build, and the floorplan and
pin rules (`scripts/check_floorplan.tcl`).

## Known weaknesses

- Hold at FF misses by 6.3 ps on 24 endpoints and 19 to 24 pins exceed
  the slew limit after routing (`runs/09_ct15.rst`). The ECO stage on the
  routed database can only swap threshold flavours: in this OpenROAD the
  resizer finds no global route for some nets of a routed database
  (RSZ-0074), so buffers cannot be added there.
- The placed design is about 40% above the planned 50,000 cells, mostly in
  the lanes (`runs/03_placement.rst`). LANES stays 8, since 4 lanes miss the
  512-cycle iteration goal.
- Detailed routing takes 97 minutes on 14 threads and 35 GB
  (`runs/09_ct15.rst`).
- The Liberty models carry only the late clock-to-output delay, so a hold
  check at the top sees outputs up to 503 ps later than the earliest flat
  arrival (AHB read data); the stacked check allows for it on the crossing
  buses only.
- The hand-off `func.sdc` uses the sign-off's port-budget procedures, so it
  reads only where `signoff` is installed.
- The clock scripts keep the tree builder off the leaf nets with
  `cts::set_skip_clock_nets`, an internal OpenROAD command.
- Five mutants survive the bench: no port shows them under the
  specification (`runs/02_mutants.rst`).
- Check-state set 2 never takes the prefetch or current role, so its select
  logic for those roles is never used (found by a second mutant draw).
- Events of one kind closer than about 20 `clk_core` cycles are merged, so
  `TILE_COUNT.DROPPED` can undercount a burst of one-beat tiles.
