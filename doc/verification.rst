Verification
============

The block is verified at its ports against a reference model written from
"Interface of the instruction window". The model (``tb/iw_model.sv``) keeps the
window state of that document, including the queue *Q* of results that wait
for a broadcast slot, and predicts ``disp_ready``, every issue port, every
broadcast slot and every retire lane in every cycle. The testbench
(``tb/iw_tb.sv``, top ``iw_tb``) drives the block and the model with the same
inputs, compares all outputs in every cycle after reset, and stops with
``BENCH FAIL`` on the first difference.

Both the bench and the model take the window size as the parameter
``ENTRIES`` (128 by default). The bench cannot read the design's parameter, so
a build at another size sets both, as ``make bench-96`` does.

Testbench
---------

The bench plays the sender and the execution units and keeps to the sender's
duties in the interface document. Destination tags are renamed from a free
list of 256, so no two micro-ops in flight share one. Source ready bits follow
every broadcast and late tag up to the cycle before a bundle is first
presented, and a bundle that waits through an ignored flush is presented again
with its ready bits renewed. Completions return no earlier than the cycle after
each micro-op is on its issue port. Loads send a late tag some cycles after
issue and complete no earlier, and no late tag or completion follows a flush
that squashed its micro-op. A flush names either an entry outside the window or
a micro-op that the bench has not completed before the flush cycle. A reset
drops the waiting bundle, and the renamer starts again with every tag ready.

Besides the model comparison the bench checks these properties on its own:

- every micro-op that is not squashed issues once and retires once, in
  program order, with its own payload and record;
- no micro-op issues before its sources were broadcast or woken by a late tag;
- a single-cycle result is broadcast on its own port in the cycle after its
  grant;
- a two- or three-cycle result is broadcast exactly once, on any port, no
  earlier than its slot and no later than the cycle in which its micro-op
  retires;
- no broadcast names a tag that is not held by an issued micro-op in flight,
  and no retirement frees a tag whose producer still owes its broadcast;
- the sender's own rules hold: a bundle from before a flush is never presented
  after it, a disabled port's slot never carries a valid micro-op, no late tag
  comes after its load's completion, and a flush in the window names a
  micro-op that was not completed before the flush cycle;
- nothing retires between an exception and the ``flush_all`` that follows it;
- the four valid outputs are low while ``rst_n`` is low, and a bundle is taken
  in the first cycle out of reset;
- a watchdog ends each run at a cycle limit and after 2,000 cycles without
  progress.

A breach of a sender rule prints a line that starts with ``sender:`` and fails
the run, so a bench that stops keeping a rule cannot pass.

Runs
----

The twelve runs of ``design.json`` take 4.9 s together in ``signoff run
signoff/iw.toml --only lock,design,bench`` on commit ``d60580a``, against a
limit of 40 s.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - Sustained full bundles at three latency mixes, then dependents of
       recent producers. Gives the throughput figures and the activity for
       power
   * - ``test=queue_starve``
     - Two patterns in which two- and three-cycle results find no free slot
       and wait in *Q*. Each result must be broadcast exactly once, *Q* must
       stay within eight, and the rates are printed
   * - ``test=dependent``
     - The directed stream in its two variants, chains of single-cycle
       micro-ops within and across banks, and random dependent traffic
   * - ``test=exception``
     - An exception, a mispredicted branch and a flush point in each retire
       lane, then an exception at every entry through every completion port,
       then the ``flush_all`` cases of ``test=flush_all``
   * - ``test=flush_reuse``
     - Tag reuse in the cycle after a flush, for squashed grants of latency
       1, 2 and 3 made two, one and zero cycles before it, and a squashed
       load whose late tag is withheld
   * - ``test=latency``
     - Retire held by a queued result, claims of latency 3, 2 and 1 that
       fill *Q* and meet a flush, a flush inside a full *Q*, displaced
       results from every entry, dependents of every latency class, and
       random retire holds with flushes
   * - ``test=race``
     - Dispatch racing broadcasts and late tags, bundles held under
       backpressure, a waiting bundle cancelled by a flush whose successor
       reuses a matched tag, and a bundle and a packet taken beside an
       ignored flush
   * - ``test=config``
     - Each port and all four disabled with bubbles in their slots, a depth
       limit while a port is disabled, and depth limits 0, 3, 5, 18 and 200
   * - ``test=reset``
     - A reset while a bundle waits with a kept match, a first bundle after
       reset that reads the matched tag, and four resets in mid-traffic with
       an access in the first cycle after each
   * - ``test=random``, seeds 1 and 2
     - Random traffic in eight phases with bubbles, long completions,
       flushes of both kinds, flushes outside the window, packets and
       exceptions
   * - ``test=full``
     - A full window with the head at seven places, flushes at its youngest
       and oldest micro-ops and across the wrap, then random traffic around
       a nearly full window

