// Core reset synchronizer

module sdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic bist_enable,
  output logic core_rst_n,
  output logic datapath_rst_n
);

  logic synchronized_rst_n;
  logic source_rst_n;

  // Synchronize both edges of the pin
  sdm_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synchronized_rst_n)
  );

  // Bypass the synchronizer in scan mode
  assign source_rst_n = scan_mode ? rst_n : synchronized_rst_n;

  // Register the distributed resets
  always_ff @(posedge clk) begin
    core_rst_n <= source_rst_n;
    datapath_rst_n <= source_rst_n && !bist_enable;
  end

endmodule
