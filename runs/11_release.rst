Run ``release``: slew margin at global route, and the build from an empty ``build/``
=====================================================================================

``ct16`` left one class open: four pins at SS and one at TT over the 320 ps
slew limit, on two long signal nets. This record gives the cause, the change
to the global-route repair, its trial on the clock tree of ``ct16``
(variant ``ct17``), and the whole build and sign-off from an empty
``build/`` on a clean checkout of commit ``b6379ee`` (variant ``base``),
which is the release run.

Cause
-----

``make slew-ratio`` (``scripts/slew_dump.tcl``, ``scripts/slew_ratio.py``)
reads the slew of every pin above 150 ps twice: on the global-route database
with the flow's estimate, and on the routed database with the SS parasitics
that sign-off extracted. On ``ct16`` (``make slew-ratio FLOW_VARIANT=ct16``)::

   pins above 150 ps: 16513 estimated, 20641 routed, 15295 in both
    routed slew above   pins  largest ratio
               200 ps   4528           1.52
               240 ps    483           1.39
               280 ps     65           1.39
               300 ps     15           1.39
               320 ps      4           1.39
   largest ratios (routed / estimate, ps):
     _101084_/Y 232.2 / 161.3 = 1.44
     _101085_/B 234.5 / 162.3 = 1.44
     _102397_/B 224.4 / 155.0 = 1.45
     _068852_/Y 236.3 / 160.2 = 1.48
     place7753/A 238.8 / 161.1 = 1.48
     place7754/A 238.8 / 161.2 = 1.48
     _107042_/B 239.8 / 158.0 = 1.52
     place6491/A 239.8 / 158.0 = 1.52
   routed pins over 320 ps: 4

Over the 15,295 pins in both lists the median ratio is 1.05 (read from the
same lists), but on some pins the routed slew is up to 1.52 times the
estimate. The global-route repair had kept every pin under 256 ps (a 20%
margin), and the four pins over the limit had estimates of 237 to 253 ps::

   pin              estimate   routed (SS)
   place8806/A      243.7      337.8
   _073615_/A2      253.2      335.4
   place8807/A      241.7      334.1
   _096589_/B1      237.4      326.4

Change
------

``flow/post_grt.tcl`` now repairs slew after the flow's global-route repair
with a 35% margin (208 ps): 208 ps times the largest ratio seen, 1.52, is
316 ps. The flow's other repairs keep 20%. The slew repair comes after the
flow's hold repair, so its buffers and sizes can speed up short paths; the
hold repair then runs again with the flow's 10 ps margin, and the slew repair
once more after its buffers.

Trial on the clock tree of ``ct16`` (``ct17``)
----------------------------------------------

``ct17`` took the synthesis, floorplan, placement and clock tree of ``ct16``
and reran global routing twice, and was stopped each time at the start of
detailed routing (one detailed route fits in the machine's memory at a time,
and the release run needed it).

