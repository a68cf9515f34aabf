Run 10: rebuild from an empty build folder
==========================================

Commit 346094e, cloned afresh, with ``build/`` linked to an empty folder. The
RTL is that of run 09 (693ea9e). The flow differs from run 09's only in the
ECO stage, whose view of the routed database now takes the memories' hold
uncertainty of sign-off (f5c33f5, 346094e), and in the floorplan check and its
fault cases (44d6d90, b5fa637). ``make signoff`` ran every stage from synthesis on, at the flow's
eight threads, then the ``signoff`` command and the own checks. ``make
handoff`` and ``make layout-image`` followed, then ``signoff run --record``
and ``signoff run --release`` from the same checkout.

Stages
------

.. list-table:: Wall time of ``make signoff``, run 10
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis and floorplan
     - 3 min
   * - Placement
     - 5 min
   * - Clock tree
     - 6 min
   * - Global route
     - 8 min
   * - Detailed route (9 passes, peak 10.1 GB)
     - 40 min
   * - Fill, final report, GDS, M7 bus check and ECO stage
     - 13 min
   * - ``signoff run``
     - 16 min
   * - Own checks with their fault cases, and the hand-off views they read
     - 18 min
   * - Total
     - 109 min

``make handoff`` then built the remaining views in 4.5 minutes.

Global route ended with the figures of run 09::

   iw: slow  setup worst 5.1 ps
   iw: fast  hold  worst 2.8 ps
   iw: scan enable 5961 pins, worst transition 132.5 ps at u_dispatch.tail_onehot[0]$_SDFFE_PN1P_/SE

The ECO stage found nothing to repair and took the routed database as the
final one::

   eco before slow setup worst 0.5 ps
   eco before fast hold  worst 2.4 ps
   eco: nothing to repair, the routed database is the final one

Agreement with run 09
---------------------

The floorplan, placed, clock-tree, routed and final databases are identical
byte for byte to those of run 09, and so are the Verilog and DEF written from
the final one. The synthesised netlist differs only in the source paths of
its attributes. The final GDS matches run 09's in KLayout's layout
comparison, and the SPEF differs only in its date line. Of the hand-off
views, all but the GDS and the SPEF are identical byte for byte to those of
release 1.0, and those two differ in the same way.

Sign-off
--------

The ``signoff`` run of ``make signoff`` (``build/signoff/iw``) ends::

   SIGNOFF PASS iw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not applicable there because that clone had no locked limits
beside it. The ``--record`` run (``build/signoff/record10``) and the
``--release`` run (``build/signoff/release``) had them and passed the lock
check too. The figures are those of run 09: setup +6.1 ps at SS, hold +2.4 ps
at FF, IR drop 2.80% on VDD and 1.71% on VSS, power 46.37 mW, cell area
8,026.4 um2 and 433,068 um of wire. ``runs/signoff.csv`` was written again by
the ``--record`` run and did not change.

Every own check passed on the same databases, and each fault case that
``make signoff`` runs was refused, as listed in ``release-1.0.1.rst``.

Commit ba6d61b changed the ECO stage's route after the release. In the same
clone, ``make signoff`` at that commit ran the final stage again, which took
the early exit and wrote a final database identical byte for byte to this
run's, then the ``signoff`` run (SIGNOFF PASS, 29 passed) and the own checks,
which all passed and refused their bad inputs, in 30 minutes.

What was not done
-----------------

The ECO stage's repair branch did not run, since there was nothing to repair,
so this rebuild says nothing about its routing rounds.
