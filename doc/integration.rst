Integration notes
=================

The flush engine is delivered as one hard block, ``gpf_top``, with its four
bank partitions (``gpf_bank``, instances ``u_bank0`` to ``u_bank3``) placed
inside it. The chip connects the four host link layers on the west edge, the
media controller on the east edge, and the register requester, the chip TAP
and the scan controls on the south edge. The protocols at the pins are given
in the engine interface note. These notes say what the hand-off folder holds
and what the chip must do with it.

Release 1.5 numbers every context ``{host, domain}`` in every unit, so that
each D from 4 to 16 works as D = 4 does (runs/gpf_top/18_context_numbering.rst).
It changes no logic at D = 4, and its layout, netlists and views are release
1.4's, which the equivalence tool proves equal to its RTL. ``make handoff``
writes that top. The engine interface note gives the numbering under Top ports.

Release 1.4 (commit ``b8d4e80``) mends four faults of the host port as a
second ECO, on release 1.3's routed top (runs/gpf_top/17_host_port_eco.rst).
A transfer is judged by the domain enables in force at the edge that accepts
it, a lost host whose drain has ended reads idle while its link stays down,
so BIST can start, a link loss abandons a dropped first beat, and a build at
D = 16 moves data. No port, pin, outline or partition changes, and every start
cell keeps its place. Its release run gave SIGNOFF PASS for the partition and
SIGNOFF OPEN for the top, open only on the DRC ``tool:`` row (see Known
misses), with top hold at +5.9 ps, so the top is not signed off and its views
are preliminary. The figures below are release 1.2's unless the README gives
release 1.4's or 1.5's.

Release 1.3 (commit ``d09cd8f``) added the drain time-out registers
``DRAIN_LIMIT`` and ``DRAIN_OVERRUN`` as an ECO on release 1.2's routed top
(runs/gpf_top/16_drain_timeout_eco.rst).

Release 1.2 is commit ``9476d36``. Its ``make signoff`` run from a clean
checkout (runs/gpf_top/15_release_1_2.rst) gave SIGNOFF PASS for the
partition and SIGNOFF OPEN for the top, whose one open row is a fault of the
sign-off command with a stand-in of our own (see Known misses). The top is
therefore not signed off, and its views should be taken as preliminary. Figures
below come from that run unless a check is named. Release 1.1 was commit
``df6ac6f`` and release 1.0 commit ``fea7dc8``, and ``make signoff`` on a
checkout of either still rebuilds it.

Release 1.2 keeps the RTL of release 1.0. Against release 1.1 it changes three
things that the chip sees:

* The partition's M6 supply pins are 0.544 um wide instead of 0.288 um. Each
  pin keeps the edge that faces its neighbour of the other net and grows away
  from it, so every point where the top's M7 straps cross the pins is
  unchanged. The abstract changes accordingly.
* The top's registers hold their RTL value again, as in release 1.0. The
  partition may still store a register's complement, so that a flop's QN gives
  the value its readers take, and its scan chains invert at every flop. Note
  that a partition register in the delivered netlist can therefore hold the
  inverse of its RTL value.
* The top's netlists are proved equal to the RTL by the equivalence tool, with
  each partition as a black box, and the partition's routed netlist is proved
  too.

Hand-off folder
---------------

