Mutant survivors: faulty SRAM models, two order cases, a root gate check and seven proofs
=========================================================================================

The mutant check of both levels passed its bars, but left survivors that the testbench could
not reach. Four were BIST engines or a BIST multiplexer, which show only with a macro that
fails, and the SRAM models never failed. One was a set bit of the crossbar, which only
reorders lines in a bank. Two kept the partition's root clock gate open while the engine was
idle, which only the idle power showed. The rest change no output, change only cycle timing,
or need a case that no run builds.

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

Close order
-----------

The close pick mutant drops context 9 from the test for a ready context above the pointer,
so it serves a lower context first when 9 is the only close above it. The specification's
Drain event bus section now states the rule that the RTL follows: other completions and
closes each go round robin by context number, after the last context that their group
served, with both pointers 0 after a core reset.

No run had two closes ready in one cycle. Closes are taken one a cycle and each can go to
the banks two edges later, so they only pile up behind completions. The mbist run now holds
the acknowledgements of nine closed lines (domains 2 and 3 of every host, then context 5,
whose close goes out last) while lines of contexts 1 and 9 wait in every bank, context 1
in the lower set. It then lets the acknowledgements go, one an edge, and closes contexts 1
and 9. A completion record blocks new closes, so both closes must be taken in the two edges
before the first record. The barriers are swept from two cycles before to three cycles
after the release. A close applied at edge a reaches the host pins as a completion would at
a + 4, so a step counts only when a + 4 of both closes falls inside the unbroken run of
completions at the host pins. Three of the six steps build the case. In each of those, the
line of context 9 must leave every bank before the line of context 1. The interface leaves
the order between contexts free, so this too checks the specification's rule and not a port
rule.

With the mutation made by hand in a copy of the RTL, each of the three steps fails in all
four banks:

.. code-block:: text

   close order: barriers 0 cycles after the acknowledgements, closes of contexts 1 and 9 at edges 40638 and 40637, completions at edges 40640 to 40648, ready together
   BENCH ERROR 47902000: close order: bank 0 sent the line of context 1 before that of context 9, with the last close served to context 5 (barriers 0 cycles after the acknowledgements)

The mbist run grew from 95 to 97 us of simulated time, and from 7.4 to 8.1 s on this
machine with the two binaries run one after the other.

All six fall in the mbist run:

======================================================================== ===== ===============
Mutant                                                                   Level Caught by
======================================================================== ===== ===============
gpf_mbist.sv:118, tag engine of way 1 never records a fail               bank  copy fault runs
gpf_mbist.sv:43, constant bit in 'element >= 3'd2', u_bank2 byte enables top   copy fault runs
gpf_sram_128x64.sv:22, bist_we stuck at 1, u_bank1 byte enables          top   flip fault run
gpf_mbist.sv:50, 'issuing' inverted, u_bank2 tag engine of way 0         top   copy fault runs
gpf_xbar.sv:191, set_q[2] of bank 2 inverted                             top   pick order case
gpf_drain_pick.sv:20, close pick upper_request[9] stuck at 0             top   close order case
======================================================================== ===== ===============

Idle root clock gate
--------------------

Both survivors in ``gpf_bank.sv`` hold the partition's busy flag at 1, the first from the end of
reset on and the second until a BIST run has finished. The root clock gate then stays open,
and at the pins this showed only as the slot phase moving by one cycle after an odd idle time.
The idle power target rests on the gate closing, so the testbench now checks the gate.

From the RTL, a partition that holds no line and runs no BIST has its root gate enable at 0
from the third cycle after the last activity at its pins, and the engine interface note now
says so under Wake and reset. A lone ``wake`` keeps it open longest, since ``wake_q`` holds the
gate open in the first cycle after it and the busy flag in the second. Apart from the terms for
held lines, every other busy term follows an input by one cycle or marks an output that changes.

