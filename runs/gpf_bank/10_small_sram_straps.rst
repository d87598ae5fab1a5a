Wider straps over the small SRAMs
=================================

The third full sign-off left the bank's static drop on VSS at 0.870% against its 0.8%
share, with the worst point at the far corner of a tag SRAM (119.97, 34.176), up to 6 um
along the 0.12 um M5 straps of the small-SRAM grid from the nearest M6 strap. The cells
dropped at most 3.4 mV, so the remaining drop sat in those straps and their vias.

We widened the small-SRAM grid's M5 straps to 0.216 um, the next width that the kit's M5
allows (0.24 um was refused by the grid generator, PDN-0114), and kept their 1.08 um
pitch, so the spacing fell from 0.42 to 0.324 um. The core grid and the partition's M6
supply pins did not change, so the top's feed points into the bank stayed where they were.
The flow ran again from the power grid to GDS in 2 min 2 s at four threads, with no router
violation.

The testbench now switches the design's assertions on only once the core and register
reset pins have first been released. In the third run every gate-level run had failed on
a top assertion that fired from the random start state before the reset synchronizer had
acted.

Fourth sign-off
---------------

The fourth full sign-off of the bank took 24 min 36 s at eight threads:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 434 s
   FAIL  gatesim      22 of 23 items passed, 1134 s
           fail pending/*: nothing fails under the pending row gpf_bank:gatesim: remove the row
   OPEN  mutants      1 of 2 items passed, 1360 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  ir           2 of 3 items passed, 1444 s
           fail pending/*: nothing fails under the pending row gpf_bank:ir: remove the row
   FAIL  record       22 of 23 items passed, 0 s
           fail pending/*: nothing fails under the pending row gpf_bank:record: remove the row
   SIGNOFF FAIL gpf_bank (not signed off): 24 passed; failed: gatesim, ir, record; open: mutants

   drop/VDD: 0.422 % (at most 0.8), 2.95 mV at u_memories.g_tag[2].u_sram.u_macro (111.89, 34.176)
   drop/VSS: 0.76586 % (at most 0.8), 5.36 mV at u_memories.g_tag[3].u_sram.u_macro (119.97, 34.176)

The three failures are pending rows under which nothing failed any more, and the rows were
removed. Only the mutants remain open.

=============================== ============ ============
Figure                          third        fourth
=============================== ============ ============
Setup slack, SS                 +83.2 ps     +86.0 ps
Hold slack, FF                  +14.7 ps     +13.5 ps
IR drop, VDD                    below 0.8%   0.422%
IR drop, VSS                    0.870%       0.766%
Gate-level runs passed          0 of 22      22 of 22
Mutants caught                  24 of 30     24 of 30
Power at the workload           35.4 mW      35.5 mW
Clock and port skew, ps         18.5, 10.9   16.6, 7.3
=============================== ============ ============

VSS still drops nearly twice as much as VDD at the tag SRAMs' far corners, and we did not
find the cause. The worst point keeps 0.034 points of margin. The IR figures rest on the
typical SRAM powers of the specification and are estimates.

Fifth sign-off: SIGNOFF PASS
----------------------------

The testbench then gained cases for the copy order of a rewritten line in every set, four
lines in every set behind a held acknowledgement, and the done times of each BIST engine
(commit 80dfd4b), and the pending rows were removed. The fifth full sign-off ran on the
same layout and took 26 min 17 s at eight threads:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1547 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gpf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Its figures are those of the fourth run, but for the mutants: setup +86.0 ps at SS, hold
+13.5 ps at FF, drop 0.422% on VDD and 0.766% on VSS, 35.5 mW at the workload, lines
99.2% and branches 99.0% covered.

Five mutants survive above the bars, and each still needs a better test or a proof:

- ``gpf_sram_256x128.sv:23``, a functional address bit of data SRAM 0 inverted. Every
  functional write and read passes through the same inversion, and BIST takes the other
  path, so no port shows it with the simulation models.
- ``gpf_bank.sv:468`` and ``gpf_bank.sv:459``, the busy flag and the BIST term of the
  status busy flag stuck at 1. Both only hold the root clock gate open, which changes power
  and no port.
- ``gpf_bank_lines.sv:178``, the event match without its valid term. We believe it is
  equivalent, since the table already holds the event's values, but the proof did not end.
- ``gpf_mbist.sv:118``, the tag SRAM engine of way 1 never recording a fail. It shows only
  with a faulty macro, and the testbench has no way to make one fail.
