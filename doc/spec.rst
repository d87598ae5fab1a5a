Persistent flush engine specification
=====================================

The global persistent flush engine of the four-host CXL persistent-memory
expander sits between the four CXL.mem host ports and the media controller.
It takes posted 64-byte writes, buffers them in four bank partitions and writes
them to the media in the order that each host's flush barriers ask for. When a
host's link is lost, the engine drains only that host's lines, while the other
hosts keep writing.

The block is built in ASAP7 at 850 MHz (1.176 ns). It has two hardened levels:
the top, ``gpf_top``, and the bank partition, ``gpf_bank``, which the top places
four times as ``u_bank0`` to ``u_bank3``. The pins, registers and the outcome of
every collision of requests are given in the engine interface note. This note
gives the design behind them.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - host ports
     - 4, 256-bit beats, two beats a line, a line every two cycles each
   * - flush domains per host (D)
     - 4, set by the first synthesis (accepted range 4 to 16)
   * - contexts
     - 4D = 16, numbered ``{host, domain}``
   * - live epochs per context (E)
     - 8, the largest power of two with 8·D·E ≤ 256
   * - bank partitions
     - 4, each 32 sets of 4 ways (128 lines)
   * - staging buffer
     - 64 lines
   * - media port
     - one 256-bit port, a line every two cycles
   * - SRAM macros
     - 31 (seven in each bank, three at the top)
   * - cells, estimated
     - 24,000 per partition and 17,000 at the top, about 113,000 in all

Ordering rules
--------------

A write is tagged by its host and by one of D flush domains. The pair is a
context. Each context has exactly one open epoch at a time, and a barrier from
the host closes it and opens the next. The engine keeps these rules:

* A line of a context goes to the media only after every line of each earlier
  epoch of that context has been acknowledged. Between contexts the order is
  free.
* A barrier completes, and its host is told, once its epoch and every earlier
  epoch of the context have been acknowledged. A context's completions come in
  barrier order.
* Writes to one line address reach the media in the order in which they
  entered their bank's input register, whatever their contexts. That is the
  crossbar's grant order for the bank, and for the lines of one host the order
  in which its port accepted them. The media controller applies them in that
  order.
* Lines are never merged. The data SRAMs have no write mask, so a merge would be
  a read, a modify and a write, and a bank could no longer take a line every two
  cycles. A write that hits a buffered line of its own context takes a new way.
  An age order among the four ways of each set makes the older copy leave first
  inside one epoch, and the epoch order covers copies in different epochs.
* A write that hits a buffered line of another context waits in the bank input
  until that line has been accepted by the staging buffer. When the line's epoch
  is the oldest incomplete one of its context, the bank forces out its oldest
  copy, unless that copy is already leaving. Otherwise the bank waits, because
  every older epoch of that context is closed with all its lines buffered, so
  it will drain.
* A write that finds its set full waits in the same way, and the bank forces out
  a way whose epoch is the oldest incomplete one of its context, oldest copy
  first. It does so only while no line of the set is flushable, forced or
  picked already, because such a line frees a way by itself and a second
  forced line would only leave early. Forcing out a line of an open epoch is
  safe, because no later epoch of that context exists yet.
* A way is freed at the edge at which the staging buffer accepts its line (the
  end of cycle g+3 of the line return), not when the line is picked.
* A context has at most E live epochs, counting the open one. A barrier that
  would open one more holds its host's port until the oldest completes. Epoch
  numbers are therefore unique modulo E among the live epochs of a context.
* The close of a barrier goes to the banks only after every earlier write of
  that host has been accepted into its bank's input register. The top applies
  the close at least one edge after the host's last earlier line entered an
  input register, and the flag that a bank registers at an edge counts every
  line that was in its input register in the cycle that the edge ends. The
  completion check therefore never reads a flag registered before that line
  was counted. In the RTL the close is applied two edges after the line's first
  beat is registered at the bank's pins (the host port waits for the second
  beat to reach the pins), and the flag that counts the line is registered one
  edge after it, so there is one edge to spare.
* An epoch completes when it is closed, the staging buffer holds no
  unacknowledged line of it, and none of the four banks reports a line of it.
  A bank reports a line from the cycle in which its input register takes it,
  stalled writes included. The top trusts a bank's report only when the report
  carries the sequence bit of the last event sent for that context (see Drain
  event bus). The check runs on every context whose reports are current, so an
  epoch that is empty when it closes completes too.
* A host presents its lines to the crossbar strictly in order. A line never
  overtakes an earlier line of its own host, even when the two go to different
  banks.

The last rule keeps the stalls above free of deadlock. A stalled write waits
for a line that arrived before it, and that line waits only for lines of older
epochs of its own context, which arrived before it too. Every wait therefore
points back in time, and no cycle of waits can form.

Units and pipeline
------------------

Top
~~~

* Host ports (``gpf_host_port``, four). Input registers at the pins, the
  assembly of two beats into a line, the epoch tag from the context's open
  epoch, barriers, protocol faults and link loss.
* Address hash (``gpf_addr_hash``). An XOR fold of the 46-bit line address into
  two bank bits and five set bits. The function is part of the interface, so a
  testbench can aim at a bank or a set.
* Crossbar (``gpf_xbar``). A four-by-four switch at the centre of the spine with
  a round-robin arbiter for each bank. A grant covers both beats of a line.
  Outputs are registered next to the partitions. Inputs come from the host port
  registers without a further rank where timing allows.
* Epoch controller (``gpf_epoch_ctrl``). The open and oldest epoch of every
  context in flops, the completion check and the drain event bus.
* Barrier log (``gpf_barrier_log``, one 256x64 SRAM). A barrier record and a
  completion record for each live epoch of each context, each written whole,
  so that no record needs a read. The register port reads it. A completion
  never waits for it, and a close waits only behind a completion record.
* Staging buffer (``gpf_staging``, two 64x256 SRAMs). Sixty-four line slots,
  even slots in one SRAM and odd slots in the other, so that one line can be
  written while another is read. Each slot's address, byte enables, context,
  state (free, reserved, written, sent) and generation bit sit in flops. Lines leave in
  the order in which they arrived. Acknowledgements free slots in any order,
  and each context's count of unacknowledged lines has seven bits, because one
  context can hold all 64 slots.
* Media port (``gpf_media_port``). Output registers at the pins.
* Register port (``gpf_reg_port``) on ``reg_clk`` with a request and
  acknowledge crossing into the core domain, where the registers
  (``gpf_regs``) live.
* TAP (``gpf_tap``) on ``tck``, the top's BIST controller for its three macros
  and the collection of all 31 results (``gpf_bist_top``).

Bank partition
~~~~~~~~~~~~~~

