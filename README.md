# ragusa-gpf

The global persistent flush engine of a four-host CXL persistent-memory expander. It takes posted
64-byte writes from four 256-bit host ports, buffers them in four bank partitions of 128 lines each,
and writes them to one 256-bit media port in the order that each host's flush barriers demand. A host
that loses its link has its lines drained epoch by epoch while the other hosts keep writing. It is
built in ASAP7 at 850 MHz as a top level (`gpf_top`) and four instances of one hardened bank
partition (`gpf_bank`), with 31 SRAM macros, sixteen scan chains, March C- memory BIST and an
IEEE 1149.1 TAP.

![top, routed](runs/gpf_top/routed_eco_host.png)

The routed top of release 1.5, which is release 1.4's second ECO stage's layout (identical
in the release runs of `b8d4e80` and `4d2c4fa`): the four bank partitions (blue) in two rows
either side of the spine, the barrier log and staging SRAMs (green) at the east end of the spine,
and the port groups marked along the edges, host ports west (yellow), media port east (red),
and the register port, TAP, scan and clocks south (green).

## Release 1.5

Release 1.5 numbers every context as the bit field `{host, domain}`, with a domain field of
ceil(log2 D) bits, in every unit, so that each D from 4 to 16 moves data and completions as
D = 4 does. Before it, a D that is not a power of two completed barriers before their lines
reached the media and then hung (runs/gpf_top/18_context_numbering.rst). `CTX_SELECT`, the
barrier log's word address and its records use the same number (doc/interface.rst, Top
ports).

- `eco/context_rtl.patch` and `eco/context_tb.patch` apply after release 1.4's patches. The
  testbench case `six_domains` runs in a build at D = 6 (`make host-bench-d6`, in CI). It
  fails on release 1.4's RTL and passes now.
- At D = 4 the change moves no logic. The patched top and partition synthesize to netlists
  identical to release 1.4's, and the equivalence tool proves release 1.4's routed top and
  partition equal to the patched RTL (`make host-equiv-routed`, `make host-bank-equiv-routed`).
  Release 1.5's layout is therefore release 1.4's, built by the same stages.

`make signoff SIGNOFF_ARGS=--record` ran from a fresh clone of `4d2c4fa` with an empty build
folder, beside the locked limits, in 1 h 16 min (4,584 s), and exited 0. It rebuilt the
partition, release 1.2's top and both ECOs, and ran the command on the partition and on the
released top. Release 1.2's and 1.3's tops got no sign-off run of their own. Every final DEF
and the released top's routed netlist came out byte for byte as in release 1.4's release
run, and `runs/signoff.csv` did not change. Commit `a794fc8` then changed one step of the
testbench, which sends the same lines at D = 4. The command's lock, design and bench checks
passed again on it; its other checks were not run again.

**The partition `gpf_bank` is signed off: SIGNOFF PASS, 28 checks, the lock check among them.**
**The top is not signed off: SIGNOFF OPEN, 29 checks passed, `drc` open on a `tool:` row.**

- `drc` gives the 220 markers of M4.W.3 that every release's top gives, under the `tool:`
  row `gpf_top_host:drc:rule/M4.W.3`, tried again in this run. `make check-drc-nested`
  stands in and places every marker on an SRAM pin inside `gpf_bank`, whose own run passes.
- Every other check of the command passed, `frozen` and `goals` among them, and every own
  check of `make signoff` passed.

| target | limit | release 1.5 | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| epoch release | 6 cycles | 6 | bench, `release_cycles` |
| BIST on all 31 macros through the TAP | 40,000 core cycles | 2,625, every macro passed | release run, `make check-mbist` |
| setup at SS, bank / top | met | +100.0 / +70.5 ps, every mode | release run |
| hold, bank / top | met | +13.4 / +5.9 ps at FF, every mode | release run |
| setup and hold flat, every mode, SS and FF | met | setup +66.3 ps (func, SS), hold +1.4 ps (shift, SS) | release run, `make top-flat-timing` |
| clock slew at the top | 60 ps | 42.3 ps at worst | release run, `clocks` |
| SLVT cells | at most 25% | 0.00% of 199,236 | release run |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.04% | release run |
| scan chains | 16, within 3% | 2,866 to 2,874 flops (0.28%) | release run, `make check-scan-top` |
| static IR drop, bank | 0.8% | VDD 0.515%, VSS 0.547% | release run |
| static IR drop, top | 1.6% | VDD 1.368%, VSS 1.437% at the lumped node; own nodes 0.916% and 0.918% | release run, `make check-ir-top` |
| static IR drop, summed at 1.25 x | 3% | 2.480% on the worst rail | release run, `make check-ir` |
| static IR drop, flat at 1.25 x | 3% | VDD 1.654%, VSS 1.736% | release run, `make check-ir-flat` |
| DRC, top | no rule beyond a stock block's | 220 markers of M4.W.3, all on the partitions' SRAM pins | release run, `make check-drc-nested`, `tool:` row |
| idle standard-cell power | at most 15% | 4.12% (estimate) | release run, `make check-power` |
| mutants caught, all and control, top | 85% and 70% | 30 of 30, 16 of 20 | release run |
| outline | 92,940 um2 top (locked) | 92,936 um2, release 1.2's | release run |
| frozen layout | release 1.3's pins, outline, placement, clock tree | passed: 1,590 cells added, 297 removed (listed), 0 moved, 3,119 nets rerouted | release run, `frozen`, `goals` |