With the slew repair alone (commit ``697511b``) the repair found 128 slew
violations at 35% and inserted 161 buffers in 89 nets and resized 40 cells.
The four pins above read 103.6, 53.8, 101.4 and 96.5 ps on the new
estimate. Setup stayed at +20.1 ps, but hold fell from +10.0 to -3.3 ps on
a scan link inside one branch of ``clk_core``::

   lanes[5].u_lane.parts[0].entries[1].entry[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  232.45  229.12   -3.32 (VIOLATED)

The link runs from a flop's QN straight to the next flop's SI, with 46 ps of
clock skew between them and no gate on the way, so the routed-database ECO,
which only slows gates between registers, could not mend it.

With the hold repair and the second slew repair (commit ``b6379ee``), the
global-route log reads::

   Global-route slew repair with a margin of 35%
   [INFO RSZ-0034] Found 128 slew violations.
   [INFO RSZ-0039] Resized 40 instances.
   [INFO RSZ-0038] Inserted 161 buffers in 89 nets.
   Hold repair after the slew repair
   worst slack min -3.32
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Global-route slew repair with a margin of 35%
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   worst slack max 20.13
   worst slack min 10.02
   Slew violations after the global-route repair: 0

The added repair took 400 s of the 31.0 min global-route stage (the machine
was shared with CI and the start of the release run).

Release run
-----------

The release run is ``make -j3 signoff-record SIGNOFF_JOBS=13`` on a clean
clone of commit ``b6379ee`` with ``build/`` an empty folder, started at the
head of the chain with synthesis. Its global route read exactly as ``ct17``'s
second trial (the same counts and slacks), since synthesis, floorplan,
placement and the clock tree repeat from committed files with pinned thread
counts.

.. list-table:: Stages of the release run against ``ct16`` (flow reports,
   each at the repair's own parasitics)
   :header-rows: 1

   * - Stage
     - ``ct16``
     - release
   * - clock tree and repair
     - 10.7 min, +20.0 / +9.8 ps, 8,693 hold buffers
     - 17.1 min (machine shared with CI), +20.0 / +9.8 ps, 8,693 hold buffers
   * - global route and repair
     - 23.7 min, 0 overflow, 28.42% of tracks, +20.1 / +10.0 ps, 0 slew
       violations at 20%
     - 33.5 min (the added repair 400 s), 0 overflow, 28.42% of tracks, +20.1 / +10.0 ps, 0 slew
       violations at 35%, 168 more cells
   * - detailed route, 14 threads
     - 93 min, 35.6 GB peak, passes 35,949 / 6,842 / 5,842 / 302 / 38 / 15 /
       15 / 0
     - 105 min, 35.1 GB peak, passes 36,247 / 6,908 / 5,892 / 238 / 40 / 22 /
       21 / 21 / 0
   * - ECO, setup / hold before
     - -10.3 / -3.6 ps, 4 slew violations
     - -9.0 / -6.7 ps, 0 slew violations
   * - ECO, setup / hold after
     - +10.0 / +3.3 ps, 45 swaps for setup, 7 to RVT for hold
     - +10.1 / +3.3 ps, 18 swaps for setup, 7 to RVT for hold

The ECO's own extraction read, before and after its swaps::

   ECO before: 5 setup and 11 hold endpoints, 0 slew and 0 capacitance violations
   ECO hold round 0: 3 endpoints below 3.0 ps
   ECO hold round 1: 0 endpoints below 3.0 ps
   ECO: 7 cells swapped to RVT for hold
   ECO: 25 cells swapped to another threshold voltage
   ECO after: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations

The worst hold before the ECO was again the register-block input
``u_regs.iti_byte[5].value[6]`` (-6.7 ps) and a bank-port held address
(``u_port_ch0.address_held[2]``, -2.8 ps), the two groups that the flow's
10 ps port and half-crossing margin covers. Detailed routing took 12 minutes
longer than in ``ct16``, with the same peak memory.

Hold buffers of the routed database (``make hold-buffers``)::

   HOLD BUFFERS: 9105 in all: 794 port, 2136 SRAM pin, 1630 scan link, 4545 functional

against 9,100 in ``ct16`` (794, 2,136, 1,626, 4,544): the second hold repair
added the few scan links and the functional path that the slew buffers had
sped up.

Sign-off
--------

The first whole run, inside the release build at ``b6379ee``, ended with one
failure::

   FAIL  electrical   13 of 14 items passed, 389 s
           fail pending/slew/*: nothing fails under the pending row balalaika_tgr:electrical:slew/*: remove the row

The slew row of ``ct16`` was still in ``signoff/pending``. Commit
``741f660`` removes it and changes no flow input. The run was stopped, and
``make -j3 signoff-record SIGNOFF_JOBS=13`` on ``741f660`` in the same
``build/`` found every stage key unchanged, reran no flow stage, and ran the
whole sign-off, the project's own checks and the views::

   figures: bench_iteration_cycles=512 synth_cells=62979 die_area_um2=44232 core_area_um2=43536 cell_area_um2=11479 wire_length_um=8.2944e+05 power_mw=124.38 period_ns=0.941 setup_slack_ns=0.01009 hold_slack_ns=0.003921 ...
   SIGNOFF PASS balalaika_tgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: ``ct16`` against the release run, whole sign-off runs
   :header-rows: 1

   * - Item
     - ``ct16``
     - release
   * - setup, SS
     - +10.0 ps
     - +10.1 ps
   * - hold, FF
     - +3.3 ps (``clk_core``), +5.3 ps (``clk_fab``)
     - +3.9 ps on both clocks
   * - slew over 320 ps (SS / TT / FF)
     - 4 / 1 / 0 pins, worst 337.8 ps
     - 0 / 0 / 0, worst 280.7 / 256.6 / 260.7 ps
   * - standard cells, cell area
     - 75,924, 11,452.2 um2
     - 76,092, 11,478.7 um2
   * - wire, power
     - 828,594 um, 124.36 mW
     - 829,442 um, 124.38 mW
   * - IR drop
     - 2.86% (20.0 mV)
     - 2.85% (19.9 mV)

Worst paths at SS, TT and FF (``func``; ``shift`` has the same hold paths,
and its setup paths end on ``scan_out`` with over 6.6 ns to spare)::

   SS setup clk_core: lanes[5].u_lane.b_column[0] -> lanes[5].u_lane.result[0].held.column_held[24]  +10.1 ps
   SS setup clk_fab : u_regs.data_address[2] -> ahb_hrdata[3]  +141.0 ps
   SS hold  clk_core: lanes[2].u_lane.parts[0].entries[3].entry[49] -> lanes[2].u_lane.parts[1].entries[0].entry[49]  +26.2 ps
   SS hold  clk_fab : dram_write_in[216] -> u_dram_stage.out_bus[216]  +25.8 ps
   TT setup clk_core: result_tready -> u_result_stream.queued[2]  +232.3 ps
   TT setup clk_fab : u_regs.data_address[2] -> ahb_hrdata[3]  +305.6 ps
   TT hold  clk_core: lanes[5].u_lane.s_first_member -> lanes[5].u_lane.parts[0].entries[0].entry[31]  +15.4 ps
   TT hold  clk_fab : dram_write_in[216] -> u_dram_stage.out_bus[216]  +13.0 ps
   FF setup clk_core: u_image_stage.out_data[106] -> image_out_data[106]  +286.7 ps
   FF setup clk_fab : u_regs.data_address[2] -> ahb_hrdata[3]  +400.2 ps
   FF hold  clk_core: u_port_ch0.write_held -> u_sram_ch0.u_macro  +3.9 ps
   FF hold  clk_fab : u_regs.done_count[1] -> u_regs.done_count[2]  +3.9 ps

With everything passing, the release bars were run on the same build
(``signoff run signoff/balalaika_tgr.toml -j 8 -D variant=base --release
--out build/signoff/release``), which also compared the figures with the
new ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS balalaika_tgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside the sign-off, in the same ``make`` run, every own check and view
check passed, and ``make`` ended with exit 0:

* ``make scan-check``: both phases on all 18 chains (12,441 flops, 335 to
  736 long), the second with 102 changes of each reset during the shift
  (541 s).
* ``make clock-check`` with the flow's SPEF: ``clk_core`` 343.2 ps insertion
  and 58.5 ps skew, ``clk_fab`` 285.6 and 52.5 ps.
* ``make vt-check``: 9.32% SLVT of 76,092 standard cells (7,088 SLVT, 68,997
  LVT, 7 RVT).
* ``make xcheck`` on the RTL and the synthesized netlist, ``make lanes4``
  (56,958 cells, 1,024-cycle iteration) and ``make flow-check``.
* The views: the LEF check, all 4,376 port arcs within 10 ps at SS, TT and
  FF, early and late (worst 1.03 ps), the hand-off constraints within 1 ps
  of the sign-off procedures in ``func`` and in ``shift`` but for the four
  listed reset-path arcs, and the stacked pair (``doc/views.rst``).

``runs/layout.png`` shows this database.

Not run on the release database: ``make xcheck`` on the routed netlist (it
runs on the RTL and the synthesized netlist), and the flow again from an
empty ``build/`` at ``741f660``.
