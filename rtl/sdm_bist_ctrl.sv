// Memory BIST control and crossings

module sdm_bist_ctrl
  import sdm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tap_tck,

  // TAP side
  input  logic                     tap_enable,
  output logic [MBIST_DR_BITS-1:0] tap_status,

  // Engines: four partitions, then the top
  output logic                     bist_enable,
  input  logic [4:0]               engine_done,
  input  logic [MBIST_DR_BITS-3:0] engine_fail
);

  logic                     enable_sync;
  logic                     all_done;
  logic                     done_final;
  logic [MBIST_DR_BITS-3:0] fail_held;
  logic                     done_tck;
  logic [MBIST_DR_BITS-3:0] fail_tck;

  // Bring the enable into the core clock
  sdm_sync #(
    .STAGES (2)
  ) u_enable_sync (
    .clk (clk),
    .d   (tap_enable),
    .q   (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else begin
      bist_enable <= enable_sync;
    end
  end

  // Hold fail while every engine is done, then raise done a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
      done_final <= 1'b0;
    end else begin
      all_done <= &engine_done;
      done_final <= all_done;
    end
  end

  always_ff @(posedge clk) begin
    if (&engine_done) begin
      fail_held <= engine_fail;
    end
  end

  // Send done to the TAP clock alone
  sdm_sync #(
    .STAGES (2)
  ) u_done_sync (
    .clk (tap_tck),
    .d   (done_final),
    .q   (done_tck)
  );

  // Qualify the held fail bits with the synchronized done
  assign fail_tck = done_tck ? fail_held : '0;
  assign tap_status = {fail_tck, |fail_tck, done_tck};

endmodule
