Interface of the instruction window
===================================

The ``iw`` block holds a circular window of ``ENTRIES`` micro-ops (128 in this
implementation, a parameter between 96 and 128 in steps of 4). Every port is
synchronous to the rising edge of ``clk``. This document gives the behaviour at
the ports cycle by cycle, fully enough to build a reference model from it.

A cycle *t* starts at a rising edge of ``clk``. The state named below is the
value held during cycle *t*. Inputs are sampled at the end of cycle *t*, and
every update described for cycle *t* is visible from cycle *t* + 1.

Organisation
------------

Entry *e* belongs to bank *e* mod 4, and bank *p* feeds issue port *p*. Four
consecutive entries 4r to 4r + 3 form row *r*. Dispatch slot *k* always writes
bank *k*. Entry numbers are 7 bits wide on every port, whatever ``ENTRIES`` is.
A number from ``ENTRIES`` to 127 names no entry, and a completion or flush that
carries one is ignored.

The age of entry *e* is ``age(e) = (e - H) mod ENTRIES``, where *H* is the head
at the start of the cycle. Entry *e* is in the window when ``age(e) < O``,
where *O* is the occupancy. Entry *a* is younger than entry *b* when
``age(a) > age(b)``.

Ports
-----

Per-slot, per-port and per-lane fields are packed vectors with the slot, port
or lane as the outer index, so slot *k* of ``disp_src0_tag`` is
``disp_src0_tag[8*k+7:8*k]``.

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk`` (1.25 ns) in mode ``func``, ``test_clk`` (10 ns) in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

.. list-table:: Dispatch and flush
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``disp_valid``
     - in
     - 4
     - Slot *k* holds a micro-op
   * - ``disp_config``
     - in
     - 1
     - With ``disp_valid[0]``, the bundle is a configuration packet
   * - ``disp_src0_tag``, ``disp_src1_tag``
     - in
     - 4 x 8
     - Source tags
   * - ``disp_src0_ready``, ``disp_src1_ready``
     - in
     - 4
     - Source is ready
   * - ``disp_dst_tag``
     - in
     - 4 x 8
     - Destination tag
   * - ``disp_has_dst``
     - in
     - 4
     - Micro-op writes ``disp_dst_tag``
   * - ``disp_latency``
     - in
     - 4 x 2
     - Latency class: 1, 2 or 3 cycles, or 0 for variable
   * - ``disp_payload``
     - in
     - 4 x 46
     - Operation control and immediate, returned at issue
   * - ``disp_record``
     - in
     - 4 x 46
     - Retire record, returned at retire
   * - ``disp_ready``
     - out
     - 1
     - The block takes a bundle at the end of this cycle if any ``disp_valid`` is high
   * - ``flush_valid``
     - in
     - 1
     - Flush request
   * - ``flush_all``
     - in
     - 1
     - With ``flush_valid``, squash every entry
   * - ``flush_entry``
     - in
     - 7
     - With ``flush_valid`` and not ``flush_all``, squash every entry younger than this one

.. list-table:: Issue
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iss_valid``
     - out
     - 4
     - Port *p* issues a micro-op
   * - ``iss_entry``
     - out
     - 4 x 7
     - Its entry number
   * - ``iss_src0_tag``, ``iss_src1_tag``, ``iss_dst_tag``
     - out
     - 4 x 8
     - Its tags, as dispatched
   * - ``iss_has_dst``
     - out
     - 4
     - As dispatched
   * - ``iss_payload``
     - out
     - 4 x 46
     - As dispatched
   * - ``iss_wake_valid``
     - out
     - 4
     - Result-tag broadcast on port *p*'s slot in this cycle
   * - ``iss_wake_tag``
     - out
     - 4 x 8
     - The broadcast tag

.. list-table:: Completion, late tags and retire
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmpl_valid``
     - in
     - 4
     - Writeback port *k* completes a micro-op
   * - ``cmpl_entry``
     - in
     - 4 x 7
     - Its entry number
   * - ``cmpl_exception``
     - in
     - 4
     - The micro-op raised an exception
   * - ``late_valid``
     - in
     - 2
     - Load pipeline wakes a tag
   * - ``late_tag``
     - in
     - 2 x 8
     - The tag
   * - ``ret_valid``
     - out
     - 4
     - Lane *i* retires a micro-op (lane 0 is the oldest)
   * - ``ret_record``
     - out
     - 4 x 46
     - Its retire record, as dispatched
   * - ``ret_dst_tag``
     - out
     - 4 x 8
     - Its destination tag
   * - ``ret_has_dst``
     - out
     - 4
     - As dispatched
   * - ``ret_exception``
     - out
     - 4
     - The micro-op completed with an exception

