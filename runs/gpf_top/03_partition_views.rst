Partition views from the partition's flow
=========================================

The earlier top runs took the partition's abstract and timing views from a script of our
own on the partition's placed database. This run takes the views that the partition's flow
now writes (``make bank-views``: abstract LEF, and Liberty at SS, TT and FF, each in its own
session and from constraints without the driving cells), on the committed RTL at 754e31a.
The views are still those of a placement without a clock tree, so the partition's pins
carry no insertion delay and every figure below rests on them.

::

   Partition 152.28 x 101.52 um, channel 10.044 um, spine 94.230 um
   Die 0 0 316.764 299.430, core 1.080 1.080 315.684 298.350
   worst slack max 136.852
   u_drain_path.u_epoch_ctrl.close_pending[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1100.39  963.53  136.85 (MET)
   [INFO GRT-9010] 96 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks.

========================= ===================
Synthesis                 40,545 cells, 16,614 registers
Placement WNS at SS       +136.9 ps (worst end u_epoch_ctrl.close_pending)
TNS                       0
Worst hold (ideal)        +19.8 ps
Overflow, trial route     97 tracks, tightest at (107.2, 183.5) um
WNS on route wires        +120.6 ps
Design area (utilization) 75,248 um2 (80%)
========================= ===================

The crowding beside the return pins of u_bank0 and u_bank2 remains, as in the run before.
Hold is unchecked until the clock tree is built.
