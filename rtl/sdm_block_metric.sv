// Block metric of one step

module sdm_block_metric
  import sdm_pkg::*;
(
  input  logic                                 clk,

  // Partials of the beat in the input register
  input  logic                                 beat_valid,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0]   partial_a,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0]   partial_b,

  // Gamma of the step whose sums are registered
  input  logic                                 load,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]     gamma
);

  localparam int PAIR_BITS = PARTIAL_BITS + 1;
  localparam int SUM_BITS = PARTIAL_BITS + 2;
  localparam int PAIRS = HYPOTHESES * (HYPOTHESES - 1) / 2;

  // Hypothesis pairs (low, high) in the order 01, 02, 03, 12, 13, 23
  function automatic int pair_low(input int p);
    pair_low = p < 3 ? 0 : p < 5 ? 1 : 2;
  endfunction

  function automatic int pair_high(input int p);
    pair_high = p < 3 ? p + 1 : p < 5 ? p - 1 : 3;
  endfunction

  logic signed [PARTIAL_BITS-1:0]   beat_a [HYPOTHESES];
  logic signed [PARTIAL_BITS-1:0]   beat_b [HYPOTHESES];
  logic signed [PAIR_BITS-1:0]      prior_pair [HYPOTHESES];
  logic signed [SUM_BITS-1:0]       step_sum [HYPOTHESES];
  logic [PAIRS-1:0]                 low_wins;
  logic [HYPOTHESES-1:0]            is_top;
  logic [SUM_BITS-1:0]              top;

  // Zero the partials of a beat that is not a data beat
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_beat
    assign beat_a[h] = beat_valid ? partial_a[h*PARTIAL_BITS +: PARTIAL_BITS] : '0;
    assign beat_b[h] = beat_valid ? partial_b[h*PARTIAL_BITS +: PARTIAL_BITS] : '0;

    // Keep the previous beat, which is the even beat when an odd one is in
    always_ff @(posedge clk) begin
      prior_pair[h] <= PAIR_BITS'(beat_a[h]) + PAIR_BITS'(beat_b[h]);
    end

    // Add the step
    always_ff @(posedge clk) begin
      step_sum[h] <= SUM_BITS'(prior_pair[h]) + SUM_BITS'(beat_a[h]) + SUM_BITS'(beat_b[h]);
    end
  end

  // Compare every pair of sums at once and mark the largest. Ties go to the
  // lower hypothesis, so exactly one is marked.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign low_wins[p] = step_sum[pair_low(p)] >= step_sum[pair_high(p)];
  end

  always_comb begin
    is_top = '1;
    for (int p = 0; p < PAIRS; p++) begin
      is_top[pair_low(p)] = is_top[pair_low(p)] & low_wins[p];
      is_top[pair_high(p)] = is_top[pair_high(p)] & !low_wins[p];
    end
  end

  // Select the largest sum
  always_comb begin
    top = '0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      top = top | (step_sum[h] & {SUM_BITS{is_top[h]}});
    end
  end

  // Give 255 - min(255, top - S(h)), which is ~distance within range
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_gamma
    logic [SUM_BITS-1:0] distance;

    assign distance = top - step_sum[h];

    always_ff @(posedge clk) begin
      if (load) begin
        gamma[h*GAMMA_BITS +: GAMMA_BITS] <= distance[SUM_BITS-1:GAMMA_BITS] != '0 ? '0 : ~distance[GAMMA_BITS-1:0];
      end
    end
  end

endmodule
