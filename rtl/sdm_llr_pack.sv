// LLR packing at the east edge

module sdm_llr_pack
  import sdm_pkg::*;
(
  input  logic                                clk,
  input  logic                                clk_ungated,
  input  logic                                rst_n,
  input  logic                                check_enable,

  // Beat flags from the ingress output register
  input  logic                                beat_valid,
  input  logic                                beat_sof,
  input  logic [INDEX_BITS-1:0]               beat_index,

  // Partition outputs, partition 0 in the low bits
  input  logic [4*INDEX_BITS-1:0]             partition_index,
  input  logic [SYMBOLS*2*LLR_BITS-1:0]       partition_llr,

  // East-edge ports
  output logic                                llr_valid,
  output logic                                llr_sof,
  output logic [SYMBOLS*2*LLR_BITS-1:0]       llr_data
);

  // The line starts one edge after the ingress output register
  localparam int LINE = LATENCY - INGRESS_DEPTH;

  logic [LINE-1:0]                  line_valid;
  logic [LINE-1:0]                  line_sof;
  logic [SYMBOLS*2*LLR_BITS-1:0]    pack;
  logic [INDEX_BITS-1:0]            expected_index;
  logic                             index_match;
  bit                               check_armed = 1'b0;

  // Delay the beat flags on the ungated branch
  always_ff @(posedge clk_ungated) begin
    if (!rst_n) begin
      line_valid <= '0;
      llr_valid <= 1'b0;
      llr_sof <= 1'b0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], beat_valid};
      llr_valid <= line_valid[LINE-1];
      llr_sof <= line_valid[LINE-1] && line_sof[LINE-1];
    end
  end

  always_ff @(posedge clk_ungated) begin
    line_sof <= {line_sof[LINE-2:0], beat_sof};
  end

  // Register the partitions' LLRs
  always_ff @(posedge clk) begin
    pack <= partition_llr;
  end

  // Send zeros in every cycle without a beat
  always_ff @(posedge clk) begin
    if (line_valid[LINE-1]) begin
      llr_data <= pack;
    end else begin
      llr_data <= '0;
    end
  end

  // Check the partitions' tags against the running index
  assign expected_index = beat_index - INDEX_BITS'(PART_LATENCY + 1);

  assign index_match = partition_index == {4{expected_index}};

  // Arm the check at the first reset, since the reset register itself starts
  // at an arbitrary value. The flag drives nothing and synthesis removes it.
  always_ff @(posedge clk_ungated) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_ungated) begin
    if (check_enable && check_armed && rst_n && line_valid[LINE-2]) begin
      assert (index_match)
        else $error("sdm_llr_pack: partitions sent indices %h, expected %0d each", partition_index, expected_index);
    end
  end

endmodule
