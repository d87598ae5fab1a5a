First complete sign-off of the top, and the SRAM clock buffers
=============================================================

Run 08
------

The top's eighth full run (eight threads, ``--record``) was the first to reach its verdict.
It ran on the layout of run 07 and took 88 minutes, with 13.6 GB in the command's own
process. Every check passed but three:

.. code-block:: text

   FAIL  clocks       30 of 33 items passed, 3840 s
           fail slew/func/TT: 111.29 ps (at most 60), u_bist_top.g_stage[0].u_stage_mbist.group_bad[15]$_SDFFE_PP0P_/CLK; 31 of 16631 pins over
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.3439 % (at most 1.6), 16.4 mV at u_bank3 (239.532, 52.563) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 5259 s
           fail rule/M4.W.3: 275 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (110.90, 83.78) in gpf_top, ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 5008 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL gpf_top (not signed off): 26 passed; failed: clocks; open: ir, drc

Mutants, clocks other than slew, levels and goals had never reached a verdict before. The
mutants caught 26 of 30 and 16 of 20, as in CI.

Clock slew
----------

The 31 pins over the limit hang on three leaves of the core_clk tree, each of which also
carries a top SRAM's clock pin. The SRAMs come off the clock before the tree is built and
join the leaf whose registers lie nearest. That leaf was 50 to 58 um away for the barrier
log and the first staging SRAM, and the SRAM's clock pin loads 25 fF, so a BUFx4 drove
40.7 fF:

.. code-block:: text

   Net clknet_leaf_110_core_clk
    Pin capacitance: 29.944-31.672
    Wire capacitance: 9.071
    Number of loads: 15
    u_drain_path.u_staging.g_sram[0].u_sram.u_macro/clk input (fakeram7_64x256) 25.000

The tree's hook (``flow/gpf_top/cts_post.tcl``) now places a BUFx12f beside each SRAM's
clock pin and drives it from the net that drives the chosen leaf's buffer. The SRAM then
stands at the leaf's level of the tree and is clocked with the leaf's registers, as
before, while the leaf keeps only its flops. The flow from the tree to GDS took 4 min 18 s.
A timer session of our own on the new routed netlist found no register or SRAM clock pin of
the top over 60 ps at TT, and ``signoff run --only slack,electrical`` passed in every mode.

DRC
---

The 275 markers are the partition's own grid. Its M5 straps over the tag SRAMs land on the
SRAMs' M4 supply bars through vias whose M4 enclosure is 0.216 x 0.096 um. In the partition's
own run the deck draws each SRAM as its LEF pins, so the enclosure merges into the bar, and
the partition passes. At the top the deck draws a black box only where the top's own DEF
places one, so the SRAMs inside each partition's GDS stay empty and every enclosure stands
alone. The row is listed with the reason 'tool:', and ``make check-drc-nested`` maps each
marker through the partition's and the SRAM's placement onto the SRAM's LEF pins. It found
all 275 on M4 pins of u_bank2's ``g_tag[0]`` (242) and ``g_tag[1]`` (33). The other 237,197
markers lie in the 15 rules that stock blocks break too.

IR drop
-------

The command still lumps each partition's current at one node (2.34% on VDD). A flat
analysis of both levels in one router session (``make check-ir-flat``) feeds the top's grid
at the bumps and draws every partition cell's own current through the partition's grid:

=============================== ========== ==========
Worst node, at the workload     VDD        VSS
=============================== ========== ==========
Top's own cells                 0.912%     0.988%
Partition cells (tag SRAMs)     2.053%     1.799%
M6 to M7 joins over partitions  1.165%     1.089%
All, at 1.25 times the power    2.566%     2.249%
=============================== ========== ==========

Both rails stay within the 3% of the specification. The router's drop analysis reads the
partition alone at 0.65% on VDD where the sign-off and the open OpenROAD read 0.42%, so
these figures are on the high side. The M8 and M9 straps take the extraction rules'
resistance (0.338 and 0.356 ohm a square). With the sign-off's 0.401 the figures at 1.25
times rise to 2.685% and 2.353%. The SRAM powers are the specification's, so all of these
are estimates.

