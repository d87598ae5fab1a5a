VSS drop at the tag SRAMs
=========================

Release 1.1 signed the bank off with 0.429% of static drop on VDD and 0.79943% on VSS,
against the partition's 0.8% share (specification, Power). Both worst points sat on tag
SRAMs, and the small-SRAM straps, which are drawn alike for both nets, had not closed the
gap between the rails (run 10). We rebuilt the release layout and ran the sign-off's power
and IR checks on it:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 813 s
   drop/VDD: 0.42857 % (at most 0.8), 3 mV at u_memories.g_tag[3].u_sram.u_macro (119.222, 34.176)
   drop/VSS: 0.79943 % (at most 0.8), 5.6 mV at u_memories.g_tag[2].u_sram.u_macro (111.142, 34.176)

We aimed for 0.64% on each rail, four fifths of the share.

The grid over the tag SRAMs
---------------------------

The abstract does not favour VDD. Each net has M4 bars 0.096 um high across the macro from
x 0.048 to 6.032, 0.768 um apart, 14 for VDD and 15 for VSS:

.. code-block:: text

   PIN VDD ... LAYER M4 ; RECT 0.048 0.384 6.032 0.480 ; ... RECT 0.048 10.368 6.032 10.464 ;
   PIN VSS ... LAYER M4 ; RECT 0.048 0.000 6.032 0.096 ; ... RECT 0.048 10.752 6.032 10.848 ;

The routed grid over every tag SRAM is the same for both nets, and VSS has slightly more of
it. Over ``g_tag[2]`` (placed at 108.102, 28.752, R0):

=========================== =================================== ===================================
Shape                       VDD                                 VSS
=========================== =================================== ===================================
M5 straps, 0.216 um         5, x 108.834 to 113.370             6, x 108.294 to 113.910
M4 to M5 vias               70, on every bar under every strap  90, on every bar under every strap
M6 pin straps over it       y 33.693 and 39.093, 0.288 um       y 33.309 and 38.709, 0.288 um
M5 to M6 vias               10                                  12
=========================== =================================== ===================================

The bars meet no followpin, since the halo keeps rows 2 um away. The difference is where
the top feeds the pins. Its M7 straps cross them at the points of ``power.sources``, VDD at
x 110.272 and 121.072 over ``g_tag[2]`` and ``g_tag[3]``, and VSS at x 104.872 and 115.672,
3.2 um west of the tag column and in the 2 um gap between the two columns. Both VSS points
lie in the tags' halos, where the core's M5 straps are removed and nothing else goes down.
The VDD points lie 0.25 and 0.27 um from a small-SRAM VDD strap, and the sign-off stretched
the one at 110.272 onto that strap's node (box 110.021 to 110.416, strap 109.914 to
110.130). VSS current runs along the pin strap alone. From the check's ``ir/`` files:

.. code-block:: text

   VSS.current.csv  M6,113.8020,33.4530,M6,114.6800,33.4530,1.312e-03
                    M6,115.3200,33.4530,M6,115.6720,33.4530,1.312e-03
                    M6,104.8720,33.4530,M6,105.2760,33.4530,8.617e-04
                    M6,107.6400,33.4530,M6,108.2800,33.4530,8.666e-04
   VDD.current.csv  M5,110.0220,33.7920,M6,110.0220,33.8370,9.566e-04
   VDD.voltage.csv  u_memories.g_tag\[2\].u_sram.u_macro,VDD,M1,111.1420,34.1760,0.697953
   VSS.voltage.csv  u_memories.g_tag\[2\].u_sram.u_macro,VSS,M1,111.1420,34.1760,0.005596

At the sign-off's 0.38 ohm a square, the 0.288 um pin strap has 1.32 ohm per um. The
1.87 um from 115.672 to the east VSS strap of ``g_tag[2]`` then drops 3.2 mV, and the
3.41 um from 104.872 to its west strap 3.9 mV, before the current reaches the tag's own
grid. The whole VDD drop at that SRAM is 2.05 mV.

To check this we solved the same grid with OpenROAD's analysis, the sign-off's layer
resistances and its source boxes, which gave its figures exactly (3.00 and 5.60 mV). With
the VSS points moved 5.4 um west onto the VDD columns, the four tag SRAMs dropped 2.34 to
2.60 mV on VSS against 2.00 to 3.00 mV on VDD. The grid is therefore alike for the two
nets, and the positions of the top's VSS straps beside the tags cause the difference.

Fix
---

The tag SRAMs' own grid cannot carry current east and west, since its straps are on M5. An
M6 strap in that grid removes the core's M6 over the macros and their halos: the pins were
cut from x 106.03 to 124.334 and every small SRAM was cut off from both nets. The pin
straps are therefore the path to widen.

The core's M6 straps are now 0.544 um wide, the widest width in the M6 width table, at the
same 5.4 um pitch and 0.096 um spacing. Each VSS and VDD pair keeps the edges that face
each other (y 1.197 and 1.293 in the first pair) and grows outward by 0.256 um, so every
point of ``power.sources`` stays on its pin and the top's straps cross the same pins.
``flow/gpf_bank/pdn.tcl``:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.385

On the release placement 0.416 um, the next width down, gave 4.45 mV (0.636%) on VSS,
which leaves no margin, so we took 0.544 um. The flow ran again from the power grid to GDS
in 101 s at four threads. The grid step warns four times that no via fits between M5 and M6
at y 66.632 (x 109.512 to 125.832). There four core M5 straps start above the byte-enable
SRAM's halo and overlap the top edge of a wider VDD pin by 4 nm. Those straps meet the next
VDD pin 5.4 um higher.

