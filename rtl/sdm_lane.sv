// Demap lane

module sdm_lane
  import sdm_pkg::*;
#(
  parameter int GAP_BITS = 7
) (
  input  logic                       clk,

  // Beat from the input register
  input  logic [SYMBOL_BITS-1:0]     beat_symbol,
  input  logic [APRIORI_BITS-1:0]    beat_apriori,
  input  logic [SCALE_BITS-1:0]      beat_scale,
  input  logic                       beat_pilot,
  input  logic [1:0]                 pilot_bits,
  output logic [25:0]                entry,
  output logic [HYPOTHESES-1:0][8:0] metric,

  // Stored beat and its posterior
  input  logic [25:0]                stored_entry,
  input  logic                       stored_pilot,
  input  logic [HYPOTHESES*GAP_BITS-1:0] post_gap,
  output logic [2*LLR_BITS-1:0]      llr
);

  sdm_lane_metric u_metric (
    .clk        (clk),
    .symbol     (beat_symbol),
    .apriori    (beat_apriori),
    .scale      (beat_scale),
    .pilot      (beat_pilot),
    .pilot_bits (pilot_bits),
    .entry      (entry),
    .metric     (metric)
  );

  sdm_lane_demap #(
    .GAP_BITS (GAP_BITS)
  ) u_demap (
    .clk   (clk),
    .entry (stored_entry),
    .pilot (stored_pilot),
    .gap   (post_gap),
    .llr   (llr)
  );

endmodule