Outputs other than ``disp_ready``, ``iss_valid``, ``iss_wake_valid`` and
``ret_valid`` carry meaning only where the matching valid is high. Their value
is otherwise undefined and must not be checked.

Registers
---------

These registers are visible through the port behaviour and are reset as
shown. Entry fields are held for every entry.

.. list-table:: Window state
   :header-rows: 1

   * - Register
     - Reset
     - Description
   * - *H* (head)
     - 0
     - Oldest entry in the window
   * - *T* (tail)
     - 0
     - Next entry to be written, always a multiple of 4
   * - *O* (occupancy)
     - 0
     - Entries from *H* to *T* - 1, 0 to ``ENTRIES``
   * - *D* (depth limit)
     - ``ENTRIES``
     - Occupancy that dispatch may fill, a multiple of 4
   * - *E* (port enables)
     - 1111
     - Port *p* may grant when ``E[p]`` is 1
   * - *CP* (configuration pending)
     - 0
     - A configuration packet waits for the window to empty
   * - *RS* (retire stopped)
     - 0
     - An exception has retired and no ``flush_all`` followed
   * - *Q*
     - empty
     - Results waiting for a broadcast slot, at most eight, in the order
       given under "Result-tag broadcast"
   * - Kept matches
     - 0
     - Dispatch-time matches of the presented bundle, one for each slot and
       source

.. list-table:: Entry fields
   :header-rows: 1

   * - Field
     - Reset
     - Description
   * - valid
     - 0
     - Entry is in the window
   * - bubble
     - x
     - Entry holds no micro-op and retires without ``ret_valid``
   * - issued
     - x
     - Entry has been granted
   * - done
     - x
     - Entry may retire
   * - exception
     - x
     - Completion reported an exception
   * - ready0, ready1
     - x
     - Source is ready
   * - src0, src1, dst, has_dst, latency
     - x
     - As dispatched
   * - payload, record
     - x
     - As dispatched, held in the bank's two memories at address *row*

Dispatch
--------

A bundle is taken at the end of cycle *t* when ``disp_ready`` and at least one
``disp_valid`` bit are high. The sender must hold the bundle unchanged until it
is taken, and may not withdraw it except at a flush. A flush cancels a bundle
that is waiting: from the cycle after ``flush_valid`` the sender presents only
bundles that follow the flush, and the first of them counts as first presented.
After an ignored flush (see Flush) the sender may present the same bundle
again, and it then counts as first presented in the cycle after the flush.
A bundle is a configuration packet when
``disp_config`` and ``disp_valid[0]`` are both high, and an ordinary bundle
otherwise.

An ordinary bundle taken in a cycle without a flush, or with an ignored one,
writes row *T* / 4. Entry *T* + *k* gets valid 1, issued 0 and exception 0,
the slot's fields, and:

- for ``disp_valid[k]`` = 1, bubble 0 and done 0;
- for ``disp_valid[k]`` = 0, bubble 1 and done 1. The entry never requests
  issue and never broadcasts.

*T* then advances by 4 (modulo ``ENTRIES``) and *O* grows by 4.

``disp_ready`` in cycle *t* + 1 is high when the block is out of reset, *CP* is
0 in cycle *t* + 1, and *O* + 4 is at most *D*, both as they stand in cycle
*t* + 1. It is computed at the end of cycle *t* and driven from a register.

Dispatch-time wakeup
~~~~~~~~~~~~~~~~~~~~

A source of a presented bundle *matches* in cycle *t* when its tag equals
``iss_wake_tag[p]`` with ``iss_wake_valid[p]`` high for some port *p*, or
``late_tag[j]`` with ``late_valid[j]`` high for some *j*, in cycle *t*.

