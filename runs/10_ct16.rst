Run ``ct16``: scan-enable leaves for the gate clones, hold margin and RVT hold swaps
====================================================================================

``ct16`` takes the two misses of ``ct15`` at their causes. It starts from the
synthesis, floorplan and placement of ``ct15``, whose stage keys did not
change, and reruns the clock tree, routing, ECO and finishing with the flow
of commit ``7f607ee``. The whole sign-off run and the project's own checks
ran from commit ``b6a580f`` (``make -j3 signoff-record FLOW_VARIANT=ct16
SIGNOFF_JOBS=13``).

Slew on the gate clones
-----------------------

In ``ct15`` every slew miss was on the SE pin of a clock-gate copy.
``flow/cts.tcl`` makes one copy of each gate for every group of nearby
registers, and each copy took its gate's test-enable net, which then ran
across the die. The repair buffered those nets with BUFx24 drivers, one with
61 SE pins over about 100 um, and the routed slew reached 341.6 ps::

   lanes[2].u_lane.parts[1].entries[1].entry_gate.gate_clone13/SE    0.320000    0.341556   -0.021556 (VIOLATED)

Every gate now takes the scan-enable leaf nearest its final place, as every
flop does since the chains were stitched::

   Clock tree: 1533 gate test enables moved to their nearest scan-enable leaf

No SE pin is over the limit in ``ct16`` at any corner.

Hold at FF
----------

The hold misses of ``ct15`` were of two kinds, both between two branches of
the tree: bank-port addresses launched in the loader above the SRAM row and
captured in a channel (``u_port_ch0.address_held``, -4.4 ps), and AHB write
data from the ports into the register block (``u_regs.iti_byte[*].value``,
-6.3 ps), whose input delay counts from the mean clock arrival. The
global-route repair had left every hold path at +9.3 ps or better by its own
estimate, so the routed slack was at least 16 ps below the estimate on these
paths. Paths inside one branch held their estimate.

Two changes went in:

