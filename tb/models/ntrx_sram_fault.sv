package ntrx_sram_fault;

  // FAULT SELECTION
  // A bench sets these at run time. The stuck bit shows on every read of the chosen word.
  string instance_suffix = "";
  int    word            = 0;
  int    bit_index       = 0;
  bit    stuck_value     = 1'b0;

  // The suffix must start at a scope boundary, so "ram1.u_macro" does not pick u_payload_ram1.
  function automatic bit selects(string path);
    int start;
    if (instance_suffix.len() == 0 || instance_suffix.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - instance_suffix.len();
    if (path.substr(start, path.len() - 1) != instance_suffix) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == ".";
  endfunction

  function automatic void clear();
    instance_suffix = "";
  endfunction

endpackage
