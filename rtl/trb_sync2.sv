// Two-flop synchronizer

module trb_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Sample the asynchronous input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
    end else begin
      meta <= d;
    end
  end

  // Resolve into the receiving domain
  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
