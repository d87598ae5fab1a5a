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

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches four chains after the first placement"

# POWER

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_32x46 = 0.5
