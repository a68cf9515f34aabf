Release 1.1
===========

Release 1.1 is the block of run 13: commit dd84a15 built from an empty
``build/``, with the RTL of commit 693ea9e and the constraints and testbench
of release 1.0.1. It recovers supply margin for the top and most of the hold
buffers (``12-hold-and-grid.rst``), and meets setup with the top's buses on
the reserved M7 tracks again (``13-eco-bus-view.rst``). The release commit
that follows adds only the run records, the README, the integration notes,
the plan's figures, the layout picture and ``runs/signoff.csv``, and empties
``signoff/pending``. No flow stage or view reads any of them. The
``signoff`` command reads ``runs/signoff.csv``, as the record run wrote it,
and ``signoff/pending``, whose one row named the M7 bus check of run 12, a
project row that the command does not judge.

Run 12 was built the same way for this release at commit 18af7a0, and was
not released because the M7 bus check of ``make signoff`` failed (-6.4 ps).
Its ``signoff`` release run had passed (29 passed, ``release: true``).

What was run
------------

From a fresh clone of dd84a15, with ``build/`` linked to an empty folder, at
8 threads:

- ``make final``: every flow stage from synthesis to the ECO stage's two
  rounds (177 minutes), then ``make final`` again, which reported every
  stage's inputs unchanged;
- ``make signoff``: the whole ``signoff`` run on the final database, then
  the project's own checks, each with its fault case (35 minutes);
- ``make handoff`` beside it: every hand-off view into ``build/handoff/``
  (14 minutes), with a manifest naming commit dd84a15 whose checksums the
  views still matched after ``make signoff`` had run its view checks;
- after ``make handoff``, ``signoff run signoff/iw.toml -j 6 --record`` into
  ``build/signoff/record`` (20 minutes), which wrote ``runs/signoff.csv``
  with five figures moved from run 12's (setup slack 0.008992 to 0.01678 ns,
  hold slack 0.003384 to 0.003373 ns, cell area 7,720.72 to 7,721.12 um2,
  power 46.0206 to 46.0262 mW, wire length 441,497 to 441,493 um);
- after the record run, ``signoff run signoff/iw.toml -j 6 --release`` into
  ``build/signoff/release`` (16 minutes);
- ``make hold-buffers`` and ``make layout-image`` on the final database.

Verdict
-------

The release run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  crossings    4 of 4 items passed, 148 s
   PASS  macros       7 of 7 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  bench        15 of 15 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 515 s
   PASS  electrical   13 of 13 items passed, 516 s
   PASS  slack        42 of 42 items passed, 516 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  rtl          6 of 6 items passed, 540 s
   PASS  routing      7 of 7 items passed, 638 s
   PASS  power        3 of 3 items passed, 768 s
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  clocks       13 of 13 items passed, 982 s
   PASS  sdc          20 of 20 items passed, 985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``, with
nothing open and nothing left unrun.

The same ``--release`` run was repeated from a checkout of the release commit
0b3f361, whose ``signoff/pending`` is empty and whose ``runs/signoff.csv`` is
the one the record run wrote, on the same databases, into
``build/signoff/release2``. It ended the same way::

   SIGNOFF PASS iw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of 0b3f361 with an empty ``HOME`` passed in
660 seconds, beside that run.

