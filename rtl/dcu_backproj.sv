// Vertex of every output pixel from its depth and the column and row ray factors.
module dcu_backproj (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         bist_en,

  // output stream of the pyramid
  input  logic         os_valid,
  input  logic [2:0]   os_level,
  input  logic [7:0]   os_x,
  input  logic [7:0]   os_y,
  input  logic [19:0]  os_depth,
  input  logic         os_measured,
  input  logic         os_filled,
  input  logic         os_first_level,
  input  logic         os_last_level,
  input  logic         os_last_frame,

  // ray tables
  output logic         bp_col_ce,
  output logic [7:0]   bp_col_addr,
  output logic         bp_row_ce,
  output logic [7:0]   bp_row_addr,
  input  logic [31:0]  ray_col_rdata,
  input  logic [31:0]  ray_row_rdata,

  // vertex stream, position four cycles ahead of the vertex
  output logic         vtx_early_valid,
  output logic [7:0]   vtx_early_x,
  output logic [7:0]   vtx_early_y,

  // vertex stream
  output logic [19:0]  vtx_vx,
  output logic [19:0]  vtx_vy,
  output logic [19:0]  vtx_vz,
  output logic [2:0]   vtx_level,
  output logic         vtx_measured,
  output logic         vtx_filled,
  output logic         vtx_first_level,
  output logic         vtx_last_level,
  output logic         vtx_last_frame
);

  localparam int STAGES  = 7;
  localparam int FLAGS_W = 8;

  // RAY TABLE READS
  // Every level's first column entry is even, so one column word holds the
  // factors of an even pixel and its odd neighbor and is read at even x. The
  // row factor is read at x = 0 and kept for the row.
  logic       accept;
  logic [7:0] col_base;    // word of the level's first column
  logic [8:0] row_base;    // entry of the level's first row
  logic [8:0] row_entry;

  assign accept = os_valid && !bist_en;

  always_comb begin
    case (os_level)
      3'd1:    col_base = 8'd112;
      3'd2:    col_base = 8'd168;
      3'd3:    col_base = 8'd196;
      3'd4:    col_base = 8'd210;
      default: col_base = 8'd0;
    endcase
    case (os_level)
      3'd1:    row_base = 9'd172;
      3'd2:    row_base = 9'd258;
      3'd3:    row_base = 9'd301;
      3'd4:    row_base = 9'd323;
      default: row_base = 9'd0;
    endcase
  end

  assign row_entry   = row_base + {1'b0, os_y};
  assign bp_col_ce   = accept && !os_x[0];
  assign bp_col_addr = col_base + {1'b0, os_x[7:1]};
  assign bp_row_ce   = accept && os_x == 8'd0;
  assign bp_row_addr = row_entry[8:1];

  // STAGES 1 TO 3: READ LATENCY
  logic [3:1]         valid_pipe;
  logic [19:0]        depth_pipe [1:STAGES];
  logic [FLAGS_W-1:0] flags_pipe [1:STAGES];
  logic [7:0]         x_pipe     [1:3];
  logic [7:0]         y_pipe     [1:3];
  logic               row_odd    [1:3];

  always_ff @(posedge clk) begin
    if (core_rst || bist_en) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], accept};
    end
  end

  always_ff @(posedge clk) begin
    depth_pipe[1] <= os_depth;
    flags_pipe[1] <= {os_last_frame, os_last_level, os_first_level, os_filled, os_measured, os_level};
    x_pipe[1]     <= os_x;
    y_pipe[1]     <= os_y;
    row_odd[1]    <= row_entry[0];
    for (int i = 2; i <= STAGES; i++) begin
      depth_pipe[i] <= depth_pipe[i-1];
      flags_pipe[i] <= flags_pipe[i-1];
    end
    for (int i = 2; i <= 3; i++) begin
      x_pipe[i]  <= x_pipe[i-1];
      y_pipe[i]  <= y_pipe[i-1];
      row_odd[i] <= row_odd[i-1];
    end
  end

  assign vtx_early_valid = valid_pipe[3];
  assign vtx_early_x     = x_pipe[3];
  assign vtx_early_y     = y_pipe[3];

  // STAGE 4: RAY FACTORS
  logic signed [15:0] col_factor;
  logic signed [15:0] col_odd;
  logic signed [15:0] row_factor;

  always_ff @(posedge clk) begin
    if (valid_pipe[3]) begin
      if (x_pipe[3][0]) begin
        col_factor <= col_odd;
      end else begin
        col_factor <= ray_col_rdata[15:0];
        col_odd    <= ray_col_rdata[31:16];
      end
      if (x_pipe[3] == 8'd0) begin
        row_factor <= row_odd[3] ? ray_row_rdata[31:16] : ray_row_rdata[15:0];
      end
    end
  end

  // STAGE 5: PARTIAL PRODUCTS
  // Each 20x16 product is split into the slices 4:0, 9:5 and 15:10 (signed)
  // of the factor.
  logic signed [20:0] depth_signed;
  logic signed [25:0] col_part [0:2];
  logic signed [25:0] row_part [0:2];

  assign depth_signed = {1'b0, depth_pipe[4]};

  always_ff @(posedge clk) begin
    col_part[0] <= depth_signed * $signed({1'b0, col_factor[4:0]});
    col_part[1] <= depth_signed * $signed({1'b0, col_factor[9:5]});
    col_part[2] <= depth_signed * $signed(col_factor[15:10]);
    row_part[0] <= depth_signed * $signed({1'b0, row_factor[4:0]});
    row_part[1] <= depth_signed * $signed({1'b0, row_factor[9:5]});
    row_part[2] <= depth_signed * $signed(row_factor[15:10]);
  end

  // STAGE 6: PRODUCTS
  logic signed [35:0] col_product;
  logic signed [35:0] row_product;

  always_ff @(posedge clk) begin
    col_product <= 36'(col_part[0]) + (36'(col_part[1]) <<< 5) + (36'(col_part[2]) <<< 10);
    row_product <= 36'(row_part[0]) + (36'(row_part[1]) <<< 5) + (36'(row_part[2]) <<< 10);
  end

  // STAGE 7: VERTEX
  logic signed [21:0] col_shifted;
  logic signed [21:0] row_shifted;
  logic        [19:0] vx_saturated;
  logic        [19:0] vy_saturated;

  assign col_shifted = 22'(col_product >>> 14);
  assign row_shifted = 22'(row_product >>> 14);

  always_comb begin
    if (col_shifted > 22'sd524287) begin
      vx_saturated = 20'h7FFFF;
    end else if (col_shifted < -22'sd524288) begin
      vx_saturated = 20'h80000;
    end else begin
      vx_saturated = col_shifted[19:0];
    end
    if (row_shifted > 22'sd524287) begin
      vy_saturated = 20'h7FFFF;
    end else if (row_shifted < -22'sd524288) begin
      vy_saturated = 20'h80000;
    end else begin
      vy_saturated = row_shifted[19:0];
    end
  end

  always_ff @(posedge clk) begin
    vtx_vx <= vx_saturated;
    vtx_vy <= vy_saturated;
  end

  assign vtx_vz          = depth_pipe[STAGES];
  assign vtx_level       = flags_pipe[STAGES][2:0];
  assign vtx_measured    = flags_pipe[STAGES][3];
  assign vtx_filled      = flags_pipe[STAGES][4];
  assign vtx_first_level = flags_pipe[STAGES][5];
  assign vtx_last_level  = flags_pipe[STAGES][6];
  assign vtx_last_frame  = flags_pipe[STAGES][7];

endmodule
