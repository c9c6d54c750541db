// Activity bench for the power checks

module idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOL_BITS = 16 * sdm_pkg::SYMBOLS;
  localparam int LLR_BITS = 12 * sdm_pkg::SYMBOLS;
  localparam int DRAIN = sdm_pkg::LATENCY + 16;
  localparam int MAX_LINES = 8192;
  localparam int STIM_BITS = 904;
  localparam int EXPECT_BITS = 388;
  localparam int PROGRESS_CYCLES = 250;
  localparam int SHOWN_MISMATCHES = 6;
  localparam real PERIOD = 1.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real TCK_OFFSET = 7.3;

  // The gate enable is registered behind the idle counter, and the input
  // register adds a cycle, so the trunks stop a few cycles after DRAIN.
  localparam int GATE_SETTLE = 8;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic in_cfg;
  logic [SYMBOL_BITS-1:0] in_symbol;
  logic [LLR_BITS-1:0] in_apriori;
  logic llr_valid;
  logic llr_sof;
  logic [LLR_BITS-1:0] llr_data;
  logic [sdm_pkg::SCAN_TOP_CHAINS-1:0] scan_out_top;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p0;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p1;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p2;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p3;
  logic tap_tck;
  logic tap_tms;
  logic tap_trst_n;
  logic tap_tdo;

  // Functional mode: scan held, shift clocks still
  sdm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_cfg       (in_cfg),
    .in_symbol    (in_symbol),
    .in_apriori   (in_apriori),
    .llr_valid    (llr_valid),
    .llr_sof      (llr_sof),
    .llr_data     (llr_data),
    .scan_mode    (1'b0),
    .scan_en_top  (1'b0),
    .scan_en_p0   (1'b0),
    .scan_en_p1   (1'b0),
    .scan_en_p2   (1'b0),
    .scan_en_p3   (1'b0),
    .scan_clk_top (1'b0),
    .scan_clk_p0  (1'b0),
    .scan_clk_p1  (1'b0),
    .scan_clk_p2  (1'b0),
    .scan_clk_p3  (1'b0),
    .scan_in_top  ('0),
    .scan_out_top (scan_out_top),
    .scan_in_p0   ('0),
    .scan_in_p1   ('0),
    .scan_in_p2   ('0),
    .scan_in_p3   ('0),
    .scan_out_p0  (scan_out_p0),
    .scan_out_p1  (scan_out_p1),
    .scan_out_p2  (scan_out_p2),
    .scan_out_p3  (scan_out_p3),
    .tap_tck      (tap_tck),
    .tap_tms      (tap_tms),
    .tap_tdi      (1'b0),
    .tap_trst_n   (tap_trst_n),
    .tap_tdo      (tap_tdo)
  );

  // Core clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // TAP clock, offset from the core edges
  initial begin
    tap_tck = 1'b0;
    #(TCK_OFFSET);
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // Park the TAP in Test-Logic-Reset
  // A reset level held from time zero never triggers the TAP's asynchronous
  // reset in simulation, so it gets a falling edge.
  initial begin
    tap_tms = 1'b1;
    tap_trst_n = 1'b1;
    #0.1;
    tap_trst_n = 1'b0;
    repeat (2) @(negedge tap_tck);
    #(TCK_PERIOD / 4.0);
    tap_trst_n = 1'b1;
  end

  string case_name;
  string vcd_file;
  string window;
  int stop;
  int window_from;
  int window_cycles;
  int dump_top;
  int lines;
  int last_valid = -1;
  int checked = 0;
  int mismatches = 0;
  int trunk_edges = 0;
  bit dumping = 1'b0;
  event never;

  logic [STIM_BITS-1:0] stim [MAX_LINES];
  logic [EXPECT_BITS-1:0] expected [MAX_LINES];

  // Stop the calling process too, because the time step still completes after $finish
  task automatic fail(input string reason);
    $display("IDLE_TB FAIL %s", reason);
    $fflush;
    $finish;
    @(never);
  endtask

  // Count partition 0's trunk edges inside the window
  always @(posedge dut.u_partition0.clk) if (dumping) trunk_edges = trunk_edges + 1;

  task automatic load_case();
    for (int k = 0; k < MAX_LINES; k++) begin
      stim[k] = '0;
      expected[k] = '0;
    end
    $readmemh({case_name, ".stim"}, stim);
    $readmemh({case_name, ".expect"}, expected);
    lines = -1;
    for (int k = 0; k < MAX_LINES; k++) begin
      if (stim[k][STIM_BITS-1] === 1'b1) begin
        lines = k;
        break;
      end
    end
    if (lines <= 0) fail($sformatf("no stimulus or no stop line in %s.stim", case_name));
    $display("idle_tb: %0d cycles loaded from %s.stim", lines, case_name);
  endtask

  // Play a line of the case, or no beat from the stop cycle on
  task automatic drive(input int cycle);
    logic [STIM_BITS-1:0] line;
    if (cycle < stop) begin
      line = stim[cycle];
      rst_n = line[899];
      in_valid = line[898];
      in_sof = line[897];
      in_cfg = line[896];
      in_symbol = line[384 +: SYMBOL_BITS];
      in_apriori = line[0 +: LLR_BITS];
    end else begin
      rst_n = 1'b1;
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_cfg = 1'b0;
      in_symbol = '0;
      in_apriori = '0;
    end
  endtask

  // Compare the outputs before the stop, which no later input can reach
  task automatic compare(input int cycle);
    logic [EXPECT_BITS-1:0] line;
    if (cycle >= stop) return;
    line = expected[cycle];
    if (line[386] !== 1'b1) return;
    checked = checked + 1;
    if (llr_valid !== line[385] || llr_sof !== line[384] || llr_data !== line[0 +: LLR_BITS]) begin
      mismatches = mismatches + 1;
      if (mismatches <= SHOWN_MISMATCHES) begin
        $display("idle_tb: mismatch at cycle %0d: expected valid %b sof %b, seen valid %b sof %b",
                 cycle, line[385], line[384], llr_valid, llr_sof);
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_cfg = 1'b0;
    in_symbol = '0;
    in_apriori = '0;

    // Read the settings
    if (!$value$plusargs("case=%s", case_name)) fail("give +case=PATH without .stim");
    if (!$value$plusargs("vcd=%s", vcd_file)) fail("give +vcd=FILE");
    if (!$value$plusargs("window=%s", window) || (window != "workload" && window != "idle")) begin
      fail("give +window=workload or +window=idle");
    end
    if (!$value$plusargs("cycles=%d", window_cycles) || window_cycles <= 0) fail("give +cycles=N");
    if (!$value$plusargs("dump_top=%d", dump_top)) dump_top = 0;
    load_case();
    if (!$value$plusargs("stop=%d", stop) || stop > lines) stop = lines;
    if (!$value$plusargs("from=%d", window_from)) begin
      window_from = window == "workload" ? stop - window_cycles : stop + DRAIN + GATE_SETTLE;
    end
    if (window_from < 0) fail($sformatf("the workload window of %0d cycles does not fit before cycle %0d", window_cycles, stop));
    $display("idle_tb: beats stop at cycle %0d, %s window of %0d cycles from cycle %0d", stop, window,
             window_cycles, window_from);
    $fflush;

    for (int cycle = 0; cycle < window_from + window_cycles; cycle++) begin
      // Start the dump in the low phase before the window's first edge
      if (cycle == window_from) begin
        $dumpfile(vcd_file);
        $dumpvars(0, clk);
        $dumpvars(2, dut.u_partition0, dut.u_partition1, dut.u_partition2, dut.u_partition3);
        if (dump_top) $dumpvars(2, dut);
        dumping = 1'b1;
      end

      drive(cycle);
      if (in_valid) last_valid = cycle;

      // Check the window's load
      if (dumping && window == "workload" && !(rst_n && in_valid)) begin
        fail($sformatf("cycle %0d of the workload window carries no valid beat", cycle));
      end
      if (dumping && window == "idle" && last_valid >= 0 && cycle - last_valid < DRAIN + GATE_SETTLE) begin
        fail($sformatf("cycle %0d of the idle window is %0d cycles after the last valid beat (cycle %0d), under %0d",
                       cycle, cycle - last_valid, last_valid, DRAIN + GATE_SETTLE));
      end

      @(posedge clk);
      @(negedge clk);
      compare(cycle);
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("idle_tb: cycle %0d of %0d, %0d checked, %0d differ", cycle + 1, window_from + window_cycles,
                 checked, mismatches);
        $fflush;
      end
    end
    $dumpflush;

    // Report
    $display("FIGURE window_from %0d", window_from);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE last_valid %0d", last_valid);
    $display("FIGURE trunk_edges %0d", trunk_edges);
    if (checked == 0) fail("no output cycle was checked");
    if (mismatches != 0) fail($sformatf("%0d of %0d checked cycles mismatch", mismatches, checked));
    $display("idle_tb: %0d output cycles checked, no mismatch", checked);
    $display("IDLE_TB PASS");
    $finish;
  end

endmodule
