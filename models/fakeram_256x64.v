// Simulation model of the 256x64 macro fakeram_256x64, with a read fault hook and enable checks.
module fakeram_256x64
(
  output reg [63:0]   rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [63:0]   wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0] mem [0:255];

  // FAULT HOOK
  // The match is redone only when fault_instance changes, to keep string
  // compares out of every cycle.
  string path;
  string watched;
  bit    faulty;
  bit    broke_rule;
  reg [63:0] stuck;

  initial begin
    path = $sformatf("%m");
    watched = "";
    faulty = 1'b0;
  end

  always @(posedge clk) begin
    if (dcu_fault_pkg::fault_instance != watched) begin
      watched = dcu_fault_pkg::fault_instance;
      faulty = dcu_fault_pkg::fault_hits(path);
    end
    stuck = '0;
    if (faulty && dcu_fault_pkg::fault_bit >= 0 && dcu_fault_pkg::fault_bit < 64) begin
      stuck[dcu_fault_pkg::fault_bit] = 1'b1;
    end

    // ENABLE RULES
    if (ce_in === 1'b1 && (dcu_fault_pkg::rule_shift || dcu_fault_pkg::rule_idle)) begin
      broke_rule = dcu_fault_pkg::enable_seen(path, 1'b0);
    end

    // ACCESS
    // The read register keeps its value while ce_in is low, where the kit's
    // model gives X. A write stores the new word, where the kit's model ORs it
    // into the old one, and the read in that cycle returns the old word.
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
