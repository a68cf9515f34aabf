Runs
====

Every run of the flow on the full design, at SS for setup and FF for hold, with
5% OCV and the specification's uncertainties. Slack is in ps, areas in um2. A
record of each run that decided something sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - 01
     - 6bb8a29
     - placement
     - -5.2
     - -8.2
     - not timed
     - not run
     - not run
     - 7,054 (47.3% with memories)
     - ``01-placement.rst``
   * - 01b
     - 6bb8a29
     - placement with scan chains
     - -9.0
     - -13.9
     - not timed
     - not run
     - not run
     - 7,054
     - ``01-placement.rst``
   * - 02
     - 6bb8a29
     - clock tree
     - -2.4
     - -2.4
     - +14.9
     - not run
     - not run
     - 8,755 (53%)
     - ``02-first-route.rst``
   * - 02
     - 6bb8a29
     - global route
     - -6.9
     - -6.9
     - +15.0
     - 0
     - not run
     - 8,805 (53%)
     - ``02-first-route.rst``
   * - 02
     - 6bb8a29
     - detailed route, stopped in pass 4
     - not timed
     - not timed
     - not timed
     - 0
     - 8,817 after pass 3
     - 8,805
     - ``02-first-route.rst``
   * - 03
     - 952f751
     - placement at density 0.52
     - -22.6
     - -95.5
     - not timed
     - not run
     - not run
     - 7,062 (47.3% with memories)
     - ``03-spread-placement.rst``
   * - 03b
     - 0a7035b
     - clock tree
     - +4.9
     - 0
     - +3.4
     - not run
     - not run
     - 8,542 (51%)
     - ``03-spread-placement.rst``
   * - 03b
     - 0a7035b
     - global route
     - +4.8
     - 0
     - +5.0
     - 0
     - not run
     - 8,580 (52%)
     - ``03-spread-placement.rst``

   * - 04
     - 05e6947
     - detailed route, GDS, whole sign-off
     - +6.1
     - 0
     - -5.3
     - 0
     - 0 (router and deck)
     - 8,580 (52%)
     - ``04-first-signoff.rst``
   * - 05
     - 1234629
     - detailed route, GDS, whole sign-off
     - +20.1
     - 0
     - -4.2
     - 0
     - 0 (router and deck)
     - 8,630 (51%)
     - ``05-displacement-queue.rst``
   * - 06
     - 42448a3
     - global route; detailed route stopped at the session end
     - -17.6 (flow's constraints, ``scan_en`` free)
     - not reported
     - +5.0
     - 0
     - 4,610 after pass 2
     - 56,079 instances
     - ``06-frozen-outline.rst``
   * - 07
     - d5788a6 (RTL of 1234629)
     - detailed route, GDS; ECO stopped in detailed route
     - +3.0 (flow, OpenRCX)
     - 0
     - -0.3 (flow, OpenRCX)
     - 0
     - 0 (router)
     - 55,759 instances
     - ``07-closure-scripts.rst``
   * - 08
     - d5788a6 to e48db2c (RTL of 693ea9e)
     - detailed route, GDS, whole sign-off; ECO in detailed route at the session end
     - +5.3
     - 0
     - -0.5
     - 0
     - 0 (router and deck)
     - 7,893 (53%)
     - ``08-ageing-closure.rst``
   * - 09
     - f714758 (RTL of 693ea9e)
     - detailed route, GDS, whole sign-off (SIGNOFF PASS on the routed database)
     - +6.1
     - 0
     - +2.4
     - 0
     - 0 (router and deck)
     - 8,026 (53%)
     - ``09-grid-and-buses.rst``
   * - 10
     - 346094e (RTL of 693ea9e)
     - from an empty build folder to GDS, whole sign-off (SIGNOFF PASS, databases identical to run 09's)
     - +6.1
     - 0
     - +2.4
     - 0
     - 0 (router and deck)
     - 8,026 (53%)
     - ``10-clean-rebuild.rst``
   * - 11
     - ba6d61b, ECO stage on run 08's routed database
     - ECO repair and route, GDS, sign-off of timing, electrical, routing, DRC and LVS
     - +8.5
     - 0
     - +2.1
     - 0
     - 0 (router and deck)
     - 7,895 (53%)
     - ``11-eco-on-run08.rst``
   * - 12a
     - a5fbc52 clock tree stage on run 10's placed database
     - clock tree
     - +4.9 (flow)
     - 0
     - +8.0 (flow)
     - not run
     - not run
     - 8,582 (52%)
     - ``12-hold-and-grid.rst``
   * - 12a
     - a5fbc52 clock tree stage on run 10's placed database
     - global route
     - +4.8 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - not run
     - 8,618 (52%)
     - ``12-hold-and-grid.rst``
   * - 12
     - 18af7a0 (RTL of 693ea9e)
     - global route, from an empty build folder
     - -18.0 (flow)
     - -96.4 (flow)
     - +9.3 (flow)
     - 0
     - not run
     - 8,616 (52%)
     - ``12-hold-and-grid.rst``
   * - 12
     - 18af7a0 (RTL of 693ea9e)
     - from an empty build folder to GDS with the ECO stage, whole sign-off (SIGNOFF PASS)
     - +9.0
     - 0
     - +3.4
     - 0
     - 0 (router and deck)
     - 7,721 (52%)
     - ``12-hold-and-grid.rst``
   * - 13a
     - dd84a15, ECO rounds on run 12's routed database
     - ECO rounds, GDS, sign-off of slack and clocks
     - +16.8
     - 0
     - +3.4
     - not run
     - 0 (router)
     - not read
     - ``13-eco-bus-view.rst``
   * - 13
     - dd84a15 (RTL of 693ea9e)
     - from an empty build folder to GDS with the ECO rounds, whole sign-off (SIGNOFF PASS, release 1.1)
     - +16.8
     - 0
     - +3.4
     - 0
     - 0 (router and deck)
     - 7,721 (52%)
     - ``13-eco-bus-view.rst``
   * - 14a
     - uncommitted first form of the shared queue
     - global route, stopped
     - -17.0 (clock tree, placement parasitics); -73.1 in the global-route repair (flow)
     - -646 (flow)
     - not read
     - not read
     - not run
     - 7,782 after synthesis
     - ``14-shared-queue.rst``
   * - 14b
     - d8da8d1
     - placement, refused by the floorplan check (utilization 51.11%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 7,693 placed
     - ``14-shared-queue.rst``
   * - 14
     - 05674d3
     - clock tree
     - -5.1 (flow)
     - not read
     - -0.5 (flow)
     - not run
     - not run
     - 7,322 placed (48.88%)
     - ``14-shared-queue.rst``
   * - 14
     - 05674d3
     - global route
     - -16.5 (flow)
     - not read
     - +10.0 (flow)
     - 0
     - not run
     - not read
     - ``14-shared-queue.rst``
   * - 14
     - 05674d3
     - detailed route, GDS; one ECO round, stopped
     - -13.9 (flow); -12.0 in the M7 bus view after the ECO round
     - not read
     - +1.3 (flow)
     - 0
     - 0 (router)
     - not read
     - ``14-shared-queue.rst``
   * - 15
     - 004aa00
     - from an empty build folder to GDS with the ECO rounds, sign-off (SIGNOFF FAIL: 11 open nets, record)
     - +5.6
     - 0
     - +3.7
     - 0
     - 0 (router)
     - 7,779
     - ``14-shared-queue.rst``
   * - 16
     - df5a7da
     - from an empty build folder to GDS with the mended ECO rounds, whole sign-off (SIGNOFF PASS, ``--record``)
     - +6.4
     - 0
     - +3.7
     - 0
     - 0
     - 7,779
     - ``16-eco-wires.rst``

Cell area from the clock tree on is the flow's design area, memories included,
except in the rows of runs 08 to 11, 15 and 16 and the last rows of runs 12 and 13,
which end in the ``signoff`` command on the final database and give its cell
area (``cell_area_um2``, memories left out) beside the flow's utilization. Run 13's final database has 8,617 um2 of design area
in the flow's report.
From run 04 on, slack is the sign-off command's, with extracted parasitics.
The layout picture ``iw_layout.png`` is written by ``make layout-image``.
Release 1.0 is run 09's final database, signed off again with
``signoff run --release`` (``release-1.0.rst``). Release 1.0.1 is run 10, built
from an empty build folder and signed off with ``--record`` and ``--release``
(``release-1.0.1.rst``). Run 12 was built the same way for release 1.1,
which was not made because the M7 bus check failed. Release 1.1 is run 13,
built the same way from commit dd84a15 and signed off with ``--record`` and
``--release`` (``release-1.1.rst``). Run 16, from commit df5a7da, was built the same way
and signed off with ``--record``; no release was made of it.
The share of single-cycle micro-ops up to which the sustained rate holds was
measured on the bench alone, without a layout (``rates-single-cycle.rst``).
