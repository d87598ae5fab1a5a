Register policy of the top
==========================

Release 1.1 lets synthesis store the complement of a register at both levels. At the top
this bought little. The routed cell area fell by 0.8% against release 1.0, and the engine's
power rose. It also cost the sign-off's RTL check its proof at the top. The check pairs
registers by their stored value, so every register was listed under ``[[retimed]]`` and
2,456 of the top's 3,555 compare points rested on random runs. We built the top once under
each register policy, from one partition build, and compared the two.

Runs
----

Synthesis now takes a register policy (``free`` or ``keep``) from the level's makefile.
Under ``keep`` it applies release 1.0's settings at the same high effort (tools/synth.tcl),
and every register keeps its name and its own value. The top's list of registers held at
their own value is then not needed and was removed. The partition stays under ``free``.

Both tops were built to GDS at four threads against the same partition views, each in its
own build folder. The free build is release 1.1's top unchanged, and it gave release 1.1's
figures again (62,284 routed cells, 10,494.8 um², +71.4 ps, +8.7 ps). Power, slack and the
placement figures come from ``signoff run --only placement,power,slack`` on each routed top,
one run at a time at eight threads.

The first keep build stopped at the clock tree:

.. code-block:: text

   scan_restitch.tcl: chain 14 ends before its lockup latch

Repair after placement had grown the inverter ``_52874_`` on chain 14 (behind
``g_host[1].u_host_port.send1``) from INVx5 into CKINVDCx20, and the chain walk in
``scan_restitch.tcl`` passed only BUF, INV and HB cells. It now passes CKINV too, as
``scan_stitch.tcl`` already did. The build then went on from the clock tree and routed with
no router violation.

Results
-------

========================================= ====================== ======================
Top                                       free (release 1.1)     keep
========================================= ====================== ======================
Cells at synthesis                        38,910                 40,770
Registers that store the complement       12,049 of 16,614       0 of 16,614
INVx1 at synthesis                        5,438                  7,217
Cells, routed                             62,284                 65,029
Inverters / buffers, routed               6,319 / 22,542         9,158 / 22,309
Cell area, routed                         10,494.8 um²           10,680.3 um²
Power at the workload (TT)                39.12 mW               39.50 mW
Setup at SS, func and mbist               +71.4 ps               +88.4 ps
Setup at SS, shift                        +4,148.8 ps            +4,047.2 ps
Hold at FF, every mode                    +8.7 ps                +8.6 ps
Proof, synthesized netlist                equivalent, 19 s       equivalent, 21 s
Proof, routed netlist                     equivalent, 20 s       equivalent, 19 s
RTL check                                 every register moved   every register paired
========================================= ====================== ======================

The power figures count the partitions at their Liberty views' power only, because no
partition sign-off ran beside these runs. They compare the two tops and are not the
engine's total. Keep costs 2,745 routed cells (+4.4%), 185.5 um² (+1.8%) and 0.38 mW
(+1.0%). Its worst setup path moved from ``host_link_up[1]`` to ``host_valid[1]``, both
into the input gate of host 1, and gained 17 ps. Hold is unchanged within 0.1 ps. The die
is set by the partitions and the spine, so it stays at 313.2 x 296.73 um.

Under ``keep`` the sign-off's RTL check, with the top's ``[[retimed]]`` list removed,
proves every point (its line and three of its items):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 152 s
           note: compared only with scan_en = 0, test_mode = 0, gpf_bank/scan_in = 0
   registers pass 16614 of 16614 registers' next states proved equal to the RTL
   outputs pass 402 of 402 outputs proved equal to the RTL
   macros pass 2097 of 2097 macro inputs proved equal to the RTL

Its ``points.txt`` holds one line, ``only in the final netlist: scan_lockup_reg_12``, the
lockup latch where chain 12 passes from the reg_clk tree to the core_clk tree. It is not in
the RTL and feeds only the chain, so no point rests on random runs. The sign-off's equiv
check passed in the same run (16,614 registers, 402 outputs, 2,097 macro inputs).

