// Reset synchronizer: asynchronous assertion, release after two edges, test bypass.
module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_n;      // low once the first stage has seen the release
  logic released_n;   // low in reset, high two edges after the release

  // STAGES
  // Both cells are non-scan flops with asynchronous set and reset. The first
  // stage is preset to QN = 1 and the second cleared to QN = 0, so the inverted
  // outputs chain without a gate and the release walks through in two edges.
  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (released_n)
  );

  // TEST BYPASS
  assign rst_out = test_mode ? ~rst_n_in : ~released_n;

endmodule
