// Oudtshoorn-SDM shared constants

package sdm_pkg;

  // Datapath size
  localparam int LANES = 7;
  localparam int SYMBOLS = 4 * LANES;
  localparam int HYPOTHESES = 4;

  // Field widths
  localparam int SYMBOL_BITS = 16;
  localparam int APRIORI_BITS = 12;
  localparam int LLR_BITS = 6;
  localparam int SCALE_BITS = 4;
  localparam int PENALTY_BITS = 8;
  localparam int SEED_BITS = 16;
  localparam int PARTIAL_BITS = 12;
  localparam int GAMMA_BITS = 8;
  localparam int STATE_BITS = 8;
  localparam int POST_BITS = 10;
  localparam int INDEX_BITS = 8;
  localparam int STEP_BITS = 7;

  // Slip model windows, in steps
  localparam int WINDOW_STEPS = 8;
  localparam int ACQUISITION_STEPS = 16;

  // Stream timing, in cycles
  localparam int RESET_WAIT = 16;
  localparam int FLIGHT_CYCLES = 160;
  localparam int LATENCY = 128;
  localparam int INGRESS_DEPTH = 3;
  localparam int PACK_DEPTH = 2;
  localparam int PART_LATENCY = LATENCY - INGRESS_DEPTH - PACK_DEPTH;

  // Register map
  localparam logic [3:0] ADDR_SLIP_PENALTY = 4'd0;
  localparam logic [3:0] ADDR_LLR_SCALE = 4'd1;
  localparam logic [3:0] ADDR_PILOT_SEED = 4'd2;
  localparam logic [PENALTY_BITS-1:0] RESET_SLIP_PENALTY = 8'd20;
  localparam logic [SCALE_BITS-1:0] RESET_LLR_SCALE = 4'd4;
  localparam logic [SEED_BITS-1:0] RESET_PILOT_SEED = 16'hACE1;

  // Test access port
  localparam logic [31:0] IDCODE = 32'h05D4_D001;
  localparam int MBIST_DR_BITS = 20;
  localparam int SRAMS_PER_PARTITION = 4;

  // Scan chains, fixed after the first synthesis
  localparam int SCAN_TOP_CHAINS = 15;
  localparam int SCAN_PART_CHAINS = 8;

endpackage
