Integration notes
=================

``balalaika_tgr`` is delivered as a hard macro that the SoC places four times
in one column, two instances per actuator. This page lists what the chip
level must provide and what it can rely on. Port timing and register
behaviour are in :doc:`interface`, the sizes behind the figures are in
:doc:`specification`, and the hand-off files and their checks are in
:doc:`views`. Figures come from the release run (commit ``741f660``,
``runs/11_release.rst``), except the pin and chain tables, which were read
on ``ct15``. The two runs share their floorplan, placement and scan chains,
since the release run rebuilt them from the same files. The delivered design,
release 1.0.1 (ECO 2), keeps release 1.0's outline, pins and supply straps
and is laid out again inside them, so the figures on this page are those of
release 1.0.

The column of four
------------------

Instances are placed one above the other with a 10 um channel between them,
all in the same orientation (R0). The DRAM write bus and the broadcast enter
each instance on its south edge and leave on its north edge at the same x,
so the outputs of one instance face the inputs of the next across the
channel and are joined by straight vertical wires.

.. list-table:: Pass-through pins (``ct15``, x from the block's west edge)
   :header-rows: 1

   * - Bus
     - Pins a side
     - x range
     - Layers
   * - ``image_in_*`` / ``image_out_*`` (data, tag, valid, last)
     - 132
     - 218.17 to 229.45 um
     - M5 (75 pins) and M7 (57)
   * - ``dram_write_in`` / ``dram_write_out``
     - 320
     - 229.46 to 256.52 um
     - M5 (179 pins) and M7 (141)

Each south pin and its north pin have the same x and the same layer, which
``make views-lef-check`` confirms on the abstract. The block is 257.58 by
171.72 um, so the pitch of the column is 181.72 um.

Each crossing has exactly one flip-flop stage per instance, on ``clk_fab``
for the DRAM write bus and on ``clk_core`` for the broadcast. The stages
have no reset, so an instance in reset still forwards both buses. Data that
the bottom instance samples at its south input on rising edge k leaves the
top instance's north output one clock-to-output delay after edge k + 3, and
a register above the column captures it on edge k + 4:

.. list-table:: Latency through the column of four
   :header-rows: 1

   * - Bus
     - Clock
     - Stages
     - Bottom input sampled to top output launched
   * - ``dram_write``
     - ``clk_fab``
     - 4
     - 3 cycles (5.628 ns) and the clock-to-output delay
   * - broadcast
     - ``clk_core``
     - 4
     - 3 cycles (2.823 ns) and the clock-to-output delay

Every instance also reads the broadcast for itself, so each needs its own
``TAG`` value in ``CONFIG`` before it is armed.

Clocks and resets
-----------------

``clk_core`` and ``clk_fab`` enter each instance on the west edge, on M6 at
y = 116.94 um and on M4 at y = 133.55 um. They are asynchronous to each
other. Between neighbouring instances the crossings
are timed with the models and with both clock pins at the same time
(``make views-stack``). The clock skew that the SoC tree may leave between
the clock pins of two neighbouring instances is bounded by the worst slack
of those checks, for each clock and in each direction:

.. list-table:: Skew allowed between neighbouring instances' clock pins
   (release run, stacked models, no on-chip variation)
   :header-rows: 1

   * - Clock
     - Upper instance later, at most (hold, FF)
     - Upper instance earlier, at most (setup, SS)
   * - ``clk_core``
     - 131.9 ps
     - 447.7 ps
   * - ``clk_fab``
     - 79.6 ps
     - 1,486.9 ps

The models carry no on-chip variation, so the SoC must take its own
derates on the channel paths out of these figures. The clock pins' own
insertion delay is in the models as clock tree path arcs. At SS in ``ct15``
(rising edge) they ran from 263 to 333 ps on ``clk_core`` and from 219 to
280 ps on ``clk_fab``. In the release run the routed tree reaches the
registers and SRAMs between 284.6 and 343.2 ps on ``clk_core`` and between
233.2 and 285.6 ps on ``clk_fab`` (``make clock-check``). It is equal in every instance because the instances are identical.

Both resets are asynchronous and sampled by three flip-flops of their own
domain, so each reset must be held low for at least four cycles of its
running clock. Either domain of any instance can be reset alone, with the
effects that :doc:`interface` lists.

The clocks may start in any order, but a domain is reset only while its
clock runs. Hold ``rst_core_n`` low until ``clk_fab`` runs and ``rst_fab_n``
has been low for four ``clk_fab`` cycles, and configure the block only once
both clocks run and both resets have acted. A core that leaves reset before
the register block has been reset takes ARM and the configuration from
flip-flops that were never reset, so it can arm itself, load another
instance's tile, send a result and raise ``irq``. In the other order
``STATUS`` shows the core's power-up flags and configuration writes can be
refused.

AHB-Lite and interrupt
----------------------

The AHB-Lite port is a plain slave. ``ahb_hready`` must come from the
interconnect's ready multiplexer, with a default slave that returns ready
while no transfer is pending. It must not be tied to this block's own
``ahb_hreadyout``: the address phase is captured in flip-flops without reset
whenever ``ahb_hready`` is high, and ``ahb_hreadyout`` is low during reset
(apart from the second cycle of an ERROR response, see :doc:`interface`),
so a direct tie would never load them and would leave the slave's state
unknown after power-up.

``irq`` is a level on ``clk_core``. It follows the register block's interrupt
state two to three ``clk_core`` cycles late and is cleared by a reset of
either domain.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only, 24 vertical straps each, 1.6 um wide
at a pitch of 10.8 um, from y = 2.15 um to 171.19 um. M8 and M9 carry
nothing else, and M1 to M7 are blocked over the whole block. The SoC grid
joins the straps from above.

The block was held to the specification's 3% static IR-drop limit as if it
were the only level, with its supply fed at its own M9 pins. The release
run reaches 2.85% (19.9 mV) on VDD and 1.70% on VSS with 6 mW in each SRAM, which is an estimate because
the SRAM has only a typical model. The SoC grid's own drop down to the M9
pins adds to this, so a cell in the block sees both, and the block leaves
no part of the 3% to the SoC.

Test
----

There are 18 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``, all
on the west edge. ``scan_enable`` selects shift and also opens every clock
gate. ``test_mode`` must be held high during test so that the reset ports act
on the logic directly, and low in functional operation. The SRAMs are not in
the chains. Shift runs at 100 MHz on both clocks.

.. list-table:: Scan chains (``ct15``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 15
     - ``clk_core``
     - 735 or 736
   * - 16, 17
     - ``clk_fab``
     - 335

The flip-flops of each clock are ordered from the south edge to the north
in 10 um bands, alternately west to east and east to west, and that order is
cut into the chains in turn, chain 0 (or 16) first. Every scan flip-flop
has an inverting output, so a bit that leaves ``scan_out[k]`` has been
inverted once per flip-flop of the chain. The layout's order is written
out for the shift simulation (``make scan-check``), which passes on all 18
chains of ``ct15``.
