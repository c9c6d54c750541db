// Lane extrinsic demapper

module sdm_lane_demap
  import sdm_pkg::*;
#(
  parameter int GAP_BITS = 7
) (
  input  logic                           clk,
  input  logic [25:0]                    entry,
  input  logic                           pilot,
  input  logic [HYPOTHESES*GAP_BITS-1:0] gap,
  output logic [2*LLR_BITS-1:0]          llr
);

  localparam logic [GAP_BITS-1:0] COST_LIMIT = '1;

  logic signed [6:0]          x_i;
  logic signed [6:0]          x_q;
  logic signed [5:0]          a0;
  logic signed [5:0]          a1;
  logic signed [5:0]          a0_q [1:3];
  logic signed [5:0]          a1_q [1:3];
  logic                       pilot_q [1:3];
  logic [HYPOTHESES-1:0][7:0] u;
  logic [HYPOTHESES-1:0][7:0] v;
  logic [HYPOTHESES-1:0][6:0] ones0;
  logic [HYPOTHESES-1:0][6:0] ones1;
  logic [HYPOTHESES-1:0]      negative0;
  logic [HYPOTHESES-1:0]      negative1;
  logic [GAP_BITS-1:0]        pair_zero0 [2];
  logic [GAP_BITS-1:0]        pair_one0 [2];
  logic [GAP_BITS-1:0]        pair_zero1 [2];
  logic [GAP_BITS-1:0]        pair_one1 [2];
  logic [GAP_BITS-1:0]        best_zero0;
  logic [GAP_BITS-1:0]        best_one0;
  logic [GAP_BITS-1:0]        best_zero1;
  logic [GAP_BITS-1:0]        best_one1;

  function automatic logic [GAP_BITS-1:0] smaller(input logic [GAP_BITS-1:0] first,
                                                  input logic [GAP_BITS-1:0] second);
    smaller = first < second ? first : second;
  endfunction

  // Add twice the magnitude to the gap, folding the sign bit in as the carry,
  // and saturate
  function automatic logic [GAP_BITS-1:0] cost_of(input logic [GAP_BITS-1:0] gap_h,
                                                  input logic [6:0] ones, input logic negative);
    logic [7:0] upper;
    upper = 8'(gap_h[GAP_BITS-1:1]) + 8'(ones) + 8'(negative);
    if (upper >= 8'(1 << (GAP_BITS - 1))) begin
      cost_of = COST_LIMIT;
    end else begin
      cost_of = {upper[GAP_BITS-2:0], gap_h[0]};
    end
  endfunction

  function automatic logic [LLR_BITS-1:0] llr_of(input logic [GAP_BITS-1:0] zero, input logic [GAP_BITS-1:0] one,
                                                 input logic signed [5:0] apriori);
    logic signed [GAP_BITS:0] extrinsic;
    logic signed [7:0]        value;
    extrinsic = signed'({1'b0, one}) - signed'({1'b0, zero});
    value = 8'(extrinsic >>> 1) - 8'(apriori);
    if (value > 8'sd31) begin
      llr_of = LLR_BITS'(31);
    end else if (value < -8'sd32) begin
      llr_of = LLR_BITS'(-32);
    end else begin
      llr_of = value[LLR_BITS-1:0];
    end
  endfunction

  assign x_i = entry[6:0];
  assign x_q = entry[13:7];
  assign a0 = entry[19:14];
  assign a1 = entry[25:20];

  // Carry the a priori LLRs and the pilot mark
  always_ff @(posedge clk) begin
    a0_q[1] <= a0;
    a1_q[1] <= a1;
    for (int stage = 2; stage <= 3; stage++) begin
      a0_q[stage] <= a0_q[stage-1];
      a1_q[stage] <= a1_q[stage-1];
    end
    pilot_q[1] <= pilot;
    pilot_q[2] <= pilot_q[1];
    pilot_q[3] <= pilot_q[2];
  end

  // Derotate the stored symbol
  sdm_lane_rotate u_rotate (
    .x_i (x_i),
    .x_q (x_q),
    .u   (u),
    .v   (v)
  );

  // Removing the own metric m(h) and marginalizing leaves, for bit 0, a cost of
  // gap(h) + 2|y0(h)| on the bit value that y0(h) argues against and gap(h) on
  // the other, with the bit's a priori LLR taken off at the end (bit 1 alike).
  // One of the two smallest costs is always zero, at the best hypothesis, and
  // a cost of 127 or more saturates the LLR whatever the a priori value, so
  // gaps and costs are clamped at 127 without changing any output.
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    logic signed [7:0] u_h;
    logic signed [7:0] v_h;
    logic signed [8:0] y0;
    logic signed [8:0] y1;

    // Decide both bits and keep the magnitudes as one's complement (stage 1)
    assign u_h = u[h];
    assign v_h = v[h];
    assign y0 = u_h + a0;
    assign y1 = v_h + a1;

    always_ff @(posedge clk) begin
      negative0[h] <= y0[8];
      negative1[h] <= y1[8];
      ones0[h] <= 7'(y0 ^ {9{y0[8]}});
      ones1[h] <= 7'(y1 ^ {9{y1[8]}});
    end
  end

  // Cost each hypothesis and keep the cheaper of each pair (stage 2)
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [GAP_BITS-1:0] zero0 [2];
    logic [GAP_BITS-1:0] one0 [2];
    logic [GAP_BITS-1:0] zero1 [2];
    logic [GAP_BITS-1:0] one1 [2];

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int H = 2 * pair + side;
      logic [GAP_BITS-1:0] gap_h;
      logic [GAP_BITS-1:0] cost0;
      logic [GAP_BITS-1:0] cost1;

      assign gap_h = gap[H*GAP_BITS +: GAP_BITS];
      assign cost0 = cost_of(gap_h, ones0[H], negative0[H]);
      assign cost1 = cost_of(gap_h, ones1[H], negative1[H]);

      assign zero0[side] = negative0[H] ? cost0 : gap_h;
      assign one0[side] = negative0[H] ? gap_h : cost0;
      assign zero1[side] = negative1[H] ? cost1 : gap_h;
      assign one1[side] = negative1[H] ? gap_h : cost1;
    end

    always_ff @(posedge clk) begin
      pair_zero0[pair] <= smaller(zero0[0], zero0[1]);
      pair_one0[pair] <= smaller(one0[0], one0[1]);
      pair_zero1[pair] <= smaller(zero1[0], zero1[1]);
      pair_one1[pair] <= smaller(one1[0], one1[1]);
    end
  end

  // Keep the cheapest hypothesis (stage 3)
  always_ff @(posedge clk) begin
    best_zero0 <= smaller(pair_zero0[0], pair_zero0[1]);
    best_one0 <= smaller(pair_one0[0], pair_one0[1]);
    best_zero1 <= smaller(pair_zero1[0], pair_zero1[1]);
    best_one1 <= smaller(pair_one1[0], pair_one1[1]);
  end

  // Halve, remove the a priori LLR and saturate, with zero for a pilot (stage 4)
  always_ff @(posedge clk) begin
    if (pilot_q[3]) begin
      llr <= '0;
    end else begin
      llr <= {llr_of(best_zero1, best_one1, a1_q[3]), llr_of(best_zero0, best_one0, a0_q[3])};
    end
  end

endmodule
