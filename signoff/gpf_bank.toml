include = "signoff/gpf_bank.limits.toml"
design = "designs/gpf_bank.json"

[files]
synth = "build/gpf_bank/synth/gpf_bank.v"
def = "build/gpf_bank/flow/results/asap7/gpf_bank/base/6_final.def"
gds = "build/gpf_bank/flow/results/asap7/gpf_bank/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/gpf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpf_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gpf_bank.sdc"]

# PORT BUDGETS
# The top takes 0.7 ns of each cycle between its registers and the partition's pins.

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# The top's macros, which the top's RTL around the partition holds in the testbench.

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
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches four chains after the first placement"

# REGISTER POLARITY
# Synthesis stores the complement in some of the bank's registers (3,421 of 7,318), so that
# their QN pin gives the value that their readers take (tools/synth.tcl). The RTL check
# pairs registers by their stored value, and without this entry it found nearly every
# register's next state different. Behind it the points that it cannot prove rest on its
# random runs, and the equivalence job of the flow proves the same netlists equal to the
# RTL with the register polarity free. A list of the complemented registers alone failed
# (runs/gpf_bank/11_complement_registers.rst).

[[retimed]]
registers = ["*"]
reason = "synthesis stores the complement of the RTL value in some registers, which the RTL check cannot pair; the equivalence job proves every netlist with polarity free"

# TEST MODE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes test_mode so that its ports match the top's scan interface, but inside it scan needs only scan_en: every flop is on the one core clock and the root gate's test enable is scan_en"

