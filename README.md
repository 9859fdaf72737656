# Balalaika-TGR

Balalaika-TGR is the two-dimensional track-group soft recovery engine of a
TDMR drive SoC. It takes a tile of four adjacent tracks (4,096 soft values
each) from a broadcast bus, iterates normalized min-sum over the column
checks across the tracks and the row checks along them, with an inter-track
interference correction of the channel values, and streams out the hard
decisions. It is one ASAP7 hard macro, `balalaika_tgr`, with ten 256 x 128
SRAMs, built for 1.0625 GHz and stacked four high in the SoC.

![Routed layout of release 1.0.1 (run eco2), instances coloured by unit](runs/layout.png)

The specification is `doc/specification.rst`, its timing exceptions
`doc/constraints.rst`, the port and register contract `doc/interface.rst`,
the chip-level notes `doc/integration.rst`, the review of the plan
`doc/design_review.rst` and the hand-off views `doc/views.rst`. Run records
are in `runs/`.

**Status: release 1.0.1 (level `balalaika_tgr_eco2`) is the delivered
design. Its whole sign-off run and its `--release` run give `SIGNOFF PASS
balalaika_tgr_eco2`, and the project's own checks and the view checks
pass.** One `make signoff-record` from an empty `build/` built both
releases to GDS and passed every sign-off run, check and view check
(`runs/14_make_signoff.rst`). Release 1.0.1 is release 1.0 with three
repairs: a `clk_fab` reset no longer cuts a two-cycle ERROR response, `LAST_RESULT` is
no longer loaded from data that a core reset has cleared, and the SRAM's 10%
derate now reaches its setup and hold checks. The repairs are a patch
(`eco/eco2.patch`) on the frozen sources, laid out once more from synthesis
by the release flow (Release 1.0.1 below, `runs/13_eco2.rst`).

Release 1.0 (commit `741f660`) stays signed off and is rebuilt by `make`
from the frozen `rtl/`, `tb/`, `constraints/` and flow scripts. Release 1.1
(ECO 1, `DROPPED` counts every drop) is deferred and not delivered: its
database ECO failed sign-off on corner spacings between rerouted and held
wires (`runs/12_eco1.rst`). `make` no longer builds it; its scripts stay in
`eco/` and run at commit `5e74913`.

## Targets and results

Release 1.0.1's figures come from `make eco2` with the flow inputs of commit `a70b8da`, the
whole `signoff run signoff/balalaika_tgr_eco2.toml` on that database, and
`make eco2-checks eco2-views` (`runs/13_eco2.rst`). Release 1.0's come from
its release run at `741f660` (`runs/11_release.rst`). Timing is sign-off's,
with extracted parasitics and 5% OCV, per clock from `make slack-table`
(`SLACK_LEVEL=balalaika_tgr_eco2` for release 1.0.1).

