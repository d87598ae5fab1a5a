include = "signoff/gpf_top.limits.toml"
design = "build/eco/src/design.json"

# Every time-out of the command is doubled. The audit of the functional mode at SS ran past
# its 60 minutes when the partition's run shared the machine.
patience = 2

# The partition's views come from the partition's own flow. Another folder can be named
# with -D bank_views=FOLDER.
[vars]
bank_views = "build/gpf_bank/views"

# Release 1.3 is release 1.2's routed top with the drain time-out added by the ECO stage
# (make top-eco). Its design description, RTL and testbench are the patched copies that
# make eco-src writes under build/eco/src.
[files]
synth = "build/eco/synth/gpf_top.v"
def = "build/gpf_top/flow/results/asap7/gpf_top/eco/6_final.def"
gds = "build/gpf_top/flow/results/asap7/gpf_top/eco/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.2's routed top as make rebuilds it. Pins, their order, the
# outline, the place of every start cell and the clock tree stay as they were, except for
# the cells listed below, which flow/gpf_top/eco_frozen.py writes from the two final DEFs
# (make eco-frozen-list) and make eco-frozen-check compares with them.
[frozen]
start = "build/gpf_top/flow/results/asap7/gpf_top/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 adds the drain time-out to release 1.2's routed top: new flops and clock gates of the register file and of the register port's write data hang on the core and register clock trees, gates of the old read data and error cones and old scan links are removed once they drive nothing, and fillers and decaps give way to the new cells and are placed again"
except = [
  # gates of the old read data and error cones and of old scan links, left without a load (379)
  "_54312_",
  "_59203_",
  "_59204_",
  "_59205_",
  "_59206_",
  "_59207_",
  "_59208_",
  "_59209_",
  "_59210_",
  "_59211_",
  "_59212_",
  "_59213_",
  "_59214_",
  "_59215_",
  "_59216_",
  "_59217_",
  "_59218_",
  "_59219_",
  "_59220_",
  "_59221_",
  "_59222_",
  "_59223_",
  "_59224_",
  "_59225_",
  "_59226_",
  "_59227_",
  "_59228_",
  "_59229_",
  "_59230_",
  "_59231_",
  "_59234_",
  "_59235_",
  "_59236_",
  "_59239_",
  "_59240_",
  "_59241_",
  "_59245_",
  "_59250_",
  "_59273_",
  "_59274_",
  "_59275_",
  "_59276_",
  "_59277_",
  "_59278_",
  "_59279_",
  "_59280_",
  "_59281_",
  "_59282_",
  "_59283_",
  "_59284_",
  "_59285_",
  "_59286_",
  "_59287_",
  "_59288_",
  "_59289_",
  "_59290_",
  "_59291_",
  "_59292_",
  "_59293_",
  "_59294_",
  "_59295_",
  "_59296_",
  "_59297_",
  "_59298_",
  "_59299_",
  "_59300_",
  "_59301_",
  "_59302_",
  "_59303_",
  "_59304_",
  "_59305_",
  "_59306_",
  "_59309_",
  "_59319_",
  "_59320_",
  "_59321_",
  "_59322_",
  "_59323_",
  "_59324_",
  "_59325_",
  "_59328_",
  "_59339_",
  "_59340_",
  "_59341_",
  "_59342_",
  "_59343_",
  "_59344_",
  "_59345_",
  "_59346_",
  "_59347_",
  "_59348_",
  "_59349_",
  "_59350_",
  "_59351_",
  "_59352_",
  "_59353_",
  "_59363_",
  "_59364_",
  "_59365_",
  "_59368_",
  "_59369_",
  "_59370_",
  "_59371_",
  "_59372_",
  "_59375_",
  "_59385_",
  "_59386_",
  "_59387_",
  "_59388_",
  "_59391_",
  "_59402_",
  "_59403_",
  "_59404_",
  "_59405_",
  "_59406_",
  "_59409_",
  "_59414_",
  "_59415_",
  "_59416_",
  "_59417_",
  "_59418_",
  "_59419_",
  "_59420_",
  "_59421_",
  "_59424_",
  "_59428_",
  "_59429_",
  "_59430_",
  "_59434_",
  "_59435_",
  "_59439_",
  "_59441_",
  "_59443_",
  "_59444_",
  "_59445_",
  "_59446_",
  "_59451_",
  "_59452_",
  "_59453_",
  "_59454_",
  "_59458_",
  "_59459_",
  "_59460_",
  "_59461_",
  "_59462_",
  "_59463_",
  "_59464_",
  "_59465_",
  "_59466_",
  "_59467_",
  "_59470_",
  "_59471_",
  "_59473_",
  "_59474_",
  "_59475_",
  "_59476_",
  "_59477_",
  "_59478_",
  "_59480_",
  "_59481_",
  "_59482_",
  "_59484_",
  "_59485_",
  "_59486_",
  "_59487_",
  "_59488_",
  "_59490_",
  "_59491_",
  "_59492_",
  "_59493_",
  "_59498_",
  "_59499_",
  "_59500_",
  "_59503_",
  "_59504_",
  "_59506_",
  "_59507_",
  "_59508_",
  "_59511_",
  "_59512_",
  "_59515_",
  "_59517_",
  "_59518_",
  "_59521_",
  "_59522_",
  "_59523_",
  "_59525_",
  "_59527_",
  "_59528_",
  "_59532_",
  "_59533_",
  "_59534_",
  "_59536_",
  "_59538_",
  "_59539_",
  "_59542_",
  "_59543_",
  "_59544_",
  "_59545_",
  "_59546_",
  "_59547_",
  "_59548_",
  "_59549_",
  "_59550_",
  "_59553_",
  "_59554_",
  "_59555_",
  "_59558_",
  "_59561_",
  "_59562_",
  "_59563_",
  "_59567_",
  "_59571_",
  "_59574_",
  "_59578_",
  "_59579_",
  "_59580_",
  "_59581_",
  "_59585_",
  "_59589_",
  "_59590_",
  "_59591_",
  "_59594_",
  "_59596_",
  "_59597_",
  "_59598_",
  "_59599_",
  "_59600_",
  "_59601_",
  "_59602_",
  "_59603_",
  "_59604_",
  "_59605_",
  "_59606_",
  "_59607_",
  "_59608_",
  "_59609_",
  "_59610_",
  "_59611_",
  "_59612_",
  "_59613_",
  "_59614_",
  "_59615_",
  "_59616_",
  "_59617_",
  "_59618_",
  "_59619_",
  "_59620_",
  "_59621_",
  "_59622_",
  "_59623_",
  "_59624_",
  "_59625_",
  "_59626_",
  "_59627_",
  "_59628_",
  "_59629_",
  "_59630_",
  "_59631_",
  "_59634_",
  "_59635_",
  "_59638_",
  "_59639_",
  "_59644_",
  "_59645_",
  "_59647_",
  "_59650_",
  "_59653_",
  "_59654_",
  "_59659_",
  "_59660_",
  "_59665_",
  "_59666_",
  "_59670_",
  "_59671_",
  "_59672_",
  "_59675_",
  "_59676_",
  "_59679_",
  "_59683_",
  "_59684_",
  "_59687_",
  "_59691_",
  "_59694_",
  "_59696_",
  "_59697_",
  "_59698_",
  "_59701_",
  "_59704_",
  "_59706_",
  "_59709_",
  "_59710_",
  "_59713_",
  "_59717_",
  "_59718_",
  "_59719_",
  "_59720_",
  "_59721_",
  "_59722_",
  "_59723_",
  "_59724_",
  "_59725_",
  "_59726_",
  "_59727_",
  "_59728_",
  "_59729_",
  "_59730_",
  "_59732_",
  "_59733_",
  "_59734_",
  "_59736_",
  "_59737_",
  "_59738_",
  "_59740_",
  "_59741_",
  "_59742_",
  "_59744_",
  "_59745_",
  "_59746_",
  "_59748_",
  "_59749_",
  "_59751_",
  "_59752_",
  "_59753_",
  "_59755_",
  "_59756_",
  "_59757_",
  "_59759_",
  "_59760_",
  "_59761_",
  "_59763_",
  "_59764_",
  "_59766_",
  "_59767_",
  "_59769_",
  "_59770_",
  "_59772_",
  "_59773_",
  "_59774_",
  "_59776_",
  "_59777_",
  "_59779_",
  "_59780_",
  "_66624_",
  "_66625_",
  "eco_hold22786",
  "eco_hold24059",
  "eco_hold24860",
  "eco_hold24926",
  "hold17660",
  "hold18199",
  "hold19166",
  "hold21620",
  "rebuffer8465",
  "remap10251",
  "remap10289",
  "remap10290",
  "remap10322",
  "remap10323",
  "remap10341",
  "remap10342",
  "remap10343",
  "remap10344",
  "remap10385",
  "remap10406",
  "remap10428",
  "remap10429",
  "remap10430",
  "remap10442",
  "remap10463",
  "remap10466",
  "remap10486",
  "remap10487",
  "remap10508",
  "remap10509",
  "remap10624",
  "remap10634",
  "remap10638",
  "remap10639",
  # flops and clock gates of the drain time-out, and the register port's write data bits 8 to 23 (165)
  "u_reg_port.core_wdata[10]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[11]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[12]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[13]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[14]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[15]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[16]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[17]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[18]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[19]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[20]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[21]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[22]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[23]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[8]$_SDFFE_PP0P_",
  "u_reg_port.core_wdata[9]$_SDFFE_PP0P_",
  "u_reg_port.held_wdata[10]$_DFFE_PP_",
  "u_reg_port.held_wdata[11]$_DFFE_PP_",
  "u_reg_port.held_wdata[12]$_DFFE_PP_",
  "u_reg_port.held_wdata[13]$_DFFE_PP_",
  "u_reg_port.held_wdata[14]$_DFFE_PP_",
  "u_reg_port.held_wdata[15]$_DFFE_PP_",
  "u_reg_port.held_wdata[16]$_DFFE_PP_",
  "u_reg_port.held_wdata[17]$_DFFE_PP_",
  "u_reg_port.held_wdata[18]$_DFFE_PP_",
  "u_reg_port.held_wdata[19]$_DFFE_PP_",
  "u_reg_port.held_wdata[20]$_DFFE_PP_",
  "u_reg_port.held_wdata[21]$_DFFE_PP_",
  "u_reg_port.held_wdata[22]$_DFFE_PP_",
  "u_reg_port.held_wdata[23]$_DFFE_PP_",
  "u_reg_port.held_wdata[8]$_DFFE_PP_",
  "u_reg_port.held_wdata[9]$_DFFE_PP_",
  "u_regs.drain_limit[0]$_SDFF_PP0_",
  "u_regs.drain_limit[10]$_SDFF_PP0_",
  "u_regs.drain_limit[11]$_SDFF_PP0_",
  "u_regs.drain_limit[12]$_SDFF_PP0_",
  "u_regs.drain_limit[13]$_SDFF_PP0_",
  "u_regs.drain_limit[14]$_SDFF_PP0_",
  "u_regs.drain_limit[15]$_SDFF_PP0_",
  "u_regs.drain_limit[16]$_SDFF_PP0_",
  "u_regs.drain_limit[17]$_SDFF_PP0_",
  "u_regs.drain_limit[18]$_SDFF_PP0_",
  "u_regs.drain_limit[19]$_SDFF_PP0_",
  "u_regs.drain_limit[1]$_SDFF_PP0_",
  "u_regs.drain_limit[20]$_SDFF_PP0_",
  "u_regs.drain_limit[21]$_SDFF_PP0_",
  "u_regs.drain_limit[22]$_SDFF_PP0_",
  "u_regs.drain_limit[23]$_SDFF_PP0_",
  "u_regs.drain_limit[2]$_SDFF_PP0_",
  "u_regs.drain_limit[3]$_SDFF_PP0_",
  "u_regs.drain_limit[4]$_SDFF_PP0_",
  "u_regs.drain_limit[5]$_SDFF_PP0_",
  "u_regs.drain_limit[6]$_SDFF_PP0_",
  "u_regs.drain_limit[7]$_SDFF_PP0_",
  "u_regs.drain_limit[8]$_SDFF_PP0_",
  "u_regs.drain_limit[9]$_SDFF_PP0_",
  "u_regs.drain_overrun[0]$_SDFF_PP0_",
  "u_regs.drain_overrun[1]$_SDFF_PP0_",
  "u_regs.drain_overrun[2]$_SDFF_PP0_",
  "u_regs.drain_overrun[3]$_SDFF_PP0_",
  "u_regs.g_drain[0].count[0]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[10]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[11]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[12]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[13]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[14]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[15]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[16]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[17]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[18]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[19]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[1]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[20]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[21]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[22]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[23]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[2]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[3]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[4]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[5]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[6]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[7]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[8]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].count[9]$_SDFFE_PP0P_",
  "u_regs.g_drain[0].drain_ended$_SDFF_PP0_",
  "u_regs.g_drain[0].u_count_gate.u_icg",
  "u_regs.g_drain[1].count[0]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[10]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[11]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[12]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[13]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[14]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[15]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[16]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[17]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[18]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[19]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[1]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[20]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[21]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[22]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[23]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[2]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[3]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[4]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[5]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[6]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[7]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[8]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].count[9]$_SDFFE_PP0P_",
  "u_regs.g_drain[1].drain_ended$_SDFF_PP0_",
  "u_regs.g_drain[1].u_count_gate.u_icg",
  "u_regs.g_drain[2].count[0]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[10]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[11]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[12]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[13]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[14]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[15]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[16]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[17]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[18]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[19]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[1]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[20]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[21]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[22]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[23]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[2]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[3]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[4]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[5]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[6]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[7]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[8]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].count[9]$_SDFFE_PP0P_",
  "u_regs.g_drain[2].drain_ended$_SDFF_PP0_",
  "u_regs.g_drain[2].u_count_gate.u_icg",
  "u_regs.g_drain[3].count[0]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[10]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[11]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[12]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[13]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[14]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[15]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[16]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[17]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[18]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[19]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[1]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[20]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[21]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[22]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[23]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[2]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[3]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[4]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[5]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[6]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[7]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[8]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].count[9]$_SDFFE_PP0P_",
  "u_regs.g_drain[3].drain_ended$_SDFF_PP0_",
  "u_regs.g_drain[3].u_count_gate.u_icg",
  "u_regs.u_limit_gate.u_icg",
  # clock buffers between the new clock gates and their flops (5)
  "eco_clock_buffer_0",
  "eco_clock_buffer_1",
  "eco_clock_buffer_2",
  "eco_clock_buffer_3",
  "eco_clock_buffer_4",
]

