include = "signoff/gpf_top.limits.toml"
design = "build/eco_host/src/design.json"

# Every time-out of the command is doubled. The audit of the functional mode at SS ran past
# its 60 minutes when the partition's run shared the machine.
patience = 2

# The partition's views come from the partition's own flow. Another folder can be named
# with -D bank_views=FOLDER.
[vars]
bank_views = "build/gpf_bank/views"

# Release 1.4 is release 1.3's routed top with the host port mends added by the ECO stage
# (make top-eco-host). Its design description, RTL and testbench are the patched copies that
# make eco-host-src writes under build/eco_host/src.
[files]
synth = "build/eco_host/synth/gpf_top.v"
def = "build/gpf_top/flow/results/asap7/gpf_top/eco_host/6_final.def"
gds = "build/gpf_top/flow/results/asap7/gpf_top/eco_host/6_final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.3's routed top as make rebuilds it. Pins, their order, the
# outline, the place of every start cell and the clock tree stay as they were, except for
# the cells listed below, which flow/gpf_top/eco_frozen.py writes from the two final DEFs
# (make host-frozen-list) and make host-frozen-check compares with them.
[frozen]
start = "build/gpf_top/flow/results/asap7/gpf_top/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.4 mends the host ports on release 1.3's routed top: a flop in each port that marks a transfer held in its input register hangs on the core clock tree, gates of the old domain check, port idle and skip cones and of old scan links are removed once they drive nothing, and fillers and decaps give way to the new cells and are placed again"
except = [
  # gates of the old domain check, port idle and skip cones, and of old scan links, left without a load (297)
  "_43108_",
  "_46276_",
  "_46435_",
  "_46439_",
  "_46596_",
  "_46597_",
  "_46598_",
  "_46601_",
  "_46602_",
  "_46603_",
  "_46604_",
  "_46605_",
  "_46606_",
  "_46607_",
  "_46608_",
  "_46610_",
  "_46611_",
  "_46612_",
  "_46613_",
  "_46616_",
  "_46617_",
  "_46618_",
  "_46619_",
  "_46620_",
  "_46622_",
  "_46623_",
  "_46624_",
  "_46625_",
  "_46626_",
  "_46627_",
  "_46629_",
  "_46632_",
  "_46633_",
  "_46634_",
  "_46635_",
  "_46636_",
  "_46637_",
  "_46638_",
  "_46640_",
  "_46641_",
  "_46642_",
  "_46644_",
  "_46645_",
  "_54578_",
  "_59008_",
  "_59009_",
  "_59010_",
  "_59018_",
  "_59019_",
  "_59020_",
  "_59021_",
  "_59022_",
  "_59028_",
  "_59029_",
  "_59039_",
  "_59040_",
  "_59041_",
  "_59367_",
  "_59433_",
  "_59510_",
  "_59649_",
  "_60971_",
  "_60972_",
  "_60973_",
  "_60974_",
  "_60975_",
  "_60976_",
  "_60979_",
  "_60980_",
  "_60981_",
  "_60982_",
  "_60983_",
  "_60984_",
  "_60985_",
  "_60986_",
  "_60987_",
  "_60988_",
  "_60989_",
  "_60990_",
  "_60991_",
  "_60992_",
  "_60993_",
  "_60994_",
  "_61015_",
  "_61016_",
  "_61017_",
  "_61018_",
  "_61019_",
  "_61021_",
  "_61052_",
  "_65802_",
  "_65803_",
  "_65804_",
  "_65805_",
  "_65806_",
  "_65807_",
  "_65808_",
  "_65814_",
  "_65815_",
  "_65816_",
  "_65817_",
  "_65818_",
  "_65819_",
  "_65820_",
  "_65825_",
  "_65826_",
  "_65827_",
  "_65828_",
  "_65829_",
  "_65830_",
  "_65831_",
  "_65832_",
  "_65833_",
  "_65838_",
  "_65839_",
  "_65840_",
  "_65841_",
  "_65842_",
  "_65843_",
  "_65847_",
  "_65848_",
  "_65849_",
  "_65850_",
  "_65851_",
  "_65852_",
  "_65853_",
  "_65854_",
  "_66341_",
  "_66342_",
  "_66343_",
  "_66344_",
  "_66345_",
  "_66346_",
  "_66347_",
  "_66358_",
  "_66359_",
  "_66360_",
  "_66362_",
  "_66363_",
  "_66364_",
  "_66365_",
  "_66366_",
  "_66367_",
  "_66368_",
  "_66371_",
  "_66372_",
  "_66373_",
  "_66374_",
  "_66377_",
  "_66378_",
  "_66379_",
  "_66380_",
  "_66395_",
  "_66396_",
  "_66399_",
  "_66400_",
  "_66401_",
  "_66402_",
  "eco_60494_",
  "eco_60495_",
  "eco_60496_",
  "eco_60497_",
  "eco_60498_",
  "eco_60499_",
  "eco_60500_",
  "eco_60501_",
  "eco_60502_",
  "eco_60503_",
  "eco_60504_",
  "eco_60505_",
  "eco_60506_",
  "eco_60507_",
  "eco_60557_",
  "eco_60558_",
  "eco_60559_",
  "eco_60560_",
  "eco_60561_",
  "eco_60562_",
  "eco_60563_",
  "eco_60564_",
  "eco_60565_",
  "eco_60566_",
  "eco_60567_",
  "eco_60568_",
  "eco_60604_",
  "eco_60605_",
  "eco_60606_",
  "eco_60607_",
  "eco_60608_",
  "eco_60609_",
  "eco_60610_",
  "eco_60611_",
  "eco_60612_",
  "eco_60613_",
  "eco_60614_",
  "eco_60615_",
  "eco_60617_",
  "eco_60618_",
  "eco_60620_",
  "eco_60621_",
  "eco_60624_",
  "eco_60626_",
  "eco_60628_",
  "eco_60629_",
  "eco_60630_",
  "eco_60631_",
  "eco_60632_",
  "eco_60633_",
  "eco_60634_",
  "eco_60635_",
  "eco_60636_",
  "eco_60637_",
  "eco_60695_",
  "eco_60696_",
  "eco_60697_",
  "eco_60698_",
  "eco_60699_",
  "eco_60700_",
  "eco_60701_",
  "eco_60702_",
  "eco_60703_",
  "eco_60704_",
  "eco_60705_",
  "eco_60706_",
  "eco_60707_",
  "eco_60708_",
  "eco_60709_",
  "eco_60710_",
  "eco_60711_",
  "eco_60712_",
  "eco_60713_",
  "eco_60714_",
  "eco_60715_",
  "eco_60716_",
  "eco_60717_",
  "eco_60718_",
  "eco_60719_",
  "eco_60720_",
  "eco_60721_",
  "eco_60722_",
  "eco_60723_",
  "eco_60724_",
  "eco_60725_",
  "eco_60726_",
  "eco_60727_",
  "eco_hold24983",
  "eco_hold25515",
  "hold17664",
  "load_slew8175",
  "load_slew8176",
  "load_slew8206",
  "rebuffer10602",
  "rebuffer10684",
  "rebuffer10774",
  "rebuffer10779",
  "rebuffer10782",
  "rebuffer10783",
  "rebuffer5026",
  "rebuffer5027",
  "rebuffer5028",
  "rebuffer5030",
  "rebuffer8342",
  "rebuffer8345",
  "rebuffer8457",
  "rebuffer8458",
  "rebuffer8468",
  "rebuffer8577",
  "rebuffer8578",
  "rebuffer8596",
  "rebuffer8603",
  "rebuffer8604",
  "rebuffer8658",
  "rebuffer8659",
  "rebuffer9886",
  "remap10047",
  "remap10053",
  "remap10064",
  "remap10065",
  "remap10112",
  "remap10113",
  "remap10246",
  "remap10247",
  "remap10249",
  "remap10294",
  "remap10295",
  "remap10380",
  "remap10381",
  "remap10382",
  "remap10390",
  "remap10427",
  "remap10450",
  "remap10520",
  "remap10544",
  "remap10550",
  "remap10551",
  "remap10627",
  "remap10628",
  # flops that mark a transfer held in each host port's input register (4)
  "g_host[0].u_host_port.in_held$_SDFF_PP0_",
  "g_host[1].u_host_port.in_held$_SDFF_PP0_",
  "g_host[2].u_host_port.in_held$_SDFF_PP0_",
  "g_host[3].u_host_port.in_held$_SDFF_PP0_",
]

# ECO GOALS
# The patch synthesizes to 1,178 cells: the four in_held flops and the gates of the cones that
# feed them and the 45 changed registers and clock gates. Each of the 406 boundary nets may
# take one tap, and repair, the scan enable twins and the hold cells of the new scan links
# may add a quarter of the patch more. Each added cell drives one new net and changes at most
# one more, as a boundary or a neighbour's net. Every removed cell is listed above, and no
# start cell moves.

[[goal]]
figure = "cells_added"
max = 1879

[[goal]]
figure = "cells_removed"
max = 297

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3758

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
