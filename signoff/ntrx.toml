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
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/ntrx_sram_core.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/ntrx_sram_core.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/ntrx_sram_core.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/ntrx_sram_fault.sv", "tb/models/ntrx_sram_core.sv", "tb/models/fakeregfile_128x64.sv"]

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

# STRUCTURE
# Constant outputs and unread inputs that the interface itself fixes.
[[allow]]
what = "constant_output"
names = ["host_awid", "host_awsize", "host_awburst", "host_awaddr[0]", "host_awaddr[1]",
  "host_awaddr[2]", "host_awaddr[3]", "host_awaddr[4]", "host_awlen[4]", "host_awlen[5]",
  "host_awlen[6]", "host_awlen[7]"]
reason = "every burst has ID 0, 32-byte beats, INCR, an address aligned to 32 bytes and at most 16 beats (Interface, Host write master)"

[[allow]]
what = "constant_output"
names = ["r2t_data[1]", "r2t_data[2]", "r2t_data[3]", "r2t_data[4]", "r2t_data[5]",
  "r2t_data[6]", "r2t_data[7]", "r2t_data[66]", "r2t_data[67]", "r2t_data[68]",
  "r2t_data[69]", "r2t_data[70]", "r2t_data[71]", "r2t_data[72]", "r2t_data[73]",
  "r2t_data[74]", "r2t_data[75]", "r2t_data[76]", "r2t_data[77]", "r2t_data[78]",
  "r2t_data[79]", "r2t_data[98]", "r2t_data[99]", "r2t_data[100]", "r2t_data[101]",
  "r2t_data[102]", "r2t_data[103]", "r2t_data[104]", "r2t_data[105]", "r2t_data[106]",
  "r2t_data[107]", "r2t_data[108]", "r2t_data[109]", "r2t_data[110]", "r2t_data[111]",
  "r2t_data[116]", "r2t_data[117]", "r2t_data[118]", "r2t_data[119]", "r2t_data[120]",
  "r2t_data[121]", "r2t_data[122]", "r2t_data[123]", "r2t_data[124]", "r2t_data[125]",
  "r2t_data[126]", "r2t_data[127]"]
reason = "the kind takes two values, R2TO and R2TL stay below 256 KB, status codes fit four bits and the last byte is 0 (Interface, R2T port)"

[[allow]]
what = "unread_input"
names = ["desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]",
  "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
  "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[105]",
  "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]",
  "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
  "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
  "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]",
  "desc_data[126]"]
reason = "reserved zero fields of the descriptor (Interface, Descriptor post)"

[[allow]]
what = "unread_input"
names = ["host_bid"]
reason = "every burst has ID 0, so the response ID is only checked by a simulation assertion (Interface, Host write master)"

# BENCH BEYOND TWELVE RUNS
# The design description holds the twelve runs that the bench allows. Beyond them: the close
# case with 120-cycle responses from the all-ones start, which once stalled the engine for good
# (review case S3); the runs budget_wait, budget_wait_r2t and budget_faulty, whose BUDGET
# writes wait in the request skid while close markers go round (review rows P2, P4 and E9);
# and the runs of the port cases of release 1.5 (TTAGs held by their records, faults of
# H2CData headers on closed connections and their latency, the order of entry writes, fatal
# errors and BUDGET writes, dropped PDUs longer than the staging, the receive rate with four
# combining entries, the room of the record queue, the write capsule rate) and the runs of
# the link writes of appends, and the run of writes whose new head shares a bank with the head
# they read (same_bank). Sign-off builds no skid probe, because its runs are also
# simulated on netlists, so the budget runs check function only here (+stimulus_only), and
# make bench-extra checks their bound, the kinds of link write of run write_links and the
# same-bank takes of run same_bank.
[[extra_bench]]
top = "ntrx_tb"
files = ["tb/models/ntrx_sram_fault.sv", "tb/ntrx_ref_model.sv", "tb/ntrx_tb_stimulus.sv", "tb/ntrx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=rate_control +close_latency=120 +verilator+seed+1 +verilator+rand+reset+1",
  "+test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8 +stimulus_only",
  "+test=budget_wait +closes=96 +close_latency=100 +budget_pairs=8 +r2t_writes=4 +r2t_hold=250 +r2t_every=2 +stimulus_only",
  "+test=budget_wait +closes=96 +close_latency=60 +budget_pairs=8 +faulty_headers=2 +stimulus_only",
  "+test=ttag_record_held +seed=5 +rounds=8",
  "+test=closed_pdu_fault",
  "+test=framing_latency",
  "+test=tracker_order +order_case=close_walk_link",
  "+test=tracker_order +order_case=close_walk_link +second_gap=6 +data_gap=1",
  "+test=tracker_order +order_case=close_walk_link +one_buffer",
  "+test=tracker_order +order_case=close_walk_link +evict +second_gap=1",
  "+test=tracker_order +order_case=fatal_after_budget",
  "+test=tracker_order +order_case=fatal_behind_reopen",
  "+test=dropped_long",
  "+test=wc4_rate +seed=1",
  "+test=record_room +error_limit=1000",
  "+test=record_stress +seed=1 +rounds=80 +no_close",
  "+test=write_capsules",
  "+test=write_links +seed=1",
  "+test=same_bank"]
