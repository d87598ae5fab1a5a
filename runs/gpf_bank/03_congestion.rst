Congestion at the data SRAMs and the pins
=========================================

The bank was placed with the data SRAM pair in the middle of the core and the pins spaced
0.06 um apart. Placement met setup with 80 ps to spare, but a trial global route on M2 to M6
(the platform's 25% layer adjustment) left 790 tracks of overflow. We took the congestion
report apart by 10 um squares. The overflow was horizontal, at the south-east corner of the
west data SRAM (x 50 to 70 um, y 0 to 30 um), and the nets there were xbar_data, ret_data,
drain_flag and input slot nets. The placer had put 685 of the 2,892 input flops and 324 line
state flops in the west region, so the line beats crossed the channel under the SRAMs twice.

We moved the pair west, so that its logic column sits at 42% of the core width. The east
region, next to the pins, grew from 38 to 50 um and takes the port registers, the input
slots and the lookup. The overflow fell to 250 tracks, most of it at the west end of the
pin row (x 100 to 110 um, y 0 to 10 um). We then gave each pin 0.08 um in place of 0.06, so
the 794 pins take 64 um of the south edge and their wires spread out.

=============================== ========== ========== ==========
Placement                       centred    pair west  pins 0.08
=============================== ========== ========== ==========
WNS at SS, after placement      +79.9 ps   +93.4 ps   +100.1 ps
Overflow, trial global route    790        250        127
WNS on global route wires       -39.3 ps   -80.2 ps   -24.2 ps
=============================== ========== ========== ==========

The trial global route repairs nothing, so its slack shows only how much wire the paths
gain. The worst path there runs from u_lookup.lookup_set to u_lookup.force_valid through
weak gates that drive 14 to 18 fF of wire between the lookup and the line state. Repair after
the clock tree is expected to size them.

The remaining 127 tracks lie west of the west data SRAM (x 20 to 50 um, y 10 to 40 um). They
were not worked on yet. Detailed routing and hold repair were not run.