``make handoff`` writes ``build/handoff`` from the routed databases and the
reports that the sign-off command and our own checks left in the build. It
takes about three minutes. Reports are copied as their runs wrote them. The
target fails, and names the file, when any view or report is missing, when a
view is empty, or when a copied report is older than the layout it describes.
``make signoff`` runs it last, after the checks.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - file
     - contents
     - use at the chip
   * - ``MANIFEST.tsv``
     - every file with its size, SHA-256, the make target that wrote it, its
       source and the commit (marked dirty for a tree with uncommitted
       changes), and the sign-off inputs that changed since their run
     - check that the folder is whole and which run it came from
   * - ``LEVEL/LEVEL.gds``
     - routed layout. The top's GDS holds the partition cell and its four
       placements, checked in ``gpf_top/gds_check.txt``
     - merge the top into the chip, and put the SRAM layouts in the empty
       macro cells
   * - ``LEVEL/LEVEL.v``
     - routed netlist with scan stitched. The top instantiates ``gpf_bank``
     - read both for chip LVS, simulation and flat timing
   * - ``LEVEL/LEVEL.lef``
     - abstract, with every used layer blocked over the die
     - floorplan and routing at the chip
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner, written from the routed layout with its
       clock tree and wires, one corner a session
     - time the chip with ``gpf_top`` as one cell. The partition's views time
       the top's own netlist
   * - ``LEVEL/LEVEL.spef``
     - parasitics of the one RC corner that the flow extracts
     - flat timing, with the partition's file read under each instance
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode, written plain against the layout
     - time the block alone in each mode
   * - ``gpf_top/clocks_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - clock arrival at the port registers by port group
     - balance the chip's clock tree to the block's pins
   * - ``signoff/LEVEL/report.json``
     - the sign-off command's verdict, figures and items
     - reference
   * - ``signoff/LEVEL/timing/MODE/CORNER/``
     - worst setup and hold paths, slew, capacitance, fanout, skew, period
       and pulse width reports, and ``ports.tsv``, the command's slack of
       every path that starts or ends at a port
     - check the chip's budgets against the block's
   * - ``signoff/LEVEL/ir/``
     - the command's static drop of each rail, by node
     - reference for the chip's grid
   * - ``flat/flat_MODE_CORNER.txt``
     - setup and hold of each sign-off mode at SS and FF across both levels,
       with the insertion delay of every level's registers
     - reference
   * - ``checks/ir_flat/``, ``checks/ir/``
     - the flat drop of both levels fed at the bumps, the summed check and
       the top's own nodes
     - reference for the chip's grid
   * - ``checks/mbist/``
     - BIST through the TAP on the routed netlists, with each macro's result
     - test program
   * - ``checks/scan/LEVEL/``, ``LEVEL/scan_trace.txt``
     - scan shift simulation, and the chains traced in the delivered
       netlists with their lockup latches and output polarity
     - test program
   * - ``logs/``
     - the router sessions that wrote the views
     - reference

ASAP7 has one set of RC rules, so the flow extracts one RC corner and every
Liberty corner is timed with it. The sign-off command extracts again from the
same rules. The SRAM macros have typical timing views only and take a 10%
derate each way, so every figure on a path through an SRAM is an estimate.
The top's Liberty leaves out path exceptions with ``-through`` or ``-to`` (the
bounds on ``scan_out`` and on the crossings), so it can be tighter than the
SDC there.

The fanout and skew reports are empty, because neither Liberty nor the SDC
sets those limits. The top's pulse width report is empty too, and the pulse
width items in its ``report.json`` stand in (0.432 ns of slack at SS).

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.7 V typical (0.63 V at SS and
0.77 V at FF). Bumps are on a 50 um pitch over the whole block in a
checkerboard. At the outline of 313.200 x 296.730 um there are 36 bumps, six
columns and six rows from (25, 25) um at the die's lower left corner, and a
bump is VDD where its column and row numbers add up to an even number. The
block's M9 straps are 2 um wide and come in pairs every 6.25 um, VSS 3 um west
of VDD, so a 16 um pad lands on two straps of its own net. The chip must
connect each pad to its own net's straps only. The feed points that the
sign-off uses are listed in ``signoff/gpf_top.toml``. M8 and M9 carry power
only, and the LEF gives both nets as M9 pins.

