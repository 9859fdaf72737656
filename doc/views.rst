Hand-off views
==============

``balalaika_tgr`` reaches chip integration as a LEF abstract, a late and an
early Liberty timing model at each corner, its netlist, SPEF and GDS, and
constraints for each mode and corner that need no tool beyond OpenSTA.
``make views`` writes them to ``build/views/out`` from one database of the
flow:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``balalaika_tgr.lef``
     - outline, pins, and every layer the block uses blocked over its area
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``balalaika_tgr_SS_late.lib``, ``_TT_late.lib``, ``_FF_late.lib``
     - port timing at one corner, latest clock to output (for setup)
     - ``write_timing_model``, one corner per session
   * - ``balalaika_tgr_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same with the earliest clock to output (for hold)
     - the late model of the same session, outputs moved to their earliest
       arrival
   * - ``balalaika_tgr.v``
     - netlist without fill, taps and decaps
     - the flow's ``6_final.v``, else ``write_verilog`` on the database
   * - ``balalaika_tgr_func_SS.sdc`` and so on, for ``func`` and ``shift``
       at SS, TT and FF
     - the block's constraints with every port delay as a plain number
     - ``constraints/``, read on the routed block
   * - ``balalaika_tgr.spef``, ``balalaika_tgr.gds``
     - parasitics and layout of the routed block
     - copies of the flow's, present only when the database is routed

The database is ``6_final.odb`` of the run named by ``FLOW_VARIANT``
(``base`` by default) when it exists, and ``4_cts.odb`` otherwise, in which
case the wires are estimated from placement and no constraints are written.
``VIEWS_DB`` and ``VIEWS_SPEF`` select another database and SPEF, and
``VIEWS_DIR`` another build folder. The figures on this page come from
routed runs with the flow's SPEF, each table naming its run: the release
run from ``make signoff-record`` at commit ``741f660``
(``runs/11_release.rst``), and ``ct15`` from ``make views views-compare
views-stack FLOW_VARIANT=ct15``.

Every session that reads the block loads the kit's RVT, LVT and SLVT
libraries of its corner, with the dates that sign-off uses, and the SRAM's
typical view, which serves every corner. The block itself has LVT and SLVT
cells only. The kit's clock gate is read from a copy without the condition
on its falling-only arc, as sign-off reads it. With that condition, a gate
held open by ``scan_enable`` passes no rising edge in OpenSTA, and the
registers behind it go untimed in shift mode.

Liberty models
--------------

Each pair of models is written in its own OpenROAD session that loads only
that corner's libraries. With several corners loaded, ``write_timing_model``
takes the latest clock-to-output delay of them all, so a fast model would
carry the slow delays and hide hold problems at the top.

A model holds, for every input, a setup and a hold constraint against its
clock pin, and for every output a clock-to-output delay and transition
against output load. The clock pins carry the block's clock insertion delay
as clock tree path arcs (at SS, for the rising edge, 263 to 333 ps on
``clk_core`` and 219 to 280 ps on ``clk_fab``). The resets have a setup arc
only. ``ahb_htrans[0]`` drives nothing, and ``scan_enable`` and
``test_mode`` are held low in the functional constraints, so these three
have no arcs.

``write_timing_model`` keeps only the latest arrival of each output. At SS
the earliest flat arrival is 14 to 26 ps sooner on the crossing, result,
interrupt and scan outputs, and 360 to 499 ps sooner on the AHB outputs,
whose read multiplexer has short paths. A hold check at the top on that
model alone would be optimistic by as much. The early model is therefore the
late one with each output's rise and fall delay tables moved down by the
difference between the output's latest and earliest arrival, taken in the
same session, with the same loads and without derates. The setup and hold
constraints are already exact, and the same in both models.

A top reads the two models of a corner as the maximum and minimum library of
that corner, so that setup paths take the late delays and hold paths the
early ones::

   read_liberty -max balalaika_tgr_SS_late.lib
   read_liberty -min balalaika_tgr_SS_early.lib

A top that times setup and hold in separate sessions reads the late model
for setup and the early model for hold. The libraries are named
``balalaika_tgr_SS_late`` and ``balalaika_tgr_SS_early``, and both hold the
cell ``balalaika_tgr`` with the same pins and arcs. OpenSTA was seen to take
the early delays on hold paths this way: the comparison below reads the
models so, and a late model in the early one's place fails it.

The models are made from a copy of ``constraints/func.sdc`` whose
``common.sdc`` has no ``set_driving_cell``. The command removes port delays,
output loads and derates while it works, but keeps the driving cells. The
delay of the clock port's driving cell into the 26 fF clock net would then
be part of every arc, and the top adds its own driver again. The models
therefore carry no on-chip variation, and their arcs count from the clock
pin with an ideal input edge.

