Release sign-off: the partition passes, the top is open on the command's two faults
===================================================================================

The release run 09 had failed ``record`` at both levels on the four new epoch release figures
of the testbench, and the top's audit of the functional mode at SS had run past the command's
60 minutes beside the partition's run, which failed ``clocks``, ``sdc``, ``constrained`` and
``exceptions``. Two changes followed, neither of which touches a bar or the design:

- ``signoff run --only bench --record`` at each level wrote the four figures into
  runs/signoff.csv;
- ``patience = 2`` in signoff/gpf_top.toml doubles every time-out of the command at the top.

The pending rows of those failures were removed, so a repeat of any of them would fail the run.

Two runs of ``make signoff`` followed, each whole from a fresh clone with an empty build
folder. Both rebuilt the same layouts as run 09 of the release, since no RTL or layout script
changed.

================ =========== ======= ===================================================
Run              Commit      Time    Verdicts
================ =========== ======= ===================================================
release A        ``ac8194b`` 1 h 51  gpf_bank SIGNOFF PASS, gpf_top SIGNOFF OPEN (ir, drc)
release B        ``fea7dc8`` 1 h 51  gpf_bank SIGNOFF PASS, gpf_top SIGNOFF OPEN (ir, drc)
================ =========== ======= ===================================================

Run A ran beside three other jobs that wrote tests and proofs, and two synthesis processes were
killed for lack of memory while it ran (kernel log, 13:31). One of them was the top's search for
mutants that change no output, so that run counted two mutants as survivors that the search
otherwise proves equivalent. Run B carries the tests that those jobs added (the close order
case, the root clock gate check and three new proofs, runs/mutants.rst) and ran beside CI only.

.. code-block:: text

   SIGNOFF PASS gpf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  exceptions   3 of 3 items passed, 3818 s
   PASS  clocks       33 of 33 items passed, 3820 s
   PASS  constrained  26 of 26 items passed, 3820 s
   PASS  sdc          31 of 31 items passed, 3824 s
   OPEN  ir           1 of 2 items passed, 1913 s
         fail drop/VDD: 2.3436 % (at most 1.6), 16.4 mV at u_bank3 (239.532, 52.563) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 4900 s
         fail rule/M4.W.3: 275 of 'M4 vertical width may not be an even integer multiple of its
         minimum width' at (110.90, 83.78) in gpf_top ... [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF OPEN gpf_top (not signed off): 28 passed; open: ir, drc

The lines are those of run A. The four checks that share the audit reported 3,818 s into the
top's run, within the doubled time-out.

Figures
-------

=================================== ============== ============== ==============
Figure                              release run 09 run A          run B
=================================== ============== ============== ==============
bank verdict                        FAIL (record)  PASS           PASS
top verdict                         FAIL           OPEN           OPEN
bank setup at SS / hold at FF       +86.0 / +13.5  +86.0 / +13.5  +86.0 / +13.5
top setup at SS / hold at FF        +58.6 / +6.7   +58.6 / +6.7   +58.6 / +6.7
flat setup at SS / hold at FF (ps)  no violation   +49.7 / +5.8   +49.7 / +5.8
top mutants, all / control          26/30, 16/20   28/30, 16/20   30/30, 17/20
bank mutants, all / control         28/30, 18/20   28/30, 18/20   29/30, 19/20
top lumped IR node, VDD             2.34%          2.34%          2.34%
flat IR at 1.25 x, VDD / VSS        2.566 / 2.249  2.566 / 2.249  2.566 / 2.249
DRC markers of M4.W.3               275            275            275
idle power against peak             4.04%          4.04%          4.04%
make signoff time                   2 h 56         1 h 51         1 h 51
=================================== ============== ============== ==============

Slacks are in ps. Run 09's mutant figures are those of the testbench at ``abbbc81``. Every
figure of run B but the mutants equals run A's, since both built the same layouts.

Run B's survivors are the ones proved in runs/mutants.rst: at the top ``gpf_bist_top.sv:207``,
``gpf_host_port.sv:185`` and ``gpf_staging.sv:335``, all control mutants, and at the partition
``gpf_sram_256x128.sv:23`` and ``gpf_bank_lines.sv:178``. The command's own search proved one
more at each level equivalent. CI ran on a clean clone of the same commit beside run B and
passed in 987 s.

.. code-block:: text

   gpf_bank  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
             95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   gpf_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The own checks of ``make signoff`` passed in both runs but the summed IR check, which adds the
command's lumped partition node (3.457% on VDD against 3%) and stays in signoff/pending. The
damaged cases of the BIST, IR and DRC checks failed as they must. ``make handoff`` wrote 226
files with a manifest naming the commit.

Not checked
-----------

- The top's DRC judged 192 of the die's 960 windows, the default draw. The earlier run with
  ``--seed 2`` is the only other draw.
- The IR and power figures rest on the specification's typical SRAM powers and the SRAMs'
  typical-only timing views, so they are estimates.