In ``test=exception`` the flush point at which retire stops has already been
on its issue port. The bench flushes at it in the cycle in which the zero to
three entries ahead of it retire. At a row offset of 0 the flush point
completes in the flush cycle itself, and at an offset of 2 only afterwards. A completed
exception behind it must become a plain bubble. ``test=full`` holds back the
completion of the youngest micro-op of the full window and of the rows that
refill it, so that they can be named as flush points. It flushes at the
youngest micro-op of a full window in the cycle in which zero to three entries
retire, with the head at 0, 8, 32 and 64, so that the window stays too full to
dispatch for every retire count that can leave it so.

Workload
--------

``test=workload`` presents full bundles in which every micro-op has a
destination, every source is ready at dispatch and every completion arrives in
the cycle after the micro-op is on its issue port. Three mixes run in turn.

.. list-table:: Workload mixes, signoff run --only lock,design,bench on commit d60580a
   :header-rows: 1

   * - Mix (latency 1, 2, 3)
     - Cycles measured
     - Dispatch
     - Issue
     - Retire
   * - 90%, 5%, 5%
     - 5,000
     - 3.998
     - 3.998
     - 3.990
   * - 85%, 10%, 5%
     - 5,000
     - 4.000
     - 4.000
     - 3.997
   * - 100%, 0, 0
     - 1,000
     - 4.000
     - 4.000
     - 4.000

Each mix is measured after 300 cycles of warm-up and must reach 3.95 for all
three rates. The rates count valid micro-ops taken, shown on an issue port and
reported on a retire lane, divided by the cycles measured. The 90/5/5 mix gives
the sign-off figures ``dispatch_per_cycle``, ``issue_per_cycle`` and
``retire_per_cycle``.

A last phase sends 2,000 bundles of the 90/5/5 mix in which 15% of the sources
read one of the six latest destinations. It gives ``dependent_issue_gap``, the
cycles from a single-cycle producer on its issue port to its dependent on its
issue port, and ``wakeup_to_payload_cycles``, the cycles from the producer's
tag on ``iss_wake_tag`` to the dependent on its issue port, counting both ends.
Only dependents that waited for nothing but their single-cycle producer count.
The run must find such pairs, with a gap of exactly 1 and a span of exactly 4.

.. list-table:: Sign-off figures, signoff run --only lock,design,bench on commit d60580a
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - ``dispatch_per_cycle``
     - 3.998
     - at least 3.95
   * - ``issue_per_cycle``
     - 3.998
     - at least 3.95
   * - ``retire_per_cycle``
     - 3.990
     - at least 3.95
   * - ``dependent_issue_gap``
     - 1
     - at most 1
   * - ``wakeup_to_payload_cycles``
     - 4
     - at most 4

``make bench-96`` builds the bench with ``-GENTRIES=96`` against a copy of
``rtl/iw.sv`` whose ``ENTRIES`` default is 96, and runs the workload, which must
end in ``BENCH PASS``. That build gave 3.975 dispatches, 3.975 issues and 3.974
retires a cycle for the 90/5/5 mix on commit ``d60580a``.

Queue starvation
----------------

``test=queue_starve`` keeps every port busy with single-cycle grants, so that
two- and three-cycle results find no free slot and wait in *Q*. Every source is
ready at dispatch, every micro-op has a destination, and every completion
arrives in the cycle after the micro-op is on its issue port. A result that
waits holds its micro-op at the head, so the window fills behind it, dispatch
stops, and the first cycle without grants frees the slots that drain *Q*.

The first pattern repeats 33 bundles 30 times. Slot 0 of the first bundle of
each repeat has latency 2, and every other micro-op latency 1. Each two-cycle
result must be broadcast in the first slot that single-cycle grants leave free,
and its micro-op, done and the oldest, must retire in its broadcast cycle. The
rates count whole repeats from the fifth to the 28th.

