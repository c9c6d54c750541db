// Memory BIST bench for the gate netlists

module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 1.0;
  localparam int PROGRESS_CYCLES = 1000;

`ifdef MBIST_TOP
  localparam int SRAMS = 18;
  localparam int MBIST_BITS = 20;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam real TCK_PERIOD = 40.0;
  localparam real TCK_OFFSET = 7.3;
  localparam int POLLS = 16;
  localparam int HOLD_READS = 4;
  localparam int WATCHDOG_CYCLES = 40000;
`else
  localparam int SRAMS = 4;
  localparam int DONE_CYCLES = 4000;
  localparam int HOLD_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 8000;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycles = 0;
  int   problems = 0;
  event never;

  // Core clock
  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycles++;
    if (cycles % PROGRESS_CYCLES == 0) begin
      $display("mbist_netlist_tb: cycle %0d", cycles);
    end
    if (cycles > WATCHDOG_CYCLES) begin
      finish_fail($sformatf("watchdog timed out after %0d cycles", cycles));
    end
  end

  // Stop the calling process too, because the time step still completes after $finish
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    @(never);
  endtask

  task automatic note_problem(input string message);
    problems++;
    $display("mbist_netlist_tb: %s", message);
  endtask

  // Report the fail bits once, in the form that the driver reads
  task automatic report_result(input logic done, input logic [SRAMS-1:0] fail, input int polls);
    $display("MBIST RESULT done %b fail %b polls %0d cycle %0d", done, fail, polls, cycles);
  endtask

