The top in the new outline, and hold at the host inputs
=======================================================

Release 1.1 synthesizes both levels with registers that may store their complement
(runs/gpf_bank/11_complement_registers.rst) and derives the partition outline again at
52%. The floorplan script reads the new partition abstract (150.498 x 100.17 um) and gives
a die of 313.200 x 296.730 um (92,936 um² against 94,849), with the channel at 10.044 um
and the spine at 94.23 um as before, since the stacked staging SRAMs set the spine.

The top's synthesis keeps its 16,614 registers, 280 of them held at their own value (every
synchronizer stage and the registers that would otherwise be joined or dropped), and 4,565
store the complement in the release run. It gives 38,903 cells against 40,770, and 5,438
INVx1 against 7,273.

Working build
-------------

The layouts of this record were built in the working build folder, where the partition
was routed three times (a first outline, then hold margins of 16 ps and 24 ps, and 16 ps
again). The top's netlist lists neither the partition's views nor the partition's layout
among its inputs, so it stayed the one synthesized against the 24 ps trial's views while
the top's layout was redone against the final partition. That top routed with no router
violation, 122 tracks of overflow at global route and 64,018 cells.

Its first full sign-off took 39 min at eight threads:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 365 s
   PASS  rtl          7 of 7 items passed, 837 s
   OPEN  ir           0 of 2 items passed, 925 s
         fail drop/VDD: 1.9801 % (at most 1.6), 13.9 mV at u_bank2 (76.353, 51.213) [open: tool: ...]
         fail drop/VSS: 2.1346 % (at most 1.6), 14.9 mV at u_bank3 (236.871, 51.597) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 2275 s
         fail rule/M4.W.3: 220 of 'M4 vertical width may not be an even integer multiple of its
         minimum width' at (113.93, 85.12) in gpf_top ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2336 s
   SIGNOFF OPEN gpf_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen,
   antenna, rebuilt, faults, record

Both ``tool:`` rows were tried again and both faults stand. The command still lumps each
partition into one node at its centre, now at (76.353, 51.213) in u_bank2, and the top's
own nodes read 0.928% on VDD and 0.926% on VSS (``make check-ir-top``). The 220 markers of
M4.W.3 all lie on SRAM pins inside the partitions (``make check-drc-nested``), against 275
in release 1.0, within the 192 of the die's 960 windows that the deck drew. Both rows were
renewed with these figures.

Setup was +71.7 ps at SS and hold +3.4 ps at FF, both on host inputs. Flat timing of both
routed levels read the host inputs lower:

.. code-block:: text

   g_host[0].u_host_port.in_data[96]$_DFF_P_/D   380.75  375.67  -5.08 (VIOLATED)
   g_host[3].u_host_port.in_data[250]$_DFF_P_/D  369.96  365.31  -4.65 (VIOLATED)
   g_host[1].u_host_port.link_q$_SDFF_PP0_/D     369.79  369.05  -0.74 (VIOLATED)

The flow's own timer, with the partition's views, gave these ends +6.6 ps, the sign-off
+3.4 ps and flat timing -5.1 ps. The host inputs have 0 ps of hold budget, and the repair's
margin of -1 ps leaves them where the three timers part by about 10 ps. In this build the
top's registers took the clock between 330.9 and 403.2 ps at FF in flat timing.

Fix
---

The top's final hook already put a hold cell ahead of every scan input end with under
15 ps. It now does the same for every register data pin behind a host or media input with
under 25 ps of hold at FF in the flow's timer, unless the pin has under 60 ps of setup at
SS. A threshold of 15 ps caught only 3 ends and left flat timing at -0.7 ps; 25 ps gave 368
hold cells and +1.6 ps. The hook reran on the routed top in 45 s.

Release run
-----------

The release run (runs/gpf_top/12_release_1_1.rst) synthesized the top after the final
partition's views, as ``make signoff`` does from a clean checkout. Its top routed with 461
tracks of overflow at global route, no router violation and 62,284 cells. The new step of
the hook found no host or media input end under 25 ps of hold with 60 ps of setup, and
added no cell. Flat timing read +62.1 ps at SS and +8.3 ps at FF, with the top's
registers clocked between 303.0 and 338.3 ps at FF.

====================================== =========== ============ ============ ============
Top                                    release 1.0 working, 1st working, fix release 1.1
====================================== =========== ============ ============ ============
Cells, routed                          63,467      64,018       64,386       62,284
Flow's worst hold after the ECO        n/a         +6.6 ps      +6.5 ps      +8.3 ps
Flat timing, setup at SS               +49.7 ps    +55.5 ps     +56.0 ps     +62.1 ps
Flat timing, hold at FF                +5.8 ps     -5.1 ps      +1.6 ps      +8.3 ps
====================================== =========== ============ ============ ============

In the release run the top's inverters went down by 2,699 once routed, while its buffers
went up by 1,599 (18,414 to 20,013): the registers that now give their value at QN drive
the crossbar's and host ports' long wires themselves, and the repair buffers some of them
where the inverter used to drive the wire. The routed cell area is 10,494.8 um² against
10,580.7 um².

Not done: the top's netlist still does not name the partition's views among its inputs,
so an incremental build can keep a stale top netlist as this one did. ``make signoff`` from
a clean checkout synthesizes in order and is not affected.

Correction
----------

The complement counts above come from a count that read the register record's
output polarity the wrong way round (runs/gpf_top/13_register_policy.rst). They
are the registers that kept their own value. In release 1.1, 3,421 of each
bank's 7,318 registers and 12,049 of the top's 16,614 store the complement,
25,733 of the 45,886 in all.