Rebuild from a clean clone
--------------------------

``make bank-gds bank-views top-gds`` in a fresh clone of commit ``ef228bc`` took 10 minutes
and gave both levels' synthesized and routed netlists and routed DEF, and the partition's
SPEF, abstract and timing views, byte for byte. The GDS files differ only in the dates of
their library and structure records. After the change above, the top's flow gave the same
routed DEF, netlist and SPEF in that clone and in the working build.

Run 09
------

The ninth full run (eight threads, ``--record``) on the layout with the SRAM clock buffers
took 94 minutes and ended open, with nothing failed but the two rows that stand as faults
of the command:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1027 s
   PASS  clocks       33 of 33 items passed, 4216 s
   PASS  mutants      2 of 2 items passed, 5391 s
   OPEN  ir           1 of 2 items passed, 2098 s
   OPEN  drc          3 of 4 items passed, 5596 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN gpf_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its 21 figures are in ``runs/signoff.csv``. The DRC run drew the same 192 windows and found
the same 275 markers of M4.W.3, all on the tag SRAMs' pins by ``make check-drc-nested``.

============================================ ============ ============
Figure                                       run 08       run 09
============================================ ============ ============
Worst clock slew at TT                       111.3 ps     34.1 ps
Clock pins over 60 ps                        31           0
Setup slack, SS (every mode)                 +31.3 ps     +60.7 ps
Hold slack, FF (every mode)                  +1.2 ps      +1.7 ps
Hold slack, SS                               +6.2 ps      +14.7 ps
Power at the workload, TT                    181.1 mW     180.6 mW
Signal wire length                           916,420 um   912,081 um
Cells of the routed top, partitions' inside  206,469      204,623
IR drop, lumped partition node, VDD          2.344%       2.344%
Flat IR drop at 1.25 times, VDD and VSS      not run      2.566%, 2.249%
DRC markers beyond stock rules               275          275
============================================ ============ ============

The worst setup path moved from a host port's clock gate enable to the epoch controller's
``drain_oldest``, and the worst hold end is still the media port's skid register at FF,
where the flow's hold margin leaves under 2 ps.

Flat timing of both routed levels (``make top-flat-timing``) gives +49.8 ps of setup at SS
and +2.6 ps of hold at FF, against +45.6 and +2.6 before. The new buffers clock the staging
SRAMs at 685 and 689 ps at SS, near the top's mean register arrival of 671 ps, but the
barrier log at 740 ps, since its buffer sits 58 um from the net that drives it. Every path
through it meets timing in the sign-off.

The project's own checks ran on the routed netlists of this run and all passed, except the
summed IR check, which adds the command's lumped figure:

================================== ============================================= =======
Check                              Result                                        Verdict
================================== ============================================= =======
``check-slvt-bank``, ``-top``      0.00% of 35,923 and of 204,623 cells          pass
``check-gating-bank``, ``-top``    99.97% and 94.25% of flops behind a gate       pass
``check-scan-bank``, ``-top``      16 chains of 2,857 to 2,859 flops             pass
``check-reset-*``                  no control output unknown after reset         pass
``check-mbist``                    31 macros in 2,625 core cycles                pass
``check-faults-mbist``             the damaged barrier log fails macro 28 alone  caught
``check-power``                    idle 4.04% of peak (2.49 of 61.70 mW)         pass
``check-ir-top``                   0.891% VDD, 0.894% VSS                        pass
``check-ir-flat``                  2.566% VDD, 2.249% VSS at 1.25 times          pass
``check-faults-ir-flat``           one bump a rail reads 66.1% at 1.25 times     caught
``check-drc-nested``               275 of 275 markers on SRAM pins               pass
``check-ir``                       3.457% VDD (lumped node summed), 2.914% VSS   fail
================================== ============================================= =======
