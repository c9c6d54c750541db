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
  output logic [HYPOTHESES*GAP_BITS-1:0]         read_gap
);

  localparam int ENTRIES = 2 * WINDOW_STEPS;

  logic [POST_BITS-1:0]           post [HYPOTHESES];
  logic [HYPOTHESES*GAP_BITS-1:0] write_gap;
  logic [STEP_BITS-1:0]           entry_step [ENTRIES];
  logic [HYPOTHESES*GAP_BITS-1:0] entry_gap [ENTRIES];
  logic [3:0]                     write_slot;
  logic [3:0]                     read_slot;
  logic [HYPOTHESES*GAP_BITS-1:0] delay [READ_DELAY+1];

  function automatic logic [GAP_BITS-1:0] larger(input logic [GAP_BITS-1:0] first, input logic [GAP_BITS-1:0] second);
    larger = first > second ? first : second;
  endfunction

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_post
    assign post[h] = write_metric[h*POST_BITS +: POST_BITS];
  end

  // Keep each hypothesis as its distance below the best one, clamped at 127,
  // which is all that the demap needs (see sdm_lane_demap). Each lead of one
  // hypothesis over another is formed and clamped in parallel, and the gap is
  // the largest lead over h, to keep the write path short.
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_gap
    logic [GAP_BITS-1:0] lead [HYPOTHESES-1];

    for (genvar other = 0; other < HYPOTHESES - 1; other++) begin : g_lead
      localparam int K = other < h ? other : other + 1;
      logic signed [POST_BITS:0] difference;

      assign difference = signed'({1'b0, post[K]}) - signed'({1'b0, post[h]});

      always_comb begin
        if (difference < 0) begin
          lead[other] = '0;
        end else if (difference > (POST_BITS+1)'((1 << GAP_BITS) - 1)) begin
          lead[other] = '1;
        end else begin
          lead[other] = difference[GAP_BITS-1:0];
        end
      end
    end

    assign write_gap[h*GAP_BITS +: GAP_BITS] = larger(larger(lead[0], lead[1]), lead[2]);
  end

  // Give each window parity half of the entries. Posteriors arrive last step
  // first while the demap reads first step first, so alternate windows of one
  // parity fill their half in opposite order: the entry overwritten first is
  // then the one that was read first, which widens the accepted arrival time.
  function automatic logic [3:0] slot_of(input logic [STEP_BITS-1:0] step);
    slot_of = {step[3], step[2:0] ^ {3{step[4]}}};
  endfunction

  assign write_slot = slot_of(write_step);
  assign read_slot = slot_of(read_step);

  // Store each posterior with its step
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_step[write_slot] <= write_step;
      entry_gap[write_slot] <= write_gap;
    end
  end

  // Read the step's entry and check its tag
  always_ff @(posedge clk) begin
    read_match <= entry_step[read_slot] == read_step;
    delay[0] <= entry_gap[read_slot];
  end

  // Carry the posterior to the lanes
  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= READ_DELAY; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  assign read_gap = delay[READ_DELAY];

endmodule