The IR and power figures rest on the specification's typical SRAM powers, and timing through
the SRAMs on typical-only views, so they are estimates. The patched RTL passed the command's
design, bench, coverage, mutants and gate-simulation checks in the ECO's configuration, and
the equivalence tool proved the ECO's synthesized and routed top and the routed partition
equal to the patched RTL (`make host-equiv`, `make host-equiv-routed`,
`make host-bank-equiv-routed`).

## Release 1.4

Release 1.4 mends four faults of the host port, each at its cause, with a testbench case
that fails on release 1.3 and passes now (runs/gpf_top/17_host_port_eco.rst):

- a build at D = 16 dropped every line and barrier, since the domain compare cast 16 into
  the 4-bit field
- a `DOMAIN_EN_h` write while a first beat was held in the input register dropped the held
  line, and its barrier still completed; a transfer is now judged by the enables in force at
  the edge that accepts it
- a lost host whose drain had ended read not idle while its link stayed down, so every BIST
  start was refused
- after a loss cut a line to a disabled domain, the next lone second beat was not counted

Its code is commit `b8d4e80`, and its records follow it. It is made as a second ECO, on
release 1.3's routed top:

- release 1.2's RTL, testbench and scripts and release 1.3's patches are unchanged;
  `eco/host_rtl.patch` and `eco/host_tb.patch` are applied after them to a copy under
  `build/eco_host`
- `make top-eco-host` (`flow/gpf_top/eco.tcl`, variant `eco_host`) copies the cones of the
  45 registers and clock gates whose function changes into release 1.3's routed database,
  reaches every old net through one tap buffer beside its driver, holds the old nets while
  repair works on the new side, stitches the four new flops into the chains and routes the
  changed nets
- `signoff/gpf_top_host.toml` signs the result off with the top's locked limits, a `[frozen]`
  table against release 1.3's routed top and goals on the ECO's figures
- the testbench's D = 16 run needs its own build, so the sign-off's bench check cannot run
  it; `make host-bench-d16` runs it in CI

Release 1.4's own release run, `make signoff` from a fresh clone of `b8d4e80` in 4,886 s,
gave the verdicts and figures that release 1.5's run repeats above.

### Against release 1.3

| figure | release 1.3 | release 1.4 |
|---|---|---|
| top cells routed / cell area | 65,683 / 10,673.6 um2 | 66,976 / 10,774.3 um2 |
| top power at the workload (TT) | 181.19 mW | 181.32 mW |
| idle share | 4.11% | 4.12% |
| setup at SS, top | +73.6 ps | +70.5 ps |
| hold at FF, top | +5.3 ps | +5.9 ps |
| flat, func: setup at SS / hold at FF | +93.3 / +7.2 ps | +66.3 / +8.3 ps |
| flat, shift: hold at SS | +5.6 ps | +1.4 ps |
| chains | 2,866 to 2,874 | 2,866 to 2,874 |
| flops behind gates, top | 94.06% | 94.04% |

The flat figures of release 1.3 come from the new flat timing step run on its layout. Top
setup keeps release 1.3's path (`host_valid[0]` to the host port's input gate), which now
also feeds one tap. The flat setup path is `host_ready[2]` at the output, from an `SDFHx1`
whose output now also drives the tap of the new cones (1.9 to 6.0 fF). Flat shift hold is
`scan_in[3]` into the staging buffer's first flop, on no changed cell: flat timing counts
the port budgets from the register clock pin nearest the mean arrival of both levels, which
moved 5.1 ps later with the new flops.

