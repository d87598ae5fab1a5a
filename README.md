# ragusa-gpf

The global persistent flush engine of a four-host CXL persistent-memory expander. It takes posted
64-byte writes from four 256-bit host ports, buffers them in four bank partitions of 128 lines each,
and writes them to one 256-bit media port in the order that each host's flush barriers demand. A host
that loses its link has its lines drained epoch by epoch while the other hosts keep writing. It is
built in ASAP7 at 850 MHz as a top level (`gpf_top`) and four instances of one hardened bank
partition (`gpf_bank`), with 31 SRAM macros, sixteen scan chains, March C- memory BIST and an
IEEE 1149.1 TAP.

![top, routed](runs/gpf_top/routed.png)

The routed top of the release 1.1 run: the four bank partitions (blue) in two rows either side of
the spine, the barrier log and staging SRAMs (green) at the east end of the spine, and the
port groups marked along the edges, host ports west (yellow), media port east (red), and the
register port, TAP, scan and clocks south (green).

## Release 1.1

Release 1.1 is commit `df6ac6f`. It recovers area that release 1.0 spent on one inverter
behind each register: synthesis may now store a register's complement, so that its QN pin
gives the value that its readers take (specification, Synthesis), and the partition's
outline is derived again at 52% from the smaller cell area. The RTL and the testbench are
those of release 1.0. The figures come from one `make signoff` run whole from a fresh clone
of that commit with an empty build folder, in 1 h 0 min (runs/gpf_top/12_release_1_1.rst),
unless the table names another run.

**The partition `gpf_bank` is signed off: SIGNOFF PASS, 29 checks.** The top ends SIGNOFF OPEN
with 28 checks passed and two rows of `signoff/pending` open, `ir` and `drc`, both faults of
the command (`tool:` rows), whose stand-ins pass. The top is therefore not signed off. The
project's own checks pass but the summed IR check, which adds the command's lumped partition
node and stays listed, so `make signoff` exits non-zero while that listed check fails.

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| epoch release, acknowledgement to every bank | 6 cycles | 6 in every run, worst of 652 epochs in `+test=barriers` | bench, `release_cycles` |
| BIST on all 31 macros through the TAP, core cycles | 40,000 | 2,625, every macro passed (routed netlists) | release run, `make check-mbist` |
| setup at SS, bank | met | +89.3 ps | release run |
| hold at FF, bank | met | +6.0 ps | release run |
| setup at SS, top | met | +71.4 ps, every mode | release run |
| hold at FF, top | met | +8.7 ps, every mode | release run |
| setup and hold, flat across both levels | met | +62.1 ps at SS, +8.3 ps at FF | release run, `make top-flat-timing` |
| SLVT cells | at most 25% | 0.00% of 195,060 (routed, both levels) | release run |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (routed) | release run |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07% | release run |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VDD 0.429%, VSS 0.799% | release run |
| static IR drop, top | 1.6% (share) | 1.985% VDD and 2.132% VSS at the command's lumped partition nodes; the top's own nodes 0.928% VDD, 0.925% VSS | release run, `tool:` row, `make check-ir-top` |
| static IR drop, both levels in one flat analysis, 1.25 x | 3% | 2.658% VDD, 2.195% VSS | release run, `make check-ir-flat` |
| static IR drop, sign-off figures summed, 1.25 x | 3% | 3.017% VDD, 3.664% VSS (lumped nodes) | `make check-ir`, in `signoff/pending` |
| DRC, top | no rule beyond a stock block's | 220 markers of M4.W.3, all on the partitions' SRAM supply pins | release run, `make check-drc-nested`, `tool:` row |
| idle standard-cell power | at most 15% of peak | 4.35% (estimate) | release run, `make check-power` |
| mutants caught, all and control, top | 85% and 70% | 30 of 30 (100%), 17 of 20 (85%); the survivors are proved equivalent (runs/mutants.rst) | release run |
| mutants caught, all and control, bank | 85% and 70% | 29 of 30 (96.7%), 19 of 20 (95%); the survivors are proved equivalent (runs/mutants.rst) | release run |
| outline | 94,850 um2 top, 15,460 um2 bank (locked) | 92,936 and 15,075 um2 | release run |
| cells | about 113,000 | 195,060 routed, 145,303 at synthesis (D = 4) | runs/sizing.rst |

The IR and power figures rest on the specification's typical SRAM powers, and timing through
the SRAMs on their typical-only views, so they are estimates.

### Against release 1.0

