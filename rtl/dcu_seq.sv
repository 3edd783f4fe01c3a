// Pass sequencing, addresses and bank select of the pyramid memories.
module dcu_seq #(
  parameter int NEWTON_STEPS = 2
) (
  input  logic              clk,
  input  logic              core_rst,

  // FRAME
  input  logic [7:0]        frame_width,
  input  logic [7:0]        frame_height,
  input  logic              px_first,
  input  logic              px_last,
  input  logic              frame_abort,
  output logic              frame_retire,

  // FILTER
  input  logic              line_read,
  input  logic              line_write,
  input  logic              line_row_odd,
  input  logic [6:0]        line_pair,
  input  logic [63:0]       line_wdata,
  output logic [63:0]       line_rdata_even,
  output logic [63:0]       line_rdata_odd,
  input  logic              l0_write,
  input  logic [38:0]       l0_wdata,

  // PUSH
  output logic              push_commit,
  output logic              push_stage,
  output logic              push_pixel,
  output logic [1:0]        push_level,
  output logic [1:0]        push_phase,
  output logic              push_right_valid,
  output logic              push_lower_valid,
  output logic              push_word_last,
  output logic [63:0]       push_rdata_upper,
  output logic [63:0]       push_rdata_lower,
  input  logic              push_write,
  input  logic [63:0]       push_wdata,

  // PULL
  output logic              pull_pixel,
  output logic [2:0]        pull_level,
  output logic              pull_fill,
  output logic              pull_writeback,
  output logic              pull_first,
  output logic              pull_fine_load,
  output logic [1:0]        pull_fine_index,
  output logic              pull_coarse_stage,
  output logic              pull_coarse_commit,
  output logic              pull_coarse_shift,
  output logic [1:0]        pull_coarse_index,
  output logic              pull_left_valid,
  output logic              pull_right_valid,
  output logic              pull_upper_valid,
  output logic              pull_lower_valid,
  output logic              pull_x_odd,
  output logic              pull_y_odd,
  output logic              pull_word_last,
  output logic [7:0]        pull_width_m1,
  output logic [7:0]        pull_height_m1,
  output logic [63:0]       pull_rdata_fine,
  output logic [63:0]       pull_rdata_upper,
  output logic [63:0]       pull_rdata_lower,
  output logic [3:0]        wb_bank,
  output logic [10:0]       wb_addr,
  output logic [1:0]        wb_queue,
  output logic [15:0]       bank_read,
  input  logic              wb_push,
  input  logic [2:0]        wb_write,
  input  logic [2:0][3:0]   wb_write_bank,
  input  logic [2:0][10:0]  wb_write_addr,
  input  logic [2:0][63:0]  wb_write_data,
  input  logic              wb_idle,

  // MEMORIES
  output logic [6:0]        l0_bank_ce,
  output logic [6:0]        l0_bank_we,
  output logic [6:0][10:0]  l0_bank_addr,
  output logic [6:0][38:0]  l0_bank_wdata,
  input  logic [6:0][38:0]  l0_bank_rdata,
  output logic [2:0]        l1_bank_ce,
  output logic [2:0]        l1_bank_we,
  output logic [2:0][10:0]  l1_bank_addr,
  output logic [2:0][38:0]  l1_bank_wdata,
  input  logic [2:0][38:0]  l1_bank_rdata,
  output logic [3:0]        lc_bank_ce,
  output logic [3:0]        lc_bank_we,
  output logic [3:0][7:0]   lc_bank_addr,
  output logic [3:0][63:0]  lc_bank_wdata,
  input  logic [3:0][63:0]  lc_bank_rdata,
  output logic [1:0]        line_buf_ce,
  output logic [1:0]        line_buf_we,
  output logic [1:0][6:0]   line_buf_addr,
  output logic [1:0][63:0]  line_buf_wdata,
  input  logic [1:0][63:0]  line_buf_rdata
);

  // BANK NUMBERS
  // Banks are numbered 0 to 6 (l0_bank), 7 to 9 (l1_bank) and 10 to 13
  // (lc_bank). Level numbers 0 to 4 are pyramid levels, 5 is the copy of a
  // one-pixel-wide level 3 in spare words of l1_bank[0].
  localparam int BANKS = 14;
  localparam logic [2:0] LEVEL_MIRROR = 3'd5;
  localparam logic [10:0] MIRROR_BASE = 11'd2016;

  typedef struct packed {
    logic [3:0]  bank;
    logic [10:0] base;
  } row_t;

  function automatic row_t row_first (input logic [2:0] level);
    row_t row;
    case (level)
      3'd0: row = {4'd0, 11'd0};
      3'd1: row = {4'd7, 11'd0};
      3'd2: row = {4'd10, 11'd0};
      3'd3: row = {4'd13, 11'd0};
      3'd4: row = {4'd12, 11'd208};
      default: row = {4'd7, MIRROR_BASE};
    endcase
    return row;
  endfunction

  function automatic row_t row_step (input logic [2:0] level, input row_t row);
    row_t next;
    next = row;
    case (level)
      3'd0: begin
        if (row.bank == 4'd6) begin
          next.bank = 4'd0;
          next.base = row.base + 11'd75;
        end else begin
          next.bank = row.bank + 4'd1;
        end
      end
      3'd1: begin
        if (row.bank == 4'd9) begin
          next.bank = 4'd7;
          next.base = row.base + 11'd56;
        end else begin
          next.bank = row.bank + 4'd1;
        end
      end
      3'd2: begin
        if (row.bank == 4'd12) begin
          next.bank = 4'd10;
          next.base = row.base + 11'd14;
        end else begin
          next.bank = row.bank + 4'd1;
        end
      end
      3'd3: next.base = row.base + 11'd7;
      3'd4: next.base = row.base + 11'd4;
      default: next.base = row.base + 11'd1;
    endcase
    return next;
  endfunction

  // LEVEL SIZES
  logic [7:0] level_width [5];
  logic [7:0] level_height [5];
  logic [6:0] level_words [5];           // words per row
  logic [16:0] words_times_171;
  logic [7:0] row_cycles4;               // cycles per row of the push into level 4
  logic       narrow3;                   // level 3 one pixel wide
  logic [4:1] single_word;               // level rows of one word

  assign words_times_171 = (17'(frame_width) + 17'd2) * 17'd171;

  always_ff @(posedge clk) begin
    level_width[0] <= frame_width;
    level_width[1] <= (frame_width + 8'd1) >> 1;
    level_width[2] <= (frame_width + 8'd3) >> 2;
    level_width[3] <= (frame_width + 8'd7) >> 3;
    level_width[4] <= (frame_width + 8'd15) >> 4;
    level_height[0] <= frame_height;
    level_height[1] <= (frame_height + 8'd1) >> 1;
    level_height[2] <= (frame_height + 8'd3) >> 2;
    level_height[3] <= (frame_height + 8'd7) >> 3;
    level_height[4] <= (frame_height + 8'd15) >> 4;
    level_words[0] <= words_times_171[15:9];
    level_words[1] <= 7'((level_width[1] + 8'd1) >> 1);
    level_words[2] <= 7'((level_width[2] + 8'd3) >> 2);
    level_words[3] <= 7'((level_width[3] + 8'd3) >> 2);
    level_words[4] <= 7'((level_width[4] + 8'd3) >> 2);
    row_cycles4 <= (level_width[4] > {level_words[3], 1'b0}) ? level_width[4] : {level_words[3], 1'b0};
    narrow3 <= level_width[3] == 8'd1;
    single_word[1] <= level_width[1] <= 8'd2;
    for (int level = 2; level <= 4; level++) begin
      single_word[level] <= level_width[level] <= 8'd4;
    end
  end

  // LEVEL-0 WRITES
  // The filter writes level 0 in row order. A level-1 row is pushed as soon as
  // both of its level-0 rows are complete.
  row_t        filter_row;
  row_t        filter_previous;
  logic [10:0] filter_addr;
  logic [6:0]  filter_word;
  logic [7:0]  filter_row_index;
  logic        filter_row_end;
  row_t        filter_next_row;

  assign filter_row_end = filter_word == level_words[0] - 7'd1;
  assign filter_next_row = row_step(3'd0, filter_row);

  always_ff @(posedge clk) begin
    if (core_rst | px_first) begin
      filter_previous <= row_first(3'd0);
      filter_row <= row_first(3'd0);
      filter_addr <= 11'd0;
      filter_word <= 7'd0;
      filter_row_index <= 8'd0;
    end else if (l0_write) begin
      if (filter_row_end) begin
        filter_previous <= filter_row;
        filter_row <= filter_next_row;
        filter_addr <= filter_next_row.base;
        filter_word <= 7'd0;
        filter_row_index <= filter_row_index + 8'd1;
      end else begin
        filter_addr <= filter_addr + 11'd1;
        filter_word <= filter_word + 7'd1;
      end
    end
  end

  // CAPTURE PUSH
  // Level-1 pixel x reads level-0 words 2m at x = 3m and 2m+1 at x = 3m+1.
  logic       capture_trigger;
  logic       capture_active;
  logic [7:0] capture_x;
  logic [1:0] capture_phase;
  logic [6:0] capture_word;
  row_t       capture_upper;
  row_t       capture_lower;
  logic       capture_lower_valid;
  logic       capture_slot;
  logic       capture_read;
  logic       capture_end;

  assign capture_trigger = l0_write & filter_row_end & (filter_row_index[0] | (filter_row_index == level_height[0] - 8'd1));
  assign capture_slot = capture_active & (capture_phase != 2'd2);
  assign capture_read = capture_slot & (capture_word < level_words[0]);
  assign capture_end = capture_x == level_width[1] - 8'd1;

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort | px_first) begin
      capture_active <= 1'b0;
    end else if (capture_trigger) begin
      capture_active <= 1'b1;
    end else if (capture_end) begin
      capture_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_x <= 8'd0;
      capture_phase <= 2'd0;
      capture_word <= 7'd0;
      capture_upper <= '0;
      capture_lower <= '0;
      capture_lower_valid <= 1'b0;
    end else if (capture_trigger) begin
      capture_x <= 8'd0;
      capture_phase <= 2'd0;
      capture_word <= 7'd0;
      capture_upper <= filter_row_index[0] ? filter_previous : filter_row;
      capture_lower <= filter_row;
      capture_lower_valid <= filter_row_index[0];
    end else if (capture_active) begin
      capture_x <= capture_x + 8'd1;
      capture_phase <= (capture_phase == 2'd2) ? 2'd0 : capture_phase + 2'd1;
      capture_word <= capture_word + {6'd0, capture_slot};
    end
  end

  // PASS SEQUENCE
  // After the last pixel the passes follow at fixed distances. The generator
  // holds the next pixel to request. The request registers below it drive
  // the banks, and pixel i of a pass starting at T is requested in cycle
  // T + i - 3.
  typedef logic [3:0] pass_t;

  localparam pass_t PASS_P2 = 4'd0;
  localparam pass_t PASS_P3 = 4'd1;
  localparam pass_t PASS_P4 = 4'd2;
  localparam pass_t PASS_O4 = 4'd3;
  localparam pass_t PASS_U3 = 4'd4;
  localparam pass_t PASS_U2 = 4'd5;
  localparam pass_t PASS_U1 = 4'd6;
  localparam pass_t PASS_U0 = 4'd7;
  localparam pass_t PASS_NONE = 4'd15;

  localparam logic [1:0] GEN_IDLE = 2'd0;
  localparam logic [1:0] GEN_WAIT = 2'd1;
  localparam logic [1:0] GEN_RUN = 2'd2;
  localparam logic [1:0] GEN_RETIRE = 2'd3;

  // First request of P2 at c0 + W + W_1 + 45, from px_last in cycle c0 + 1.
  // The last word leaves 12 + L_B + L_N cycles after the last request of U0.
  localparam logic [8:0] FIRST_WAIT = 9'd42;
  localparam logic [8:0] PASS_GAP = 9'd16;
  localparam logic [8:0] RETIRE_WAIT = 9'(36 + 7 * NEWTON_STEPS);

  function automatic logic pass_is_push (input pass_t pass);
    return (pass == PASS_P2) | (pass == PASS_P3) | (pass == PASS_P4);
  endfunction

  // Level read by a push, level sent by an output pass.
  function automatic logic [2:0] pass_level (input pass_t pass);
    logic [2:0] level;
    case (pass)
      PASS_P2: level = 3'd1;
      PASS_P3: level = 3'd2;
      PASS_P4: level = 3'd3;
      PASS_O4: level = 3'd4;
      PASS_U3: level = 3'd3;
      PASS_U2: level = 3'd2;
      PASS_U1: level = 3'd1;
      default: level = 3'd0;
    endcase
    return level;
  endfunction

  logic [1:0] gen;
  pass_t      pass;
  pass_t      next_pass;
  logic [8:0] wait_count;
  logic [7:0] pass_x;
  logic [7:0] pass_y;
  logic [1:0] fine_index;
  logic [6:0] fine_word;
  row_t       row_a;                     // push upper row, or fine row
  row_t       row_b;                     // push lower row, or coarse lower row
  row_t       row_c;                     // coarse upper row

  assign next_pass = (pass == PASS_NONE) ? PASS_P2 : pass + 4'd1;

  // Current pass
  logic       run;
  logic       is_push;
  logic [2:0] level;
  logic [2:0] fine_level;                // row layout of the fine row
  logic [2:0] coarse_level;
  logic [7:0] row_length;
  logic [7:0] row_count;
  logic       row_end;
  logic       pass_end;

  assign run = gen == GEN_RUN;
  assign is_push = pass_is_push(pass);
  assign level = pass_level(pass);
  assign fine_level = (pass == PASS_U3 && narrow3) ? LEVEL_MIRROR : level;
  assign coarse_level = (level == 3'd4) ? 3'd4 : level + 3'd1;

  always_comb begin
    case (pass)
      PASS_P2: row_length = level_width[2];
      PASS_P3: row_length = level_width[3];
      PASS_P4: row_length = row_cycles4;
      default: row_length = level_width[level];
    endcase
    case (pass)
      PASS_P2: row_count = level_height[2];
      PASS_P3: row_count = level_height[3];
      PASS_P4: row_count = level_height[4];
      default: row_count = level_height[level];
    endcase
  end

  assign row_end = pass_x == row_length - 8'd1;
  assign pass_end = row_end & (pass_y == row_count - 8'd1);

  // Fine words: 3 pixels in level 0, 2 in level 1, 4 above.
  logic [1:0] fine_last_index;

  always_comb begin
    case (level)
      3'd0: fine_last_index = 2'd2;
      3'd1: fine_last_index = 2'd1;
      default: fine_last_index = 2'd3;
    endcase
  end

  // Pass start
  logic  start_pass;
  pass_t start_kind;
  row_t  start_first;

  assign start_pass = (gen == GEN_WAIT) & (wait_count == 9'd1);
  assign start_kind = next_pass;
  assign start_first = row_first(pass_level(start_kind));

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort) begin
      gen <= GEN_IDLE;
      pass <= PASS_NONE;
      wait_count <= 9'd0;
    end else if (px_last) begin
      gen <= GEN_WAIT;
      pass <= PASS_NONE;
      wait_count <= {1'b0, level_width[0]} + {1'b0, level_width[1]} + FIRST_WAIT;
    end else begin
      case (gen)
        GEN_WAIT: begin
          wait_count <= wait_count - 9'd1;
          if (start_pass) begin
            gen <= GEN_RUN;
            pass <= next_pass;
          end
        end
        GEN_RUN: begin
          if (pass_end) begin
            gen <= (pass == PASS_U0) ? GEN_RETIRE : GEN_WAIT;
            wait_count <= (pass == PASS_U0) ? RETIRE_WAIT : PASS_GAP;
          end
        end
        GEN_RETIRE: begin
          wait_count <= wait_count - 9'd1;
          if (wait_count == 9'd1) begin
            gen <= GEN_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign frame_retire = (gen == GEN_RETIRE) & (wait_count == 9'd1);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pass_x <= 8'd0;
      pass_y <= 8'd0;
      fine_index <= 2'd0;
      fine_word <= 7'd0;
      row_a <= '0;
      row_b <= '0;
      row_c <= '0;
    end else if (start_pass) begin
      pass_x <= 8'd0;
      pass_y <= 8'd0;
      fine_index <= 2'd0;
      fine_word <= 7'd0;
      if (pass_is_push(start_kind)) begin
        row_a <= start_first;
        row_b <= row_step(pass_level(start_kind), start_first);
      end else begin
        row_a <= (start_kind == PASS_U3 && narrow3) ? row_first(LEVEL_MIRROR) : start_first;
        row_b <= row_first(pass_level(start_kind) + 3'd1);
      end
    end else if (run) begin
      pass_x <= row_end ? 8'd0 : pass_x + 8'd1;
      pass_y <= row_end ? pass_y + 8'd1 : pass_y;
      if (row_end) begin
        fine_index <= 2'd0;
        fine_word <= 7'd0;
      end else if (fine_index == fine_last_index) begin
        fine_index <= 2'd0;
        fine_word <= fine_word + 7'd1;
      end else begin
        fine_index <= fine_index + 2'd1;
      end
      if (row_end) begin
        if (is_push) begin
          row_a <= row_step(level, row_b);
          row_b <= row_step(level, row_step(level, row_b));
        end else begin
          row_a <= row_step(fine_level, row_a);
          if (!pass_y[0]) begin
            row_c <= row_b;
            row_b <= row_step(coarse_level, row_b);
          end
        end
      end
    end
  end

  // PUSH REQUESTS
  // P2 reads one word of each level-1 row per pixel, P3 one per two pixels.
  // P4 reads both level-3 rows from lc_bank[3], upper word w at 2w and lower
  // word w at 2w+1 of the row, and its pixel follows one cycle later.
  logic [6:0] push_word;
  logic       push_lower_row;
  logic       source_word_exists;
  logic       next_push_upper;
  logic       next_push_lower;
  logic       next_push_commit;
  logic       next_push_stage;
  logic       next_push_pixel;
  logic       next_push_right;
  logic       next_push_last;

  assign push_word = (pass == PASS_P2) ? pass_x[6:0] : pass_x[7:1];
  assign push_lower_row = {pass_y, 1'b1} < {1'b0, level_height[level]};
  assign source_word_exists = push_word < level_words[3];
  assign next_push_right = {pass_x, 1'b1} < {1'b0, level_width[level]};
  assign next_push_last = (pass_x[1:0] == 2'd3) | (pass_x == level_width[coarse_level] - 8'd1);

  always_comb begin
    next_push_upper = 1'b0;
    next_push_lower = 1'b0;
    next_push_commit = 1'b0;
    next_push_stage = 1'b0;
    next_push_pixel = 1'b0;
    if (run) begin
      case (pass)
        PASS_P2: begin
          next_push_upper = 1'b1;
          next_push_lower = push_lower_row;
          next_push_commit = 1'b1;
          next_push_pixel = 1'b1;
        end
        PASS_P3: begin
          next_push_upper = ~pass_x[0];
          next_push_lower = ~pass_x[0] & push_lower_row;
          next_push_commit = ~pass_x[0];
          next_push_pixel = 1'b1;
        end
        PASS_P4: begin
          next_push_upper = ~pass_x[0] & source_word_exists;
          next_push_stage = ~pass_x[0] & source_word_exists;
          next_push_lower = pass_x[0] & source_word_exists & push_lower_row;
          next_push_commit = pass_x[0] & source_word_exists;
          next_push_pixel = pass_x < level_width[4];
        end
        default: begin
        end
      endcase
    end
  end

  logic       level4_pixel;
  logic [1:0] level4_phase;
  logic       level4_right;
  logic       level4_lower;
  logic       level4_last;

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort) begin
      level4_pixel <= 1'b0;
    end else begin
      level4_pixel <= (pass == PASS_P4) & next_push_pixel;
    end
  end

  always_ff @(posedge clk) begin
    level4_phase <= {1'b0, pass_x[0]};
    level4_right <= next_push_right;
    level4_lower <= push_lower_row;
    level4_last <= next_push_last;
  end

  // Push control registers
  always_ff @(posedge clk) begin
    if (core_rst | frame_abort) begin
      push_commit <= 1'b0;
      push_stage <= 1'b0;
      push_pixel <= 1'b0;
    end else if (capture_active) begin
      push_commit <= capture_slot;
      push_stage <= 1'b0;
      push_pixel <= 1'b1;
    end else begin
      push_commit <= next_push_commit;
      push_stage <= next_push_stage;
      push_pixel <= level4_pixel | (next_push_pixel & (pass != PASS_P4));
    end
  end

  always_ff @(posedge clk) begin
    if (capture_active) begin
      push_level <= 2'd0;
      push_phase <= capture_phase;
      push_right_valid <= {capture_x, 1'b1} < {1'b0, level_width[0]};
      push_lower_valid <= capture_lower_valid;
      push_word_last <= capture_x[0] | capture_end;
    end else begin
      push_level <= level[1:0];
      if (level4_pixel) begin
        push_phase <= level4_phase;
        push_right_valid <= level4_right;
        push_lower_valid <= level4_lower;
        push_word_last <= level4_last;
      end else begin
        push_phase <= {1'b0, pass_x[0]};
        push_right_valid <= next_push_right;
        push_lower_valid <= push_lower_row;
        push_word_last <= next_push_last;
      end
    end
  end

  // PUSH WRITES
  // Level L+1 is written in row order. At W = 8 level 3 is one pixel wide and
  // its pull would need three accesses per cycle, so P3 also copies each
  // level-3 word into l1_bank[0], from which U3 reads it.
  logic [2:0]  destination_level;
  row_t        destination_row;
  row_t        destination_next_row;
  logic [10:0] destination_addr;
  logic [6:0]  destination_word;
  logic [10:0] mirror_addr;
  logic        destination_row_end;
  logic        mirror_write;

  row_t        start_destination;

  assign start_destination = row_first(pass_level(start_kind) + 3'd1);
  assign destination_row_end = destination_word == level_words[destination_level] - 7'd1;
  assign destination_next_row = row_step(destination_level, destination_row);
  assign mirror_write = push_write & (pass == PASS_P3) & narrow3;

  always_ff @(posedge clk) begin
    if (core_rst | px_first) begin
      destination_level <= 3'd1;
      destination_row <= row_first(3'd1);
      destination_addr <= 11'd0;
      destination_word <= 7'd0;
      mirror_addr <= MIRROR_BASE;
    end else if (start_pass & pass_is_push(start_kind)) begin
      destination_level <= pass_level(start_kind) + 3'd1;
      destination_row <= start_destination;
      destination_addr <= start_destination.base;
      destination_word <= 7'd0;
      mirror_addr <= MIRROR_BASE;
    end else if (push_write) begin
      if (destination_row_end) begin
        destination_row <= destination_next_row;
        destination_addr <= destination_next_row.base;
        destination_word <= 7'd0;
        mirror_addr <= mirror_addr + 11'd1;
      end else begin
        destination_addr <= destination_addr + 11'd1;
        destination_word <= destination_word + 7'd1;
      end
    end
  end

  // PULL REQUESTS
  // The right coarse column of fine pixel x is (x+1)/2. It opens a new word
  // at x = 0 and at the odd x where it is the first column of a word. The
  // upper coarse row shares a bank with the lower one in U3 and U2, so its
  // word is read one cycle ahead, in the cycle of the pixel before.
  // Where a coarse row is one word, row pairs repeat for two fine rows and the
  // words are kept instead of read again.
  logic       output_pass;
  logic       coarse_pass;
  logic       single;
  logic [7:0] coarse_width;
  logic [7:0] coarse_height;
  logic [7:0] right_column;
  logic [7:0] right_column_next;
  logic [1:0] coarse_index;
  logic [1:0] coarse_index_next;
  logic [6:0] coarse_word;
  logic [6:0] coarse_word_next;
  logic       need;
  logic       need_next;
  logic       lower_row;
  logic       next_pull_commit;
  logic       next_pull_lower;
  logic       next_pull_upper;
  logic [6:0] upper_word;
  row_t       upper_row;

  assign output_pass = run & ~is_push;
  assign coarse_pass = output_pass & (pass != PASS_O4);
  assign single = single_word[coarse_level];
  assign coarse_width = level_width[coarse_level];
  assign coarse_height = level_height[coarse_level];
  assign right_column = (pass_x + 8'd1) >> 1;
  assign right_column_next = (pass_x + 8'd2) >> 1;

  always_comb begin
    if (coarse_level == 3'd1) begin
      coarse_index = {1'b0, right_column[0]};
      coarse_index_next = {1'b0, right_column_next[0]};
      coarse_word = right_column[7:1];
      coarse_word_next = right_column_next[7:1];
    end else begin
      coarse_index = right_column[1:0];
      coarse_index_next = right_column_next[1:0];
      coarse_word = {1'b0, right_column[7:2]};
      coarse_word_next = {1'b0, right_column_next[7:2]};
    end
  end

  assign need = (pass_x == 8'd0) | (pass_x[0] & (coarse_index == 2'd0) & (right_column < coarse_width));
  assign need_next = ~pass_x[0] & (coarse_index_next == 2'd0) & (right_column_next < coarse_width);
  assign lower_row = ((pass_y + 8'd1) >> 1) < coarse_height;

  always_comb begin
    if (single) begin
      next_pull_commit = coarse_pass & (pass_x == 8'd0) & ((pass_y == 8'd0) | pass_y[0]);
      next_pull_upper = 1'b0;
      upper_word = 7'd0;
      upper_row = row_c;
    end else begin
      next_pull_commit = coarse_pass & need;
      if (!row_end) begin
        next_pull_upper = coarse_pass & need_next & (pass_y != 8'd0);
        upper_word = coarse_word_next;
        upper_row = row_c;
      end else begin
        next_pull_upper = coarse_pass & (pass_y != row_count - 8'd1);
        upper_word = 7'd0;
        upper_row = pass_y[0] ? row_c : row_b;
      end
    end
  end

  assign next_pull_lower = next_pull_commit & lower_row;

  // Pull control registers
  always_ff @(posedge clk) begin
    if (core_rst | frame_abort) begin
      pull_pixel <= 1'b0;
      pull_fine_load <= 1'b0;
      pull_coarse_stage <= 1'b0;
      pull_coarse_commit <= 1'b0;
    end else begin
      pull_pixel <= output_pass;
      pull_fine_load <= output_pass & (fine_index == 2'd0);
      pull_coarse_stage <= next_pull_upper;
      pull_coarse_commit <= next_pull_commit;
    end
  end

  always_ff @(posedge clk) begin
    pull_level <= level;
    pull_fill <= pass != PASS_O4;
    pull_writeback <= (pass == PASS_U3) | (pass == PASS_U2) | (pass == PASS_U1);
    pull_first <= (pass_x == 8'd0) & (pass_y == 8'd0);
    pull_fine_index <= fine_index;
    pull_coarse_shift <= single;
    pull_coarse_index <= coarse_index;
    pull_left_valid <= pass_x != 8'd0;
    pull_right_valid <= right_column < coarse_width;
    pull_upper_valid <= pass_y != 8'd0;
    pull_lower_valid <= lower_row;
    pull_x_odd <= pass_x[0];
    pull_y_odd <= pass_y[0];
    pull_word_last <= (fine_index == fine_last_index) | row_end;
  end

  // READ PORTS
  // A pass is either a push or an output pass, so three read ports serve
  // both units: port A reads the push upper row or the fine row, port B the
  // push lower row or the lower coarse row, port C the upper coarse row.
  logic        port_a;
  logic        port_b;
  logic        port_c;
  logic [3:0]  port_a_bank;
  logic [3:0]  port_b_bank;
  logic [3:0]  port_c_bank;
  logic [10:0] port_a_addr;
  logic [10:0] port_b_addr;
  logic [10:0] port_c_addr;

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort) begin
      port_a <= 1'b0;
      port_b <= 1'b0;
      port_c <= 1'b0;
    end else if (capture_active) begin
      port_a <= capture_read;
      port_b <= capture_read & capture_lower_valid;
      port_c <= 1'b0;
    end else begin
      port_a <= next_push_upper | (output_pass & (fine_index == 2'd0));
      port_b <= next_push_lower | next_pull_lower;
      port_c <= next_pull_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_active) begin
      port_a_bank <= capture_upper.bank;
      port_b_bank <= capture_lower.bank;
      port_a_addr <= capture_upper.base + {4'd0, capture_word};
      port_b_addr <= capture_lower.base + {4'd0, capture_word};
    end else begin
      port_a_bank <= row_a.bank;
      port_b_bank <= row_b.bank;
      port_a_addr <= row_a.base + {4'd0, is_push ? push_word : fine_word};
      port_b_addr <= row_b.base + {4'd0, is_push ? push_word : (single ? 7'd0 : coarse_word)};
    end
    port_c_bank <= upper_row.bank;
    port_c_addr <= upper_row.base + {4'd0, upper_word};
  end

  assign pull_width_m1 = level_width[level] - 8'd1;
  assign pull_height_m1 = level_height[level] - 8'd1;

  // WRITE-BACK ADDRESS
  // Words come back from the pull in row order. Their queue follows the bank
  // within the level's bank group.
  logic [2:0]  wb_level;
  row_t        wb_row;
  row_t        wb_next_row;
  logic [6:0]  wb_word;
  logic        wb_row_end;

  assign wb_row_end = wb_word == level_words[wb_level] - 7'd1;
  assign wb_next_row = row_step(wb_level, wb_row);
  assign wb_bank = wb_row.bank;

  always_comb begin
    if (wb_row.bank >= 4'd13) begin
      wb_queue = 2'd0;
    end else if (wb_row.bank >= 4'd10) begin
      wb_queue = 2'(wb_row.bank - 4'd10);
    end else begin
      wb_queue = 2'(wb_row.bank - 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wb_level <= 3'd0;
      wb_row <= row_first(3'd0);
      wb_addr <= 11'd0;
      wb_word <= 7'd0;
    end else if (start_pass) begin
      wb_level <= pass_level(start_kind);
      wb_row <= start_first;
      wb_addr <= start_first.base;
      wb_word <= 7'd0;
    end else if (wb_push) begin
      if (wb_row_end) begin
        wb_row <= wb_next_row;
        wb_addr <= wb_next_row.base;
        wb_word <= 7'd0;
      end else begin
        wb_addr <= wb_addr + 11'd1;
        wb_word <= wb_word + 7'd1;
      end
    end
  end

  // BANK SELECT
  // Each bank sees only the requesters that can reach its level. Write data
  // comes from the filter (level 0), or from the push or the bank's own
  // write-back queue (levels 1 to 4). lc_bank[3] shares queue 0.
  logic [15:0] from_a;
  logic [15:0] from_b;
  logic [15:0] from_c;
  logic [15:0] from_filter;
  logic [15:0] from_push;
  logic [15:0] from_mirror;
  logic [15:0] from_queue;

  always_comb begin
    from_a = '0;
    from_b = '0;
    from_c = '0;
    from_filter = '0;
    from_push = '0;
    from_mirror = '0;
    from_queue = '0;
    from_a[port_a_bank] = port_a;
    from_b[port_b_bank] = port_b;
    from_c[port_c_bank] = port_c;
    from_filter[filter_row.bank] = l0_write;
    from_push[destination_row.bank] = push_write;
    from_mirror[7] = mirror_write;
    for (int q = 0; q < 3; q++) begin
      if (wb_write[q]) begin
        from_queue[wb_write_bank[q]] = 1'b1;
      end
    end
  end

  // Busy banks for the write-back queues, from every other requester.
  assign bank_read = from_a | from_b | from_c | from_filter | from_push | from_mirror;

  function automatic logic [1:0] bank_queue (input logic [3:0] bank);
    logic [1:0] queue;
    if (bank == 4'd13) begin
      queue = 2'd0;
    end else if (bank >= 4'd10) begin
      queue = 2'(bank - 4'd10);
    end else begin
      queue = 2'(bank - 4'd7);
    end
    return queue;
  endfunction

  logic [3:0][7:0]  lc_queue_addr;
  logic [3:0][63:0] lc_queue_data;

  logic [2:0][38:0] l1_queue_data;

  assign l1_queue_data = {wb_write_data[2][38:0], wb_write_data[1][38:0], wb_write_data[0][38:0]};
  assign lc_queue_addr = {wb_write_addr[0][7:0], wb_write_addr[2][7:0], wb_write_addr[1][7:0], wb_write_addr[0][7:0]};
  assign lc_queue_data = {wb_write_data[0], wb_write_data[2], wb_write_data[1], wb_write_data[0]};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      l0_bank_ce[k] = from_filter[k] | from_a[k] | from_b[k];
      l0_bank_we[k] = from_filter[k];
      l0_bank_addr[k] = ({11{from_filter[k]}} & filter_addr)
                      | ({11{from_a[k]}} & port_a_addr)
                      | ({11{from_b[k]}} & port_b_addr);
      l0_bank_wdata[k] = l0_wdata;
    end
    for (int k = 0; k < 3; k++) begin
      l1_bank_ce[k] = from_a[7+k] | from_b[7+k] | from_c[7+k] | from_push[7+k] | from_mirror[7+k] | from_queue[7+k];
      l1_bank_we[k] = from_push[7+k] | from_mirror[7+k] | from_queue[7+k];
      l1_bank_addr[k] = ({11{from_a[7+k]}} & port_a_addr)
                      | ({11{from_b[7+k]}} & port_b_addr)
                      | ({11{from_c[7+k]}} & port_c_addr)
                      | ({11{from_push[7+k]}} & destination_addr)
                      | ({11{from_mirror[7+k]}} & mirror_addr)
                      | ({11{from_queue[7+k]}} & wb_write_addr[k]);
      l1_bank_wdata[k] = from_queue[7+k] ? l1_queue_data[k] : push_wdata[38:0];
    end
    for (int k = 0; k < 4; k++) begin
      lc_bank_ce[k] = from_a[10+k] | from_b[10+k] | from_c[10+k] | from_push[10+k] | from_queue[10+k];
      lc_bank_we[k] = from_push[10+k] | from_queue[10+k];
      lc_bank_addr[k] = ({8{from_a[10+k]}} & port_a_addr[7:0])
                      | ({8{from_b[10+k]}} & port_b_addr[7:0])
                      | ({8{from_c[10+k]}} & port_c_addr[7:0])
                      | ({8{from_push[10+k]}} & destination_addr[7:0])
                      | ({8{from_queue[10+k]}} & lc_queue_addr[k]);
      lc_bank_wdata[k] = from_queue[10+k] ? lc_queue_data[k] : push_wdata;
    end
  end

  // One request per bank and cycle.
  // Sampled on the falling edge, so that the guard sees the reset that the rising
  // edge has just applied. At power-up the synchronizer can start out of reset.
  for (genvar k = 0; k < BANKS; k++) begin : bank_check
    assert property (@(negedge clk) disable iff (core_rst)
      {3'd0, from_a[k]} + {3'd0, from_b[k]} + {3'd0, from_c[k]} + {3'd0, from_filter[k]}
      + {3'd0, from_push[k]} + {3'd0, from_mirror[k]} + {3'd0, from_queue[k]} <= 4'd1);
  end

  for (genvar q = 0; q < 3; q++) begin : queue_check
    assert property (@(negedge clk) disable iff (core_rst)
      !wb_write[q] || bank_queue(wb_write_bank[q]) == 2'(q));
  end

  // LINE BUFFERS
  // The buffer of the current row is read for row y-2 and rewritten, the
  // other one is only read.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_buf_ce[k] = line_read | (line_write & (line_row_odd == k[0]));
      line_buf_we[k] = line_write & (line_row_odd == k[0]);
      line_buf_addr[k] = line_pair;
      line_buf_wdata[k] = line_wdata;
    end
  end

  assign line_rdata_even = line_buf_rdata[0];
  assign line_rdata_odd = line_buf_rdata[1];

  assert property (@(negedge clk) disable iff (core_rst) !(line_read && line_write));

  // READ DATA
  // Read data comes back three cycles after the request, from the bank
  // recorded with it.
  logic [3:1][3:0]        tag_a;
  logic [3:1][3:0]        tag_b;
  logic [3:1][3:0]        tag_c;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [63:0]            rdata_a;
  logic [63:0]            rdata_b;
  logic [63:0]            rdata_c;

  always_ff @(posedge clk) begin
    tag_a <= {tag_a[2:1], port_a_bank};
    tag_b <= {tag_b[2:1], port_b_bank};
    tag_c <= {tag_c[2:1], port_c_bank};
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      bank_rdata[k] = {25'd0, l0_bank_rdata[k]};
    end
    for (int k = 0; k < 3; k++) begin
      bank_rdata[7+k] = {25'd0, l1_bank_rdata[k]};
    end
    for (int k = 0; k < 4; k++) begin
      bank_rdata[10+k] = lc_bank_rdata[k];
    end
  end

  function automatic logic [63:0] read_mux (
    input logic [BANKS-1:0][63:0] rdata,
    input logic [3:0]             bank,
    input int                     lowest
  );
    logic [63:0] value;
    value = '0;
    for (int k = lowest; k < BANKS; k++) begin
      value = value | ((bank == 4'(k)) ? rdata[k] : 64'd0);
    end
    return value;
  endfunction

  // Port C reads coarse rows only, which are never in level 0.
  assign rdata_a = read_mux(bank_rdata, tag_a[3], 0);
  assign rdata_b = read_mux(bank_rdata, tag_b[3], 0);
  assign rdata_c = read_mux(bank_rdata, tag_c[3], 7);

  assign push_rdata_upper = rdata_a;
  assign push_rdata_lower = rdata_b;
  assign pull_rdata_fine = rdata_a;
  assign pull_rdata_lower = rdata_b;
  assign pull_rdata_upper = rdata_c;

  // PASS BOUNDARIES
  // Every write-back has left its queue before the next pass starts.
  assert property (@(negedge clk) disable iff (core_rst) !(start_pass && !wb_idle));

endmodule
