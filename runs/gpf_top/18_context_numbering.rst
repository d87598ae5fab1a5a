Release 1.5: one context numbering at every D
=============================================

Release 1.4 ran at D = 4 and D = 16 only. A build with ``DOMAINS_PER_HOST = 6`` told hosts
that data was persistent before it reached the media, and then hung. The RTL numbered a
context in two ways. The host port, the crossbar, the bank's line state and the epoch
controller's close and completion paths used the bit field ``{host, domain}``, while
``gpf_top`` took each host port's open epochs at ``host * D`` and the epoch controller took
each host's drained flag there too. The tables held ``4 * D`` contexts. Both numberings agree
only where D is a power of two. At D = 6, host 1's domain 2 is context 10 as a bit field but
its port read the open epoch of entry 8, and host 3's numbers (24 to 29) lay past the tables.

The fix
-------

``eco/context_rtl.patch`` makes ``{host, domain}`` the only numbering:

* ``gpf_pkg`` sizes ``CONTEXTS`` as ``4 * 2^ceil(log2 D)`` (``DOMAIN_SLOTS`` per host), so every
  number a unit forms has its entry
* ``gpf_top`` gives each host port the open epochs at ``host * DOMAIN_SLOTS``
* ``gpf_epoch_ctrl`` reads each host's drained flag from its ``DOMAIN_SLOTS`` entries

Every other unit that forms a number or reads a host from one already used the bit field
(``gpf_host_port``'s ``line_ctx``, ``gpf_xbar``'s landed-line check, ``gpf_bank_lines``'s urgent
flag, ``gpf_epoch_ctrl``'s close context and completion domain, ``gpf_regs``'s ``CTX_SELECT``).
The barrier log's word ``{ctx, epoch, kind}`` stays 8 bits at every D from 4 to 16. The
interface note now states the numbering once, under Top ports, and the register map and the
barrier log refer to it.

``eco/context_tb.patch`` numbers contexts the same way in the reference model, the testbench
and the three unit testbenches that form numbers, and adds ``+test=six_domains``. It runs in a
build with only ``DOMAINS_PER_HOST = 6`` changed (``make host-bench-d6``, in CI) and refuses
any other D. Each of the 24 contexts takes one line and a barrier alone, with the media
stopped while ``STAGING_STATUS`` and ``CTX_STATUS`` are read, then the completion must follow
the line's acknowledgement, and both log records are checked. Lines and barriers to domains 6
and 7 must be dropped, the eight unused numbers must read the reset status, and then every
host runs three contexts at once with acknowledgements 10 to 120 cycles late and out of
order.

Before and after
----------------

On release 1.4's RTL at D = 6 (``make host-bench-other-d`` with the unpatched copy) the case
fails at the first context of host 1 whose numbers differ::

   BENCH ERROR 11236000: completion of host 1 domain 2 (epoch 0) at edge 9554 too early: epoch 0 of context 10 has 1 lines unacknowledged
   BENCH ERROR 11382000: six domains, host 1 domain 2 (context 10), STAGING_STATUS with its line held: register 0x070 reads 00000000, expected 00000001 under mask ffffffff
   BENCH ERROR 11562000: six domains, host 1 domain 2 (context 10): completion before its line reached the media
   BENCH FAIL: 30 errors, run stopped

============================================ ============================ ============================
run                                          release 1.4                  release 1.5
============================================ ============================ ============================
``six_domains`` at D = 6                     FAIL (30 errors, stopped)    pass, 76 epochs
``sixteen_domains`` at D = 16                pass                         pass
twelve runs at D = 4 (``make host-bench``)   pass                         pass
unit testbenches of the patched copy, D = 4  not run                      pass (``make host-unit``)
unit testbenches of the patched copy, D = 6  not run                      pass, run once by hand
============================================ ============================ ============================

The unit testbenches were run once at D = 6 by hand. The partition's unit testbench first
failed there (``a lost host's line came back as line 12 after the grants resumed``), because
its own context numbers still used ``host * D``. The patch numbers them as the RTL does, and
all four then passed.

The D = 6 run stops at its error limit in the first phase, so on release 1.4 it never
reached host 3, whose numbers lay past the tables, and no RTL assertion fired there.

Other values of D
-----------------

Nine of the bench's runs (``burst``, ``barriers``, ``same_address``, ``host_loss``,
``resets``, ``registers``, ``media_errors``, ``random`` and ``host_port``) were run once by
hand in builds at further D, made as ``make host-bench-other-d OTHER_D=N`` makes them. The
``host_port`` run first failed at D = 5, 6, 7 and 12 because its staging-full step sent
``64 / D`` lines for each domain, which leaves slots free where D does not divide 64; the
patch now shares the 64 slots out over the domains, which sends the same lines at D = 4.

==================== ======================== ===================================================
D                    release 1.4's RTL        release 1.5's RTL
==================== ======================== ===================================================
5, 12                all nine fail            all nine pass
6, 7, 9, 10          not run                  all nine pass
13, 15               not run                  eight pass; ``host_port`` fails on the drain
                                              time-out case's equal-twin assumption (38 against
                                              37 cycles at D = 13), as at D = 16
==================== ======================== ===================================================

The logic at D = 4
------------------

At D = 4 both numberings are the same. We synthesized the patched top and the patched
partition with release 1.4's settings: both netlists, and every stage that synthesis writes,
are byte for byte release 1.4's. The equivalence tool then proved release 1.4's netlists equal
to the patched RTL:

=============================================== ================================= ==========
netlist                                         target                            verdict
=============================================== ================================= ==========
top, synthesized                                ``make host-equiv``               EQUIVALENT
top, routed (``eco_host/6_final.v``)            ``make host-equiv-routed``        EQUIVALENT
partition, routed (``gpf_bank`` ``6_final.v``)  ``make host-bank-equiv-routed``   EQUIVALENT
=============================================== ================================= ==========

The routed top's proof was also run once against a damaged copy of the patched RTL in
which each host port reads the next host's open epochs. It ended NOT-EQUIVALENT (exit 1).

Release 1.5's layout is therefore release 1.4's, and no layout stage was changed. The release
run, ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of ``4d2c4fa`` with an empty
build folder, took 4,584 s and exited 0. Every final DEF of both levels and both ECO stages,
and the released top's routed netlist, came out byte for byte as in release 1.4's release
run, and ``runs/signoff.csv`` did not change::

   SIGNOFF PASS gpf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gpf_top_host (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

``drc`` is open on the same 220 markers of M4.W.3 under the ``tool:`` row, and the mutant
check caught 30 of 30 and 16 of 20 control mutants, with the same four survivors as release
1.4.

Not done
--------

* The case runs at one seed, and its held-line status read comes after a fixed 60 cycles,
  so a slower return path would fail it.
* Only ``six_domains`` at D = 6 runs in CI among the D that are not a power of two; the
  other D above were run once. No build other than D = 4 was synthesized.
* At D = 6 the engine keeps state for 32 context numbers, of which 8 stay unused. Their
  flops stay at reset because no line, barrier or loss close can name a domain at or above
  D.
