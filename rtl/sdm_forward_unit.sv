// Forward recursion

module sdm_forward_unit
  import sdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Step n: gamma of step n-1 and the penalty of step n, in the first cycle
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]   gamma,
  input  logic [PENALTY_BITS-1:0]            penalty,

  // Second cycle of the step, and whether step n held a data beat
  input  logic                               update,
  input  logic                               step_data,

  // Normalized alpha of step n, from the end of the second cycle
  output logic [HYPOTHESES*STATE_BITS-1:0]   alpha
);

  localparam int PATH_BITS = STATE_BITS + 3;

  logic                                  uniform;
  logic [HYPOTHESES*PATH_BITS-1:0]       path;
  logic [PATH_BITS-1:0]                  top;
  logic [HYPOTHESES*PATH_BITS-1:0]       next_path;
  logic [PATH_BITS-1:0]                  next_top;

  sdm_acs #(
    .PATH_BITS (PATH_BITS)
  ) u_acs (
    .clk        (clk),
    .state      (path),
    .gamma      (gamma),
    .penalty    (penalty),
    .next_state (next_path),
    .next_top   (next_top)
  );

  // Hold alpha uniform up to the first step with data after reset, which is
  // what the recursion gives from alpha_0 = 255 over empty steps. The result is
  // forced, not the state preset, because stale steps that drain after a reset
  // may arrive in back-to-back cycles with gamma of no step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uniform <= 1'b1;
    end else if (update && step_data) begin
      uniform <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      path <= uniform ? '0 : next_path;
      top <= uniform ? '0 : next_top;
    end
  end

  sdm_normalize #(
    .PATH_BITS (PATH_BITS)
  ) u_normalize (
    .state      (path),
    .top        (top),
    .normalized (alpha)
  );

endmodule
