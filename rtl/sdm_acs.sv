// Four-state add-compare-select

module sdm_acs
  import sdm_pkg::*;
#(
  parameter int PATH_BITS = STATE_BITS + 3
) (
  input  logic                                 clk,

  // Step inputs, held through the first of the two cycles
  input  logic [HYPOTHESES*PATH_BITS-1:0]      state,
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]     gamma,
  input  logic [PENALTY_BITS-1:0]              penalty,

  // Result in the second cycle, with its largest value
  output logic [HYPOTHESES*PATH_BITS-1:0]      next_state,
  output logic [PATH_BITS-1:0]                 next_top
);

  // The loop runs on metrics that are not normalized and wrap at 11 bits.
  // Normalization never clamps here, since every hypothesis lies within a
  // penalty of 255 of the best, so the users subtract the maximum on the way
  // out. Compared values lie within 765 of each other, so the sign of their
  // difference orders them.
  logic [PENALTY_BITS-1:0]     half_penalty;
  logic [PATH_BITS-1:0]        stay [HYPOTHESES];
  logic [PATH_BITS-1:0]        half [HYPOTHESES];

  // First-cycle register
  logic [PATH_BITS-1:0]        near_best [HYPOTHESES];
  logic [PATH_BITS-1:0]        even_stay_best;
  logic [PATH_BITS-1:0]        odd_stay_best;
  logic [PENALTY_BITS-1:0]     quarter_penalty;

  logic [PATH_BITS-1:0]        even_turn_best;
  logic [PATH_BITS-1:0]        odd_turn_best;

  // Compare two wrapped values
  function automatic logic not_below(input logic [PATH_BITS-1:0] x, input logic [PATH_BITS-1:0] y);
    logic [PATH_BITS-1:0] difference;

    difference = x - y;
    not_below = !difference[PATH_BITS-1];
  endfunction

  // Saturate the penalty of a half turn
  assign half_penalty = penalty[PENALTY_BITS-1] ? '1 : {penalty[PENALTY_BITS-2:0], 1'b0};

  // Add state and gamma, with and without the half-turn penalty
  for (genvar k = 0; k < HYPOTHESES; k++) begin : g_path
    logic [PATH_BITS-1:0] state_k;
    logic [PATH_BITS-1:0] gamma_k;

    assign state_k = state[k*PATH_BITS +: PATH_BITS];
    assign gamma_k = PATH_BITS'(gamma[k*GAMMA_BITS +: GAMMA_BITS]);
    assign stay[k] = state_k + gamma_k;
    assign half[k] = state_k + gamma_k - PATH_BITS'(half_penalty);
  end

  // Compare the staying path with the half turn into each hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_near
    always_ff @(posedge clk) begin
      if (not_below(stay[h], half[(h + 2) % HYPOTHESES])) begin
        near_best[h] <= stay[h];
      end else begin
        near_best[h] <= half[(h + 2) % HYPOTHESES];
      end
    end
  end

  // Pair the staying paths of each parity. A quarter turn into a hypothesis
  // comes from the two of the other parity at one penalty, so the better of
  // them less the penalty is the best quarter turn.
  always_ff @(posedge clk) begin
    even_stay_best <= not_below(stay[0], stay[2]) ? stay[0] : stay[2];
    odd_stay_best <= not_below(stay[1], stay[3]) ? stay[1] : stay[3];
  end

  // Keep the penalty for the second cycle, since the inputs may change
  always_ff @(posedge clk) begin
    quarter_penalty <= penalty;
  end

  // Take the quarter-turn penalty off each parity's best
  assign even_turn_best = odd_stay_best - PATH_BITS'(quarter_penalty);
  assign odd_turn_best = even_stay_best - PATH_BITS'(quarter_penalty);

  // Select each hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_select
    logic [PATH_BITS-1:0] turn_best;

    assign turn_best = h % 2 == 0 ? even_turn_best : odd_turn_best;
    assign next_state[h*PATH_BITS +: PATH_BITS] = not_below(near_best[h], turn_best) ? near_best[h] : turn_best;
  end

  // Keep the largest value, which is the best staying path
  assign next_top = not_below(even_stay_best, odd_stay_best) ? even_stay_best : odd_stay_best;

endmodule