* Input buffer of four lines (the top's credits) and the lookup stage. The four
  tag SRAMs (32x46, one a way) hold each line's full address. The lookup reads
  all four ways of the set and compares them with the line's address and the
  line-state flops, then allocates a way or stalls.
* Data store. Two 256x128 SRAMs. Bits 127:0 of each beat go to the first and
  bits 255:128 to the second, at address ``{line, beat}``, so a line is written
  in two cycles and read in two.
* Byte enables. One 128x64 SRAM holds the 64 enables of each line, written once
  at allocation and read at drain.
* Line state in flops: valid, host, domain, epoch, oldest, flushable, picked,
  and the age order of each set.
* Context table: each context's oldest epoch and whether it is closed. A drain
  event updates the table and the matching lines in one cycle, and a line
  allocated in that cycle takes the new value.
* Drain pick (below), and a return buffer for the picked line, registered at
  the pins toward the staging buffer.
* One flag per context, set while the bank holds a line of that context's
  oldest epoch, with the sequence bit of the last event applied to the context.
* A busy flag (a valid line, an event pending or a transfer in flight),
  registered, which keeps the partition's root clock gate open.
* The BIST controller of the seven macros.

Bank SRAM schedule
------------------

A bank works in line slots of two cycles, called A and B. Each slot belongs to
one owner: the input, which writes one allocated line, or the drain, which reads
one picked line. The lookup of the next input line reads the tags in cycle A of
every slot, whoever owns it.

.. list-table:: Port use in one line slot
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - macro
     - input, A
     - input, B
     - drain, A
     - drain, B
   * - data SRAM 0 (bits 127:0)
     - write beat 0
     - write beat 1
     - read beat 0
     - read beat 1
   * - data SRAM 1 (bits 255:128)
     - write beat 0
     - write beat 1
     - read beat 0
     - read beat 1
   * - tag SRAM of the owner's way
     - lookup read
     - write the line's address
     - lookup read
     - read the line's address
   * - other three tag SRAMs
     - lookup read
     - free
     - lookup read
     - free
   * - byte enable SRAM
     - write 64 enables
     - free
     - read 64 enables
     - free

An input line moves through the bank as follows:

#. Slot k, cycle A. The tags of all four ways of its set are read.
#. Slot k, cycle B. The tag words are compared with the line's address, the
   line-state flops are consulted, and a way is chosen or the line stalls. The
   choice is registered at the end of the cycle, and the line-state flops of
   the chosen way are set at the same edge.
#. Slot k+1. The line's data, byte enables and tag are written as in the table.

The line allocated in slot k+1 writes its tag in cycle B, after the next line's
lookup has read the tags in cycle A. The compare therefore takes the address of
the line in the allocation stage in place of the tag word of the way that this
line was given. This is the only bypass of the lookup. A stalled line repeats
its lookup in the next slot, and a slot with no allocated line can go to the
drain.

The slot arbiter serves the input first, with one exception. While a picked
line waits for a data read, the drain takes the next slot if it has had none of
the three slots before it. A waiting drain therefore gets at least one slot in
four, and continuous writes into one bank cannot starve another context's
drain. A slot taken by the drain is a bank conflict for the host that waits.

Peak workload
~~~~~~~~~~~~~

At the peak, three hosts write at line rate while the fourth host's drain runs.
Three hosts bring 1.5 lines a cycle, spread by the hash over four banks, so each
bank takes 0.375 lines a cycle, which is three line slots in four. The media
port takes one line every two cycles, which is 0.125 lines a cycle for each
bank, or one slot in four. Together they fill every data SRAM cycle:

.. list-table:: Four slots of one bank at the peak
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - slot
     - data SRAMs
     - tag SRAMs, A
     - tag SRAMs, B
     - byte enables, A
   * - 0
     - write line of host a
     - lookup read
     - write way of line a
     - write
   * - 1
     - write line of host b
     - lookup read
     - write way of line b
     - write
   * - 2
     - write line of host c
     - lookup read
     - write way of line c
     - write
   * - 3
     - read drained line
     - lookup read
     - read way of the drained line
     - read

The data SRAMs are busy in all eight cycles, the tags in cycle A and on one way
in cycle B, and the byte enables in every cycle A. No slot is idle, so a drain
read that misses a slot it could have used lowers the media rate for good. The
peak also lasts only a few hundred cycles, because the hosts bring three times
what the media takes. With h lines of the lost host buffered, its drain takes
2h cycles, and the other hosts fill the remaining space of 512 lines in about
512 - h cycles, so both hold together for at most about 340 cycles (h = 171).
The power run measures only inside that window.

Drain pick
----------

A line can leave a bank when it is valid, not yet picked, no older copy of its
address waits in its set, and either its epoch is the oldest of its context and
closed, or a stalled write has forced it out. Each bank picks such a line from
registered masks, so the pick is a priority encoder over flops and nothing
more:

#. the lowest line that belongs to a lost host (``drain_lost``) or was forced
   out by a stalled write (a hit of another context or a full set)
#. otherwise the lowest line in the batch mask

The batch mask is a register. It is loaded with every line that can leave when
none of the current batch is left, and a line drops out of it when it is
picked. Lines that become ready while a batch is being served wait for the next
batch. A fixed priority alone could starve a line in a low position for good,
when other contexts refill higher positions faster than they drain. With the
batch, a ready line waits for at most one batch of 128 lines besides the lines
that go first. The lost host's drain is finite, because the host writes nothing
more, and each forced line unblocks one stalled write.

A picked line waits for a read slot, and the next pick follows in the cycle
after that slot is granted, so picks are at least two cycles apart.

Drain event bus
---------------

The epoch controller sends at most one event a cycle to all four banks. An event
carries a context, its oldest incomplete epoch after the event, whether that
epoch is closed, and the context's new sequence bit. Events are sent only for:

* a completion, which advances the oldest epoch and carries the closed state of
  the new oldest epoch
* the close of the oldest epoch (the open epoch is the oldest) while some bank
  flags a line of it

The close of a younger epoch sends no event and leaves the sequence bit alone.
The banks learn of it when the completion before it arrives, because that event
carries the closed state of the new oldest epoch. An event for a context that
waited would otherwise delay the release of the epoch ahead of it by the
round trip of the event.

A close of the oldest epoch whose flags are current and all clear sends no
event either. No line of the epoch can reach a bank after its close, so the
banks never need to know that it closed, and the epoch completes as soon as the
staging buffer holds no line of it. An event there would hold the completion
for the event's round trip, which could come just before the last
acknowledgement and break the release bound below. Leaving it out also halves
the events of a flush of empty domains.

The sequence bit of a context toggles with each event. The top sends an event
for a context only when all four banks return its current bit for that context.
A single bit cannot tell two events apart, so without this rule a second event
sent before the first has been echoed would let the banks' stale flags match the
new bit.

A context whose oldest epoch has a close waiting for the bus is not checked for
completion, so a completion never overtakes a close that the banks need. The
close is sent and echoed first. Otherwise a close applied one edge after a
write entered an input register could complete the epoch from a flag that was
registered before the write was counted. A close that needs no event is
dropped in the first cycle in which the flags are current and all clear, and
the same check may find the epoch complete. Those flags were registered at or
after the edge that applied the close, so they count every earlier line of the
host (see Ordering rules).

A completion event carries the closed state of the new oldest epoch as it
stood before the edge that sends the event. A close of that epoch applied at
the same edge is not in it. That close waits as a close of the oldest epoch and
is sent as an event of its own once the completion has been echoed, or dropped
if the flags are then current and all clear. The banks learn of such a close
about five cycles later than if the completion had carried it. This costs
latency only, since the flags and the echo still guard the completion of the
new oldest epoch, and it keeps the event's closed bit off the close arbitration
path.

A completion is sent on the strength of the check made in the cycle before,
without reading the echo again. No other event of the context can go out in
between, because the check skips a context with a close waiting, a younger
close sends nothing, and a context whose event left at the last edge sits out
one cycle.

When several events are ready in one cycle, the order is:

#. a completion that follows a media acknowledgement (at most one a cycle,
   because there is at most one acknowledgement a cycle)
#. other completions
#. closes

Other completions and closes are each served round robin by context number,
``{host, domain}``. Each group keeps a pointer to the last context it served,
and both pointers are 0 after a core reset. The group serves the lowest-numbered
ready context above its pointer, or the lowest-numbered ready context when none
is above it. A completion that follows an acknowledgement leaves the pointer of
the other completions where it is. For example, with the close pointer at
context 5 and the closes of contexts 1 and 9 ready, the close of 9 is sent
before that of 1.

Epoch release
-------------

From the edge that samples the media's acknowledgement of an epoch's last line
to the edge at which every bank holds the next epoch's drain event, six cycles
at most:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - where
     - work
   * - 1
     - east edge
     - ``media_ack_valid`` and the id are registered at the pins
   * - 2
     - staging buffer
     - slot to context look-up, the context's count is decremented
   * - 3
     - spine centre
     - completion check: count zero, flags of four banks clear and current,
       epoch closed
   * - 4
     - spine centre
     - the next event is chosen and registered at the spine drivers
   * - 5
     - spine to partition
     - the event is registered at the partition pins
   * - 6
     - bank
     - the context table and the line flags are updated

