// Register file, counters, status and ray-table access in the core domain.
module dcu_regs (
  input  logic        clk,
  input  logic        core_rst,

  // HANDSHAKE
  input  logic        bridge_req,
  input  logic        bridge_we,
  input  logic [9:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,

  // CONFIGURATION
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [7:0]  cfg_thr_abs,
  output logic [7:0]  cfg_thr_rel,
  output logic [3:0]  cfg_fly_support,
  output logic [3:0]  cfg_mp_near,
  output logic [11:0] cfg_mp_amp,
  output logic        cfg_table_update,

  // EVENTS AND STATUS
  input  logic        evt_frame_done,
  input  logic        evt_frame_dropped,
  input  logic        evt_frame_truncated,
  input  logic        stat_update,
  input  logic [15:0] stat_flying,
  input  logic [15:0] stat_multipath,
  input  logic        st_busy,
  input  logic        st_capture,
  input  logic        tables_in_use,
  input  logic        bist_mode,

  // BACK-PROJECTION READS
  input  logic        bp_col_ce,
  input  logic [7:0]  bp_col_addr,
  input  logic        bp_row_ce,
  input  logic [7:0]  bp_row_addr,

  // RAY TABLES
  output logic        ray_col_ce,
  output logic        ray_col_we,
  output logic [7:0]  ray_col_addr,
  output logic [31:0] ray_col_wdata,
  input  logic [31:0] ray_col_rdata,
  output logic        ray_row_ce,
  output logic        ray_row_we,
  output logic [7:0]  ray_row_addr,
  output logic [31:0] ray_row_wdata,
  input  logic [31:0] ray_row_rdata
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  dcu_sync u_req_sync (
    .clk      (clk),
    .data_in  (bridge_req),
    .data_out (request_seen)
  );

  // ACCESS STATE
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    TABLE_READ
  } access_state_t;

  access_state_t state;
  logic [1:0]    read_wait;
  logic          access_we;
  logic [9:0]    access_addr;
  logic [31:0]   access_wdata;

  logic capture;
  logic register_hit;
  logic table_hit;
  logic tables_busy;
  logic table_issue;
  logic table_cancel;
  logic finish;
  logic [31:0] finish_data;

  // The bridge holds address and data stable while its request is up, so they
  // are copied once, on the first edge that sees the synchronized request.
  assign capture = (state == IDLE) & request_seen & ~bridge_ack;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= bridge_we;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  assign register_hit = access_addr[9:8] == 2'd0;
  assign table_hit = (access_addr[9:8] == 2'd1) | (access_addr[9:8] == 2'd2);
  assign tables_busy = tables_in_use | bist_mode;

  // A held access is cancelled when its request falls. Once issued it
  // completes even without a request.
  assign table_issue = (state == TABLE) & ~tables_busy;
  assign table_cancel = (state == TABLE) & tables_busy & ~request_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      read_wait <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_hit) begin
            state <= TABLE;
          end else begin
            state <= IDLE;
          end
        end
        TABLE: begin
          if (table_issue & ~access_we) begin
            state <= TABLE_READ;
            read_wait <= 2'd0;
          end else if (table_issue | table_cancel) begin
            state <= IDLE;
          end
        end
        TABLE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  logic [31:0] register_rdata;
  logic [31:0] table_rdata;

  assign table_rdata = access_addr[9] ? ray_row_rdata : ray_col_rdata;

  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    if (state == DECODE) begin
      finish = ~table_hit;
      finish_data = access_we ? 32'd0 : register_rdata;
    end else if (state == TABLE) begin
      finish = table_issue & access_we;
    end else if (state == TABLE_READ) begin
      finish = read_wait == 2'd2;
      finish_data = table_rdata;
    end
  end

  // Reset clears the acknowledge and read data only while no request is seen,
  // so an open handshake completes in order with stable read data, and a
  // request still waiting is served once the reset has ended. An access that
  // completes after its request has fallen raises no acknowledge.
  always_ff @(posedge clk) begin
    if (~request_seen) begin
      bridge_ack <= 1'b0;
      if (core_rst) begin
        bridge_rdata <= '0;
      end
    end else if (finish & ~core_rst) begin
      bridge_ack <= 1'b1;
      bridge_rdata <= finish_data;
    end
  end

  // REGISTER WRITES
  logic       write_hit;
  logic [7:0] write_width;
  logic [7:0] write_height;

  assign write_hit = (state == DECODE) & access_we & register_hit;

  always_comb begin
    write_width = access_wdata[7:0];
    if (access_wdata[7:0] < 8'd8) begin
      write_width = 8'd8;
    end else if (access_wdata[7:0] > 8'd224) begin
      write_width = 8'd224;
    end
  end

  always_comb begin
    write_height = access_wdata[23:16];
    if (access_wdata[23:16] < 8'd8) begin
      write_height = 8'd8;
    end else if (access_wdata[23:16] > 8'd172) begin
      write_height = 8'd172;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_table_update <= 1'b0;
      cfg_width <= 8'd224;
      cfg_height <= 8'd172;
      cfg_thr_abs <= 8'h20;
      cfg_thr_rel <= 8'h08;
      cfg_fly_support <= 4'h2;
      cfg_mp_near <= 4'h6;
      cfg_mp_amp <= 12'h040;
    end else if (write_hit) begin
      case (access_addr[7:0])
        8'h00: begin
          cfg_table_update <= access_wdata[0];
        end
        8'h01: begin
          cfg_width <= write_width;
          cfg_height <= write_height;
        end
        8'h02: begin
          cfg_thr_abs <= access_wdata[7:0];
          cfg_thr_rel <= access_wdata[15:8];
          cfg_fly_support <= access_wdata[19:16];
          cfg_mp_near <= access_wdata[23:20];
        end
        8'h03: begin
          cfg_mp_amp <= access_wdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // FRAME COUNTERS
  // A write clears a counter and wins over an event at the same edge.
  logic [15:0] frames_done;
  logic [15:0] frames_dropped;
  logic [15:0] frames_truncated;
  logic        clear_done;
  logic        clear_dropped;
  logic        clear_truncated;

  assign clear_done = write_hit & (access_addr[7:0] == 8'h05);
  assign clear_dropped = write_hit & (access_addr[7:0] == 8'h06);
  assign clear_truncated = write_hit & (access_addr[7:0] == 8'h07);

  always_ff @(posedge clk) begin
    if (core_rst | clear_done) begin
      frames_done <= '0;
    end else if (evt_frame_done) begin
      frames_done <= frames_done + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | clear_dropped) begin
      frames_dropped <= '0;
    end else if (evt_frame_dropped) begin
      frames_dropped <= frames_dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst | clear_truncated) begin
      frames_truncated <= '0;
    end else if (evt_frame_truncated) begin
      frames_truncated <= frames_truncated + 16'd1;
    end
  end

  // FILTER COUNTS OF THE LAST FRAME
  logic [15:0] flying;
  logic [15:0] multipath;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flying <= '0;
      multipath <= '0;
    end else if (stat_update) begin
      flying <= stat_flying;
      multipath <= stat_multipath;
    end
  end

  // REGISTER READS
  always_comb begin
    register_rdata = '0;
    if (register_hit) begin
      case (access_addr[7:0])
        8'h00: register_rdata = {31'd0, cfg_table_update};
        8'h01: register_rdata = {8'd0, cfg_height, 8'd0, cfg_width};
        8'h02: register_rdata = {8'd0, cfg_mp_near, cfg_fly_support, cfg_thr_rel, cfg_thr_abs};
        8'h03: register_rdata = {20'd0, cfg_mp_amp};
        8'h04: register_rdata = {29'd0, tables_in_use, st_capture, st_busy};
        8'h05: register_rdata = {16'd0, frames_done};
        8'h06: register_rdata = {16'd0, frames_dropped};
        8'h07: register_rdata = {16'd0, frames_truncated};
        8'h08: register_rdata = {16'd0, flying};
        8'h09: register_rdata = {16'd0, multipath};
        default: register_rdata = '0;
      endcase
    end
  end

  // RAY-TABLE MUXES
  // The tables are held from the host while the back-projection reads them,
  // so the two never meet in one cycle.
  logic host_col;
  logic host_row;

  assign host_col = table_issue & ~access_addr[9];
  assign host_row = table_issue & access_addr[9];

  assign ray_col_ce = host_col | bp_col_ce;
  assign ray_col_we = host_col & access_we;
  assign ray_col_addr = host_col ? access_addr[7:0] : bp_col_addr;
  assign ray_col_wdata = access_wdata;

  assign ray_row_ce = host_row | bp_row_ce;
  assign ray_row_we = host_row & access_we;
  assign ray_row_addr = host_row ? access_addr[7:0] : bp_row_addr;
  assign ray_row_wdata = access_wdata;

  // CHECKS
  // Sampled on the falling edge, so that the guard sees the reset that the rising
  // edge has just applied. At power-up the synchronizer can start out of reset.
  assert property (@(negedge clk) disable iff (core_rst) ~(host_col & bp_col_ce));
  assert property (@(negedge clk) disable iff (core_rst) ~(host_row & bp_row_ce));

endmodule