# POWER
# The top feeds the partition where its M7 straps cross the partition's M6 straps. Its VDD
# straps stand every 10.8 um from 2.272 um and its VSS straps from 7.672 um, in the
# coordinates of u_bank0, which the top places unturned at its core's corner.

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_32x46 = 0.5
sources.VDD = [
  ["M6", 2.272, 1.437], ["M6", 13.072, 1.437], ["M6", 23.872, 1.437], ["M6", 34.672, 1.437], ["M6", 45.472, 1.437], ["M6", 56.272, 1.437], ["M6", 67.072, 1.437], ["M6", 77.872, 1.437], ["M6", 88.672, 1.437], ["M6", 99.472, 1.437], ["M6", 110.272, 1.437], ["M6", 121.072, 1.437], ["M6", 131.872, 1.437], ["M6", 142.672, 1.437],
  ["M6", 2.272, 6.837], ["M6", 13.072, 6.837], ["M6", 23.872, 6.837], ["M6", 34.672, 6.837], ["M6", 45.472, 6.837], ["M6", 56.272, 6.837], ["M6", 67.072, 6.837], ["M6", 77.872, 6.837], ["M6", 88.672, 6.837], ["M6", 99.472, 6.837], ["M6", 110.272, 6.837], ["M6", 121.072, 6.837], ["M6", 131.872, 6.837], ["M6", 142.672, 6.837],
  ["M6", 2.272, 12.237], ["M6", 13.072, 12.237], ["M6", 23.872, 12.237], ["M6", 34.672, 12.237], ["M6", 45.472, 12.237], ["M6", 56.272, 12.237], ["M6", 67.072, 12.237], ["M6", 77.872, 12.237], ["M6", 88.672, 12.237], ["M6", 99.472, 12.237], ["M6", 110.272, 12.237], ["M6", 121.072, 12.237], ["M6", 131.872, 12.237], ["M6", 142.672, 12.237],
  ["M6", 2.272, 17.637], ["M6", 13.072, 17.637], ["M6", 23.872, 17.637], ["M6", 34.672, 17.637], ["M6", 45.472, 17.637], ["M6", 56.272, 17.637], ["M6", 67.072, 17.637], ["M6", 77.872, 17.637], ["M6", 88.672, 17.637], ["M6", 99.472, 17.637], ["M6", 110.272, 17.637], ["M6", 121.072, 17.637], ["M6", 131.872, 17.637], ["M6", 142.672, 17.637],
  ["M6", 2.272, 23.037], ["M6", 13.072, 23.037], ["M6", 23.872, 23.037], ["M6", 34.672, 23.037], ["M6", 45.472, 23.037], ["M6", 56.272, 23.037], ["M6", 67.072, 23.037], ["M6", 77.872, 23.037], ["M6", 88.672, 23.037], ["M6", 99.472, 23.037], ["M6", 110.272, 23.037], ["M6", 121.072, 23.037], ["M6", 131.872, 23.037], ["M6", 142.672, 23.037],
  ["M6", 2.272, 28.437], ["M6", 13.072, 28.437], ["M6", 23.872, 28.437], ["M6", 34.672, 28.437], ["M6", 45.472, 28.437], ["M6", 56.272, 28.437], ["M6", 67.072, 28.437], ["M6", 77.872, 28.437], ["M6", 88.672, 28.437], ["M6", 99.472, 28.437], ["M6", 110.272, 28.437], ["M6", 121.072, 28.437], ["M6", 131.872, 28.437], ["M6", 142.672, 28.437],
  ["M6", 2.272, 33.837], ["M6", 13.072, 33.837], ["M6", 23.872, 33.837], ["M6", 34.672, 33.837], ["M6", 45.472, 33.837], ["M6", 56.272, 33.837], ["M6", 67.072, 33.837], ["M6", 77.872, 33.837], ["M6", 88.672, 33.837], ["M6", 99.472, 33.837], ["M6", 110.272, 33.837], ["M6", 121.072, 33.837], ["M6", 131.872, 33.837], ["M6", 142.672, 33.837],
  ["M6", 2.272, 39.237], ["M6", 13.072, 39.237], ["M6", 23.872, 39.237], ["M6", 34.672, 39.237], ["M6", 45.472, 39.237], ["M6", 56.272, 39.237], ["M6", 67.072, 39.237], ["M6", 77.872, 39.237], ["M6", 88.672, 39.237], ["M6", 99.472, 39.237], ["M6", 110.272, 39.237], ["M6", 121.072, 39.237], ["M6", 131.872, 39.237], ["M6", 142.672, 39.237],
  ["M6", 2.272, 44.637], ["M6", 13.072, 44.637], ["M6", 23.872, 44.637], ["M6", 34.672, 44.637], ["M6", 45.472, 44.637], ["M6", 56.272, 44.637], ["M6", 67.072, 44.637], ["M6", 77.872, 44.637], ["M6", 88.672, 44.637], ["M6", 99.472, 44.637], ["M6", 110.272, 44.637], ["M6", 121.072, 44.637], ["M6", 131.872, 44.637], ["M6", 142.672, 44.637],
  ["M6", 2.272, 50.037], ["M6", 13.072, 50.037], ["M6", 23.872, 50.037], ["M6", 34.672, 50.037], ["M6", 45.472, 50.037], ["M6", 56.272, 50.037], ["M6", 67.072, 50.037], ["M6", 77.872, 50.037], ["M6", 88.672, 50.037], ["M6", 99.472, 50.037], ["M6", 110.272, 50.037], ["M6", 121.072, 50.037], ["M6", 131.872, 50.037], ["M6", 142.672, 50.037],
  ["M6", 2.272, 55.437], ["M6", 13.072, 55.437], ["M6", 23.872, 55.437], ["M6", 34.672, 55.437], ["M6", 45.472, 55.437], ["M6", 56.272, 55.437], ["M6", 67.072, 55.437], ["M6", 77.872, 55.437], ["M6", 88.672, 55.437], ["M6", 99.472, 55.437], ["M6", 110.272, 55.437], ["M6", 121.072, 55.437], ["M6", 131.872, 55.437], ["M6", 142.672, 55.437],
  ["M6", 2.272, 60.837], ["M6", 13.072, 60.837], ["M6", 23.872, 60.837], ["M6", 34.672, 60.837], ["M6", 45.472, 60.837], ["M6", 56.272, 60.837], ["M6", 67.072, 60.837], ["M6", 77.872, 60.837], ["M6", 88.672, 60.837], ["M6", 99.472, 60.837], ["M6", 110.272, 60.837], ["M6", 121.072, 60.837], ["M6", 131.872, 60.837], ["M6", 142.672, 60.837],
  ["M6", 2.272, 66.237], ["M6", 13.072, 66.237], ["M6", 23.872, 66.237], ["M6", 34.672, 66.237], ["M6", 45.472, 66.237], ["M6", 56.272, 66.237], ["M6", 67.072, 66.237], ["M6", 77.872, 66.237], ["M6", 88.672, 66.237], ["M6", 99.472, 66.237], ["M6", 110.272, 66.237], ["M6", 121.072, 66.237], ["M6", 131.872, 66.237], ["M6", 142.672, 66.237],
  ["M6", 2.272, 71.637], ["M6", 13.072, 71.637], ["M6", 23.872, 71.637], ["M6", 34.672, 71.637], ["M6", 45.472, 71.637], ["M6", 56.272, 71.637], ["M6", 67.072, 71.637], ["M6", 77.872, 71.637], ["M6", 88.672, 71.637], ["M6", 99.472, 71.637], ["M6", 110.272, 71.637], ["M6", 121.072, 71.637], ["M6", 131.872, 71.637], ["M6", 142.672, 71.637],
  ["M6", 2.272, 77.037], ["M6", 13.072, 77.037], ["M6", 23.872, 77.037], ["M6", 34.672, 77.037], ["M6", 45.472, 77.037], ["M6", 56.272, 77.037], ["M6", 67.072, 77.037], ["M6", 77.872, 77.037], ["M6", 88.672, 77.037], ["M6", 99.472, 77.037], ["M6", 110.272, 77.037], ["M6", 121.072, 77.037], ["M6", 131.872, 77.037], ["M6", 142.672, 77.037],
  ["M6", 2.272, 82.437], ["M6", 13.072, 82.437], ["M6", 23.872, 82.437], ["M6", 34.672, 82.437], ["M6", 45.472, 82.437], ["M6", 56.272, 82.437], ["M6", 67.072, 82.437], ["M6", 77.872, 82.437], ["M6", 88.672, 82.437], ["M6", 99.472, 82.437], ["M6", 110.272, 82.437], ["M6", 121.072, 82.437], ["M6", 131.872, 82.437], ["M6", 142.672, 82.437],
  ["M6", 2.272, 87.837], ["M6", 13.072, 87.837], ["M6", 23.872, 87.837], ["M6", 34.672, 87.837], ["M6", 45.472, 87.837], ["M6", 56.272, 87.837], ["M6", 67.072, 87.837], ["M6", 77.872, 87.837], ["M6", 88.672, 87.837], ["M6", 99.472, 87.837], ["M6", 110.272, 87.837], ["M6", 121.072, 87.837], ["M6", 131.872, 87.837], ["M6", 142.672, 87.837],
  ["M6", 2.272, 93.237], ["M6", 13.072, 93.237], ["M6", 23.872, 93.237], ["M6", 34.672, 93.237], ["M6", 45.472, 93.237], ["M6", 56.272, 93.237], ["M6", 67.072, 93.237], ["M6", 77.872, 93.237], ["M6", 88.672, 93.237], ["M6", 99.472, 93.237], ["M6", 110.272, 93.237], ["M6", 121.072, 93.237], ["M6", 131.872, 93.237], ["M6", 142.672, 93.237],
  ["M6", 2.272, 98.637], ["M6", 13.072, 98.637], ["M6", 23.872, 98.637], ["M6", 34.672, 98.637], ["M6", 45.472, 98.637], ["M6", 56.272, 98.637], ["M6", 67.072, 98.637], ["M6", 77.872, 98.637], ["M6", 88.672, 98.637], ["M6", 99.472, 98.637], ["M6", 110.272, 98.637], ["M6", 121.072, 98.637], ["M6", 131.872, 98.637], ["M6", 142.672, 98.637],
]
sources.VSS = [
  ["M6", 7.672, 1.053], ["M6", 18.472, 1.053], ["M6", 29.272, 1.053], ["M6", 40.072, 1.053], ["M6", 50.872, 1.053], ["M6", 61.672, 1.053], ["M6", 72.472, 1.053], ["M6", 83.272, 1.053], ["M6", 94.072, 1.053], ["M6", 104.872, 1.053], ["M6", 115.672, 1.053], ["M6", 126.472, 1.053], ["M6", 137.272, 1.053], ["M6", 148.072, 1.053],
  ["M6", 7.672, 6.453], ["M6", 18.472, 6.453], ["M6", 29.272, 6.453], ["M6", 40.072, 6.453], ["M6", 50.872, 6.453], ["M6", 61.672, 6.453], ["M6", 72.472, 6.453], ["M6", 83.272, 6.453], ["M6", 94.072, 6.453], ["M6", 104.872, 6.453], ["M6", 115.672, 6.453], ["M6", 126.472, 6.453], ["M6", 137.272, 6.453], ["M6", 148.072, 6.453],
  ["M6", 7.672, 11.853], ["M6", 18.472, 11.853], ["M6", 29.272, 11.853], ["M6", 40.072, 11.853], ["M6", 50.872, 11.853], ["M6", 61.672, 11.853], ["M6", 72.472, 11.853], ["M6", 83.272, 11.853], ["M6", 94.072, 11.853], ["M6", 104.872, 11.853], ["M6", 115.672, 11.853], ["M6", 126.472, 11.853], ["M6", 137.272, 11.853], ["M6", 148.072, 11.853],
  ["M6", 7.672, 17.253], ["M6", 18.472, 17.253], ["M6", 29.272, 17.253], ["M6", 40.072, 17.253], ["M6", 50.872, 17.253], ["M6", 61.672, 17.253], ["M6", 72.472, 17.253], ["M6", 83.272, 17.253], ["M6", 94.072, 17.253], ["M6", 104.872, 17.253], ["M6", 115.672, 17.253], ["M6", 126.472, 17.253], ["M6", 137.272, 17.253], ["M6", 148.072, 17.253],
  ["M6", 7.672, 22.653], ["M6", 18.472, 22.653], ["M6", 29.272, 22.653], ["M6", 40.072, 22.653], ["M6", 50.872, 22.653], ["M6", 61.672, 22.653], ["M6", 72.472, 22.653], ["M6", 83.272, 22.653], ["M6", 94.072, 22.653], ["M6", 104.872, 22.653], ["M6", 115.672, 22.653], ["M6", 126.472, 22.653], ["M6", 137.272, 22.653], ["M6", 148.072, 22.653],
  ["M6", 7.672, 28.053], ["M6", 18.472, 28.053], ["M6", 29.272, 28.053], ["M6", 40.072, 28.053], ["M6", 50.872, 28.053], ["M6", 61.672, 28.053], ["M6", 72.472, 28.053], ["M6", 83.272, 28.053], ["M6", 94.072, 28.053], ["M6", 104.872, 28.053], ["M6", 115.672, 28.053], ["M6", 126.472, 28.053], ["M6", 137.272, 28.053], ["M6", 148.072, 28.053],
  ["M6", 7.672, 33.453], ["M6", 18.472, 33.453], ["M6", 29.272, 33.453], ["M6", 40.072, 33.453], ["M6", 50.872, 33.453], ["M6", 61.672, 33.453], ["M6", 72.472, 33.453], ["M6", 83.272, 33.453], ["M6", 94.072, 33.453], ["M6", 104.872, 33.453], ["M6", 115.672, 33.453], ["M6", 126.472, 33.453], ["M6", 137.272, 33.453], ["M6", 148.072, 33.453],
  ["M6", 7.672, 38.853], ["M6", 18.472, 38.853], ["M6", 29.272, 38.853], ["M6", 40.072, 38.853], ["M6", 50.872, 38.853], ["M6", 61.672, 38.853], ["M6", 72.472, 38.853], ["M6", 83.272, 38.853], ["M6", 94.072, 38.853], ["M6", 104.872, 38.853], ["M6", 115.672, 38.853], ["M6", 126.472, 38.853], ["M6", 137.272, 38.853], ["M6", 148.072, 38.853],
  ["M6", 7.672, 44.253], ["M6", 18.472, 44.253], ["M6", 29.272, 44.253], ["M6", 40.072, 44.253], ["M6", 50.872, 44.253], ["M6", 61.672, 44.253], ["M6", 72.472, 44.253], ["M6", 83.272, 44.253], ["M6", 94.072, 44.253], ["M6", 104.872, 44.253], ["M6", 115.672, 44.253], ["M6", 126.472, 44.253], ["M6", 137.272, 44.253], ["M6", 148.072, 44.253],
  ["M6", 7.672, 49.653], ["M6", 18.472, 49.653], ["M6", 29.272, 49.653], ["M6", 40.072, 49.653], ["M6", 50.872, 49.653], ["M6", 61.672, 49.653], ["M6", 72.472, 49.653], ["M6", 83.272, 49.653], ["M6", 94.072, 49.653], ["M6", 104.872, 49.653], ["M6", 115.672, 49.653], ["M6", 126.472, 49.653], ["M6", 137.272, 49.653], ["M6", 148.072, 49.653],
  ["M6", 7.672, 55.053], ["M6", 18.472, 55.053], ["M6", 29.272, 55.053], ["M6", 40.072, 55.053], ["M6", 50.872, 55.053], ["M6", 61.672, 55.053], ["M6", 72.472, 55.053], ["M6", 83.272, 55.053], ["M6", 94.072, 55.053], ["M6", 104.872, 55.053], ["M6", 115.672, 55.053], ["M6", 126.472, 55.053], ["M6", 137.272, 55.053], ["M6", 148.072, 55.053],
  ["M6", 7.672, 60.453], ["M6", 18.472, 60.453], ["M6", 29.272, 60.453], ["M6", 40.072, 60.453], ["M6", 50.872, 60.453], ["M6", 61.672, 60.453], ["M6", 72.472, 60.453], ["M6", 83.272, 60.453], ["M6", 94.072, 60.453], ["M6", 104.872, 60.453], ["M6", 115.672, 60.453], ["M6", 126.472, 60.453], ["M6", 137.272, 60.453], ["M6", 148.072, 60.453],
  ["M6", 7.672, 65.853], ["M6", 18.472, 65.853], ["M6", 29.272, 65.853], ["M6", 40.072, 65.853], ["M6", 50.872, 65.853], ["M6", 61.672, 65.853], ["M6", 72.472, 65.853], ["M6", 83.272, 65.853], ["M6", 94.072, 65.853], ["M6", 104.872, 65.853], ["M6", 115.672, 65.853], ["M6", 126.472, 65.853], ["M6", 137.272, 65.853], ["M6", 148.072, 65.853],
  ["M6", 7.672, 71.253], ["M6", 18.472, 71.253], ["M6", 29.272, 71.253], ["M6", 40.072, 71.253], ["M6", 50.872, 71.253], ["M6", 61.672, 71.253], ["M6", 72.472, 71.253], ["M6", 83.272, 71.253], ["M6", 94.072, 71.253], ["M6", 104.872, 71.253], ["M6", 115.672, 71.253], ["M6", 126.472, 71.253], ["M6", 137.272, 71.253], ["M6", 148.072, 71.253],
  ["M6", 7.672, 76.653], ["M6", 18.472, 76.653], ["M6", 29.272, 76.653], ["M6", 40.072, 76.653], ["M6", 50.872, 76.653], ["M6", 61.672, 76.653], ["M6", 72.472, 76.653], ["M6", 83.272, 76.653], ["M6", 94.072, 76.653], ["M6", 104.872, 76.653], ["M6", 115.672, 76.653], ["M6", 126.472, 76.653], ["M6", 137.272, 76.653], ["M6", 148.072, 76.653],
  ["M6", 7.672, 82.053], ["M6", 18.472, 82.053], ["M6", 29.272, 82.053], ["M6", 40.072, 82.053], ["M6", 50.872, 82.053], ["M6", 61.672, 82.053], ["M6", 72.472, 82.053], ["M6", 83.272, 82.053], ["M6", 94.072, 82.053], ["M6", 104.872, 82.053], ["M6", 115.672, 82.053], ["M6", 126.472, 82.053], ["M6", 137.272, 82.053], ["M6", 148.072, 82.053],
  ["M6", 7.672, 87.453], ["M6", 18.472, 87.453], ["M6", 29.272, 87.453], ["M6", 40.072, 87.453], ["M6", 50.872, 87.453], ["M6", 61.672, 87.453], ["M6", 72.472, 87.453], ["M6", 83.272, 87.453], ["M6", 94.072, 87.453], ["M6", 104.872, 87.453], ["M6", 115.672, 87.453], ["M6", 126.472, 87.453], ["M6", 137.272, 87.453], ["M6", 148.072, 87.453],
  ["M6", 7.672, 92.853], ["M6", 18.472, 92.853], ["M6", 29.272, 92.853], ["M6", 40.072, 92.853], ["M6", 50.872, 92.853], ["M6", 61.672, 92.853], ["M6", 72.472, 92.853], ["M6", 83.272, 92.853], ["M6", 94.072, 92.853], ["M6", 104.872, 92.853], ["M6", 115.672, 92.853], ["M6", 126.472, 92.853], ["M6", 137.272, 92.853], ["M6", 148.072, 92.853],
  ["M6", 7.672, 98.253], ["M6", 18.472, 98.253], ["M6", 29.272, 98.253], ["M6", 40.072, 98.253], ["M6", 50.872, 98.253], ["M6", 61.672, 98.253], ["M6", 72.472, 98.253], ["M6", 83.272, 98.253], ["M6", 94.072, 98.253], ["M6", 104.872, 98.253], ["M6", 115.672, 98.253], ["M6", 126.472, 98.253], ["M6", 137.272, 98.253], ["M6", 148.072, 98.253],
]