The completion check and the wire from the spine to a partition get one cycle
each, with no spare. Every partition port is registered on both sides, and of
each 1,176 ps cycle the top gets 700 ps from its flop to the partition pin and
the partition the remaining 476 ps from the pin to its flop.

The bound holds for an epoch whose close was applied at the top by the edge
that samples the acknowledgement of its last line. The close is seen at the
host pins, because ``host_ready`` rises at the edge that applies it unless a
reset, BIST or a link loss holds the port (see the engine interface note). An
epoch closed after its last acknowledgement, because its barrier came later or
waited for an earlier write of its host to enter a bank, completes from the
check that follows the close. That completion did not follow an
acknowledgement, so it ranks with the other completions, and its time is set by
the barrier rather than the media. We give it no bound, because every
completion that follows an acknowledgement goes ahead of it, one a cycle, and
the other completions take their turns round robin. A run of acknowledgements
that complete other epochs therefore delays it by a cycle each.

The completion check needs flags that every bank has echoed, so the bound also
needs the last acknowledgement to come after the echo of any event of the
context still in flight. Two events could be in flight then:

* The epoch's own close. It is sent only while some bank flags a line of the
  epoch, and that line may be the last one, forced out by a full set or a hit
  while the epoch was open. Count the edges from g, the cycle in which the bank
  sees ``ret_grant`` for that line. The bank drives its beats in g+2 and g+3,
  and its registered flag reads 0 from edge g+6, so the top sees the flag for
  the last time in cycle g+5. A close chosen then is registered at the spine
  drivers at edge T = g+7 at the latest, and every bank applies it at T+2 and
  registers its bit with its flags at T+3. Meanwhile the staging buffer counts
  the line from edge g+4, reads it in g+5 and g+6, and the media port drives
  its beats in g+7 and g+8, so the acknowledgement is sampled at edge k = g+10
  at the earliest. The echo is registered by k, and the check that follows the
  acknowledgement, in the cycle after k+1, reads current flags with one edge to
  spare. The margin is therefore the last cycle in which the top sees the
  line's flag, plus five edges, against k.
* The completion of the epoch ahead. A line of an epoch is forced out or
  drained only after its bank has applied that epoch as the oldest, and every
  bank echoes that completion one edge later, long before the line can be read,
  returned, staged, written and acknowledged.

The bound therefore rests on the path of the last line being at least as long
as an event's round trip. An assertion in the RTL holds it: an acknowledgement
that leaves a closed epoch with no line in the staging buffer and none flagged
must find the flags current. A change that holds a bank's flag longer after the
grant (one more register on the count update, say), shortens the path from the
staging buffer to the media acknowledgement, or lengthens the event's round
trip must keep that margin or give such a completion the flags of the epoch's
in-flight close. With the flags' sequence bits delayed by one cycle in a
scratch copy of the RTL the barriers run still passes, and with two the
assertion fails. The pipeline model abstracts the line return and the
media into fewer cycles than the RTL, and with those it finds the
acknowledgement ahead of the echo (finding M2 of the design review). With the
RTL's cycles it finds no release over six (see Protocol model).

An assertion in the RTL holds the event on the spine drivers in cycle 4 whenever
the check passes in cycle 3 for the acknowledged context, including when other
completions and closes are ready in the same cycle. Cycles 5 and 6 are the
partition's pin register and table update, which take every event. A further
assertion counts each bank's unechoed events of every context from the bus and
from the changes of its flag bit, and allows no event while one is unechoed.
The testbench measures the release of every epoch at the pins and fails on one
over six cycles among the epochs closed by their last acknowledgement (see
Testbench).

Reuse of an epoch number
~~~~~~~~~~~~~~~~~~~~~~~~

A barrier of a context with E live epochs waits. Its stall ends when the
completion of the oldest epoch e is selected for the bus, not when the banks
echo it. The close that follows opens epoch e+E, which has the number of e. A
bank that still held e as its context's oldest and closed epoch would take a
line of e+E as flushable, and the line could reach the media before the epochs
between them are acknowledged. No line of e+E may therefore enter a bank's input
register before that bank has applied the completion of e. The design meets
this by timing, with edges counted from the one that registers the completion
at the spine drivers:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - T
     - completion registered at the spine drivers, the top's oldest epoch
       advances and the context is no longer full
   * - T+1
     - event at the partition pins, the waiting close applied at the top,
       ``host_ready`` set
   * - T+2
     - every bank applies the completion, first beat of the next write taken
       at the host pins at the earliest
   * - T+3
     - second beat taken
   * - T+4
     - crossbar grant registered
   * - T+5
     - first beat in the crossbar's output rank, with the epoch number read
       from the open epoch
   * - T+6
     - first beat registered at the bank's pins, in its input register

The margin is four cycles. A change to the event bus or to the host path that
uses it up must make the barrier wait for every bank's echo of the completion
instead.

Host loss
---------

When ``host_link_up`` falls, the host port drops a half line, sends on the
whole lines it holds, applies a barrier it has already taken, and then closes
the open epoch of each of the host's D contexts, one at a time, with the cause
link loss. A close
of this kind takes the next epoch number like a barrier, so E still bounds the
live epochs, and the port stays not ready, so the new epoch stays empty. The
banks then serve the host's flushable lines before all others (``drain_lost``),
epoch by epoch in each context, while the other hosts keep writing. No
completion is reported to the lost host from shortly after the fall until its
drain ends, at the edges given under Completions in the engine interface note.
The drain ends when the D epochs that the loss closed, and every earlier epoch
of the host, have completed. The port becomes ready again when the drain has
ended and the link is up.

Drain time-out
~~~~~~~~~~~~~~

Release 1.3 reports a loss drain that runs longer than a budget. Software sets
``DRAIN_LIMIT`` in core cycles, and ``DRAIN_OVERRUN`` bit h is set when host h's
drain still runs in its cycle L + 1. The exact cycles are given under Drain
time-out in the engine interface note. The drain itself is not changed.

The register file already receives both signals that bound a drain: the host
port's lost state (``HOST_STATUS`` bit 4h+1) and the completion pulse that sets
``DRAIN_DONE``. The lost state stays set after the completion while the link is
down, so it alone would count past the drain's end. Each host therefore gets:

* an end flag, set by the completion pulse and cleared when the lost state
  falls, so the drain runs while the lost state is set and the flag is clear
* a 24-bit count, loaded with 0 in every cycle in which the drain does not run
  and otherwise stepped by one up to 2\ :sup:`24` - 1, so in drain cycle k it
  holds k - 1
* the overrun bit, set when the drain runs, the limit is not 0 and the count is
  at least the limit

The completion pulse's cycle still counts as a drain cycle, because the end
flag is a register. The limit register sits behind a clock gate opened by its
write or the core reset, and each count behind a gate opened while its drain
runs, its count is not 0 or the core reset is asserted, so a host without a
drain clocks none of its count flops. Both gates take ``scan_en`` as their
test enable, like every other gate. The end flags
and overrun bits, eight flops, are not gated, like ``DRAIN_DONE``.

Registers
---------

The register map, the barrier log's record formats and the TAP's registers are
given in the engine interface note, with reset values and access.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - clock
     - port
     - period
     - domain
   * - core_clk
     - ``core_clk``
     - 1.176 ns
     - everything but the two below
   * - reg_clk
     - ``reg_clk``
     - 10 ns
     - register port pins and the request side of the crossing
   * - tck
     - ``tck``
     - 40 ns
     - TAP

The three clocks are asynchronous to each other. Crossings use two-flop
synchronizers behind a wrapper (``gpf_sync``): a request and acknowledge
handshake for the register port, a level for the BIST start, and quasi-static
results for the BIST status. Every crossing is bounded by a maximum delay in the
constraints, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mode
     - clocks
     - held by case analysis
   * - func
     - core_clk 1.176 ns, reg_clk 10 ns, tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - core_clk and reg_clk 10 ns, tck 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
   * - mbist
     - core_clk 1.176 ns, reg_clk 10 ns, tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 0

