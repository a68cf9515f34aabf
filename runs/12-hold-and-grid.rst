Run 12: hold buffers at their causes, and a VDD strap by the north edge
======================================================================

Commit 18af7a0, with the RTL of 693ea9e and the constraints and testbench of
release 1.0.1, built from a fresh clone with ``build/`` linked to an empty
folder, at 8 threads. The ``signoff`` command passes it, but the project's M7
bus check does not, so it was not released (``release-1.1.rst``). Trial
12a ran the new clock tree stage (commit a5fbc52, comments aside) on run 10's
placed database before the grid changed.

Cause
-----

Run 10 inserted 5,676 hold buffers at the clock tree and 853 at global
route, 11% of its 58,740 instances. ``make hold-buffers`` follows each buffer
chain from its head to its sinks on run 10's final database::

   hold buffers: scan hop inside leaf 0
   hold buffers: scan hop between leaves 3625
   hold buffers: memory input 845
   hold buffers: input port 883
   hold buffers: functional path 1176
   hold buffers: total 6529

The paths were then read one by one at FF on run 10's clock tree database
before hold repair, with the flow's constraints and estimated wires.

- Scan hops. Every one of the 2,252 hops inside one clock leaf had at least
  10 ps of hold slack, so none needed a buffer. The 3,669 hops between leaves
  reached -40 ps, and 2,317 of them took buffers. The chains are stitched at
  global placement, when no leaf exists yet.
- Memory inputs. The write data of each memory was 30 to 58 ps short of hold,
  since a memory needs 50 ps of hold and its clock was matched to its
  writers. Its other sides had room: at least 628 ps of setup slack at the
  inputs, 704 ps of setup slack and 166 ps of hold slack at the captures of
  the read data.
- Input ports. 1,910 endpoints behind input ports were short of hold. Of
  them, 1,022 hang on the 32 bits of ``disp_dst_tag``, each of which reaches
  the row registers of every entry behind a gate of its own, and hold repair
  buffered each gate's output. The 184 bits of ``disp_record`` each reach one
  register, up to 47 ps short, because those registers are clocked up to
  about 60 ps after the reference register of the input budgets at FF.
- Functional paths. 959 of the 1,176 buffers hang behind flop outputs, most
  of them driving an inverter, and 213 behind the AND3 and AO21 gates that
  write dispatch data into the rows.

The IR map of run 10 put the worst VDD point at the west record memory,
19.6 mV (2.80%), against 10.1 mV for VSS there. Cells within 4 um of the north
edge dropped up to 16.4 mV on VDD and 7.0 mV on VSS, and the south edge 7.6
and 5.9 mV. The M6 pairs start with VSS, so the 21st pair keeps only its VSS
strap, 1.2 um from the north edge, and the nearest VDD strap lies 6.2 um
away.

Fix
---

- The clock tree stage orders each chain again by clock leaf
  (``flow/scan_order.tcl``). Each chain keeps its flops, its ports and its
  length.
- Each memory's clock moves ahead of its writers by its worst input's hold
  shortfall, at most 100 ps, on a tap whose net passes within 40 um. The
  free-running subtree is balanced against the gated ones after the memories
  load its trunk. The reasons and the read side's cost are in "Implementation
  of the instruction window", section "Memories".
- An input port with more than one endpoint short of hold gets its delay
  once, after its input buffer, while it keeps 40 ps of setup slack
  (``flow/port_hold.tcl``).
- One more VDD strap on M6, 2.8 um from the north edge. A 21st pair at a
  lower offset gave VDD 1.71% and VSS 1.77% on the rebuilt grid but
  overflowed global route over the bank 1 record memory, where M6 is the only
  horizontal layer.

The flow's hold margin stays at 10 ps, and the memory clock pins keep their
15 ps of extra hold uncertainty.

Trial 12a
---------

The clock tree stage on run 10's placed database, then global route, in
``make``'s own order::

   scan order: 892 hops between leaves, 3669 before; 24210 um between flops, 11731 before
   port hold: 119 buffers after 274 input ports with endpoints short of hold
   post cts: free registers -1.3 ps ahead of the gated ones
   [INFO RSZ-0032] Inserted 1786 hold buffers.

.. list-table:: Hold buffers of trial 12a
   :header-rows: 1

   * - Class
     - Run 10, global route
     - Scan order only, global route
     - Trial 12a, clock tree
     - Trial 12a, global route
   * - Scan hop between leaves
     - 3,625
     - 745
     - 623
     - 771
   * - Memory input
     - 845
     - 1,035
     - 141
     - 141
   * - Input port, before its fanout
     - 0
     - 0
     - 119
     - 119
   * - Input port
     - 883
     - 828
     - 429
     - 723
   * - Functional path
     - 1,176
     - 1,448
     - 593
     - 609
   * - Total
     - 6,529
     - 4,056
     - 1,905
     - 2,363

