# ragusa-gpf

The global persistent flush engine of a four-host CXL persistent-memory expander. It takes posted
64-byte writes from four 256-bit host ports, buffers them in four bank partitions of 128 lines each,
and writes them to one 256-bit media port in the order that each host's flush barriers demand. A host
that loses its link has its lines drained epoch by epoch while the other hosts keep writing. It is
built in ASAP7 at 850 MHz as a top level (`gpf_top`) and four instances of one hardened bank
partition (`gpf_bank`), with 31 SRAM macros, sixteen scan chains, March C- memory BIST and an
IEEE 1149.1 TAP.

![top, routed](runs/gpf_top/routed.png)

The routed top (run gpf_top/06_routed): the four bank partitions in two rows either side of the
spine, with the host ports at the west end, the crossbar and epoch controller at the centre, and
the staging SRAMs and media port at the east end.

## Targets

Figures come from the runs named in the table, on RTL that has not changed since commit
`6ea13c4`, except the mutant figures, which CI measured on commit `d0a3106`. The design is **not
signed off**: no level has a full `signoff` run with SIGNOFF PASS yet.

| target | limit | measured | run |
|---|---|---|---|
| host port line interval, no bank conflict | 2.0 cycles | 2.000 | bench `+test=burst` |
| BIST on all 31 macros, core cycles | 40,000 | 2,625 (RTL) | bench `+test=mbist` |
| setup at SS, bank | met | +83.2 ps routed, full sign-off | runs/gpf_bank/09 |
| hold at FF, bank | met | +14.7 ps routed, full sign-off | runs/gpf_bank/09 |
| setup at SS, top | met | +47.7 ps routed, `signoff --only slack,electrical` | runs/gpf_top/06 |
| hold at FF, top | met | +3.5 ps routed, same run | runs/gpf_top/06 |
| setup and hold, flat across both levels | met | +54.3 ps SS, +5.2 ps FF | runs/gpf_top/06 |
| SLVT cells | at most 25% | 0.00% of 180,045 (top and four banks, placed) | `make check-slvt-top` |
| flops behind clock gates | at least 92% | bank 99.97%, top 94.25% (placed) | `make check-gating-*` |
| scan chains | 16, lengths within 3% | 2,857 to 2,859 flops, 0.07% (placed) | `make check-scan-top` |
| static IR drop, bank, at the workload | 0.8% (share of 3% at 1.25 x) | VSS 0.870%, VDD below 0.8% | runs/gpf_bank/09 |
| static IR drop, top | 1.6% (share) | open: no sign-off IR run of the strap feed | signoff/pending |
| idle standard-cell power | at most 15% of peak | open: not measured yet | `make check-power` |
| mutants, all and control | 85% and 70% | 86.7% (26 of 30) and 75% (15 of 20) | CI |
| cells | about 113,000 | about 164,000 at synthesis (D = 4) | runs/sizing.rst |

The IR figures rest on the specification's typical SRAM powers and are estimates.

## What is closed and what is open

Closed: the specification and interface, the Murphi models, the RTL of every unit at four flush
domains per host, the self-checking testbench with its reference model (eleven runs, all passing
on the RTL), coverage and mutants, the constraints of every mode, both levels routed to GDS with
setup and hold met at sign-off and no router violations, flat timing across the levels, the CI
flow of the bank through global placement with equivalence, and the project's own checks listed
in `checks/`.

Open, each with its figure in `signoff/pending`:

- gate-level simulation at both levels, which fails because the RTL's assertions fire from the
  random start state before the reset synchronizers act;
- static IR drop of the bank on VSS at the tag SRAMs, and of the top with the bumps fed along
  their straps;
- full `signoff` runs of the top in every mode, the idle power and summed IR checks, and the
  RTL freeze;
- four surviving mutants (a March C- element compare, a crossbar set register bit, a BIST write
  select and a close-pick request bit), which need better tests;
- the cell count, which is about 45% above the requirements' estimate (runs/sizing.rst).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the RTL lint, the unit testbenches, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench` on the partition, synthesis and the flow of the partition
through global placement with its layout checks and an equivalence proof against the RTL, the
floorplan and scan targets, the project's own checks with the damaged inputs each must fail on, and
`signoff run --early` on the partition's placed DEF and the top's synthesized netlist. It takes
about 26 minutes on a clean clone with 15 cores, over the 20 minutes aimed at, and the mutants take
about 14 of them.

Other targets: `make bench` (the testbench in Verilator), `make unit`, `make model` (the Murphi
models, outside CI), `make bank-gds`, `make top-place`, `make floorplan-check-top`.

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
