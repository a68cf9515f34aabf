Run 09: wider supply straps and the top's buses at global route
===============================================================

The RTL of commit 693ea9e with the flow of commit f714758 to the routed
database (``make routed``), and the ECO stage of commit 838885c
(``make final``), 8 threads. It is the first run on the frozen outline that
the ``signoff`` command passes, and it was released as 1.0
(``release-1.0.rst``).

Causes and fixes
----------------

Run 08 missed three items. Its IR map showed a drop of 19.5 mV among the cells
in the middle of the die, where the estimate for its grid had been 14.6 mV,
and 21.4 mV in the record memory at the west edge. The vertical conductors
set the drop, so the core's M5 straps went from 0.504 um to 0.792 um, and the
memories' own M5 straps from 0.12 um to 0.312 um, since the core's straps stop
at a memory's halo. The M2 to M5 via stacks, as wide as the strap, would have
closed a third of M3 under the wider straps. They are held to four cuts a
level, which carries a rail's 12 uA at one strap, and M3 gained capacity::

   run 08  M3  363427  216313  59.52%      M5  359316  131389  36.57%
   run 09  M3  416629  236306  56.72%      M5  311594  111121  35.66%

The M7 bus check of run 08 found -38.5 ps at ``u_wakeup.wake_tag[22]`` with
the top's buses on the reserved tracks. The flow had no view of that coupling
before the routed database. On run 08's extractions, the long M7 nets gained a
median 0.24 fF for each um of M7 (p90 0.25 fF) between the empty and the
filled late view. Global route's setup repair now takes M7 at 0.387 fF/um at
the slow corner, against the platform's 0.147. The hold margin went from 5 to
10 ps, since hold at FF had fallen from +5.0 ps at global route to -0.5 ps
after extraction.

Placement to detailed route
---------------------------

The clock tree inserted 5,676 hold buffers at the 10 ps margin, and global
route 853 more. Global route had no overflow::

   iw: slow  setup worst 5.1 ps
   iw: fast  hold  worst 2.8 ps
   iw: 58748 instances, 5083 SLVT (8.7%)

Detailed route took 44 minutes, 23,553 violations after the first pass and 0
after the ninth, with a peak of 9.8 GB (run 08: 70 minutes, 44 passes, 28 GB).
The memories' skew to their launching registers was 7.2 ps at worst, and the
worst clock sink slew 55.7 ps at SS in the flow's report.

Sign-off of the routed database
-------------------------------

The M7 bus check on the routed database, the first step of ``make final``::

   m7 bus filled: worst setup slack 6.4 ps, total 0.0 ps at slow

The IR check alone (``signoff run --only ir``, ``build/signoff/ir09``)::

   Worstcase IR drop: 1.96e-02 V    Percentage drop  : 2.80 %    (VDD)
   Worstcase IR drop: 1.20e-02 V    Percentage drop  : 1.71 %    (VSS)

The worst VDD point is still the west record memory. Its VSS drop is 10.1 mV,
half of VDD's. The likely cause, not yet tried, is the M6 pattern: the nearest
VSS M6 strap lies 1.2 um from the north edge and the nearest VDD strap 6.2 um,
so the memory's VDD current runs further down the one-track M7 straps. The
block leaves the top 0.2% of VDD's 3%.

The whole ``signoff`` run on the routed database (``-D odb=... -D gds=...``
on ``base/6_final``, ``build/signoff/base09``), with the pending rows of the
IR drop and the hold slack removed::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS iw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO stage
---------

The first ECO stage of run 09 read +0.5 ps of setup at SS on the bus check's
late view and +2.4 ps of hold at FF, both short of its own margins. It
inserted 5 buffers for transitions within 10% of their limits and resized 8
cells for setup (7 of them threshold swaps, which keep their wires), and 12
nets lost their wires. Its routing rounds did not converge::

   eco: round 1 left 278 violations on 178 signal nets
   eco: round 2 left 281 violations on 181 signal nets
   eco: round 3 left 281 violations on 181 signal nets
   eco: round 4 left 281 violations on 181 signal nets
   Error: eco.tcl, 230 eco: 281 routing violations after round 4

Of the 281, 150 were shorts and 54 end-of-line keep-outs, 131 of them on M3.
The same rounds on run 08's routed database, with 20 hold buffers and 56 nets
to route, stayed at 357 and 358. The cause has not been found. A stage that
repairs what the routed database already meets only risks its routing, so the
ECO stage now takes a routed database with no violation in its own view as the
final one unchanged, and repairs only when a violation is there. Run 09's
final database is its routed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup WNS at SS, ``func``
     - +5.3 ps
     - +6.1 ps
   * - Hold WNS at FF
     - -0.5 ps
     - +2.4 ps
   * - Setup with buses on M7
     - -38.5 ps
     - +6.4 ps
   * - IR drop, VDD and VSS
     - 3.06% and 2.31%
     - 2.80% and 1.71%
   * - Power
     - 46.3 mW
     - 46.4 mW
   * - Cell area
     - 7,893 um2
     - 8,026 um2
   * - Wire length
     - 434,438 um
     - 433,070 um
   * - Detailed route
     - 70 min, 44 passes
     - 44 min, 9 passes