Release 1.0 is commit `fea7dc8`, with its records at `d42a0ac`, and `make signoff` on a
checkout of it rebuilds it. Its figures are those of its release run B
(runs/gpf_top/10_release_signoff.rst); its cell and inverter counts come from a rebuild of
`d42a0ac` counted with `make report-inverters`, as those of release 1.1 are.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| partition outline | 152.28 x 101.52 um, 15,459 um2 | 150.498 x 100.17 um, 15,075 um2 |
| top outline | 316.764 x 299.430 um, 94,849 um2 | 313.200 x 296.730 um, 92,936 um2 |
| registers that store their complement | 0 of 45,886 | 20,153 of 45,886 |
| cells at synthesis, bank / top | 30,850 / 40,770 | 26,600 / 38,903 |
| cells routed, bank / top / all | 35,923 / 63,467 / 207,159 | 33,194 / 62,284 / 195,060 |
| INVx1 at synthesis, all | 35,573 | 26,802 |
| inverters routed, all | 39,035 | 30,488 |
| cell area routed, bank / top | 5,377.8 / 10,580.7 um2 | 5,265.5 / 10,494.8 um2 |
| setup at SS, bank / top / flat | +86.0 / +58.6 / +49.7 ps | +89.3 ps / +71.4 ps / +62.1 ps |
| hold at FF, bank / top / flat | +13.5 / +6.7 / +5.8 ps | +6.0 ps / +8.7 ps / +8.3 ps |
| power at the workload (TT), bank / top | 35.40 / 180.59 mW | 35.53 / 181.23 mW |
| standard-cell power, peak / idle | 61.70 / 2.49 mW (4.04%) | 62.32 / 2.71 mW (4.35%) |
| IR drop, bank, VDD / VSS | 0.422% / 0.766% | 0.429% / 0.799% |
| IR drop, flat at 1.25 x, VDD / VSS | 2.566% / 2.249% | 2.658% / 2.195% |

The partition lost 2.5% of its outline and 2.1% of its routed cell area. At the top the
removed inverters came back as buffers on the long wires that the registers now drive from
QN (runs/gpf_top/11_recovered_area.rst), so the top's routed area fell by 0.8% only and
the engine's power did not fall. The aim of removing most of the inverters was not reached:
22% of them went (runs/sizing.rst). The top-level equivalence proof with the partition as a
black box was tried once on the release netlist and ended undecided on its budget, so the
top rests on the sign-off's equiv and RTL checks.

Release 1.1 made none of its settings looser. The one setting that lets a check say less is
the sign-off's RTL check, which lists every register as moved, because it pairs registers by
their stored value and cannot follow a complemented one. Its points behind those registers
then rest on its random runs, while the flow's equivalence job proves every netlist equal to
the RTL with the polarity free (runs/gpf_bank/11_complement_registers.rst).

## What is open

- `gpf_top:ir` (`tool:`). The command feeds each partition's whole current into its M6 pin
  straps at one column through the partition's centre and reports the partition as one node
  there. The top's own nodes read 0.928% and 0.925% (`make check-ir-top`), and
  `make check-ir-flat` stands in. `make check-ir` sums the lumped figure and fails.
- `gpf_top:drc:rule/M4.W.3` (`tool:`). The deck leaves the SRAMs inside the partitions' GDS
  empty at the top, so the partition grid's via landings on the tag SRAMs' M4 pins read as
  M4.W.3. `make check-drc-nested` finds all 220 on those pins, and the partition's own run
  passes.
- Thin margins. The partition's VSS drop is 0.799% against its 0.8% share, and hold at FF
  is +6.0 ps in the partition, +8.7 ps at the top and +8.3 ps flat.
- Mutants. Every survivor has a test that catches it or a proof that ends (runs/mutants.rst).
  The proofs assume environments that were read from the RTL and the interface note, not proved
  at the top, and the partition's root gate bound of three cycles was measured in the
  testbench, not proved.
- The epoch release holds six cycles with one edge to spare on the path of a forced line
  (specification, Epoch release). A change to the partition's flag, the staging buffer or the
  media port must keep that margin, and an assertion checks it. An epoch closed after its
  last acknowledgement completes from the check after its close and ranks with the other
  completions. The specification gives it no bound, and the testbench reports it
  (`release_after_close_cycles`, at most 8 in the bench's runs).
- The cell count is about 73% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs three lanes side by side at fixed threads (14 in all): `signoff run --only
lock,design,bench,coverage,mutants` on the top; the partition's flow through global placement
with its layout checks, an equivalence proof and `signoff run --early`, and the project's own
checks on its netlist with the damaged inputs each must fail on; and the RTL lint, the unit
testbenches, the RTL reset checks, the partition's testbench and the top's early sign-off on its
synthesized netlist. On a clean clone of `df6ac6f`, the last commit that changes code or tests,
it passed in 677 s (11.3 minutes) beside a `make signoff` run on the same machine. The top's
mutants set the length.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then
on the top, the bump check, flat timing and the checks that read the command's reports, and
beside them the project's own checks on the routed netlists (SLVT share, clock gating, scan
shift, reset from an unknown start, BIST through the TAP with its damaged case, idle power,
summed IR, the top's own IR nodes, the flat IR analysis with its damaged case, and the placing
of the top's DRC markers on the SRAM pins), and last the hand-off folder. It ran whole in
1 h 0 min for release 1.1, and exits non-zero while the listed summed IR check fails.

`make handoff` writes `build/handoff/` with each level's GDS (the top's with its four
partitions), routed netlist, abstract, Liberty at SS, TT and FF, SPEF and mode SDCs, the timing
and IR reports of both levels, flat timing and flat IR, the BIST and scan results and a
manifest; doc/integration.rst describes each file. Other targets: `make bench`, `make unit`,
`make model` (the Murphi models, outside CI), `make bank-gds`, `make top-gds`,
`make top-flat-timing`, `make check-mbist`, `make check-power`, and `tests/proofs/run.sh NAME`
for the mutant proofs.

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
