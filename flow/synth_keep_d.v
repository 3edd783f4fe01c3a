// Technology map for the canonicalizing step of synthesis: a kept buffer in front of every D bit
// of a plain $dff, and the flop itself kept. The buffer hides a D that becomes constant only
// once later passes fold the logic in front of it, so the flop stays and keeps its RTL name.
(* techmap_celltype = "$dff" *)
module _keep_d_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] d_kept;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      (* keep *) \$_BUF_ u_keep (.A(D[i]), .Y(d_kept[i]));
    end
  endgenerate

  (* keep *) \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (
    .CLK(CLK), .D(d_kept), .Q(Q));
endmodule
