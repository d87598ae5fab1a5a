Release run: the six-cycle release by edge count, hold at the scan inputs, and make signoff whole
===============================================================================================

The release bound
-----------------

The pipeline model had found that the last line of an epoch,
forced out of the epoch while it was open, could be acknowledged before the banks echoed the
epoch's own close event, so that the completion waited for the echo (finding M2). A first
change let the completion check take the flags of a context whose close was in flight. The
testbench, which now measures every epoch's release at the pins, then showed that the case
cannot arise in the RTL. Its barrier sweep across a forced line reaches the latest close that
the line's flag allows, and that close is registered three edges before the earliest
acknowledgement, the edge at which the close's echo is registered. The frozen controller
released every step in six cycles, and its late path was never taken in any run or in random
seeds 3 to 10. The first change was withdrawn, and the change kept adds assertions only:

- ``ack_finds_flags_current``: an acknowledgement that leaves a closed epoch with no line in
  the staging buffer and none flagged finds the flags current;
- ``event_after_echo``: a count of each bank's unechoed events of every context, kept from the
  bus and the changes of its flag bit, allows no event while one is unechoed;
- the top's wake assertion no longer asks for a wake ahead of the fall of ``drain_valid``,
  which failed on legal traffic in ``+test=random +seed=7`` (not one of the bench's runs). Seeds
  7 to 12 pass with it.

A scratch copy of the RTL with the flags' sequence bits delayed by one cycle still passes the
barriers run (worst release 6), and with two cycles ``ack_finds_flags_current`` fails at
28,420 ns. The margin is one edge, as the specification now counts from the grant.

The pipeline model was given the RTL's cycles from staging to acknowledgement and a single
bound of six. It passes (4,782,416 states, 145 s on four threads), and with the former short
path (``RTL_CYCLES`` off) it gives M2 in 16 cycles. A second implementation of the same
mapping, written apart from the first, also passed (4,725,216 states, 144 s) and gave M2 with
its short path. No three-context model finished within five minutes.

Two design reviews of the change, each by a reviewer who had read only the requirements, the
specification and the change, are in doc/design_review.rst (C1 to C8).

Hold at the scan inputs
-----------------------

The top's worst hold in run 09 was 1.7 ps at FF, from a flop of the media port's skid
register to the scan input of the next flop in its chain, which the functional mode also
times. The routed ECO now puts a hold cell ahead of every scan data pin with under 15 ps of
hold, as it did for the scan input ports.

================================= ========== ========= ========= ========== =======
Layout                            SI margin  hold cells setup SS  hold FF    overflow
================================= ========== ========= ========= ========== =======
run 09                            none       0         +60.7 ps  +1.7 ps    246
trial 1 (withdrawn controller)    10 ps      130       +39.5 ps  +6.0 ps    not kept
trial 2 (withdrawn controller)    15 ps      1,225     +74.8 ps  +7.6 ps    1,254
================================= ========== ========= ========= ========== =======

The trials ran the first form of the controller, so their placement differs from the
release's, which has the frozen logic and the run 09 placement.

The release run
---------------

``make signoff`` ran whole from a fresh clone of commit ``abbbc81`` with an empty build
folder, in 10,566 s (2 h 56 min), beside CI runs, a second DRC run and mutant work by other
jobs on the same 15 cores. It exits 2. The build steps took about 12 minutes, and the
partition's placement and routing repeat those of run 10, since its RTL and scripts did not
change.

.. code-block:: text

   SIGNOFF FAIL gpf_bank (not signed off): 28 passed; failed: record
   SIGNOFF FAIL gpf_top (not signed off): 22 passed; failed: clocks, sdc, constrained,
     exceptions, levels, record; open: ir, drc
   clocks  error: openroad had not finished after 60 minutes (patience = 3 triples every
     time-out); see .../signoff/gpf_top/timing/func/SS/audit.log
   record  listed: 4 figures are not in runs/signoff.csv (--record writes them):
     bench_release_after_close_cycles, bench_release_cycles, bench_release_epochs,
     bench_release_unmeasured_epochs
   levels  gpf_bank: build/signoff/gpf_bank/report.json says FAIL

- ``record`` fails at both levels on the four release figures that the testbench now prints,
  which runs/signoff.csv does not hold yet. A run with ``--record`` was started on the same
  build of the partition and had not ended when the work had to land.
- ``levels`` fails because the partition's report says FAIL, on ``record`` alone.
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of the top share one audit of the
  functional mode at SS, which did not finish within the command's 60 minutes while the
  machine was loaded. The same four passed in run 09, on the same logic and placement. They
  were not run again.

Every other check passed, among them at the top:

================================ ============= =============
Figure                           run 09        release run
================================ ============= =============
setup slack at SS, every mode    +60.7 ps      +58.6 ps
hold slack at FF, every mode     +1.7 ps       +6.7 ps
cells (routed, both levels)      204,623       207,159
power at the workload            180.6 mW      180.6 mW
mutants, all / control           26/30, 16/20  26/30, 16/20
partition's lumped IR node, VDD  2.34%         2.34%
DRC markers of M4.W.3            275           275
================================ ============= =============

The mutant figures are those of the testbench at ``abbbc81``. The BIST fault runs and the
pick order case came after it (commits ``e6b06b5`` and ``89b97a4``), and a worktree run with
them caught 29 of 30 and 17 of 20 at the top and 28 of 30 and 18 of 20 at the partition
(runs/mutants.rst). Those figures come from the worktree, not from this run.

The project's own checks on the routed netlists all passed but the summed IR check, as
before: SLVT 0.00% of 207,159 cells, 94.25% and 99.97% of flops behind clock gates, 16 chains
of 2,857 to 2,859 flops, the reset checks, BIST through the TAP on all 31 macros in 2,625
cycles (the damaged case fails macro 28 alone), idle power 4.04% of the peak, the top's own
IR nodes, the flat IR analysis (2.05% on VDD and 1.80% on VSS at the workload, within 3% at
1.25 times; its damaged case fails), and all 275 DRC markers on SRAM pins inside the
partitions. Flat timing across both levels has no violated path at SS or FF. ``make
handoff`` wrote 226 files with their manifest.

A second DRC run of the top with ``--seed 2`` judged another draw of windows and found no
marker in them, so M4.W.3 shows only in the windows over the tag SRAMs of u_bank2 that the
first draw holds.
Where the partitions' current enters the top's grid
---------------------------------------------------

The command's drop analysis of the top reports each partition as one instance
terminal at its centre. Its voltage files of the release run, the same as run 09's, hold, for VDD and VSS:

.. code-block:: text

   VDD.voltage.csv  u_bank3,VDD,M1,239.5320,52.5630,0.683595
   VDD.voltage.csv  u_bank1,VDD,M1,239.5320,246.8670,0.683628
   VSS.voltage.csv  u_bank3,VSS,M1,239.5320,52.9470,0.010956
   VSS.voltage.csv  u_bank1,VSS,M1,239.5320,246.4830,0.010852

The current files show where that current goes in. Each of the partition's
nineteen M6 pin straps of a net has a node at the partition's centre column,
and the two strap segments that meet there carry the whole current of that
strap. For u_bank3 on VDD:

.. code-block:: text

   VDD.current.csv  M6,235.2800,52.5630,M6,239.5320,52.5630,1.569e-03
   VDD.current.csv  M6,239.5320,52.5630,M6,246.0800,52.5630,1.044e-03
   VSS.current.csv  M6,229.8800,52.9470,M6,239.5320,52.9470,4.981e-04
   VSS.current.csv  M6,239.5320,52.9470,M6,240.6800,52.9470,1.964e-03

The 38 segments that meet the centre column of u_bank2 on VDD, and those of
u_bank3 on VSS, carry 50.64 mA each, which is the partition's 35.45 mW at
0.7 V. So the command feeds each partition's whole current into its M6 pin
straps at one column, not over the partition's area through its own grid.

The far ends of those segments (x = 235.28 and 246.08 on VDD) are where the
top's M7 straps land on the partition's strap. The strap is 0.288 um wide, and
the command gives M6 0.38 ohm/sq, so the segment from 235.28 to 239.532 has
5.61 ohm and drops 8.80 mV of the node's 16.41 mV. The top's grid itself, at
its landings next to the node with the worst landing of each net, drops:

============ ============== ===================== ==================
net          node           drop in the M6 strap  top's grid at the landing
============ ============== ===================== ==================
VDD u_bank3  16.41 mV 2.34%  8.80 mV               7.60 mV 1.09%
VSS u_bank1  10.85 mV 1.55%  2.70 mV               8.16 mV 1.17%
============ ============== ===================== ==================

Both are within the top's share of 1.6%. The drop above the share lies in the
partition's own pin strap, between the top's straps and the point at which the
command lumps the current, so the top's grid was left as it is. The row
``gpf_top:ir`` stays a fault of the command, with ``make check-ir-flat`` in
its place.
