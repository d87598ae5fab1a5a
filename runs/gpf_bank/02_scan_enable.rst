Scan enable in the flow
=======================

The first placement of the bank failed setup only on the scan enable. The flow reads the
constraints without a mode, so scan_en is free, as it must be for the flow to repair hold
on shift paths. It was then timed as a functional input, arriving 700 ps into the cycle
and fanning out to all 7,367 SE pins and 13 clock gates.

.. code-block:: text

   worst slack max -15.615
   tns max -536.916
   u_lines.line_picked[5]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_R) 1033.15 1048.77  -15.62 (VIOLATED)

The same placement read in the func mode, where scan_en is held at 0, met setup with 27 ps
to spare (worst end u_pick.pick_valid).

The scan enable changes only between shift cycles at 100 MHz. In the flow's mode only, the
constraints now give it eight core periods (9.4 ns) for setup and keep hold on the
launching edge. The sign-off modes never read that branch.

========================= ============== ==============
Placement                 before         after
========================= ============== ==============
WNS, flow mode            -15.6 ps       +122.1 ps
TNS, flow mode            -536.9 ps      0
Cells after synthesis     31,314         31,175
========================= ============== ==============

The new constraints also changed the synthesized netlist a little, and the timing-driven
placement with it, so the gain of the other paths is partly a different draw.
