Balalaika-TGR interface
=======================

This page describes everything that can be seen at the ports of
``balalaika_tgr``: the signals, the register map, the transfer formats and
the outcome wherever two requests can meet on one register, bank or bus.
A testbench written from this page and the reference model in ``model/``
should be able to check the block without reading the RTL.

The delivered design is release 1.0.1, which is release 1.0 with the repairs
of ECO 2. Where release 1.0 behaves differently, the text says so in place.
Release 1.1 (ECO 1) changes only how ``DROPPED`` counts. It is deferred and
not delivered, and its behaviour is kept beside release 1.0's under
``TILE_COUNT``.

Ports
-----

Every port is a scalar or a vector with the index range shown. "Clock" is the
clock that launches or captures the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - recovery clock, 941 ps
   * - ``clk_fab``
     - in
     - 1
     - 
     - west
     - fabric clock, 1.876 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_core`` domain, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_fab`` domain, active low
   * - ``dram_write_in``
     - in
     - 320
     - clk_fab
     - south
     - DRAM write bus from the instance below
   * - ``dram_write_out``
     - out
     - 320
     - clk_fab
     - north
     - ``dram_write_in`` delayed by exactly one ``clk_fab`` cycle
   * - ``image_in_data``
     - in
     - 128
     - clk_core
     - south
     - broadcast beat: 16 soft values of one word of one track
   * - ``image_in_valid``
     - in
     - 1
     - clk_core
     - south
     - beat valid (no back-pressure)
   * - ``image_in_last``
     - in
     - 1
     - clk_core
     - south
     - last beat of a tile
   * - ``image_in_tag``
     - in
     - 2
     - clk_core
     - south
     - instance tag of the beat
   * - ``image_out_data``, ``image_out_valid``, ``image_out_last``, ``image_out_tag``
     - out
     - 128, 1, 1, 2
     - clk_core
     - north
     - the ``image_in_*`` signals delayed by exactly one ``clk_core`` cycle
   * - ``ahb_hsel``
     - in
     - 1
     - clk_fab
     - west
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - clk_fab
     - west
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - clk_fab
     - west
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_fab
     - west
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - clk_fab
     - west
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - clk_fab
     - west
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - clk_fab
     - west
     - bus ready (previous transfer ends)
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fab
     - west
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - clk_fab
     - west
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fab
     - west
     - 0 OKAY, 1 ERROR
   * - ``result_tdata``
     - out
     - 64
     - clk_core
     - west
     - AXI4-Stream result beat
   * - ``result_tvalid``
     - out
     - 1
     - clk_core
     - west
     - beat valid
   * - ``result_tlast``
     - out
     - 1
     - clk_core
     - west
     - last beat of a tile's result
   * - ``result_tready``
     - in
     - 1
     - clk_core
     - west
     - sink ready
   * - ``irq``
     - out
     - 1
     - clk_core
     - west
     - interrupt, active high, level
   * - ``scan_enable``
     - in
     - 1
     - both
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode: the reset ports act on the logic directly
   * - ``scan_in``
     - in
     - 18
     - both
     - west
     - chain inputs, 0 to 15 on ``clk_core``, 16 and 17 on ``clk_fab``
   * - ``scan_out``
     - out
     - 18
     - both
     - west
     - chain outputs, numbered as ``scan_in``

In functional mode ``scan_enable`` and ``test_mode`` are held low. The scan
ports exist in the RTL, where ``scan_out`` is tied low and ``scan_in`` is
unused, and the chains are stitched in the layout.

Resets
------

Each reset port is sampled by a synchronizer of three plain flip-flops in its
own clock domain, and only the synchronizer's output, the internal reset, acts
on the logic. The internal reset changes on the third rising edge of the
domain's clock after the port changes, on assertion and on release.
``ahb_hreadyout`` follows it at once. Every register, including those that
drive ``result_tvalid`` and ``irq``, follows it on the next edge, and so takes
its reset value on the fourth edge after the port falls. ``result_tvalid`` can
therefore still be high, and a beat can be taken, in the first cycle of the
internal reset. A reset pulse must be at least four cycles of its domain's
clock long, with the clock running.

