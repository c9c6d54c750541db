// Slip smoother of one polarization

module sdm_smoother
  import sdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               check_enable,

  // Partials of the polarization's two partitions
  input  logic [INDEX_BITS-1:0]              partial_index,
  input  logic                               partial_valid,
  input  logic                               partial_bank,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0] partial_a,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0] partial_b,

  // Slip penalty of each bank
  input  logic [PENALTY_BITS-1:0]            penalty_bank0,
  input  logic [PENALTY_BITS-1:0]            penalty_bank1,

  // Posterior output register
  output logic                               post_valid,
  output logic [STEP_BITS-1:0]               post_step,
  output logic [HYPOTHESES*POST_BITS-1:0]    post_metric,

  // Memory BIST
  input  logic                               bist_sel,
  input  logic                               bist_wr_en,
  input  logic [6:0]                         bist_wr_addr,
  input  logic [63:0]                        bist_wr_data,
  input  logic                               bist_rd_en,
  input  logic [6:0]                         bist_rd_addr,
  output logic [63:0]                        bist_rd_data
);

  localparam int METRIC_BITS = HYPOTHESES * STATE_BITS;
  localparam int SUM_BITS = STATE_BITS + 1;
  localparam int PATH_BITS = STATE_BITS + 3;
  localparam int BUFFER_ENTRIES = 2 * WINDOW_STEPS;
  localparam int ENTRY_BITS = $clog2(BUFFER_ENTRIES);

  // A pass may start once 24 steps have ended, so that its window is step 0
  // or later. Stale odd indices that drain after a reset may add a few.
  localparam int FIRST_PASS_STEPS = WINDOW_STEPS + ACQUISITION_STEPS;

  // In the slot of step m with j = m mod 8, the old unit reads step
  // m - 17 - 2j and the producing unit step m - 33 - 2j
  localparam int OLD_LAG = ACQUISITION_STEPS + 1;
  localparam int PRODUCE_LAG = 2 * ACQUISITION_STEPS + 1;

  // Input register
  logic [INDEX_BITS-1:0]               index_0;
  logic                                valid_0;
  logic                                bank_0;
  logic [HYPOTHESES*PARTIAL_BITS-1:0]  partial_a_0;
  logic [HYPOTHESES*PARTIAL_BITS-1:0]  partial_b_0;
  logic [PENALTY_BITS-1:0]             penalty_bank0_0;
  logic [PENALTY_BITS-1:0]             penalty_bank1_0;

  // Step decode on the odd beat
  logic                                step_end_0;
  logic [STEP_BITS-1:0]                step_0;
  logic [2:0]                          slot_0;
  logic [2:0]                          next_slot_0;
  logic                                window_start_0;
  logic                                window_end_0;
  logic                                prior_valid;
  logic                                prior_bank;
  logic                                step_bank_next;
  logic [4:0]                          steps_seen;
  logic                                ready;

  // Step pipeline
  logic                                step_end_1;
  logic                                step_end_2;
  logic                                step_end_3;
  logic                                window_end_1;
  logic                                window_end_2;
  logic                                window_end_3;
  logic [STEP_BITS-1:0]                step_1;
  logic [2:0]                          slot_1;
  logic                                step_bank_1;
  logic                                step_data_1;
  logic [PENALTY_BITS-1:0]             step_penalty_1;
  logic [ENTRY_BITS-1:0]               acquire_entry_1;
  logic [HYPOTHESES*GAMMA_BITS-1:0]    gamma_2;

  // Passes and the banks of their steps
  logic                                young_valid;
  logic                                old_valid;
  logic                                producer_valid;
  logic [WINDOW_STEPS-1:0]             bank_group [4];
  logic [WINDOW_STEPS-1:0]             producer_banks;

  // Gamma buffer and state store
  logic [HYPOTHESES*GAMMA_BITS-1:0]    buffer_gamma;
  logic                                buffer_bank;
  logic [BUFFER_ENTRIES-1:0]           buffer_banks;
  logic [METRIC_BITS-1:0]              alpha;
  logic [STEP_BITS-1:0]                read_step;
  logic [METRIC_BITS-1:0]              read_alpha;
  logic [HYPOTHESES*GAMMA_BITS-1:0]    read_gamma;

  // Backward units, in wrapped form
  logic [HYPOTHESES*PATH_BITS-1:0]     young_next_beta;
  logic [PATH_BITS-1:0]                young_next_top;
  logic [HYPOTHESES*PATH_BITS-1:0]     old_next_beta;
  logic [PATH_BITS-1:0]                old_next_top;
  logic [HYPOTHESES*PATH_BITS-1:0]     producer_beta;
  logic [PATH_BITS-1:0]                producer_top;

  // Posterior
  logic [SUM_BITS-1:0]                 alpha_gamma [HYPOTHESES];
  logic [METRIC_BITS-1:0]              beta;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_0 <= '0;
      valid_0 <= 1'b0;
    end else begin
      index_0 <= partial_index;
      valid_0 <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_0 <= partial_bank;
    partial_a_0 <= partial_a;
    partial_b_0 <= partial_b;
    penalty_bank0_0 <= penalty_bank0;
    penalty_bank1_0 <= penalty_bank1;
  end

  // Decode the step that an odd index ends
  assign step_end_0 = index_0[0];
  assign step_0 = index_0[INDEX_BITS-1:1];
  assign slot_0 = step_0[2:0];
  assign next_slot_0 = slot_0 + 1'b1;
  assign window_start_0 = step_end_0 && slot_0 == '0;
  assign window_end_0 = step_end_0 && slot_0 == '1;

  // Keep the flags of the previous beat, which is the even beat of the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
    end else begin
      prior_valid <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    prior_bank <= bank_0;
  end

  // Take the bank of the step's last data beat, else keep the previous step's
  always_comb begin
    if (valid_0) begin
      step_bank_next = bank_0;
    end else if (prior_valid) begin
      step_bank_next = prior_bank;
    end else begin
      step_bank_next = step_bank_1;
    end
  end

  // Count steps up to the first pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_seen <= '0;
    end else if (step_end_0 && !ready) begin
      steps_seen <= steps_seen + 1'b1;
    end
  end

  assign ready = steps_seen >= 5'(FIRST_PASS_STEPS);

  // Advance the step pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_end_1 <= 1'b0;
      step_end_2 <= 1'b0;
      step_end_3 <= 1'b0;
      window_end_1 <= 1'b0;
      window_end_2 <= 1'b0;
      window_end_3 <= 1'b0;
      step_bank_1 <= 1'b0;
    end else begin
      step_end_1 <= step_end_0;
      step_end_2 <= step_end_1;
      step_end_3 <= step_end_2;
      window_end_1 <= window_end_0;
      window_end_2 <= window_end_1;
      window_end_3 <= window_end_2;
      if (step_end_0) begin
        step_bank_1 <= step_bank_next;
      end
    end
  end

  // Latch the step's number, data flag and penalty, and the buffer entry of
  // the young unit, which reads step m - 1 - 2j
  always_ff @(posedge clk) begin
    if (step_end_0) begin
      step_1 <= step_0;
      slot_1 <= slot_0;
      step_data_1 <= valid_0 || prior_valid;
      step_penalty_1 <= step_bank_next ? penalty_bank1_0 : penalty_bank0_0;
      acquire_entry_1 <= ENTRY_BITS'(step_0 - 1'b1 - {slot_0, 1'b0});
    end
  end

  // Hand the pass flags down at each window start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_valid <= 1'b0;
      old_valid <= 1'b0;
      producer_valid <= 1'b0;
    end else if (window_start_0) begin
      young_valid <= ready;
      old_valid <= young_valid;
      producer_valid <= old_valid;
    end
  end

  // Keep the banks of the last four groups of eight steps, taken from the
  // buffer before it drops them. The old unit uses the second group, and the
  // producing unit takes the fourth as it starts, because it reads one cycle
  // later than the old unit.
  always_ff @(posedge clk) begin
    if (window_end_0) begin
      bank_group[0] <= buffer_banks[WINDOW_STEPS*(!step_0[3]) +: WINDOW_STEPS];
      bank_group[1] <= bank_group[0];
      bank_group[2] <= bank_group[1];
      bank_group[3] <= bank_group[2];
    end
  end

  always_ff @(posedge clk) begin
    if (window_start_0) begin
      producer_banks <= bank_group[3];
    end
  end

  // Block metric
  sdm_block_metric u_block_metric (
    .clk        (clk),
    .beat_valid (valid_0),
    .partial_a  (partial_a_0),
    .partial_b  (partial_b_0),
    .load       (step_end_1),
    .gamma      (gamma_2)
  );

  // Forward unit
  sdm_forward_unit u_forward (
    .clk       (clk),
    .rst_n     (rst_n),
    .gamma     (gamma_2),
    .penalty   (step_penalty_1),
    .update    (step_end_2),
    .step_data (step_data_1),
    .alpha     (alpha)
  );

  // Gamma buffer
  sdm_gamma_buffer #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_gamma_buffer (
    .clk          (clk),
    .write_enable (step_end_2),
    .write_entry  (step_1[ENTRY_BITS-1:0]),
    .write_gamma  (gamma_2),
    .write_bank   (step_bank_1),
    .read_entry   (acquire_entry_1),
    .read_gamma   (buffer_gamma),
    .read_bank    (buffer_bank),
    .banks        (buffer_banks)
  );

  // Ask for the old unit's word of the next step on an odd index, and for the
  // producing unit's word of this step on an even one
  always_comb begin
    if (step_end_0) begin
      read_step = step_0 - STEP_BITS'(OLD_LAG - 1) - {3'b000, next_slot_0, 1'b0};
    end else begin
      read_step = step_0 - STEP_BITS'(PRODUCE_LAG) - {3'b000, slot_0, 1'b0};
    end
  end

  // State store
  sdm_state_store u_state_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .check_enable   (check_enable),
    .write_request  (step_end_2),
    .write_step     (step_1),
    .write_alpha    (alpha),
    .write_gamma    (gamma_2),
    .read_request   (ready),
    .read_step      (read_step),
    .read_alpha     (read_alpha),
    .read_gamma     (read_gamma),
    .bist_sel       (bist_sel),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_data   (bist_wr_data),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .sram_data      (bist_rd_data)
  );

  // Backward unit acquiring over the first eight steps of a pass, from the
  // buffer. It restarts from a uniform state after the last step of a group.
  sdm_backward_unit #(
    .PATH_BITS (PATH_BITS)
  ) u_backward_young (
    .clk           (clk),
    .load          (step_end_1),
    .gamma         (buffer_gamma),
    .bank          (buffer_bank),
    .penalty_bank0 (penalty_bank0_0),
    .penalty_bank1 (penalty_bank1_0),
    .update        (step_end_3),
    .hand_over     (window_end_3),
    .handed_state  ('0),
    .handed_top    ('0),
    .beta          (),
    .top           (),
    .next_beta     (young_next_beta),
    .next_top      (young_next_top)
  );

  // Backward unit acquiring over the last eight steps, from the state store.
  // Its word arrives one cycle ahead of the producing unit's.
  sdm_backward_unit #(
    .PATH_BITS (PATH_BITS)
  ) u_backward_old (
    .clk           (clk),
    .load          (step_end_0),
    .gamma         (read_gamma),
    .bank          (bank_group[1][~slot_0]),
    .penalty_bank0 (penalty_bank0_0),
    .penalty_bank1 (penalty_bank1_0),
    .update        (step_end_3),
    .hand_over     (window_end_3),
    .handed_state  (young_next_beta),
    .handed_top    (young_next_top),
    .beta          (),
    .top           (),
    .next_beta     (old_next_beta),
    .next_top      (old_next_top)
  );

  // Backward unit producing over the window itself
  sdm_backward_unit #(
    .PATH_BITS (PATH_BITS)
  ) u_backward_producer (
    .clk           (clk),
    .load          (step_end_1),
    .gamma         (read_gamma),
    .bank          (producer_banks[~slot_1]),
    .penalty_bank0 (penalty_bank0_0),
    .penalty_bank1 (penalty_bank1_0),
    .update        (step_end_3),
    .hand_over     (window_end_3),
    .handed_state  (old_next_beta),
    .handed_top    (old_next_top),
    .beta          (producer_beta),
    .top           (producer_top),
    .next_beta     (),
    .next_top      ()
  );

  // Add alpha and gamma of the step read
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_alpha_gamma
    always_ff @(posedge clk) begin
      if (step_end_1) begin
        alpha_gamma[h] <= SUM_BITS'(read_alpha[h*STATE_BITS +: STATE_BITS])
                          + SUM_BITS'(read_gamma[h*GAMMA_BITS +: GAMMA_BITS]);
      end
    end
  end

  // Normalize beta of the step, add it and register the posterior
  sdm_normalize #(
    .PATH_BITS (PATH_BITS)
  ) u_normalize (
    .state      (producer_beta),
    .top        (producer_top),
    .normalized (beta)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= step_end_2 && producer_valid;
    end
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_post
    always_ff @(posedge clk) begin
      if (step_end_2 && producer_valid) begin
        post_metric[h*POST_BITS +: POST_BITS] <= POST_BITS'(alpha_gamma[h])
                                                 + POST_BITS'(beta[h*STATE_BITS +: STATE_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_end_2 && producer_valid) begin
      post_step <= step_1 - STEP_BITS'(PRODUCE_LAG) - {3'b000, slot_1, 1'b0};
    end
  end

endmodule
