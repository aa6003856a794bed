// Carry-save sum of shifted signed terms

module trb_weighted_sum #(
  parameter int                 TERMS = 2,
  parameter int                 IN_WIDTH = 16,
  parameter int                 WIDTH = 20,
  parameter logic [4*TERMS-1:0] SHIFTS = '0,
  parameter logic [TERMS-1:0]   NEGATE = '0
) (
  input  logic [TERMS-1:0][IN_WIDTH-1:0] terms,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // Gather the constants of the sign handling, modulo the width
  function automatic logic [63:0] offset();
    logic [63:0] total;
    int shift;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      shift = int'(SHIFTS[4*t +: 4]);
      total = total - (64'd1 << (IN_WIDTH - 1 + shift));
      if (NEGATE[t]) begin
        total = total + (64'd1 << shift);
      end
    end
    return total & ((64'd1 << WIDTH) - 64'd1);
  endfunction

  // Find an unshifted term, whose free upper bits take the high constant
  function automatic int upper_term();
    for (int t = TERMS - 1; t >= 0; t--) begin
      if (SHIFTS[4*t +: 4] == 4'd0) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Share the low constant among the free lower bits of the shifted terms
  function automatic logic [63:0] lower_part(int term);
    logic [63:0] remaining;
    logic [63:0] room;
    logic [63:0] part;
    remaining = offset() & ((64'd1 << IN_WIDTH) - 64'd1);
    part = '0;
    for (int t = 0; t <= term; t++) begin
      room = (64'd1 << SHIFTS[4*t +: 4]) - 64'd1;
      part = (remaining < room) ? remaining : room;
      remaining = remaining - part;
    end
    return part;
  endfunction

  // Check that the shares cover the low constant
  function automatic bit foldable();
    logic [63:0] placed;
    placed = '0;
    for (int t = 0; t < TERMS; t++) begin
      placed = placed + lower_part(t);
    end
    return upper_term() >= 0 && placed == (offset() & ((64'd1 << IN_WIDTH) - 64'd1));
  endfunction

  localparam logic [63:0] OFFSET = offset();
  localparam logic [63:0] HIGH = OFFSET & ~((64'd1 << IN_WIDTH) - 64'd1);
  localparam int          UPPER = upper_term();
  localparam bit          FOLD = foldable();
  localparam int          ROWS = FOLD ? TERMS : TERMS + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Invert the sign bit, or every other bit for a negated term
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    localparam logic [63:0] FILL = FOLD ? (lower_part(t) | (t == UPPER ? HIGH : 64'd0)) : 64'd0;

    logic [IN_WIDTH-1:0] bits;

    if (NEGATE[t]) begin : g_negative
      assign bits = {terms[t][IN_WIDTH-1], ~terms[t][IN_WIDTH-2:0]};
    end else begin : g_positive
      assign bits = {~terms[t][IN_WIDTH-1], terms[t][IN_WIDTH-2:0]};
    end

    // Place the constant in bits that the term leaves free, which saves a row
    assign rows[t] = (WIDTH'(bits) << SHIFTS[4*t +: 4]) | FILL[WIDTH-1:0];
  end

  if (!FOLD) begin : g_offset
    assign rows[TERMS] = OFFSET[WIDTH-1:0];
  end

  // Reduce to a sum and carry pair
  trb_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
