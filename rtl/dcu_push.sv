// Validity-weighted 2x2 average of one pyramid level into the next.
module dcu_push (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        frame_abort,

  // CONTROL, in the cycle of the read request
  input  logic        push_commit,       // words of this slot become current
  input  logic        push_stage,        // upper word read one slot early
  input  logic        push_pixel,
  input  logic [1:0]  push_level,        // level averaged from
  input  logic [1:0]  push_phase,        // pixel pair within the word
  input  logic        push_right_valid,  // column 2x+1 inside the level
  input  logic        push_lower_valid,  // row 2y+1 inside the level
  input  logic        push_word_last,

  // READ DATA, three cycles after the request
  input  logic [63:0] push_rdata_upper,
  input  logic [63:0] push_rdata_lower,

  // WRITE
  output logic        push_write,
  output logic [63:0] push_wdata
);

  // CONTROL DELAY
  logic [3:1] commit_delay;
  logic [3:1] stage_delay;
  logic [1:0] commit_level [3:1];
  logic [4:1] pixel_delay;
  logic [1:0] level_delay [4:1];
  logic [1:0] phase_delay [4:1];
  logic [4:1] right_delay;
  logic [4:1] lower_delay;
  logic [4:1] last_delay;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      commit_delay <= '0;
      stage_delay <= '0;
      pixel_delay <= '0;
    end else if (frame_abort) begin
      commit_delay <= '0;
      stage_delay <= '0;
      pixel_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[2:1], push_commit};
      stage_delay <= {stage_delay[2:1], push_stage};
      pixel_delay <= {pixel_delay[3:1], push_pixel};
    end
  end

  always_ff @(posedge clk) begin
    commit_level[1] <= push_level;
    commit_level[2] <= commit_level[1];
    commit_level[3] <= commit_level[2];
    level_delay[1] <= push_level;
    phase_delay[1] <= push_phase;
    right_delay[1] <= push_right_valid;
    lower_delay[1] <= push_lower_valid;
    last_delay[1] <= push_word_last;
    for (int i = 2; i <= 4; i++) begin
      level_delay[i] <= level_delay[i-1];
      phase_delay[i] <= phase_delay[i-1];
      right_delay[i] <= right_delay[i-1];
      lower_delay[i] <= lower_delay[i-1];
      last_delay[i] <= last_delay[i-1];
    end
  end

  // WORDS
  // Level 3 keeps both rows in one bank, so its upper word arrives one cycle
  // before the lower one and waits in the stage register.
  logic [63:0] upper_stage;
  logic [63:0] upper_word;
  logic [63:0] lower_word;
  logic [38:0] upper_previous;
  logic [38:0] lower_previous;

  always_ff @(posedge clk) begin
    if (stage_delay[3]) begin
      upper_stage <= push_rdata_upper;
    end
    if (commit_delay[3]) begin
      upper_previous <= upper_word[38:0];
      lower_previous <= lower_word[38:0];
      upper_word <= (commit_level[3] == 2'd3) ? upper_stage : push_rdata_upper;
      lower_word <= push_rdata_lower;
    end
  end

  // D1: selection
  function automatic logic [18:0] pick (
    input logic [63:0] word,
    input logic [38:0] previous,
    input logic [1:0]  level,
    input logic [1:0]  phase,
    input logic        right
  );
    logic [18:0] value;
    case (level)
      2'd0: begin
        case ({phase, right})
          3'b000: value = {6'd0, word[12:0]};
          3'b001: value = {6'd0, word[25:13]};
          3'b010: value = {6'd0, previous[38:26]};
          3'b011: value = {6'd0, word[12:0]};
          3'b100: value = {6'd0, word[25:13]};
          default: value = {6'd0, word[38:26]};
        endcase
      end
      2'd1: value = right ? word[37:19] : word[18:0];
      default: begin
        case ({phase[0], right})
          2'b00: value = {3'd0, word[15:0]};
          2'b01: value = {3'd0, word[31:16]};
          2'b10: value = {3'd0, word[47:32]};
          default: value = {3'd0, word[63:48]};
        endcase
      end
    endcase
    return value;
  endfunction

  logic [18:0] value [4];                // upper left, upper right, lower left, lower right
  logic [3:0]  present;

  assign value[0] = pick(upper_word, upper_previous, level_delay[4], phase_delay[4], 1'b0);
  assign value[1] = pick(upper_word, upper_previous, level_delay[4], phase_delay[4], 1'b1);
  assign value[2] = pick(lower_word, lower_previous, level_delay[4], phase_delay[4], 1'b0);
  assign value[3] = pick(lower_word, lower_previous, level_delay[4], phase_delay[4], 1'b1);

  assign present[0] = value[0] != 19'd0;
  assign present[1] = right_delay[4] & (value[1] != 19'd0);
  assign present[2] = lower_delay[4] & (value[2] != 19'd0);
  assign present[3] = right_delay[4] & lower_delay[4] & (value[3] != 19'd0);

  logic        d1_valid;
  logic        d1_last;
  logic [1:0]  d1_level;
  logic [18:0] d1_value [4];
  logic [2:0]  d1_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= pixel_delay[4] & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    d1_last <= last_delay[4];
    d1_level <= level_delay[4];
    for (int i = 0; i < 4; i++) begin
      d1_value[i] <= present[i] ? value[i] : 19'd0;
    end
    d1_count <= {2'd0, present[0]} + {2'd0, present[1]} + {2'd0, present[2]} + {2'd0, present[3]};
  end

  // D2: sum
  logic        d2_valid;
  logic        d2_last;
  logic [1:0]  d2_level;
  logic [20:0] d2_sum;
  logic [2:0]  d2_count;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    d2_last <= d1_last;
    d2_level <= d1_level;
    d2_sum <= {2'd0, d1_value[0]} + {2'd0, d1_value[1]} + {2'd0, d1_value[2]} + {2'd0, d1_value[3]};
    d2_count <= d1_count;
  end

  // M1: sum times 85
  // R[3] = 21846 = 85 * 257 + 1, so the only true product is built from s * 85
  // here and finished in the next stage. R[1], R[2] and R[4] are shifts.
  logic        m1_valid;
  logic        m1_last;
  logic [1:0]  m1_level;
  logic [20:0] m1_sum;
  logic [2:0]  m1_count;
  logic [27:0] m1_sum85;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= d2_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    m1_last <= d2_last;
    m1_level <= d2_level;
    m1_sum <= d2_sum;
    m1_count <= d2_count;
    m1_sum85 <= {7'd0, d2_sum} + {5'd0, d2_sum, 2'd0} + {3'd0, d2_sum, 4'd0} + {1'd0, d2_sum, 6'd0};
  end

  // M2: product
  logic        m2_valid;
  logic        m2_last;
  logic [1:0]  m2_level;
  logic [37:0] m2_product;
  logic [37:0] product;

  always_comb begin
    case (m1_count)
      3'd1: product = {1'd0, m1_sum, 16'd0};
      3'd2: product = {2'd0, m1_sum, 15'd0};
      3'd3: product = {2'd0, m1_sum85, 8'd0} + {10'd0, m1_sum85} + {17'd0, m1_sum};
      3'd4: product = {3'd0, m1_sum, 14'd0};
      default: product = 38'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    m2_last <= m1_last;
    m2_level <= m1_level;
    m2_product <= product;
  end

  // FIN: scale, saturate, pack
  // The shift is 16 + F_L - F_(L+1): 10 into level 1, 19 into level 2, 16 above.
  logic [27:0] scaled;
  logic [18:0] result;

  always_comb begin
    case (m2_level)
      2'd0: scaled = m2_product[37:10];
      2'd1: scaled = {9'd0, m2_product[37:19]};
      default: scaled = {6'd0, m2_product[37:16]};
    endcase
    if (m2_level == 2'd0) begin
      result = (scaled[27:19] != 9'd0) ? 19'h7FFFF : scaled[18:0];
    end else begin
      result = (scaled[27:16] != 12'd0) ? 19'h0FFFF : scaled[18:0];
    end
  end

  logic [1:0]  slot;
  logic [63:0] packing;
  logic [63:0] packed_word;

  // Fixed slices rather than a variable part-select, because Yosys writes
  // that select as a negative-offset shift, which Verilator reads wrongly.
  always_comb begin
    packed_word = packing;
    if (m2_level == 2'd0) begin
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

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot <= 2'd0;
    end else if (frame_abort) begin
      slot <= 2'd0;
    end else if (m2_valid) begin
      slot <= m2_last ? 2'd0 : slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | frame_abort | m2_valid & m2_last) begin
      packing <= '0;
    end else if (m2_valid) begin
      packing <= packed_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      push_write <= 1'b0;
    end else begin
      push_write <= m2_valid & m2_last & ~frame_abort;
    end
  end

  always_ff @(posedge clk) begin
    push_wdata <= packed_word;
  end

endmodule
