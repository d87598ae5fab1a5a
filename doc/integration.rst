Integration notes
=================

The flush engine is delivered as one hard block, ``gpf_top``, with its four
bank partitions placed inside it. The chip connects the four host link layers
on the west edge, the media controller on the east edge, and the register
requester, the chip TAP and the scan controls on the south edge. The pins and
their protocols are given in the engine interface note. These notes list what
the chip must provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - functional
     - scan shift
     - notes
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - also clocks BIST at 850 MHz, and must run during a core reset
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - 100 MHz
     - must run during a register port reset
   * - ``tck``
     - 25 MHz (40 ns) at most
     - not used
     - TAP flops are not scanned

The three clocks have no phase or frequency relation, and every crossing is
synchronized inside the block. In scan shift the tester drives ``core_clk`` and
``reg_clk`` at 10 ns. The block divides no clock, and every port is timed to
the clock at its own pin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - requirement
   * - ``core_rst_n``
     - Active low. It may be asserted and released at any time with respect
       to ``core_clk``, because both edges are synchronized inside. It must be
       held low for at least three ``core_clk`` cycles with the clock
       running. The media controller must be quiet as given under Media
       controller before it is released.
   * - ``reg_rst_n``
     - Active low, synchronized inside on both edges, held low for at least
       three ``reg_clk`` cycles with the clock running.
   * - ``trst_n``
     - Active low and asynchronous on the TAP. Tie it to the chip's TRST, or
       to a power-on reset when the chip TAP has none, so that the TAP starts
       in Test-Logic-Reset.

The three resets are independent and can be applied in any order. A reset of
one domain leaves the others working, and the engine interface note gives what
each port does during and after each reset.

Port timing budgets
-------------------

Budgets are the outside's share of the cycle at each pin. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - ports
     - clock
     - input delay
     - output delay
     - edge
   * - ``host_*``
     - core_clk
     - 530 ps
     - 530 ps
     - west
   * - ``media_*``
     - core_clk
     - 470 ps
     - 470 ps
     - east
   * - ``cfg_*``
     - reg_clk
     - 5 ns
     - 5 ns
     - south
   * - ``tap_*``
     - tck
     - 20 ns
     - 20 ns
     - south
   * - ``scan_in``, ``scan_out``
     - core_clk at 10 ns in shift
     - 5 ns
     - 5 ns
     - south

``scan_en`` and ``test_mode`` are held static in each mode and have no budget.
``tap_tdo`` is launched on the falling edge of ``tck``, so the chip samples it
on the next rising edge. Every host, media and register port input is taken
into a flop at the pin, and every output comes from one, so no path runs
through the block from an input pin to an output pin.

Media controller
----------------

The media controller must:

* apply writes to one line address in the order in which it receives them
* acknowledge each line exactly once, after the edge that transferred its
  second beat, with at most one acknowledgement a cycle and in any order
* acknowledge only when the line is persistent, because the engine reports the
  barrier complete on it
* before ``core_rst_n`` is released, discard a line of which only the first
  beat arrived, and give or cancel every outstanding acknowledgement, so that
  none of a line sent before the reset arrives after it
* treat the first beat after a core reset as the start of a new line

The engine drops and counts an acknowledgement for a slot that does not wait
for one, or of the wrong generation. It cannot see a repeat that arrives after
its slot has been given two more lines.

Register port
-------------

The register requester uses the four-phase handshake on ``reg_clk``: raise
``cfg_req`` with the fields stable, wait for ``cfg_ack``, lower ``cfg_req``,
and wait for ``cfg_ack`` to fall before the next request. Read data and the
error bit are valid while ``cfg_ack`` is 1. Each access crosses into the core
domain and back through two-flop synchronizers. Counted from the RTL, an
access takes about five ``reg_clk`` cycles and three core cycles, plus the time
the core takes to answer, which is longest for a barrier log read. A request made while the core is in reset is answered after the reset
ends.

Chip TAP
--------

The block has its own IEEE 1149.1 controller with a 4-bit instruction register
and no boundary scan, because it has no pads. Its IDCODE is 0x10475001, with the
manufacturer field 0. The chip TAP keeps its own IDCODE and boundary-scan
register, and the block's TAP is reached as a second TAP on the chain:

* ``tck`` and ``tap_tms`` come from the chip TAP pins, or from its TAP
  selection logic where the chip switches between TAPs
* ``tap_tdi`` comes from the chip TAP's TDO path or directly from TDI, and
  ``tap_tdo`` goes back into the chip's TDO multiplexer, sampled on the rising
  edge of ``tck``
* ``trst_n`` as given under Resets

``tap_tdo`` is 0 outside Shift-IR and Shift-DR. Changing the block's IDCODE
means hardening the top again with a new value.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain i
runs through a top segment, a lockup latch and a segment of partition i / 4.
``scan_en`` selects shift and is buffered as a tree inside the block.
``test_mode`` is held at 1 for the whole scan test and at 0 in functional use
and BIST. TAP flops and synchronizer flops are not on the chains.

The chains are stitched by placement after the first global placement, so the
chain lengths and the order of flops are planned. They will be given with the
stitched netlist of each level, with the scan shift simulation that checks
them.

Power and bumps
---------------

Bumps are on a 50 um pitch over the whole block, VDD and VSS in a checkerboard,
and land on the block's M9 straps. M8 and M9 carry power only. At the outline
of 316.764 x 299.430 um this is 36 bumps, the first 25 um in from the die's
lower left corner, VDD where the column and row numbers add up to an even
number. The block's M9 straps come in pairs every 6.25 um (VSS west, VDD east
of a bump's column), 2 um wide, so a pad of 16 um lands on two straps of its
net.

The static IR drop of the block is held within 3% of the supply at 1.25 times
its peak power, shared as 1.6% for the top and 0.8% for a partition at the peak
power itself, so the chip's grid above the bumps is not part of that budget.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/gpf_top`` and
``build/handoff/gpf_bank`` from the routed databases.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - view
     - levels
     - status
   * - GDS
     - top with the four partitions merged, and the partition
     - routed; the top's DRC fails on 275 markers of M4.W.3
   * - LEF
     - top and partition abstracts
     - from the routed databases
   * - Liberty
     - partition at SS, TT and FF
     - from the routed partition, with its tree and extracted wires, one
       session a corner
   * - netlist
     - top and partition, with scan stitched
     - routed
   * - SPEF
     - top and partition
     - from the flow's extraction; the sign-off writes its own by corner
   * - SDC
     - top and partition, by mode (func, shift, mbist)
     - written plain against each routed layout
   * - timing and IR reports
     - every mode and corner
     - from ``signoff`` under ``build/signoff/LEVEL``; the partition's run
       passes, the top's has no DRC, mutants, clock or level verdict yet
   * - BIST and scan simulation results
     - routed netlists of both levels together
     - ``make check-mbist`` and ``make check-scan-top``, both passing

The partition is signed off. The top is not, so its views are preliminary.
