// Partial block metric adder tree

module sdm_metric_tree
  import sdm_pkg::*;
#(
  parameter int METRIC_BITS = 9
) (
  input  logic                                              clk,
  input  logic                                              data_valid,
  input  logic [LANES-1:0][HYPOTHESES-1:0][METRIC_BITS-1:0] metric,
  output logic [HYPOTHESES*PARTIAL_BITS-1:0]                partial
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic                           keep;
  logic signed [PARTIAL_BITS-1:0] widened [GROUPS*GROUP_LANES][HYPOTHESES];
  logic signed [PARTIAL_BITS-1:0] group_sum [GROUPS][HYPOTHESES];

  // Widen the metrics, with zero past the last lane
  for (genvar lane = 0; lane < GROUPS*GROUP_LANES; lane++) begin : g_widen
    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
      if (lane < LANES) begin : g_lane
        logic signed [METRIC_BITS-1:0] value;

        assign value = metric[lane][h];
        assign widened[lane][h] = value;
      end else begin : g_empty
        assign widened[lane][h] = '0;
      end
    end
  end

  // Sum each group of four lanes as a balanced pair of pairs
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
      logic signed [PARTIAL_BITS-1:0] first_pair;
      logic signed [PARTIAL_BITS-1:0] second_pair;

      assign first_pair = widened[GROUP_LANES*g][h] + widened[GROUP_LANES*g+1][h];
      assign second_pair = widened[GROUP_LANES*g+2][h] + widened[GROUP_LANES*g+3][h];

      always_ff @(posedge clk) begin
        group_sum[g][h] <= first_pair + second_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    keep <= data_valid;
  end

  // Add the groups, and send zero for a beat that carries no data
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_partial
    logic signed [PARTIAL_BITS-1:0] total;

    always_comb begin
      total = '0;
      for (int g = 0; g < GROUPS; g++) begin
        total = total + group_sum[g][h];
      end
    end

    always_ff @(posedge clk) begin
      partial[h*PARTIAL_BITS +: PARTIAL_BITS] <= keep ? total : '0;
    end
  end

endmodule
