Clock tree and global route
===========================

The bank was synthesized again from the RTL with the one-hot set view of the lookup
(30,857 cells, 7,318 flops) and placed with both corners loaded. Placement met setup at SS
with 124.7 ps to spare under an ideal clock. The tree was then built from the core clock
pin through the root clock gate, with the wake and reset pin registers on the ungated
branch. The seven SRAMs were taken off the clock before the tree was built and joined the
nearest leaf of the register tree afterwards. The tree holds 437 buffers in up to 12
levels and its skew bound is 25 ps.

Scan chains and hold
--------------------

The first tree left 2,974 hold misses, and repair at the tree inserted 4,028 hold buffers,
then 758 more at global route. We counted the loads of the hold buffers. 2,710 drove a
scan input and 1,227 drove another hold buffer, so most of them sat on shift paths. The
chains had been stitched after global placement by location alone, and the tree then
clustered the flops in its own way, so a chain passed from one leaf to another at almost
every step. A shift path has no logic, and any skew between two leaves shows as a hold
miss.

We now stitch the chains again after the tree is built. Each of the four stripes keeps its
flops and its length, and the chain runs through the stripe leaf cluster by leaf cluster.
The chains pass 89, 135, 158 and 192 leaves. The wire grew by 2.6%.

Global route overflow
---------------------

A global route of the new placement overflowed by 6 tracks after repair (28 in its first
pass), each at an edge that still had free tracks. The worst edges were on M6 over the
north end of the east data SRAM, where only M5 and M6 pass, and in the middle of the logic
column. The platform takes 25% off every layer for pin access. The pins are on M2 to M4,
so M5 and M6 now keep 15%. The route then ended without overflow. A second full route of
the repaired netlist with these settings also ended at 0.

================================ =============== =============== ===============
Run                              chains placed   chains by leaf  with M5, M6 15%
================================ =============== =============== ===============
Hold buffers at the tree         4,028           1,742           1,742
Hold buffers at global route     758             619             601
Overflow after repair            2               6               0
Setup slack at global route      +63.6 ps        +63.8 ps        +63.8 ps
================================ =============== =============== ===============

The hold slack of the second run was not kept. The tree's latency at SS is about 420 ps,
and the root gate is reached 316 ps before the last register. The hold margin of the flow
is 10 ps, because flat timing at the top reads hold inside a partition 4 to 6 ps worse. The lines of the flow's logs are kept among the
tool log excerpts (``tools/``).

We did not try cells of a lower threshold voltage for the tree, which would shorten it.
