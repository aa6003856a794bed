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

  // Queue entries {symbol, carrier, data}, the oldest in entry 0
  logic [36:0]      incoming;
  logic [36:0]      entry [DEPTH+1];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_above;
  logic [DEPTH-1:0] filled_below;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic             pop;

  // Skid entries, the first drives the port
  logic [36:0]      skid_first;
  logic [36:0]      skid_second;
  logic             first_valid;
  logic             second_valid;
  logic             room;
  logic             beat;
  logic             beat_q;

  // Output credits
  logic [5:0]       credits;

  // Move the oldest entry into the skid buffer while it has room, whatever TREADY does
  assign incoming = {out_symbol, out_carrier, out_data};
  assign room = ~(first_valid & second_valid);
  assign pop = filled[0] & room;

  // Find the entry that a new result goes to: the first empty one, or the last full one during a pop
  assign filled_above = {1'b0, filled[DEPTH-1:1]};
  assign filled_below = {filled[DEPTH-2:0], 1'b1};
  assign tail = pop ? (filled & ~filled_above) : (~filled & filled_below);

  // Shift the entries toward entry 0 at each pop, so that the skid buffer loads from one register
  // and no read mux spans the queue. Each entry has its own clock gate.
  assign entry[DEPTH] = '0;
  assign entry_load = ({DEPTH{pop}} & filled_above) | ({DEPTH{out_valid}} & tail);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    trb_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [36:0] held;

    always_ff @(posedge entry_clk[i]) begin
      held <= filled_above[i] ? entry[i+1] : incoming;
    end

    assign entry[i] = held;
  end

  // Track the filled entries as a thermometer code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= (pop ? filled_above : filled) | ({DEPTH{out_valid}} & tail);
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

  // Load the first entry when it leaves or is empty and a result waits, the second when only the
  // first is full. These use enable muxes and no clock gate, because TREADY arrives late in the cycle.
  // The carrier and symbol bits are reset, so the idle stream shows no unknown sideband after a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_first[36:32] <= '0;
    end else if ((m_axis_tready || !first_valid) && (second_valid || pop)) begin
      skid_first <= second_valid ? skid_second : entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && !second_valid) begin
      skid_second <= entry[0];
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

  // Check the credits
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 6'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) issue_valid -> credits != 6'd0);

  // Check the thermometer code, and that the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) (filled & (filled + 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(out_valid && filled[DEPTH-1] && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) second_valid -> first_valid);

endmodule
