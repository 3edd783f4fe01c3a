// Bilinear hole fill from the next coarser level, write-back and output stream.
module dcu_pull (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              frame_abort,

  // CONTROL, in the cycle of the read request
  input  logic              pull_pixel,
  input  logic [2:0]        pull_level,          // level sent
  input  logic              pull_fill,
  input  logic              pull_writeback,
  input  logic              pull_first,
  input  logic              pull_fine_load,
  input  logic [1:0]        pull_fine_index,
  input  logic              pull_coarse_stage,   // upper coarse word read one slot early
  input  logic              pull_coarse_commit,
  input  logic              pull_coarse_shift,   // upper row takes the lower word
  input  logic [1:0]        pull_coarse_index,   // right coarse column within its word
  input  logic              pull_left_valid,
  input  logic              pull_right_valid,
  input  logic              pull_upper_valid,
  input  logic              pull_lower_valid,
  input  logic              pull_x_odd,
  input  logic              pull_y_odd,
  input  logic              pull_word_last,

  // PASS SIZE
  input  logic [7:0]        pull_width_m1,
  input  logic [7:0]        pull_height_m1,

  // READ DATA, three cycles after the request
  input  logic [63:0]       pull_rdata_fine,
  input  logic [63:0]       pull_rdata_upper,
  input  logic [63:0]       pull_rdata_lower,

  // WRITE-BACK
  input  logic [3:0]        wb_bank,             // bank of the next word written back
  input  logic [10:0]       wb_addr,
  input  logic [1:0]        wb_queue,
  input  logic [15:0]       bank_read,           // banks busy with another request
  output logic              wb_push,
  output logic [2:0]        wb_write,
  output logic [2:0][3:0]   wb_write_bank,
  output logic [2:0][10:0]  wb_write_addr,
  output logic [2:0][63:0]  wb_write_data,
  output logic              wb_idle,

  // OUTPUT STREAM
  output logic              os_valid,
  output logic [2:0]        os_level,
  output logic [7:0]        os_x,
  output logic [7:0]        os_y,
  output logic [19:0]       os_depth,
  output logic              os_measured,
  output logic              os_filled,
  output logic              os_first_level,
  output logic              os_last_level,
  output logic              os_last_frame
);

  // CONTROL DELAY
  logic [3:1]  fine_load_delay;
  logic [3:1]  stage_delay;
  logic [3:1]  commit_delay;
  logic [3:1]  shift_delay;
  logic [2:0]  commit_coarse_level [3:1];
  logic [4:1]  pixel_delay;
  logic [2:0]  level_delay [4:1];
  logic [4:1]  fill_delay;
  logic [4:1]  writeback_delay;
  logic [4:1]  first_delay;
  logic [1:0]  fine_index_delay [4:1];
  logic [1:0]  coarse_index_delay [4:1];
  logic [4:1]  left_delay;
  logic [4:1]  right_delay;
  logic [4:1]  upper_delay;
  logic [4:1]  lower_delay;
  logic [4:1]  x_odd_delay;
  logic [4:1]  y_odd_delay;
  logic [4:1]  last_delay;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fine_load_delay <= '0;
      stage_delay <= '0;
      commit_delay <= '0;
      pixel_delay <= '0;
    end else if (frame_abort) begin
      fine_load_delay <= '0;
      stage_delay <= '0;
      commit_delay <= '0;
      pixel_delay <= '0;
    end else begin
      fine_load_delay <= {fine_load_delay[2:1], pull_fine_load};
      stage_delay <= {stage_delay[2:1], pull_coarse_stage};
      commit_delay <= {commit_delay[2:1], pull_coarse_commit};
      pixel_delay <= {pixel_delay[3:1], pull_pixel};
    end
  end

  always_ff @(posedge clk) begin
    shift_delay <= {shift_delay[2:1], pull_coarse_shift};
    commit_coarse_level[1] <= pull_level + 3'd1;
    commit_coarse_level[2] <= commit_coarse_level[1];
    commit_coarse_level[3] <= commit_coarse_level[2];
    level_delay[1] <= pull_level;
    fill_delay[1] <= pull_fill;
    writeback_delay[1] <= pull_writeback;
    first_delay[1] <= pull_first;
    fine_index_delay[1] <= pull_fine_index;
    coarse_index_delay[1] <= pull_coarse_index;
    left_delay[1] <= pull_left_valid;
    right_delay[1] <= pull_right_valid;
    upper_delay[1] <= pull_upper_valid;
    lower_delay[1] <= pull_lower_valid;
    x_odd_delay[1] <= pull_x_odd;
    y_odd_delay[1] <= pull_y_odd;
    last_delay[1] <= pull_word_last;
    for (int i = 2; i <= 4; i++) begin
      level_delay[i] <= level_delay[i-1];
      fill_delay[i] <= fill_delay[i-1];
      writeback_delay[i] <= writeback_delay[i-1];
      first_delay[i] <= first_delay[i-1];
      fine_index_delay[i] <= fine_index_delay[i-1];
      coarse_index_delay[i] <= coarse_index_delay[i-1];
      left_delay[i] <= left_delay[i-1];
      right_delay[i] <= right_delay[i-1];
      upper_delay[i] <= upper_delay[i-1];
      lower_delay[i] <= lower_delay[i-1];
      x_odd_delay[i] <= x_odd_delay[i-1];
      y_odd_delay[i] <= y_odd_delay[i-1];
      last_delay[i] <= last_delay[i-1];
    end
  end

  // PIXEL FIELDS
  function automatic logic [18:0] fine_pixel (
    input logic [63:0] word,
    input logic [2:0]  level,
    input logic [1:0]  index
  );
    logic [18:0] value;
    case (level)
      3'd0: begin
        case (index)
          2'd0: value = {6'd0, word[12:0]};
          2'd1: value = {6'd0, word[25:13]};
          default: value = {6'd0, word[38:26]};
        endcase
      end
      3'd1: value = index[0] ? word[37:19] : word[18:0];
      default: value = {3'd0, word[16*index +: 16]};
    endcase
    return value;
  endfunction

  function automatic logic [18:0] coarse_pixel (
    input logic [63:0] word,
    input logic [2:0]  level,
    input logic [1:0]  index
  );
    logic [18:0] value;
    if (level == 3'd1) begin
      value = index[0] ? word[37:19] : word[18:0];
    end else begin
      value = {3'd0, word[16*index +: 16]};
    end
    return value;
  endfunction

  // WORDS
  // In rows of one coarse word, the upper row is the lower row of the row
  // pair before, so the lower word moves up instead of being read again.
  logic [63:0] fine_word;
  logic [63:0] upper_stage;
  logic [63:0] upper_word;
  logic [63:0] lower_word;
  logic [18:0] upper_left;               // last pixel of the word before
  logic [18:0] lower_left;
  logic [1:0]  last_coarse_index;

  assign last_coarse_index = (commit_coarse_level[3] == 3'd1) ? 2'd1 : 2'd3;

  always_ff @(posedge clk) begin
    if (fine_load_delay[3]) begin
      fine_word <= pull_rdata_fine;
    end
    if (stage_delay[3]) begin
      upper_stage <= pull_rdata_upper;
    end
    if (commit_delay[3]) begin
      upper_left <= coarse_pixel(upper_word, commit_coarse_level[3], last_coarse_index);
      lower_left <= coarse_pixel(lower_word, commit_coarse_level[3], last_coarse_index);
      upper_word <= shift_delay[3] ? lower_word : upper_stage;
      lower_word <= pull_rdata_lower;
    end
  end

  // D1: selection
  logic [2:0]  coarse_level;
  logic [1:0]  right_index;
  logic [1:0]  left_index;
  logic [18:0] pick [4];                 // upper left, upper right, lower left, lower right
  logic [3:0]  tap_valid;
  logic [3:0]  present;

  assign coarse_level = level_delay[4] + 3'd1;
  assign right_index = coarse_index_delay[4];
  assign left_index = right_index - 2'd1;

  // The left column comes from the word before only when the right column
  // opened a new word. Past the end of the level no word was opened, and the
  // left column is the last one of the current word.
  logic left_from_before;

  assign left_from_before = (right_index == 2'd0) & right_delay[4];

  assign pick[0] = left_from_before ? upper_left : coarse_pixel(upper_word, coarse_level, left_index);
  assign pick[1] = coarse_pixel(upper_word, coarse_level, right_index);
  assign pick[2] = left_from_before ? lower_left : coarse_pixel(lower_word, coarse_level, left_index);
  assign pick[3] = coarse_pixel(lower_word, coarse_level, right_index);

  assign tap_valid[0] = upper_delay[4] & left_delay[4];
  assign tap_valid[1] = upper_delay[4] & right_delay[4];
  assign tap_valid[2] = lower_delay[4] & left_delay[4];
  assign tap_valid[3] = lower_delay[4] & right_delay[4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      present[i] = tap_valid[i] & (pick[i] != 19'd0) & fill_delay[4];
    end
  end

  // Taps by weight: the nearer coarse pixel on both axes weighs 9, the
  // farther one 1, the two mixed ones 3 each.
  logic        x_odd;
  logic        y_odd;
  logic [18:0] near_row [2];             // left, right
  logic [18:0] far_row [2];
  logic [1:0]  near_row_present;
  logic [1:0]  far_row_present;
  logic [18:0] tap_near;
  logic [18:0] tap_mixed_row;            // nearer row, farther column
  logic [18:0] tap_mixed_column;         // farther row, nearer column
  logic [18:0] tap_far;
  logic [3:0]  tap_present;              // near, mixed row, mixed column, far
  logic [4:0]  weight_sum;

  assign x_odd = x_odd_delay[4];
  assign y_odd = y_odd_delay[4];
  assign near_row[0] = y_odd ? pick[0] : pick[2];
  assign near_row[1] = y_odd ? pick[1] : pick[3];
  assign far_row[0] = y_odd ? pick[2] : pick[0];
  assign far_row[1] = y_odd ? pick[3] : pick[1];
  assign near_row_present = y_odd ? present[1:0] : present[3:2];
  assign far_row_present = y_odd ? present[3:2] : present[1:0];

  assign tap_near = x_odd ? near_row[0] : near_row[1];
  assign tap_mixed_row = x_odd ? near_row[1] : near_row[0];
  assign tap_mixed_column = x_odd ? far_row[0] : far_row[1];
  assign tap_far = x_odd ? far_row[1] : far_row[0];
  assign tap_present[0] = x_odd ? near_row_present[0] : near_row_present[1];
  assign tap_present[1] = x_odd ? near_row_present[1] : near_row_present[0];
  assign tap_present[2] = x_odd ? far_row_present[0] : far_row_present[1];
  assign tap_present[3] = x_odd ? far_row_present[1] : far_row_present[0];

  // A zero tap adds nothing to the sum, so the values are masked by position
  // only and the zero test feeds the weight sum alone.
  logic [1:0]  near_row_valid;
  logic [1:0]  far_row_valid;
  logic [3:0]  tap_inside;               // near, mixed row, mixed column, far

  assign near_row_valid = (y_odd ? tap_valid[1:0] : tap_valid[3:2]) & {2{fill_delay[4]}};
  assign far_row_valid = (y_odd ? tap_valid[3:2] : tap_valid[1:0]) & {2{fill_delay[4]}};
  assign tap_inside[0] = x_odd ? near_row_valid[0] : near_row_valid[1];
  assign tap_inside[1] = x_odd ? near_row_valid[1] : near_row_valid[0];
  assign tap_inside[2] = x_odd ? far_row_valid[0] : far_row_valid[1];
  assign tap_inside[3] = x_odd ? far_row_valid[1] : far_row_valid[0];

  assign weight_sum = (tap_present[0] ? 5'd9 : 5'd0)
                    + (tap_present[1] ? 5'd3 : 5'd0)
                    + (tap_present[2] ? 5'd3 : 5'd0)
                    + (tap_present[3] ? 5'd1 : 5'd0);

  logic        d1_valid;
  logic [2:0]  d1_level;
  logic        d1_writeback;
  logic        d1_first;
  logic        d1_last;
  logic [18:0] d1_fine;
  logic [18:0] d1_near;
  logic [18:0] d1_mixed_row;
  logic [18:0] d1_mixed_column;
  logic [18:0] d1_far;
  logic [4:0]  d1_weight;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pixel_delay[4] & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    d1_level <= level_delay[4];
    d1_writeback <= writeback_delay[4];
    d1_first <= first_delay[4];
    d1_last <= last_delay[4];
    d1_fine <= fine_pixel(fine_word, level_delay[4], fine_index_delay[4]);
    d1_weight <= weight_sum;
    d1_near <= tap_inside[0] ? tap_near : 19'd0;
    d1_mixed_row <= tap_inside[1] ? tap_mixed_row : 19'd0;
    d1_mixed_column <= tap_inside[2] ? tap_mixed_column : 19'd0;
    d1_far <= tap_inside[3] ? tap_far : 19'd0;
  end

  // D2: carry-save weighted sum and reciprocal
  // S = 9 near + 3 (mixed row + mixed column) + far. Every stage from here
  // holds at most one carry chain of 23 bits or less, the rest is carry-save.
  function automatic logic [16:0] reciprocal (input logic [4:0] weight);
    logic [16:0] value;
    case (weight)
      5'd1: value = 17'd65536;
      5'd3: value = 17'd21846;
      5'd4: value = 17'd16384;
      5'd6: value = 17'd10923;
      5'd7: value = 17'd9363;
      5'd9: value = 17'd7282;
      5'd10: value = 17'd6554;
      5'd12: value = 17'd5462;
      5'd13: value = 17'd5042;
      5'd15: value = 17'd4370;
      5'd16: value = 17'd4096;
      default: value = 17'd0;
    endcase
    return value;
  endfunction

  logic [22:0] term [7];
  logic [22:0] sum_level1 [5];
  logic [22:0] sum_level2 [4];
  logic [22:0] sum_level3 [3];
  logic [22:0] sum_bits;
  logic [22:0] sum_carries;

  assign term[0] = {4'd0, d1_far};
  assign term[1] = {4'd0, d1_near};
  assign term[2] = {1'd0, d1_near, 3'd0};
  assign term[3] = {4'd0, d1_mixed_row};
  assign term[4] = {3'd0, d1_mixed_row, 1'd0};
  assign term[5] = {4'd0, d1_mixed_column};
  assign term[6] = {3'd0, d1_mixed_column, 1'd0};

  // Seven terms reduce to two in four levels of 3:2 compressors.
  assign sum_level1[0] = term[0] ^ term[1] ^ term[2];
  assign sum_level1[1] = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_level1[2] = term[3] ^ term[4] ^ term[5];
  assign sum_level1[3] = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
  assign sum_level1[4] = term[6];
  assign sum_level2[0] = sum_level1[0] ^ sum_level1[1] ^ sum_level1[2];
  assign sum_level2[1] = ((sum_level1[0] & sum_level1[1]) | (sum_level1[0] & sum_level1[2]) | (sum_level1[1] & sum_level1[2])) << 1;
  assign sum_level2[2] = sum_level1[3];
  assign sum_level2[3] = sum_level1[4];
  assign sum_level3[0] = sum_level2[0] ^ sum_level2[1] ^ sum_level2[2];
  assign sum_level3[1] = ((sum_level2[0] & sum_level2[1]) | (sum_level2[0] & sum_level2[2]) | (sum_level2[1] & sum_level2[2])) << 1;
  assign sum_level3[2] = sum_level2[3];
  assign sum_bits = sum_level3[0] ^ sum_level3[1] ^ sum_level3[2];
  assign sum_carries = ((sum_level3[0] & sum_level3[1]) | (sum_level3[0] & sum_level3[2]) | (sum_level3[1] & sum_level3[2])) << 1;

  logic        d2_valid;
  logic [2:0]  d2_level;
  logic        d2_writeback;
  logic        d2_first;
  logic        d2_last;
  logic [18:0] d2_fine;
  logic [22:0] d2_sum_bits;
  logic [22:0] d2_sum_carries;
  logic [16:0] d2_reciprocal;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    d2_level <= d1_level;
    d2_writeback <= d1_writeback;
    d2_first <= d1_first;
    d2_last <= d1_last;
    d2_fine <= d1_fine;
    d2_sum_bits <= sum_bits;
    d2_sum_carries <= sum_carries;
    d2_reciprocal <= reciprocal(d1_weight);
  end

  // D3: weighted sum
  logic        d3_valid;
  logic [2:0]  d3_level;
  logic        d3_writeback;
  logic        d3_first;
  logic        d3_last;
  logic [18:0] d3_fine;
  logic [22:0] d3_sum;
  logic [16:0] d3_reciprocal;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    d3_level <= d2_level;
    d3_writeback <= d2_writeback;
    d3_first <= d2_first;
    d3_last <= d2_last;
    d3_fine <= d2_fine;
    d3_sum <= d2_sum_bits + d2_sum_carries;
    d3_reciprocal <= d2_reciprocal;
  end

  // M1: carry-save product
  // The 17 partial products S * R[k] * 2^k reduce to two rows in six levels
  // of 3:2 compressors: 17, 12, 8, 6, 4, 3, 2 rows.
  localparam int PRODUCT_BITS = 40;
  localparam int ROWS = 17;

  logic [PRODUCT_BITS-1:0] tree [7][ROWS];

  always_comb begin
    for (int level = 0; level < 7; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int k = 0; k < ROWS; k++) begin
      tree[0][k] = d3_reciprocal[k] ? (PRODUCT_BITS'(d3_sum) << k) : '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < 5; group++) begin
        if (3 * group + 2 < tree_rows(level)) begin
          tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
          tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                    | (tree[level][3*group] & tree[level][3*group+2])
                                    | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (3 * (tree_rows(level) / 3) + rest < tree_rows(level)) begin
          tree[level+1][2*(tree_rows(level)/3)+rest] = tree[level][3*(tree_rows(level)/3)+rest];
        end
      end
    end
  end

  function automatic int tree_rows (input int level);
    int rows;
    case (level)
      0: rows = 17;
      1: rows = 12;
      2: rows = 8;
      3: rows = 6;
      4: rows = 4;
      5: rows = 3;
      default: rows = 2;
    endcase
    return rows;
  endfunction

  logic                    m1_valid;
  logic [2:0]              m1_level;
  logic                    m1_writeback;
  logic                    m1_first;
  logic                    m1_last;
  logic [18:0]             m1_fine;
  logic [PRODUCT_BITS-1:0] m1_bits;
  logic [PRODUCT_BITS-1:0] m1_carries;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= d3_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    m1_level <= d3_level;
    m1_writeback <= d3_writeback;
    m1_first <= d3_first;
    m1_last <= d3_last;
    m1_fine <= d3_fine;
    m1_bits <= tree[6][0];
    m1_carries <= tree[6][1];
  end

  // M2: low half of the product
  logic        m2_valid;
  logic [2:0]  m2_level;
  logic        m2_writeback;
  logic        m2_first;
  logic        m2_last;
  logic [18:0] m2_fine;
  logic [20:0] m2_low;                   // carry out in bit 20
  logic [19:0] m2_high_bits;
  logic [19:0] m2_high_carries;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    m2_level <= m1_level;
    m2_writeback <= m1_writeback;
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_fine <= m1_fine;
    m2_low <= {1'b0, m1_bits[19:0]} + {1'b0, m1_carries[19:0]};
    m2_high_bits <= m1_bits[39:20];
    m2_high_carries <= m1_carries[39:20];
  end

  // M3: high half of the product
  logic        m3_valid;
  logic [2:0]  m3_level;
  logic        m3_writeback;
  logic        m3_first;
  logic        m3_last;
  logic [18:0] m3_fine;
  logic [39:0] m3_product;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    m3_level <= m2_level;
    m3_writeback <= m2_writeback;
    m3_first <= m2_first;
    m3_last <= m2_last;
    m3_fine <= m2_fine;
    m3_product[19:0] <= m2_low[19:0];
    m3_product[39:20] <= m2_high_bits + m2_high_carries + {19'd0, m2_low[20]};
  end

  // FIN: scale, choose, position
  // The shift is 16 + F_(L+1) - F_L: 22 into level 0, 13 into level 1 and 16
  // above.
  logic [26:0] scaled;
  logic [18:0] fill_value;
  logic [18:0] result;
  logic [19:0] depth_out;

  always_comb begin
    case (m3_level)
      3'd0: scaled = {9'd0, m3_product[39:22]};
      3'd1: scaled = m3_product[39:13];
      default: scaled = {3'd0, m3_product[39:16]};
    endcase
    case (m3_level)
      3'd0: fill_value = (scaled[26:13] != 14'd0) ? 19'h01FFF : scaled[18:0];
      3'd1: fill_value = (scaled[26:19] != 8'd0) ? 19'h7FFFF : scaled[18:0];
      default: fill_value = (scaled[26:16] != 11'd0) ? 19'h0FFFF : scaled[18:0];
    endcase
    result = (m3_fine != 19'd0) ? m3_fine : fill_value;
    case (m3_level)
      3'd0: depth_out = {1'b0, result[12:0], 6'd0};
      3'd1: depth_out = {1'b0, result};
      default: depth_out = {1'b0, result[15:0], 3'd0};
    endcase
  end

  logic [7:0] next_x;
  logic [7:0] next_y;
  logic [7:0] here_x;
  logic [7:0] here_y;
  logic       row_end;
  logic       level_end;

  assign here_x = m3_first ? 8'd0 : next_x;
  assign here_y = m3_first ? 8'd0 : next_y;
  assign row_end = here_x == pull_width_m1;
  assign level_end = row_end & (here_y == pull_height_m1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_x <= 8'd0;
      next_y <= 8'd0;
    end else if (m3_valid) begin
      next_x <= row_end ? 8'd0 : here_x + 8'd1;
      next_y <= row_end ? here_y + 8'd1 : here_y;
    end
  end

  // OUTPUT STREAM
  always_ff @(posedge clk) begin
    if (core_rst) begin
      os_valid <= 1'b0;
      os_measured <= 1'b0;
      os_filled <= 1'b0;
      os_first_level <= 1'b0;
      os_last_level <= 1'b0;
      os_last_frame <= 1'b0;
    end else begin
      os_valid <= m3_valid & ~frame_abort;
      os_measured <= m3_valid & (m3_fine != 19'd0);
      os_filled <= m3_valid & (m3_fine == 19'd0) & (result != 19'd0);
      os_first_level <= m3_valid & m3_first;
      os_last_level <= m3_valid & level_end;
      os_last_frame <= m3_valid & level_end & (m3_level == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    os_level <= m3_level;
    os_x <= here_x;
    os_y <= here_y;
    os_depth <= depth_out;
  end

  // WRITE-BACK WORD
  logic [1:0]  slot;
  logic [63:0] packing;
  logic [63:0] packed_word;

  // Fixed slices rather than a variable part-select, because Yosys writes
  // that select as a negative-offset shift, which Verilator reads wrongly.
  always_comb begin
    packed_word = packing;
    if (m3_level == 3'd1) begin
      case (slot[0])
        1'b0: packed_word[18:0] = result;
        1'b1: packed_word[37:19] = result;
      endcase
    end else begin
      case (slot)
        2'd0: packed_word[15:0] = result[15:0];
        2'd1: packed_word[31:16] = result[15:0];
        2'd2: packed_word[47:32] = result[15:0];
        2'd3: packed_word[63:48] = result[15:0];
      endcase
    end
  end

  assign wb_push = m3_valid & m3_writeback & m3_last & ~frame_abort;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= 2'd0;
    end else if (frame_abort) begin
      slot <= 2'd0;
    end else if (m3_valid & m3_writeback) begin
      slot <= m3_last ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort | wb_push) begin
      packing <= '0;
    end else if (m3_valid & m3_writeback) begin
      packing <= packed_word;
    end
  end

  // WRITE-BACK QUEUES
  // One queue of two words per bank of the row being written back. A word
  // leaves in the first cycle in which no read uses its bank.
  logic [1:0]  queue_count [3];
  logic [3:0]  entry_bank [3][2];
  logic [10:0] entry_addr [3][2];
  logic [63:0] entry_data [3][2];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      wb_write[q] = (queue_count[q] != 2'd0) & ~bank_read[entry_bank[q][0]];
      wb_write_bank[q] = entry_bank[q][0];
      wb_write_addr[q] = entry_addr[q][0];
      wb_write_data[q] = entry_data[q][0];
    end
  end

  logic [2:0] take;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      take[q] = wb_push & (wb_queue == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (core_rst | frame_abort) begin
        queue_count[q] <= 2'd0;
      end else if (take[q] & ~wb_write[q]) begin
        queue_count[q] <= queue_count[q] + 2'd1;
      end else if (~take[q] & wb_write[q]) begin
        queue_count[q] <= queue_count[q] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (wb_write[q]) begin
        entry_bank[q][0] <= entry_bank[q][1];
        entry_addr[q][0] <= entry_addr[q][1];
        entry_data[q][0] <= entry_data[q][1];
      end
      if (take[q]) begin
        if (queue_count[q] == (wb_write[q] ? 2'd1 : 2'd0)) begin
          entry_bank[q][0] <= wb_bank;
          entry_addr[q][0] <= wb_addr;
          entry_data[q][0] <= packed_word;
        end else begin
          entry_bank[q][1] <= wb_bank;
          entry_addr[q][1] <= wb_addr;
          entry_data[q][1] <= packed_word;
        end
      end
    end
  end

  assign wb_idle = (queue_count[0] == 2'd0) & (queue_count[1] == 2'd0) & (queue_count[2] == 2'd0);

  // CHECKS
  // Sampled on the falling edge, so that the guard sees the reset that the rising
  // edge has just applied. At power-up the synchronizer can start out of reset.
  for (genvar q = 0; q < 3; q++) begin : queue_check
    assert property (@(negedge clk) disable iff (core_rst)
      !(take[q] && queue_count[q] == 2'd2 && !wb_write[q]));
  end

endmodule
