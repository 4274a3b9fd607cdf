// Testbench wrapper that dumps the design's activity over the power-virus window.
module ntrx_virus_dump;

  ntrx_tb tb ();

  initial begin
    string dump_file;
    real   from_ns;
    real   to_ns;
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "virus: no +dump=FILE");
    end
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "virus: no +dump_from_ns or +dump_to_ns");
    end
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    $display("virus: dump from %0.1f ns", $realtime);
    #(to_ns - from_ns);
    $display("virus: dump ends at %0.1f ns", $realtime);

    // The SAIF writer ignores $dumpoff, so the run stops here. Toggle counts then cover the
    // window alone, while the T0 and T1 times also hold the time before it.
    $finish;
  end

endmodule
