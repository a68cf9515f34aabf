Release 1.0
===========

Release 1.0 is the block of run 09: the RTL of commit 693ea9e, the flow of
commits f714758 and 838885c, and the scripts and checks of commit 44d6d90. The
release commit that follows adds only this record, the README and the
integration notes' figures.

What was run
------------

From a clean checkout of 44d6d90, with ``build/`` holding the stages of run 09
whose input hashes matched that commit, so no flow stage ran again:

- ``make signoff``: the whole ``signoff`` run on the final database, then the
  project's own checks, each with its fault case;
- ``make handoff``: every hand-off view, into ``build/handoff/``;
- ``signoff run signoff/iw.toml -j 6 --release``, into
  ``build/signoff/release``.

The figures of the record (``runs/signoff.csv``) were written by a run with
``--record`` of its own on commit 7b45656, on the same databases.

Verdict
-------

The release run::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS iw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``, with
nothing open and nothing left unrun. ``signoff/pending`` is empty.

The own checks of ``make signoff`` on the same databases::

   check_floorplan: all checks passed
   PASS m7 reserve            (727 M7 shapes, 0 on or beside a reserved track)
   PASS vt share: SLVT 8.7% of 58740 cells (L 53657, SL 5083), limit 35%
   SCAN SIM PASS: 8 chains, 5929 scan flops, 6079 bits checked
   RESET SIM PASS: 101 samples, no unknown control output
   m7-bus-timing: PASS filled-track worst setup slack 6.4 ps
   PASS abstract              (1152 signal pins, 456 supply straps, 0 misses)
   PASS model check ss: 6 figures
   PASS model check ff: 6 figures

Each fault case was refused: the rotated memory and the cut scan input
(floorplan), the wire on a reserved track, the all-SLVT database, the swapped
scan inputs, the unreset valid, the bus coupling scaled by 200, the blanket M7
obstruction in the abstract, and the FF model read as SS.

The first ``make signoff`` of this release, on commit daec227, stopped in the
floorplan check of the final database: the chain trace ended chain 0 at the
output ``iss_wake_tag[9]`` after 291 flops. That flop drives the output
directly and reaches the next scan input through a hold buffer, and the trace
took the output port first. Commit 44d6d90 lets only a ``scan_out`` port end a
chain and adds a cut scan input as a second fault case; the release was then
run again from that commit.

What is left
------------

- The ECO stage's routing rounds have not converged on any run. Release 1.0
  did not need them, since the routed database had nothing to repair.
- The block leaves the top 0.2% of the 3% IR-drop budget on VDD.
- No rebuild from an empty ``build/`` has been run on this commit. Run 09's
  stages from the floorplan on were built in one run from committed scripts,
  and its synthesis came from an earlier run of the same RTL and settings. Run 10
  later rebuilt commit 346094e from an empty ``build/`` and gave the same
  databases (``release-1.0.1.rst``).
- The limits of the checks are listed in "Integration of the instruction
  window", section "What was not checked".
