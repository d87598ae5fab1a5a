Persistent flush engine interface
=================================

The engine (``gpf_top``) takes posted 64-byte line writes and flush barriers
from four host ports, holds the lines in four bank partitions (``gpf_bank``,
instances ``u_bank0`` to ``u_bank3``) and writes them to one media port in the
order that the barriers demand. This note gives what is seen at the pins and
registers of both levels, and the outcome wherever two requests meet on one
address or resource. It is written for D = 4 flush domains per host, the value
that the first synthesis chose, so there are 16 contexts and E = 8 live epochs
per context. The widths that follow D are marked.

Every ``core_clk`` port is sampled at, or driven from a flop clocked by, the
rising edge of ``core_clk``. A valid/ready transfer happens at a rising edge
where both are 1. The sender holds valid and every field stable until the
transfer, and a receiver may lower ready at any time.

Top ports
---------

Host ports are packed by host. Host ``h`` owns bits ``[W*h+W-1:W*h]`` of a
field of ``W`` bits per host (``host_data[256*h+255:256*h]``, for example).

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 1.176 ns (850 MHz)
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low, both edges synchronized inside
   * - ``reg_clk``
     - 1
     - in
     -
     - register port clock, 10 ns
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset, active low, both edges synchronized inside
   * - ``tck``
     - 1
     - in
     -
     - TAP clock, 40 ns
   * - ``trst_n``
     - 1
     - in
     - async
     - TAP reset, active low, acts asynchronously on the TAP
   * - ``scan_en``
     - 1
     - in
     - core_clk
     - scan shift enable, 0 in functional and BIST use
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan test, 0 otherwise
   * - ``scan_in``
     - 16
     - in
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - core_clk
     - scan chain outputs

.. list-table:: Host ports (west edge, core_clk)
   :header-rows: 1
   :widths: 18 8 6 68

   * - port
     - width
     - dir
     - meaning, per host
   * - ``host_valid``
     - 4
     - in
     - a beat or a barrier is offered
   * - ``host_ready``
     - 4
     - out
     - the port takes the offered transfer
   * - ``host_data``
     - 1024
     - in
     - 256 data bits of a beat, byte ``i`` in bits ``[8i+7:8i]``
   * - ``host_strb``
     - 128
     - in
     - 32 byte enables of a beat
   * - ``host_addr``
     - 184
     - in
     - 46-bit line address (byte address bits 51 to 6), first beat
   * - ``host_last``
     - 4
     - in
     - second beat of a line, or a barrier
   * - ``host_barrier``
     - 4
     - in
     - the transfer is a flush barrier
   * - ``host_domain``
     - 16
     - in
     - flush domain, four bits whatever D is, first beat or barrier
   * - ``host_link_up``
     - 4
     - in
     - level, the host's link is up
   * - ``host_cmp_valid``
     - 4
     - out
     - one-cycle pulse, a barrier of this host has completed
   * - ``host_cmp_domain``
     - 16
     - out
     - domain of the completed barrier, with ``host_cmp_valid``

.. list-table:: Media port (east edge, core_clk)
   :header-rows: 1
   :widths: 18 8 6 68

   * - port
     - width
     - dir
     - meaning
   * - ``media_valid``
     - 1
     - out
     - a line beat is offered
   * - ``media_ready``
     - 1
     - in
     - the controller takes the beat
   * - ``media_data``
     - 256
     - out
     - data of the beat (beat 0 holds bytes 0 to 31 of the line)
   * - ``media_strb``
     - 32
     - out
     - byte enables of the beat
   * - ``media_addr``
     - 46
     - out
     - line address, on both beats
   * - ``media_last``
     - 1
     - out
     - second beat of the line
   * - ``media_id``
     - 7
     - out
     - ``{generation, slot[5:0]}``, on both beats
   * - ``media_ack_valid``
     - 1
     - in
     - one-cycle pulse, a line is persistent
   * - ``media_ack_id``
     - 7
     - in
     - ``media_id`` of the acknowledged line

.. list-table:: Register port (south edge, reg_clk) and TAP (south edge, tck)
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``cfg_req``
     - 1
     - in
     - reg_clk
     - request, a level held until ``cfg_ack`` rises
   * - ``cfg_write``
     - 1
     - in
     - reg_clk
     - 1 write, 0 read
   * - ``cfg_addr``
     - 12
     - in
     - reg_clk
     - byte address of a 32-bit register
   * - ``cfg_wdata``
     - 32
     - in
     - reg_clk
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - reg_clk
     - acknowledge, a level held until ``cfg_req`` falls
   * - ``cfg_rdata``
     - 32
     - out
     - reg_clk
     - read data, valid while ``cfg_ack`` is 1
   * - ``cfg_error``
     - 1
     - out
     - reg_clk
     - unmapped address, valid while ``cfg_ack`` is 1
   * - ``tap_tms``
     - 1
     - in
     - tck
     - TAP mode select, sampled on the rising edge
   * - ``tap_tdi``
     - 1
     - in
     - tck
     - TAP data in, sampled on the rising edge
   * - ``tap_tdo``
     - 1
     - out
     - tck
     - TAP data out, changes on the falling edge

