// Fabric feedthrough

module trb_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [15:0]  out_ctrl
);

  logic         data_clk;
  logic [255:0] west_data;
  logic [255:0] east_data;
  logic [15:0]  west_ctrl;
  logic [15:0]  east_ctrl;

  // Hold the data stages while the fabric is in reset, when ft_out_ctrl is 0 and the data is unused.
  // Data and control stop and restart from the one synchronized level, so that they restart together.
  trb_clock_gate u_data_gate (
    .clk(clk),
    .enable(run),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Move data through the west and east columns
  always_ff @(posedge data_clk) begin
    west_data <= in_data;
    east_data <= west_data;
  end

  // Move control bits, cleared in reset
  always_ff @(posedge clk) begin
    if (!run) begin
      west_ctrl <= '0;
      east_ctrl <= '0;
    end else begin
      west_ctrl <= in_ctrl;
      east_ctrl <= west_ctrl;
    end
  end

  assign out_data = east_data;

  // Drop the control bits as soon as the reset asserts
  assign out_ctrl = east_ctrl & {16{rst_n}};

endmodule
