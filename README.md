# Balalaika-TGR

Balalaika-TGR is the two-dimensional track-group soft recovery engine of a
TDMR drive SoC. It takes a tile of four adjacent tracks (4,096 soft values
each) from a broadcast bus, iterates normalized min-sum over the column
checks across the tracks and the row checks along them, with an inter-track
interference correction of the channel values, and streams out the hard
decisions. It is one ASAP7 hard macro, `balalaika_tgr`, with ten 256 x 128
SRAMs, built for 1.0625 GHz and stacked four high in the SoC.

![Routed layout of the release run, instances coloured by unit](runs/layout.png)

The specification is `doc/specification.rst`, its timing exceptions
`doc/constraints.rst`, the port and register contract `doc/interface.rst`,
the chip-level notes `doc/integration.rst`, the review of the plan
`doc/design_review.rst` and the hand-off views `doc/views.rst`. Run records
are in `runs/`.

**Status: signed off at release 1.0 (commit `741f660`).** The full-size
design (LANES = 8, ten SRAMs) was built from an empty `build/` to GDS at
commit `b6379ee`, and `make signoff-record` at `741f660`, which shares every
flow input with it, reused that build: the whole `signoff run` in both modes
at SS, TT and FF ended `SIGNOFF PASS balalaika_tgr: 28 passed`, and the
project's own checks and the view checks passed in the same `make` run
(Release 1.0 below). No row of `balalaika_tgr` stands in `signoff/pending`. The figures below
come from that release run (`runs/11_release.rst`, `runs/signoff.csv`). The RTL is frozen at commit `054807a` with a 257.58 x
171.72 um outline.

**Release 1.1 (level `balalaika_tgr_eco1`) is not signed off.** It makes
`TILE_COUNT.DROPPED` count every dropped tile, as an ECO on the release 1.0
database (`eco/`, Release 1.1 below). The ECO database exists and its
sign-off passed 27 checks and failed two: `routing` and `drc`, on 18 and 3
corner spacings between wires that the ECO routed and wires that it held
(`signoff/pending`). Three of the project's own checks also fail on it, two
from faults of the ECO script that are now mended and one from the check's
own definition (`runs/12_eco1.rst`).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup in `func` +10.1 ps (SS), +232.3 (TT), +286.7 (FF), in `shift` +6,650.6, +6,735.3, +6,784.6; hold +26.2, +15.4, +3.9 ps in both modes | `signoff run`, release run (`make slack-table`) |
| `clk_fab` | 1.876 ns | setup in `func` +141.0 ps (SS), +305.6 (TT), +400.2 (FF), in `shift` +6,664.0, +6,729.4, +6,767.7; hold +25.8, +13.0, +3.9 ps in both modes | `signoff run`, release run |
| Iteration | 4,096/LANES = 512 cycles | 512 cycles, measured on the ports | bench `workload`, `signoff run`, release run |
| Function | bit-exact against the model | 11 bench runs pass; gate-level runs of all 11 pass on the synthesized and the routed netlist from four initial states | `signoff run` (bench, gatesim), release run |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `signoff run`, release run |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | `signoff run`, release run (also in CI) |
| Size | about 50,000 placed cells (planned) | 62,979 cells synthesized, 76,092 standard cells routed, fill and taps left out; the plan is corrected by unit in `doc/specification.rst` | synthesis at RTL freeze, release run (`make vt-check`) |
| Outline | width 1.5 x height, 52% utilization | 257.58 x 171.72 um (44,231.6 um2), fixed at RTL freeze; 11,478.7 um2 of standard cells, 59.0% utilization with the SRAMs and taps | `signoff run`, release run |
| SLVT share | 32% of cells or less | 9.32% (7,088 SLVT, 68,997 LVT, 7 RVT) | `make vt-check`, release run |
| Scan | full scan, 16 + 2 chains | 18 chains, 12,441 flip-flops, 335 to 736 long; the shift simulation passes through every chain, and again with both resets toggling during the shift | `make scan-check`, release run |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | `make xcheck`, release run |
| Clock insertion / skew | 350 ps / 80 ps per clock at SS | `clk_core` 343.2 / 58.5 ps, `clk_fab` 285.6 / 52.5 ps with the routed SPEF | `make clock-check`, release run |
| Slew | 320 ps | no pin over at any corner; worst 280.7 ps at SS, 256.6 at TT, 260.7 at FF | `signoff run`, release run |
| IR drop | 3% per rail, 6 mW per SRAM | 2.85% (19.9 mV) on VDD, 1.70% on VSS; an estimate, since the SRAM power is the stated 6 mW | `signoff run`, release run |
| Liberty views | port arcs within 10 ps of flat STA | all 4,376 port arcs (setup, hold, late and early clock-to-output) within 10 ps at SS, TT and FF, worst 1.03 ps; hand-off constraints give the sign-off port slacks within 1 ps in `func`, and in `shift` except four listed reset-path arcs | `make views-compare`, release run |
| Stacked pair | setup and hold met on both crossings at SS and FF | met with the models alone: broadcast setup +447.7 / hold +256.3 ps and DRAM bus +1,486.9 / +156.0 ps at SS; +667.7 / +131.9 and +1,620.7 / +79.6 ps at FF | `make views-stack`, release run |
| DRC, LVS | clean | router: 0 violations; LVS (traced, the kit has no deck) and the sampled DRC windows pass | `signoff run`, release run |
| LANES = 4 | builds and runs | 56,958 cells (generic synthesis), 1,024-cycle iteration, three bench runs pass | `make lanes4`, release run |

