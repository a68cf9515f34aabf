Implementation of the instruction window
========================================

The ``iw`` block is one flat level with top module ``iw``. It is built on the
ASAP7 kit reduced to seven metal layers and closed at 800 MHz. The window holds
``ENTRIES`` micro-ops, planned at 128 and fixed at the first synthesis between
96 and 128 in steps of 4. Its behaviour at the ports is given in "Interface of
the instruction window", and is not repeated here. Figures marked as estimates
rest on Liberty tables, on the typical-only memory view or on the planned cell
count, and are replaced by measured figures in runs/.

Window organisation
-------------------

Entry *e* sits in bank *e* mod 4 and in row *e* div 4. Bank *p* is written by
dispatch slot *p* and feeds issue port *p*. At 128 entries the window has 32
rows, and each bank has 32 entries.

Dispatch always allocates a whole row at the tail, so the tail stays a multiple
of 4 and slot *k* always lands in bank *k*. A slot without a valid micro-op is
written as a bubble. The head moves by entries, up to four a cycle. With this
banked allocation each bank's two memories see at most one write and one read
a cycle, which is what a two-port macro offers.

Each entry keeps its state in flops. The payload and the retire record are held
in the bank's memories at the entry's row.

.. list-table:: Entry flops
   :header-rows: 1

   * - Field
     - Bits
     - Written by
   * - valid
     - 1
     - dispatch, retire, flush
   * - bubble
     - 1
     - dispatch, flush
   * - issued
     - 1
     - dispatch, grant
   * - done, exception
     - 2
     - dispatch, completion, flush
   * - ready0, ready1
     - 2
     - dispatch, wakeup
   * - src0 and src1 tags
     - 16
     - dispatch
   * - dst tag
     - 8
     - dispatch
   * - has_dst
     - 1
     - dispatch
   * - latency class
     - 2
     - dispatch

An entry holds 34 flops, so 128 entries hold 4,352. The 27 flops written only
at dispatch sit behind the row's clock gate.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``iw``
     - Ports, reset synchroniser, scan ports, unit and memory instances
   * - ``iw_dispatch``
     - Handshake and ``disp_ready``, row allocation at the tail, dispatch-time
       wakeup with the kept matches, configuration packets, depth limit and
       port enables
   * - ``iw_entry_array``
     - Entry flops, wakeup comparators, ready update, one clock gate per row
   * - ``iw_select_tree``
     - One cyclic segmented prefix tree, instanced once per port
   * - ``iw_wakeup``
     - Four broadcast registers, the three-cycle stage of each port's delay
       line, the shared queue of eight waiting results with their entry
       numbers, assignment of free slots in port order, clearing on flush
   * - ``iw_issue``
     - Grant registers, destination-tag mux, payload read, issue pipeline with
       kill on flush
   * - ``iw_commit``
     - Completion decode, retire prefix from the head with the hold for
       queued results, record read and lane rotation, head pointer, retire
       stop after an exception
   * - ``iw_flush``
     - Squash of entries younger than the flush point, bubbles, tail rewind
   * - ``iw_ram_32x46``
     - Wrapper of ``fakeregfile_32x46``, eight instances
   * - ``iw_clock_gate``
     - Wrapper of the kit's ICG cell
   * - ``iw_reset_sync``
     - Two-stage reset synchroniser