The block's static drop is held within 3% at 1.25 times its peak power,
shared as 1.6% for the top and 0.8% for a partition at the peak power itself,
so the chip's grid above the bumps is outside that budget. The figures rest on
the specification's typical SRAM powers, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - analysis
     - VDD
     - VSS
     - limit
   * - partition, sign-off (release run)
     - 0.515%
     - 0.547%
     - 0.8%
   * - top, sign-off, at the lumped partition node (release run)
     - 1.368%
     - 1.437%
     - 1.6%
   * - top's own nodes (``make check-ir-top``)
     - 0.916%
     - 0.918%
     - 1.6%
   * - both levels' sign-off figures summed, at 1.25 x (``make check-ir``)
     - 2.354%
     - 2.480%
     - 3%
   * - both levels flat, at 1.25 x (``make check-ir-flat``)
     - 1.654%
     - 1.736%
     - 3%

Pins
----

Every signal pin is placed by ``flow/gpf_top/pins.tcl``. Coordinates are from
the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 14 30

   * - ports
     - edge
     - pins
     - layers
     - span (um)
     - notes
   * - ``host_*``
     - west
     - 1,392
     - M4 794, M6 598
     - y 107.72 to 188.94
     - each host takes a quarter of the span, host 0 to the north
   * - ``media_*``
     - east
     - 352
     - M4 206, M6 146
     - y 110.70 to 144.30
     - south half of the spine
   * - ``cfg_*``, ``tap_*``, ``tck``, ``trst_n``, ``scan_*``,
       ``test_mode``, ``core_clk``, ``core_rst_n``, ``reg_clk``,
       ``reg_rst_n``
     - south
     - 123
     - M3 71, M5 52
     - x 152.65 to 160.57
     - the channel between ``u_bank2`` and ``u_bank3``. ``core_clk`` and
       ``reg_clk`` are on M5
   * - ``VDD``, ``VSS``
     - top
     - 2
     - M9
     - whole die
     - straps under the bumps

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - clock
     - functional and BIST
     - scan shift
     - notes
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - must run during a core reset
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - 100 MHz
     - must run during a register port reset
   * - ``tck``
     - 25 MHz (40 ns) at most
     - not used
     - TAP flops are not scanned

The three clocks have no phase or frequency relation, and every crossing is
synchronized inside the block. The block divides no clock, and every port is
timed to the clock at its own pin. In scan shift the tester drives
``core_clk`` and ``reg_clk`` at 10 ns from one source.

The insertion delay below is the late arrival at the clock pins of the port
registers, from the clock port, with the routed tree, the flow's parasitics,
the 5% derates and a ``BUFx2_ASAP7_75t_R`` on the clock port.
``flow/common/port_clocks.tcl`` prints it, and ``make handoff`` runs it on the
routed top of the release run into ``gpf_top/clocks_CORNER.txt``. Skew is the spread
of the group.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 18 18 18

   * - clock
     - port registers
     - count
     - SS mean (skew), ps
     - TT mean (skew), ps
     - FF mean (skew), ps
   * - ``core_clk``
     - host ports
     - 1,392
     - 624.8 (32.6)
     - 433.0 (23.2)
     - 325.6 (23.4)
   * - ``core_clk``
     - media port
     - 356
     - 610.4 (18.1)
     - 423.2 (15.3)
     - 317.7 (15.3)
   * - ``core_clk``
     - ``scan_in``
     - 15
     - 622.7 (28.2)
     - 429.0 (19.3)
     - 320.5 (18.6)
   * - ``reg_clk``
     - register port
     - 56
     - 285.3 (1.5)
     - 195.6 (2.0)
     - 143.9 (2.8)
   * - ``tck``
     - TAP
     - 10
     - 317.1 (1.3)
     - 217.7 (1.3)
     - 160.3 (2.8)

The sign-off command's own extraction and timer put the same 1,748 core_clk
port registers earlier, at a mean of 583.6 ps at SS, 402.7 ps at TT and
301.1 ps at FF, with the farthest 16.8 ps, 13.7 ps and 14.5 ps from the mean
against its limit of 58.8 ps. Its figures are the judged ones. Scan outputs
are launched inside the partitions, so they have no port register at the top.

