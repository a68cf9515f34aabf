# Aquamarine-IW instruction window

`iw` is the instruction-window block of an out-of-order core: a 128-entry
circular window that takes four renamed micro-ops a cycle, wakes their sources
from four result tags and two late load tags, selects the oldest ready micro-op
for each of four issue ports with cyclic segmented parallel-prefix trees, reads
its payload from a two-port memory, and retires up to four micro-ops a cycle in
order. It is built for 800 MHz on ASAP7 reduced to seven metal layers, with
eight `fakeregfile_32x46` memories and 51,492 cells after synthesis.

![iw routed layout](runs/iw_layout.png)

The picture shows the routed design of run 05 from M3 to M7: record memories
along the north edge and payload memories along the south edge, one pair for
each bank column, under the M5, M6 and M7 supply straps.

The behaviour at the ports is specified in [doc/interface.rst](doc/interface.rst),
the implementation in [doc/plan.rst](doc/plan.rst), and the chip-level
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Measured figures name their run (records in [runs/](runs/runs.rst)). Figures
of runs 04 and 05 are the `signoff` command's, on the routed GDS with
extracted parasitics. Every memory figure rests on the kit's typical-only
view with a 10% derate, so it is an estimate.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at SS | 1.25 ns, slack >= 0 | +20.1 ps | 05, 1234629 |
| hold at FF | slack >= 0 | **-4.2 ps**, 3 memory inputs | 05, 1234629 |
| scan shift clock | 10 ns | +3,330 ps setup at SS | 05, 1234629 |
| uncertainty, derates, port budgets, drivers, loads | as specified | sdc, constrained and exceptions pass; port-register skew 18 ps | 05, 1234629 |
| maximum transition | Liberty's limits | **363 ps against 320 ps** on 45 scan-enable pins | 05, 1234629 |
| clock pin slew at TT | <= 60 ps | 55.8 ps | 05, 1234629 |
| sustained throughput | >= 3.95 a cycle | dispatch 4.000, issue 3.995, retire 3.993 | 05, 1234629 |
| dependent issue gap | 1 cycle | 1 | 05, 1234629 |
| broadcast tag to dependent payload | <= 4 cycles | 4 | 05, 1234629 |
| SLVT share | <= 35% of instances | 12.9% | 05, 1234629 |
| outline | 1.4:1, 48% starting utilization, fixed at freeze | frozen 155.196 x 110.970 um (1.3985:1), 48.31% in CI; **run 05 used 155.790 x 111.240 um** | CI d191656; 05 |
| pins | M4 and M5 by edge | 1,152 signal pins, none misplaced | 05, 1234629 |
| M7 reservation | every third track free | 0 shapes on 812 reserved tracks; setup +5.3 ps with the top's buses on them | 05, 1234629 |
| supply track share | <= 20% on M6 and M7 | M6 15.7%, M7 16.4% | 05, 1234629 |
| static IR drop | <= 3% per rail, memories at 3 mW | 2.97% (20.8 mV) | 05, 1234629 |
| no shape above M7, DRC, LVS | clean | router 0, deck 0 outside stock rules, LVS pass | 05, 1234629 |
| scan | eight chains | 8 chains of 738 or 739 flops, shifted through in simulation | 05, 1234629 |
| coverage | 90% of lines and branches | 100% and 100% | 05, 1234629 |
| mutants | 26 of 30, 14 of 20 | 96.7% and 85% killed | 05, 1234629 |
| power | none set | 46.4 mW in the workload | 05, 1234629 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical miss; every other check passed apart from rows of `signoff/pending` that no longer applied, since removed | 05, d191656 |

## Status

The block is **not signed off**. The RTL was frozen at commit 92dad4b and
changed once since, for review finding S4 (commit 1234629): the result-slot
reservation could hold back an older ready micro-op behind younger
long-latency grants, so results now claim slots and displaced ones wait in a
two-entry queue. Run 05 took that RTL through routing and a whole `signoff`
run in both modes. All checks pass except hold at FF (-4.2 ps at three memory
inputs) and the maximum transition on 45 scan-enable pins, and the run's die
differs from the frozen outline by 0.4%. These misses, with their causes,
stand in [signoff/pending](signoff/pending) and in
[runs/05-displacement-queue.rst](runs/05-displacement-queue.rst).

Known limits of the design and the bench are listed in
[doc/design_review.rst](doc/design_review.rst) and
[doc/verification.rst](doc/verification.rst).

## Building

The project needs these installed tools: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout with its Python module, and GNU make. `build/` holds every result and
is not committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks with mutants and coverage, the flow to placement, `signoff --early`, the floorplan check, the reset simulation, the queue-depth search and the bench's sender check, each with its fault case |
| `make place` | RTL to detailed placement on the derived seven-layer platform |
| `make final` | on to clock tree, routing, fill and GDS |
| `make signoff` | the whole `signoff` run on the final database, then the project's own checks |
| `make own-checks` | the project's own checks on the final database and GDS, each with its fault case |
| `make bench` | the testbench on the RTL |
| `make layout-image` | the picture above, from the final GDS |

Each flow stage reruns when the content of its inputs or settings changes,
and starts from the database of the stage before.