## Release 1.0

Release 1.0 is commit `741f660`. Its `make signoff-record` gave every figure
above and wrote `runs/signoff.csv`; the record is `runs/11_release.rst`.

The flow was built from an empty `build/` on a clean clone of `b6379ee`
(`make -j3 signoff-record SIGNOFF_JOBS=13`, variant `base`). That run's
sign-off failed on one item only: the slew row left in `signoff/pending`,
under which nothing failed any more. `741f660` removes the row and adds the
`make slew-ratio` report, and changes no flow input, so `make signoff-record` on it in the same `build/` found
every stage key unchanged, reran no flow stage, and ran the whole
`signoff run`, the project's own checks and the views again:

    SIGNOFF PASS balalaika_tgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With everything passing, `signoff run signoff/balalaika_tgr.toml -j 8 -D
variant=base --release --out build/signoff/release` was run on the same
build, and its record check compared the figures with the new
`runs/signoff.csv`:

    SIGNOFF PASS balalaika_tgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views are built by `make views` (part of `make signoff`) from
the routed database into `build/views/out`, and none is committed:

| View | Files |
|---|---|
| Layout | `balalaika_tgr.gds` |
| Abstract | `balalaika_tgr.lef` (pins on M5 and M7, supply pins on M9, obstructions on M1 to M7) |
| Netlist | `balalaika_tgr.v` |
| Parasitics | `balalaika_tgr.spef` |
| Timing models | `balalaika_tgr_{SS,TT,FF}_late.lib` for setup, `balalaika_tgr_{SS,TT,FF}_early.lib` for hold |
| Constraints | `balalaika_tgr_{func,shift}_{SS,TT,FF}.sdc`, port delays as plain numbers |

`make views-compare` checks every port arc of the models and the hand-off
constraints against flat STA on the routed block, and `make views-stack`
times two stacked instances with the models alone (`doc/views.rst`).

`signoff/pending` holds no row of release 1.0. What stays open is listed under Known
weaknesses below; none of it is a sign-off item.

## Release 1.1

Release 1.1 changes one behaviour: `DROPPED` counts every drop, however
close together, where release 1.0 merged drops that met a handshake in
progress (`doc/interface.rst`, `TILE_COUNT`). The drop request now carries a
count of up to 14 drops (`doc/specification.rst`, Drop count crossing). The
change is an ECO, so `rtl/`, `tb/` and the flow stay as released and `make`
still rebuilds release 1.0. `eco/eco1.patch` holds the RTL and bench change,
which `make eco1-src` applies to a copy in `build/eco1/src`, and `make eco1`
works on the routed release database (`doc/specification.rst`, Changes
after release 1.0). Its sign-off configuration is
`signoff/balalaika_tgr_eco1.toml`, with the same limits, a `[frozen]` table
and the ECO's own goals. `make signoff` runs both levels.

