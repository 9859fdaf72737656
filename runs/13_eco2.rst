Run ``eco2``: release 1.0.1, three repairs to release 1.0 laid out again
========================================================================

Release 1.0 has two RTL faults and one constraint fault. A ``clk_fab``
reset could cut a two-cycle ERROR response after its first cycle, a core
reset just after a recovery could leave ``LAST_RESULT`` at 0x000 with
``NOT_CONVERGED`` set, and the SRAM's 10% derate never reached its setup
and hold checks. ECO 2 (``eco/eco2.patch``, level ``balalaika_tgr_eco2``,
flow variant ``eco2``) mends all three and is laid out once, from
synthesis, by the release flow. This record gives the faults, the test of
each, the layout run, its sign-off and the project's checks on it.

Faults and repairs
------------------

**ERROR response cut by the fabric reset.** ``tgr_regs`` drove
``hreadyout = ~reset & ~error_first`` and ``hresp = ~reset & (error_first |
error_second)``. When the internal ``clk_fab`` reset began in the second
cycle of an ERROR response, that cycle became an OKAY wait state, the
address phase stayed held, and the transfer was decided a second time after
the reset: an ``HSIZE`` error got a second full ERROR, and a configuration
write refused while ARM was set was accepted, since the reset had cleared
ARM. The repair drives the second cycle whatever the reset does
(``hreadyout = error_second | (~reset & ~error_first)``, ``hresp =
error_first | error_second``), so the transfer ends there and the next
address phase waits in the reset. ``error_first`` is still formed outside
reset only. No other bus output is forced by a reset in the middle of a
response: ``result_tvalid`` falls in a core reset, which AXI4-Stream
allows, and ``irq`` is a level.

**LAST_RESULT taken from cleared core data.** ``tgr_sequencer`` cleared
``last_iterations`` and ``last_converged`` with the core reset, on the same
edge as the recovered request could already stand in the register block's
synchronizer. The register block then made the event and loaded the cleared
values, and ``result_captured & ~last_converged`` set ``NOT_CONVERGED``.
The two registers now have no reset and load only when recovery stops. The
register block samples no other core register under a handshake: the drop
and done events carry no data, and the levels cross through synchronizers.
The crossing entry of both configurations said the data was held from
before the done request; ECO 2's entry names the recovered request, which
qualifies it.

**SRAM derate.** The constraints carried ``set_timing_derate -early 0.90``
and ``-late 1.10 -cell_delay`` on ``fakeram_256x128``. OpenSTA applies
``-cell_delay`` to delay arcs only, so the SRAM's 50 ps setup and hold
checks stayed at their typical value at every corner. ECO 2 adds ``-early
1.10`` and ``-late 1.10 -cell_check`` on the same cells, which makes both
checks 55 ps. Release 1.0's worst FF hold (+3.9 ps,
``u_port_ch0.write_held`` to ``we_in`` of ``u_sram_ch0.u_macro``) is such a
check. A database ECO would have had to re-buffer some 2,100 SRAM inputs,
so the patch is laid out again from synthesis and the flow's hold repair
sees the derated checks from the clock tree on.

Test
----

The twelfth bench run, ``reset_windows`` (in the patch, since ``tb/`` is
frozen), reads only ports. It cuts three refused transfers (an ``HSIZE`` 3
read of ``ID``, a ``CONFIG`` word write and an ``ITI`` halfword write while
ARM is set) with a ``clk_fab`` reset whose internal reset begins in the
second ERROR cycle, and checks both ERROR cycles, the end of the transfer,
the wait of the next transfer and every register afterwards. It then pulses
``rst_core_n`` for four cycles after a one-iteration recovery
(``LIMIT_M1`` = 0, ``converge_first``), first sampled low 2 to 13 cycles
before the first result beat, which it times from a reference tile, and
checks ``LAST_RESULT`` = 0x101 with ``NOT_CONVERGED`` clear after each.
On release 1.0 the reset offsets 5 to 9 failed (offsets 7 and 8 at every
``clk_fab`` phase, over 864 trials with 8 seeds).

``signoff run --only design,bench`` on copies of the sources:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - ECO 2 (patched)
     - 12 of 12 runs pass; ``reset_windows`` 0.59 s, all runs 4.65 s of
       simulation
   * - release 1.0
     - the 11 release runs pass, ``reset_windows`` fails at the first
       fault: ``HSIZE 3 read of ID: second ERROR cycle, the first of the
       fab reset, shows HRESP 0 HREADYOUT 0``, then ``CONFIG write while
       armed: write of CONFIG (HSIZE 2) answered OKAY`` and ``CONFIG reads
       00000203, expected 0000000f``
   * - release 1.0 with the ``tgr_regs`` repair only
     - ``reset_windows`` fails at the second fault on seeds 1 to 15:
       ``core reset first sampled 6 cycles before the first result beat:
       LAST_RESULT reads 00000000, expected 00000101``, then ``IRQ_STATUS
       reads 00000002``