The sender's ready bits must account for every broadcast and late tag up to the
cycle before the bundle is first presented. From that cycle on, the block
compares each source in every cycle that the bundle is presented and keeps the
matches. The ready bit written into the entry is the OR of the sender's bit,
a match in any earlier cycle of the same presentation, and a match in the cycle
in which the bundle is taken. The kept matches are cleared at the end of any
cycle in which the bundle is taken, no ``disp_valid`` bit is high, or
``flush_valid`` is high, and by reset. A bundle presented after a flush or a
reset therefore never inherits a match made for the bundle that it cancelled.

Configuration
~~~~~~~~~~~~~

A configuration packet takes no entry. Its fields ride in ``disp_payload[0]``:

.. list-table:: Configuration packet
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Depth limit *d* in entries
   * - ``[11:8]``
     - Port-disable bits, bit 8 + *p* for port *p*
   * - ``[45:12]``
     - Ignored

A packet taken at the end of cycle *t* without a flush, or with an ignored one,
sets ``E[p]`` to 1 for every port that it does not disable, from cycle *t* + 1,
and sets *CP*. While *CP* is 1, ``disp_ready`` is low. At the end of the first
cycle *u* in which *CP* is 1 and *O* is 0, the packet applies in full: *E*
becomes the complement of its disable bits, *D* becomes *d* rounded down to a
multiple of 4 and clamped to the range 4 to ``ENTRIES``, and *CP* is cleared,
so ``disp_ready`` rises in cycle *u* + 1.

A disabled port grants nothing. From the cycle after it presents a packet that
disables port *p* until a packet that enables *p* is taken, the sender must
keep ``disp_valid[p]`` low in every ordinary bundle. Slot *p* then writes
bubbles, which retire without issue. A disable applies only to an empty window,
so no micro-op is ever left in a disabled bank, and the packet that enables the
port again is never held back by one. A micro-op that breaks this rule waits
until its port is enabled or a flush removes it, and the window can stop
accepting bundles until a flush.

Select and issue
----------------

In cycle *t* entry *e* of bank *p* requests port *p* when all of these hold:

- valid is 1, bubble is 0 and issued is 0;
- each source is ready, where a source is ready when its ready bit is 1 or its
  tag equals a valid ``iss_wake_tag`` of cycle *t* (late tags of cycle *t* do
  not count until cycle *t* + 1);
- ``E[p]`` is 1.

The result slot does not take part in the request, so a ready micro-op is never
refused for it.

Port *p* grants the oldest requesting entry of its bank (least age) and sets
its issued bit. A micro-op granted in cycle *t* is driven on port *p* in cycle
*t* + 3: ``iss_valid[p]`` high, and ``iss_entry``, the three tags,
``iss_has_dst`` and ``iss_payload`` as dispatched.

Result-tag broadcast
~~~~~~~~~~~~~~~~~~~~

A micro-op with has_dst 1 and fixed latency *L*, granted on port *p* in cycle
*t*, claims a result slot in cycle *t* + *L*. Each port has one slot a cycle.
The micro-op that is broadcast in port *q*'s slot has ``iss_wake_valid[q]``
high and its destination tag on ``iss_wake_tag[q]``. Variable-latency
micro-ops do not broadcast. Their dependents are woken by ``late_tag``.

A single-cycle micro-op granted on port *p* in cycle *t* always takes port
*p*'s slot in *t* + 1. Two- and three-cycle results share the remaining slots
of all four ports in cycle *s* in this order:

1. the results in *Q*, in their order;
2. the three-cycle results due in *s* (granted in *s* - 3), by port number;
3. the two-cycle results due in *s* (granted in *s* - 2), by port number.

Port *q*'s slot is free in *s* when ``E[q]`` is 1 in cycle *s* - 1 and no
single-cycle micro-op granted on *q* in *s* - 1 claims it. The free slots, taken in port order, carry
the results of that list from the front, one each. A result is therefore
broadcast on its own port or on another, in its own slot when a free slot is
left for it, and otherwise later. It is never broadcast twice, and no tag is
broadcast on two ports in one cycle. The results left over, still in the order
of the list, form *Q* for the next cycle.