Host port protocol
------------------

A line is two transfers on one host port. The first has ``host_last`` = 0 and
carries the address, the domain, bytes 0 to 31 and their enables. The second has
``host_last`` = 1 and carries bytes 32 to 63 and their enables. Its address and
domain fields are ignored. The port may lower ``host_ready`` between the two
beats, and other transfers of the same host never come between them.

A barrier is one transfer with ``host_barrier`` = 1. Only ``host_domain`` is
used. ``host_last`` should be 1, but a transfer with ``host_barrier`` = 1 is a
barrier whatever ``host_last`` holds.

Each write belongs to a context, ``{host, domain}``, and to the epoch of that
context that is open when its first beat is accepted. A barrier closes the open
epoch of its context and opens the next one. Writes and barriers of one host
are taken in the order in which the port accepts them.

A context's number is the bit field ``{host, domain}``, with a domain field of
ceil(log2 D) bits (CTX_W = 2 + ceil(log2 D)). The number is therefore
host * 2^ceil(log2 D) + domain, which is host * D + domain only where D is a
power of two. ``CTX_SELECT``, the barrier log's word address and its records
all use this number. Where D is not a power of two, the numbers of domains D
and above belong to no context (at D = 6, numbers 6, 7, 14, 15, 22, 23, 30 and
31), and ``CTX_STATUS`` reads its reset value for them.

Address hash
~~~~~~~~~~~~

The bank and the set of a line follow from its 46-bit address ``a``, so a
testbench can aim lines at one bank or one set. Seven fold bits are formed as

``fold[i] = a[i] ^ a[i+7] ^ a[i+14] ^ a[i+21] ^ a[i+28] ^ a[i+35] ^ a[i+42]``

for ``i`` = 0 to 6, where terms above bit 45 are left out. The bank is
``fold[1:0]`` and the set is ``fold[6:2]``. Lines of one set share four ways, so
a fifth line in one set waits for a way.

Ready
~~~~~

``host_ready[h]`` is 0 while any of these holds, and 1 otherwise:

* the core is in reset, or in the cycles after it that are given under Resets
* memory BIST is running
* host ``h`` is lost (its link fell) and its drain has not completed, or its
  link is down
* a barrier of host ``h`` has been accepted and its close has not been applied
  yet, because the host's earlier lines have not all reached their banks or
  its context already has E live epochs
* the line's bank has no room or the crossbar serves another host (a bank
  conflict)

``host_ready`` comes from a flop. A transfer that the port takes as one of
these cases begins is held until it can go on, so no accepted transfer is lost,
and from the edge that takes a barrier nothing more is taken until the
barrier's close is applied. With no bank conflict a port accepts a line every
two cycles.

Completions
~~~~~~~~~~~

``host_cmp_valid[h]`` pulses for one cycle with ``host_cmp_domain`` for each
completed barrier. There is no back-pressure. A barrier completes when every
line of its epoch and of every earlier epoch of its context has been
acknowledged by the media, and only then. A testbench can check this strictly:
the acknowledgement of each such line is sampled at an edge before the one at
which the completion pulse is first seen. Completions of one context come in
barrier order. Completions of different contexts come in any order, and
completions of different hosts can come in the same cycle.

Completions are not given for epochs closed by a link loss. When a host's link
falls, a completion of that host can still be registered at the first two edges
after the one that first samples the link low. After that none is given to the
host until its drain ends, and an epoch that completes in that time never
gets one.

Ordering
~~~~~~~~

The engine keeps these rules, and each can be checked at the media pins:

* a line of a context is sent (its first beat transferred) only after every
  line of every earlier epoch of that context has been acknowledged
* every line that is accepted and not dropped is sent exactly once, unless a
  core reset discards it
* lines to one address keep the order given under Where requests meet

Apart from these rules, lines of different contexts, and lines of one epoch of
one context, leave in any order.

Dropped transfers
~~~~~~~~~~~~~~~~~

A dropped transfer is accepted (``host_ready`` is 1) and then discarded.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - transfer
     - count
     - effect
   * - line or barrier to a domain that is disabled in ``DOMAIN_EN_h``, or not
       below D (see Domain enables changed in traffic under Where requests
       meet)
     - ``DROP_COUNT_h`` + 1 per line or barrier
     - none; a dropped barrier gets no completion
   * - barrier while a first beat is held
     - ``PROTO_ERR_COUNT`` + 1
     - the half line is dropped and the barrier takes effect, or is dropped
       and counted in ``DROP_COUNT_h`` too if its domain is disabled
   * - first beat while a first beat is held (``host_last`` = 0 twice)
     - ``PROTO_ERR_COUNT`` + 1
     - the held half line is dropped and the new beat is held as a first beat
   * - ``host_last`` = 1 with no first beat held, other than the second beat
       of a dropped first beat
     - ``PROTO_ERR_COUNT`` + 1
     - the beat is dropped
   * - any transfer at an edge that samples ``host_link_up[h]`` = 0
     - none
     - ignored, as if ``host_valid`` were 0