The wakeup and select loop (``iw_entry_array``, ``iw_select_tree`` and the
destination-tag mux of ``iw_issue``) sets the clock, so it is written and
timed first.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - N
     - Bundle handshake. The sources are compared with the broadcast and late
       tags of this cycle and of every earlier cycle in which the bundle was
       held. The entry flops are written at the end of N, and the payload and
       record words at the end of N + 1.
   * - S
     - Broadcast registers, compare with every source, ready and request,
       prefix trees, grant, destination-tag mux, back into the broadcast
       registers. The grant (row and entry number) is registered.
   * - S + 1
     - The grant's row drives the payload memory's read address, which the
       memory captures at the end of the cycle.
   * - S + 2
     - Payload read. The issue registers capture the micro-op.
   * - S + 3
     - ``iss_*`` are driven from flops.
   * - C
     - A completion sets done, and exception, at the end of C.
   * - R
     - Done flags, retire prefix from the head, retire count, head update.
       The record memories capture the rows of entries *H* to *H* + 3.
   * - R + 1
     - The record words are rotated into lanes and registered.
   * - R + 2
     - ``ret_*`` are driven from flops.

A single-cycle producer granted in cycle *T* broadcasts from its register in
*T* + 1, so its dependent is granted in *T* + 1 and reaches its issue port in
*T* + 4, one cycle after the producer. From the registered broadcast tag in
*T* + 1 to the dependent's payload at the port in *T* + 4 is four cycles,
counting both ends, which is the specification's limit.

A single-cycle producer always takes its own port's slot in the cycle after its
grant. A producer of fixed latency *L* (2 or 3) granted in *T* is due *L*
cycles later and reaches the wakeup unit through its port's delay line. Its tag
is read from the entry flops at the registered grant row in *T* + 1, and a
three-cycle tag is registered once more. The two- and three-cycle results share
the slots that the single-cycle grants leave, on all four ports. Each cycle
they are put in one order: the queue, in its own order, then the three-cycle
results due, by port, then the two-cycle results due, by port. A slot is free
when its port is enabled in the deciding cycle and no single-cycle grant claims
it. The free slots
take the results from the front of the order in port order, and the rest become
the queue of the next cycle. A result can therefore be broadcast on another
port than the one that granted it. Requests never wait for a slot, so a younger
stream of three-cycle producers cannot hold back an older ready micro-op, and a
single-cycle dependent is granted in the cycle after its producer when it is
the oldest ready entry of its bank.

The sixteen candidates (eight queued, four three-cycle and four two-cycle) are
compacted by a running count of those present, and port *p* takes the item
whose index is the number of free slots below *p*. The single-cycle claims
come from the grants late in the cycle, beside the grant's tag. Each port
decodes the free slots below it straight into its item select and then
chooses between that item and the grant's own tag ahead of the broadcast
register. The queue registers keep the whole ranked list with the free-slot
vector, and the items that free slots took are masked off in the next cycle
instead of being shifted out, so no late claim reaches a queue register.

A flush in the cycle steers no tag, and it only clears the valid bits of the
results that it squashes. Every earlier flush has already cleared its results
from the queue and the delay lines, so the flush of the cycle, which arrives
560 ps into it, is checked against the eight ranked items after the
compaction rather than against the sixteen candidates ahead of it.

A micro-op must not retire while its result waits in the queue, because its
tag could then be freed and reused before the broadcast. ``iw_commit``
compares each of the four retire candidates, one per bank, with the eight
queued entry numbers, and a match holds retire at that candidate. The queue is
registered, and a result leaves it at the edge that starts its slot, so a
micro-op that is done and at the head retires in the cycle of its broadcast.

The queue depth follows from counting slots. Let *c* be the last cycle up to
*s* in which a free slot is left without a result, so the queue is empty after
*c*. Every enabled slot of cycles *c* + 1 to *s* is taken, by a single-cycle
grant or by a result from the order, and every
result due in those cycles was granted in cycles *c* - 2 to *s* - 1, at most
one per enabled port each cycle. The grants span two cycles more than the
slots, so at most eight results wait after *s* with four ports enabled. An
exhaustive search over every grant sequence of four ports
(``make queue-bound``) finds a depth of eight, and the queue has eight
registers and no overflow case.

No result is promoted for the time it has waited. A result waits only while
every free slot carries a result ahead of it, and its wait is bounded by the
window, because its micro-op holds retire. The window then fills behind it,
dispatch stops, and the ports run out of grants and leave slots free.

