Release 1.1 sign-off
====================

Release 1.1 is commit ``df6ac6f``. One ``make signoff`` ran whole from a fresh clone of it
with an empty build folder and took 1 h 0 min (3,606 s), beside one CI run and a short
sign-off of the working build's timing. It rebuilt both levels to GDS, ran the command on the partition and
the top, flat timing, the bump check and every own check, and wrote the hand-off folder
(226 files, its manifest naming the commit). It exited 2, from ``make check-ir`` alone,
which ``signoff/pending`` lists.

.. code-block:: text

   SIGNOFF PASS gpf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rtl          7 of 7 items passed, 1082 s
           note: not a full proof: 2456 of 3555 compare points rest on 20000 random cycles
   OPEN  ir           0 of 2 items passed, 1104 s
         fail drop/VDD: 1.9853 % (at most 1.6), 13.9 mV at u_bank2 (76.353, 51.213) [open: tool: ...]
         fail drop/VSS: 2.1321 % (at most 1.6), 14.9 mV at u_bank3 (236.871, 51.597) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 2359 s
         fail rule/M4.W.3: 220 of 'M4 vertical width may not be an even integer multiple of its
         minimum width' at (113.93, 85.12) in gpf_top ... [open: tool: ...]
   SIGNOFF OPEN gpf_top (not signed off): 28 passed; open: ir, drc; not applicable: frozen,
   antenna, rebuilt, faults

   FAIL  summed drop 3.664% on the worst rail, limit 3.0%
   PASS  the top's own nodes stay within the limit
   PASS  flat static drop within 3.0% on each rail at 1.25 x power
   PASS  220 of 220 markers of M4.W.3 lie on macro pins inside gpf_bank

The partition's layout is that of its record (runs/gpf_bank/11_complement_registers.rst),
byte for byte in every figure. The top was synthesized after the partition's final views
and differs from the working build of runs/gpf_top/11_recovered_area.rst: it routed with
62,284 cells and 461 tracks of overflow at global route, and no router violation. The final
hook's new step for the host and media inputs added no hold cell; the hook put 1,171 on
scan data pins, as its older step does.

Figures
-------

=================================== ======================= =======================
Figure                              release 1.0 (run B)     release 1.1
=================================== ======================= =======================
bank verdict                        PASS, 29 checks         PASS, 29 checks
top verdict                         OPEN (ir, drc)          OPEN (ir, drc)
bank setup at SS / hold at FF       +86.0 / +13.5 ps        +89.3 / +6.0 ps
top setup at SS / hold at FF        +58.6 / +6.7 ps         +71.4 / +8.7 ps
flat setup at SS / hold at FF       +49.7 / +5.8 ps         +62.1 / +8.3 ps
bank power at the workload (TT)     35.40 mW                35.53 mW
top power at the workload (TT)      180.59 mW               181.23 mW
standard cells, peak / idle         61.70 / 2.49 mW         62.32 / 2.71 mW
idle against peak                   4.04%                   4.35%
bank IR drop, VDD / VSS             0.422% / 0.766%         0.429% / 0.799%
top IR drop, lumped node            2.34% VDD               1.985% VDD, 2.132% VSS
top's own nodes, VDD / VSS          0.891% / 0.894%         0.928% / 0.925%
flat IR at 1.25 x, VDD / VSS        2.566% / 2.249%         2.658% / 2.195%
summed IR at 1.25 x, VDD / VSS      3.457% / 2.914%         3.017% / 3.664%
top DRC markers (M4.W.3)            275                     220, all on SRAM pins
mutants, bank                       29 of 30, 19 of 20      29 of 30, 19 of 20
mutants, top                        30 of 30, 17 of 20      30 of 30, 17 of 20
BIST through the TAP                2,625 cycles            2,625 cycles, 31 of 31
scan chains                         2,857 to 2,859          2,857 to 2,859
flops behind clock gates            99.97% / 94.25%         99.97% / 94.25%
SLVT share                          0.00%                   0.00% of 195,060
cells routed, all                   207,159                 195,060
die, top / bank                     94,849 / 15,459 um²     92,936 / 15,075 um²
=================================== ======================= =======================

The RTL check of each level passes with every register listed as moved; 952 of 1,618 points
in the partition and 2,456 of 3,555 at the top rest on its random runs. The equivalence job
of CI proves the placed partition's netlist equal to the RTL with the polarity free, and the
sign-off's own ``equiv`` check passes at both levels.

What did not improve
--------------------

- Power. The bank's workload power rose by 0.4% and the top's by 0.4%, and standard-cell
  idle power rose from 2.49 to 2.71 mW, so the idle share went from 4.04% to 4.35% (the
  limit is 15%). The top's routed area fell by 0.8% only, because buffers replaced many of
  the removed inverters on long wires.
- Hold margins. Hold at FF is +6.0 ps in the partition (a crossbar input) and +8.7 ps at the
  top, against +13.5 and +6.7 ps in release 1.0.
- The partition's VSS drop, 0.79943% against its 0.8% share, is 0.0006 points from the
  limit.
- The summed IR check fails on the command's lumped node, as in release 1.0, now on VSS by
  more (3.664%) and on VDD by less (3.017%).

Not run: the proofs of runs/mutants.rst, since neither the RTL nor the testbench changed,
and a second release run.