The SRAM wrappers' BIST select comes from flops, not from a pin, so both of its
paths are timed in func and mbist alike. The two modes differ in the activity
that the power runs give them.

Setup uncertainty is 35 ps and hold uncertainty 10 ps in every mode. Setup and
hold are closed at SS (0.63 V, 100 C) with 5% OCV derates, early and late, and
hold also at FF (0.77 V, 0 C). Power and IR drop are taken at TT (0.7 V, 25 C).
The SRAMs have typical timing views only, so paths through them take a 10%
derate, and every figure that rests on them is an estimate.

Resets
------

Each domain has its own reset pin: ``core_rst_n``, ``reg_rst_n`` and
``trst_n``. The core and register resets are synchronized on both edges by two
plain flops (``gpf_reset_sync``), because an asynchronous assertion would reach
thousands of synchronous reset and clock-gate enable pins at unrelated times.
Every core and register flop has a synchronous reset, since ASAP7 has no scan
flop with an asynchronous one, and every enable clock gate is open during reset
so that the resets act. TAP flops take ``trst_n`` asynchronously and are not
scanned.

The cycle counts at the pins while in reset and after it are given under Resets
in the engine interface note.

Core reset
~~~~~~~~~~

A core reset clears every buffered line, the epoch state of every context, the
staging slots and their generation bits, the counts, the registers, the cycle
counter and the BIST results. The top passes it to each bank through a flop,
and the bank registers it at its pin, ahead of its root clock gate, so the banks
leave reset after the top. The host ports stay not ready until the
banks are out of reset. The barrier log SRAM keeps its words.

While the core is in reset, ``host_ready``, ``host_cmp_valid`` and
``media_valid`` are 0, and media acknowledgements are ignored. The register
domain keeps running, and the core takes no request until it is out of reset.
A core reset leaves the ``reg_clk`` side of the register port as it is, so a
request in flight can be answered from an access made before the reset or
after it, as given under Resets in the engine interface note. The TAP keeps
running, and a BIST status scan reads the cleared results. The BIST start edge
detector is held so that the end of a core reset never starts a run, whatever
the TAP's start level holds.

Register port reset
~~~~~~~~~~~~~~~~~~~

A register port reset clears the ``reg_clk`` side of the register port only:
``cfg_ack``, ``cfg_rdata`` and ``cfg_error`` are 0 and no request is taken. The
registers are in the core domain and keep their values. A write that has
already crossed may still take effect, but it is never acknowledged, and the
first request after the reset is never answered with the result of an older
one. Traffic and the TAP do not see the reset.

TAP reset
~~~~~~~~~

A TAP reset puts the TAP in Test-Logic-Reset with IDCODE selected, drives
``tap_tdo`` to 0 and clears the start level. The core acts only on a rising
start level, so a falling level neither starts nor stops a run. A BIST run in
progress completes, and its result can be read after the reset. Traffic and
the register port do not see it.

Floorplan
---------

The spine runs west to east through the middle of the die and follows the
data: host ports and the hash at the west end, the crossbar and epoch
controller at the centre, the barrier log, staging buffer and media port toward
the east end. The register port, TAP and top BIST controller sit at the middle
of the spine's south side, facing the channel to the south edge. The
partitions form two rows, north and south of the spine::

    +------------------+----+------------------+
    |   u_bank0 (R0)   | ch |   u_bank1 (MY)   |
    +------------------+----+------------------+
    | host  hash    xbar  epoch  log  staging  | media
    +------------------+----+------------------+
    |   u_bank2 (MX)   | ch |   u_bank3 (R180) |
    +------------------+----+------------------+

Each partition has its pins at the end of its spine-facing edge nearest the die
centre. With ``u_bank1`` mirrored and ``u_bank3`` rotated, the four pin bundles
meet at the crossbar and epoch controller, which keeps the event wires and the
crossbar outputs short. Host wires then run from the west edge to the centre,
and return wires from the centre to the staging buffer. Inside a partition the
two data SRAMs stand as columns near the middle, pins facing across a logic
column that holds the line-state flops and the drain pick. The tag and byte
enable SRAMs sit along the spine-facing edge, next to the lookup stage.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core holds its cells, taps and macros at 52% utilization, as
a 3:2 rectangle. A 3:2 core of A um² is √(A / 1.5) high and 1.5 times that
wide. The first estimate gave the outline before any RTL existed, the first
synthesis replaced it, and release 1.1 derives it again from the cell area of
the netlist whose registers may store their complement (see Synthesis).

.. list-table::
   :header-rows: 1
   :widths: 34 18 8 13 13 14

   * - item
     - size (um)
     - count
     - estimate (um²)
     - release 1.0 (um²)
     - release 1.1 (um²)
   * - data SRAM, 256x128
     - 16.72 x 84.0
     - 2
     - 2,808.96
     - 2,808.96
     - 2,808.96
   * - tag SRAM, 32x46
     - 6.08 x 11.2
     - 4
     - 272.38
     - 272.38
     - 272.38
   * - byte enable SRAM, 128x64
     - 16.72 x 21.6
     - 1
     - 361.15
     - 361.15
     - 361.15
   * - standard cells
     -
     -
     - 3,200
     - 4,317
     - 4,123
   * - tap cells
     -
     -
     -
     - 76
     - 76
   * - core at 52% utilization
     -
     -
     - 12,774
     - 15,068
     - 14,695

The estimate took 24,000 cells at a mean of 0.133 um² and gave 138.4 x 92.3 um.
Release 1.0 took the first synthesis at D = 8 (31,314 cells) and gave a core of
150.12 x 100.44 um on the grid. Release 1.1 takes 4,123 um² of cells, the LEF
area of the synthesized netlist at D = 4, against 4,343 um² for the same RTL
in release 1.0. The core of 14,695 um² is then 99.0 um high and 148.5 um wide.
On the row and site grid the core is 148.338 x 99.09 um (2,747 sites by 367
rows, 14,699 um², ratio 1.497), inside a partition of 150.498 x 100.17 um that
leaves 1.08 um at the sides and 0.54 um at the top and bottom.

The data SRAMs (84.0 um) leave 15.1 um of the core height for their halos and
the rows above and below them. The logic column between them stays 44 um.
Because the SRAM pair is centred at 0.42 of the core width, the region east of
it, which holds the tag and byte enable block, loses 1.03 um of width and the
west region 0.75 um. The scan
flops, the placement's buffers and repair take the cells from 4,123 um² at
synthesis to 4,870 um² after placement and 5,266 um² when routed, where cells
and macros fill 60% of the core (run gpf_bank/11_complement_registers).

The partition's pins fill the east end of its spine-facing edge, 761 pins at
0.098 um from 1 um inside the corner, which is 75.6 um, or 50.2% of the edge
(49.6% in release 1.0), so the bunch now starts 0.33 um west of the edge's
midpoint.

Spine
~~~~~

The spine's height is set by its wires, not by its cells.

* Pins. The 1,392 host pins (``host_data`` 1,024, ``host_strb`` 128,
  ``host_addr`` 184, ``host_domain`` and ``host_cmp_domain`` 16 each, and six
  one-bit signals per host) fit only on the spine's part of the west edge. On the
  horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), with one free track
  between pins, there are 10.4 and 7.8 pin places per um, 18.2 in all, so the
  pins need 1,392 / 18.2 = 76.4 um.
* Wires. The worst west-to-east cut is just east of the centre. It carries the
  four banks' return buses (4 x 344 = 1,376 wires) and about 150 wires between
  the staging buffer, the log and the epoch controller, about 1,530 in all. The
  cut west of the centre carries about 1,420 host wires. At 60% of the M4 and M6
  tracks, 0.6 x (20.8 + 15.6) = 21.9 wires per um, the worst cut needs 70 um.
