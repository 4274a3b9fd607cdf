// Four-state reset test: every control output must be known once a reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int FIRST_CHECKED = 3;
  localparam int SETTLE_CYCLES = 400;

  // PORTS
  logic         clk = 1'b0;
  logic         por_n = 1'b1;
  logic         rst_n = 1'b1;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic [8:0]   rx_tuser = '0;
  logic         host_awvalid;
  logic         host_awready = 1'b1;
  logic [3:0]   host_awid;
  logic [63:0]  host_awaddr;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_wvalid;
  logic         host_wready = 1'b1;
  logic [255:0] host_wdata;
  logic [31:0]  host_wstrb;
  logic         host_wlast;
  logic         host_bvalid = 1'b0;
  logic         host_bready;
  logic [3:0]   host_bid = '0;
  logic [1:0]   host_bresp = '0;
  logic         sq_valid;
  logic         sq_ready = 1'b1;
  logic [511:0] sq_data;
  logic [1:0]   sq_kind;
  logic [7:0]   sq_conn;
  logic [8:0]   sq_tag;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [63:0]  cpl_data;
  logic         r2t_valid;
  logic         r2t_ready = 1'b1;
  logic [127:0] r2t_data;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic [1:0]   desc_space;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_en = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  ntrx dut (.*);

  always #0.5 clk = ~clk;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{"rx_tready", "host_awvalid", "host_wvalid", "host_bready",
    "sq_valid", "cpl_valid", "r2t_valid", "desc_ready", "desc_space[0]", "desc_space[1]",
    "bist_done", "bist_fail"};

  function automatic logic [OUTPUTS-1:0] controls();
    return {bist_fail, bist_done, desc_space, desc_ready, r2t_valid, cpl_valid, sq_valid,
            host_bready, host_wvalid, host_awvalid, rx_tready};
  endfunction

  // CHECKING
  // A check runs on every falling edge once armed. The first cycle of a reset is the one after
  // the first rising edge that samples it low.
  bit    armed = 1'b0;
  int    cycle = 0;
  string phase = "start";
  int    unknown_cycles [OUTPUTS];
  int    first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  int    checked = 0;
  int    unknown_at_start = -1;
  bit    opened = 1'b0;

  initial begin
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] values;
    cycle++;
    if (unknown_at_start < 0) begin
      unknown_at_start = $countbits(controls(), 1'bx, 1'bz);
    end
    if (armed) begin
      checked++;
      values = controls();
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            first_phase[index] = phase;
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // RESET SEQUENCES
  // Inputs change on the falling edge, half a cycle ahead of the edge that samples them.
  task automatic assert_reset(bit power_on, bit engine, string name);
    @(negedge clk);
    phase = name;
    por_n = !power_on;
    rst_n = !engine;
    repeat (FIRST_CHECKED) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - FIRST_CHECKED) @(posedge clk);
    @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    phase = {name, " released"};
    opened = 1'b0;
    repeat (SETTLE_CYCLES) begin
      @(posedge clk);
      opened |= rx_tready === 1'b1 && desc_ready === 1'b1;
    end
  endtask

  initial begin
    string sequence_name;
    int failed;
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      $fatal(1, "reset x: no +sequence=por|rst|both");
    end
    repeat (2) @(posedge clk);
    case (sequence_name)
      "por":  assert_reset(1'b1, 1'b0, "por_n");
      "both": assert_reset(1'b1, 1'b1, "por_n and rst_n");
      "rst": begin
        assert_reset(1'b1, 1'b0, "por_n first");
        assert_reset(1'b0, 1'b1, "rst_n");
      end
      default: $fatal(1, "reset x: unknown sequence %s", sequence_name);
    endcase
    @(negedge clk);

    // VERDICT
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failed++;
        $display("reset x: %s unknown in %0d cycles, first in cycle %0d (%s)", NAMES[index],
                 unknown_cycles[index], first_unknown[index], first_phase[index]);
      end
    end
    // A run whose ports never open after the last release shows nothing about the outputs.
    $display("reset x: %0d of %0d outputs unknown before the first reset", unknown_at_start, OUTPUTS);
    if (checked == 0 || !opened) begin
      $display("RESET X FAIL: sequence %s, ports %s open within %0d cycles of the release",
               sequence_name, opened ? "did" : "did not", SETTLE_CYCLES);
      $fatal(1, "reset x failed");
    end
    if (failed != 0) begin
      $display("RESET X FAIL: sequence %s, %0d of %0d outputs unknown", sequence_name, failed, OUTPUTS);
      $fatal(1, "reset x failed");
    end
    $display("RESET X PASS: sequence %s, %0d outputs known in %0d cycles", sequence_name, OUTPUTS, checked);
    $finish;
  end

endmodule
