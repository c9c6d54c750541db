// Lane metric per hypothesis

module sdm_lane_metric
  import sdm_pkg::*;
(
  input  logic                       clk,
  input  logic [SYMBOL_BITS-1:0]     symbol,
  input  logic [APRIORI_BITS-1:0]    apriori,
  input  logic [SCALE_BITS-1:0]      scale,
  input  logic                       pilot,
  input  logic [1:0]                 pilot_bits,
  output logic [25:0]                entry,
  output logic [HYPOTHESES-1:0][8:0] metric
);

  logic signed [6:0]          scaled_i;
  logic signed [6:0]          scaled_q;
  logic signed [6:0]          x_i;
  logic signed [6:0]          x_q;
  logic signed [5:0]          a0;
  logic signed [5:0]          a1;
  logic                       pilot_q;
  logic [1:0]                 pilot_bits_q;
  logic [HYPOTHESES-1:0][7:0] u;
  logic [HYPOTHESES-1:0][7:0] v;

  // Scale the symbol on entry
  sdm_lane_scale u_scale_i (
    .component (symbol[7:0]),
    .scale     (scale),
    .scaled    (scaled_i)
  );

  sdm_lane_scale u_scale_q (
    .component (symbol[15:8]),
    .scale     (scale),
    .scaled    (scaled_q)
  );

  always_ff @(posedge clk) begin
    x_i <= scaled_i;
    x_q <= scaled_q;
    a0 <= apriori[5:0];
    a1 <= apriori[11:6];
    pilot_q <= pilot;
    pilot_bits_q <= pilot_bits;
  end

  // Keep the scaled symbol for the demap
  assign entry = {a1, a0, x_q, x_i};

  // Derotate
  sdm_lane_rotate u_rotate (
    .x_i (x_i),
    .x_q (x_q),
    .u   (u),
    .v   (v)
  );

  // Form the metric of each hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    logic signed [7:0] u_h;
    logic signed [7:0] v_h;
    logic signed [8:0] y0;
    logic signed [8:0] y1;
    logic [8:0]        ones0;
    logic [8:0]        ones1;
    logic [8:0]        data_metric;
    logic signed [8:0] pilot_u;
    logic signed [8:0] pilot_v;
    logic signed [8:0] pilot_metric;

    assign u_h = u[h];
    assign v_h = v[h];

    // Add the a priori LLRs
    assign y0 = u_h + a0;
    assign y1 = v_h + a1;

    // Take magnitudes as the one's complement plus the sign bit, which the sum adds
    assign ones0 = y0 ^ {9{y0[8]}};
    assign ones1 = y1 ^ {9{y1[8]}};
    assign data_metric = ones0 + ones1 + 9'(y0[8]) + 9'(y1[8]);

    // Correlate with the known pilot bits
    assign pilot_u = pilot_bits_q[0] ? -u_h : u_h;
    assign pilot_v = pilot_bits_q[1] ? -v_h : v_h;
    assign pilot_metric = pilot_u + pilot_v;

    always_ff @(posedge clk) begin
      metric[h] <= pilot_q ? pilot_metric : data_metric;
    end
  end

endmodule