Over every register of both levels in release 1.4 (``flat/flat_func_SS.txt``),
core_clk arrives from 581.4 to 717.0 ps at SS and from 306.7 to 369.0 ps at
FF, with the mode's derates applied. The partitions' registers spread by
38.0 ps at SS inside 608.2 to 650.6 ps. The latest arrival at SS is the clock
pin of the staging SRAM ``g_sram[0]``, which is an estimate.

Resets
------

Each reset acts on its own clock domain only, and the three can be applied in
any order. The cycle counts at the pins are given under Resets in the engine
interface note.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - requirement
     - a reset of this domain alone
   * - ``core_rst_n``
     - active low, synchronized inside on both edges, held low for at least
       three ``core_clk`` cycles with the clock running. The media controller
       must be quiet as given below before it is released
     - clears every buffered line, epoch, count, register and BIST result.
       The host ports are not ready and the media port is not valid, and
       acknowledgements are ignored. A register request in flight is
       answered once, and the reset may undo its write. The TAP keeps
       working, and no BIST run starts at the end of the reset. The barrier
       log SRAM keeps its words
   * - ``reg_rst_n``
     - active low, synchronized inside on both edges, held low for at least
       three ``reg_clk`` cycles with the clock running
     - clears the ``reg_clk`` side of the register port. ``cfg_ack``,
       ``cfg_rdata`` and ``cfg_error`` are 0 and no request is taken. A write
       in flight may take effect but is never acknowledged. The registers,
       traffic and the TAP are unaffected
   * - ``trst_n``
     - active low and asynchronous on the TAP. Tie it to the chip's TRST, or
       to a power-on reset where the chip TAP has none
     - puts the TAP in Test-Logic-Reset with IDCODE selected, ``tap_tdo`` at
       0 and the BIST start level at 0. A BIST run in progress completes and
       its result can be read afterwards. Traffic and the register port are
       unaffected

Port budgets
------------

Budgets are the outside's share of the cycle at each pin, counted from the
mean clock arrival at the port registers. The written SDC names one such
register with ``-reference_pin``, picked at SS. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - ports
     - clock
     - func and mbist, in and out
     - shift, in and out
     - edge
   * - ``host_*``
     - core_clk
     - 530 ps
     - 5 ns
     - west
   * - ``media_*``
     - core_clk
     - 470 ps
     - 5 ns
     - east
   * - ``cfg_*``
     - reg_clk
     - 5 ns
     - 5 ns
     - south
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - tck
     - 20 ns
     - 20 ns
     - south
   * - ``scan_in``, ``scan_out``
     - core_clk
     - at most 1.176 ns, no hold check
     - 5 ns
     - south
   * - ``core_rst_n``
     - core_clk
     - at most 1.176 ns, no hold check
     - at most 10 ns, no hold check
     - south
   * - ``reg_rst_n``, ``trst_n``
     - reg_clk, tck
     - at most 10 ns and 40 ns, no hold check
     - the same
     - south

``scan_en`` and ``test_mode`` are held by case analysis, 0 in func and mbist
and 1 in shift, and have no budget. ``tap_tdo`` is launched on the falling
edge of ``tck`` and its budget counts to the next falling edge, so the chip
samples it on the rising edge. Every host, media and register port input is
taken into a flop at the pin and every output comes from one, so no path runs
through the block from an input to an output.

The worst port slack in the sign-off's ``ports.tsv`` follows. The func and
mbist modes are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - ports
     - func setup, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - host inputs
     - 71 ps
     - 21 ps
     - 4.425 ns
     - 21 ps
   * - host outputs
     - 173 ps
     - 106 ps
     - 4.527 ns
     - 106 ps
   * - media inputs
     - 108 ps
     - 21 ps
     - 4.402 ns
     - 21 ps
   * - media outputs
     - 260 ps
     - 59 ps
     - 4.554 ns
     - 59 ps
   * - register port
     - 4.605 ns
     - 36 ps
     - 4.605 ns
     - 36 ps
   * - scan
     - 403 ps
     - not checked
     - 4.149 ns
     - 15 ps

Media controller and register requester
----------------------------------------

The media controller must:

