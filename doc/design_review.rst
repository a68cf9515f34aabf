Design review
=============

The implementation plan was reviewed before design work by working concrete
cases through it, and each fault shown with a failing case was fixed in the
plan as listed below. Runs named ``+test=...`` are runs of the testbench
``iw_tb``, selected by plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Younger micro-ops retired behind an exception before any flush could
       arrive. With the head at 20, entry 21 excepting and entries 22 to 25
       done, 20 and 21 retire in R and 22 to 25 in R + 1, while
       ``ret_exception`` is first seen in R + 2. Wrong-path entries behind a
       mispredicted branch retired the same way.
     - serious
     - Retire stops after an excepting entry until ``flush_all``. In a flush
       cycle retire stops at the flush point. The flush for a mispredicted
       branch arrives no later than the branch's completion.
     - ``+test=exception``, ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - R2
     - A squashed producer's broadcast woke a reused tag. Producer P
       (destination 0x21) is granted and flushed in F, the sender reuses 0x21
       in F + 1, and the new consumer matches P's stale broadcast and issues
       before its producer. A stale late tag of a squashed load did the same.
     - serious
     - Broadcast registers and delayed broadcasts carry the producer's entry
       number and are cleared when a flush squashes it. The sender sends no
       completion or late tag for a squashed micro-op after the flush cycle.
     - ``+test=flush_reuse``, ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - R3
     - Multi-cycle operations other than loads had no wakeup source. The
       dependent of a 3-cycle multiply never woke, retire stopped, the window
       filled and ``disp_ready`` stayed low.
     - serious
     - A 2-bit latency class per micro-op (``disp_latency``) of 1, 2 or 3
       cycles or variable. A fixed-latency result is broadcast on its port's
       result slot at grant plus *L*. Loads keep the late tags. The slot
       reservation first planned here was replaced after S4.
     - ``+test=latency``
   * - R4
     - The sender's ready bits counted load tags only when seen at issue,
       which left a three-cycle gap in which a load's consumer could issue
       before the load's data.
     - moderate
     - The outputs ``iss_wake_valid`` and ``iss_wake_tag`` carry the current
       broadcasts. The sender's ready bits cover wake and late tags up to the
       cycle before first presentation, and the block covers the rest.
     - ``+test=race``
   * - R5
     - A bundle held under backpressure lost wakeups. A bundle waiting from
       cycle 20 to 24 with a source whose producer broadcast in 22 was taken
       in 25 without the match.
     - moderate
     - The block compares a presented bundle's sources in every cycle until it
       is taken and keeps the matches. The sender holds the bundle unchanged.
     - ``+test=race``
   * - R6
     - A packet enabling a port deadlocked. With port 2 disabled and a
       micro-op in slot 2, a packet enabling port 2 waited for an empty window
       that the micro-op kept from emptying.
     - serious
     - Enables apply from the cycle after the packet. Disables and the depth
       limit wait for an empty window. The residue, micro-ops behind a
       disabled port holding the window at its depth limit, is closed by the
       sender rule of S2.
     - ``+test=config``
   * - R7
     - ``disp_ready`` stayed high for up to three edges after ``rst_n`` fell,
       so transfers were accepted in reset.
     - serious
     - The synchroniser asserts asynchronously (``DFFASRHQNx1``, on no chain)
       and releases on the second edge. The synchronised reset gates
       ``disp_ready``, ``iss_valid``, ``iss_wake_valid`` and ``ret_valid``
       after their flops, and the path from ``rst_n`` has a bounded delay.
     - ``+test=reset``, ``make reset-sim``
   * - R8
     - ``flush_all`` with the head inside a row had no legal tail. With the
       head at 42, a tail of 40 reads as 126 occupied entries, and a tail of
       44 leaves 42 and 43 neither valid nor bubbles. Both deadlock, and three
       of four exception positions in a row reach this case.
     - serious
     - The tail moves to the head rounded up to the next row (modulo
       ``ENTRIES``), and the rest of the head's row becomes bubbles.
     - ``+test=exception``, ``+test=random +seed=1``,
       ``+test=random +seed=2``
   * - R9
     - Static IR drop was judged with the whole M7 straps as sources. With
       supply entering only at the strap ends, single-track straps at 13%
       gave 5.4% of drop from the memories alone, and 7 to 11% with the
       record memories stacked at the east edge.
     - serious
     - Sources at the north and south ends of every M7 strap only. Record
       memories at the north ends of the columns, payload memories at the
       south ends. M7 pairs on the two free tracks every fourth or fifth
       triple, M5 straps widened to about 0.31 um. Estimated drop 15 to 20 mV
       against 21 mV.
     - ``signoff`` ir check with ``[power] sources`` at the strap ends, from
       the first placed database, and the grid track-share script
   * - R10
     - An outline of 135 x 96 um leaves 0.108 um2 a cell, and flops and tag
       comparators alone take 83% of it, so utilization would be near 59%.
     - moderate
     - Outline estimate raised to about 150 x 107 um. The first synthesis
       fixes it from the cell area.
     - ``make check-floorplan`` (48%, 1.4:1), in CI
   * - R11
     - A payload memory rotated to face its pins north has its M4 supply
       stripes parallel to the M5 straps, which may then miss them, and its
       read pins face away from the issue registers.
     - moderate
     - Memories in R0 or MY only, with the pin edge vertical and facing the
       column's interior.
     - ``make check-floorplan`` (orientation), ``signoff`` macros and grid
       checks