Choice
------

The top is synthesized under ``keep``. Every top register is then proved by the sign-off's
own RTL check, against 2,456 points on random runs before, for 1.8% of the top's cell area
and 1% of its power. The partition keeps ``free``, where the complement saved 2.1% of its
routed area and the flow's proof covers its netlists.

Equivalence of the top
----------------------

The new targets ``make top-equiv`` and ``make top-equiv-routed`` prove the synthesized and
the routed top against the RTL with ``gpf_bank`` as a black box, scan held off and the scan
outputs removed, as the partition's proof does. Only a proof that ends equal passes, and
the wall budget is 1,800 s. Three settings were needed (tools/README.rst), and the
checker's lines are kept in tools/logs/gpf_top_equivalence.txt:

* The partitions' ``scan_in`` pins are removed from both designs and from the partition's
  declaration. In the RTL they take the top's ``scan_in`` ports, and in the routed netlist the
  lockup latches at the ends of the top's chain segments. The partition's own proof holds
  ``scan_en`` at 0 and shows its netlist equal to an RTL that never reads ``scan_in``, so
  with scan off no partition output depends on those pins. Every other box pin (2,081 with
  the SRAM pins) stays a compare point. Without the removal the routed top fails at
  ``u_bank0.scan_in[2]``.
* The partition's declaration is added to every synthesis stage that guides the search.
  The stages name the partition without declaring it, so the checker read none of them and
  searched unguided. This is the likely cause of the undecided proof of the release netlist.
* The rule against pulses on clocks and resets is off, since the top has three clocks. With
  the rule on, the proof ended undecided at ``u_reg_port.cfg_rdata[0]``, which synthesis
  names after its port and which then has no partner of its own. Glitches on clocks and
  resets are therefore not looked for, and the sign-off's crossing check covers those paths.

With these the proof ends equal in about 20 s on each netlist, with registers free (not
paired one to one), scan held off, and the three SRAMs and four partitions compared at their
pins. Both policies' netlists end equal, so the proof does not decide between them.

Two checks of the proof itself failed as they should. With one AND2x2 of the keep top's
routed netlist changed into an OR2x2 (``_43130_``), the proof found a difference at
``u_drain_path.u_staging.g_sram[0].u_sram.u_macro.addr_in[4]`` after 140 s. With the
``scan_in`` pins left in, it found one at ``u_bank0.scan_in[2]`` after 138 s. With
registers paired one to one, the proof ended undecided on registers without a partner, the
clock gates among them, after 254 s, and after 277 s with the stages read.
``make bank-equiv`` still passes with the changed macro (13 s), and the same proof passes
on the partition's routed netlist (14 s).

Register record
---------------

The stored register record gives the polarity of the flop's output pin against the RTL
value, so a flop whose QN reads ``same`` stores the complement. The register
``g_host[0].u_host_port.in_data[96]``, for example, takes ``host_data[96]`` straight at D
and stores its own value, and the record gives its QN as ``inverted``. ``register_fates.py``
counted the other way, so release 1.1's complement counts (3,897 in the bank, 4,565 at the top, 20,153 in
all) are the registers that keep their own value. The script now counts by pin. Measured
again, the bank stores 3,421 of 7,318 registers as the complement and the free top 12,049
of 16,614, so 25,733 of release 1.1's 45,886 registers store the complement.
The specification's Synthesis table gives the corrected counts, and the older
records carry a note.

Not checked here
----------------

* The comparison ran against release 1.1's partition views. The release 1.2 top
  was synthesized again against the partition of run gpf_bank/12_vss_drop and
  went through the whole sign-off in the release 1.2 run.
* ``checks/scan_chains.py`` also passed only BUF, HB and INV cells, and the keep
  top's routed netlist holds 43 CKINV cells. Its static trace passed all 16
  chains on both routed tops here. It now passes CKINV too.
* Timing through the SRAMs rests on their typical-only views, and power on the
  specification's SRAM figures, so both are estimates.
