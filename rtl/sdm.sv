// Oudtshoorn-SDM top level

module sdm
  import sdm_pkg::*;
(
  // Core clock and reset
  input  logic                             clk,
  input  logic                             rst_n,

  // Ingress
  input  logic                             in_valid,
  input  logic                             in_sof,
  input  logic                             in_cfg,
  input  logic [SYMBOLS*SYMBOL_BITS-1:0]   in_symbol,
  input  logic [SYMBOLS*APRIORI_BITS-1:0]  in_apriori,

  // LLR output
  output logic                             llr_valid,
  output logic                             llr_sof,
  output logic [SYMBOLS*2*LLR_BITS-1:0]    llr_data,

  // Scan
  input  logic                             scan_mode,
  input  logic                             scan_en_top,
  input  logic                             scan_en_p0,
  input  logic                             scan_en_p1,
  input  logic                             scan_en_p2,
  input  logic                             scan_en_p3,
  input  logic                             scan_clk_top,
  input  logic                             scan_clk_p0,
  input  logic                             scan_clk_p1,
  input  logic                             scan_clk_p2,
  input  logic                             scan_clk_p3,
  input  logic [SCAN_TOP_CHAINS-1:0]       scan_in_top,
  output logic [SCAN_TOP_CHAINS-1:0]       scan_out_top,
  input  logic [SCAN_PART_CHAINS-1:0]      scan_in_p0,
  input  logic [SCAN_PART_CHAINS-1:0]      scan_in_p1,
  input  logic [SCAN_PART_CHAINS-1:0]      scan_in_p2,
  input  logic [SCAN_PART_CHAINS-1:0]      scan_in_p3,
  output logic [SCAN_PART_CHAINS-1:0]      scan_out_p0,
  output logic [SCAN_PART_CHAINS-1:0]      scan_out_p1,
  output logic [SCAN_PART_CHAINS-1:0]      scan_out_p2,
  output logic [SCAN_PART_CHAINS-1:0]      scan_out_p3,

  // Test access port
  input  logic                             tap_tck,
  input  logic                             tap_tms,
  input  logic                             tap_tdi,
  input  logic                             tap_trst_n,
  output logic                             tap_tdo
);

  localparam int PART_SYMBOL_BITS = LANES * SYMBOL_BITS;
  localparam int PART_APRIORI_BITS = LANES * APRIORI_BITS;
  localparam int PART_LLR_BITS = LANES * 2 * LLR_BITS;

  // Clocks and resets
  logic       clk_ungated;
  logic       clk_top;
  logic [3:0] clk_partition;
  logic       core_rst_n;
  logic       datapath_rst_n;
  bit         check_hold = 1'b0;
  bit   [1:0] check_reset_count = 2'd0;
  logic       check_enable;

  // Ingress beat
  logic                             beat_seen;
  logic                             beat_valid;
  logic                             beat_sof;
  logic                             beat_bank;
  logic [INDEX_BITS-1:0]            beat_index;
  logic                             beat_pilot;
  logic [3:0]                       pilot_bits;
  logic [SYMBOLS*SYMBOL_BITS-1:0]   beat_symbol;
  logic [SYMBOLS*APRIORI_BITS-1:0]  beat_apriori;
  logic [SCALE_BITS-1:0]            scale_bank0;
  logic [SCALE_BITS-1:0]            scale_bank1;
  logic [PENALTY_BITS-1:0]          penalty_bank0;
  logic [PENALTY_BITS-1:0]          penalty_bank1;

  // Partition outputs
  logic [INDEX_BITS-1:0]                 partial_index [4];
  logic [3:0]                            partial_valid;
  logic [3:0]                            partial_bank;
  logic [HYPOTHESES*PARTIAL_BITS-1:0]    partial_metric [4];
  logic [4*INDEX_BITS-1:0]               llr_index;
  logic [SYMBOLS*2*LLR_BITS-1:0]         partition_llr;

  // Posteriors of X and Y
  logic                                  post_valid_x;
  logic [STEP_BITS-1:0]                  post_step_x;
  logic [HYPOTHESES*POST_BITS-1:0]       post_metric_x;
  logic                                  post_valid_y;
  logic [STEP_BITS-1:0]                  post_step_y;
  logic [HYPOTHESES*POST_BITS-1:0]       post_metric_y;

  // Memory BIST
  logic                                  tap_enable;
  logic [MBIST_DR_BITS-1:0]              tap_status;
  logic                                  bist_enable;
  logic [4:0]                            engine_done;
  logic [MBIST_DR_BITS-3:0]              engine_fail;
  logic                                  bist_sel;
  logic                                  bist_wr_en;
  logic [6:0]                            bist_wr_addr;
  logic [63:0]                           bist_wr_data;
  logic                                  bist_rd_en;
  logic [6:0]                            bist_rd_addr;
  logic [63:0]                           bist_rd_data_x;
  logic [63:0]                           bist_rd_data_y;

  // Clock root
  sdm_clock_root u_clock_root (
    .clk                (clk),
    .scan_mode          (scan_mode),
    .scan_clk_top       (scan_clk_top),
    .scan_clk_partition ({scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0}),
    .scan_en_top        (scan_en_top),
    .scan_en_partition  ({scan_en_p3, scan_en_p2, scan_en_p1, scan_en_p0}),
    .datapath_rst_n     (datapath_rst_n),
    .bist_enable        (bist_enable),
    .beat_seen          (beat_seen),
    .clk_ungated        (clk_ungated),
    .clk_top            (clk_top),
    .clk_partition      (clk_partition)
  );

  // Partition scan-input stages
  // Register each partition's scan inputs on its own clock branch, so that
  // in shift they are timed from a register of that phase in the top and
  // not from the phase's edge at the pin.
  logic [SCAN_PART_CHAINS-1:0] scan_stage_p0;
  logic [SCAN_PART_CHAINS-1:0] scan_stage_p1;
  logic [SCAN_PART_CHAINS-1:0] scan_stage_p2;
  logic [SCAN_PART_CHAINS-1:0] scan_stage_p3;

  always_ff @(posedge clk_partition[0]) scan_stage_p0 <= scan_in_p0;
  always_ff @(posedge clk_partition[1]) scan_stage_p1 <= scan_in_p1;
  always_ff @(posedge clk_partition[2]) scan_stage_p2 <= scan_in_p2;
  always_ff @(posedge clk_partition[3]) scan_stage_p3 <= scan_in_p3;

  // Reset
  sdm_reset_sync u_reset_sync (
    .clk            (clk_ungated),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .bist_enable    (bist_enable),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n)
  );

  // Hold the assertions off in scan mode
  // Shift and capture leave scan data in the pipeline, so the checks stay off
  // from scan_mode rising until the datapath reset has then been sampled at
  // four edges. The flag drives nothing and synthesis removes it.
  always_ff @(posedge clk_ungated or posedge scan_mode) begin
    if (scan_mode) begin
      check_hold <= 1'b1;
      check_reset_count <= 2'd0;
    end else if (datapath_rst_n) begin
      check_reset_count <= 2'd0;
    end else if (check_reset_count == 2'd3) begin
      check_hold <= 1'b0;
    end else begin
      check_reset_count <= check_reset_count + 2'd1;
    end
  end

  assign check_enable = !check_hold && !scan_mode;

  // Ingress
  sdm_ingress u_ingress (
    .clk           (clk_ungated),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en_top),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_cfg        (in_cfg),
    .in_symbol     (in_symbol),
    .in_apriori    (in_apriori),
    .beat_seen     (beat_seen),
    .beat_valid    (beat_valid),
    .beat_sof      (beat_sof),
    .beat_bank     (beat_bank),
    .beat_index    (beat_index),
    .beat_pilot    (beat_pilot),
    .pilot_bits    (pilot_bits),
    .beat_symbol   (beat_symbol),
    .beat_apriori  (beat_apriori),
    .scale_bank0   (scale_bank0),
    .scale_bank1   (scale_bank1),
    .penalty_bank0 (penalty_bank0),
    .penalty_bank1 (penalty_bank1)
  );

  // Partition 0, X symbols 0 to 7
  sdm_partition u_partition0 (
    .clk            (clk_partition[0]),
    .rst_n          (datapath_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en_p0),
    .scan_in        (scan_stage_p0),
    .scan_out       (scan_out_p0),
    .beat_index     (beat_index),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_pilot     (beat_pilot),
    .pilot_bits     (pilot_bits[1:0]),
    .beat_symbol    (beat_symbol[0*PART_SYMBOL_BITS +: PART_SYMBOL_BITS]),
    .beat_apriori   (beat_apriori[0*PART_APRIORI_BITS +: PART_APRIORI_BITS]),
    .scale_bank0    (scale_bank0),
    .scale_bank1    (scale_bank1),
    .post_valid     (post_valid_x),
    .post_step      (post_step_x),
    .post_metric    (post_metric_x),
    .partial_index  (partial_index[0]),
    .partial_valid  (partial_valid[0]),
    .partial_bank   (partial_bank[0]),
    .partial_metric (partial_metric[0]),
    .llr_index      (llr_index[0*INDEX_BITS +: INDEX_BITS]),
    .llr_data       (partition_llr[0*PART_LLR_BITS +: PART_LLR_BITS]),
    .bist_enable    (bist_enable),
    .bist_done      (engine_done[0]),
    .bist_fail      (engine_fail[0*SRAMS_PER_PARTITION +: SRAMS_PER_PARTITION])
  );

  // Partition 1, X symbols 8 to 15
  sdm_partition u_partition1 (
    .clk            (clk_partition[1]),
    .rst_n          (datapath_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en_p1),
    .scan_in        (scan_stage_p1),
    .scan_out       (scan_out_p1),
    .beat_index     (beat_index),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_pilot     (1'b0),
    .pilot_bits     (2'b00),
    .beat_symbol    (beat_symbol[1*PART_SYMBOL_BITS +: PART_SYMBOL_BITS]),
    .beat_apriori   (beat_apriori[1*PART_APRIORI_BITS +: PART_APRIORI_BITS]),
    .scale_bank0    (scale_bank0),
    .scale_bank1    (scale_bank1),
    .post_valid     (post_valid_x),
    .post_step      (post_step_x),
    .post_metric    (post_metric_x),
    .partial_index  (partial_index[1]),
    .partial_valid  (partial_valid[1]),
    .partial_bank   (partial_bank[1]),
    .partial_metric (partial_metric[1]),
    .llr_index      (llr_index[1*INDEX_BITS +: INDEX_BITS]),
    .llr_data       (partition_llr[1*PART_LLR_BITS +: PART_LLR_BITS]),
    .bist_enable    (bist_enable),
    .bist_done      (engine_done[1]),
    .bist_fail      (engine_fail[1*SRAMS_PER_PARTITION +: SRAMS_PER_PARTITION])
  );

  // Partition 2, Y symbols 16 to 23
  sdm_partition u_partition2 (
    .clk            (clk_partition[2]),
    .rst_n          (datapath_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en_p2),
    .scan_in        (scan_stage_p2),
    .scan_out       (scan_out_p2),
    .beat_index     (beat_index),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_pilot     (beat_pilot),
    .pilot_bits     (pilot_bits[3:2]),
    .beat_symbol    (beat_symbol[2*PART_SYMBOL_BITS +: PART_SYMBOL_BITS]),
    .beat_apriori   (beat_apriori[2*PART_APRIORI_BITS +: PART_APRIORI_BITS]),
    .scale_bank0    (scale_bank0),
    .scale_bank1    (scale_bank1),
    .post_valid     (post_valid_y),
    .post_step      (post_step_y),
    .post_metric    (post_metric_y),
    .partial_index  (partial_index[2]),
    .partial_valid  (partial_valid[2]),
    .partial_bank   (partial_bank[2]),
    .partial_metric (partial_metric[2]),
    .llr_index      (llr_index[2*INDEX_BITS +: INDEX_BITS]),
    .llr_data       (partition_llr[2*PART_LLR_BITS +: PART_LLR_BITS]),
    .bist_enable    (bist_enable),
    .bist_done      (engine_done[2]),
    .bist_fail      (engine_fail[2*SRAMS_PER_PARTITION +: SRAMS_PER_PARTITION])
  );

  // Partition 3, Y symbols 24 to 31
  sdm_partition u_partition3 (
    .clk            (clk_partition[3]),
    .rst_n          (datapath_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en_p3),
    .scan_in        (scan_stage_p3),
    .scan_out       (scan_out_p3),
    .beat_index     (beat_index),
    .beat_valid     (beat_valid),
    .beat_bank      (beat_bank),
    .beat_pilot     (1'b0),
    .pilot_bits     (2'b00),
    .beat_symbol    (beat_symbol[3*PART_SYMBOL_BITS +: PART_SYMBOL_BITS]),
    .beat_apriori   (beat_apriori[3*PART_APRIORI_BITS +: PART_APRIORI_BITS]),
    .scale_bank0    (scale_bank0),
    .scale_bank1    (scale_bank1),
    .post_valid     (post_valid_y),
    .post_step      (post_step_y),
    .post_metric    (post_metric_y),
    .partial_index  (partial_index[3]),
    .partial_valid  (partial_valid[3]),
    .partial_bank   (partial_bank[3]),
    .partial_metric (partial_metric[3]),
    .llr_index      (llr_index[3*INDEX_BITS +: INDEX_BITS]),
    .llr_data       (partition_llr[3*PART_LLR_BITS +: PART_LLR_BITS]),
    .bist_enable    (bist_enable),
    .bist_done      (engine_done[3]),
    .bist_fail      (engine_fail[3*SRAMS_PER_PARTITION +: SRAMS_PER_PARTITION])
  );

  // Smoother of X, fed by partitions 0 and 1
  sdm_smoother u_smoother_x (
    .clk           (clk_top),
    .rst_n         (datapath_rst_n),
    .check_enable  (check_enable),
    .partial_index (partial_index[0]),
    .partial_valid (partial_valid[0]),
    .partial_bank  (partial_bank[0]),
    .partial_a     (partial_metric[0]),
    .partial_b     (partial_metric[1]),
    .penalty_bank0 (penalty_bank0),
    .penalty_bank1 (penalty_bank1),
    .post_valid    (post_valid_x),
    .post_step     (post_step_x),
    .post_metric   (post_metric_x),
    .bist_sel      (bist_sel),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_rd_data  (bist_rd_data_x)
  );

  // Smoother of Y, fed by partitions 2 and 3
  sdm_smoother u_smoother_y (
    .clk           (clk_top),
    .rst_n         (datapath_rst_n),
    .check_enable  (check_enable),
    .partial_index (partial_index[2]),
    .partial_valid (partial_valid[2]),
    .partial_bank  (partial_bank[2]),
    .partial_a     (partial_metric[2]),
    .partial_b     (partial_metric[3]),
    .penalty_bank0 (penalty_bank0),
    .penalty_bank1 (penalty_bank1),
    .post_valid    (post_valid_y),
    .post_step     (post_step_y),
    .post_metric   (post_metric_y),
    .bist_sel      (bist_sel),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_rd_data  (bist_rd_data_y)
  );

  // LLR packing
  sdm_llr_pack u_llr_pack (
    .clk             (clk_top),
    .clk_ungated     (clk_ungated),
    .rst_n           (datapath_rst_n),
    .check_enable    (check_enable),
    .beat_valid      (beat_valid),
    .beat_sof        (beat_sof),
    .beat_index      (beat_index),
    .partition_index (llr_index),
    .partition_llr   (partition_llr),
    .llr_valid       (llr_valid),
    .llr_sof         (llr_sof),
    .llr_data        (llr_data)
  );

  // Test access port
  sdm_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .mbist_status (tap_status),
    .mbist_enable (tap_enable)
  );

  // BIST control
  sdm_bist_ctrl u_bist_ctrl (
    .clk         (clk_ungated),
    .rst_n       (core_rst_n),
    .tap_tck     (tap_tck),
    .tap_enable  (tap_enable),
    .tap_status  (tap_status),
    .bist_enable (bist_enable),
    .engine_done (engine_done),
    .engine_fail (engine_fail)
  );

  // Memory BIST of the two state stores
  sdm_mbist #(
    .SRAMS (2)
  ) u_mbist (
    .clk          (clk_top),
    .rst_n        (core_rst_n),
    .enable       (bist_enable),
    .done         (engine_done[4]),
    .fail         (engine_fail[4*SRAMS_PER_PARTITION +: 2]),
    .bist_sel     (bist_sel),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .rd_data      ({bist_rd_data_y, bist_rd_data_x})
  );

  // Scan chains of the top are stitched after synthesis
  assign scan_out_top = '0;

endmodule
