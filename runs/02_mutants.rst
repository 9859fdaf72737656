Mutant draw
===========

The first ``signoff run --only mutants,coverage`` on the complete RTL caught
21 of the 30 mutants drawn over all modules (85% needed) and 17 of the 20 in
control logic (70% needed). Coverage passed at 100% of lines.

::

   FAIL  mutants      1 of 2 items passed, 397 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

Cause and fix
-------------

Most survivors were single-bit faults inside one lane and one track, such as
bit 5 of ``R`` in one lane's ``R - P``, the least significant bit of one
speculative posterior sum, or a bit of a check-state entry read at the turn.
Iterative decoding corrects small message errors, so tiles that converge in
a few iterations hide them. We added generated cases whose results depend on
every message bit: posteriors of exactly 0 and -1 in every lane and track,
turn words that hold ``min1``, offsets that saturate ``L + T`` both ways,
tiles that never converge at LIMIT 3, 8 and 16, and strong rows against weak
columns. The generator asserts each property per lane and track.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules (same draw)
     - 21 of 30
     - 27 of 30
   * - control logic
     - 17 of 20
     - 17 of 20

The survivors of each draw cannot be seen at the ports, with one exception.
A lane clock gate whose test enable is stuck at 1 only runs the clock
freely, and a drain counter bit always returns to 0 before it is used, since
at eight lanes the sequencer runs for an even number of cycles. In control
logic, a valid bit stuck at 1 on the decision parity and a valid bit that
resets high only load registers that the word-0 slice of every row check
restarts, and the reset term of a check-state entry's clock gate sits on
registers that have no reset and are written before they are read.

The exception was an SRAM enable that resets high, which reads a bank during
reset. The ``reset_core`` run now resets the core 18 cycles after a tile's
last beat, early in iteration 0, and the bench's SRAM model then reports a
read 11 cycles after a write to the same word (the specification asks for at
least 25). In the mutant check on the current RTL (``signoff run --only
bench,mutants``), that catches survivor 4 and leaves 28 of 30 caught in the
draw over all modules (one proved equivalent) and 17 of 20 in control logic.
The other five survivors stay as listed weaknesses of the bench.

A second draw (``--seed 2``) also showed that check-state set 2 never
takes the prefetch or current role, so its select logic for those roles is
never used. That is a known weakness of the RTL, listed in the README. The
eleven bench runs take about 6 s on the RTL.