Variable-latency micro-ops (loads) never broadcast, and their dependents are
woken by the late tags. A late tag sets ready bits at the end of its cycle and
never enters the loop, because it arrives 625 ps into the cycle.

Wakeup and select loop
----------------------

The loop closes in one cycle. The four broadcast tags are compared with every
source in the window, the ready bits and requests are formed, each port's tree
picks its oldest requesting entry, and the grant selects the destination tag
that is loaded back into the broadcast register. Each broadcast tag bit drives
256 comparators (128 entries, two sources each).

Each select tree is a cyclic segmented parallel-prefix circuit, as in "Cyclic
Segmented Parallel Prefix", sections 5 and 7, built from the parallel prefix
circuit of "Introduction to Algorithms", section 29.2.2. Leaf *i* of tree *p*
is entry 4 *i* + *p*. The segment bit is set at the bank's first entry at or
after the head, so the prefix starts at the bank's oldest entry and wraps at
the end of the bank. The upward pass combines request and segment bits in
pairs, and the downward pass returns to each leaf whether an older entry of
its bank requests. A requesting leaf with no older request is granted. With
32 leaves the tree has five levels each way, and it keeps five at 96 entries
(24 leaves).

The one-hot grant drives a 32-to-1 AND-OR mux of destination tags. For a
single-cycle producer the tag goes straight into the broadcast register, and
for 2 or 3 cycles into the port's delay line.

The budget below is for SS, 0.63 V and 100 C, with 5% OCV and 40 ps setup
uncertainty, against the 1,250 ps period. The first column is the planning
estimate. The second is recomputed from the SS Liberty tables with LVT flops
(80 ps clock to output) and the prefix operators as mapped. Both are
estimates until the first placed database.

.. list-table:: Loop budget at SS (ps, estimates)
   :header-rows: 1

   * - Step
     - First estimate
     - From SS tables
   * - Broadcast register, clock to output
     - 60
     - 80
   * - Broadcast wire to half the width, 256 loads a bit
     - 180
     - 180
   * - Tag compare and match OR
     - 120
     - 120
   * - Ready and request
     - 30
     - 30
   * - Prefix tree up and down, with the column's wire
     - 360
     - 410
   * - Grant
     - 25
     - 25
   * - Destination-tag mux, 32 to 1
     - 100
     - 100
   * - Free-slot count, queued-item and tag select
     - 40
     - 40
   * - Return wire and setup
     - 90
     - 90
   * - Uncertainty (40) and OCV (5% of about 1,000)
     - 90
     - 90
   * - Total
     - 1,095
     - 1,165
   * - Margin to 1,250
     - 155
     - 85

The free-slot count starts from the single-cycle claims, which leave the grant
beside the tag, and adds about two gate levels to the select of the broadcast
register. The design works to the 85 ps margin, which is held for the wire that
placement reveals. The loop's flops and the slowest tree levels are the first
candidates for SLVT cells.

Late tags and completions arrive 625 ps into the cycle. After 40 ps of
uncertainty they leave 585 ps, of which about 300 ps go to distribution across
the width and one compare or decode, and the rest to the flag update, setup
and OCV. The estimated slack is about 100 ps.

Port budgets
------------

The budgets are the specification's and count from the mean clock arrival at
the block's registers. The time left inside is the period less the budget and
40 ps of setup uncertainty, before OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget (ps)
     - Left inside (ps)
     - First stage inside
   * - ``disp_*`` (inputs), ``flush_*``
     - in
     - 560
     - 650
     - Dispatch-time compare, entry write, tail and flush decode
   * - ``cmpl_*``, ``late_*``
     - in
     - 625
     - 585
     - Completion decode or tag compare across the width
   * - ``iss_*``
     - out
     - 500
     - 710
     - Issue registers to the south pins
   * - ``ret_*``
     - out
     - 685
     - 525
     - Retire registers to the east pins
   * - ``disp_ready``, ``rst_n``, ``scan_*``
     - in, out
     - 750
     - 460
     - Flop or synchroniser next to the pin
   * - Every port in mode ``shift``
     - in, out
     - 6,000
     - 3,960
     - Scan path