The second pattern repeats 32 rows 24 times. The first row holds four
three-cycle micro-ops and the second four two-cycle ones, so all eight results
come due in one slot that the 30 single-cycle rows behind them take. The run
counts every broadcast of the phase, which must equal the number of results,
and checks that each result was broadcast and retired. *Q* must reach eight,
and the model fails the run if more than eight results are left without a slot.
The rates count whole repeats from the fifth to the 22nd.

.. list-table:: Queue starvation, test=queue_starve on commit d60580a
   :header-rows: 1

   * - Pattern
     - ``ENTRIES``
     - Dispatch, issue, retire a cycle
     - Deepest *Q*
     - Longest wait in slots
   * - One latency-2 micro-op per 33 bundles
     - 128
     - 3.667
     - 1
     - 31
   * - One latency-2 micro-op per 33 bundles
     - 96
     - 3.667
     - 1
     - 23
   * - Rows of latency 3, 2 and 30 of 1
     - 128
     - 3.657
     - 8
     - 31
   * - Rows of latency 3, 2 and 30 of 1
     - 96
     - 3.657
     - 8
     - 23

The 96-entry figures come from the bench built as ``make bench-96`` builds it,
with ``+test=queue_starve``. Both patterns lose three cycles of grants a
repeat while *Q* drains, so they run below the sustained four a cycle of the
workload. The rates are printed without the ``FIGURE`` mark and are not held to
a bar. A smaller window shortens the wait but not the loss.

Single-cycle share
------------------

``make rates`` measures the workload's first phase at other latency mixes. The
bench is locked, so ``scripts/rates_bench.py`` writes a run-time copy in which
that phase takes its mix from ``+lat1``, ``+lat2`` and ``+lat3`` in thousandths
and nothing else changes. The copy is built at 128 and at 96 entries, and every
mix of ``tests/cases/sustained_mixes.txt`` runs with seeds 1 to 10. The mixes
step the single-cycle share from 90% to 99% with the rest split evenly between
latency 2 and 3, all at latency 2, or all at latency 3, and add the mixes of the
performance table and two with more long results.

A mix marked ``hold`` lies within the shares given under "Performance" in the
interface document, and each of its runs must end in ``BENCH PASS``, so all
three rates must reach 3.95. A mix marked ``measure`` lies beyond them, and its
runs may also end with the phase's own failure below 3.95 and no other. Every
run must print one rate line for its mix. The lowest of the three rates over
the ten runs of each mix is written to ``build/rates/rates.txt``. ``make
rates-fault`` holds 99% single-cycle micro-ops at 96 entries to 3.95, and the
check must refuse it.

Directed stream
---------------

``test=dependent`` starts with a stream of single-cycle bundles in which slot 1
of each bundle reads slot 0 of the bundle before, so port 1 carries a chain.
Slot 0 of the fifth bundle is a two-cycle micro-op A, granted in cycle *g*. X is
the single-cycle micro-op granted on port 0 in *g* + 18, and its dependent
waits on port 1. The run checks that every bundle is taken and granted in
consecutive cycles and that X is broadcast on port 0 in *g* + 19.

.. list-table:: Directed stream, test=dependent on commit d60580a
   :header-rows: 1

   * - Variant
     - A broadcast
     - X's dependent on ``iss_valid[1]``
     - Links of the port-1 chain that wait
   * - Slot 1 after A reads A
     - *g* + 2 on port 1
     - *g* + 23
     - 42 of 46
   * - Slot 1 after A is independent
     - *g* + 25 on port 0
     - *g* + 22
     - 0 of 26

In the first variant port 1 has no ready micro-op in *g* + 1, so A takes port
1's slot in its own cycle. A's dependent and the next link of the chain are
then both ready in *g* + 2. The older one wins, and every later link of the
chain issues two cycles after its producer. The run asserts *g* + 23, and that
each late link was held only by older grants on port 1.

In the second variant port 1 never holds two ready micro-ops at once. A finds no
free slot, waits in *Q* and takes the first free slot after the stream. The
run asserts *g* + 22, every link exactly one cycle after its producer, and A's
broadcast in the first free slot. The stream is 28 bundles long, so that the
window of 96 entries does not fill behind A.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
twelve runs, and plants mutants in the RTL.

.. list-table:: Coverage and mutants, signoff run --only lock,design,bench,mutants,coverage on commit d60580a
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (368 of 368)
     - at least 90%
   * - Branches
     - 100% (96 of 96)
     - at least 90%
   * - All mutants caught
     - 93.3% (28 of 30)
     - at least 85%
   * - Control mutants caught
     - 85% (17 of 20, with 1 more proved equivalent)
     - at least 70%