Results
-------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 647 s
   drop/VDD: 0.51171 % (at most 0.8), 3.58 mV at clkbuf_leaf_38__04402_ (21.708, 67.23)
   drop/VSS: 0.54386 % (at most 0.8), 3.81 mV at clkbuf_leaf_38__04402_ (21.708, 67.5)
   PASS  slack        54 of 54 items passed, 589 s
   PASS  routing      5 of 5 items passed, 556 s

============================ ============================= ============================
Figure                       release layout, rebuilt       0.544 um pins
============================ ============================= ============================
IR drop, VDD                 0.429%, 3.00 mV, ``g_tag[3]`` 0.512%, 3.58 mV, leaf buffer
IR drop, VSS                 0.799%, 5.60 mV, ``g_tag[2]`` 0.544%, 3.81 mV, leaf buffer
Worst tag SRAM, VDD / VSS    3.00 / 5.60 mV                2.09 / 3.56 mV
Worst cell, VDD / VSS        2.85 / 3.45 mV                3.58 / 3.81 mV
Power at the workload        35.53 mW                      35.59 mW
Setup slack, SS, every mode  +89.3 ps                      +74.7 ps
Hold slack, FF, every mode   +6.0 ps                       +14.8 ps
Router violations            0                             0
M6 resources at global route 267,082                       236,545
Global route, edges over     26                            41 (45 tracks)
============================ ============================= ============================

The tag SRAMs now drop at most 3.56 mV on VSS, and VSS is still the higher rail there,
because the top's VSS straps stay beside the tags. The worst point on both nets is now a
leaf clock buffer (BUFx24) at the end of a row beside the west data SRAM's halo, about
4 um along the rails from the nearest M5 strap. The rerun placement put it there. In the
release layout the worst cell, also a leaf clock buffer beside an SRAM halo, dropped
2.85 mV.

Setup at SS fell by 14.6 ps on the path of the release run, from ``xbar_valid`` to the
input clock gate's enable. Most of it is in the rebuilt clock tree: the port registers that
set the input budget are clocked 25 ps later and the gate 19 ps later, and the input buffer
became an RVT cell, 6 ps slower. Hold at FF rose to +14.8 ps, now on a scan path in the
line-state flops.

Setup recovered
---------------

Release 1.1's setup margin of +89.3 ps was not to be given away for the grid, so
we read the worst path again. It still runs from ``xbar_valid`` straight into
the enable of the input registers' clock gate, and the budget of that port
counts from the mean clock arrival at the registers, 0.4285 ns in the new tree
against 0.4037 ns before, while the gate is clocked at 0.202 ns:

.. code-block:: text

   0.4285 ^ u_return.ret_data[204]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.7000    1.1285 ^ input external delay
   0.0260    1.1570 ^ input375/Y (BUFx3_ASAP7_75t_R)
   0.0299    1.1870 ^ _26285_/Y (OR2x6_ASAP7_75t_L)
             1.1982 ^ u_input.u_in_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   0.0747   slack (MET)

The port buffer ``input375`` drives only the gate's OR and the first hold
buffer of ``in_valid``. We first took it out in the clock tree hook, which gave
+94.8 ps of setup and +11.3 ps of hold, with 0.514% and 0.547% of drop. The
full sign-off of that layout then failed its electrical check, which wants a
buffer at every port:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 648 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: xbar_valid

The buffer stays, and the hook now clocks the gate later instead
(``flow/gpf_bank/cts_post.tcl``): one buffer goes ahead of the gate's clock pin,
before repair, and the input registers behind the gate move with it. Those
registers take the port budget too, and their hold repair at FF grows with
their clock, so the delay has to stay small. A BUFx2 (24 ps) gave the gate
+99.3 ps but left +86.3 ps on ``xbar_addr[13]`` into ``in_addr[13]``, behind
nine hold buffers. A BUFx6f (19 ps) gave:

.. code-block:: text

   Startpoint: xbar_valid (input port clocked by core_clk)
   Endpoint: u_input.u_in_gate.u_icg
        1    1.4392    0.0098    0.0191    1.3967 ^ clkbuf_input_gate3270/Y (BUFx6f_ASAP7_75t_R)
                                        0.1000   slack (MET)
   slack  min  hold  0  0.013368  u_input.in_data[236]$_DFF_P_/D  xbar_data[236]

The flow ran again from the clock tree in about 2 min each time, and the
placement before the tree is unchanged.

============================ ============ ============ ============ ============ ============
Figure                       release 1.1  wider pins   no port buf  BUFx2 gate   BUFx6f gate
============================ ============ ============ ============ ============ ============
IR drop, VDD                 0.429%       0.512%       0.514%       n/a          see release
IR drop, VSS                 0.799%       0.544%       0.547%       n/a          see release
Setup at SS, every mode      +89.3 ps     +74.7 ps     +94.8 ps     +86.3 ps     +100.0 ps
Hold at FF, every mode       +6.0 ps      +14.8 ps     +11.3 ps     +14.0 ps     +13.4 ps
Electrical check             pass         pass         fail         pass         pass
============================ ============ ============ ============ ============ ============

The full sign-off of the last layout is in the release 1.2 record.

What was not checked
--------------------

- The partition's abstract changes with the wider pins, so the top was built again
  from synthesis (run gpf_top/14_build_follows_partition) and signed off with it in
  the release 1.2 run, which also ran the top's IR and DRC, the summed and flat IR
  checks and flat timing.
- On the wider pins alone we ran power, ir, slack, electrical, routing and drc, which
  passed. The deck ran on 36 of the die's 176 windows there. The full run of the final
  layout is the release run's.
- The IR figures rest on the specification's typical SRAM powers and are estimates.