* The macros block M1 to M4 where they stand, so the staging SRAMs (33.25 x
  46.8 um each) and the barrier log (16.72 x 42.0 um) are kept out of the main
  wire corridor.

We take 88 um, which is the pin need plus 12 um for the M6 power straps and the
corners of the pin edge, unless the macros need more. East of the partitions'
pin bunches the spine keeps about 74 um of width, where the two staging SRAMs
side by side need 5 + 33.25 + 14 + 33.25 = 85.5 um with their pin channels
(run gpf_top/02_stacked_staging). The two staging SRAMs therefore stand one
above the other, the even one on the north edge and the odd one on the south
edge, with the barrier log east of them. With two cell rows that stack needs
2 x 46.8 + 0.54 = 94.14 um, so the spine is 94.23 um on the row grid and the
host pins fill 81% of their places.

Channels and die
~~~~~~~~~~~~~~~~

The channel between the two partitions of a row is plain and 10 um wide,
under the 12 um limit, with 2 um left for rounding the outlines to the row and
track grid. No crossbar or return wire uses it. The south channel carries the
123 south-edge signals (register port 80, TAP 3, scan 34, clocks and resets 6)
on M5 and M7, which give about 220 places at 60% in 10 um. The top also routes
over the partitions on M7.

With a margin of 1.08 um all round, the die was first estimated at
(2 x 152.28 + 10 + 2.16) x (2 x 101.52 + 89.34 + 2.16) = 316.7 x 294.5 um,
93,290 um², where the plan gave 286.8 x 272.6 um. The top's cells and three
SRAMs (11,541 um² at the first synthesis) take 41% of the spine's 28,300 um².

The floorplan script (flow/gpf_top/floorplan.tcl) reads the partition's
outline from its abstract, rounds the core to whole sites and rows, and keeps a
10 um channel and at least 88 um of spine. The spine is 94.23 um in both
releases, because the two staging SRAMs stacked at its east end need 2 x 46.8
um and two rows, so only the partitions' rows and columns shrink the die. In
release 1.1 the top's cells and three SRAMs (11,034 um² at synthesis) take
37.6% of the spine's 29,309 um², as 11,146 um² took of 29,645 um² in release
1.0. The
channel and the south-edge signals are as above.

.. list-table:: Outline by release
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - release 1.0 (RTL freeze)
     - release 1.1
   * - ``gpf_bank`` die
     - 152.28 x 101.52 um, 15,459 um²
     - 150.498 x 100.17 um, 15,075 um²
   * - ``gpf_bank`` core
     - 150.12 x 100.44 um, 59.1% used when routed
     - 148.338 x 99.09 um, 60% used when routed
   * - ``gpf_top`` die
     - 316.764 x 299.430 um, 94,849 um²
     - 313.200 x 296.730 um, 92,936 um²
   * - ``gpf_top`` core
     - 314.604 x 297.270 um, channel 10.044 um, spine 94.23 um
     - 311.040 x 294.570 um, channel 10.044 um, spine 94.23 um

The bump grid stays at a 50 um pitch over the whole die, 6 x 6 bumps in both
releases, and the pin sides are unchanged.

The specification's limits cap the die at 94,850 um² for the top and 15,460 um²
for the partition.

Partitions route on M1 to M6. The top routes signals up to M7, which passes over
the partitions, and M8 and M9 carry power only.

Power
-----

Bumps sit on a 50 um grid over the whole block, VDD and VSS in a checkerboard,
about 6 x 6 = 36 bumps over the die given above. The top grid runs M9 and M8
straps under the bumps and M7 straps down to the partitions' M6 power pins, with
the M1 rails and M2, M5 and M6 straps in the spine. Each partition has its own
grid up to M6.

A partition's grid has M1 and M2 rails under every row, M5 straps every 5.4 um
and M6 straps every 5.4 um, which are its supply pins. The tag and byte-enable
SRAMs get their own M5 straps every 1.08 um, with vias onto their M4 bars. The
top's M7 straps cross each net's pins every 10.8 um. Its VSS straps cross them
beside the tag SRAMs, in the macros' halos, so the tags' VSS current runs up
to 3.5 um along a pin before it reaches the tags' own straps, while the VDD
straps cross right over the tags. The pins are therefore 0.544 um wide, the
widest that M6 allows, and the two rails of a partition now drop alike
(runs/gpf_bank/12_vss_drop.rst).

Static drop scales with current, so 3% at 1.25 times the workload's power is
3 / 1.25 = 2.4% at the workload's power, which is where the IR figure is taken.
The drops of the two levels add along the path from a bump to a partition
cell, so we split it 1.6% to the top and 0.8% to the partition.

The sign-off takes each partition at the top as one current at its centre, so
the sum of the two levels' figures overstates the path into a partition. We
also solve both levels' grids together from the bumps, with every cell's own
current (``make check-ir-flat``), and judge that figure at 1.25 times against
the whole 3%.

The power workload is the testbench's peak run, three hosts writing at line
rate while the fourth host's drain runs, measured inside the window given under
Peak workload. SRAM power for IR is 3.0 mW per 256x128, 2.5 mW per 64x256,
1.5 mW per 256x64, 1.2 mW per 128x64 and 0.5 mW per 32x46, which is 9.2 mW in
each partition and 6.5 mW at the top, 43.3 mW in all. IR figures that use them
are estimates.

Clock gates sit at the root of each partition's tree and ahead of every
register group with an enable, so that at least 92% of flops are gated. The
root gate is open while ``wake``, the partition's busy flag, the core reset or a
BIST run is active, and its test enable is ``scan_en``. The top raises ``wake``
one cycle before any transfer or event into the partition. Apart from the terms
for lines that the bank holds, each term of the busy flag follows an input by
one cycle or marks an output that changes at the next edge or has just changed,
and the flag itself is registered. A partition that holds no line and runs no
BIST therefore closes its root gate in the third cycle after the last activity
at its pins, as given under Wake and reset in the engine interface note. Idle
standard-cell power (links up, buffers empty, no traffic) must stay within 15%
of the peak workload's, and at most 25% of cells are SLVT.

Test
----

Scan
~~~~

There are sixteen chains. Chain i is a top segment of about T/16 flops, a
lockup latch (DLLx1) and one of the four segments of partition i / 4 (P/4
flops), where T and P are the scanned flops of the top and of one partition.
Top segments differ by one flop at most and so do partition segments, so the
chains differ by two flops and the lockup latches, well within 3%. A lockup
latch also stands wherever a top segment moves between the core_clk and reg_clk
trees. TAP flops and synchronizer flops are not scanned. Flops are swapped for
scan flops after the floorplan and the chains are stitched by placement after
the first global placement. Shift runs at 100 MHz.

Memory BIST
~~~~~~~~~~~

March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) runs on
all 31 macros: one engine per macro, the seven of each partition under its own
controller and the top's three under the top controller, all at once on the
core clock. A March C- pass is 10 operations per word, so the 256-word macros
set the run at 10 x 256 = 2,560 cycles. With 16 cycles that hold the host
ports before the engines start and a few cycles of read pipeline and result
collection, a run takes about 2,600 core cycles against the limit of 40,000.
The unit testbench of the BIST controller, with a model of the banks, gives
2,564 cycles for one 256-word engine and 2,591 core cycles for a whole run. The
top-level testbench measures the run on the whole engine. The start is a level in a TAP data register, taken into the core domain
through a synchronizer. The core acts on its rising edge only and only while the
engine is idle. While BIST runs, the host ports are not ready and the media port
is not valid. The last March element leaves every word 0, so the barrier log
reads as invalid afterwards.

TAP
~~~

An IEEE 1149.1 TAP controller gives BYPASS, IDCODE, the BIST start and the BIST
status with done and fail for each of the 31 macros. The block has no pads, so
boundary-scan instructions belong to the chip's own TAP.

