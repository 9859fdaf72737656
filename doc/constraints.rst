Timing constraints and exceptions
=================================

``balalaika_tgr`` is timed in two modes. ``constraints/func.sdc`` and
``constraints/shift.sdc`` set the clock periods and hold the test inputs, and
both source ``constraints/common.sdc``, which holds the clocks, uncertainty,
derates, port budgets and every path exception. Sign-off reads each mode at
SS, TT and FF on the routed database with extracted parasitics. The clock and
port figures are derived in :doc:`specification`. This page lists the
exceptions, the endpoints that each one covers and the reason it is true, and
the derates of the SRAM.

Sign-off counts 12 exceptions. Eight are the path exceptions of
``common.sdc``, which apply in both modes, and four are the
``set_case_analysis`` lines of the two mode files. On the routed run ``ct15``
they cover 5,628 endpoints, 438 in ``func`` and 5,190 in ``shift``, against
56,712 timed endpoints in the two modes together. The count adds up the
endpoints of each exception, so a pin under a ``set_max_delay`` and under the
hold false path beside it counts twice. As distinct pins, 219 endpoints are
excepted in ``func`` and 2,380 in ``shift``.

The per-exception counts are those of sign-off's exception audit. We found
the endpoint groups by the same search in OpenSTA on the routed ``ct15``
database, with the SS libraries and the SDC read the way sign-off reads them:
each exception's ``-from`` and ``-to`` searched with the delay limits in
place and the false paths not yet applied. Every count agreed with the audit.

.. list-table:: Exceptions and excepted endpoints, run ``ct15``
   :header-rows: 1

   * - Line
     - Exception
     - ``func``
     - ``shift``
   * - ``common.sdc:84``
     - ``set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period``
     - 2
     - 2,018
   * - ``common.sdc:85``
     - ``set_false_path -hold -from [get_ports rst_core_n]``
     - 2
     - 2,018
   * - ``common.sdc:86``
     - ``set_max_delay -ignore_clock_latency -from [get_ports rst_fab_n] $fab_period``
     - 2
     - 362
   * - ``common.sdc:87``
     - ``set_false_path -hold -from [get_ports rst_fab_n]``
     - 2
     - 362
   * - ``common.sdc:93``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] $core_period``
     - 203
     - 203
   * - ``common.sdc:94``
     - ``set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]``
     - 203
     - 203
   * - ``common.sdc:95``
     - ``set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] $fab_period``
     - 12
     - 12
   * - ``common.sdc:96``
     - ``set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]``
     - 12
     - 12
   * - ``func.sdc:7``, ``func.sdc:8``
     - ``set_case_analysis 0`` on ``scan_enable`` and on ``test_mode``
     - 0
     -
   * - ``shift.sdc:7``, ``shift.sdc:8``
     - ``set_case_analysis 1`` on ``scan_enable`` and on ``test_mode``
     -
     - 0
   * - 
     - Total
     - 438
     - 5,190

The bounds are one period of the capturing clock, so 941 ps or 1.876 ns in
``func`` and 10 ns in ``shift``. In ``shift`` the endpoints of the crossing
exceptions are all among those of the reset exceptions. The line numbers are
those of release 1.0's ``common.sdc``.

Reset ports
-----------

``rst_core_n`` and ``rst_fab_n`` carry an input delay of 0 on their own
clock, so that the bound has a clock to refer to, and the bound then replaces
the setup check. Hold from both ports is cut. The search therefore treats
them as paths inside one clock, although the resets are asynchronous.

.. list-table:: Endpoints of the reset exceptions (each hold false path covers the same pins as the bound on its port)
   :header-rows: 1

   * - Port
     - Mode
     - Endpoints
     - Groups
   * - ``rst_core_n``
     - ``func``
     - 2
     - ``u_reset_core.first_stage/D``, and the test-mode input of the reset
       select behind it (a NOR2, ``_097794_/A`` in ``ct15``), where
       ``test_mode = 0`` stops the path
   * - ``rst_core_n``
     - ``shift``
     - 2,018
     - ENA of all 1,539 ``clk_core`` clock gates (115 gates of
       ``tgr_clock_gate`` and 1,424 copies made by the clock-tree script).
       D of 479 registers with a synchronous reset: ``u_config`` 201,
       ``u_sequencer`` 160, lanes 32 (``s_valid``, ``b_valid``,
       ``transport.valid``, ``check_fail``), bank ports 30,
       ``u_result_stream`` 27, ``u_loader`` 14, event ports 12,
       ``u_irq_sync`` 2 and ``u_reset_core.first_stage``
   * - ``rst_fab_n``
     - ``func``
     - 2
     - ``u_reset_fab.first_stage/D``, and the test-mode input of the reset
       select (``_092635_/B``)
   * - ``rst_fab_n``
     - ``shift``
     - 362
     - D of 324 ``u_regs`` registers (``iti_byte[*].value`` 256, ``done_count``
       and ``drop_count`` 32, the synchronizers, status and control
       registers), ENA of the 35 ``u_regs`` clock gates, the outputs
       ``ahb_hreadyout`` and ``ahb_hresp``, and ``u_reset_fab.first_stage/D``

In ``func`` each port reaches only the first flip-flop of its
``tgr_reset_sync`` and the test-mode input of the select behind it, which
``test_mode = 0`` holds off. The reset comes from outside at any time, so
the clock named by its input delay says nothing about when it changes. If
the release falls inside the first flip-flop's window, that flip-flop
resolves it a cycle early or late, and the two stages behind it absorb this,
so hold does not apply. The bound keeps the wire from the pin to the
synchronizer within one cycle. Sign-off asks every asynchronous input for
such a bound in place of a port budget.

