rtl/ntrx_pkg.sv
tb/models/ntrx_sram_fault.sv
tb/models/ntrx_sram_core.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeregfile_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/ntrx_sram_256x64.sv
rtl/ntrx_sram_256x128.sv
rtl/ntrx_sram_64x256.sv
rtl/ntrx_sram_128x64_2p.sv
rtl/ntrx_clock_gate.sv
rtl/ntrx_gated_queue.sv
rtl/ntrx_capsule_handler.sv
rtl/ntrx_solicit_tracker.sv
rtl/ntrx_r2t_scheduler.sv
rtl/ntrx_desc_rings.sv
rtl/ntrx_protocol.sv
tb/unit/ntrx_protocol_tb.sv