The testbench may not name anything inside the design, and the sign-off's design check
enforces that. Every macro of a bank is clocked by its partition's root gate, in RTL and in
both netlists. In the routed partition ``u_root_gate.u_icg`` drives the macros through the
clock tree and the ``clkbuf_sram_*`` buffers, and in the synthesized one its output is the macro
clock net. The three bank SRAM models now count the edges at their clock pins in
``sim/gpf_sram_clock.svh``, and the testbench reads the counts. It sees only the engine's pins,
so it fails on any edge at a bank macro from the seventh quiet cycle of the whole engine on.
After a core reset the gate stays open for six quiet cycles, three while the reset travels
from the engine's pin to the partition's and three for the partition's reset register, busy
flag and status registers. A host loss counts as activity until the host's port is ready
again, because a lost host's epochs complete without a host completion at the pins. The top
has no root gate.

We put each mutant by hand into a copy of ``rtl/`` and ran all eleven runs against it. All
eleven failed, each first with:

.. code-block:: text

   BENCH ERROR 64000: bank 0 root clock gate open at edge 54, 7 cycles into a quiet engine

================================================================================== ===== ===============
Mutant                                                                             Level Caught by
================================================================================== ===== ===============
gpf_bank.sv:468, 'wake_q || input_busy || lookup_busy' stuck at 1 in the busy flag bank  root gate check
gpf_bank.sv:459, bist_done stuck at 1 in status_busy                               bank  root gate check
================================================================================== ===== ===============

The sign-off's mutant check caught both in the media_errors run, with the same line.
To see that the check reads the netlist's own gate, we made the gated clock of
``u_root_gate.u_icg`` equal to ``core_clk`` in the flattened routed partition of the gate-level
run and ran the burst and workload runs on it, which failed with the same line. With the true
RTL and netlists every run passes:

.. code-block:: text

   gpf_bank   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
              95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  gatesim      22 of 22 items passed, 337 s      (gpf_bank)
   PASS  gatesim      22 of 22 items passed, 412 s      (gpf_top)

================================== ========= =========
Figure                             before    after
================================== ========= =========
Bank mutants caught, all           28 of 30  29 of 30
Bank mutants caught, control       18 of 20  19 of 20
Bench runs, sum of run times, bank 16.1 s    13.5 s
Mutant check at four threads, bank 480 s     385 s
Gate-level runs, bank and top      22 and 22 22 and 22
================================== ========= =========

The before column is the after column of the Figures section below. The run times move with
the load on the machine. Run back to back, the eleven runs took 28.3 s with the earlier bench
and 23.9 s with this one. Each run prints how many quiet cycles it checked, from 55 in the
same address run to 2,826 in the mbist run, and every gate-level start of both levels printed
the same counts as RTL.

Proofs
------

Each proof compares the RTL with a copy that carries the mutation, or proves a lemma that such
a comparison takes, from a reset, for every input the stated environment allows.
``tests/proofs/run.sh NAME`` makes the copies, turns every flop behind a clock gate into a flop
with an enable (``clock_enables.py``) and proves the outputs equal by induction.

============================ ====================== =============================== ========================
Mutant                       Proof                  Environment                     Result
============================ ====================== =============================== ========================
gpf_host_port.sv:185, host 0 ``host_hold_send``     the crossbar grants only a      k-induction passed, 8 s
send1 stuck at 1                                    requesting port
(lemma of the above)         ``xbar_grant_request`` none, every state of gpf_xbar   SAT, no model, under 1 s
gpf_host_port.sv:394 (403 in ``host_kept_leaves``   reset in the first cycle; no    k-induction passed, 6 s
release 1.4), host 0, the                           other rule                      (both RTL copies)
held second beat's term of
kept_leaves stuck at 1
gpf_staging.sv:335, entry 48 ``staging_entry_gate`` none                            k-induction passed, 3 s
grant_decide stuck at 1
gpf_bank_lines.sv:178, event ``lines_event_match``  event fields change only with   induction passed, 852 s
match without its valid term                        an event and are 0 in reset,
                                                    and one set is viewed at a time
gpf_bist_top.sv:207, bank 3  ``bist_fail_write``    tck edges at least 24 core      k-induction passed, 2 s
finished flag inverted in                           cycles apart (34 at the stated
the fail write                                      clocks), and bank 3 keeps its
                                                    fail bits at the edge that
                                                    raises its done
