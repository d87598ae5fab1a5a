CI run of the bank
==================

CI takes the bank from a clean build folder through synthesis and global placement, checks
the placed database, proves it equal to the RTL and runs the early sign-off on its DEF
(``make bank-ci``, four threads throughout). One run took 6 min 31 s:

=========================== ==========================================
Step                        Time and result
=========================== ==========================================
Synthesis                   about 16 s, 31,175 cells
Flow to global placement    about 35 s, scan stitched in four chains of 1,842, 1,842, 1,842 and 1,841 flops
Checks of the placed design pass (clocks, endpoints, grid, supply pins, macros, constraints)
Equivalence                 about 1 min, equivalent with scan_en and test_mode at 0
Early sign-off              about 4.5 min, PARTIAL with lock, placement, sdc, constrained and exceptions passing
=========================== ==========================================

The early sign-off is most of the time. It reads the constraints in three modes at three
corners.

Each check was seen to fail once on a broken copy of the placed bank: a tag SRAM moved onto
another and unfixed, a flop's VDD pin taken off its net, a constraint on a port that does
not exist, the output delays left out, and one AND gate of the netlist turned into an OR
gate. The outputs are kept among the tool log excerpts. A broken grid (a strap cut off) was
not tried.

A second run from a clean build folder, at four flush domains with the 44 um column and the
pins on M5, took 5 min 52 s, and every step passed.
