// Control-clock front end of the register port and its half of the handshake.
module dcu_reg_bridge (
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  // PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // HANDSHAKE
  output logic        bridge_req,     // request level, held until the acknowledge
  output logic        bridge_we,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,     // acknowledge level from the core
  input  logic [31:0] bridge_rdata
);

  // PORT REGISTERS
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge ctl_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_seen;

  dcu_sync u_ack_sync (
    .clk      (ctl_clk),
    .data_in  (bridge_ack),
    .data_out (ack_seen)
  );

  // HANDSHAKE
  // A new request is raised only after the acknowledge of the previous one has
  // fallen. The same condition skips the port sample taken at the edge of
  // reg_ack, which still shows the completed request.
  logic launch;
  logic complete;

  assign launch = port_req & ~bridge_req & ~ack_seen;
  assign complete = bridge_req & ack_seen;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      bridge_req <= 1'b0;
    end else if (launch) begin
      bridge_req <= 1'b1;
    end else if (complete) begin
      bridge_req <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (launch) begin
      bridge_we <= port_we;
      bridge_addr <= port_addr;
      bridge_wdata <= port_wdata;
    end
  end

  // The core holds its read data while its acknowledge is up, so it is
  // sampled here without a synchronizer.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      reg_rdata <= complete ? bridge_rdata : '0;
    end
  end

endmodule