A first beat that is itself dropped is not held. A barrier or a first beat
after it adds nothing to ``PROTO_ERR_COUNT``, and its second beat is dropped
with it and not counted. A link loss between the two beats abandons the line,
as given under Host loss between the beats of a line (Where requests meet).

Media port protocol
-------------------

Each line goes out as two beats, ``media_last`` = 0 then 1, with the same
``media_addr`` and ``media_id`` on both. Lines are never interleaved, but
``media_valid`` may be 0 for some cycles between the two beats of a line. Lines
leave in the order in which the staging buffer accepted them from the banks.

``media_id`` is ``{generation, slot}``. The slot (0 to 63) is the staging
buffer slot that holds the line, and its generation bit toggles each time the
slot is given a new line. A core reset leaves every slot free with generation
0, so the first line of a slot goes out with generation 1.

The controller acknowledges each line once, with a one-cycle
``media_ack_valid`` pulse and its ``media_ack_id``, at most one a cycle and in
any order. The acknowledgement states that the line is persistent, and it must
be sampled at least one edge after the edge that transferred the line's second
beat. The engine frees the slot on acknowledgement.

The controller must meet these rules, because the engine cannot check them:

* writes to one line address are applied in the order in which they are
  received
* a line whose second beat has not arrived when ``core_rst_n`` is asserted is
  discarded, and the next first beat is the start of a new line
* before ``core_rst_n`` is released, every outstanding acknowledgement has been
  given or cancelled, so no acknowledgement of a line sent before a core reset
  arrives after it
* a repeated acknowledgement is sampled no later than the edge that transfers
  the second beat of the next line with the same id, which is the line that
  the slot takes two lines later. The slot then waits with the same
  generation, and a later repeat would free that line.

Acknowledgements that the engine can see to be wrong are dropped and counted in
``BAD_ACK_COUNT``:

* an id whose slot does not wait for an acknowledgement, because it is free or
  its line's second beat was transferred at the same edge or later
* an id whose generation differs from the slot's

A dropped acknowledgement changes no other state.

Register port protocol
----------------------

The register port uses a four-phase handshake on ``reg_clk``:

#. the requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable
#. the engine raises ``cfg_ack`` with ``cfg_rdata`` and ``cfg_error`` valid
#. the requester lowers ``cfg_req``
#. the engine lowers ``cfg_ack``, and the next request may start

The registers live in the core domain, so each access crosses into it and back.
An access takes effect at one core edge between the rise of ``cfg_req`` and the
rise of ``cfg_ack``. An address that is not in the map below, including one
that is not a multiple of four, gives ``cfg_error`` = 1 and ``cfg_rdata`` = 0,
and a write to it is ignored. A write to a read-only register is ignored
without an error. Bits that the map does not define read 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x47504631
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00010104
     - [4:0] D, [9:5] E, [17:10] staging slots (64)
   * - 0x010 + 4h
     - ``DOMAIN_EN_h``
     - RW
     - all D enables set (0x0000000F at D = 4)
     - [D-1:0] domain enables of host h
   * - 0x020
     - ``HOST_STATUS``
     - RO
     - 0x00008888
     - four bits per host h at [4h+3:4h]: link up, lost, barrier stall,
       port idle
   * - 0x024
     - ``DRAIN_DONE``
     - RW1C
     - 0
     - [3:0] bit h set when host h's loss drain completes
   * - 0x028
     - ``DRAIN_LIMIT``
     - RW
     - 0
     - [23:0] core cycles that a loss drain may run, 0 turns the time-out
       off (release 1.3)
   * - 0x02C
     - ``DRAIN_OVERRUN``
     - RW1C
     - 0
     - [3:0] bit h set when host h's loss drain runs longer than
       ``DRAIN_LIMIT`` cycles (release 1.3)
   * - 0x030 + 4h
     - ``DROP_COUNT_h``
     - RO, write clears
     - 0
     - [15:0] dropped lines and barriers of host h, saturating
   * - 0x040
     - ``PROTO_ERR_COUNT``
     - RO, write clears
     - 0
     - [15:0] dropped half lines and malformed transfers of all hosts,
       saturating
   * - 0x044
     - ``BAD_ACK_COUNT``
     - RO, write clears
     - 0
     - [15:0] dropped media acknowledgements, saturating
   * - 0x050
     - ``CTX_SELECT``
     - RW
     - 0
     - [CTX_W-1:0] context number ``{host, domain}`` for ``CTX_STATUS``
   * - 0x054
     - ``CTX_STATUS``
     - RO
     - 0x00000040
     - selected context: [2:0] open epoch, [5:3] oldest epoch, [9:6] live
       epochs, [16:10] lines in the staging buffer, [17] oldest epoch closed,
       [18] E live epochs, so a barrier of the context would stall
   * - 0x060
     - ``LOG_INDEX``
     - RW
     - 0
     - [7:0] barrier log word
   * - 0x064
     - ``LOG_DATA_LO``
     - RO
     - 0
     - a read reads the log word at ``LOG_INDEX`` and returns its bits 31:0
   * - 0x068
     - ``LOG_DATA_HI``
     - RO
     - 0
     - bits 63:32 of the word last read through ``LOG_DATA_LO``
   * - 0x070
     - ``STAGING_STATUS``
     - RO
     - 0
     - [6:0] staging slots in use (0 to 64)
   * - 0x074
     - ``CYCLE_COUNT``
     - RO
     - 0
     - core cycles, 0 after the third edge that samples ``core_rst_n`` high
       and one more at every later edge, wraps at 2\ :sup:`32`