Sizing
------

``DOMAINS_PER_HOST`` (D, in ``gpf_pkg``, 4 to 16, now 4) sets the contexts
(4D), the domain field of each line, the banks' context tables, flags and
counts, the top's state per context, and E. The barrier log needs two words for
each live epoch of each context, 8·D·E words, which sets E as the largest power
of two with 8·D·E ≤ 256: E = 8 at D = 4, 4 at D = 8 and 2 at D = 16.

Every unit numbers a context by the bit field ``{host, domain}``, with a
domain field of ceil(log2 D) bits, and reads a context's host from its top two
bits. The tables therefore hold 4 · 2^ceil(log2 D) contexts (``CONTEXTS`` in
``gpf_pkg``), and the numbers of domains D and above stay unused where D is not
a power of two. The log still fits, because for every D from 4 to 16 the
largest E with 8·D·E ≤ 256 also gives 8 · 2^ceil(log2 D) · E ≤ 256, so the word
address ``{ctx, epoch, kind}`` is 8 bits wide (E = 4 at D = 6, 2 at D = 12).

D was planned at 8 and set after the first synthesis to come nearest 113,000
cells in all (24,000 per partition and 17,000 at the top).

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 25 15 30 30

   * - level
     - D
     - cells
     - registers
   * - ``gpf_bank``
     - 8
     - 31,314
     - 7,367
   * - ``gpf_bank``
     - 4
     - 30,941
     - 7,286
   * - ``gpf_top``
     - 8
     - 44,597
     - 17,125

The engine comes to about 170,000 cells at D = 8, and D moves little of it,
because E doubles when D halves and the flag counters per context and epoch
keep their size. We set D = 4, the smallest accepted value, which comes
nearest the planned total. The top exceeds its share mostly through the
staging metadata (9,318 registers), and each bank through its four input line
slots (2,892 registers), the line state (2,062) and the flag counters (1,104).
Until release 1.0 every register also stored its RTL value and drove an
inverter for its readers (see Synthesis). No function was cut to reach a size.

Synthesis
---------

The kit's flops, DFFHQN and its scan twin SDFH, have an inverted output only.
A register that stores its RTL value therefore drives an inverter for every
reader of the true value. Synthesis can instead store the complement, so that
the QN pin gives the true value and the inversion moves into the logic ahead
of the D pin (an AOI32 in place of an AO32, say). Each level has its own
register policy:

* The partition is synthesized under ``free``, where synthesis picks the
  polarity register by register. 3,421 of its 7,318 registers store the
  complement, and its routed cell area is 2.1% below release 1.0's.
* The top is synthesized under ``keep``, as in release 1.0. Every register
  keeps its name and its RTL value. The complement saved only 0.8% of the top's
  routed cell area in release 1.1, because its registers drive long wires that
  the repair buffers either way, and it cost the proof of the top's netlist
  (runs/gpf_top/13_register_policy.rst).

Under ``free`` these registers of the partition keep the RTL value, since
synthesis would otherwise join them with an equal register: the crossbar
credit and each BIST engine's read flag. Every register of the RTL stays a
register of its own at both levels, and the synthesis step fails if one is
joined with another. In functional mode, partition pins, top ports, macro pins
and clock gate enables always carry the RTL value. The scan path is the
exception: the chains and their lockup latches are added after synthesis and
take each flop's QN as it is, so a chain inverts at every flop whatever the
stored polarity, and the scan shift check traces the parity along each chain.

Each level's netlist is proved equal to its RTL by the equivalence job, with
the register polarity free:

.. list-table:: Proofs of the netlists
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - equivalence job (``make signoff``)
     - sign-off
   * - ``gpf_bank``
     - the synthesized, placed (CI) and routed netlists
     - ``equiv``, and ``rtl`` with every register listed as moved, since it
       pairs registers by their stored value
   * - ``gpf_top``
     - the synthesized and routed netlists, each partition a black box
     - ``equiv``, and ``rtl`` with every register paired and no point left to
       random runs

At the top each partition is compared at its pins. Its ``scan_in`` pins are
left out of both designs, because the chains drive them in the routed netlist
and the RTL connects them to the top's scan inputs. The partition's own proof
holds ``scan_en`` at 0, where its function reads no ``scan_in``.

.. list-table:: Synthesis by release (per level)
   :header-rows: 1
   :widths: 28 12 15 12 12 12

   * - figure
     - ``gpf_bank`` 1.0
     - ``gpf_bank`` 1.1, 1.2
     - ``gpf_top`` 1.0
     - ``gpf_top`` 1.1
     - ``gpf_top`` 1.2
   * - cells
     - 30,850
     - 26,600
     - 40,770
     - 38,903
     - 40,780
   * - registers
     - 7,318
     - 7,318
     - 16,614
     - 16,614
     - 16,614
   * - registers that store the complement
     - 0
     - 3,421
     - 0
     - 12,049
     - 0
   * - INVx1
     - 7,075
     - 5,341
     - 7,273
     - 5,438
     - 7,293
   * - cell area (um²)
     - 4,343.2
     - 4,122.8
     - 7,331.2
     - 7,219.7
     - 7,330.5

The top of release 1.2 is synthesized against the partition's release 1.2
views, whose timing differs from release 1.0's, so its count is not release
1.0's. Release 1.1's records gave 3,897 and 4,565 complemented registers,
which are in fact the registers that kept their value: the count read the
register record's output polarity the wrong way round. The placed and routed
figures and the inverters that remain, by cause, are in runs/sizing.rst.

RTL freeze
----------

The RTL was first frozen at commit 6ea13c4, and both levels were taken to GDS
and signed off from it. The pipeline model had found that an acknowledgement
that beats the echo of its epoch's own close leaves the release with no fixed
bound (finding M2 of the design review). Measured in the RTL, that case cannot
arise, because the last line's path to the media is one edge longer than the
close's round trip (see Epoch release). The one change after the freeze adds
assertions that hold that margin and the echo rule, and makes one assertion of
the top no stricter than the partition's clock gate needs. It changes no logic,
so the synthesized netlists are those of the frozen RTL. The RTL is frozen
again at the commit that made it, named in the README. A later change of the
RTL is made as an ECO: the frozen RTL and scripts stay as they are, the change
is a patch in ``eco/`` that the Makefile applies to a copy, and it gets its own
sign-off configuration with the same limits.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

The drain time-out (see Host loss) is the first functional change after
release 1.2, and it is made as an ECO on release 1.2's routed top:

* ``eco/rtl.patch`` changes ``gpf_regs.sv`` only, and ``eco/tb.patch`` adds the
  testbench's run and the reference model's part. The Makefile applies both to
  a copy under ``build/eco`` and never to ``rtl/`` or ``tb/``, so release 1.2's
  databases are still rebuilt from the same files.
* The patched top is synthesized with release 1.2's settings: the same
  constraints, libraries and partition views, and the register policy
  ``keep``.
* The ECO stage starts from release 1.2's routed top database. The router
  takes on the patched netlist: the fan-in cones of the changed and new
  registers are copied in, gates left without a load are removed, and every
  start cell is locked. The new cells are placed near their logic.
* New flops are swapped for their scan twins and joined to the top segments
  of the chains, each between two top flops of the core clock tree, so no new
  lockup latch is needed. Each flop goes to the nearest segment among the
  chains that are shortest at that point, which keeps the 16 chains within 3%
  (about 8 new flops a chain), and the shift simulation runs through all 16.
* The new clock gates and ungated flops take leaves of the core clock tree
  that already clock the register file. Those leaf nets count as changed, and
  the whole top is timed again in every mode at both corners, with hold
  repaired by added cells only.
* Changed nets are routed again (global, then detailed), setup and hold are
  repaired on them, and the rows are filled again before the GDS is written.
* The change is not metal-only. Release 1.2 has no spare cells, so the new
  cells take free sites among the placed ones.

