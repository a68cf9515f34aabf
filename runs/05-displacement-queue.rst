Run 05: the displaced-result queue, routed and signed off
==========================================================

The RTL of commit 1234629, in which result slots are claimed and displaced
results wait in a two-entry queue a port (review finding S4), taken from
synthesis to GDS with the flow of run 04 (``make final`` with
``IW_WORK=build/flow2``, 8 threads), then the whole ``signoff run`` in both
modes with ``--record`` from commit d191656, which counts each memory at 3 mW.

Synthesis gave 51,687 cells, 195 more than the frozen netlist. The floorplan
still sized the die from the cells, so this run has a die of 155.790 x
111.240 um, 0.4% larger than the outline frozen with the RTL. The floorplan
now keeps the frozen die (commit d191656, checked by ``make check-floorplan``
in CI), which has not yet been through routing.

The first synthesis of the queue placed at -88 ps: the flush input steered the
broadcast tag multiplexers through the squash checks. The flush of the current
cycle now only clears valid bits, and the placement came back to -57 ps, on
paths from ``flush_entry`` into the entry valid bits that the queue does not
touch. After the tree and global route::

   iw: slow  setup worst 5.1 ps
   iw: fast  hold  worst 3.2 ps
   iw: 55107 instances, 7114 SLVT (12.9%)

Detailed route converged like run 04 (23,149, 5,516 and 5,053 violations in
the first passes, then 0). Sign-off took 27 minutes::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   fail slew/func/SS: 45 pins over; worst u_entry_array.g_row[10].src0[19]$_DFF_P_/SE 0.3632 ns (at most 0.32)
   fail hold/func/FF: -0.004203 ns (at least 0), u_dispatch.memory_row[3]$_DFFE_PP_/QN to
        g_bank[2].u_payload_ram.u_macro/waddr_in[3]; 3 of 12315 endpoints miss, by 0.005222 ns in all
   PASS  ir (2.97%, 20.8 mV), clocks (clock pin slew 55.8 ps at TT), drc (0), lvs, equiv, gatesim, crossings

Every other check passed once its stale row in ``signoff/pending`` was
removed. The figures were written to ``runs/signoff.csv``. The own checks ran
on the same database and passed: the scan shift simulation through all eight
chains (5,909 scan flops, 6,051 bits), the four-state reset simulation, the
M7 reservation (0 shapes on reserved tracks), the SLVT share (12.9%), the
track shares (M6 15.7%, M7 16.4%), and the M7 bus timing. With the buses on
the reserved tracks the worst setup slack at SS fell from 17.1 ps to 5.3 ps,
and through the 163 nets with M7 wire from 22.4 ps to 5.3 ps, on paths into
the displaced-result queue of port 2. Each fault case was refused. The routed
floorplan check was run before the frozen-outline check existed; that check
fails this run's placed database.

Causes of the remaining misses
------------------------------

- Hold: the three endpoints are memory address and write-enable inputs. The
  memory clock buffer drives two 25 fF clock pins and puts the memory's
  capture edge about 60 ps after the launching flops at FF, against a 50 ps
  hold time in the memory's view, and the flow's hold repair works on
  estimated wires. The flow now gives the memory clock pins 15 ps more hold
  uncertainty than sign-off (``flow/flow_margins.sdc``), which has not been
  through a run yet.
- Transition: the scan-enable branch that reaches row 10's source-tag flops
  was repaired against estimated wires and comes out 13% slow once routed.
  The flow now repairs transitions to 20% below the limit (``SLEW_MARGIN``),
  not yet run.
- The clock pin slew passes in this run (55.8 ps at TT) without a repair.
  The row 4 and row 7 leaves that missed in run 04 were built differently by
  the new placement, so the margin is thin and not designed in.
- The drop passes at 2.97% with the memories at 3 mW. The cells' current
  through the single-track M7 straps gives about 20 mV in the middle rows, so
  the grid has almost no margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup WNS at SS, ``func``
     - +6.1 ps
     - +20.1 ps
   * - Hold WNS at FF
     - -5.3 ps (6 endpoints)
     - -4.2 ps (3 endpoints)
   * - Clock pin slew at TT
     - 79.2 ps
     - 55.8 ps
   * - Maximum transition
     - met
     - 363 ps against 320 ps (45 pins)
   * - Power
     - 81.9 mW (memories by Liberty)
     - 46.4 mW (memories at 3 mW)
   * - IR drop, VDD
     - 7.03%
     - 2.97%
   * - Router violations, DRC markers outside stock rules
     - 0, 0
     - 0, 0
   * - Instances, SLVT
     - 55,011, 13.3%
     - 55,107, 12.9%
   * - Wire length
     - 422,060 um
     - 418,109 um