Only the widths of ``DOMAIN_EN_h`` (D bits) and ``CTX_SELECT`` (CTX_W bits, 4
at D = 4) follow D. Every other field keeps its place for D from 4 to 16, and
epoch numbers narrower than their field are padded with zeros.

``HOST_STATUS`` bits of host h, from bit 4h up, are:

* link up, as the core samples ``host_link_up[h]`` (0 in the first cycle after
  a core reset)
* lost, set from the edge after the first one that samples the link low
  while the port runs. It clears at the edge that ends the drain's last cycle
  (see Drain time-out) if the link has been sampled up by then, and otherwise
  at the edge after the one that next samples the link up. A BIST run that
  still holds ``host_ready`` low does not keep it set.
* a barrier's close is offered and not yet taken, mostly because its context
  has E live epochs
* port idle, with no half line, no transfer in the input register, no pending
  close and no drain still running. A lost host whose drain has ended reads
  idle for as long as its link stays down.

``CTX_STATUS`` counts live epochs from the oldest incomplete one to the open one
(1 to E). Its reset value shows one live epoch, the open epoch 0.

A count cleared by a write in the same core cycle as an event ends at the number
of events of that cycle, so no event is lost. A ``DRAIN_DONE`` bit set and
cleared in the same cycle stays set.

Drain time-out
~~~~~~~~~~~~~~

Release 1.3 adds ``DRAIN_LIMIT`` and ``DRAIN_OVERRUN``. In releases 1.0 to 1.2
both addresses answer ``cfg_error`` = 1. The time-out only reports: a drain
goes on whether or not its bit is set, and no other port or field changes.

A loss drain of host h runs from the first core cycle in which ``HOST_STATUS``
shows bit 4h+1 set up to and including the cycle in which the drain completes,
which is the cycle whose ending edge sets ``DRAIN_DONE`` bit h. Note that bit
4h+1 stays set after the drain has completed for as long as the link stays
down, and those cycles are not counted. At the pins:

* the first cycle of the drain begins at the edge after the first one that
  samples ``host_link_up[h]`` low with the port running after it, which is
  once the link has been seen up after the core reset (see Resets for the
  first edge that samples it) and any earlier drain of the host has ended at
  that edge or before
* when the link is up again before the drain completes, and no BIST run holds
  the port, ``host_ready[h]`` rises at the edge that ends the last cycle of
  the drain, whatever ``host_valid[h]`` and the other hosts do

So a drain that starts with edge s and raises ready at edge r has run r - s
cycles, where s is the edge after the first that samples the link low. The
drain completes once the D closes of the loss and every earlier epoch of the
host have completed, so it runs for at least D + 2 cycles. Its cycles are
counted during a BIST run too.

Number the cycles of one drain from 1. With L the value that ``DRAIN_LIMIT``
holds in cycle k, the edge that ends cycle k sets ``DRAIN_OVERRUN`` bit h when
L is not 0 and k > L. A drain that completes within L cycles therefore sets no
bit, and one that still runs in its cycle L + 1 sets the bit at the end of that
cycle. The bit is set again at the end of every later cycle of the drain, so a
bit cleared while the drain runs past its limit is set again one cycle later.
A write to ``DRAIN_LIMIT`` takes effect at its access edge, and the new value
is compared from the next cycle, so a limit written at or below the cycles
already run sets the bit at the end of that next cycle. Cycles are counted up
to 2\ :sup:`24` and then held, so a drain of any length can overrun the largest
limit. Each new drain of a host counts from 1 again. The four hosts count on
their own, and two drains that start in the same cycle and both run past the
limit set their bits in the same cycle.

A 1 written to a ``DRAIN_OVERRUN`` bit clears it. A bit set and cleared in the
same cycle stays set, as in ``DRAIN_DONE``. Bits 31:24 of ``DRAIN_LIMIT`` and
bits 31:4 of ``DRAIN_OVERRUN`` read 0 and ignore writes.

A register access takes effect at one core edge between the rise of
``cfg_req`` and the rise of ``cfg_ack`` (see Register port protocol), so a
write that races the drain has these outcomes. Let a and b be the drain cycles
in which ``cfg_req`` and ``cfg_ack`` rise:

* a limit written below a sets the bit by the end of cycle b + 1
* a limit written at or above the drain's length leaves the bit as the old
  limit sets it up to the access edge
* a limit between those, or 0, near the old limit, gives either outcome
* a clear whose window ends before cycle L + 1 leaves the bit set by the
  drain, and so does a clear whose window lies inside cycles L + 1 to the
  drain's second last cycle
* a clear whose window starts after the drain's last cycle leaves the bit
  clear, and one whose window holds that last cycle gives either outcome

