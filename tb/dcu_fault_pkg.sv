// Read fault injection and enable rules for the SRAM models, driven by the testbench.
package dcu_fault_pkg;

  string fault_instance = "";  // part of a macro's hierarchical name, empty for none
  int    fault_bit = 0;        // read data bit that is stuck at 1

  // A model is hit when its own hierarchical name contains fault_instance.
  function automatic bit fault_hits(string path);
    int span;
    span = fault_instance.len();
    if (span == 0) begin
      return 1'b0;
    end
    for (int first = 0; first + span <= path.len(); first++) begin
      if (path.substr(first, first + span - 1) == fault_instance) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ENABLE RULES
  // The testbench sets these between two clk edges for the next edge, and the
  // models judge their ce_in at that edge. All clear, as in the netlist
  // benches, checks nothing.
  longint rule_edge = 0;          // clk edge that the rules apply to
  bit     rule_idle = 1'b0;       // no requester runs, every macro must be disabled
  bit     rule_tables = 1'b0;     // a ray-table transfer is open on the register port
  bit     rule_shift = 1'b0;      // scan_en is high
  string  enable_errors [$];      // violations not yet reported by the testbench

  // Returns whether the enable broke a rule.
  function automatic bit enable_seen(string path, bit ray_table);
    string rule;
    if (rule_shift) begin
      rule = "scan_en is high";
    end else if (rule_idle && !(ray_table && rule_tables)) begin
      rule = ray_table ? "no requester runs and no ray-table transfer is open" : "no requester runs";
    end else begin
      return 1'b0;
    end
    enable_errors.push_back($sformatf("macro %s enabled at clk edge %0d while %s", path, rule_edge, rule));
    return 1'b1;
  endfunction

endpackage
