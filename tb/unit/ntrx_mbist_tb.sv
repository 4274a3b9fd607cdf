module ntrx_mbist_tb;

  import ntrx_pkg::*;

  localparam int INIT_CYCLES  = 40;
  localparam int BIST_LIMIT   = 3000;
  localparam int RESET_CYCLES = 16;

  logic clk;
  int   cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
  end

  always #0.5 clk = ~clk;

  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A four-state simulator keeps this unknown, a two-state one does not.
  logic x_probe;
  bit   four_state;

  initial begin
    x_probe = 1'bx;
    #0.1;
    four_state = $isunknown(x_probe);
  end

  // RESET CONTROLLER AND BIST
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic rst_front_n;
  logic rst_protocol_n;
  logic rst_placement_n;
  logic rst_mbist_n;
  logic por_front_n;
  logic por_placement_n;
  logic bist_start;
  logic bist_busy;
  logic run_init;
  logic init_busy;
  logic ports_open;
  logic bist_done;
  logic bist_fail;
  logic [BIST_W-1:0] bist_ctrl;
  logic [11:0]       bist_error;

  ntrx_reset u_reset (
    .clk             (clk),
    .por_n           (por_n),
    .rst_n           (rst_n),
    .bist_en         (bist_en),
    .rst_front_n     (rst_front_n),
    .rst_protocol_n  (rst_protocol_n),
    .rst_placement_n (rst_placement_n),
    .rst_mbist_n     (rst_mbist_n),
    .por_front_n     (por_front_n),
    .por_placement_n (por_placement_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .run_init        (run_init),
    .init_busy       (init_busy),
    .ports_open      (ports_open)
  );

  ntrx_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_mbist_n),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_ctrl  (bist_ctrl),
    .bist_error (bist_error),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // INITIALIZATION STAND-IN
  // Busy from the cycle after run_init, as the protocol part is.
  int init_left;

  always_ff @(posedge clk) begin
    if (!rst_protocol_n) begin
      init_busy <= 1'b0;
      init_left <= 0;
    end else if (run_init) begin
      init_busy <= 1'b1;
      init_left <= INIT_CYCLES - 1;
    end else if (init_left != 0) begin
      init_left <= init_left - 1;
    end else begin
      init_busy <= 1'b0;
    end
  end

  // MEMORIES
  // Instance names and error order follow the engine.
  logic              grant_re    [2];
  logic [6:0]        grant_raddr [2];
  logic [63:0]       grant_rdata [2];
  logic              grant_we    [2];
  logic [6:0]        grant_waddr [2];
  logic [63:0]       grant_wdata [2];
  logic              cmd_ce      [2];
  logic              cmd_we      [2];
  logic [7:0]        cmd_addr    [2];
  logic [63:0]       cmd_wdata   [2];
  logic [63:0]       cmd_rdata   [2];
  logic              ring_ce     [2];
  logic              ring_we     [2];
  logic [7:0]        ring_addr   [2];
  logic [127:0]      ring_wdata  [2];
  logic [127:0]      ring_rdata  [2];
  logic              wide_ce     [6];
  logic              wide_we     [6];
  logic [5:0]        wide_addr   [6];
  logic [255:0]      wide_wdata  [6];
  logic [255:0]      wide_rdata  [6];

  ntrx_sram_128x64_2p u_grant_ram0 (
    .clk (clk), .re (grant_re[0]), .raddr (grant_raddr[0]), .rdata (grant_rdata[0]),
    .we (grant_we[0]), .waddr (grant_waddr[0]), .wdata (grant_wdata[0]),
    .bist_ctrl (bist_ctrl), .bist_error (bist_error[0])
  );
  ntrx_sram_128x64_2p u_grant_ram1 (
    .clk (clk), .re (grant_re[1]), .raddr (grant_raddr[1]), .rdata (grant_rdata[1]),
    .we (grant_we[1]), .waddr (grant_waddr[1]), .wdata (grant_wdata[1]),
    .bist_ctrl (bist_ctrl), .bist_error (bist_error[1])
  );
  ntrx_sram_256x64 u_cmd_ram0 (
    .clk (clk), .ce (cmd_ce[0]), .we (cmd_we[0]), .addr (cmd_addr[0]), .wdata (cmd_wdata[0]),
    .rdata (cmd_rdata[0]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[2])
  );
  ntrx_sram_256x64 u_cmd_ram1 (
    .clk (clk), .ce (cmd_ce[1]), .we (cmd_we[1]), .addr (cmd_addr[1]), .wdata (cmd_wdata[1]),
    .rdata (cmd_rdata[1]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[3])
  );
  ntrx_sram_256x128 u_ring_ram0 (
    .clk (clk), .ce (ring_ce[0]), .we (ring_we[0]), .addr (ring_addr[0]), .wdata (ring_wdata[0]),
    .rdata (ring_rdata[0]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[4])
  );
  ntrx_sram_256x128 u_ring_ram1 (
    .clk (clk), .ce (ring_ce[1]), .we (ring_we[1]), .addr (ring_addr[1]), .wdata (ring_wdata[1]),
    .rdata (ring_rdata[1]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[5])
  );
  ntrx_sram_64x256 u_sqe_ram0 (
    .clk (clk), .ce (wide_ce[0]), .we (wide_we[0]), .addr (wide_addr[0]), .wdata (wide_wdata[0]),
    .rdata (wide_rdata[0]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[6])
  );
  ntrx_sram_64x256 u_sqe_ram1 (
    .clk (clk), .ce (wide_ce[1]), .we (wide_we[1]), .addr (wide_addr[1]), .wdata (wide_wdata[1]),
    .rdata (wide_rdata[1]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[7])
  );
  ntrx_sram_64x256 u_payload_ram0 (
    .clk (clk), .ce (wide_ce[2]), .we (wide_we[2]), .addr (wide_addr[2]), .wdata (wide_wdata[2]),
    .rdata (wide_rdata[2]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[8])
  );
  ntrx_sram_64x256 u_payload_ram1 (
    .clk (clk), .ce (wide_ce[3]), .we (wide_we[3]), .addr (wide_addr[3]), .wdata (wide_wdata[3]),
    .rdata (wide_rdata[3]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[9])
  );
  ntrx_sram_64x256 u_payload_ram2 (
    .clk (clk), .ce (wide_ce[4]), .we (wide_we[4]), .addr (wide_addr[4]), .wdata (wide_wdata[4]),
    .rdata (wide_rdata[4]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[10])
  );
  ntrx_sram_64x256 u_payload_ram3 (
    .clk (clk), .ce (wide_ce[5]), .we (wide_we[5]), .addr (wide_addr[5]), .wdata (wide_wdata[5]),
    .rdata (wide_rdata[5]), .bist_ctrl (bist_ctrl), .bist_error (bist_error[11])
  );

  // CLOCK GATE
  logic       gate_enable;
  logic       gate_scan;
  logic       gated_clk;
  logic [7:0] source_count;
  logic [7:0] gated_copy;
  int         gated_edges;

  initial begin
    source_count = 8'd0;
    gated_copy = 8'd0;
    gated_edges = 0;
  end

  ntrx_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (gate_scan),
    .gated_clk (gated_clk)
  );

  always @(posedge clk) begin
    source_count <= source_count + 8'd1;
  end

  always @(posedge gated_clk) begin
    gated_copy <= source_count;
    gated_edges <= gated_edges + 1;
  end

  // CHECKS ON EVERY CYCLE
  // Sampled just ahead of each edge, once the first reset has reached every part.
  bit   checking = 1'b0;
  int   bist_start_count = 0;
  int   run_init_count = 0;
  int   bist_start_cycle = -1;
  int   bist_end_cycle = -1;
  int   run_init_cycle = -1;
  int   open_cycle = -1;
  logic bist_busy_last = 1'b0;
  logic ports_open_last = 1'b0;

  task automatic fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  logic reset_sampled = 1'b0;

  // ports_open is a flop, so it falls after the first edge that samples a reset.
  task automatic check_cycle();
    if (reset_sampled && ports_open !== 1'b0) begin
      fail("ports open during a reset");
    end
    reset_sampled = !por_n || !rst_n;
    if (ports_open && (bist_busy || init_busy)) begin
      fail("ports open while BIST or initialization runs");
    end
    if (run_init && bist_busy) begin
      fail("run_init during BIST");
    end
    if (bist_start) begin
      bist_start_count++;
      bist_start_cycle = cycle;
    end
    if (bist_busy_last && !bist_busy) begin
      bist_end_cycle = cycle;
    end
    if (run_init) begin
      run_init_count++;
      run_init_cycle = cycle;
    end
    if (ports_open && !ports_open_last) begin
      open_cycle = cycle;
    end
    bist_busy_last = bist_busy;
    ports_open_last = ports_open;
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_bus();
      check_cycle();
    end
  end

  // MARCH C- REFERENCE
  // Every access on the BIST bus is compared with the expected sequence, and every read must
  // be checked in the following cycle against the value it should return.
  typedef struct packed {
    logic       write;
    logic       value;
    logic [7:0] address;
  } access_t;

  access_t march[$];
  logic    read_last = 1'b0;
  logic    value_last = 1'b0;

  task automatic expect_element(input bit down, input int first_read, input int write_value);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address;
      address = down ? 8'(255 - step) : 8'(step);
      if (first_read >= 0) begin
        march.push_back('{write: 1'b0, value: 1'(first_read), address: address});
      end
      if (write_value >= 0) begin
        march.push_back('{write: 1'b1, value: 1'(write_value), address: address});
      end
    end
  endtask

  task automatic check_bus();
    access_t seen;
    access_t wanted;
    logic    read_now;
    read_now = 1'b0;
    if (bist_ctrl[BIST_ACTIVE] && bist_ctrl[BIST_CHECK] !== read_last) begin
      fail("BIST check not in the cycle after its read");
    end
    if (read_last && bist_ctrl[BIST_EXPECT] !== value_last) begin
      fail("BIST expected value wrong");
    end
    if (bist_start) begin
      march.delete();
      expect_element(1'b0, -1, 0);
      expect_element(1'b0, 0, 1);
      expect_element(1'b0, 1, 0);
      expect_element(1'b1, 0, 1);
      expect_element(1'b1, 1, 0);
      expect_element(1'b0, 0, -1);
    end
    if (bist_ctrl[BIST_ACTIVE] && bist_ctrl[BIST_CE]) begin
      seen = '{write: bist_ctrl[BIST_WE], value: bist_ctrl[BIST_DATA], address: bist_ctrl[7:0]};
      if (march.size() == 0) begin
        fail("BIST access past the end of the march");
      end else begin
        wanted = march.pop_front();
        read_now = !wanted.write;
        value_last = wanted.value;
        if (seen.write !== wanted.write || seen.address !== wanted.address
            || (seen.write && seen.value !== wanted.value)) begin
          fail($sformatf("BIST access write %b value %b address %0d, expected write %b value %b address %0d",
                        seen.write, seen.value, seen.address, wanted.write, wanted.value, wanted.address));
        end
      end
    end
    if (bist_busy_last && !bist_busy && bist_done && march.size() != 0) begin
      fail($sformatf("BIST ended with %0d accesses left", march.size()));
    end
    read_last = read_now;
  endtask

  // STIMULUS HELPERS
  task automatic idle_ports();
    for (int i = 0; i < 2; i++) begin
      grant_re[i] = 1'b0;
      grant_we[i] = 1'b0;
      cmd_ce[i] = 1'b0;
      ring_ce[i] = 1'b0;
    end
    for (int i = 0; i < 6; i++) begin
      wide_ce[i] = 1'b0;
    end
  endtask

  // Random functional traffic, which the wrappers must shut out while BIST runs.
  task automatic random_ports();
    for (int i = 0; i < 2; i++) begin
      grant_re[i] = 1'($urandom);
      grant_raddr[i] = 7'($urandom);
      grant_we[i] = 1'($urandom);
      grant_waddr[i] = 7'($urandom);
      grant_wdata[i] = {$urandom, $urandom};
      cmd_ce[i] = 1'($urandom);
      cmd_we[i] = 1'($urandom);
      cmd_addr[i] = 8'($urandom);
      cmd_wdata[i] = {$urandom, $urandom};
      ring_ce[i] = 1'($urandom);
      ring_we[i] = 1'($urandom);
      ring_addr[i] = 8'($urandom);
      ring_wdata[i] = {4{$urandom}};
    end
    for (int i = 0; i < 6; i++) begin
      wide_ce[i] = 1'($urandom);
      wide_we[i] = 1'($urandom);
      wide_addr[i] = 6'($urandom);
      wide_wdata[i] = {8{$urandom}};
    end
  endtask

  task automatic apply_reset(input bit power_on, input bit engine, input bit request, input int cycles);
    @(negedge clk);
    por_n = !power_on;
    rst_n = !engine;
    bist_en = request;
    @(posedge clk);
    #0.1;
    if (ports_open !== 1'b0) begin
      fail("ports_open did not fall in the first cycle of the reset");
    end
    repeat (2) @(negedge clk);
    checking = 1'b1;
    bist_start_count = 0;
    run_init_count = 0;
    bist_start_cycle = -1;
    bist_end_cycle = -1;
    run_init_cycle = -1;
    open_cycle = -1;
    if (rst_front_n || rst_protocol_n || rst_placement_n || rst_mbist_n) begin
      fail("a reset copy is still high two cycles into the reset");
    end
    if (power_on && (por_front_n || por_placement_n)) begin
      fail("a power-on copy is still high two cycles into por_n");
    end
    if (!power_on && (por_front_n !== 1'b1 || por_placement_n !== 1'b1)) begin
      fail("a power-on copy fell during rst_n alone");
    end
    repeat (cycles - 3) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_busy !== 1'b0) begin
      fail("BIST outputs not cleared by the reset");
    end
    if (four_state && $isunknown({rst_front_n, rst_protocol_n, rst_placement_n, rst_mbist_n,
                                  por_front_n, por_placement_n, bist_start, run_init, ports_open})) begin
      fail("a reset controller output is unknown in reset");
    end
  endtask

  // The request is set in the reset's last cycle, after the other inputs.
  task automatic release_reset(input bit request_last);
    bist_en = request_last;
    @(negedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;
    bist_en = 1'b0;
  endtask

  task automatic wait_open(input bit expect_bist, input bit expect_fail, input bit traffic);
    int start;
    start = cycle;
    while (!ports_open && cycle - start < BIST_LIMIT + 1000) begin
      if (traffic) begin
        random_ports();
      end
      @(negedge clk);
    end
    idle_ports();
    if (!ports_open) begin
      fail("ports never opened");
      return;
    end
    @(negedge clk);
    if (run_init_count != 1) begin
      fail($sformatf("run_init pulsed %0d times", run_init_count));
    end
    if (open_cycle <= run_init_cycle + INIT_CYCLES) begin
      fail($sformatf("ports opened at %0d, initialization started at %0d", open_cycle, run_init_cycle));
    end
    if (expect_bist) begin
      if (bist_start_count != 1) begin
        fail($sformatf("bist_start pulsed %0d times", bist_start_count));
      end
      if (!(bist_start_cycle < bist_end_cycle && bist_end_cycle <= run_init_cycle)) begin
        fail("BIST and initialization out of order");
      end
      if (bist_end_cycle - start > BIST_LIMIT) begin
        fail($sformatf("BIST took %0d cycles", bist_end_cycle - start));
      end
      if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
        fail($sformatf("bist_done %b bist_fail %b, expected fail %b", bist_done, bist_fail, expect_fail));
      end
      $display("BIST from release to done: %0d cycles, release to open: %0d cycles",
               bist_end_cycle - start, open_cycle - start);
    end else begin
      if (bist_start_count != 0) begin
        fail("BIST ran without a request");
      end
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail("bist_done or bist_fail high after a reset with no BIST");
      end
    end
  endtask

  task automatic run_bist(input bit expect_fail, input logic [11:0] expect_errors);
    apply_reset(1'b0, 1'b1, 1'b1, RESET_CYCLES);
    release_reset(1'b1);
    wait_open(1'b1, expect_fail, 1'b1);
    if (bist_error !== expect_errors) begin
      fail($sformatf("error flags %b, expected %b", bist_error, expect_errors));
    end
  endtask

  // FUNCTIONAL ACCESS
  task automatic check_word(input string name, input logic [255:0] seen, input logic [255:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s read %h, expected %h", name, seen, wanted));
    end
  endtask

  task automatic check_functional();
    logic [63:0]  word64;
    logic [127:0] word128;
    logic [255:0] word256;

    // single-port writes at the first and last word, then reads
    word64 = 64'h0123_4567_89ab_cdef;
    word128 = {word64, ~word64};
    word256 = {word128, word128 ^ {4{32'h5a5a_a5a5}}};
    @(negedge clk);
    cmd_ce[1] = 1'b1;
    cmd_we[1] = 1'b1;
    cmd_addr[1] = 8'd255;
    cmd_wdata[1] = word64;
    ring_ce[0] = 1'b1;
    ring_we[0] = 1'b1;
    ring_addr[0] = 8'd0;
    ring_wdata[0] = word128;
    wide_ce[3] = 1'b1;
    wide_we[3] = 1'b1;
    wide_addr[3] = 6'd63;
    wide_wdata[3] = word256;
    @(negedge clk);
    cmd_we[1] = 1'b0;
    ring_we[0] = 1'b0;
    wide_we[3] = 1'b0;
    @(negedge clk);
    idle_ports();
    check_word("command RAM", {192'd0, cmd_rdata[1]}, {192'd0, word64});
    check_word("ring RAM", {128'd0, ring_rdata[0]}, {128'd0, word128});
    check_word("payload RAM", wide_rdata[3], word256);
    @(negedge clk);
    if (four_state && !$isunknown(cmd_rdata[1])) begin
      fail("read data held after a cycle with no read");
    end

    // register file: a read of the word being written returns the old word
    grant_we[0] = 1'b1;
    grant_waddr[0] = 7'd77;
    grant_wdata[0] = word64;
    @(negedge clk);
    grant_re[0] = 1'b1;
    grant_raddr[0] = 7'd77;
    grant_wdata[0] = ~word64;
    @(negedge clk);
    check_word("register file, read during write", {192'd0, grant_rdata[0]}, {192'd0, word64});
    grant_we[0] = 1'b0;
    @(negedge clk);
    check_word("register file, read after write", {192'd0, grant_rdata[0]}, {192'd0, ~word64});
    idle_ports();
    @(negedge clk);
    if (four_state && !$isunknown(grant_rdata[0])) begin
      fail("register file read data held after a cycle with no read");
    end
  endtask

  // CLOCK GATE CHECK
  // The enable changes just after the rising edge, as it does from a flop, and takes effect
  // at the next edge. The gated flop must take the value from before its edge.
  task automatic check_clock_gate();
    int  edges_before;
    int  expected;
    bit  passed;
    expected = 0;
    passed = 1'b0;
    @(posedge clk);
    #0.1;
    edges_before = gated_edges;
    for (int i = 0; i < 64; i++) begin
      gate_enable = 1'($urandom);
      gate_scan = (i % 16) == 5;
      passed = gate_enable || gate_scan;
      if (passed) begin
        expected++;
      end
      @(posedge clk);
      #0.1;
      if (passed && gated_copy !== source_count - 8'd1) begin
        fail("gated flop took the new value");
      end
    end
    gate_enable = 1'b0;
    gate_scan = 1'b0;
    if (gated_edges - edges_before != expected) begin
      fail($sformatf("%0d gated edges, expected %0d", gated_edges - edges_before, expected));
    end
  endtask

  // TEST SEQUENCE
  initial begin
    idle_ports();
    gate_enable = 1'b0;
    gate_scan = 1'b0;
    ntrx_sram_fault::clear();
    #0.2;
    $display("four-state checks %s", four_state ? "on" : "off");

    $display("power-on reset with BIST requested");
    apply_reset(1'b1, 1'b1, 1'b1, RESET_CYCLES);
    release_reset(1'b1);
    wait_open(1'b1, 1'b0, 1'b1);

    $display("functional access through the wrappers");
    check_functional();

    $display("rst_n alone, no BIST");
    apply_reset(1'b0, 1'b1, 1'b0, RESET_CYCLES);
    release_reset(1'b0);
    wait_open(1'b0, 1'b0, 1'b0);

    $display("por_n alone with bist_en high: not sampled");
    apply_reset(1'b1, 1'b0, 1'b1, RESET_CYCLES);
    release_reset(1'b1);
    wait_open(1'b0, 1'b0, 1'b0);

    $display("bist_en high, then low in the last cycle of rst_n");
    apply_reset(1'b0, 1'b1, 1'b1, RESET_CYCLES);
    release_reset(1'b0);
    wait_open(1'b0, 1'b0, 1'b0);

    $display("stuck-at 1 in a register file");
    ntrx_sram_fault::instance_suffix = "u_grant_ram1.u_macro";
    ntrx_sram_fault::word = 100;
    ntrx_sram_fault::bit_index = 63;
    ntrx_sram_fault::stuck_value = 1'b1;
    run_bist(1'b1, 12'b0000_0000_0010);

    $display("stuck-at 0 in a 256x64 RAM");
    ntrx_sram_fault::instance_suffix = "u_cmd_ram0.u_macro";
    ntrx_sram_fault::word = 255;
    ntrx_sram_fault::bit_index = 0;
    ntrx_sram_fault::stuck_value = 1'b0;
    run_bist(1'b1, 12'b0000_0000_0100);

    $display("stuck-at 1 in a 256x128 RAM");
    ntrx_sram_fault::instance_suffix = "u_ring_ram1.u_macro";
    ntrx_sram_fault::word = 0;
    ntrx_sram_fault::bit_index = 127;
    ntrx_sram_fault::stuck_value = 1'b1;
    run_bist(1'b1, 12'b0000_0010_0000);

    $display("stuck-at 0 in a 64x256 RAM");
    ntrx_sram_fault::instance_suffix = "u_payload_ram2.u_macro";
    ntrx_sram_fault::word = 63;
    ntrx_sram_fault::bit_index = 200;
    ntrx_sram_fault::stuck_value = 1'b0;
    run_bist(1'b1, 12'b0100_0000_0000);

    $display("a partial name selects no macro");
    ntrx_sram_fault::instance_suffix = "ram2.u_macro";
    run_bist(1'b0, 12'b0000_0000_0000);

    $display("rst_n in the middle of BIST, then BIST again");
    ntrx_sram_fault::clear();
    apply_reset(1'b0, 1'b1, 1'b1, RESET_CYCLES);
    release_reset(1'b1);
    repeat (1200) @(negedge clk);
    if (!bist_busy) begin
      fail("BIST not running");
    end
    run_bist(1'b0, 12'b0000_0000_0000);

    $display("rst_n with no BIST clears the result");
    apply_reset(1'b0, 1'b1, 1'b0, RESET_CYCLES);
    release_reset(1'b0);
    wait_open(1'b0, 1'b0, 1'b0);

    $display("clock gate");
    check_clock_gate();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
