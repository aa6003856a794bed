// Radix-4 Booth multiplier with addends, in carry-save form

module trb_carry_save_multiplier #(
  parameter int          A_WIDTH = 16,
  parameter bit          A_SIGNED = 1'b1,
  parameter int          DIGITS = 9,
  parameter int          PRODUCTS = 1,
  parameter int          ADDENDS = 0,
  parameter int          ADD_SHIFT = 0,
  parameter logic [63:0] CONSTANT = '0,
  parameter int          WIDTH = A_WIDTH + 2 * DIGITS,
  parameter int          GROUPS = 1
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0]                            a,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                             one,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                             two,
  input  logic [PRODUCTS-1:0][DIGITS-1:0]                             negative,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1)-1:0][WIDTH-ADD_SHIFT-1:0] addend,
  output logic [GROUPS-1:0][WIDTH-1:0]                                sum,
  output logic [GROUPS-1:0][WIDTH-1:0]                                carry
);

  localparam int EXTENDED = A_SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int LAST = 2 * (DIGITS - 1);

  // Gather the constants of the sign handling
  function automatic logic [63:0] offset();
    logic [63:0] total;
    total = CONSTANT;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int j = 0; j < DIGITS; j++) begin
        total = total - (64'd1 << (EXTENDED + 2 * j));
      end
    end
    return total & ((64'd1 << WIDTH) - 64'd1);
  endfunction

  localparam logic [63:0] OFFSET = offset();
  localparam bit          SPARE = OFFSET[LAST] == 1'b0;
  localparam int          EXTRA = SPARE ? PRODUCTS - 1 : PRODUCTS;
  localparam int          ROWS = PRODUCTS * DIGITS + ADDENDS + EXTRA + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Form the partial products of each multiplicand
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [EXTENDED:0] a_single;
    logic [EXTENDED:0] a_double;

    // Prepare A and 2A at the width of one partial product
    if (A_SIGNED) begin : g_a_signed
      assign a_single = {a[p][A_WIDTH-1], a[p]};
    end else begin : g_a_unsigned
      assign a_single = {2'b00, a[p]};
    end

    assign a_double = {a_single[EXTENDED-1:0], 1'b0};

    // Select 0, A or 2A for each digit, inverted for a negative digit
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [EXTENDED:0] bits;
      logic [WIDTH-1:0]  row;

      assign bits = (({(EXTENDED+1){one[p][j]}} & a_single) | ({(EXTENDED+1){two[p][j]}} & a_double)) ^ {(EXTENDED+1){negative[p][j]}};
      assign row = WIDTH'({~bits[EXTENDED], bits[EXTENDED-1:0]}) << (2 * j);

      // Complete the previous digit's negation in the two free bits below this row
      if (j == 0) begin : g_first
        assign rows[p*DIGITS+j] = row;
      end else begin : g_next
        assign rows[p*DIGITS+j] = row | (WIDTH'(negative[p][j-1]) << (2 * j - 2));
      end
    end
  end

  // Place the addends, which wrap with the result and need no sign handling
  for (genvar i = 0; i < ADDENDS; i++) begin : g_addend
    assign rows[PRODUCTS*DIGITS+i] = WIDTH'(addend[i]) << ADD_SHIFT;
  end

  // Complete the last negations, the first in the constant row when that bit is free
  for (genvar p = 0; p < EXTRA; p++) begin : g_extra
    assign rows[PRODUCTS*DIGITS+ADDENDS+p] = WIDTH'(negative[PRODUCTS-1-p][DIGITS-1]) << LAST;
  end

  if (SPARE) begin : g_spare
    assign rows[ROWS-1] = OFFSET[WIDTH-1:0] | (WIDTH'(negative[0][DIGITS-1]) << LAST);
  end else begin : g_constant
    assign rows[ROWS-1] = OFFSET[WIDTH-1:0];
  end

  // Reduce all rows to one pair, or the lower and upper rows to a pair each for a register between
  if (GROUPS == 1) begin : g_whole
    trb_carry_save_tree #(
      .ROWS(ROWS),
      .WIDTH(WIDTH)
    ) u_tree (
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );
  end else begin : g_halves
    localparam int LOWER = (ROWS + 1) / 2;

    trb_carry_save_tree #(
      .ROWS(LOWER),
      .WIDTH(WIDTH)
    ) u_lower (
      .rows(rows[LOWER-1:0]),
      .sum(sum[0]),
      .carry(carry[0])
    );

    trb_carry_save_tree #(
      .ROWS(ROWS - LOWER),
      .WIDTH(WIDTH)
    ) u_upper (
      .rows(rows[ROWS-1:LOWER]),
      .sum(sum[1]),
      .carry(carry[1])
    );
  end

endmodule
