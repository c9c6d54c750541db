// Symbol store

module sdm_symbol_store
  import sdm_pkg::*;
#(
  parameter int READ_LAG = 115
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               check_enable,

  // Beat word, written at its index
  input  logic [6:0]                         write_address,
  input  logic [SRAMS_PER_PARTITION*64-1:0]  write_word,

  // Word of the beat READ_LAG beats older than the one written
  output logic [SRAMS_PER_PARTITION*64-1:0]  read_word,

  // Memory BIST
  input  logic                               bist_sel,
  input  logic                               bist_wr_en,
  input  logic [6:0]                         bist_wr_addr,
  input  logic [63:0]                        bist_wr_data,
  input  logic                               bist_rd_en,
  input  logic [6:0]                         bist_rd_addr,
  output logic [SRAMS_PER_PARTITION*64-1:0]  sram_data
);

  logic                              access;
  logic [6:0]                        address_q;
  logic [6:0]                        read_address;
  logic [SRAMS_PER_PARTITION*64-1:0] word_q;

  // Open the SRAMs once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= 1'b1;
    end
  end

  // Register the write next to the SRAMs
  always_ff @(posedge clk) begin
    address_q <= write_address;
    word_q <= write_word;
  end

  // Derive the read address from the write address register, so that no word
  // can be read in the cycle it is written, even where the index jumps
  assign read_address = address_q - 7'(READ_LAG);

  for (genvar s = 0; s < SRAMS_PER_PARTITION; s++) begin : g_sram
    sdm_sram_128x64 u_sram (
      .clk          (clk),
      .check_enable (check_enable),
      .wr_en        (access),
      .wr_addr      (address_q),
      .wr_data      (word_q[s*64 +: 64]),
      .rd_en        (access),
      .rd_addr      (read_address),
      .rd_data      (sram_data[s*64 +: 64]),
      .bist_sel     (bist_sel),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );
  end

  // Register the read word
  always_ff @(posedge clk) begin
    read_word <= sram_data;
  end

endmodule
