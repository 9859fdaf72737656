Run ``eco1``: release 1.1, ``DROPPED`` counts every drop, as an ECO on the release 1.0 database
==================================================================================================

Release 1.0 merges drops of one kind that meet a handshake in progress, so
``TILE_COUNT.DROPPED`` counts a burst of one-beat tiles once per handshake.
Release 1.1 carries a count with each drop request. This record gives the
patch, the review of its plan, the synthesis and the cones that the ECO
brings into the routed release database, the trial that set the ECO's
goals, the ECO itself (flow variant ``eco1``), its sign-off, the project's
checks and the views on it. A clean ``make signoff`` of both levels from an
empty ``build/`` has not run yet.

Patch
-----

``eco/eco1.patch`` (for ``patch -p1``; ``make eco1-src`` applies it to a
copy in ``build/eco1/src``, since ``rtl/``, ``tb/`` and ``design.json`` stay
as released):

- ``rtl/tgr_drop_port.v`` (new): the drop event port. ``pending`` (5 bits,
  reset by the core reset, cleared when a request rises) counts drops while
  a handshake is in progress; ``count`` (5 bits, no reset) loads ``pending``
  plus a drop of that cycle only when a request rises outside reset. An
  immediate assertion fails if ``pending`` reaches 14, the most drops that
  one handshake can carry (``doc/specification.rst``, Drop count
  crossing). Synthesis removes the assertion.
- ``rtl/tgr_regs.v``: the drop request gets a synchronizer of its own,
  ``drop_sync``, without reset, and ``DROPPED`` adds the carried count on
  the request's rising edge. The done and recovered events keep theirs.
- ``rtl/balalaika_tgr.v``: ``u_event_drop`` is a ``tgr_drop_port``, and its
  count goes to the register block.
- ``tb/tb_balalaika_tgr.sv``, ``tb/README.rst``, ``design.json``: the
  twelfth bench run, ``drop_count``, written from the changed specification
  and reading only ports. It holds a burst of 200 one-beat tiles on
  consecutive cycles (over three times the 14 of one handshake) with
  ``DROPPED`` read exactly, every kind of drop mixed with accepted tiles,
  each reset alone in the middle of a burst, a core reset swept over cycles
  0 to 27 of one handshake with ``DROPPED`` never falling, never above the
  tiles dropped and rising with every newly set ``TILE_DROPPED``, a drop and
  a ``TILE_COUNT`` read in the first cycle after each reset, and a drop on
  the wrap from 65,535 to 0.

Review
------

The plan was reviewed like the architecture. The findings are E1 to E9 in
``doc/design_review.rst`` (Release 1.1: drop count crossing), each with
the test or run that covers it. E1 to E4 came from reading the change
against the requirements, E5 to E9 from a reader who had no part in the
plan. E7 (a ``clk_fab`` reset can let the core copy a mix of old and reset
configuration values) is release 1.0 behaviour that release 1.1 does not
change, and no test covers it.

Release 1.0 rebuilt from an empty ``build/``
--------------------------------------------

The machine was new, so ``build/`` started empty (09:33), and ``make
flow-gds`` rebuilt variant ``base`` at commit ``b3acdf6``, whose flow inputs
equal release 1.0's. It reached GDS in 2 h 39 min. Every stage read as in
the release run:

.. list-table:: Release run against this rebuild (flow reports)
   :header-rows: 1

   * - Stage
     - release
     - rebuild
   * - global route and repair
     - 33.5 min (machine shared), +20.1 / +10.0 ps, 0 slew violations
     - 26.4 min, +20.13 / +10.02 ps, 0 slew violations
   * - detailed route, 14 threads
     - 105 min, 35.1 GB, passes 36,247 / 6,908 / 5,892 / 238 / 40 / 22 /
       21 / 21 / 0
     - 87 min, 35.5 GB, the same passes
   * - ECO before / after
     - 5 setup and 11 hold endpoints / none
     - the same

