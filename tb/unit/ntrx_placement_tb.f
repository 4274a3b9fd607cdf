rtl/ntrx_pkg.sv
tb/models/ntrx_sram_fault.sv
tb/models/ntrx_sram_core.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/ntrx_sram_64x256.sv
rtl/ntrx_clock_gate.sv
rtl/ntrx_payload_staging.sv
rtl/ntrx_verdict_queue.sv
rtl/ntrx_burst_former.sv
rtl/ntrx_host_rotate.sv
rtl/ntrx_write_combiner.sv
rtl/ntrx_axi_writer.sv
rtl/ntrx_response_tracker.sv
rtl/ntrx_placement.sv
tb/unit/ntrx_placement_tb.sv