Second review
-------------

A second reading of the plan against the requirements gave the cases below.
S4 was run on the frozen RTL first and failed there. S1 to S3 were settled in
the interface document and run on the RTL, whose dispatch, flush and retire
logic they exercise was not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bundle waiting under a full window when a flush arrives was neither
       dropped nor cleared. Held unchanged, wrong-path micro-ops would enter
       after the flush. Replaced, the new bundle could inherit a match kept
       for the old one and issue before its producer.
     - serious
     - A flush cancels a waiting bundle, and the sender then presents only
       bundles that follow the flush. The block already cleared its kept
       matches on every ``flush_valid``.
     - ``+test=race``
   * - S2
     - A micro-op in a disabled port's bank could block the packet that would
       enable the port, either by filling the window or behind a depth-limit
       packet that waits for an empty window.
     - serious
     - The sender keeps ``disp_valid[p]`` low while port *p* is disabled.
       Disables apply only to an empty window, so no micro-op is stranded.
     - ``+test=config``, with the bench's own assertion of the rule
   * - S3
     - Entries retired in cycle *R* are reported in *R* + 2, and a
       ``flush_all`` in *R* + 1 said that every entry is squashed. A sender
       restoring its map at the flush would re-execute them.
     - serious
     - Retirements are final and are reported after a flush. The sender
       commits the reports of the two cycles after a flush before it
       restores its map.
     - ``+test=exception``
   * - S4
     - With result slots reserved at grant, a stream of younger three-cycle
       grants kept an older single-cycle micro-op from requesting, because
       each cycle's slot was already held. On the RTL of commit 05e6947 the
       directed case of ``+test=latency`` issued the dependent 28 cycles after
       its producer instead of one.
     - serious
     - Requests no longer wait for a slot. The shortest latency takes a
       contested slot, and displaced results wait in a two-entry queue for a
       slot that no grant claims. A micro-op whose result is queued does not
       retire, so its tag is not freed before the broadcast.
     - ``+test=latency``, ``make queue-bound``
   * - S5
     - The block is extracted with the reserved M7 tracks empty, but the top
       fills them with buses beside the block's M7 wires, adding coupling that
       sign-off does not see.
     - moderate
     - A setup run at SS on parasitics extracted with a minimum-width wire on
       every reserved track, the coupling to them counted twice on late
       delays and not at all on early ones. With the tracks filled the worst
       setup slack at SS went from 11.1 to 10.8 ps in run 04 and from 17.1 to
       5.3 ps in run 05, where the nets with M7 wire lost 17 ps. The delivered timing model is not built yet;
       its setup data must come from the filled extraction.
     - ``make m7-bus-timing``

The runs ``+test=workload`` and ``+test=dependent`` measure the throughput
and the dependent-issue figures and answer to no single finding.

The loop, late-tag, completion and dispatch budgets, the issue and retire
outputs, the memory read with its 10% derate, hold at the memory inputs at FF
and the pin counts of every edge were recomputed in the same review and close.
These are estimates from Liberty tables, and nothing was run for them.

Review of the displaced-result queue
------------------------------------