gpf_sram_256x128.sv:23,      ``bank_data_reads``    reset first, the wake rule, a   k-induction passed, 99 s
functional address bit 1                            grant only of a waiting line
inverted, bank data SRAM 0                          and never twice running, BIST
                                                    started only on an idle bank
                                                    out of reset and outside a run,
                                                    no line beat from the cycle
                                                    before a start until bist_done
                                                    rises after it
(second part of the above)   ``sram_address_swap``  the reads that                  k-induction passed, 1 s
                                                    ``bank_data_reads`` proves
============================ ====================== =============================== ========================

- The host port holds its second-beat register busy until its beat is sent. The next line's
  first beat can be held only from the second cycle after the grant, when that register
  sends, so ``~hold1_busy | send1`` is 1 wherever it is read. The induction needed exactly
  that and the matching rule for the cycle after the grant.
- The staging mutant loads entry 48 in every cycle that the write pointer rests on it. The
  queue reads an entry only under its read pointer and never while the queue is empty, so
  that entry is not read until it has been written alike. The mutant's entry is kept beside
  the RTL in the proof module, since the mutation reaches nothing else.
- The BIST mutant copies bank 3's fail bits in every cycle of a run until the bank
  finishes, where the RTL writes them once. The proof module holds the TAP, the result
  collection and the mutant's seven fail bits beside it, with tck made from the core clock
  through a clock gate, so the synchronizers sample on core edges. It proves that what
  Capture-DR loads under MBIST_STATUS is the same in both. The bits differ only while
  bank 3's done is low, and done is seen through two tck flops, so a stale done can show a
  difference for at most two tck edges after a start. The start pulse comes 19 core cycles
  after the tck edge that raised the start level, before the next tck edge, and the TAP
  needs an IR scan after that edge before it can capture MBIST_STATUS. Ghost counters of
  core cycles and tck edges since the rise carry this through the induction. To see that
  the proof can fail, a bounded check of 110 steps with tck allowed on every core edge and
  the top's engines cut to four words finds a differing capture at step 99, and a cover run
  with tck edges three cycles apart reaches a capture while the bits differ. No TAP access
  at the stated clocks sees the mutant, so the interface note gains no rule for it.
- The line-state mutant repeats the last event in every cycle, on every line of its context,
  valid or not. Between events the event register holds the table's entry for its context,
  so valid lines keep their flags. Empty lines change, but the lookup reads view_oldest and
  view_leaving only for valid ways and the return buffer reads read_early only for a picked
  line, so the proof compares those outputs under the same masks.
- The data SRAM mutant stores functional word a of data SRAM 0 at a xor 2, while BIST keeps
  the true address. No legal input shows it. The write slot writes both beats of a line as
  whole words (the macro has no write mask, and the byte enables have their own SRAM), a line
  is valid only from its write slot, and only a picked valid line is read. BIST leaves every
  word 0, which no permutation changes, and it starts only on an idle bank, so no line
  outlives it. A reset clears every line.
- That proof has two parts, because a pair of banks with their 32 kbit memories would not
  finish. ``bank_data_reads`` takes one bank with every macro as a free box and a watched word
  of data SRAM 0. It proves that a functional read of the word comes after a functional write
  of it with no reset or BIST cycle between, that a BIST read comes after a BIST write in the
  same run, and that the macro output holds a read whenever ret_data is loaded for a valid
  beat and whenever the March engine samples it. ``sram_address_swap`` drives the wrapper
  and its mutant, with the SRAM model, from the same inputs under exactly those reads, and
  proves that both give the same word after every read.
- The bank part turns its gated flops into enabled ones like the other proofs, and counts a
  macro access only in a cycle in which the root gate's enable is 1. Its induction needed the slot, return buffer and March engine
  rules of the design's own assertions, the rule that any activity keeps the busy flag set,
  and the rule that a BIST run finds the bank quiet and keeps it so. With the second data
  write of a slot removed from a scratch copy of ``gpf_bank_slots.sv``, a bounded run of the
  same model failed at step 8, where the slot read the beat that it had not written.
  Building its flat model takes about three minutes, so ``run.sh bank_data_reads`` took
  4.5 minutes in all and the cover run 5.3.
