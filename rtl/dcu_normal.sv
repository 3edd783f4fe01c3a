// Surface normal of every vertex from its left and upper neighbors.
module dcu_normal #(
  parameter int NEWTON_STEPS = 2
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         bist_en,

  // vertex stream, position four cycles ahead of the vertex
  input  logic         vtx_early_valid,
  input  logic [7:0]   vtx_early_x,
  input  logic [7:0]   vtx_early_y,

  // vertex stream
  input  logic [19:0]  vtx_vx,
  input  logic [19:0]  vtx_vy,
  input  logic [19:0]  vtx_vz,
  input  logic [2:0]   vtx_level,
  input  logic         vtx_measured,
  input  logic         vtx_filled,
  input  logic         vtx_first_level,
  input  logic         vtx_last_level,
  input  logic         vtx_last_frame,

  // previous vertex row
  output logic         prev_row_ce,
  output logic         prev_row_we,
  output logic [7:0]   prev_row_addr,
  output logic [127:0] prev_row_wdata,
  input  logic [127:0] prev_row_rdata,

  // result
  output logic         nrm_valid,
  output logic [19:0]  nrm_vx,
  output logic [19:0]  nrm_vy,
  output logic [19:0]  nrm_vz,
  output logic [13:0]  nrm_nx,
  output logic [13:0]  nrm_ny,
  output logic [13:0]  nrm_nz,
  output logic [2:0]   nrm_level,
  output logic         nrm_measured,
  output logic         nrm_filled,
  output logic         nrm_normal_valid,
  output logic         nrm_first_level,
  output logic         nrm_last_level,
  output logic         nrm_last_frame,
  output logic         nrm_row_start
);

  // The register of stage k is loaded at the end of cycle V + k - 1, V being
  // the cycle in which the vertex is at the input. The latency is fixed at 17
  // cycles and 7 per Newton step, and pad stages fill what the arithmetic
  // leaves over.
  localparam int SEED_STAGE   = 13;
  localparam int NEWTON_LAST  = SEED_STAGE + 7 * NEWTON_STEPS;
  localparam int RESULT_STAGE = NEWTON_LAST + 3;
  localparam int LATENCY      = 17 + 7 * NEWTON_STEPS;
  localparam int PAD_STAGES   = LATENCY - RESULT_STAGE;
  localparam int TAG_W        = 69;
  localparam int BYPASS_WIDTH = 7;   // widest row served from the tag pipeline

  localparam logic [1:0] UPPER_RAM_EVEN = 2'd0;
  localparam logic [1:0] UPPER_RAM_ODD  = 2'd1;
  localparam logic [1:0] UPPER_UNPAIRED = 2'd2;
  localparam logic [1:0] UPPER_BYPASS   = 2'd3;

  logic gated_clk;
  logic pipe_active;

  // CONTROL PIPELINE
  logic             early_valid [1:4];
  logic [LATENCY:1] valid_pipe;
  logic             write_pending;
  logic             write_issue;
  logic             pair_done;
  logic             read_now;
  logic [7:0]       early_x         [1:4];
  logic             early_y_nonzero [1:4];
  logic [1:0]       early_upper     [1:3];
  logic [2:0]       early_tap       [1:3];

  always_ff @(posedge clk) begin
    if (core_rst || bist_en) begin
      for (int i = 1; i <= 4; i++) begin
        early_valid[i] <= 1'b0;
      end
      valid_pipe <= '0;
    end else begin
      early_valid[1] <= vtx_early_valid;
      for (int i = 2; i <= 4; i++) begin
        early_valid[i] <= early_valid[i-1];
      end
      valid_pipe <= {valid_pipe[LATENCY-1:1], early_valid[4]};
    end
  end

  // CLOCK GATE
  // Every datapath register below runs on the gated clock. The enable covers
  // each stage that holds a pixel, so the pipeline drains before it stops.
  assign pipe_active = vtx_early_valid
                     | early_valid[1]
                     | early_valid[2]
                     | early_valid[3]
                     | early_valid[4]
                     | (|valid_pipe[LATENCY-1:1]);

  dcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAG PIPELINE
  logic [TAG_W-1:0] tag_pipe [1:LATENCY];
  logic [TAG_W-1:0] tag_in;
  logic [59:0]      vertex_in;
  logic             row_start_in;

  assign vertex_in    = {vtx_vz, vtx_vy, vtx_vx};
  assign row_start_in = (early_x[4] == 8'd0);
  assign tag_in       = {row_start_in,
                         vtx_last_frame,
                         vtx_last_level,
                         vtx_first_level,
                         vtx_filled,
                         vtx_measured,
                         vtx_level,
                         vertex_in};

  always_ff @(posedge gated_clk) begin
    tag_pipe[1] <= tag_in;
  end

  for (genvar k = 2; k <= LATENCY; k++) begin : g_tag
    always_ff @(posedge gated_clk) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // ROW WIDTH
  // The width of a level is learned at the first pixel of its second row, the
  // first pixel that needs an upper vertex.
  logic [7:0] last_x;
  logic [7:0] last_column;
  logic       wide_row;
  logic [2:0] bypass_tap;
  logic       wide_now;
  logic [2:0] tap_now;
  logic [1:0] upper_now;
  logic       row_wrap;

  assign row_wrap = (vtx_early_x == 8'd0);
  assign wide_now = row_wrap ? (last_x >= 8'(BYPASS_WIDTH)) : wide_row;
  assign tap_now  = row_wrap ? last_x[2:0] : bypass_tap;

  always_comb begin
    if (!wide_now) begin
      upper_now = UPPER_BYPASS;
    end else if (vtx_early_x[0]) begin
      upper_now = UPPER_RAM_ODD;
    end else if (!row_wrap && vtx_early_x == last_column) begin
      upper_now = UPPER_UNPAIRED;
    end else begin
      upper_now = UPPER_RAM_EVEN;
    end
  end

  assign read_now = vtx_early_valid && !bist_en && vtx_early_y != 8'd0 && upper_now == UPPER_RAM_EVEN;

  always_ff @(posedge gated_clk) begin
    if (vtx_early_valid) begin
      last_x <= vtx_early_x;
      if (row_wrap) begin
        wide_row    <= wide_now;
        last_column <= last_x;
        bypass_tap  <= tap_now;
      end
    end
  end

  // EARLY STAGES
  always_ff @(posedge gated_clk) begin
    early_x[1]         <= vtx_early_x;
    early_y_nonzero[1] <= (vtx_early_y != 8'd0);
    early_upper[1]     <= upper_now;
    early_tap[1]       <= tap_now;
    for (int i = 2; i <= 4; i++) begin
      early_x[i]         <= early_x[i-1];
      early_y_nonzero[i] <= early_y_nonzero[i-1];
    end
    for (int i = 2; i <= 3; i++) begin
      early_upper[i] <= early_upper[i-1];
      early_tap[i]   <= early_tap[i-1];
    end
  end

  // UPPER VERTEX
  // The read for an even pixel returns in cycle V - 1. Its odd neighbor's
  // vertex is held for the next pixel. Narrow rows come from the tag pipeline,
  // which is exact because a level streams without gaps.
  logic [59:0] upper_vertex;
  logic [59:0] upper_odd;
  logic [59:0] unpaired_vertex;
  logic [59:0] left_vertex;
  logic [59:0] bypass_vertex [0:7];

  assign bypass_vertex[0] = vertex_in;

  for (genvar k = 1; k < 8; k++) begin : g_bypass
    assign bypass_vertex[k] = tag_pipe[k][59:0];
  end

  always_ff @(posedge gated_clk) begin
    if (early_valid[3]) begin
      case (early_upper[3])
        UPPER_RAM_EVEN: upper_vertex <= prev_row_rdata[59:0];
        UPPER_RAM_ODD:  upper_vertex <= upper_odd;
        UPPER_UNPAIRED: upper_vertex <= unpaired_vertex;
        default:        upper_vertex <= bypass_vertex[early_tap[3]];
      endcase
      if (early_upper[3] == UPPER_RAM_EVEN) begin
        upper_odd <= prev_row_rdata[123:64];
      end
    end
  end

  // LEFT VERTEX AND ROW WRITE-BACK
  // A pixel pair is written through a one-entry buffer that yields to reads.
  // Reads never come in two cycles running, so a write waits one cycle at most.
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  assign pair_done = early_valid[4] && early_x[4][0];

  always_ff @(posedge gated_clk) begin
    if (early_valid[4]) begin
      left_vertex <= vertex_in;
      if (early_x[4] == 8'd0) begin
        unpaired_vertex <= left_vertex;
      end
      if (early_x[4][0]) begin
        write_addr <= early_x[4][7:1];
        write_data <= {4'd0, vertex_in, 4'd0, left_vertex};
      end
    end
  end

  assign write_issue = write_pending && !read_now && !bist_en;

  always_ff @(posedge clk) begin
    if (core_rst || bist_en) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pair_done || (write_pending && !write_issue);
    end
  end

  assign prev_row_ce    = read_now || write_issue;
  assign prev_row_we    = write_issue;
  assign prev_row_addr  = read_now ? {1'b0, vtx_early_x[7:1]} : {1'b0, write_addr};
  assign prev_row_wdata = write_data;

  // STAGE 1: DIFFERENCES
  logic signed [20:0] here_point  [0:2];
  logic signed [20:0] left_point  [0:2];
  logic signed [20:0] upper_point [0:2];
  logic signed [20:0] diff_1      [0:5];
  logic               normal_ok   [1:RESULT_STAGE-1];

  assign here_point[0]  = {vtx_vx[19], vtx_vx};
  assign here_point[1]  = {vtx_vy[19], vtx_vy};
  assign here_point[2]  = {1'b0, vtx_vz};
  assign left_point[0]  = {left_vertex[19], left_vertex[19:0]};
  assign left_point[1]  = {left_vertex[39], left_vertex[39:20]};
  assign left_point[2]  = {1'b0, left_vertex[59:40]};
  assign upper_point[0] = {upper_vertex[19], upper_vertex[19:0]};
  assign upper_point[1] = {upper_vertex[39], upper_vertex[39:20]};
  assign upper_point[2] = {1'b0, upper_vertex[59:40]};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      diff_1[i]   <= here_point[i] - left_point[i];
      diff_1[i+3] <= here_point[i] - upper_point[i];
    end
    normal_ok[1] <= early_x[4] != 8'd0
                 && early_y_nonzero[4]
                 && vtx_vz != 20'd0
                 && left_vertex[59:40] != 20'd0
                 && upper_vertex[59:40] != 20'd0;
  end

  // STAGE 2: FIRST BLOCK EXPONENT
  logic [19:0]        fold_first;
  logic [2:0]         shift_first;
  logic signed [20:0] diff_2 [0:5];
  logic [2:0]         shift_2;

  always_comb begin
    fold_first = '0;
    for (int i = 0; i < 6; i++) begin
      fold_first = fold_first | (diff_1[i][19:0] ^ {20{diff_1[i][20]}});
    end
    shift_first = 3'd0;
    for (int i = 15; i <= 19; i++) begin
      if (fold_first[i]) begin
        shift_first = 3'(i - 14);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      diff_2[i] <= diff_1[i];
    end
    shift_2      <= shift_first;
    normal_ok[2] <= normal_ok[1];
  end

  // STAGE 3: SCALED DIFFERENCES
  logic signed [15:0] scaled_3 [0:5];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      scaled_3[i] <= 16'(diff_2[i] >>> shift_2);
    end
    normal_ok[3] <= normal_ok[2];
  end

  // STAGE 4: CROSS PRODUCT PARTIAL PRODUCTS
  // Operand pairs in the order of n_x = b_y a_z - b_z a_y, n_y = b_z a_x - b_x a_z
  // and n_z = b_x a_y - b_y a_x. Each 16x16 product is split into the slices
  // 4:0, 9:5 and 15:10 (signed) of a.
  logic signed [15:0] cross_b      [0:5];
  logic signed [15:0] cross_a      [0:5];
  logic signed [5:0]  cross_slice  [0:17];
  logic signed [21:0] cross_part_4 [0:17];

  assign cross_b[0] = scaled_3[4];
  assign cross_a[0] = scaled_3[2];
  assign cross_b[1] = scaled_3[5];
  assign cross_a[1] = scaled_3[1];
  assign cross_b[2] = scaled_3[5];
  assign cross_a[2] = scaled_3[0];
  assign cross_b[3] = scaled_3[3];
  assign cross_a[3] = scaled_3[2];
  assign cross_b[4] = scaled_3[3];
  assign cross_a[4] = scaled_3[1];
  assign cross_b[5] = scaled_3[4];
  assign cross_a[5] = scaled_3[0];

  for (genvar i = 0; i < 6; i++) begin : g_cross_slice
    assign cross_slice[3*i]   = {1'b0, cross_a[i][4:0]};
    assign cross_slice[3*i+1] = {1'b0, cross_a[i][9:5]};
    assign cross_slice[3*i+2] = cross_a[i][15:10];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 3; k++) begin
        cross_part_4[3*i+k] <= cross_b[i] * cross_slice[3*i+k];
      end
    end
    normal_ok[4] <= normal_ok[3];
  end

  // STAGE 5: CROSS PRODUCT TERMS
  logic signed [31:0] cross_term_5 [0:5];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      cross_term_5[i] <= 32'(cross_part_4[3*i])
                       + (32'(cross_part_4[3*i+1]) <<< 5)
                       + (32'(cross_part_4[3*i+2]) <<< 10);
    end
    normal_ok[5] <= normal_ok[4];
  end

  // STAGE 6: CROSS PRODUCT
  logic signed [31:0] cross_6 [0:2];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      cross_6[i] <= cross_term_5[2*i] - cross_term_5[2*i+1];
    end
    normal_ok[6] <= normal_ok[5];
  end

  // STAGE 7: SECOND BLOCK EXPONENT
  // n' is zero exactly when n is, so the zero test is taken before the shift.
  logic [30:0]        fold_second;
  logic [4:0]         shift_second;
  logic signed [31:0] cross_7 [0:2];
  logic [4:0]         shift_7;

  always_comb begin
    fold_second = '0;
    for (int i = 0; i < 3; i++) begin
      fold_second = fold_second | (cross_6[i][30:0] ^ {31{cross_6[i][31]}});
    end
    shift_second = 5'd0;
    for (int i = 15; i <= 30; i++) begin
      if (fold_second[i]) begin
        shift_second = 5'(i - 14);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      cross_7[i] <= cross_6[i];
    end
    shift_7      <= shift_second;
    normal_ok[7] <= normal_ok[6]
                 && (cross_6[0] != 32'sd0 || cross_6[1] != 32'sd0 || cross_6[2] != 32'sd0);
  end

  // STAGE 8: SCALED NORMAL
  logic [2:0][15:0] normal_vector [8:NEWTON_LAST];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      normal_vector[8][i] <= 16'(cross_7[i] >>> shift_7);
    end
    normal_ok[8] <= normal_ok[7];
  end

  for (genvar k = 9; k <= NEWTON_LAST; k++) begin : g_normal_vector
    always_ff @(posedge gated_clk) begin
      normal_vector[k] <= normal_vector[k-1];
    end
  end

  for (genvar k = 9; k <= RESULT_STAGE - 1; k++) begin : g_normal_ok
    always_ff @(posedge gated_clk) begin
      normal_ok[k] <= normal_ok[k-1];
    end
  end

  // STAGE 9: SQUARE PARTIAL PRODUCTS
  // With h = n'[15:8] signed and l = n'[7:0], n'^2 = h^2 2^16 + h l 2^9 + l^2,
  // which takes three 8x8 products instead of two 16x8.
  logic signed [15:0] square_operand [0:2];
  logic        [14:0] square_high_9  [0:2];
  logic signed [15:0] square_cross_9 [0:2];
  logic        [15:0] square_low_9   [0:2];

  for (genvar i = 0; i < 3; i++) begin : g_square_operand
    assign square_operand[i] = normal_vector[8][i];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      square_high_9[i]  <= 15'($signed(square_operand[i][15:8]) * $signed(square_operand[i][15:8]));
      square_cross_9[i] <= $signed(square_operand[i][15:8]) * $signed({1'b0, square_operand[i][7:0]});
      square_low_9[i]   <= square_operand[i][7:0] * square_operand[i][7:0];
    end
  end

  // STAGE 10: SQUARES
  logic [30:0] square_10 [0:2];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      square_10[i] <= {square_high_9[i], 16'd0}
                    + 31'(32'(square_cross_9[i]) <<< 9)
                    + {15'd0, square_low_9[i]};
    end
  end

  // STAGE 11: SQUARED LENGTH
  logic [31:0] length_11;

  always_ff @(posedge gated_clk) begin
    length_11 <= {1'b0, square_10[0]} + {1'b0, square_10[1]} + {1'b0, square_10[2]};
  end

  // STAGE 12: RANGE REDUCTION EXPONENT
  // s = floor((31 - msb(q)) / 2) is 15 less the index of the highest nonzero bit pair.
  logic [3:0]  exponent_amount;
  logic [31:0] length_12;
  logic [3:0]  exponent [12:RESULT_STAGE-1];

  always_comb begin
    exponent_amount = 4'd15;
    for (int j = 0; j < 16; j++) begin
      if (length_11[2*j+1] || length_11[2*j]) begin
        exponent_amount = 4'(15 - j);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    length_12    <= length_11;
    exponent[12] <= exponent_amount;
  end

  for (genvar k = 13; k <= RESULT_STAGE - 1; k++) begin : g_exponent
    always_ff @(posedge gated_clk) begin
      exponent[k] <= exponent[k-1];
    end
  end

  // STAGE 13: NORMALIZED LENGTH AND SEED
  // Only the upper half of a = q << 2s is used after this point.
  logic [31:0] reduced_full;
  logic [15:0] reduced_upper;
  logic [14:0] seed;
  logic [14:0] estimate [0:NEWTON_STEPS];
  logic [15:0] reduced  [0:NEWTON_STEPS];

  assign reduced_full  = length_12 << {exponent[12], 1'b0};
  assign reduced_upper = reduced_full[31:16];

  always_comb begin
    case (reduced_upper[15:11])
      5'd8:    seed = 15'd31790;
      5'd9:    seed = 15'd30070;
      5'd10:   seed = 15'd28602;
      5'd11:   seed = 15'd27330;
      5'd12:   seed = 15'd26214;
      5'd13:   seed = 15'd25225;
      5'd14:   seed = 15'd24339;
      5'd15:   seed = 15'd23541;
      5'd16:   seed = 15'd22817;
      5'd17:   seed = 15'd22155;
      5'd18:   seed = 15'd21548;
      5'd19:   seed = 15'd20988;
      5'd20:   seed = 15'd20470;
      5'd21:   seed = 15'd19988;
      5'd22:   seed = 15'd19539;
      5'd23:   seed = 15'd19119;
      5'd24:   seed = 15'd18725;
      5'd25:   seed = 15'd18354;
      5'd26:   seed = 15'd18004;
      5'd27:   seed = 15'd17674;
      5'd28:   seed = 15'd17361;
      5'd29:   seed = 15'd17064;
      5'd30:   seed = 15'd16782;
      default: seed = 15'd16514;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    estimate[0] <= seed;
    reduced[0]  <= reduced_upper;
  end

  // NEWTON STEPS
  // Over every reachable h the estimate stays within 16,383 to 32,767 and t2
  // within 30,841 to 34,694. So y takes 15 bits, the clamp of t3 at zero never
  // acts, and t3 = 65536 + d with d = 32768 - t2 in 12 bits signed. The update
  // is formed as (y 2^16 + y d) >> 16, which equals (y t3) >> 16 exactly.
  for (genvar step = 0; step < NEWTON_STEPS; step++) begin : g_newton
    logic [14:0]        estimate_pipe [1:6];
    logic [15:0]        reduced_pipe  [1:6];
    logic [13:0]        square_high;
    logic [14:0]        square_cross;
    logic [15:0]        square_low;
    logic [14:0]        t1;
    logic [20:0]        product_part [0:2];
    logic [15:0]        t2;
    logic signed [11:0] delta;
    logic signed [19:0] update_low;
    logic signed [18:0] update_high;
    logic [31:0]        update_sum;

    always_ff @(posedge gated_clk) begin
      estimate_pipe[1] <= estimate[step];
      reduced_pipe[1]  <= reduced[step];
      for (int i = 2; i <= 6; i++) begin
        estimate_pipe[i] <= estimate_pipe[i-1];
        reduced_pipe[i]  <= reduced_pipe[i-1];
      end
    end

    // y squared, split at bit 8 as for n'
    always_ff @(posedge gated_clk) begin
      square_high  <= estimate[step][14:8] * estimate[step][14:8];
      square_cross <= estimate[step][14:8] * estimate[step][7:0];
      square_low   <= estimate[step][7:0] * estimate[step][7:0];
    end

    always_ff @(posedge gated_clk) begin
      t1 <= 15'(({square_high, 16'd0} + {6'd0, square_cross, 9'd0} + {14'd0, square_low}) >> 15);
    end

    // h times t1, in the slices 4:0, 9:5 and 15:10 of h
    always_ff @(posedge gated_clk) begin
      product_part[0] <= t1 * reduced_pipe[2][4:0];
      product_part[1] <= t1 * reduced_pipe[2][9:5];
      product_part[2] <= t1 * reduced_pipe[2][15:10];
    end

    always_ff @(posedge gated_clk) begin
      t2 <= 16'(({10'd0, product_part[0]} + {5'd0, product_part[1], 5'd0} + {product_part[2], 10'd0}) >> 14);
    end

    always_ff @(posedge gated_clk) begin
      delta <= 12'(16'd32768 - t2);
    end

    // y times t3
    always_ff @(posedge gated_clk) begin
      update_low  <= $signed({1'b0, estimate_pipe[5][7:0]}) * delta;
      update_high <= $signed({1'b0, estimate_pipe[5][14:8]}) * delta;
    end

    assign update_sum = {1'b0, estimate_pipe[6], 16'd0}
                      + 32'(update_low)
                      + (32'(update_high) << 8);

    always_ff @(posedge gated_clk) begin
      estimate[step+1] <= update_sum[30:16];
      reduced[step+1]  <= reduced_pipe[6];
    end
  end

  // SCALE PARTIAL PRODUCTS
  // The estimate is split into the slices 4:0, 9:5 and 14:10.
  logic signed [15:0] scale_operand [0:2];
  logic signed [5:0]  scale_slice   [0:2];
  logic signed [21:0] scale_part    [0:8];

  for (genvar i = 0; i < 3; i++) begin : g_scale_operand
    assign scale_operand[i] = normal_vector[NEWTON_LAST][i];
    assign scale_slice[i]   = {1'b0, estimate[NEWTON_STEPS][5*i +: 5]};
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        scale_part[3*i+k] <= scale_operand[i] * scale_slice[k];
      end
    end
  end

  // SCALE PRODUCT
  logic signed [30:0] scaled_normal [0:2];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      scaled_normal[i] <= 31'(scale_part[3*i])
                        + (31'(scale_part[3*i+1]) <<< 5)
                        + (31'(scale_part[3*i+2]) <<< 10);
    end
  end

  // SCALE SHIFT AND SATURATION
  // The shift of 18 - s is split into a fixed 3 and a variable 15 - s.
  logic signed [27:0] shifted_normal [0:2];
  logic signed [13:0] result_normal  [0:2];
  logic [2:0][13:0]   normal_pipe    [RESULT_STAGE:LATENCY];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shifted_normal[i] = 28'(scaled_normal[i] >>> 3) >>> (~exponent[RESULT_STAGE-1]);
      if (shifted_normal[i] > 28'sd8191) begin
        result_normal[i] = 14'sd8191;
      end else if (shifted_normal[i] < -28'sd8192) begin
        result_normal[i] = -14'sd8192;
      end else begin
        result_normal[i] = 14'(shifted_normal[i]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      normal_pipe[RESULT_STAGE][i] <= normal_ok[RESULT_STAGE-1] ? result_normal[i] : 14'sd0;
    end
  end

  // PAD STAGES
  // They bring the unit to its fixed latency for every value of NEWTON_STEPS.
  logic pad_ok [RESULT_STAGE:LATENCY];

  always_ff @(posedge gated_clk) begin
    pad_ok[RESULT_STAGE] <= normal_ok[RESULT_STAGE-1];
  end

  for (genvar k = 1; k <= PAD_STAGES; k++) begin : g_pad
    always_ff @(posedge gated_clk) begin
      normal_pipe[RESULT_STAGE+k] <= normal_pipe[RESULT_STAGE+k-1];
      pad_ok[RESULT_STAGE+k]      <= pad_ok[RESULT_STAGE+k-1];
    end
  end

  // RESULT
  assign nrm_valid        = valid_pipe[LATENCY];
  assign nrm_vx           = tag_pipe[LATENCY][19:0];
  assign nrm_vy           = tag_pipe[LATENCY][39:20];
  assign nrm_vz           = tag_pipe[LATENCY][59:40];
  assign nrm_level        = tag_pipe[LATENCY][62:60];
  assign nrm_measured     = tag_pipe[LATENCY][63];
  assign nrm_filled       = tag_pipe[LATENCY][64];
  assign nrm_first_level  = tag_pipe[LATENCY][65];
  assign nrm_last_level   = tag_pipe[LATENCY][66];
  assign nrm_last_frame   = tag_pipe[LATENCY][67];
  assign nrm_row_start    = tag_pipe[LATENCY][68];
  assign nrm_nx           = normal_pipe[LATENCY][0];
  assign nrm_ny           = normal_pipe[LATENCY][1];
  assign nrm_nz           = normal_pipe[LATENCY][2];
  assign nrm_normal_valid = pad_ok[LATENCY];

  // CHECKS
  // Sampled on the falling edge, so that the guard sees the reset that the rising
  // edge has just applied. At power-up the synchronizer can start out of reset.
  assert property (@(negedge clk) disable iff (core_rst || bist_en)
    !(vtx_early_valid && (vtx_early_x != 8'd0 || vtx_early_y != 8'd0) && !early_valid[1]));
  assert property (@(negedge clk) disable iff (core_rst || bist_en)
    !(pair_done && write_pending && !write_issue));

endmodule
