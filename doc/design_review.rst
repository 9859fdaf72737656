Design review
=============

The plan was reviewed before design work by reading it against the
requirements. Each finding below came with a failing case, and the plan in
:doc:`specification` carries each fix. A second reading of the plan against
the requirements added the cases R1 to R6. The last column names the test or
run in this repository that covers the case. Bench runs are the ``+test=``
entries of ``design.json`` (see ``tb/README.rst``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With no bubble at the turn, the next iteration writes word 240 back
       before the convergence flag of the last one is known, so the result
       holds the next iteration's decisions for part of the last stripe.
     - medium
     - The sequencer cancels every bank write of the next iteration on
       convergence. The path to the write enables is a named timing item.
     - bench run ``limits`` (case where decisions flip after convergence),
       the cancel path in the placement record
   * - O2
     - One address register for all ten banks collides when a tile loads
       while the previous result waits on ``result_tready``.
     - medium
     - CH, CM and RS groups have their own address and enable registers.
     - bench run ``workload`` (loading during a back-pressured result)
   * - O3
     - At the turn the first word reads accumulators in the cycle after their
       last update. A copy or a retimed register gives stale state to 64
       positions per turn.
     - medium
     - Check-state sets rotate by pointer, are never copied and are kept out
       of retiming.
     - bench run ``limits`` (case whose last word changes a min1, three or
       more iterations), every bit-exact case
   * - O4
     - The plan's claim of 16 word steps between a write and the next read of
       a word is false at the turn.
     - low
     - The distance is 25 cycles at LANES = 8, as the specification states.
     - an RTL assertion on the write-to-read distance of every bank word, in
       every bench run

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A synchronous reset never reaches flip-flops behind a closed clock gate,
       so configuration and loader state stay unknown after reset.
     - high
     - Every clock gate enable includes its domain's reset.
     - four-state simulation after reset (``make xcheck``), bench runs
       ``reset_core`` and ``reset_fab``
   * - L2
     - The loader matched tags before any configuration existed and never
       re-aligned after a lost beat, so every later tile was shifted.
     - high
     - Beats are taken only while armed with the channel banks free, the count
       restarts after every ``last`` of the tag, and a tile of the wrong length
       is dropped and flagged.
     - bench run ``loader_faults``
   * - L3
     - A level-sensitive configuration copy loaded new or reset values into a
       running tile when ARM was toggled or ``rst_fab_n`` pulsed.
     - high
     - The core copies only while idle and reports ARMED, configuration writes
       are refused while ARM is set or the core is busy, and a running tile
       keeps its copy.
     - bench runs ``arm_config`` and ``reset_fab``
   * - L4
     - At LANES = 4 a four-stage lane cannot meet the 7-cycle write-back.
     - medium
     - The lane is two stages deep at either LANES value.
     - ``make lanes4`` (synthesis and a model-compared run at LANES = 4)
   * - L5
     - A reset of ``clk_fab`` alone left ``irq`` asserted with no cause
       visible.
     - medium
     - Causes and enables are ``clk_fab`` registers, and the ``irq`` flip-flop
       is fed from their level through a synchronizer.
     - bench run ``reset_fab``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Blocking every gap under 14 um beside a macro blocked all five pin
       channels, a rule from another kit.
     - medium
     - Only slivers between back-to-back pairs are blocked. The pin channels
       are placement regions with taps.
     - ``signoff run --early`` tap rule in CI, channel density in the
       placement record
   * - B2
     - 452 corridor pins a side fit on no single layer.
     - medium
     - Pins are split between M5 and M7, and the corridor is at least 22 um
       wide beside the SRAM row.
     - floorplan check in CI (``scripts/check_floorplan.tcl``)
   * - B3
     - The stage budget was about 110 ps too generous and the longest read
       wire twice the first estimate.
     - medium
     - Transport stages at both ends at LANES = 8, scaled check state, and a
       680 ps stage budget.
     - placed timing at SS in the placement record
   * - B4
     - The scale rounding contradicted itself (5 gives 4 by the formula, 3 by
       the text, -3 for -5 when taken on the signed value).
     - medium
     - The scale is taken on the magnitude by the formula, and the sign is
       applied afterwards.
     - model unit tests (``model/test_model.py``), bench run ``cases``
       (magnitudes 1 to 7 and 127)
   * - B5
     - The cell estimate left out the SRAM hold buffers, scan hold buffers,
       port buffers and repeaters.
     - low
     - The estimate shows them.
     - placed cell count by unit in the placement record

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AHB write issued during the ``clk_fab`` reset, or in the first cycle
       after it, completes with OKAY and is lost.
     - high
     - ``ahb_hreadyout`` is low during reset, the address phase is held in
       flip-flops without reset, and the transfer is performed after the
       reset ends.
     - bench run ``reset_fab``
   * - R2
     - ARM set while a tile is in recovery is lost if the copy happens only on
       ARM's rising edge.
     - high
     - ARM is a level request: the core copies whenever it sees ARM, is not
       armed and is idle.
     - bench run ``arm_config``
   * - R3
     - An asynchronous reset clear can change live outputs such as
       ``result_tvalid`` inside their setup window, and cut a clock gate
       pulse short.
     - medium
     - Both edges of each reset are synchronized with plain flip-flops, and
       only that output reaches logic and clock gates. The minimum reset pulse
       is four cycles.
     - ``signoff`` crossings check (reset scheme), bench runs ``reset_core``
       and ``reset_fab``
   * - R4
     - The loader's beat count survives a tag change, so two tiles can be
       joined or a good tile dropped.
     - medium
     - The configuration copy restarts the beat count.
     - bench run ``loader_faults`` (tag change after 600 beats)
   * - R5
     - Clocking the SRAMs later than their registers makes SRAM input hold
       worse, not better.
     - medium
     - The SRAMs are clocked no later than their input registers.
     - clock tree hook ``flow/post_cts.tcl``; hold at FF is measured once the
       design is routed
   * - R6
     - Choosing LANES by cell count can pick 4, which misses the 512-cycle
       iteration goal.
     - medium
     - LANES is fixed at 8. The state flip-flop count is 4,864.
     - bench figure ``iteration_cycles`` against the goal in ``signoff``

Release 1.1: drop count crossing
--------------------------------

The change that makes ``DROPPED`` count every drop adds a crossing, so its
plan was reviewed in the same way. E1 to E4 were found by reading the change
against the requirements. E5 to E9 came from a reading by someone who had
no part in the plan, who worked the failing cases step by step and in a
small simulation of the crossing with random clock phases and metastable
first stages. The fixes are in :doc:`specification` (Drop count crossing)
and :doc:`interface` (``TILE_COUNT``), and in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A request rises carrying 16, the first ``clk_fab`` stage takes it,
       and a core reset two cycles later clears a carried count that has a
       reset. ``TILE_DROPPED`` is set while ``DROPPED`` gains 0, and with the
       reset edge near the sampling edge the adder can take a mix of old and
       new values, so ``DROPPED`` can fall.
     - high
     - The carried count has no reset and loads only when a request rises.
       A core reset during a handshake counts its number in full or not at
       all.
     - bench run ``drop_count`` (core reset swept over one handshake)
   * - E2
     - Eleven release runs and four new ones make 15, over the bench's limit
       of 12, and a bench that reads signals inside the design fails the
       sign-off bench rules.
     - medium
     - One new run holds every new sequence and reads ports only. The
       saturation check is an assertion in the RTL.
     - bench run ``drop_count``, assertion in ``tgr_drop_port``
   * - E3
     - Incremental detailed routing also reroutes neighbouring nets and clock
       trunks, and resized start cells move in detailed placement. Goals
       fixed from the synthesis alone then fail, and rerouted neighbours
       (``done_count`` holds the +3.9 ps hold path at FF) go unrepaired.
     - medium
     - Start cells change only by threshold swaps. The threshold-swap round
       of the release runs on the ECO database for every endpoint. The
       rerouted-net goal comes from a trial route.
     - ``make eco1``, ``runs/12_eco1.rst``, sign-off goals and slack at
       ``balalaika_tgr_eco1``
   * - E4
     - A flop that the patch removes is stitched, its QN driving the next
       SI. Sweeping only undriven gates keeps it and its cone, and deleting
       it by hand leaves the next SI open and the chain list stale.
     - medium
     - The ECO joins the flop before it straight to the flop after it,
       removes the flop and its cone, rewrites the chain list and repairs
       hold on the new link.
     - ``make eco1-scan-check``, shift-mode hold at sign-off
   * - E5
     - The four-state check compiles the RTL as Verilog-2005, so the new
       assertion stops it with a syntax error and the check cannot run.
     - medium
     - ``scripts/xcheck.sh`` compiles as SystemVerilog 2012. The release RTL
       passes the same way.
     - ``make xcheck``, ``make eco1-xcheck``
   * - E6
     - An ARM write that completes on the edge where the ``clk_fab`` reset
       rises lets the core copy during the reset and drop two tiles. The
       first request arrives while edges are ignored, so ``DROPPED`` reads 1
       for two drops after "the next configuration copy".
     - low
     - The promise covers drops after the first copy that follows the end
       of the reset, and the specification describes the copy window.
     - bench run ``drop_count`` (fabric reset in a burst)
   * - E7
     - A ``clk_fab`` reset clears ARM and the configuration on one edge,
       and the core can copy 177 ps later, taking a mix of old and reset
       values (a tag of 3 read as 1 or 2) and up to three beats under it.
       This is release 1.0 behaviour.
     - low
     - None in release 1.1, which changes nothing outside ``DROPPED``. The
       window is described in :doc:`specification` and :doc:`interface`.
     - not covered by a test; listed in the README as a known weakness
   * - E8
     - The carried count also loaded on the first reset edge while the
       request was forced low, against the stated rule.
     - low
     - The count loads only when a request rises outside reset.
     - bench run ``drop_count``, mutants of ``tgr_drop_port``
   * - E9
     - The plan counted three receiving cycles per synchronizer crossing and
       four cycles of internal reset. The worst case is two cycles plus the
       flop and wire delay, and a four-cycle reset pulse can give three
       internal cycles, so the bound of 19 drops was too high and the core
       reset argument did not hold by its own figures.
     - low
     - The bound is 14 drops a handshake, the assertion fires at 14, and the
       core reset margin is recomputed with three cycles (1.7 ns).
     - assertion in ``tgr_drop_port`` under every bench run
