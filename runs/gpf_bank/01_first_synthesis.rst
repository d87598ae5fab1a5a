First synthesis of the bank
===========================

The bank RTL was synthesized at full size for the first time, at SS with RVT and LVT cells,
registers kept by name and polarity, and the partition's constraints (1.176 ns, 5% derates,
700 ps port budgets on the top's side).

Synthesis gave 31,314 cells, 7,367 of them flops, and 7,759.4 um2 with the macros. Its own
estimate of the layout missed the clock by 9 ps, on the path from the register
u_return.ret_beat to its output port, and its timing under ideal clocks met with 7.8 ps to
spare. The lines of the log are kept among the tool log excerpts (``tools/``).

The count is 30% above the planned 24,000 cells. The flops explain most of it:

=============== ====== =========================================
Unit            Flops  Holds
=============== ====== =========================================
u_input          2,892 beat register and four input line slots
u_lines          2,062 line state of 128 lines and set order
u_flags          1,104 counts of every context and epoch
u_return           672 return buffer of one line
u_pick             264 batch and candidate masks
u_memories         230 seven March C- engines
other              143 lookup, slots, pins
=============== ====== =========================================

The miss of 9 ps is on output paths. Synthesis counts the clock tree's depth against an
output before the tree exists, and the at_mean_arrival budget removes it once the tree is
built, so we took no action on it.

The outline follows from this run. Cells take 4,317 um2, the seven SRAMs 3,442.5 um2 and
the taps about 76 um2, so 52% needs 15,068 um2 of core. We chose a die of
152.28 x 101.52 um with a core of 150.12 x 100.44 um (15,078 um2, 52.0%). The scan swap adds
0.073 um2 a flop, which brings the floorplan to 56%.
