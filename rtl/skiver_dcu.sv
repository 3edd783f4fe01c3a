// Skiver-DCU depth conditioning unit, top level.
module skiver_dcu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,

  input  logic          pix_valid,
  input  logic          pix_sof,
  input  logic [12:0]   pix_depth,
  input  logic [11:0]   pix_amp,

  output logic          map_valid,
  output logic [111:0]  map_data,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [9:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          bist_en,
  input  logic          bist_start,
  output logic          bist_done,
  output logic [18:0]   bist_fail,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // The output schedule depends on the normal unit's latency, so the sequencer
  // and dcu_normal take NEWTON_STEPS from this one value.
  localparam int NEWTON_STEPS = 1;

  // RESETS
  logic                  core_rst;
  logic                  ctl_rst;

  dcu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  dcu_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out   (ctl_rst)
  );

  // MEMORY REQUESTS
  logic [6:0]            l0_bank_ce;
  logic [6:0]            l0_bank_we;
  logic [6:0][10:0]      l0_bank_addr;
  logic [6:0][38:0]      l0_bank_wdata;
  logic [6:0][38:0]      l0_bank_rdata;

  logic [2:0]            l1_bank_ce;
  logic [2:0]            l1_bank_we;
  logic [2:0][10:0]      l1_bank_addr;
  logic [2:0][38:0]      l1_bank_wdata;
  logic [2:0][38:0]      l1_bank_rdata;

  logic [3:0]            lc_bank_ce;
  logic [3:0]            lc_bank_we;
  logic [3:0][7:0]       lc_bank_addr;
  logic [3:0][63:0]      lc_bank_wdata;
  logic [3:0][63:0]      lc_bank_rdata;

  logic [1:0]            line_buf_ce;
  logic [1:0]            line_buf_we;
  logic [1:0][6:0]       line_buf_addr;
  logic [1:0][63:0]      line_buf_wdata;
  logic [1:0][63:0]      line_buf_rdata;

  logic                  ray_col_ce;
  logic                  ray_col_we;
  logic [7:0]            ray_col_addr;
  logic [31:0]           ray_col_wdata;
  logic [31:0]           ray_col_rdata;

  logic                  ray_row_ce;
  logic                  ray_row_we;
  logic [7:0]            ray_row_addr;
  logic [31:0]           ray_row_wdata;
  logic [31:0]           ray_row_rdata;

  logic                  prev_row_ce;
  logic                  prev_row_we;
  logic [7:0]            prev_row_addr;
  logic [127:0]          prev_row_wdata;
  logic [127:0]          prev_row_rdata;

  // CONFIGURATION, EVENTS AND STATUS
  logic [7:0]            cfg_width;
  logic [7:0]            cfg_height;
  logic [7:0]            cfg_thr_abs;
  logic [7:0]            cfg_thr_rel;
  logic [3:0]            cfg_fly_support;
  logic [3:0]            cfg_mp_near;
  logic [11:0]           cfg_mp_amp;
  logic                  cfg_table_update;
  logic                  evt_frame_done;
  logic                  evt_frame_dropped;
  logic                  evt_frame_truncated;
  logic                  stat_update;
  logic [15:0]           stat_flying;
  logic [15:0]           stat_multipath;
  logic                  st_busy;
  logic                  st_capture;
  logic                  tables_in_use;

  // OUTPUT STREAM
  logic                  os_valid;
  logic [2:0]            os_level;
  logic [7:0]            os_x;
  logic [7:0]            os_y;
  logic [19:0]           os_depth;
  logic                  os_measured;
  logic                  os_filled;
  logic                  os_first_level;
  logic                  os_last_level;
  logic                  os_last_frame;

  // BACK-PROJECTION READS
  logic                  bp_col_ce;
  logic [7:0]            bp_col_addr;
  logic                  bp_row_ce;
  logic [7:0]            bp_row_addr;

  // BIST BUS
  logic                  bist_mode;             // bist_en after its port register
  logic                  mbist_ce;
  logic                  mbist_we;
  logic [10:0]           mbist_addr;
  logic                  mbist_data;
  logic                  mbist_clear;
  logic [18:0]           collar_fail;           // bit order of bist_fail

  // REGISTER PORT
  logic                  bridge_req;
  logic                  bridge_we;
  logic [9:0]            bridge_addr;
  logic [31:0]           bridge_wdata;
  logic                  bridge_ack;
  logic [31:0]           bridge_rdata;

  dcu_reg_bridge u_reg_bridge (
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_we    (bridge_we),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata)
  );

  dcu_regs u_regs (
    .clk                 (clk),
    .core_rst            (core_rst),
    .bridge_req          (bridge_req),
    .bridge_we           (bridge_we),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_rdata        (bridge_rdata),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_thr_abs         (cfg_thr_abs),
    .cfg_thr_rel         (cfg_thr_rel),
    .cfg_fly_support     (cfg_fly_support),
    .cfg_mp_near         (cfg_mp_near),
    .cfg_mp_amp          (cfg_mp_amp),
    .cfg_table_update    (cfg_table_update),
    .evt_frame_done      (evt_frame_done),
    .evt_frame_dropped   (evt_frame_dropped),
    .evt_frame_truncated (evt_frame_truncated),
    .stat_update         (stat_update),
    .stat_flying         (stat_flying),
    .stat_multipath      (stat_multipath),
    .st_busy             (st_busy),
    .st_capture          (st_capture),
    .tables_in_use       (tables_in_use),
    .bist_mode           (bist_mode),
    .bp_col_ce           (bp_col_ce),
    .bp_col_addr         (bp_col_addr),
    .bp_row_ce           (bp_row_ce),
    .bp_row_addr         (bp_row_addr),
    .ray_col_ce          (ray_col_ce),
    .ray_col_we          (ray_col_we),
    .ray_col_addr        (ray_col_addr),
    .ray_col_wdata       (ray_col_wdata),
    .ray_col_rdata       (ray_col_rdata),
    .ray_row_ce          (ray_row_ce),
    .ray_row_we          (ray_row_we),
    .ray_row_addr        (ray_row_addr),
    .ray_row_wdata       (ray_row_wdata),
    .ray_row_rdata       (ray_row_rdata)
  );

  // MEMORY BIST
  dcu_mbist u_mbist (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_mode   (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .collar_fail (collar_fail)
  );

  // MEMORIES
  // The wrapper instance carries the macro's name, the collar adds _collar.

  logic [6:0]            l0_bank_mem_ce;
  logic [6:0]            l0_bank_mem_we;
  logic [6:0][10:0]      l0_bank_mem_addr;
  logic [6:0][38:0]      l0_bank_mem_wdata;
  logic [6:0][38:0]      l0_bank_mem_rdata;

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_0_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[0]),
    .we          (l0_bank_we[0]),
    .addr        (l0_bank_addr[0]),
    .wdata       (l0_bank_wdata[0]),
    .rdata       (l0_bank_rdata[0]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[0]),
    .mem_ce      (l0_bank_mem_ce[0]),
    .mem_we      (l0_bank_mem_we[0]),
    .mem_addr    (l0_bank_mem_addr[0]),
    .mem_wdata   (l0_bank_mem_wdata[0]),
    .mem_rdata   (l0_bank_mem_rdata[0])
  );

  dcu_sram_2048x39 u_l0_bank_0 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[0]),
    .we    (l0_bank_mem_we[0]),
    .addr  (l0_bank_mem_addr[0]),
    .wdata (l0_bank_mem_wdata[0]),
    .rdata (l0_bank_mem_rdata[0])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_1_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[1]),
    .we          (l0_bank_we[1]),
    .addr        (l0_bank_addr[1]),
    .wdata       (l0_bank_wdata[1]),
    .rdata       (l0_bank_rdata[1]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[1]),
    .mem_ce      (l0_bank_mem_ce[1]),
    .mem_we      (l0_bank_mem_we[1]),
    .mem_addr    (l0_bank_mem_addr[1]),
    .mem_wdata   (l0_bank_mem_wdata[1]),
    .mem_rdata   (l0_bank_mem_rdata[1])
  );

  dcu_sram_2048x39 u_l0_bank_1 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[1]),
    .we    (l0_bank_mem_we[1]),
    .addr  (l0_bank_mem_addr[1]),
    .wdata (l0_bank_mem_wdata[1]),
    .rdata (l0_bank_mem_rdata[1])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_2_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[2]),
    .we          (l0_bank_we[2]),
    .addr        (l0_bank_addr[2]),
    .wdata       (l0_bank_wdata[2]),
    .rdata       (l0_bank_rdata[2]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[2]),
    .mem_ce      (l0_bank_mem_ce[2]),
    .mem_we      (l0_bank_mem_we[2]),
    .mem_addr    (l0_bank_mem_addr[2]),
    .mem_wdata   (l0_bank_mem_wdata[2]),
    .mem_rdata   (l0_bank_mem_rdata[2])
  );

  dcu_sram_2048x39 u_l0_bank_2 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[2]),
    .we    (l0_bank_mem_we[2]),
    .addr  (l0_bank_mem_addr[2]),
    .wdata (l0_bank_mem_wdata[2]),
    .rdata (l0_bank_mem_rdata[2])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_3_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[3]),
    .we          (l0_bank_we[3]),
    .addr        (l0_bank_addr[3]),
    .wdata       (l0_bank_wdata[3]),
    .rdata       (l0_bank_rdata[3]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[3]),
    .mem_ce      (l0_bank_mem_ce[3]),
    .mem_we      (l0_bank_mem_we[3]),
    .mem_addr    (l0_bank_mem_addr[3]),
    .mem_wdata   (l0_bank_mem_wdata[3]),
    .mem_rdata   (l0_bank_mem_rdata[3])
  );

  dcu_sram_2048x39 u_l0_bank_3 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[3]),
    .we    (l0_bank_mem_we[3]),
    .addr  (l0_bank_mem_addr[3]),
    .wdata (l0_bank_mem_wdata[3]),
    .rdata (l0_bank_mem_rdata[3])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_4_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[4]),
    .we          (l0_bank_we[4]),
    .addr        (l0_bank_addr[4]),
    .wdata       (l0_bank_wdata[4]),
    .rdata       (l0_bank_rdata[4]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[4]),
    .mem_ce      (l0_bank_mem_ce[4]),
    .mem_we      (l0_bank_mem_we[4]),
    .mem_addr    (l0_bank_mem_addr[4]),
    .mem_wdata   (l0_bank_mem_wdata[4]),
    .mem_rdata   (l0_bank_mem_rdata[4])
  );

  dcu_sram_2048x39 u_l0_bank_4 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[4]),
    .we    (l0_bank_mem_we[4]),
    .addr  (l0_bank_mem_addr[4]),
    .wdata (l0_bank_mem_wdata[4]),
    .rdata (l0_bank_mem_rdata[4])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_5_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[5]),
    .we          (l0_bank_we[5]),
    .addr        (l0_bank_addr[5]),
    .wdata       (l0_bank_wdata[5]),
    .rdata       (l0_bank_rdata[5]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[5]),
    .mem_ce      (l0_bank_mem_ce[5]),
    .mem_we      (l0_bank_mem_we[5]),
    .mem_addr    (l0_bank_mem_addr[5]),
    .mem_wdata   (l0_bank_mem_wdata[5]),
    .mem_rdata   (l0_bank_mem_rdata[5])
  );

  dcu_sram_2048x39 u_l0_bank_5 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[5]),
    .we    (l0_bank_mem_we[5]),
    .addr  (l0_bank_mem_addr[5]),
    .wdata (l0_bank_mem_wdata[5]),
    .rdata (l0_bank_mem_rdata[5])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l0_bank_6_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l0_bank_ce[6]),
    .we          (l0_bank_we[6]),
    .addr        (l0_bank_addr[6]),
    .wdata       (l0_bank_wdata[6]),
    .rdata       (l0_bank_rdata[6]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[6]),
    .mem_ce      (l0_bank_mem_ce[6]),
    .mem_we      (l0_bank_mem_we[6]),
    .mem_addr    (l0_bank_mem_addr[6]),
    .mem_wdata   (l0_bank_mem_wdata[6]),
    .mem_rdata   (l0_bank_mem_rdata[6])
  );

  dcu_sram_2048x39 u_l0_bank_6 (
    .clk   (clk),
    .ce    (l0_bank_mem_ce[6]),
    .we    (l0_bank_mem_we[6]),
    .addr  (l0_bank_mem_addr[6]),
    .wdata (l0_bank_mem_wdata[6]),
    .rdata (l0_bank_mem_rdata[6])
  );

  logic [2:0]            l1_bank_mem_ce;
  logic [2:0]            l1_bank_mem_we;
  logic [2:0][10:0]      l1_bank_mem_addr;
  logic [2:0][38:0]      l1_bank_mem_wdata;
  logic [2:0][38:0]      l1_bank_mem_rdata;

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l1_bank_0_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l1_bank_ce[0]),
    .we          (l1_bank_we[0]),
    .addr        (l1_bank_addr[0]),
    .wdata       (l1_bank_wdata[0]),
    .rdata       (l1_bank_rdata[0]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[7]),
    .mem_ce      (l1_bank_mem_ce[0]),
    .mem_we      (l1_bank_mem_we[0]),
    .mem_addr    (l1_bank_mem_addr[0]),
    .mem_wdata   (l1_bank_mem_wdata[0]),
    .mem_rdata   (l1_bank_mem_rdata[0])
  );

  dcu_sram_2048x39 u_l1_bank_0 (
    .clk   (clk),
    .ce    (l1_bank_mem_ce[0]),
    .we    (l1_bank_mem_we[0]),
    .addr  (l1_bank_mem_addr[0]),
    .wdata (l1_bank_mem_wdata[0]),
    .rdata (l1_bank_mem_rdata[0])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l1_bank_1_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l1_bank_ce[1]),
    .we          (l1_bank_we[1]),
    .addr        (l1_bank_addr[1]),
    .wdata       (l1_bank_wdata[1]),
    .rdata       (l1_bank_rdata[1]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[8]),
    .mem_ce      (l1_bank_mem_ce[1]),
    .mem_we      (l1_bank_mem_we[1]),
    .mem_addr    (l1_bank_mem_addr[1]),
    .mem_wdata   (l1_bank_mem_wdata[1]),
    .mem_rdata   (l1_bank_mem_rdata[1])
  );

  dcu_sram_2048x39 u_l1_bank_1 (
    .clk   (clk),
    .ce    (l1_bank_mem_ce[1]),
    .we    (l1_bank_mem_we[1]),
    .addr  (l1_bank_mem_addr[1]),
    .wdata (l1_bank_mem_wdata[1]),
    .rdata (l1_bank_mem_rdata[1])
  );

  dcu_bist_collar #(
    .AW    (11),
    .DW    (39),
    .DEPTH (2048)
  ) u_l1_bank_2_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (l1_bank_ce[2]),
    .we          (l1_bank_we[2]),
    .addr        (l1_bank_addr[2]),
    .wdata       (l1_bank_wdata[2]),
    .rdata       (l1_bank_rdata[2]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[9]),
    .mem_ce      (l1_bank_mem_ce[2]),
    .mem_we      (l1_bank_mem_we[2]),
    .mem_addr    (l1_bank_mem_addr[2]),
    .mem_wdata   (l1_bank_mem_wdata[2]),
    .mem_rdata   (l1_bank_mem_rdata[2])
  );

  dcu_sram_2048x39 u_l1_bank_2 (
    .clk   (clk),
    .ce    (l1_bank_mem_ce[2]),
    .we    (l1_bank_mem_we[2]),
    .addr  (l1_bank_mem_addr[2]),
    .wdata (l1_bank_mem_wdata[2]),
    .rdata (l1_bank_mem_rdata[2])
  );

  logic [3:0]            lc_bank_mem_ce;
  logic [3:0]            lc_bank_mem_we;
  logic [3:0][7:0]       lc_bank_mem_addr;
  logic [3:0][63:0]      lc_bank_mem_wdata;
  logic [3:0][63:0]      lc_bank_mem_rdata;

  dcu_bist_collar #(
    .AW    (8),
    .DW    (64),
    .DEPTH (256)
  ) u_lc_bank_0_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (lc_bank_ce[0]),
    .we          (lc_bank_we[0]),
    .addr        (lc_bank_addr[0]),
    .wdata       (lc_bank_wdata[0]),
    .rdata       (lc_bank_rdata[0]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[10]),
    .mem_ce      (lc_bank_mem_ce[0]),
    .mem_we      (lc_bank_mem_we[0]),
    .mem_addr    (lc_bank_mem_addr[0]),
    .mem_wdata   (lc_bank_mem_wdata[0]),
    .mem_rdata   (lc_bank_mem_rdata[0])
  );

  dcu_sram_256x64 u_lc_bank_0 (
    .clk   (clk),
    .ce    (lc_bank_mem_ce[0]),
    .we    (lc_bank_mem_we[0]),
    .addr  (lc_bank_mem_addr[0]),
    .wdata (lc_bank_mem_wdata[0]),
    .rdata (lc_bank_mem_rdata[0])
  );

  dcu_bist_collar #(
    .AW    (8),
    .DW    (64),
    .DEPTH (256)
  ) u_lc_bank_1_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (lc_bank_ce[1]),
    .we          (lc_bank_we[1]),
    .addr        (lc_bank_addr[1]),
    .wdata       (lc_bank_wdata[1]),
    .rdata       (lc_bank_rdata[1]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[11]),
    .mem_ce      (lc_bank_mem_ce[1]),
    .mem_we      (lc_bank_mem_we[1]),
    .mem_addr    (lc_bank_mem_addr[1]),
    .mem_wdata   (lc_bank_mem_wdata[1]),
    .mem_rdata   (lc_bank_mem_rdata[1])
  );

  dcu_sram_256x64 u_lc_bank_1 (
    .clk   (clk),
    .ce    (lc_bank_mem_ce[1]),
    .we    (lc_bank_mem_we[1]),
    .addr  (lc_bank_mem_addr[1]),
    .wdata (lc_bank_mem_wdata[1]),
    .rdata (lc_bank_mem_rdata[1])
  );

  dcu_bist_collar #(
    .AW    (8),
    .DW    (64),
    .DEPTH (256)
  ) u_lc_bank_2_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (lc_bank_ce[2]),
    .we          (lc_bank_we[2]),
    .addr        (lc_bank_addr[2]),
    .wdata       (lc_bank_wdata[2]),
    .rdata       (lc_bank_rdata[2]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[12]),
    .mem_ce      (lc_bank_mem_ce[2]),
    .mem_we      (lc_bank_mem_we[2]),
    .mem_addr    (lc_bank_mem_addr[2]),
    .mem_wdata   (lc_bank_mem_wdata[2]),
    .mem_rdata   (lc_bank_mem_rdata[2])
  );

  dcu_sram_256x64 u_lc_bank_2 (
    .clk   (clk),
    .ce    (lc_bank_mem_ce[2]),
    .we    (lc_bank_mem_we[2]),
    .addr  (lc_bank_mem_addr[2]),
    .wdata (lc_bank_mem_wdata[2]),
    .rdata (lc_bank_mem_rdata[2])
  );

  dcu_bist_collar #(
    .AW    (8),
    .DW    (64),
    .DEPTH (256)
  ) u_lc_bank_3_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (lc_bank_ce[3]),
    .we          (lc_bank_we[3]),
    .addr        (lc_bank_addr[3]),
    .wdata       (lc_bank_wdata[3]),
    .rdata       (lc_bank_rdata[3]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[13]),
    .mem_ce      (lc_bank_mem_ce[3]),
    .mem_we      (lc_bank_mem_we[3]),
    .mem_addr    (lc_bank_mem_addr[3]),
    .mem_wdata   (lc_bank_mem_wdata[3]),
    .mem_rdata   (lc_bank_mem_rdata[3])
  );

  dcu_sram_256x64 u_lc_bank_3 (
    .clk   (clk),
    .ce    (lc_bank_mem_ce[3]),
    .we    (lc_bank_mem_we[3]),
    .addr  (lc_bank_mem_addr[3]),
    .wdata (lc_bank_mem_wdata[3]),
    .rdata (lc_bank_mem_rdata[3])
  );

  logic [1:0]            line_buf_mem_ce;
  logic [1:0]            line_buf_mem_we;
  logic [1:0][6:0]       line_buf_mem_addr;
  logic [1:0][63:0]      line_buf_mem_wdata;
  logic [1:0][63:0]      line_buf_mem_rdata;

  dcu_bist_collar #(
    .AW    (7),
    .DW    (64),
    .DEPTH (128)
  ) u_line_buf_0_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (line_buf_ce[0]),
    .we          (line_buf_we[0]),
    .addr        (line_buf_addr[0]),
    .wdata       (line_buf_wdata[0]),
    .rdata       (line_buf_rdata[0]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[14]),
    .mem_ce      (line_buf_mem_ce[0]),
    .mem_we      (line_buf_mem_we[0]),
    .mem_addr    (line_buf_mem_addr[0]),
    .mem_wdata   (line_buf_mem_wdata[0]),
    .mem_rdata   (line_buf_mem_rdata[0])
  );

  dcu_sram_128x64 u_line_buf_0 (
    .clk   (clk),
    .ce    (line_buf_mem_ce[0]),
    .we    (line_buf_mem_we[0]),
    .addr  (line_buf_mem_addr[0]),
    .wdata (line_buf_mem_wdata[0]),
    .rdata (line_buf_mem_rdata[0])
  );

  dcu_bist_collar #(
    .AW    (7),
    .DW    (64),
    .DEPTH (128)
  ) u_line_buf_1_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (line_buf_ce[1]),
    .we          (line_buf_we[1]),
    .addr        (line_buf_addr[1]),
    .wdata       (line_buf_wdata[1]),
    .rdata       (line_buf_rdata[1]),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[15]),
    .mem_ce      (line_buf_mem_ce[1]),
    .mem_we      (line_buf_mem_we[1]),
    .mem_addr    (line_buf_mem_addr[1]),
    .mem_wdata   (line_buf_mem_wdata[1]),
    .mem_rdata   (line_buf_mem_rdata[1])
  );

  dcu_sram_128x64 u_line_buf_1 (
    .clk   (clk),
    .ce    (line_buf_mem_ce[1]),
    .we    (line_buf_mem_we[1]),
    .addr  (line_buf_mem_addr[1]),
    .wdata (line_buf_mem_wdata[1]),
    .rdata (line_buf_mem_rdata[1])
  );

  logic                  ray_col_mem_ce;
  logic                  ray_col_mem_we;
  logic [7:0]            ray_col_mem_addr;
  logic [31:0]           ray_col_mem_wdata;
  logic [31:0]           ray_col_mem_rdata;

  dcu_bist_collar #(
    .AW    (8),
    .DW    (32),
    .DEPTH (256)
  ) u_ray_col_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (ray_col_ce),
    .we          (ray_col_we),
    .addr        (ray_col_addr),
    .wdata       (ray_col_wdata),
    .rdata       (ray_col_rdata),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[16]),
    .mem_ce      (ray_col_mem_ce),
    .mem_we      (ray_col_mem_we),
    .mem_addr    (ray_col_mem_addr),
    .mem_wdata   (ray_col_mem_wdata),
    .mem_rdata   (ray_col_mem_rdata)
  );

  dcu_sram_256x32 u_ray_col (
    .clk   (clk),
    .ce    (ray_col_mem_ce),
    .we    (ray_col_mem_we),
    .addr  (ray_col_mem_addr),
    .wdata (ray_col_mem_wdata),
    .rdata (ray_col_mem_rdata)
  );

  logic                  ray_row_mem_ce;
  logic                  ray_row_mem_we;
  logic [7:0]            ray_row_mem_addr;
  logic [31:0]           ray_row_mem_wdata;
  logic [31:0]           ray_row_mem_rdata;

  dcu_bist_collar #(
    .AW    (8),
    .DW    (32),
    .DEPTH (256)
  ) u_ray_row_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (ray_row_ce),
    .we          (ray_row_we),
    .addr        (ray_row_addr),
    .wdata       (ray_row_wdata),
    .rdata       (ray_row_rdata),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[17]),
    .mem_ce      (ray_row_mem_ce),
    .mem_we      (ray_row_mem_we),
    .mem_addr    (ray_row_mem_addr),
    .mem_wdata   (ray_row_mem_wdata),
    .mem_rdata   (ray_row_mem_rdata)
  );

  dcu_sram_256x32 u_ray_row (
    .clk   (clk),
    .ce    (ray_row_mem_ce),
    .we    (ray_row_mem_we),
    .addr  (ray_row_mem_addr),
    .wdata (ray_row_mem_wdata),
    .rdata (ray_row_mem_rdata)
  );

  logic                  prev_row_mem_ce;
  logic                  prev_row_mem_we;
  logic [7:0]            prev_row_mem_addr;
  logic [127:0]          prev_row_mem_wdata;
  logic [127:0]          prev_row_mem_rdata;

  dcu_bist_collar #(
    .AW    (8),
    .DW    (128),
    .DEPTH (256)
  ) u_prev_row_collar (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ce          (prev_row_ce),
    .we          (prev_row_we),
    .addr        (prev_row_addr),
    .wdata       (prev_row_wdata),
    .rdata       (prev_row_rdata),
    .bist_active (bist_mode),
    .bist_ce     (mbist_ce),
    .bist_we     (mbist_we),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_clear  (mbist_clear),
    .fail        (collar_fail[18]),
    .mem_ce      (prev_row_mem_ce),
    .mem_we      (prev_row_mem_we),
    .mem_addr    (prev_row_mem_addr),
    .mem_wdata   (prev_row_mem_wdata),
    .mem_rdata   (prev_row_mem_rdata)
  );

  dcu_sram_256x128 u_prev_row (
    .clk   (clk),
    .ce    (prev_row_mem_ce),
    .we    (prev_row_mem_we),
    .addr  (prev_row_mem_addr),
    .wdata (prev_row_mem_wdata),
    .rdata (prev_row_mem_rdata)
  );

  // PYRAMID

  logic [7:0]            frame_width;
  logic [7:0]            frame_height;
  logic [7:0]            frame_thr_abs;
  logic [7:0]            frame_thr_rel;
  logic [3:0]            frame_fly_support;
  logic [3:0]            frame_mp_near;
  logic [11:0]           frame_mp_amp;
  logic                  px_valid;
  logic                  px_real;
  logic                  px_first;
  logic                  px_last;
  logic [7:0]            px_x;
  logic [7:0]            px_y;
  logic [12:0]           px_depth;
  logic [11:0]           px_amp;
  logic                  frame_abort;
  logic                  frame_retire;
  logic [15:0]           count_flying;
  logic [15:0]           count_multipath;

  logic                  line_read;
  logic                  line_write;
  logic                  line_row_odd;
  logic [6:0]            line_pair;
  logic [63:0]           line_wdata;
  logic [63:0]           line_rdata_even;
  logic [63:0]           line_rdata_odd;
  logic                  l0_write;
  logic [38:0]           l0_wdata;

  logic                  push_commit;
  logic                  push_stage;
  logic                  push_pixel;
  logic [1:0]            push_level;
  logic [1:0]            push_phase;
  logic                  push_right_valid;
  logic                  push_lower_valid;
  logic                  push_word_last;
  logic [63:0]           push_rdata_upper;
  logic [63:0]           push_rdata_lower;
  logic                  push_write;
  logic [63:0]           push_wdata;

  logic                  pull_pixel;
  logic [2:0]            pull_level;
  logic                  pull_fill;
  logic                  pull_writeback;
  logic                  pull_first;
  logic                  pull_fine_load;
  logic [1:0]            pull_fine_index;
  logic                  pull_coarse_stage;
  logic                  pull_coarse_commit;
  logic                  pull_coarse_shift;
  logic [1:0]            pull_coarse_index;
  logic                  pull_left_valid;
  logic                  pull_right_valid;
  logic                  pull_upper_valid;
  logic                  pull_lower_valid;
  logic                  pull_x_odd;
  logic                  pull_y_odd;
  logic                  pull_word_last;
  logic [7:0]            pull_width_m1;
  logic [7:0]            pull_height_m1;
  logic [63:0]           pull_rdata_fine;
  logic [63:0]           pull_rdata_upper;
  logic [63:0]           pull_rdata_lower;
  logic [3:0]            wb_bank;
  logic [10:0]           wb_addr;
  logic [1:0]            wb_queue;
  logic [15:0]           bank_read;
  logic                  wb_push;
  logic [2:0]            wb_write;
  logic [2:0][3:0]       wb_write_bank;
  logic [2:0][10:0]      wb_write_addr;
  logic [2:0][63:0]      wb_write_data;
  logic                  wb_idle;

  dcu_pixel_in u_pixel_in (
    .clk                 (clk),
    .core_rst            (core_rst),
    .pix_valid           (pix_valid),
    .pix_sof             (pix_sof),
    .pix_depth           (pix_depth),
    .pix_amp             (pix_amp),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_thr_abs         (cfg_thr_abs),
    .cfg_thr_rel         (cfg_thr_rel),
    .cfg_fly_support     (cfg_fly_support),
    .cfg_mp_near         (cfg_mp_near),
    .cfg_mp_amp          (cfg_mp_amp),
    .cfg_table_update    (cfg_table_update),
    .bist_en             (bist_mode),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .frame_thr_abs       (frame_thr_abs),
    .frame_thr_rel       (frame_thr_rel),
    .frame_fly_support   (frame_fly_support),
    .frame_mp_near       (frame_mp_near),
    .frame_mp_amp        (frame_mp_amp),
    .px_valid            (px_valid),
    .px_real             (px_real),
    .px_first            (px_first),
    .px_last             (px_last),
    .px_x                (px_x),
    .px_y                (px_y),
    .px_depth            (px_depth),
    .px_amp              (px_amp),
    .frame_abort         (frame_abort),
    .frame_retire        (frame_retire),
    .count_flying        (count_flying),
    .count_multipath     (count_multipath),
    .evt_frame_done      (evt_frame_done),
    .evt_frame_dropped   (evt_frame_dropped),
    .evt_frame_truncated (evt_frame_truncated),
    .stat_update         (stat_update),
    .stat_flying         (stat_flying),
    .stat_multipath      (stat_multipath),
    .st_busy             (st_busy),
    .st_capture          (st_capture),
    .tables_in_use       (tables_in_use)
  );

  dcu_filter u_filter (
    .clk               (clk),
    .core_rst          (core_rst),
    .frame_width       (frame_width),
    .frame_thr_abs     (frame_thr_abs),
    .frame_thr_rel     (frame_thr_rel),
    .frame_fly_support (frame_fly_support),
    .frame_mp_near     (frame_mp_near),
    .frame_mp_amp      (frame_mp_amp),
    .px_valid          (px_valid),
    .px_real           (px_real),
    .px_first          (px_first),
    .px_x              (px_x),
    .px_y              (px_y),
    .px_depth          (px_depth),
    .px_amp            (px_amp),
    .frame_abort       (frame_abort),
    .line_read           (line_read),
    .line_write          (line_write),
    .line_row_odd        (line_row_odd),
    .line_pair           (line_pair),
    .line_wdata          (line_wdata),
    .line_rdata_even     (line_rdata_even),
    .line_rdata_odd      (line_rdata_odd),
    .l0_write          (l0_write),
    .l0_wdata          (l0_wdata),
    .count_flying      (count_flying),
    .count_multipath   (count_multipath)
  );

  dcu_push u_push (
    .clk              (clk),
    .core_rst         (core_rst),
    .frame_abort      (frame_abort),
    .push_commit      (push_commit),
    .push_stage       (push_stage),
    .push_pixel       (push_pixel),
    .push_level       (push_level),
    .push_phase       (push_phase),
    .push_right_valid (push_right_valid),
    .push_lower_valid (push_lower_valid),
    .push_word_last   (push_word_last),
    .push_rdata_upper (push_rdata_upper),
    .push_rdata_lower (push_rdata_lower),
    .push_write       (push_write),
    .push_wdata       (push_wdata)
  );

  dcu_pull u_pull (
    .clk                (clk),
    .core_rst           (core_rst),
    .frame_abort        (frame_abort),
    .pull_pixel         (pull_pixel),
    .pull_level         (pull_level),
    .pull_fill          (pull_fill),
    .pull_writeback     (pull_writeback),
    .pull_first         (pull_first),
    .pull_fine_load     (pull_fine_load),
    .pull_fine_index    (pull_fine_index),
    .pull_coarse_stage  (pull_coarse_stage),
    .pull_coarse_commit (pull_coarse_commit),
    .pull_coarse_shift  (pull_coarse_shift),
    .pull_coarse_index  (pull_coarse_index),
    .pull_left_valid    (pull_left_valid),
    .pull_right_valid   (pull_right_valid),
    .pull_upper_valid   (pull_upper_valid),
    .pull_lower_valid   (pull_lower_valid),
    .pull_x_odd         (pull_x_odd),
    .pull_y_odd         (pull_y_odd),
    .pull_word_last     (pull_word_last),
    .pull_width_m1      (pull_width_m1),
    .pull_height_m1     (pull_height_m1),
    .pull_rdata_fine    (pull_rdata_fine),
    .pull_rdata_upper   (pull_rdata_upper),
    .pull_rdata_lower   (pull_rdata_lower),
    .wb_bank            (wb_bank),
    .wb_addr            (wb_addr),
    .wb_queue           (wb_queue),
    .bank_read          (bank_read),
    .wb_push            (wb_push),
    .wb_write           (wb_write),
    .wb_write_bank      (wb_write_bank),
    .wb_write_addr      (wb_write_addr),
    .wb_write_data      (wb_write_data),
    .wb_idle            (wb_idle),
    .os_valid           (os_valid),
    .os_level           (os_level),
    .os_x               (os_x),
    .os_y               (os_y),
    .os_depth           (os_depth),
    .os_measured        (os_measured),
    .os_filled          (os_filled),
    .os_first_level     (os_first_level),
    .os_last_level      (os_last_level),
    .os_last_frame      (os_last_frame)
  );

  dcu_seq #(
    .NEWTON_STEPS (NEWTON_STEPS)
  ) u_seq (
    .clk                (clk),
    .core_rst           (core_rst),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .px_first           (px_first),
    .px_last            (px_last),
    .frame_abort        (frame_abort),
    .frame_retire       (frame_retire),
    .line_read            (line_read),
    .line_write           (line_write),
    .line_row_odd         (line_row_odd),
    .line_pair            (line_pair),
    .line_wdata           (line_wdata),
    .line_rdata_even      (line_rdata_even),
    .line_rdata_odd       (line_rdata_odd),
    .l0_write           (l0_write),
    .l0_wdata           (l0_wdata),
    .push_commit        (push_commit),
    .push_stage         (push_stage),
    .push_pixel         (push_pixel),
    .push_level         (push_level),
    .push_phase         (push_phase),
    .push_right_valid   (push_right_valid),
    .push_lower_valid   (push_lower_valid),
    .push_word_last     (push_word_last),
    .push_rdata_upper   (push_rdata_upper),
    .push_rdata_lower   (push_rdata_lower),
    .push_write         (push_write),
    .push_wdata         (push_wdata),
    .pull_pixel         (pull_pixel),
    .pull_level         (pull_level),
    .pull_fill          (pull_fill),
    .pull_writeback     (pull_writeback),
    .pull_first         (pull_first),
    .pull_fine_load     (pull_fine_load),
    .pull_fine_index    (pull_fine_index),
    .pull_coarse_stage  (pull_coarse_stage),
    .pull_coarse_commit (pull_coarse_commit),
    .pull_coarse_shift  (pull_coarse_shift),
    .pull_coarse_index  (pull_coarse_index),
    .pull_left_valid    (pull_left_valid),
    .pull_right_valid   (pull_right_valid),
    .pull_upper_valid   (pull_upper_valid),
    .pull_lower_valid   (pull_lower_valid),
    .pull_x_odd         (pull_x_odd),
    .pull_y_odd         (pull_y_odd),
    .pull_word_last     (pull_word_last),
    .pull_width_m1      (pull_width_m1),
    .pull_height_m1     (pull_height_m1),
    .pull_rdata_fine    (pull_rdata_fine),
    .pull_rdata_upper   (pull_rdata_upper),
    .pull_rdata_lower   (pull_rdata_lower),
    .wb_bank            (wb_bank),
    .wb_addr            (wb_addr),
    .wb_queue           (wb_queue),
    .bank_read          (bank_read),
    .wb_push            (wb_push),
    .wb_write           (wb_write),
    .wb_write_bank      (wb_write_bank),
    .wb_write_addr      (wb_write_addr),
    .wb_write_data      (wb_write_data),
    .wb_idle            (wb_idle),
    .l0_bank_ce         (l0_bank_ce),
    .l0_bank_we         (l0_bank_we),
    .l0_bank_addr       (l0_bank_addr),
    .l0_bank_wdata      (l0_bank_wdata),
    .l0_bank_rdata      (l0_bank_rdata),
    .l1_bank_ce         (l1_bank_ce),
    .l1_bank_we         (l1_bank_we),
    .l1_bank_addr       (l1_bank_addr),
    .l1_bank_wdata      (l1_bank_wdata),
    .l1_bank_rdata      (l1_bank_rdata),
    .lc_bank_ce         (lc_bank_ce),
    .lc_bank_we         (lc_bank_we),
    .lc_bank_addr       (lc_bank_addr),
    .lc_bank_wdata      (lc_bank_wdata),
    .lc_bank_rdata      (lc_bank_rdata),
    .line_buf_ce        (line_buf_ce),
    .line_buf_we        (line_buf_we),
    .line_buf_addr      (line_buf_addr),
    .line_buf_wdata     (line_buf_wdata),
    .line_buf_rdata     (line_buf_rdata)
  );

  // OUTPUT
  logic                  vtx_early_valid;
  logic [7:0]            vtx_early_x;
  logic [7:0]            vtx_early_y;
  logic [19:0]           vtx_vx;
  logic [19:0]           vtx_vy;
  logic [19:0]           vtx_vz;
  logic [2:0]            vtx_level;
  logic                  vtx_measured;
  logic                  vtx_filled;
  logic                  vtx_first_level;
  logic                  vtx_last_level;
  logic                  vtx_last_frame;
  logic                  nrm_valid;
  logic [19:0]           nrm_vx;
  logic [19:0]           nrm_vy;
  logic [19:0]           nrm_vz;
  logic [13:0]           nrm_nx;
  logic [13:0]           nrm_ny;
  logic [13:0]           nrm_nz;
  logic [2:0]            nrm_level;
  logic                  nrm_measured;
  logic                  nrm_filled;
  logic                  nrm_normal_valid;
  logic                  nrm_first_level;
  logic                  nrm_last_level;
  logic                  nrm_last_frame;
  logic                  nrm_row_start;

  dcu_backproj u_backproj (
    .clk             (clk),
    .core_rst        (core_rst),
    .bist_en         (bist_mode),
    .os_valid        (os_valid),
    .os_level        (os_level),
    .os_x            (os_x),
    .os_y            (os_y),
    .os_depth        (os_depth),
    .os_measured     (os_measured),
    .os_filled       (os_filled),
    .os_first_level  (os_first_level),
    .os_last_level   (os_last_level),
    .os_last_frame   (os_last_frame),
    .bp_col_ce       (bp_col_ce),
    .bp_col_addr     (bp_col_addr),
    .bp_row_ce       (bp_row_ce),
    .bp_row_addr     (bp_row_addr),
    .ray_col_rdata   (ray_col_rdata),
    .ray_row_rdata   (ray_row_rdata),
    .vtx_early_valid (vtx_early_valid),
    .vtx_early_x     (vtx_early_x),
    .vtx_early_y     (vtx_early_y),
    .vtx_vx          (vtx_vx),
    .vtx_vy          (vtx_vy),
    .vtx_vz          (vtx_vz),
    .vtx_level       (vtx_level),
    .vtx_measured    (vtx_measured),
    .vtx_filled      (vtx_filled),
    .vtx_first_level (vtx_first_level),
    .vtx_last_level  (vtx_last_level),
    .vtx_last_frame  (vtx_last_frame)
  );

  dcu_normal #(
    .NEWTON_STEPS (NEWTON_STEPS)
  ) u_normal (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .bist_en          (bist_mode),
    .vtx_early_valid  (vtx_early_valid),
    .vtx_early_x      (vtx_early_x),
    .vtx_early_y      (vtx_early_y),
    .vtx_vx           (vtx_vx),
    .vtx_vy           (vtx_vy),
    .vtx_vz           (vtx_vz),
    .vtx_level        (vtx_level),
    .vtx_measured     (vtx_measured),
    .vtx_filled       (vtx_filled),
    .vtx_first_level  (vtx_first_level),
    .vtx_last_level   (vtx_last_level),
    .vtx_last_frame   (vtx_last_frame),
    .prev_row_ce      (prev_row_ce),
    .prev_row_we      (prev_row_we),
    .prev_row_addr    (prev_row_addr),
    .prev_row_wdata   (prev_row_wdata),
    .prev_row_rdata   (prev_row_rdata),
    .nrm_valid        (nrm_valid),
    .nrm_vx           (nrm_vx),
    .nrm_vy           (nrm_vy),
    .nrm_vz           (nrm_vz),
    .nrm_nx           (nrm_nx),
    .nrm_ny           (nrm_ny),
    .nrm_nz           (nrm_nz),
    .nrm_level        (nrm_level),
    .nrm_measured     (nrm_measured),
    .nrm_filled       (nrm_filled),
    .nrm_normal_valid (nrm_normal_valid),
    .nrm_first_level  (nrm_first_level),
    .nrm_last_level   (nrm_last_level),
    .nrm_last_frame   (nrm_last_frame),
    .nrm_row_start    (nrm_row_start)
  );

  dcu_map_out u_map_out (
    .clk              (clk),
    .core_rst         (core_rst),
    .bist_en          (bist_mode),
    .nrm_valid        (nrm_valid),
    .nrm_vx           (nrm_vx),
    .nrm_vy           (nrm_vy),
    .nrm_vz           (nrm_vz),
    .nrm_nx           (nrm_nx),
    .nrm_ny           (nrm_ny),
    .nrm_nz           (nrm_nz),
    .nrm_level        (nrm_level),
    .nrm_measured     (nrm_measured),
    .nrm_filled       (nrm_filled),
    .nrm_normal_valid (nrm_normal_valid),
    .nrm_first_level  (nrm_first_level),
    .nrm_last_level   (nrm_last_level),
    .nrm_last_frame   (nrm_last_frame),
    .nrm_row_start    (nrm_row_start),
    .map_valid        (map_valid),
    .map_data         (map_data)
  );

  // SCAN
  // Chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

endmodule
