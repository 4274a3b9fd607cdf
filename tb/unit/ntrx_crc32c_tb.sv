// Unit testbench of the CRC32C digest check, both digest placements.
module ntrx_crc32c_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICES UNDER TEST
  logic         inline_valid;
  logic         inline_first;
  logic         inline_last;
  logic [5:0]   inline_bytes;
  logic [255:0] inline_data;
  logic         inline_check_valid;
  logic         inline_check_good;

  logic         separate_valid;
  logic         separate_first;
  logic         separate_last;
  logic [5:0]   separate_bytes;
  logic [255:0] separate_data;
  logic [31:0]  separate_digest;
  logic         separate_check_valid;
  logic         separate_check_good;

  ntrx_crc32c #(
    .DIGEST_INLINE (1'b1)
  ) u_inline (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (inline_valid),
    .in_first    (inline_first),
    .in_last     (inline_last),
    .in_bytes    (inline_bytes),
    .in_keep     (keep_lanes(inline_bytes)),
    .in_data     (inline_data),
    .in_digest   (32'd0),
    .check_valid (inline_check_valid),
    .check_good  (inline_check_good)
  );

  ntrx_crc32c #(
    .DIGEST_INLINE (1'b0)
  ) u_separate (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (separate_valid),
    .in_first    (separate_first),
    .in_last     (separate_last),
    .in_bytes    (separate_bytes),
    .in_keep     (keep_lanes(separate_bytes)),
    .in_data     (separate_data),
    .in_digest   (separate_digest),
    .check_valid (separate_check_valid),
    .check_good  (separate_check_good)
  );

  function automatic logic [31:0] keep_lanes(input logic [5:0] count);
    logic [31:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = (6'(lane) < count);
    end
    return mask;
  endfunction

  // VECTORS
  typedef byte unsigned message_t[$];

  message_t    messages[$];
  logic [31:0] digests[$];
  bit          goods[$];

  task automatic read_vectors(input string path);
    int          file;
    int          length;
    int          value;
    int          good;
    logic [31:0] digest;
    message_t    message;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %h %d", length, digest, good) == 3) begin
      message = {};
      for (int i = 0; i < length; i++) begin
        void'($fscanf(file, "%h", value));
        message.push_back(byte'(value));
      end
      messages.push_back(message);
      digests.push_back(digest);
      goods.push_back(good != 0);
    end
    $fclose(file);
  endtask

  // DRIVERS
  int idle_percent = 30;

  task automatic idle_cycles();
    while ($urandom_range(99) < idle_percent) begin
      @(posedge clk);
    end
  endtask

  task automatic drive_inline();
    message_t stream;
    int       offset;
    for (int m = 0; m < messages.size(); m++) begin
      stream = messages[m];
      for (int b = 0; b < 4; b++) begin
        stream.push_back(byte'(digests[m] >> (8 * b)));
      end
      offset = 0;
      while (offset < stream.size()) begin
        idle_cycles();
        inline_valid <= 1'b1;
        inline_first <= (offset == 0);
        inline_last  <= (stream.size() - offset <= 32);
        inline_bytes <= 6'((stream.size() - offset > 32) ? 32 : stream.size() - offset);
        for (int lane = 0; lane < 32; lane++) begin
          inline_data[lane*8+:8] <= (offset + lane < stream.size()) ? stream[offset+lane] : 8'($urandom);
        end
        offset += 32;
        @(posedge clk);
        inline_valid <= 1'b0;
      end
    end
  endtask

  task automatic drive_separate();
    message_t stream;
    int       offset;
    for (int m = 0; m < messages.size(); m++) begin
      stream = messages[m];
      offset = 0;
      while (offset < stream.size()) begin
        idle_cycles();
        separate_valid  <= 1'b1;
        separate_first  <= (offset == 0);
        separate_last   <= (stream.size() - offset <= 32);
        separate_bytes  <= 6'((stream.size() - offset > 32) ? 32 : stream.size() - offset);
        separate_digest <= (stream.size() - offset <= 32) ? digests[m] : 32'($urandom);
        for (int lane = 0; lane < 32; lane++) begin
          separate_data[lane*8+:8] <= (offset + lane < stream.size()) ? stream[offset+lane] : 8'($urandom);
        end
        offset += 32;
        @(posedge clk);
        separate_valid <= 1'b0;
      end
    end
  endtask

  // CHECKERS
  int inline_seen;
  int separate_seen;
  int errors;

  always @(posedge clk) begin
    if (rst_n && inline_check_valid) begin
      if (inline_check_good !== goods[inline_seen]) begin
        $error("inline message %0d: good %0b, expected %0b", inline_seen, inline_check_good, goods[inline_seen]);
        errors++;
      end
      inline_seen++;
    end
    if (rst_n && separate_check_valid) begin
      if (separate_check_good !== goods[separate_seen]) begin
        $error("separate message %0d: good %0b, expected %0b", separate_seen, separate_check_good, goods[separate_seen]);
        errors++;
      end
      separate_seen++;
    end
  end

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    void'($value$plusargs("idle=%d", idle_percent));
    read_vectors(path);
    if (messages.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    inline_valid   = 1'b0;
    separate_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    fork
      drive_inline();
      drive_separate();
    join
    repeat (8) @(posedge clk);
    if (inline_seen != messages.size() || separate_seen != messages.size()) begin
      $error("checks seen: inline %0d, separate %0d, of %0d", inline_seen, separate_seen, messages.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "ntrx_crc32c_tb FAILED with %0d errors", errors);
    end
    $display("ntrx_crc32c_tb PASSED: %0d messages, both digest placements", messages.size());
    $finish;
  end

endmodule