Each output table is formed from the flat delay at the block's own port
load, less the driver's delay into the whole port wire as if it were lumped
at the driver, plus the driver's delay into the new load. On a long port
wire the lumped delay is much larger than the shielded one that the flat
delay contains, and the table comes out short (by 26 ps at SS on the 272 um
scan output wires of run ``base``). The flow therefore moves every output
buffer that lies more than 10 um from its pin to the pin before the clock
tree (``flow/cts.tcl``).

Comparison with flat STA
------------------------

``make views-compare`` times every port arc at each corner twice: on the flat
block, and on a netlist that holds one instance of the block read with both
models, as above. The models' netlist reads the constraints that the flat
session wrote, so both see the same clocks, port delays and exceptions, no
derates, an ideal input edge and, on each output, the point of the model's
load table nearest the 5 fF budget (5.76 fF, and 11.52 fF on
``image_out_last``, whose table starts there). The reset bounds become
ordinary setup checks, as the models' reset arcs are. The difference of the
two slacks at a port is then the difference between the model's figure and
the flat one. It is counted positive where the model is pessimistic. The
check fails if any setup, hold, late or early clock-to-output arc differs by
more than 10 ps or is timed on one side only.

.. list-table:: Models against flat STA, release run with its SPEF
   (worst difference in ps, and its arc)
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - TT
     - FF
   * - setup constraint
     - 1,048
     - 0.00
     - 0.00
     - 0.00
   * - hold constraint
     - 1,044
     - 0.00
     - 0.00
     - 0.00
   * - clock to output, late
     - 1,142
     - -1.01 (``image_out_last``)
     - -1.00 (``image_out_last``)
     - -1.03 (``image_out_last``)
   * - clock to output, early
     - 1,142
     - +0.99 (``image_out_last``)
     - +0.99 (``image_out_last``)
     - +1.02 (``image_out_last``)

All 4,376 arcs lie within 10 ps at every corner, as they did on ``ct16``
(worst 1.09 ps) and ``ct15`` (worst 1.11 ps, on ``scan_out[16]``).

The check was seen to fail on a damaged early model.
``tests/cases/views/bad_model.py`` writes an early model that is the late one
under the early name, which is what a single model hands to a hold check.
With it in place of the FF early model::

   python3 tests/cases/views/bad_model.py build/views/out/balalaika_tgr_FF_late.lib build/views/bad/early_FF.lib
   VIEWS_LATE_LIB=build/views/out/balalaika_tgr_FF_late.lib VIEWS_EARLY_LIB=build/views/bad/early_FF.lib \
     VIEWS_BOUNDARY=build/views/figures/boundary_FF.sdc VIEWS_NETLIST=build/views/bad/single_FF.v \
     VIEWS_FIGURES=build/views/bad/model_FF.txt sta -threads 4 -exit -no_splash scripts/views/model_figures.tcl
   python3 scripts/views/compare.py --corner FF --source "bad early model" --flat build/views/figures/flat_FF.txt \
     --model build/views/bad/model_FF.txt --out build/views/bad/compare_FF.txt

the comparison printed::

   arcs                       count  worst (ps)  worst arc
   setup constraint            1048       -0.00  ahb_hwdata[2] fall
   hold constraint             1044        0.00  dram_write_in[11] rise
   clock to output, late       1142       -1.06  scan_out[16] rise
   clock to output, early      1142     -323.23  ahb_hrdata[3] fall
   ...
   VIEWS COMPARE FAIL FF: 1031 arcs beyond 10 ps, 0 on one side only, 4376 compared

Stacked instances
-----------------

``make views-stack`` times two instances of the block, one above the other,
with the SS and with the FF models, each corner's late model for setup and
early model for hold. Its netlist joins the lower instance's north outputs
(``image_out_*``, ``dram_write_out``) to the upper instance's south inputs
(``image_in_*``, ``dram_write_in``), 452 nets in all, and leaves the other
pins open. Nothing is added beside the models: no margin, no derate and no
allowance for the early arrival.

Each crossing net is a straight wire across the 10 um channel, one pi
section, with the platform's per-micron values (``setRC.tcl``). Setup takes
it on M5 and hold on M7, the slower and the faster of the two pin layers:

.. list-table:: Channel wire, 10 um
   :header-rows: 1

   * - Layer
     - Used for
     - Resistance
     - Capacitance
   * - M5
     - setup
     - 0.0193 kohm/um, 0.193 kohm
     - 0.1716 fF/um, 1.716 fF
   * - M7
     - hold
     - 0.0125 kohm/um, 0.125 kohm
     - 0.1470 fF/um, 1.470 fF

