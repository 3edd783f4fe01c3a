`timescale 1ns/1ps

module dcu_tb;
  import dcu_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         ctl_clk = 1'b0;
  logic         ctl_rst_n;
  logic         pix_valid;
  logic         pix_sof;
  logic [12:0]  pix_depth;
  logic [11:0]  pix_amp;
  logic         map_valid;
  logic [111:0] map_data;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bist_en;
  logic         bist_start;
  logic         bist_done;
  logic [18:0]  bist_fail;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // INPUT DRIVE
  // The steps set drive and raise inputs_written, and this process copies
  // drive to the ports. Verilator does not pass a port written inside a class
  // method through a netlist's input gates until a later clock, so a netlist
  // would sample that input a cycle late.
  typedef struct packed {
    logic        rst_n;
    logic        ctl_rst_n;
    logic        pix_valid;
    logic        pix_sof;
    logic [12:0] pix_depth;
    logic [11:0] pix_amp;
    logic        reg_req;
    logic        reg_we;
    logic [9:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        bist_en;
    logic        bist_start;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
  } inputs_t;

  inputs_t drive;
  event    inputs_written;

  initial begin
    forever begin
      rst_n = drive.rst_n;
      ctl_rst_n = drive.ctl_rst_n;
      pix_valid = drive.pix_valid;
      pix_sof = drive.pix_sof;
      pix_depth = drive.pix_depth;
      pix_amp = drive.pix_amp;
      reg_req = drive.reg_req;
      reg_we = drive.reg_we;
      reg_addr = drive.reg_addr;
      reg_wdata = drive.reg_wdata;
      bist_en = drive.bist_en;
      bist_start = drive.bist_start;
      scan_en = drive.scan_en;
      test_mode = drive.test_mode;
      scan_in = drive.scan_in;
      @(inputs_written);
    end
  end

  skiver_dcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_depth  (pix_depth),
    .pix_amp    (pix_amp),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP
  localparam logic [9:0] AddrControl = 10'h000;
  localparam logic [9:0] AddrFrameSize = 10'h001;
  localparam logic [9:0] AddrFilter = 10'h002;
  localparam logic [9:0] AddrAmplitude = 10'h003;
  localparam logic [9:0] AddrStatus = 10'h004;
  localparam logic [9:0] AddrFramesDone = 10'h005;
  localparam logic [9:0] AddrFramesDropped = 10'h006;
  localparam logic [9:0] AddrFramesTruncated = 10'h007;
  localparam logic [9:0] AddrFlying = 10'h008;
  localparam logic [9:0] AddrMultipath = 10'h009;
  localparam logic [9:0] AddrRayCol = 10'h100;
  localparam logic [9:0] AddrRayRow = 10'h200;

  localparam logic [31:0] ResetFrameSize = 32'h00AC00E0;
  localparam logic [31:0] ResetFilter = 32'h00620820;
  localparam logic [31:0] ResetAmplitude = 32'h00000040;

  localparam logic [31:0] StatusIdle = 32'h0;
  localparam logic [31:0] StatusBusy = 32'h5;
  localparam logic [31:0] StatusCapture = 32'h2;
  localparam logic [31:0] StatusTables = 32'h4;

  // MBIST MACROS IN BIST_FAIL ORDER
  localparam string MacroName [19] = '{
    "u_l0_bank_0", "u_l0_bank_1", "u_l0_bank_2", "u_l0_bank_3", "u_l0_bank_4", "u_l0_bank_5", "u_l0_bank_6",
    "u_l1_bank_0", "u_l1_bank_1", "u_l1_bank_2",
    "u_lc_bank_0", "u_lc_bank_1", "u_lc_bank_2", "u_lc_bank_3",
    "u_line_buf_0", "u_line_buf_1",
    "u_ray_col", "u_ray_row", "u_prev_row"};
  localparam int MacroWidth [19] = '{
    39, 39, 39, 39, 39, 39, 39, 39, 39, 39, 64, 64, 64, 64, 64, 64, 32, 32, 128};

  localparam real DriveDelay = 0.05;     // inputs change this long after the sampling edge
  localparam real ControlHalf = 2.5;
  localparam int MbistLimit = 30000;
  localparam int PlainStyle = 0;         // synthetic frame styles
  localparam int RimStyle = 1;
  localparam int SparseStyle = 2;
  localparam int CheckerStyle = 3;

  // RUN STATE
  string  test_name;
  real    period_ns;
  longint edge_count;                    // number of the latest rising edge of clk
  longint ctl_edge_count;
  int     errors;
  string  first_error;
  string  group_name;
  int     group_errors;
  bit     watch_outputs = 1'b0;
  bit     bist_quiet;                     // bist_done and bist_fail must stay low
  bit     core_reset_low;
  longint core_reset_edge;                // first rising edge inside the core reset

  // FRAME INPUT
  int          send_first;
  int          send_count;
  bit          send_sof;
  int          send_gap;
  longint      send_start;
  bit          send_keep;
  int          send_requested;
  int          send_finished;
  logic [24:0] in_pixel [0:MaxPixels-1];
  int          in_count;
  longint      sent_first_edge;
  longint      sent_last_edge;

  // EXPECTED FRAME
  dcu_case      exp_case;
  logic [111:0] exp_word [0:MaxWords-1];
  logic [31:0]  exp_offset [0:MaxWords-1];
  logic [111:0] exp_mask [0:MaxWords-1];
  bit           exp_partial;               // compare exp_word under exp_mask only
  bit           exp_active;
  int           exp_index;
  int           exp_words;
  longint       exp_c0;
  longint       exp_first;
  longint       exp_stop;
  string        exp_label;
  int           exp_errors;
  int           exp_flying;
  int           exp_multipath;
  longint       exp_coarse_cycle;
  int           frames_complete;
  realtime      last_word_time;
  int           done_flying;
  int           done_multipath;
  longint       figure_frame;
  longint       figure_coarse;
  longint       figure_drain;
  bit           vectors_checked [string];

  // REGISTER HOST
  bit          xfer_write;
  logic [9:0]  xfer_address;
  logic [31:0] xfer_data;
  int          xfer_limit;
  logic [31:0] xfer_result;
  bit          xfer_acked;
  int          xfer_requested;
  int          xfer_finished;
  int          host_pending;              // requests raised and not yet acknowledged
  bit          host_cancel;
  bit          ack_last;
  realtime     ack_time;
  bit          chain_write [16];
  logic [9:0]  chain_address [16];
  logic [31:0] chain_data [16];
  logic [31:0] chain_result [16];
  string       tables_case;               // case whose ray tables are loaded

  // MBIST
  int mbist_worst;
  int mbist_clean;

  // MACRO ENABLE RULES
  // A macro may be enabled only for a requester's access and never while
  // scan_en is high. Seen from the ports, no requester runs inside a core
  // reset, nor from the edge after a frame's last word, or after a reset,
  // until a pix_sof or bist_en is sampled. The ray tables also serve an open
  // ray-table transfer.
  localparam realtime TableMargin = 100.0;  // ns after a ray-table transfer closes
  localparam realtime Never = 1.0e15;
  bit      idle_armed;
  longint  idle_from;                        // first edge of the idle state
  longint  reset_end_edge;                   // edge that ends the latest core reset
  longint  sof_edge;                         // latest edge that sampled a pix_sof out of reset
  realtime table_open_until;

  // Every procedure of the bench is a static method, so that Verilator builds
  // it once rather than inlining it at each call.
  class steps;

    // ERRORS AND GROUPS
    static function void fail(string what);
      errors++;
      if (errors <= 40) begin
        $display("ERROR %s cycle %0d: %s", test_name, edge_count, what);
      end
      if (first_error == "") begin
        first_error = what;
      end
    endfunction

    static task group_begin(string name);
      group_name = name;
      group_errors = errors;
    endtask

    static task group_end();
      if (errors == group_errors) begin
        $display("check %s: pass", group_name);
      end else begin
        $display("check %s: FAIL (%0d errors)", group_name, errors - group_errors);
      end
      if (errors > 200) begin
        finish_run();
      end
    endtask

    static task finish_run();
      while (dcu_fault_pkg::enable_errors.size() > 0) begin
        fail(dcu_fault_pkg::enable_errors.pop_front());
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, errors);
        $error("%0d checks failed", errors);
      end
      $finish;
    endtask

    static task watchdog(longint cycles);
      @(posedge clk);
      #(cycles * period_ns);
      fail($sformatf("watchdog expired after %0d cycles", cycles));
      finish_run();
    endtask

    // Wait until after rising edge n, where inputs for edge n+1 are driven.
    static task wait_edge(longint n);
      while (edge_count < n) begin
        @(posedge clk);
      end
      #(DriveDelay);
    endtask

    static task wait_cycles(int cycles);
      wait_edge(edge_count + cycles);
    endtask

    // OUTPUT MONITORS
    static function string word_diff(logic [111:0] seen, logic [111:0] expected);
      string text;
      text = "";
      if (seen[19:0] !== expected[19:0]) begin
        text = {text, $sformatf(" vx %0d exp %0d", $signed(seen[19:0]), $signed(expected[19:0]))};
      end
      if (seen[39:20] !== expected[39:20]) begin
        text = {text, $sformatf(" vy %0d exp %0d", $signed(seen[39:20]), $signed(expected[39:20]))};
      end
      if (seen[59:40] !== expected[59:40]) begin
        text = {text, $sformatf(" vz %0d exp %0d", seen[59:40], expected[59:40])};
      end
      if (seen[73:60] !== expected[73:60]) begin
        text = {text, $sformatf(" nx %0d exp %0d", $signed(seen[73:60]), $signed(expected[73:60]))};
      end
      if (seen[87:74] !== expected[87:74]) begin
        text = {text, $sformatf(" ny %0d exp %0d", $signed(seen[87:74]), $signed(expected[87:74]))};
      end
      if (seen[101:88] !== expected[101:88]) begin
        text = {text, $sformatf(" nz %0d exp %0d", $signed(seen[101:88]), $signed(expected[101:88]))};
      end
      if (seen[111:102] !== expected[111:102]) begin
        text = {text, $sformatf(" level/flags %b exp %b", seen[111:102], expected[111:102])};
      end
      return text;
    endfunction

    static task check_map();
      longint cycle;
      bit due;
      cycle = edge_count;
      if (exp_active && cycle >= exp_stop) begin
        exp_active = 1'b0;
      end
      due = exp_active && (cycle == exp_c0 + longint'(exp_offset[exp_index]));
      if (due) begin
        if (map_valid !== 1'b1) begin
          exp_errors++;
          fail($sformatf("%s %s: map_valid low in its cycle c0+%0d", exp_label, exp_case.where(exp_index),
                         exp_offset[exp_index]));
        end else if (!exp_partial && map_data !== exp_word[exp_index]) begin
          exp_errors++;
          fail($sformatf("%s %s at c0+%0d:%s", exp_label, exp_case.where(exp_index), exp_offset[exp_index],
                         word_diff(map_data, exp_word[exp_index])));
        end else if (exp_partial && (map_data & exp_mask[exp_index]) !== exp_word[exp_index]) begin
          exp_errors++;
          fail($sformatf("%s %s at c0+%0d:%s", exp_label, exp_case.where(exp_index), exp_offset[exp_index],
                         word_diff(map_data & exp_mask[exp_index], exp_word[exp_index])));
        end
        if (exp_index == exp_case.level_first[3] - 1) begin
          exp_coarse_cycle = cycle;
        end
        exp_index++;
        if (exp_index == exp_words) begin
          exp_active = 1'b0;
          frames_complete++;
          if (sof_edge < cycle) begin
            idle_armed = 1'b1;
            idle_from = cycle + 2;
          end
          last_word_time = $realtime;
          done_flying = exp_flying;
          done_multipath = exp_multipath;
          if (exp_errors == 0) begin
            if (cycle - exp_first > figure_frame) begin
              figure_frame = cycle - exp_first;
            end
            if (exp_coarse_cycle - exp_c0 > figure_coarse) begin
              figure_coarse = exp_coarse_cycle - exp_c0;
            end
            if (cycle - exp_c0 > figure_drain) begin
              figure_drain = cycle - exp_c0;
            end
          end
          $display("frame %s: %0d words, first pixel to last word %0d, coarse %0d, drain %0d, %0d errors",
                   exp_label, exp_words, cycle - exp_first, exp_coarse_cycle - exp_c0, cycle - exp_c0, exp_errors);
        end
      end else if (map_valid !== 1'b0) begin
        if (exp_active && map_data === exp_word[exp_index]) begin
          fail($sformatf("%s %s seen at c0+%0d, expected at c0+%0d", exp_label, exp_case.where(exp_index),
                         cycle - exp_c0, exp_offset[exp_index]));
        end else begin
          fail($sformatf("map_valid high outside the schedule, map_data %h", map_data));
        end
      end else if (map_data !== '0) begin
        fail($sformatf("map_data %h while map_valid is low", map_data));
      end
    endtask



    static task check_core_outputs();
      if (watch_outputs) begin
        check_map();
        if (bist_quiet || (core_reset_low && edge_count >= core_reset_edge)) begin
          if (bist_done !== 1'b0 || bist_fail !== '0) begin
            fail($sformatf("bist_done %b bist_fail %h, expected low", bist_done, bist_fail));
          end
        end
        if (core_reset_low && edge_count >= core_reset_edge && map_valid !== 1'b0) begin
          fail("map_valid high inside the core reset");
        end
        if (scan_out !== 8'd0) begin
          fail($sformatf("scan_out %h while scan_en is low", scan_out));
        end
      end
    endtask

    static task check_control_outputs();
      if (watch_outputs) begin
        if (reg_ack === 1'b1) begin
          if (ack_last) begin
            fail("reg_ack high for two cycles");
          end
          if (host_pending == 0) begin
            fail($sformatf("reg_ack without an open request, reg_rdata %h", reg_rdata));
          end else begin
            host_pending--;
          end
        end else if (reg_ack !== 1'b0) begin
          fail("reg_ack unknown");
        end else if (reg_rdata !== 32'd0) begin
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
        end
        ack_last = reg_ack === 1'b1;
      end
    endtask

    // Sets the enable rules for the next clk edge and reports what the macro
    // models found at the last one. A request presented in cycle n reaches the
    // macro at edge n + 2.
    static task macro_rules();
      longint next;
      next = edge_count + 1;
      while (dcu_fault_pkg::enable_errors.size() > 0) begin
        fail(dcu_fault_pkg::enable_errors.pop_front());
      end
      if (errors > 200) begin
        finish_run();
      end
      if (bist_en === 1'b1) begin
        idle_armed = 1'b0;
      end
      if (pix_valid === 1'b1 && pix_sof === 1'b1 && !(core_reset_edge != 0 && next >= core_reset_edge &&
                                                        next < reset_end_edge)) begin
        idle_armed = 1'b0;
        sof_edge = next;
      end
      dcu_fault_pkg::rule_edge = next;
      dcu_fault_pkg::rule_idle = (core_reset_edge != 0 && next > core_reset_edge && next <= reset_end_edge + 1) ||
                                 (idle_armed && next >= idle_from);
      dcu_fault_pkg::rule_tables = $realtime < table_open_until;
      dcu_fault_pkg::rule_shift = scan_en === 1'b1;
    endtask

    // REGISTER HOST
    static function string register_name(logic [9:0] address);
      case (address)
        AddrControl: return "CONTROL";
        AddrFrameSize: return "FRAME_SIZE";
        AddrFilter: return "FILTER";
        AddrAmplitude: return "AMPLITUDE";
        AddrStatus: return "STATUS";
        AddrFramesDone: return "FRAMES_DONE";
        AddrFramesDropped: return "FRAMES_DROPPED";
        AddrFramesTruncated: return "FRAMES_TRUNCATED";
        AddrFlying: return "FLYING";
        AddrMultipath: return "MULTIPATH";
        default: begin
          if (address[9:8] == 2'd1) begin
            return $sformatf("RAY_COL[%0d]", address[7:0]);
          end
          if (address[9:8] == 2'd2) begin
            return $sformatf("RAY_ROW[%0d]", address[7:0]);
          end
          return $sformatf("address %h", address);
        end
      endcase
    endfunction

    static task drive_request(bit write, logic [9:0] address, logic [31:0] data);
      drive.reg_req = 1'b1;
      drive.reg_we = write;
      drive.reg_addr = address;
      drive.reg_wdata = data;
      -> inputs_written;
      host_pending++;
      if (address[9:8] == 2'd1 || address[9:8] == 2'd2) begin
        table_open_until = Never;
      end else begin
        close_table_window();
      end
    endtask

    static function void close_table_window();
      if (table_open_until == Never) begin
        table_open_until = $realtime + TableMargin;
      end
    endfunction

    static task release_request();
      close_table_window();
      drive.reg_req = 1'b0;
      drive.reg_we = 1'($urandom);
      drive.reg_addr = 10'($urandom);
      drive.reg_wdata = $urandom;
      -> inputs_written;
    endtask

    // One transfer with the request/acknowledge handshake, performed by the
    // register host process below. limit is in ctl_clk cycles; host_cancel
    // abandons the transfer, as a host does at ctl_rst_n.
    static task reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit acked, input int limit = 200);
      xfer_write = write;
      xfer_address = address;
      xfer_data = data;
      xfer_limit = limit;
      xfer_requested++;
      wait (xfer_finished == xfer_requested);
      rdata = xfer_result;
      acked = xfer_acked;
    endtask

    static task register_host();
      forever begin
        wait (xfer_finished != xfer_requested);
        @(negedge ctl_clk);
        drive_request(xfer_write, xfer_address, xfer_data);
        xfer_acked = 1'b0;
        xfer_result = '0;
        for (int cycle = 0; cycle < xfer_limit; cycle++) begin
          @(negedge ctl_clk);
          if (reg_ack === 1'b1) begin
            xfer_acked = 1'b1;
            xfer_result = reg_rdata;
            ack_time = $realtime;
            break;
          end
          if (host_cancel) begin
            break;
          end
        end
        release_request();
        if (!xfer_acked && !host_cancel) begin
          fail($sformatf("%s of %s not acknowledged within %0d ctl_clk cycles", xfer_write ? "write" : "read",
                         register_name(xfer_address), xfer_limit));
          host_pending = 0;
        end
        xfer_finished++;
      end
    endtask

    static task reg_write(logic [9:0] address, logic [31:0] data, int limit = 200);
      logic [31:0] unused;
      bit acked;
      reg_access(1'b1, address, data, unused, acked, limit);
    endtask

    static task reg_read(input logic [9:0] address, output logic [31:0] data, input int limit = 200);
      bit acked;
      reg_access(1'b0, address, 32'($urandom), data, acked, limit);
    endtask

    static task reg_expect(logic [9:0] address, logic [31:0] expected, string what = "");
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s%s reads %h, expected %h", what == "" ? "" : {what, ": "}, register_name(address),
                       data, expected));
      end
    endtask

    // back-to-back transfers, reg_req held
    static task reg_chain(int count);
      int index;
      int idle_cycles;
      @(negedge ctl_clk);
      index = 0;
      idle_cycles = 0;
      drive_request(chain_write[0], chain_address[0], chain_data[0]);
      while (index < count) begin
        @(negedge ctl_clk);
        idle_cycles++;
        if (reg_ack === 1'b1) begin
          chain_result[index] = reg_rdata;
          index++;
          idle_cycles = 0;
          if (index < count) begin
            drive_request(chain_write[index], chain_address[index], chain_data[index]);
          end
        end else if (idle_cycles > 200) begin
          fail($sformatf("chained transfer %0d not acknowledged", index));
          host_pending = 0;
          break;
        end
      end
      release_request();
    endtask

    // CASES
    static task open_case(input string name, output dcu_case found);
      string missing;
      found = new(name);
      missing = found.load();
      if (missing != "") begin
        fail($sformatf("missing vector file %s", missing));
        finish_run();
      end
    endtask

    static task load_tables(dcu_case c, bit every_word = 1'b0);
      if (tables_case == c.name && !every_word) begin
        return;
      end
      for (int word = 0; word < 256; word++) begin
        if (c.column_used[word] || every_word) begin
          reg_write(AddrRayCol + 10'(word), c.ray_col(word));
        end
        if (c.row_used[word] || every_word) begin
          reg_write(AddrRayRow + 10'(word), c.ray_row(word));
        end
      end
      tables_case = c.name;
    endtask

    static task set_frame_registers(dcu_case c);
      reg_write(AddrFrameSize, {8'd0, 8'(c.height), 8'd0, 8'(c.width)});
      reg_write(AddrFilter, c.filter);
      reg_write(AddrAmplitude, c.amplitude);
    endtask

    static task configure(dcu_case c);
      set_frame_registers(c);
      load_tables(c);
    endtask

    // flying (bit 1) and multipath (bit 0) verdict of pixel (x, y) of in_pixel
    static function logic [1:0] filter_verdict(dcu_case c, int x, int y);
      int thr_abs;
      int thr_rel;
      int fly_support;
      int mp_near;
      int mp_amp;
      int center;
      int amp;
      int neighbor;
      int threshold;
      int support;
      int closer;
      int farther;
      thr_abs = int'(c.filter[7:0]);
      thr_rel = int'(c.filter[15:8]);
      fly_support = int'(c.filter[19:16]);
      mp_near = int'(c.filter[23:20]);
      mp_amp = int'(c.amplitude[11:0]);
      center = int'(in_pixel[y * c.width + x][12:0]);
      amp = int'(in_pixel[y * c.width + x][24:13]);
      if (center == 0) begin
        return 2'b00;
      end
      threshold = thr_abs + ((center * thr_rel) >> 8);
      support = 0;
      closer = 0;
      farther = 0;
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dx = -1; dx <= 1; dx++) begin
          if ((dx == 0 && dy == 0) || x + dx < 0 || x + dx >= c.width || y + dy < 0 || y + dy >= c.height) begin
            continue;
          end
          neighbor = int'(in_pixel[(y + dy) * c.width + x + dx][12:0]);
          if (neighbor == 0) begin
            continue;
          end
          if (neighbor - center <= threshold && center - neighbor <= threshold) begin
            support++;
          end
          if (center - neighbor > threshold) begin
            closer++;
          end
          if (neighbor - center > threshold) begin
            farther++;
          end
        end
      end
      if (support < fly_support && closer >= 1 && farther >= 1) begin
        return 2'b10;
      end
      if (closer >= mp_near && amp < mp_amp) begin
        return 2'b01;
      end
      return 2'b00;
    endfunction

    // filter counts of the frame in in_pixel
    static function void count_filter(dcu_case c, output int flying, output int multipath);
      logic [1:0] verdict;
      flying = 0;
      multipath = 0;
      for (int y = 0; y < c.height; y++) begin
        for (int x = 0; x < c.width; x++) begin
          verdict = filter_verdict(c, x, y);
          flying += int'(verdict[1]);
          multipath += int'(verdict[0]);
        end
      end
    endfunction

    // vectors against the specified order, fields and schedule
    static function void check_vectors(dcu_case c, int frame);
      string key;
      int bad;
      key = $sformatf("%s/%0d", c.name, frame);
      if (vectors_checked.exists(key)) begin
        return;
      end
      vectors_checked[key] = 1'b1;
      bad = 0;
      if (c.words != c.total_words()) begin
        fail($sformatf("vectors %s: %0d words, the sizes give %0d", key, c.words, c.total_words()));
        bad++;
      end
      for (int index = 0; index < c.words && bad < 5; index++) begin
        if (int'(exp_offset[index]) != c.word_offset(index)) begin
          fail($sformatf("vectors %s %s: cycle c0+%0d, the schedule gives c0+%0d", key, c.where(index),
                         exp_offset[index], c.word_offset(index)));
          bad++;
        end
        if ((exp_word[index] & TagMask) !== c.word_tag(index)) begin
          fail($sformatf("vectors %s %s: level and flags %b, the order gives %b", key, c.where(index),
                         exp_word[index][111:102], c.word_tag(index) >> 102));
          bad++;
        end
      end
      if (c.word_offset(c.level_first[3] - 1) != c.coarse || c.word_offset(c.words - 1) != c.drain) begin
        fail($sformatf("vectors %s: coarse %0d and drain %0d, the schedule gives %0d and %0d", key, c.coarse,
                       c.drain, c.word_offset(c.level_first[3] - 1), c.word_offset(c.words - 1)));
      end
    endfunction

    // PIXEL PORT
    static task pixel_idle();
      drive.pix_valid = 1'b0;
      drive.pix_sof = 1'($urandom);
      drive.pix_depth = 13'($urandom);
      drive.pix_amp = 12'($urandom);
      -> inputs_written;
    endtask

    static function void load_input(dcu_case c, int frame);
      $readmemh(c.frame_file(frame % c.frames, "in"), in_pixel);
      in_count = c.width * c.height;
    endfunction

    // Sends in_pixel[first +: count] through the pixel driver process below.
    // The first pixel is sampled no earlier than start_edge. With keep_line the
    // last pixel stays on the port, and the caller must send again at once.
    static task send_pixels(int first, int count, bit sof, int gap_percent = 0, longint start_edge = 0,
                               bit keep_line = 1'b0);
      send_first = first;
      send_count = count;
      send_sof = sof;
      send_gap = gap_percent;
      send_start = start_edge;
      send_keep = keep_line;
      send_requested++;
      wait (send_finished == send_requested);
    endtask

    static task pixel_driver();
      forever begin
        wait (send_finished != send_requested);
        for (int i = 0; i < send_count; i++) begin
          @(posedge clk);
          #(DriveDelay);
          if (i == 0) begin
            while (edge_count + 1 < send_start) begin
              pixel_idle();
              @(posedge clk);
              #(DriveDelay);
            end
          end
          while (send_gap > 0 && int'($urandom_range(99)) < send_gap) begin
            pixel_idle();
            @(posedge clk);
            #(DriveDelay);
          end
          drive.pix_valid = 1'b1;
          drive.pix_sof = send_sof && i == 0;
          drive.pix_depth = in_pixel[send_first + i][12:0];
          drive.pix_amp = in_pixel[send_first + i][24:13];
          -> inputs_written;
          if (i == 0) begin
            sent_first_edge = edge_count + 1;
          end
          sent_last_edge = edge_count + 1;
        end
        if (!send_keep) begin
          @(posedge clk);
          #(DriveDelay);
          pixel_idle();
        end
        send_finished++;
      end
    endtask

    static function void expect_frame(dcu_case c, int frame, longint c0, longint first_edge);
      logic [31:0] counts [0:1];
      int flying;
      int multipath;
      frame = frame % c.frames;
      if (exp_active) begin
        fail($sformatf("frame %s/%0d ended capture while %s was still expected", c.name, frame, exp_label));
      end
      $readmemh(c.frame_file(frame, "out"), exp_word);
      $readmemh(c.frame_file(frame, "cycle"), exp_offset);
      $readmemh(c.frame_file(frame, "counts"), counts);
      check_vectors(c, frame);
      exp_flying = int'(counts[0]);
      exp_multipath = int'(counts[1]);
      count_filter(c, flying, multipath);
      if (flying != exp_flying || multipath != exp_multipath) begin
        fail($sformatf("vectors %s/%0d: FLYING %0d and MULTIPATH %0d, the filter rules give %0d and %0d", c.name,
                       frame, exp_flying, exp_multipath, flying, multipath));
      end
      exp_case = c;
      exp_words = c.words;
      exp_index = 0;
      exp_c0 = c0;
      exp_first = first_edge;
      exp_stop = 64'h7FFF_FFFF_FFFF_FFFF;
      exp_label = $sformatf("%s/%0d", c.name, frame);
      exp_errors = 0;
      exp_coarse_cycle = 0;
      exp_partial = 1'b0;
      exp_active = 1'b1;
    endfunction

    // SYNTHETIC FRAMES
    // Depth ramps with steps, spikes and holes, and random amplitudes, from a
    // fixed generator so that a run repeats under any seed.
    static function void make_frame(dcu_case c, int seed, int base, int style);
      int unsigned state;
      int depth;
      state = 32'(seed);
      for (int y = 0; y < c.height; y++) begin
        for (int x = 0; x < c.width; x++) begin
          state = state * 32'd1103515245 + 32'd12345;
          depth = base + 9 * x + 13 * y;
          if (x > c.width / 2 && y > c.height / 3) begin
            depth += 900;
          end
          if (style == RimStyle && x == c.width - 1) begin
            depth += 600;
          end
          case (state[30:28])
            3'd0: depth += 250 + int'(state[7:0]);
            3'd1: depth -= 250 + int'(state[7:0]);
            3'd2: depth = (state[27:26] == 2'd0) ? 0 : depth;
            default: depth += int'(state[3:0]) - 8;
          endcase
          if (style == SparseStyle && state[25:24] != 2'd0) begin
            depth = 0;
          end
          if (style == CheckerStyle && (((x / 16 + y / 16) % 2 == 1) || (x % 16 < 8 && y % 16 < 8))) begin
            depth = 0;
          end
          state = state * 32'd1103515245 + 32'd12345;
          in_pixel[y * c.width + x] = {state[27:16], 13'(depth)};
        end
      end
      in_count = c.width * c.height;
    endfunction

    static function logic [19:0] vertex_coordinate(longint z, longint factor);
      longint value;
      value = (z * factor) >>> 14;
      if (value > 524287) begin
        return 20'h7FFFF;
      end
      if (value < -524288) begin
        return 20'h80000;
      end
      return 20'(value);
    endfunction

    // Level and flags of every word, and at level 0 the measured flag and,
    // for a measured pixel, its vertex.
    static function void expect_partial(dcu_case c, longint c0, longint first_edge);
      int pixel;
      int x;
      int y;
      longint z;
      logic [1:0] verdict;
      if (exp_active) begin
        fail($sformatf("frame %s ended capture while %s was still expected", c.name, exp_label));
      end
      for (int index = 0; index < c.words; index++) begin
        exp_offset[index] = 32'(c.word_offset(index));
        exp_word[index] = c.word_tag(index);
        exp_mask[index] = TagMask;
        if (index >= c.level_first[0]) begin
          pixel = index - c.level_first[0];
          x = pixel % c.width;
          y = pixel / c.width;
          verdict = filter_verdict(c, x, y);
          exp_mask[index][105] = 1'b1;
          if (in_pixel[pixel][12:0] != 13'd0 && verdict == 2'b00) begin
            z = longint'(in_pixel[pixel][12:0]) << 6;
            exp_word[index][105] = 1'b1;
            exp_word[index][19:0] = vertex_coordinate(z, c.column_factor(x));
            exp_word[index][39:20] = vertex_coordinate(z, c.row_factor(y));
            exp_word[index][59:40] = 20'(z);
            exp_mask[index][59:0] = '1;
          end
        end
      end
      count_filter(c, exp_flying, exp_multipath);
      exp_case = c;
      exp_words = c.words;
      exp_index = 0;
      exp_c0 = c0;
      exp_first = first_edge;
      exp_stop = 64'h7FFF_FFFF_FFFF_FFFF;
      exp_label = c.name;
      exp_errors = 0;
      exp_coarse_cycle = 0;
      exp_partial = 1'b1;
      exp_active = 1'b1;
    endfunction

    static task run_synthetic(dcu_case c, int seed, int base = 1500, int style = PlainStyle);
      configure(c);
      make_frame(c, seed, base, style);
      send_pixels(0, in_count, 1'b1, 10);
      expect_partial(c, sent_last_edge, sent_first_edge);
      $display("frame %s: %0d flying and %0d multipath pixels", c.name, exp_flying, exp_multipath);
      wait_frame();
      expect_counts($sformatf("after %s", c.name));
    endtask

    static task play_frame(dcu_case c, int frame, int gap_percent = 0, longint start_edge = 0,
                           bit keep_line = 1'b0);
      load_input(c, frame);
      send_pixels(0, in_count, 1'b1, gap_percent, start_edge, keep_line);
      expect_frame(c, frame, sent_last_edge, sent_first_edge);
    endtask

    static task wait_frame();
      while (exp_active) begin
        @(negedge clk);
      end
      #(DriveDelay);
    endtask

    static task run_frame(dcu_case c, int frame, int gap_percent = 0);
      configure(c);
      play_frame(c, frame, gap_percent);
      wait_frame();
    endtask

    static task expect_counts(string what);
      reg_expect(AddrFlying, 32'(done_flying), what);
      reg_expect(AddrMultipath, 32'(done_multipath), what);
    endtask

    // RESETS
    static task core_reset_assert();
      @(negedge clk);
      #(period_ns / 8.0);
      drive.rst_n = 1'b0;
      -> inputs_written;
      core_reset_low = 1'b1;
      core_reset_edge = edge_count + 1;
      reset_end_edge = 64'h7FFF_FFFF_FFFF_FFFE;
      exp_stop = edge_count + 1;
      tables_case = "";
    endtask

    // Releases rst_n between edges and returns the edge at which the reset ends.
    static task core_reset_release(output longint end_edge);
      @(negedge clk);
      #(period_ns / 8.0);
      drive.rst_n = 1'b1;
      -> inputs_written;
      core_reset_low = 1'b0;
      end_edge = edge_count + 3;
      reset_end_edge = end_edge;
      idle_armed = 1'b1;
      idle_from = end_edge + 2;
    endtask

    static task core_reset_pulse(int edges, output longint end_edge);
      core_reset_assert();
      repeat (edges) begin
        @(posedge clk);
      end
      core_reset_release(end_edge);
    endtask

    static task ctl_reset_assert();
      @(negedge ctl_clk);
      #(0.3);
      drive.ctl_rst_n = 1'b0;
      -> inputs_written;
      host_cancel = 1'b1;
      host_pending = 0;
    endtask

    static task ctl_reset_release(output longint end_edge);
      @(negedge ctl_clk);
      #(0.3);
      drive.ctl_rst_n = 1'b1;
      -> inputs_written;
      end_edge = ctl_edge_count + 3;
    endtask

    // Waits until the ctl_clk edge before end_edge, so that a request driven
    // next is first sampled at end_edge.
    static task wait_ctl_edge(longint end_edge);
      while (ctl_edge_count < end_edge - 1) begin
        @(posedge ctl_clk);
      end
    endtask

    // START
    static task start_up();
      drive.rst_n = 1'b0;
      drive.ctl_rst_n = 1'b0;
      pixel_idle();
      drive.reg_req = 1'b0;
      drive.reg_we = 1'b0;
      drive.reg_addr = '0;
      drive.reg_wdata = '0;
      drive.bist_en = 1'b0;
      drive.bist_start = 1'b0;
      drive.scan_en = 1'b0;
      drive.test_mode = 1'b0;
      drive.scan_in = '0;
      -> inputs_written;
      watch_outputs = 1'b0;
      bist_quiet = 1'b1;
      core_reset_low = 1'b0;
      core_reset_edge = 0;
      exp_active = 1'b0;
      exp_index = 0;
      exp_words = 0;
      exp_stop = 0;
      frames_complete = 0;
      figure_frame = 0;
      figure_coarse = 0;
      figure_drain = 0;
      done_flying = 0;
      done_multipath = 0;
      host_pending = 0;
      host_cancel = 1'b0;
      ack_last = 1'b0;
      xfer_requested = 0;
      xfer_finished = 0;
      send_requested = 0;
      send_finished = 0;
      tables_case = "";
      mbist_worst = 0;
      mbist_clean = 0;
      ack_time = 0.0;
      last_word_time = 0.0;
      dcu_fault_pkg::fault_instance = "";
      dcu_fault_pkg::fault_bit = 0;
      // rst_n is low from the start, so the request registers are clear from
      // the first edge and the macros from the second.
      idle_armed = 1'b1;
      idle_from = 2;
      reset_end_edge = 0;
      sof_edge = 0;
      table_open_until = 0.0;
    endtask

    static task power_on_reset();
      repeat (4) begin
        @(posedge ctl_clk);
      end
      watch_outputs = 1'b1;
      @(negedge clk);
      #(period_ns / 8.0);
      drive.rst_n = 1'b1;
      -> inputs_written;
      @(negedge ctl_clk);
      #(0.3);
      drive.ctl_rst_n = 1'b1;
      -> inputs_written;
      repeat (4) begin
        @(posedge ctl_clk);
      end
    endtask

    // WORKLOAD
    static task test_workload();
      dcu_case full;
      longint start;
      open_case("workload", full);
      group_begin("workload setup");
      configure(full);
      reg_expect(AddrStatus, StatusIdle, "before the first frame");
      group_end();

      start = edge_count + 40;
      for (int frame = 0; frame < 2; frame++) begin
        group_begin($sformatf("workload frame %0d at a 105000-cycle period", frame));
        fork
          play_frame(full, frame % full.frames, 0, start + frame * 105000);
          begin
            wait_edge(start + frame * 105000 + 20000);
            reg_expect(AddrStatus, StatusCapture, "in capture");
          end
        join
        wait_cycles(200);
        reg_expect(AddrStatus, StatusBusy, "after the last pixel");
        reg_expect(AddrFramesDone, 32'(frame), "before the last word");
        wait_frame();
        reg_expect(AddrStatus, StatusIdle, "after the last word");
        reg_expect(AddrFramesDone, 32'(frame + 1), "after the last word");
        expect_counts("after the last word");
        group_end();
      end

      group_begin("workload counters");
      reg_expect(AddrFramesDropped, 32'd0);
      reg_expect(AddrFramesTruncated, 32'd0);
      group_end();
      $display("FIGURE frame_cycles %0d", figure_frame);
      $display("FIGURE coarse_cycles %0d", figure_coarse);
      $display("FIGURE drain_cycles %0d", figure_drain);
    endtask

    // FRAME SIZES
    static task run_case(string name, int gap_percent);
      dcu_case c;
      open_case(name, c);
      group_begin($sformatf("case %s, %0dx%0d, %0d frames", name, c.width, c.height, c.frames));
      for (int frame = 0; frame < c.frames; frame++) begin
        run_frame(c, frame, gap_percent);
        expect_counts($sformatf("after %s/%0d", name, frame));
      end
      group_end();
    endtask

    static task test_widths();
      run_case("w176", 0);
      run_case("w200", 0);
      run_case("w216", 5);
      group_begin("frame counters after the width cases");
      reg_expect(AddrFramesDone, 32'(frames_complete));
      reg_expect(AddrFramesDropped, 32'd0);
      reg_expect(AddrFramesTruncated, 32'd0);
      group_end();
    endtask

    static task test_odd();
      run_case("w223", 10);
      run_case("odd", 5);
      run_case("small13x9", 30);
      run_case("small8", 0);
      group_begin("frame counters after the odd cases");
      reg_expect(AddrFramesDone, 32'(frames_complete));
      reg_expect(AddrFramesDropped, 32'd0);
      reg_expect(AddrFramesTruncated, 32'd0);
      group_end();
    endtask

    // FRAME ACCEPTANCE
    static task test_frames();
      dcu_case a;
      dcu_case minimum;
      longint c0;
      longint last;
      longint first_edge;
      open_case("odd", a);
      open_case("small8", minimum);
      configure(a);

      group_begin("pixels before the first pix_sof");
      load_input(a, 0);
      send_pixels(0, 300, 1'b0);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusIdle, "pixels without pix_sof");
      group_end();

      group_begin("truncated frame then a complete one");
      load_input(a, 1);
      send_pixels(0, 500, 1'b1);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusCapture, "truncated frame in capture");
      play_frame(a, 0, 0, 0, 1'b1);
      c0 = sent_last_edge;
      group_end();

      group_begin("pix_sof in the cycle after the last pixel");
      send_pixels(0, 5, 1'b1, 0, c0 + 1);
      if (sent_first_edge != c0 + 1) begin
        fail($sformatf("bench: pix_sof sampled at c0+%0d", sent_first_edge - c0));
      end
      send_pixels(0, 3, 1'b1, 0, c0 + 9);
      send_pixels(5, 40, 1'b0);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusBusy, "after the dropped frames");
      reg_expect(AddrFramesTruncated, 32'd1);
      reg_expect(AddrFramesDropped, 32'd2);
      group_end();

      group_begin("whole frame sent while busy");
      load_input(a, 1);
      send_pixels(0, in_count, 1'b1);
      if (!exp_active) begin
        fail("the first frame ended before the dropped frame was sent");
      end
      reg_expect(AddrFramesDropped, 32'd3);
      group_end();

      group_begin("pix_sof at the edge of the last word");
      last = exp_c0 + longint'(exp_offset[exp_words - 1]);
      send_pixels(0, 1, 1'b1, 0, last - 1, 1'b1);
      play_frame(a, 1, 0, last);
      if (sent_first_edge != last) begin
        fail($sformatf("bench: first pixel sampled at edge %0d, planned %0d", sent_first_edge, last));
      end
      wait_frame();
      reg_expect(AddrFramesDone, 32'd2);
      reg_expect(AddrFramesDropped, 32'd4);
      reg_expect(AddrFramesTruncated, 32'd1);
      group_end();

      group_begin("frame one pixel short, then a complete one");
      load_input(a, 0);
      send_pixels(0, in_count - 1, 1'b1, 5);
      wait_cycles(60);
      reg_expect(AddrStatus, StatusCapture, "one pixel short");
      play_frame(a, 1, 5);
      wait_frame();
      reg_expect(AddrFramesTruncated, 32'd2);
      reg_expect(AddrFramesDone, 32'd3);
      expect_counts("after the complete frame");
      group_end();

      group_begin("frame size and filter written during a frame");
      load_input(a, 0);
      send_pixels(0, 200, 1'b1);
      first_edge = sent_first_edge;
      reg_write(AddrFrameSize, {8'd0, 8'(minimum.height), 8'd0, 8'(minimum.width)});
      reg_write(AddrFilter, minimum.filter ^ 32'h0000_0101);
      reg_write(AddrAmplitude, minimum.amplitude);
      send_pixels(200, in_count - 200, 1'b0);
      expect_frame(a, 0, sent_last_edge, first_edge);
      wait_frame();
      reg_write(AddrFilter, minimum.filter);
      load_tables(minimum);
      play_frame(minimum, 0);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd5);
      expect_counts("after the smaller frame");
      group_end();

      group_begin("counters cleared by a write");
      reg_write(AddrFramesDropped, 32'h0000_0005);
      reg_expect(AddrFramesDropped, 32'd0);
      reg_expect(AddrFramesTruncated, 32'd2, "after clearing FRAMES_DROPPED");
      reg_expect(AddrFramesDone, 32'd5, "after clearing FRAMES_DROPPED");
      reg_write(AddrFramesTruncated, 32'hFFFF_FFFF);
      reg_expect(AddrFramesTruncated, 32'd0);
      reg_expect(AddrFramesDone, 32'd5, "after clearing FRAMES_TRUNCATED");
      reg_write(AddrFramesDone, 32'd0);
      reg_expect(AddrFramesDone, 32'd0);
      play_frame(minimum, 0, 20);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd1, "one frame after the clear");
      reg_expect(AddrFramesDropped, 32'd0, "one frame after the clear");
      group_end();
    endtask

    // RAY TABLES
    // Writes the first level-0 column word in which the tables of next and
    // current differ, during the output of a frame with the current ones.
    static task write_held_table_word(dcu_case next, dcu_case current);
      int word;
      word = 0;
      while (word < 111 && next.ray_col(word) == current.ray_col(word)) begin
        word++;
      end
      reg_write(AddrRayCol + 10'(word), next.ray_col(word), 20000);
      if (exp_active) begin
        fail($sformatf("RAY_COL[%0d] write acknowledged while %s is still in output", word, exp_label));
      end else if (ack_time - last_word_time > 400.0) begin
        fail($sformatf("held RAY_COL[%0d] write acknowledged %0.1f ns after the last word", word,
                       ack_time - last_word_time));
      end
    endtask

    static task test_tables();
      dcu_case a;
      dcu_case b;
      logic [31:0] data;
      longint first_edge;
      int word;
      open_case("w216", a);
      open_case("w200", b);
      word = 0;
      for (int index = 0; index < 256; index++) begin
        if ((b.column_used[index] && a.ray_col(index) != b.ray_col(index)) ||
            (b.row_used[index] && a.ray_row(index) != b.ray_row(index))) begin
          word++;
        end
      end
      if (word < 10) begin
        fail($sformatf("bench: the ray tables of %s and %s differ in only %0d used words", a.name, b.name, word));
      end
      configure(a);

      group_begin("ray-table write held during output");
      play_frame(a, 0);
      wait_cycles(60);
      reg_expect(AddrStatus, StatusBusy, "in output");
      write_held_table_word(b, a);
      tables_case = "";
      load_tables(b);
      wait_frame();
      group_end();

      group_begin("next frame with the new factors");
      configure(b);
      play_frame(b, 0);
      wait_frame();
      group_end();

      group_begin("ray-table read held during output");
      play_frame(b, 1);
      wait_cycles(60);
      word = 0;
      while (!b.row_used[word]) begin
        word++;
      end
      reg_read(AddrRayRow + 10'(word), data, 20000);
      if (exp_active) begin
        fail("RAY_ROW read acknowledged while the frame is in output");
      end
      if (data !== b.ray_row(word)) begin
        fail($sformatf("RAY_ROW[%0d] reads %h, expected %h", word, data, b.ray_row(word)));
      end
      group_end();

      group_begin("ray-table writes during capture apply to that frame");
      set_frame_registers(a);
      load_input(a, 1);
      send_pixels(0, 300, 1'b1);
      first_edge = sent_first_edge;
      reg_expect(AddrStatus, StatusCapture, "paused capture");
      for (int index = 0; index < 256; index++) begin
        if (a.column_used[index]) begin
          reg_write(AddrRayCol + 10'(index), a.ray_col(index), 40);
        end
        if (a.row_used[index]) begin
          reg_write(AddrRayRow + 10'(index), a.ray_row(index), 40);
        end
      end
      tables_case = a.name;
      send_pixels(300, in_count - 300, 1'b0, 10);
      expect_frame(a, 1, sent_last_edge, first_edge);
      wait_frame();
      group_end();

      group_begin("table-update abandons capture and drops frames");
      set_frame_registers(b);
      load_input(b, 1);
      send_pixels(0, 300, 1'b1);
      reg_write(AddrControl, 32'h1);
      reg_expect(AddrControl, 32'h1);
      reg_expect(AddrStatus, StatusIdle, "capture abandoned by table-update");
      reg_expect(AddrFramesTruncated, 32'd1);
      send_pixels(300, in_count - 300, 1'b0);
      load_input(b, 0);
      send_pixels(0, in_count, 1'b1);
      reg_expect(AddrFramesDropped, 32'd1, "frame sent with table-update set");
      load_tables(b);
      wait_cycles(2000);
      reg_write(AddrControl, 32'h0);
      play_frame(b, 1);
      wait_frame();
      group_end();

      group_begin("table-update set during output");
      play_frame(b, 0);
      wait_cycles(60);
      reg_write(AddrControl, 32'hFFFF_FFFF, 40);
      reg_expect(AddrControl, 32'h1);
      write_held_table_word(a, b);
      send_pixels(0, 20, 1'b1);
      wait_cycles(10);
      reg_expect(AddrFramesDropped, 32'd2, "frame sent with table-update set");
      reg_expect(AddrStatus, StatusIdle, "table-update set, no frame");
      tables_case = "";
      configure(a);
      reg_write(AddrControl, 32'h0);
      play_frame(a, 0);
      wait_frame();
      group_end();

      group_begin("counters after the table updates");
      reg_expect(AddrFramesDone, 32'd7);
      reg_expect(AddrFramesDropped, 32'd2);
      reg_expect(AddrFramesTruncated, 32'd1);
      expect_counts("after the last frame");
      group_end();
    endtask

    // REGISTER MAP
    static task test_registers();
      dcu_case source;
      dcu_case synthetic;
      dcu_case filters_off;
      logic [9:0] unmapped [8];
      logic [31:0] data;
      logic [31:0] clamp_in [10];
      logic [31:0] clamp_out [10];
      dcu_case filt_a;
      dcu_case filt_b;
      longint first_edge;
      unmapped = '{10'h00A, 10'h00F, 10'h010, 10'h080, 10'h0FF, 10'h300, 10'h380, 10'h3FF};

      group_begin("reset values");
      reg_expect(AddrControl, 32'h0);
      reg_expect(AddrFrameSize, ResetFrameSize);
      reg_expect(AddrFilter, ResetFilter);
      reg_expect(AddrAmplitude, ResetAmplitude);
      reg_expect(AddrStatus, StatusIdle);
      reg_expect(AddrFramesDone, 32'h0);
      reg_expect(AddrFramesDropped, 32'h0);
      reg_expect(AddrFramesTruncated, 32'h0);
      reg_expect(AddrFlying, 32'h0);
      reg_expect(AddrMultipath, 32'h0);
      group_end();

      group_begin("unmapped addresses");
      reg_write(AddrRayCol, 32'h1234_5678);
      reg_write(AddrRayRow, 32'h9ABC_DEF0);
      reg_write(AddrRayCol + 10'd255, 32'h0F1E_2D3C);
      reg_write(AddrRayRow + 10'd255, 32'h4B5A_6978);
      foreach (unmapped[i]) begin
        reg_expect(unmapped[i], 32'h0);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'h0, "after a write");
      end
      reg_expect(AddrControl, 32'h0, "after the unmapped writes");
      reg_expect(AddrFrameSize, ResetFrameSize, "after the unmapped writes");
      reg_expect(AddrFilter, ResetFilter, "after the unmapped writes");
      reg_expect(AddrAmplitude, ResetAmplitude, "after the unmapped writes");
      reg_expect(AddrRayCol, 32'h1234_5678, "after the unmapped writes");
      reg_expect(AddrRayRow, 32'h9ABC_DEF0, "after the unmapped writes");
      reg_expect(AddrRayCol + 10'd255, 32'h0F1E_2D3C, "after the unmapped writes");
      reg_expect(AddrRayRow + 10'd255, 32'h4B5A_6978, "after the unmapped writes");
      group_end();

      group_begin("register fields and read-only registers");
      reg_write(AddrControl, 32'hFFFF_FFFF);
      reg_expect(AddrControl, 32'h1);
      reg_write(AddrControl, 32'hFFFF_FFFE);
      reg_expect(AddrControl, 32'h0);
      reg_write(AddrFilter, 32'hFFFF_FFFF);
      reg_expect(AddrFilter, 32'h00FF_FFFF);
      reg_write(AddrFilter, 32'hFFA5_5AC3);
      reg_expect(AddrFilter, 32'h00A5_5AC3);
      reg_write(AddrFilter, 32'h005A_A53C);
      reg_expect(AddrFilter, 32'h005A_A53C);
      reg_write(AddrAmplitude, 32'hFFFF_FFFF);
      reg_expect(AddrAmplitude, 32'h0000_0FFF);
      reg_write(AddrAmplitude, 32'h1234_5A5A);
      reg_expect(AddrAmplitude, 32'h0000_0A5A);
      reg_write(AddrAmplitude, 32'h0000_05A5);
      reg_expect(AddrAmplitude, 32'h0000_05A5);
      reg_write(AddrStatus, 32'hFFFF_FFFF);
      reg_expect(AddrStatus, StatusIdle, "after a write");
      reg_write(AddrFlying, 32'hFFFF_FFFF);
      reg_expect(AddrFlying, 32'h0, "after a write");
      reg_write(AddrMultipath, 32'hFFFF_FFFF);
      reg_expect(AddrMultipath, 32'h0, "after a write");
      group_end();

      group_begin("FRAME_SIZE clamps");
      clamp_in = '{32'h0000_0000, 32'h0007_0007, 32'h0008_0008, 32'h00AC_00E0, 32'h00AD_00E1,
                   32'hFFFF_FFFF, 32'h0032_0064, 32'hAB64_CD32, 32'h00AB_0009, 32'h0009_00DF};
      clamp_out = '{32'h0008_0008, 32'h0008_0008, 32'h0008_0008, 32'h00AC_00E0, 32'h00AC_00E0,
                    32'h00AC_00E0, 32'h0032_0064, 32'h0064_0032, 32'h00AB_0009, 32'h0009_00DF};
      foreach (clamp_in[i]) begin
        reg_write(AddrFrameSize, clamp_in[i]);
        reg_expect(AddrFrameSize, clamp_out[i], $sformatf("after writing %h", clamp_in[i]));
      end
      group_end();

      group_begin("ray tables read back");
      for (int i = 0; i < 8; i++) begin
        reg_write(AddrRayCol + 10'(i * 37), 32'hA5A5_0000 ^ (32'(i) << 4) ^ 32'(i * 37));
        reg_write(AddrRayRow + 10'(255 - i * 37), 32'h5A5A_FFFF ^ (32'(i) << 20));
      end
      for (int i = 0; i < 8; i++) begin
        reg_expect(AddrRayCol + 10'(i * 37), 32'hA5A5_0000 ^ (32'(i) << 4) ^ 32'(i * 37));
        reg_expect(AddrRayRow + 10'(255 - i * 37), 32'h5A5A_FFFF ^ (32'(i) << 20));
      end
      group_end();

      group_begin("back-to-back transfers with reg_req held");
      chain_write = '{1, 1, 0, 0, 1, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0};
      chain_address = '{AddrFilter, AddrAmplitude, AddrFilter, AddrAmplitude, AddrRayCol + 10'd5, AddrRayCol + 10'd5,
                        AddrStatus, AddrFrameSize, AddrFrameSize, AddrFilter, AddrFilter, AddrControl,
                        10'h0, 10'h0, 10'h0, 10'h0};
      chain_data = '{32'h0013_2A45, 32'h0000_0321, 32'h0, 32'h0, 32'h7777_1111, 32'h0, 32'h0, 32'h0014_0030,
                     32'h0, 32'h0062_0820, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      reg_chain(12);
      if (chain_result[2] !== 32'h0013_2A45 || chain_result[3] !== 32'h0000_0321 ||
          chain_result[5] !== 32'h7777_1111 || chain_result[6] !== StatusIdle ||
          chain_result[8] !== 32'h0014_0030 || chain_result[10] !== 32'h0062_0820 || chain_result[11] !== 32'h0) begin
        fail($sformatf("chained reads %h %h %h %h %h %h %h", chain_result[2], chain_result[3], chain_result[5],
                       chain_result[6], chain_result[8], chain_result[10], chain_result[11]));
      end
      group_end();

      open_case("small13x9", filt_a);
      open_case("small8", filt_b);

      group_begin("filter settings A");
      run_frame(filt_a, 0, 0);
      expect_counts("after filt_a/0");
      group_end();

      group_begin("filter written during capture applies to the next frame");
      load_input(filt_a, 1);
      send_pixels(0, 100, 1'b1);
      first_edge = sent_first_edge;
      reg_write(AddrFilter, filt_b.filter);
      reg_write(AddrAmplitude, filt_b.amplitude);
      reg_write(AddrFrameSize, {8'd0, 8'(filt_b.height), 8'd0, 8'(filt_b.width)});
      send_pixels(100, in_count - 100, 1'b0);
      expect_frame(filt_a, 1, sent_last_edge, first_edge);
      wait_frame();
      expect_counts("after filt_a/1");
      load_tables(filt_b);
      play_frame(filt_b, 0);
      wait_frame();
      expect_counts("after filt_b/0");
      group_end();

      group_begin("filter settings B");
      run_frame(filt_b, 1, 10);
      expect_counts("after filt_b/1");
      group_end();

      open_case("filters_off", filters_off);
      group_begin("fly_support and mp_near above 8");
      for (int frame = 0; frame < filters_off.frames; frame++) begin
        run_frame(filters_off, frame, 5);
        expect_counts($sformatf("after filters_off/%0d", frame));
      end
      group_end();

      open_case("odd", source);
      group_begin("filter rules on synthetic frames");
      synthetic = new("synthetic_a");
      synthetic.make(23, 16, 32'h0023_0428, 32'h0000_0800, source);
      run_synthetic(synthetic, 7);
      synthetic = new("synthetic_b");
      synthetic.make(17, 12, 32'h0099_0A14, 32'h0000_0FFF, source);
      run_synthetic(synthetic, 11);
      synthetic = new("synthetic_c");
      synthetic.make(30, 9, 32'h0011_1000, 32'h0000_0100, source);
      run_synthetic(synthetic, 5);
      synthetic = new("synthetic_d");
      synthetic.make(20, 10, 32'h0062_0820, 32'h0000_0040, source);
      synthetic.extreme_tables();
      run_synthetic(synthetic, 3, 6000);
      // last column deeper than its neighbours, so that its amplitude decides multipath
      synthetic = new("synthetic_e");
      synthetic.make(21, 14, 32'h0010_0014, 32'h0000_0800, source);
      run_synthetic(synthetic, 9, 1500, RimStyle);
      // three holes in four, so that the pull meets every weight sum
      synthetic = new("synthetic_f");
      synthetic.make(26, 18, 32'h0090_0020, 32'h0000_0040, source);
      run_synthetic(synthetic, 21, 1500, SparseStyle);
      // level 4 a checkerboard of holes, and a hole quadrant in every valid block
      synthetic = new("synthetic_g");
      synthetic.make(64, 48, 32'h0090_0020, 32'h0000_0040, source);
      run_synthetic(synthetic, 1, 1500, CheckerStyle);
      group_end();

      group_begin("truncated and dropped counts");
      configure(filt_b);
      load_input(filt_b, 0);
      send_pixels(0, 10, 1'b1);
      send_pixels(10, 10, 1'b1);
      send_pixels(20, 10, 1'b1);
      wait_cycles(10);
      reg_expect(AddrFramesTruncated, 32'd2);
      play_frame(filt_b, 0);
      load_input(filt_b, 1);
      for (int i = 0; i < 3; i++) begin
        send_pixels(i * 10, 10, 1'b1, 0, sent_last_edge + 30);
      end
      wait_frame();
      reg_expect(AddrFramesTruncated, 32'd3);
      reg_expect(AddrFramesDropped, 32'd3);
      reg_expect(AddrFramesDone, 32'(frames_complete));
      group_end();
    endtask

    // CORE RESET
    static task test_core_reset();
      dcu_case a;
      logic [31:0] data;
      logic [31:0] value;
      bit acked;
      longint end_edge;
      realtime released_at;
      real delay;
      open_case("small13x9", a);

      group_begin("rst_n during register reads");
      for (int phase = 0; phase < 14; phase++) begin
        value = {8'h00, 4'(phase + 1), 4'hA, 8'h5C, 8'(phase * 17 + 3)};
        reg_write(AddrFilter, value);
        reg_write(AddrAmplitude, 32'h0000_0A00 + 32'(phase));
        delay = phase < 12 ? phase * 1.4 + $urandom_range(1000) / 1000.0 : 20.0 + (phase - 12) * 9.0;
        fork
          reg_access(1'b0, AddrFilter, 32'h0, data, acked, 400);
          begin
            @(negedge ctl_clk);
            #(delay);
            core_reset_pulse(2 + phase % 3, end_edge);
          end
        join
        if (acked && data !== value && data !== ResetFilter) begin
          fail($sformatf("read of FILTER across rst_n (phase %0d) returned %h, neither %h nor the reset value",
                         phase, data, value));
        end
        wait_edge(end_edge);
        reg_expect(AddrFilter, ResetFilter, $sformatf("after rst_n, phase %0d", phase));
        reg_expect(AddrAmplitude, ResetAmplitude, $sformatf("after rst_n, phase %0d", phase));
      end
      group_end();

      group_begin("rst_n during register writes");
      for (int phase = 0; phase < 10; phase++) begin
        value = {8'h00, 4'(phase + 3), 4'h5, 8'hC3, 8'(phase * 29 + 1)};
        delay = phase * 1.6 + $urandom_range(1000) / 1000.0;
        fork
          reg_access(1'b1, AddrFilter, value, data, acked, 400);
          begin
            @(negedge ctl_clk);
            #(delay);
            core_reset_pulse(2 + phase % 2, end_edge);
          end
        join
        wait_edge(end_edge);
        reg_read(AddrFilter, data);
        if (data !== value && data !== ResetFilter) begin
          fail($sformatf("FILTER after a write across rst_n (phase %0d) reads %h, neither %h nor the reset value",
                         phase, data, value));
        end
      end
      group_end();

      group_begin("request waiting in the core reset");
      reg_write(AddrFilter, 32'h00AB_CDEF);
      core_reset_assert();
      wait_cycles(4);
      fork
        reg_access(1'b0, AddrFilter, 32'h0, data, acked, 400);
        begin
          repeat (60) begin
            @(posedge clk);
          end
          core_reset_release(end_edge);
          released_at = $realtime;
        end
      join
      if (data !== ResetFilter) begin
        fail($sformatf("read waiting in the core reset returned %h, expected the reset value", data));
      end
      if (ack_time < released_at) begin
        fail("read acknowledged while the core was in reset");
      end
      core_reset_assert();
      wait_cycles(4);
      fork
        reg_access(1'b1, AddrAmplitude, 32'h0000_0BCD, data, acked, 400);
        begin
          repeat (60) begin
            @(posedge clk);
          end
          core_reset_release(end_edge);
          released_at = $realtime;
        end
      join
      if (ack_time < released_at) begin
        fail("write acknowledged while the core was in reset");
      end
      reg_expect(AddrAmplitude, 32'h0000_0BCD, "write waiting in the core reset");
      group_end();

      group_begin("pixels in and just after the core reset");
      configure(a);
      load_input(a, 0);
      core_reset_assert();
      send_pixels(0, 50, 1'b1);
      core_reset_release(end_edge);
      send_pixels(0, 1, 1'b1, 0, end_edge - 1);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusIdle, "pix_sof in the core reset and at the second edge after it");
      core_reset_pulse(3, end_edge);
      send_pixels(0, in_count, 1'b1, 0, end_edge);
      if (sent_first_edge != end_edge) begin
        fail("bench: pix_sof missed the first edge after the reset");
      end
      wait_cycles(20);
      reg_expect(AddrStatus, StatusCapture, "pix_sof at the edge that ends the reset");
      reg_expect(AddrFrameSize, ResetFrameSize, "after the reset");
      configure(a);
      play_frame(a, 0);
      wait_frame();
      reg_expect(AddrFramesTruncated, 32'd1, "the frame started after the reset was abandoned");
      reg_expect(AddrFramesDone, 32'd1);
      expect_counts("after the frame");
      group_end();

      group_begin("rst_n in capture");
      load_input(a, 1);
      send_pixels(0, in_count / 2, 1'b1, 10);
      core_reset_pulse(4, end_edge);
      wait_edge(end_edge);
      reg_expect(AddrStatus, StatusIdle, "after rst_n in capture");
      reg_expect(AddrFramesDone, 32'd0, "after rst_n in capture");
      reg_expect(AddrFramesTruncated, 32'd0, "after rst_n in capture");
      configure(a);
      send_pixels(in_count / 2, in_count - in_count / 2, 1'b0);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusIdle, "rest of the aborted frame");
      play_frame(a, 1);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd1);
      expect_counts("after the frame");
      group_end();

      group_begin("resets with test_mode high");
      reg_write(AddrFilter, 32'h0012_3456);
      reg_write(AddrAmplitude, 32'h0000_0321);
      drive.test_mode = 1'b1;
      -> inputs_written;
      core_reset_pulse(2, end_edge);
      ctl_reset_assert();
      repeat (2) begin
        @(posedge ctl_clk);
      end
      ctl_reset_release(end_edge);
      host_cancel = 1'b0;
      drive.test_mode = 1'b0;
      -> inputs_written;
      wait_cycles(10);
      reg_expect(AddrFilter, ResetFilter, "after rst_n with test_mode high");
      reg_expect(AddrAmplitude, ResetAmplitude, "after rst_n with test_mode high");
      configure(a);
      play_frame(a, 0);
      wait_frame();
      group_end();

      group_begin("rst_n in output");
      play_frame(a, 0);
      while (exp_active && exp_index < exp_words / 2) begin
        @(negedge clk);
      end
      if (!exp_active) begin
        fail("bench: the frame ended before the reset");
      end
      core_reset_pulse(3, end_edge);
      wait_cycles(2500);
      reg_expect(AddrStatus, StatusIdle, "after rst_n in output");
      reg_expect(AddrFramesDone, 32'd0, "after rst_n in output");
      reg_expect(AddrFlying, 32'd0, "after rst_n in output");
      configure(a);
      play_frame(a, 1);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd1);
      expect_counts("after the frame");
      group_end();

      // A netlist shifts its chains here, so the outputs mean nothing until
      // both resets have acted. Both domains are reset together, so that no
      // shifted request level reaches a core out of reset.
      group_begin("scan_en in output, then both resets");
      play_frame(a, 0);
      while (exp_active && exp_index < exp_words / 2) begin
        @(negedge clk);
      end
      if (!exp_active) begin
        fail("bench: the frame ended before scan_en rose");
      end
      #(DriveDelay);
      drive.test_mode = 1'b1;
      -> inputs_written;
      wait_cycles(1);
      watch_outputs = 1'b0;
      exp_stop = edge_count + 1;
      drive.scan_en = 1'b1;
      drive.scan_in = 8'($urandom);
      -> inputs_written;
      wait_cycles(300);
      drive.scan_en = 1'b0;
      drive.scan_in = '0;
      -> inputs_written;
      core_reset_assert();
      ctl_reset_assert();
      repeat (2) begin
        @(posedge ctl_clk);
      end
      ctl_reset_release(end_edge);
      host_cancel = 1'b0;
      core_reset_release(end_edge);
      wait_edge(end_edge + 2);
      drive.test_mode = 1'b0;
      -> inputs_written;
      wait_cycles(10);
      ack_last = 1'b0;
      watch_outputs = 1'b1;
      reg_expect(AddrStatus, StatusIdle, "after scan_en and both resets");
      reg_expect(AddrFramesDone, 32'd0, "after scan_en and both resets");
      configure(a);
      play_frame(a, 1);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd1);
      expect_counts("after the frame");
      group_end();
    endtask

    // CONTROL RESET
    static task ctl_reset_transfer(bit write, logic [9:0] address, logic [31:0] data, real delay, int edges,
                                      output bit acked, output longint end_edge);
      logic [31:0] result;
      host_cancel = 1'b0;
      fork
        reg_access(write, address, data, result, acked, 20000);
        begin
          @(negedge ctl_clk);
          #(delay);
          ctl_reset_assert();
          repeat (edges) begin
            @(posedge ctl_clk);
          end
          ctl_reset_release(end_edge);
        end
      join
      host_cancel = 1'b0;
    endtask

    static task test_ctl_reset();
      dcu_case a;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] previous;
      bit acked;
      longint end_edge;
      realtime released_at;
      int word;
      open_case("odd", a);
      configure(a);

      group_begin("ctl_rst_n during register writes, frame running");
      previous = a.filter;
      play_frame(a, 0, 0);
      for (int phase = 0; phase < 12; phase++) begin
        value = {8'h00, 4'(phase + 2), 4'h9, 8'h3C, 8'(phase * 13 + 7)};
        ctl_reset_transfer(1'b1, AddrFilter, value, phase * 2.6 + $urandom_range(1000) / 1000.0, 2 + phase % 3,
                           acked, end_edge);
        wait_ctl_edge(end_edge);
        reg_read(AddrFilter, data, 40);
        if (acked && data !== value) begin
          fail($sformatf("FILTER reads %h after an acknowledged write of %h (phase %0d)", data, value, phase));
        end else if (data !== value && data !== previous) begin
          fail($sformatf("FILTER reads %h after ctl_rst_n, neither %h nor %h (phase %0d)", data, value, previous,
                         phase));
        end
        if (data !== value) begin
          reg_write(AddrFilter, value);
          reg_expect(AddrFilter, value, "repeated write");
        end
        previous = value;
      end
      wait_frame();
      reg_write(AddrFilter, a.filter);
      group_end();

      group_begin("ctl_rst_n during register reads");
      reg_write(AddrAmplitude, 32'h0000_0ACE);
      for (int phase = 0; phase < 6; phase++) begin
        ctl_reset_transfer(1'b0, AddrAmplitude, 32'h0, phase * 4.1 + $urandom_range(1000) / 1000.0, 2, acked,
                           end_edge);
        wait_ctl_edge(end_edge);
        reg_expect(AddrAmplitude, 32'h0000_0ACE, $sformatf("first read after ctl_rst_n, phase %0d", phase));
      end
      reg_write(AddrAmplitude, a.amplitude);
      group_end();

      group_begin("request held through ctl_rst_n");
      ctl_reset_assert();
      host_cancel = 1'b0;
      fork
        reg_access(1'b1, AddrFilter, 32'h0077_1234, data, acked, 400);
        begin
          repeat (4) begin
            @(posedge ctl_clk);
          end
          ctl_reset_release(end_edge);
          released_at = $realtime;
        end
      join
      if (ack_time < released_at) begin
        fail("write acknowledged while the control domain was in reset");
      end
      reg_expect(AddrFilter, 32'h0077_1234, "write held through ctl_rst_n");
      reg_write(AddrFilter, a.filter);
      group_end();

      group_begin("held ray-table write cancelled by ctl_rst_n");
      play_frame(a, 1);
      wait_cycles(60);
      word = 0;
      while (!a.column_used[word]) begin
        word++;
      end
      ctl_reset_transfer(1'b1, AddrRayCol + 10'(word), ~a.ray_col(word), 300.0, 3, acked, end_edge);
      if (acked) begin
        fail("ray-table write acknowledged while the tables are in use");
      end
      wait_ctl_edge(end_edge);
      reg_write(AddrFilter, a.filter, 40);
      reg_expect(AddrFilter, a.filter, "first write after ctl_rst_n");
      if (!exp_active) begin
        fail("bench: the frame ended before the cancelled write was checked");
      end
      reg_write(AddrRayCol + 10'(word + 1), a.ray_col(word + 1), 20000);
      if (exp_active) begin
        fail("ray-table write acknowledged while the frame is in output");
      end
      reg_expect(AddrRayCol + 10'(word), a.ray_col(word), "cancelled write");
      reg_expect(AddrRayCol + 10'(word + 1), a.ray_col(word + 1), "write after the cancelled one");
      play_frame(a, 0);
      wait_frame();
      group_end();

      group_begin("counters after the control resets");
      reg_expect(AddrFramesDone, 32'd3);
      reg_expect(AddrFramesDropped, 32'd0);
      reg_expect(AddrFramesTruncated, 32'd0);
      group_end();
    endtask

    // BIST ENTRY AND EXIT
    static task test_bist_modes();
      dcu_case a;
      logic [31:0] data;
      bit acked;
      bit done_before;
      logic [18:0] fail_before;
      realtime lowered_at;
      longint start;
      open_case("small13x9", a);
      bist_control(1'b0, 1'b0);
      wait_cycles(4);

      group_begin("bist_start without bist_en");
      done_before = bist_done;
      fail_before = bist_fail;
      bist_control(1'b0, 1'b1);
      wait_cycles(1);
      bist_control(1'b0, 1'b0);
      repeat (200) begin
        @(negedge clk);
        if (bist_done !== done_before || bist_fail !== fail_before) begin
          fail("bist_start without bist_en changed bist_done or bist_fail");
          break;
        end
      end
      group_end();

      group_begin("bist_en during a frame");
      configure(a);
      load_input(a, 0);
      send_pixels(0, in_count / 2, 1'b1);
      wait_cycles(1);
      bist_control(1'b1, 1'b0);
      wait_cycles(20);
      reg_expect(AddrStatus, StatusTables, "bist_en high");
      reg_expect(AddrFramesTruncated, 32'd1, "bist_en during capture");
      send_pixels(in_count / 2, in_count - in_count / 2, 1'b0);
      load_input(a, 1);
      send_pixels(0, in_count, 1'b1);
      fork
        reg_access(1'b1, AddrRayRow, a.ray_row(0), data, acked, 20000);
        begin
          repeat (200) begin
            @(posedge ctl_clk);
          end
          if (xfer_finished == xfer_requested) begin
            fail("ray-table write acknowledged while bist_en is high");
          end
          wait_cycles(1);
          bist_control(1'b0, 1'b0);
          lowered_at = $realtime;
        end
      join
      if (ack_time < lowered_at) begin
        fail("ray-table write acknowledged before bist_en fell");
      end
      reg_expect(AddrFramesDropped, 32'd0, "pixels while bist_en is high");
      reg_expect(AddrFramesTruncated, 32'd1, "pixels while bist_en is high");
      reg_expect(AddrStatus, StatusIdle, "after bist_en fell");
      play_frame(a, 0);
      wait_frame();
      group_end();

      group_begin("bist_en falling during a pass");
      bist_control(1'b1, 1'b0);
      wait_cycles(4);
      bist_control(1'b1, 1'b1);
      start = edge_count + 1;
      wait_cycles(1);
      bist_control(1'b1, 1'b0);
      wait_edge(start + 5000);
      bist_control(1'b0, 1'b0);
      while (edge_count < start + longint'(mbist_clean) + 100) begin
        @(negedge clk);
        if (bist_done !== 1'b0) begin
          fail("bist_done rose after bist_en fell during the pass");
          break;
        end
      end
      #(DriveDelay);
      bist_control(1'b1, 1'b0);
      wait_cycles(100);
      if (bist_done !== 1'b0) begin
        fail("bist_done rose without bist_start");
      end
      group_end();

      group_begin("bist_start during a pass");
      mbist_pass(-1, 0, 7000);
      group_end();

      group_begin("frame after the memory test");
      bist_control(1'b0, 1'b0);
      wait_cycles(10);
      tables_case = "";
      configure(a);
      play_frame(a, 1, 10);
      wait_frame();
      reg_expect(AddrFramesDone, 32'd2);
      group_end();

      group_begin("rst_n in a pass with reads in the compare pipeline");
      reset_in_pass(10, 1'b1, 0, 0, 1'b0);
      reset_in_pass(10, 1'b1, 1, 40, 1'b1);
      reset_in_pass(16, 1'b0, 0, 0, 1'b0);
      bist_control(1'b0, 1'b0);
      group_end();
    endtask

    // MBIST
    static task bist_control(bit enable, bit start);
      drive.bist_en = enable;
      drive.bist_start = start;
      -> inputs_written;
    endtask

    // One March C- pass with macro `faulty` (or none when -1) failing.
    // start_edge, when set, is the edge that samples bist_start.
    static task mbist_pass(int faulty, longint start_edge = 0, int restart_at = 0);
      longint start;
      int cycles;
      logic [18:0] expected;
      int stuck;
      expected = '0;
      if (faulty >= 0) begin
        stuck = (faulty * 11 + 3) % MacroWidth[faulty];
        if (faulty == 0) begin
          stuck = 0;
        end else if (faulty == 18) begin
          stuck = MacroWidth[faulty] - 1;
        end
        dcu_fault_pkg::fault_instance = MacroName[faulty];
        dcu_fault_pkg::fault_bit = stuck;
        expected[faulty] = 1'b1;
      end else begin
        stuck = -1;
        dcu_fault_pkg::fault_instance = "";
      end
      if (start_edge != 0) begin
        wait_edge(start_edge - 1);
      end else begin
        wait_cycles(1);
      end
      bist_control(1'b1, 1'b1);
      start = edge_count + 1;
      wait_cycles(1);
      bist_control(1'b1, 1'b0);
      @(negedge clk);
      @(negedge clk);
      if (bist_done !== 1'b0 || bist_fail !== '0) begin
        fail($sformatf("pass %s: bist_done %b bist_fail %h in the cycle after bist_start", faulty >= 0 ?
                       MacroName[faulty] : "clean", bist_done, bist_fail));
      end
      cycles = 0;
      while (bist_done !== 1'b1 && cycles < MbistLimit) begin
        if (restart_at != 0 && edge_count == start + longint'(restart_at)) begin
          #(DriveDelay);
          bist_control(1'b1, 1'b1);
          @(posedge clk);
          #(DriveDelay);
          bist_control(1'b1, 1'b0);
        end
        @(negedge clk);
        cycles = int'(edge_count - start);
      end
      if (bist_done !== 1'b1) begin
        fail($sformatf("pass %s: no bist_done within %0d cycles", faulty >= 0 ? MacroName[faulty] : "clean",
                       MbistLimit));
      end else begin
        if (cycles > mbist_worst) begin
          mbist_worst = cycles;
        end
        if (bist_fail !== expected) begin
          fail($sformatf("pass %s bit %0d: bist_fail %b, expected %b", faulty >= 0 ? MacroName[faulty] : "clean",
                         stuck, bist_fail, expected));
        end
        if (mbist_clean != 0 && cycles != mbist_clean) begin
          fail($sformatf("pass %s took %0d cycles, the clean pass %0d", faulty >= 0 ? MacroName[faulty] : "clean",
                         cycles, mbist_clean));
        end
        if (faulty < 0 && mbist_clean == 0) begin
          mbist_clean = cycles;
        end
      end
      repeat (3) begin
        @(negedge clk);
        if (bist_done === 1'b1 && bist_fail !== expected) begin
          fail("bist_fail changed after the end of the pass");
        end
        if (cycles < MbistLimit && bist_done !== 1'b1) begin
          fail("bist_done fell after the end of the pass");
        end
      end
      dcu_fault_pkg::fault_instance = "";
      $display("mbist pass %s: %0d cycles, bist_fail %b", faulty >= 0 ? MacroName[faulty] : "clean", cycles,
               bist_fail);
    endtask

    // Resets the core in element up(r0,w1) of a pass in which macro faulty
    // reads a stuck bit, so that failing reads are still in its collar's
    // compare pipeline when the reset ends. With bypass set, test_mode
    // shortens the reset to the edges with the pin low. The next pass is
    // sampled restart_delay cycles after the reset ends.
    static task reset_in_pass(int faulty, bit bypass, int offset, int restart_delay, bit keep_fault);
      longint start;
      longint end_edge;
      dcu_fault_pkg::fault_instance = MacroName[faulty];
      dcu_fault_pkg::fault_bit = 0;
      drive.test_mode = bypass;
      -> inputs_written;
      wait_cycles(1);
      bist_control(1'b1, 1'b1);
      start = edge_count + 1;
      wait_cycles(1);
      bist_control(1'b1, 1'b0);
      wait_edge(start + 2048 + 100 + offset);
      core_reset_pulse(2, end_edge);
      if (!keep_fault) begin
        dcu_fault_pkg::fault_instance = "";
      end
      while (edge_count < end_edge + restart_delay - 1) begin
        @(negedge clk);
        if (bist_done !== 1'b0 || bist_fail !== '0) begin
          fail($sformatf("bist_done %b bist_fail %h after rst_n aborted the pass", bist_done, bist_fail));
          break;
        end
      end
      mbist_pass(keep_fault ? faulty : -1, end_edge + restart_delay);
      drive.test_mode = 1'b0;
      -> inputs_written;
    endtask

    static task test_mbist(int first, int last);
      longint end_edge;
      bist_quiet = 1'b0;
      group_begin("mbist clean pass");
      wait_cycles(4);
      bist_control(1'b1, 1'b0);
      wait_cycles(8);
      mbist_pass(-1);
      group_end();
      for (int macro = first; macro <= last; macro++) begin
        group_begin($sformatf("mbist fault in %s", MacroName[macro]));
        if (macro == first) begin
          // start in the first cycle after a core reset
          core_reset_pulse(3, end_edge);
          mbist_pass(macro, end_edge);
        end else begin
          mbist_pass(macro);
        end
        group_end();
      end
      $display("FIGURE mbist_cycles %0d", mbist_worst);
    endtask

    // DISPATCH
    static function longint watchdog_cycles(string name);
      case (name)
        "workload": return 300000;
        "mbist", "mbist_b": return 400000;
        default: return 250000;
      endcase
    endfunction

  endclass

  always @(negedge clk) begin
    steps::check_core_outputs();
    steps::macro_rules();
  end

  always @(negedge ctl_clk) begin
    steps::check_control_outputs();
  end

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    ctl_edge_count = 0;
    #(1.37);
    forever begin
      ctl_edge_count = ctl_edge_count + 1;
      ctl_clk = 1'b1;
      #(ControlHalf);
      ctl_clk = 1'b0;
      #(ControlHalf);
    end
  end

  // RUN
  initial begin
    errors = 0;
    first_error = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    steps::start_up();
    fork
      steps::register_host();
      steps::pixel_driver();
      steps::watchdog(steps::watchdog_cycles(test_name));
    join_none
    steps::power_on_reset();
    case (test_name)
      "workload": steps::test_workload();
      "mbist": steps::test_mbist(0, 9);
      "mbist_b": begin
        steps::test_mbist(10, 18);
        steps::test_bist_modes();
      end
      "widths": steps::test_widths();
      "odd": steps::test_odd();
      "frames": steps::test_frames();
      "tables": steps::test_tables();
      "registers": steps::test_registers();
      "core_reset": steps::test_core_reset();
      "ctl_reset": steps::test_ctl_reset();
      default: steps::fail($sformatf("unknown test %s", test_name));
    endcase
    steps::wait_cycles(50);
    steps::finish_run();
  end

endmodule