# ECO GOALS
# The patch synthesizes to 1,802 cells: 165 new registers and clock gates and 1,637 gates of
# the cones that feed them and the 33 changed registers. Repair, the scan enable twins, the
# port buffers of the new write data inputs and the hold cells of the new scan links may add
# a quarter more. Each added cell drives one new net and changes at most one more, as a
# boundary or a neighbour's net. Every removed cell is listed above, and no start cell moves.

[[goal]]
figure = "cells_added"
max = 2252

[[goal]]
figure = "cells_removed"
max = 379

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4504

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpf_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gpf_top_mbist.sdc"]

# SHIFT PORT BUDGETS
# In shift the tester takes half of each 10 ns cycle at every port but the TAP's. In func
# and mbist the scan ports are bounded to one core cycle and carry no budget.

[[timing.port]]
name = ["host_*", "media_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS

[[macro]]
name = "gpf_bank"
lef = "$bank_views/gpf_bank.lef"
gds = "build/gpf_bank/flow/results/asap7/gpf_bank/base/6_final.gds"
lib = { slow = "$bank_views/gpf_bank_SS.lib", typical = "$bank_views/gpf_bank_TT.lib", fast = "$bank_views/gpf_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "gpf_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins after the floorplan and stitches a top segment and a lockup latch ahead of each partition chain after the first placement; a partition's scan inputs then come from the lockup latches in place of the top's scan inputs, and with scan_en at 0 the partition reads them nowhere"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the top's clock tree to a partition's, or from the reg_clk tree to the core_clk tree"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map takes write data above bit 23 (the widest field written is the 24-bit DRAIN_LIMIT); the port keeps the register interface's 32 bits"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "outside pins asserted at any time, each taken through two plain flops of its own domain, which synchronize both edges"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own reset clears its flops at once, as IEEE 1149.1 asks, and releases them into Test-Logic-Reset, which holds while TMS is high, so a release near a tck edge changes no flop; it resets the BIST status synchronizer, which the TAP reads only in a later DR scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "register port request level, reg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level*"]
reason = "register port acknowledge level, core_clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_*"]
reason = "request fields, loaded a reg_clk cycle before the request level rises and held while it is high; the core copies them only once the synchronized level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.response_*"]
reason = "the core's answer, held from the response until the next request; reg_clk takes it only once the synchronized acknowledge level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_level*"]
reason = "BIST start level of the TAP's data register, tck to core_clk; the core acts on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_top.macro_done*", "u_bist_top.bist_running*", "u_bist_top.refused*"]
reason = "BIST status flags, core_clk to tck, each monotonic between two starts"

