// Block metric of one step

module sdm_block_metric
  import sdm_pkg::*;
(
  input  logic                                 clk,

  // Partials of the beat in the input register
  input  logic                                 beat_valid,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0]   partial_a,
  input  logic [HYPOTHESES*PARTIAL_BITS-1:0]   partial_b,

  // Gamma of the step whose differences are registered
  input  logic                                 load,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]     gamma
);

  localparam int SUM_BITS = PARTIAL_BITS + 2;
  localparam int DIFFERENCE_BITS = SUM_BITS + 1;
  localparam int PAIRS = HYPOTHESES * (HYPOTHESES - 1) / 2;

  // Hypothesis pairs (low, high) in a fixed order
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic signed [PARTIAL_BITS-1:0]      beat_a [HYPOTHESES];
  logic signed [PARTIAL_BITS-1:0]      beat_b [HYPOTHESES];
  logic signed [SUM_BITS-2:0]          prior_pair [HYPOTHESES];

  // S(high) - S(low) of each pair
  logic signed [DIFFERENCE_BITS-1:0]   difference [PAIRS];

  // Candidate gamma of each hypothesis against each other one
  logic [GAMMA_BITS-1:0]               below [PAIRS];
  logic [GAMMA_BITS-1:0]               above [PAIRS];

  // Zero the partials of a beat that is not a data beat
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_beat
    assign beat_a[h] = beat_valid ? partial_a[h*PARTIAL_BITS +: PARTIAL_BITS] : '0;
    assign beat_b[h] = beat_valid ? partial_b[h*PARTIAL_BITS +: PARTIAL_BITS] : '0;

    // Keep the previous beat, which is the even beat when an odd one is in
    always_ff @(posedge clk) begin
      prior_pair[h] <= (SUM_BITS-1)'(beat_a[h]) + (SUM_BITS-1)'(beat_b[h]);
    end
  end

  // Difference the step sums of each pair in one sum of six terms, which is
  // shallower than forming the sums first
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int LOW = PAIR_LOW[p];
    localparam int HIGH = PAIR_HIGH[p];

    always_ff @(posedge clk) begin
      difference[p] <= DIFFERENCE_BITS'(prior_pair[HIGH])
                       + DIFFERENCE_BITS'(beat_a[HIGH])
                       + DIFFERENCE_BITS'(beat_b[HIGH])
                       - DIFFERENCE_BITS'(prior_pair[LOW])
                       - DIFFERENCE_BITS'(beat_a[LOW])
                       - DIFFERENCE_BITS'(beat_b[LOW]);
    end
  end

  // Clamp 255 - D for the low hypothesis and 255 + D for the high one.
  // In range, 255 - D is ~D and 255 + D is D - 1 on eight bits.
  for (genvar p = 0; p < PAIRS; p++) begin : g_clamp
    logic signed [DIFFERENCE_BITS-1:0] d;
    logic                              negative;
    logic                              over;
    logic                              under;

    assign d = difference[p];
    assign negative = d[DIFFERENCE_BITS-1];
    assign over = !negative && d[DIFFERENCE_BITS-2:GAMMA_BITS] != '0;
    assign under = negative && (d[DIFFERENCE_BITS-2:GAMMA_BITS] != '1 || d[GAMMA_BITS-1:0] == '0);

    always_comb begin
      if (negative) begin
        below[p] = '1;
      end else if (over) begin
        below[p] = '0;
      end else begin
        below[p] = ~d[GAMMA_BITS-1:0];
      end
    end

    always_comb begin
      if (!negative) begin
        above[p] = '1;
      end else if (under) begin
        above[p] = '0;
      end else begin
        above[p] = d[GAMMA_BITS-1:0] - 1'b1;
      end
    end
  end

  // Take the smallest candidate of each hypothesis
  function automatic logic [GAMMA_BITS-1:0] smallest(input logic [GAMMA_BITS-1:0] x,
                                                      input logic [GAMMA_BITS-1:0] y,
                                                      input logic [GAMMA_BITS-1:0] z);
    logic [GAMMA_BITS-1:0] first;

    first = x <= y ? x : y;
    smallest = first <= z ? first : z;
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      gamma[0*GAMMA_BITS +: GAMMA_BITS] <= smallest(below[0], below[1], below[2]);
      gamma[1*GAMMA_BITS +: GAMMA_BITS] <= smallest(above[0], below[3], below[4]);
      gamma[2*GAMMA_BITS +: GAMMA_BITS] <= smallest(above[1], above[3], below[5]);
      gamma[3*GAMMA_BITS +: GAMMA_BITS] <= smallest(above[2], above[4], above[5]);
    end
  end

endmodule
