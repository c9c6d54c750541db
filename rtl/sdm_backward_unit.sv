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

  // First cycle of the step, and whether the state comes in from outside
  input  logic                               start,
  input  logic [HYPOTHESES*PATH_BITS-1:0]    start_state,
  input  logic [PATH_BITS-1:0]               start_top,

  // Second cycle of the step
  input  logic                               update,

  // Beta of step n+1 during the first cycle, and the unit's own state
  output logic [HYPOTHESES*PATH_BITS-1:0]    beta_in,
  output logic [PATH_BITS-1:0]               top_in,
  output logic [HYPOTHESES*PATH_BITS-1:0]    beta,
  output logic [PATH_BITS-1:0]               top
);

  logic [HYPOTHESES*GAMMA_BITS-1:0]   gamma_q;
  logic [PENALTY_BITS-1:0]            penalty_q;
  logic [HYPOTHESES*PATH_BITS-1:0]    next_beta;
  logic [PATH_BITS-1:0]               next_top;

  // Register the step inputs with the penalty of their bank
  always_ff @(posedge clk) begin
    if (load) begin
      gamma_q <= gamma;
      penalty_q <= bank ? penalty_bank1 : penalty_bank0;
    end
  end

  // Take the state handed in at the first step of each group of eight
  assign beta_in = start ? start_state : beta;
  assign top_in = start ? start_top : top;

  sdm_acs #(
    .PATH_BITS (PATH_BITS)
  ) u_acs (
    .clk        (clk),
    .state      (beta_in),
    .gamma      (gamma_q),
    .penalty    (penalty_q),
    .next_state (next_beta),
    .next_top   (next_top)
  );

  always_ff @(posedge clk) begin
    if (update) begin
      beta <= next_beta;
      top <= next_top;
    end
  end

endmodule
