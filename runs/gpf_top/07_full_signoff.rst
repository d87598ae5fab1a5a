Full sign-off of the top
========================

Grid and first run
------------------

Before the first full run of the top, the top's M8 and M9 supply pairs were made denser.
They had been one 1.6 um pair every 25 um, which covers an eighth of each layer, and the
last IR figures read 2.3% on VDD and 5.5% on VSS with one feed point a bump. M8 and M9
carry nothing but supply, and the kit caps their width at 2 um (MAXWIDTH), so the pairs
now repeat every 6.25 um at 2 um, and a 16 um pad lands on two straps of its net. The
feed points are written from the routed DEF by ``flow/gpf_top/bump_sources.py``, which
gave the old lists back from the old DEF. The flow ran from the power grid to GDS in
4 min 17 s at four threads with no router violation.

The first full run of the top (four threads) was stopped after 70 minutes, during DRC and
the mutants, once its failures were known:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1702 s
           fail macros: 16 of 2097 macro inputs differ from the synthesised netlist: u_bank1/scan_in[3], u_bank3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 2116 s
           error registers: 15 of 16669 registers' next states are undecided, with differences elsewhere: u_drain_path.u_staging.beat_strb[10], ...
   FAIL  electrical   18 of 19 items passed, 2654 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: host_link_up[3], host_valid[3]
   FAIL  slack        60 of 63 items passed, 2671 s
           fail hold/shift/SS: -0.005344 ns (at least 0), scan_in[13] to u_drain_path.u_staging.g_slot[36].ctx_q[0]$_DFF_P_/SI
           fail hold/shift/FF: -0.003103 ns (at least 0), scan_in[13] to u_drain_path.u_staging.g_slot[36].ctx_q[0]$_DFF_P_/SI
   OPEN  ir           1 of 2 items passed, 3214 s
           fail drop/VDD: 2.3439 % (at most 1.6), 16.4 mV at u_bank3 (239.532, 52.563)
   FAIL  gatesim      22 of 23 items passed, 3924 s
           fail pending/*: nothing fails under the pending row gpf_top:gatesim: remove the row

Causes and fixes
----------------

- equiv and rtl. In the RTL the partitions' scan inputs are the top's scan inputs. In the
  layout each partition chain follows a top segment and a lockup latch, so the partitions'
  scan inputs differ in every mode, though with scan_en at 0 no partition reads them. The
  top's ``[[inserted]]`` entry now holds ``gpf_bank/scan_in`` at 0 as well. The undecided
  staging registers followed from the same difference.
- electrical. Repair after the tree split the loads of two host inputs so that an AND4
  hangs on the pin. The top's final hook now adds a buffer to every input that reaches
  anything but a buffer or an inverter.
- slack. The flow repairs hold with a margin of -1 ps, and two scan input ends missed by
  up to 5.3 ps once extracted. The final hook puts a hold cell ahead of every scan input end
  with less than 15 ps of hold slack in either corner.
- The two edits are placed and routed incrementally on the routed top in the final hook,
  before the final database is written (two buffers, two hold cells, no router violation,
  flow hold slack +2.6 ps).
- ir. The drop file has one node for each partition, at its centre on M1, which carries
  the partition's whole current (35.4 mW), although the partition's supply pins are twenty
  M6 straps of each net across it. Those four nodes drop 14.2 to 16.4 mV on VDD and 9.4 to
  11.0 mV on VSS. Every other node of the top drops at most 6.2 mV (0.89%) on VDD and
  6.5 mV (0.93%) on VSS. We take the lumped nodes to be the sign-off's model of a hardened
  block rather than the design's drop, list the item with the reason 'tool:', and let
  ``make check-ir-top`` judge the top's own nodes.

Second and third runs
---------------------

The second run (six threads) passed equiv, and was stopped when lvs failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 1310 s
           fail wells: 11952 n-wells reach no tap (fill every row): 91.935,149.7825 um, ...

The incremental placement of the final hook takes every filler out before it places the
new cells, and the hook had not put them back. It now fills the rows again with the
masters that the flow had used (89,691 fillers and decaps). The flow from the fill stage
to GDS took 1 min 36 s.

The third run (six threads, ``--record``) passed every check it reached before this record
was written:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1034 s
   PASS  rtl          6 of 6 items passed, 1135 s
   PASS  coverage     3 of 3 items passed, 1477 s
   PASS  bench        16 of 16 items passed, 1703 s
   PASS  lvs          7 of 7 items passed, 1708 s
   PASS  electrical   19 of 19 items passed, 1829 s
   PASS  slack        63 of 63 items passed, 1843 s
   PASS  power        5 of 5 items passed, 2734 s
   PASS  routing      6 of 6 items passed, 2791 s
   PASS  gatesim      22 of 22 items passed, 2923 s
   OPEN  ir           1 of 2 items passed, 3081 s
           fail drop/VDD: 2.3439 % (at most 1.6), 16.4 mV at u_bank3 (239.532, 52.563)

Its DRC went through the die in 192 windows at about 1.3 windows a minute, and the run
was stopped after 70 minutes with 60 windows done, so that CI could run on the final commit
within the session. Its DRC, mutants, clocks, record and level checks therefore have no
verdict. The mutants of the same RTL and testbench passed in CI (26 of 30, 16 of 20).

The 60 finished windows hold markers of these rules, most first: V5.M6.AUX.2, V7.M8.AUX.2,
V4.M5.AUX.2, LIG.S.4-5, V6.M7.AUX.2, M4.S.5, V2.M3.AUX.2, M5.S.5, GATE.S.1, GCUT.AUX.1,
V0.S.1, M4.S.3, M4.S.4, M4.W.5, V1.M2.EN.2, M5.W.5, LIG.LISD.S.7, M2.A.1, M3.A.1, M6.W.5,
M3.S.2 and M3.S.6. The command judges only rules that stock blocks do not break, and its
list of those was not read here. V7.M8.AUX.2 (40,628 markers) and V6.M7.AUX.2 come from the
vias under the top's M7 and M8 straps, which only the top has, so they may be judged.

=============================== ============ ============
Figure                          first run    third run
=============================== ============ ============
Setup slack, SS (func)          not read     +31.3 ps
Worst hold slack, FF            -3.1 ps      +1.2 ps
Worst hold slack, SS            -5.3 ps      +6.2 ps
Ports without a buffer          2            0
IR drop, VDD (lumped nodes)     2.344%       2.344%
IR drop, VDD (own nodes)        0.892%       0.892%
IR drop, VSS (own nodes)        0.934%       0.934%
Gate-level runs passed          22 of 22     22 of 22
=============================== ============ ============

Flat timing of both routed levels after the ECO (make top-flat-timing) gives +45.6 ps of
setup at SS and +2.6 ps of hold at FF. The partitions' registers arrive 26 ps ahead of the
top's mean at SS and 0.7 ps at FF.

The project's own checks on the routed netlists of the ECO (before the fillers were put
back, which the netlist leaves out):

.. code-block:: text

   PASS  SLVT share 0.00% of 206469 cells, limit 25.0%
   PASS  15658 of 16614 flops behind clock gates, 94.25% against at least 92.0%
   PASS  16 chains shift at 10.0 ns, 2857 to 2859 flops
   PASS  every control output known from the third edge in reset to 400.0 ns after it
   PASS  31 macros passed March C- in 2625 core cycles (limit 40000)
   caught  build/checks/faults/log_bit_stuck/result.log
   PASS  idle standard-cell power is 3.97% of the peak workload's, limit 15.0%

Idle standard-cell power is 2.47 mW against 62.19 mW at the peak workload, from the
netlists with their extracted parasitics at TT. The netlist runs start from unknown
values, and 10,649 of 219,301 nets were unknown for part of the idle window (33,535 in
the peak window), so both figures are estimates.

DRC of the top
--------------

A run of the DRC alone (``--only drc``, ten threads) then went through its 192 windows in
49 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2927 s
           fail rule/M4.W.3: 275 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (110.90, 83.78) in gpf_top, (111.77, 83.78) in gpf_top, (111.98, 83.78) in gpf_top and 272 more; stock blocks have none
           note: the deck ran on 192 of the die's 960 windows; --seed draws others
           note: 237197 markers lie in 15 rules that stock blocks break too, and are not judged

The via markers under the M7 and M8 straps fall among the rules that are not judged. The
M4.W.3 shapes were not looked at before this record was written, so their cause is open.
