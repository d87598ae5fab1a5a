Release 1.3: drain time-out as an ECO on the routed top
=======================================================

Release 1.3 adds ``DRAIN_LIMIT`` and ``DRAIN_OVERRUN`` (interface note, Drain time-out) to
release 1.2's routed top without rebuilding it. ``eco/rtl.patch`` changes ``gpf_regs.sv``
only, ``eco/tb.patch`` adds the testbench's part, and ``make top-eco`` applies both to a copy
under ``build/eco``, synthesizes the patched top with release 1.2's settings (register policy
``keep``) and runs ``flow/gpf_top/eco.tcl`` on release 1.2's ``6_final.odb``. The flow's
finishing step then writes the final views and GDS of the ``eco`` variant. It is not a
metal-only change: release 1.2 has no spare cells, so the new cells take free sites among
the placed ones.

What the stage copies
---------------------

``flow/gpf_top/eco_cones.py`` compares the two synthesized tops by register name. The patch
brings 165 registers and clock gates that release 1.2 lacks: the limit (24), the four counts
(96), the end flags and overrun bits (8), five clock gates, and the register port's write data
bits 8 to 23 on both sides of the crossing (32), which release 1.2's synthesis had removed as
unread. The read data and error registers of the register file (33) change their function, as
the patch names them (``ECO_CHANGED``). The fan-in of all of them, down to registers, ports,
macros and partitions, is 1,637 gates, so the patch synthesizes to 1,802 cells. Synthesis
restructures the whole read multiplexer, and only 222 of those gates have an output whose
structure equals a net of release 1.2's netlist, so the stage copies the cones whole and
removes what falls dead: 376 gates of the old read and error cones and of old scan links.

The new flops are scan flops from the start, each joined to the chain after the nearest flop
of its own clock domain on one of the chains that have taken the fewest so far. The 16 reg_clk
flops all go to chain 12, the only chain with a reg_clk head, and the others spread 9 or 10 a
chain.

Runs of the stage
-----------------

Each run started from the same release 1.2 database. The figures are the router's own
(extracted) view, in which release 1.2 reads +75.1 ps of setup and +7.5 ps of hold.

============ ============================================================ ==================
run          what happened                                                 result
============ ============================================================ ==================
1            copied gates kept synthesis names, which release 1.2 holds    stopped at once
2            cells placed by the mean of their neighbours, no repair        routed, -1079.4 ps
             before routing                                                 setup, -201.8 ps
                                                                            hold
3            registers at the register file's centre, gates sized by        stopped
             repair, ``-hold_margin 2``: 3,978 hold buffers
4            hold margin -1 ps, as in the flow: repair met timing, but the   206 router
             new cells packed at full density left 206 violations inside    violations, final
             10 um at the register file                                     step stopped
5            two free sites each side of every new cell                     0 violations,
                                                                            +45.9 / +7.9 ps,
                                                                            234 start cells
                                                                            moved
6            start cells locked to the end, scan enable twins, own final    0 violations,
             hook                                                           +59.0 / +4.0 ps
7            setup repaired to 80 ps with start cells and nets held         0 violations,
                                                                            +75.1 / +4.0 ps
8            a buffer below each new gate, the limit gate moved to a leaf   0 violations,
             that feeds no macro                                            +75.1 / +7.8 ps
9            as 8, and every new clock pin on a twin of its leaf buffer     0 violations,
             (not kept)                                                     +74.1 / +7.7 ps
10           as 8, twins only for the leaves that take new gates (not       0 violations,
             kept)                                                          +74.0 / +7.8 ps
============ ============================================================ ==================

