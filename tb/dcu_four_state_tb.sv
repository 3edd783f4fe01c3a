`timescale 1ns/1ps

module dcu_four_state_tb;

  localparam real CorePeriod = 0.943;
  localparam real ControlPeriod = 5.0;
  localparam real ControlPhase = 1.3;  // ctl_clk is asynchronous to clk
  localparam int CoreResetCycles = 16;
  localparam int ControlResetCycles = 4;
  localparam int ControlCyclesAfter = 100;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         map_valid;
  logic [111:0] map_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bist_done;
  logic [18:0]  bist_fail;
  logic [7:0]   scan_out;

  // Every input but the resets is held at its functional idle value.
  skiver_dcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_depth  (13'd0),
    .pix_amp    (12'd0),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_en    (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CorePeriod / 2) clk = ~clk;

  initial begin
    #(ControlPhase);
    forever #(ControlPeriod / 2) ctl_clk = ~ctl_clk;
  end

  // OUTPUT GROUPS
  // Each group is sampled in the middle of every cycle of its own clock, from the first rising
  // edge inside its domain's reset, where the outputs reach their reset values.
  localparam int Groups = 8;
  string group_name [Groups] = '{
    "map_valid", "map_data[111:102] (level and flags)", "map_data[101:0] (vertex and normal)",
    "bist_done", "bist_fail", "scan_out", "reg_ack", "reg_rdata"};

  int samples [Groups];
  int unknown [Groups];
  real first_unknown [Groups];
  bit checking_core = 1'b0;
  bit checking_control = 1'b0;

  function automatic logic [111:0] group_value(input int group);
    logic [111:0] value;
    case (group)
      0: value = {111'd0, map_valid};
      1: value = {102'd0, map_data[111:102]};
      2: value = {10'd0, map_data[101:0]};
      3: value = {111'd0, bist_done};
      4: value = {93'd0, bist_fail};
      5: value = {104'd0, scan_out};
      6: value = {111'd0, reg_ack};
      default: value = {80'd0, reg_rdata};
    endcase
    return value;
  endfunction

  // The value goes through a variable because Icarus returned wrong $isunknown results for a
  // function call as the argument.
  task automatic sample(input int group);
    logic [111:0] value;
    value = group_value(group);
    samples[group]++;
    if ($isunknown(value)) begin
      if (unknown[group] == 0) begin
        first_unknown[group] = $realtime;
        $display("%0.3f ns: %s is %h", $realtime, group_name[group], value);
      end
      unknown[group]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking_core) begin
      for (int group = 0; group < 6; group++) begin
        sample(group);
      end
    end
  end

  always @(negedge ctl_clk) begin
    if (checking_control) begin
      for (int group = 6; group < Groups; group++) begin
        sample(group);
      end
    end
  end

  // RESET SEQUENCE
  real core_release;
  real control_release;

  initial begin
    int passed;
    int failed;
    int unknown_at_start;
    logic [111:0] value;

    for (int group = 0; group < Groups; group++) begin
      samples[group] = 0;
      unknown[group] = 0;
    end

    // Before the first clock edge every registered output must still be unknown, or the run
    // did not start from unknown registers and proves nothing.
    #(CorePeriod / 4);
    unknown_at_start = 0;
    for (int group = 0; group < Groups; group++) begin
      value = group_value(group);
      unknown_at_start += $isunknown(value);
    end

    // Both resets are asserted at time 0, with every register still unknown, and released apart
    // from the clock edges, as an asynchronous reset pin would be.
    fork
      begin
        @(posedge clk);
        checking_core = 1'b1;
        repeat (CoreResetCycles - 1) @(posedge clk);
        #(CorePeriod / 3);
        rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        @(posedge ctl_clk);
        checking_control = 1'b1;
        repeat (ControlResetCycles - 1) @(posedge ctl_clk);
        #(ControlPeriod / 3);
        ctl_rst_n = 1'b1;
        control_release = $realtime;
      end
    join
    $display("resets: rst_n released at %0.3f ns after %0d clk edges, ctl_rst_n at %0.3f ns after %0d ctl_clk edges",
      core_release, CoreResetCycles, control_release, ControlResetCycles);
    repeat (ControlCyclesAfter) @(posedge ctl_clk);
    #(ControlPeriod / 4);

    // VERDICTS
    passed = 0;
    failed = 0;
    if (unknown_at_start == Groups - 1) begin
      passed++;
      $display("PASS start: %0d of %0d groups unknown before the first edge, all but the gated scan_out", unknown_at_start, Groups);
    end else begin
      failed++;
      $display("FAIL start: %0d of %0d groups unknown before the first edge, expected all but the gated scan_out", unknown_at_start, Groups);
    end
    for (int group = 0; group < Groups; group++) begin
      if (samples[group] > 0 && unknown[group] == 0) begin
        passed++;
        $display("PASS %s: known in all %0d samples", group_name[group], samples[group]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.3f ns",
          group_name[group], unknown[group], samples[group], first_unknown[group]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