Barrier log
-----------

The barrier log holds two 64-bit records for every live epoch of every context,
at word ``{ctx, epoch, kind}``, which is 8 bits for every D from 4 to 16. The barrier record (kind 0) is written
when the close of the epoch is applied. The completion record (kind 1) is
written when the epoch completes. Each is one whole-word write.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - bits
     - barrier record
     - completion record
   * - [63]
     - valid, 1
     - valid, 1
   * - [62]
     - kind, 0
     - kind, 1
   * - [61]
     - cause of the close: 0 barrier, 1 link loss
     - cause of the close
   * - [60:54]
     - ``{ctx, epoch}``, at D = 4 context [60:57] and epoch [56:54]
     - ``{ctx, epoch}``
   * - [53:48]
     - 0
     - 0
   * - [47:40]
     - 0
     - lines of the epoch written to the media, saturating at 255
   * - [39:32]
     - 0
     - of those, lines forced out early, saturating at 255
   * - [31:0]
     - ``CYCLE_COUNT`` when the close was applied
     - ``CYCLE_COUNT`` when the epoch completed

A word keeps its record until the next epoch with the same number closes or
completes. The log is not cleared by a core reset, so words read after a reset
can hold records from before it until they are written again. After
power-up a word is undefined, and can read as a valid record, until it is
written or a BIST run clears it. Memory BIST leaves every word 0, so after
BIST every record reads as invalid.

A testbench can check each record against its own scoreboard: the context,
epoch, cause and line count exactly, the early count as at most the line count,
and the cycle stamps as ordered (close before completion) and within the
cycles between the barrier's acceptance and its completion pulse.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Capture-IR loads 0001. Test-Logic-Reset, by ``trst_n`` or by five cycles of
``tap_tms`` = 1, selects IDCODE. ``tap_tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR. Data registers shift least
significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - code
     - instruction
     - DR bits
     - data register
   * - 0001
     - IDCODE
     - 32
     - 0x10475001: version 1, part 0x0475, manufacturer 0 (the chip's own code
       is set at integration), bit 0 = 1
   * - 1000
     - MBIST_START
     - 1
     - the BIST start level, captured with its current value and loaded on
       Update-DR
   * - 1001
     - MBIST_STATUS
     - 64
     - read only: [30:0] done per macro, [61:31] fail per macro, [62] running,
       [63] the last start was refused
   * - 1111
     - BYPASS
     - 1
     - captures 0; every other code also selects BYPASS

A BIST run starts when the start level rises. The core acts on the rising edge
only, so a level that stays 1 starts one run, and a new run needs the level
written to 0 and then 1. A start is accepted only while the engine is idle (no
line buffered, staging buffer empty, every port idle bit of ``HOST_STATUS``
set, no drain event pending).
Otherwise it is refused: bit 63 is set, no memory is touched and traffic goes
on. An accepted start clears bit 63, sets bit 62 and holds the host ports not
ready for 16 core cycles before the March engines start. If a transfer taken at
the start edge makes the engine busy within those cycles, the start is withdrawn
and reported as refused, with no memory touched. The done and fail bits clear
when the engines start. All 31 macros run March C- in parallel at speed, and the run must end within
40,000 core cycles of the start. Done and fail bits stay until the next
accepted start or a core reset.

.. list-table:: Macro numbering in MBIST_STATUS
   :header-rows: 1
   :widths: 20 80

   * - macro
     - memory
   * - 7b + 0
     - bank b, data SRAM 0 (256x128, beat bits 127:0)
   * - 7b + 1
     - bank b, data SRAM 1 (256x128, beat bits 255:128)
   * - 7b + 2 to 7b + 5
     - bank b, tag SRAMs of ways 0 to 3 (32x46)
   * - 7b + 6
     - bank b, byte enable SRAM (128x64)
   * - 28
     - barrier log (256x64)
   * - 29
     - staging buffer, even slots (64x256)
   * - 30
     - staging buffer, odd slots (64x256)

Bank partition ports
--------------------

