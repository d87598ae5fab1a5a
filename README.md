# ragusa-gpf

The global persistent flush engine of a four-host CXL persistent-memory expander. It takes posted
64-byte writes from four 256-bit host ports, buffers them in four bank partitions of 128 lines each,
and writes them to one 256-bit media port in the order that each host's flush barriers demand. A host
that loses its link has its lines drained epoch by epoch while the other hosts keep writing. It is
built in ASAP7 at 850 MHz as a top level (`gpf_top`) and four instances of one hardened bank
partition (`gpf_bank`), with 31 SRAM macros, sixteen scan chains, March C- memory BIST and an
IEEE 1149.1 TAP.

![top, routed](runs/gpf_top/routed.png)

The routed top of the release run: the four bank partitions (blue) in two rows either side of
the spine, the barrier log and staging SRAMs (green) at the east end of the spine, and the
port groups marked along the edges, host ports west (yellow), media port east (red), and the
register port, TAP, scan and clocks south (green).

## Release 1.0

Release 1.0 is the RTL refrozen at commit `375c676` (assertions only since `6ea13c4`, so the
netlists are those of the frozen logic) with the layout scripts of `abbbc81`. Its figures come
from one `make signoff` run whole from a fresh clone of `abbbc81` with an empty build folder
(runs/gpf_top/09_release_run.rst), unless the table names another run. Later commits add
tests, proofs and documents and change no RTL or layout script.

**Nothing is signed off in this run.** The partition's 28 checks passed but `record`, which
fails on four new testbench figures not yet written to `runs/signoff.csv`; its last SIGNOFF PASS
is run gpf_bank/10 on the same layout. The top ends SIGNOFF FAIL: `record` and `levels` (the
partition's report) for the same reason, four checks (`clocks`, `sdc`, `constrained`,
`exceptions`) whose shared audit timed out after 60 minutes on the loaded machine and passed
in run 09, and the two faults of the command, IR and DRC, that stand as `tool:` rows. Every
miss is a row of `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| epoch release, acknowledgement to every bank | 6 cycles | 6 in every run, worst of 652 epochs in `+test=barriers` | bench, `release_cycles` |
| BIST on all 31 macros through the TAP, core cycles | 40,000 | 2,625, every macro passed (routed netlists) | `make check-mbist` |
| setup at SS, bank | met | +86.0 ps | release run |
| hold at FF, bank | met | +13.5 ps | release run |
| setup at SS, top | met | +58.6 ps, every mode | release run |
| hold at FF, top | met | +6.7 ps, every mode | release run |
| clock slew at TT, top | 60 ps | 34.1 ps (run 09; timed out in the release run) | gpf_top/08, run 09 |
| setup and hold, flat across both levels | met | no violated path at SS or FF | release run, `make top-flat-timing` |
| SLVT cells | at most 25% | 0.00% of 207,159 (routed, both levels) | release run |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (routed) | release run |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07% | release run |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VDD 0.42%, VSS 0.77% | release run |
| static IR drop, top | 1.6% (share) | 2.34% at the command's lumped partition node; 1.09% VDD and 1.17% VSS at the top grid's landings | release run, `tool:` row |
| static IR drop, both levels in one flat analysis, 1.25 x | 3% | 2.56% VDD, 2.25% VSS | `make check-ir-flat` |
| static IR drop, sign-off figures summed, 1.25 x | 3% | 3.457% VDD (lumped node), 2.914% VSS | `make check-ir`, in `signoff/pending` |
| DRC, top | no rule beyond a stock block's | 275 markers of M4.W.3, all on the partitions' SRAM supply pins; none in a second draw (`--seed 2`) | `make check-drc-nested`, `tool:` row |
| idle standard-cell power | at most 15% of peak | 4.04% (estimate) | release run, `make check-power` |
| mutants, all and control, top | 85% and 70% | 26 of 30, 16 of 20 (release run); 29 of 30, 17 of 20 with the later tests (worktree run) | runs/mutants.rst |
| mutants, all and control, bank | 85% and 70% | 28 of 30, 18 of 20 with the later tests (worktree run) | runs/mutants.rst |
| outline | 94,850 um2 top, 15,460 um2 bank (locked) | 94,849 and 15,459 um2 | release run |
| cells | about 113,000 | about 164,000 at synthesis (D = 4) | runs/sizing.rst |

The IR and power figures rest on the specification's typical SRAM powers, and timing through
the SRAMs on their typical-only views, so they are estimates.

## What is open

- Sign-off. No level gave SIGNOFF PASS in the release run, for the reasons above. The next
  steps are a `--record` run of each level, committing `runs/signoff.csv`, and a full run of
  the top on an unloaded machine.
- `gpf_top:ir` (`tool:`). The command feeds each partition's whole current into its M6 pin
  straps at one column through the partition's centre, and half of the reported drop lies in
  the partition's own strap there. The top's grid reads 1.09% and 1.17% at its landings, and
  `make check-ir-flat` stands in. `make check-ir` sums the lumped figure and fails.
- `gpf_top:drc:rule/M4.W.3` (`tool:`). The deck leaves the SRAMs inside the partitions' GDS
  empty at the top, so the partition grid's via landings on the tag SRAMs' M4 pins read as
  M4.W.3. `make check-drc-nested` finds all 275 on those pins, and the partition's own run
  passes.
- Surviving mutants: at the partition the data SRAM's functional address bit (believed
  equivalent, not proved), the busy flag and the status busy term (they shift pin timing by a
  cycle, which no stated figure fixes), and at the top the close pick bit and the BIST fail copy
  of bank 3 (runs/mutants.rst).
- The epoch release holds six cycles with one edge to spare on the path of a forced line
  (specification, Epoch release). A change to the partition's flag, the staging buffer or the
  media port must keep that margin, and an assertion checks it. Epochs closed after their
  last acknowledgement rank with other completions and have no stated bound.
- The cell count is about 45% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs three lanes side by side at fixed threads (14 in all): `signoff run --only
lock,design,bench,coverage,mutants` on the top; the partition's flow through global placement
with its layout checks, an equivalence proof and `signoff run --early`, and the project's own
checks on its netlist with the damaged inputs each must fail on; and the RTL lint, the unit
testbenches, the RTL reset checks, the partition's testbench and the top's early sign-off on its
synthesized netlist. On a clean clone of `89b97a4`, the last commit that changes code, it
passed in 834 s (13.9 minutes) on a lightly loaded machine. On a clean clone of `1eab41e`
beside the release run it took 1,540 s (25.7 minutes). The top's mutants set the length.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then
on the top, the bump check, flat timing and the checks that read the command's reports, and
beside them the project's own checks on the routed netlists (SLVT share, clock gating, scan
shift, reset from an unknown start, BIST through the TAP with its damaged case, idle power,
summed IR, the top's own IR nodes, the flat IR analysis with its damaged case, and the placing
of the top's DRC markers on the SRAM pins), and last the hand-off folder. It ran whole in
2 h 56 min for release 1.0.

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