`ifdef MBIST_TOP
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b1;
  logic tap_tdo;

  sdm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b0),
    .in_sof       (1'b0),
    .in_cfg       (1'b0),
    .in_symbol    ('0),
    .in_apriori   ('0),
    .llr_valid    (),
    .llr_sof      (),
    .llr_data     (),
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
    .scan_out_top (),
    .scan_in_p0   ('0),
    .scan_in_p1   ('0),
    .scan_in_p2   ('0),
    .scan_in_p3   ('0),
    .scan_out_p0  (),
    .scan_out_p1  (),
    .scan_out_p2  (),
    .scan_out_p3  (),
    .tap_tck      (tap_tck),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_trst_n   (tap_trst_n),
    .tap_tdo      (tap_tdo)
  );

  // TAP clock, offset so that its edges never meet a core edge
  initial begin
    #(TCK_OFFSET);
    forever begin
      tap_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tap_tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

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

  // Shift from Shift-IR or Shift-DR, then pass Update back to Run-Test/Idle
  task automatic tap_shift(input int bits, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    for (int k = 0; k < bits; k++) begin
      tap_clock(k == bits - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] seen;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, 32'(code), seen);
    captured = seen[3:0];
  endtask

  task automatic tap_scan_dr(input logic [MBIST_BITS-1:0] data_in, output logic [MBIST_BITS-1:0] data_out);
    logic [31:0] seen;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(MBIST_BITS, 32'(data_in), seen);
    data_out = seen[MBIST_BITS-1:0];
  endtask

  initial begin
    logic [3:0] captured;
    logic [MBIST_BITS-1:0] seen;
    logic [MBIST_BITS-1:0] done_status;
    int polls;

    // Reset the TAP with a falling edge and the core through its pin
    #0.1;
    tap_trst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Release TAP reset in the low phase of TCK
    @(negedge tap_tck);
    tap_tms = 1'b0;
    #(TCK_PERIOD / 4.0);
    tap_trst_n = 1'b1;

    // Select MBIST
    tap_scan_ir(IR_MBIST, captured);
    if (captured !== IR_CAPTURE) begin
      note_problem($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
    end

    // Start every engine
    tap_scan_dr(MBIST_BITS'(1), seen);
    if (seen !== '0) begin
      note_problem($sformatf("MBIST register read %h before the start, expected 0", seen));
    end
    $display("mbist_netlist_tb: BIST started through the TAP at cycle %0d", cycles);

    // Poll with enable set until done
    polls = 0;
    do begin
      tap_scan_dr(MBIST_BITS'(1), seen);
      polls++;
      $display("mbist_netlist_tb: poll %0d at cycle %0d reads %h", polls, cycles, seen);
      if (!seen[0] && seen[MBIST_BITS-1:1] !== '0) begin
        note_problem($sformatf("MBIST register read %h while running, fail bits must stay 0 until done", seen));
      end
    end while (!seen[0] && polls < POLLS);
    report_result(seen[0], seen[MBIST_BITS-1:2], polls);
    if (!seen[0]) begin
      finish_fail($sformatf("BIST not done after %0d reads", polls));
    end
    if (seen[1] !== |seen[MBIST_BITS-1:2]) begin
      note_problem($sformatf("fail bit %b disagrees with the SRAM bits %b", seen[1], seen[MBIST_BITS-1:2]));
    end
    if (seen[MBIST_BITS-1:1] !== '0) begin
      note_problem($sformatf("BIST reports fail, SRAM bits %b", seen[MBIST_BITS-1:2]));
    end

    // Check that done and fail hold while enable stays set
    done_status = seen;
    for (int k = 0; k < HOLD_READS; k++) begin
      tap_scan_dr(MBIST_BITS'(1), seen);
      if (seen !== done_status) begin
        note_problem($sformatf("MBIST register read %h at cycle %0d with enable set, expected %h", seen, cycles, done_status));
      end
    end
    $display("mbist_netlist_tb: result held over %0d more reads, up to cycle %0d", HOLD_READS, cycles);

    // Disable and check that done and fail clear
    tap_scan_dr('0, seen);
    repeat (8) tap_move(1'b0);
    tap_scan_dr('0, seen);
    if (seen !== '0) begin
      note_problem($sformatf("MBIST register read %h after disable, expected 0", seen));
    end
    $display("mbist_netlist_tb: BIST disabled, register clear at cycle %0d", cycles);
    finish_run();
  end
`else
  logic              bist_enable = 1'b0;
  logic              bist_done;
  logic [SRAMS-1:0]  bist_fail;

  sdm_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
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
    .bist_enable    (bist_enable),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Drive the inputs on the falling edge, away from the sampling edge
  initial begin
    int start;
    logic [SRAMS-1:0] done_fail;

    // Reset the engine, then enable it with the datapath reset held, as the top does
    repeat (16) @(negedge clk);
    bist_enable = 1'b1;
    start = cycles;
    $display("mbist_netlist_tb: BIST enabled at cycle %0d", cycles);

    // The engine's fail bits count only once it is done
    while (bist_done !== 1'b1 && cycles - start < DONE_CYCLES) begin
      @(negedge clk);
    end
    report_result(bist_done, bist_fail, 0);
    if (bist_done !== 1'b1) begin
      finish_fail($sformatf("BIST not done %0d cycles after enable", DONE_CYCLES));
    end
    $display("mbist_netlist_tb: BIST done %0d cycles after enable", cycles - start);
    if (bist_fail !== '0) begin
      note_problem($sformatf("BIST reports fail, SRAM bits %b", bist_fail));
    end

    // Check that done and fail hold while enable stays set
    done_fail = bist_fail;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      if (bist_done !== 1'b1 || bist_fail !== done_fail) begin
        note_problem($sformatf("done %b fail %b at cycle %0d with enable set, expected 1 and %b",
                               bist_done, bist_fail, cycles, done_fail));
      end
    end

    // Disable and check that done and fail clear
    bist_enable = 1'b0;
    repeat (8) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== '0) begin
      note_problem($sformatf("done %b fail %b after disable, expected 0", bist_done, bist_fail));
    end
    $display("mbist_netlist_tb: BIST disabled, done and fail clear at cycle %0d", cycles);
    finish_run();
  end
`endif

  task automatic finish_run();
    if (problems != 0) begin
      finish_fail($sformatf("%0d BIST checks went wrong", problems));
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