Release 1.3 is commit `d09cd8f`, with its records at `4f4193d`; its release run ended SIGNOFF
FAIL only on a stale row of `signoff/pending` (runs/gpf_top/16_drain_timeout_eco.rst), and
it is rebuilt here unchanged as the start of release 1.4. Releases 1.0, 1.1 and 1.2 are
commits `fea7dc8`, `df6ac6f` and `9476d36`; `make signoff` on a checkout of any of them
rebuilds it.

## Release 1.2

Release 1.2 is commit `9476d36`. It keeps the RTL and the testbench of release 1.0 and fixes
the faults of release 1.1 that doc/design_review.rst lists as F1 to F5, chiefly these three:

- The partition's VSS drop was twice its VDD drop. The top's VSS straps cross the partition's
  M6 supply pins beside the tag SRAMs, so the tags' VSS current ran along a thin pin. The pins
  are now 0.544 um wide at the same places (runs/gpf_bank/12_vss_drop.rst).
- Nothing proved the top's netlist equal to its RTL. The top's registers keep their own value
  again, the sign-off's RTL check pairs every one of them, and the equivalence tool proves the
  synthesized and the routed top in `make signoff` (runs/gpf_top/13_register_policy.rst).
- An incremental build could keep a top synthesized against an older partition. The top now
  follows the content of the partition's views (runs/gpf_top/14_build_follows_partition.rst).

The figures come from one `make signoff` run whole from a fresh clone of that commit with an
empty build folder, in 2 h 3 min (7,376 s) (runs/gpf_top/15_release_1_2.rst).

**The partition `gpf_bank` is signed off: SIGNOFF PASS, 28 checks.** The lock check had nothing to compare in the release clone, which stood outside the folder that holds the locked limits, and `signoff lock` in the working checkout passes. The top ends SIGNOFF OPEN with 28 checks passed and one row of `signoff/pending` open, `drc`, a fault of the command (`tool:` row) whose stand-in passes, so the top is not signed off. Its IR check now passes, and every project check of `make signoff` passes.

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| epoch release, acknowledgement to every bank | 6 cycles | 6 in every run, worst of 652 epochs in `+test=barriers` | bench, `release_cycles` |
| BIST on all 31 macros through the TAP, core cycles | 40,000 | 2,625, every macro passed (routed netlists) | release run, `make check-mbist` |
| setup at SS, bank | met | +100.0 ps, every mode | release run |
| hold at FF, bank | met | +13.4 ps, every mode | release run |
| setup at SS, top | met | +72.4 ps, every mode | release run |
| hold at FF, top | met | +6.1 ps, every mode | release run |
| setup and hold, flat across both levels | met | +94.0 ps at SS, +7.5 ps at FF | release run, `make top-flat-timing` |
| SLVT cells | at most 25% | 0.00% of 196,308 (routed, both levels) | release run |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (routed) | release run |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07% | release run |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VDD 0.515%, VSS 0.547% | release run |
| static IR drop, top, at the workload | 1.6% (share) | VDD 1.368%, VSS 1.437% at the command's lumped partition node; the top's own nodes 0.916% and 0.918% | release run, `make check-ir-top` |
| static IR drop, sign-off figures summed, 1.25 x | 3% | VDD 2.354%, VSS 2.480% | release run, `make check-ir` |
| static IR drop, both levels in one flat analysis, 1.25 x | 3% | VDD 1.654%, VSS 1.736% | release run, `make check-ir-flat` |
| DRC, top | no rule beyond a stock block's | 220 markers of M4.W.3, all on the partitions' SRAM supply pins | release run, `make check-drc-nested`, `tool:` row |
| idle standard-cell power | at most 15% of peak | 4.03% (estimate) | release run, `make check-power` |
| mutants caught, all and control, top | 85% and 70% | 30 of 30 (100%), 17 of 20 (85%); the survivors are proved equivalent (runs/mutants.rst) | release run |
| mutants caught, all and control, bank | 85% and 70% | 29 of 30 (96.7%), 19 of 20 (95%); the survivors are proved equivalent (runs/mutants.rst) | release run |
| outline | 92,940 um2 top, 15,080 um2 bank (locked) | 92,936 and 15,075 um2 | release run |
| cells | about 113,000 | 196,308 routed, 147,180 at synthesis (D = 4) | runs/sizing.rst |

The IR and power figures rest on the specification's typical SRAM powers, and timing through
the SRAMs on their typical-only views, so they are estimates.