*Q* never holds more than eight results. After every cycle in which a free
slot is left without a result, *Q* is empty. Over any run of later cycles in
which every enabled slot is taken, by a single-cycle grant or by a result from
the list, the results that come due were
granted in at most two more cycles than the run is long, one a port each
cycle, so at most eight are left over. ``make queue-bound`` explores every
grant sequence of four ports and finds eight. A micro-op does not retire while its result waits in
*Q*, so its tag cannot be freed and reused, nor its entry written again, before
the broadcast. A result waits in *Q* only in cycles in which every free
slot carries a result ahead of it. The wait is bounded because the micro-op holds
retire: the window fills behind it, dispatch stops and the ports run out of
grants.

Slot *s* is decided at the end of cycle *s* - 1. At that edge the results that
take slot *s* leave *Q*, and those left over join it. Retire in cycle *s*
therefore no longer finds a result broadcast in *s* in *Q*, and a micro-op
that is done and at the head retires in the cycle of its own broadcast.

A grant or result squashed by a flush before cycle *s* - 1 takes no part. A
flush in cycle *s* - 1 itself changes neither which result takes each slot in
*s* nor the order of *Q*. A slot taken by a result that it squashes carries no
broadcast, and every result in *Q* that it squashes leaves *Q* at the end of
the cycle. A single-cycle grant squashed in its own grant cycle is such a case.
It still takes its own port's slot in the next cycle, which stays silent.

Every entry in the window compares its sources with the four broadcast tags
and the two late tags of every cycle, and sets its ready bit at the end of the
cycle on a match.

Completion and retire
---------------------

``cmpl_valid[k]`` in cycle *t* sets done, and exception when
``cmpl_exception[k]`` is high, on entry ``cmpl_entry[k]`` at the end of cycle
*t*, provided that the entry is valid, not a bubble and issued at the start of
*t*, and is not squashed by a flush in cycle *t*. Any other completion is
ignored. Two completions of one entry in one cycle both apply, in either
order. The sender completes a micro-op in one cycle only, with one or more
completions in that cycle, and no earlier than the cycle after the micro-op
appears on its issue port. Its result slot is then already decided, so a
result that found no free slot is in *Q* before the micro-op can be done.

The load pipeline sends the late tag of a variable-latency micro-op no later
than the cycle of its completion. The micro-op can retire in the next cycle,
after which its tag can be freed and reused, and a later late tag would wake
the consumers of the tag's next producer early. A completion with an exception
needs no late tag.

In cycle *t*, with *RS* at 0, the block retires entries *H*, *H* + 1, *H* + 2
and *H* + 3 in that order, and stops at the first one that is not in the
window, not done, or has its result waiting in *Q* (each as it stands at
the start of *t*). It also stops after an
entry with exception 1, which sets *RS*, and in a flush cycle it stops as
described under Flush. *H* advances and *O* shrinks by the number retired.
With *RS* at 1 nothing retires.

Entries retired in cycle *t* appear on lanes 0 upwards in cycle *t* + 2, oldest
first. A retirement is final. It is reported even when a flush, ``flush_all``
included, arrives in cycle *t* + 1 or *t* + 2, and a flush squashes only
entries still in the window. The sender must therefore take the reports of the
two cycles after a flush into its committed state before it restores its
register map, frees the tags of micro-ops squashed by ``flush_all`` or picks
the restart point. ``ret_valid[i]`` is high for a retired micro-op and low for
a retired bubble and for every lane beyond the retired count. ``ret_record``,
``ret_dst_tag``, ``ret_has_dst`` and ``ret_exception`` give the retired
micro-op's fields.

Flush
-----

``flush_valid`` in cycle *t* squashes entries. ``flush_all`` and
``flush_entry`` are read only with ``flush_valid``.

- With ``flush_all``, every entry is squashed. Nothing retires in cycle *t*.
  The entries from *H* to the end of *H*'s row become bubbles with done 1 and
  exception 0, the other entries become invalid, *T* moves to *H* rounded up to
  the next multiple of 4 (modulo ``ENTRIES``), and *RS* is cleared. With *H* a
  multiple of 4 no bubble is made and the window is left empty.
- Otherwise, with *F* = ``flush_entry`` in the window, every entry younger than
  *F* is squashed. Retire in cycle *t* stops after *F*. The entries after *F*
  in *F*'s row become bubbles with done 1 and exception 0, the entries of later
  rows become invalid, and *T* moves to the row after *F*'s. *RS* keeps its
  value.