Every ``gpf_bank`` port is on ``core_clk`` and on the partition's spine-facing
edge. Every input is registered at the pin inside the partition, every output
comes from a flop inside it, and the top drives every bank input from a flop.
Widths are given for D = 4 (CONTEXTS = 16, CTX_W = 4, EPOCH_W = 3). At any D,
CONTEXTS is 4 * 2^ceil(log2 D), one bit for each context number.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 66

   * - port
     - width
     - dir
     - meaning
   * - ``core_clk``
     - 1
     - in
     - core clock, ahead of the root clock gate
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset, active low, from a top flop
   * - ``wake``
     - 1
     - in
     - the top has a transfer, event or start for this bank next cycle
   * - ``xbar_valid``
     - 1
     - in
     - a line beat
   * - ``xbar_beat``
     - 1
     - in
     - 0 first beat, 1 second beat
   * - ``xbar_data``
     - 256
     - in
     - beat data
   * - ``xbar_strb``
     - 32
     - in
     - beat byte enables
   * - ``xbar_addr``
     - 46
     - in
     - line address, first beat
   * - ``xbar_set``
     - 5
     - in
     - set from the address hash, first beat
   * - ``xbar_ctx``
     - CTX_W
     - in
     - context, first beat
   * - ``xbar_epoch``
     - EPOCH_W
     - in
     - epoch, first beat
   * - ``xbar_credit``
     - 1
     - out
     - one-cycle pulse, a line has left the input buffer
   * - ``drain_valid``
     - 1
     - in
     - a drain event
   * - ``drain_ctx``
     - CTX_W
     - in
     - context of the event
   * - ``drain_oldest``
     - EPOCH_W
     - in
     - the context's oldest incomplete epoch after the event
   * - ``drain_closed``
     - 1
     - in
     - that epoch is closed
   * - ``drain_seq``
     - 1
     - in
     - the context's sequence bit after the event
   * - ``drain_lost``
     - 4
     - in
     - level per host, lines of these hosts are drained first
   * - ``drain_flag``
     - CONTEXTS
     - out
     - bit c: the bank holds a line of context c's oldest epoch
   * - ``drain_flag_seq``
     - CONTEXTS
     - out
     - bit c: sequence bit of the last event applied to context c
   * - ``ret_req``
     - 1
     - out
     - level, a picked line waits in the return buffer
   * - ``ret_grant``
     - 1
     - in
     - one-cycle pulse, the top takes the waiting line
   * - ``ret_valid``
     - 1
     - out
     - a returned beat
   * - ``ret_beat``
     - 1
     - out
     - 0 first beat, 1 second beat
   * - ``ret_data``
     - 256
     - out
     - beat data
   * - ``ret_strb``
     - 32
     - out
     - beat byte enables
   * - ``ret_addr``
     - 46
     - out
     - line address, both beats
   * - ``ret_ctx``
     - CTX_W
     - out
     - context, both beats
   * - ``ret_evict``
     - 1
     - out
     - the line was forced out before its epoch closed, both beats
   * - ``bist_start``
     - 1
     - in
     - one-cycle pulse, start March C- on the bank's seven macros
   * - ``bist_done``
     - 1
     - out
     - level, the seven macros are tested
   * - ``bist_fail``
     - 7
     - out
     - per macro (numbered 0 to 6 as in MBIST_STATUS), valid with
       ``bist_done``
   * - ``bist_idle``
     - 1
     - out
     - the bank holds no line and has nothing in flight
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the root gate's test enable
   * - ``test_mode``
     - 1
     - in
     - scan test
   * - ``scan_in``
     - 4
     - in
     - inputs of the partition's four chain segments
   * - ``scan_out``
     - 4
     - out
     - outputs of the four segments, 0 in RTL before stitching

Wake and reset
~~~~~~~~~~~~~~

``wake`` is 1 in cycle t-1 for every cycle t in which the bank's input pins
show ``xbar_valid``, ``drain_valid``, ``ret_grant`` or ``bist_start``, or a
change of ``drain_lost``. The bank registers ``wake`` and ``core_rst_n`` ahead
of its root clock gate. The gate is open while the registered wake, the bank's
busy flag, the reset or a BIST run is 1, and ``scan_en`` opens it for test.
During a bank reset every output is 0.

We call a cycle active at the bank's pins when ``wake``, ``xbar_valid``,
``drain_valid``, ``ret_grant`` or ``bist_start`` is 1, ``core_rst_n`` is 0, or
``drain_lost`` or any output differs from the cycle before. Let t be the last
active cycle. If ``bist_idle`` is 1 and no BIST run is in progress (from
``bist_start`` until ``bist_done`` rises), the gate's enable is 0 from cycle
t+3 on, and with ``scan_en`` at 0 the gate stays closed until the cycle after
the next ``wake`` or reset. The gate therefore passes at most the two edges
that end cycles t+1 and t+2. A ``wake`` with nothing behind it uses both,
because the registered wake holds the gate open in t+1 and the busy flag in
t+2.

Line input (``xbar_``)
~~~~~~~~~~~~~~~~~~~~~~

A line is two beats on consecutive cycles, ``xbar_beat`` 0 then 1. The address,
set, context and epoch are valid with beat 0. After a reset the top holds four
line credits for each bank (BANK_CREDITS). It sends a line only while it holds
a credit and spends one per line. The bank pulses ``xbar_credit`` once for every
line that leaves its input buffer, in the first cycle of the line's write slot,
and a credit can be used again from the next cycle. The bank sustains one line
every two cycles when no line stalls.

