# Aquamarine-IW instruction window

`iw` is the instruction-window block of an out-of-order core: a 128-entry
circular window that takes four renamed micro-ops a cycle, wakes their sources
from four result tags and two late load tags, selects the oldest ready micro-op
for each of four issue ports with cyclic segmented parallel-prefix trees, reads
its payload from a two-port memory, and retires up to four micro-ops a cycle in
order. It is built for 800 MHz on ASAP7 reduced to seven metal layers, with
eight `fakeregfile_32x46` memories and 52,646 cells after synthesis (run 13).

![iw layout by unit](runs/iw_layout.png)

The picture is drawn from the final database of run 13 by `make layout-image`.
Standard cells are coloured by the unit whose flops or memories they drive.
The record memories sit along the north edge and the payload memories along
the south edge, one pair at the west side of each bank column, under the M7
supply straps (thin grey lines).

The behaviour at the ports is specified in [doc/interface.rst](doc/interface.rst),
the implementation in [doc/plan.rst](doc/plan.rst), and the chip-level
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Measured figures are those of the `signoff` command on run 13, which built
commit dd84a15 from an empty `build/` (RTL of 693ea9e) and is released as
1.1, on the final GDS with extracted parasitics, unless a row names another
check. The record is [runs/13-eco-bus-view.rst](runs/13-eco-bus-view.rst)
with [runs/release-1.1.rst](runs/release-1.1.rst), and every run is listed
in [runs/runs.rst](runs/runs.rst). Every memory figure rests on the kit's
typical-only view with a 10% derate, so it is an estimate.

| target | specification | measured (run 13) |
| --- | --- | --- |
| core clock, setup at SS | 1.25 ns, slack >= 0 | +16.8 ps |
| hold at FF | slack >= 0 | +3.4 ps in `func` and in `shift` |
| scan shift clock | 10 ns | +3,328 ps setup at SS |
| uncertainty, derates, port budgets, drivers, loads | as specified | sdc, constrained and exceptions pass; port registers within 62.3 ps of the mean at SS against 62.5 ps |
| maximum transition | Liberty's limits | electrical passes |
| clock pin slew at TT | <= 60 ps | 55.5 ps |
| sustained throughput | >= 3.95 a cycle | dispatch 4.000, issue 3.995, retire 3.993; 4.000 in `+test=queue_starve` |
| dependent issue gap | 1 cycle | 1 |
| broadcast tag to dependent payload | <= 4 cycles | 4 |
| SLVT share | <= 35% of instances | 9.5% (`make vt-check`) |
| outline | 1.4:1, 48% starting utilization, fixed at freeze | 155.196 x 110.970 um (1.3985:1), 48.37%; goal on the die area passes |
| pins | M4 and M5 by edge | 1,152 signal pins, none misplaced |
| M7 reservation | every third track free | 0 shapes on 809 reserved tracks (`make m7-check`); with the top's buses on them, setup at SS +11.2 ps (`make m7-bus-timing`) |
| supply track share | <= 20% on M6 and M7 | M6 15.8%, M7 18.8% |
| static IR drop | <= 3% per rail, memories at 3 mW | VDD 2.12% (14.8 mV), VSS 1.69% (11.8 mV) |
| no shape above M7, DRC, LVS | clean | router 0, deck 0 outside stock rules, LVS pass |
| scan | eight chains | 8 chains of 741 or 742 flops, shifted through in simulation (`make scan-sim`) |
| coverage | 90% of lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 17 of 20 killed |
| power | none set | 46.0 mW in the sustained workload, memories at 3 mW each |
| hand-off views | abstract, timing model, pin order | built by `make handoff`; the abstract matches the GDS, the model agrees with the block within 3 ps on six port figures at SS and FF |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, with `--release`; every own check passes |

## Status

Run 13 is signed off and released as 1.1
([runs/release-1.1.rst](runs/release-1.1.rst)). It built commit dd84a15 from
a clean checkout with `build/` linked to an empty folder. From that
checkout, `make signoff` ends in SIGNOFF PASS with every own check passing,
`make handoff` writes every view, and `signoff run --record` and
`signoff run --release` end in SIGNOFF PASS, the latter with
`"release": true`. `signoff/pending` is empty.

Release 1.1 recovers two margins of release 1.0.1 and keeps the others:

- The inserted hold buffers fell from 6,529 to 2,288 (`make hold-buffers`).
  The scan chains are ordered again by clock leaf after the clock tree, each
  memory is clocked ahead of the registers that write it, and an input port
  that fans out to many short endpoints gets its hold delay once
  ([runs/12-hold-and-grid.rst](runs/12-hold-and-grid.rst)).
- An extra VDD strap on M6 by the north edge brings the static IR drop to
  2.12% on VDD and 1.69% on VSS, so the top keeps 0.88% and 1.31% of the 3%
  (see [doc/integration.rst](doc/integration.rst)).
- Setup at SS with the top's buses on every reserved M7 track is +11.2 ps,
  against the target of +5 ps. Run 12 missed it (-6.4 ps) because the ECO
  stage and the M7 bus check counted the input budgets from different
  reference registers. The ECO stage now repairs in the check's view and
  times its routed result again, in rounds
  ([runs/13-eco-bus-view.rst](runs/13-eco-bus-view.rst)).

The frozen outline, RTL, constraints and testbench did not change.

Open, and listed in the run records:

- The largest departure of a port register from the mean clock arrival is
  62.3 ps at SS, 0.2 ps inside the specification's 62.5 ps. Its cause is a
  global-route detour of one clock net behind the row 9 clock gate (172.9 um
  routed between pins 19.5 um apart), which was found but not mended.
- Hold inside the block has 3.4 ps of margin at FF, and the block has not
  been timed flat inside a top.
- 2,288 hold buffers remain, in classes whose causes are given in
  [runs/12-hold-and-grid.rst](runs/12-hold-and-grid.rst); the functional
  paths among them were not read one by one.
- In the flow scripts: `flow/post_cts.tcl` times the memory taps in two
  loops of the same shape and unpacks a launch figure that it does not use;
  `flow/scan_stitch.tcl` and `flow/scan_order.tcl` both write
  `scan_chains.txt` and each walks the chains in its own way.
- Four mutants survive; each changes a data register only while its valid
  is low, where the interface leaves the outputs undefined
  ([doc/verification.rst](doc/verification.rst)). The repeated code D1 to
  D8 is shape-only or in the bench, which is held as released.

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
| `make hold-buffers` | every hold buffer of the final database (or of `IW_ODB`) by the path it serves |
| `make bench` | the testbench on the RTL |
| `make layout-image` | the picture above, from the final database |

Each flow stage reruns when the content of its inputs or settings changes,
and starts from the database of the stage before.
