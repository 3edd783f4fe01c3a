// Two-flop synchronizer for a single level signal.
module dcu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_n;  // inverted first stage

  // The cell has only an inverted output, so the two stages cancel and no
  // gate sits between them.
  DFFHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage_2 (
    .CLK (clk),
    .D   (first_n),
    .QN  (data_out)
  );

endmodule
