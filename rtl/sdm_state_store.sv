// State store

module sdm_state_store
  import sdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               check_enable,

  // Word of one step, written in the cycle after the request
  input  logic                               write_request,
  input  logic [STEP_BITS-1:0]               write_step,
  input  logic [HYPOTHESES*STATE_BITS-1:0]   write_alpha,
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]   write_gamma,

  // Word of one step, read in the cycle after the request
  input  logic                               read_request,
  input  logic [STEP_BITS-1:0]               read_step,
  output logic [HYPOTHESES*STATE_BITS-1:0]   read_alpha,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]   read_gamma,

  // Memory BIST
  input  logic                               bist_sel,
  input  logic                               bist_wr_en,
  input  logic [6:0]                         bist_wr_addr,
  input  logic [63:0]                        bist_wr_data,
  input  logic                               bist_rd_en,
  input  logic [6:0]                         bist_rd_addr,
  output logic [63:0]                        sram_data
);

  logic                   write_enable;
  logic [STEP_BITS-1:0]   write_address;
  logic                   read_enable;
  logic [STEP_BITS-1:0]   read_address;

  // Register the controls next to the SRAM. A read and a write in one cycle
  // are always 15 or more steps apart, except while stale steps drain after
  // the clock was stopped, so a read that meets the written word is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
      read_enable <= read_request && !(write_request && read_step == write_step);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_step;
    read_address <= read_step;
  end

  sdm_sram_128x64 u_sram (
    .clk          (clk),
    .check_enable (check_enable),
    .wr_en        (write_enable),
    .wr_addr      (write_address),
    .wr_data      ({write_alpha, write_gamma}),
    .rd_en        (read_enable),
    .rd_addr      (read_address),
    .rd_data      (sram_data),
    .bist_sel     (bist_sel),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  assign read_alpha = sram_data[HYPOTHESES*GAMMA_BITS +: HYPOTHESES*STATE_BITS];
  assign read_gamma = sram_data[HYPOTHESES*GAMMA_BITS-1:0];

endmodule
