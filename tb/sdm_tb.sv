// Oudtshoorn-SDM top-level testbench

module sdm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Interface constants
  localparam int LANES = 7;
  localparam int SYMBOLS = 4 * LANES;
  localparam int SYMBOL_BITS = 16 * SYMBOLS;
  localparam int LLR_BITS = 12 * SYMBOLS;
  localparam int LATENCY = 128;
  localparam int RESET_SETTLE = 4;
  localparam int RESET_WAIT = 16;
  localparam logic [31:0] IDCODE = 32'h05D4_D001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MBIST_BITS = 20;
  localparam int SRAMS = 18;
  localparam int TOP_CHAINS = sdm_pkg::SCAN_TOP_CHAINS;
  localparam int PART_CHAINS = sdm_pkg::SCAN_PART_CHAINS;

  // Case files
  localparam int MAX_LINES = 8192;
  localparam int STIM_BITS = 904;
  localparam int EXPECT_BITS = 388;
  localparam logic [EXPECT_BITS-1:0] UNREAD_LINE = {1'b1, {(EXPECT_BITS - 1){1'b0}}};

  // Bench settings
  localparam real TCK_PERIOD = 40.0;
  localparam real TCK_OFFSET = 7.3;
  localparam int SHOWN_MISMATCHES = 6;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int WATCHDOG_MARGIN = 400;
  localparam int TAP_SEQUENCE_TCKS = 400;
  localparam int BIST_POLLS = 16;
  localparam int BIST_HOLD_READS = 4;
  localparam int BIST_SETTLE = 64;
  localparam int MIN_WINDOW = 64;
  localparam int FRAME_BEATS = 400;
  localparam int STOPPED_TRAFFIC_DELAY = 100;
  localparam int STOPPED_QUIET_BEATS = 1500;
  localparam int RELEASE_MARGIN = 8;
  localparam int CASE_TCKS = (BIST_POLLS + 8) * 30;

  // Scan settings
  localparam int SCAN_TRAFFIC_BEATS = 450;
  localparam int SCAN_SHIFT_PERIODS = 600;
  localparam real SCAN_PERIOD = 5.0;
  localparam real SCAN_PHASE_STEP = 1.0;
  localparam real SCAN_PHASE_HIGH = 2.5;
  localparam real SCAN_INPUT_DELAY = 0.25;
  localparam real SCAN_ENTRY_STEP = 1.0;
  localparam real SCAN_CAPTURE_SPACING = 8.5;
  localparam int SCAN_CAPTURES = 40;
  localparam int SCAN_FRAME_BEATS = 150;
  localparam int SCAN_PACKET_SPACING = 100;
  localparam int unsigned SCAN_SEED = 32'd20240613;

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

  logic scan_mode;
  logic scan_en_top;
  logic scan_en_p0;
  logic scan_en_p1;
  logic scan_en_p2;
  logic scan_en_p3;
  logic scan_clk_top;
  logic scan_clk_p0;
  logic scan_clk_p1;
  logic scan_clk_p2;
  logic scan_clk_p3;
  logic [sdm_pkg::SCAN_TOP_CHAINS-1:0] scan_in_top;
  logic [sdm_pkg::SCAN_TOP_CHAINS-1:0] scan_out_top;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_in_p0;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_in_p1;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_in_p2;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_in_p3;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p0;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p1;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p2;
  logic [sdm_pkg::SCAN_PART_CHAINS-1:0] scan_out_p3;

  logic tap_tck;
  logic tap_tms;
  logic tap_tdi;
  logic tap_trst_n;
  logic tap_tdo;

  // Scan controls, the top first and then partitions 0 to 3
  logic [4:0] scan_enable;
  logic [4:0] shift_phase;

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
    .scan_mode    (scan_mode),
    .scan_en_top  (scan_en_top),
    .scan_en_p0   (scan_en_p0),
    .scan_en_p1   (scan_en_p1),
    .scan_en_p2   (scan_en_p2),
    .scan_en_p3   (scan_en_p3),
    .scan_clk_top (scan_clk_top),
    .scan_clk_p0  (scan_clk_p0),
    .scan_clk_p1  (scan_clk_p1),
    .scan_clk_p2  (scan_clk_p2),
    .scan_clk_p3  (scan_clk_p3),
    .scan_in_top  (scan_in_top),
    .scan_out_top (scan_out_top),
    .scan_in_p0   (scan_in_p0),
    .scan_in_p1   (scan_in_p1),
    .scan_in_p2   (scan_in_p2),
    .scan_in_p3   (scan_in_p3),
    .scan_out_p0  (scan_out_p0),
    .scan_out_p1  (scan_out_p1),
    .scan_out_p2  (scan_out_p2),
    .scan_out_p3  (scan_out_p3),
    .tap_tck      (tap_tck),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_trst_n   (tap_trst_n),
    .tap_tdo      (tap_tdo)
  );

  assign {scan_en_p3, scan_en_p2, scan_en_p1, scan_en_p0, scan_en_top} = scan_enable;
  assign {scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0, scan_clk_top} = shift_phase;

  // Clock stops, each holding its clock low from the next falling edge
  bit clock_stopped = 1'b0;
  bit tck_stopped = 1'b0;

  // Core clock
  initial begin
    real period;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    forever begin
      #(period / 2.0);
      clk = !clock_stopped;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // Reset the TAP with a falling edge
  // A reset level held from time zero never triggers the TAP's asynchronous
  // reset in simulation, so a random start would keep BIST enabled.
  initial begin
    tap_trst_n = 1'b1;
    #0.1;
    tap_trst_n = 1'b0;
  end

  // TAP clock, offset so that its edges never meet a core edge
  initial begin
    tap_tck = 1'b0;
    #(TCK_OFFSET);
    forever begin
      tap_tck = !tck_stopped;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // Run state
  string run_name;
  string case_folder;
  real period_ns;
  int edges = 0;
  int first_reset_edge = -1;
  int watchdog_edges = WATCHDOG_MARGIN;
  int checked = 0;
  int mismatches = 0;
  int problems = 0;
  int expected_beats = 0;
  int cases_loaded = 0;
  bit quiet_outputs = 1'b0;
  bit traffic_running = 1'b0;
  int llr_beats = 0;
  event never;

  logic [STIM_BITS-1:0] stim [MAX_LINES];
  logic [EXPECT_BITS-1:0] expected [MAX_LINES];

  // Count edges and note the first reset
  always @(posedge clk) begin
    if (!rst_n && first_reset_edge < 0) begin
      first_reset_edge = edges;
    end
    edges = edges + 1;
    if (edges > watchdog_edges) begin
      finish_fail($sformatf("%s: watchdog timed out after %0d cycles", run_name, edges));
    end
  end

  // Outputs that must stay zero while no beat is in flight
  always @(negedge clk) begin
    if (quiet_outputs && reset_has_acted()) begin
      checked = checked + 1;
      if (llr_valid !== 1'b0 || llr_sof !== 1'b0 || llr_data !== '0) begin
        report_mismatch(edges - 1, 3'b100, '0);
      end
    end
  end

  // Count LLR beats for the cases that check only that beats come out
  always @(negedge clk) begin
    if (reset_has_acted() && llr_valid === 1'b1) begin
      llr_beats = llr_beats + 1;
    end
  end

  function automatic bit reset_has_acted();
    return first_reset_edge >= 0 && edges - 1 >= first_reset_edge + RESET_SETTLE;
  endfunction

  // Stop the calling process too, because the time step still completes after $finish
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  task automatic note_problem(input string message);
    problems = problems + 1;
    $display("%s: %s", run_name, message);
  endtask

  // Case files

  task automatic load_case(input string name, output int lines);
    int answer_lines;

    // Mark every line unread so that short files show
    for (int k = 0; k < MAX_LINES; k++) begin
      stim[k] = '0;
      expected[k] = UNREAD_LINE;
    end
    $readmemh({case_folder, "/", name, ".stim"}, stim);
    $readmemh({case_folder, "/", name, ".expect"}, expected);

    lines = -1;
    for (int k = 0; k < MAX_LINES; k++) begin
      if (stim[k][STIM_BITS-1]) begin
        lines = k;
        break;
      end
    end
    if (lines <= 0) begin
      finish_fail($sformatf("%s: no stimulus, or no stop line within %0d lines, in %s", name, MAX_LINES, case_folder));
    end

    answer_lines = 0;
    while (answer_lines < MAX_LINES && !expected[answer_lines][EXPECT_BITS-1]) begin
      answer_lines++;
    end
    if (answer_lines != lines) begin
      finish_fail($sformatf("%s: %0d stimulus cycles but %0d output lines", name, lines, answer_lines));
    end
    cases_loaded++;
    $display("%s: %0d cycles loaded from %s", name, lines, case_folder);
  endtask

  // Find the first and last cycle that carries a beat
  task automatic traffic_span(input int lines, output int first, output int last);
    first = -1;
    last = -1;
    for (int k = 0; k < lines; k++) begin
      if (stim[k][898]) begin
        if (first < 0) first = k;
        last = k;
      end
    end
  endtask

  // Find the longest run of data beats sent at full rate
  task automatic full_rate_window(input int lines, output int first, output int last);
    int start;
    first = 0;
    last = -1;
    start = -1;
    for (int k = 0; k < lines; k++) begin
      if (stim[k][899] && stim[k][898] && !stim[k][896]) begin
        if (start < 0) start = k;
        if (k - start > last - first) begin
          first = start;
          last = k;
        end
      end else begin
        start = -1;
      end
    end
  endtask

  task automatic drive_line(input logic [STIM_BITS-1:0] line);
    rst_n = line[899];
    in_valid = line[898];
    in_sof = line[897];
    in_cfg = line[896];
    in_symbol = line[384 +: SYMBOL_BITS];
    in_apriori = line[0 +: LLR_BITS];
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_cfg = 1'b0;
    in_symbol = '0;
    in_apriori = '0;
  endtask

  // Drive one data beat with random symbols and a priori LLRs
  task automatic drive_beat(input logic sof);
    in_valid = 1'b1;
    in_sof = sof;
    in_cfg = 1'b0;
    for (int k = 0; k < SYMBOL_BITS / 16; k++) in_symbol[16*k +: 16] = 16'($urandom);
    for (int k = 0; k < LLR_BITS / 16; k++) in_apriori[16*k +: 16] = 16'($urandom);
  endtask

  // Send data beats at full rate from the next low phase, with a frame start every FRAME_BEATS
  task automatic send_beats(input int beats);
    for (int k = 0; k < beats; k++) begin
      @(negedge clk);
      drive_beat(k % FRAME_BEATS == 0);
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic send_beats_while_running();
    int beats = 0;
    while (traffic_running) begin
      @(negedge clk);
      drive_beat(beats % FRAME_BEATS == 0);
      beats++;
    end
    @(negedge clk);
    drive_idle();
  endtask

  // Drive the scan inputs with zeros, or with random bits
  task automatic drive_scan_in(input bit random);
    scan_in_top = random ? TOP_CHAINS'($urandom) : '0;
    scan_in_p0 = random ? PART_CHAINS'($urandom) : '0;
    scan_in_p1 = random ? PART_CHAINS'($urandom) : '0;
    scan_in_p2 = random ? PART_CHAINS'($urandom) : '0;
    scan_in_p3 = random ? PART_CHAINS'($urandom) : '0;
  endtask

  // Drive every ingress and scan input with random bits
  task automatic drive_random_inputs();
    drive_beat(1'($urandom));
    in_valid = 1'($urandom);
    in_cfg = 1'($urandom);
    drive_scan_in(1'b1);
  endtask

  // Output comparison

  function automatic string differing_symbols(input logic [LLR_BITS-1:0] want, input logic [LLR_BITS-1:0] seen);
    string list = "";
    for (int k = 0; k < SYMBOLS; k++) begin
      if (want[12*k +: 12] !== seen[12*k +: 12]) begin
        list = {list, $sformatf(" %0d", k)};
      end
    end
    return list;
  endfunction

  task automatic report_mismatch(input int cycle, input logic [2:0] want_flags, input logic [LLR_BITS-1:0] want_data);
    mismatches = mismatches + 1;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("%s: mismatch at cycle %0d: expected valid %b sof %b, seen valid %b sof %b",
               run_name, cycle, want_flags[1], want_flags[0], llr_valid, llr_sof);
      if (llr_data !== want_data) begin
        $display("  symbol indices that differ:%s", differing_symbols(want_data, llr_data));
        $display("  expected data %h", want_data);
        $display("  seen data     %h", llr_data);
      end
    end
    if (mismatches == SHOWN_MISMATCHES) begin
      $display("%s: further mismatches are counted but not shown", run_name);
    end
  endtask

  task automatic compare_line(input int cycle, input logic [EXPECT_BITS-1:0] line);
    if (!line[386]) return;
    if (!reset_has_acted()) begin
      finish_fail($sformatf("%s: cycle %0d is checked before reset has acted", run_name, cycle));
    end
    checked = checked + 1;
    if (line[385]) expected_beats = expected_beats + 1;
    if (llr_valid !== line[385] || llr_sof !== line[384] || llr_data !== line[0 +: LLR_BITS]) begin
      report_mismatch(cycle, line[386:384], line[0 +: LLR_BITS]);
    end
  endtask

  // Replay

  // Play a loaded case from the low phase of the clock, checking every marked cycle.
  // With skip_reset set, the case's reset lines are played with rst_n high, for
  // traffic that follows a release from BIST.
  task automatic replay(input string name, input int lines, input bit measure, input bit skip_reset = 1'b0);
    int window_first;
    int window_last;
    int window_beats;
    real symbols_per_cycle;

    if (measure) begin
      full_rate_window(lines, window_first, window_last);
      if (window_last > lines - 1 - LATENCY) window_last = lines - 1 - LATENCY;
      if (window_last - window_first + 1 < MIN_WINDOW) begin
        finish_fail($sformatf("%s: no stretch of %0d full-rate data beats whose output falls inside the case",
                              name, MIN_WINDOW));
      end
      window_beats = 0;
    end

    $display("%s: replay starts at cycle %0d", name, edges);
    for (int k = 0; k < lines; k++) begin
      drive_line(stim[k]);
      if (skip_reset) rst_n = 1'b1;
      @(posedge clk);
      @(negedge clk);
      compare_line(k, expected[k]);
      if (measure && k >= window_first + LATENCY && k <= window_last + LATENCY && llr_valid) begin
        window_beats++;
      end
      if ((k + 1) % PROGRESS_CYCLES == 0) begin
        $display("%s: cycle %0d of %0d played, %0d checked, %0d differ", name, k + 1, lines, checked, mismatches);
      end
    end
    drive_idle();
    $display("%s: replay done, %0d cycles played, %0d checked, %0d differ", name, lines, checked, mismatches);

    if (measure) begin
      symbols_per_cycle = real'(window_beats * SYMBOLS) / real'(window_last - window_first + 1);
      $display("%s: %0d beats left in the %0d cycles after the full-rate stretch of cycles %0d to %0d",
               name, window_beats, window_last - window_first + 1, window_first, window_last);
      $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
      $display("FIGURE lanes %0d", LANES);
    end
  endtask

  // Test access port

  // Set TMS and TDI after a falling TCK edge and sample TDO at the next rising edge
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_clock(tms, 1'b0, unused);
  endtask

  // Release TAP reset in the low phase of TCK, with TMS for the first rising edge after it
  task automatic tap_release_reset(input logic tms);
    @(negedge tap_tck);
    tap_tms = tms;
    #(TCK_PERIOD / 4.0);
    tap_trst_n = 1'b1;
  endtask

  // Shift bits first to last from Shift-DR or Shift-IR, leaving for Exit1 on the last one
  task automatic tap_shift_bits(input int first, input int last, input logic [63:0] data_in,
                                inout logic [63:0] data_out);
    logic tdo;
    for (int k = first; k <= last; k++) begin
      tap_clock(k == last, data_in[k], tdo);
      data_out[k] = tdo;
    end
  endtask

  // Shift bits, then pass Update back to Run-Test/Idle
  task automatic tap_shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_shift_bits(0, bits - 1, data_in, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Go from Exit1 through Pause and Exit2 back to Shift
  task automatic tap_pause();
    repeat (3) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift in two parts with a pause after bit split-1, then pass Update back to Run-Test/Idle
  task automatic tap_shift_paused(input int bits, input int split, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    data_out = '0;
    tap_shift_bits(0, split - 1, data_in, data_out);
    tap_pause();
    tap_shift_bits(split, bits - 1, data_in, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] seen;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, 64'(code), seen);
    captured = seen[3:0];
  endtask

  task automatic tap_scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(bits, data_in, data_out);
  endtask

  task automatic tap_scan_ir_paused(input logic [3:0] code, input int split, output logic [3:0] captured);
    logic [63:0] seen;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_paused(4, split, 64'(code), seen);
    captured = seen[3:0];
  endtask

  task automatic tap_scan_dr_paused(input int bits, input int split, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_paused(bits, split, data_in, data_out);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] seen;
    tap_scan_dr(32, '0, seen);
    if (seen[31:0] !== IDCODE) begin
      note_problem($sformatf("mismatch in IDCODE %s: read %h, expected %h", when, seen[31:0], IDCODE));
    end else begin
      $display("%s: IDCODE %h read %s at cycle %0d", run_name, seen[31:0], when, edges);
    end
  endtask

  task automatic tap_check_ir_capture(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      note_problem($sformatf("mismatch in Capture-IR: shifted out %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // Keep the TAP in Test-Logic-Reset for a plain replay
  task automatic tap_park();
    repeat (2) @(negedge tap_tck);
    tap_release_reset(1'b1);
  endtask

  task automatic tap_sequence(input int first_traffic, input int last_traffic);
    logic [7:0] pattern;
    logic [7:0] shifted;
    logic [63:0] seen;
    logic [3:0] captured;
    logic tdo;
    int pulse_edge;

    // Read IDCODE in the first TCK cycles after TAP reset
    repeat (2) @(negedge tap_tck);
    tap_release_reset(1'b0);
    tap_check_idcode("after TAP reset");

    // Select BYPASS and check it as a one-bit delay, staying in Shift-DR
    tap_check_ir_capture(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    pattern = 8'hB3;
    for (int k = 0; k < 8; k++) begin
      tap_clock(1'b0, pattern[k], tdo);
      shifted[k] = tdo;
    end
    if (shifted !== {pattern[6:0], 1'b0}) begin
      note_problem($sformatf("mismatch in BYPASS: shifted out %h for %h, expected %h",
                             shifted, pattern, {pattern[6:0], 1'b0}));
    end else begin
      $display("%s: BYPASS delays TDI by one bit", run_name);
    end

    // Wait in Shift-DR until traffic is in flight
    while (edges < first_traffic + 2 * LATENCY) begin
      tap_clock(1'b0, 1'b1, tdo);
    end

    // Pulse TAP reset alone, then read IDCODE at once
    @(negedge tap_tck);
    #(TCK_PERIOD / 8.0);
    tap_trst_n = 1'b0;
    pulse_edge = edges;
    @(negedge tap_tck);
    tap_tms = 1'b0;
    #(TCK_PERIOD / 4.0);
    tap_trst_n = 1'b1;
    $display("%s: TAP reset pulsed at cycle %0d, traffic runs from cycle %0d to %0d",
             run_name, pulse_edge, first_traffic, last_traffic);
    if (pulse_edge < first_traffic || pulse_edge > last_traffic) begin
      note_problem($sformatf("TAP reset at cycle %0d is not inside the traffic of cycles %0d to %0d",
                             pulse_edge, first_traffic, last_traffic));
    end
    tap_check_idcode("after a TAP reset in traffic");

    // Reach Test-Logic-Reset with TMS alone and read IDCODE again
    tap_check_ir_capture(IR_BYPASS);
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_check_idcode("after five TCK cycles with TMS high");

    // Select BYPASS, then load IDCODE again with a pause in Pause-IR
    tap_check_ir_capture(IR_BYPASS);
    tap_scan_ir_paused(IR_IDCODE, 2, captured);
    if (captured !== IR_CAPTURE) begin
      note_problem($sformatf("mismatch in Capture-IR through Pause-IR: shifted out %b, expected %b",
                             captured, IR_CAPTURE));
    end

    // Read IDCODE in two parts with a pause in Pause-DR
    tap_scan_dr_paused(32, 13, 64'hFFFF_FFFF, seen);
    if (seen[31:0] !== IDCODE) begin
      note_problem($sformatf("mismatch in IDCODE read through Pause-DR: read %h, expected %h",
                             seen[31:0], IDCODE));
    end else begin
      $display("%s: IDCODE %h read through Pause-IR and Pause-DR at cycle %0d", run_name, seen[31:0], edges);
    end
    $display("%s: TAP sequence done at cycle %0d", run_name, edges);
  endtask

  task automatic run_tap();
    int lines;
    int first_traffic;
    int last_traffic;
    load_case("tap", lines);
    traffic_span(lines, first_traffic, last_traffic);
    watchdog_edges = lines + int'(TAP_SEQUENCE_TCKS * TCK_PERIOD / period_ns) + WATCHDOG_MARGIN;
    fork
      replay("tap", lines, 1'b0);
      tap_sequence(first_traffic, last_traffic);
    join
    tap_update_cases();
  endtask

  // TAP updates with TCK stopped

  // Stop TCK after the rising edge just taken, returning at its last falling edge
  task automatic tap_stop();
    tck_stopped = 1'b1;
    @(negedge tap_tck);
  endtask

  // Restart TCK, with TMS set for its first rising edge
  task automatic tap_restart(input logic tms);
    tap_tms = tms;
    tck_stopped = 1'b0;
    @(posedge tap_tck);
  endtask

  // Scan a data register from Run-Test/Idle, ending in Update-DR
  task automatic tap_scan_dr_to_update(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    tap_shift_bits(0, bits - 1, data_in, data_out);
    tap_move(1'b1);
  endtask

  // Scan the MBIST register with enable set until done reads 1
  task automatic bist_run_to_done(input string label, output logic [63:0] seen);
    int polls = 0;
    do begin
      tap_scan_dr(MBIST_BITS, 64'd1, seen);
      polls++;
    end while (!seen[0] && polls < BIST_POLLS);
    if (!seen[0]) begin
      finish_fail($sformatf("%s: case %s, BIST not done after %0d reads (cycle %0d)", run_name, label, polls, edges));
    end
    $display("%s: case %s, BIST done at cycle %0d", run_name, label, edges);
  endtask

  // Replay the loaded case as traffic after a release from BIST, counting its LLR beats.
  // The replay starts a few cycles after the falling TCK edge, so that a case
  // whose first frame start is at least 17 lines in keeps clear of edge b+19.
  task automatic replay_after_release(input string label, input string name, input int lines);
    int beats_before;
    repeat (RELEASE_MARGIN) @(negedge clk);
    beats_before = llr_beats;
    replay(name, lines, 1'b0, 1'b1);
    if (llr_beats == beats_before) begin
      note_problem($sformatf("case %s, no LLR beat in %0d cycles of traffic", label, lines));
    end else begin
      $display("%s: case %s, %0d LLR beats in %0d cycles of traffic", run_name, label, llr_beats - beats_before,
               lines);
    end
  endtask

  function automatic int case_failures();
    return problems + mismatches;
  endfunction

  // Print the outcome of one case
  task automatic case_result(input string label, input int failures_before, input string summary);
    if (case_failures() == failures_before) begin
      $display("%s: case %s passed, %s", run_name, label, summary);
    end else begin
      $display("%s: case %s FAILED, %0d checks failed", run_name, label, case_failures() - failures_before);
    end
  endtask

  function automatic int tck_edges(input int tcks);
    return int'(tcks * TCK_PERIOD / period_ns);
  endfunction

  // Write enable 1 with TCK stopped in Update-DR, then send traffic
  task automatic tap_case_enable_stopped();
    logic [63:0] seen;
    int failures;
    int beats_before;
    failures = case_failures();
    watchdog_edges = edges + tck_edges(CASE_TCKS) + STOPPED_QUIET_BEATS + WATCHDOG_MARGIN;

    tap_check_ir_capture(IR_MBIST);
    tap_scan_dr_to_update(MBIST_BITS, 64'd1, seen);
    tap_stop();
    $display("%s: case a, enable 1 written, TCK stopped low in Update-DR at cycle %0d", run_name, edges);

    // Check that no beat of a frame sent 100 cycles later comes out
    repeat (STOPPED_TRAFFIC_DELAY) @(negedge clk);
    $display("%s: case a, traffic from cycle %0d", run_name, edges);
    quiet_outputs = 1'b1;
    beats_before = llr_beats;
    send_beats(STOPPED_QUIET_BEATS);
    repeat (LATENCY + 2) @(negedge clk);
    quiet_outputs = 1'b0;
    if (llr_beats != beats_before) begin
      note_problem($sformatf("case a, %0d LLR beats came out with BIST enabled", llr_beats - beats_before));
    end

    // Restart TCK and read done at once
    tap_restart(1'b0);
    tap_scan_dr(MBIST_BITS, 64'd1, seen);
    if (seen[0] !== 1'b1) begin
      note_problem($sformatf("case a, MBIST register reads %h at cycle %0d, BIST did not run while TCK was stopped",
                             seen[MBIST_BITS-1:0], edges));
    end
    case_result("a", failures, $sformatf("no LLR beat in %0d cycles from the first of %0d beats, BIST done at the first read",
                                         STOPPED_QUIET_BEATS + LATENCY + 2, STOPPED_QUIET_BEATS));
  endtask

  // Write enable 0 with TCK stopped in Update-DR, then check traffic against the model
  task automatic tap_case_disable_stopped(input string name, input int lines);
    logic [63:0] seen;
    int failures;
    failures = case_failures();
    watchdog_edges = edges + tck_edges(CASE_TCKS) + lines + WATCHDOG_MARGIN;

    bist_run_to_done("b", seen);
    tap_scan_dr_to_update(MBIST_BITS, 64'd0, seen);
    tap_stop();
    $display("%s: case b, enable 0 written, TCK stopped low in Update-DR at cycle %0d", run_name, edges);
    replay_after_release("b", name, lines);
    tap_restart(1'b0);
    case_result("b", failures, "LLR beats after the release match the model");
  endtask

  // Write enable 0 and capture the MBIST register straight after Update-DR
  task automatic tap_case_read_after_disable();
    logic [63:0] seen;
    int failures;
    failures = case_failures();
    watchdog_edges = edges + tck_edges(CASE_TCKS) + WATCHDOG_MARGIN;

    traffic_running = 1'b1;
    fork
      send_beats_while_running();
      begin
        bist_run_to_done("c", seen);
        tap_scan_dr_to_update(MBIST_BITS, 64'd0, seen);

        // Leave Update-DR with TMS high for Select-DR, Capture-DR and Shift-DR
        tap_scan_dr(MBIST_BITS, 64'd0, seen);
        traffic_running = 1'b0;
      end
    join
    if (seen[MBIST_BITS-1:0] !== '0) begin
      note_problem($sformatf("case c, MBIST register reads %h straight after enable 0, expected 0",
                             seen[MBIST_BITS-1:0]));
    end
    case_result("c", failures, "done reads 0 in the scan that follows Update-DR");
  endtask

  // Reach Test-Logic-Reset with TMS high while BIST is done, stop TCK, then check traffic
  task automatic tap_case_reset_by_tms(input string label, input bit from_shift, input string name, input int lines);
    logic [63:0] seen;
    string route;
    int failures;
    failures = case_failures();
    watchdog_edges = edges + tck_edges(CASE_TCKS) + lines + WATCHDOG_MARGIN;

    tap_check_ir_capture(IR_MBIST);
    bist_run_to_done(label, seen);

    // Five edges from Shift-DR under BYPASS, or three from Run-Test/Idle
    if (from_shift) begin
      route = "five TMS-high edges from Shift-DR";
      tap_check_ir_capture(IR_BYPASS);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      repeat (5) tap_move(1'b1);
    end else begin
      route = "three TMS-high edges from Run-Test/Idle";
      repeat (3) tap_move(1'b1);
    end
    tap_stop();
    $display("%s: case %s, TCK stopped low in Test-Logic-Reset at cycle %0d", run_name, label, edges);
    replay_after_release(label, name, lines);

    tap_restart(1'b0);
    tap_check_idcode($sformatf("in case %s after Test-Logic-Reset", label));
    case_result(label, failures, {"BIST disabled by ", route, ", LLR beats match the model"});
  endtask

  // Run the cases in order, each leaving the TAP in Run-Test/Idle
  task automatic tap_update_cases();
    int lines;
    load_case("workload", lines);
    tap_case_enable_stopped();
    tap_case_disable_stopped("workload", lines);
    tap_case_read_after_disable();
    tap_case_reset_by_tms("d1", 1'b1, "workload", lines);
    tap_case_reset_by_tms("d2", 1'b0, "workload", lines);
  endtask

  // Memory BIST

  // Run BIST through the TAP and check its fail bits, leaving the datapath
  // released and its outputs checked quiet
  task automatic bist_session(input logic [SRAMS-1:0] want_fail, input int replay_lines);
    logic [63:0] seen;
    logic [MBIST_BITS-1:0] done_status;
    int polls;
    int disable_edge;

    watchdog_edges = int'((BIST_POLLS + BIST_HOLD_READS + 8) * 30 * TCK_PERIOD / period_ns) + replay_lines
                     + WATCHDOG_MARGIN;

    // Reset the core and keep the outputs quiet
    drive_idle();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    quiet_outputs = 1'b1;

    // Select MBIST and start every engine
    tap_release_reset(1'b0);
    tap_check_ir_capture(IR_MBIST);
    tap_scan_dr(MBIST_BITS, 64'd1, seen);
    if (seen[MBIST_BITS-1:0] !== '0) begin
      note_problem($sformatf("mismatch in MBIST register before start: read %h, expected 0", seen[MBIST_BITS-1:0]));
    end
    $display("%s: BIST started at cycle %0d", run_name, edges);

    // Poll until done, keeping enable set
    polls = 0;
    do begin
      tap_scan_dr(MBIST_BITS, 64'd1, seen);
      polls++;
      if (!seen[0] && seen[MBIST_BITS-1:1] !== '0) begin
        note_problem($sformatf("mismatch in MBIST register while running: read %h, fail bits must be 0 until done",
                               seen[MBIST_BITS-1:0]));
      end
    end while (!seen[0] && polls < BIST_POLLS);
    if (!seen[0]) begin
      finish_fail($sformatf("%s: BIST not done after %0d reads (cycle %0d)", run_name, polls, edges));
    end
    if (seen[MBIST_BITS-1:1] !== {want_fail, |want_fail}) begin
      note_problem($sformatf("BIST result wrong: MBIST register %h, fail %b, SRAM bits %b, expected SRAM bits %b",
                             seen[MBIST_BITS-1:0], seen[1], seen[MBIST_BITS-1:2], want_fail));
    end else if (want_fail != '0) begin
      $display("%s: BIST done after %0d reads at cycle %0d, SRAM fail bits %b as planted", run_name, polls, edges,
               want_fail);
    end else begin
      $display("%s: BIST done after %0d reads at cycle %0d, all %0d SRAMs pass", run_name, polls, edges, SRAMS);
    end

    // Keep enable set and check that done and fail hold long after the engines finish
    done_status = seen[MBIST_BITS-1:0];
    for (int k = 0; k < BIST_HOLD_READS; k++) begin
      tap_scan_dr(MBIST_BITS, 64'd1, seen);
      if (seen[MBIST_BITS-1:0] !== done_status) begin
        note_problem($sformatf("mismatch in MBIST register at cycle %0d with enable still set: read %h, expected %h",
                               edges, seen[MBIST_BITS-1:0], done_status));
      end
    end
    $display("%s: MBIST register read %0d more times with enable set, up to cycle %0d", run_name,
             BIST_HOLD_READS, edges);

    // Disable BIST and check that done and fail clear
    tap_scan_dr(MBIST_BITS, 64'd0, seen);
    disable_edge = edges;
    repeat (8) tap_move(1'b0);
    tap_scan_dr(MBIST_BITS, 64'd0, seen);
    if (seen[MBIST_BITS-1:0] !== '0) begin
      note_problem($sformatf("mismatch in MBIST register after disable: read %h, expected 0", seen[MBIST_BITS-1:0]));
    end

    // Wait for the datapath to leave BIST
    while (edges < disable_edge + BIST_SETTLE) begin
      @(negedge clk);
    end
    @(negedge clk);
    quiet_outputs = 1'b0;
    $display("%s: BIST disabled at cycle %0d, %0d quiet cycles checked", run_name, disable_edge, checked);
  endtask

  task automatic run_bist();
    int lines;
    load_case("after_bist", lines);
    bist_session('0, lines);
    watchdog_edges = edges + lines + WATCHDOG_MARGIN;
    replay("after_bist", lines, 1'b0);
  endtask

  // BIST over SRAMs with stuck cells planted by the SRAM model. The replay
  // is left out, since the planted cells would corrupt the stored beats.
  task automatic run_bist_faults();
    logic [SRAMS-1:0] want_fail;
    if (!$value$plusargs("expect_fail=%h", want_fail) || want_fail == '0) begin
      finish_fail($sformatf("%s: give the SRAMs that must fail as +expect_fail=HEX", run_name));
    end
    bist_session(want_fail, 0);
  endtask

  // Scan shift and capture

  // Input changes while the phases run
  typedef enum {INPUTS_HELD, INPUTS_EACH_PERIOD, INPUTS_EACH_PHASE} input_change_t;

  // Clock one shift phase at its offset, rising once every spacing
  task automatic pulse_phase(input int phase, input int periods, input real spacing);
    #(SCAN_PHASE_STEP * phase);
    repeat (periods) begin
      shift_phase[phase] = 1'b1;
      #(SCAN_PHASE_HIGH);
      shift_phase[phase] = 1'b0;
      #(spacing - SCAN_PHASE_HIGH);
    end
  endtask

  // Change the inputs 0.25 ns into each period, clear of every phase edge
  task automatic randomize_each_period(input int periods);
    repeat (periods) begin
      #(SCAN_INPUT_DELAY);
      drive_random_inputs();
      #(SCAN_PERIOD - SCAN_INPUT_DELAY);
    end
  endtask

  // Change the inputs 0.25 ns after every phase rises
  // The five phases split the period evenly, so one step per phase covers it.
  task automatic randomize_each_phase(input int periods);
    repeat (5 * periods) begin
      #(SCAN_INPUT_DELAY);
      drive_random_inputs();
      #(SCAN_PHASE_STEP - SCAN_INPUT_DELAY);
    end
  endtask

  // Clock the five shift phases in order, returning once all are low again
  task automatic pulse_phases(input int periods, input input_change_t inputs, input real spacing = SCAN_PERIOD);
    fork
      pulse_phase(0, periods, spacing);
      pulse_phase(1, periods, spacing);
      pulse_phase(2, periods, spacing);
      pulse_phase(3, periods, spacing);
      pulse_phase(4, periods, spacing);
      case (inputs)
        INPUTS_EACH_PERIOD: randomize_each_period(periods);
        INPUTS_EACH_PHASE: randomize_each_phase(periods);
        default: ;
      endcase
    join
  endtask

  // Drive a configuration packet of eight random writes, some to no register
  task automatic drive_config_packet();
    drive_idle();
    in_valid = 1'b1;
    in_cfg = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      in_symbol[32*slot +: 32] = {1'($urandom), 3'b000, 4'($urandom_range(0, 3)), 8'h00, 16'($urandom)};
    end
  endtask

  // Send data beats in short frames with a configuration packet now and then
  task automatic send_frames_and_packets(input int cycles);
    int packets = 0;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k % SCAN_PACKET_SPACING == SCAN_PACKET_SPACING - 1) begin
        drive_config_packet();
        packets++;
      end else begin
        drive_beat(k % SCAN_FRAME_BEATS == 0);
      end
    end
    @(negedge clk);
    drive_idle();
    $display("%s: %0d cycles of traffic sent, %0d of them configuration packets", run_name, cycles, packets);
  endtask

  // Load the replayed case, seed the random inputs and reset the core
  task automatic scan_prepare(output int lines, output int unsigned seed);
    load_case("scale", lines);
    watchdog_edges = SCAN_TRAFFIC_BEATS + lines + 4 * WATCHDOG_MARGIN;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SCAN_SEED;
    end
    void'($urandom(seed));
    fork
      tap_park();
    join_none

    // Reset the core and send traffic from well after edge r+17
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_WAIT + 8) @(negedge clk);
    $display("%s: traffic from cycle %0d", run_name, edges);
  endtask

  // Stop clk low with beats in flight and enter scan mode, one step between changes
  task automatic scan_enter(input logic [4:0] enables, input real step);
    clock_stopped = 1'b1;
    #(step);
    scan_mode = 1'b1;
    #(step);
    scan_enable = enables;
    #(step);
  endtask

  // Capture once on every phase, then leave scan mode and replay a case from its own core reset
  task automatic scan_capture_and_replay(input string label, input int lines, input int failures,
                                         input string summary);
    #(SCAN_PERIOD);
    scan_enable = '0;
    #(SCAN_PERIOD);
    pulse_phases(1, INPUTS_HELD);
    #(SCAN_PERIOD);
    scan_mode = 1'b0;
    drive_idle();
    drive_scan_in(1'b0);
    #(SCAN_PERIOD);
    $display("%s: shift and capture done at %0.1f ns, clk restarts", run_name, $realtime);

    clock_stopped = 1'b0;
    replay("scale", lines, 1'b0);
    case_result(label, failures, summary);
  endtask

  // Reset the core again and wait past edge r+17 before the next case
  task automatic scan_restart(input int lines);
    watchdog_edges = edges + SCAN_TRAFFIC_BEATS + lines + 4 * WATCHDOG_MARGIN;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_WAIT + 8) @(negedge clk);
    $display("%s: core reset, traffic from cycle %0d", run_name, edges);
  endtask

  // Shift every domain with random inputs, then capture and check traffic after a core reset
  task automatic scan_case_shift(input int lines, input int unsigned seed);
    int failures;

    send_beats(SCAN_TRAFFIC_BEATS);
    failures = case_failures();

    // Enter shift with every scan enable high
    scan_enter('1, SCAN_PERIOD);
    $display("%s: clk stopped at cycle %0d, shifting %0d periods with seed %0d", run_name, edges,
             SCAN_SHIFT_PERIODS, seed);
    pulse_phases(SCAN_SHIFT_PERIODS, INPUTS_EACH_PERIOD);

    scan_capture_and_replay("e", lines, failures, "LLR beats after shift, capture and a core reset match the model");
  endtask

  // Shift the top alone, then capture and check traffic after a core reset
  // With their own enables low, the partitions' root gates follow the top's
  // gate enables, so the partitions take functional edges during the shift.
  task automatic scan_case_top_only(input int lines);
    int failures;

    send_frames_and_packets(SCAN_TRAFFIC_BEATS);
    failures = case_failures();

    // Shift with scan_en_top alone high
    scan_enter(5'b00001, SCAN_ENTRY_STEP);
    $display("%s: clk stopped at cycle %0d, shifting the top alone for %0d periods", run_name, edges,
             SCAN_SHIFT_PERIODS);
    pulse_phases(SCAN_SHIFT_PERIODS, INPUTS_EACH_PHASE);
    $display("%s: shift done at %0.1f ns", run_name, $realtime);

    scan_capture_and_replay("f", lines, failures, "LLR beats after a shift of the top alone match the model");
  endtask

  // Capture repeatedly before any shift, then shift every domain, capture and
  // check traffic after a core reset
  task automatic scan_case_capture_first(input int lines);
    int failures;
    int captures;

    if (!$value$plusargs("captures=%d", captures)) begin
      captures = SCAN_CAPTURES;
    end
    send_frames_and_packets(SCAN_TRAFFIC_BEATS);
    failures = case_failures();

    // Capture with every scan enable low
    scan_enter('0, SCAN_ENTRY_STEP);
    $display("%s: clk stopped at cycle %0d, %0d captures %0.1f ns apart", run_name, edges,
             captures, SCAN_CAPTURE_SPACING);
    pulse_phases(captures, INPUTS_HELD, SCAN_CAPTURE_SPACING);
    $display("%s: captures done at %0.1f ns", run_name, $realtime);

    // Shift every domain
    scan_enable = '1;
    #(SCAN_ENTRY_STEP);
    $display("%s: shifting %0d periods", run_name, SCAN_SHIFT_PERIODS);
    pulse_phases(SCAN_SHIFT_PERIODS, INPUTS_EACH_PHASE);
    $display("%s: shift done at %0.1f ns", run_name, $realtime);

    scan_capture_and_replay("g", lines, failures, "LLR beats after captures before the first shift match the model");
  endtask

  // Three scan sessions, each followed by a core reset and a checked replay
  task automatic run_scan();
    int lines;
    int unsigned seed;

    scan_prepare(lines, seed);
    scan_case_shift(lines, seed);
    scan_restart(lines);
    scan_case_top_only(lines);
    scan_restart(lines);
    scan_case_capture_first(lines);
  endtask

  // Plain replay of a case

  task automatic run_replay(input string name);
    int lines;
    load_case(name, lines);
    watchdog_edges = lines + WATCHDOG_MARGIN;
    fork
      tap_park();
    join_none
    replay(name, lines, name == "workload");
  endtask

  initial begin
    rst_n = 1'b0;
    drive_idle();
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_mode = 1'b0;
    scan_enable = '0;
    shift_phase = '0;
    drive_scan_in(1'b0);

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
      finish_fail("no run named, give +test=NAME");
    end
    $display("%s: core clock %0.3f ns, TCK %0.1f ns", run_name, period_ns, TCK_PERIOD);

    case (run_name)
      "tap": run_tap();
      "bist": run_bist();
      "bist_faults": run_bist_faults();
      "scan": run_scan();
      default: run_replay(run_name);
    endcase

    $display("FIGURE cycles %0d", edges);
    if (checked == 0) begin
      finish_fail($sformatf("%s: no cycle was checked", run_name));
    end
    if (cases_loaded != 0 && expected_beats == 0) begin
      finish_fail($sformatf("%s: the case expects no LLR beat", run_name));
    end
    if (mismatches != 0 || problems != 0) begin
      finish_fail($sformatf("%s: %0d of %0d checked cycles mismatch, %0d TAP or BIST checks went wrong",
                            run_name, mismatches, checked, problems));
    end
    $display("%s: %0d cycles checked, %0d LLR beats, no mismatch", run_name, checked, expected_beats);
    $display("BENCH PASS");
    $finish;
  end

endmodule
