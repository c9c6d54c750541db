// Gamma register buffer

module sdm_gamma_buffer
  import sdm_pkg::*;
(
  input  logic                               clk,

  // Gamma and bank of one step, at entry (step mod 32)
  input  logic                               write_enable,
  input  logic [4:0]                         write_entry,
  input  logic [HYPOTHESES*GAMMA_BITS-1:0]   write_gamma,
  input  logic                               write_bank,

  // Entries (read_entry) and (read_entry + 16), which the two acquiring
  // units need in the same cycle
  input  logic [3:0]                         read_entry,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]   low_gamma,
  output logic                               low_bank,
  output logic [HYPOTHESES*GAMMA_BITS-1:0]   high_gamma,
  output logic                               high_bank,

  // Bank of every entry
  output logic [31:0]                        banks
);

  localparam int ENTRIES = 32;

  logic [HYPOTHESES*GAMMA_BITS-1:0]   entry_gamma [ENTRIES];
  logic [ENTRIES-1:0]                 entry_bank;

  // Write one entry per step
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry_gamma[write_entry] <= write_gamma;
      entry_bank[write_entry] <= write_bank;
    end
  end

  // Read both halves at one address
  assign low_gamma = entry_gamma[{1'b0, read_entry}];
  assign low_bank = entry_bank[{1'b0, read_entry}];
  assign high_gamma = entry_gamma[{1'b1, read_entry}];
  assign high_bank = entry_bank[{1'b1, read_entry}];

  assign banks = entry_bank;

endmodule
