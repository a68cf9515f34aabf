Release 1.0.1
=============

Release 1.0.1 is the block of run 10: commit 346094e built from an empty
``build/``, with the RTL of commit 693ea9e. Its databases are identical to
those of run 09, which was released as 1.0 from stages built earlier. The
release commit that follows adds only the run records, the README and the
integration notes.

What was run
------------

From a fresh clone of 346094e, with ``build/`` linked to an empty folder:

- ``make signoff``: every flow stage from synthesis to the ECO stage, the
  whole ``signoff`` run on the final database, then the project's own checks,
  each with its fault case (109 minutes);
- ``make handoff``: every hand-off view, into ``build/handoff/`` (4.5
  minutes), and ``make layout-image``, which gave the committed picture again;
- ``signoff run signoff/iw.toml -j 6 --record``, into
  ``build/signoff/record10``, which wrote ``runs/signoff.csv`` unchanged;
- ``signoff run signoff/iw.toml -j 6 --release``, into
  ``build/signoff/release``.

Verdict
-------

The release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 164 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  drc          3 of 3 items passed, 843 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``, with
nothing open and nothing left unrun. ``signoff/pending`` is empty.

The own checks of ``make signoff`` on the same databases::

   check_floorplan: all checks passed
   PASS utilization: 48.37% (cells 7237.1 um2, macros 817.2 um2, core 16651.8 um2; target 48% within 2 points)
   PASS scan chain cover: 5929 of 5929 scan flops on a chain
   m7 reserve: 809 reserved tracks over 155.196 um, 727 M7 shapes, 0 on or beside a reserved track
   PASS vt share: SLVT 8.7% of 58740 cells (L 53657, SL 5083), limit 35%
   SCAN SIM PASS: 8 chains, 5929 scan flops, 6079 bits checked
   RESET SIM PASS: 101 samples, no unknown control output
   m7-bus-timing: PASS filled-track worst setup slack 6.4 ps
   abstract: 1152 signal pins, 456 supply straps and the metal of M1 to M7 checked against iw.gds, pin tolerance 0.002 um, 0 misses
   PASS model check ss: 6 figures
   PASS model check ff: 6 figures

Each fault case of ``make signoff`` was refused: the wire on a reserved
track, the all-SLVT database, the swapped scan inputs, the unreset valid, the
bus coupling scaled by 200, the blanket M7 obstruction in the abstract, and
the FF model read as SS. The floorplan check's fault cases (a rotated memory
and a cut scan input) belong to ``make ci``, and CI on a clean clone of
commit fe44a7b saw the check refuse both.

What is left
------------

- The ECO stage's routing rounds had not converged on any run at this
  commit. Neither release needed them, since the routed database had nothing
  to repair. The route was changed after the release
  (``11-eco-on-run08.rst``).
- The block leaves the top 0.2% of the 3% IR-drop budget on VDD.
- Hold inside the block has 2.4 ps of margin at FF, and the block has not
  been timed flat inside a top.
- The limits of the checks are listed in "Integration of the instruction
  window", section "What was not checked".
