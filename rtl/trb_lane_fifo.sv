// Lane FIFO

module trb_lane_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_run,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_clear,
  output logic             rd_drop,
  input  logic             scan_en
);

  localparam int DEPTH = 8;

  logic             wr_clear_n;
  logic [3:0]       wr_bin;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_seen;
  logic             full;
  logic             wr_enable;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH:0]   entry [DEPTH];
  logic             drop_pending;

  logic             rd_lane_run;
  logic             rd_empty;
  logic [3:0]       rd_bin;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_seen;
  logic             rd_enable;
  logic             lane_clear_pending;

  // Clear both pointers on a core reset, which also clears everything that reads the FIFO
  trb_reset_sync u_wr_clear_sync (
    .clk(wr_clk),
    .async_rst_n(rd_rst_n),
    .rst_n(wr_clear_n)
  );

  // Take the lane reset into core_clk on both edges. Its assertion must reach the ring writer only at
  // clock edges, so the read side stops and flushes from a synchronized level and no pointer jumps.
  trb_sync2 u_rd_lane_sync (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(wr_rst_n),
    .q(rd_lane_run)
  );

  // Pointers cross as Gray code
  trb_sync2 #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_clear_n),
    .d(rd_gray),
    .q(rd_gray_seen)
  );

  trb_sync2 #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_seen)
  );

  // Write side
  assign full = (wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});

  // Stop writing while the lane is in reset, from wr_run, which changes only at wr_clk edges
  assign wr_enable = wr_valid & wr_run & wr_clear_n & ~full;

  always_ff @(posedge wr_clk) begin
    if (!wr_clear_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_enable) begin
      wr_bin <= wr_bin + 4'd1;
      wr_gray <= (wr_bin + 4'd1) ^ ((wr_bin + 4'd1) >> 1);
    end
  end

  // Since ECO 1: remember a word dropped at a full FIFO until the next word is written, and write it
  // as one more bit of that word, so that the report crosses with the word under the Gray pointers.
  always_ff @(posedge wr_clk) begin
    if (!wr_clear_n || !wr_run) begin
      drop_pending <= 1'b0;
    end else if (wr_enable) begin
      drop_pending <= 1'b0;
    end else if (wr_valid && full) begin
      drop_pending <= 1'b1;
    end
  end

  // Gate each entry by its write enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH:0] word;

    assign entry_enable[i] = wr_enable & (wr_bin[2:0] == 3'(i));

    trb_clock_gate u_entry_gate (
      .clk(wr_clk),
      .enable(entry_enable[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= {drop_pending, wr_data};
    end

    assign entry[i] = word;
  end

  // Read side. The entries are read on core_clk only after their write has crossed with the
  // write pointer, so the path from an entry to the core is a bounded crossing, not a timed path.
  assign rd_empty = (rd_gray == wr_gray_seen);

  assign rd_valid = rd_lane_run & ~rd_empty;

  // Discard the lane's words while it is in reset, one a cycle, so the read pointer keeps to Gray steps
  assign rd_enable = ~rd_empty & (rd_pop | ~rd_lane_run);

  assign rd_data = entry[rd_bin[2:0]][WIDTH-1:0];

  // Since ECO 1: the word at the head follows one or more dropped words
  assign rd_drop = entry[rd_bin[2:0]][WIDTH];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_enable) begin
      rd_bin <= rd_bin + 4'd1;
      rd_gray <= (rd_bin + 4'd1) ^ ((rd_bin + 4'd1) >> 1);
    end
  end

  // Pulse rd_clear once after a lane reset ends
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      lane_clear_pending <= 1'b0;
      rd_clear <= 1'b0;
    end else begin
      lane_clear_pending <= ~rd_lane_run;
      rd_clear <= lane_clear_pending & rd_lane_run;
    end
  end

  // Pointer properties
  logic [3:0] rd_seen_bin;
  logic [3:0] wr_seen_bin;
  logic [3:0] wr_count_seen;
  logic [3:0] rd_count_seen;

  for (genvar b = 0; b < 4; b++) begin : g_gray_to_bin
    assign rd_seen_bin[b] = ^rd_gray_seen[3:b];
    assign wr_seen_bin[b] = ^wr_gray_seen[3:b];
  end

  assign wr_count_seen = wr_bin - rd_seen_bin;
  assign rd_count_seen = wr_seen_bin - rd_bin;

  assert property (@(posedge wr_clk) disable iff (!wr_clear_n) wr_count_seen <= 4'd8);
  assert property (@(posedge wr_clk) disable iff (!wr_clear_n) !(wr_enable && wr_count_seen == 4'd8));
  assert property (@(posedge wr_clk) disable iff (!wr_clear_n) $countones(wr_gray ^ $past(wr_gray)) <= 1);
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_count_seen <= 4'd8);
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !(rd_enable && rd_gray == wr_gray_seen));
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