With the scan order alone, memory and functional buffers rose, because run
10's census counts a buffer that feeds both a scan input and other loads as
a scan buffer. Global route had no overflow and 541,647 um of wire (run 10:
537,092), with setup at +4.8 ps at SS and hold at +9.9 ps at FF in the flow's
view.

Two earlier versions of the memory step were dropped. The first chose taps
by the distance to their driver, up to 80 um away, and reached the full
advance for three memories only. The second took the nearest pin of each tap
net within 40 um and allowed a partial advance, which reached all eight. In
both, the stubs loaded the free-running trunk after the balance buffer had
been placed, and the free registers ended 15 and 21 ps later at SS than the
gated ones. Measuring the balance after the memories fixed that.

Run 12
------

The first clean build, of commit def60f1, stopped in the clock tree stage::

   Error: cts.tcl, 90 scan order: chain 4 does not end at scan_out_buffer_4

With the new grid, placement's repair had put a buffer on one hop of chain 4,
and the walk looked for the next scan input on the flop's own output net
only. Commit 18af7a0 walks through buffers, connects each scan input to the
flop's output net and removes a buffer left without a load (none was). The
build was started again from an empty folder.

``make final`` then took 94 minutes at 8 threads: 13 to placement, 10 for the
clock tree, 7 for global route, 41 for detailed route (24,021 violations
after the first pass, 0 after the ninth, peak 10.0 GB), and 24 for the routed
report, the GDS and the ECO stage. The clock tree stage::

   post cts: free registers -4.9 ps ahead of the gated ones
   scan order: 897 hops between leaves, 3673 before; 24230 um between flops, 11799 before
   port hold: 108 buffers after 271 input ports with endpoints short of hold
   [INFO RSZ-0032] Inserted 1862 hold buffers.

Global route added 318 hold buffers, with no overflow and 544,067 um of wire
(run 10: 537,092). Its setup repair stopped at -1.0 ps in its own view, and
after hold repair the flow's report read -18.0 ps at SS, from
``u_wakeup.wake_tag[28]`` to ``u_wakeup.g_port[2].item_tag[15]``, a path of
1,185 ps whose launch leaf arrives 40 ps after its capture leaf. It is the
wakeup compare, the block's known critical path, and the new grid's placement
had left it about 25 ps worse before the clock tree. The ECO stage repaired
it on the routed database::

   m7 bus filled: worst setup slack -23.4 ps, total -123.5 ps at slow
   eco before slow setup worst -15.8 ps
   eco before fast hold  worst 3.4 ps
   eco after  slow setup worst 5.0 ps
   eco: 13 threshold swaps in place, 7 new or resized cells
   eco: 22 nets to route again
   eco: route stopped at u_issue.issue_src0\[1\]$_DFFE_PP_/SE, routing scan_enable_leaf_south_0_3_net again
   eco: detailed route left 0 violations

The second route attempt went 332, 17, 3 and 0 violations.

``signoff run --record`` on the final database (``build/signoff/record12``)::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS iw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   ir drop/VDD pass 2.12 % (at most 3), 14.8 mV at clkbuf_0_clk_regs (79.866, 54.81)
   ir drop/VSS pass 1.6914 % (at most 3), 11.8 mV at clkbuf_0_clk_regs (79.866, 54.54)

The floorplan check of the final database, the first own check of
``make signoff``, then failed on chain 2, since hold repair had put seven
buffers between ``scan_in[2]`` and its port buffer and the check searched
eight cells deep. Commit c939177 searches 64 deep, and every chain passes
with 741 or 742 flops. The release's own checks ran at that commit
(``release-1.1.rst``).

``make hold-buffers`` on the final database::

   hold buffers: scan hop inside leaf 0
   hold buffers: scan hop between leaves 793
   hold buffers: memory input 146
   hold buffers: input port, before its fanout 108
   hold buffers: input port 651
   hold buffers: functional path 590
   hold buffers: total 2288

Before and after
----------------

