# Aquamarine-IW instruction window

`iw` is the instruction-window block of an out-of-order core: a 128-entry
circular window that takes four renamed micro-ops a cycle, wakes their sources
from four result tags and two late load tags, selects the oldest ready micro-op
for each of four issue ports with cyclic segmented parallel-prefix trees, reads
its payload from a two-port memory, and retires up to four micro-ops a cycle in
order. It is built for 800 MHz on ASAP7 reduced to seven metal layers, with
eight `fakeregfile_32x46` memories and 52,646 cells after synthesis (run 10).

![iw layout by unit](runs/iw_layout.png)

The picture is drawn from the final database of run 10 by `make layout-image`.
Standard cells are coloured by the unit whose flops or memories they drive.
The record memories sit along the north edge and the payload memories along
the south edge, one pair at the west side of each bank column, under the M7
supply straps (thin grey lines).

The behaviour at the ports is specified in [doc/interface.rst](doc/interface.rst),
the implementation in [doc/plan.rst](doc/plan.rst), and the chip-level
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Measured figures are those of the `signoff` command on run 10, which rebuilt
commit 346094e from an empty `build/` (RTL of 693ea9e) and was released as
1.0.1, on the final GDS with extracted parasitics, unless a row names another
check. Run 10's databases are identical to those of run 09, so the figures
are too. The records are [runs/10-clean-rebuild.rst](runs/10-clean-rebuild.rst)
and [runs/09-grid-and-buses.rst](runs/09-grid-and-buses.rst), and every run is
listed in [runs/runs.rst](runs/runs.rst). Every memory figure rests on the
kit's typical-only view with a 10% derate, so it is an estimate.

| target | specification | measured (run 10) |
| --- | --- | --- |
| core clock, setup at SS | 1.25 ns, slack >= 0 | +6.1 ps |
| hold at FF | slack >= 0 | +2.4 ps in `func` and in `shift` |
| scan shift clock | 10 ns | +3,317 ps setup at SS |
| uncertainty, derates, port budgets, drivers, loads | as specified | sdc, constrained and exceptions pass; port-register skew 25.1 ps |
| maximum transition | Liberty's limits | electrical passes; worst `scan_en` pin 114.6 ps at SS in the flow's report against 320 ps |
| clock pin slew at TT | <= 60 ps | 52.9 ps |
| sustained throughput | >= 3.95 a cycle | dispatch 4.000, issue 3.995, retire 3.993; 4.000 in `+test=queue_starve` |
| dependent issue gap | 1 cycle | 1 |
| broadcast tag to dependent payload | <= 4 cycles | 4 |
| SLVT share | <= 35% of instances | 8.7% (`make vt-check`) |
| outline | 1.4:1, 48% starting utilization, fixed at freeze | 155.196 x 110.970 um (1.3985:1), 48.37%; goal on the die area passes |
| pins | M4 and M5 by edge | 1,152 signal pins, none misplaced |
| M7 reservation | every third track free | 0 shapes on 809 reserved tracks (`make m7-check`); with the top's buses on them, setup +6.4 ps (`make m7-bus-timing`) |
| supply track share | <= 20% on M6 and M7 | M6 15.4%, M7 18.8% |
| static IR drop | <= 3% per rail, memories at 3 mW | VDD 2.80% (19.6 mV), VSS 1.71% (12.0 mV) |
| no shape above M7, DRC, LVS | clean | router 0, deck 0 outside stock rules, LVS pass |
| scan | eight chains | 8 chains of 741 or 742 flops, shifted through in simulation (`make scan-sim`) |
| coverage | 90% of lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 17 of 20 killed |
| power | none set | 46.4 mW in the sustained workload, memories at 3 mW each |
| hand-off views | abstract, timing model, pin order | built by `make handoff`; the abstract matches the GDS, the model agrees with the block within 3 ps on six port figures at SS and FF |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** |

## Status

The block is signed off. Release 1.0.1 ran `make signoff` from a clean
checkout of commit 346094e with `build/` linked to an empty folder, so every
stage from synthesis on was built again, then `make handoff` and
`signoff run --release` from the same checkout. The release run ends in
SIGNOFF PASS with nothing open
([runs/release-1.0.1.rst](runs/release-1.0.1.rst)). Its figures are recorded
in [runs/signoff.csv](runs/signoff.csv) by a `--record` run on the same
databases, `signoff/pending` is empty, and every own check passes and refuses
its bad input. Release 1.0 ([runs/release-1.0.rst](runs/release-1.0.rst)) had
reused run 09's stages, and the rebuild gave the same databases.

The ECO stage found no violation on the routed database in its own view, so
the final database is the routed one. After the release, its route was
changed to run each attempt in a new session with every net's guides kept.
On run 08's database, which needed repair, it then routed 56 nets to 0
violations, and the groups of `signoff` that judge timing, electrical rules,
routing, DRC and LVS passed on the result
([runs/11-eco-on-run08.rst](runs/11-eco-on-run08.rst)).

The IR drop leaves the top 0.2% of VDD's 3% and 1.29% of VSS's, which the
chip's own grid must stay within (see [doc/integration.rst](doc/integration.rst)).

The RTL was frozen at commit 92dad4b and changed twice since, for two review
findings: the displaced-result queue (S4, commit 1234629), and the ageing of
its head (Q1, commit 693ea9e). The reasons are in
[doc/signoff.rst](doc/signoff.rst).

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
| `make ci` | the test command: function checks with mutants and coverage, the flow to placement, `signoff --early`, the floorplan check, the reset simulation, the queue-depth search and the bench's two sender checks, each with its fault case |
| `make place` | RTL to detailed placement on the derived seven-layer platform |
| `make final` | on to clock tree, routing, fill, GDS and the ECO stage, whose database and GDS are the final ones |
| `make signoff` | the whole `signoff` run on the final database, then the project's own checks |
| `make own-checks` | the project's own checks on the final database and GDS, each with its fault case |
| `make handoff` | the hand-off views in `build/handoff/`: GDS and database, LEF abstract, Liberty for SS, TT and FF, scan netlist, SPEF, an SDC for each mode, the pin order and a manifest naming `flow/platform.tcl` |
| `make power-sources` | the IR feed points of `signoff/iw.power.toml` from the placed grid |
| `make bench` | the testbench on the RTL |
| `make layout-image` | the picture above, from the final database |

Each flow stage reruns when the content of its inputs or settings changes,
and starts from the database of the stage before.
