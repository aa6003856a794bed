// Read select

module trb_read_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic [2:0]       issue_bank,
  input  logic             issue_odd,
  input  logic [8*64-1:0]  bank_data,
  output logic [127:0]     window_data
);

  // Issue fields at E1 and E2
  logic        e1_valid;
  logic [2:0]  e1_bank;
  logic        e1_odd;
  logic        e2_valid;
  logic [63:0] e2_select;

  // Source of each window sample
  logic [2:0]  source_pos [4];
  logic [2:0]  source_bank [4];
  logic [31:0] sample [4];
  logic        e1_clk;
  logic        e2_clk;
  logic        window_clk;

  // Gate the issue fields and the window by their valid strobes
  trb_clock_gate u_e1_gate (
    .clk(clk),
    .enable(issue_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e1_clk)
  );

  trb_clock_gate u_e2_gate (
    .clk(clk),
    .enable(e1_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e2_clk)
  );

  trb_clock_gate u_window_gate (
    .clk(clk),
    .enable(e2_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // Carry the issue to E2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= issue_valid;
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge e1_clk) begin
    if (!rst_n) begin
      e1_bank <= '0;
      e1_odd <= 1'b0;
    end else begin
      e1_bank <= issue_bank;
      e1_odd <= issue_odd;
    end
  end

  // Find each sample among the six halves of words j-1, j and j+1.
  // Sample p sits at half p+1 for even m and p+2 for odd m.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_pos[p] = 3'(p + 1) + {2'b00, e1_odd};
      source_bank[p] = e1_bank + {1'b0, source_pos[p][2:1]};
    end
  end

  // Register one-hot selects of bank and half at E2
  always_ff @(posedge e2_clk) begin
    if (!rst_n) begin
      e2_select <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        e2_select[16*p +: 16] <= 16'(1) << {source_bank[p], source_pos[p][0]};
      end
    end
  end

  // Pick the four samples straight from the eight bank words
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sample[p] = '0;
      for (int b = 0; b < 8; b++) begin
        for (int h = 0; h < 2; h++) begin
          sample[p] = sample[p] | ({32{e2_select[16*p + 2*b + h]}} & bank_data[64*b + 32*h +: 32]);
        end
      end
    end
  end

  // Register the window at E3
  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        window_data[32*p +: 32] <= sample[p];
      end
    end
  end

  // Check each select is one-hot when used
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) e2_valid -> (e2_select[16*p +: 16] != 16'd0)
      && ((e2_select[16*p +: 16] & (e2_select[16*p +: 16] - 16'd1)) == 16'd0));
  end

endmodule
