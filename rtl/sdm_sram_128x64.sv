// Two-port SRAM wrapper

module sdm_sram_128x64 (
  input  logic        clk,
  input  logic        check_enable,

  // Functional ports
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  // BIST ports, selected while bist_sel is high
  input  logic        bist_sel,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;
  logic        collision;
  bit   [3:0]  settle_count = 4'd0;

  // Select functional or BIST access
  assign write_enable = bist_sel ? bist_wr_en : wr_en;
  assign write_address = bist_sel ? bist_wr_addr : wr_addr;
  assign write_data = bist_sel ? bist_wr_data : wr_data;
  assign read_enable = bist_sel ? bist_rd_en : rd_en;
  assign read_address = bist_sel ? bist_rd_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

  // The macro gives no defined data for a word read in the cycle it is written
  // Check from the sixteenth cycle on, since the enables come from registers
  // that reset reaches only after its synchronizer and distribution, and only
  // while check_enable is high, since scan data may collide. The counter
  // drives nothing and synthesis removes it.
  assign collision = read_enable === 1'b1 && write_enable === 1'b1 && read_address == write_address;

  always_ff @(posedge clk) begin
    if (settle_count != 4'hF) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && settle_count == 4'hF) begin
      assert (!collision)
        else $error("sdm_sram_128x64: word %0d read in the cycle it is written", read_address);
    end
  end

endmodule
