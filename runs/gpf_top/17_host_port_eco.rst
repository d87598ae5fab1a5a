Release 1.4: host port mends as an ECO on release 1.3's routed top
==================================================================

Release 1.4 mends four faults of the host port (interface note, Dropped transfers, Where
requests meet and Register map notes) without rebuilding the top. ``eco/host_rtl.patch``
changes ``gpf_host_port.sv`` only, ``eco/host_tb.patch`` adds the testbench's cases, and
``make top-eco-host`` applies both after release 1.3's patches to a copy under
``build/eco_host``, synthesizes the patched top with release 1.2's settings and runs
``flow/gpf_top/eco.tcl`` on release 1.3's ``6_final.odb``, as the ``eco_host`` variant.

The faults and their tests
--------------------------

=================================== ================================================ ==========================
fault                               mend                                             test, fails on 1.3
=================================== ================================================ ==========================
D = 16 drops every line and barrier the domain compare is one bit wider than the      ``sixteen_domains`` in a
                                    field, so 16 is not cast to 0                    D = 16 build
                                                                                     (``make host-bench-d16``)
an enable written while a first     a transfer held over in the input register       ``enable_mid_line``
beat is held drops the held line,   (``in_held``) keeps the verdict of its first
and its barrier still completes     cycle there
a lost host whose drain has ended   the port is idle in ``PORT_DRAIN`` once its      ``bist_link_down``
is not idle while its link is down, drain has been seen to end
so BIST is refused
after a loss cuts a dropped line,   every ``PORT_FLUSH`` cycle clears the skip flag  ``lone_beat_after_loss``
the next lone second beat is not
counted
=================================== ================================================ ==========================

Each case fails on release 1.3's RTL and passes on release 1.4's. On release 1.3 the bench
reports, among others::

   BENCH ERROR 10682000: second beat held by the port, DROP_COUNT_1: register 0x034 reads 00000002, expected 00000001 under mask ffffffff
   BENCH ERROR 16122000: BIST with a link down, HOST_STATUS after the drain: register 0x020 reads 00009299, expected 00009a99 under mask ffffffff
   BENCH ERROR 30692000: lone second beat, loss 1 cycles after a first beat to domain 1 disabled, PROTO_ERR_COUNT: register 0x040 reads 00000000, expected 00000001 under mask ffffffff
   BENCH ERROR 1778000: sixteen domains: barrier of context 0 not completed after 1000 cycles

The sign-off takes twelve bench runs at most, so the three D = 4 cases and release 1.3's
drain time-out case share one run, ``+test=host_port``. The D = 16 run needs its own build
(``gpf_pkg`` with ``DOMAINS_PER_HOST = 16`` and nothing else changed), so the sign-off's bench
check never runs it; CI does. At D = 16 the bench's other runs needed fixes of their own
(CONFIG, out-of-range domains, E = 2), which the patch makes. The drain time-out case at
D = 16 still expects two equal drains to take equal cycles and fails (38 against 37 cycles).
The interface note does not promise that, and the case is run at D = 4 only.

What the stage copies
---------------------

The mends change the next state of 41 flops (``in_valid``, ``half``, ``skip``, ``pend``,
``pend_domain``, ``host_ready`` of each port, ``drop_event`` and ``proto_event`` of each host,
``core_rdata`` bits 3, 7, 11 and 15, which read the port idle bits, and ``engine_idle``), the
enable of each port's ``u_hold0_gate`` and add four flops (``in_held``). A register-by-register
equivalence check of the two RTLs gave the same list. The patch synthesizes to 1,178 cells of
new flops and cones, with 406 boundary nets into release 1.3's database. ``eco_cones.py`` now
takes a changed clock gate's enable, and a register whose kind of flop changes under the same
name, and every cell and net of the stage takes the prefix ``host``, since synthesis names
repeat between the two stages.

Runs of the stage
-----------------

Each run started from the same release 1.3 database, which reads +75.1 ps of setup and
+7.8 ps of hold in the router's extracted view. The figures are that view's.

====== ============================================================== ===================
run    what happened                                                  result
====== ============================================================== ===================
1      ``skip`` came out of synthesis as another kind of flop with a  stopped
       new name, which the cones script took for a lost register
2      input ports with new loads buffered as a whole net, as in      +62.9 / +7.8 ps
       release 1.3
3      port buffers only for the new loads                            +49.7 / +7.8 ps
4      every old net that reaches new cells held through repair       -33.3 / -4.7 ps
5      one tap buffer beside the driver of each such net (337), the   +71.9 / -17.7 ps,
       old nets held                                                  stopped
6      names of the scan link check mended                            +71.9 / -5.5 ps
7      a second hold cell on links still below 0 ps                   +71.9 / +5.3 ps
8      further cells on links still below 15 ps, three at most        +71.9 / +8.3 ps
====== ============================================================== ===================