- With *F* not in the window, the flush is ignored.

Every ``flush_valid`` clears the kept dispatch-time matches, and an ignored
flush has no other effect.

A flush that is not ignored also has these effects:

- A bundle or configuration packet taken in cycle *t* is dropped.
- A squashed micro-op granted in cycle *t* or earlier never appears on an issue
  port after cycle *t*.
- A squashed producer is never broadcast after cycle *t*, whether its slot
  is still to come or its result waits in *Q*. The sender may therefore
  reuse a freed tag from cycle *t* + 1.
- A completion of a squashed entry in cycle *t* is ignored.

The sender delivers no completion and no late tag for a squashed micro-op after
cycle *t*. The flush for a mispredicted branch arrives no later than the
branch's completion.

The sender names in ``flush_entry`` only a micro-op that it has not completed
before cycle *t*. Such a micro-op cannot have retired, so the sender knows in
cycle *t* whether the flush is ignored (*F* not yet taken, or squashed earlier)
and which micro-ops it squashes. The retire reports of cycles *t* + 1 and
*t* + 2 name only *F* and older micro-ops, so the tags of the squashed
micro-ops follow the rule above and are free from cycle *t* + 1. After
``flush_all`` the squashed micro-ops are known only with the report of cycle
*t* + 1, so the rule of Completion and retire governs their tags.

Reset
-----

The block has one clock domain, so a reset always resets the whole block.
``rst_n`` low drives ``disp_ready``, ``iss_valid``, ``iss_wake_valid`` and
``ret_valid`` low without waiting for a clock edge, and every register of the
table above takes its reset value at the next rising edge. Transfers in flight
are lost. Completions, late tags, flushes and bundles are ignored from the
moment ``rst_n`` falls until the first cycle out of reset.

Reset cancels a bundle that is waiting, as a flush does. No producer survives
reset, so after it the sender presents only bundles renamed after reset,
counts every tag from before reset as ready, and sends no completion or late
tag for a micro-op taken before reset. A bundle held through reset and
presented again with a source that waits for a lost producer would never
issue.

``rst_n`` passes through a two-stage synchroniser. When ``rst_n``, after it
rises, is sampled high at two consecutive rising edges, the cycle that starts
at the second edge is the first cycle out of reset, and ``disp_ready`` is high
in it. A bundle presented in that cycle is taken at its end. A pulse that no
rising edge samples low resets the block too. ``rst_n`` must not rise within
the synchroniser's setup and hold window.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Bundle taken and flush
     - The bundle is dropped; the sender sees it taken and must present it
       again only if it survives the flush in the sender's own state. Beside
       an ignored flush the bundle is written as usual
   * - Configuration packet taken and flush
     - The packet is dropped, or applies as usual beside an ignored flush
   * - Bundle waiting and flush
     - The bundle is cancelled and its kept matches cleared; the sender
       presents only bundles that follow the flush, or after an ignored
       flush the same bundle as first presented
   * - Retire in cycle *t* and flush in *t* + 1 or *t* + 2
     - The retirement stands and is reported in *t* + 2
   * - Single-cycle grant and a longer result due on one port's slot
     - The single-cycle result is broadcast on its own port; the longer one
       takes a free slot of any port, or joins *Q*
   * - More results due than free slots
     - *Q* first, then latency 3, then latency 2, each by port number; the
       rest join *Q* in that order
   * - Completion and flush
     - A completion of a squashed entry is ignored; others apply
   * - Retire and flush
     - Retire stops after ``flush_entry``; none with ``flush_all``
   * - Grant and flush
     - A squashed grant is killed in the issue pipeline. It claims no result
       slot if it is squashed before the cycle that decides its slot, and
       otherwise takes the slot, which carries no broadcast. A single-cycle
       grant squashed in its own grant cycle takes its slot
   * - Two completions of one entry
     - Both apply; exception is the OR
   * - Completion and grant of one entry
     - The completion is ignored (the entry is not yet issued)
   * - Broadcast and late tag of one tag
     - Either sets the ready bit
   * - Dispatch and broadcast of a source tag
     - The entry is written ready (dispatch-time wakeup)
   * - Configuration packet and traffic in the window
     - Enables apply at once; disables and *D* wait for an empty window
   * - Reset and any traffic
     - Everything in flight is lost, and a waiting bundle is cancelled; see
       Reset
   * - Write and read of one memory row
     - A payload row is written at the end of the cycle after dispatch, and
       read at the earliest at the end of the cycle after its grant, so a read
       always returns the new word. A record row is read at the end of its
       retire cycle and can be rewritten only two cycles later.

