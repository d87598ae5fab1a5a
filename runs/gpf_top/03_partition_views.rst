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

The layout check of the placed top (the router's run record with the CI check script) then
failed twice:

::

   check_setup: 16694 unconstrained endpoint(s), first bank_bist_start_q[0]$_SDFF_PP0_/SE.
   34 supply pins off their net: scan_lockup_0/VDD scan_lockup_0/VSS ...

In the flow's own mode scan_en and test_mode are left free, so that shift paths get hold
repair, but they had no input delay, which left every scan enable pin untimed. They now
arrive at the start of the cycle, so their trees get the whole cycle. The lockup latches
are made after the supply nets were joined, so the stitching now joins them too. Two ends
stay untimed for that check, the first stages of the reset synchronizers, which the timer
reports under their set_max_delay (+948 ps of 1,176 ps), so we take them as a difference
between the check and the timer.

========================= =================== ===================
Placement                 Scan enable free    Scan enable timed
========================= =================== ===================
WNS at SS                 +136.9 ps           +118.0 ps
TNS                       0                   0
Overflow, trial route     97 tracks           106 tracks
WNS on route wires        +120.6 ps           +66.2 ps
Design area (utilization) 75,248 um2 (80%)    75,324 um2 (81%)
========================= =================== ===================