Each level's netlist is proved equal to its RTL in `make signoff`:

| level | equivalence tool, from `make signoff` | sign-off command |
|---|---|---|
| `gpf_bank` | routed netlist (`make bank-equiv-routed`), placed netlist in CI | `equiv`, and `rtl` with every register listed as moved, since the partition stores complements; 952 of its 1,618 compare points rest on random runs |
| `gpf_top` | synthesized and routed netlists, each partition a black box (`make top-equiv`, `make top-equiv-routed`) | `equiv`, and `rtl` with every register paired and no point left to random runs |

Only an equivalent verdict passes the proofs, and one that does not end within its budget fails.
The top's proofs leave the partitions' `scan_in` pins out, because the chains drive them in the
netlist and the partition's own proof shows that its function reads none with scan off
(specification, Synthesis).

### Against release 1.1

Release 1.1 is commit `df6ac6f`, with its records at `a956843`. Release 1.0 is commit
`fea7dc8`, with its records at `d42a0ac`. `make signoff` on a checkout of either rebuilds it.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| IR drop, bank, VDD / VSS | 0.429% / 0.799% | 0.515% / 0.547% |
| IR drop, top's lumped node, VDD / VSS | 1.985% / 2.132% (`tool:` row) | 1.368% / 1.437% |
| IR drop, flat at 1.25 x, VDD / VSS | 2.658% / 2.195% | 1.654% / 1.736% |
| IR drop, summed at 1.25 x, VDD / VSS | 3.017% / 3.664% (failed) | 2.354% / 2.480% |
| proof of the top's netlist | none; RTL check with 2,456 of 3,555 points on random runs | equivalence tool on the synthesized and routed netlists; RTL check pairs every register |
| registers that store the complement, bank / top | 3,421 / 12,049 | 3,421 / 0 |
| cells routed, bank / top / all | 33,194 / 62,284 / 195,060 | 33,065 / 64,048 / 196,308 |
| cell area routed, bank / top | 5,265.5 / 10,494.8 um2 | 5,273.8 / 10,487.2 um2 |
| power at the workload (TT), bank / top | 35.53 / 181.23 mW | 35.60 / 181.05 mW |
| setup at SS, bank / top / flat | +89.3 / +71.4 / +62.1 ps | +100.0 ps / +72.4 ps / +94.0 ps |
| hold at FF, bank / top / flat | +6.0 / +8.7 / +8.3 ps | +13.4 ps / +6.1 ps / +7.5 ps |

Release 1.1's records gave 20,153 complemented registers; the count read the register record
the wrong way round, and 25,733 is right (F4). The top's power and routed cell area each came out 0.1% below release 1.1's,
although every top register again keeps its own value. We did not analyse why. The
partition's power rose by 0.2%, about half of it in its clock tree.

## What is open

- `gpf_top_host:drc:rule/M4.W.3` (`tool:`). The deck leaves the SRAMs inside the partitions'
  GDS empty at the top, so the partition grid's via landings on the tag SRAMs' M4 pins read
  as M4.W.3. `make check-drc-nested` finds all 220 on those pins, and the partition's own run
  passes. This row keeps the top at SIGNOFF OPEN, as in every release.
- Thin hold margins. Hold at FF is +13.4 ps in the partition and +5.9 ps at the top, and flat
  shift hold at SS is +1.4 ps, each on a scan shift path, an SRAM's write data or a port
  register. Flat timing uses the router's timer and the flow's parasitics, and counts the
  port budgets from a reference pin chosen over both levels, so its port figures differ from
  the sign-off's by that pin's offset (5 to 21 ps at SS).
- Flat timing does not read the TT corner, the slew, capacitance, fanout, pulse width and port
  skew limits, or the partition's own constraints; the sign-off judges each of these level by
  level.
- CI simulates builds at D = 6 and D = 16 (one bench run each). Nine bench runs were run
  once by hand at D = 5, 6, 7, 9, 10, 12, 13 and 15 (runs/gpf_top/18_context_numbering.rst).
  No D but 4 was synthesized or laid out. At D = 6 the engine keeps state for 32 context
  numbers, of which 8 stay unused.
- The testbench leaves two cases of the drain time-out untested: a clear in exactly the
  drain's last cycle, and a count held at 2^24 (runs/gpf_top/16_drain_timeout_eco.rst). Its
  drain time-out case expects equal drains to take equal cycles, which fails at D = 13, 15
  and 16 (38 against 37 cycles at D = 16) and is run at D = 4 only.