The displaced-result queue that replaced the slot reservation after S4 was
reviewed in the same way, against the requirements, the interface document
and the plan. Each case was then run on the RTL. Only Q1 changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A displaced result waits for a slot that no grant claims, and a port
       that grants a single-cycle micro-op every cycle leaves none until its
       bank runs out of ready entries. With port 0 repeating one latency-2
       micro-op and 32 of latency 1 and the other ports at latency 1, every
       source ready and every completion prompt, the latency-2 result waits
       31 slots. The window fills behind its micro-op, which then holds
       retire for 3 cycles in every 36.
     - serious
     - The head of *Q[p]* ages. ``iw_wakeup`` counts the cycles that it has
       waited (*A[p]*), and after 16 a registered aged flag (*AG[p]*) gives
       it the next slot ahead of every claim. The claims of that slot, the
       single-cycle grant included, join *Q[p]* oldest grant first, with the
       granted entry number that ``iw_issue`` now supplies. The flag adds one
       gate to the grant's select of the broadcast register. ``make
       queue-bound`` still gives a depth of two, and a longest wait of 34
       slots. A single-cycle result that meets an aged slot is broadcast
       late, so its dependent misses the cycle after its producer that the
       requirements ask for, and this exception needs agreement.
     - ``+test=queue_starve``, which failed on the earlier RTL with 3.667
       dispatches, issues and retires a cycle and now gives 4.000 against
       at least 3.95, with every latency-2 result broadcast 17 slots late.
       ``+test=latency`` (starved head, and aged slots on every port that
       meet claims of each latency or a flush)
   * - Q2
     - The cycle in which a result leaves *Q[p]* was not stated, so its
       micro-op could retire in its broadcast cycle or one cycle later, with
       ``ret_valid``, *O* and ``disp_ready`` shifted to match.
     - moderate
     - Stated as the RTL does it. The result leaves *Q[p]* when its slot is
       decided, at the end of the cycle before the broadcast, and a micro-op
       that is done and at the head retires in its broadcast cycle.
     - ``+test=latency`` (starved head, retire held) and
       ``+test=queue_starve``, where all 30 such results retired in their
       broadcast cycle on the RTL
   * - Q3
     - A single-cycle grant squashed in its own grant cycle took its slot
       under "Result-tag broadcast" and claimed none under "Requests that
       meet". With a result queued on the same port, the two readings
       broadcast it one cycle apart.
     - moderate
     - Both sections now say what the RTL does. The squashed grant takes the
       slot, which carries no broadcast, and the queued result goes in the
       next free slot. The flush arrives too late in the cycle to steer the
       slot choice.
     - ``+test=latency`` (slot pileup), which passes on the RTL with the
       slot silent on all four ports and the queued results broadcast two
       and three cycles after the grant
   * - Q4
     - A bundle waiting across a reset, and the matches kept for it, had no
       stated outcome. Presented again after reset with a source whose
       producer reset removed, the bundle's micro-op never issues and the
       window fills. A kept match that survived reset would wake a reused
       tag early.
     - moderate
     - Reset cancels a waiting bundle as a flush does, and the kept matches
       stand in the register table with reset value 0, as in the RTL. After
       reset the sender presents only bundles renamed after it, with every
       earlier tag ready, and sends no completion or late tag for an earlier
       micro-op.
     - ``+test=reset``, which passes on the RTL. The first bundle after reset
       reads the matched tag as not ready and is granted in the cycle of its
       new producer's broadcast, and traffic runs on to the end
   * - Q5
     - A bundle taken beside an ignored flush was written under "Flush" and
       dropped under "Dispatch" and "Requests that meet". A sender that
       presents it again gets every micro-op of it twice.
     - moderate
     - The RTL writes the bundle and applies a packet, and all three sections
       now say so. Every ``flush_valid`` clears the kept matches, so a bundle
       that waits through an ignored flush counts as first presented again.
     - ``+test=race``, which passes on the RTL. With the ready bits of the
       waiting bundle left stale, the same case leaves the window undrained
   * - Q6
     - Nothing ordered a load's late tag before its retire. A late tag sent
       after the load retired and its tag was reused would wake the new
       producer's consumers before their operand.
     - minor
     - A sender rule in "Completion and retire" makes the late tag come no
       later than the load's completion.
     - Checked by the bench on every late tag of every run, none of which
       breaks it. ``make bench-late-rule-fault`` must end in ``BENCH FAIL``

Review of the shared result queue
---------------------------------

The shared queue that replaced the per-port queues and their ageing was
reviewed against the requirements, the plan and the interface document only,
by working cases through them. The depth of eight, the retire hold against
tag reuse, reset and the one-cycle wakeup of a single-cycle dependent held in
every case tried.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The loop budget had no row for the logic between the single-cycle
       claims and the broadcast register. Port 3 counts the free slots of
       ports 0 to 2 from their late claims, selects one of the first four
       queued items and then chooses between it and its own grant's tag,
       which takes 60 to 100 ps out of a 125 ps margin.
     - serious
     - The budget carries the row, with 85 ps left. Each port decodes the
       free slots below it straight into its item select, and the queue
       registers keep the ranked list and the free slots, so no late claim
       reaches a queue register input. The late flush is checked against
       the ranked items after the compaction.
     - Setup at SS of run 14
   * - B2
     - Single-cycle claims can leave no slot free while longer results wait.
       With a row of four three-cycle micro-ops, a row of four two-cycle
       ones and then 30 rows of single-cycle ones, repeated, eight results
       wait until the next three-cycle row, the window fills behind them and
       retire stops.
     - moderate
     - Accepted. The pattern and its measured rate are stated under
       "Performance" in the interface document, beside the repeated
       latency-2 case. Promoting a waiting result would take a single-cycle
       grant's slot and break the one-cycle wakeup, or refuse ready
       requests.
     - ``+test=queue_starve``
   * - B3
     - The documents said that the queue is empty after any cycle in which
       an enabled slot carries nothing. A single-cycle grant squashed in its
       grant cycle leaves its slot silent while every slot is still taken,
       so a result can stay queued.
     - minor
     - The rule and the depth argument now count a slot as taken by a
       single-cycle grant or by a queued result, and speak of a free slot
       left without a result.
     - ``+test=random +seed=1``, ``+test=random +seed=2`` (model)
   * - B4
     - Which cycle's port enables decide a free slot, and the meaning of
       "oldest first" in the queue, were open. A packet that enables port 3
       at the end of cycle 10 gives two readings of slot 11, and list order
       differs from window age.
     - minor
     - A slot of cycle *s* is free by the enables of cycle *s* - 1, and the
       queue keeps the order of the list that formed it.
     - ``+test=config`` (model)
