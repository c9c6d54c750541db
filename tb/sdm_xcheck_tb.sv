// Oudtshoorn-SDM four-state reset check

module sdm_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 8192;
  localparam int STIM_BITS = 904;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 4;
  localparam int DRAIN_CYCLES = 200;
  localparam int SHOWN_UNKNOWNS = 6;
  localparam real CLK_PERIOD = 1.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real TCK_OFFSET = 7.3;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic in_cfg;
  logic [16*sdm_pkg::SYMBOLS-1:0] in_symbol;
  logic [12*sdm_pkg::SYMBOLS-1:0] in_apriori;
  logic llr_valid;
  logic llr_sof;
  logic [12*sdm_pkg::SYMBOLS-1:0] llr_data;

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

  // Hold scan in functional mode
  assign scan_mode = 1'b0;
  assign scan_en_top = 1'b0;
  assign scan_en_p0 = 1'b0;
  assign scan_en_p1 = 1'b0;
  assign scan_en_p2 = 1'b0;
  assign scan_en_p3 = 1'b0;
  assign scan_clk_top = 1'b0;
  assign scan_clk_p0 = 1'b0;
  assign scan_clk_p1 = 1'b0;
  assign scan_clk_p2 = 1'b0;
  assign scan_clk_p3 = 1'b0;
  assign scan_in_top = '0;
  assign scan_in_p0 = '0;
  assign scan_in_p1 = '0;
  assign scan_in_p2 = '0;
  assign scan_in_p3 = '0;

  // Core clock
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // TAP clock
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

  logic [STIM_BITS-1:0] stim [MAX_LINES];
  int edges = 0;
  int first_reset_edge = -1;
  int unknowns = 0;
  int beats = 0;
  int checked = 0;

  // Count edges and note the first reset
  always @(posedge clk) begin
    if (rst_n === 1'b0 && first_reset_edge < 0) begin
      first_reset_edge = edges;
    end
    edges = edges + 1;
  end

  // Check the settled outputs of every edge from a+4 on
  always @(negedge clk) begin
    if (first_reset_edge >= 0 && edges - 1 >= first_reset_edge + RESET_SETTLE) begin
      checked = checked + 1;
      // Reduce with XOR, because Icarus reports every concatenation as unknown to $isunknown
      if ((^{llr_valid, llr_sof, tap_tdo}) === 1'bx || (llr_valid === 1'b1 && (^llr_data) === 1'bx)) begin
        unknowns = unknowns + 1;
        if (unknowns <= SHOWN_UNKNOWNS) begin
          $display("unknown output after edge %0d: llr_valid %b llr_sof %b tap_tdo %b llr_data %s",
                   edges - 1, llr_valid, llr_sof, tap_tdo, (^llr_data) === 1'bx ? "has X or Z" : "known");
        end
      end
      if (llr_valid === 1'b1) begin
        beats = beats + 1;
      end
    end
  end

  initial begin
    string case_file;
    int burst;
    int lines;

    // Apply both resets with every input known
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_cfg = 1'b0;
    in_symbol = '0;
    in_apriori = '0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;

    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "tests/cases/workload.stim";
    end
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 400;
    end

    // Load the case
    for (int k = 0; k < MAX_LINES; k++) begin
      stim[k] = '0;
    end
    $readmemh(case_file, stim);
    lines = 0;
    while (lines < MAX_LINES && stim[lines][STIM_BITS-1] !== 1'b1) begin
      lines++;
    end
    if (lines == 0 || lines == MAX_LINES) begin
      $display("XCHECK FAIL: no stimulus or no stop line in %s", case_file);
      $finish;
    end
    if (burst > lines) burst = lines;
    $display("xcheck: %0d of %0d cycles of %s", burst, lines, case_file);

    // Release the resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    $display("xcheck: reset released at edge %0d", edges);

    // Play the burst, then let it drain
    for (int k = 0; k < burst; k++) begin
      rst_n = stim[k][899];
      in_valid = stim[k][898];
      in_sof = stim[k][897];
      in_cfg = stim[k][896];
      in_symbol = stim[k][384 +: 16*sdm_pkg::SYMBOLS];
      in_apriori = stim[k][0 +: 12*sdm_pkg::SYMBOLS];
      @(negedge clk);
      if ((k + 1) % 100 == 0) begin
        $display("xcheck: cycle %0d of %0d, %0d LLR beats, %0d unknown", k + 1, burst, beats, unknowns);
      end
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_cfg = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("xcheck: %0d edges checked, %0d LLR beats, %0d with unknown outputs", checked, beats, unknowns);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: control outputs unknown after reset");
    end else if (beats == 0) begin
      $display("XCHECK FAIL: no LLR beat left the block, so the check saw no traffic");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