The run stops at its first failure, so on release 1.0 the second test is
not reached; the copy with one repair shows that it catches its fault. The
fabric reset pulses are 5 and 6 cycles, since the bench's reset task makes
no shorter pulse, so the 4-cycle case of the interface is not tested. On
the patched copy the mutant draw caught 28 of 30 and 17 of 20 (survivors 7,
28, 90, 93 and 108, the kinds the bench's README lists as invisible at the
ports), and coverage reached 100% of lines and 99.4% of branches.

At LANES = 4 (``make eco2-lanes4``, generic synthesis of 56,925 cells and
the bench with its watchdogs doubled) ``cases``, ``limits``, ``workload``
and ``reset_windows`` pass on the patched RTL. The same ``reset_windows``
at LANES = 4 fails on release 1.0's RTL at the ERROR response, and on the
copy with the ``tgr_regs`` repair only at ``LAST_RESULT`` (offset 6).

Layout
------

``build/`` started empty on a new machine. ``make eco2`` applied the patch
to ``build/eco2/src`` and ran the release flow from synthesis as variant
``eco2``, beside release 1.0's own rebuild (variant ``base``). ABC gave
61,765 cells against the release synthesis's 62,989 for the same settings,
since a small change moves its restructuring, and the floorplan, pins and
grid came out as released (the frozen check below). The derated SRAM checks
cost 1,382 more hold buffers in the clock tree stage than the release run
needed.

.. list-table:: Stages of ``eco2`` against the release run (flow reports,
   each at the repair's own parasitics)
   :header-rows: 1

   * - Stage
     - release run
     - ``eco2``
   * - clock tree and repair
     - +20.0 / +9.8 ps, 8,693 hold buffers
     - 8.7 min, +15.7 / +9.9 ps, 10,075 hold buffers
   * - global route and repair
     - 0 overflow, 28.42% of tracks, +20.1 / +10.0 ps
     - 20.6 min, 0 overflow, 28.27% of tracks, +16.6 / +8.1 ps
   * - detailed route, 14 threads
     - 105 min, 35.1 GB peak, passes 36,247 / 6,908 / 5,892 / 238 / 40 /
       22 / 21 / 21 / 0
     - 44 min, 33.8 GB peak, passes 35,210 / 6,610 / 5,570 / 297 / 30 / 15
       / 15 / 0
   * - swap round, setup / hold before
     - -9.0 / -6.7 ps
     - -8.9 / -8.2 ps (2 setup and 16 hold endpoints)
   * - swap round, setup / hold after
     - +10.1 / +3.3 ps, 18 swaps for setup, 7 to RVT for hold
     - +10.8 / +3.3 ps, 19 swaps for setup, 34 to RVT for hold

Its first sign-off (commit ``22fe086``) passed every check, but the
project's clock check failed::

  CLOCK clk_core: 11781 sinks (10 SRAM), arrival max 353.5 ps, min 274.3 ps, mean 305.6 ps, skew 79.3 ps
  CLOCK FAIL: clk_core insertion delay 353.5 ps is above 350 ps

The latest sinks were entry registers of ``lanes[0]``, ``lanes[2]`` and
``lanes[6]`` and lane registers of ``lanes[1]``, each behind a clone of its
clock gate (``ICGx5``). The tree above each gate was
already SLVT (``BUFx16f`` and ``BUFx24`` from the root), so the gates were
the only cells on those paths left to speed up. ``eco/eco2_clock.tcl`` now
runs in the same stage after the swap round, on its extraction: it walks
back from each ``clk_core`` sink above 347 ps to the nearest clock cell
that is not SLVT, moves it to SLVT, and measures again, then checks that
no setup or hold endpoint fails with the derates back. Swaps keep the
footprint, so no wire changes. A first target of 344 ps stopped with five
sinks at 346.2 ps and nothing left to swap on their paths, so the target
is 347 ps, which leaves 3 ps for the final extraction of the same wires::

  CLOCK ECO before: clk_core arrival max 353.5 ps, min 274.3 ps, skew 79.3 ps
  CLOCK ECO round 0: 66 sinks above 347 ps
  CLOCK ECO round 0: clk_core arrival max 347.0 ps, min 274.3 ps, skew 72.7 ps
  CLOCK ECO after: 0 setup and 0 hold endpoints
  CLOCK ECO: 10 clock cells swapped to SLVT

The clock check on the final database then read 347.0 / 72.7 ps on
``clk_core`` and 295.8 / 57.1 ps on ``clk_fab``.

Sign-off
--------

``signoff run signoff/balalaika_tgr_eco2.toml -j 8 --record`` on the final
database::

  SIGNOFF PASS balalaika_tgr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check found no change in the ports, pins, pin order,
outline, or the M8 and M9 supply layers and their vias against release
1.0's placed database. The goals held: 61,755 cells synthesized (at most
62,979) and 11,379.2 um2 of standard cells (at most 11,478.7). The SRAM
derate now shows in the worst FF hold, +3.3 ps in both modes from
``u_port_rs01.address_held[3]`` to ``addr_in[3]`` of
``u_sram_rs01.u_macro``, which is checked against 55 ps where release 1.0
checked 50. The first sign-off, before the clock ECO, read the same worst
setup (+10.8 ps) and hold (+3.3 ps). ``runs/13_eco2_slack.rst`` sets every
setup and hold item beside release 1.0's.

