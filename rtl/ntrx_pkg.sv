// Shared constants of the receive engine.
package ntrx_pkg;

  // PDU TYPES
  localparam logic [7:0] PDU_ICREQ      = 8'h00;
  localparam logic [7:0] PDU_H2C_TERM   = 8'h02;
  localparam logic [7:0] PDU_CAPSULE    = 8'h04;
  localparam logic [7:0] PDU_H2C_DATA   = 8'h06;

  // HEADER LENGTHS
  localparam int HLEN_ICREQ    = 128;
  localparam int HLEN_H2C_TERM = 24;
  localparam int HLEN_CAPSULE  = 72;
  localparam int HLEN_H2C_DATA = 24;

  // FATAL ERROR CODES (termination descriptor status)
  localparam logic [3:0] ERR_NONE      = 4'd0;
  localparam logic [3:0] ERR_FRAMING   = 4'd1;
  localparam logic [3:0] ERR_PDU_TYPE  = 4'd2;
  localparam logic [3:0] ERR_HDGST     = 4'd3;
  localparam logic [3:0] ERR_TTAG      = 4'd4;
  localparam logic [3:0] ERR_DATAO     = 4'd5;
  localparam logic [3:0] ERR_DATAL     = 4'd6;
  localparam logic [3:0] ERR_CLOSED    = 4'd7;
  localparam logic [3:0] ERR_DIGEST    = 4'd8;

  // RECORD STATUS (cpl_ port)
  localparam logic [2:0] REC_PLACED     = 3'd0;
  localparam logic [2:0] REC_DDGST      = 3'd1;
  localparam logic [2:0] REC_CLOSED     = 3'd2;
  localparam logic [2:0] REC_HOST_ERROR = 3'd3;
  localparam logic [2:0] REC_CLOSE_END  = 3'd4;

  // SUBMISSION PORT KINDS
  localparam logic [1:0] SQ_COMMAND  = 2'd0;
  localparam logic [1:0] SQ_UNTAGGED = 2'd1;
  localparam logic [1:0] SQ_CONTROL  = 2'd2;

  // R2T PORT KINDS
  localparam logic [7:0] R2T_GRANT = 8'd0;
  localparam logic [7:0] R2T_TERM  = 8'd1;

  // MEMORY BIST CONTROL BUS
  // One bus reaches every SRAM wrapper. Read data is compared inside the wrapper.
  localparam int BIST_W       = 15;
  localparam int BIST_ACTIVE  = 14;  // wrapper hands the macro to BIST
  localparam int BIST_CLEAR   = 13;  // clear the sticky error flag
  localparam int BIST_CE      = 12;  // access this cycle
  localparam int BIST_WE      = 11;  // write, else read
  localparam int BIST_DATA    = 10;  // background bit written, expanded to the word
  localparam int BIST_CHECK   = 9;   // compare the read data that returns this cycle
  localparam int BIST_EXPECT  = 8;   // background bit that read should hold
  // bits 7:0 carry the address

  localparam int MDTS_BYTES = 262144;
  localparam int BUDGET_UNIT_BYTES = 16384;

endpackage
