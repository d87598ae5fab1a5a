First synthesis and the choice of flush domains
===============================================

The first synthesis of each level fixes the number of flush domains per host (D, ``DOMAINS_PER_HOST``).
The requirements plan about 113,000 placed cells, 24,000 in each bank partition and 17,000 at the top, and
accept D from 4 to 16.

Both levels were synthesized at the slow corner with RVT and LVT cells and a 1,176 ps clock, registers kept
by name and polarity, the top with the bank as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - D
     - cells
     - registers
     - cell area (um2, macros included)
   * - gpf_bank
     - 8
     - 31,314
     - 7,367
     - 7,759
   * - gpf_bank
     - 4
     - 30,941
     - 7,286
     - 7,698
   * - gpf_top
     - 8
     - 44,597
     - 17,125
     - 11,541

At D = 8 the design comes to about 170,000 cells (four banks and the top), against the 113,000 planned.
D moves little of it: a quarter of the bank's state is per context, and the live epochs per context (E)
double when D halves, so the flag counters per context and epoch keep their size. The bank loses 373 cells
from D = 8 to D = 4.

We set D = 4, the smallest accepted value, because it comes nearest the planned total. No function was cut
and nothing was added to reach a size.

Where the cells go:

- Every register comes with an inverter. The kit's scan flop (SDFH) has only an inverted output, and
  synthesis keeps each register's polarity so that the RTL and equivalence checks can pair registers, so
  each of about 46,000 registers adds one INVx1 (about 7,500 at the top and 7,400 in each bank).
- The staging buffer's per-slot address, byte enables, context and state take 9,318 registers at the top,
  where the plan expected about 7,500.
- Each bank's four input line slots (the credits that let a bank take a line every two cycles with the
  lookup's latency) take 2,892 registers, the line state 2,062, the flag counters 1,104 and the return
  buffer 672.

The placed counts of both levels at D = 4 are in the run table.

Release 1.1: registers that store their complement
--------------------------------------------------

From release 1.1 synthesis may store the complement of a register's value (specification,
Synthesis), which the bank record gpf_bank/11_complement_registers gives in full. Both
releases were counted the same way by ``make report-inverters`` (``checks/inverters.py``,
cells without taps, fill and macros, area from the kit's LEF), release 1.0 on a rebuild of
``d42a0ac`` on the same machine.

=================== ========== ========== ========== ========== ========== ==========
Figure              bank 1.0   bank 1.1   top 1.0    top 1.1    all 1.0    all 1.1
=================== ========== ========== ========== ========== ========== ==========
Cells, synthesis    30,850     26,600     40,770     38,903     164,170    145,303
Cells, placed       33,026     29,186     47,580     46,005     179,684    162,749
Cells, routed       35,923     33,194     63,467     62,284     207,159    195,060
INVx1, synthesis    7,075      5,341      7,273      5,438      35,573     26,802
INVx1, placed       6,983      5,710      3,552      1,036      31,484     23,876
INVx1, routed       6,906      5,586      3,654      1,198      31,278     23,542
Inverters, routed   7,505      6,043      9,015      6,316      39,035     30,488
Area, synthesis     4,343.2    4,122.8    7,331.2    7,219.7    24,704.0   23,710.9
Area, routed        5,377.8    5,265.5    10,580.7   10,494.8   32,091.9   31,556.8
=================== ========== ========== ========== ========== ========== ==========

Areas are in um². "All" counts four partitions and the top. The registers are the same in
both releases (7,318 in each bank, 16,614 at the top, and 17 lockup latches at the top once
placed), and 20,153 of the 45,886 store the complement in release 1.1. At the top, repair
sizes most INVx1 up once placed, so the top's INVx1 figure after placement says little, and
the count of all inverters is the one to compare. The release 1.1 figures are those of its
release run (runs/gpf_top/12_release_1_1.rst).

The aim was to remove most of the inverters. At synthesis 8,771 of 35,573 INVx1 went (25%),
and once routed 8,547 of 39,035 inverters (22%). The engine comes to 195,060 routed cells,
against the 113,000 planned and 207,159 in release 1.0, and 145,303 at synthesis.

What remains, by what drives each inverter in the routed netlists:

================================================= ======== ========
Inverters, routed, release 1.1                    bank     top
================================================= ======== ========
register, read by its own next-state logic        3,236    1,025
register, read in both polarities                 441      1,545
register that keeps its polarity                  1        102
register, read only through inverters             1        7
inside logic, driven by a gate                    1,726    2,910
behind another inverter                           509      658
behind a macro, a partition or a port             129      69
================================================= ======== ========

Synthesis picks the polarity register by register against all of its readers, and more
than half of the bank's remaining inverters sit between a register and its own next-state
logic (the flag counters, the line state and its set order). Whether a
different choice could remove them was not tried. At the top, the inverters went down by
2,699 once routed, while the buffers went up by 1,599 (18,414 to 20,013): registers that now
drive the crossbar's and host ports' long wires from QN get a buffer where the inverter used
to drive them. The top's routed cell area fell by 86 um² (0.8%) and the partition's by
112 um² (2.1%).

Release 1.2: the top keeps its registers' value
-----------------------------------------------

Release 1.2 synthesizes the top with every register at its own value and the partition as
in release 1.1 (runs/gpf_top/13_register_policy.rst). Counted by ``make report-inverters``
on the release 1.2 build:

=================== ========== ========== ========== ==========
Figure              bank 1.2   top 1.2    all 1.2    all 1.1
=================== ========== ========== ========== ==========
Cells, synthesis    26,600     40,780     147,180    145,303
Cells, placed       29,188     47,932     164,684    162,749
Cells, routed       33,065     64,048     196,308    195,060
INVx1, synthesis    5,341      7,293      28,657     26,802
INVx1, routed       5,527      1,577      23,685     23,542
Inverters, routed   6,002      8,676      32,684     30,488
Area, synthesis     4,122.8    7,330.5    23,821.7   23,710.9
Area, routed        5,273.8    10,487.2   31,582.4   31,556.8
=================== ========== ========== ========== ==========

The top's routed cell area came out 0.1% below release 1.1's, although the top now has 2,360
more inverters once routed. The engine has 0.6% more routed cells and 0.1% more routed cell
area than in release 1.1.

Correction
----------

The complement counts above come from a count that read the register record's
output polarity the wrong way round (runs/gpf_top/13_register_policy.rst). They
are the registers that kept their own value. In release 1.1, 3,421 of each
bank's 7,318 registers and 12,049 of the top's 16,614 store the complement,
25,733 of the 45,886 in all.
