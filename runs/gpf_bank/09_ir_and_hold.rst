Static IR drop and hold margin
==============================

The second full sign-off of the routed bank, with the SRAM clocks mended, took 40 min 17 s
on a loaded machine. Equivalence, the RTL check, clocks, the testbench, coverage and power
passed, and four checks failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2129 s
           fail drop/VDD: 1.535 % (at most 0.8), 10.7 mV at u_memories.g_tag[2].u_sram.u_macro (111.89, 34.176)
           fail drop/VSS: 1.49 % (at most 0.8), 10.4 mV at u_memories.g_tag[1].u_sram.u_macro (119.97, 19.968)
   FAIL  mutants      1 of 2 items passed, 2387 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   FAIL  gatesim      0 of 22 items passed, 1974 s
           fail synth/test=burst: fails from seed1, seed2, seed3, ones: %Error: gpf_barrier_log.sv:132:
           Assertion failed in gpf_tb.dut.u_drain_path.u_barrier_log.one_read_at_a_time
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=35.444 period_ns=1.176 setup_slack_ns=0.091164 hold_slack_ns=0.004179

IR drop at the small SRAMs
--------------------------

We sorted the drop of every supply pin in the check's voltage files. The cells dropped at
most 2.6 mV on either net (0.37%), and the two data SRAMs, at 3.0 mW each, at most 1.5 mV.
The four tag SRAMs dropped 6.7 to 10.7 mV at only 0.5 mW each, and the byte-enable SRAM
3.7 to 4.1 mV. A tag SRAM is 6.08 um wide, so one M5 strap of each net crossed it, and
its current reached the grid through the vias of that one strap. The vias and the 0.12 um
strap set the drop.

The tag and byte-enable SRAMs now have a grid of their own, with an M5 strap of each net
every 1.08 um over the macro, joined to the M4 bars below and the M6 straps above. The
data SRAMs keep the core straps. The flow's own vectorless analysis of the whole bank
dropped from 1.63% to 0.81% on VDD and from 0.80% to 0.73% on VSS.

Hold margin
-----------

Hold slack at sign-off was 7.2 ps on the first layout and 4.2 ps on the second, both
against a flow margin of 10 ps, and the top needs 4 to 6 ps more inside the partition than
the partition alone shows. The flow now keeps 16 ps.

The mutants and the gate simulation fail in the testbench and in the top's RTL, which the
bank's checks run through the level above. A mutant in the bank's RTL that survives needs a
test, and the assertion in the barrier log fires from random start states. Neither depends
on the bank's layout, and both stand in the pending list.

Third sign-off
--------------

The third full sign-off ran on the layout with the small SRAM grid and 16 ps of hold
margin, took 43 min 12 s and recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1872 s
           fail drop/VSS: 0.86986 % (at most 0.8), 6.09 mV at u_memories.g_tag[3].u_sram.u_macro (119.97, 34.176)
   FAIL  mutants      1 of 2 items passed, 2559 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  clocks       15 of 15 items passed, 2224 s
   SIGNOFF FAIL gpf_bank (not signed off): 24 passed; failed: mutants, gatesim, ir

=================================== ============ ============
Figure                              second       third
=================================== ============ ============
Setup slack                         +91.2 ps     +83.2 ps
Hold slack                          +4.2 ps      +14.7 ps
IR drop, VDD                        1.535%       below 0.8%
IR drop, VSS                        1.49%        0.870%
Worst VDD drop at a tag SRAM        10.7 mV      4.1 mV
Worst VSS drop at a tag SRAM        10.4 mV      6.1 mV
Worst drop at a cell, VDD / VSS     2.6 / 2.6 mV 4.1 / 3.4 mV
Power at the workload               35.4 mW      35.4 mW
Mutants caught                      23 of 30     24 of 30
=================================== ============ ============

The mean clock arrival is 370 ps at SS, 261 ps at TT and 198 ps at FF, with 18.5 ps of
skew, 10.9 ps at the port registers and 26.5 ps of clock slew. VSS still drops 0.07 points
too much at the four tag SRAMs (5.6 to 6.1 mV), while VDD, with the same straps, drops
3.3 to 4.1 mV there. We did not find the cause of that difference. Wider straps over the
small SRAMs are the next step, and they were not tried. The IR figures rest on the typical
SRAM power of the specification and are estimates.
