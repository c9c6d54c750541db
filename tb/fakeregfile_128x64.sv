// fakeregfile_128x64 behavioural model

// The kit ships a model with the ports of another memory, so this one follows
// the Liberty and LEF views: separate read and write clocks, a registered read
// and a bit-masked write. A read of the word written in the same edge returns
// X, which the SRAM wrapper's assertion is there to prevent.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  logic [63:0] stuck_low = '0;
  logic [63:0] stuck_high = '0;
  string       faulty;
  int          bit_number;

  // Plant stuck cells from plusargs
  // +sram_stuck0=N or +sram_stuck1=N holds bit N of every word, in each
  // instance whose path contains +sram_faulty=TEXT, or in all of them. The bit
  // is forced as the word is written, which March C- does before any read.
  initial begin
    if (!$value$plusargs("sram_faulty=%s", faulty) || path_holds($sformatf("%m"), faulty)) begin
      if ($value$plusargs("sram_stuck0=%d", bit_number)) begin
        stuck_low[bit_number] = 1'b1;
      end
      if ($value$plusargs("sram_stuck1=%d", bit_number)) begin
        stuck_high[bit_number] = 1'b1;
      end
      if ((stuck_low | stuck_high) != '0) begin
        $display("%m: bits %h stuck at 0, bits %h stuck at 1", stuck_low, stuck_high);
      end
    end
  end

  function automatic bit path_holds(string path, string part);
    for (int k = 0; k + part.len() <= path.len(); k++) begin
      if (path.substr(k, k + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= ((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & ~stuck_low | stuck_high;
    end
  end

  // Register read data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
