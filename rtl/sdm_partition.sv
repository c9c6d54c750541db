// Demap partition

module sdm_partition
  import sdm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Scan
  input  logic                                    scan_mode,
  input  logic                                    scan_en,
  input  logic [SCAN_PART_CHAINS-1:0]             scan_in,
  output logic [SCAN_PART_CHAINS-1:0]             scan_out,

  // Beat
  input  logic [INDEX_BITS-1:0]                   beat_index,
  input  logic                                    beat_valid,
  input  logic                                    beat_bank,
  input  logic                                    beat_pilot,
  input  logic [1:0]                              pilot_bits,
  input  logic [LANES*SYMBOL_BITS-1:0]            beat_symbol,
  input  logic [LANES*APRIORI_BITS-1:0]           beat_apriori,
  input  logic [SCALE_BITS-1:0]                   scale_bank0,
  input  logic [SCALE_BITS-1:0]                   scale_bank1,

  // Posterior
  input  logic                                    post_valid,
  input  logic [STEP_BITS-1:0]                    post_step,
  input  logic [HYPOTHESES*POST_BITS-1:0]         post_metric,

  // Partial block metric
  output logic [INDEX_BITS-1:0]                   partial_index,
  output logic                                    partial_valid,
  output logic                                    partial_bank,
  output logic [HYPOTHESES*PARTIAL_BITS-1:0]      partial_metric,

  // LLRs
  output logic [INDEX_BITS-1:0]                   llr_index,
  output logic [LANES*2*LLR_BITS-1:0]             llr_data,

  // Memory BIST
  input  logic                                    bist_enable,
  output logic                                    bist_done,
  output logic [SRAMS_PER_PARTITION-1:0]          bist_fail
);

  // Pipeline depths, in edges after the input register samples a beat
  localparam int PART_METRIC_DEPTH = 4;
  localparam int STORE_WRITE_DEPTH = 3;

  // Demap depths, in edges before the LLRs reach the output register. The
  // posterior is read as early as allowed, which lets the buffer take the
  // first posterior of a window from 96 to 112 edges after its first beat.
  localparam int DEMAP_DEPTH = 10;
  localparam int LANE_DEMAP_DEPTH = 4;
  localparam int LANE_POST_DEPTH = 3;

  // Beat i is demapped while beat i + DEMAP_LEAD is in the input register
  localparam int DEMAP_LEAD = PART_LATENCY - DEMAP_DEPTH - 1;
  localparam int STORE_READ_LAG = PART_LATENCY - LANE_DEMAP_DEPTH - 1 - STORE_WRITE_DEPTH;
  localparam int POST_READ_DELAY = DEMAP_DEPTH - LANE_POST_DEPTH;
  localparam int CHECK_STAGE = DEMAP_DEPTH - LANE_DEMAP_DEPTH;

  // Posterior distance below the best hypothesis, as the lanes use it
  localparam int GAP_BITS = 7;

  // Symbol store word: each lane's scaled symbol and a priori LLRs from bit 0,
  // the beat's control bits from the top
  localparam int WORD_BITS = SRAMS_PER_PARTITION * 64;
  localparam int LANE_WORD_BITS = 26;
  localparam int INDEX_LSB = WORD_BITS - INDEX_BITS;
  localparam int PILOT_BIT = INDEX_LSB - 1;
  localparam int VALID_BIT = PILOT_BIT - 1;
  localparam int BANK_BIT = VALID_BIT - 1;

  // Input registers
  logic                              rst_q;
  logic [INDEX_BITS-1:0]             in_index_q;
  logic                              in_valid_q;
  logic                              in_bank_q;
  logic                              in_pilot_q;
  logic [1:0]                        in_pilot_bits_q;
  logic [LANES*SYMBOL_BITS-1:0]      in_symbol_q;
  logic [LANES*APRIORI_BITS-1:0]     in_apriori_q;
  logic [SCALE_BITS-1:0]             scale_bank0_q;
  logic [SCALE_BITS-1:0]             scale_bank1_q;
  logic                              post_valid_q;
  logic [STEP_BITS-1:0]              post_step_q;
  logic [HYPOTHESES*POST_BITS-1:0]   post_metric_q;
  logic                              bist_enable_q;

  // Partial metric
  logic [SCALE_BITS-1:0]                      beat_scale;
  logic [LANES-1:0]                           beat_pilot_lane;
  logic [LANES-1:0][HYPOTHESES-1:0][8:0]      lane_metric;
  logic [INDEX_BITS-1:0]                      partial_index_q [1:PART_METRIC_DEPTH];
  logic                                       partial_valid_q [1:PART_METRIC_DEPTH];
  logic                                       partial_bank_q [1:PART_METRIC_DEPTH];
  logic [LANES-1:0][LANE_WORD_BITS-1:0]       lane_entry;
  logic                                       entry_pilot_q;

  // Symbol store
  logic [WORD_BITS-1:0]              write_word;
  logic [WORD_BITS-1:0]              read_word;
  logic [WORD_BITS-1:0]              sram_data;
  logic                              stored_valid;
  logic                              stored_pilot;
  logic [LANES-1:0]                  stored_pilot_lane;
  logic [INDEX_BITS-1:0]             stored_index;

  // Demap
  logic [INDEX_BITS-1:0]             demap_next;
  logic [INDEX_BITS-1:0]             demap_index [0:DEMAP_DEPTH];
  logic                              post_read_match;
  logic                              post_match [1:CHECK_STAGE];
  logic [HYPOTHESES*GAP_BITS-1:0]    lane_gap;
  logic                              demap_armed;
  bit                                check_hold = 1'b0;
  bit                                check_reset_seen = 1'b0;
  logic                              check_enable;

  // Memory BIST
  logic                              mbist_rst_n;
  logic                              mbist_done;
  logic [SRAMS_PER_PARTITION-1:0]    mbist_fail;
  logic                              bist_sel;
  logic                              bist_wr_en;
  logic [6:0]                        bist_wr_addr;
  logic [63:0]                       bist_wr_data;
  logic                              bist_rd_en;
  logic [6:0]                        bist_rd_addr;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the inputs
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_index_q <= '0;
      in_valid_q <= 1'b0;
      in_bank_q <= 1'b0;
      post_valid_q <= 1'b0;
    end else begin
      in_index_q <= beat_index;
      in_valid_q <= beat_valid;
      in_bank_q <= beat_bank;
      post_valid_q <= post_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_pilot_q <= beat_pilot;
    in_pilot_bits_q <= pilot_bits;
    in_symbol_q <= beat_symbol;
    in_apriori_q <= beat_apriori;
    scale_bank0_q <= scale_bank0;
    scale_bank1_q <= scale_bank1;
    post_step_q <= post_step;
    post_metric_q <= post_metric;
    bist_enable_q <= bist_enable;
  end

  // Select the beat's own scale
  assign beat_scale = in_bank_q ? scale_bank1_q : scale_bank0_q;

  // Mark lane 0 alone as a pilot
  assign beat_pilot_lane = LANES'(in_pilot_q);
  assign stored_pilot_lane = LANES'(stored_pilot);

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sdm_lane #(
      .GAP_BITS (GAP_BITS)
    ) u_lane (
      .clk            (clk),
      .beat_symbol    (in_symbol_q[lane*SYMBOL_BITS +: SYMBOL_BITS]),
      .beat_apriori   (in_apriori_q[lane*APRIORI_BITS +: APRIORI_BITS]),
      .beat_scale     (beat_scale),
      .beat_pilot     (beat_pilot_lane[lane]),
      .pilot_bits     (in_pilot_bits_q),
      .entry          (lane_entry[lane]),
      .metric         (lane_metric[lane]),
      .stored_entry   (read_word[lane*LANE_WORD_BITS +: LANE_WORD_BITS]),
      .stored_pilot   (stored_pilot_lane[lane]),
      .post_gap       (lane_gap),
      .llr            (llr_data[lane*2*LLR_BITS +: 2*LLR_BITS])
    );
  end

  // Sum the lanes into the partial
  sdm_metric_tree #(
    .METRIC_BITS (9)
  ) u_metric_tree (
    .clk        (clk),
    .data_valid (partial_valid_q[2]),
    .metric     (lane_metric),
    .partial    (partial_metric)
  );

  // Carry the beat's tag alongside the partial
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int stage = 1; stage <= PART_METRIC_DEPTH; stage++) begin
        partial_index_q[stage] <= '0;
        partial_valid_q[stage] <= 1'b0;
        partial_bank_q[stage] <= 1'b0;
      end
    end else begin
      partial_index_q[1] <= in_index_q;
      partial_valid_q[1] <= in_valid_q;
      partial_bank_q[1] <= in_bank_q;
      for (int stage = 2; stage <= PART_METRIC_DEPTH; stage++) begin
        partial_index_q[stage] <= partial_index_q[stage-1];
        partial_valid_q[stage] <= partial_valid_q[stage-1];
        partial_bank_q[stage] <= partial_bank_q[stage-1];
      end
    end
  end

  assign partial_index = partial_index_q[PART_METRIC_DEPTH];
  assign partial_valid = partial_valid_q[PART_METRIC_DEPTH];
  assign partial_bank = partial_bank_q[PART_METRIC_DEPTH];

  // Pack the scaled beat into one store word
  always_ff @(posedge clk) begin
    entry_pilot_q <= in_pilot_q;
  end

  always_comb begin
    write_word = '0;
    for (int j = 0; j < LANES; j++) begin
      write_word[j*LANE_WORD_BITS +: LANE_WORD_BITS] = lane_entry[j];
    end
    write_word[INDEX_LSB +: INDEX_BITS] = partial_index_q[1];
    write_word[PILOT_BIT] = entry_pilot_q;
    write_word[VALID_BIT] = partial_valid_q[1];
    write_word[BANK_BIT] = partial_bank_q[1];
  end

  sdm_symbol_store #(
    .READ_LAG (STORE_READ_LAG)
  ) u_symbol_store (
    .clk           (clk),
    .rst_n         (rst_q),
    .check_enable  (check_enable),
    .write_address (partial_index_q[1][6:0]),
    .write_word    (write_word),
    .read_word     (read_word),
    .bist_sel      (bist_sel),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .sram_data     (sram_data)
  );

  // Unpack the stored control bits
  assign stored_index = read_word[INDEX_LSB +: INDEX_BITS];
  assign stored_pilot = read_word[PILOT_BIT];
  assign stored_valid = read_word[VALID_BIT];

  // Count the demap index from the beat index, so every beat has the same latency
  assign demap_next = in_index_q - INDEX_BITS'(DEMAP_LEAD);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int stage = 0; stage <= DEMAP_DEPTH; stage++) begin
        demap_index[stage] <= '0;
      end
    end else begin
      demap_index[0] <= demap_next;
      for (int stage = 1; stage <= DEMAP_DEPTH; stage++) begin
        demap_index[stage] <= demap_index[stage-1];
      end
    end
  end

  assign llr_index = demap_index[DEMAP_DEPTH];

  // Read the posterior of the demapped beat's step
  sdm_post_buffer #(
    .GAP_BITS   (GAP_BITS),
    .READ_DELAY (POST_READ_DELAY)
  ) u_post_buffer (
    .clk          (clk),
    .write_valid  (post_valid_q),
    .write_step   (post_step_q),
    .write_metric (post_metric_q),
    .read_step    (demap_next[INDEX_BITS-1:1]),
    .read_match   (post_read_match),
    .read_gap     (lane_gap)
  );

  // Follow the tag check to the stored word
  always_ff @(posedge clk) begin
    post_match[1] <= post_read_match;
    for (int stage = 2; stage <= CHECK_STAGE; stage++) begin
      post_match[stage] <= post_match[stage-1];
    end
  end

  // Hold the assertions off in scan mode
  // Shift and capture leave scan data in the pipeline, and the top's phases
  // reach this partition in shift whatever its own scan_en, so the checks stay
  // off from scan_mode rising until rst_q has then been sampled low at two
  // edges in a row. scan_mode feeds only these flags, which drive nothing, and
  // synthesis removes them.
  always_ff @(posedge clk or posedge scan_mode) begin
    if (scan_mode) begin
      check_hold <= 1'b1;
      check_reset_seen <= 1'b0;
    end else if (rst_q) begin
      check_reset_seen <= 1'b0;
    end else begin
      check_reset_seen <= 1'b1;
      if (check_reset_seen) begin
        check_hold <= 1'b0;
      end
    end
  end

  assign check_enable = !check_hold && !scan_mode;

  // Arm the check once the demap reaches beats written since reset, because
  // words and posteriors from before it may carry any tag
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      demap_armed <= 1'b0;
    end else if (in_index_q == INDEX_BITS'(DEMAP_LEAD + CHECK_STAGE)) begin
      demap_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && demap_armed && stored_valid === 1'b1 && stored_index === demap_index[CHECK_STAGE]) begin
      assert (post_match[CHECK_STAGE] === 1'b1)
        else $error("sdm_partition: posterior of step %0d missing when beat %0d is demapped",
                    demap_index[CHECK_STAGE][INDEX_BITS-1:1], demap_index[CHECK_STAGE]);
    end
  end

  // Memory BIST engine. The top holds rst_n low while BIST runs, so the
  // engine is reset only while rst_n is low and BIST is disabled.
  assign mbist_rst_n = rst_q | bist_enable_q;

  sdm_mbist #(
    .SRAMS (SRAMS_PER_PARTITION)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (mbist_rst_n),
    .enable       (bist_enable_q),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_sel     (bist_sel),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .rd_data      (sram_data)
  );

  always_ff @(posedge clk) begin
    bist_done <= mbist_done;
    bist_fail <= mbist_fail;
  end

endmodule