- A fanout query on the flattened bank (``data_sram_fanout``, 6 s) finds that the macro
  output reaches three registers and no port: ret_data, the beat 1 buffer second_data and the March engine's group_bad. So
  ret_data with ret_valid and bist_fail are equal in the RTL and the mutant. ret_data can
  differ while ret_valid is 0, because the return buffer loads the macro output in reset, and
  the staging buffer writes only returned beats into its SRAM.

Two changes to the proof scripts came with it. Every proof's flat model now maps memories to
flops, which the bank's context tables need, and ``clock_enables.py`` declares the wires of a
flop behind two gates at the start of the module, since the RTLIL reader rejected them at the
end. ``host_hold_send`` and ``staging_entry_gate`` passed again in 9 s and 2 s.

On a first form of the line-state invariant, which read the context table for every line,
SymbiYosys with yices gave no answer in 30 minutes, ABC's pdr none in 40 and the bit-level
induction of Yosys none in 20. With the invariant stated on the event register, the Yosys
induction finished in 14 minutes.

Still open
----------

Every survivor that a run of either level listed now has a test that catches it or a proof
that ends. The command's mutant check still lists the proved ones as survivors, since it
cannot read the proofs, and its own search for unused differences proves a few more when it
has the memory to run.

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

The data SRAM proof came after these runs, so the figures still count that mutant as a
survivor. The bank's before figures are those of its fifth sign-off, on the same partition RTL.
The top's come from a run of ``--only lock,design,bench,mutants`` on the first version of the
epoch controller change, which listed the same eight survivors as the ninth sign-off. The after
figures come from runs on the second version, with the top's bench on a quieter machine. The
top's bench took 12.0 s in all, its mbist run included. The gate-level runs took 329 s for the
bank and 417 s for the top.

With the close order case and the BIST proof in place, we ran
``--only lock,design,bench,mutants`` on the top twice at four threads. The first run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 858 s
         note: survivors were not tried for differences that no output uses: yosys exited with -9
   gpf_top    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
              80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Its search for differences that no output uses was killed, and the kernel log shows two
synthesis processes killed for lack of memory at that time, with other jobs filling the
machine. The two mutants that the search finds equivalent, gpf_reg_port.sv:134
(core_wdata[8] inverted) and gpf_host_port.sv:394 (the kept_leaves term stuck at 1), were
therefore counted as survivors, where otherwise each is replaced by a fresh draw. The second
run, whose search finished, gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 1105 s
         note: survivor 90 (control): rtl/gpf_bist_top.sv:207: u_bist_top.bank_finished[3] inverted ...
         note: survivor 94 (control): rtl/gpf_host_port.sv:185: g_host[0].u_host_port.send1 stuck at 1 ...
         note: survivor 104 (control): rtl/gpf_staging.sv:335: u_drain_path.u_staging.grant_decide stuck at 1 ...
   gpf_top    100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
              85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The close pick mutant falls in the mbist run in both. The three control survivors are the
ones proved above, and the BIST mutant survives the check, as it must when no test can see
it.

================================== ================= =================
Figure                             after (above)     close case
================================== ================= =================
Top mutants caught, all            29 of 30          30 of 30
Top mutants caught, control        17 of 20          17 of 20
Top survivors with no proof        2                 0
Survivors proved equivalent here   3                 4
Bench runs, sum of run times, top  12.0 s            12.4 s
mbist run, top                     3.8 s             4.0 s
Mutant check at four threads, top  1,176 s           1,105 s
================================== ================= =================

The close case column gives the second run's mutants and the first run's bench times. In the
second run the bench took 15.9 s in all and its mbist run 4.4 s. The partition's bench, which
is the same testbench around the top's RTL, passed 14 of 14 items under
``--only lock,design,bench`` in 85 s.

Release run
-----------

Run B of runs/gpf_top/10_release_signoff.rst, a ``make signoff`` from a clean clone of
``fea7dc8`` with every test and proof above, gave:

.. code-block:: text

   gpf_bank  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
             95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
             survivors gpf_sram_256x128.sv:23, gpf_bank_lines.sv:178
   gpf_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
             survivors gpf_bist_top.sv:207, gpf_host_port.sv:185, gpf_staging.sv:335

