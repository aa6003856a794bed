// Radix-4 Booth recoder

module trb_booth_recoder #(
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int DIGITS = ((B_SIGNED ? B_WIDTH : B_WIDTH + 1) + 1) / 2
) (
  input  logic [B_WIDTH-1:0] b,
  output logic [DIGITS-1:0]  one,
  output logic [DIGITS-1:0]  two,
  output logic [DIGITS-1:0]  negative
);

  logic [2*DIGITS:0] window;

  // Extend B by its sign and a zero below
  if (2 * DIGITS == B_WIDTH) begin : g_even
    assign window = {b, 1'b0};
  end else if (B_SIGNED) begin : g_signed
    assign window = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  end else begin : g_unsigned
    assign window = {{(2*DIGITS-B_WIDTH){1'b0}}, b, 1'b0};
  end

  // Recode each overlapping triplet into a digit from -2 to 2
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = window[2*j +: 3];
    assign one[j] = triplet[0] ^ triplet[1];
    assign two[j] = (triplet == 3'b100) || (triplet == 3'b011);
    assign negative[j] = triplet[2];
  end

endmodule