In ``shift``, ``test_mode = 1`` lets each reset port act on the logic
directly, so the search reaches every synchronously reset register and every
clock gate enable of its domain. None of these pins is sampled while
shifting. With ``scan_enable = 1`` every flip-flop, all of them mux-D scan
flip-flops, loads its scan input instead of D, and every clock gate is held
open through its SE pin, which is ``scan_enable`` at every instance of
``tgr_clock_gate`` and at every copy. The two AHB outputs are not observed
during shift. Neither the bound nor hold matters on these pins in
``shift``, and the bound of one 10 ns period stays only because sign-off
wants one on every input.

Proof. In ``func`` the sign-off crossings check confirms the structure: its
entries ``reset/rst_core_n`` and ``reset/rst_fab_n`` (scheme ``reset`` in
``signoff/balalaika_tgr.toml``) each find one crossing, into
``u_reset_core.first_stage`` and ``u_reset_fab.first_stage``, and pass on
``ct15``. The bench runs ``reset_core`` and ``reset_fab`` apply each reset
alone in mid-traffic and check the ports afterwards, which covers the
function of the synchronized reset but not its timing. In ``shift`` the
check is the second phase of the scan shift simulation
(``scripts/scan_shift_tb.v``, run by ``make scan-check``), which asserts and
releases both reset ports on and near the rising edges of both clocks while
every chain shifts, and fails with the chain and bit of any ``scan_out`` bit
that differs from the shifted sequence. It passes on ``ct15``. The crossings
check does not search the shift mode. The argument above rests on the RTL
and on the netlist having only scan flip-flops (12,441 in ``ct15``).

Clock crossings
---------------

``clk_core`` and ``clk_fab`` are asynchronous, so hold is cut between them
in both directions and setup is replaced by a bound of one period of the
capturing clock. These are paths between two clocks, not inside one.

.. list-table:: Endpoints of the crossing exceptions (the same in both modes)
   :header-rows: 1

   * - Direction
     - Endpoints
     - Groups
     - Scheme
   * - ``clk_fab`` to ``clk_core``
     - 198
     - ``u_config.iti[*]`` (192), ``u_config.limit_m1[*]`` (4),
       ``u_config.tag[*]`` (2), loaded from ``u_regs.iti_byte[*].value``,
       ``u_regs.limit_m1`` and ``u_regs.tag``
     - qualified by ARM
   * - ``clk_fab`` to ``clk_core``
     - 5
     - ``u_config.arm_sync.first_stage``,
       ``u_event_done.ack_sync.first_stage``,
       ``u_event_drop.ack_sync.first_stage``,
       ``u_event_recovered.ack_sync.first_stage``,
       ``u_irq_sync.first_stage``
     - two-flop synchronizer
   * - ``clk_core`` to ``clk_fab``
     - 6
     - ``u_regs.last_iterations[*]`` (5) and ``u_regs.last_converged``,
       loaded from ``u_sequencer``
     - qualified by the recovered request
   * - ``clk_core`` to ``clk_fab``
     - 6
     - ``u_regs.level_sync.first_stage[2:0]`` (ARMED, BUSY and the core's
       view of ARM), ``u_regs.event_sync.first_stage[2:0]`` (event requests)
     - two-flop synchronizer

A synchronizer's first stage may go metastable and its second stage resolves
it, so hold has no meaning there. The qualified data are stable whenever they
are captured. The configuration registers can be written only while ARM is
clear, the core has reported ARM clear and the core is idle, and the core
copies them only after its synchronized ARM is set, at least two ``clk_core``
cycles after ARM was written. The core holds the data of ``LAST_RESULT``
across the recovered request as the specification's Configuration crossing
describes, and ``clk_fab`` takes it when the synchronized request arrives, two
``clk_fab`` cycles or more after the request rises. A bound of one capture
period keeps every bit within one cycle of the others, which is shorter than
the two-stage delay of the qualifying signal.

The sign-off crossings check lists all 215 of these crossings under its
entries ``synchroniser/u_config.arm_sync.second_stage`` (11),
``qualified/u_regs.tag`` (198) and ``qualified/u_sequencer.last_iterations``
(6), and passes on ``ct15``. That check looks at structure only. The
stability of the qualified data is exercised by the bench runs
``arm_config`` (configuration writes refused while ARM is set, while the
core is busy and right after ARM is cleared) and ``ahb``, and by the check
of ``LAST_RESULT`` after every tile in every run.

SRAM derates
------------

Every cell and net delay is derated by 5% (0.95 early, 1.05 late). The SRAM
has only a typical Liberty view, so ``common.sdc`` gives
``fakeram_256x128`` twice that on its delays, with ``set_timing_derate
-early 0.90`` and ``-late 1.10 -cell_delay``. OpenSTA applies
``-cell_delay`` to delay arcs only, so the constraints also set
``set_timing_derate -early 1.10 -cell_check`` and ``-late 1.10
-cell_check`` on the same cells. The setup and hold times of the SRAM pins
are then 10% larger at every corner (55 ps hold instead of 50 ps). Release
1.0 has the delay derate only, and its SRAM checks stay at their typical
values.

Mode settings
-------------

In ``func`` the SoC holds ``scan_enable`` and ``test_mode`` low (see
:doc:`integration`), and in ``shift`` the tester holds both high for the whole
shift. Sign-off counts these four lines as exceptions, but they cover no
endpoint in its count. The equivalence check compares the netlists with both
inputs at 0, and the scan shift simulation drives both at 1.

Not covered
-----------

No mode times a capture cycle, with ``test_mode = 1`` and
``scan_enable = 0``, in which the reset ports act directly on the 2,380 pins
above. The requirements name only the functional and shift modes.
