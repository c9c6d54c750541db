// IEEE 1149.1 test access port

module sdm_tap
  import sdm_pkg::*;
(
  input  logic                     tap_tck,
  input  logic                     tap_trst_n,
  input  logic                     tap_tms,
  input  logic                     tap_tdi,
  output logic                     tap_tdo,

  // MBIST data register
  input  logic [MBIST_DR_BITS-1:0] mbist_status,
  output logic                     mbist_enable
);

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        select_idcode;
  logic        select_mbist;
  logic        dr_out;

  // Follow TMS through the state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // Update on the falling edge in Update-IR, and reset to IDCODE on the
  // falling edge in Test-Logic-Reset, as IEEE 1149.1 has it
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_mbist = ir == IR_MBIST;

  // Capture and shift the data registers
  always_ff @(posedge tap_tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else begin
        dr_shift <= 32'(mbist_status);
      end
    end else if (state == SHIFT_DR) begin
      bypass <= tap_tdi;
      if (select_idcode) begin
        dr_shift <= {tap_tdi, dr_shift[31:1]};
      end else begin
        dr_shift <= {dr_shift[31:MBIST_DR_BITS], tap_tdi, dr_shift[MBIST_DR_BITS-1:1]};
      end
    end
  end

  // Update the BIST enable on the falling edge in Update-DR, and clear it on
  // the falling edge in Test-Logic-Reset, so that each takes effect with TCK
  // stopped low in that state
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_enable <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_enable <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      mbist_enable <= dr_shift[0];
    end
  end

  // Drive TDO on the falling edge
  assign dr_out = select_idcode || select_mbist ? dr_shift[0] : bypass;

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_out;
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