Ports without a budget of their own are held to 60% of their clock's period.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.

Every input may change right at the mean arrival, so a register that is
clocked later needs hold delay on its input path. A dispatch bit that is
written into the entry rows reaches the registers of up to 32 rows, each
behind a gate of its own. Hold repair would buffer each of those gates, so a
port with more than one endpoint short of hold gets its delay once, as a chain
of ``BUFx2`` after its input buffer, as long as the port keeps 40 ps of setup
slack (``flow/port_hold.tcl``). The ports with a single endpoint, such as
``disp_record``, are left to hold repair.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock on ``clk``
     - Period
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 1.25 ns (800 MHz)
     - 0
   * - ``shift``
     - ``test_clk``
     - 10 ns (100 MHz)
     - 1

The block has one clock port. The chip's clock controller selects the PLL or
the tester ahead of the block, so the two clocks are asynchronous to each other
but never reach ``clk`` together. Each mode's constraints define one clock, and
no crossing exists inside the block. ``scan_en`` is held by case analysis in
each mode. The flow closes both modes with one set of constraints in which
``scan_en`` is left free, so shift paths also get hold repair. There it has the
shift budget: it changes 6,000 ps after a test clock edge and must settle by
the next one, so the flow gives it an input delay of 1,250 - 4,000 = -2,750 ps
at ``core_clk``. Timed at 750 ps like the other test ports, it drew repair to
clock-gate enables that sign-off never times in ``func``.

The clock enters at mid-height on the west edge. One register tree serves the
flops, the clock gates and the eight memories. The memories are taken off the
tree builder's macro tree and hung on the register tree, so that each one's
arrival can be set against the registers that write it.

The leaf level is designed for a sink slew of at most 45 ps at SS on estimated
wires, which leaves about 20 ps to the 60 ps limit at TT once routed. The
tree builder clusters the free-running registers in groups of at most 16
within 24 um. Below each row clock gate it builds an unclustered tree that
stops at 15 sinks, and since a row's 108 flops sit in all four bank columns,
those leaves span up to 35 um and their buffers see input slews up to 127 ps.
A script after the tree splits every leaf above 45 ps in two along its longer
side and gives the far half a second buffer of the same cell from the same
net. Each memory's clock buffer is then tapped from the free-running net, and
sized, so that its clock pins arrive at FF within a few ps of the mean arrival
at the registers that launch into it, and then moved ahead of them as given in
section "Memories". The free-running registers have a subtree of their own,
which the tree builder leaves about 17 ps ahead of the gated registers at SS.
A ``BUFx16f`` at its root closes a gap of more than 10 ps, but the gap is
measured only after the memories are hung on it, because their taps load its
trunk. In runs 12 and 13 the taps turned the gap into 4.9 ps the other way, and no
balance buffer was inserted.

Reset
-----

``rst_n`` is asynchronous and active low. ``iw_reset_sync`` holds two
``DFFASRHQNx1`` flops that assert asynchronously and release on the second
rising edge after ``rst_n`` rises. They are on no scan chain. The synchronised
reset clears every control flop synchronously, since no ASAP7 scan flop has an
asynchronous reset. Data flops (tags, payload and record pipelines) are not
reset.

The synchronised reset also gates ``disp_ready``, ``iss_valid``,
``iss_wake_valid`` and ``ret_valid`` after their flops, so these outputs fall
as soon as ``rst_n`` falls. That path from ``rst_n`` has no launching clock.
It is bounded by ``set_max_delay -ignore_clock_latency`` with its hold check
removed, and the reason is written beside it in the constraints. The port
behaviour is in "Interface of the instruction window", section "Reset".