| Target | Specification or goal | Measured | Source |
|---|---|---|---|
| Function | `DROPPED` counts every drop; all else as release 1.0 | 12 bench runs pass on the patched RTL, the 11 release runs unchanged | `make function-eco1` in CI at `3327b92` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | `make function-eco1` in CI at `3327b92` |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | `make function-eco1` in CI at `3327b92` |
| Constraints | as release 1.0 | `--early` on the patched synthesis passes | `make early-eco1` in CI at `3327b92` |
| Cells added / removed / moved | at most 179 / 66 / 0 | 179 / 66 / 0 | `signoff run` of the ECO level at `7efa3fb` |
| Nets rerouted | at most 419, from the trial route | 419 | `signoff run` of the ECO level at `7efa3fb` |
| Frozen | ports, pins, pin order, outline, placement, clock tree, M8/M9 supply | unchanged but for the listed cells | `signoff run` of the ECO level at `7efa3fb` |
| Setup / hold | met at every corner; hold at FF against release 1.0's 3.9 ps | setup +10.1 ps at SS; hold +3.1 ps at FF in both modes (`runs/12_eco1_slack.rst`) | `signoff run` of the ECO level at `7efa3fb` |
| Routing and DRC | no violation | 18 corner spacings (M2, M3) and 3 `M3.S.6` markers: open, in `signoff/pending` | `signoff run` of the ECO level at `7efa3fb` |
| Other sign-off checks | as release 1.0 | 27 pass: equivalence, gate-level simulation, crossings, clocks, IR 2.85%, power 124.41 mW, LVS and the rest | `signoff run` of the ECO level at `7efa3fb` |
| Own checks | as release 1.0 | clock (343.2 / 58.5 and 286.3 / 53.1 ps) and SLVT share (9.33%) pass; four-state run on the routed netlist, scan shift and chain trace fail (`runs/12_eco1.rst`) | `make eco1-checks` at `7efa3fb` |
| Views | LEF pins unchanged; arcs within 10 ps at SS, TT and FF; stacked pair at SS and FF | 1,102 pins and 1,148 shapes equal; 4,376 arcs within 10 ps at every corner; stacked pair met with the release's figures | `make eco1-views` at `7efa3fb` |

