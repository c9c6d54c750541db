// Scan shift bench for the gate netlists

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TOP_CHAINS = 15;
  parameter int PART_CHAINS = 8;

`ifdef SCAN_TOP
  localparam int DOMAINS = 5;
  localparam int CHAINS = TOP_CHAINS + 4 * PART_CHAINS;
`else
  localparam int DOMAINS = 1;
  localparam int CHAINS = PART_CHAINS;
`endif

  // Shift phases, 1 ns apart
  localparam real PERIOD = 5.0;
  localparam real PHASE_STEP = 1.0;
  localparam real QUIET = PERIOD;
  localparam real SLACK = 0.001;

  localparam int MAX_CYCLES = 8192;
  localparam int RESET_CYCLES = 8;
  localparam int PROGRESS_CYCLES = 200;
  localparam int SHOWN_FAULTS = 6;

  logic [DOMAINS-1:0] shift_clock = '0;
  logic [DOMAINS-1:0] scan_enable = '0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               rst_n = 1'b0;
  logic               tap_trst_n = 1'b1;

  logic [CHAINS-1:0]  stimulus [MAX_CYCLES];
  logic [CHAINS-1:0]  response [MAX_CYCLES];
  logic [CHAINS-1:0]  domain_bits [DOMAINS];
  string              domain_name [DOMAINS];

  int                 cycles;
  int                 shifted [DOMAINS];
  int                 enable_faults = 0;
  realtime            last_clock_edge [DOMAINS];
  realtime            last_enable_change = -1.0e9;
  event               never;

  // Shift request to the phase processes
  event               shift_start;
  int                 shift_count;
  bit                 shift_record;
  int                 domains_done;

`ifdef SCAN_TOP
  sdm dut (
    .clk          (1'b0),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_sof       (1'b0),
    .in_cfg       (1'b0),
    .in_symbol    ('0),
    .in_apriori   ('0),
    .llr_valid    (),
    .llr_sof      (),
    .llr_data     (),
    .scan_mode    (1'b1),
    .scan_en_top  (scan_enable[0]),
    .scan_en_p0   (scan_enable[1]),
    .scan_en_p1   (scan_enable[2]),
    .scan_en_p2   (scan_enable[3]),
    .scan_en_p3   (scan_enable[4]),
    .scan_clk_top (shift_clock[0]),
    .scan_clk_p0  (shift_clock[1]),
    .scan_clk_p1  (shift_clock[2]),
    .scan_clk_p2  (shift_clock[3]),
    .scan_clk_p3  (shift_clock[4]),
    .scan_in_top  (scan_in[0 +: TOP_CHAINS]),
    .scan_out_top (scan_out[0 +: TOP_CHAINS]),
    .scan_in_p0   (scan_in[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_in_p1   (scan_in[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_in_p2   (scan_in[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_in_p3   (scan_in[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out_p0  (scan_out[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out_p1  (scan_out[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out_p2  (scan_out[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out_p3  (scan_out[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .tap_tck      (1'b0),
    .tap_tms      (1'b1),
    .tap_tdi      (1'b0),
    .tap_trst_n   (tap_trst_n),
    .tap_tdo      ()
  );

  initial begin
    domain_name[0] = "top";
    domain_bits[0] = '0;
    for (int c = 0; c < TOP_CHAINS; c++) begin
      domain_bits[0][c] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      domain_name[p + 1] = $sformatf("p%0d", p);
      domain_bits[p + 1] = '0;
      for (int c = 0; c < PART_CHAINS; c++) begin
        domain_bits[p + 1][TOP_CHAINS + p * PART_CHAINS + c] = 1'b1;
      end
    end
  end
`else
  // The partition's clock port carries its shift phase
  sdm_partition dut (
    .clk            (shift_clock[0]),
    .rst_n          (rst_n),
    .scan_mode      (1'b1),
    .scan_en        (scan_enable[0]),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .beat_index     ('0),
    .beat_valid     (1'b0),
    .beat_bank      (1'b0),
    .beat_pilot     (1'b0),
    .pilot_bits     ('0),
    .beat_symbol    ('0),
    .beat_apriori   ('0),
    .scale_bank0    ('0),
    .scale_bank1    ('0),
    .post_valid     (1'b0),
    .post_step      ('0),
    .post_metric    ('0),
    .partial_index  (),
    .partial_valid  (),
    .partial_bank   (),
    .partial_metric (),
    .llr_index      (),
    .llr_data       (),
    .bist_enable    (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  initial begin
    domain_name[0] = "clk";
    domain_bits[0] = '1;
  end
`endif

  // Every flop of every chain, written by the driver
  `include "scan_chain_probe.svh"

  function automatic string phase_names();
    string names;
    names = domain_name[0];
    for (int d = 1; d < DOMAINS; d++) begin
      names = {names, " ", domain_name[d]};
    end
    return names;
  endfunction

  // Stop the calling process too, because the time step still completes after $finish
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  // Enable monitor
  // An enable may change only after every shift clock has been low for a
  // whole period, and no clock may rise within a period after it.
  task automatic enable_fault(input string message);
    enable_faults++;
    if (enable_faults <= SHOWN_FAULTS) begin
      $display("scan_shift_tb: %s", message);
    end
  endtask

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      last_clock_edge[d] = -1.0e9;
    end
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_monitor
    always @(shift_clock[d]) begin
      last_clock_edge[d] = $realtime;
      if (shift_clock[d] && $realtime - last_enable_change < QUIET - SLACK) begin
        enable_fault($sformatf("shift clock of %s rose at %0.3f ns, %0.3f ns after a scan enable changed",
                               domain_name[d], $realtime, $realtime - last_enable_change));
      end
    end
  end

  always @(scan_enable) begin
    last_enable_change = $realtime;
    for (int d = 0; d < DOMAINS; d++) begin
      if (shift_clock[d] || $realtime - last_clock_edge[d] < QUIET - SLACK) begin
        enable_fault($sformatf("scan enables changed to %b at %0.3f ns while the shift clock of %s ran (last edge %0.3f ns)",
                               scan_enable, $realtime, domain_name[d], last_clock_edge[d]));
      end
    end
  end

  // Shift phases
  // Each domain starts its phase offset after the request, samples its scan
  // outputs in the high half of the period and then presents the next bits.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_phase
    always @(shift_start) begin
      #(d * PHASE_STEP);
      for (int k = 0; k < shift_count; k++) begin
        shift_clock[d] = 1'b1;
        #(PERIOD / 2.0);
        if (shift_record) begin
          response[shifted[d]] = (response[shifted[d]] & ~domain_bits[d]) | (scan_out & domain_bits[d]);
          shifted[d]++;
          if (shifted[d] < cycles) begin
            scan_in = (scan_in & ~domain_bits[d]) | (stimulus[shifted[d]] & domain_bits[d]);
          end
          if (d == 0 && shifted[0] % PROGRESS_CYCLES == 0) begin
            $display("scan_shift_tb: %0d of %0d shift cycles at %0.1f ns", shifted[0], cycles, $realtime);
          end
        end
        shift_clock[d] = 1'b0;
        #(PERIOD / 2.0);
      end
      domains_done++;
    end
  end

  // Run every phase for count periods, then keep the clocks stopped for a period
  task automatic pulse_clocks(input int count, input bit record);
    shift_count = count;
    shift_record = record;
    domains_done = 0;
    ->shift_start;
    wait (domains_done == DOMAINS);
    #(QUIET);
  endtask

  task automatic set_enables(input logic level);
    scan_enable = {DOMAINS{level}};
    #(QUIET);
  endtask

  // Stimulus and response files
  task automatic read_stimulus(input string name);
    int file;
    int found;
    logic [CHAINS-1:0] word;
    file = $fopen(name, "r");
    if (file == 0) begin
      finish_fail($sformatf("cannot open stimulus %s", name));
    end
    cycles = 0;
    while (cycles < MAX_CYCLES) begin
      found = $fscanf(file, "%b\n", word);
      if (found != 1) break;
      stimulus[cycles] = word;
      cycles++;
    end
    $fclose(file);
    if (cycles == 0 || cycles >= MAX_CYCLES) begin
      finish_fail($sformatf("%0d stimulus lines in %s, expected 1 to %0d", cycles, name, MAX_CYCLES - 1));
    end
  endtask

  task automatic write_response(input string name);
    int file;
    file = $fopen(name, "w");
    if (file == 0) begin
      finish_fail($sformatf("cannot write response %s", name));
    end
    for (int k = 0; k < cycles; k++) begin
      $fdisplay(file, "%b", response[k]);
    end
    $fclose(file);
  endtask

  initial begin
    string stimulus_file;
    string response_file;
    string snapshot_file;
    int snapshot_cycles;
    int snapshots;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("snapshots=%s", snapshot_file) || !$value$plusargs("snapshot_cycles=%d", snapshot_cycles)) begin
      finish_fail("give +stimulus=FILE, +response=FILE, +snapshots=FILE and +snapshot_cycles=N");
    end
    read_stimulus(stimulus_file);
    if (snapshot_cycles < 1 || snapshot_cycles >= cycles) begin
      finish_fail($sformatf("+snapshot_cycles=%0d, expected 1 to %0d", snapshot_cycles, cycles - 1));
    end
    snapshots = $fopen(snapshot_file, "w");
    if (snapshots == 0) begin
      finish_fail($sformatf("cannot write snapshots %s", snapshot_file));
    end
    $display("scan_shift_tb: %0d chains, %0d shift cycles on the phases of %s", CHAINS, cycles, phase_names());

    // Reset the TAP, so that BIST stays disabled
    #0.1;
    tap_trst_n = 1'b0;
    #(QUIET);

    // Reset the core through capture cycles with every enable low
    pulse_clocks(RESET_CYCLES, 1'b0);
    rst_n = 1'b1;
    #(QUIET);
    $display("scan_shift_tb: reset through %0d capture cycles, done at %0.1f ns", RESET_CYCLES, $realtime);

    // Raise the enables with the clocks stopped and shift
    for (int d = 0; d < DOMAINS; d++) begin
      shifted[d] = 0;
    end
    scan_in = stimulus[0];
    if ($test$plusargs("enable_while_running")) begin
      $display("scan_shift_tb: raising the scan enables two cycles into the shift, while the clocks run");
      fork
        pulse_clocks(cycles - snapshot_cycles, 1'b1);
        begin
          #(2.0 * PERIOD + 0.5);
          scan_enable = '1;
        end
      join
    end else begin
      set_enables(1'b1);
      $display("scan_shift_tb: scan enables raised with the clocks stopped at %0.1f ns", $realtime);
      pulse_clocks(cycles - snapshot_cycles, 1'b1);
    end

    // Read every flop after each of the last cycles
    for (int s = 0; s < snapshot_cycles; s++) begin
      pulse_clocks(1, 1'b1);
      write_chains(snapshots);
    end
    $fclose(snapshots);
    $display("scan_shift_tb: every flop read after each of the last %0d shift cycles", snapshot_cycles);

    // Stop and lower the enables
    set_enables(1'b0);
    $display("scan_shift_tb: shift done and scan enables lowered at %0.1f ns", $realtime);
    write_response(response_file);
    $display("scan_shift_tb: %0d shift cycles written to %s", cycles, response_file);
    if (enable_faults != 0) begin
      finish_fail($sformatf("%0d scan enable changes while a shift clock ran", enable_faults));
    end
    $display("scan_shift_tb: every scan enable change came with all shift clocks stopped");
    $display("BENCH PASS");
    $finish;
  end

endmodule
