Pins on one layer
=================

The top places the bank four times, two of them mirrored (u_bank1 MY, u_bank3 R180). With
the bank's pins on both M3 (tracks every 0.036 um from 0.009) and M5 (every 0.048 um from
0.012), no position of a mirrored copy puts both layers on the top's tracks, and the top's
macro placement refused the mirrored banks. We moved every signal pin to M5. A pin keeps one
free track beside it, so the regions now give each pin 0.1 um and the 761 pins take the
eastern 76 um of the south edge (x 74.2 to 150.3 um). With the die 152.28 um wide, a mirrored
copy lands on the M5 grid wherever its origin is a multiple of 0.048 um.

=============================== ============ ============
Placement (D 4, column 44)      M3 and M5    M5 only
=============================== ============ ============
Pin span on the south edge      61 um        76 um
WNS at SS, after placement      +161.4 ps    +107.0 ps
Overflow, trial global route    11           17
WNS on global route wires       +101.4 ps    +74.1 ps
=============================== ============ ============

The longer pin row costs the paths from the pins about 50 ps of the placement's margin, and
the worst ends are now in the slot control (u_slots.streak, u_lookup.force_line). The margin
left is 9% of the period. The DEF has 761 signal pins on M5 and the supply pins on M6.

The pin row then reached 2 um past the middle of the edge, which the floorplan check of the
pin span (the east half) refused. With 0.098 um a pin and 1 um kept clear at the corner the
row runs from x 76.7 to 151.3 um and the check passes. The same netlist then placed with
+61.7 ps of setup slack (worst end u_slots.alloc_entry), 2 tracks of overflow and +40.3 ps on
global route wires. So a 2 um shift of the pin regions moved the placement's slack by 45 ps,
which we take as the spread of this placement rather than as an effect of the pins.