Four survivors change what a data register loads while its valid is low, where
the interface document leaves the outputs undefined, so the bench does not
check them. Survivors 4, 93 and 94 load the issue-port registers
(``rtl/iw_issue.sv``, line 183), and survivor 91 the retire registers
(``rtl/iw_commit.sv``, line 235).

Survivor 29 (``rtl/iw_flush.sv``, line 146) changes the occupancy left after a
flush whose retire reaches the flush point. The flush point must not be done at
the start of the flush cycle, so retire always stops at it, and no legal
traffic reaches that value.

Mutant 2 (``rtl/iw_flush.sv``, line 129) sets bit 4 of the head in the sum
that decides whether dispatch may go on after a flush. It is caught by the
rounds of ``test=full`` that flush at the youngest micro-op of a full window
beside one or two retiring entries, with the head at 32 and at 8.

Own simulations
---------------

``make reset-sim`` runs the RTL in Icarus with four-state values and no
initial state. ``rst_n`` falls between two edges, and the four control outputs
(``disp_ready``, ``iss_valid``, ``iss_wake_valid``, ``ret_valid``) must be low
before the next edge and never unknown afterwards, through idle cycles and
traffic. The run fails unless ``disp_ready`` and ``iss_valid`` were seen high.
``make reset-sim-fault`` repeats it on a copy of the RTL whose issue valids
lose their reset, and passes only if that copy fails.

``make scan-sim`` shifts a random pattern through each of the eight scan chains
of the final netlist in mode ``shift`` and checks each chain's length and
inversion. ``make scan-sim-fault`` runs it on a netlist with two scan inputs
swapped, which must fail.

``make bench-rule-fault`` builds the bench with Verilator and runs
``+test=config +break_rule=disabled_slot``, in which the sender puts a valid
micro-op in a disabled port's slot once. The run must end in ``BENCH FAIL``
with the sender's own message. ``make bench-late-rule-fault`` does the same
for the late-tag rule with ``+test=race +break_rule=late_after_retire``, in
which the first load completes in the cycle after its issue port and its late
tag follows 12 cycles after issue, when the load has retired. The option
``+break_rule=flush_completed`` names a completed micro-op as flush point once.
With ``+test=exception``, ``+test=full`` or ``+test=random`` it ends in
``BENCH FAIL`` with the sender's message on commit ``d60580a``. No make target
runs it.

``make queue-bound`` explores every sequence of grant latencies on every set
of one to four enabled ports and compares the deepest *Q* that it needs with
the capacity in ``rtl/iw_wakeup.sv``. It reaches 18,278 states and a depth of
eight against a capacity of eight. Flushes are left out because they only
remove results. ``make queue-bound-fault`` repeats the search for a capacity
of seven, which must fail.

Known weaknesses
----------------

- The RTL and the model were written from the same document. A misreading
  shared by both would not show.
- The directed runs read the model's head, tail, select and retire state to
  time their flushes. A model error there still fails the comparison, but could
  make a run miss its target.
- The random runs also send some requests that the sender's duties exclude,
  such as completions for entries outside the window. The interface document
  says they are ignored, and the model checks that.
- A flush point is never done at the start of the flush cycle, so retire always
  stops at it. The RTL's closing of the lanes after the flush point and its
  occupancy for a retire that reaches the flush point are therefore reached
  only by traffic that breaks the sender rule.
- Under the sender rule for disabled ports, no legal traffic puts a micro-op
  in a disabled bank, so "a disabled port grants nothing" is exercised only by
  the rule-breaking run of ``make bench-rule-fault``.
- The case-S1 test reaches its tag reuse through a test-only option of the
  bench's renamer, since ordinary renaming never gives the first bundle after
  a flush a tag that it both produces and reads.
- The random runs send an ignored flush only when no bundle is presented.
  Only the directed cases of ``test=race`` send one beside a taken or a
  waiting bundle.
- The rates of ``test=queue_starve`` are printed and not held to a bar. The
  longest wait of a result in *Q* is measured but not bounded by the bench.
- ``make rates`` runs a run-time copy of the bench, so its figures are not
  the sign-off bench's own. The shares are stepped by 1% over seeds 1 to 10,
  and mixes beyond the stated shares are measured and not held to a rate.
- ``make bench-96`` runs only the workload. The other eleven runs passed at
  96 entries on commit ``d60580a`` when started by hand on that build.
