// March C- memory BIST engine

module sdm_mbist #(
  parameter int SRAMS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  output logic                 done,
  output logic [SRAMS-1:0]     fail,

  // Shared SRAM access
  output logic                 bist_sel,
  output logic                 bist_wr_en,
  output logic [6:0]           bist_wr_addr,
  output logic [63:0]          bist_wr_data,
  output logic                 bist_rd_en,
  output logic [6:0]           bist_rd_addr,
  input  logic [SRAMS*64-1:0]  rd_data
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                    enable_q;
  logic                    running;
  logic                    finished;
  logic [2:0]              element;
  logic [6:0]              count;
  logic                    write_phase;
  logic                    has_read;
  logic                    has_write;
  logic                    issue_write;
  logic                    descending;
  logic                    value;
  logic [6:0]              address;
  logic                    value_q;
  logic                    check_read;
  logic                    check_value;
  logic [SRAMS-1:0]        mismatch;

  // Decode the element
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign issue_write = has_write && (write_phase || !has_read);
  assign descending = element == 3'd3 || element == 3'd4;
  assign value = issue_write ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;
  assign address = descending ? ~count : count;

  // Step through the march, one operation a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      enable_q <= 1'b0;
      running <= 1'b0;
      finished <= 1'b0;
      element <= '0;
      count <= '0;
      write_phase <= 1'b0;
    end else begin
      enable_q <= 1'b1;
      if (!enable_q) begin
        running <= 1'b1;
      end else if (running) begin
        if (has_read && has_write && !write_phase) begin
          write_phase <= 1'b1;
        end else begin
          write_phase <= 1'b0;
          count <= count + 7'd1;
          if (count == 7'd127) begin
            element <= element + 3'd1;
            if (element == LAST_ELEMENT) begin
              running <= 1'b0;
              finished <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Register the SRAM operation
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      bist_sel <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
    end else begin
      bist_sel <= 1'b1;
      bist_wr_en <= running && issue_write;
      bist_rd_en <= running && !issue_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_wr_addr <= address;
    value_q <= value;
  end

  assign bist_rd_addr = bist_wr_addr;
  assign bist_wr_data = {64{value_q}};

  // Follow each read to its data, which the SRAM registers one edge later
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      check_read <= 1'b0;
    end else begin
      check_read <= bist_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= value_q;
  end

  // Compare every SRAM with the expected word
  for (genvar s = 0; s < SRAMS; s++) begin : g_compare
    assign mismatch[s] = rd_data[s*64 +: 64] != {64{check_value}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (check_read) begin
        fail <= fail | mismatch;
      end
      done <= finished && !bist_rd_en && !check_read;
    end
  end

endmodule
