Staging SRAMs stacked in the spine
==================================

With every partition pin on M5, one free track beside each, the pin bunch of a partition
grew from 48 to 76 um (x 74.2 to 150.3 um of the partition). East of the bunches of
u_bank1 and u_bank3 the spine then kept only 74 um, and the floorplan stopped:

::

   Error: macro_place.tcl, 6 macros.tcl: the odd staging SRAM does not fit east of the partitions' pins

Side by side with a pin channel the two staging SRAMs need 5 + 33.25 + 14 + 33.25 um. We
stack them instead, the even one on the north edge and the odd one on the south edge, both
with their pins facing west, and put the barrier log 8 um east of them on the north edge.
The spine grows from 89.34 to 94.23 um (twice 46.8 um plus two rows, rounded with the core
to whole rows), and the die is 316.764 x 299.430 um with the 152.28 x 101.52 um partition.
The RTL is now at D = 4 (40,941 cells, 16,618 registers).

A trial global route of the placed top (M2 to M7, 25% of each layer held back, no repair)
then showed two crowded places: the 5 um gap between the bunches and the stacked SRAMs,
through which both SRAMs' 1,046 pins are reached, and the spine around x = 100 to 110 um,
where the return pins of u_bank0 and u_bank2 meet the crossbar wires that pass them on the
way to the same partitions' line inputs. We widened the gap to 10 um.

::

   [INFO GRT-9010] 85 gcell edges exceed the adjusted capacity by 90 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (108.3, 183.5) (110.6, 185.8) um: 101% of what detailed routing can fill

========================= ================== ==================
Placement (D 4)           Pin gap 5 um       Pin gap 10 um
========================= ================== ==================
WNS at SS after placement +108.8 ps          +113.9 ps
TNS                       0                  0
Worst hold (ideal)        +19.5 ps           +21.0 ps
Overflow, trial route     157 tracks         90 tracks
WNS on route wires        +63.0 ps           +74.0 ps
Design area (utilization) not recorded       75,269 um2 (80%)
========================= ================== ==================

The crowding at x = 100 to 110 um is left to the routing stage. The stacked SRAMs close M4
across the whole spine for 33 um, so the read data to the media port leave on M2 and M6
there. The partition views are those of a placed partition without a clock tree, written
for this run from the partition's placement database, so every figure here rests on them.