* ``flow/post_cts.tcl`` gives every register that captures from the other
  half of its clock, or from a port, 10 ps more hold uncertainty in the flow
  (18 ps against the specification's 8). The set is found on the worst hold
  path of each endpoint within 30 ps of failing. It held 431 registers, and
  ``4_cts.sdc`` carries the uncertainty on to the global-route repair.
* The ECO (``flow/eco.tcl``) moves cells on hold-failing paths to RVT, which
  shares the footprint and pins of LVT and SLVT, where the setup slack
  through the cell stays above 40 ps. The ECO and the stages after it load
  the RVT libraries (``flow/route.mk``), and so do the views and the scan
  check. Sign-off already reads all three flavours.

Tried first on the routed ``ct15`` (variant ``ct15e``, same extraction as
its ECO), the hold swaps took the worst hold from -7.7 ps to +0.4 ps with 59
cells. The register-block paths have only a port buffer and one gate ahead
of the register, so two swaps were all the slack that was there to take.

On ``ct16`` the margin left less for the ECO: before it the own extraction
read -2.8 ps on ``iti_byte[5].value[6]`` (-7.7 ps in ``ct15``) and -3.6 ps
on ``u_result_stream.read_pointer[0]``, and 7 hold swaps mended both::

   ECO before: 8 setup and 8 hold endpoints, 4 slew and 0 capacitance violations
   ECO hold round 0: 3 endpoints below 3.0 ps
   ECO hold round 1: 0 endpoints below 3.0 ps
   ECO: 7 cells swapped to RVT for hold
   ECO: 52 cells swapped to another threshold voltage
   ECO after: 0 setup and 0 hold endpoints, 4 slew and 0 capacitance violations

The register-block path still lost 23 ps between the global-route estimate
(+20 ps with 8 ps uncertainty, since the repair met 10 ps with 18) and the
routed extraction, more than the 16 ps that ``ct15`` showed. The margin set
from ``ct15`` was therefore not enough alone, and the ECO closed the rest.

Stages
------

.. list-table:: Stages of ``ct16`` against ``ct15`` (flow reports, each at
   the repair's own parasitics)
   :header-rows: 1

   * - Stage
     - ``ct15``
     - ``ct16``
   * - clock tree and repair
     - 14.3 min, +20.0 / +9.8 ps, 8,154 hold buffers
     - 10.7 min, +20.0 / +9.8 ps, 8,693 hold buffers
   * - global route and repair
     - 27.0 min, 0 overflow, 28.65% of tracks, +14.5 / +9.3 ps
     - 23.7 min, 0 overflow, 28.42% of tracks, +20.1 / +10.0 ps, 407 more
       hold buffers, 0 slew violations
   * - detailed route, 14 threads
     - 97 min, 8 passes to 0 violations
     - 93 min, 35.6 GB peak, passes 35,949 / 6,842 / 5,842 / 302 / 38 / 15 / 15 / 0
   * - ECO, setup / hold before
     - -5.4 / -7.7 ps
     - -10.3 / -3.6 ps
   * - ECO, setup / hold after
     - +10.6 / -7.7 ps, 15 swaps
     - +10.0 / +3.3 ps, 45 swaps for setup, 7 to RVT for hold

Hold buffers
------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) counts every chain of
hold buffers under the first class that fits: it starts at an input port,
it ends on an SRAM pin, it ends only on scan inputs, or else functional.

.. list-table:: Hold buffers of the routed databases
   :header-rows: 1

   * - Class
     - ``ct15``
     - ``ct16``
   * - port
     - 595
     - 794
   * - SRAM pin
     - 2,146
     - 2,136
   * - scan link
     - 1,495
     - 1,626
   * - functional
     - 4,419
     - 4,544
   * - all
     - 8,655
     - 9,100

Scan links are 18% of the buffers, so the chain order was left as it is.
The SRAM inputs take a quarter, as the macro's typical-only model asks for
its hold margin at every corner. The port class grew with the new margin.

Sign-off
--------

The first whole run, inside ``make -j3 signoff-record FLOW_VARIANT=ct16
SIGNOFF_JOBS=13``, ended::

   SIGNOFF FAIL balalaika_tgr (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its only failure was the hold row of ``ct15`` in ``signoff/pending``, under
which nothing failed any more: setup and hold were met in both modes at
every corner. The row was removed and the whole run repeated with
``signoff run signoff/balalaika_tgr.toml -j 10 -D variant=ct16 --record``,
which wrote ``runs/signoff.csv``::

   figures: bench_iteration_cycles=512 synth_cells=62979 die_area_um2=44232 core_area_um2=43536 cell_area_um2=11452 wire_length_um=8.2859e+05 power_mw=124.36 period_ns=0.941 setup_slack_ns=0.010015 hold_slack_ns=0.003281 ...
   SIGNOFF OPEN balalaika_tgr (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ``ct15`` against ``ct16``, whole sign-off runs
   :header-rows: 1

   * - Item
     - ``ct15``
     - ``ct16``
   * - setup, SS
     - +10.6 ps
     - +10.0 ps
   * - hold, FF
     - -6.3 ps, 24 endpoints
     - +3.3 ps (``clk_core``), +5.3 ps (``clk_fab``)
   * - slew over 320 ps (SS / TT / FF)
     - 19 / 18 / 24 pins, SE pins of gate clones
     - 4 / 1 / 0 pins, two long signal nets
   * - cell area, wire, power
     - 11,441.7 um2, 835,170 um, 124.35 mW
     - 11,452.2 um2, 828,594 um, 124.36 mW
   * - IR drop
     - 2.75% (19.2 mV)
     - 2.86% (20.0 mV)

The slew misses left are a new class. Two long signal nets from placement
repair buffers, a BUFx5 with 22 loads over 85 um and a BUFx6f with one load
150 um away, read up to 337.8 ps at SS. The global-route repair saw no slew
miss with its 20% margin, so the routed slew is at least 32% above that
estimate. Both drivers swapped to SLVT on the routed database, with
sign-off's SS parasitics, still read 321 to 329 ps. Buffering them needs a
new route, which the ECO cannot make in this OpenROAD, so the item stays in
``signoff/pending``. The next run should split such wires at global route
(a maximum wire length, or a larger slew margin on long nets).

Worst paths at SS, TT and FF (``func``; ``shift`` has the same hold paths)::

   SS setup clk_core: lanes[6].u_lane.b_column[0] -> lanes[6].u_lane.result[0].held.column_held[24]   +10.0 ps
   SS setup clk_fab:  u_regs.data_address[2] -> ahb_hrdata[8]                                       +134.7 ps
   SS hold  clk_core: lanes[2].u_lane.parts[0].entries[3].entry[49] -> ...parts[1].entries[0].entry[49] +24.7 ps
   SS hold  clk_fab:  dram_write_in[199] -> u_dram_stage.out_bus[199]                               +25.4 ps
   TT setup clk_core: lanes[6].u_lane.b_posterior[25] -> lanes[6].u_lane.result[0].held.column_held[20] +227.5 ps
   TT hold  clk_core: lanes[5].u_lane.s_first_member -> lanes[5].u_lane.parts[0].entries[0].entry[31] +15.6 ps
   TT hold  clk_fab:  dram_write_in[216] -> u_dram_stage.out_bus[216]                               +12.7 ps
   FF setup clk_core: u_image_stage.out_data[102] -> image_out_data[102]                            +287.1 ps
   FF hold  clk_core: lanes[0].u_lane.stage_b[0].decision_parity[1] -> ...stage_b[1].decision_parity[1] +3.3 ps
   FF hold  clk_fab:  dram_write_in[216] -> u_dram_stage.out_bus[216]                               +5.3 ps

Beside the sign-off, in the same ``make`` run: ``make scan-check`` passes
both phases on all 18 chains (the second with both resets toggling during
the shift, 634 s), ``make clock-check`` with the flow's SPEF gives
``clk_core`` 343.1 / 58.6 ps and ``clk_fab`` 282.0 / 49.0 ps of insertion and
skew, ``make vt-check`` 9.35% SLVT of 75,924 standard cells (7 RVT),
``make xcheck`` passes on the RTL and the synthesized netlist, ``make
lanes4`` passes (56,958 cells, 1,024-cycle iteration), and ``make
flow-check`` passes. The views pass on this database: all 4,376 port arcs
within 10 ps at SS, TT and FF, early and late, the hand-off constraints
against the sign-off procedures, the LEF check, and the stacked pair
(``doc/views.rst``). ``runs/layout.png`` shows this database.

Not run on ``ct16``: ``make xcheck`` on the routed netlist, and a build from
an empty ``build/``.
