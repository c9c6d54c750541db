// Lane channel scaling

module sdm_lane_scale
  import sdm_pkg::*;
(
  input  logic [7:0]            component,
  input  logic [SCALE_BITS-1:0] scale,
  output logic signed [6:0]     scaled
);

  logic signed [12:0] component_wide;
  logic signed [12:0] product;
  logic signed [8:0]  shifted;

  // Multiply by shifting and adding, and drop the four fraction bits
  assign component_wide = signed'(component);
  assign product = (scale[0] ? component_wide : 13'sd0)
                 + (scale[1] ? component_wide <<< 1 : 13'sd0)
                 + (scale[2] ? component_wide <<< 2 : 13'sd0)
                 + (scale[3] ? component_wide <<< 3 : 13'sd0);
  assign shifted = product[12:4];

  // Saturate to seven bits
  always_comb begin
    if (shifted > 9'sd63) begin
      scaled = 7'sd63;
    end else if (shifted < -9'sd64) begin
      scaled = -7'sd64;
    end else begin
      scaled = shifted[6:0];
    end
  end

endmodule
