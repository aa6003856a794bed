// Output queue and skid buffer

module trb_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  output logic        credit_ok,
  input  logic        out_valid,
  input  logic [3:0]  out_carrier,
  input  logic [31:0] out_data,
  input  logic        out_symbol,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tsymbol,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 32;
  localparam int CREDITS = 34;

  // Queue entries {symbol, carrier, data}
  logic [36:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [5:0]  count;
  logic [36:0] head;
  logic        pop;

  // Skid entries, the first drives the port
  logic [36:0] skid_first;
  logic [36:0] skid_second;
  logic        first_valid;
  logic        second_valid;
  logic        beat;
  logic        beat_q;

  // Output credits
  logic [5:0]  credits;

  // Write each entry under its own clock gate
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = out_valid & (write_ptr == 5'(i));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    trb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [36:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= {out_symbol, out_carrier, out_data};
    end

    assign entry[i] = held;
  end

  // Move the head into the skid buffer while it has room, whatever TREADY does
  assign head = entry[read_ptr];
  assign pop = (count != 6'd0) & ~(first_valid & second_valid);

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (out_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count <= count + 6'(out_valid) - 6'(pop);
    end
  end

  // Shift the skid buffer on TREADY directly
  assign beat = first_valid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (m_axis_tready || !first_valid) begin
      first_valid <= second_valid | pop;
      second_valid <= 1'b0;
    end else if (!second_valid) begin
      second_valid <= pop;
    end
  end

  // Load the first entry when it leaves or is empty, the second when only the first is full.
  // These use enable muxes and no clock gate, because TREADY arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (m_axis_tready || !first_valid) begin
      skid_first <= second_valid ? skid_second : head;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && !second_valid) begin
      skid_second <= head;
    end
  end

  // Drive the stream, forced idle from the moment reset asserts
  assign m_axis_tdata = skid_first[31:0];
  assign m_axis_tuser = skid_first[35:32];
  assign m_axis_tsymbol = skid_first[36];
  assign m_axis_tvalid = first_valid & rst_n;

  // Take a credit at each issue and return it one edge after its beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      credits <= 6'(CREDITS);
    end else begin
      beat_q <= beat;
      credits <= credits - 6'(issue_valid) + 6'(beat_q);
    end
  end

  assign credit_ok = credits > 6'(issue_valid);

  // Check the credits and the pointers
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 6'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) issue_valid -> credits != 6'd0);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 6'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) 5'(write_ptr - read_ptr) == count[4:0]);
  assert property (@(posedge clk) disable iff (!rst_n) !(out_valid && count == 6'(DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) second_valid -> first_valid);

endmodule
