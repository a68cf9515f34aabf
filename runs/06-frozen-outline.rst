Run 06: frozen outline and repair margins, stopped in detailed route
====================================================================

The RTL of run 05 on the frozen outline, with the two margins added after
run 05 (commit 42448a3, ``make final``, 8 threads): 15 ps more hold
uncertainty at the memory clock pins in the flow's constraints, and
transitions repaired to 20% below the Liberty limit (``SLEW_MARGIN``). The
session ended during detailed route, so the run has no GDS and no sign-off.

The floorplan now keeps the die of the freeze and reports what the present
netlist alone would give::

   floorplan: 48% of the present cells would give a die of 155.764 x 111.260 um
   floorplan: die 155.196 x 110.970 um (1.3985:1), core 153.036 x 108.810 um, utilization 48.31%
   PASS frozen outline: die 155.196 x 110.970 um (frozen 155.196 x 110.970 um)

After the clock tree and after global route the flow reported::

   iw: slow  setup worst 5.0 ps          (clock tree)
   iw: fast  hold  worst 3.3 ps
   iw: 55411 instances, 6975 SLVT (12.6%)
   iw: slow  setup worst -17.6 ps        (global route)
   iw: fast  hold  worst 5.0 ps
   iw: 56079 instances, 7017 SLVT (12.5%)

The worst setup path at global route runs from ``scan_en`` into the enable
check of a row clock gate at the core clock. The flow's constraints leave
``scan_en`` free so that shift paths get hold repair, so this path is timed
there, but in mode ``func`` sign-off holds ``scan_en`` at 0 and in ``shift``
times it against the 10 ns test clock. It does not bind sign-off. Hold repair
at global route added 657 buffers, 972 more instances than run 05 at the same
stage, from the memory hold margin and the transition margin together.

Detailed route was converging as in run 05 when the session ended::

   [INFO DRT-0199]   Number of violations = 22596.
   [INFO DRT-0199]   Number of violations = 5131.
   [INFO DRT-0199]   Number of violations = 4610.

Nothing of this run was signed off. The next run repeats it from the same
commit.
