// Ingress

module sdm_ingress
  import sdm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // West-edge ports
  input  logic                             in_valid,
  input  logic                             in_sof,
  input  logic                             in_cfg,
  input  logic [SYMBOLS*SYMBOL_BITS-1:0]   in_symbol,
  input  logic [SYMBOLS*APRIORI_BITS-1:0]  in_apriori,

  // Registered valid for the clock root
  output logic                             beat_seen,

  // Beat towards the partitions
  output logic                             beat_valid,
  output logic                             beat_sof,
  output logic                             beat_bank,
  output logic [INDEX_BITS-1:0]            beat_index,
  output logic                             beat_pilot,
  output logic [3:0]                       pilot_bits,
  output logic [SYMBOLS*SYMBOL_BITS-1:0]   beat_symbol,
  output logic [SYMBOLS*APRIORI_BITS-1:0]  beat_apriori,

  // Register banks
  output logic [SCALE_BITS-1:0]            scale_bank0,
  output logic [SCALE_BITS-1:0]            scale_bank1,
  output logic [PENALTY_BITS-1:0]          penalty_bank0,
  output logic [PENALTY_BITS-1:0]          penalty_bank1
);

  localparam int SLOTS = 8;
  localparam int SLICES = 4;
  localparam int SLICE_SYMBOL_BITS = SYMBOLS * SYMBOL_BITS / SLICES;
  localparam int SLICE_APRIORI_BITS = SYMBOLS * APRIORI_BITS / SLICES;

  // The synchronizer and the distribution register take two of the wait
  localparam int ACCEPT_DELAY = RESET_WAIT - 2;

  typedef struct packed {
    logic [PENALTY_BITS-1:0] penalty;
    logic [SCALE_BITS-1:0]   scale;
    logic [SEED_BITS-1:0]    seed;
  } config_t;

  localparam config_t RESET_CONFIG = {RESET_SLIP_PENALTY, RESET_LLR_SCALE, RESET_PILOT_SEED};

  // Stage 1 control
  logic                 valid_1;
  logic                 sof_1;
  logic                 cfg_1;
  logic [3:0]           wait_count;
  logic                 accepting;
  logic                 started;

  // Stage 1 symbols for the configuration decode
  logic [SYMBOLS*SYMBOL_BITS-1:0]  symbol_1;

  // Stage 1 decisions
  logic                 config_accept;
  logic                 data_accept;
  logic                 frame_start;
  logic                 bank_switch;
  logic                 beat_bank_1;
  logic                 pilot_1;
  logic [SEED_BITS-1:0] current_seed;
  logic [SEED_BITS-1:0] advanced_running;
  logic [SEED_BITS-1:0] advanced_staging;
  logic [SEED_BITS-1:0] advanced_current;
  logic [SEED_BITS-1:0] lfsr_next;
  logic [3:0]           pilot_bits_1;
  config_t              staging_next;

  // Configuration state
  config_t              staging;
  config_t              bank0;
  config_t              bank1;
  logic                 current_bank;
  logic                 pending;
  logic [7:0]           flight_left;
  logic                 switch_ready;
  logic [SEED_BITS-1:0] lfsr;
  logic                 pilot_due;

  // Stage 2
  logic                            valid_2;
  logic                            sof_2;
  logic                            bank_2;
  logic                            pilot_2;
  logic [3:0]                      pilot_bits_2;
  logic [INDEX_BITS-1:0]           index_2;

  // Register the port controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sof_1 <= in_sof;
    cfg_1 <= in_cfg;
  end

  assign beat_seen = valid_1;

  // Gate the data registers with each stage's valid
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [SLICE_SYMBOL_BITS-1:0]  symbol_1_slice;
    logic [SLICE_APRIORI_BITS-1:0] apriori_1_slice;
    logic [SLICE_SYMBOL_BITS-1:0]  symbol_2_slice;
    logic [SLICE_APRIORI_BITS-1:0] apriori_2_slice;
    logic [SLICE_SYMBOL_BITS-1:0]  symbol_3_slice;
    logic [SLICE_APRIORI_BITS-1:0] apriori_3_slice;
    logic                          clk_data_1;
    logic                          clk_data_2;
    logic                          clk_data_3;

    sdm_clock_gate u_gate_1 (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_data_1)
    );

    sdm_clock_gate u_gate_2 (
      .clk         (clk),
      .enable      (data_accept),
      .test_enable (scan_en),
      .gated_clk   (clk_data_2)
    );

    sdm_clock_gate u_gate_3 (
      .clk         (clk),
      .enable      (valid_2),
      .test_enable (scan_en),
      .gated_clk   (clk_data_3)
    );

    always_ff @(posedge clk_data_1) begin
      symbol_1_slice <= in_symbol[s*SLICE_SYMBOL_BITS +: SLICE_SYMBOL_BITS];
      apriori_1_slice <= in_apriori[s*SLICE_APRIORI_BITS +: SLICE_APRIORI_BITS];
    end

    always_ff @(posedge clk_data_2) begin
      symbol_2_slice <= symbol_1_slice;
      apriori_2_slice <= apriori_1_slice;
    end

    always_ff @(posedge clk_data_3) begin
      symbol_3_slice <= symbol_2_slice;
      apriori_3_slice <= apriori_2_slice;
    end

    assign symbol_1[s*SLICE_SYMBOL_BITS +: SLICE_SYMBOL_BITS] = symbol_1_slice;
    assign beat_symbol[s*SLICE_SYMBOL_BITS +: SLICE_SYMBOL_BITS] = symbol_3_slice;
    assign beat_apriori[s*SLICE_APRIORI_BITS +: SLICE_APRIORI_BITS] = apriori_3_slice;
  end

  // Open the ingress RESET_WAIT cycles after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      accepting <= 1'b0;
    end else if (!accepting) begin
      wait_count <= wait_count + 4'd1;
      accepting <= wait_count == 4'(ACCEPT_DELAY - 1);
    end
  end

  // Classify the beat
  assign config_accept = valid_1 && cfg_1 && accepting;
  assign frame_start = valid_1 && !cfg_1 && sof_1 && accepting;
  assign data_accept = valid_1 && !cfg_1 && accepting && (started || sof_1);

  // Decode the write slots, the higher slot last
  always_comb begin
    staging_next = staging;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (symbol_1[32*slot+31]) begin
        case (symbol_1[32*slot+24 +: 4])
          ADDR_SLIP_PENALTY: staging_next.penalty = symbol_1[32*slot +: PENALTY_BITS];
          ADDR_LLR_SCALE:    staging_next.scale = symbol_1[32*slot +: SCALE_BITS];
          ADDR_PILOT_SEED:   staging_next.seed = symbol_1[32*slot +: SEED_BITS];
          default: ;
        endcase
      end
    end
  end

  // Switch banks at a frame start once the old bank has drained
  assign bank_switch = frame_start && switch_ready;
  assign beat_bank_1 = current_bank ^ bank_switch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= RESET_CONFIG;
      bank0 <= RESET_CONFIG;
      bank1 <= RESET_CONFIG;
      current_bank <= 1'b0;
      pending <= 1'b0;
      flight_left <= '0;
      switch_ready <= 1'b0;
    end else begin
      if (config_accept) begin
        staging <= staging_next;
      end

      if (bank_switch && current_bank) begin
        bank0 <= staging;
      end
      if (bank_switch && !current_bank) begin
        bank1 <= staging;
      end
      current_bank <= beat_bank_1;

      if (config_accept) begin
        pending <= 1'b1;
      end else if (bank_switch) begin
        pending <= 1'b0;
      end

      if (bank_switch) begin
        flight_left <= 8'(FLIGHT_CYCLES - 1);
      end else if (flight_left != '0) begin
        flight_left <= flight_left - 8'd1;
      end

      switch_ready <= !bank_switch && (config_accept || pending) && flight_left <= 8'd1;
    end
  end

  assign scale_bank0 = bank0.scale;
  assign scale_bank1 = bank1.scale;
  assign penalty_bank0 = bank0.penalty;
  assign penalty_bank1 = bank1.penalty;

  // Advance an LFSR value four times
  function automatic logic [SEED_BITS-1:0] advance4(logic [SEED_BITS-1:0] value);
    logic [SEED_BITS-1:0] state;
    state = value;
    for (int step = 0; step < 4; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state;
  endfunction

  // Advance every candidate, then pick the running value or the frame's seed
  assign current_seed = current_bank ? bank1.seed : bank0.seed;
  assign advanced_running = advance4(lfsr);
  assign advanced_staging = advance4(staging.seed);
  assign advanced_current = advance4(current_seed);

  always_comb begin
    if (!frame_start) begin
      lfsr_next = advanced_running;
    end else if (bank_switch) begin
      lfsr_next = advanced_staging;
    end else begin
      lfsr_next = advanced_current;
    end
  end

  // Take the four outputs in order, X bits first
  for (genvar step = 0; step < 4; step++) begin : g_pilot_bit
    assign pilot_bits_1[step] = lfsr_next[3 - step];
  end

  // Mark every even data beat of the frame as a pilot beat
  assign pilot_1 = data_accept && (sof_1 || pilot_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= RESET_PILOT_SEED;
      pilot_due <= 1'b0;
    end else if (data_accept) begin
      if (pilot_1) begin
        lfsr <= lfsr_next;
      end
      pilot_due <= !pilot_1;
    end
  end

  // Count the beat index from the first frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      index_2 <= '0;
    end else begin
      if (frame_start) begin
        started <= 1'b1;
      end
      if (started) begin
        index_2 <= index_2 + 1'b1;
      end
    end
  end

  // Register stage 2 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= data_accept;
    end
  end

  always_ff @(posedge clk) begin
    sof_2 <= frame_start;
    bank_2 <= beat_bank_1;
    pilot_2 <= pilot_1;
    pilot_bits_2 <= pilot_bits_1;
  end

  // Register stage 3 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_pilot <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= valid_2;
      beat_pilot <= pilot_2;
      beat_index <= index_2;
    end
  end

  always_ff @(posedge clk) begin
    beat_sof <= sof_2;
    beat_bank <= bank_2;
    pilot_bits <= pilot_bits_2;
  end

endmodule
