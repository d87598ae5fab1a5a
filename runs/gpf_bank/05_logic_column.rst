Width of the logic column
=========================

After the pins were spread, the trial global route still left 127 tracks of overflow, all
horizontal and west of the west data SRAM (x 20 to 50 um, y 10 to 40 um). We listed the
nets on those edges by the units at their ends. Of the 150 busiest, 66 joined u_lines cells
to unnamed logic and 72 joined unnamed logic alone. The line state did not fit into the
36 um column between the data SRAMs, so it spilled around the SRAM and its wires came back
under it.

We widened the column to 44 um. At 55% its 84 um of height hold about 2,000 um2, which is
the line state with the pick and the SRAM interfaces. The pair keeps its place at 42% of the
core width, so the east region shrank from 50 to 46 um.

The RTL changed at the same time: the package now sets four flush domains per host in place
of eight, which took the bank from 31,175 to 30,984 cells and from 7,367 to 7,286 flops. To
tell the two changes apart we placed the new netlist with both column widths.

=============================== ============ ============ ============
Placement                       D 8, col 36  D 4, col 36  D 4, col 44
=============================== ============ ============ ============
WNS at SS, after placement      +100.1 ps    +147.2 ps    +161.4 ps
Overflow, trial global route    127          13           11
WNS on global route wires       -24.2 ps     +85.2 ps     +101.4 ps
Area, cells and macros          8,703 um2    8,630 um2    8,611 um2
Line state flops west of SRAM   not counted  296          81
=============================== ============ ============ ============

Most of the overflow went with the smaller context state. The wider column keeps the line
state between the SRAMs (1,929 of its 2,014 flops) and gains 14 to 16 ps. The context counts
(u_flags) now sit in the west region, and the input slots and return buffer in the east
region next to the pins. The 11 tracks left are vertical, in the middle of the column
(x 59 to 69 um, y 38 to 63 um), where the pick's masks meet the line state. The CI checks and
the equivalence check passed on the new placement. Routing was not run.

With four domains the synthesized cells take 4,255 um2, so the floorplan starts at 51.5% in
place of 52.0%. We kept the outline until the RTL is frozen.