| Target | Specification | Release 1.0.1 | Release 1.0 |
|---|---|---|---|
| `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup in `func` +10.8 ps (SS), +227.5 (TT), +279.2 (FF), in `shift` +6,660.9, +6,737.5, +6,779.0; hold +25.7, +14.7, +3.3 ps in both modes | setup in `func` +10.1 ps (SS), +232.3 (TT), +286.7 (FF), in `shift` +6,650.6, +6,735.3, +6,784.6; hold +26.2, +15.4, +3.9 ps in both modes |
| `clk_fab` | 1.876 ns | setup in `func` +172.0 ps (SS), +334.4 (TT), +424.4 (FF), in `shift` +6,659.0, +6,725.1, +6,763.4; hold +28.0, +17.0, +5.6 ps in both modes | setup in `func` +141.0 ps (SS), +305.6 (TT), +400.2 (FF), in `shift` +6,664.0, +6,729.4, +6,767.7; hold +25.8, +13.0, +3.9 ps in both modes |
| SRAM checks | 10% derate on every SRAM figure | on delays and on setup and hold checks (55 ps hold) | on delays only: the checks stay at 50 ps |
| Iteration | 4,096/LANES = 512 cycles | 512 cycles, measured on the ports | 512 cycles |
| Function | bit-exact against the model | 12 bench runs pass; gate-level runs of all 12 pass on the synthesized and the routed netlist from four initial states; `reset_windows` fails on release 1.0's RTL | 11 bench runs and their gate-level runs pass |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | 100% lines, 99.4% branches |
| Size | about 50,000 placed cells (planned) | 61,755 cells synthesized, 76,094 standard cells routed (fill and taps left out); goal at most release 1.0's 62,979 synthesized | 62,979 cells synthesized, 76,092 routed; the plan is corrected by unit in `doc/specification.rst` |
| Outline | width 1.5 x height, 52% utilization | the same outline (`frozen`); 11,379.2 um2 of standard cells, goal at most 11,478.7 | 257.58 x 171.72 um (44,231.6 um2), fixed at RTL freeze; 11,478.7 um2 of standard cells, 59.0% utilization with the SRAMs and taps |
| Frozen | ports, pins, pin order, outline, M8/M9 supply as released | unchanged against release 1.0's placed database | - |
| SLVT share | 32% of cells or less | 10.06% (7,655 SLVT, 68,405 LVT, 34 RVT) | 9.32% (7,088 SLVT, 68,997 LVT, 7 RVT) |
| Scan | full scan, 16 + 2 chains | 18 chains, 12,441 flip-flops, 335 to 736 long; the shift simulation passes through every chain, and again with both resets toggling | the same |
| Four-state reset | no control output unknown after reset | passes on RTL and on the synthesized netlist | the same |
| Clock insertion / skew | 350 ps / 80 ps per clock at SS | `clk_core` 347.0 / 72.7 ps, `clk_fab` 295.8 / 57.1 ps with the routed SPEF, after 10 clock gates went to SLVT (353.5 / 79.3 ps before) | `clk_core` 343.2 / 58.5 ps, `clk_fab` 285.6 / 52.5 ps |
| Slew | 320 ps | no pin over at any corner; worst 272.4 ps at SS, 259.9 at TT, 260.0 at FF | no pin over; worst 280.7 ps at SS, 256.6 at TT, 260.7 at FF |
| IR drop | 3% per rail, 6 mW per SRAM | 2.64% (18.5 mV) on VDD, 1.45% on VSS; an estimate, since the SRAM power is the stated 6 mW | 2.85% (19.9 mV) on VDD, 1.70% on VSS |
| Liberty views | port arcs within 10 ps of flat STA | all 4,376 port arcs within 10 ps at SS, TT and FF, worst 1.04 ps; hand-off constraints give the sign-off port slacks within 1 ps in `func`, and in `shift` except two listed reset-path arcs | all 4,376 port arcs within 10 ps at SS, TT and FF, worst 1.03 ps |
| Stacked pair | setup and hold met on both crossings at SS and FF | met with the models alone: broadcast setup +439.0 / hold +242.7 ps and DRAM bus +1,481.1 / +159.3 ps at SS; +662.1 / +126.9 and +1,618.5 / +82.3 ps at FF | broadcast setup +447.7 / hold +256.3 ps and DRAM bus +1,486.9 / +156.0 ps at SS; +667.7 / +131.9 and +1,620.7 / +79.6 ps at FF |
| LEF pins | as released, since the SoC stacks the macro | 1,102 pins and 1,148 shapes equal to release 1.0's (`make eco2-lef-pins`) | - |
| DRC, LVS | clean | router: 0 violations; LVS (traced, the kit has no deck) and the sampled DRC windows pass | the same |
| LANES = 4 | builds and runs | 56,925 cells (generic synthesis), 1,024-cycle iteration; `cases`, `limits`, `workload` and `reset_windows` pass, and `reset_windows` fails on release 1.0's RTL at both faults | 56,958 cells, three bench runs pass |

## Release 1.0

Release 1.0 is commit `741f660`. Its `make signoff-record` gave the release
1.0 figures above and wrote `runs/signoff.csv`; the record is
`runs/11_release.rst`.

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

Release 1.0 was rebuilt again from an empty `build/` beside release 1.0.1
(variant `base`, the same flow inputs). Its detailed route and threshold
swaps repeated the release run's exactly, and `make signoff-base` passed
with the release figures: `SIGNOFF PASS balalaika_tgr: 29 passed`, and its
own checks and views (`runs/13_eco2.rst`).

## Release 1.0.1

Release 1.0.1 repairs three faults of release 1.0 and changes nothing else:

- A `clk_fab` reset whose internal reset began in the second cycle of an
  ERROR response turned that cycle into an OKAY wait state, and the held
  transfer was decided again after the reset, so a configuration write
  refused while ARM was set could be accepted. The second ERROR cycle is
  now driven whatever the reset does (`tgr_regs`).
- A core reset just after a recovery could clear the sequencer's iteration
  count and convergence flag while the register block took them, so
  `LAST_RESULT` read 0x000 and `NOT_CONVERGED` was set. The two registers
  now have no reset and load only when recovery stops (`tgr_sequencer`).
- The SRAM's 10% derate was given with `-cell_delay`, which OpenSTA applies
  to delay arcs only, so the SRAM's setup and hold checks kept their typical
  50 ps. The constraints now derate the checks as well (`-cell_check`).

Release 1.0's `rtl/`, `tb/`, `constraints/` and flow stay frozen, so `make`
still rebuilds it. `eco/eco2.patch` holds the RTL, constraint and bench
change, with a twelfth bench run (`reset_windows`) that fails on release
1.0's RTL at both faults and passes on the repaired RTL. `make eco2-src`
applies it to a copy in `build/eco2/src`, and `make eco2` lays that copy out
from synthesis with the release flow (variant `eco2`). The hold repair must
see the derated SRAM checks from the clock tree on, which a database ECO
would not give. One step is added after the release flow's threshold-swap
round: the new tree reached 353.5 ps at SS on `clk_core`, so
`eco/eco2_clock.tcl` moves the 10 clock gates nearest the latest sinks to
SLVT, which changes no wire. The sign-off configuration is
`signoff/balalaika_tgr_eco2.toml`, with the same limits, a `[frozen]` table
that holds the ports, pins, outline and M8/M9 supply to release 1.0's, and
goals that keep the design no larger than release 1.0.

The level was built from an empty `build/` on a new machine, beside release
1.0's rebuild, with `make eco2` (its clock step added in a second pass over
the same routed database), and judged by its whole sign-off run:

    SIGNOFF PASS balalaika_tgr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

`make eco2-checks eco2-views eco2-lef-pins` passed, and `signoff run
signoff/balalaika_tgr_eco2.toml --release -j 6 --out
build/signoff/release_eco2`, whose record check compared the figures with
`runs/signoff.csv`, gave:

    SIGNOFF PASS balalaika_tgr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

These runs were started stage by stage. A later `make signoff-record` at
commit `79503a5` ran the same stages as one command from an empty
`build/`, in 3 h 28 min, and repeated both levels' routes, swaps, sign-off
figures and `runs/signoff.csv` exactly (`runs/14_make_signoff.rst`).
Each sign-off run there waits for the route stage's lock, since a sign-off
run beside a detailed route had exhausted the machine's 47 GB.

Release 1.1 (ECO 1, `DROPPED` counts every drop) is deferred. Its
database ECO on release 1.0 reached GDS at `7efa3fb`, and its sign-off
passed 27 checks and failed `routing` and `drc` on corner spacings between
the wires it routed and the wires it held (`runs/12_eco1.rst`; the two rows
stand in `signoff/pending`). `make` no longer builds it. Its patch and
scripts (`eco/eco1*`) stay in the tree and run at commit `5e74913`, where
`make eco1` and `make signoff-eco1` build and judge it.

## Building

The tools are the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest,
and the machine's `signoff` command, which is the project's sign-off. Only
the ASAP7 kit is used.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case files against their generator, `signoff` on the sources, bench, coverage and mutants of release 1.0 and of the ECO 2 sources, the flow through global placement with the scan chains stitched, `signoff --early` on that database and on ECO 2's synthesis, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | both levels: release 1.0's flow to GDS, its whole `signoff run`, the project's own checks and the views, and beside them ECO 2's flow, its `signoff run`, checks and views (`make signoff-base`, `make signoff-eco2`), then ECO 2's LEF pins against release 1.0's; each sign-off run waits for the route lock; `make signoff-record` also renews `runs/signoff.csv` |
| `make eco2-src`, `make eco2` | the patched copy of the sources in `build/eco2/src`, and its flow to GDS into variant `eco2` |
| `make eco2-checks`, `make eco2-views`, `make eco2-lef-pins` | the project's own checks on ECO 2 (with the patched design at LANES = 4), its hand-off views from its own constraints, and its LEF pins against release 1.0's |
| `make eco2-slack-table` | `runs/13_eco2_slack.rst`: every setup and hold item of both levels' last sign-off runs side by side |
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

- Hold at FF is met by 3.3 ps in release 1.0.1, on `u_port_rs01.address_held[3]` to `addr_in[3]` of `u_sram_rs01.u_macro`,
  which now carries the SRAM check derate. Release 1.0 met it by 3.9 ps, on
  a check without that derate. In both the flow's global-route repair left
  +10 ps and the routed extraction read about -8 ps before the threshold
  swaps on the routed database closed it (`runs/11_release.rst`,
  `runs/13_eco2.rst`).
- Setup at SS is met by 10.8 ps in release 1.0.1 (10.1 ps in release
  1.0), the routed-database swap round's own target of 10 ps.
- `clk_core` insertion in release 1.0.1 is 347.0 ps against the 350 ps
  target, after the clock ECO moved 10 clock gates to SLVT. Every buffer
  above those gates was already SLVT, so there is no further threshold
  step on those branches.
- The global-route slew margin (35%) rests on one run's ratio of routed to
  estimated slew (up to 1.52 in `ct16`).
- The design is 52% above the planned 50,000 cells after routing, mostly
  in the lanes and the bank ports (`doc/specification.rst`, Size). LANES
  stays 8, since 4 lanes miss the 512-cycle iteration goal.
- Detailed routing takes 39 to 105 minutes on 14 threads and 34 to 36 GB,
  so two variants route one after the other, and no sign-off run starts
  beside a route. `make signoff` takes about 3.5 hours on 15 cores.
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
- Events of one kind closer than about 20 `clk_core` cycles are merged, so
  `TILE_COUNT.DROPPED` can undercount a burst of one-beat tiles. Release
  1.1, which counts every drop, is deferred.
- A `clk_fab` reset clears ARM and the configuration on one edge, and the
  core can take its configuration copy about 177 ps later, a mix of old and
  reset values, and arm for up to three beats (finding E7 in
  `doc/design_review.rst`). Release 1.0.1 behaves so too, since its repairs
  cover core registers that the register block samples, not this crossing
  the other way, and no test covers it.
- `reset_windows` pulses `rst_fab_n` for 5 and 6 cycles, since the bench's
  reset task makes no shorter pulse, so an ERROR response cut by a 4-cycle
  fabric reset is not tested.
- The four-state run (`scripts/xcheck.sh`) tests `scan_out` for X after
  reset. On a routed netlist the chains end on data flops without reset,
  so it fails there; both releases run it on the synthesized netlist only.
- The layout picture labels cells by the registers they feed and leaves
  hold buffers and the cells behind them unlabelled (about 1,250 in `ct15`).
