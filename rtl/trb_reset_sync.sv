// Reset synchronizer

module trb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic release_meta;

  // Assert at once, release after two edges of clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      rst_n <= release_meta;
    end
  end

endmodule