Drain events and flags (``drain_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top sends at most one event a cycle, shared by the four banks. An event
carries a context, its oldest incomplete epoch after the event, whether that
epoch is closed, and the context's new sequence bit. Events are sent for two
reasons only:

* a completion, which advances the oldest epoch and carries the closed state of
  the new oldest epoch
* a close of the oldest epoch (the open epoch is the oldest) while some bank
  flags a line of it

A close of a younger epoch, or of an oldest epoch that no bank flags, sends no
event. The sequence bit of a context toggles
with every event, and the top sends an event for a context only when all four
banks return the top's current bit for it in ``drain_flag_seq``.

The bank applies an event to its context table and to its lines in the cycle
after the event is registered at its pins. A line allocated in that cycle takes
the new state. ``drain_flag[c]`` is 1 while the bank holds a line of context c
whose epoch is c's oldest, counted from the cycle in which its input register
accepts the line (stalled lines included) until the return of the line ends
(below). It is registered together with ``drain_flag_seq[c]``, so a flag is
always paired with the event that it reflects.

``drain_lost`` names the hosts whose drain runs. The bank picks their flushable
lines before any other.

Line return (``ret_``)
~~~~~~~~~~~~~~~~~~~~~~

``ret_req`` is 1 while a picked line waits in the bank's return buffer. The top
grants it with a one-cycle ``ret_grant`` in cycle g, only when it has a staging
slot and a staging write cycle for the line. The bank drives beat 0 in cycle
g+2 and beat 1 in cycle g+3, with ``ret_addr``, ``ret_ctx`` and ``ret_evict`` on
both. ``ret_req`` still reads 1 in cycle g+1, so the top must not grant the same
bank again in g+1. The bank can read its next line into the return buffer from
g+2, so one bank returns at most one line every six cycles.

No line may be missing from both counts at once. The bank keeps the line in
``drain_flag`` until the edge that ends cycle g+3, so its registered flag can
fall at the end of cycle g+4 at the earliest. It must also fall by the end of
cycle g+5, which this bank does, because the six-cycle release of a line forced
out of an open epoch rests on it (a flag held to the end of g+6 still meets the
bound with no edge to spare, and one held longer breaks it). The top counts the
line in its staging count of ``ret_ctx`` from the edge that ends cycle g+3 at
the latest.

Memory BIST (``bist_``)
~~~~~~~~~~~~~~~~~~~~~~~

``bist_start`` is a one-cycle pulse that the top sends only while the bank's
``bist_idle`` is 1. ``bist_done`` rises when the bank's seven macros have been
tested and stays 1 until the next start or reset. ``bist_fail`` is valid while
``bist_done`` is 1.

Where requests meet
-------------------

The outcomes below hold at the pins. Where the order is free, a testbench must
accept either order and check only what is stated.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two lines to one address from one host
     - The media receives them in the order in which the host port accepted
       them, whatever their domains and epochs. A later line of the same
       context never replaces the earlier one in the bank, so both are
       written to the media.
   * - Two lines to one address from two hosts
     - The media receives them in the order in which they entered their
       bank's input register, which the crossbar's arbitration decides, so the
       order is free at the pins.
       Each line reaches the media exactly once, and the lines of each host
       keep that host's order. A line whose first beat is accepted after
       another line to that address has been sent always comes after it.
   * - A line that meets a buffered line of another context at one address
     - The new line waits in the bank until the old one has left for the
       staging buffer, and the bank's input stalls meanwhile. The old line is
       forced out early if its epoch is the oldest of its context, and
       otherwise leaves when its epoch's turn comes.
   * - A write and a barrier of one host, same domain
     - A line whose second beat is accepted before the barrier belongs to the
       closed epoch. A line whose first beat is held when the barrier arrives
       is dropped (see Dropped transfers). A line accepted after the barrier
       belongs to the new epoch and reaches the media only after every line
       of the closed epoch has been acknowledged.
   * - A write and a barrier of one host, different domains
     - Independent contexts. The order between them at the media is free.
   * - A barrier on an empty domain
     - The epoch completes with no media traffic and the completion is given,
       in barrier order after any earlier barrier of the context.
   * - Back-to-back barriers of one context
     - Each closes one epoch and completes in order. After a barrier the port
       takes nothing until the barrier's close is applied. A barrier that would make E + 1 live epochs is accepted and
       then holds the port not ready until the oldest epoch completes.
   * - Host loss before a first beat
     - Nothing of the line is taken. Transfers are ignored from the first
       edge that samples the link down until the port is ready again, and
       ``host_ready`` is 0 within two cycles of that edge.
   * - Host loss between the beats of a line
     - The first beat, whether held or itself dropped, is discarded and adds
       nothing to ``PROTO_ERR_COUNT``. The loss abandons the line, so a
       second beat sent after the drain without a new first beat has no
       first beat held and is counted.
   * - Host loss after a line's second beat
     - The line is kept and drained to the media with the host's other lines.
   * - Host loss before, during and after a barrier
     - A barrier accepted at an edge that samples the link up is applied. A
       transfer at an edge that samples it down is ignored. After the fall
       the port closes the open epoch of every domain of the host (cause 1 in
       the log), after the host's accepted lines have reached their banks. No
       completion is given for those closes. An earlier barrier whose epoch
       completes after the fall gets its completion only if it falls at the
       edges given under Completions.
   * - Host loss drain
     - The lost host's lines drain epoch by epoch in each context, ahead of
       other lines in each bank, while the other hosts keep writing. A bank
       still sends first the lines that it picked before the lost host's
       lines were ready. At most two of them wait, one for its read slot and
       one being read into the return buffer or held there, besides a line
       whose beats are already leaving the bank. When the drain is complete,
       ``DRAIN_DONE`` bit h is set.
   * - Link up again during the drain
     - The port stays not ready until the drain is complete. It then becomes
       ready with the link up. Each context of the host then has one live,
       open and empty epoch. A link that falls again during the drain changes
       nothing.
   * - Link down when the core reset ends
     - No drain runs and ``DRAIN_DONE`` stays 0. The port becomes ready when
       the link is first seen up.
   * - Domain enables changed in traffic
     - A line or barrier is judged by the enables in force at the edge that
       accepts its first beat, or the barrier, however long the port then
       holds it. Lines already buffered, open epochs and pending completions
       of a disabled domain are kept and behave as before. Its open epoch can
       then be closed only by a barrier after the domain is enabled again, or
       by a link loss.
   * - Duplicate media acknowledgement
     - Dropped and counted, so the slot's new line (the generation has
       toggled) is not freed.
   * - Unknown or wrong-generation acknowledgement
     - Dropped and counted, with no other effect.
   * - Acknowledgement during a core reset
     - Ignored and not counted, at the edges given under Resets.
   * - Two completions in one cycle
     - Completions of one context keep barrier order. Completions of
       different contexts may come in any order, in the same cycle for
       different hosts. Inside the engine the completion that follows a
       media acknowledgement is released to the banks first.
   * - BIST requested in traffic
     - Refused (MBIST_STATUS bit 63), with no effect on traffic or memories.
       A line or barrier accepted by a host port is never lost to a BIST run.
   * - BIST start while BIST runs
     - Refused. The run goes on.
   * - Host and media ports during BIST
     - ``host_ready`` and ``media_valid`` are 0. A link loss during BIST is
       handled as usual, and the port becomes ready after the run.
   * - Register access during BIST
     - Answered as usual. A ``LOG_DATA_LO`` read returns an undefined value.
   * - TAP reset during BIST
     - The start level falls to 0, which starts nothing and stops nothing.
       The run completes and its result can be read after the TAP reset.
   * - Register write racing traffic
     - A transfer accepted before ``cfg_req`` rises sees the old value, and
       one accepted after ``cfg_ack`` rises sees the new one. The transfers
       accepted in between split at one edge, the write's access edge, with
       the earlier ones seeing the old value and the later ones the new.
   * - Barrier log read racing a record write
     - The read returns either the old or the new record, whole.
   * - Core, register or TAP reset in mid-traffic
     - See Resets.

