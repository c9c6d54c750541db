// Slip hypothesis derotation

module sdm_lane_rotate
  import sdm_pkg::*;
(
  input  logic signed [6:0]          x_i,
  input  logic signed [6:0]          x_q,
  output logic [HYPOTHESES-1:0][7:0] u,
  output logic [HYPOTHESES-1:0][7:0] v
);

  logic signed [7:0] i_wide;
  logic signed [7:0] q_wide;

  // Widen so that the negation of -64 fits
  assign i_wide = x_i;
  assign q_wide = x_q;

  // Rotate back by h x 90 degrees
  assign u[0] = i_wide;
  assign v[0] = q_wide;
  assign u[1] = q_wide;
  assign v[1] = -i_wide;
  assign u[2] = -i_wide;
  assign v[2] = -q_wide;
  assign u[3] = -q_wide;
  assign v[3] = i_wide;

endmodule
