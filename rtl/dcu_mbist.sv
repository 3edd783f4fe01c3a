// March C- controller for all SRAM macros, with the BIST port registers.
module dcu_mbist (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // PORT
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [18:0] bist_fail,

  // BIST BUS
  output logic        bist_mode,      // registered bist_en
  output logic        bist_ce,
  output logic        bist_we,
  output logic [10:0] bist_addr,
  output logic        bist_data,      // write value, or expected value of a read
  output logic        bist_clear,
  input  logic [18:0] collar_fail
);

  // PORT REGISTERS
  logic start_seen;
  logic running;
  logic finish;
  logic start_accept;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_mode <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      bist_mode <= bist_en;
      start_seen <= bist_start;
    end
  end

  assign start_accept = start_seen & bist_mode & ~running;

  // Done and fail change only at the start and at the end of a pass, and an
  // aborted pass leaves them low.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (start_accept) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (finish & bist_mode) begin
      bist_done <= 1'b1;
      bist_fail <= collar_fail;
    end
  end

  // CLOCK GATE
  // The sequencer clock runs while BIST is selected, for one more edge to
  // abort or finish a pass, and in reset so that the bus always leaves reset
  // idle.
  logic march_clk;

  dcu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_mode | running | core_rst),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  // SEQUENCE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). The registers hold the operation on the bus.
  localparam logic [10:0] LAST_ADDRESS = 11'd2047;

  logic [2:0]  element;
  logic        phase;          // 0 read, 1 write of a read-write pair
  logic        draining;
  logic [1:0]  drain_count;

  logic        single;
  logic        descending;
  logic        pair_done;
  logic        last_address;
  logic        element_done;
  logic        march_done;
  logic        address_hold;
  logic [2:0]  next_element;
  logic        next_phase;
  logic [10:0] next_address;
  logic        rising;         // next element reads zeros and writes ones
  logic        falling;        // next element reads ones and writes zeros

  assign single = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign pair_done = single | phase;
  assign last_address = descending ? (bist_addr == 11'd0) : (bist_addr == LAST_ADDRESS);
  assign element_done = pair_done & last_address;
  assign march_done = element_done & (element == 3'd5);

  // Elements 3 and 5 start where the previous one ended. Every other element
  // starts where the address counter wraps to.
  assign address_hold = ~pair_done | (element_done & ((element == 3'd2) | (element == 3'd4)));

  assign next_element = element_done ? element + 3'd1 : element;
  assign next_phase = ~pair_done;
  assign rising = (next_element == 3'd1) | (next_element == 3'd3);
  assign falling = (next_element == 3'd2) | (next_element == 3'd4);

  always_comb begin
    if (address_hold) begin
      next_address = bist_addr;
    end else if (descending) begin
      next_address = bist_addr - 11'd1;
    end else begin
      next_address = bist_addr + 11'd1;
    end
  end

  always_ff @(posedge march_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      finish <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      bist_addr <= 11'd0;
      bist_ce <= 1'b0;
      bist_clear <= 1'b0;
    end else if (start_accept) begin
      running <= 1'b1;
      draining <= 1'b0;
      drain_count <= 2'd0;
      finish <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      bist_addr <= 11'd0;
      bist_ce <= 1'b1;
      bist_clear <= 1'b1;
    end else if (~running | ~bist_mode | finish) begin
      running <= 1'b0;
      draining <= 1'b0;
      finish <= 1'b0;
      bist_ce <= 1'b0;
      bist_clear <= 1'b0;
    end else if (draining) begin
      // Wait for the last read to reach the collars' fail flags.
      drain_count <= drain_count + 2'd1;
      finish <= drain_count == 2'd2;
    end else begin
      element <= next_element;
      phase <= next_phase;
      bist_addr <= next_address;
      draining <= march_done;
      bist_ce <= ~march_done;
      bist_clear <= 1'b0;
    end
  end

  // The operation bits are don't-care while bist_ce is low, so they have no
  // reset and no idle value.
  always_ff @(posedge march_clk) begin
    if (start_accept) begin
      bist_we <= 1'b1;
      bist_data <= 1'b0;
    end else begin
      bist_we <= (next_element == 3'd0) | ((next_element != 3'd5) & next_phase);
      bist_data <= (rising & next_phase) | (falling & ~next_phase);
    end
  end

endmodule
