{
 "top": "ntrx",
 "files": [
  "rtl/ntrx_pkg.sv",
  "rtl/ntrx.sv",
  "rtl/ntrx_axi_writer.sv",
  "rtl/ntrx_burst_former.sv",
  "rtl/ntrx_byte_funnel.sv",
  "rtl/ntrx_capsule_handler.sv",
  "rtl/ntrx_clock_gate.sv",
  "rtl/ntrx_config.sv",
  "rtl/ntrx_crc32c.sv",
  "rtl/ntrx_desc_rings.sv",
  "rtl/ntrx_front.sv",
  "rtl/ntrx_gated_queue.sv",
  "rtl/ntrx_host_rotate.sv",
  "rtl/ntrx_mbist.sv",
  "rtl/ntrx_payload_staging.sv",
  "rtl/ntrx_pdu_aligner.sv",
  "rtl/ntrx_pdu_parser.sv",
  "rtl/ntrx_placement.sv",
  "rtl/ntrx_protocol.sv",
  "rtl/ntrx_r2t_scheduler.sv",
  "rtl/ntrx_reset.sv",
  "rtl/ntrx_response_tracker.sv",
  "rtl/ntrx_rx_skid.sv",
  "rtl/ntrx_solicit_tracker.sv",
  "rtl/ntrx_sram_128x64_2p.sv",
  "rtl/ntrx_sram_256x128.sv",
  "rtl/ntrx_sram_256x64.sv",
  "rtl/ntrx_sram_64x256.sv",
  "rtl/ntrx_verdict_queue.sv",
  "rtl/ntrx_write_combiner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "por_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ntrx_tb",
  "files": [
   "tb/models/ntrx_sram_fault.sv",
   "tb/ntrx_ref_model.sv",
   "tb/ntrx_tb_stimulus.sv",
   "tb/ntrx_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=rate_data",
   "+test=rate_control",
   "+test=latency",
   "+test=errors +seed=3",
   "+test=cut_data",
   "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
   "+test=backpressure +seed=7",
   "+test=small_split +seed=11",
   "+test=config +seed=13",
   "+test=bist",
   "+test=bist_fault +fault=u_payload_ram2.u_macro"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/ntrx_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "flow/ntrx.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