Scan and clock gating
---------------------

The flow maps flops to ``DFFHQN`` cells, swaps them for ``SDFH`` scan flops by
database edit after floorplan, and stitches eight chains of about equal length
by placement after global placement. Once the clock tree is built, each chain
keeps its flops and its ports and is ordered again by clock leaf. Its leaf
groups are visited east along one half of its band and back west along the
other, and the flops of a group are taken nearest first. A scan hop inside one
leaf has never needed a hold buffer, while two thirds of the hops between
leaves did. The order cuts the hops between leaves from 3,673 to 897 and
doubles the Manhattan distance between successive flops, from 11.8 mm to
24.2 mm (runs 12 and 13). Chain *c* runs from ``scan_in[c]`` to
``scan_out[c]``. At about 5,200 flops a chain holds about 650 (estimate), and
a full load takes 6.5 us at 100 MHz. ``SDFHx1`` has only a QN output, so every
stage inverts. The synchroniser flops and the memories are not on the chains.

Each row has one ICG (``iw_clock_gate``), 32 at 128 entries. It gates the 108
flops of the row that only dispatch writes (27 an entry), and is enabled by
that row's dispatch write. Its test enable is ``scan_en``, so the gated flops
shift in mode ``shift``. The gates cover 3,456 of the 4,352 entry flops.

``scan_en`` reaches 5,941 pins (every scan flop and the 32 gates). A script
builds its tree after the clock tree has placed the gates: a ``BUFx16f`` at the
pin, a ``BUFx12f`` for each half of each bank column, and a ``BUFx6f`` leaf for
each group of at most 32 sinks that are neighbours in height within a column,
each leaf placed at the centre of its sinks. The leaf is sized for about 30 fF
of load, and the tree keeps the transition well under the 320 ps limit of the
scan flops' Liberty. Repair on estimated wires had built a tree whose routed
transition reached 363 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Written by
     - Read by
     - Word
   * - ``u_payload_ram[p]``
     - Dispatch slot *p*, end of N + 1
     - Issue port *p*, address captured at the end of S + 1
     - Row of the granted entry
   * - ``u_record_ram[b]``
     - Dispatch slot *b*, end of N + 1
     - Commit, address captured at the end of R
     - Row of bank *b*'s entry among *H* to *H* + 3

All eight are ``fakeregfile_32x46`` (6.08 x 16.8 um, 32 words of 46 bits,
separate read and write ports, signal pins on the west edge on M4, supply on
horizontal M4 stripes) behind ``iw_ram_32x46``. Window row *r* is word *r*. At
96 entries words 24 to 31 are unused, and the memories stay 32 deep.

Entries *H* to *H* + 3 lie in four different banks, so each record memory reads
one word a retire cycle. In R + 1 the four words are rotated by *H* mod 4 into
lanes.

A read captures its address at a rising edge and returns the old word when
the same word is written at that edge. The kit's model has wrong ports and
ORs its writes, so the project models the memory itself. The pipeline keeps
every write at least one edge ahead of the first read of that word, as given
in "Interface of the instruction window", section "Requests that meet".

The kit has a typical view only. It is timed at every corner with a 10% derate
on the memory, so every memory figure is an estimate. Clock to read data is
218 ps, 240 ps derated, and address setup is 50 ps, 55 ps derated. The read in
S + 2 leaves about 970 ps for the wire to the issue registers and their setup.
A memory input needs 50 ps of hold, and every input is written by a register
one stage away, so with its clock matched to those registers each write data
bit took two or three hold buffers, 845 in all (run 10). Each memory's clock
is therefore placed ahead of its writers. After the match, the flow reads the
worst hold slack over the memory's inputs at FF, with the flow's 25 ps of hold
uncertainty on the memory clock pins, and moves the memory's buffer to a tap of
the free-running tree that arrives earlier by the shortfall plus 15 ps, and by
at most 100 ps. Only taps whose net passes within 40 um of the buffer qualify,
so the stub stays short, and the four best predictions are timed.

