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
]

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
