Crossbar output ranks at the partitions
=======================================

The trial global route of the placed top left 106 tracks of overflow, 83 of them between
x = 100 and 115 um along the north edge of the spine. The nets there were the crossbar's
outputs to u_bank0 and u_bank1 and the return wires of u_bank0:

::

   net11809: rebuffer11809/Y(115,186) {u_bank0/xbar_data[64](130,197)}
   net4581:  rebuffer4581/Y(82,186)   {u_bank0/xbar_data[153](143,197)}
   _17209_:  {u_bank0/ret_data[46](85,197)} rebuffer2585/A(120,195)

The placer had put all four crossbar output ranks beside the host ports, at x = 55 to
65 um, although the plan registers them at the partition side. Their 1,400 output wires
then ran east along the partitions' edges and crossed the return wires of u_bank0 and
u_bank2, whose pins lie west of their xbar_ pins (x = 78 to 111 um).

We held each bank's rank in a region of the spine facing its xbar_ pins. In the first try
the region touched the partition, which needed the macro halo cut from 10 um to 1 um.
That also let cells crowd the pin faces of the staging SRAMs, and the overflow rose to
1,840 tracks. In the second try the region started behind the 10 um halo. The crossbar's
outputs then dropped straight into their pins, but the host beats now crossed the spine to
the centre, each to four multiplexers, and the host ports' registers were spread along
those paths. Wire length grew by 7% and the congestion moved into the middle of the spine
west of the centre.

========================= ================ ================ ================
Trial global route        Ranks free       Regions, halo    Regions behind
(placed, before the tree)                  1 um             the halo
========================= ================ ================ ================
Overflow                  106 tracks       1,840 tracks     951 tracks
Tightest place            (108, 183)       (246, 133)       (108, 143)
Wire length               986,771 um       1,024,850 um     1,058,379 um
WNS after placement       +118.0 ps        +102.3 ps        +86.0 ps
========================= ================ ================ ================

We dropped the regions and kept the halo, which leaves a cell-free channel along each
partition's edge that the return wires use. The remaining crowding was settled after the
clock tree (record 05). These runs used partition views that we wrote from an earlier
routed database of the partition, not yet the partition flow's own views.
