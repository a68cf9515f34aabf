Run 13: the ECO stage in the M7 bus check's view
================================================

Commit dd84a15, with the RTL of 693ea9e and the constraints and testbench of
release 1.0.1, built from a fresh clone with ``build/`` linked to an empty
folder, at 8 threads. It changes only the final stage and the M7 bus check,
so every stage up to the routed database repeats run 12's. Trial 13a ran the
new final stage on run 12's routed database first.

Cause
-----

On run 12 the M7 bus check read -6.4 ps of setup at SS with the top's buses
on the reserved tracks, after the ECO stage had repaired setup to +5.0 ps in
its own bus view. On the routed database the stage's view read -15.8 ps and
the check's -23.4 ps, with the same parasitics for late delays and the same
required time at the worst endpoint, ``u_entry_array.ready0[40]``, whose
path starts at an input port.

The two views counted the input budgets from different reference registers.
The constraints choose the register nearest the mean clock arrival when they
are read (``at_mean_arrival``). The ECO stage read the SDC written with the
routed database, which keeps the register chosen after the clock tree on
estimated wires. The check read ``constraints/iw_func.sdc`` before its
parasitics, so it chose the register on pin loads alone. The ``signoff``
command reads its SDC on the extracted layout. Run 12's final database, with
the tracks empty and the check's own extraction::

   constraints before the parasitics   reference u_commit.record_address[15]   -0.9 ps
   constraints after the parasitics    reference u_entry_array.entry_valid[44]  +7.7 ps
   signoff command                                                               +9.0 ps

Run 12's record first put the difference down to ``scan_en``, which the
flow's constraints leave free and the ``func`` mode holds at 0. A session of
the ECO stage with ``scan_en`` at 0 and otherwise the stage's constraints
read -14.7 ps, so ``scan_en`` was not the cause.

The ECO stage also repaired on estimated wires for the nets that it changed
and did not time its result again after routing them.

Fix
---

- The M7 bus check reads the parasitics before the constraints, and prints
  the reference register that they chose (``flow/m7_bus_timing.tcl``).
- The final stage runs in rounds (``flow/eco.sh``). Each round extracts its
  input with the check's script, tracks filled and empty, and times it in
  the check's view. The repair (``flow/eco.tcl``) reads the same parasitics
  and then the flow's constraints afresh, repairs setup with ``scan_en`` at
  0 to a margin of 10 ps, then hold with ``scan_en`` free, and routes the
  changed nets. The next round times the routed result again. The rounds
  stop at +5 ps in the check's view, the specification's target, or after
  three rounds, and the best round is the final database.
- Each case of the check now removes only its own files. The two cases run
  side by side in one folder, and the first run of the new stage failed when
  the empty case removed the filled case's late SPEF.

On run 12's routed database the repair's view and the check now read -14.9
and -14.5 ps. The repair's session holds two corners, so its reference
register differs from the check's (``u_entry_array.g_row[7].src0[0]``
against ``u_entry_array.g_row[22].src1[15]``).

Trial 13a
---------

The clone of run 12 was moved to dd84a15 and ``make final`` ran again. Every
stage before the final one reported its inputs unchanged::

   eco round 0: bus view worst setup -14.5 ps
   eco round 1: before slow setup worst -14.9 ps
   eco round 1: after  slow setup worst 10.0 ps
   eco round 1:: 39 threshold swaps in place, 11 new or resized cells
   eco round 1:: 33 nets to route again
   eco round 1: bus view worst setup 3.6 ps
   eco round 2: before slow setup worst 2.8 ps
   eco round 2: after  slow setup worst 11.0 ps
   eco round 2:: 34 threshold swaps in place, 3 new or resized cells
   eco round 2:: 11 nets to route again
   eco round 2: bus view worst setup 11.2 ps
   eco: final database from round 2 of 2, bus view worst setup 11.2 ps (target 5 ps)

Routing the 33 changed nets of round 1 took 6.4 ps from the repair's +10.0 ps,
and the second round, with 11 nets, 0.2 ps. The route of round 1 stopped once
on DRT-1231 at ``u_issue.issue_src0[1]$_DFFE_PP_/SE``, as in run 12, and the
second attempt ended with 0 violations. The stage took 67 minutes. The
``signoff`` command's slack and clock groups on the result gave setup +16.8 ps
at SS, hold +3.4 ps at FF and a port register 62.27 ps from the mean
(``--only slack,clocks``, both passed).

Run 13
------

