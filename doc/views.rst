Hand-off views
==============

``balalaika_tgr`` reaches chip integration as a LEF abstract, a Liberty
timing model at each corner, its netlist and constraints, and, once routed,
its SPEF and GDS. ``make views`` writes them to ``build/views/out`` from one
database of the flow:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``balalaika_tgr.lef``
     - outline, pins, and every layer the block uses blocked over its area
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``balalaika_tgr_SS.lib``, ``balalaika_tgr_TT.lib``,
       ``balalaika_tgr_FF.lib``
     - port timing at one corner
     - ``write_timing_model``, one corner per session
   * - ``balalaika_tgr.v``
     - netlist without fill, taps and decaps
     - the flow's ``6_final.v``, else ``write_verilog`` on the database
   * - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - the block's constraints by mode
     - copies of ``constraints/``
   * - ``balalaika_tgr.spef``, ``balalaika_tgr.gds``
     - parasitics and layout of the routed block
     - copies of the flow's, present only when the database is routed

The database is ``6_final.odb`` of the run named by ``FLOW_VARIANT``
(``base`` by default) when it exists, and ``4_cts.odb`` otherwise, in which
case the wires are estimated from placement. ``VIEWS_DB`` and ``VIEWS_SPEF``
select another database and SPEF. The figures on this page come from
``4_cts.odb`` of runs ``ct14`` and ``base`` with placement parasitics, because
no routed database existed yet when they were made. They are estimates until the views
are made again from ``6_final.odb`` with its SPEF.

Note that ``func.sdc`` sources the sign-off procedures that place the port
budgets at the mean clock arrival, so it is read where ``signoff`` is
installed.

Liberty models
--------------

Each model is written in its own OpenROAD session that loads only that
corner's libraries: the kit's L and SL libraries at SS, TT or FF, and the
SRAM's typical view, which serves every corner. With several corners loaded,
``write_timing_model`` takes the latest clock-to-output delay of them all, so
a fast model would carry the slow delays and hide hold problems at the top.

A model holds, for every input, a setup and a hold constraint against its
clock pin, and for every output a clock-to-output delay and transition
against output load. The clock pins carry the block's clock insertion delay
as clock tree path arcs (in ``base`` at SS 257 to 444 ps on ``clk_core`` and 204 to
338 ps on ``clk_fab``). The resets have a setup arc only. ``ahb_htrans[0]``
drives nothing, and ``scan_enable`` and ``test_mode`` are held low in the
functional constraints, so these three have no arcs.

The models are made from a copy of ``constraints/func.sdc`` whose
``common.sdc`` has no ``set_driving_cell``. The command removes port delays,
output loads and derates while it works, but keeps the driving cells. The
delay of the clock port's driving cell into the 26 fF clock net would then be
part of every arc, and the top adds its own driver again. The models therefore carry
no on-chip variation, and their arcs count from the clock pin with an ideal
input edge.

The placement estimate builds a port's load into the estimated port wire and
ignores a later ``set_load``, so every session sets its output loads before
the wires are estimated. A SPEF written from the same estimate gives the
same flat figures to the last digit.

Comparison with flat STA
------------------------

``make views-compare`` times every port arc at each corner twice: on the flat
block, and on a netlist that holds one instance of the model. The model's
netlist reads the constraints that the flat session wrote, so both see the
same clocks, port delays and exceptions, no derates, an ideal input edge and,
on each output, the point of the model's load table nearest the 5 fF budget
(5.76 fF, and 11.52 fF on ``image_out_last``, whose table starts there). The
reset bounds become ordinary setup checks, as the model's reset arcs are.
The difference of the two slacks at a port is then the difference between
the model's figure and the flat one. It is counted positive where the model
is pessimistic. The check fails if any setup, hold or clock-to-output arc
differs by more than 10 ps or is timed on one side only.

.. list-table:: Model against flat STA, ``4_cts.odb`` with placement parasitics
   (worst difference in ps)
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - TT
     - FF
   * - setup constraint, ``ct14``
     - 1,048
     - 0.00
     - 0.00
     - 0.00
   * - hold constraint, ``ct14``
     - 1,044
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, ``ct14``
     - 1,142
     - -0.33 (``image_out_last``)
     - -0.45 (``result_tdata[28]``)
     - -0.49 (``result_tdata[28]``)
   * - clock to output, ``base``
     - 1,142
     - -26.2 (``scan_out[17]``)
     - -29.0 (``scan_out[17]``)
     - -30.6 (``scan_out[17]``)
   * - arcs beyond 10 ps, ``ct14`` / ``base``
     -
     - 0 / 17
     - 0 / 85
     - 0 / 145

Run ``ct14`` passes at every corner. Run ``base``, whose output buffers the
placer had left beside their drivers, failed at every corner.
Setup and hold constraints agree exactly. In ``base``, clock-to-output
delays agreed within 10 ps wherever the output's last driver sat near its
pin, and the model was optimistic wherever it did not. The error grew with
the length of the port wire, by about 1 ps for every 10 um at FF:

.. list-table:: Clock-to-output difference by port wire length (ps)
   :header-rows: 1

   * - Driver to pin
     - Arcs
     - SS
     - FF
   * - under 100 um
     - 884
     - -5.0 to 0.6
     - -8.2 to -0.1
   * - 100 to 140 um
     - 240
     - -9.4 to -4.4
     - -13.3 to -8.3
   * - 140 to 180 um
     - 8
     - -11.4 to -10.0
     - -16.0 to -14.2
   * - 220 to 280 um
     - 10
     - -26.2 to -19.5
     - -30.6 to -24.5