The partition does not change, and neither does any port or other register.
The ECO has its own sign-off configuration (``signoff/gpf_top_eco.toml``) with
the top's limits, a ``[frozen]`` table that holds pins, pin order, outline,
placement and clock tree to release 1.2's routed top except for the listed
cells, and goals on the cells added and nets rerouted.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 mends four faults of the host port, as a second ECO on release
1.3's routed top. The behaviour that it gives is the one that the engine
interface note states (Dropped transfers, Where requests meet, Register map
notes):

* ``eco/host_rtl.patch`` changes ``gpf_host_port.sv`` only, and
  ``eco/host_tb.patch`` adds the testbench's cases. The Makefile applies them
  after release 1.3's patches to a copy under ``build/eco_host``.
* The domain compare is one bit wider than the 4-bit domain field, so that a
  build at D = 16 accepts every domain. A D = 16 build of the patched sources,
  with only ``DOMAINS_PER_HOST`` changed in ``gpf_pkg``, runs in CI.
* A transfer that stays in the input register keeps the verdict of its first
  cycle there (one ``in_held`` flop a port). Only a transfer that passed the
  check can be held, since a dropped one always leaves at once.
* A port in ``PORT_DRAIN`` whose drain has ended is idle, and every
  ``PORT_FLUSH`` cycle clears the skip flag of a dropped first beat.
* The stage starts from release 1.3's routed top and copies in the cones of
  the 45 registers and clock gates whose function changes. An old net that
  reaches new cells does so through one buffer placed beside its driver, and
  the old nets are held while repair works on the new side, so the paths of
  release 1.3 keep their wires.

The ECO has its own sign-off configuration (``signoff/gpf_top_host.toml``)
with the top's limits, a ``[frozen]`` table against release 1.3's routed top
and goals of its own.

Release 1.5 change
~~~~~~~~~~~~~~~~~~

Release 1.5 numbers contexts one way in every unit, as Sizing gives, so that
every D from 4 to 16 works as D = 4 does:

