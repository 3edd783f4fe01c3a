// 3x3 flying-pixel and multipath filter over two line buffers, writes level 0.
module dcu_filter (
  input  logic        clk,
  input  logic        core_rst,

  // FRAME VALUES
  input  logic [7:0]  frame_width,
  input  logic [7:0]  frame_thr_abs,
  input  logic [7:0]  frame_thr_rel,
  input  logic [3:0]  frame_fly_support,
  input  logic [3:0]  frame_mp_near,
  input  logic [11:0] frame_mp_amp,

  // PIXEL STREAM
  input  logic        px_valid,
  input  logic        px_real,
  input  logic        px_first,
  input  logic [7:0]  px_x,
  input  logic [7:0]  px_y,
  input  logic [12:0] px_depth,
  input  logic [11:0] px_amp,
  input  logic        frame_abort,

  // LINE BUFFERS
  output logic        line_read,           // both buffers
  output logic        line_write,          // the buffer of the current row
  output logic        line_row_odd,
  output logic [6:0]  line_pair,           // word address, x div 2
  output logic [63:0] line_wdata,
  input  logic [63:0] line_rdata_even,     // line_buf[0]
  input  logic [63:0] line_rdata_odd,      // line_buf[1]

  // LEVEL 0
  output logic        l0_write,
  output logic [38:0] l0_wdata,

  // FRAME COUNTS
  output logic [15:0] count_flying,
  output logic [15:0] count_multipath
);

  localparam int PIXEL_BITS = 25;

  // REQUEST STAGE
  // A pixel arriving at (x, y) completes the window centred on (x-1, y-1), or
  // on (W-1, y-2) when x is 0. The buffer of row y holds row y-2 until the
  // odd pixel of each pair rewrites it, after the even pixel has read it.
  logic                  odd_width;
  logic                  use_tail;
  logic [PIXEL_BITS-1:0] pair_low;       // even pixel of the pair

  assign odd_width = frame_width[0];
  assign use_tail = odd_width & (px_x == frame_width - 8'd1);

  assign line_read = px_valid & ~px_x[0] & ~use_tail;
  assign line_write = px_real & px_x[0];
  assign line_row_odd = px_y[0];
  assign line_pair = px_x[7:1];
  assign line_wdata = {14'd0, px_amp, px_depth, pair_low};

  always_ff @(posedge clk) begin
    if (px_real & ~px_x[0]) begin
      pair_low <= {px_amp, px_depth};
    end
  end

  // PIXEL DELAY
  // Stages 1 to 4 carry the arriving pixel until its column comes back from
  // the line buffers.
  logic [4:1]  stage_valid;
  logic [4:1]  stage_real;
  logic [4:1]  stage_read;
  logic [4:1]  stage_tail;
  logic [4:1]  stage_first_column;
  logic [4:1]  stage_odd_column;
  logic [4:1]  stage_row_odd;
  logic [4:1]  stage_top_valid;
  logic [4:1]  stage_mid_valid;
  logic [4:1]  stage_out_valid;
  logic [12:0] stage_depth [4:1];
  logic [11:0] stage_amp [4:1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= px_valid;
      stage_valid[4:2] <= frame_abort ? 3'b000 : stage_valid[3:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_real[1] <= px_real;
    stage_read[1] <= line_read;
    stage_tail[1] <= use_tail;
    stage_first_column[1] <= px_x == 8'd0;
    stage_odd_column[1] <= px_x[0];
    stage_row_odd[1] <= px_y[0];
    stage_top_valid[1] <= px_y >= 8'd2;
    stage_mid_valid[1] <= px_y >= 8'd1;
    stage_out_valid[1] <= (px_x == 8'd0) ? (px_y >= 8'd2) : (px_y >= 8'd1);
    stage_depth[1] <= px_depth;
    stage_amp[1] <= px_amp;
    for (int i = 2; i <= 4; i++) begin
      stage_real[i] <= stage_real[i-1];
      stage_read[i] <= stage_read[i-1];
      stage_tail[i] <= stage_tail[i-1];
      stage_first_column[i] <= stage_first_column[i-1];
      stage_odd_column[i] <= stage_odd_column[i-1];
      stage_row_odd[i] <= stage_row_odd[i-1];
      stage_top_valid[i] <= stage_top_valid[i-1];
      stage_mid_valid[i] <= stage_mid_valid[i-1];
      stage_out_valid[i] <= stage_out_valid[i-1];
      stage_depth[i] <= stage_depth[i-1];
      stage_amp[i] <= stage_amp[i-1];
    end
  end

  // READ DATA
  // Read data is valid in stage 3 only, so the pair is held for both pixels.
  logic [2*PIXEL_BITS-1:0] hold_top;     // row y-2
  logic [2*PIXEL_BITS-1:0] hold_mid;     // row y-1

  always_ff @(posedge clk) begin
    if (stage_read[3]) begin
      hold_top <= stage_row_odd[3] ? line_rdata_odd[2*PIXEL_BITS-1:0] : line_rdata_even[2*PIXEL_BITS-1:0];
      hold_mid <= stage_row_odd[3] ? line_rdata_even[2*PIXEL_BITS-1:0] : line_rdata_odd[2*PIXEL_BITS-1:0];
    end
  end

  // COLUMN
  // The unpaired last pixel of an odd-width row lives in the tail register of
  // its buffer.
  logic [PIXEL_BITS-1:0] tail [2];
  logic [PIXEL_BITS-1:0] top_pixel;
  logic [PIXEL_BITS-1:0] mid_pixel;
  logic [12:0]           column_top;
  logic [12:0]           column_mid;
  logic [12:0]           column_bottom;
  logic [11:0]           column_amp;

  always_comb begin
    if (stage_tail[4]) begin
      top_pixel = tail[stage_row_odd[4]];
      mid_pixel = tail[~stage_row_odd[4]];
    end else if (stage_odd_column[4]) begin
      top_pixel = hold_top[2*PIXEL_BITS-1:PIXEL_BITS];
      mid_pixel = hold_mid[2*PIXEL_BITS-1:PIXEL_BITS];
    end else begin
      top_pixel = hold_top[PIXEL_BITS-1:0];
      mid_pixel = hold_mid[PIXEL_BITS-1:0];
    end
  end

  assign column_top = stage_top_valid[4] ? top_pixel[12:0] : 13'd0;
  assign column_mid = stage_mid_valid[4] ? mid_pixel[12:0] : 13'd0;
  assign column_bottom = stage_real[4] ? stage_depth[4] : 13'd0;
  assign column_amp = mid_pixel[24:13];

  always_ff @(posedge clk) begin
    if (stage_valid[4] & stage_real[4] & stage_tail[4]) begin
      tail[stage_row_odd[4]] <= {stage_amp[4], stage_depth[4]};
    end
  end

  // WINDOW
  // Two columns are kept. The arriving column is the right neighbour of the
  // centre, or outside the frame when the window wraps to a new row.
  logic [12:0] centre_column [3];        // top, middle, bottom
  logic [12:0] left_column [3];
  logic [11:0] centre_amp;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      left_column[0] <= stage_first_column[4] ? 13'd0 : centre_column[0];
      left_column[1] <= stage_first_column[4] ? 13'd0 : centre_column[1];
      left_column[2] <= stage_first_column[4] ? 13'd0 : centre_column[2];
      centre_column[0] <= column_top;
      centre_column[1] <= column_mid;
      centre_column[2] <= column_bottom;
      centre_amp <= column_amp;
    end
  end

  // STAGE 5: neighbourhood
  logic        s5_valid;
  logic        s5_row_end;
  logic [12:0] s5_window [9];            // row-major, centre at 4
  logic [11:0] s5_amp;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= stage_valid[4] & stage_out_valid[4] & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    s5_row_end <= stage_first_column[4];
    s5_window[0] <= left_column[0];
    s5_window[1] <= centre_column[0];
    s5_window[2] <= stage_first_column[4] ? 13'd0 : column_top;
    s5_window[3] <= left_column[1];
    s5_window[4] <= centre_column[1];
    s5_window[5] <= stage_first_column[4] ? 13'd0 : column_mid;
    s5_window[6] <= left_column[2];
    s5_window[7] <= centre_column[2];
    s5_window[8] <= stage_first_column[4] ? 13'd0 : column_bottom;
    s5_amp <= centre_amp;
  end

  // STAGE 6: differences and relative threshold
  logic        s6_valid;
  logic        s6_row_end;
  logic [12:0] s6_centre;
  logic [20:0] s6_product;
  logic [13:0] s6_difference [8];
  logic [7:0]  s6_neighbour;
  logic        s6_amp_low;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    s6_row_end <= s5_row_end;
    s6_centre <= s5_window[4];
    s6_product <= s5_window[4] * frame_thr_rel;
    s6_amp_low <= s5_amp < frame_mp_amp;
    for (int n = 0; n < 8; n++) begin
      s6_difference[n] <= {1'b0, s5_window[n < 4 ? n : n + 1]} - {1'b0, s5_window[4]};
      s6_neighbour[n] <= s5_window[n < 4 ? n : n + 1] != 13'd0;
    end
  end

  // STAGE 7: neighbour classes
  logic        s7_valid;
  logic        s7_row_end;
  logic [12:0] s7_centre;
  logic        s7_amp_low;
  logic [7:0]  s7_support;
  logic [7:0]  s7_near;
  logic [7:0]  s7_far;
  logic [13:0] threshold;

  assign threshold = {6'd0, frame_thr_abs} + {1'b0, s6_product[20:8]};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid & ~frame_abort;
    end
  end

  logic [7:0] far_side;
  logic [7:0] near_side;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      far_side[n] = $signed({s6_difference[n][13], s6_difference[n]}) > $signed({1'b0, threshold});
      near_side[n] = $signed({s6_difference[n][13], s6_difference[n]}) < -$signed({1'b0, threshold});
    end
  end

  always_ff @(posedge clk) begin
    s7_row_end <= s6_row_end;
    s7_centre <= s6_centre;
    s7_amp_low <= s6_amp_low;
    s7_far <= s6_neighbour & far_side;
    s7_near <= s6_neighbour & near_side;
    s7_support <= s6_neighbour & ~far_side & ~near_side;
  end

  // STAGE 8: decision
  logic        s8_valid;
  logic        s8_row_end;
  logic [12:0] s8_depth;
  logic [3:0]  support_count;
  logic [3:0]  near_count;
  logic [3:0]  far_count;
  logic        flying;
  logic        multipath;

  always_comb begin
    support_count = 4'd0;
    near_count = 4'd0;
    far_count = 4'd0;
    for (int n = 0; n < 8; n++) begin
      support_count = support_count + {3'd0, s7_support[n]};
      near_count = near_count + {3'd0, s7_near[n]};
      far_count = far_count + {3'd0, s7_far[n]};
    end
  end

  assign flying = (support_count < frame_fly_support) & (near_count != 4'd0) & (far_count != 4'd0);
  assign multipath = (near_count >= frame_mp_near) & s7_amp_low;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    s8_row_end <= s7_row_end;
    s8_depth <= (flying | multipath) ? 13'd0 : s7_centre;
  end

  // FRAME COUNTS
  logic centre_present;

  assign centre_present = s7_valid & (s7_centre != 13'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_flying <= 16'd0;
      count_multipath <= 16'd0;
    end else if (px_first) begin
      count_flying <= 16'd0;
      count_multipath <= 16'd0;
    end else if (centre_present & flying) begin
      if (count_flying != 16'hFFFF) begin
        count_flying <= count_flying + 16'd1;
      end
    end else if (centre_present & multipath) begin
      if (count_multipath != 16'hFFFF) begin
        count_multipath <= count_multipath + 16'd1;
      end
    end
  end

  // LEVEL-0 WORDS
  // Three pixels a word, leftmost in the low bits. The word is written when
  // full or at the end of the row, with the unused slots zero.
  logic [1:0]  slot;
  logic [38:0] packing;
  logic [38:0] packed_word;
  logic        word_done;

  // Fixed slices rather than a variable part-select, because Yosys writes
  // that select as a negative-offset shift, which Verilator reads wrongly.
  always_comb begin
    packed_word = packing;
    case (slot)
      2'd0: packed_word[12:0] = s8_depth;
      2'd1: packed_word[25:13] = s8_depth;
      default: packed_word[38:26] = s8_depth;
    endcase
  end

  assign word_done = (slot == 2'd2) | s8_row_end;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= 2'd0;
    end else if (frame_abort) begin
      slot <= 2'd0;
    end else if (s8_valid) begin
      slot <= word_done ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort | s8_valid & word_done) begin
      packing <= '0;
    end else if (s8_valid) begin
      packing <= packed_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      l0_write <= 1'b0;
    end else begin
      l0_write <= s8_valid & word_done & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    l0_wdata <= packed_word;
  end

endmodule
