Clock tree, hold and global route
=================================

The tree of core_clk is balanced against the insertion delay of the partition's timing
view (about 420 ps at SS), so the top's registers sit at about 595 ps at SS and 300 ps at
FF. The three SRAMs come off the clock before the tree is built and join the nearest
register leaf of their own, ungated clock afterwards. reg_clk and tck get trees of their
own (about 290 ps, under 1 ps of skew).

The first tree left 11,732 hold ends within the 10 ps margin, and the repair stopped at its
limit of 10,501 buffers. Three causes stood out:

::

   Startpoint: host_data[744] (input port clocked by core_clk)
   515.2  515.2   clock network delay (propagated)        <- reference register, early
   593.3  593.3   clock network delay (propagated)        <- capture register, late
          -64.9   slack (VIOLATED)
   [INFO RSZ-9972] Found 16846 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 21073 buffers in 17686 nets.
   The worst path runs from scan_in[12] to u_reg_port.held_addr\[2\]$_DFFE_PP_/SI, with slack -214.762.

* Port inputs. A budget counts from the early arrival of one register and the capture
  from the late arrival of another, through about 600 ps of tree that they do not share,
  so the 5% derates cost about 80 ps of hold at SS on every input. About 4,400 hold buffers
  at the west edge pay for it, and sign-off sees the same.
* Shift paths. Chains stitched by place join flops of different leaves. After the tree we
  re-stitch each chain's core_clk segment leaf by leaf with the same flops. Leaves behind a
  clock gate can spread over 100 um, and ordering those by leaf doubled the scan wiring
  (40,494 to 94,089 um) and the overflow, so only leaves within 20 um are kept together.
* The router's crosstalk cures buffered every net into or over a partition, which no limit
  asks for. They are turned off (tools/).

The flow's own mode also timed scan_in[12], which opens the chain with the register
port's flops, under the core-to-register-port bound (-214.8 ps). It now has a false path to
reg_clk in that mode only. With those fixed, the hold margin was the next cost. At 0 the
repair kept padding ends that already met (6,195 buffers for 220 ends at global route), so
the margin is -1 ps and the rest is left to the routed layout. The tree's wide rule on
every level crowded the middle of the spine with the roots of the staging slots' gated
trees, so half of the levels get it. M6 and M7 reach no cell pin and keep 15% back from
global routing instead of 25%.

=========================== ========= ========= ========= ========= =========
Run                          Hold ends Hold      Overflow  Overflow  Router
                             at CTS    buffers   first GR  after     markers
=========================== ========= ========= ========= ========= =========
First tree, margin 3 ps      7,129     10,559    3,217     13,619    not run
Crosstalk cures off,         1,954     9,362     15,045    14,702    not run
margin 0, chains by leaf
Chains by compact leaf       3,524     10,383    3,144     3,001     not run
Half the levels ruled,       3,524     15,060    1,810     903       not run
30% buffers
Margin -1 ps, M6 M7 15%      3,245     14,400    398       361       4
SRAMs off the partition      3,914     14,653    328       293       0
edges, partition's views
=========================== ========= ========= ========= ========= =========

The four markers of the fifth run were M4 spacing between the stacked staging SRAMs (and
the barrier log) and the partitions, whose abstracts cover their whole outline: the SRAMs
stood flush on the spine's edges. They now stand three M4 tracks off. The last run used
the partition flow's own routed views and its GDS. The 293 tracks that remain lie along
the spine's edges at x = 80 to 120 um, where the return wires of u_bank0 and u_bank2 meet
the crossbar's outputs, and at the south staging SRAM. Every one of those edges still had
free tracks, and the router finished with no marker, so we went on to the final stage.
