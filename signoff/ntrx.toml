include = ["signoff/ntrx.limits.toml", "$bumps"]
design = "design.json"

# The timing audit behind the clocks check searches from each of the 1,474 data ports on its
# own, once before and once after the path exceptions, in a single-threaded timer session
# for each mode. One session took 30 to 32 minutes of the 60 that a tool gets, so the
# time-outs are doubled.
patience = 2

# The flow's build folder, and the supply sources under the bumps of its die. make signoff
# passes both for the layout it judges.
[vars]
flow = "build/flow"
bumps = "signoff/ntrx.bumps.toml"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/ntrx.sdc"]
vars = { NTRX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/ntrx.sdc"]
vars = { NTRX_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["flow/ntrx.sdc"]
vars = { NTRX_MODE = "bist" }

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# SUPPLY
# Each bump feeds the M9 straps of its rail under its 16 um pad. The sources follow the die
# and are written by flow/bump_sources.tcl into the file named by bumps.
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
