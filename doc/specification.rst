Balalaika-TGR specification
===========================

Balalaika-TGR recovers the hard decisions of a four-track group read by a
two-dimensional magnetic recording head. Four adjacent tracks are read
together in tiles of 4,096 soft values per track. Track 3 carries the
across-track parity, so the four values at each position form a column
check, and every track carries interleaved along-track parity with one check
per 16 positions, the row checks. The block iterates normalized min-sum over
both families of single-parity checks, corrects the channel values for
inter-track interference (ITI) on the way, and stops when every check holds
or an iteration limit is reached.

The block is one flat hard macro, ``balalaika_tgr``, in ASAP7 at 1.0625 GHz.
The SoC stacks four instances in a column, two per actuator, so the macro is
built once and arrayed. Ports, registers and transfer rules are in
:doc:`interface`. This page covers the algorithm, the memories, the pipeline,
the clocks and resets, and the floorplan, with the main sizes and margins
derived. It describes release 1.0.1, the delivered design. The releases are
listed under `Changes after release 1.0`_.

Algorithm
---------

Soft values are 8-bit two's complement, and every stored value saturates at
-127 and +127. A channel value of -128 is stored as it arrives and first
clamped in ``L' = sat(L + T_t[x])`` (step 1 below). A word holds 16
consecutive positions of one track: position ``p`` is byte ``k = p mod 16`` of
word ``a = p / 16``. Sixteen words form a stripe, so ``a = 16s + w`` with
stripe ``s`` and word ``w`` in the stripe.

* Column check ``p`` joins the four tracks at position ``p``.
* Row check ``(t, s, k)`` joins positions ``256s + 16w + k`` of track ``t``
  for ``w`` = 0 to 15.

Each track has 256 row checks and neighbouring positions fall in different
checks. A tile therefore has 4,096 column checks and 1,024 row checks.

One iteration performs the steps below for every track ``t`` and position
``p``. ``L`` is the channel value, ``C`` and ``R`` are the column and row
messages of the previous iteration and ``d`` is its decision. In iteration 0,
``C`` and ``R`` are zero and ``d`` is 1 where ``L`` is negative.

1. ITI. ``x = 4 d(t-1) + 2 d(t) + d(t+1)``. Track 0 uses ``d(1)`` for its
   missing neighbour and track 3 uses ``d(2)``, so an edge track counts its
   one neighbour twice. ``L' = sat(L + T_t[x])``, where ``T_t`` is the track's
   table of eight signed 8-bit offsets.
