Routed top
==========

The top routed with no router marker and went to GDS with the partition's own GDS merged
into each of its four instances. It used the partition flow's routed views (abstract LEF,
and Liberty at SS, TT and FF with the partition's tree in their clock arcs). The flow runs
from the floorplan to GDS in about 4.5 minutes at four threads, and a second run gave the
same database.

::

   [INFO CTS-0901]  Latency 218.8 - 678.2 ps, skew 459.4 ps, largest slew at a register 46.0 ps, wire 75337 um
   [INFO GRT-9010] 287 gcell edges exceed the adjusted capacity by 293 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  electrical   19 of 19 items passed, 1010 s
   PASS  slack        63 of 63 items passed, 1014 s
   figures: period_ns=1.176 setup_slack_ns=0.047687 hold_slack_ns=0.003526

The tree builder's latency range counts the partitions' clock pins without their own
insertion delay (218.8 ps). The worst setup path runs from host_valid[2] to the enable of
the host port's input clock gate (+47.7 ps at SS), whose clock arrives ahead of the
registers behind it. The worst hold is a shift path between two staging slots at FF
(+3.5 ps).

Flat timing of both levels' routed netlists and parasitics (make top-flat-timing):

::

   core_clk top      registers  16408  insertion  656.4 ..  746.2 ps  skew  89.8 ps  mean  678.9 ps (-0.0 to the top's)
   core_clk u_bank0  registers   7325  insertion  632.6 ..  663.5 ps  skew  30.9 ps  mean  638.9 ps (-40.0 to the top's)
   core_clk u_bank2  registers   7325  insertion  617.4 ..  648.4 ps  skew  30.9 ps  mean  623.8 ps (-55.2 to the top's)
   core_clk both levels registers  45708  insertion  617.4 ..  746.2 ps  skew 128.8 ps
   core_clk top      registers  16408  insertion  333.5 ..  383.9 ps  skew  50.4 ps  mean  345.4 ps (+0.0 to the top's)
   core_clk u_bank2  registers   7325  insertion  318.3 ..  336.8 ps  skew  18.6 ps  mean  326.2 ps (-19.2 to the top's)

The first three lines are at SS and the last two at FF. The top's figures count its three
SRAMs, which hang on register leaves far from their clock pins and come last (734 to
746 ps at SS). The partitions' registers arrive 40 to 55 ps ahead of the top's at SS and
8 to 19 ps ahead at FF, so the balance against their views leaves the top late by about
the wire that the views do not see. Across the partition boundary the worst setup at SS is
+124.2 ps (a shift input into u_bank0) and the worst hold at FF is positive. Over the
whole design setup is +54.3 ps at SS and hold +5.2 ps at FF.

======================== ===================== =====================
Routed top               Flow                  Sign-off
======================== ===================== =====================
Setup, SS                +42.8 ps (after CTS)  +47.7 ps
Hold, FF                 +0.6 ps (after CTS)   +3.5 ps
Hold buffers             14,653 CTS, 2,178 GR  n/a
Overflow, global route   293 tracks            n/a
Router markers           0                     n/a
Area (cells and macros)  76,509 um2 (82%)      n/a
======================== ===================== =====================

Not done here: the global route still overflows its adjusted capacity at the spine's
edges west of the centre, and the shift hold margin is thin (3.5 ps).