The project's own checks and the views then passed on the rebuilt database
with release 1.0's figures: scan shift through all 18 chains (12,441 flops,
335 to 736 long, with and without resets during the shift), four-state
reset, ``clk_core`` 343.2 / 58.5 ps and ``clk_fab`` 285.6 / 52.5 ps,
9.32% SLVT, LANES = 4, the floorplan check, the LEF check, all 4,376 port
arcs within 10 ps at SS, TT and FF, and the stacked pair at SS and FF.
The whole sign-off of the rebuilt database (``signoff run
signoff/balalaika_tgr.toml -j 7 -D variant=base --record``, 54 min, at
``632eb87``) gave release 1.0's figures to the last digit, so
``runs/signoff.csv`` did not change::

   figures: ... cell_area_um2=11479 wire_length_um=8.2944e+05 power_mw=124.38 period_ns=0.941 setup_slack_ns=0.01009 hold_slack_ns=0.003921 ...
   SIGNOFF PASS balalaika_tgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis and cones
-------------------

The patched RTL synthesizes to 62,584 cells against the release's 62,989
(``synth_stat.txt`` of both variants). ABC restructures logic far from the
change, so the ECO takes only the cones that differ.
``eco/eco1_cones.py`` feeds the same random words into both netlists and
compares every register input, clock-gate enable, SRAM input and output
port::

   cones: 14551 endpoints compared, 22 changed, 3 registers removed, 12 added, 164 gates in the new cones

The changed endpoints are ``u_regs.drop_count[15:0]``, ``requests_seen[2]``,
``irq_status[2]``, ``irq_level``, and ``u_event_drop``'s request and
acknowledge synchronizer. Removed are the release's one-bit
``u_event_drop.pending`` and the drop bit of ``u_regs.event_sync``. Added
are ``u_event_drop.count[4:0]``, ``pending[4:0]`` and the two stages of
``u_regs.drop_sync``. No other endpoint differs, and the script stops if one
does.

Edit and repair
---------------

A dry run of ``eco/eco1.tcl`` on the release clock-tree database
(``4_cts.odb``, 175 s) exercised the edit, chains, placement and repair
before the routed database existed. On the routed release database the
trial's edit read::

   ECO1: removed u_event_drop.pending$_SDFF_PP0_ from chain 6, hold14027/A now on net15192
   ECO1: removed u_regs.event_sync.first_stage\[2\]$_SDFF_PP0_ from chain 16, hold13831/A now on net15109
   ECO1: removed u_regs.event_sync.second_stage\[2\]$_SDFF_PP0_ from chain 16, hold14590/A now on _001563_
   ECO1: 176 cells and 176 nets created, 22 registers rewired
   ECO1: 63 gates without loads removed
   ECO1 chain 16: u_regs.drop_sync.first_stage$_DFF_P_ u_regs.drop_sync.second_stage$_DFF_P_ after u_regs.done_count\[6\]$_SDFF_PP0_ (1.1 um added)
   ECO1 placed: 58 new cells of u_event_drop within (4.48, 96.12) to (15.55, 118.26) um
   ECO1 placed: 118 new cells of u_regs within (2.11, 106.11) to (21.11, 137.43) um
   ECO1: slew and capacitance repaired on 261 nets
   ECO1: 0 endpoints of the new logic below the setup margin
   ECO1 hold round 0: 3 endpoints of the new logic below the hold margin
   ECO1 hold round 1: 0 endpoints of the new logic below the hold margin
   ECO1: wires of 90 changed nets removed

The ten new ``clk_core`` flops took leaf ``clk_core_leaf10`` (the nearest
flop on it, ``u_sequencer.recovered``, lies 1.8 to 7.9 um away) and went
into chain 6. The drop synchronizer took ``clk_fab_leaf0`` beside
``u_regs.done_count`` and went into chain 16, first stage ahead. Hold was
short on ``u_regs.irq_status[2]`` (-3.2 ps, a new cone) and on two scan
links next to new flops (+4.5 and +7.1 ps against the 10 ps margin), and
three buffers mended them. The new cells lie in the west of the core, next
to the register block and the event ports, with no start cell moved.

Fill
----