[[crossing]]
scheme = "qualified"
from = ["u_bist_top.macro_fail*"]
reason = "fail bits, written only in the cycle that sets their done bit and read in tck only behind the synchronized done bit"

# POWER
# Bumps every 50 um from 25 um in, VDD where column and row have an even sum. Each bump is
# taken as a pad 16 um across that lands on every M9 strap of its net lying wholly under
# it, and feeds each at five points over 16 um. The specification gives the pitch, not
# the pad, and one point a bump left the strap's own resistance around it in the drop.
# The lists are written from the routed DEF by flow/gpf_top/bump_sources.py (make
# top-bump-sources), and make top-bump-check fails when they no longer match it.

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 2.5
sources.VDD = [
  ["M9", 20.25, 17.0], ["M9", 20.25, 21.0], ["M9", 20.25, 25.0], ["M9", 20.25, 29.0], ["M9", 20.25, 33.0], ["M9", 26.5, 17.0], ["M9", 26.5, 21.0], ["M9", 26.5, 25.0], ["M9", 26.5, 29.0], ["M9", 26.5, 33.0],
  ["M9", 20.25, 117.0], ["M9", 20.25, 121.0], ["M9", 20.25, 125.0], ["M9", 20.25, 129.0], ["M9", 20.25, 133.0], ["M9", 26.5, 117.0], ["M9", 26.5, 121.0], ["M9", 26.5, 125.0], ["M9", 26.5, 129.0], ["M9", 26.5, 133.0],
  ["M9", 20.25, 217.0], ["M9", 20.25, 221.0], ["M9", 20.25, 225.0], ["M9", 20.25, 229.0], ["M9", 20.25, 233.0], ["M9", 26.5, 217.0], ["M9", 26.5, 221.0], ["M9", 26.5, 225.0], ["M9", 26.5, 229.0], ["M9", 26.5, 233.0],
  ["M9", 70.25, 67.0], ["M9", 70.25, 71.0], ["M9", 70.25, 75.0], ["M9", 70.25, 79.0], ["M9", 70.25, 83.0], ["M9", 76.5, 67.0], ["M9", 76.5, 71.0], ["M9", 76.5, 75.0], ["M9", 76.5, 79.0], ["M9", 76.5, 83.0],
  ["M9", 70.25, 167.0], ["M9", 70.25, 171.0], ["M9", 70.25, 175.0], ["M9", 70.25, 179.0], ["M9", 70.25, 183.0], ["M9", 76.5, 167.0], ["M9", 76.5, 171.0], ["M9", 76.5, 175.0], ["M9", 76.5, 179.0], ["M9", 76.5, 183.0],
  ["M9", 70.25, 267.0], ["M9", 70.25, 271.0], ["M9", 70.25, 275.0], ["M9", 70.25, 279.0], ["M9", 70.25, 283.0], ["M9", 76.5, 267.0], ["M9", 76.5, 271.0], ["M9", 76.5, 275.0], ["M9", 76.5, 279.0], ["M9", 76.5, 283.0],
  ["M9", 120.25, 17.0], ["M9", 120.25, 21.0], ["M9", 120.25, 25.0], ["M9", 120.25, 29.0], ["M9", 120.25, 33.0], ["M9", 126.5, 17.0], ["M9", 126.5, 21.0], ["M9", 126.5, 25.0], ["M9", 126.5, 29.0], ["M9", 126.5, 33.0],
  ["M9", 120.25, 117.0], ["M9", 120.25, 121.0], ["M9", 120.25, 125.0], ["M9", 120.25, 129.0], ["M9", 120.25, 133.0], ["M9", 126.5, 117.0], ["M9", 126.5, 121.0], ["M9", 126.5, 125.0], ["M9", 126.5, 129.0], ["M9", 126.5, 133.0],
  ["M9", 120.25, 217.0], ["M9", 120.25, 221.0], ["M9", 120.25, 225.0], ["M9", 120.25, 229.0], ["M9", 120.25, 233.0], ["M9", 126.5, 217.0], ["M9", 126.5, 221.0], ["M9", 126.5, 225.0], ["M9", 126.5, 229.0], ["M9", 126.5, 233.0],
  ["M9", 170.25, 67.0], ["M9", 170.25, 71.0], ["M9", 170.25, 75.0], ["M9", 170.25, 79.0], ["M9", 170.25, 83.0], ["M9", 176.5, 67.0], ["M9", 176.5, 71.0], ["M9", 176.5, 75.0], ["M9", 176.5, 79.0], ["M9", 176.5, 83.0],
  ["M9", 170.25, 167.0], ["M9", 170.25, 171.0], ["M9", 170.25, 175.0], ["M9", 170.25, 179.0], ["M9", 170.25, 183.0], ["M9", 176.5, 167.0], ["M9", 176.5, 171.0], ["M9", 176.5, 175.0], ["M9", 176.5, 179.0], ["M9", 176.5, 183.0],
  ["M9", 170.25, 267.0], ["M9", 170.25, 271.0], ["M9", 170.25, 275.0], ["M9", 170.25, 279.0], ["M9", 170.25, 283.0], ["M9", 176.5, 267.0], ["M9", 176.5, 271.0], ["M9", 176.5, 275.0], ["M9", 176.5, 279.0], ["M9", 176.5, 283.0],
  ["M9", 220.25, 17.0], ["M9", 220.25, 21.0], ["M9", 220.25, 25.0], ["M9", 220.25, 29.0], ["M9", 220.25, 33.0], ["M9", 226.5, 17.0], ["M9", 226.5, 21.0], ["M9", 226.5, 25.0], ["M9", 226.5, 29.0], ["M9", 226.5, 33.0],
  ["M9", 220.25, 117.0], ["M9", 220.25, 121.0], ["M9", 220.25, 125.0], ["M9", 220.25, 129.0], ["M9", 220.25, 133.0], ["M9", 226.5, 117.0], ["M9", 226.5, 121.0], ["M9", 226.5, 125.0], ["M9", 226.5, 129.0], ["M9", 226.5, 133.0],
  ["M9", 220.25, 217.0], ["M9", 220.25, 221.0], ["M9", 220.25, 225.0], ["M9", 220.25, 229.0], ["M9", 220.25, 233.0], ["M9", 226.5, 217.0], ["M9", 226.5, 221.0], ["M9", 226.5, 225.0], ["M9", 226.5, 229.0], ["M9", 226.5, 233.0],
  ["M9", 270.25, 67.0], ["M9", 270.25, 71.0], ["M9", 270.25, 75.0], ["M9", 270.25, 79.0], ["M9", 270.25, 83.0], ["M9", 276.5, 67.0], ["M9", 276.5, 71.0], ["M9", 276.5, 75.0], ["M9", 276.5, 79.0], ["M9", 276.5, 83.0],
  ["M9", 270.25, 167.0], ["M9", 270.25, 171.0], ["M9", 270.25, 175.0], ["M9", 270.25, 179.0], ["M9", 270.25, 183.0], ["M9", 276.5, 167.0], ["M9", 276.5, 171.0], ["M9", 276.5, 175.0], ["M9", 276.5, 179.0], ["M9", 276.5, 183.0],
  ["M9", 270.25, 267.0], ["M9", 270.25, 271.0], ["M9", 270.25, 275.0], ["M9", 270.25, 279.0], ["M9", 270.25, 283.0], ["M9", 276.5, 267.0], ["M9", 276.5, 271.0], ["M9", 276.5, 275.0], ["M9", 276.5, 279.0], ["M9", 276.5, 283.0],
]
sources.VSS = [
  ["M9", 23.5, 67.0], ["M9", 23.5, 71.0], ["M9", 23.5, 75.0], ["M9", 23.5, 79.0], ["M9", 23.5, 83.0], ["M9", 29.75, 67.0], ["M9", 29.75, 71.0], ["M9", 29.75, 75.0], ["M9", 29.75, 79.0], ["M9", 29.75, 83.0],
  ["M9", 23.5, 167.0], ["M9", 23.5, 171.0], ["M9", 23.5, 175.0], ["M9", 23.5, 179.0], ["M9", 23.5, 183.0], ["M9", 29.75, 167.0], ["M9", 29.75, 171.0], ["M9", 29.75, 175.0], ["M9", 29.75, 179.0], ["M9", 29.75, 183.0],
  ["M9", 23.5, 267.0], ["M9", 23.5, 271.0], ["M9", 23.5, 275.0], ["M9", 23.5, 279.0], ["M9", 23.5, 283.0], ["M9", 29.75, 267.0], ["M9", 29.75, 271.0], ["M9", 29.75, 275.0], ["M9", 29.75, 279.0], ["M9", 29.75, 283.0],
  ["M9", 73.5, 17.0], ["M9", 73.5, 21.0], ["M9", 73.5, 25.0], ["M9", 73.5, 29.0], ["M9", 73.5, 33.0], ["M9", 79.75, 17.0], ["M9", 79.75, 21.0], ["M9", 79.75, 25.0], ["M9", 79.75, 29.0], ["M9", 79.75, 33.0],
  ["M9", 73.5, 117.0], ["M9", 73.5, 121.0], ["M9", 73.5, 125.0], ["M9", 73.5, 129.0], ["M9", 73.5, 133.0], ["M9", 79.75, 117.0], ["M9", 79.75, 121.0], ["M9", 79.75, 125.0], ["M9", 79.75, 129.0], ["M9", 79.75, 133.0],
  ["M9", 73.5, 217.0], ["M9", 73.5, 221.0], ["M9", 73.5, 225.0], ["M9", 73.5, 229.0], ["M9", 73.5, 233.0], ["M9", 79.75, 217.0], ["M9", 79.75, 221.0], ["M9", 79.75, 225.0], ["M9", 79.75, 229.0], ["M9", 79.75, 233.0],
  ["M9", 123.5, 67.0], ["M9", 123.5, 71.0], ["M9", 123.5, 75.0], ["M9", 123.5, 79.0], ["M9", 123.5, 83.0], ["M9", 129.75, 67.0], ["M9", 129.75, 71.0], ["M9", 129.75, 75.0], ["M9", 129.75, 79.0], ["M9", 129.75, 83.0],
  ["M9", 123.5, 167.0], ["M9", 123.5, 171.0], ["M9", 123.5, 175.0], ["M9", 123.5, 179.0], ["M9", 123.5, 183.0], ["M9", 129.75, 167.0], ["M9", 129.75, 171.0], ["M9", 129.75, 175.0], ["M9", 129.75, 179.0], ["M9", 129.75, 183.0],
  ["M9", 123.5, 267.0], ["M9", 123.5, 271.0], ["M9", 123.5, 275.0], ["M9", 123.5, 279.0], ["M9", 123.5, 283.0], ["M9", 129.75, 267.0], ["M9", 129.75, 271.0], ["M9", 129.75, 275.0], ["M9", 129.75, 279.0], ["M9", 129.75, 283.0],
  ["M9", 173.5, 17.0], ["M9", 173.5, 21.0], ["M9", 173.5, 25.0], ["M9", 173.5, 29.0], ["M9", 173.5, 33.0], ["M9", 179.75, 17.0], ["M9", 179.75, 21.0], ["M9", 179.75, 25.0], ["M9", 179.75, 29.0], ["M9", 179.75, 33.0],
  ["M9", 173.5, 117.0], ["M9", 173.5, 121.0], ["M9", 173.5, 125.0], ["M9", 173.5, 129.0], ["M9", 173.5, 133.0], ["M9", 179.75, 117.0], ["M9", 179.75, 121.0], ["M9", 179.75, 125.0], ["M9", 179.75, 129.0], ["M9", 179.75, 133.0],
  ["M9", 173.5, 217.0], ["M9", 173.5, 221.0], ["M9", 173.5, 225.0], ["M9", 173.5, 229.0], ["M9", 173.5, 233.0], ["M9", 179.75, 217.0], ["M9", 179.75, 221.0], ["M9", 179.75, 225.0], ["M9", 179.75, 229.0], ["M9", 179.75, 233.0],
  ["M9", 223.5, 67.0], ["M9", 223.5, 71.0], ["M9", 223.5, 75.0], ["M9", 223.5, 79.0], ["M9", 223.5, 83.0], ["M9", 229.75, 67.0], ["M9", 229.75, 71.0], ["M9", 229.75, 75.0], ["M9", 229.75, 79.0], ["M9", 229.75, 83.0],
  ["M9", 223.5, 167.0], ["M9", 223.5, 171.0], ["M9", 223.5, 175.0], ["M9", 223.5, 179.0], ["M9", 223.5, 183.0], ["M9", 229.75, 167.0], ["M9", 229.75, 171.0], ["M9", 229.75, 175.0], ["M9", 229.75, 179.0], ["M9", 229.75, 183.0],
  ["M9", 223.5, 267.0], ["M9", 223.5, 271.0], ["M9", 223.5, 275.0], ["M9", 223.5, 279.0], ["M9", 223.5, 283.0], ["M9", 229.75, 267.0], ["M9", 229.75, 271.0], ["M9", 229.75, 275.0], ["M9", 229.75, 279.0], ["M9", 229.75, 283.0],
  ["M9", 273.5, 17.0], ["M9", 273.5, 21.0], ["M9", 273.5, 25.0], ["M9", 273.5, 29.0], ["M9", 273.5, 33.0], ["M9", 279.75, 17.0], ["M9", 279.75, 21.0], ["M9", 279.75, 25.0], ["M9", 279.75, 29.0], ["M9", 279.75, 33.0],
  ["M9", 273.5, 117.0], ["M9", 273.5, 121.0], ["M9", 273.5, 125.0], ["M9", 273.5, 129.0], ["M9", 273.5, 133.0], ["M9", 279.75, 117.0], ["M9", 279.75, 121.0], ["M9", 279.75, 125.0], ["M9", 279.75, 129.0], ["M9", 279.75, 133.0],
  ["M9", 273.5, 217.0], ["M9", 273.5, 221.0], ["M9", 273.5, 225.0], ["M9", 273.5, 229.0], ["M9", 273.5, 233.0], ["M9", 279.75, 217.0], ["M9", 279.75, 221.0], ["M9", 279.75, 225.0], ["M9", 279.75, 229.0], ["M9", 279.75, 233.0],
]
