Run 11: the ECO stage on run 08's routed database
=================================================

The ECO stage of commit ba6d61b (``flow/eco.tcl`` and
``flow/eco_route.tcl``) on a copy of run 08's routed database, the last one
that needed repair: hold at FF was -0.5 ps in sign-off and setup with the
top's buses on the reserved tracks -38.5 ps. The stage ran through ORFS's
``run`` target as ``make final`` calls it, once at 4 threads and once at the
flow's 8.

Cause
-----

The stage's earlier rounds never converged on this database (357, then 358
violations). Its first ``detailed_route`` stopped on a pin without an access
point, on a scan-enable net that the repair had not touched::

   [ERROR DRT-1231] Pin u_commit.candidate\[82\]$_SDFFE_PN0P_/SE does not have access point

The second call in the same session printed no ``Reading design``, and its
first pass ended at 702 markers, the 296 that the stopped call had left plus
406 of its own. It stayed at 296 from the 4th pass to the 64th. The same
stopped call preceded the earlier rounds. A probe on run 09's routed database
also showed that the router moves no wire of a net without guides, which the
rounds had cleared from every kept net.

Fix
---

Every net keeps its guides, and each route attempt runs in a new OpenROAD
session that reads the database the repair wrote. An attempt that stops on
DRT-1231 destroys that pin's net's wire, writes the database back and exits
with status 3, and the stage starts the next attempt. Any violation left
after the route fails the stage.

Result
------

The repair, in the stage's own view (setup with the top's buses, hold with
the tracks empty)::

   eco before slow setup worst -38.6 ps
   eco before fast hold  worst -3.3 ps
   eco after  slow setup worst 5.3 ps
   eco after  fast hold  worst 2.0 ps
   eco: 10 threshold swaps in place, 26 new or resized cells
   eco: 56 nets to route again

.. list-table:: Route attempts
   :header-rows: 1

   * - Threads
     - Attempt 1
     - Attempt 2, violations after each pass
     - Wall time of the stage
     - Peak memory
   * - 4
     - DRT-1231 on ``candidate[82]/SE`` near the end of the first pass
     - 406, 12, 3, 2, 2, 0
     - 47 min
     - 9.0 GB
   * - 8
     - the same
     - 406, 12, 3, 2, 2, 0
     - 27 min
     - 10.0 GB

The two runs wrote the same database byte for byte. The wire length went from
434,499 to 434,478 um. The flow's final report on the result read::

   iw: slow  setup worst 10.4 ps
   iw: fast  hold  worst 2.1 ps
   iw: 56867 instances, 5222 SLVT (9.2%)

``signoff run --only placement,slack,electrical,routing,lvs,drc,parasitics,clocks``
on that result (``build/signoff/eco08``, with the result's database
and GDS and run 08's netlist given by ``-D``) passed every group::

   PASS  slack        42 of 42 items passed, 141 s
   PASS  routing      7 of 7 items passed, 435 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  clocks       13 of 13 items passed, 723 s
   figures: cell_area_um2=7894.9 wire_length_um=4.3448e+05 setup_slack_ns=0.008504 hold_slack_ns=0.002068

Setup at SS went from +5.3 to +8.5 ps, and hold at FF from -0.5 ps in
``func`` and -0.2 ps in ``shift`` to +2.1 ps in both.

On run 09's routed database the changed stage found nothing to repair and
wrote a database identical byte for byte to its input, as before.

What was not done
-----------------

Run 08's database is not the release. Its grid gave 3.06% of IR drop on VDD
in its own sign-off, over the specification's 3%, and an ECO does not change
the grid, so only the groups named above were run on the ECO result. The M7
bus check (``make m7-bus-timing``) was not run on it either; the stage's own
view, which holds the same bus coupling, read +5.3 ps of setup after the
repair.
OpenROAD's standalone DRC check found the same 292 markers on run 08's
database before and after the stage, and the router none. Those markers were
not examined.
