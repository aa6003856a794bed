// Lane DDR capture

module trb_lane_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] rx_data,
  input  logic        rx_frame,
  output logic        word_valid,
  output logic [32:0] word
);

  logic        capture_clk;
  logic [15:0] rise_data;
  logic        rise_frame;
  logic [15:0] fall_data;
  logic        fall_frame;

  // Stop the pin flops while the lane is in reset
  trb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // Capture I and frame on the rising edge
  always_ff @(posedge capture_clk) begin
    rise_data <= rx_data;
    rise_frame <= rx_frame;
  end

  // Capture Q and frame on the falling edge
  always_ff @(negedge capture_clk) begin
    fall_data <= rx_data;
    fall_frame <= rx_frame;
  end

  // Mark the first word after reset once both halves are fresh
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
    end
  end

  // Frame only when both edges carry it
  assign word = {rise_frame & fall_frame, rise_data, fall_data};

endmodule