.. list-table:: Run 10 (release 1.0.1) against run 12 (release 1.1), sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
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
   * - Hold buffers, total
     - 6,529
     - 2,288 (35%)
   * - Static IR drop, VDD, worst and mean over the supply pins
     - 19.6 mV (2.80%), 13.0 mV
     - 14.8 mV (2.12%), 10.7 mV
   * - Static IR drop, VSS, worst and mean
     - 12.0 mV (1.71%), 8.2 mV
     - 11.8 mV (1.69%), 8.2 mV
   * - Setup at SS, ``func``
     - +6.1 ps
     - +9.0 ps
   * - Setup at SS with the top's buses (``make m7-bus-timing``)
     - +6.4 ps
     - -6.4 ps (-0.9 ps with the tracks empty)
   * - Hold at FF, ``func`` and ``shift``
     - +2.4 ps
     - +3.4 ps
   * - Clock pin slew at TT
     - 52.9 ps
     - 55.5 ps
   * - Largest departure of a port register from the mean, SS
     - 22.5 ps
     - 62.2 ps (limit 62.5)
   * - Power in the sustained workload
     - 46.37 mW
     - 46.02 mW
   * - Instances (placed cells)
     - 58,740
     - 54,499
   * - Cell area
     - 8,026.4 um2
     - 7,720.7 um2
   * - Wire length
     - 433,068 um
     - 441,497 um
   * - M6 supply share
     - 15.4%
     - 15.8%

The hold buffers fell to 35% of run 10's. Power fell by 0.35 mW, almost all
of it in the combinational cells (14.60 to 14.20 mW). The routed wire grew by
8.4 mm, while the Manhattan distance between successive scan flops grew by
12.4 mm.

What is left, and what was not checked
--------------------------------------

- The M7 bus check of ``make signoff`` fails on the final database::

     m7 bus empty: worst setup slack -0.9 ps, total -1.1 ps at slow
     m7 bus filled: worst setup slack -6.4 ps, total -22.1 ps at slow
     m7 bus filled: path 1 slack -6.4 ps at u_entry_array.ready0[17]$_DFF_P_/D
     m7 bus filled: path 2 slack -5.8 ps at u_wakeup.wake_tag[23]$_DFF_P_/D

  The ECO stage's setup view read -15.8 ps on the routed database where the
  check read -23.4 ps, so its repair to +5.0 ps left the check below zero,
  and the stage does not time its result again after routing. The check's
  extraction with the tracks empty also reads -0.9 ps against the
  ``signoff`` command's +9.0 ps. The miss stands in ``signoff/pending``.
  Only one attempt was made, so the target is not yet given up. After the
  run, the ECO stage's view was timed again on the routed database in a
  session like its own, once with the flow's constraints (``scan_en`` free)
  and once with the ``func`` mode's (``scan_en`` at 0)::

     u_entry_array.ready0[40]$_DFF_P_/D  1423.84 1439.63  -15.79 (VIOLATED)   flow's
     u_entry_array.ready0[40]$_DFF_P_/D  1423.84 1447.33  -23.48 (VIOLATED)   func

  The constraints alone make the difference. The next attempt repairs setup
  in the ECO stage under the mode's constraints and times the routed result
  again.

  The labels above name the wrong difference. Both sets hold the same
  budgets, but the flow's SDC of the routed database counts the input budgets
  from the reference register chosen after the clock tree, and the check
  chose its own on pin loads, because it read its constraints before its
  parasitics. A session of the ECO stage with ``scan_en`` held at 0 and
  otherwise the stage's constraints read -14.7 ps, not -23.4 ps. Run 13's
  record gives the figures.

- The largest departure of a port register from the mean arrival is now
  62.2 ps at SS against the limit of 62.5 ps, at
  ``u_entry_array.g_row[9].dst[15]``, a register behind the row 9 clock gate.
  Run 10 had 22.5 ps at another register. On estimated wires after the clock
  tree stage, the latest gated register arrives at 316.3 ps at SS in both
  runs, so the step comes with routing. Its cause was not examined.
- Input ports keep 651 buffers, 457 of them on ``disp_record``. Each of its
  184 bits reaches one register, whose clock arrives up to about 60 ps after
  the reference register of the input budgets at FF, so nothing can be
  shared. Clocking those
  registers earlier would move the shortfall to the record memories' write
  data, and two of those memories cannot move further ahead.
- The memories of bank 0 and the record memory of bank 2 keep 146 buffers,
  because no early trunk net passes within 40 um of them.
- 897 scan hops still cross leaves, at the ends of the leaf groups, and 793
  buffers serve them. The order does not choose the next group by its clock
  arrival. On run 10's clock tree, a version that did left 505 hops short of
  the margin against 510, for 1.8 mm more wire, and was dropped.
- Functional paths keep 590 buffers: 284 behind AND3 and AO21 gates that
  write dispatch data into the rows, and 301 behind flop outputs. Those
  paths were not read one by one.
- The read side of the memories was read before the change (above) and is
  covered by sign-off's slack items, but its own figures were not measured
  again on run 12.
