include = "signoff/ntrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# Each bump feeds the M9 straps of its rail under its 16 um pad (flow/bump_sources.tcl).
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [
  ["M9", 20.362, 11.610],
  ["M9", 20.362, 17.610],
  ["M9", 20.362, 23.610],
  ["M9", 10.362, 11.610],
  ["M9", 10.362, 17.610],
  ["M9", 10.362, 23.610],
  ["M9", 20.362, 111.610],
  ["M9", 20.362, 117.610],
  ["M9", 20.362, 123.610],
  ["M9", 10.362, 111.610],
  ["M9", 10.362, 117.610],
  ["M9", 10.362, 123.610],
  ["M9", 70.362, 61.610],
  ["M9", 70.362, 67.610],
  ["M9", 70.362, 73.610],
  ["M9", 60.362, 61.610],
  ["M9", 60.362, 67.610],
  ["M9", 60.362, 73.610],
  ["M9", 70.362, 161.610],
  ["M9", 70.362, 167.610],
  ["M9", 70.362, 173.610],
  ["M9", 60.362, 161.610],
  ["M9", 60.362, 167.610],
  ["M9", 60.362, 173.610],
  ["M9", 120.362, 11.610],
  ["M9", 120.362, 17.610],
  ["M9", 120.362, 23.610],
  ["M9", 110.362, 11.610],
  ["M9", 110.362, 17.610],
  ["M9", 110.362, 23.610],
  ["M9", 120.362, 111.610],
  ["M9", 120.362, 117.610],
  ["M9", 120.362, 123.610],
  ["M9", 110.362, 111.610],
  ["M9", 110.362, 117.610],
  ["M9", 110.362, 123.610],
  ["M9", 170.362, 61.610],
  ["M9", 170.362, 67.610],
  ["M9", 170.362, 73.610],
  ["M9", 160.362, 61.610],
  ["M9", 160.362, 67.610],
  ["M9", 160.362, 73.610],
  ["M9", 170.362, 161.610],
  ["M9", 170.362, 167.610],
  ["M9", 170.362, 173.610],
  ["M9", 160.362, 161.610],
  ["M9", 160.362, 167.610],
  ["M9", 160.362, 173.610],
  ["M9", 220.362, 11.610],
  ["M9", 220.362, 17.610],
  ["M9", 220.362, 23.610],
  ["M9", 210.362, 11.610],
  ["M9", 210.362, 17.610],
  ["M9", 210.362, 23.610],
  ["M9", 220.362, 111.610],
  ["M9", 220.362, 117.610],
  ["M9", 220.362, 123.610],
  ["M9", 210.362, 111.610],
  ["M9", 210.362, 117.610],
  ["M9", 210.362, 123.610],
  ["M9", 270.362, 61.610],
  ["M9", 270.362, 67.610],
  ["M9", 270.362, 73.610],
  ["M9", 260.362, 61.610],
  ["M9", 260.362, 67.610],
  ["M9", 260.362, 73.610],
  ["M9", 270.362, 161.610],
  ["M9", 270.362, 167.610],
  ["M9", 270.362, 173.610],
  ["M9", 260.362, 161.610],
  ["M9", 260.362, 167.610],
  ["M9", 260.362, 173.610],
]
sources.VSS = [
  ["M9", 15.362, 61.610],
  ["M9", 15.362, 67.610],
  ["M9", 15.362, 73.610],
  ["M9", 15.362, 161.610],
  ["M9", 15.362, 167.610],
  ["M9", 15.362, 173.610],
  ["M9", 65.362, 11.610],
  ["M9", 65.362, 17.610],
  ["M9", 65.362, 23.610],
  ["M9", 55.362, 11.610],
  ["M9", 55.362, 17.610],
  ["M9", 55.362, 23.610],
  ["M9", 65.362, 111.610],
  ["M9", 65.362, 117.610],
  ["M9", 65.362, 123.610],
  ["M9", 55.362, 111.610],
  ["M9", 55.362, 117.610],
  ["M9", 55.362, 123.610],
  ["M9", 115.362, 61.610],
  ["M9", 115.362, 67.610],
  ["M9", 115.362, 73.610],
  ["M9", 105.362, 61.610],
  ["M9", 105.362, 67.610],
  ["M9", 105.362, 73.610],
  ["M9", 115.362, 161.610],
  ["M9", 115.362, 167.610],
  ["M9", 115.362, 173.610],
  ["M9", 105.362, 161.610],
  ["M9", 105.362, 167.610],
  ["M9", 105.362, 173.610],
  ["M9", 165.362, 11.610],
  ["M9", 165.362, 17.610],
  ["M9", 165.362, 23.610],
  ["M9", 155.362, 11.610],
  ["M9", 155.362, 17.610],
  ["M9", 155.362, 23.610],
  ["M9", 165.362, 111.610],
  ["M9", 165.362, 117.610],
  ["M9", 165.362, 123.610],
  ["M9", 155.362, 111.610],
  ["M9", 155.362, 117.610],
  ["M9", 155.362, 123.610],
  ["M9", 215.362, 61.610],
  ["M9", 215.362, 67.610],
  ["M9", 215.362, 73.610],
  ["M9", 205.362, 61.610],
  ["M9", 205.362, 67.610],
  ["M9", 205.362, 73.610],
  ["M9", 215.362, 161.610],
  ["M9", 215.362, 167.610],
  ["M9", 215.362, 173.610],
  ["M9", 205.362, 161.610],
  ["M9", 205.362, 167.610],
  ["M9", 205.362, 173.610],
  ["M9", 265.362, 11.610],
  ["M9", 265.362, 17.610],
  ["M9", 265.362, 23.610],
  ["M9", 255.362, 11.610],
  ["M9", 255.362, 17.610],
  ["M9", 255.362, 23.610],
  ["M9", 265.362, 111.610],
  ["M9", 265.362, 117.610],
  ["M9", 265.362, 123.610],
  ["M9", 255.362, 111.610],
  ["M9", 255.362, 117.610],
  ["M9", 255.362, 123.610],
]