The edit notes the release's 111,864 fill cells (fillers and decaps),
takes them out so that the new cells find free sites, and after the repair
puts back under its own name every one that no new cell covers: 111,656
came back and 208 stayed out under new cells. New fill, named
``eco1_FILLER_*``, goes only into the gaps beside the new cells after the
route (286 cells). The filler chooses a gap's fill by the threshold voltage
of the cells beside it, and the release's swap round has put RVT cells into
the block since its own fill, so the RVT fill cells join the list
(``eco/eco1_fill.tcl``; without them it stopped with DPL-0050).

Route
-----

The router must leave the release's wiring alone except where the ECO
needs room. Four attempts led to the route that the ECO now uses
(``eco/eco1_route.tcl``):

.. list-table:: ECO route attempts (trial on a scratch copy, 12 threads unless noted)
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1 (previous session, 8 threads)
     - the flow's detailed route on the whole block, wires of the 90 changed
       nets removed
     - every pass swept the whole die (28 min, 34.5 GB); 511 and 686
       violations after the first pass, DRT-1231 at an untouched flop's
       scan enable; stopped after 2 h 5 min
   * - 2
     - every net that keeps its wires made special for the route, its wire
       detached and its shapes standing as special wiring; only the 269
       nets without wires routed
     - passes of 1 to 2 min at 6 to 8 GB, but the violations fell slowly
       (270, 79, 100, 47 ... 14 after 25 passes, 20 after 28): a new cell
       stands where the release had fill, under other nets' wires on M2 and
       M3, which the router could not move. Stopped after 30 passes.
   * - 3
     - as 2, and every net with a shape on M1 to M3 within 0.5 um of a new
       cell released to the router with its wire (654 nets)
     - 421, 117, 127, 13, 1, 1, 0 violations in 7 passes, but the router
       stopped while writing its result (DRT-0300, preferred access point
       not found)
   * - 4
     - as 3, and every stored access point cleared first, so that the router
       finds them all again as in a first route
     - 0 violations after 7 passes; the held wires' digest (1,749,388
       shapes) equal before and after

DRT-0300 comes from cells whose threshold voltage changed after the
release's route (its own swap round, and the edit's repair): they keep the
access points of their old master, and the router reuses them for the new
master without writing them back. Clearing only those 25 cells' access
points left the error in place; clearing all of them mended it, at the cost
of the full pin access analysis (about 4.5 min on 12 threads).

The trial's route step took 17 min in all (pin access 4.5 min, 7 passes
9.3 min, peak 11.5 GB). Its result against the release database
(``eco/eco1_figures.tcl``)::

   cells_added = 179
   cells_removed = 66
   cells_moved = 0
   cells_resized = 0
   fill_added = 286
   fill_removed = 208
   nets_rerouted = 174
   nets_new = 179
   clock_nets_rerouted = 11

Of the 174 nets whose wires changed, 90 are the nets whose pins changed and
84 are released neighbours that the router moved; the other 570 released
nets kept their wires. Eleven of them are clock nets: the two leaves that
took new flops (``clk_core_leaf10``, ``clk_fab_leaf0``) and nine clock nets
near new cells, among them the leaves ``clk_core_leaf8``, ``clk_core_leaf9``
and ``clk_fab_leaf2``. No clock buffer moved; the clock check below
measures what the moved wires did to insertion and skew.

Goals
-----

The goals in ``signoff/balalaika_tgr_eco1.toml`` come from the trial,
which repeats exactly on the same inputs. The frozen check on the trial's
database (``signoff run signoff/balalaika_tgr_eco1.toml --only
frozen,goals`` on a scratch variant holding the trial's database, 3.7 min)
measured the same cells and counted 419 nets rerouted: 174 nets with other
wires, 179 new nets and the 66 nets that the edit removed. It found that an
added cell needs no ``except`` entry, since no kept aspect forbids one, and
that a pattern which matches no change fails; ``eco1_*`` was taken out of
the ``except`` list.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - ``cells_added``
     - 179
     - 164 gates and 12 flops of the patch's synthesis, and 3 hold buffers
   * - ``cells_removed``
     - 66
     - 63 gates of the replaced cones and 3 flops (fill is not counted)
   * - ``cells_moved``
     - 0
     - start cells are locked around every legalization
   * - ``nets_rerouted``
     - 419
     - 90 nets with changed pins, 84 neighbours moved by the router, 179
       new nets and 66 removed nets, from the trial route

The ECO
-------

``make eco1`` at ``7efa3fb`` ran every step itself (42 min, 18:09 to
18:51, beside CI for its first 22 min), since a script input had changed
after the trial's edit. The edit took 5.3 min, the route 16 min (7 passes,
0 violations), the fill and figures 1 min, the release's swap round
4.5 min, the final report 14 min and the GDS under a minute. Its figures
against the release database equal the trial's to the last net (cells
179 / 66 / 0 / 0, fill 286 / 208, nets 174 rerouted, 179 new, 11 of them
clock nets). The held wires' digest was the same before and after the
route.