Each survivor is one of the proofs above. The same run passed gatesim with 22 of 22 items at
each level, so the close order case and the root gate check ran on the synthesized and routed
netlists too, and the macros check built every SRAM model with both packages.

Release 1.1
-----------

Release 1.1 changes synthesis and layout only, so the mutants, tests and proofs are those of
release 1.0. The mutants check draws its mutants in the RTL and runs the testbench on RTL, so
the complemented registers do not reach it. Its release run (runs/gpf_top/12_release_1_1.rst)
gave:

.. code-block:: text

   gpf_bank  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
             95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   gpf_top   100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are the same five, each one of the proofs above. The proofs were not run again,
since neither the RTL nor the testbench changed.

Not checked
-----------

- The project's mbist checks on the netlists, which the release run passed with the new models,
  read the first report of each macro, which is the clean run. The fault runs are judged by the
  testbench alone.
- The four-state simulator ran the workload and mbist runs on RTL with the root gate check, and
  both passed, with 373 and 1,117 quiet cycles checked. Its mbist run loads the start level at
  edge 13,357 against 13,969 in Verilator, so it reaches fewer quiet cycles. Its mbist run on
  the routed netlists of both levels together, as the project's mbist check runs it, passed with
  1,102. Its power runs on the netlists were not repeated.
- The seven-cycle bound rests on the core reset path and on a lost host being counted as
  activity. A sequence in which the top sends events to the partitions with no activity at the
  engine's pins for longer would make the check fail on a correct design. None of the eleven
  runs made one, and the largest quiet count at which a gate was still open was five.
- The three-cycle rule at the partition's pins was measured, not proved. A scratch copy of the
  bench read each partition's pins and gate enable by name in all eleven runs, and the enable
  was 1 at most two cycles after the last active cycle. The committed bench sees it only
  through the engine's pins and the seven-cycle bound.
- The proofs take the environment above. The crossbar lemma is proved, and the event fields
  are loaded only together with drain_valid in ``gpf_epoch_ctrl.sv``, but the reset and
  one-set conditions were read from the RTL, not proved.
- The BIST proof's rule for bank 3's pins was read from ``gpf_bank.sv`` and
  ``gpf_mbist.sv``, not proved. It takes tck edges on core edges, which stands for a
  synchronizer that samples just before or just after a core edge, and it starts every flop
  without a reset at 0, as the other proofs do.
- The environment of ``bank_data_reads`` was read from the interface note and from
  ``gpf_bist_top``, which holds the host ports from an accepted start until every bank
  reports done, and is not proved at the top. ``run.sh bank_data_reads_cover`` reaches a
  functional read at step 11 and a returned second beat at step 17, so the environment leaves
  traffic possible. The join of the two parts rests on the fanout query, not on a proof of a
  pair of banks.

Release 1.4
-----------

The mutant check of release 1.4's top (``signoff/gpf_top_host.toml``) passed at 30 of 30 and
16 of 20 control mutants, on the same draw. Its survivors are 90, 94 and 104, proved above,
and 100, the held second beat's term of ``kept_leaves`` stuck at 1, which the command's search
had found equivalent in release 1.2's run. Here that search left the mutant's log empty
under its 20 s CPU limit, so it stands as a survivor. ``run.sh host_kept_leaves`` proves it:
the term is read only while a second beat stays in the input register, which needs
``half`` and ``hold1_busy`` with ``send1`` low, and, as in mutant 94's proof, that state is
never reached. The proof takes only a reset in the first cycle, with every other input of
port 0 free. It passes on release 1.2's RTL and on the patched copy
(``RTL_DIR=build/eco_host/src/rtl``), where ``host_hold_send`` passes too. With the first
beat's term set to 1 as well, a bounded check finds an output difference at step 7, and
without the proof's two invariants the induction step fails, so the proof can fail.

``sram_address_swap`` failed at the start of this release, because the SRAM model had
gained a line of its own package that the proof's copy did not remove. ``run.sh`` now removes
it, and the proof passes again. The proofs of ``lines_event_match``, ``bank_data_reads`` and
the fanout query were run on release 1.2's RTL only, which release 1.4 does not change in
those units.