The second cycle of an ERROR response is the one exception for
``ahb_hreadyout``. When the first cycle of the internal ``clk_fab`` reset is
that cycle, ``ahb_hreadyout`` is high in it and the response ends as ERROR
(see `Transfers during reset`_).

From the second cycle of a domain's internal reset until its release, every
port of that domain refuses transfers:

* ``clk_core`` in reset: ``result_tvalid`` is low, broadcast beats are
  ignored by the loader, the recovery in progress is abandoned, ``irq`` is
  low. The configuration copy, the loaded tile and the result are lost.
* ``clk_fab`` in reset: ``ahb_hreadyout`` is low, so a transfer in its data
  phase waits (see `Transfers during reset`_). All registers return to their
  reset values, which clears ``CTRL.ARM`` and the interrupt causes.

The two pass-through stages have no reset and forward in every cycle, so an
instance in reset never cuts the buses for the instances above it.

A reset of one domain alone has these effects on the other:

* ``rst_core_n`` alone: ``STATUS.ARMED`` and ``STATUS.BUSY`` read 0 a few
  ``clk_fab`` cycles later. ``CTRL.ARM`` keeps its value, and if it is still
  set the core takes a new configuration copy once it leaves reset. No
  interrupt cause is set by the reset itself. The reset drops an event that
  the register block has not yet caught. A result whose last beat is accepted
  on the second, third or fourth rising edge of ``clk_core`` after
  ``rst_core_n`` falls can be missing from ``DONE`` and ``TILE_DONE``, and a
  recovery that ends just before the reset can leave ``LAST_RESULT`` and
  ``NOT_CONVERGED`` as they were. Release 1.0 clears the core's iteration count and convergence flag
  with the reset, so a recovery that ends just before it can instead load
  ``LAST_RESULT`` with 0x000 and set ``NOT_CONVERGED`` although no tile
  failed.
* ``rst_fab_n`` alone: the core sees ``ARM`` fall and clears ``ARMED``, so the
  loader stops taking beats. Until it does, two or three ``clk_core`` cycles
  into the reset, it can still take a configuration copy, which may mix old
  and reset values, and up to three beats under that copy's tag, whose tile
  is then dropped. A tile already in recovery finishes with the
  configuration it started with, and its result is streamed. Its completion
  events reach the register block only if it has left reset by then. ``irq``
  falls within four ``clk_core`` cycles, since the causes are cleared.

Soft-image broadcast
--------------------

A tile is 1,024 beats. Beat ``n`` (counting from 0) carries word ``n / 4`` of
track ``n mod 4``, so the four tracks of a word arrive together. Byte ``k`` of
``image_in_data`` (bits ``8k+7`` to ``8k``) is the soft value of position
``16 * word + k``. ``image_in_last`` is set on beat 1,023. The broadcast has no
back-pressure.

The loader takes a beat when ``image_in_valid`` is high, ``image_in_tag``
equals the tag of the core's configuration copy, and ``STATUS.ARMED`` is set.
It counts the beats it takes. Beats that do not match are not counted and
change nothing.

.. list-table:: Loader outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - 1,024 beats, ``last`` on the 1,024th, channel banks free at the first
     - tile accepted; recovery starts when the result stream of the previous
       tile has finished
   * - ``last`` on a beat other than the 1,024th (short tile)
     - tile dropped, ``TILE_DROPPED`` set
   * - 1,025th beat without ``last`` (long tile)
     - beats up to the next ``last`` are ignored, tile dropped,
       ``TILE_DROPPED`` set once
   * - first beat of a tile while the channel banks hold a tile that is
       loaded or in recovery
     - whole tile ignored up to its ``last``, dropped, ``TILE_DROPPED`` set
       once
   * - configuration copied (arming) in mid-tile
     - the count restarts at 0, so the rest of that tile arrives short and is
       dropped; the next complete tile is accepted
   * - ``clk_core`` reset in mid-tile
     - count restarts; the rest of the tile is dropped at its ``last``
   * - beats of another tag interleaved with this instance's tile
     - ignored; the tile is accepted if its own beats are complete

