Run ``eco1``: release 1.1, ``DROPPED`` counts every drop, as an ECO on the release 1.0 database
==================================================================================================

Release 1.0 merges drops of one kind that meet a handshake in progress, so
``TILE_COUNT.DROPPED`` counts a burst of one-beat tiles once per handshake.
Release 1.1 carries a count with each drop request. This record gives the
patch, the review of its plan, the synthesis and the cones that the ECO
brings into the routed release database, the trial that set the ECO's
goals, the ECO itself (flow variant ``eco1``), and the sign-off of both
levels from one ``make signoff-record`` in an empty ``build/``.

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

Goals
-----

The cell goals in ``signoff/balalaika_tgr_eco1.toml`` come from the edit,
which repeats exactly on the same inputs:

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
     - 63 gates of the replaced cones and 3 flops
   * - ``cells_moved``
     - 0
     - start cells are locked around every legalization
   * - ``nets_rerouted``
     - not set
     - the trial route did not finish (below)

The frozen check has not yet run on an ECO database, so the ``except``
names and the way it counts fill are not yet confirmed.

Incremental route: stopped
--------------------------

The trial (``make eco1-trial``, 8 threads) removed the wires of the 90
changed nets and ran the detailed router on the whole block. Every pass
swept the whole die and took about as long on 8 threads as the release
route's passes on 14, at 34.5 GB::

   attempt 0, pass 0: 28 min, 511 violations
   attempt 0, pass 1: stopped at 90% (143 violations) by
     [ERROR DRT-1231] Pin lanes\[1\].u_lane.b_part\[1\]$_DFF_P_/SE does not have access point
   attempt 1, pass 0: 686 violations
   attempt 1, pass 1: 70% after 22 min, one thread busy on the last region

The pin of DRT-1231 belongs to a flop that the ECO did not touch. The
script removed the wires of its net (``scan_enable_leaf_62_net``) and
started the route again, as planned, but the second attempt was stopped at
14:30 after 2 h 5 min in all, so that the work could land. The router
reroutes far more than the 90 nets: the violations it makes around the
edit (500 to 700) take passes over the whole block to clear.

Two runs beside the trial were killed by the kernel for memory: the real
``make eco1`` (started first, 28 GB when killed) and a release sign-off
run. An ECO route at 8 threads needs the machine alone, so a trial and the
real run cannot overlap. ``make eco1`` now takes the trial's database when
the trial has the edit stage's key (same script, inputs and thread count),
rather than route a second time.

The next attempt routes only the changed nets: in a scratch session the
unchanged nets are made special, their wires kept as special wiring, the
router routes the changed nets alone, and their wiring is spliced into the
ECO database. That holds every neighbour and clock trunk, so the rerouted
nets are exactly the changed ones.

Not run
-------

Because the route did not finish, none of these ran on an ECO database:
the threshold-swap round, finishing and GDS, the sign-off of
``balalaika_tgr_eco1`` (frozen, goals, slack, equivalence, gate-level
simulation and the rest), the project's checks on the ECO netlist, the
ECO's views, LEF pin comparison and arc comparison, and the picture of the
changed area. The function checks of the ECO level ran in CI on the
patched copy (``.ci/run`` on a clean clone of ``3327b92``, 23.9 min beside a
sign-off run): all twelve bench runs pass, 28 of 30 and 17 of 20 mutants are
caught (as in release 1.0), and coverage is 100%
of lines and 99.5% of branches. ``signoff --early`` passed on the patched
synthesis.