2. Posterior. ``P = sat(L' + C + R)``, summed at full width and saturated
   once. The new decision is ``d = 1`` when ``P < 0``.
3. Column update. ``Qc = sat(P - C)``. The new column message of track ``t``
   has the magnitude ``scale(min |Qc|)`` over the other three tracks and the
   product of their signs. Zero counts as positive.
4. Row update. ``Qr = sat(P - R)``. Each row check collects the two smallest
   magnitudes ``min1`` and ``min2`` of its members' ``|Qr|``, the word index
   of ``min1`` (the lowest ``w`` on a tie) and the parity of its members'
   signs. The new message of member ``w`` has the magnitude ``scale(min2)``
   if ``w`` is the ``min1`` index and ``scale(min1)`` otherwise, and the sign
   parity XOR the sign of its own ``Qr``.
5. Convergence. The new decisions are tested against all column and row
   checks. If every check holds, or the iteration count has reached the limit
   (1 to 16), these decisions are the result.

``sat`` clamps to -127..127. The scale is taken on the magnitude,
``scale(m) = m - (m >> 2)``, and the sign is applied afterwards. The shift
truncates, so the result is 3m/4 rounded up.

.. list-table:: Scale examples
   :header-rows: 1

   * - ``m``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 127
   * - ``scale(m)``
     - 1
     - 2
     - 3
     - 3
     - 4
     - 5
     - 6
     - 96

A negative message whose minimum magnitude is 5 is therefore -4, never -3.
Every message of an iteration uses only values of the previous iteration, so
the order in which positions are visited does not change any result. The
reference model in ``model/`` computes each iteration over the whole tile at
once and is the definition of a correct result.

Stored messages
~~~~~~~~~~~~~~~

The hardware stores messages unscaled and applies scale and sign where they
are used. A column-message byte holds the sign and the raw minimum magnitude
(7 bits), and a check-state entry holds ``min1``, ``min2`` (7 bits each), the
index of ``min1`` (4 bits) and the sign parity (1 bit), 19 bits in all. The
compare is therefore exactly the definition above. When a message enters the
posterior, ``scale(m) = m - (m >> 2)`` and the sign are folded into one
carry-save sum, since a negative term ``-v`` is ``~v + 1``, so no separate
subtractor or negation sits on the path.

Keeping the state scaled would give the same messages, because the scale is
monotone. The smallest and second smallest scaled values are then
``scale(min1)`` and ``scale(min2)``, and two index choices can only differ
when two members share the smallest scaled value, in which case
``scale(min1) = scale(min2)``. The model's unit tests show this on random
data, but the RTL does not rely on it.

Tile flow
---------

A tile goes through three phases, each with its own banks:

1. Loading. The loader writes the 1,024 broadcast beats of a tile into the
   four channel banks, one bank per beat.
2. Recovery. The sequencer runs iterations over the tile. Channel banks are
   read only, column-message and row-state banks are read and written back.
3. Result. The result stream reads the decisions from the two row-state
   banks and sends 256 beats.

The phases of consecutive tiles overlap as far as the banks allow. The
channel banks are free once recovery of their tile has ended, so tile
``n + 1`` can load while the result of tile ``n`` drains. Recovery of tile
``n + 1`` waits until the last result beat of tile ``n`` has been accepted,
because both use the row-state banks. A tile that arrives while the channel
banks still hold a tile is dropped, as :doc:`interface` describes.

Memories
--------

The ten memories are ``fakeram_256x128`` macros of the ASAP7 platform, each
behind the wrapper ``tgr_sram``. Each is single port, 256 words of 128 bits,
16.72 um wide and 84 um high, with all of its pins on one long edge on M4. The
macro has only a typical Liberty view (218 ps clock to data, 50 ps setup and
hold), so every SRAM timing figure in this project is an estimate. The
constraints derate the SRAM by 10%, twice the on-chip variation of the other
cells, on its delays and on its setup and hold checks, so the checks are 55 ps
at every corner (see :doc:`constraints`). Release 1.0 derates the delays only
and leaves the checks at their typical values. The platform's Verilog model
ORs a write into the old word, so the project uses its own model,
``tb/fakeram_256x128.v``.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Instance
     - Word ``a`` holds
     - During recovery
   * - CH0 to CH3
     - ``u_sram_ch0`` .. ``u_sram_ch3``
     - 16 channel values of track ``t``
     - read only
   * - CM0 to CM3
     - ``u_sram_cm0`` .. ``u_sram_cm3``
     - 16 column messages of track ``t``
     - read, then written back
   * - RS01, RS23
     - ``u_sram_rs01``, ``u_sram_rs23``
     - for both tracks of the pair: 16 decisions, 16 row-input signs and one
       19-bit check-state slot
     - read, then written back

An RS word uses 102 of its 128 bits. The macro has no write mask, so all
fields of a word are written together.

.. list-table:: Row-state word (track pair ``2n`` and ``2n + 1``)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - decisions of track ``2n``, bit ``k`` for byte ``k``
   * - 31:16
     - decisions of track ``2n + 1``
   * - 47:32
     - row-input signs (sign of ``Qr``) of track ``2n``
   * - 63:48
     - row-input signs of track ``2n + 1``
   * - 82:64
     - check-state slot of track ``2n``: parity (18), ``min1`` index (17:14),
       ``min2`` (13:7), ``min1`` (6:0)
   * - 101:83
     - check-state slot of track ``2n + 1``, same layout
   * - 127:102
     - written as zero

A column-message word holds in byte ``k`` the sign (bit 7) and the raw minimum
magnitude (bits 6:0) of position ``k``.

The three bank groups (CH, CM, RS) have their own address and enable
registers. During recovery all ten banks follow one word counter. The CH
banks are also written by the loader and the RS banks are also read by the
result stream, so a tile can load while the previous result drains.

Visiting order
~~~~~~~~~~~~~~

Even iterations visit stripes 0 to 15 and odd iterations 15 to 0. Words
inside a stripe always ascend. The first stripe of an iteration is therefore
the last stripe of the previous one.

A row check needs the previous iteration's state of its stripe for the whole
stripe, so each row-state word also carries check-state traffic. At word
``(s, w)`` the slot that is read holds check ``k = w`` of the stripe that
comes next in this iteration's order, and the slot that is written receives
check ``k = w`` of the stripe just finished. For example, in an even
iteration the slot at word ``(5, 3)`` is read with the state of check
``(t, 6, 3)`` and written with the new state of check ``(t, 4, 3)``, which the
following odd iteration reads at the same word, since stripe 4 comes after
stripe 5 there. At the first stripe of an iteration the check state is taken
straight from the accumulators of the previous iteration, and the slot
written there and the slot read in the last stripe are not used.

In iteration 0 the messages read from the CM and RS banks are ignored
(``C`` and ``R`` are zero) and the previous decisions come from the channel
values, so the banks need no clearing between tiles.

Read-after-write distance
~~~~~~~~~~~~~~~~~~~~~~~~~

A bank samples the read address of a word at edge ``E`` and the write of the
same word at ``E+7``. The shortest time from a word's write to its next read
occurs at a turn. At LANES = 8 word 240 of the last stripe of an even
iteration is read at cycle ``T+480`` and written at ``T+487``, and the next
iteration reads it again first, at ``T+512``. The distance is 25 cycles, so
there is no read-after-write hazard. The SRAM simulation model that every
bench run uses reports an error for any read that comes fewer than 25 cycles
after a write of the same word, and a copy of the model set to 26 cycles
fails every bench run at word 240 of a row-state bank.

Lanes and pipeline
------------------

``LANES`` is the number of lanes per track and the sizing parameter of the
design. It is 8, and the RTL also builds and simulates at 4, the smallest
value that the requirements accept. No other value divides a word evenly.
Lane ``l`` takes byte ``k = l + LANES * j`` of every track in cycle ``j`` of a
word step, which lasts ``16 / LANES`` cycles. The column check is therefore
complete inside one lane, and lane ``l`` owns the row checks with
``k mod LANES = l``. An iteration takes exactly ``4096 / LANES`` cycles, 512 at
LANES = 8, with no bubble at the turn between iterations.

A lane is two stages deep at either value. Stage A forms the posterior with
its decision and registers the signed ``C`` and ``R``. Stage B forms ``Qc``
and ``Qr``, the column min-sum with its sign and the row accumulator update,
and registers the write data inside the lane. At LANES = 8 the transport
stage in front of stage A carries the ITI offset as well: the table lookup
and ``L + T`` are formed at the lane end of the read wire and registered
unsaturated (9 bits), together with the index compare that picks ``min1`` or
``min2`` for the row message and the message's sign. Stage A then resolves
the saturation of ``L'`` by selecting among sums formed in parallel.

.. list-table:: Pipeline at LANES = 8 (cycle relative to the read edge E)
   :header-rows: 1

   * - Interval
     - Lower half word (bytes 0 to 7)
     - Upper half word (bytes 8 to 15)
   * - E-1 to E
     - address and enable registered beside each bank group
     -
   * - E to E+1
     - bank access, data captured beside each bank
     -
   * - E+1 to E+2
     - transport to the lanes, ITI offset
     -
   * - E+2 to E+3
     - stage A
     - transport from the held read data, ITI offset
   * - E+3 to E+4
     - stage B
     - stage A
   * - E+4 to E+5
     - held
     - stage B
   * - E+5 to E+6
     - write data transported and registered beside the banks
     -
   * - E+6 to E+7
     - sampled by the banks at E+7
     -

At LANES = 4 there is no read transport stage. Quarter ``q`` runs stage A from
``E+1+q`` directly on the read registers, and quarter 3 goes from stage B
straight to the write registers beside the banks at ``E+6``, so the
write-back also lands at ``E+7``. LANES = 4 is built and simulated but not
timed.

Check-state sets
~~~~~~~~~~~~~~~~

Each lane holds four sets of check-state entries, with one entry for each of
its row checks of a stripe (two per track at LANES = 8). The sets have four
roles:

* prefetch, filled from the row-state words of the current stripe with the
  next stripe's state;
* current, which forms the row messages of the current stripe;
* accumulating, which collects the new state of the current stripe;
* write-back, which holds the finished state of the previous stripe until it
  is written to the row-state words.

At the end of a stripe the roles rotate by a pointer: prefetch becomes
current, accumulating becomes write-back, write-back becomes accumulating
and current becomes prefetch. At an iteration turn the next stripe is the
same stripe again, so accumulating becomes current instead, current becomes
write-back, write-back becomes accumulating and prefetch keeps its role. The sets are never copied and are kept out of
any retiming. At a turn the first word of an iteration reads an accumulator
in the cycle after its last update, so a copy would give 64 positions per
turn stale state. At LANES = 8 the four sets hold 4 x 64 x 19 = 4,864
flip-flops, and each entry is clock gated on its load.

Iteration turn and convergence
------------------------------

The iteration turn is the tightest point of the pipeline. At LANES = 8 the
accumulators of an iteration's last word are registered at ``E+4`` and
``E+5`` and the first word of the next iteration, read at ``E+2``, uses them in
its stage A from ``E+4`` and ``E+5``. Its transport stage runs in the same
cycle as the last accumulator update, so the ``min1`` index compare and the
row-message sign of that word take the accumulator's next state through a
bypass, and stage A reads ``min1`` and ``min2`` from the entry flip-flops in
the following cycle.

The sequencer starts the next iteration's reads without a bubble, before it
knows whether the current iteration has converged. Each lane registers a
fail bit in stage B, the fail bits are ORed into the sequencer's flag at
``E+6`` after the last read (``E+7`` at LANES = 4), and the stop condition
loads the sequencer's write-enable register at ``E+7``, which feeds the bank
ports at ``E+8``. The flags of two consecutive iterations are kept apart by
tags on the first and last slice of each iteration. If the iteration
converged, or reached the limit, the sequencer cancels every bank write of
the iteration that has already started, whose first write is sampled at
``E+9``. The row-state banks then hold the decisions of the last counted
iteration. The path from the last decisions to the write enables is a named
timing item in every timing report of the project.

Sequencer
---------

The sequencer holds the word counter, the stripe direction, the iteration
count and the limit, and runs the tile flow above. It reports the core as
busy while a loaded tile waits or recovery runs. When recovery ends it
updates the number of iterations run and the convergence flag and signals the
register block, and when the last result beat is accepted it signals the
register block again.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Drives
   * - ``clk_core``
     - 941 ps
     - 10 ns
     - banks, lanes, sequencer, loader, broadcast stage, result stream,
       interrupt output
   * - ``clk_fab``
     - 1.876 ns
     - 10 ns
     - register block, DRAM write stage

Functional operation needs both clocks at their functional periods above.
The clocks are asynchronous. Setup uncertainty is 28 ps on ``clk_core`` and
56 ps on ``clk_fab``, and hold uncertainty is 8 ps on both, in both modes.
The modes are ``func`` and ``shift``. The corners are ASAP7 SS (0.63 V,
100 C), TT and FF. Each clock's insertion delay must be 350 ps or less and
its skew 80 ps or less at SS.

The timing exceptions of both modes, with the endpoints that each covers and
the reason it holds, are in :doc:`constraints`.

Each clock pin drives a strong root buffer at the west edge. Every register
sits one clock driver below the tree: a clock gate copy for gated registers,
a buffer for the rest. The flow clones each clock gate once for every group
of nearby registers behind it (at most 16 registers, whose width plus height
is at most 30 um), because the registers behind one enable are spread over
most of the die. The tree
itself is built in two halves, one over the drivers above the SRAM row and
one over the drivers in the SRAM channels below a hub at the top of the row,
and repeaters lead from the root to both. The SRAM clock pins are fed from
the ungated tree slightly ahead of their input registers.

Resets
~~~~~~

``rst_core_n`` and ``rst_fab_n`` are active low. Each passes through
``tgr_reset_sync``, three plain flip-flops in its own clock domain, and only
their output reaches the logic. Both edges of the reset are therefore
synchronous inside the block. An asynchronous clear would let a reset that
falls just before a clock edge change the D input of live outputs such as
``result_tvalid`` inside their setup window, while a consumer that is not in
reset samples them. ASAP7's scan flip-flops have no reset pin either, so all
logic uses synchronous resets, every clock gate enable includes its domain's
reset, and every flip-flop with a reset is clocked during reset. A reset
pulse must be at least four cycles of its domain's clock long. In test mode
the reset port acts directly, so that test patterns control it.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration (ITI tables, limit, tag) is held in ``clk_fab`` registers.
The core copies it whenever its synchronized ``ARM`` is 1, it is not armed and
it is idle, and then reports ``ARMED``. The request is a level, so an ARM
that is set while a tile is in recovery takes effect when that recovery ends.
The register block refuses configuration writes until ARM is clear, the core
has reported that it sees ARM clear, and the core is not busy. The copied
data is therefore stable for the whole time the core may take the copy, and
the copy is a qualified crossing. A ``clk_fab`` reset is the exception. It
clears ARM and the configuration on the same edge, and the core, which still
sees ARM set, can copy in the next two or three ``clk_core`` cycles. That
copy can mix old and reset values, and it arms the core until it sees ARM
fall, so the loader can take up to three beats of a wrong tag. Those beats
go into free banks and the tile they start is dropped. Releases 1.0 and 1.1
behave alike here. A tile in progress keeps the copy it
started with whatever happens to ARM or to ``clk_fab``. The copy also
restarts the loader's beat count, so a tile that was under way when the tag
changed ends short and is dropped.

Status and events cross back through ``tgr_sync``. Levels (ARMED, BUSY and the
core's view of ARM) are synchronized directly. Each event (recovery ended,
result sent and, outside release 1.1, tile dropped) raises a request in
``tgr_event_port`` that stays high until the register block's acknowledge
returns, and the register block counts rising edges only. A core reset drops a
request without creating an event, which a toggle would not allow. The
recovered request qualifies the data of ``LAST_RESULT``, the sequencer's
``last_iterations`` and ``last_converged``. These have no reset and load only
when recovery stops, so they are held from before the recovered request rises
until the next recovery stops, and a core reset that begins before the
register block has taken them leaves them as they are. Interrupt causes and
enables are ``clk_fab`` registers outside the configuration. The ``irq``
output flop is clocked by ``clk_core`` through ``tgr_sync`` from the register
block's level, so a reset of either domain clears it.

Drop count crossing (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 sends a tile drop across like the other events, so drops that
meet a handshake in progress are merged and ``DROPPED`` can undercount. In
release 1.1 the drop request carries a count. ``tgr_drop_port`` (instance
``u_event_drop``) counts drops in ``pending`` while a handshake is in
progress. When the next request rises it loads ``count`` with ``pending``
plus a drop of that cycle, and clears ``pending``. The register block adds
``count`` to ``DROPPED`` on the request's rising edge, where release 1.0
added one. ``count`` has no reset and is written only when a request rises,
so it is a qualified crossing: the rising edge that the register block
detects is the enable, and the data cannot change until the core has seen
the acknowledge rise and fall again.

The drop request has a synchronizer of its own in the register block,
``drop_sync``, without reset. Its acknowledge therefore keeps answering
while ``clk_fab`` is in reset, and no reset can stretch a drop handshake.
With the reset on it, as for the other events, a ``clk_fab`` reset holds the
acknowledge low, and resets repeated a cycle or two apart, with ARM written
between them, would hold one handshake open while drops keep arriving. The
register block still ignores request edges during reset and in the three
cycles after it.

We size ``count`` from the longest handshake. A drop handshake runs from one
rising request to the next, through four synchronizer crossings. Each takes at
most two cycles of the receiving clock plus d, the launching flop's delay with
the wire and the setup time (a first stage that goes metastable and resolves
to the old value behaves like one that just missed the change, so the next
edge takes the new value). Each side also takes one ``clk_core`` cycle to
change the request. That is at most 4 x 1.876 + 6 x 0.941 + 4d = 13.15 ns +
4d, or 14 whole ``clk_core`` cycles for d up to 0.2 ns. So one request carries
at most 14 drops, and ``pending`` reaches at most 13. The loader drops at most
one tile a cycle (one-beat tiles back to back). The assertion in
``tgr_drop_port`` fails if ``pending`` ever reaches 14. We give ``count`` and
``pending`` 5 bits rather than 4, and the fifth bit is margin. A drop reaches
``DROPPED`` at most 14 cycles later in the next request, and the register
block adds it up to three ``clk_fab`` cycles after that request rises. Counted
from the beat that causes it, a drop is in ``DROPPED`` within 24 ``clk_core``
cycles.

The register block samples ``count`` at most three ``clk_fab`` cycles plus d
(5.8 ns) after the request rises. Without a reset, the next load comes at
the end of the handshake, at least two ``clk_core`` cycles after that sample.
A core reset clears the request, ``pending`` and the acknowledge
synchronizer, but not ``count``, which loads only when a request rises
outside reset. A four-cycle pulse on ``rst_core_n`` can give only three
cycles of internal reset, since both of its edges can meet the synchronizer
in its setup window. The earliest next load is then eight ``clk_core``
cycles (7.53 ns) after the cut request rose: three cycles of reset, two to
refill the ARM synchronizer, one to copy, one for the loader to see the
first beat and one to flag its drop. That is 1.7 ns after the latest sample.
The new request rises at least 6.59 ns after the cut one fell, and the
register block's synchronizer is clear of the cut request 2 x 1.876 ns + d
after it fell, so it sees the new request as a rising edge of its own.

Each reset alone acts on drops that are counted but not yet carried across
as follows:

* ``clk_core`` reset: ``pending`` is cleared, so drops counted during a
  handshake that the reset cuts are lost. A request that was already up
  when the reset came is counted in full, with its ``count``, if the
  register block's synchronizer caught it, and not at all otherwise. So
  ``DROPPED`` never falls, never exceeds the number of tiles dropped, and
  rises whenever ``TILE_DROPPED`` is set anew.
* ``clk_fab`` reset: ``DROPPED`` is cleared. The core keeps counting and
  handshaking, since the acknowledge still answers. A request whose rising
  edge reaches the register block during the reset or in the three cycles
  after it is not counted, and its ``count`` is lost with it. Drops carried
  by a later request are counted. These can include tiles dropped shortly
  before the reset or early in it, until the core sees ARM fall (the reset
  clears ARM, and the loader then stops). Every tile dropped after the core
  has taken its first configuration copy after the reset ends is counted:
  the earliest request that can carry one reaches the register block five
  ``clk_fab`` cycles after the reset ends. A copy can also fall in the first
  cycles of the reset (see `Configuration crossing`_), and drops in the
  three ``clk_core`` cycles for which it arms the core may be lost.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Clock gates are ICG cells behind ``tgr_clock_gate``, whose test enable is
``scan_enable``. They gate the lane array when idle, each check-state entry
on its load, the configuration copy, the loader and the register block.
Full scan uses mux-D flip-flops (SDFH, with an inverting output), swapped in
and stitched by the project's own scripts after placement. There are 16
chains on ``clk_core`` and 2 on ``clk_fab``, and no chain mixes clocks or ends
on a synchronizer's first stage. The SRAMs are black boxes for scan.

Floorplan
---------

The outline is a rectangle whose width is 1.5 times its height, sized for
52% starting utilization of the synthesized cells plus the ten SRAMs. It is
fixed at RTL freeze (see below).

The core keeps 2.16 um (eight rows) clear of the die's south edge and
0.54 um (two rows) of its north edge. With the core on the die edge, the
bottom row's ground rail lay half outside the die and had no vias to the
straps in the SRAM channels (run ``ct13``). The south inset is also a whole
number of M4 pitches (45 x 48 nm), so the SRAM pins stay on the M4 tracks. A
two-row inset put them a quarter pitch off, and the detailed router found no
path to the read-data pins of CH0 (DRT-0255, run ``ct15r``).

The SRAMs form one row along the south edge of the core, as five facing
pairs from west to east: (CH0, CM0), (CH1, CM1), (RS01, RS23), (CH2, CM2),
(CH3, CM3). The pins of each pair face a shared channel of about 10 um that
holds the bank registers of its two banks. The row is 5 x (2 x 16.72 + 10) =
217 um long. The backs of neighbouring pairs abut. The row-state pair sits in
the middle because every lane reads it, and the tracks run in order along x.
The lane array sits directly above the row, centred on the row-state pair,
so the farthest channel is about 100 um from the lane centre. The
sequencer and the loader sit above the lanes. The register block, result
stream, interrupt, scan, clock and reset pins are on the west edge above the
SRAM row.

The pass-through corridor is at the east end and spans the full height. Both
pass-through buses (452 pins a side) enter on the south edge and leave on the
north edge at the same x, split between M5 and M7, and their register stage
sits at mid-height in the corridor. At a 22.4 um corridor M5 has about 370
free tracks and M7 about 350, which is why one layer is not enough. The
corridor must be at least 22 um wide beside the SRAM row.

The power grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9
straps that carry power only, at a 10.8 um pitch, half that of M7. The
supply pins are on M9. The M5 straps cross every
SRAM and connect its M4 supply pins. Signals route on M1 to M7. The static
IR-drop limit is 3% per rail with 6 mW in each SRAM.

Budgets
-------

Port budgets count from the mean clock arrival at the registers. Every port
is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF, which covers a
neighbour instance across the 10 um channel of the SoC.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside, in / out
     - Inside, in / out (after uncertainty)
   * - ``dram_write`` (``clk_fab``)
     - 0.98 / 0.94 ns
     - 0.840 / 0.880 ns
   * - ``image`` (``clk_core``)
     - 490 / 470 ps
     - 423 / 443 ps
   * - AHB-Lite (``clk_fab``)
     - 1.03 / 1.03 ns
     - 0.790 / 0.790 ns
   * - ``result``, ``irq`` (``clk_core``)
     - 425 / 425 ps
     - 488 / 488 ps

The inside figure is the period less the outside budget and the setup
uncertainty (for example 941 - 490 - 28 = 423 ps on ``image_in``). Between two
stacked instances an inside output plus an inside input leaves 100 ps for the
channel on ``dram_write`` (1876 - 880 - 840 - 56) and 47 ps on ``image``
(941 - 443 - 423 - 28).

A ``clk_core`` stage has about 680 ps for logic and wire at SS:
941 ps less 28 ps of uncertainty, 55 ps of 5% OCV, 75 ps of scan flip-flop
clock to output, 25 ps of setup and 80 ps of skew. The longest read wire,
from the CH0 channel to the east end of the lane array, is 180 to 200 um,
which is why it has a stage of its own at LANES = 8.

Size
----

The plan counted about 50,000 placed cells at LANES = 8, or 51,600 in its
estimate by unit. The design is larger. The frozen synthesis has 62,979
standard cells, placement in run ``ct15`` has 64,499 (70,623 instances with
the 6,114 tap cells and the ten SRAMs), and the routed ``ct15`` has 75,534,
with fill and tap cells left out. Nothing was added or removed to bring the
count nearer the plan.

In the table a register or clock gate belongs to the unit named in its
instance, and any other cell to the unit of the registers it feeds, or else
of those that feed it. Hold and repair buffers therefore count with the unit
whose path they sit on, and the plan's last two rows fall inside the units in
the measured columns.

.. list-table:: Cells by unit at LANES = 8, plan against the frozen synthesis and routed run ``ct15``
   :header-rows: 1

   * - Unit
     - Module
     - Plan
     - Synthesis
     - Routed
     - Hold buffers in the routed count
   * - Lanes, with row-check state
     - ``tgr_lane``
     - 30,000
     - 49,799
     - 52,109
     - 950
   * - Bank ports and SRAM wrappers
     - ``tgr_bank_port``, ``tgr_sram``
     - 3,000
     - 8,568
     - 15,607
     - 6,683
   * - Sequencer and convergence
     - ``tgr_sequencer``
     - 1,500
     - 541
     - 561
     - 27
   * - Loader and broadcast stage
     - ``tgr_loader``, ``tgr_image_stage``
     - 1,000
     - 494
     - 1,534
     - 550
   * - DRAM write stage
     - ``tgr_dram_stage``
     - 800
     - 640
     - 1,792
     - 173
   * - Register block and crossings
     - ``tgr_regs``, ``tgr_config``, ``tgr_sync``, ``tgr_reset_sync``,
       ``tgr_event_port``
     - 2,500
     - 1,821
     - 2,070
     - 130
   * - Result stream
     - ``tgr_result_stream``
     - 300
     - 1,097
     - 1,393
     - 142
   * - SRAM input hold buffers
     -
     - 5,500
     -
     - in the bank ports
     -
   * - Scan hold, port buffers, repeaters, clock tree
     -
     - 7,000
     -
     - in the units above, except the clock tree
     -
   * - Clock tree buffers and load cells
     -
     -
     - 0
     - 388
     - 0
   * - Tie cells and unassigned buffers
     -
     -
     - 19
     - 80
     - 0
   * - Total
     -
     - 51,600
     - 62,979
     - 75,534
     - 8,655

The causes, unit by unit:

* Lanes. The plan underestimated the logic itself. Every lane holds two
  copies of the ITI and speculative posterior logic, one per half word, and
  the ABC speed script maps the wide adders into many small cells. Of the
  synthesized cells 8,144 are flip-flops, 4,864 of them check state. The flow
  adds 1,149 clock gate copies, 950 hold buffers and 120 scan enable leaves.
* Bank ports. The plan's 3,000 cells were about the 2,566 flip-flops of the
  read words, write words and addresses beside the banks. The selection in
  front of the word registers (2,432 OA22) and an inverter behind most
  flip-flops, since the kit's flip-flops have only an inverted output, add
  5,982 cells. The routed count holds the SRAM input hold buffers that the
  plan listed on their own, and 206 clock gate copies.
* Loader and broadcast stage, DRAM write stage. Both are below the plan in
  synthesis. The flow adds the buffers of the pass-through buses: 263 and
  641 port buffers, 550 and 173 hold buffers, and on the DRAM write bus a
  repair buffer on every bit (320) of the long corridor wires.
* Result stream. Its four-entry queue of 65 bits and the 64-bit data
  register make 362 flip-flops, against about 300 cells planned in all.
* Sequencer, register block and crossings. Both are below the plan.

.. list-table:: What the flow adds to the synthesized cells, routed ``ct15``
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - Hold buffers
     - 8,655
     - 6,472 on paths into SRAM inputs (898 of them also on a scan link or
       a data input), 1,528 on scan links, 655 on other data inputs
   * - Repair buffers
     - 4,569
     - from the repair in placement, after the clock tree and after global
       routing, 3 of them cloned gates
   * - Synthesis buffers removed
     - -3,806
     - by the repair in global placement, which then places its own
   * - Clock gate copies
     - 1,424
     - one for each group of at most 16 nearby registers
   * - Port buffers
     - 1,095
     - 641 on the DRAM write bus, 263 on the broadcast, 191 on the other
       ports
   * - Clock tree
     - 388
     - 326 root, repeater, hub, leaf and tree buffers, 62 load cells of the
       tree builder
   * - Scan enable tree
     - 161
     - leaf and branch buffers
   * - Tie cells
     - 69
     -
   * - Total
     - 12,555
     - 62,979 synthesized, 75,534 routed

Scan adds no cells, because the scan flip-flops replace the 12,441
flip-flops one for one, but it adds area. The synthesized cells cover
8,948.4 um2 and the floorplan after the swap 9,858.4 um2. The routed
standard cells of ``ct15`` cover 11,441.7 um2.

LANES is 8 and is not chosen by cell count. At LANES = 4 an iteration takes
1,024 cycles, which misses the 512-cycle iteration goal, and the floorplan
and read transport are laid out for 8 lanes.

RTL freeze
----------

The RTL is frozen at commit ``054807a``, the last change to ``rtl/``. Its
synthesis (run ``base``, 62,979 cells) has 8,948.4 um2 of standard cells and
14,044.8 um2 of SRAMs. At 52% starting utilization this gives the outline
below, which the flow now takes as fixed numbers instead of deriving it from
each synthesis.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Width
     - Height
     - Area
     - Utilization at the start
   * - 257.58 um
     - 171.72 um
     - 44,231.6 um2
     - 51.98%

The die is the core, with no ring. Any later RTL change needs a reason from
a report, a review or a failing test, and is recorded with it.

Changes after release 1.0
-------------------------

Release 1.0 is frozen as a whole: ``rtl/``, ``tb/``, ``constraints/``,
``design.json`` and the flow scripts stay as released, so that ``make``
rebuilds its routed database exactly. A later change is a patch in ``eco/``
that ``make`` applies to a copy under ``build/``, and each has its own level
in sign-off with the limits of release 1.0.

ECO 2 (release 1.0.1) is the delivered design. ``eco/eco2.patch`` holds three
repairs to release 1.0 and a twelfth bench run that tests the first two:

* The second cycle of an ERROR response is driven even in the first cycle of
  a ``clk_fab`` reset, so a response that has begun ends as ERROR
  (``tgr_regs``).
* The sequencer's ``last_iterations`` and ``last_converged`` have no reset
  and load only when recovery stops (see `Configuration crossing`_).
* The SRAM's setup and hold checks carry the 10% derate as well as its
  delays (see `Memories`_).

:doc:`interface` gives the behaviour of release 1.0 where it differs.
``make eco2`` (flow variant ``eco2``) applies the patch to a copy of the
sources, the constraints and the flow's SDC in ``build/eco2/src`` and lays the
design out again from synthesis with the unchanged release flow, using the
same floorplan, pin, power grid, clock tree and repair scripts. It is not a
database ECO because the hold repair has to see the derated checks. The
worst FF hold of release 1.0, +3.9 ps from ``u_port_ch0.write_held`` to
``we_in`` of ``u_sram_ch0.u_macro``, is such a check and would be about
-1.1 ps with the derate. The level ``balalaika_tgr_eco2`` has the limits of
release 1.0. Its ``[frozen]`` table keeps the ports, pins and their order,
the outline, and the M8 and M9 supply layers with their vias from release
1.0's placed database (``3_place.odb``), since these are final after
placement. The placement, clock tree and wiring are the new run's own.
The new tree reached the latest ``clk_core`` sinks at 353.5 ps, over the
350 ps target, so one step is added after the release flow's
threshold-swap round: ``eco/eco2_clock.tcl`` moves the clock gate nearest
each sink above 347 ps to SLVT, which changes no wire.
``make signoff`` builds and signs off release 1.0 and ECO 2 side by side.

ECO 1 (release 1.1) counts every drop through the carried count of `Drop
count crossing (release 1.1)`_, with its RTL and bench change in
``eco/eco1.patch``. It is a database ECO on the routed release 1.0
database: synthesis of the patched RTL with a cone comparison against the
release synthesis, the edit of the changed cones with their scan chain
repair, placement and repair of the new cells only, a route of the changed
and neighbouring nets that holds the wiring of all others, fill beside the
new cells, the release's threshold-swap round, and finishing and GDS. Its
sign-off failed on corner spacings between rerouted and held wires, so
release 1.1 is deferred and not delivered. ``make`` no longer builds it. Its
scripts (``eco/eco1*.tcl``, ``eco/eco1*.py``, ``eco/eco1.mk``) run at commit
``5e74913``, where ``make eco1`` builds the level ``balalaika_tgr_eco1``.
