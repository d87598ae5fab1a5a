Setup repair after placement
============================

The first placement of the top (RTL at D = 8, 44,597 cells, partition view from a placed
partition without a clock tree) missed setup by 293 ps. Almost all of it sat on one kind of
path, the BIST select of the odd staging SRAM's wrapper:

::

   Startpoint: u_bist_top.g_stage[1].u_stage_mbist.running$_SDFFE_PP0P_
   Endpoint: u_drain_path.u_staging.g_sram[1].u_sram.u_macro
        2    2.277   25.075   19.183  103.942 ^ _048153_/Y (INVx2_ASAP7_75t_L)
        4    4.132   11.905   22.063  135.723 v rebuffer11349/Y (BUFx6f_ASAP7_75t_L)
      ...  (58 more buffers of about 20 ps each)
                     21.491    6.289 1384.225 v ...u_macro/wd_in[120] (fakeram7_64x256)
                                     -293.225   slack (VIOLATED)

The select drives about 265 multiplexers along the 47 um pin edge of the SRAM. The repair
inside timing-driven global placement had strung its buffers into one chain along that
edge. The other failing classes were shorter and came from the RTL:
``u_reg_port.core_addr -> u_regs.core_rdata`` (-143 ps, 22 levels of logic),
``u_epoch_ctrl.drain_ctx -> record_epoch`` (-31 ps, 27 levels) and
``u_epoch_ctrl.oldest_epoch -> u_barrier_log.barrier_index_q`` (-15 ps). We passed those to
the RTL's authors.

We added repair by timing after detailed placement, followed by a second legalization. It
took out 1,445 buffers, the chain among them, inserted 751 and resized 22,889 cells, and
every path then met.

========================= ================ ==================
Placement, SS, ideal      No repair        Repair after
clocks, flow mode                          placement
========================= ================ ==================
WNS                       -293.2 ps        +94.7 ps
TNS                       -12,319 ps       0
Worst hold (ideal)        +18.3 ps         +19.2 ps
Design area (utilization) not recorded     74,008 um2 (82%)
========================= ================ ==================

The same run with the bump straps centred on the bumps (the grid only) gave +98.8 ps. The
partition view came from a placement without a clock tree, so the partition's pins carry no
insertion delay yet, and hold is unchecked until the tree is built.