``write_timing_model`` forms each output table from the flat delay at the
block's own port load, less the driver's delay into the whole port wire as if
it were lumped at the driver, plus the driver's delay into the new load. On a
long wire the lumped delay is much larger than the shielded one that the flat
delay contains, so the table comes out short. The long port wires were those
of ``image_out_data`` (100 to 133 um from the output buffers beside the
broadcast stage at mid-height to the north edge) and of the scan outputs
(up to 272 um from the chain-end buffers to the west edge). The flow now
moves every output buffer that lies more than 10 um from its pin to the pin
before the clock tree (``flow/cts.tcl``, 168 buffers in ``ct14``), so the
long wire lies inside the block, ahead of the buffer, where the model's
clock-to-output delay includes it.

The model has one clock-to-output delay for each output edge, the late one,
and a hold check at the top uses it too. The flat early arrival is 11 to 39 ps
sooner on the crossing outputs, 18 to 38 ps sooner on the result stream and
``irq``, and up to 477 ps sooner on the AHB read outputs, whose read
multiplexer has short paths. These figures are printed as the early row of
each comparison but are not held to the limit. The stacked check below takes
them into account.

The check was seen to fail on a bad model. ``make views-compare
VIEWS_CORNERS=SS VIEWS_OUT=build/views/driving_cell
VIEWS_COMPARE=build/views/driving_cell VIEWS_MODEL_SDC=constraints/func.sdc``
makes the SS model with the driving cell left in and compares it with the
same flat figures. 3,218 of 3,234 arcs then differ by more than 10 ps:
clock-to-output delays by up to +56.9 ps, setup constraints by -50.6 ps and
hold constraints by +53.1 ps.

Stacked instances
-----------------

``make views-stack`` times two instances of the block, one above the other,
with the SS and with the FF model. Its netlist joins the lower instance's
north outputs (``image_out_*``, ``dram_write_out``) to the upper instance's
south inputs (``image_in_*``, ``dram_write_in``), 452 nets in all, and leaves
the other pins open. Each net carries the 10 um channel as a straight M5
wire, one pi section of 0.193 kohm and 1.716 fF from the kit's layer values.
M5 is the slower of the two pin layers. Both clocks reach the clock pins of
both instances at 0 ps, with the uncertainties of the block's constraints.
The SoC clock tree must balance the instances' clock pins to each other in
the same way.

The clocks are propagated over the top's wires, which have no delay. On an
ideal clock OpenSTA would instead put the registers inside each model at the
ideal time and move the clock pin by the model's clock tree path, the
minimum for one instance and the maximum for the other. That makes the
crossing optimistic by the spread of the block's clock tree, 187 ps on
``clk_core`` at SS in ``base``.

Because the models hold no early clock-to-output delay, each crossing bit's
hold slack is also given less the amount by which the flat early arrival at
its lower-instance output beats the model at the same corner. The check fails
on a negative slack or on a south input without a path.

.. list-table:: Two stacked instances, ``ct14`` ``4_cts.odb``, placement
   parasitics (worst slack in ps)
   :header-rows: 1

   * - Corner
     - Crossing
     - Clock
     - Bits
     - Setup
     - Hold
     - Hold less early
   * - SS
     - broadcast
     - ``clk_core``
     - 132
     - 403.6
     - 279.0
     - 254.9
   * - SS
     - DRAM bus
     - ``clk_fab``
     - 320
     - 1,466.5
     - 215.5
     - 190.6
   * - FF
     - broadcast
     - ``clk_core``
     - 132
     - 637.3
     - 153.5
     - 136.9
   * - FF
     - DRAM bus
     - ``clk_fab``
     - 320
     - 1,625.1
     - 122.5
     - 106.4

Both crossings pass at both corners. The models hold no on-chip variation.
5% of everything on the worst crossing path, both clock trees included, is
at most about 72 ps for setup at SS (broadcast) and 38 ps for hold at FF
(DRAM bus), which the slacks above cover. The check was seen to fail on a
copy of the FF model whose hold constraint on ``image_in_valid`` was raised
by 200 ps, with a hold slack of -28.4 ps on ``u_upper/image_in_valid``.

Running the views
-----------------

``scripts/views.mk`` is included by the top Makefile and has three targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Time
   * - ``views``
     - three model sessions, abstract and netlist
     - 4 min
   * - ``views-compare``
     - one flat and one model session per corner, then
       ``build/views/compare_SS.txt``, ``_TT.txt`` and ``_FF.txt``
     - 3 min
   * - ``views-stack``
     - ``build/views/stack_SS.txt`` and ``stack_FF.txt``, with the worst
       path of each kind
     - 10 s

Every session runs on four threads, one at a time also under ``make -j``, and
keeps its log in ``build/views/logs``. A target fails when an input is
missing, a tool stops with an error or times out, or a session does not
print its closing line. ``views-compare`` prints every corner before it
fails.

Open points
-----------

* The tables rest on ``4_cts.odb`` with placement parasitics. The views
  were made again from the routed run ``ct15`` with its SPEF: all 3,234
  arcs lie within 10 ps of flat STA at SS, TT and FF (worst clock-to-output
  1.1 ps, ``scan_out[16]``), and the stacked pair meets setup and hold
  (hold +258.2 and +175.2 ps at SS, +135.0 and +91.7 ps at FF on the
  broadcast and the DRAM bus). The tables above have not been redrawn
  from that run.
* The models carry no early clock-to-output delay and no on-chip variation.
  The stacked check allows for the first and estimates the second.
* ``VDD`` and ``VSS`` appear in the models as plain input pins without arcs.
