// Two-flop synchronizer with metastability

module trb_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The script turns flops on this clock into one step of the solver
  (* gclk *) logic global_clock;

  // Each bit resolves to its new value or to the one before the last step
  (* anyseq *) logic [WIDTH-1:0] resolve_new;

  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] meta;

  always_ff @(posedge global_clock) begin
    d_before <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
    end else begin
      meta <= (resolve_new & d) | (~resolve_new & d_before);
    end
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
