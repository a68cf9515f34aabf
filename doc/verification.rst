Verification
============

The block is verified at its ports against a reference model written from
"Interface of the instruction window". The model (``tb/iw_model.sv``) keeps the
window state of that document and predicts ``disp_ready``, every issue port,
every broadcast slot and every retire lane in every cycle. The testbench
(``tb/iw_tb.sv``, top ``iw_tb``) drives the block and the model with the same
inputs, compares all outputs in every cycle after reset, and stops with
``BENCH FAIL`` on the first difference.

Testbench
---------

The bench plays the sender and the execution units and keeps to the sender's
duties in the interface document. Destination tags are renamed from a free
list of 256, so no two micro-ops in flight share one. Source ready bits follow
every broadcast and late tag up to the cycle before a bundle is first
presented. Completions return after each micro-op's latency. Loads send a late
tag some cycles after issue, and no late tag or completion follows a flush that
squashed its micro-op.

Besides the model comparison the bench checks these properties on its own:

- every micro-op that is not squashed issues once and retires once, in
  program order, with its own payload and record;
- no micro-op issues before its sources were broadcast or woken by a late tag;
- a single-cycle result is broadcast exactly one cycle after its grant, and
  every other fixed-latency result exactly once, on its own port, no earlier
  than *L* cycles after its grant;
- no broadcast names a tag that is not held by an issued micro-op in flight,
  no fixed-latency micro-op retires before its broadcast, and no retirement
  frees a tag whose producer still owes its broadcast;
- the sender's own rules hold: a bundle from before a flush is never presented
  after it, and a disabled port's slot never carries a valid micro-op;
- nothing retires between an exception and the ``flush_all`` that follows it;
- the four valid outputs are low while ``rst_n`` is low, and a bundle is taken
  in the first cycle out of reset;
- a watchdog ends each run at a cycle limit and after 2,000 cycles without
  progress.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Purpose
   * - ``test=workload``
     - Sustained traffic of independent and dependent micro-ops; throughput
       figures and the activity for power
   * - ``test=dependent``
     - Chains of single-cycle micro-ops within and across banks; dependent
       issue gap and wakeup-to-payload latency
   * - ``test=exception``
     - An exception in each retire lane with done entries behind it, a
       delayed flush, and a flush in the retire cycle of the named entry
   * - ``test=flush_reuse``
     - Tag reuse in the cycle after a flush, for squashed grants of latency
       1, 2 and 3 made two, one and zero cycles before it
   * - ``test=latency``
     - Latencies 1, 2, 3 and variable on one port and their dependents. A
       single-cycle dependent beside a stream of younger three-cycle grants
       must issue one cycle after its producer (S4). Claims of latency 3, 2
       and 1 on one slot fill the displaced-result queue. A flush squashes
       the head of a full queue or the result behind it, and the survivor is
       broadcast exactly once. A done micro-op at the head waits for its late
       broadcast before it retires
   * - ``test=race``
     - Dispatch in the cycle of a broadcast and of a late tag, a bundle held
       three or more cycles with a wakeup during the stall, and a waiting
       bundle cancelled by a flush whose successor reuses a matched tag (S1)
   * - ``test=config``
     - Disable a port, dispatch bubbles in its slot, enable it again, for
       every port and for all four; a depth-limit packet while a port is
       disabled (S2); depth limits 0, 3, 5 and 200
   * - ``test=reset``
     - ``rst_n`` dropped between clock edges in mid-traffic, and an access in
       the first cycle after release
   * - ``test=flush_all``
     - ``flush_all`` at head offsets 0 to 3 and at the wrap, and one and two
       cycles after four entries retire, whose reports must still arrive (S3)
   * - ``test=random``, seeds 1 and 2
     - Random traffic with bubbles, full window, pointer wrap, depth changes,
       flushes of both kinds, flushes outside the window and exceptions
   * - ``test=full``
     - Full window and pointer wrap

.. list-table:: Figures of the workload and dependent runs (``make bench``)
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - ``dispatch_per_cycle``
     - 4.000
     - at least 3.95
   * - ``issue_per_cycle``
     - 3.995
     - at least 3.95
   * - ``retire_per_cycle``
     - 3.993
     - at least 3.95
   * - ``dependent_issue_gap``
     - 1
     - at most 1
   * - ``wakeup_to_payload_cycles``
     - 4
     - at most 4

The figures count valid micro-ops over the steady part of the workload run,
after the window has filled and before it drains. The dependent figures count
only pairs in which the dependent waited for nothing but its producer.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all
runs, and plants mutants in the RTL. All twelve runs reach 100% of lines and
branches. The mutant check passes at its bars. The survivors change data
registers or memory writes only while the matching valid is low, where the
interface document leaves the outputs undefined, or act only when the
occupancy exceeds the depth limit, which cannot happen. One survivor in the
displaced-result queue only changes which stale entry number the second queue
position holds while it is empty, and every use of that number is qualified by
its valid bit, so it is taken as equivalent at the ports. All twelve runs,
including the queue cases of ``+test=latency``, pass on a copy of the RTL with
that mutant planted.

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
with the sender's own message, which shows that the bench's check of that rule
can fail.

``make queue-bound`` explores every sequence of grant latencies on one port and
compares the deepest displaced-result queue that it needs with the depth of
the queue in ``rtl/iw_wakeup.sv``. The search reaches 90 states and a depth of
two. ``make queue-bound-fault`` repeats it for a one-entry queue, which must
fail.

Known weaknesses
----------------

- The RTL and the model were written from the same document. A misreading
  shared by both would not show. Three points that both had to settle were
  written back into the interface document.
- The directed runs read the model's head, tail and select state to time
  their flushes. A model error there still fails the comparison, but could
  make a run miss its target.
- The random runs also send some requests that the sender's duties exclude,
  such as completions for entries outside the window. The interface document
  says they are ignored, and the model checks that.
- ``ENTRIES`` is a constant of the bench and must be edited with the design's.
- Under the sender rule for disabled ports, no legal traffic puts a micro-op
  in a disabled bank, so "a disabled port grants nothing" is exercised only by
  the rule-breaking run of ``make bench-rule-fault``, which must fail.
- The case-S1 test reaches its tag reuse through a test-only option of the
  bench's renamer, since ordinary renaming never gives the first bundle after
  a flush a tag that it both produces and reads.
- No run sends an ignored flush while a bundle waits.
