// Normalization of a wrapped state

module sdm_normalize
  import sdm_pkg::*;
#(
  parameter int PATH_BITS = STATE_BITS + 3
) (
  input  logic [HYPOTHESES*PATH_BITS-1:0]    state,
  input  logic [PATH_BITS-1:0]               top,
  output logic [HYPOTHESES*STATE_BITS-1:0]   normalized
);

  // Give 255 - (top - value). The result lies in 0 to 255, so the low eight
  // bits of value - top - 1 carry it exactly.
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    assign normalized[h*STATE_BITS +: STATE_BITS] = state[h*PATH_BITS +: STATE_BITS] + ~top[STATE_BITS-1:0];
  end

endmodule