- A barrier held in the input register behind a pending close cannot be made at the pins,
  since ready falls with every barrier, so that case of the domain check has no test.
- The partition's RTL check still lists every register as moved, so 952 of its 1,618 compare points rest on random runs. The
  equivalence tool proves the partition's netlists in full.
- The top proofs run with the control rule off, since the top has three clocks, so glitches
  on clocks and resets are not looked for there. The sign-off's crossing check covers those
  paths.
- Mutants. Every survivor has a test that catches it or a proof that ends (runs/mutants.rst).
  The proofs assume environments that were read from the RTL and the interface note, not proved
  at the top, and the partition's root gate bound of three cycles was measured in the
  testbench, not proved. For release 1.4 the host port proofs ran on the patched copy, and the
  partition's proofs on the unchanged RTL.
- The epoch release holds six cycles with one edge to spare on the path of a forced line
  (specification, Epoch release). A change to the partition's flag, the staging buffer or the
  media port must keep that margin, and an assertion checks it. An epoch closed after its
  last acknowledgement completes from the check after its close and ranks with the other
  completions. The specification gives it no bound, because every completion that follows
  an acknowledgement goes ahead of it, and the testbench reports it
  (`release_after_close_cycles`).
- The cell count is about 74% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs three lanes side by side at fixed threads (14 in all): `signoff run --only
lock,design,bench,coverage,mutants` on the top; the partition's flow through global placement
with its layout checks, an equivalence proof and `signoff run --early`, and the project's own
checks on its netlist with the damaged inputs each must fail on; and the RTL lint, the unit
testbenches, the RTL reset checks, the partition's testbench, the top's early sign-off on its
synthesized netlist, and the lint of the released patched copy, its `host_port` run, its unit
testbenches and its runs at D = 16 and D = 6. On a clean clone of `a794fc8`, the last commit
that changes code or make rules, it passed in 829 s (its longest lane, the RTL checks).

`make signoff` rebuilds both levels to GDS with both ECOs, runs the sign-off command on the
partition and then on the released top, the bump check, flat timing of every mode with its
damaged cases and the checks that read the command's reports, and
beside them the equivalence proofs of the partition's routed netlist (against release 1.2's
RTL and against the patched copy) and of the top's synthesized and routed netlists and the
project's own checks on the routed netlists (SLVT
share, clock gating, scan shift, reset from an unknown start, BIST through the TAP with its
damaged case, idle power, summed IR, the top's own IR nodes, the flat IR analysis with its
damaged case, and the placing of the top's DRC markers on the SRAM pins), and last the
hand-off folder. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` after a change that moves the sign-off's figures.

`make handoff` writes `build/handoff/` with each level's GDS (the top's with its four
partitions), routed netlist, abstract, Liberty at SS, TT and FF, SPEF and mode SDCs, the timing
and IR reports of both levels, flat timing and flat IR, the BIST and scan results and a
manifest; doc/integration.rst describes each file. Other targets: `make bench`, `make unit`,
`make model` (the Murphi models, outside CI), `make bank-gds`, `make top-gds`,
`make top-flat-timing`, `make bank-equiv-routed`, `make top-equiv`, `make top-equiv-routed`,
`make check-mbist`, `make check-power`, `make check-faults-flat`, `make eco-src`,
`make eco-bench`, `make top-eco`, `make eco-equiv`, `make eco-equiv-routed`,
`make eco-frozen-list`, `make eco-host-src`, `make host-bench`, `make host-unit`,
`make host-bench-d16`, `make host-bench-d6`, `make top-eco-host`, `make host-equiv`,
`make host-equiv-routed`, `make host-bank-equiv-routed`, `make host-frozen-list`, and
`tests/proofs/run.sh NAME` for the mutant proofs.

## Tools

The sign-off is the machine's `signoff` command, configured in `signoff/` for each level; only
SIGNOFF PASS counts. Synthesis, placement and routing, simulation and equivalence use the tools
that `tools/README.rst` lists with their versions; everything that names them stands in `tools/`.
The flow is OpenROAD-flow-scripts with the project's own hooks in `flow/`. Verilator, OpenSTA,
OpenROAD's viewer and KLayout do the rest. The Murphi models need the Debian package `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the five SRAM macros and the clock gate cell |
| `tb/` | the top-level testbench, its reference model and unit testbenches |
| `doc/` | specification, interface, design review, integration notes |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level |
| `checks/`, `tests/` | the project's own checks and their inputs |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