Run 2 placed the counts' logic beside whatever it read, across the spine, and a count's
24-bit step ran through 22 gates of long wires behind an ``ICGx1`` that drove 24 flops with
421 ps of slew::

   24   27.6  421.6  223.2  802.4 ^ u_regs.g_drain[3].u_count_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    7   40.3  641.2  393.1 1209.0 ^ u_regs.g_drain[3].count[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                            -1083.7   slack (VIOLATED)

From run 3 on, the new registers start at the mean place of their module's start cells, the
gates follow their neighbours, every new clock gate takes a size by its load (``ICGx4`` for
24 flops), and repair runs on a global route of the changed nets before they are routed to
the end. Run 3's positive hold margin padded every end that met narrowly. In run 4 all the
router's violations lay in two 5 um tiles at (200 to 210, 145 to 150) um, where the
legalizer had packed the new cells. Two free sites on each side of every new cell (run 5)
routed clean in one pass.

Run 5's worst setup path was ``scan_en`` to the new register port flops' SE pins, through a
leaf of the scan_en tree that now drove 21 pins (+45.7 ps). Its 234 moved start cells came
from the top's final hook, which the finishing step ran again: it found the host inputs' hold
below 15 ps once more and legalized new hold cells by moving neighbours. From run 6 the new
SE pins hang on twins of their leaf buffers, fed from the leaf buffer's input, the start cells
stay locked to the end, and the finishing step's hook only sets the top layers' resistance.
The stage gives the new write data inputs their port buffers and the new scan links their
hold cells itself, by the final hook's rules.

Run 6's worst path was the ECO's own: a count's step and compare, +58.4 ps at
``u_regs.g_drain[3].count[21]``. Run 7 repairs setup to 80 ps with every start cell and every
net between start cells held, so only the new logic changes. The worst path is then release
1.2's own (``host_valid[0]`` to ``g_host[0].u_host_port.u_in_gate.u_icg/ENA``, +75.1 ps),
and the worst hold path is a start path, ``u_drain_path.u_staging.return_data[93]`` to the
staging SRAM's ``wd_in[93]``, +4.3 ps at FF, which no new cell touches.

Run 5's routed netlist, and run 7's synthesized and routed netlists, are proved equal to the
patched RTL with each partition a black box (``make eco-equiv``, ``make eco-equiv-routed``).

Runs 8 and 9 answer the release run below. In run 8 each new gate is an ``ICGx2`` that
drives one ``BUFx12f``, which drives the gate's 24 flops, as the tree's own gates drive one
buffer. The worst clock slew at those flops fell from 100 to 44 ps at SS in the flow's view.
A new gate whose leaf also feeds a macro's clock moves to the nearest leaf buffer that drives
start gates and no macro. Only the limit gate moved, from ``clknet_leaf_56_core_clk`` to
``clknet_leaf_73_core_clk``, and the staging SRAM's ``wd_in[93]`` went from +4.3 to +9.3 ps
of hold. The five buffers and three more hold cells of old scan links, removed where new flops
joined those links, were added to ``[frozen]``, so ``cells_removed`` is now 379. Run 8 is
commit ``d09cd8f``.

Flat timing of run 8 gave +93.3 ps of setup and +7.2 ps of hold, both below release 1.2's
(+94.0 and +7.5). The hold path is release 1.2's own, ``host_link_up[0]`` to
``g_host[0].u_host_port.link_q``, whose clock arrives 12.8 ps later at FF than in release
1.2 (22.2 to 7.2 ps of slack). ``clknet_leaf_75_core_clk`` now also drives the four count
gates and the four end flags, and its load went from 16.5 to 33.9 fF::

   release 1.2   8   16.54   14.30   21.36  297.90 ^ clkbuf_leaf_75_core_clk/Y (BUFx12f_ASAP7_75t_R)
   run 8        16   33.88   25.74   24.70  302.76 ^ clkbuf_leaf_75_core_clk/Y (BUFx12f_ASAP7_75t_R)
   release 1.2  22   15.76   20.35   18.85  334.11 ^ clkbuf_leaf_94_core_clk/Y (BUFx6f_ASAP7_75t_R)
   run 8        26   20.19   25.46   20.88  346.76 ^ clkbuf_leaf_94_core_clk/Y (BUFx6f_ASAP7_75t_R)

The setup path is release 1.2's too, ``host_valid[0]`` to the host port's input gate. The
port budgets count from the register clock pin nearest the tree's mean arrival, and that
pin's arrival moved 0.9 ps later with the new registers (624.1 to 625.0 ps at SS, flat).

Run 9 hung every new clock pin on a twin of its leaf buffer, fed from the leaf buffer's input
and placed beside it, so that no start leaf took new loads (six twins, for leaves 1 and 2 of
reg_clk and 73, 75, 94 and 99 of core_clk). Flat hold came back to +7.7 ps, but the twins'
inputs load the nets above the leaves, the budgets' reference pin moved 1.7 ps later than in
release 1.2, and flat setup fell to +92.5 ps and the flow's top setup from +75.1 to +74.1 ps
on the same input path. Run 8 loses 0.3 ps of flat hold and 0.7 ps of flat setup, run 9
1.5 ps of flat setup and about 1 ps at the top. Run 10 made twins only for the two leaves
that take new gates (75 and 73), and gave +92.4 ps and +7.8 ps flat and +74.0 ps of setup in
the flow's view, so the twin above leaf 75 alone moves the reference as much. Run 8 was kept.
Both paths of this trade are release 1.2's own, and the stage keeps their cells locked and
reads release 1.2's SDC, so it cannot mend them.

First release run
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of ``7fe6eda`` with an empty
build folder, beside the locked limits, in 7,143 s, and exited 2. The stage gave the same
DEF, netlist and SPEF, byte for byte, as run 7 in the working build (the GDS differs).

.. code-block:: text

   SIGNOFF PASS gpf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 604 s
   ERROR drc          2 of 3 items passed, 1122 s
           error run: files.gds: there is no file build/gpf_top/flow/results/asap7/gpf_top/eco/6_final.gds
   FAIL  clocks       30 of 33 items passed, 4059 s
           fail slew/func/TT: 76.753 ps (at most 60), u_regs.g_drain[2].count[9]$_SDFFE_PP0P_/CLK; 93 of 16791 pins over
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL gpf_top_eco (not signed off): 28 passed; failed: drc, clocks

The clock slew is a fault of the stage: each new ``ICGx4`` drives 24 flops with no buffer
level below it, which the flow's own view did not show, since the flow does not time slew at
TT. Run 8 gives each new gate a buffer level.

The DRC error, the failures of ``check-scan-top`` and ``check-power`` (a netlist and a window
file missing) and the hand-off's 87 stale inputs have one cause. ``eco-equiv-routed`` named
``top-eco`` as its prerequisite, so the stage ran a second time at 18:38, beside the sign-off
run, and emptied its result folder for six minutes. Its input digests equal the first pass's,
so the first pass's digest record was missing, and why is not known. ``46bdb5c`` takes the
prerequisite out, and the stage now prints which condition sends it round again.
``check-scan-top`` (16 chains, 2,867 to 2,874 flops) and ``check-power`` (idle 4.12%) passed when
run again in the same build. The DRC check and ``check-drc-nested`` were not run again.

The top's hold fell from +6.1 to +0.6 ps, on release 1.2's path from
``u_drain_path.u_staging.return_data[93]`` to the staging SRAM's ``wd_in[93]`` (+7.2 ps in
release 1.2). The new limit gate ``u_regs.u_limit_gate.u_icg`` hangs on
``clknet_leaf_56_core_clk``, beside ``u_regs.u_log_high_gate``, and that net also feeds
``clkbuf_leaf_66_core_clk`` on the way to the SRAM's clock, which now arrives 7 ps later
(365.4 to 372.5 ps at FF). Run 8 moves the gate to a leaf without a macro branch.

