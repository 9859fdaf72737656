Run ``make signoff``: both levels from an empty ``build/`` in one command
=========================================================================

Until this run, the stages of ``make signoff`` had only been started one
by one (``13_eco2.rst``). This record gives the first run of the whole
target as one command, from an empty ``build/`` on a new machine (15
cores, 47 GB), at commit ``79503a5``::

  make signoff-record

It built release 1.0 (variant ``base``) and release 1.0.1 (variant
``eco2``) side by side to GDS, ran each level's whole ``signoff run`` with
``--record``, the project's own checks and the hand-off views of each, and
ECO 2's LEF pins against release 1.0's. It ended with status 0 after 3 h
28 min (17:34:50 to 21:02:48 UTC).

Memory
------

A sign-off run beside a detailed route had exhausted the memory once
(``13_eco2.rst``), so from commit ``79503a5`` each sign-off run waits for
the route stage's lock. In this run the lock gave this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Held the lock
     - Peak
   * - ``base`` global and detailed route (14 threads)
     - 17:57 to 18:53
     - 35.5 GB, detailed route 41.6 min
   * - ``eco2`` global and detailed route (14 threads)
     - 18:53 to 19:50
     - 35.1 GB, detailed route 39.0 min
   * - ``signoff run signoff/balalaika_tgr.toml -j 7 --record``
     - 19:50 to 20:16
     - not measured
   * - ``signoff run signoff/balalaika_tgr_eco2.toml -j 7 --record``
     - 20:16 to 20:44
     - not measured

Release 1.0's sign-off waited 47 minutes for ECO 2's route, and ECO 2's
sign-off waited for release 1.0's. Synthesis, floorplan, placement and
the clock tree of both variants ran side by side in the first 23 minutes.
No process was killed.

Repeatability
-------------

Both variants repeated their earlier runs exactly, with the stages'
pinned thread counts:

* ``base``: detailed route passes 36,247 / 6,908 / 5,892 / 238 / 40 / 22 /
  21 / 21 / 0, and the swap round 25 swaps with 7 to RVT for hold, as in
  the release run.
* ``eco2``: detailed route passes 35,210 / 6,610 / 5,570 / 297 / 30 / 15 /
  15 / 0, and the clock step 10 gates to SLVT with ``clk_core`` at 347.0 /
  72.7 ps, as in ``13_eco2.rst``.

Both sign-off runs wrote their figures to ``signoff.csv``, and the file
came out unchanged. ``make eco2-slack-table`` on the two reports
rewrote ``13_eco2_slack.rst`` unchanged.

Results
-------

::

  SIGNOFF PASS balalaika_tgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS balalaika_tgr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``balalaika_tgr``
     - ``balalaika_tgr_eco2``
   * - setup at SS
     - +10.1 ps
     - +10.8 ps
   * - hold at FF
     - +3.9 ps
     - +3.3 ps
   * - synthesized cells
     - 62,979
     - 61,755
   * - standard-cell area
     - 11,479 um2
     - 11,379 um2
   * - wire
     - 829,442 um
     - 826,307 um
   * - power
     - 124.4 mW
     - 123.7 mW

``record`` is not applicable in a ``--record`` run, and ``frozen`` is
not applicable to release 1.0, whose configuration freezes nothing.

The project's checks and views passed for both levels in the same run:
``check_floorplan: all checks passed``, ``XCHECK PASS``, ``SCAN PASS`` (18 chains, also with both resets
toggling), ``CLOCK PASS`` (350 ps insertion and 80 ps skew met by both
clocks), ``VT PASS``, ``LANES4 PASS`` (ECO 2 also with ``reset_windows``),
``VIEWS LEF CHECK PASS``, ``VIEWS COMPARE PASS`` at SS, TT and FF (4,376
arcs within 10 ps), ``VIEWS SDC CHECK PASS`` in both modes at each corner
(4,372 of the ``shift`` arcs within 1 ps, 4 listed beyond it), ``VIEWS
STACK PASS`` at SS and FF, and ``LEF PINS PASS: 1102 pins and 1148 shapes
equal``.

Not run
-------

The sign-off runs' memory was not measured.

Release check
-------------

After the run, on the same ECO 2 database, ``signoff run
signoff/balalaika_tgr_eco2.toml --release -j 6 --out
build/signoff/release_eco2`` compared the figures with ``signoff.csv``
(26.6 min)::

  SIGNOFF PASS balalaika_tgr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
