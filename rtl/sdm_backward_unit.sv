// Backward recursion

module sdm_backward_unit
  import sdm_pkg::*;
#(
  parameter int PATH_BITS = STATE_BITS + 3
) (
  input  logic                               clk,

  // Gamma and bank of step n+1, loaded at the end of the read cycle
  input  logic                               load,
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]   gamma,
  input  logic                               bank,
  input  logic [PENALTY_BITS-1:0]            penalty_bank0,
  input  logic [PENALTY_BITS-1:0]            penalty_bank1,

  // Second cycle of the step, and whether the next state comes in from outside
  input  logic                               update,
  input  logic                               hand_over,
  input  logic [HYPOTHESES*PATH_BITS-1:0]    handed_state,
  input  logic [PATH_BITS-1:0]               handed_top,

  // Beta of step n+1, and the result that the next unit takes over
  output logic [HYPOTHESES*PATH_BITS-1:0]    beta,
  output logic [PATH_BITS-1:0]               top,
  output logic [HYPOTHESES*PATH_BITS-1:0]    next_beta,
  output logic [PATH_BITS-1:0]               next_top
);

  logic [HYPOTHESES*GAMMA_BITS-1:0]   gamma_q;
  logic [PENALTY_BITS-1:0]            penalty_q;

  // Register the step inputs with the penalty of their bank
  always_ff @(posedge clk) begin
    if (load) begin
      gamma_q <= gamma;
      penalty_q <= bank ? penalty_bank1 : penalty_bank0;
    end
  end

  sdm_acs #(
    .PATH_BITS (PATH_BITS)
  ) u_acs (
    .clk        (clk),
    .state      (beta),
    .gamma      (gamma_q),
    .penalty    (penalty_q),
    .next_state (next_beta),
    .next_top   (next_top)
  );

  // Take the state handed in after the last step of each group of eight. The
  // mux sits at the end of the second cycle, which has more room than the first.
  always_ff @(posedge clk) begin
    if (update) begin
      beta <= hand_over ? handed_state : next_beta;
      top <= hand_over ? handed_top : next_top;
    end
  end

endmodule
