// Read fault injection for the SRAM models, used by the memory BIST test.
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

endpackage
