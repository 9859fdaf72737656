Runs ``ct15r`` and ``ct15``: ground rail, scan port buffers and repair margins
===============================================================================

These two runs take the sign-off misses of ``ct13`` at their causes. Both
start from the frozen synthesis and the flow of ``ct14`` (output buffers at
their pins), with these changes:

* The core no longer fills the die. The bottom row's ground rail of ``ct13``
  lay on the die's south edge, half outside it, and pdngen put no via on it
  in the SRAM channels and the corridor, so 231 pins had no ground.
* M8 and M9 straps at 10.8 um instead of 21.6 um, for the 3.03% drop on VDD.
* Every scan input gets a port buffer at its pin when the chains are
  stitched. The flow buffers ports before global placement, when the scan
  inputs are still unread, so four chains started at a bare port in ``ct13``.
* ``repair_design`` keeps a 20% slew and 10% capacitance margin in every
  stage, the repair after the tree a 20 ps setup margin, and a hook after
  the flow's repair at global route runs ``repair_design`` once more, since
  the gate clones and hold buffers of the timing repair that follows the
  flow's own slew repair were never checked for slew.
* A new stage, ``flow-eco``, repairs setup on the routed database by
  threshold-voltage swaps on extracted parasitics (below).

``ct15r``: SRAM pins off the tracks
-----------------------------------

The first run inset the core by two rows (0.54 um) at both edges. Its
placed database passed ``check_power_grid`` on both nets, global routing
ended with no overflow, and detailed routing stopped after 13 minutes, 20% of
its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net ch0_sram_read_data\[7\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
   Failed to find a path between pin u_sram_ch0.u_macro/wd_in[56] and source aps:
   Error: detail_route.tcl, 54 DRT-0255

All 33 such errors were on SRAM pins of CH0, CH2 and RS23, or on nets that
end there. The SRAMs sit on the core's south edge, and the M4 tracks run at
12 nm + k x 48 nm from the die's origin. The SRAM's pins are centred on that
grid when the macro's origin is a multiple of 48 nm, and 540 nm is not
(11.25 pitches), so every M4 pin lay a quarter pitch off its track.

The fix is a south inset of 2.16 um, eight rows and 45 M4 pitches. The north
inset stays at two rows. On ``ct15``'s floorplan the first read-data pin of
CH0 is centred at y = 2,220 nm, on track 46.

``ct15``: routed with the fixes
-------------------------------

.. list-table:: Stages of ``ct15`` (flow reports; setup and hold at the
   repair's own parasitics, before the margins are taken off)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Other
   * - clock tree and repair
     - 14.3 min
     - +20.0 ps (placement estimate)
     - +9.8 ps
     - 8,154 hold buffers
   * - global route and repair
     - 27.0 min
     - +14.5 ps (global-route estimate)
     - +9.3 ps
     - 0 overflow, 28.65% of tracks; 0 slew violations after the hook
   * - detailed route
     - 97.2 min on 14 threads
     - -
     - -
     - 0 violations after 8 passes, 35 GB peak
   * - ECO, before
     - 4 min
     - -5.4 ps, 12 endpoints
     - -7.7 ps, 33 endpoints
     - 25 slew violations (own extraction)
   * - ECO, after
     -
     - +10.6 ps
     - -7.7 ps
     - 15 cells swapped from LVT to SLVT

The router's passes fell from 36,738 violations after the first to 7,171,
6,062, 346, 59, 22, 22 and 0, the same course as ``ct13``. The placed
database passed ``check_power_grid`` on VDD and VSS.

The setup ECO (``flow/eco.tcl``) extracts the routed wires, reads them for
both corners and runs ``repair_timing`` with threshold swaps only, since the
LVT and SLVT flavours of a cell share footprint and pins. Wider moves were
tried first on the routed stock ``gcd`` design of the platform: any move that
inserts a buffer stopped with RSZ-0074 (the resizer found no global route for
some nets of the routed database), pin swaps crashed in the global router's
callback, and an incremental detailed route of the touched nets broke the
connectivity of untouched ones (DRT-0206). The first ECO on ``ct15`` crashed
the same way on its first swap::

   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin

With the global router's incremental mode started ahead of the repair, the
swaps went through, but the router stripped the wires of every net on a
swapped cell. A whole sign-off run on that database found 46 open nets
(``lvs``, ``parasitics``) and was stopped. The ECO now chooses the swaps in
the session that holds the extracted parasitics, and applies them to a
second copy of the routed database that no router watches. It counts the
nets without wires before and after (0 and 0 on ``ct15``) and stops if they
differ.

Hold and slew therefore cannot be repaired on the routed database by this
flow. The hold misses of the extraction are at FF, on a register-block input
(``u_regs.iti_byte[5].value[6]/D``, -7.7 ps) and on a bank port's held
address (-4.4 ps); the hold repair at global route had left them +9.3 ps by
its own estimate.

Sign-off of ``ct15``
--------------------

``signoff run signoff/balalaika_tgr.toml -j 13 -D variant=ct15 --record``
took 33 minutes::

   figures: ... cell_area_um2=11442 wire_length_um=8.3517e+05 power_mw=124.35 period_ns=0.941 setup_slack_ns=0.010628 hold_slack_ns=-0.006313 ...
   SIGNOFF FAIL balalaika_tgr (not signed off): 23 passed; failed: grid, ir, lvs, slack, electrical

Grid, IR, LVS and the port buffers failed only because their pending rows
from ``ct13`` no longer had a miss under them, and setup likewise. Those
rows are gone from ``signoff/pending``, so the next run on this database
reports the rest as open.

.. list-table:: ``ct13`` against ``ct15``, whole sign-off runs
   :header-rows: 1

   * - Item
     - ``ct13``
     - ``ct15``
   * - setup, SS
     - -21.7 ps, 78 endpoints
     - +10.6 ps
   * - hold
     - -2.0 ps (SS), -3.4 ps (FF) on scan inputs
     - met at SS and TT; -6.3 ps at FF, 24 endpoints, 71.7 ps in all
   * - slew over 320 ps (SS / TT / FF)
     - 161 pins at SS, worst 543.7 ps
     - 19 / 18 / 24 pins, worst 341.6 ps at FF
   * - ground grid, LVS
     - VSS cut off at the bottom row (231 pins)
     - pass
   * - IR drop
     - VDD 3.03%, VSS not computed
     - 2.75% (19.2 mV)
   * - port buffers
     - 4 scan inputs without one
     - pass
   * - parasitics
     - pass
     - pass (46 open nets in the stopped run with the first ECO)
   * - power, wire
     - 123.5 mW, 820,437 um
     - 124.35 mW, 835,170 um

The hold misses at FF start at register-block inputs (``ahb_hwdata`` to
``iti_byte``) and at bank ports' held addresses. The slew misses are the SE
pins of clock-gate clones, which ``flow/cts.tcl`` adds after the scan-enable
tree of ``flow/scan_stitch.tcl`` is built. Neither can be mended by the
threshold-swap ECO, and both stay in ``signoff/pending``.

Beside the run, on the same database: ``make scan-check`` passes on all 18
chains, ``make clock-check`` with the flow's SPEF gives 344.4 / 56.4 ps
(``clk_core``) and 291.1 / 51.7 ps (``clk_fab``), ``make vt-check`` 10.4%
SLVT, and ``make flow-check`` passes. The layout picture
(``runs/layout.png``) shows this database. The views were made again on it;
their figures are in ``doc/views.rst`` where that run finished before this
record.

Not run on ``ct15``: ``make lanes4`` and ``make xcheck`` on the routed
netlist (xcheck ran on the synthesized netlist of this synthesis).
