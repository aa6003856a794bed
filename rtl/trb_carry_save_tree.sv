// Carry-save adder tree

module trb_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT = 2 * GROUPS + ROWS % 3;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_layer
    logic [NEXT-1:0][WIDTH-1:0] next;

    // Reduce each group of three rows to two
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = rows[3*group];
      assign y = rows[3*group+1];
      assign z = rows[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign next[2*group] = x ^ y ^ z;
      assign next[2*group+1] = {majority, 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next[row-GROUPS] = rows[row];
    end

    // Reduce the next layer
    trb_carry_save_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(next),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