Second release run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of ``d09cd8f`` (run 8) with an
empty build folder, beside the locked limits, in 2 h 21 min (8,449 s), and exited 2. The
stage ran once, and printed that it had no digest record, as a fresh build must. A first try of the same commit was stopped after the top's sign-off process
was killed by the kernel for lack of memory, because a second sign-off run and a CI run had
been started beside it. Its figures up to then equalled this run's.

.. code-block:: text

   SIGNOFF PASS gpf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 545 s
   FAIL  clocks       33 of 34 items passed, 4625 s
           fail pending/slew/*: nothing fails under the pending row gpf_top_eco:clocks:slew/*: remove the row
   OPEN  drc          3 of 4 items passed, 5812 s
           fail rule/M4.W.3: 220 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (113.93, 86.66) in gpf_top, ...
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL gpf_top_eco (not signed off): 28 passed; failed: clocks; open: drc; not applicable: antenna, rebuilt, faults, record

The clock slew now passes at every pin, and the one failed item of ``clocks`` is the pending
row of the first run, which we had left in ``signoff/pending``. The command fails a row that
nothing fails under, so the verdict is SIGNOFF FAIL although no check found a fault in the
layout. The row, ``gpf_top_eco:drc`` and ``check-drc-nested`` are now removed. The DRC ran
and gave the 220 markers of M4.W.3 that release 1.2's top gives, under the ``tool:`` row, and
``make check-drc-nested`` placed all 220 on SRAM pins inside ``gpf_bank``. No run of the
command has been made with the corrected list.

Every own check passed: 16 chains of 2,866 to 2,874 flops, BIST of all 31 macros in 2,625
cycles, idle power 4.11%, summed IR 2.480%, own nodes 0.916% and 0.918%, flat IR 1.654% and
1.736%, reset from an unknown start at both levels, SLVT 0%, and the ``[frozen]`` list. Both
proofs of the ECO's netlists were EQUIVALENT, and the hand-off folder holds 226 files.

Timing against the ECO's targets:

- Setup at the top is +73.6 ps, above release 1.2's +72.4 ps.
- Hold at the top is +5.3 ps, below release 1.2's +6.1 ps, on release 1.2's path from
  ``u_drain_path.u_staging.return_data[93]`` to the staging SRAM's ``wd_in[93]`` (+7.2 ps
  in release 1.2). The SRAM's
  clock arrives at 367.9 ps at FF, against 372.5 ps in the first run and 365.4 ps in release
  1.2. Leaf 56 no longer carries a new gate, and the remaining 2.5 ps come from the nets
  above it, which the new loads on leaves 73, 75, 94 and 99 share. We did not trace them
  further.
- Flat setup is +93.3 ps and flat hold +7.2 ps, below release 1.2's +94.0 and +7.5 ps, for
  the causes that runs 8 to 10 above show.

========================== ============== ============== ==============
figure                     release 1.2    first run      second run
                                          (``7fe6eda``)  (``d09cd8f``)
========================== ============== ============== ==============
top cells / cell area      64,048 /       65,692 /       65,683 /
                           10,487.2 um2   10,672.6 um2   10,673.6 um2
all cells, both levels     196,308        197,952        197,943
power, top (TT)            181.05 mW      181.19 mW      181.19 mW
idle share                 4.03%          4.12%          4.11%
setup, top / flat          +72.4 / +94.0  +73.2 / +84.1  +73.6 / +93.3
hold, top / flat           +6.1 / +7.5    +0.6 / +4.0    +5.3 / +7.2
IR top node, VDD / VSS     1.368 / 1.437% 1.368 / 1.437% 1.368 / 1.437%
IR flat 1.25 x, VDD / VSS  1.654 / 1.736% 1.654 / 1.736% 1.654 / 1.736%
chains                     2,857 to 2,859 2,867 to 2,874 2,866 to 2,874
flops behind gates, top    94.25%         94.06%         94.06%
worst clock slew (TT)      passed         76.8 ps        passed
frozen: added / removed /  n/a            2,020 / 376 /  2,014 / 379 /
rerouted                                  3,654          3,533
========================== ============== ============== ==============