The wire itself adds 0.2 ps on either layer. Both clocks reach the clock
pins of both instances at 0 ps, with the uncertainties of the block's
constraints
(28 and 56 ps for setup, 8 ps for hold). The clocks are propagated over the
top's wires, which have no delay. On an ideal clock OpenSTA would instead
put the registers inside each model at the ideal time and move the clock pin
by the model's clock tree path, the minimum for one instance and the maximum
for the other, which makes the crossing optimistic by the spread of the
block's clock tree.

.. list-table:: Two stacked instances, release run models (worst slack in ps)
   :header-rows: 1

   * - Corner
     - Crossing
     - Clock
     - Bits
     - Setup
     - Hold
   * - SS
     - broadcast
     - ``clk_core``
     - 132
     - 447.7
     - 256.3
   * - SS
     - DRAM bus
     - ``clk_fab``
     - 320
     - 1,486.9
     - 156.0
   * - FF
     - broadcast
     - ``clk_core``
     - 132
     - 667.7
     - 131.9
   * - FF
     - DRAM bus
     - ``clk_fab``
     - 320
     - 1,620.7
     - 79.6

Both crossings meet setup and hold at both corners. The hold slack is the
clock skew that the top may leave between neighbouring instances with the
upper one later: 131.9 ps on ``clk_core`` and 79.6 ps on ``clk_fab``, both
at FF, less whatever on-chip variation the top assigns to these paths. The
setup slack bounds the skew the other way (447.7 ps and 1,486.9 ps at SS).
The check fails on a negative slack or on a south input without a path.

Hand-off constraints
--------------------

The block's constraints place every port budget at the mean clock arrival
of the registers: ``func.sdc`` sources the sign-off procedures, and each
``set_input_delay`` and ``set_output_delay`` names its clock through
``at_mean_arrival``. On a routed block that is the clock with a
``-reference_pin``, the clock pin of the register whose arrival is nearest
the mean arrival of all the clock's registers at the session's corner.
OpenSTA then
counts each delay from that pin's own clock arrival, the late one for
``-max`` and the early one for ``-min``, on outputs as on inputs.

The hand-off constraints are the text of ``constraints/`` with
``common.sdc`` in its place, the clocks propagated, and each such delay
written as a plain number with the reference register's arrival folded in.
An input delay becomes the budget plus the arrival, and an output delay the
budget less the arrival. A delay without ``-max`` or ``-min`` becomes one of
each. For example, at SS in ``func``:

.. list-table:: Reference registers and arrivals, ``ct15`` (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Early
     - Late
   * - SS
     - ``clk_core``
     - 283.690
     - 331.681
   * - SS
     - ``clk_fab``
     - 241.342
     - 284.587
   * - TT
     - ``clk_core``
     - 226.333
     - 264.648
   * - TT
     - ``clk_fab``
     - 195.942
     - 230.406
   * - FF
     - ``clk_core``
     - 196.778
     - 230.044
   * - FF
     - ``clk_fab``
     - 172.853
     - 202.374

The register is the same in both modes. At SS the broadcast input's budget
of 490 ps becomes ``set_input_delay -clock clk_core -max 821.681`` (490 +
331.681) and ``-min 283.690`` (0 + 283.690), and the broadcast output's
470 ps becomes ``set_output_delay -clock clk_core -max 138.319`` (470 -
331.681) and ``-min -283.690``. Each file names its registers and arrivals
in a comment.

``make views-sdc-check`` (run by ``views-compare``) reads, for each mode and
corner, the hand-off netlist, SPEF and constraints in a plain ``sta``
session, in which the sign-off procedures are not defined, and compares
every port slack with those of an OpenROAD session that read
``constraints/`` with the procedures on the same block. It fails on any
difference over 1 ps or any port timed on one side only, except on the
shift-mode arcs listed with their reason in ``scripts/views/sdc_known.txt``
(below), which it prints apart.

.. list-table:: Hand-off constraints against the sign-off procedures,
   release run, 4,376 port slacks in each case (worst difference in ps)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - within 1 ps, pass
     - within 1 ps, pass
     - within 1 ps, pass
   * - ``shift``
     - -279.07 (``rst_fab_n``), pass with 4 arcs explained
     - -224.92 (``rst_fab_n``), pass with 4 arcs explained
     - -197.17 (``rst_fab_n``), pass with 4 arcs explained

In ``func`` every port slack agrees within 1 ps at every corner (on
``ct15`` they agreed to the last digit). In ``shift`` all agree except four:
``rst_fab_n``, rising and falling, and, at up to 29.9 ps, ``ahb_hreadyout``
and ``ahb_hresp``. With ``test_mode`` high the
reset acts on the register block directly, so a path runs from
``rst_fab_n`` through logic to both AHB outputs, under the reset's
``set_max_delay -ignore_clock_latency``. On that path OpenSTA keeps the
reference register's clock arrival in the input delay but drops it from the
output delay, while the plain numbers keep both, and they cancel on a path
from port to port. The sign-off reading is therefore pessimistic on that
path by the ``clk_fab`` arrival, with about 8.4 ns of slack left either way.
Plain numbers cannot repeat that reading, so these arcs (setup of
``rst_fab_n``, late arrival at ``ahb_hreadyout`` and ``ahb_hresp``) are
listed in ``scripts/views/sdc_known.txt``. The check prints them under their
own heading and still fails on any other arc. On ``ct15`` the same arcs
differed by up to -284.59 ps (``rst_fab_n`` at SS) and 42.7 ps.

Note that the plain numbers hold for this layout only, and for the corner in
the file's name. A new routed run needs new hand-off constraints.

LEF abstract check
------------------

``make views-lef-check``, which ``make views`` runs last, reads the abstract
and fails unless every pass-through bit (``dram_write_in[i]`` and
``dram_write_out[i]``, ``image_in_*`` and ``image_out_*``) has one pin on
the south edge and one on the north edge at the same x, both on M5 or both
on M7, the supply pins have shapes on M9 only, and M1 to M7 each carry an
obstruction over the whole outline. On ``ct15`` it printed::

   LEF abstract build/views/out/balalaika_tgr.lef: balalaika_tgr, 257.58 x 171.72 um, 1102 pins
     452 pass-through bits, each to have its south and north pin at one x on M5 or M7
     supply pins VDD, VSS, 48 shapes to lie on M9
     obstructions to cover the whole block on M1, M2, M3, M4, M5, M6, M7
   VIEWS LEF CHECK PASS

It was seen to fail on a damaged copy that ``tests/cases/views/bad_lef.py``
writes from the good abstract, with one north output moved by one M5 track,
one on M6, a ``VDD`` strap on M8 and no M4 obstruction::

   python3 tests/cases/views/bad_lef.py build/views/out/balalaika_tgr.lef build/views/bad/balalaika_tgr.lef
   python3 scripts/views/lef_check.py build/views/bad/balalaika_tgr.lef

   dram_write_out[0] is on M6, not on M5 or M7
   dram_write_in[0] is on M7 and dram_write_out[0] on M6
   image_in_data[5] at x 218.640 and image_out_data[5] at x 218.784
   supply pin VDD has shapes on M8
   no obstruction on M4 over the whole block
   VIEWS LEF CHECK FAIL: 5 errors

Running the views
-----------------

``scripts/views.mk`` is included by the top Makefile:

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Time on ``ct15``
   * - ``views``
     - three model sessions, the abstract, six constraint sessions, the
       copies, then ``views-lef-check``
     - 13 min
   * - ``views-compare``
     - one flat and one model session per corner, then
       ``build/views/compare_SS.txt``, ``_TT.txt`` and ``_FF.txt``, then
       ``views-sdc-check``
     - 4 min, then ``views-sdc-check``
   * - ``views-sdc-check``
     - one plain ``sta`` session per mode and corner, then
       ``build/views/sdc_check_func_SS.txt`` and so on
     - 6 min
   * - ``views-stack``
     - ``build/views/stack_SS.txt`` and ``stack_FF.txt``, with the worst
       path of each kind
     - 5 s

Every session runs on four threads, one at a time also under ``make -j``, and
keeps its log in ``build/views/logs``. A target fails when an input is
missing, a tool stops with an error or times out, or a session does not
print its closing line. ``views-compare`` prints every corner before it
fails.

Open points
-----------

* The models carry no on-chip variation. The stacked check shows the slack
  that is left for it and for clock skew at the top.
* ``VDD`` and ``VSS`` appear in the models as plain input pins without arcs.
* In ``shift`` the hand-off constraints read the reset path to the AHB
  outputs up to 279 ps more optimistically than sign-off (release run), as described
  above. The check lists these arcs instead of failing on them.
* The routed release database holds 7 RVT cells, as ``ct16`` did, and every views session timed it.
  Before that run, the ``ct15`` netlist with
  its 17,192 ``BUFx2`` and ``INVx1`` cells changed to RVT was timed in the
  plain ``sta`` session at SS with the hand-off constraints, and gave all
  4,376 port slacks. The OpenROAD sessions stop on any cell without a
  Liberty view.