* apply writes to one line address in the order in which it receives them
* acknowledge each line exactly once, after the edge that transferred its
  second beat, with at most one acknowledgement a cycle and in any order
* acknowledge only when the line is persistent, because the engine reports the
  barrier complete on it
* before ``core_rst_n`` is released, discard a line of which only the first
  beat arrived, and give or cancel every outstanding acknowledgement
* treat the first beat after a core reset as the start of a new line

The register requester uses the four-phase handshake on ``reg_clk`` that the
engine interface note gives. After a core reset it must write the
configuration again, including any write that was unanswered when
``core_rst_n`` fell.

Test access port
----------------

The block has its own IEEE 1149.1 controller with a 4-bit instruction
register and no boundary scan, because it has no pads. It is reached as a
second TAP on the chip's chain. ``tck`` and ``tap_tms`` come from the chip TAP
pins or its TAP selection logic, ``tap_tdi`` from the chip's TDO path or TDI,
and ``tap_tdo`` goes back into the chip's TDO multiplexer. Capture-IR loads
0001, data registers shift least significant bit first, and ``tap_tdo`` is 0
outside Shift-IR and Shift-DR. Changing the IDCODE means hardening the top
again.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - code
     - instruction
     - DR bits
     - data register
   * - 0001
     - IDCODE
     - 32
     - 0x10475001, version 1, part 0x0475, manufacturer 0. Selected by
       Test-Logic-Reset
   * - 1000
     - MBIST_START
     - 1
     - the BIST start level, captured with its current value and loaded on
       Update-DR
   * - 1001
     - MBIST_STATUS
     - 64
     - read only. Bits 30 to 0 are done per macro, 61 to 31 fail per macro,
       62 running, and 63 the last start was refused
   * - 1111
     - BYPASS
     - 1
     - captures 0. Every other code also selects BYPASS

.. list-table:: Macro numbering in MBIST_STATUS
   :header-rows: 1
   :widths: 20 80

   * - macro m
     - memory
   * - 7b + 0, 7b + 1
     - bank b, data SRAMs 0 and 1 (256x128)
   * - 7b + 2 to 7b + 5
     - bank b, tag SRAMs of ways 0 to 3 (32x46)
   * - 7b + 6
     - bank b, byte enable SRAM (128x64)
   * - 28
     - barrier log (256x64)
   * - 29, 30
     - staging buffer, even and odd slots (64x256)

Memory BIST
-----------

All 31 macros run March C- at once on ``core_clk`` at speed. A run is started
and read through the TAP:

#. Keep the engine idle, with no line buffered, the host ports idle and no
   drain pending. A start while busy is refused (bit 63) and touches no
   memory.
#. Load MBIST_START and update the level to 0, then to 1. The core acts on the
   rising level only, so every new run needs both writes.
#. Wait at least 40,000 core cycles, or poll MBIST_STATUS until bit 62 falls
   with bit 63 clear. The host ports are not ready and the media port is not
   valid while the run lasts.
#. Load MBIST_STATUS and shift its 64 bits. Macro m passed when done bit m is
   1 and fail bit 31 + m is 0.

The done and fail bits stay until the next accepted start or core reset. The
last March element leaves every word 0, so the barrier log reads as invalid
afterwards. The top's three macros report their done bits one by one, and each
partition reports its seven together.

``make check-mbist`` runs this through the TAP on the routed netlists of both
levels from a random start. Every macro passed, and the run took 2,625 core
cycles from the start level to the host ports being ready again, against
40,000. The TAP reports results, not cycles, so the testbench counts them. Its
status reads 610 and 2,237 cycles after the start gave done bits 0x00000000
and 0x60000000 (the two staging SRAMs). A second run with a TAP reset and a
refused start in it also took 2,625 cycles.

