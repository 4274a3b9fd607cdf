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
rtl/ntrx_reset.sv
rtl/ntrx_mbist.sv
tb/unit/ntrx_mbist_tb.sv