The record run::

   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` on the same databases::

   check_floorplan: all checks passed
   PASS utilization: 48.37% (cells 7237.3 um2, macros 817.2 um2, core 16651.8 um2; target 48% within 2 points)
   PASS scan chain cover: 5929 of 5929 scan flops on a chain
   m7 reserve: 809 reserved tracks over 155.196 um, 752 M7 shapes, 0 on or beside a reserved track
   PASS vt share: SLVT 9.5% of 54499 cells (L 49304, SL 5195), limit 35%
   SCAN SIM PASS: 8 chains, 5929 scan flops, 6079 bits checked
   RESET SIM PASS: 101 samples, no unknown control output
   m7-bus-timing: PASS filled-track worst setup slack 11.2 ps
   abstract: 1152 signal pins, 456 supply straps and the metal of M1 to M7 checked against iw.gds, pin tolerance 0.002 um, 0 misses
   PASS model check ss: 6 figures
   PASS model check ff: 6 figures

Each fault case of ``make signoff`` was refused: the wire on a reserved
track, the all-SLVT database, the swapped scan inputs, the unreset valid, the
bus coupling scaled by 200, the blanket M7 obstruction in the abstract, and
the FF model read as SS. The floorplan check's fault cases (a rotated memory
and a cut scan input) belong to ``make ci``.

Release 1.1 against release 1.0.1
---------------------------------

Run 10 is release 1.0.1. Figures are the ``signoff`` command's on each run's
final database unless the row names another check.

.. list-table:: Run 10 (release 1.0.1) against run 13 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - Hold buffers, scan hop inside one leaf
     - 0
     - 0
   * - Hold buffers, scan hop between leaves
     - 3,625
     - 793
   * - Hold buffers, memory input
     - 845
     - 146
   * - Hold buffers, input port before its fanout
     - 0
     - 108
   * - Hold buffers, input port
     - 883
     - 651
   * - Hold buffers, functional path
     - 1,176
     - 590
   * - Hold buffers, total (``make hold-buffers``)
     - 6,529
     - 2,288 (35%)
   * - Static IR drop, VDD, worst and mean over the supply pins
     - 19.6 mV (2.80%), 13.0 mV
     - 14.8 mV (2.12%), 10.7 mV
   * - Static IR drop, VSS, worst and mean
     - 12.0 mV (1.71%), 8.2 mV
     - 11.8 mV (1.69%), 8.2 mV
   * - IR share left to the top, VDD and VSS
     - 0.20%, 1.29%
     - 0.88%, 1.31%
   * - Setup at SS, ``func``
     - +6.1 ps
     - +16.8 ps
   * - Setup at SS with the top's buses (``make m7-bus-timing``)
     - +6.4 ps
     - +11.2 ps (+14.9 ps with the tracks empty)
   * - Hold at FF, ``func`` and ``shift``
     - +2.4 ps
     - +3.4 ps
   * - Clock pin slew at TT
     - 52.9 ps
     - 55.5 ps
   * - Largest departure of a port register from the mean, SS
     - 22.5 ps
     - 62.3 ps (limit 62.5)
   * - Power in the sustained workload, TT
     - 46.37 mW
     - 46.03 mW
   * - Instances (placed cells)
     - 58,740
     - 54,499
   * - Cell area (``cell_area_um2``)
     - 8,026.4 um2
     - 7,721.1 um2
   * - Wire length
     - 433,068 um
     - 441,493 um
   * - SLVT share (``make vt-check``)
     - 8.7%
     - 9.5%

The hold-buffer classes are those of ``make hold-buffers``
(``scripts/hold_buffers.py``), and their causes and the fixes are in
``12-hold-and-grid.rst``: scan chains ordered by clock leaf after the clock
tree, each memory clocked ahead of its writers, and the hold delay of an
input port with many short endpoints placed once before its fanout. The
inserted hold buffers fell to 35% of run 10's, within the target of half.
The extra VDD strap on M6 by the north edge took the VDD drop from 2.80% to
2.12%, within the target of 2.5% on each rail. Run 13's hold-buffer classes,
IR drop, power, instances and wire length equal run 12's within rounding,
since its stages up to the routed database repeat run 12's and the ECO
rounds made 73 threshold swaps and 14 new or resized cells and routed 44
nets again. Power fell by 0.34 mW, almost all of it
in the combinational cells (14.60 to 14.20 mW). The routed wire grew by
8.4 mm, while the Manhattan distance between successive scan flops grew by
12.4 mm (run 12).

What is left
------------

- The largest departure of a port register from the mean clock arrival is
  62.27 ps at SS, 0.23 ps inside the specification's 62.5 ps. Run 10 had
  22.5 ps. The cause, a global-route detour of one clock net behind the row
  9 clock gate, is given in ``13-eco-bus-view.rst`` and is not mended.
- Hold inside the block has 3.4 ps of margin at FF, on a scan hop, and the
  block has not been timed flat inside a top.
- 2,288 hold buffers remain. The input ports' 651 and the memories' 146 have
  causes given in ``12-hold-and-grid.rst``; the 590 on functional paths were
  not read one by one, and 793 still serve scan hops between leaves at the
  ends of the leaf groups.
- The ECO stage's log lines carry a doubled colon, and its branch for
  threshold swaps alone ran on no database (``13-eco-bus-view.rst``).
- Of the flow stages' logs, only the lines quoted in the run records were
  read.