Resets
------

Each reset acts on its own clock domain only. Resets are sampled at the rising
edge of their own clock, and the cycle counts below start at the first edge
that samples the new level.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - in reset
     - first cycles after
   * - ``core_rst_n``
     - From the third edge that samples it low, ``host_ready``,
       ``host_cmp_valid`` and ``media_valid`` are 0, and no transfer is
       accepted at a later edge of the reset. Every buffered line,
       epoch, count, register and BIST result is lost, and lines or barriers
       accepted before are discarded. A media line cut between its beats is
       discarded by the controller. Acknowledgements sampled from the third
       edge that samples ``core_rst_n`` low to the third edge that samples it
       high are ignored and not counted. The core takes no register request,
       and the TAP works.
     - No transfer is accepted at the first two edges that sample the reset
       high. ``host_ready`` rises within 16 core cycles of the first for a
       host whose link is up. A transfer offered in the first cycle after
       the reset is taken when ready rises. The core first samples
       ``host_link_up`` at the fourth edge that samples the reset high, so a
       link that is down at that edge has not been seen up, whatever it did
       before. Each context has epoch 0 open, generation bits are 0, and
       registers hold their reset values (both drain time-out registers 0,
       and no drain counted). No BIST run starts because of the reset,
       whatever the TAP's start level holds.
   * - ``reg_rst_n``
     - From the third ``reg_clk`` edge that samples it low, ``cfg_ack``,
       ``cfg_rdata`` and ``cfg_error`` are 0 and no request is taken. A
       request in flight is never acknowledged, and a write in flight may or
       may not take effect. Traffic, registers and the TAP are unaffected,
       and a drain's cycles go on being counted.
     - A request held or raised in the first ``reg_clk`` cycle after the
       reset ends is answered correctly once, and never with the result of
       an earlier request.
   * - ``trst_n``
     - The TAP is held in Test-Logic-Reset with IDCODE selected, ``tap_tdo``
       = 0 and the start level 0. Traffic, registers, drain counts and a
       BIST run are unaffected.
     - The TAP leaves Test-Logic-Reset at the first ``tck`` rising edge with
       ``tap_tms`` = 0, and a DR scan then returns IDCODE. The BIST status
       reads 0 for two ``tck`` edges after the reset and then shows the core's
       results again.

A register request is answered once across a core reset. A request raised
after ``core_rst_n`` falls is taken, answered and carried out after the reset.
A request that is still unanswered when ``core_rst_n`` falls is answered during
or after the reset, and ``cfg_ack`` can rise while ``core_rst_n`` is still low.
Its access is made before the reset acts, after the reset, or both. The reset
undoes a write made before it, and a write made after it takes effect. The
answer carries the result of one of these accesses, so a read can return a
value from before the reset. A testbench must accept each of these outcomes.
