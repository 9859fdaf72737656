Runs
====

One row per flow run that decided something. WNS and TNS are setup at SS
with 5% OCV and the clocks' uncertainty, from the flow's own report at the
stage reached (ideal clocks before the tree). Area is the standard-cell area
of the run's database at that stage, with fill and tap cells left out, and
the utilization, which counts standard cells, tap cells and SRAMs against
the core as the flow's report does. Where a run's reports are gone and its
record gives no figure, the area is marked not recorded. Commit is the flow
commit that the run used, where its record names it or, for ``ct15r`` and
``ct15``, the content keys of its stages. Otherwise it is the commit that
recorded the run. A dash means the figure was not measured in that run. The
records below explain each step.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Instances
     - Area
     - Commit
   * - run2
     - detailed placement
     - -1,591.9
     - -
     - -
     - -
     - -
     - 68,040
     - not recorded
     - recorded in ``5115648``
   * - run3
     - detailed placement
     - -1,871.4
     - -9,115.5
     - -
     - -
     - -
     - 75,252
     - 55.4% (cell area not recorded)
     - recorded in ``5115648``
   * - run4
     - detailed placement
     - -1,448.4
     - -6,591.6
     - -
     - -
     - -
     - 73,709
     - 54.8% (cell area not recorded)
     - recorded in ``5115648``
   * - run5
     - detailed placement (clock tree stopped)
     - +4.4
     - -
     - -
     - -
     - -
     - -
     - not recorded
     - recorded in ``5115648``
   * - r1
     - clock tree, failed in hold repair (RSZ-0060)
     - -
     - -
     - -40.8 ps after 14,724 buffers
     - -
     - -
     - -
     - not recorded
     - recorded in ``5115648``
   * - run6
     - clock tree
     - -
     - -
     - 56 hold buffers
     - -
     - -
     - -
     - not recorded
     - recorded in ``5115648``
   * - base
     - detailed placement
     - -53.8 (scan enable only), +11.4 functional
     - -8.8
     - -
     - 0 (global-route probe)
     - -
     - 70,570
     - 55.0% (cell area not recorded, 8,948.4 um2 synthesized)
     - ``5115648``
   * - base
     - clock tree and repair
     - +1.36 (flow report)
     - -
     - +7.09 ps, 13,091 hold buffers
     - -
     - -
     - 86,375
     - not recorded
     - recorded in ``bfe595b``
   * - base
     - global route
     - +0.095 (flow report)
     - -
     - +7.9 ps
     - 0
     - -
     - -
     - not recorded
     - recorded in ``de5cc35``
   * - base
     - detailed route, stopped in the second pass
     - -
     - -
     - -
     - -
     - 44,454 violations after the first pass
     - -
     - not recorded
     - recorded in ``a4a37f6``
   * - ct13
     - clock tree and repair
     - +0.48 (flow report)
     - -
     - +10.0 ps, 7,744 hold buffers
     - -
     - -
     - 80,319
     - not recorded
     - ``de5cc35``
   * - ct13
     - global route
     - +0.258 (flow report)
     - -
     - +10.0 ps, 393 more hold buffers
     - 0
     - -
     - -
     - not recorded
     - ``de5cc35``, recorded in ``7e2f241``
   * - ct13
     - detailed route and GDS
     - -
     - -
     - -
     - -
     - 0 router violations
     - 195,319 with fill
     - 11,305.7 um2 (sign-off), utilization not recorded
     - ``de5cc35``, recorded in ``d502b80``
   * - ct14
     - clock tree and repair, output buffers at their pins
     - +0.48 (flow report)
     - -
     - +10.0 ps, 7,739 hold buffers
     - -
     - -
     - 80,447
     - not recorded
     - ``7e2f241``
   * - ct15r
     - detailed route, stopped at 20% of the first pass (DRT-0255)
     - +14.5 (flow report, global route)
     - -
     - +9.3 ps
     - 0
     - 33 unroutable SRAM pins
     - -
     - 11,422.6 um2, 58.4% (global route)
     - ``dce111a``, recorded in ``f07f7ef``
   * - ct15
     - clock tree and repair
     - +20.0 (flow report)
     - -
     - +9.8 ps, 8,154 hold buffers
     - -
     - -
     - -
     - 11,383.0 um2, 58.8%
     - ``0ef5578``, recorded in ``f07f7ef``
   * - ct15
     - global route
     - +14.5 (flow report)
     - -
     - +9.3 ps
     - 0
     - -
     - -
     - 11,441.7 um2, 59.0%
     - ``0ef5578``, recorded in ``f07f7ef``
   * - ct15
     - detailed route, setup ECO, GDS
     - +10.6 (sign-off, SS)
     - 0
     - -6.3 ps at FF (sign-off)
     - -
     - 0 router violations
     - 75,534 standard cells
     - 11,441.7 um2, 59.0%
     - ``0ef5578``, ECO of ``11ef830``, recorded in ``f07f7ef``
   * - ct15e
     - hold ECO tried on the routed ``ct15``
     - +10.6 (ECO's extraction)
     - -
     - +0.4 ps at FF (ECO's extraction), 59 cells to RVT
     - -
     - -
     - -
     - not recorded
     - ``7f607ee``
   * - ct16
     - clock tree and repair
     - +20.0 (flow report)
     - -
     - +9.8 ps, 8,693 hold buffers
     - -
     - -
     - -
     - not recorded
     - ``7f607ee``
   * - ct16
     - global route
     - +20.1 (flow report)
     - -
     - +10.0 ps, 407 more hold buffers
     - 0
     - -
     - -
     - not recorded
     - ``7f607ee``
   * - ct16
     - detailed route, setup and hold ECO, GDS
     - +10.0 (sign-off, SS)
     - 0
     - +3.3 ps at FF (sign-off)
     - -
     - 0 router violations
     - 75,924 standard cells
     - 11,452.2 um2 (sign-off)
     - ``7f607ee``, sign-off from ``b6a580f``
   * - ct17
     - global route, slew repair at 35% alone, on the clock tree of ``ct16``
     - +20.1 (flow report)
     - -
     - -3.3 ps, a scan link
     - 0
     - -
     - -
     - not recorded
     - ``697511b``
   * - ct17
     - global route, slew repair at 35%, hold repair, slew repair
     - +20.1 (flow report)
     - -
     - +10.0 ps, 5 more hold buffers
     - 0
     - -
     - -
     - not recorded
     - ``b6379ee``
   * - release
     - clock tree and repair, from an empty ``build/``
     - +20.0 (flow report)
     - -
     - +9.8 ps, 8,693 hold buffers
     - -
     - -
     - -
     - not recorded
     - ``b6379ee``
   * - release
     - global route
     - +20.1 (flow report)
     - -
     - +10.0 ps, 412 more hold buffers
     - 0
     - -
     - -
     - not recorded
     - ``b6379ee``
   * - release
     - detailed route, setup and hold ECO, GDS
     - +10.1 (sign-off, SS)
     - 0
     - +3.9 ps at FF (sign-off)
     - -
     - 0 router violations
     - 76,092 standard cells
     - 11,478.7 um2, 59.0% (sign-off)
     - ``b6379ee``, sign-off from ``741f660``
   * - rebuild
     - release 1.0 from an empty ``build/`` to GDS, and sign-off
     - +10.1 (sign-off, SS)
     - 0
     - +3.9 ps at FF (sign-off)
     - 0 at global route
     - 0 router violations
     - 76,092 standard cells
     - 11,478.7 um2, 59.0% (sign-off)
     - ``b3acdf6`` (release 1.0's flow inputs), sign-off at ``632eb87``
   * - eco1 trial
     - ECO edit and repair on the release database; incremental detailed
       route stopped after 2 h 5 min
     - -
     - -
     - -
     - -
     - 511, then 686 in the first pass of each attempt
     - 179 cells added, 66 removed
     - -
     - ``632eb87``
   * - eco1 trial (route)
     - ECO edit, route with the other nets held and neighbours within
       0.5 um released, fill; frozen check of the result
     - -
     - -
     - -
     - -
     - 0 router violations after 7 passes
     - 179 cells added, 66 removed, 419 nets rerouted
     - -
     - ``7efa3fb`` (scripts before commit)
   * - eco1
     - the ECO on the release database to GDS, and its sign-off
     - +10.1 (sign-off, SS)
     - 0
     - +3.1 ps at FF (sign-off)
     - -
     - 0 router violations; sign-off: 18 corner spacings, 3 DRC markers
     - 76,205 standard cells
     - 11,491.6 um2, 59.1% (sign-off)
     - ``7efa3fb``
   * - eco2
     - ECO 2 (release 1.0.1) from synthesis to GDS, and its sign-off
     - +10.8 (sign-off, SS)
     - 0
     - +3.3 ps at FF (sign-off, SRAM checks derated)
     - 0 at global route
     - 0 router violations
     - 76,094 standard cells
     - 11,379.2 um2 (sign-off)
     - ``22fe086``; sign-off passed, the clock check failed at 353.5 ps
   * - eco2 (clock)
     - the same with 10 clock gates moved to SLVT after the swap round,
       and its sign-off
     - +10.8 (sign-off, SS)
     - 0
     - +3.3 ps at FF (sign-off, SRAM checks derated)
     - 0 at global route
     - 0 router violations
     - 76,094 standard cells
     - 11,379.2 um2 (sign-off)
     - ``a70b8da``; sign-off and ``--release`` passed
   * - rebuild (2)
     - release 1.0 from an empty ``build/`` to GDS, and sign-off
     - +10.1 (sign-off, SS)
     - 0
     - +3.9 ps at FF (sign-off)
     - 0 at global route
     - 0 router violations; passes as in the release run
     - 76,092 standard cells
     - 11,478.7 um2 (sign-off)
     - ``22fe086`` (release 1.0's flow inputs)
   * - make signoff
     - both levels from an empty ``build/`` to GDS in one ``make
       signoff-record``, with sign-off, checks and views
     - +10.1 / +10.8 (sign-off, SS)
     - 0 / 0
     - +3.9 / +3.3 ps at FF (sign-off)
     - 0 / 0 at global route
     - 0 router violations; passes as in the runs before
     - 76,092 / 76,094 standard cells
     - 11,478.7 / 11,379.2 um2 (sign-off)
     - ``79503a5``; figures of release 1.0 / release 1.0.1

Records
-------

* ``01_lane_timing.rst``: the lane restructured for the 941 ps stage.
* ``02_mutants.rst``: test content that catches the mutant draw.
* ``03_placement.rst``: the outline, the placed cell count by unit, and
  placement timing with the named turn and cancel paths.
* ``04_clock_tree.rst``: the first clock trees, their hold repair and their
  insertion and skew.
* ``05_routing.rst``: global and detailed routing of ``base``.
* ``06_clock_tree.rst``: the designed clock tree, with cloned gates,
  regions and a repeater trunk, which meets the insertion and skew targets
  before routing, and the output buffers at their pins.
* ``07_routing_ct13.rst``: detailed routing of the designed tree, by pass,
  and the GDS.
* ``08_signoff_ct13.rst``: the first whole sign-off run, on ``ct13``.
* ``09_ct15.rst``: the ground rail, scan port buffers, repair margins and
  the setup ECO on the routed database (``ct15r``, ``ct15``), and the whole
  sign-off run on ``ct15``.
* ``10_ct16.rst``: scan-enable leaves for the gate clones, the hold margin
  across clock halves and from ports, RVT hold swaps in the ECO, and the
  whole sign-off run on ``ct16``.
* ``11_release.rst``: the slew margin at global route from the ratio of
  routed to estimated slew, its trial (``ct17``), and the release run from
  an empty ``build/`` with its whole sign-off, which passed;
  ``signoff.csv`` holds its figures.
* ``12_eco1.rst``: release 1.1, the drop count crossing as an ECO on the
  release database: the patch and its review, release 1.0 rebuilt from an
  empty ``build/``, the cones, the ECO's edit, fill and route methods, its
  goals from the trial, the ECO database, its sign-off (two checks open)
  and the project's checks on it. ``12_eco1_slack.rst`` (generated by
  ``make eco1-slack-table``) sets its timing beside release 1.0's, and
  ``12_eco1_area.png`` (``make eco1-picture``) shows the changed area.
  Release 1.1 is deferred, and these targets run at commit ``5e74913``.
* ``13_eco2.rst``: release 1.0.1, three repairs to release 1.0 laid out
  again from synthesis: the faults and their test, the run, the clock ECO
  on its routed database, its sign-off and the project's checks and views
  on it, and release 1.0 rebuilt beside it. ``13_eco2_slack.rst``
  (generated by ``make eco2-slack-table``) sets its timing beside release
  1.0's.
* ``14_make_signoff.rst``: both levels built and judged by one ``make
  signoff-record`` from an empty ``build/``, with the route lock that
  keeps sign-off runs off detailed routes, and the figures it repeated.

``layout.png`` shows release 1.0.1 (run ``eco2``), made by ``make
layout-picture FLOW_VARIANT=eco2`` on its build: the SRAM row in grey along the south edge, each lane in
its own colour above it, the bank ports in teal in the SRAM channels, the
DRAM write stage in green in the east corridor and the north-east corner,
and fill cells in light grey.
