# ragusa-gpf

The global persistent flush engine of a four-host CXL persistent-memory expander. It takes posted
64-byte writes from four 256-bit host ports, buffers them in four bank partitions of 128 lines each,
and writes them to one 256-bit media port in the order that each host's flush barriers demand. A host
that loses its link has its lines drained epoch by epoch while the other hosts keep writing. It is
built in ASAP7 at 850 MHz as a top level (`gpf_top`) and four instances of one hardened bank
partition (`gpf_bank`), with 31 SRAM macros, sixteen scan chains, March C- memory BIST and an
IEEE 1149.1 TAP.

![top, routed](runs/gpf_top/routed.png)

The routed top (run 09 of runs/gpf_top/08_sram_clock_buffers): the four bank partitions in two rows either side
of the spine, with the host ports at the west end, the crossbar and epoch controller at the
centre, and the staging SRAMs and media port at the east end.

## Targets

Figures come from the runs named in the table, on RTL frozen at commit `6ea13c4` and the
testbench of commit `80dfd4b`, with the layout scripts of commit `557f202`. The partition is
**signed off** (SIGNOFF PASS, run gpf_bank/10). The top is **not signed off**. Its full run 09
ends SIGNOFF OPEN: 27 checks pass, and the two that do not, IR and DRC, stand in
`signoff/pending` as faults of the command (below), each with a check of our own in its place
(runs/gpf_top/08).

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| BIST on all 31 macros through the TAP, core cycles | 40,000 | 2,625, every macro passed (routed netlists) | `make check-mbist` |
| setup at SS, bank | met | +86.0 ps, full sign-off | runs/gpf_bank/10 |
| hold at FF, bank | met | +13.5 ps, full sign-off | runs/gpf_bank/10 |
| setup at SS, top | met | +60.7 ps, every mode | runs/gpf_top/08, run 09 |
| hold at FF, top | met | +1.7 ps, every mode | runs/gpf_top/08, run 09 |
| clock slew at TT, top | 60 ps | 34.1 ps | runs/gpf_top/08, run 09 |
| setup and hold, flat across both levels | met | +49.8 ps SS, +2.6 ps FF | runs/gpf_top/08, run 09 |
| SLVT cells | at most 25% | 0.00% of 204,623 (routed, both levels) | `make check-slvt-top` |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (routed) | `make check-gating-*` |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07%, one lockup latch each (routed) | `make check-scan-top` |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VDD 0.422%, VSS 0.766% | runs/gpf_bank/10 |
| static IR drop, top | 1.6% (share) | 2.34% on VDD at the command's lumped partition nodes; the top's own nodes 0.89% on each rail | runs/gpf_top/08, run 09 |
| static IR drop, both levels in one flat analysis, 1.25 x | 3% | 2.566% VDD, 2.249% VSS | `make check-ir-flat` |
| static IR drop, sign-off figures of the levels summed, 1.25 x | 3% | 3.457% VDD (lumped node), 2.914% VSS | `make check-ir`, in `signoff/pending` |
| DRC, top | no rule beyond a stock block's | 275 markers of M4.W.3, all on the partitions' SRAM supply pins | `make check-drc-nested` |
| idle standard-cell power | at most 15% of peak | 4.04% (2.49 of 61.70 mW, routed netlists, estimate) | `make check-power` |
| mutants, all and control, top | 85% and 70% | 86.7% (26 of 30) and 80% (16 of 20) | runs/gpf_top/08, run 09 |
| mutants, all and control, bank | 85% and 70% | 93.3% (28 of 30) and 85% (17 of 20) | runs/gpf_bank/10 |
| cells | about 113,000 | about 164,000 at synthesis (D = 4) | runs/sizing.rst |

The IR and power figures rest on the specification's typical SRAM powers and are estimates.

## What is closed and what is open

Closed: the specification and interface, the Murphi models, the RTL of every unit at four flush
domains per host (frozen), the self-checking testbench with its reference model, coverage and
mutants, the constraints of every mode, both levels routed to GDS, the partition's full
sign-off (SIGNOFF PASS), the top's full sign-off in every mode and corner with its figures in
`runs/signoff.csv` (SIGNOFF OPEN on the two faults of the command below), flat timing across
the levels, the hand-off views, the CI flow of the
bank through global placement with equivalence, and the project's own checks listed in
`checks/`.

Open:

- the top's static IR drop. The sign-off lumps each partition's whole current into one node at
  the partition's centre, which reads 2.34% on VDD against 1.6%. We list it as a fault of the
  command (`tool:` in `signoff/pending`). In its place, `make check-ir-top` judges the top's
  other nodes, and `make check-ir-flat` solves the top's grid and the four partitions' grids
  together from the bumps, with every cell's own current: 2.566% on VDD and 2.249% on VSS at
  1.25 times the power. The summed check of the levels' sign-off figures (`make check-ir`)
  fails on the lumped figure;
- the top's DRC. The deck draws a black box as its LEF pins only where the top's own DEF places
  it, so the SRAMs inside the partitions' GDS are empty at the top, and the partition grid's
  via landings on the tag SRAMs' M4 supply bars read as M4.W.3 (275 markers). The partition's
  own run, which draws those pins, passes. We list it as a fault of the command, and
  `make check-drc-nested` finds every marker on an SRAM pin;
- a whole `make signoff` from a clean checkout. Its build steps, run in a fresh clone, gave the
  same netlists, routed DEF and partition views byte for byte (the GDS files differ only in
  their dates), and its sign-off runs and checks were run one by one on the working build;
- the die outline, which the specification gives, is not yet among the locked limits;
- survivors among the mutants above the bars (runs/gpf_bank/10 lists the partition's), and
  the release after an early acknowledgement, which has no fixed bound (specification, Epoch
  release);
- the cell count, which is about 45% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the RTL lint, the unit testbenches, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench` on the partition, synthesis and the flow of the partition
through global placement with its layout checks and an equivalence proof against the RTL, the
floorplan and scan targets, the project's own checks with the damaged inputs each must fail on, and
`signoff run --early` on the partition's placed DEF and the top's synthesized netlist. On a clean
clone with 15 cores it took 26 minutes on an idle machine and 34 to 42 minutes beside a sign-off run of
the top, over the 20 minutes aimed at. The mutants take 14 to 20 of them.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the partition and then
on the top, flat timing, the hand-off views and the project's own checks on the routed netlists
(SLVT share, clock gating, scan shift, reset from an unknown start, BIST through the TAP with its
damaged case, idle power, summed IR, the top's own IR nodes, the flat IR analysis with its
damaged case, and the placing of the top's DRC markers on the SRAM pins). It runs for about
three hours and has not yet been run whole from a clean checkout: its steps were run one by one
for the figures above.

`make handoff` writes each level's GDS, abstract, Liberty by corner, routed netlist, SPEF and
the SDC of each mode into `build/handoff/`. Other targets: `make bench` (the testbench in
Verilator), `make unit`, `make model` (the Murphi models, outside CI), `make bank-gds`,
`make top-gds`, `make top-flat-timing`, `make check-mbist`, `make check-power`.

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
