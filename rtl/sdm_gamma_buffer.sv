// Gamma register buffer

module sdm_gamma_buffer
  import sdm_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                               clk,

  // Gamma and bank of one step, at entry (step mod ENTRIES)
  input  logic                               write_enable,
  input  logic [$clog2(ENTRIES)-1:0]         write_entry,
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]   write_gamma,
  input  logic                               write_bank,

  // Entry that the acquiring unit reads
  input  logic [$clog2(ENTRIES)-1:0]         read_entry,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]   read_gamma,
  output logic                               read_bank,

  // Bank of every entry
  output logic [ENTRIES-1:0]                 banks
);

  logic [HYPOTHESES*GAMMA_BITS-1:0]   entry_gamma [ENTRIES];
  logic [ENTRIES-1:0]                 entry_bank;

  // Write one entry per step
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry_gamma[write_entry] <= write_gamma;
      entry_bank[write_entry] <= write_bank;
    end
  end

  assign read_gamma = entry_gamma[read_entry];
  assign read_bank = entry_bank[read_entry];
  assign banks = entry_bank;

endmodule