.. list-table:: Memory clock against its writers, FF, estimated wires, runs 12 and 13
   :header-rows: 1

   * - Memory
     - Wanted ahead (ps)
     - Reached (ps)

   * - ``u_payload_ram[0]``
     - 47.4
     - 17.1
   * - ``u_record_ram[0]``
     - 53.5
     - 21.0
   * - ``u_payload_ram[1]``
     - 58.3
     - 58.1
   * - ``u_record_ram[1]``
     - 56.7
     - 42.3
   * - ``u_payload_ram[2]``
     - 51.8
     - 61.5
   * - ``u_record_ram[2]``
     - 55.2
     - 25.1
   * - ``u_payload_ram[3]``
     - 56.6
     - 56.0
   * - ``u_record_ram[3]``
     - 60.7
     - 45.1

No early trunk net passes near the memories of bank 0 or the record memory of
bank 2, so they reach less than half of the advance and keep some hold
buffers. The others reach three quarters of it or more.
The read side pays for the advance. A read is launched up to 100 ps earlier,
against more than 600 ps of setup slack at its captures, which only grows,
and more than 150 ps of hold slack, which shrinks by the advance. The write
side keeps more than 500 ps of setup slack. Mode ``shift`` uses the same tree,
so the advance is the same, and its 10 ns period leaves setup unaffected.

Technology
----------

A platform script in flow/ derives the seven-layer platform into the build
folder at build time from the installed ASAP7 platform. It removes M8, M9, V7,
V8 and the layers above them from the technology LEF, together with the vias,
via rules and properties that use them, and drops them from the track, RC,
global-route and KLayout settings. Cell views, Liberty, GDS and the decks are
read from the kit by path. No kit file is committed. Signals route on M2 to
M7, and the grid uses M1 to M7.

The top reserves every third M7 track across the block. M7 track *i* lies at
x = 0.016 + 0.064 *i* um from the die origin, and it is reserved when *i* mod 3
is 0. Routing blockages over those tracks keep every block shape off them, and
the abstract leaves them open.

M7 straps are single-track wires, for these reasons:

- Reserved tracks are 0.192 um apart, so 0.160 um is free between two
  reserved wires of 0.032 um.
- M7's width table allows 0.032 um and then 0.16 um and wider, and a wire
  wider than 0.032 um needs 0.072 um of space to its neighbours.
- A 0.16 um strap would therefore need 0.16 + 2 x 0.072 = 0.304 um.
- Two 0.032 um wires on the two free tracks keep 0.032 um to each other and
  to the reserved tracks, which is the minimum for that width.

Floorplan
---------

The core is a rectangle of 1.4:1 (width to height) filled to 48% by the
standard cells after scan replacement and the memories:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + 8 \cdot 6.08 \cdot 16.8}{0.48},
   \qquad W = \sqrt{1.4 \, A_\mathrm{core}}, \qquad H = \frac{W}{1.4}

.. list-table:: Planned area (estimates)
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Scan flops, ``SDFHx1`` at 0.3645 um2
     - 5,200
     - 1,895
   * - Tag comparators, 8 bits at 1.6 um2
     - 1,584
     - 2,534
   * - Other logic, clock gates and buffers
     -
     - 2,500
   * - Standard cells
     - about 50,000
     - 6,930
   * - Memories
     - 8
     - 817
   * - Core at 48%
     -
     - 16,140

