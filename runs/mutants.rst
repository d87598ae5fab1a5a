Mutant survivors: faulty SRAM models, a pick order case and four proofs
=======================================================================

The mutant check of both levels passed its bars, but left survivors that the testbench could
not reach. Four were BIST engines or a BIST multiplexer, which show only with a macro that
fails, and the SRAM models never failed. One was a set bit of the crossbar, which only
reorders lines in a bank. The rest change no output, change only cycle timing, or need a
case that no run builds.

Faults in the SRAM models
-------------------------

Every SRAM model now includes ``sim/gpf_sram_fault.svh``, a package that the testbench sets.
A model finds its own number in MBIST_STATUS from its instance path, which holds the bank,
``g_data``, ``g_tag``, ``strb_sram``, ``barrier_log`` or ``staging`` in RTL and in both
netlists, so the testbench never reaches into the design. Two faults are modelled, both on
word 2 (the aggressor) and word 3 (the victim):

========== ========================================= ===========================================
Fault      Effect of a write to word 2               Missed by
========== ========================================= ===========================================
copy       word 3 is written with the same data      an engine that loses the ascending order
flip       bit 0 of word 3 is inverted               an engine that writes on its reads
========== ========================================= ===========================================

March C- finds both in its first ascending read-then-write element. The mbist run ends with
six more BIST runs. In run k (0 to 4) macro m carries the copy fault when bit k of m + 1 is
set, so the five fail vectors name every engine by itself. The sixth run puts the flip fault
into all 31 macros. Each run must read exactly its own fail bits through the TAP:

.. code-block:: text

   mbist: copy fault in macros 55555555, MBIST_STATUS 2aaaaaaaffffffff
   mbist: copy fault in macros 66666666, MBIST_STATUS 333333337fffffff
   mbist: copy fault in macros 78787878, MBIST_STATUS 3c3c3c3c7fffffff
   mbist: copy fault in macros 7f807f80, MBIST_STATUS 3fc03fc07fffffff
   mbist: copy fault in macros 7fff8000, MBIST_STATUS 3fffc0007fffffff
   mbist: flip fault in macros 7fffffff, MBIST_STATUS 3fffffffffffffff

The same lines came out of every gate-level run of both levels, on the synthesized and the
routed netlists, from three random starts and from all ones (``--only gatesim``, 22 of 22
items at each level). The mbist run grew from 47 to 95 us of simulated time.

Drain pick order
----------------

The specification's Drain pick section has each bank take the lowest line number,
``{set, way}``, of the lines that turn flushable together. The mbist run now writes six lines
of one epoch into sets 16, 8, 4, 2, 1 and 0 of every bank, closes the epoch after all are
allocated, and checks that each bank sends them from set 0 up. A set bit that the crossbar or
the bank inverts reverses at least one pair. The interface note leaves this order free, so
the case tests the specification's pick rule and not a port rule.

All five fall in the mbist run:

======================================================================== ===== ===============
Mutant                                                                   Level Caught by
======================================================================== ===== ===============
gpf_mbist.sv:118, tag engine of way 1 never records a fail               bank  copy fault runs
gpf_mbist.sv:43, constant bit in 'element >= 3'd2', u_bank2 byte enables top   copy fault runs
gpf_sram_128x64.sv:22, bist_we stuck at 1, u_bank1 byte enables          top   flip fault run
gpf_mbist.sv:50, 'issuing' inverted, u_bank2 tag engine of way 0         top   copy fault runs
gpf_xbar.sv:191, set_q[2] of bank 2 inverted                             top   pick order case
======================================================================== ===== ===============

Proofs
------

Each proof compares the RTL with a copy that carries the mutation, from a reset, for every
input the stated environment allows. ``tests/proofs/run.sh NAME`` makes the copies, turns every
flop behind a clock gate into a flop with an enable (``clock_enables.py``) and proves the
outputs equal by induction.

============================ ====================== =============================== ========================
Mutant                       Proof                  Environment                     Result
============================ ====================== =============================== ========================
gpf_host_port.sv:185, host 0 ``host_hold_send``     the crossbar grants only a      k-induction passed, 8 s
send1 stuck at 1                                    requesting port
(lemma of the above)         ``xbar_grant_request`` none, every state of gpf_xbar   SAT, no model, under 1 s
gpf_staging.sv:335, entry 48 ``staging_entry_gate`` none                            k-induction passed, 3 s
grant_decide stuck at 1
gpf_bank_lines.sv:178, event ``lines_event_match``  event fields change only with   induction passed, 852 s
match without its valid term                        an event and are 0 in reset,
                                                    and one set is viewed at a time
============================ ====================== =============================== ========================