The new cells stand in the west of the core: the 58 cells of the drop port
within (4.48, 96.12) to (15.55, 118.26) um, the 118 of the register block
within (2.11, 106.11) to (21.11, 137.43) um and the three hold buffers
within (0.38, 99.63) to (12.58, 146.61) um. ``runs/12_eco1_area.png``
(``make eco1-picture``) shows the west of the block with added cells in red
and removed cells in blue.

The swap round, on the ECO database's own extraction, found no endpoint to
mend::

   ECO before: 0 setup and 9 hold endpoints, 0 slew and 0 capacitance violations
   ECO: 0 cells swapped to RVT for hold
   ECO after: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations

The nine hold endpoints before are the reading that the edit left in the
database's timing state: the release's extraction, read for every net it
still names, and estimates for the new nets (worst
``u_regs.iti_byte[5].value[6]``, -6.7 ps, with the flow's margin). The
round's fresh extraction of the ECO database reads none. Why the two
differ on that release endpoint was not looked into; sign-off below judges
hold on its own extraction.

Sign-off of the ECO level
-------------------------

``make signoff-eco1 SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` at
``7efa3fb``, on the database above (``signoff run
signoff/balalaika_tgr_eco1.toml -j 8 --record``, 54 min, beside the
release-bar run below)::

   figures: ... synth_cells=62574 cell_area_um2=11492 wire_length_um=8.3019e+05 power_mw=124.41 period_ns=0.941 setup_slack_ns=0.01009 hold_slack_ns=0.003101 ...
   SIGNOFF FAIL balalaika_tgr_eco1 (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Everything but the wiring passed: frozen (ports, pins, pin order, outline,
placement, clock tree and the M8 and M9 supply layers unchanged but for the
listed cells), the goals (cells 179 / 66 / 0, nets rerouted 419 against
419), equivalence of all 12,450 registers and 553 outputs with the patched
synthesis, the crossings (the carried count, 70 crossings, as qualified
data), gate-level simulation of all twelve runs, the bench, 28 of 30 and
17 of 20 mutants, coverage 100% / 99.5%, the clocks, IR drop (2.85%),
power (124.41 mW against 124.38) and LVS.

Two checks failed, on one cause:

- ``routing``: 18 corner spacings, 17 on M3 and 1 on M2
  (``rules/Corner_Spacing``). Each pairs a net that the ECO routed or whose
  wires the router moved with a net that the route held as special wiring;
  14 lie in or beside the changed area, and four lie 29 to 84 um east of it, on
  long released nets. The router ended with 0 violations, so it does not
  count corner spacing against special wiring.
- ``drc``: 3 markers of ``M3.S.6`` (corner-to-corner spacing between two
  M3 shapes, 20 nm) at (50.07, 125.76), (51.62, 141.31) and
  (12.73, 91.43) um, three of the same corners in the deck's windows.

These stand in ``signoff/pending`` under ``balalaika_tgr_eco1``: the three
route methods above (the whole block, every other net held, neighbours
released) have not closed the wiring class. The next method found from
these pairs is a second round: after the first route, every held net with a
shape near a changed wire on the same layer joins the released nets, with
its global-route guides kept, and the router runs again, so that it judges
those corners between two regular nets.

Timing against release 1.0, per mode and corner, with the ECO's worst path
(``make eco1-slack-table``, from the report of both sign-off runs), is in
``runs/12_eco1_slack.rst``. Setup at SS stays +10.1 ps on the same lane
path. Hold at FF is +3.1 ps in both modes against release 1.0's 3.9 ps,
now on the scan link ``u_sequencer.line[141]`` to ``u_config.armed/SI``
next to the changed area; hold at SS fell from +25.8 to +17.1 ps and at TT
from +13.0 to +9.4 ps on the same link. ``ahb_hrdata[3]`` lost 7.0 ps of
its 141.0 ps at SS.

The sign-off with the release bars (``signoff run
signoff/balalaika_tgr_eco1.toml --release -j 6 --out
build/signoff/release_eco1``, beside the run above, 69 min) gave the same
figures and the same two failures; its record check compared the figures
with the rows that the first run had written::

   SIGNOFF FAIL balalaika_tgr_eco1 (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults

Both runs started before the two rows went into ``signoff/pending``; with
the rows, the release bars still fail, since an open item fails them.

The project's own checks on the ECO database
--------------------------------------------

``make eco1-checks`` (after the sign-off run above):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco1-xcheck``
     - RTL and RTL with closed clock gates pass. The netlist run fails:
       ``scan_out`` bits are X after reset. The routed netlist has the
       scan chains, and in functional mode ``scan_out[3]`` carries
       ``u_port_rs23.write_word[75]``, a data flop without reset. The
       release's own netlist fails the same way (run by hand on
       ``base/6_final.v``), since release 1.0's check runs on its
       synthesized netlist, which has no chains. The check on a routed
       netlist needs ``scan_out`` left out of the X test in functional mode.
   * - ``eco1-scan-check``
     - fails before simulating: the ECO wrote the chain headers of
       ``scan_chains.txt`` with Tcl braces (``{scan_in[0]}``). Fixed in
       ``eco/eco1.tcl``; takes a new ECO run.
   * - ``eco1-clock-check``
     - passes: ``clk_core`` 343.2 / 58.5 ps (as release 1.0), ``clk_fab``
       286.3 / 53.1 ps (285.6 / 52.5)
   * - ``eco1-vt-check``
     - passes: 9.33% SLVT, 10 RVT cells (7 in release 1.0)
   * - ``eco1-flow-check``
     - fails ``scan_chains`` alone: the trace of chain 6 stops at
       ``u_event_drop.pending[0]``, whose scan link goes through
       ``eco1_hold19879``, an ``HB4xp67`` delay cell. The edit read the
       database without the flow's don't-use list, so its hold repair took
       cells that the flow bars and that the trace does not pass. Fixed in
       ``eco/eco1.tcl`` (``set_dont_use``); takes a new ECO run.

The hand-off views of the ECO database
--------------------------------------

``make eco1-views`` (after the checks; ``make signoff-eco1`` took 88 min in
all and ended with status 1, from the sign-off verdict and the three checks
above) built the views into ``build/views_eco1`` and passed every check on
them:

- LEF check: 257.58 x 171.72 um, 1,102 pins, the supply pins on M9.
- LEF pins against release 1.0's (``scripts/lef_pins.py``): 1,102 pins and
  1,148 shapes equal.
- Arc comparison, early and late: all 4,376 port arcs within 10 ps of flat
  timing at SS, TT and FF.
- Hand-off SDC check: 4,376 arcs within 1 ps in ``func`` at every corner;
  in ``shift`` 3 or 4 arcs beyond it, all explained
  (``scripts/views/sdc_known.txt``), as in release 1.0.
- Stacked pair: at SS the broadcast meets setup by 447.7 ps and hold by
  256.3 ps, the DRAM bus by 1,486.9 and 156.0 ps; at FF by 667.7 / 131.9
  and 1,620.7 / 79.6 ps, the release's figures.

Not run
-------

Not run on an ECO database that passes: a clean ``make signoff`` of both
levels from an empty ``build/``, the scan shift simulation through every
chain (it stopped on the chain file), and the four-state run on the routed
netlist with ``scan_out`` left out.