The comparators count 128 entries x 2 sources x 6 tags (4 broadcast, 2 late),
and 48 more for the four dispatch slots. The flops count the 4,352 entry flops
and about 850 pipeline, broadcast and pointer flops. The planned core is
therefore about 150 x 107 um. The first synthesis fixes it, because the
floorplan script takes the synthesized cell area with the growth of the scan
swap and applies the formula above until RTL freeze pins the outline.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Plan (estimate)
     - Fixed at first synthesis
   * - Core width x height
     - 150 x 107 um
     - 153.036 x 108.810 um (run 01)
   * - Die width x height
     - core and margin
     - 155.196 x 110.970 um, 1.08 um margin (run 01)
   * - Starting utilization
     - 48%
     - 47.96% planned, 47.27% placed (run 01)

Bank *p* occupies column *p*, counted west to east, with select tree *p*
inside it. Each column is about 37.5 um wide. Data runs north to south through
its own column. Dispatch slot *k*'s pins sit on the north edge above column
*k*, and issue port *p*'s pins on the south edge below column *p*. Record
memory *k* is placed at the north end of column *k* under slot *k*'s
``disp_record`` pins, with the retire registers beside it. Payload memory *p*
is placed at the south end of column *p* above the issue pins, with the issue
registers beside it. The memories are placed in R0 or MY only, with their pin
edge facing the column's interior. A memory near a fed edge also keeps its
3 mW close to the supply.

The broadcast registers, delay lines and destination-tag muxes sit in the
middle of the block, and the broadcast tags run east and west across all four
columns. The retire pins use the upper half of the east edge, and the
completion and late-tag pins its middle. The clock, reset and scan pins sit at
mid-height on the west edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Interfaces
     - Pins
     - Edge (um)
     - Tracks
     - Share at one pin every second track
   * - North
     - M5
     - Dispatch (122 a slot, 2 for the bundle), flush (9)
     - 499
     - 150
     - 3,125
     - 32%
   * - South
     - M5
     - Issue (88 a port)
     - 352
     - 150
     - 3,125
     - 23%
   * - East
     - M4
     - Retire (228), completion (36), late tags (18)
     - 282
     - 107
     - 2,229
     - 25%
   * - West
     - M4
     - Clock, reset, scan
     - 19
     - 107
     - 2,229
     - 2%

Both M4 and M5 have a 0.048 um pitch. Within a column of 37.5 um (781 M5
tracks) a dispatch slot takes 244 tracks, 31%. The retire pins alone take 456
of the 1,114 tracks of the east edge's upper half, 41%. Every edge fits.

Power grid
----------

Supply enters the block only through its M7 straps, which the top continues
beyond the north and south edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Share
   * - M1, M2
     - Follow-pin rails
     - Kit rails
     - 0.27 (row)
     -
   * - M5
     - Vertical VDD and VSS straps
     - 0.792
     - 5.4 a pair
     - 32.5% of the width
   * - M5 over memories
     - Vertical VDD and VSS straps across the memory's M4 supply stripes
     - 0.312
     - 1.2 a pair
     - 52% of the memory's width
   * - M6
     - Horizontal VDD and VSS straps, and one more VDD strap 2.8 um from the
       north edge
     - 0.288
     - 5.4 a pair
     - 15.8% of tracks (runs 12 and 13)
   * - M7
     - Vertical VDD and VSS pairs on the two free tracks of a triple
     - 0.032
     - 1.344 for each of two interleaved sets, pairs 0.576 and 0.768 apart
     - 4/21 = 19.0% nominal, 18.8% of tracks (run 07)

The drop is set by the vertical conductors, since every cell's current runs
north or south to the strap ends. M5 and M7 have nearly the same sheet
resistance, so their widths add. With M5 straps of 0.504 um, each rail had
0.504 + 0.257 = 0.761 um of vertical metal in every 5.4 um. The estimate from
that width alone was 14.6 mV, and run 08 dropped 19.5 mV among the cells at the
middle of the die and 21.4 mV (3.06%) in the record memory at the west edge.