Performance
-----------

With every micro-op ready at dispatch, a full bundle presented in every cycle
and every completion returned in the cycle after the micro-op appears on its
issue port, the block sustains four dispatches, four issues and four retires a
cycle, to within 0.05 (at least 3.95 of each). This holds at 96 and at 128
entries for latency classes drawn independently for each micro-op in the
mixes below, which the testbench measures over 5,000 cycles after 300 cycles of
traffic.

.. list-table:: Sustained rates (dispatch, issue, retire a cycle), the workload with seed 1 on commit 9d75ff9
   :header-rows: 1

   * - Latency 1, 2, 3
     - 128 entries
     - 96 entries
   * - 100%, 0, 0
     - 4.000, 4.000, 4.000
     - 4.000, 4.000, 4.000
   * - 90%, 5%, 5%
     - 3.998, 3.998, 3.990
     - 3.975, 3.975, 3.974
   * - 85%, 10%, 5%
     - 4.000, 4.000, 3.997
     - 3.995, 3.995, 3.990

The rate falls below four only where single-cycle grants claim every slot of
every enabled port while a longer result waits, so that the result holds
retire until the window fills and dispatch stops. With latency classes drawn
independently, this happens more often as the share of single-cycle micro-ops
grows. A 96-entry window fills sooner, so it falls short of 3.95 at a lower
share than a 128-entry one. The rate holds at least 3.95 in each of ten runs
(seeds 1 to 10) up to the shares below, which were stepped by 1%.

.. list-table:: Highest single-cycle share that holds 3.95 a cycle, make rates on commit 9d75ff9
   :header-rows: 1

   * - Latency of the other micro-ops
     - 128 entries
     - 96 entries
   * - 2 and 3, evenly split
     - 95%
     - 92%
   * - 2
     - 95%
     - 93%
   * - 3
     - 94%
     - 91%

One step beyond them, at least one of the ten runs falls below 3.95. With the
rest evenly split, every run does from 97% at 128 entries and from 95% at 96.
The table below gives the lowest of the three rates of each run, as its range
over the ten runs.

.. list-table:: Lowest rate a cycle at high single-cycle shares, make rates on commit 9d75ff9
   :header-rows: 1

   * - Latency 1, 2, 3
     - 128 entries
     - 96 entries
   * - 92%, 4%, 4%
     - 3.983 to 3.990
     - 3.954 to 3.969
   * - 93%, 3.5%, 3.5%
     - 3.972 to 3.987
     - 3.941 to 3.963
   * - 95%, 2.5%, 2.5%
     - 3.956 to 3.973
     - 3.902 to 3.938
   * - 96%, 2%, 2%
     - 3.937 to 3.957
     - 3.885 to 3.917
   * - 97%, 1.5%, 1.5%
     - 3.916 to 3.938
     - 3.851 to 3.877
   * - 98%, 1%, 1%
     - 3.887 to 3.908
     - 3.806 to 3.850
   * - 99%, 0.5%, 0.5%
     - 3.841 to 3.882
     - 3.805 to 3.832

Two fixed patterns, with the same conditions as above, fall further short:

- port 0 repeats one latency-2 micro-op and 32 of latency 1, and the other
  ports grant latency 1 in every cycle: 3.667 a cycle at 96 and 128 entries;
- a row of four latency-3 micro-ops, a row of four latency-2 micro-ops and 30
  rows of latency 1, repeated: 3.657 a cycle at 96 and 128 entries.

A single-cycle producer granted in cycle *t* always broadcasts in *t* + 1, so a
dependent can be granted in *t* + 1 and appears on its issue port one cycle
after its producer, unless an older ready micro-op of its bank takes the port
in that cycle. Counting both ends, four cycles pass from the cycle in which the
producer's tag is on ``iss_wake_tag`` to the cycle in which the dependent is on
its issue port.
