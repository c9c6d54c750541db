// Clock root

module sdm_clock_root
  import sdm_pkg::*;
(
  // Clock sources
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_partition,
  input  logic       scan_en_top,
  input  logic [3:0] scan_en_partition,

  // Gate control
  input  logic       datapath_rst_n,
  input  logic       bist_enable,
  input  logic       beat_seen,

  // Clock outputs
  output logic       clk_ungated,
  output logic       clk_top,
  output logic [3:0] clk_partition
);

  // Every trunk drains for the same time, so all five stop and restart on one
  // edge. A domain left running beside a stopped one would see its frozen
  // outputs again in every cycle, such as an odd partial index that steps the
  // smoother.
  localparam int DRAIN = LATENCY + 16;
  localparam int HOLD_CYCLES = 8;

  logic [7:0] idle_count;
  logic [3:0] hold_count;
  logic       open_request;
  logic       enable_top;
  logic [3:0] enable_partition;
  logic [3:0] muxed_partition;

  // Select the top's clock
  sdm_clock_mux u_mux_top (
    .clk       (clk),
    .test_clk  (scan_clk_top),
    .test_mode (scan_mode),
    .clk_out   (clk_ungated)
  );

  // Count cycles since the last registered beat
  always_ff @(posedge clk_ungated) begin
    if (!datapath_rst_n) begin
      idle_count <= 8'(DRAIN);
    end else if (beat_seen) begin
      idle_count <= '0;
    end else if (idle_count != 8'(DRAIN)) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  // Hold the gates open through reset and the reset pipeline
  always_ff @(posedge clk_ungated) begin
    if (!datapath_rst_n) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign open_request = !datapath_rst_n || hold_count != '0 || bist_enable || beat_seen || idle_count < 8'(DRAIN);

  // Register the gate enables
  always_ff @(posedge clk_ungated) begin
    enable_top <= open_request;
    for (int p = 0; p < 4; p++) begin
      enable_partition[p] <= open_request;
    end
  end

  // Gate the top's trunk
  sdm_clock_gate u_gate_top (
    .clk         (clk_ungated),
    .enable      (enable_top),
    .test_enable (scan_en_top),
    .gated_clk   (clk_top)
  );

  // Select and gate each partition's trunk
  for (genvar p = 0; p < 4; p++) begin : g_partition
    sdm_clock_mux u_mux (
      .clk       (clk),
      .test_clk  (scan_clk_partition[p]),
      .test_mode (scan_mode),
      .clk_out   (muxed_partition[p])
    );

    sdm_clock_gate u_gate (
      .clk         (muxed_partition[p]),
      .enable      (enable_partition[p]),
      .test_enable (scan_en_partition[p]),
      .gated_clk   (clk_partition[p])
    );
  end

endmodule