The M5 straps are now 0.792 um, the next width-table steps up, which gives each
rail 1.049 um in every 5.4 um, 1.38 times as much. Scaled from run 08, the
middle of the die drops about 14 mV. The core's straps stop at the memories'
halo, so over a memory only the macro grid's M5 straps and the M7 straps carry
its 3 mW to the edge. Their M5 straps went from 0.12 um to 0.312 um, 2.6 times
the metal, because the west record memory has no neighbour on one side to share
the current with.

The straps take 32.5% of M5, against 21.8% at 0.504 um. Run 08 used 36.6% of
the rest of M5 for signals at global route. The M2 to M5 via stacks are held to
four cuts a level. A rail's share of the current at one strap is about 12 uA, so
four cuts carry it, and stacks as wide as the strap would put an M3 pad under the
whole strap at every rail, closing those M3 tracks to signals. The straps cross
every memory's M4 supply stripes, which stay horizontal because the memories are
only placed in R0 or MY. The M6 to M7 vias get their own cut pitch to keep the
deck's via spacing.

The M6 pairs put VSS first, so at the north edge the last pair keeps only its
VSS strap, 1.2 um from the edge, and the nearest VDD strap lies 6.2 um away.
The record memories' VDD current then ran down the one-track M7 straps to
their north ends, and in run 09 VDD dropped 19.6 mV (2.80%) at the west record
memory, against 10.1 mV on VSS there. One more VDD strap 2.8 um from the north
edge gives the north row its own VDD. Moving the pairs to fit a 21st one
would have done the same, but it filled the top M6 row over the record
memories, where M6 is the only horizontal layer, and global route overflowed
there on the ``disp_record`` nets. With the extra strap, runs 12 and 13 drop 14.8 mV
(2.12%) on VDD and 11.8 mV (1.69%) on VSS, both at the clock tree's root
buffer in the middle of the die, and the west record memory is no longer the
worst point.

The static IR analysis takes its sources at the north and south ends of every
M7 strap and nowhere else. The limit is 3% on each of VDD and VSS, which is
18.9 mV at the SS supply of 0.63 V. Sign-off judges the drop at the typical
corner's supply, where 3% of 0.7 V is 21 mV. Each memory counts 3 mW (24 mW
for eight), and the cells 15 to 25 mW (estimate). A first estimate of the drop
is 15 to 20 mV, so the grid is checked from the first placed database on.

Sign-off
--------

The one level ``iw`` is configured in signoff/iw.toml, which includes the
locked signoff/iw.limits.toml. It has the modes ``func`` and ``shift``, the
clocks ``core_clk`` and ``test_clk``, and the corners SS, TT and FF. The base
Vt is LVT, and SLVT is allowed on at most 35% of instances. The block is flat,
so no timing across a hierarchy is needed.

The testbench top ``iw_tb`` prints ``dispatch_per_cycle``, ``issue_per_cycle``
and ``retire_per_cycle`` from its sustained workload (each at least 3.95),
``dependent_issue_gap`` (at most 1) and ``wakeup_to_payload_cycles`` (at most
4). The locked limits hold them as goals.

The project's own scripts cover what the ``signoff`` command does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Holds
     - Run by
   * - Floorplan check
     - Outline 1.4:1, starting utilization 48%, memory orientation and
       position, keep-outs, pin sides and layers, top routing layer M7
     - ``make check-floorplan``, in CI
   * - Scan shift simulation
     - A pattern shifted through each of the eight chains arrives at its
       ``scan_out`` after the chain's length
     - ``make signoff``
   * - Four-state reset simulation
     - No control output is unknown after reset (Icarus)
     - ``make reset-sim``
   * - M7 reservation check
     - No block shape on a reserved M7 track, in the database and the abstract
     - ``make signoff``
   * - Grid track shares
     - Supply takes at most 20% of the tracks of M6 and of M7
     - ``make signoff``
   * - SLVT share
     - SLVT cells are at most 35% of instances
     - ``make signoff``

CI runs ``signoff run --only lock,design,bench``, the early sign-off on the
placed database, the flow through global placement and the floorplan check.
