// Scan shift through all chains of the netlist with scan, checked against the chain lengths.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_en = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  ntrx dut (.*);

  always #2.5 clk = ~clk;

  // CHAIN LENGTHS
  int lengths [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int file;
    int count;
    int value;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d", value) == 1) begin
      if (count < CHAINS) begin
        lengths[count] = value;
      end
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan shift: %0d chain lengths in %s, the netlist has %0d chains", count, path, CHAINS);
    end
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] < 1) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, lengths[chain]);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  endtask

  // PATTERN
  // Zeros flush the unknown start, so that a single one then marks the length. Alternating
  // bits and a pseudo-random stretch of each chain's own follow, and the run goes on until
  // all of it has come out.
  int walk_at;
  int alternate_at;
  int random_at;
  int random_end;
  int cycles;
  bit stream [CHAINS][];

  task automatic build_streams();
    int unsigned state;
    walk_at = longest + 8;
    alternate_at = walk_at + 1 + MARGIN;
    random_at = alternate_at + MARGIN;
    random_end = random_at + 4 * MARGIN;
    cycles = random_end + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0f0f) ^ 32'h1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == walk_at) begin
          stream[chain][cycle] = 1'b1;
        end else if (cycle >= alternate_at && cycle < random_at) begin
          stream[chain][cycle] = cycle[0];
        end else if (cycle >= random_at && cycle < random_end) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][cycle] = state[7];
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // SHIFT AND COMPARE
  // The input changes on the falling edge and the output is read there too, so after rising
  // edge k a chain of length L shows the bit that was applied before edge k - L + 1.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int arrival [CHAINS];

  initial begin
    int failed;
    read_lengths();
    build_streams();
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      arrival[chain] = -1;
      scan_in[chain] = stream[chain][0];
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - lengths[chain] + 1;
        if (cycle >= walk_at && cycle < alternate_at + longest && arrival[chain] < 0
            && scan_out[chain] === 1'b1) begin
          arrival[chain] = cycle - walk_at + 1;
        end
        if (source >= 0 && scan_out[chain] !== stream[chain][source]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
        end
        if (cycle + 1 < cycles) begin
          scan_in[chain] = stream[chain][cycle + 1];
        end
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && arrival[chain] == lengths[chain]) begin
        $display("scan shift: chain %0d length %0d, marker after %0d cycles, %0d bits compared",
                 chain, lengths[chain], arrival[chain], cycles - lengths[chain] + 1);
      end else begin
        string note;
        if (unknowns[chain] != 0) begin
          note = $sformatf(", %0d of them unknown", unknowns[chain]);
        end else if (mismatches[chain] == cycles - lengths[chain] + 1) begin
          note = ", every bit inverted";
        end else begin
          note = "";
        end
        failed++;
        $display("scan shift: chain %0d length %0d, marker after %0d cycles, %0d mismatches from cycle %0d%s",
                 chain, lengths[chain], arrival[chain], mismatches[chain], first_mismatch[chain], note);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
