// Lane channel scaling

module sdm_lane_scale
  import sdm_pkg::*;
(
  input  logic [7:0]            component,
  input  logic [SCALE_BITS-1:0] scale,
  output logic signed [6:0]     scaled
);

  logic signed [7:0]  component_signed;
  logic signed [4:0]  scale_signed;
  logic signed [12:0] product;
  logic signed [8:0]  shifted;

  // Multiply and drop the four fraction bits
  assign component_signed = component;
  assign scale_signed = {1'b0, scale};
  assign product = component_signed * scale_signed;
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
