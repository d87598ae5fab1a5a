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

Release 1.0 is commit `fea7dc8`. Its figures come from one `make signoff` run whole from a fresh
clone of that commit with an empty build folder, in 1 h 51 min (run B of
runs/gpf_top/10_release_signoff.rst), unless the table names another run. Later commits change
only documents and run records. The RTL was refrozen at `375c676` and has changed by assertions
only since `6ea13c4`, so the netlists are those of the frozen logic.

**The partition `gpf_bank` is signed off: SIGNOFF PASS, 29 checks.** The top ends SIGNOFF OPEN
with 28 checks passed and two rows of `signoff/pending` open, `ir` and `drc`, both faults of
the command (`tool:` rows), whose stand-ins pass. The top is therefore not signed off. The
project's own checks pass but the summed IR check, which adds the command's lumped partition
node and stays listed.

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| epoch release, acknowledgement to every bank | 6 cycles | 6 in every run, worst of 652 epochs in `+test=barriers` | bench, `release_cycles` |
| BIST on all 31 macros through the TAP, core cycles | 40,000 | 2,625, every macro passed (routed netlists) | release run, `make check-mbist` |
| setup at SS, bank | met | +86.0 ps | release run |
| hold at FF, bank | met | +13.5 ps | release run |
| setup at SS, top | met | +58.6 ps, every mode | release run |
| hold at FF, top | met | +6.7 ps, every mode | release run |
| setup and hold, flat across both levels | met | +49.7 ps at SS, +5.8 ps at FF | release run, `make top-flat-timing` |
| SLVT cells | at most 25% | 0.00% of 207,159 (routed, both levels) | release run |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (routed) | release run |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07% | release run |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VDD 0.42%, VSS 0.77% | release run |
| static IR drop, top | 1.6% (share) | 2.34% at the command's lumped partition node; the top's own nodes 0.891% VDD, 0.894% VSS | release run, `tool:` row, `make check-ir-top` |
| static IR drop, both levels in one flat analysis, 1.25 x | 3% | 2.566% VDD, 2.249% VSS | release run, `make check-ir-flat` |
| static IR drop, sign-off figures summed, 1.25 x | 3% | 3.457% VDD (lumped node), 2.914% VSS | `make check-ir`, in `signoff/pending` |
| DRC, top | no rule beyond a stock block's | 275 markers of M4.W.3, all on the partitions' SRAM supply pins | release run, `make check-drc-nested`, `tool:` row |
| idle standard-cell power | at most 15% of peak | 4.04% (estimate) | release run, `make check-power` |
| mutants caught, all and control, top | 85% and 70% | 30 of 30 (100%), 17 of 20 (85%); the three survivors are proved equivalent (runs/mutants.rst) | release run |
| mutants caught, all and control, bank | 85% and 70% | 29 of 30 (96.7%), 19 of 20 (95%); the two survivors are proved equivalent (runs/mutants.rst) | release run |
| outline | 94,850 um2 top, 15,460 um2 bank (locked) | 94,849 and 15,459 um2 | release run |
| cells | about 113,000 | about 164,000 at synthesis (D = 4) | runs/sizing.rst |

The IR and power figures rest on the specification's typical SRAM powers, and timing through
the SRAMs on their typical-only views, so they are estimates.

The release holds both levels' RTL, testbench, constraints, flow scripts and sign-off
configurations, and `make handoff` writes the GDS of both levels (the top's with its four
partitions), netlists, abstracts, Liberty, SPEF, SDC, timing and IR reports, and the BIST and
scan results with a manifest (doc/integration.rst).

## What is open

- `gpf_top:ir` (`tool:`). The command feeds each partition's whole current into its M6 pin
  straps at one column through the partition's centre, and half of the reported drop lies in
  the partition's own strap there. The top's grid reads 1.09% and 1.17% at its landings
  (runs/gpf_top/09_release_run.rst), and `make check-ir-flat` stands in. `make check-ir` sums
  the lumped figure and fails.
- `gpf_top:drc:rule/M4.W.3` (`tool:`). The deck leaves the SRAMs inside the partitions' GDS
  empty at the top, so the partition grid's via landings on the tag SRAMs' M4 pins read as
  M4.W.3. `make check-drc-nested` finds all 275 on those pins, and the partition's own run
  passes. A draw of other windows (`--seed 2`) found none.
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
- The cell count is about 45% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs three lanes side by side at fixed threads (14 in all): `signoff run --only
lock,design,bench,coverage,mutants` on the top; the partition's flow through global placement
with its layout checks, an equivalence proof and `signoff run --early`, and the project's own
checks on its netlist with the damaged inputs each must fail on; and the RTL lint, the unit
testbenches, the RTL reset checks, the partition's testbench and the top's early sign-off on its
synthesized netlist. On a clean clone of `fea7dc8`, the last commit that changes code or tests,
it passed in 987 s (16.5 minutes) beside a `make signoff` run on the same machine. The top's
mutants set the length.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then
on the top, the bump check, flat timing and the checks that read the command's reports, and
beside them the project's own checks on the routed netlists (SLVT share, clock gating, scan
shift, reset from an unknown start, BIST through the TAP with its damaged case, idle power,
summed IR, the top's own IR nodes, the flat IR analysis with its damaged case, and the placing
of the top's DRC markers on the SRAM pins), and last the hand-off folder. It ran whole in
1 h 51 min for release 1.0.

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