In every case the beat count restarts after each ``last`` of the instance's
tag, so a fault costs at most the tile in which it happens. The channel banks
are free again as soon as recovery of the tile they hold has ended, which is
before its result stream starts, so the next tile can load while the last
result drains.

Result stream
-------------

When recovery ends, 256 beats are sent on ``result_t*``, one per word address
``a`` from 0 to 255. Bits ``16t+15`` to ``16t`` of ``result_tdata`` hold the
decisions of track ``t`` for word ``a``, bit ``16t+k`` being position
``16a+k``, with 1 for a negative posterior. ``result_tlast`` is set on beat
255. The stream follows AXI4-Stream: ``result_tdata`` and ``result_tlast``
are stable while ``result_tvalid`` is high and ``result_tready`` is low, and
``result_tready`` may be held low for any time. ``result_tvalid`` does not wait
for ``result_tready``.

The result stream owns the row-state banks until beat 255 is accepted, so the
next tile's recovery starts only after that. A tile loaded in the meantime
waits, and the broadcast of further tiles is dropped as above.

Latencies
---------

The first result beat of a tile follows the loading of the tile's last beat,
or the end of the previous result if the tile has to wait for it, by the
number of ``clk_core`` cycles below. Each event of the core reaches the
registers within a bound. ``N`` is the number of iterations run
(``ITERATIONS`` in ``LAST_RESULT``). The loader takes a beat one cycle after
it appears at ``image_in_*`` (see `Pass-through buses`_).

.. list-table:: Latencies in ``clk_core`` cycles
   :header-rows: 1
   :widths: 34 36 15 15

   * - Event
     - Counted from
     - LANES = 8
     - LANES = 4
   * - first result beat (the first edge on which it can be accepted),
       previous result already finished
     - the loader takes the tile's last beat
     - 34 + 512 N
     - 33 + 1,024 N
   * - first result beat of a tile that waited for the previous result
     - the previous result's last beat is accepted
     - 33 + 512 N
     - 32 + 1,024 N
   * - ``DONE`` counts the result, ``TILE_DONE`` set
     - the result's last beat is accepted
     - 24 at most
     - 24 at most
   * - ``LAST_RESULT`` updated, ``NOT_CONVERGED`` set
     - recovery of the tile ends, which is before its first result beat
     - 24 at most
     - 24 at most

The delay of a drop is given with ``DROPPED`` under ``TILE_COUNT``.

Register map
------------

The register block is an AHB-Lite slave on ``clk_fab`` with a 4 KiB window.
Only ``ahb_haddr[11:2]`` selects a register. Addresses that are not listed
read as zero, and writes to them or to the read-only registers are ignored,
with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5447_5201
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ARM``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ARMED``, bit 1 ``BUSY``, bit 2 ``CONFIG_OPEN``
   * - 0x00C
     - ``CONFIG``
     - RW, configuration
     - 0x0000_000F
     - bits 3:0 ``LIMIT_M1``, bits 9:8 ``TAG``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``TILE_DONE``, bit 1 ``NOT_CONVERGED``, bit 2 ``TILE_DROPPED``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, one per cause
   * - 0x018
     - ``LAST_RESULT``
     - RO
     - 0
     - bits 4:0 ``ITERATIONS``, bit 8 ``CONVERGED``
   * - 0x01C
     - ``TILE_COUNT``
     - RO
     - 0
     - bits 15:0 ``DONE``, bits 31:16 ``DROPPED``
   * - 0x100 + 8t
     - ``ITI_LO[t]``, t = 0 to 3
     - RW, configuration
     - 0
     - byte ``x`` holds ``T_t[x]`` for x = 0 to 3
   * - 0x104 + 8t
     - ``ITI_HI[t]``, t = 0 to 3
     - RW, configuration
     - 0
     - byte ``x - 4`` holds ``T_t[x]`` for x = 4 to 7