The worst setup path of runs 2 to 4 is release 1.2's, ``host_valid[0]`` or ``host_link_up[0]``
to ``g_host[0].u_host_port.u_in_gate.u_icg/ENA`` (+75.1 ps in release 1.3). The new
``host_ready`` and ``in_valid`` cones read the host inputs, whose repair left an inverter as
the port's only load. In run 2 the port buffer went ahead of that inverter. In run 3 hold
repair of the new paths put a buffer on ``host_link_up[0]`` ahead of the inverter::

   release 1.3     1    3.5   25.7   11.3 1184.5 v host_link_up[0] (in)
   run 3           2    1.5   15.4    5.2 1178.6 v host_link_up[0] (in)
                   1    2.8   22.0   37.7 1216.3 v hold27220/Y (BUFx2_ASAP7_75t_R)
                                              81.8 -> 49.7 ps at the gate's enable

Holding the old nets in run 4 kept repair off them, but the new loads then hung on the old
wires, and ``host_valid[0]`` took 21 fF with 168.6 ps of slew (-33.6 ps). From run 5 each old
net that reaches new cells does so through one ``BUFx2`` placed beside its driver, and repair
works only on the new side. The enable path is back to +73.8 ps. The worst setup path of run 8
in this view is a read of ``u_regs.core_rdata[14]`` from
``u_drain_path.u_epoch_ctrl.current_epoch[28]`` (+71.3 ps, +109.8 ps in release 1.3), whose
``SDFHx1`` now drives a tap as well (8.8 to 10.2 fF, 144 to 164 ps of slew).

Run 5 stopped in the check of the new scan links, which looked cells up by the timer's
names and found none for a name with brackets. In run 6 one ``HB1xp67`` left the link into
``g_host[2].u_host_port.in_held`` at -5.5 ps at FF, since that flop's clock comes 58 ps after
host 0's gated tree, where the link starts. Runs 7 and 8 give a link more cells until it has
15 ps, three at most. Run 8 is kept. Its routed netlist is proved equal to the patched RTL
with each partition a black box (``make host-equiv-routed``), and its ``[frozen]`` list has
297 removed cells, 0 moved and 4 added flops.

Release 1.3's stage reads the same script. The taps and the held old nets are switched on
only for this stage (``ECO_TAP_OLD_NETS``), and release 1.3's stage rebuilt with the new
script still matches its own ``[frozen]`` list.

Flat timing
-----------

Flat timing now reads every mode at SS and FF and gives a verdict. On run 8 it passes, with
two figures below release 1.3's:

============================== ============== ==============
figure                         release 1.3    run 8
============================== ============== ==============
worst setup (func, SS)         +93.3 ps       +66.3 ps
worst hold (shift, SS)         +5.6 ps        +1.4 ps
worst hold (func, FF)          +7.2 ps        +8.3 ps
============================== ============== ==============

The setup path is ``g_host[2].u_host_port.host_ready`` to the ``host_ready[2]`` output. The
flop is an ``SDFHx1`` whose ``QN`` now also drives the tap of the new cones, and its load went
from 1.9 to 6.0 fF (102.4 to 135.8 ps). The hold path is ``scan_in[3]`` into the staging
buffer's first scan flop, and no cell on it changed. Flat timing counts the port budgets
from the register clock pin nearest the mean arrival of both levels, and that pin moved from
625.0 to 630.1 ps at SS with the new flops, which takes the 4.2 ps from every input's hold.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of ``b8d4e80`` with an empty
build folder, beside the locked limits, in 1 h 21 min (4,886 s), and exited 0. Release 1.3's
stage ran once, and its DEF and release 1.4's equal those of the working build byte for
byte. A CI run on another clean clone of the same commit ran beside the first 14 minutes.

.. code-block:: text

   SIGNOFF PASS gpf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 262 s
   PASS  clocks       33 of 33 items passed, 2373 s
   OPEN  drc          3 of 4 items passed, 2989 s
           fail rule/M4.W.3: 220 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (113.93, 86.66) in gpf_top, ... [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN gpf_top_host (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   PASS  flat timing over modes func shift mbist at SS FF, worst setup +66.3 ps (func SS), hold +1.4 ps (shift SS)
   PASS  except list matches: 297 removed, 0 moved, 4 sequential and 0 clock buffers added

The top's setup is +70.5 ps, on release 1.3's path from ``host_valid[0]`` to
``g_host[0].u_host_port.u_in_gate.u_icg`` (+73.6 ps in release 1.3), and its hold +5.9 ps at
FF, on release 1.3's path from ``return_data[93]`` to the staging SRAM's ``wd_in[93]``
(+5.3 ps). The ECO's figures were 1,590 cells added, 297 removed, 0 moved and 3,119 nets
rerouted, against goals of 1,879, 297, 0 and 3,758. Every own check of ``make signoff``
passed, with the damaged cases of the BIST, flat IR and flat timing checks failing as they
must, and the hand-off holds 230 files. Its manifest names the commit as ``b8d4e80-dirty``,
since ``--record`` had rewritten ``runs/signoff.csv`` in the clone by then.

The command's mutant check passed at 30 of 30 and 16 of 20 control mutants on the patched
top. Of its four control survivors, 90, 94 and 104 are the mutants that runs/mutants.rst
proves, and 100 (the second-beat term of ``kept_leaves`` stuck at 1), which the command's own
search had found equivalent in release 1.2's run, was not found so here.
