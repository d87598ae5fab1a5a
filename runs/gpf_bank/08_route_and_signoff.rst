Routed bank and its first sign-off
==================================

Detailed routing of the bank from the previous run ended with no violation after five
passes, and fill, the final report and the GDS merge followed. Sign-off's slack and
electrical checks passed in all three modes and corners, with 92.8 ps of setup slack and
7.2 ps of hold slack. The first full sign-off then took 24 min 41 s and failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 151 s
           fail macros: 7 of 568 macro inputs differ from the synthesised netlist:
           u_memories.u_strb_sram.u_macro/clk, u_memories.g_tag[3].u_sram.u_macro/clk, ...
   FAIL  clocks       12 of 15 items passed, 1450 s
           fail slew/func/TT: 78.752 ps (at most 60), u_input.g_slot[1].data0[2]$_DFF_P_/CLK;
           13 of 7318 pins over
   ERROR bench        0 of 1 items passed, 316 s
           error run: the bench does not build: %Error-MODMISSING: rtl/gpf_sram_64x256.sv:26:3:
           Cannot find file containing module: 'fakeram7_64x256'
   SIGNOFF FAIL gpf_bank (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim,
   equiv, rtl, power, ir, clocks, record

Placement, routing, grid, structure, crossings, LVS, DRC, corners, parasitics, constraints
and exceptions passed.

SRAM clocks
-----------

The equivalence failure was real. After the tree was built, each SRAM had joined the
nearest leaf net, and all seven of those leaves lay behind one of the twelve enable gates
below the root gate. The SRAMs would have been clocked only while that group was enabled.
The same move put each SRAM's 25 fF clock pin and up to 15 um of wire on a leaf, and the
flops there then had clock edges of up to 78.8 ps at TT. The RTL check failed the same 7
pins and left u_lookup.force_valid undecided behind them.

Each SRAM now gets a clock buffer of its own (BUFx6f) beside the nearest leaf buffer of the
root gate's tree, fed from that leaf buffer's input. Leaves are traced back through the
tree's buffers, and only those that reach the SRAM's own net qualify.

Testbench and records
---------------------

The testbench of the bank is the top's, and the top's RTL around the partition holds the
barrier log and the staging SRAMs. Their models were missing from the bank's configuration,
so every check that runs the testbench stopped at the build (bench, coverage, mutants,
gatesim, power, ir). They are now listed as macros with their models. The record check
fails until a run is recorded.

Overflow again
--------------

With the SRAM buffers, global routing ended with one track of overflow at the east tag
column's pin face (x 126.5 to 128.8 um, y 22.8 to 25.1 um), the tightest spot of the last
three runs. A soft placement blockage 4 um wide now keeps cells off that face, and global
routing then ended without overflow.

================================== ============ ============
Figure                             first        SRAM fix
================================== ============ ============
Setup slack after placement        +124.7 ps    +147.0 ps
Hold buffers at the tree           1,742        1,502
Overflow after repair              0            0
Setup slack at global route        +63.8 ps     +67.1 ps
Router violations                  0            0
Cells and macros, without fill     8,891 um2    8,870 um2
================================== ============ ============