Unlisted bits read as zero and ignore writes.

``CTRL.ARM``
   Software sets ARM to let the core take a copy of the configuration and
   accept tiles. The copy is taken whenever the synchronized ARM is 1, the
   core is not yet armed and the core is idle (no tile loaded and none in
   recovery). The core then sets ``ARMED``. Clearing ARM clears ``ARMED``
   about three ``clk_core`` cycles later, after which the loader takes no
   further beats. Because the request is a level, setting ARM while a tile is
   in recovery arms the core as soon as that tile's recovery ends.

``STATUS``
   ``ARMED`` and ``BUSY`` are core flags seen through synchronizers, so they
   lag the core by two to three ``clk_fab`` cycles. ``BUSY`` is set while the
   core holds a loaded tile or runs recovery. ``CONFIG_OPEN`` is set when a
   configuration write would be accepted now.

Configuration registers (``CONFIG``, ``ITI_LO``, ``ITI_HI``)
   A write is accepted only while ``CONFIG_OPEN`` is set: ARM has been clear
   for at least two ``clk_fab`` cycles, the core has seen ARM clear (its
   synchronized ARM has come back as 0) and ``BUSY`` reads 0. The two-cycle
   wait covers an ARM pulse shorter than the round trip through the core,
   after which the returned value can read 0 before the core has seen ARM
   rise. Any other write to these registers is refused: the
   register keeps its value and the transfer ends with a two-cycle ERROR
   response. A configuration write is accepted or refused by ``CONFIG_OPEN``
   as it stands in the write's data phase. For example, after a write that
   clears an ARM that has been set for a long time, the first configuration
   write that can be accepted ends three ``clk_fab`` cycles after it. Reads
   are always allowed. A tile in progress always keeps the copy it started
   with. ``LIMIT_M1`` is the iteration limit minus one, so the
   reset value 15 allows 16 iterations. ``TAG`` is compared with
   ``image_in_tag``. ``T_t[x]`` is a signed 8-bit offset (two's complement,
   -128 to 127).

``IRQ_STATUS``
   A cause is set by an event of the core: ``TILE_DONE`` when the last result
   beat of a tile is accepted, ``NOT_CONVERGED`` when recovery of a tile ends
   at the iteration limit with a check still failing, ``TILE_DROPPED`` when a
   tile is dropped by the loader. Writing 1 to a bit clears it. If an event
   and a clearing write meet on the same ``clk_fab`` edge, the set wins and the
   bit stays 1. ``irq`` is high while any cause is set and enabled, and follows
   that level through a ``clk_core`` synchronizer, so it rises or falls two
   to three ``clk_core`` cycles after the register changes.

``LAST_RESULT``
   Updated when recovery of a tile ends: ``ITERATIONS`` is the number of
   iterations run (1 to 16) and ``CONVERGED`` is 1 if every check held after
   the last of them. It is updated in the same ``clk_fab`` cycle as the
   ``TILE_DONE`` count reaches the register block or earlier.

``TILE_COUNT``
   ``DONE`` counts results whose last beat was accepted, ``DROPPED`` counts
   dropped tiles. Both wrap at 65,536 and are cleared only by the
   ``clk_fab`` reset. Each event crosses to ``clk_fab`` by a request and
   acknowledge handshake that takes up to 14 ``clk_core`` cycles. Results are
   always at least 256 cycles apart, so ``DONE`` counts every one unless a
   core reset drops its event (see `Resets`_). Release 1.1 differs from the
   delivered design in ``DROPPED``:

   .. list-table::
      :header-rows: 1
      :widths: 22 39 39

      * - Case
        - Releases 1.0 and 1.0.1
        - Release 1.1
      * - drops closer together than one handshake (one-beat tiles back to
          back, say)
        - merged: a burst counts once per handshake
        - every drop counts
      * - delay from the drop to ``DROPPED``
        - up to 24 ``clk_core`` cycles after the beat that causes it
        - the same
      * - ``rst_core_n`` alone during a burst
        - a request cut by the reset is counted once or not at all
        - drops not yet sent across are lost. A request cut by the reset is
          counted in full or not at all. ``DROPPED`` never falls and rises
          with every new ``TILE_DROPPED``
      * - ``rst_fab_n`` alone during a burst
        - ``DROPPED`` is cleared. A request held across the reset is not
          counted, and a drop still waiting in the core counts once after it
        - ``DROPPED`` is cleared. Drops from shortly before the reset or early
          in it, until the core sees ARM fall, may be counted after it. Every
          tile dropped after the core's first configuration copy after the
          reset is counted

   ``TILE_DROPPED`` is set by every drop request that the register block
   counts, so in release 1.1 one interrupt can stand for several drops.