.. list-table:: Release 1.0.1 against release 1.0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.0.1
   * - setup at SS, ``func``
     - +10.1 ps
     - +10.8 ps
   * - hold at FF, both modes
     - +3.9 ps (SRAM checks at 50 ps)
     - +3.3 ps (SRAM checks at 55 ps)
   * - standard-cell area
     - 11,478.7 um2
     - 11,379.2 um2
   * - wire length
     - 829,442 um
     - 826,307 um
   * - power at TT, ``workload``
     - 124.4 mW
     - 123.7 mW
   * - IR drop, VDD / VSS
     - 2.85% / 1.70%
     - 2.64% / 1.45%
   * - ``clk_core`` insertion / skew at SS
     - 343.2 / 58.5 ps
     - 347.0 / 72.7 ps
   * - SLVT share
     - 9.32%
     - 10.06%

The project's checks on the final database (``make eco2-checks``) passed:
the four-state run on the patched RTL and its synthesized netlist, the
scan shift through all 18 chains (also with both resets toggling), the
clock check above, the SLVT share, the floorplan and pin check, and the
LANES = 4 build. ``make eco2-views`` built the views from ECO 2's own
constraints: every one of the 4,376 port arcs is within 10 ps of flat STA
at SS, TT and FF (worst 1.04 ps), the hand-off constraints give the
sign-off port slacks within 1 ps but for two listed reset-path arcs in
``shift``, and two stacked instances meet setup and hold on both
crossings at SS and FF.

``signoff run signoff/balalaika_tgr_eco2.toml --release -j 6 --out
build/signoff/release_eco2`` then compared the figures with the rows that
the first run wrote to ``runs/signoff.csv``::

  SIGNOFF PASS balalaika_tgr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco2-lef-pins`` found the abstract's 1,102 pins and 1,148 shapes
equal to release 1.0's.

Release 1.0 rebuilt beside it
-----------------------------

Release 1.0 (variant ``base``) was rebuilt from the same empty ``build/``
with the frozen sources and flow inputs, for the frozen check's start, the
LEF comparison and its own sign-off. Two detailed routes do not fit in
memory together (33.8 GB and 35.1 GB peaks on a 47 GB machine), so the
base flow was stopped after its global route while ``eco2`` routed, and its
first detailed route after that was killed by the kernel's out-of-memory
handler when ECO 2's sign-off started beside it. Its detailed route was
then run alone from the saved global route with the stage's 14 threads,
and the flow went on from there; ``flow/flow.mk`` now takes a lock around
the route stage. The route passes (36,247 / 6,908 / 5,892 / 238 / 40 / 22
/ 21 / 21 / 0) and the swap round (25 swaps, 7 to RVT for hold) repeat the
release run's exactly, and its sign-off repeated the release figures
(setup +10.1 ps at SS, hold +3.9 ps at FF, 11,478.7 um2, 829,442 um of
wire)::

  SIGNOFF PASS balalaika_tgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

No single ``make signoff`` ran from an empty ``build/`` in this run: the
stages that it runs were started one by one, as above (a later run,
``14_make_signoff.rst``, ran it as one command). The bench's fabric reset task
makes no pulse shorter than five cycles, so an ERROR response cut by a
four-cycle reset is not tested. The configuration copy that a ``clk_fab``
reset can tear (finding E7 of the design review) is the same in release
1.0.1 and has no test.
