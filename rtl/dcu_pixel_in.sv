// West pixel port, frame acceptance and capture position.
module dcu_pixel_in (
  input  logic        clk,
  input  logic        core_rst,

  // WEST PORT
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [12:0] pix_depth,
  input  logic [11:0] pix_amp,

  // PROGRAMMED VALUES
  input  logic [7:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [7:0]  cfg_thr_abs,
  input  logic [7:0]  cfg_thr_rel,
  input  logic [3:0]  cfg_fly_support,
  input  logic [3:0]  cfg_mp_near,
  input  logic [11:0] cfg_mp_amp,
  input  logic        cfg_table_update,
  input  logic        bist_en,

  // FRAME VALUES
  output logic [7:0]  frame_width,
  output logic [7:0]  frame_height,
  output logic [7:0]  frame_thr_abs,
  output logic [7:0]  frame_thr_rel,
  output logic [3:0]  frame_fly_support,
  output logic [3:0]  frame_mp_near,
  output logic [11:0] frame_mp_amp,

  // PIXEL STREAM
  output logic        px_valid,          // pixel or flush position
  output logic        px_real,           // carries a pixel of the frame
  output logic        px_first,
  output logic        px_last,
  output logic [7:0]  px_x,
  output logic [7:0]  px_y,
  output logic [12:0] px_depth,
  output logic [11:0] px_amp,
  output logic        frame_abort,

  // FRAME END
  input  logic        frame_retire,      // last word on map_data from the next cycle
  input  logic [15:0] count_flying,
  input  logic [15:0] count_multipath,

  // EVENTS AND STATUS
  output logic        evt_frame_done,
  output logic        evt_frame_dropped,
  output logic        evt_frame_truncated,
  output logic        stat_update,
  output logic [15:0] stat_flying,
  output logic [15:0] stat_multipath,
  output logic        st_busy,
  output logic        st_capture,
  output logic        tables_in_use
);

  // PORT REGISTERS
  logic        pin_valid;
  logic        pin_sof;
  logic [12:0] pin_depth;
  logic [11:0] pin_amp;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pin_valid <= 1'b0;
      pin_sof <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_sof <= pix_sof;
    end
  end

  always_ff @(posedge clk) begin
    pin_depth <= pix_depth;
    pin_amp <= pix_amp;
  end

  // FRAME STATE
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    CAPTURE = 2'd1,
    BUSY    = 2'd2
  } frame_state_t;

  frame_state_t state;
  logic [7:0]   column;
  logic [7:0]   row;
  logic         flushing;

  logic pixel;
  logic start_request;
  logic in_capture;
  logic in_busy;
  logic abandon;
  logic start;
  logic drop;
  logic accept;
  logic at_row_end;
  logic last;
  logic retire;
  logic flush_end;

  assign pixel = pin_valid & ~bist_en;
  assign start_request = pixel & pin_sof;
  assign in_capture = state == CAPTURE;
  assign in_busy = state == BUSY;

  // A new pix_sof, table-update or BIST entry abandons a capture. Only BIST
  // entry abandons a frame that is already past its last pixel.
  assign abandon = (in_capture & (bist_en | cfg_table_update | start_request)) | (in_busy & bist_en);
  assign start = start_request & ~cfg_table_update & ~in_busy;
  assign drop = start_request & (cfg_table_update | in_busy);
  assign accept = pixel & ~pin_sof & in_capture & ~cfg_table_update;
  assign at_row_end = column == frame_width - 8'd1;
  assign last = accept & at_row_end & (row == frame_height - 8'd1);
  assign retire = in_busy & frame_retire & ~bist_en;

  // The flush ends with position (0, H+1), which releases the last row.
  assign flush_end = row == frame_height + 8'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= CAPTURE;
    end else if (abandon | retire) begin
      state <= IDLE;
    end else if (last) begin
      state <= BUSY;
    end
  end

  // CAPTURE POSITION
  always_ff @(posedge clk) begin
    if (core_rst) begin
      column <= 8'd0;
      row <= 8'd0;
    end else if (start) begin
      column <= 8'd1;
      row <= 8'd0;
    end else if (accept | flushing) begin
      if (at_row_end | flushing & flush_end) begin
        column <= 8'd0;
        row <= row + 8'd1;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flushing <= 1'b0;
    end else if (start | abandon) begin
      flushing <= 1'b0;
    end else if (last) begin
      flushing <= 1'b1;
    end else if (flush_end) begin
      flushing <= 1'b0;
    end
  end

  // FRAME VALUES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_width <= 8'd224;
      frame_height <= 8'd172;
      frame_thr_abs <= 8'd0;
      frame_thr_rel <= 8'd0;
      frame_fly_support <= 4'd0;
      frame_mp_near <= 4'd0;
      frame_mp_amp <= 12'd0;
    end else if (start) begin
      frame_width <= cfg_width;
      frame_height <= cfg_height;
      frame_thr_abs <= cfg_thr_abs;
      frame_thr_rel <= cfg_thr_rel;
      frame_fly_support <= cfg_fly_support;
      frame_mp_near <= cfg_mp_near;
      frame_mp_amp <= cfg_mp_amp;
    end
  end

  // PIXEL STREAM
  always_ff @(posedge clk) begin
    if (core_rst) begin
      px_valid <= 1'b0;
      px_real <= 1'b0;
      px_first <= 1'b0;
      px_last <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      px_valid <= start | accept | flushing;
      px_real <= start | accept;
      px_first <= start;
      px_last <= last;
      frame_abort <= abandon;
    end
  end

  always_ff @(posedge clk) begin
    px_x <= start ? 8'd0 : column;
    px_y <= start ? 8'd0 : row;
    px_depth <= pin_depth;
    px_amp <= pin_amp;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      evt_frame_done <= 1'b0;
      evt_frame_dropped <= 1'b0;
      evt_frame_truncated <= 1'b0;
      stat_update <= 1'b0;
    end else begin
      evt_frame_done <= retire;
      evt_frame_dropped <= drop;
      evt_frame_truncated <= abandon;
      stat_update <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_flying <= 16'd0;
      stat_multipath <= 16'd0;
    end else if (retire) begin
      stat_flying <= count_flying;
      stat_multipath <= count_multipath;
    end
  end

  // STATUS
  assign st_busy = in_busy;
  assign st_capture = in_capture;
  assign tables_in_use = in_busy | bist_en;

endmodule
