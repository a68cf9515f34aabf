# Aquamarine-IW instruction window

`iw` is the instruction-window block of an out-of-order core: a 128-entry
circular window that takes four renamed micro-ops a cycle, wakes their sources
from four result tags and two late load tags, selects the oldest ready micro-op
for each of four issue ports with cyclic segmented parallel-prefix trees, reads
its payload from a two-port memory, and retires up to four micro-ops a cycle in
order. It is built for 800 MHz on ASAP7 reduced to seven metal layers, with
eight `fakeregfile_32x46` memories and 52,857 cells after synthesis (run 16, signoff command).

![iw layout by unit](runs/iw_layout.png)

The picture is drawn from the final database of run 16 by `make layout-image`.
Standard cells are coloured by the unit whose flops or memories they drive.
The record memories sit along the north edge and the payload memories along
the south edge, one pair at the west side of each bank column, under the M7
supply straps (thin grey lines).

The behaviour at the ports is specified in [doc/interface.rst](doc/interface.rst),
the implementation in [doc/plan.rst](doc/plan.rst), and the chip-level
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Measured figures are those of the `signoff` command on run 16, which built
commit df5a7da from an empty `build/` at 8 threads, on the final GDS with
extracted parasitics, unless a row names another check. The record is
[runs/16-eco-wires.rst](runs/16-eco-wires.rst), and every run is listed
in [runs/runs.rst](runs/runs.rst). Every memory figure rests on the kit's
typical-only view with a 10% derate, so it is an estimate.

| target | specification | measured (run 16) |
| --- | --- | --- |
| core clock, setup at SS | 1.25 ns, slack >= 0 | +6.4 ps |
| hold at FF | slack >= 0 | +3.7 ps |
| scan shift clock | 10 ns | +3,318.9 ps setup at SS |
| uncertainty, derates, port budgets, drivers, loads | as specified | port registers within 27.5 ps of the mean at SS against 62.5 ps |
| maximum transition | Liberty's limits | electrical passes |
| clock pin slew at TT | <= 60 ps | 50.5 ps |
| sustained throughput | >= 3.95 a cycle | bench (signoff run of run 16): dispatch 3.998, issue 3.998, retire 3.990 with 90% single-cycle, 5% two-cycle and 5% three-cycle micro-ops; 3.975, 3.975 and 3.974 at 96 entries (`make bench-96` in CI on a2002f2, same RTL); the share of single-cycle micro-ops up to which the rate holds, and the patterns that fall short, are under "Performance" in [doc/interface.rst](doc/interface.rst) |
| dependent issue gap | 1 cycle | 1, over every dependent of a single-cycle producer in a phase where results are displaced |
| broadcast tag to dependent payload | <= 4 cycles | 4 |
| SLVT share | <= 35% of instances | 8.2% of 54,553 cells (`make vt-check`, 4,463 SLVT) |
| outline | 1.4:1, 48% starting utilization, fixed at freeze | 155.196 x 110.970 um (1.3985:1), 48.61% placed; goal on the die area passes |
| pins | M4 and M5 by edge | 1,152 signal pins, none misplaced |
| M7 reservation | every third track free | 0 shapes on 809 reserved tracks (`make m7-check`); with the top's buses on them, setup at SS +1.7 ps (`make m7-bus-timing`), below the block's own +5 ps target |
| supply track share | <= 20% on M6 and M7 | M6 15.8%, M7 18.8% |
| static IR drop | <= 3% per rail, memories at 3 mW | 2.15% (15.0 mV) on the worse rail |
| no shape above M7, DRC, LVS | clean | clean: 0 nets above M7, 0 of 55,288 signal nets open, the deck's 0 violations on the 39 of 192 windows that it ran, LVS passes; router 0 |
| scan | eight chains | 8 chains, 5,913 flops, shifted through in simulation (`make scan-sim`) |
| coverage | 90% of lines and branches | 100% and 100% (signoff run of run 16) |
| mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 killed (signoff run of run 16) |
| power | none set | 46.36 mW in the sustained workload, memories at 3 mW each |
| hand-off views | abstract, timing model, pin order | built for run 16 (`make handoff`); the abstract and model checks and their fault cases pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and faults not applicable) |

## Status

Run 16 is signed off (SIGNOFF PASS, `signoff run` on its final database, with
`runs/signoff.csv` renewed by `--record` on the same database). The block
broadcasts every single-cycle result in the cycle after its grant, and two-
and three-cycle results share the free slots of all four ports through one
queue of at most eight (see "Result-tag broadcast" in
[doc/interface.rst](doc/interface.rst)). The sustained rates, the share of
single-cycle micro-ops up to which they hold at each window size, and the two
patterns that fall short are under "Performance" there. Run 15's 11 open nets
came from ECO rounds that made threshold swaps only and so routed nothing
after the repair had taken wires off some nets;
the ECO stage now routes every such net again and mends any net that the
extraction finds without full parasitics. `make own-checks` passed on run 16,
every fault case included. No release was made of run 16; release 1.1
(run 13) is the last one ([runs/release-1.1.rst](runs/release-1.1.rst)).

Also open: with the top's buses on the reserved tracks, setup at SS is +1.7 ps
against the block's own target of +5 ps, which release 1.1 met (+11.2 ps), at
`u_wakeup.wake_valid[3]`, about 20 gates from `flush_entry`; the repeated code
D1 to D8; four mutants that change a data register only while its valid is
low and one in retire logic that legal traffic does not reach
([doc/verification.rst](doc/verification.rst)); the flow-script debts named
in [runs/13-eco-bus-view.rst](runs/13-eco-bus-view.rst); and the integration
notes' figures, which are still those of run 13 except where a figure names
run 16.

## Building

The project needs these installed tools: the `signoff` command (the sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout with its Python module, and GNU make. `build/` holds every result and
is not committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks with mutants and coverage, the flow to placement, `signoff --early`, the floorplan check, the reset simulation, the queue-depth search, the bench's three sender checks and the sustained rates by single-cycle share, each with its fault case, and the workload at 96 entries |
| `make place` | RTL to detailed placement on the derived seven-layer platform |
| `make final` | on to clock tree, routing, fill, GDS and the ECO stage, whose database and GDS are the final ones |
| `make signoff` | the whole `signoff` run on the final database, then the project's own checks |
| `make own-checks` | the project's own checks on the final database and GDS, each with its fault case |
| `make handoff` | the hand-off views in `build/handoff/`: GDS and database, LEF abstract, Liberty for SS, TT and FF, scan netlist, SPEF, an SDC for each mode, the pin order and a manifest naming `flow/platform.tcl` |
| `make power-sources` | the IR feed points of `signoff/iw.power.toml` from the placed grid |
| `make hold-buffers` | every hold buffer of the final database (or of `IW_ODB`) by the path it serves |
| `make bench` | the testbench on the RTL |
| `make bench-96` | the sustained workload at 96 entries |
| `make rates` | the sustained rates at 128 and 96 entries by share of single-cycle micro-ops, ten seeds a mix, in `build/rates/rates.txt` |
| `make queue-bound` | the deepest queue of waiting results over every grant sequence |
| `make layout-image` | the picture above, from the final database |

Each flow stage reruns when the content of its inputs or settings changes,
and starts from the database of the stage before.
