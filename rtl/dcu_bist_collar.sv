// BIST collar of one SRAM macro: request register, read register and compare.
module dcu_bist_collar #(
  parameter int AW = 11,
  parameter int DW = 39,
  parameter int DEPTH = 2048
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  // FUNCTIONAL REQUEST
  input  logic          ce,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] wdata,
  output logic [DW-1:0] rdata,

  // BIST BUS
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [10:0]   bist_addr,
  input  logic          bist_data,      // write value, or expected value of a read
  input  logic          bist_clear,
  output logic          fail,

  // MACRO
  output logic          mem_ce,
  output logic          mem_we,
  output logic [AW-1:0] mem_addr,
  output logic [DW-1:0] mem_wdata,
  input  logic [DW-1:0] mem_rdata
);

  // BIST MUX
  logic          bist_in_range;
  logic          bist_take;
  logic          next_ce;
  logic          next_we;
  logic [AW-1:0] next_addr;
  logic [DW-1:0] next_wdata;

  // A smaller macro sees only the operations below its depth, which form an
  // exact March C- of its own.
  assign bist_in_range = {1'b0, bist_addr} < 12'(DEPTH);
  assign bist_take = bist_ce & bist_in_range;

  assign next_ce = bist_active ? bist_take : ce;
  assign next_we = bist_active ? bist_we : we;
  assign next_addr = bist_active ? bist_addr[AW-1:0] : addr;
  assign next_wdata = bist_active ? {DW{bist_data}} : wdata;

  // REQUEST REGISTER
  logic          request_ce;
  logic          request_we;
  logic [AW-1:0] request_addr;
  logic [DW-1:0] request_wdata;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_ce <= 1'b0;
    end else begin
      request_ce <= next_ce;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= next_we;
    request_addr <= next_addr;
    request_wdata <= next_wdata;
  end

  // Scan shift would otherwise fire random accesses into the macro.
  assign mem_ce = request_ce & ~scan_en;
  assign mem_we = request_we;
  assign mem_addr = request_addr;
  assign mem_wdata = request_wdata;

  // READ REGISTER
  always_ff @(posedge clk) begin
    rdata <= mem_rdata;
  end

  // EXPECTED VALUE PIPELINE
  logic [2:0] check;         // read to compare, by stage
  logic [2:0] expect_value;  // expected background, by stage

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check <= 3'b000;
    end else begin
      check <= {check[1:0], bist_active & bist_take & ~bist_we};
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= {expect_value[1:0], bist_data};
  end

  // COMPARE
  logic mismatch;

  assign mismatch = |(rdata ^ {DW{expect_value[2]}});

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check[2] & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