- The host port holds its second-beat register busy until its beat is sent. The next line's
  first beat can be held only from the second cycle after the grant, when that register
  sends, so ``~hold1_busy | send1`` is 1 wherever it is read. The induction needed exactly
  that and the matching rule for the cycle after the grant.
- The staging mutant loads entry 48 in every cycle that the write pointer rests on it. The
  queue reads an entry only under its read pointer and never while the queue is empty, so
  that entry is not read until it has been written alike. The mutant's entry is kept beside
  the RTL in the proof module, since the mutation reaches nothing else.
- The line-state mutant repeats the last event in every cycle, on every line of its context,
  valid or not. Between events the event register holds the table's entry for its context,
  so valid lines keep their flags. Empty lines change, but the lookup reads view_oldest and
  view_leaving only for valid ways and the return buffer reads read_early only for a picked
  line, so the proof compares those outputs under the same masks.

On a first form of the line-state invariant, which read the context table for every line,
SymbiYosys with yices gave no answer in 30 minutes, ABC's pdr none in 40 and the bit-level
induction of Yosys none in 20. With the invariant stated on the event register, the Yosys
induction finished in 14 minutes.

Still open
----------

=================================== =============================================================
Mutant                              Finding
=================================== =============================================================
gpf_sram_256x128.sv:23, functional  Every functional access to data SRAM 0 goes through the same
address bit 1 inverted              inversion and BIST through the other path. The printed
                                    results of four runs, cycle numbers included, did not
                                    change. We believe it is equivalent, since the bank reads a
                                    data word only after writing it for the same line, but a
                                    proof needs the whole bank with its memories and was not
                                    tried.
gpf_bank.sv:468 busy flag and       Not equivalent. The slot phase flop stops with the root clock
gpf_bank.sv:459 status busy term    gate, and both mutants keep the gate open, so the A and B
stuck at 1                          cycles of a slot fall one cycle apart after an odd idle time.
                                    The workload window starts at edge 431 against 432, and in
                                    the barriers run a bank-3 barrier completes at edge 10,303
                                    against 10,280. No stated figure fixes those cycles, so no
                                    test was written. The idle power check would see the open
                                    gate, but it runs on netlists and was not run on them. The
                                    record of the partition's fifth sign-off took both for
                                    changes of power alone.
gpf_drain_pick.sv:20, close pick    Not equivalent. It serves a lower context before context 9
upper_request[9] stuck at 0         when 9 is the only close candidate above the pointer. No run
                                    produced two close candidates in one cycle around the
                                    pointer, and no case was built for it.
gpf_bist_top.sv:207, bank 3's       The copy of a bank's fail bits follows the bank until it
finished flag inverted in the fail  finishes, which gives the same final bits because a bank's
write                               fail bits settle a cycle before its done. For up to two tck
                                    cycles after a start the internal status differs, but the
                                    TAP cannot capture it then, because the IR scan from
                                    MBIST_START to MBIST_STATUS takes about 11 tck. We did not
                                    prove it.
=================================== =============================================================

Figures
-------

.. code-block:: text

   gpf_bank   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
              90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   gpf_top    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
              85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

================================== ========= =========
Figure                             before    after
================================== ========= =========
Bank mutants caught, all           28 of 30  28 of 30
Bank mutants caught, control       17 of 20  18 of 20
Top mutants caught, all            26 of 30  29 of 30
Top mutants caught, control        16 of 20  17 of 20
Survivors proved equivalent here   0         3
Bench runs, sum of run times, top  12.9 s    12.0 s
Bench runs, sum of run times, bank 14.4 s    16.1 s
mbist run, top                     2.6 s     3.8 s
mbist run, bank                    2.7 s     6.0 s
Mutant check at four threads, top  1,820 s   1,176 s
Mutant check at four threads, bank not timed 480 s
Gate-level runs, bank and top      22 and 22 22 and 22
================================== ========= =========

The bank's before figures are those of its fifth sign-off, on the same partition RTL. The top's
come from a run of ``--only lock,design,bench,mutants`` on the first version of the epoch
controller change, which listed the same eight survivors as the ninth sign-off. The after
figures come from runs on the second version, with the top's bench on a quieter machine. The
top's bench took 12.0 s in all, its mbist run included. The gate-level runs took 329 s for
the bank and 417 s for the top.

Not checked
-----------

- The full sign-off did not run. The macros check builds each SRAM model on its own, which
  now includes the package, and was not run.
- The four-state simulator ran the reset check on RTL with the new models, but neither the
  bench's mbist run nor the mbist checks on the netlists, and the unit benches were not
  rebuilt. The mbist checks read the first report of each macro, which is still the clean run.
- The proofs take the environment above. The crossbar lemma is proved, and the event fields
  are loaded only together with drain_valid in ``gpf_epoch_ctrl.sv``, but the reset and
  one-set conditions were read from the RTL, not proved.
