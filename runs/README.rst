Runs
====

One row per flow run that decided something. WNS and TNS are setup at SS
with 5% OCV and the clocks' uncertainty, from the flow's own report at the
stage reached (ideal clocks before the tree). Area is the standard-cell area
of the placed design. A dash means the figure was not measured in that run.
The records below explain each step.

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
   * - run2
     - detailed placement
     - -1,591.9
     - -
     - -
     - -
     - -
     - 68,040
   * - run3
     - detailed placement
     - -1,871.4
     - -9,115.5
     - -
     - -
     - -
     - 75,252
   * - run4
     - detailed placement
     - -1,448.4
     - -6,591.6
     - -
     - -
     - -
     - 73,709
   * - run5
     - detailed placement (clock tree stopped)
     - +4.4
     - -
     - -
     - -
     - -
     - -
   * - r1
     - clock tree, failed in hold repair (RSZ-0060)
     - -
     - -
     - -40.8 ps after 14,724 buffers
     - -
     - -
     - -
   * - run6
     - clock tree
     - -
     - -
     - 56 hold buffers
     - -
     - -
     - -
   * - base
     - detailed placement
     - -53.8 (scan enable only), +11.4 functional
     - -8.8
     - -
     - 0 (global-route probe)
     - -
     - 70,570
   * - base
     - clock tree and repair
     - +1.36 (flow report)
     - -
     - +7.09 ps, 13,091 hold buffers
     - -
     - -
     - 86,375

   * - base
     - global route
     - +0.095 (flow report)
     - -
     - +7.9 ps
     - 0
     - -
     - -
   * - base
     - detailed route, stopped in the second pass
     - -
     - -
     - -
     - -
     - 44,454 violations after the first pass
     - -
   * - ct13
     - clock tree and repair
     - +0.48 (flow report)
     - -
     - +10.0 ps, 7,744 hold buffers
     - -
     - -
     - 80,319
   * - ct13
     - global route
     - +0.258 (flow report)
     - -
     - +10.0 ps, 393 more hold buffers
     - 0
     - -
     - -
   * - ct13
     - detailed route and GDS
     - -
     - -
     - -
     - -
     - 0 router violations
     - 195,319 with fill
   * - ct14
     - clock tree and repair, output buffers at their pins
     - +0.48 (flow report)
     - -
     - +10.0 ps, 7,739 hold buffers
     - -
     - -
     - 80,447
   * - ct15r
     - detailed route, stopped at 20% of the first pass (DRT-0255)
     - +14.5 (flow report, global route)
     - -
     - +9.3 ps
     - 0
     - 33 unroutable SRAM pins
     - -
   * - ct15
     - clock tree and repair
     - +20.0 (flow report)
     - -
     - +9.8 ps, 8,154 hold buffers
     - -
     - -
     - -
   * - ct15
     - global route
     - +14.5 (flow report)
     - -
     - +9.3 ps
     - 0
     - -
     - -
   * - ct15
     - detailed route, setup ECO, GDS
     - +10.6 (sign-off, SS)
     - 0
     - -6.3 ps at FF (sign-off)
     - -
     - 0 router violations
     - 75,534 standard cells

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
  sign-off run on ``ct15``; ``signoff.csv`` holds its figures, written with
  ``--record``.

``layout.png`` shows the routed run ``ct15``, made by ``make layout-picture
FLOW_VARIANT=ct15``: the SRAM row in grey along the south edge, each lane in
its own colour above it, the bank ports in teal in the SRAM channels, the
DRAM write stage in green in the east corridor and the north-east corner,
and fill cells in light grey.