AHB-Lite transfers
------------------

* ``HTRANS`` IDLE and BUSY get a zero-wait OKAY and change nothing.
* NONSEQ and SEQ transfers with ``HSIZE`` byte, halfword or word are
  performed. A write updates only the byte lanes that ``HSIZE`` and
  ``HADDR[1:0]`` select. A read always returns the whole word, and has no
  side effect.
* ``HSIZE`` above word gets a two-cycle ERROR response (AMBA 3 AHB-Lite
  Protocol Specification, section 5.1.3) and changes nothing.
* A write that is accepted takes effect at the end of its data phase.
  A read in the data phase directly after a write to the same register
  returns the new value.
* Writes to ``IRQ_STATUS`` clear the bits written as 1 in the selected byte
  lanes.
* The slave inserts no wait states except the first cycle of an ERROR
  response and during reset.

Transfers during reset
~~~~~~~~~~~~~~~~~~~~~~

The address phase is captured in flip-flops without reset, so a transfer
whose address phase falls in reset, or in the first cycle after it, is not
lost. ``ahb_hreadyout`` is low while the internal ``clk_fab`` reset is
asserted. A transfer in its data phase therefore waits until the reset ends
and is then performed on the registers as they stand after the reset. A
write to ``CTRL`` that was issued during reset sets ARM once the reset is
released, a read of ``IRQ_ENABLE`` returns 0, and a configuration write
issued while ARM was set is accepted, because the reset has cleared ARM.
The master sees wait states, never an OKAY for a write that was not done.

An ERROR response whose second cycle is the first cycle of the internal reset
ends there as usual (see `Resets`_). The transfer changes nothing, and the
next transfer, whose address phase is taken on that edge, waits in the reset.
In release 1.0 that cycle is an OKAY wait state (``ahb_hresp`` and
``ahb_hreadyout`` low), and the held transfer is decided again after the
reset, so an ``HSIZE`` error gets a second full ERROR response and a refused
configuration write made while ARM was set is accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write while ``ARM`` is set, the core is busy, or the
       core has not yet seen ARM fall
     - refused with ERROR, register unchanged
   * - ARM cleared and set again during a recovery
     - recovery finishes with its copy; a new copy is taken when the core is
       idle; ``ARMED`` reads 0 in between
   * - ``rst_fab_n`` alone during a recovery
     - recovery finishes with its copy, its result is streamed; the core
       stays unarmed until software sets ARM again
   * - Cause event and clearing write on the same edge
     - cause stays set
   * - Loader writes a channel bank while the result stream reads a row-state
       bank
     - both proceed: the three bank groups have their own address registers
   * - Tile arrives while the channel banks hold a tile
     - tile dropped and flagged once
   * - Tile completes while the previous result is still streaming
     - tile held; recovery starts after the last result beat is accepted
   * - ``result_tready`` low for a long time
     - the result stream waits; one further tile may load meanwhile
   * - Two AHB transfers to the same register back to back
     - performed in order; the read sees the earlier write

Pass-through buses
------------------

``dram_write_out`` equals ``dram_write_in`` one ``clk_fab`` edge earlier, and
``image_out_*`` equal ``image_in_*`` one ``clk_core`` edge earlier, in every
cycle and in every state of either reset. The loader of this instance takes
its beats from the registered broadcast, so it sees a beat one cycle after it
appears at ``image_in_*``.
