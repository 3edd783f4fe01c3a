// East port registers of the map output.
module dcu_map_out (
  input  logic           clk,
  input  logic           core_rst,
  input  logic           bist_en,

  input  logic           nrm_valid,
  input  logic [19:0]    nrm_vx,
  input  logic [19:0]    nrm_vy,
  input  logic [19:0]    nrm_vz,
  input  logic [13:0]    nrm_nx,
  input  logic [13:0]    nrm_ny,
  input  logic [13:0]    nrm_nz,
  input  logic [2:0]     nrm_level,
  input  logic           nrm_measured,
  input  logic           nrm_filled,
  input  logic           nrm_normal_valid,
  input  logic           nrm_first_level,
  input  logic           nrm_last_level,
  input  logic           nrm_last_frame,
  input  logic           nrm_row_start,

  output logic           map_valid,
  output logic [111:0]   map_data
);

  logic         send;
  logic [111:0] word;

  assign send = nrm_valid && !bist_en;
  assign word = {nrm_row_start,
                 nrm_last_frame,
                 nrm_last_level,
                 nrm_first_level,
                 nrm_normal_valid,
                 nrm_filled,
                 nrm_measured,
                 nrm_level,
                 nrm_nz,
                 nrm_ny,
                 nrm_nx,
                 nrm_vz,
                 nrm_vy,
                 nrm_vx};

  // PORT REGISTERS
  // map_data is reset with map_valid, because it must be zero in every cycle
  // in which map_valid is low.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      map_valid <= 1'b0;
      map_data  <= '0;
    end else begin
      map_valid <= send;
      map_data  <= send ? word : '0;
    end
  end

endmodule
