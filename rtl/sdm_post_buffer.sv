// Posterior buffer

module sdm_post_buffer
  import sdm_pkg::*;
#(
  parameter int GAP_BITS = 7,
  parameter int READ_DELAY = 7
) (
  input  logic                            clk,

  // Posterior from the input register
  input  logic                            write_valid,
  input  logic [STEP_BITS-1:0]            write_step,
  input  logic [HYPOTHESES*POST_BITS-1:0] write_metric,

  // Step of the beat being demapped
  input  logic [STEP_BITS-1:0]            read_step,
  output logic                            read_match,
  output logic [HYPOTHESES*GAP_BITS-1:0]  read_gap
);

  localparam int ENTRIES = 2 * WINDOW_STEPS;

  logic [STEP_BITS-1:0]            entry_step [ENTRIES];
  logic [HYPOTHESES*POST_BITS-1:0] entry_metric [ENTRIES];
  logic [3:0]                      write_slot;
  logic [3:0]                      read_slot;
  logic [HYPOTHESES*POST_BITS-1:0] read_metric;
  logic [POST_BITS-1:0]            post [HYPOTHESES];
  logic [POST_BITS-1:0]            pair_best [2];
  logic [POST_BITS-1:0]            best;
  logic [HYPOTHESES*POST_BITS-1:0] metric_q;
  logic [POST_BITS-1:0]            best_q;
  logic [HYPOTHESES*GAP_BITS-1:0]  delay [2:READ_DELAY];

  // Give each window parity half of the entries. Posteriors arrive last step
  // first while the demap reads first step first, so alternate windows of one
  // parity fill their half in opposite order: the entry overwritten first is
  // then the one that was read first, which widens the accepted arrival time.
  function automatic logic [3:0] slot_of(input logic [STEP_BITS-1:0] step);
    slot_of = {step[3], step[2:0] ^ {3{step[4]}}};
  endfunction

  function automatic logic [POST_BITS-1:0] larger(input logic [POST_BITS-1:0] first,
                                                  input logic [POST_BITS-1:0] second);
    larger = first > second ? first : second;
  endfunction

  assign write_slot = slot_of(write_step);
  assign read_slot = slot_of(read_step);

  // Store each posterior with its step
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_step[write_slot] <= write_step;
      entry_metric[write_slot] <= write_metric;
    end
  end

  // Read the step's entry and check its tag
  always_ff @(posedge clk) begin
    read_match <= entry_step[read_slot] == read_step;
    read_metric <= entry_metric[read_slot];
  end

  // Find the best hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_post
    assign post[h] = read_metric[h*POST_BITS +: POST_BITS];
  end

  assign pair_best[0] = larger(post[0], post[1]);
  assign pair_best[1] = larger(post[2], post[3]);
  assign best = larger(pair_best[0], pair_best[1]);

  always_ff @(posedge clk) begin
    metric_q <= read_metric;
    best_q <= best;
  end

  // Keep each hypothesis as its distance below the best one, clamped at 127,
  // which is all that the demap needs (see sdm_lane_demap)
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_gap
    logic [POST_BITS-1:0] distance;

    assign distance = best_q - metric_q[h*POST_BITS +: POST_BITS];

    always_ff @(posedge clk) begin
      if (distance > POST_BITS'((1 << GAP_BITS) - 1)) begin
        delay[2][h*GAP_BITS +: GAP_BITS] <= '1;
      end else begin
        delay[2][h*GAP_BITS +: GAP_BITS] <= distance[GAP_BITS-1:0];
      end
    end
  end

  // Carry the gaps to the lanes
  always_ff @(posedge clk) begin
    for (int stage = 3; stage <= READ_DELAY; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  assign read_gap = delay[READ_DELAY];

endmodule
