include = "signoff/gpf_top.limits.toml"
design = "design.json"

# The partition's views come from the partition's own flow. Another folder can be named
# with -D bank_views=FOLDER.
[vars]
bank_views = "build/gpf_bank/views"

[files]
synth = "build/gpf_top/synth/gpf_top.v"
def = "build/gpf_top/flow/results/asap7/gpf_top/base/6_final.def"
gds = "build/gpf_top/flow/results/asap7/gpf_top/base/6_final.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins after the floorplan and stitches a top segment and a lockup latch ahead of each partition chain after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the top's clock tree to a partition's, or from the reg_clk tree to the core_clk tree"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register of the map takes write data above bit 7 (the widest field written is the 8-bit barrier log index); the port keeps the register interface's 32 bits"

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
# taken as a pad 16 um across that lands on the M9 strap of its net, 2.4 um from its centre,
# so it feeds that strap at five points over 16 um. The specification gives the pitch, not
# the pad, and one point a bump left the strap's own resistance around it in the drop.

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 2.5
sources.VDD = [
  ["M9", 27.4, 17.0], ["M9", 27.4, 21.0], ["M9", 27.4, 25.0], ["M9", 27.4, 29.0], ["M9", 27.4, 33.0],
  ["M9", 27.4, 117.0], ["M9", 27.4, 121.0], ["M9", 27.4, 125.0], ["M9", 27.4, 129.0], ["M9", 27.4, 133.0],
  ["M9", 27.4, 217.0], ["M9", 27.4, 221.0], ["M9", 27.4, 225.0], ["M9", 27.4, 229.0], ["M9", 27.4, 233.0],
  ["M9", 77.4, 67.0], ["M9", 77.4, 71.0], ["M9", 77.4, 75.0], ["M9", 77.4, 79.0], ["M9", 77.4, 83.0],
  ["M9", 77.4, 167.0], ["M9", 77.4, 171.0], ["M9", 77.4, 175.0], ["M9", 77.4, 179.0], ["M9", 77.4, 183.0],
  ["M9", 77.4, 267.0], ["M9", 77.4, 271.0], ["M9", 77.4, 275.0], ["M9", 77.4, 279.0], ["M9", 77.4, 283.0],
  ["M9", 127.4, 17.0], ["M9", 127.4, 21.0], ["M9", 127.4, 25.0], ["M9", 127.4, 29.0], ["M9", 127.4, 33.0],
  ["M9", 127.4, 117.0], ["M9", 127.4, 121.0], ["M9", 127.4, 125.0], ["M9", 127.4, 129.0], ["M9", 127.4, 133.0],
  ["M9", 127.4, 217.0], ["M9", 127.4, 221.0], ["M9", 127.4, 225.0], ["M9", 127.4, 229.0], ["M9", 127.4, 233.0],
  ["M9", 177.4, 67.0], ["M9", 177.4, 71.0], ["M9", 177.4, 75.0], ["M9", 177.4, 79.0], ["M9", 177.4, 83.0],
  ["M9", 177.4, 167.0], ["M9", 177.4, 171.0], ["M9", 177.4, 175.0], ["M9", 177.4, 179.0], ["M9", 177.4, 183.0],
  ["M9", 177.4, 267.0], ["M9", 177.4, 271.0], ["M9", 177.4, 275.0], ["M9", 177.4, 279.0], ["M9", 177.4, 283.0],
  ["M9", 227.4, 17.0], ["M9", 227.4, 21.0], ["M9", 227.4, 25.0], ["M9", 227.4, 29.0], ["M9", 227.4, 33.0],
  ["M9", 227.4, 117.0], ["M9", 227.4, 121.0], ["M9", 227.4, 125.0], ["M9", 227.4, 129.0], ["M9", 227.4, 133.0],
  ["M9", 227.4, 217.0], ["M9", 227.4, 221.0], ["M9", 227.4, 225.0], ["M9", 227.4, 229.0], ["M9", 227.4, 233.0],
  ["M9", 277.4, 67.0], ["M9", 277.4, 71.0], ["M9", 277.4, 75.0], ["M9", 277.4, 79.0], ["M9", 277.4, 83.0],
  ["M9", 277.4, 167.0], ["M9", 277.4, 171.0], ["M9", 277.4, 175.0], ["M9", 277.4, 179.0], ["M9", 277.4, 183.0],
  ["M9", 277.4, 267.0], ["M9", 277.4, 271.0], ["M9", 277.4, 275.0], ["M9", 277.4, 279.0], ["M9", 277.4, 283.0],
]
sources.VSS = [
  ["M9", 22.6, 67.0], ["M9", 22.6, 71.0], ["M9", 22.6, 75.0], ["M9", 22.6, 79.0], ["M9", 22.6, 83.0],
  ["M9", 22.6, 167.0], ["M9", 22.6, 171.0], ["M9", 22.6, 175.0], ["M9", 22.6, 179.0], ["M9", 22.6, 183.0],
  ["M9", 22.6, 267.0], ["M9", 22.6, 271.0], ["M9", 22.6, 275.0], ["M9", 22.6, 279.0], ["M9", 22.6, 283.0],
  ["M9", 72.6, 17.0], ["M9", 72.6, 21.0], ["M9", 72.6, 25.0], ["M9", 72.6, 29.0], ["M9", 72.6, 33.0],
  ["M9", 72.6, 117.0], ["M9", 72.6, 121.0], ["M9", 72.6, 125.0], ["M9", 72.6, 129.0], ["M9", 72.6, 133.0],
  ["M9", 72.6, 217.0], ["M9", 72.6, 221.0], ["M9", 72.6, 225.0], ["M9", 72.6, 229.0], ["M9", 72.6, 233.0],
  ["M9", 122.6, 67.0], ["M9", 122.6, 71.0], ["M9", 122.6, 75.0], ["M9", 122.6, 79.0], ["M9", 122.6, 83.0],
  ["M9", 122.6, 167.0], ["M9", 122.6, 171.0], ["M9", 122.6, 175.0], ["M9", 122.6, 179.0], ["M9", 122.6, 183.0],
  ["M9", 122.6, 267.0], ["M9", 122.6, 271.0], ["M9", 122.6, 275.0], ["M9", 122.6, 279.0], ["M9", 122.6, 283.0],
  ["M9", 172.6, 17.0], ["M9", 172.6, 21.0], ["M9", 172.6, 25.0], ["M9", 172.6, 29.0], ["M9", 172.6, 33.0],
  ["M9", 172.6, 117.0], ["M9", 172.6, 121.0], ["M9", 172.6, 125.0], ["M9", 172.6, 129.0], ["M9", 172.6, 133.0],
  ["M9", 172.6, 217.0], ["M9", 172.6, 221.0], ["M9", 172.6, 225.0], ["M9", 172.6, 229.0], ["M9", 172.6, 233.0],
  ["M9", 222.6, 67.0], ["M9", 222.6, 71.0], ["M9", 222.6, 75.0], ["M9", 222.6, 79.0], ["M9", 222.6, 83.0],
  ["M9", 222.6, 167.0], ["M9", 222.6, 171.0], ["M9", 222.6, 175.0], ["M9", 222.6, 179.0], ["M9", 222.6, 183.0],
  ["M9", 222.6, 267.0], ["M9", 222.6, 271.0], ["M9", 222.6, 275.0], ["M9", 222.6, 279.0], ["M9", 222.6, 283.0],
  ["M9", 272.6, 17.0], ["M9", 272.6, 21.0], ["M9", 272.6, 25.0], ["M9", 272.6, 29.0], ["M9", 272.6, 33.0],
  ["M9", 272.6, 117.0], ["M9", 272.6, 121.0], ["M9", 272.6, 125.0], ["M9", 272.6, 129.0], ["M9", 272.6, 133.0],
  ["M9", 272.6, 217.0], ["M9", 272.6, 221.0], ["M9", 272.6, 225.0], ["M9", 272.6, 229.0], ["M9", 272.6, 233.0],
]