A fresh clone of dd84a15 with ``build/`` linked to an empty folder ran
``make final`` at 8 threads and then ``make final`` again, which reported
every stage's inputs unchanged. Synthesis gave 52,646 cells, and detailed
route stopped after the same violation counts as in run 12 (24,021, 4,881,
4,446, 323, 41, 8, 5 and on to 0). The clock tree log gives the same memory
clock advances and skews as run 12's. ``make final`` took 177 minutes: 64 for
detailed route and 70 for the final stage, whose log repeats trial 13a's
line for line::

   eco round 0: bus view worst setup -14.5 ps
   eco round 1: before slow setup worst -14.9 ps
   eco round 1: after  slow setup worst 10.0 ps
   eco round 1:: 39 threshold swaps in place, 11 new or resized cells
   eco round 1:: 33 nets to route again
   eco round 1:: route stopped at u_issue.issue_src0\[1\]$_DFFE_PP_/SE, routing scan_enable_leaf_south_0_3_net again
   eco round 1:: detailed route left 0 violations
   eco round 1: bus view worst setup 3.6 ps
   eco round 2: before slow setup worst 2.8 ps
   eco round 2: before fast hold  worst 3.3 ps
   eco round 2: after  slow setup worst 11.0 ps
   eco round 2:: 34 threshold swaps in place, 3 new or resized cells
   eco round 2:: 11 nets to route again
   eco round 2:: detailed route left 0 violations
   eco round 2: bus view worst setup 11.2 ps
   eco: final database from round 2 of 2, bus view worst setup 11.2 ps (target 5 ps)

``make signoff`` on the result ended in SIGNOFF PASS (29 passed), and every
own check passed, each with its fault case refused. The M7 bus check::

   m7 bus empty: worst setup slack 14.9 ps, total 0.0 ps at slow
   m7 bus spef: 4347 block nets coupled to a bus, 1211.9 fF, 21164 entries scaled by 2
   m7 bus filled: port budgets count from u_entry_array.g_row[5].src0[1]$_DFF_P_/CLK
   m7 bus filled: worst setup slack 11.2 ps, total 0.0 ps at slow
   m7-bus-timing: PASS filled-track worst setup slack 11.2 ps

Items of the ``signoff`` run's ``build/signoff/iw/report.json``, as status,
name and text, and the figures line of its log::

   pass setup/func/SS | 0.01678 ns (at least 0), flush_entry[5] to u_wakeup.g_port[2].queue_valid[0]$_SDFF_PN0_/D
   pass hold/func/FF | 0.003373 ns (at least 0), u_entry_array.ready0[89]$_DFF_P_/QN to u_entry_array.ready0[97]$_DFF_P_/SI
   pass hold/shift/FF | 0.003373 ns (at least 0), u_entry_array.ready0[89]$_DFF_P_/QN to u_entry_array.ready0[97]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk | 0.062269 ns (at most 0.0625), u_entry_array.g_row[9].dst[15]$_DFF_P_/CLK at 0.3236, mean 0.2613; 0 of 5621 port registers over
   pass slew/func/TT | 55.5 ps (at most 60), u_entry_array.g_row[12].dst[17]$_DFF_P_/CLK; 0 of 5931 pins over
   pass drop/VDD | 2.1203 % (at most 3), 14.8 mV at clkbuf_0_clk_regs (79.866, 54.81)
   pass drop/VSS | 1.6916 % (at most 3), 11.8 mV at clkbuf_0_clk_regs (79.866, 54.54)
   pass total | 46.03 mW on the run test=workload, mode func, corner TT
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=3.995 bench_retire_per_cycle=3.993 bench_cycles=1022 bench_dependent_issue_gap=1 bench_wakeup_to_payload_cycles=4 synth_cells=52646 die_area_um2=17222 core_area_um2=16652 cell_area_um2=7721.1 wire_length_um=4.4149e+05 power_mw=46.026 period_ns=1.25 setup_slack_ns=0.01678 hold_slack_ns=0.003373 timed_endpoints=25876 exceptions=8 excepted_endpoints=60 max_delays_ns=18

The report gives 54,499 placed cells.

``make hold-buffers`` on the final database::

   hold buffers: scan hop inside leaf 0
   hold buffers: scan hop between leaves 793
   hold buffers: memory input 146
   hold buffers: input port, before its fanout 108
   hold buffers: input port 651
   hold buffers: functional path 590
   hold buffers: total 2288

Against run 12, setup at SS gained 7.8 ps, the hold buffers are the same by
class, and hold, clock slew, IR drop,
power, cell count and wire length are unchanged within rounding. Run 13 is
release 1.1 (``release-1.1.rst``).

What is left
------------

- The largest departure of a port register from the mean clock arrival is
  62.27 ps at SS, 0.23 ps inside the specification's 62.5 ps, at
  ``u_entry_array.g_row[9].dst[15]`` behind the row 9 clock gate. Its cause
  is a detour of the clock net ``clknet_1_0_0_u_entry_array.g_row[9].row_clock``
  (non-default rule ``clock_trunk``) in global route: from ``clkbuf_1_0_0``
  to ``clkbuf_3_3_0`` it runs 172.9 um on M4 and M5 by way of the west edge,
  against 19.5 um between the two pins, and the detour is already in the
  global-route guides. On run 12's final database it adds 34.5 ps of wire
  delay, and the 156 ps slew at the leaf buffer's input another 15.9 ps. The
  clock gate, the cell sizes and placement are not the cause, and it is the
  only clock net that runs more than 50 um beyond its pins' distance. Why
  global route took that way was not examined, and it is not mended in this
  release. The ECO rounds moved the figure by 0.02 ps.
- Each round's log line carries a doubled colon (``eco round 1::``), from a
  prefix written twice in ``flow/eco.sh``.
- The branch of ``flow/eco.tcl`` for threshold swaps only, with no new cell,
  ran on no database in this run either.
