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
