`timescale 1ns/1ps

module dcu_scan_flush_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 32768;
  localparam real Period = 10.0;       // shift clock, 100 MHz
  localparam int IdleCycles = 4;       // scan_en low, before and after shifting
  localparam int Patterns = 128;       // bits compared on the longest chain

  // PORTS
  logic         shift_clock = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         map_valid;
  logic [111:0] map_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bist_done;
  logic [18:0]  bist_fail;

  // The tester drives both clocks from one source in shift.
  skiver_dcu dut (
    .clk        (shift_clock),
    .rst_n      (rst_n),
    .ctl_clk    (shift_clock),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // MACRO ENABLES
  // Written with the netlist: Macros and macro_enable, each bit the ce_in pin of one macro.
  `include "macros.vh"

  // CAPTURE PINS
  // Written with the netlist: the tasks that read the D and QN pins of every scan flop in shift
  // order and the enable of every clock gate, and load_macro_outputs.
  `include "capture.vh"

  // EXPECTED CHAINS
  int length [Chains];
  int inverting [Chains];
  int longest;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int parity;
    bit [Chains-1:0] seen;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain table %s", path);
    end
    seen = '0;
    while ($fscanf(file, "%d %d %d", chain, flops, parity) == 3) begin
      if (chain < 0 || chain >= Chains || flops < 1 || parity < 0 || parity > 1) begin
        $fatal(1, "unreadable line in %s: %0d %0d %0d", path, chain, flops, parity);
      end
      length[chain] = flops;
      inverting[chain] = parity;
      seen[chain] = 1'b1;
    end
    $fclose(file);
    if (seen != '1) begin
      $fatal(1, "the chain table %s lists chains %b, not all %0d", path, seen, Chains);
    end
  endtask

  // CAPTURE TABLE
  int    flop_gate [CaptureFlops];       // clock gate in front of the flop, -1 for none
  bit    flop_parity [CaptureFlops];     // from the flop's QN to scan_out
  string flop_name [CaptureFlops];
  int    chain_first [Chains];           // table index of each chain's first flop

  task automatic read_capture(input string path);
    int file;
    int chain;
    int position;
    int gate;
    int parity;
    string name;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the capture table %s", path);
    end
    count = 0;
    for (int c = 0; c < Chains; c++) begin
      chain_first[c] = -1;
    end
    while ($fscanf(file, "%d %d %d %d %s", chain, position, gate, parity, name) == 5) begin
      if (count >= CaptureFlops || chain < 0 || chain >= Chains || gate < -1 || gate >= CaptureGates ||
          parity < 0 || parity > 1) begin
        $fatal(1, "unreadable line %0d in %s", count + 1, path);
      end
      if (position == 0) begin
        chain_first[chain] = count;
      end
      if (chain_first[chain] < 0 || count - chain_first[chain] != position) begin
        $fatal(1, "line %0d of %s: chain %0d position %0d out of order", count + 1, path, chain, position);
      end
      flop_gate[count] = gate;
      flop_parity[count] = parity[0];
      flop_name[count] = name;
      count++;
    end
    $fclose(file);
    if (count != CaptureFlops) begin
      $fatal(1, "the capture table %s lists %0d flops, the pins %0d", path, count, CaptureFlops);
    end
    for (int c = 0; c < Chains; c++) begin
      if (chain_first[c] < 0 || (c + 1 < Chains ? chain_first[c + 1] : CaptureFlops) - chain_first[c] != length[c]) begin
        $fatal(1, "the capture table %s and the chain table differ on chain %0d", path, c);
      end
    end
  endtask

  // SHIFT CYCLE
  // scan_in changes and scan_out is sampled while the clock is low. The value sampled in cycle c
  // shows the chain after rising edge c - 1, so a chain of L flops returns the bit driven in
  // cycle c at cycle c + L.
  logic [7:0] sent [MaxCycles];
  logic [7:0] seen [MaxCycles];
  logic [7:0] unloaded [MaxCycles];
  logic       expect_qn [CaptureFlops];  // after the capture edge

  int enable_samples = 0;
  int enabled_samples = 0;

  task automatic cycle(input logic [7:0] data, output logic [7:0] observed);
    scan_in = data;
    #(Period / 2 - 1.0);
    observed = scan_out;
    if (scan_en) begin
      enable_samples++;
      enabled_samples += (macro_enable !== '0);
    end
    #1.0;
    shift_clock = 1'b1;
    #(Period / 2);
    shift_clock = 1'b0;
  endtask

  // VERDICTS
  int passed = 0;
  int failed = 0;

  task automatic verdict(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  function automatic string polarity(input int inverted);
    if (inverted) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // The first lag at which scan_out repeats scan_in over every cycle that the run can compare at
  // that lag: positive where it repeats it as driven, negative where inverted, and 0 for none.
  function automatic int measured_lag(input int chain, input int cycles, input int least_compared);
    int found;
    bit match;
    found = 0;
    for (int lag = 1; lag + least_compared <= cycles && found == 0; lag++) begin
      for (int parity = 0; parity < 2 && found == 0; parity++) begin
        match = 1'b1;
        for (int c = lag; c < cycles && match; c++) begin
          if (seen[c][chain] !== (sent[c - lag][chain] ^ parity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = parity ? -lag : lag;
        end
      end
    end
    return found;
  endfunction

  initial begin
    string chain_table;
    int seed;
    int cycles;
    int low_samples;
    int low_faults;
    int mismatches;
    int first;
    int lag;
    string note;
    logic [7:0] observed;
    string capture_table;
    logic clocked;
    int clocked_flops;
    int held_flops;
    int changed_flops;
    int unknown_flops;
    int first_unknown;
    int wrong_flops;
    int flop;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_table)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("capture=%s", capture_table)) begin
      $fatal(1, "no +capture=FILE");
    end
    read_chains(chain_table);
    read_capture(capture_table);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + Patterns;
    if (cycles > MaxCycles) begin
      $fatal(1, "%0d shift cycles exceed the bench's %0d", cycles, MaxCycles);
    end
    $display("shift: %0d cycles, longest chain %0d flops, %0d patterns, then one capture and %0d unload cycles", cycles,
      longest, Patterns, longest);

    // SCAN ENABLE LOW, FLOPS UNKNOWN
    low_samples = 0;
    low_faults = 0;
    seed = 1;
    void'($urandom(seed));
    #(Period / 2);
    for (int c = 0; c < IdleCycles; c++) begin
      cycle($urandom, observed);
      low_samples++;
      low_faults += (observed !== 8'h00);
    end

    // SHIFT
    // Resets stay inactive, and test_mode bypasses both reset synchronizers to their pins.
    scan_en = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      sent[c] = $urandom;
      cycle(sent[c], observed);
      seen[c] = observed;
    end

    // CAPTURE
    // One pulse of both clocks with scan_en low. A scan flop takes its D pin, unless its clock
    // gate's enable is low, which keeps its value. The expected values are sampled 1 ns before
    // the edge.
    scan_en = 1'b0;
    load_macro_outputs();
    #1.0;
    low_samples++;
    low_faults += (scan_out !== 8'h00);
    #(Period / 2 - 2.0);
    sample_capture_inputs();
    sample_capture_outputs();
    clocked_flops = 0;
    held_flops = 0;
    unknown_flops = 0;
    first_unknown = -1;
    for (int k = 0; k < CaptureFlops; k++) begin
      clocked = flop_gate[k] < 0 ? 1'b1 : capture_enable[flop_gate[k]];
      if (clocked === 1'b1) begin
        expect_qn[k] = ~capture_d[k];
        clocked_flops++;
      end else if (clocked === 1'b0) begin
        expect_qn[k] = capture_qn[k];
        held_flops++;
      end else begin
        expect_qn[k] = 1'bx;
      end
      if (expect_qn[k] !== 1'b0 && expect_qn[k] !== 1'b1) begin
        unknown_flops++;
        if (first_unknown < 0) begin
          first_unknown = k;
        end
      end
    end
    changed_flops = 0;
    for (int k = 0; k < CaptureFlops; k++) begin
      changed_flops += (expect_qn[k] !== capture_qn[k]);
    end
    low_samples++;
    low_faults += (scan_out !== 8'h00);
    #1.0;
    shift_clock = 1'b1;
    #1.0;
    sample_capture_outputs();
    wrong_flops = 0;
    for (int k = 0; k < CaptureFlops; k++) begin
      wrong_flops += (capture_qn[k] !== expect_qn[k]);
    end
    #(Period / 2 - 1.0);
    shift_clock = 1'b0;

    // UNLOAD
    scan_en = 1'b1;
    for (int c = 0; c < longest; c++) begin
      cycle($urandom, observed);
      unloaded[c] = observed;
    end

    // SCAN ENABLE LOW, FLOPS KNOWN
    scan_en = 1'b0;
    #1.0;
    low_samples++;
    low_faults += (scan_out !== 8'h00);
    for (int c = 0; c < IdleCycles; c++) begin
      cycle($urandom, observed);
      low_samples++;
      low_faults += (observed !== 8'h00);
    end
    verdict(low_faults == 0, $sformatf("scan_out low while scan_en is low: %0d of %0d samples", low_samples - low_faults, low_samples));
    verdict(Macros > 0 && enabled_samples == 0, $sformatf("every macro disabled while scan_en is high: ce_in of %0d macros low in %0d of %0d shift cycles",
      Macros, enable_samples - enabled_samples, enable_samples));

    // CHAINS
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches = 0;
      first = -1;
      for (int c = length[chain]; c < cycles; c++) begin
        if (seen[c][chain] !== (sent[c - length[chain]][chain] ^ inverting[chain][0])) begin
          mismatches++;
          if (first < 0) begin
            first = c;
          end
        end
      end
      if (mismatches == 0) begin
        verdict(1'b1, $sformatf("chain %0d: scan_out repeats scan_in after %0d cycles, %s, over %0d bits",
          chain, length[chain], polarity(inverting[chain]), cycles - length[chain]));
      end else begin
        lag = measured_lag(chain, cycles, Patterns / 2);
        if (lag == 0) begin
          note = "scan_out repeats scan_in at no lag";
        end else begin
          note = $sformatf("scan_out repeats scan_in after %0d cycles, %s", lag > 0 ? lag : -lag, polarity(lag < 0));
        end
        verdict(1'b0, $sformatf("chain %0d: expected %0d cycles, %s. %0d of %0d bits differ, the first at cycle %0d (scan_out %b). %s",
          chain, length[chain], polarity(inverting[chain]), mismatches, cycles - length[chain],
          first, seen[first][chain], note));
      end
    end

    // CAPTURED VALUES
    // Unload cycle j shows the flop at position L - 1 - j of a chain of L flops.
    verdict(unknown_flops == 0 && changed_flops > 0, $sformatf("capture: %0d scan flops clocked, %0d held by a clock gate, %0d change value, %0d unknown%s",
      clocked_flops, held_flops, changed_flops, unknown_flops,
      first_unknown < 0 ? "" : $sformatf(", the first %s", flop_name[first_unknown])));
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches = 0;
      first = -1;
      for (int j = 0; j < length[chain]; j++) begin
        flop = chain_first[chain] + length[chain] - 1 - j;
        expected = expect_qn[flop] ^ flop_parity[flop];
        if (unloaded[j][chain] !== expected) begin
          mismatches++;
          if (first < 0) begin
            first = j;
          end
        end
      end
      if (mismatches == 0) begin
        verdict(1'b1, $sformatf("chain %0d capture: %0d of %0d flops unload the value they captured",
          chain, length[chain], length[chain]));
      end else begin
        flop = chain_first[chain] + length[chain] - 1 - first;
        verdict(1'b0, $sformatf("chain %0d capture: %0d of %0d flops unload a value other than the one captured, the first at position %0d (%s): scan_out %b, expected %b. %0d scan flops of all chains hold a wrong value after the capture edge",
          chain, mismatches, length[chain], flop - chain_first[chain], flop_name[flop], unloaded[first][chain],
          expect_qn[flop] ^ flop_parity[flop], wrong_flops));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
