Run 04: first detailed route and whole sign-off run
===================================================

The global route of run 03b taken through detailed route, fill and GDS
(``make final``, 8 threads, the RTL of commit 05e6947 before the result-slot
change), then the whole ``signoff run`` in both modes on that GDS, from a
checkout of the same commit.

Detailed route converged, where run 02 had stalled at 8,817 violations. The
spread placement and the lower-layer adjustments left the router far less to
repair::

   [INFO DRT-0199]   Number of violations = 23762.     (pass 0; run 02: 33,512)
   [INFO DRT-0199]   Number of violations = 5383.      (pass 1; run 02: 9,603)
   [INFO DRT-0199]   Number of violations = 4978.
   [INFO DRT-0199]   Number of violations = 318.
   [INFO DRT-0199]   Number of violations = 0.

It took two hours beside another flow run on the same cores. The final report
of the flow, with the extracted parasitics read for each corner::

   iw: slow  setup worst 8.3 ps
   iw: fast  hold  worst -5.3 ps
   iw: 55011 instances, 7332 SLVT (13.3%)
   clock: port-path registers    slow  5592 sinks  min  270.0  mean  282.2  max  313.6  spread  43.7 ps
   clock: worst sink slew 81.0 ps

Sign-off
--------

The run took 27 minutes with six jobs. Lock was not compared, because the
checkout stood outside the project folder. Apart from rows in
``signoff/pending`` under which nothing failed any more, these items failed::

   fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": iss_entry[0], ...
   fail hold/func/FF: -0.005327 ns (at least 0), u_dispatch.memory_write$_SDFF_PN0_/QN to
        g_bank[3].u_record_ram.u_macro/wen_in; 6 of 12075 endpoints miss, by 0.01233 ns in all
   fail slew/func/TT: 79.195 ps (at most 60), u_entry_array.g_row[7].dst[17]$_DFF_P_/CLK; 15 of 5791 pins over
   fail drop/VDD: 7.0341 % (at most 3), 49.2 mV at g_bank[0].u_record_ram.u_macro (4.336, 101.616)
   fail drop/VSS: 4.0947 % (at most 3), 28.7 mV at g_bank[0].u_payload_ram.u_macro (4.336, 8.88)

Gate simulation, equivalence, crossings, placement, macros, grid, routing,
DRC (no marker outside the 14 rules that stock blocks break), LVS, setup at
every corner and mode, and the constraint checks passed. The own checks ran
on the same database: the floorplan, the M7 reservation (585 M7 shapes, none
on or beside a reserved track) and the SLVT share (13.3%) passed, and each
fault case was refused.

Causes and fixes
----------------

- The two low bits of each port's ``iss_entry`` are the port number by
  construction. They are now listed under ``[[allow]]`` with that reason.
- The hold misses are at the memory inputs. The memory clock buffer adds
  66 ps at FF under two 25 fF clock pins, so the memory captures 62 ps after
  the launching flop, against a 50 ps hold time in its view. The 15 slow
  clock pins hang on two leaf nets below the row 4 and row 7 clock gates,
  whose far sinks lie along a column.
- A repair on the routed database was tried as a scripted stage: it
  extracted the wires, split the two slow clock leaves, added 129 hold
  buffers and removed the wires of the 1,031 nets that they touched. The
  incremental global route of a fresh session then gave guides to every net,
  and the detailed router began to route the whole design again over the
  existing wires (816,063 violations at 30% of its first pass). It was
  stopped, and the stage was not kept. Both misses stay open. The next
  attempts are to reroute with every signal wire removed and the guides kept,
  or to leave room for the memory hold at the route stage.
- The drop is computed from 81.9 mW, of which 59.6 mW is the memories: their
  Liberty charges 1.3 pJ at each clock edge, 7.5 mW each. The specification
  counts a memory at 3 mW. Sign-off now reads a copy of the memory's Liberty
  without power groups and adds 3 mW a memory. The drop map also shows 30 to
  37 mV across the middle rows, far from the memories, from the current of
  the cells through 110 um of single-track M7 straps fed at their ends only.
  That part is a limit of the grid and is not repaired by the power setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 04
   * - Router violations after pass 1
     - 9,603
     - 5,383
   * - Router violations at the end
     - stopped at 8,817
     - 0
   * - Setup WNS at SS (sign-off)
     - not reached
     - +6.1 ps
   * - Hold WNS at FF (sign-off)
     - not reached
     - -5.3 ps
   * - Clock sink slew at TT
     - not measured
     - 79.2 ps
   * - IR drop on VDD
     - not reached
     - 7.03%
   * - Power
     - not reached
     - 81.9 mW