No clean `make signoff` of both levels has run yet. The ECO level's figures
come from `make eco1` and `make signoff-eco1` at `7efa3fb` on the release
database that `b3acdf6` rebuilt from an empty `build/`; `signoff run
signoff/balalaika_tgr_eco1.toml --release` ran beside them: SIGNOFF FAIL,
28 passed, failed `routing` and `drc` (`runs/12_eco1.rst`).

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest,
and the machine's `signoff` command, which is the project's sign-off. Only
the ASAP7 kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case files against their generator, `signoff` on the sources, bench, coverage and mutants of both levels, the flow through global placement with the scan chains stitched, `signoff --early` on that database and on the ECO's synthesis, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | both levels: release 1.0's flow to GDS, its whole `signoff run`, the project's own checks and the views, and beside them the ECO, the ECO level's `signoff run`, checks and views (`make signoff-base`, `make signoff-eco1`); `make signoff-record` also renews `runs/signoff.csv` |
| `make eco1`, `make eco1-trial` | the ECO on the routed release database into variant `eco1`, and the same on a scratch copy whose figures set the ECO's goals |
| `make eco1-checks`, `make eco1-views` | the project's own checks and the hand-off views on the ECO database, with its LEF pins against release 1.0's |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-route`, `flow-eco`, `flow-finish`, `flow-gds` | the ORFS flow by stage into `build/flow`; a stage reruns when the content of its inputs changes (`scripts/stage_key.sh`), and `make flow-do-STEP` restarts one ORFS step. `flow-eco` repairs setup on the routed database by threshold swaps on extracted parasitics (`flow/eco.tcl`) |
| `make views`, `views-compare`, `views-stack` | hand-off views and their checks: the LEF check, every port arc early and late against flat STA, the hand-off constraints against the sign-off procedures, and two stacked instances (`doc/views.rst`) |
| `make layout-picture` | `runs/layout.png` from the latest database of a run |
| `make checks` | the project's own checks (`scripts/README.rst`) |
| `make hold-buffers`, `make slack-table`, `make slew-ratio` | hold buffers of the latest database by path class; worst setup and hold per clock, mode and corner of the last sign-off run; routed slew against the global-route estimate, pin by pin |
| `make lanes4` | synthesis and a model-compared bench run at LANES = 4 |

`.ci/run` installs pytest and NumPy and calls `make ci`.

`signoff` is the sign-off: only its SIGNOFF PASS at every level, with the
project's own checks passing, signs the design off. The project's own checks
(`scripts/README.rst`) cover what it does not measure: the scan shift
through every chain, the four-state run after reset, clock insertion and
skew per clock, the SLVT share, the LANES = 4 build, and the floorplan and
pin rules (`scripts/check_floorplan.tcl`).

## Known weaknesses

- Hold at FF is met by 3.9 ps on both clocks. Before the routed-database
  ECO the register-block input `u_regs.iti_byte[5].value[6]` read -6.7 ps
  and a bank-port held address -2.8 ps on the ECO's extraction, although the
  global-route repair had left them at +10 ps with the flow's 10 ps margin;
  seven RVT swaps closed them (`runs/11_release.rst`).
- Setup at SS is met by 10.1 ps, the ECO's own target. The global-route
  repair left +20.1 ps, and the routed extraction read -9.0 ps before the
  ECO's threshold swaps.
- The global-route slew margin (35%) rests on one run's ratio of routed to
  estimated slew (up to 1.52 in `ct16`); the release run's worst routed slew
  is 280.7 ps.
- The release figures come from a sign-off at `741f660` on the flow results
  that the clean build of `b6379ee` made, since the two commits share every
  flow input. Release 1.0 was later rebuilt from an empty `build/` at
  `b3acdf6`, with the same flow inputs, and its whole sign-off at `632eb87`
  passed with the same figures (`runs/12_eco1.rst`).
- The design is 52% above the planned 50,000 cells after routing, mostly
  in the lanes and the bank ports (`doc/specification.rst`, Size). LANES
  stays 8, since 4 lanes miss the 512-cycle iteration goal.
- Detailed routing takes 105 minutes on 14 threads and 35.1 GB (release
  run).
- In `shift` the plain-number hand-off constraints read the reset path to
  `ahb_hreadyout` and `ahb_hresp` up to 279 ps more optimistically than
  sign-off (release run); `views-sdc-check` lists those arcs (`scripts/views/sdc_known.txt`).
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
- In release 1.0, events of one kind closer than about 20 `clk_core`
  cycles are merged, so `TILE_COUNT.DROPPED` can undercount a burst of
  one-beat tiles. Release 1.1 counts every drop.
- A `clk_fab` reset clears ARM and the configuration on one edge, and the
  core can take its configuration copy about 177 ps later, a mix of old and
  reset values, and arm for up to three beats (finding E7 in
  `doc/design_review.rst`). Both releases behave so, and no test covers it.
- The ECO's route holds every net away from the change as fixed special
  wiring and releases to the router only the nets within 0.5 um of a new
  cell. The router does not count corner spacing against the held wiring,
  so 18 corner spacings (and 3 `M3.S.6` markers) remain between changed and
  held wires; they stand in `signoff/pending`. The router moved 84 of the
  654 released neighbours, 11 clock nets among the nets it rerouted, so
  clock wires near the change are not the release's. The route clears every
  stored access point first, since the router stops with DRT-0300 on cells
  whose threshold voltage changed after the release's route
  (`runs/12_eco1.rst`).
- The ECO database at `7efa3fb` was made before two faults of `eco/eco1.tcl`
  were mended: its chain list has braced headers, which the scan shift
  check cannot read, and its three hold buffers are `HB4xp67` delay cells,
  which the flow's don't-use list bars and the chain trace of the
  floorplan check does not pass. A new `make eco1` takes both fixes; its
  cell counts may then differ from the goals set from the trial.
- The four-state run (`scripts/xcheck.sh`) tests `scan_out` for X after
  reset. On a routed netlist the chains end on data flops without reset,
  so it fails on release 1.0's routed netlist as on the ECO's; release 1.0
  ran it on the synthesized netlist only.
- The layout picture labels cells by the registers they feed and leaves
  hold buffers and the cells behind them unlabelled (about 1,250 in `ct15`).