* ``eco/context_rtl.patch`` sizes ``CONTEXTS`` from the domain field in
  ``gpf_pkg``, and takes each host's contexts at ``host * 2^ceil(log2 D)`` in
  ``gpf_top`` (the open epochs that each host port reads) and in
  ``gpf_epoch_ctrl`` (each host's drained flag). ``eco/context_tb.patch``
  numbers contexts the same way in the testbench and adds the run of a D = 6
  build. The Makefile applies both after release 1.4's patches.
* At D = 4 the change moves no logic. The patched top and partition synthesize
  to netlists identical to release 1.4's, and the equivalence tool proves
  release 1.4's routed top and partition equal to the patched RTL. Release
  1.5's layout is therefore release 1.4's, and no new stage is run.

Testbench
---------

The top-level testbench (``gpf_tb``) drives the host, media, register and TAP
ports of ``gpf_top`` and scores every output against a transaction-level
reference model. It sees only the pins, apart from the SRAM models' hooks
given under Root clock gates. Each run is chosen by a plusarg
(``+test=barriers`` and so on) and ends with BENCH PASS or BENCH FAIL.

Release measurement
~~~~~~~~~~~~~~~~~~~

Every run measures the release of each epoch at the pins.
``host_cmp_valid`` is registered at the edge at which every bank applies the
completion event (cycle 6 of the release table), so an epoch whose last
acknowledgement is sampled at edge k and whose completion is first seen after
edge m took m - k + 1 cycles. We checked this against the banks' context tables
in simulation. A plain epoch gives m = k + 5, and the four tables change at
edge m, which is six cycles.

The bound applies when the close was applied at the top by edge k. The
testbench takes the close's edge as the first edge after the barrier at which
that host's ``host_ready`` is registered 1, because the port raises it at the
edge that applies the close. A run fails on any such release over six cycles.
Other epochs are reported and not judged:

* An epoch closed after its last acknowledgement, or one with no line,
  completes from the check after its close and ranks with the other
  completions (see Epoch release). It takes m - c + 1 cycles, where c is the
  later of the close's edge and the edge after which the completion of the
  epoch ahead of it is first seen.
* An epoch gives no measurement when it has no host completion (closed by a
  link loss, completed while its host was lost, or dropped by a core reset),
  or when a reset, BIST or a link loss held ``host_ready`` low and so hid the
  close.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - meaning
   * - ``release_cycles``
     - worst release of the epochs held to the bound
   * - ``release_epochs``
     - number of epochs held to the bound
   * - ``release_after_close_cycles``
     - worst release of epochs closed after their last acknowledgement
   * - ``release_unmeasured_epochs``
     - number of epochs with no measurement

``+test=barriers`` also sweeps a barrier across a forced line. Host 1 writes the
address of a line that bank 1 holds in an open epoch of host 0, so the bank
forces the line out. Host 0's barrier moves one cycle a step, so that in some
steps the close reaches the banks as an event, and the media acknowledges the
line one edge after its second beat. Hosts 2 and 3 keep other completions and
closes ready in some of the same cycles. In this RTL the latest close event
that the line's flag allows is registered three edges before that
acknowledgement is sampled, which is the edge at which the close's echo reaches
the top. A close ranks last on the bus, so it reaches that latest edge only in
the steps where no other event is ready in its cycle, and in the others it is
dropped once the flag has gone. The sweep reaches the latest edge, and every
step releases in six cycles.

Root clock gates
~~~~~~~~~~~~~~~~

Every macro of a bank is clocked by its partition's root gate. Each bank SRAM
model counts the rising edges at its clock pin in a package that the testbench
reads, beside the one through which the testbench injects faults. The testbench
cannot see a partition's pins, so it judges the gates only while the whole
engine is quiet. A core cycle is quiet when:

* no reset pin is asserted, no BIST run is expected and the TAP driver is idle,
* ``cfg_req`` and ``cfg_ack`` are 0,
* no host or media beat, acknowledgement or host completion is on the pins, and
  ``host_ready`` and ``host_link_up`` are unchanged,
* no host is lost, from its loss until its port is ready again, because a lost
  host's epochs complete without a host completion,
* the testbench has no host write queued and the reference model has no line,
  barrier or acknowledgement waiting.

From the seventh quiet cycle in a row on, no bank macro may see a clock edge.
The release of ``core_rst_n`` sets that count. It reaches a partition's pin
three cycles after the engine's, and the partition's reset register, busy flag
and status registers keep the gate open for three cycles more. A run also fails
when the macros of a bank see no edge at all, or when the engine is never quiet
for seven cycles.

Protocol model
--------------

The ordering rules and the drain event bus are model-checked in Murphi, with
Rumur, at the smallest sizes at which requests collide. ``make model`` builds
and runs both models outside CI. Every fix of the design review that a model
holds has a switch, and so do the counting rule of the line return and the stall
on another context's line. The make runs each model with all fixes on, which
must pass, and once with each fix off, which must fail. A run longer than five
minutes fails the make.

Message model
~~~~~~~~~~~~~

The message model holds the messages between host ports, epoch controller,
banks, staging buffer and media, each with any delay. A message that its
receiver does not expect is an error. It has two hosts with one domain each,
two banks with one line address each, two ways, two staging slots with a
generation bit and E = 2, and each host makes at most two writes and three
closes (barriers or link losses) in a run. With one address a bank, every write
hits the lines of its set, so the new way of the same context, the stall on
another context and the stall on a full set all occur. Events reach each bank
with a delay of its own, and acknowledgements come in any order. Any id other
than that of a line the media holds can be acknowledged at any time, which
covers repeated, stale and unknown acknowledgements.

It checks that no line of epoch e+1 reaches the media before every line of
epoch e is acknowledged, that no completion comes before every line of its
epoch and of the epochs before it is acknowledged, that lines to one address
reach the media in the order in which they entered their bank's input
register, that a context never has more than E live epochs, that a bank
receives a context's events in sequence, that no count falls below zero, that
an acknowledgement frees only a line that the media has acknowledged, and that
no state other than the drained one is stuck.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model holds the bank pipeline and the event bus cycle by cycle, one
rule firing a core cycle, with the hosts' and the media's inputs chosen freely
in every cycle. Its stages are one host port stage, the bank input register,
lookup and allocation, the context table and the registered flags with their
sequence bits, the return buffer with ``ret_req``, ``ret_grant`` and its two
beats, the staging count under the counting rule, the staging buffer and media
with the RTL's cycles, and the six cycles of the epoch release. Counted from the
grant, the bank's flag reads 0 from g+6 and the media acknowledges at g+10 at
the earliest, as under Epoch release. The event bus has the priorities given
above and the lowest context first among equals, a close on current and clear
flags is dropped, and a full set with no flushable line forces out the line of
its context's oldest epoch. No other stall or bypass is modelled. It has two
hosts with one domain each, two banks with one set of one way, one staging slot
and E = 2. Host 0 writes at most one line an epoch and can lose its link. Host
1 writes at most two lines an epoch, into bank 0 only, where it fills the set
ahead of host 0.

It checks the two epoch rules above, with the staging buffer in place of the
media, the release bound of six cycles for every epoch closed by its last
acknowledgement, and that a closed epoch completes within twelve cycles once
nothing of it is left, in place of a liveness pass. With the model's former
short path from staging to acknowledgement (the switch ``RTL_CYCLES`` off) it
finds finding M2, which the RTL's cycles rule out. No three-context run
finished within five minutes (model/README.rst gives the sizes tried), so the
bound at more contexts rests on the strict priority of the acknowledged
completion, which the RTL's release assertion checks.

Results
~~~~~~~

Measured with ``make model`` on four threads of a machine shared with other
jobs. The whole make took 15 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - states
     - time
     - result
   * - message model, all fixes on
     - 25,150,481
     - 141 s
     - no error
   * - pipeline model, all fixes on
     - 4,782,416
     - 145 s
     - no error

Each fix switched off on its own gives the counterexample below. Steps are the
length of the shortest counterexample that a breadth-first search on one thread
finds, which in the pipeline model is core cycles, and states are those of the
four-thread run of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 6 10 32

   * - fix switched off
     - model
     - failure
     - steps
     - states
     - testbench case
   * - flags count the input register (R1)
     - pipeline
     - premature completion
     - 5
     - 327
     - ``+test=barriers``, a write stalled behind a full set of bank 0, then
       its host's barrier
   * - flags carry the sequence bit (R1)
     - pipeline
     - premature completion
     - 6
     - 9,727
     - ``+test=host_loss``, a barrier, a write one to eight cycles later and
       the link falling after it, and ``+test=barriers``, the same with a
       barrier in place of the link loss
   * - close after the host's writes (R1)
     - pipeline
     - premature completion
     - 4
     - 442
     - ``+test=barriers``, a barrier right after a write that stalls in its
       bank behind another context's line or a full set
   * - check on every context (R1)
     - pipeline
     - closed epoch stuck
     - 13
     - 417,854
     - ``+test=barriers``, a line of an open epoch forced out of a full set,
       with its acknowledgement let through from before to after the close
   * - counting rule of the line return
     - pipeline
     - premature completion
     - 11
     - 67,969
     - ``+test=barriers``, as for the check on every context
   * - live epochs counted with the open one (R4)
     - pipeline
     - line staged before an older epoch is acknowledged
     - 13
     - 1,010,765
     - ``+test=barriers``, a context held at E live epochs with slow media,
       and a barrier that reopens the oldest epoch's number
   * - acknowledged completion first (R7)
     - pipeline
     - release over six cycles
     - 22
     - 855,160
     - ``+test=barriers``, an acknowledgement that completes an epoch beside
       the close of an empty epoch of another host, with the release
       assertion
   * - event only after the echo (S1)
     - pipeline
     - premature completion
     - 8
     - 201,160
     - ``+test=host_loss`` and ``+test=barriers`` as for the sequence bit, and
       ``+test=barriers``, a close of the next epoch swept from four cycles
       before to six after the last acknowledgement
   * - no event for a younger close (S5)
     - pipeline
     - release over six cycles
     - 21
     - 4,136,312
     - as for the event only after the echo
   * - close dropped on clear flags
     - pipeline
     - release over six cycles
     - 21
     - 799,687
     - ``+test=barriers``, the barrier swept across a forced line
   * - the RTL's cycles from staging to acknowledgement (M2)
     - pipeline
     - release over six cycles
     - 16
     - 490,470
     - ``+test=barriers``, the barrier swept across a forced line, which
       reaches the latest close, with ``ack_finds_flags_current``
   * - generation bit (R5)
     - message
     - an acknowledgement frees a line the media has not acknowledged
     - 11
     - 903
     - ``+test=media_errors``, duplicate acknowledgements within one reuse of
       their slot
   * - barrier waits for the echo (M1)
     - message
     - line at the media before an older epoch is acknowledged
     - 14
     - 198,127
     - ``+test=barriers``, the barrier that reopens the oldest epoch's number
       followed by a write to another bank
   * - stall on another context's line
     - message
     - write at the media ahead of an older write to its address
     - 13
     - 35,076
     - ``+test=same_address``, one address written from four contexts

The message model's steps are those of its earlier single-thread runs, which
the present models leave unchanged. In the close-order trace the write waits in
its host port because the bank's input register is taken. The RTL's input
buffer holds four lines, and no testbench case yet holds a write in its port
behind four stalled lines before its host's barrier.

The message model finds the failure of M1 because its barrier neither waits for
the echo nor has the timing margin given under Reuse of an epoch number. In the
RTL that margin is four cycles, so the testbench case cannot provoke the fault,
and it would show only a change that removes the margin. The sequence-bit
switch also lets the check run while a close waits for the bus.

Left out
~~~~~~~~

* Beats on the media and the host ports. A line is one transfer, or one
  message, and the pipeline model counts the media's two beats as cycles of
  its staging path.
* The crossbar arbiter (the pipeline model serves the lowest host first),
  credits beyond one input register, the SRAM slot schedule with the drain's
  slot in four, and the drain pick's batch mask and lost-host priority. The
  pick's fairness is a liveness question that neither model checks.
* Reset, BIST and the register port.
* In the pipeline model, a second way, a second staging slot, a third context,
  and deadlock, because Rumur's liveness pass did not finish in time at this
  size. Deadlock is checked in the message model only, and the stuck-epoch
  check stands in for completions.
* The pipeline model frees a way when its line enters the return buffer, earlier
  than the design, which frees it when the staging buffer accepts the line.
* The host path. The models' host port has one stage, and the pipeline model
  passes with a line of a reused epoch number reaching an input register one
  edge after the banks apply the completion. The RTL's path is the one given
  under Reuse of an epoch number.

Risks
-----

* The drain pick and the per-context flags fan in from line-state flops spread
  around the data SRAMs, under the SLVT cap. The flops are kept in one logic
  column, and the pick works from registered masks.
* The epoch release leaves no spare cycle. The event drivers sit at the spine
  centre and each partition registers the event at its pins, so a late wire
  from the spine to a partition has no stage to borrow.
* About 2,800 crossbar and return wires run along the spine into the
  partitions' spine-facing edges, and about 120 south-edge wires pass through
  the south channel or over the partitions on M7.
* Each partition's tree starts at a root clock gate, and the top's tree must
  balance with the partitions' latency for the lockup latches and for hold. The
  top's tree allows for the latency that the partition views give, and flat
  timing checks it.
* At the peak every data SRAM cycle of a bank is used, so drain reads must never
  lose a slot they could have used.
* The top came out at 44,597 cells at its first synthesis, 2.6 times its
  share, against a sign-off ceiling of 1.5 times the 34,000 cells set for it
  (51,000). Buffers, hold repair and the scan swap still have to fit in the
  remaining 6,400.