Scan
----

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` selecting shift and ``test_mode`` at 1 for the whole scan test
(0 in functional use and BIST). Chain i runs through a segment of the top, a
lockup latch (DLLx1) and segment i mod 4 of partition i / 4. The scan flops
(SDFHx1) have only an inverted output, so some chains invert from input to
output. TAP and synchronizer flops are not scanned. The table is traced from
the delivered netlists (``gpf_top/scan_trace.txt``), and ``make
check-scan-top`` shifted every chain at 10 ns in 3,115 cycles with the same
lengths.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 18 16 14

   * - chain
     - flops
     - top segment
     - partition segment
     - lockup latches
     - scan_out
   * - 0
     - 2,859
     - 1,029
     - ``u_bank0``, 1,830
     - 1
     - inverted
   * - 1
     - 2,859
     - 1,029
     - ``u_bank0``, 1,830
     - 1
     - inverted
   * - 2
     - 2,858
     - 1,029
     - ``u_bank0``, 1,829
     - 1
     - true
   * - 3
     - 2,858
     - 1,029
     - ``u_bank0``, 1,829
     - 1
     - true
   * - 4
     - 2,859
     - 1,029
     - ``u_bank1``, 1,830
     - 1
     - inverted
   * - 5
     - 2,859
     - 1,029
     - ``u_bank1``, 1,830
     - 1
     - inverted
   * - 6
     - 2,858
     - 1,029
     - ``u_bank1``, 1,829
     - 1
     - true
   * - 7
     - 2,858
     - 1,029
     - ``u_bank1``, 1,829
     - 1
     - true
   * - 8
     - 2,859
     - 1,029
     - ``u_bank2``, 1,830
     - 1
     - inverted
   * - 9
     - 2,859
     - 1,029
     - ``u_bank2``, 1,830
     - 1
     - inverted
   * - 10
     - 2,857
     - 1,028
     - ``u_bank2``, 1,829
     - 1
     - inverted
   * - 11
     - 2,857
     - 1,028
     - ``u_bank2``, 1,829
     - 1
     - inverted
   * - 12
     - 2,858
     - 1,028, the first 59 on reg_clk
     - ``u_bank3``, 1,830
     - 2
     - true
   * - 13
     - 2,858
     - 1,028
     - ``u_bank3``, 1,830
     - 1
     - true
   * - 14
     - 2,857
     - 1,028
     - ``u_bank3``, 1,829
     - 1
     - inverted
   * - 15
     - 2,857
     - 1,028
     - ``u_bank3``, 1,829
     - 1
     - inverted

The chains differ by 0.07%. Chain 12 opens with the register port's
``reg_clk`` flops and has a second lockup latch where it passes to the
``core_clk`` tree.

Known misses
------------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - miss
     - figure
     - stand-in
   * - top's DRC, whose deck leaves the SRAMs inside the partitions' GDS
       empty (a fault of the command)
     - 220 markers of M4.W.3 at the partition grid's via landings on the tag
       SRAMs' M4 supply pins
     - ``make check-drc-nested`` finds every marker on such a pin, and the
       partition's own run passes
   * - SRAM layouts, which the kit gives as LEF and Liberty only
     - the five macro cells hold no shapes in either GDS
     - the chip must place the SRAM layouts in those cells before its DRC
       and LVS
   * - SRAM timing views, which are typical only
     - a 10% derate each way in every corner
     - figures through the SRAMs are estimates
   * - sign-off of the top
     - SIGNOFF OPEN on the DRC row above, every other check passed
     - the stand-ins above; the partition has SIGNOFF PASS
   * - epoch release of a forced line
     - six cycles, with one edge to spare on the line's path
     - the RTL assertion ``ack_finds_flags_current`` and the testbench's
       measurement (specification, Epoch release)
   * - epoch closed after its last acknowledgement
     - no stated bound, since every completion that follows an acknowledgement
       goes first (specification, Epoch release)
     - ``release_after_close_cycles`` of each run
   * - surviving mutants
     - none without a test or a proof, above the bars at both levels
     - runs/mutants.rst, whose proofs rest on stated environments
   * - cell count
     - about 145,000 at synthesis, 29% over the requirements' estimate
     - runs/sizing.rst
