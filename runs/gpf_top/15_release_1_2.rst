Release 1.2 sign-off
====================

Release 1.2 is commit ``9476d36``. One ``make signoff`` ran whole from a fresh clone of it
with an empty build folder and took 2 h 3 min (7,376 s), beside one CI run. It rebuilt both levels to
GDS, ran the command on the partition and the top, flat timing, the bump check, the three
equivalence proofs and every own check, and wrote the hand-off folder (226 files, its manifest naming the commit). It exited 0, since every check of the project passed. The run took twice as long as release 1.1's with one CI run beside it for its first 20 minutes. We did not look into the difference further. The lock check had nothing to compare in a clone outside the folder that holds the locked limits, and ``signoff lock`` in the working checkout passes.

.. code-block:: text

   SIGNOFF PASS gpf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 1065 s
   PASS  rtl          5 of 5 items passed, 1287 s
           note: not a full proof: 952 of 1618 compare points rest on 20000 random cycles
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  ir           2 of 2 items passed, 2491 s
   OPEN  drc          3 of 4 items passed, 5208 s
         fail rule/M4.W.3: 220 of 'M4 vertical width may not be an even integer multiple of its
         minimum width' at (113.93, 86.66) in gpf_top ... [open: tool: ...]
   SIGNOFF OPEN gpf_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen,
   antenna, rebuilt, faults

   PASS  summed drop 2.480% on the worst rail, limit 3.0%
   PASS  the top's own nodes stay within the limit
   PASS  flat static drop within 3.0% on each rail at 1.25 x power
   PASS  220 of 220 markers of M4.W.3 lie on macro pins inside gpf_bank
   PASS  226 files in build/handoff/MANIFEST.tsv, commit 9476d3617801

The three equivalence proofs (the partition's routed netlist, the top's synthesized and
routed netlists) each ended EQUIVALENT, in 11, 25 and 30 s. The equivalence tool's own
lines are in tools/logs/gpf_top_equivalence.txt.

The partition's layout is that of run gpf_bank/12_vss_drop with the gate buffer, and the
top was synthesized against its views under the keep policy of run
gpf_top/13_register_policy. Both had gone through a full sign-off with ``--record`` in a
working build before this run, which renewed ``runs/signoff.csv``.

The top's sign-off IR check now passes. The command still feeds each partition's whole
current into its M6 pins at one column through the partition's centre, but those pins are
now 0.544 um wide, and the lumped node reads 1.368% and 1.437% against 1.6%. The
``gpf_top:ir`` row and the summed ``check-ir`` row are therefore gone from
``signoff/pending``. The DRC row stays, with the same 220 markers.

Figures
-------

=================================== ======================= =======================
Figure                              release 1.1             release 1.2
=================================== ======================= =======================
bank verdict                        PASS, 29 checks         PASS, 28 checks
top verdict                         OPEN (ir, drc)          OPEN (drc)
bank setup at SS / hold at FF       +89.3 / +6.0 ps         +100.0 ps / +13.4 ps
top setup at SS / hold at FF        +71.4 / +8.7 ps         +72.4 ps / +6.1 ps
flat setup at SS / hold at FF       +62.1 / +8.3 ps         +94.0 ps / +7.5 ps
bank power at the workload (TT)     35.53 mW                35.60 mW
top power at the workload (TT)      181.23 mW               181.05 mW
idle against peak                   4.35%                   4.03%
bank IR drop, VDD / VSS             0.429% / 0.799%         0.515% / 0.547%
top IR drop, lumped node            1.985% / 2.132%         1.368% / 1.437%
top's own nodes, VDD / VSS          0.928% / 0.925%         0.916% / 0.918%
flat IR at 1.25 x, VDD / VSS        2.658% / 2.195%         1.654% / 1.736%
summed IR at 1.25 x, VDD / VSS      3.017% / 3.664%         2.354% / 2.480%
top DRC markers (M4.W.3)            220, all on SRAM pins   220 markers of M4.W.3, all on the partitions' SRAM supply pins
proofs of the netlists              bank synthesized,       bank routed, top
                                    placed, routed          synthesized and routed
RTL check, top                      2,456 of 3,555 points   every register paired
                                    on random runs
BIST through the TAP                2,625 cycles, 31 of 31  2,625, every macro passed (routed netlists)
=================================== ======================= =======================

Not run again: the mutant proofs of runs/mutants.rst, since the RTL and the testbench are
those of release 1.0.
