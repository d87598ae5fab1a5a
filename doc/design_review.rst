Design review
=============

The architecture was reviewed twice before the RTL was written, from the
requirements and the architecture alone. The first review gave ten findings
(R1 to R10) and the second six cases (S1 to S6). Each was worked through the
architecture again, every one held, and none was found wrong. The protocol
models then found two more faults (M1 and M2). The fixes are part of the
specification.

Bench runs are named by their plusarg. The two Murphi models are the message
model and the pipeline model of the specification's Protocol model section,
in which each fix can be switched off to show its failure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A context's epoch 3 completes, but a bank learns that epoch 4 is now
       the oldest only three cycles later. Meanwhile its clear flags, which
       still describe epoch 3, complete epoch 4 with a line still buffered.
       A barrier that follows a write stalled at lookup opens the same window
       for any length of time.
     - high
     - Banks count a line from their input register, stalled writes
       included. Each flag carries the sequence bit of the last event
       applied, and the top uses it only on a match. A close waits for the
       host's earlier writes to reach their input registers. The check runs
       on every context with current flags.
     - * pipeline model (input count, sequence bit, close order, check on
         every context)
       * ``+test=barriers`` (barrier right after a write to a stalled bank,
         back-to-back barriers, a write stalled behind a full set and then
         its host's barrier, a forced line acknowledged around its close)
       * ``+test=host_loss`` (barrier, write and link loss)
       * ``+test=random``
   * - R2
     - With ``wake`` 0 after power-up the partitions' root gates stay closed,
       so no synchronous reset acts and ``host_cmp_valid`` is unknown. In
       mbist mode nothing wakes a partition, so 28 macros are never tested.
     - high
     - The root gate is open while ``wake``, busy, the reset or a BIST run
       is active, with ``scan_en`` as test enable. Every enable gate is open
       during reset.
     - * four-state simulation after reset
       * ``+test=mbist``
       * ``+test=resets``
   * - R3
     - After one BIST run the start toggle is 1. A core reset clears the
       core's copy, and two cycles after the reset BIST starts and overwrites
       live lines. A TAP reset does the same.
     - high
     - The start is a level acted on at its rising edge only, the reference
       never sees a reset as an edge, a start is accepted only while the
       engine is idle, and during BIST the host ports are not ready and the
       media port is not valid.
     - * ``+test=mbist`` (start in traffic, TAP reset during BIST)
       * ``+test=resets`` (core reset after BIST)
   * - R4
     - With E counting closed epochs only, a context with eight closed epochs
       opens epoch 8, equal to the oldest modulo 8, and its lines drain ahead
       of epochs 1 to 7.
     - high
     - E counts live epochs with the open one, and a barrier that would
       exceed it stalls the host.
     - * pipeline model
       * ``+test=barriers`` (a context held at E live epochs with slow
         acknowledgements, and a barrier that reopens the oldest epoch's
         number)
   * - R5
     - A repeated acknowledgement frees a reused slot and completes its
       epoch before the line is persistent. One for a free slot drives a
       count below zero, and a six-bit count reads 0 with 64 lines out.
     - medium
     - Slot state and a generation bit in ``media_id``. Wrong
       acknowledgements are dropped and counted. Counts have seven bits.
     - * message model (generation bit)
       * ``+test=media_errors``
   * - R6
     - A 60 um spine gives about 1,090 pin places for 1,392 host pins, and
       a cut west of the crossbar carries more wires than the usable M4 and
       M6 tracks. Global routing overflows.
     - high
     - Spine height from the pins (76 um) and the worst cut at 60% of the
       tracks (70 um), taken as 88 um and raised to 89.34 um where the
       barrier log stands under a staging SRAM. Crossbar and epoch controller at the
       centre, partition pins at the centre end, u_bank1 MY and u_bank3
       R180, macros out of the wire corridor.
     - * global route of the top with zero overflow
       * pin-side check of the floorplan in CI
   * - R7
     - An acknowledgement completes one context's epoch in the same cycle in
       which a close completes an empty epoch of another. With no order
       between them, the first event can reach the banks in cycle 7.
     - high
     - A completion that follows an acknowledgement has strict priority on
       the event bus.
     - * pipeline model
       * release assertion in the RTL
       * ``+test=barriers`` (flush of empty domains during
         acknowledgements, and an acknowledgement beside the close of an
         empty epoch of another host)
       * ``+test=random``
   * - R8
     - Without a write mask a merge needs two reads and two writes, so a host
       rewriting its own line gets a line every four cycles. Continuous
       writes into one bank leave no slot for another context's drain, and
       its barrier never completes.
     - high
     - No merges: a hit in the same context takes a new way and the older
       copy leaves first. A waiting drain gets at least one slot in four.
     - * ``+test=burst`` (``host_line_cycles`` at most 2.0)
       * ``+test=same_address`` (a host rewriting one line while another
         context flushes in the bank, full sets and six copies of one line in
         every bank)
       * message model (stall on another context's line)
       * ``+test=workload``
   * - R9
     - A completion record that keeps the barrier's arrival cycle needs a
       read and a write of the single-port log. A flush of 32 empty domains
       needs 96 accesses in 64 event cycles, and the log falls behind.
     - medium
     - Two records per live epoch, each one whole-word write. E is the
       largest power of two with 8·D·E ≤ 256.
     - ``+test=barriers`` (repeated flushes of empty domains, with the log
       records read back)
   * - R10
     - Staging metadata, host input flops and the crossbar's output rank pass
       19,000 top cells before any control logic, and D cannot pull it back.
     - medium
     - No second rank at the crossbar input where timing allows. The first
       synthesis gave 44,597 top cells at D = 8 and 30,941 per bank at
       D = 4, and D was set to 4, nearest the planned total. Nothing is cut or padded.
     - cell counts of the first synthesis in the run table
   * - S1
     - A completion event (bit 1) and a close of the next epoch (bit 0) of
       one context go out in consecutive cycles. The banks still return bit
       0 with the old epoch's clear flags, which match, so the next epoch
       completes with a line still in a bank.
     - high
     - An event for a context is sent only when all four banks return the
       top's current bit for it.
     - * pipeline model (back-to-back events of one context)
       * ``+test=barriers`` (close of the next epoch swept from four cycles
         before to six after the last acknowledgement, with and without a
         line in that epoch, and a barrier, a write and a barrier)
       * ``+test=host_loss`` (barrier, write and link loss)
   * - S2
     - A line is sent from slot 5, generation 0, and a core reset clears the
       slots. The slot is reused with generation 0, and the old
       acknowledgement frees the new line. A reset between two media beats
       can join two lines.
     - high
     - Before ``core_rst_n`` is released the media controller drops a half
       line and returns or cancels every outstanding acknowledgement. The
       engine ignores acknowledgements during reset.
     - * ``+test=resets`` (core reset in mid-traffic after a media first
         beat, stale acknowledgements during the reset)
       * ``+test=media_errors``
   * - S3
     - ``core_rst_n`` falls just before a clock edge. The reset reaches
       thousands of synchronous reset and gate enable pins at different
       times, so outputs can go metastable or pulse with their fields
       already reset.
     - high
     - Both edges of each reset pass through two plain flops. All core resets
       and gate enables come from that output and are timed as core paths.
     - * reset synchronizer in the RTL
       * setup and hold of the reset paths at sign-off
       * ``+test=resets`` (core reset in mid-traffic)
   * - S4
     - A fixed-priority pick can serve other contexts' closed epochs forever
       when they refill higher positions faster than the release, so a
       closed epoch in a low position never drains. The slot in four does
       not help, because it goes to another line.
     - high
     - The pick works from a registered batch mask that reloads only when
       empty. The lost host's lines keep their priority.
     - * ``+test=barriers`` (one line in the last set of bank 0, and a full
         last set of bank 3, while two contexts close 60 epochs each in the
         same bank)
       * ``+test=random``
   * - S5
     - A barrier closes a younger epoch just before the oldest epoch's last
       acknowledgement. Its event changes the sequence bit, and the
       completion check must wait for the echo, so the release takes eight
       cycles instead of six.
     - medium
     - A close of a younger epoch sends no event and keeps the bit. The
       completion event carries the next epoch's closed state. A close of
       the oldest epoch that no bank flags sends no event either.
     - * pipeline model
       * release assertion in the RTL
       * ``+test=barriers`` (close of the next epoch up to four cycles before
         the older epoch's last acknowledgement)
       * ``+test=host_loss`` (barrier, write and link loss)
   * - S6
     - Three hosts write 1.5 lines a cycle and the media takes 0.5, so the
       peak lasts about 340 cycles. Activity from a long run describes the
       stalled state that follows and understates the IR drop.
     - medium
     - The peak run preloads the lost host's lines and measures only while
       three hosts accept at line rate and the drain runs. It prints the
       window and both rates.
     - ``+test=workload`` (``power_start_ns``, ``power_end_ns`` and the
       rates in the window)
   * - M1
     - A context at E live epochs completes epoch e, and bank 1 has not yet
       applied the completion. The stalled barrier closes the open epoch
       e+E-1, which holds line A in bank 0, and opens e+E, which has the
       number of e. A
       write B of e+E to bank 1 is flushable there as the oldest closed epoch,
       and B reaches the media before A is acknowledged.
     - high
     - No line of epoch e+E enters a bank's input register before that bank
       applies the completion of e. The barrier stall still ends at the
       completion's selection, and the host path keeps the line four cycles
       behind the banks. A change that removes the margin must make the
       barrier wait for the banks' echo.
     - * message model (barrier waits for the echo)
       * ``+test=barriers`` (barrier that reopens the oldest epoch's number,
         then a write to another bank), which cannot provoke the fault while
         the margin holds
   * - M2
     - A full set forces out a line of an open epoch, and the media
       acknowledges it before the banks have echoed the epoch's close or the
       completion ahead of it. The completion waits for that echo, so the
       release takes longer than six cycles.
     - medium
     - None needed in the logic. The model's line return and media are
       shorter than the RTL's. In the RTL the last line is acknowledged one
       edge after the close's echo at the earliest, and the completion of the
       epoch ahead is echoed long before a line of the next epoch can leave
       its bank (specification, Epoch release). An assertion holds the margin,
       and the interface note bounds the partition's flag fall by it.
     - * ``ack_finds_flags_current`` in the RTL, which fails with the flags'
         sequence bits delayed by two cycles in a scratch copy
       * ``+test=barriers`` (barrier swept across a forced line, release
         measured at the pins)
       * ``release_cycles`` in every run
       * pipeline model with the RTL's cycles

Review of the release change
----------------------------

The change that answers M2 was reviewed twice, each time by a reviewer who had
no part in it and read only the requirements, the specification and the
change. The first form let the completion check take the flags of a context
whose close was in flight, and skipped each bank that still owed the close's
echo. The testbench then showed that the case cannot arise in the RTL, so that
form was withdrawn and its findings on that logic no longer apply. The form
kept adds assertions and states the margin, and the second review worked it
edge by edge through the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The RTL is changed after its freeze in place, where the specification
       made every later change an ECO, and the text still called the case
       unbounded.
     - high
     - The change adds assertions only and is made as a refreeze, stated in
       the specification's RTL freeze section. The whole top is rebuilt and
       signed off from it.
     - ``make signoff`` from a clean checkout, and equivalence of the routed
       netlists to the RTL
   * - C2
     - The testbench claim had no testbench behind it, and read literally it
       would fail on an epoch whose barrier comes long after its last
       acknowledgement.
     - medium
     - The testbench measures at the pins and judges only epochs closed by
       their last acknowledgement, as the specification states.
     - ``release_cycles`` and ``release_after_close_cycles`` in every run
   * - C3
     - The pipeline model did not cover the change, and its text still held
       the twelve-cycle exception.
     - medium
     - The model is run with the RTL's cycles and a single bound of six.
     - ``make model``
   * - C4
     - The assertions tested the same expression as the check, so a fault in
       the echo rule could pass them.
     - low
     - A count of each bank's unechoed events, kept from the bus and the
       changes of its flag bit, allows no event while one is unechoed.
     - ``event_after_echo`` in every run
   * - C5
     - The margin rests on when the partition's flag falls after a grant, and
       no document bounded it. One more register on the flag's count update
       would reopen M2.
     - medium
     - The interface note requires the flag to fall by the end of g+5, and the
       specification counts the margin from it.
     - ``ack_finds_flags_current``, and the barriers sweep, which reaches the
       latest close
   * - C6
     - ``event_after_echo`` let an event through when the last echo showed in
       the same cycle, which only a selection on stale flags would use.
     - low
     - The assertion requires no unechoed event.
     - every bench run
   * - C7
     - The comment on the relaxed wake assertion named the wrong register as
       what keeps the partition's clock on for the fall of ``drain_valid``.
     - low
     - The comment names the busy flag set by the wake ahead of the rise.
     - ``a_wake_ahead_of_bank_inputs`` in every run
   * - C8
     - The barriers sweep was said to keep other events ready in the same
       cycles as the latest close, which a close, ranked last, cannot have.
     - low
     - The specification says which steps reach the latest close.
     - ``+test=barriers``


Review of the release 1.1 outline
---------------------------------

Release 1.1 lets synthesis store a register's complement and derives the
partition outline again at 52% from the smaller cell area, and the top's die
from it. One reviewer who had no part in the change read the requirements, the
specification's floorplan, power, test and synthesis sections, the change and
the floorplan scripts, and recomputed the core area and grid rounding, the 3:2
ratio, the SRAM fit, the pin regions, the top's die, the spine fill, the
channels, the bump grid and the scan balance. Those figures held. The findings
below were worked through and fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The Spine section still put the barrier log under one staging SRAM, for
       an 89.34 um spine with the host pins at 85% of their places, while the
       floorplan script stacks the two staging SRAMs (94.23 um, 81%). The
       reviewer also found room for the pair side by side east of the pin
       bunches (74.92 um against 66.5 um).
     - medium
     - The Spine section now gives the stack and its reason: with their pin
       channels the two SRAMs need 85.5 um side by side, against about 74 um.
     - run gpf_top/02_stacked_staging, whose floorplan stopped on the pair
       side by side
   * - O2
     - The sign-off's RTL check lists every register as moved, so the points of
       registers that keep their own value also rest on random runs.
     - medium
     - Tried: a list of the 2,145 complemented register words alone. The check
       then failed 3,286 of 3,395 paired registers, whose next states read the
       complemented ones, so the list stays whole. The equivalence job proves
       every netlist with the polarity free, and the mutants are judged by the
       testbench as before.
     - run gpf_bank/11_complement_registers
   * - O3
     - The specification and the floorplan targets said 763 pins where the
       partition has 761 signal pins, so the pin bunch is 75.6 um (50.2% of the
       edge), and the pin script's comment that the pins fit in the east half
       no longer holds.
     - low
     - Figures and comments corrected. The 763 that the floorplan check prints
       count the two supply pins too.
     - ``make floorplan-check-bank``, pin span target
   * - O4
     - The specification said the tag and byte enable block loses 1.8 um of
       width, while the SRAM pair stays at 0.42 of the core width, so the east
       region loses 1.03 um and the west 0.75 um.
     - low
     - Sentence corrected.
     - partition global route in CI, routed partition with no router
       violation (run gpf_bank/11_complement_registers)
   * - O5
     - The rule that partition pins and lockup latches carry the RTL value
       contradicts the scan path, where each flop's QN goes to the next scan
       input as it is.
     - low
     - The rule is stated for functional mode, with the scan path as the
       exception.
     - ``make check-scan-bank`` and ``make check-scan-top``, which trace the
       parity of every chain
   * - O6
     - The logic column's comment counted 44 um of rows at 55%, but the SRAMs'
       2 um halos leave 40 um, so 2,000 um² needs about 60%. This predates
       the change.
     - low
     - Comment corrected.
     - partition placement with no router violation

The reviewer also asked whether mirrored partitions still land their M5 pins
on the top's tracks once the top's core width changed. The top's macro script
moves each partition onto its tracks when it places it, and the routed top had
no router violation.

Faults of release 1.1
---------------------

Release 1.1 was read again as a chip integration team reads a hand-off. The
faults below were found in that reading and in the work on them, and each was
fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The partition's VSS drop was 0.799% against its 0.8% share, twice its
       VDD drop under a grid drawn alike for both nets, and the cause was not
       known. The top's VSS straps cross the partition's pins in the tag
       SRAMs' halos, so the tags' VSS current ran up to 3.5 um along a
       0.288 um pin before it reached the tags' own straps, while the VDD
       straps cross right over the tags.
     - high
     - The partition's M6 pins are 0.544 um wide, at the same positions, so
       the top's feed points stay on them. Each rail is now within 0.64%.
     - run gpf_bank/12_vss_drop and the release 1.2 run
   * - F2
     - Nothing proved the top's netlist equal to its RTL. The sign-off's RTL
       check left 2,456 of 3,555 points to random runs, the equivalence job
       ended undecided on the synthesized top, and it found the routed top
       different at the partitions' ``scan_in`` pins.
     - high
     - The top keeps every register at its own value, so the RTL check pairs
       all of them. The equivalence job reads its hints with the partition
       declared, takes the partitions' ``scan_in`` pins off both designs and
       proves the synthesized and the routed top in ``make signoff``.
     - run gpf_top/13_register_policy, ``make top-equiv`` and
       ``make top-equiv-routed``
   * - F3
     - The top's netlist did not depend on the partition's views, so an
       incremental build could keep a top synthesized against an older
       partition. The views were also written anew on every run, so the top's
       flow, which follows their dates, ran every stage again after an
       unchanged rebuild.
     - medium
     - The top's synthesis and floorplan follow a digest of the views' content,
       and a view replaces the one in use only when its content differs.
     - run gpf_top/14_build_follows_partition
   * - F4
     - The count of registers that store the complement read the register
       record's output polarity the wrong way round, so release 1.1 gave
       20,153 where 25,733 of its 45,886 registers store the complement.
     - low
     - The count goes by the output pin. The specification and the records
       give the corrected figures.
     - ``make check-faults-synth``, run gpf_top/13_register_policy
   * - F5
     - The top's scan restitch and the scan chain trace passed only buffers,
       inverters and hold cells, so a clock inverter that repair left on a
       chain stopped the flow at the clock tree.
     - low
     - Both pass clock inverters.
     - run gpf_top/13_register_policy, ``make check-scan-top``

Review of the release 1.3 change
--------------------------------

The drain time-out and its ECO method were reviewed once, by a reviewer who got
only the requirements, the interface note and the plan of the change, and who
worked the boundary, each reset in mid-drain, limits written mid-drain, two
hosts losing the link together, a second drain, BIST and the peak workload
through it. The counting rule held in every case. The faults below were in the
plan's text and the note, and the fixes are in the specification and the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan gave the new clock gates' enables as the write and the drain
       alone. Then the core reset never reaches ``DRAIN_LIMIT`` behind its
       closed gate, a first drain can overrun a limit that software never
       set, the counts stay unknown in a four-state run, and the limit's 24
       flops never shift in scan.
     - high
     - Both enables include the core reset and both gates take ``scan_en``
       as test enable, as every other gate of the design does. The RTL patch
       was written so.
     - ``+test=drain_timeout`` (reset values), ``make check-reset-top`` and
       ``make check-scan-top`` on the ECO's netlist
   * - D2
     - The new gates and ungated flops hang on clock leaves that already
       clock the register file. Every flop on those leaves then gets a later
       edge, hold into them gets worse (shift at FF included), and the plan
       repaired only changed nets.
     - medium
     - The leaf nets count as changed. The whole top is timed again in every
       mode at both corners, and hold is repaired by added cells only.
     - the ECO top's sign-off (timing in every mode), flat timing; the
       first release 1.3 run shows the case: the limit gate's leaf delayed a
       staging SRAM's clock by 7 ps, and top hold fell to +0.6 ps; with the
       gate moved and a buffer below each new gate, top hold is +5.3 ps and
       flat hold +7.2 ps, below release 1.2's +6.1 and +7.5 ps (open)
   * - D3
     - 128 new scan flops in the nearest chain break the 3% balance (a chain
       would need over 4,200 flops to absorb them), and a flop spliced next
       to a partition segment needs a lockup latch the plan did not mention.
     - medium
     - Each new flop joins a top segment between two top flops of the core
       clock tree, on the nearest of the chains that are shortest at that
       point, about 8 a chain.
     - ``make check-scan-top`` on the ECO's netlist, the chain lengths in
       the ECO's record
   * - D4
     - The release 1.2 testbench expects ``cfg_error`` = 1 at 0x028, which is
       now ``DRAIN_LIMIT``.
     - low
     - The testbench patch moves that case to an address that stays
       unmapped and checks both new registers' reset values.
     - ``+test=registers`` of the patched testbench
   * - D5
     - The note gave no exact pin view of a drain when other hosts hold
       traffic, because ready was said to fall for bank conflicts and
       crossbar service.
     - medium
     - The note states that ready rises at the edge that ends the drain,
       whatever ``host_valid[h]`` and the other hosts do, and that a drain
       runs at least D + 2 cycles.
     - ``+test=drain_timeout`` (length measured at the pins, peak workload)
   * - D6
     - A register access lands at an unknown edge within tens of core
       cycles, so a limit or a clear written near the boundary had no stated
       outcome, and "below the cycles already run" left out "equal".
     - medium
     - The note gives the outcome of each race by the drain cycles at the
       rise of ``cfg_req`` and ``cfg_ack``, and says which are free.
     - ``+test=drain_timeout`` (limit written mid-drain, clear in a set)
   * - D7
     - ``HOST_STATUS`` bit 4h+1 was described as "a loss drain runs", while
       it stays set after the drain for as long as the link is down.
     - low
     - The note describes the bit as it behaves, and the drain's count stops
       at the completion, not at the bit.
     - ``+test=drain_timeout`` (link kept down after the drain)
   * - D8
     - A link first sampled low at the edge that ends a drain had two
       readings, and a bit that was cleared while its drain still ran past
       the limit could be read as set once or set in every cycle.
     - low
     - A new drain starts at the next edge, since the port runs for one
       cycle and clears the end flag. The bit is set at the end of every
       drain cycle past the limit.
     - ``+test=drain_timeout`` (clear in mid-overrun, second drain)
