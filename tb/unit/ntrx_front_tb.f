rtl/ntrx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/ntrx_clock_gate.sv
rtl/ntrx_crc32c.sv
rtl/ntrx_rx_skid.sv
rtl/ntrx_byte_funnel.sv
rtl/ntrx_pdu_aligner.sv
rtl/ntrx_pdu_parser.sv
rtl/ntrx_config.sv
rtl/ntrx_front.sv
tb/unit/ntrx_front_tb.sv
