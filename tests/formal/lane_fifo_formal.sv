// Lane FIFO clear and lane reset proof

module lane_fifo_formal #(
  parameter int MIN_EDGES = 1,
  parameter bit CHECK_STALE = 1'b0,
  parameter int STOP_WR_EDGES = 3,
  parameter int FLUSH_RD_EDGES = 8
) (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       wr_rst_n,
  input logic       core_rst_n,
  input logic       wr_valid,
  input logic       rd_pop
);

  // The script turns flops on this clock into one step of the solver
  (* gclk *) logic global_clock;

  logic       rd_rst_n;
  logic       wr_run;
  logic [2:0] wr_data;
  logic       rd_valid;
  logic [2:0] rd_data;
  logic       rd_clear;

  // Core reset and lane reset synchronizers, as in the top level
  trb_reset_sync u_core_reset_sync (
    .clk(rd_clk),
    .async_rst_n(core_rst_n),
    .rst_n(rd_rst_n)
  );

  trb_sync2 u_rx_reset_sync (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(wr_rst_n),
    .q(wr_run)
  );

  trb_lane_fifo #(
    .WIDTH(3)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_run(wr_run),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop),
    .rd_clear(rd_clear),
    .rd_drop(),
    .scan_en(1'b0)
  );

  // Values of the previous solver step
  logic       started = 1'b0;
  logic       wr_clk_before;
  logic       rd_clk_before;
  logic       wr_rst_n_before;
  logic       core_rst_n_before;
  logic       rd_rst_n_before;
  logic       wr_enable_before;
  logic [2:0] wr_index_before;
  logic       rd_enable_before;
  logic       rd_valid_before;
  logic [2:0] rd_index_before;
  logic [2:0] rd_data_before;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    wr_clk_before <= wr_clk;
    rd_clk_before <= rd_clk;
    wr_rst_n_before <= wr_rst_n;
    core_rst_n_before <= core_rst_n;
    rd_rst_n_before <= rd_rst_n;
    wr_enable_before <= dut.wr_enable;
    wr_index_before <= dut.wr_bin[2:0];
    rd_enable_before <= dut.rd_enable;
    rd_valid_before <= rd_valid;
    rd_index_before <= dut.rd_bin[2:0];
    rd_data_before <= rd_data;
  end

  // A read takes the head word, as a pop or as a discard in a lane reset. The read pointer's
  // synchronous clear wins over a read at the same edge.
  logic wr_rise;
  logic rd_rise;
  logic write_now;
  logic read_now;
  logic pop_now;
  logic clear_now;

  assign wr_rise = wr_clk & ~wr_clk_before;
  assign rd_rise = rd_clk & ~rd_clk_before;
  assign write_now = started & wr_rise & wr_enable_before;
  assign read_now = started & rd_rise & rd_enable_before & rd_rst_n_before;
  assign pop_now = read_now & rd_valid_before;
  assign clear_now = ~rd_rst_n;

  // Start with both resets asserted
  always_comb begin
    if (!started) begin
      assume (!wr_rst_n && !core_rst_n);
    end
  end

  // Hold the core reset for MIN_EDGES edges of both clocks
  logic [1:0] core_reset_wr_edges = '0;
  logic [1:0] core_reset_rd_edges = '0;

  always_ff @(posedge global_clock) begin
    if (core_rst_n) begin
      core_reset_wr_edges <= '0;
      core_reset_rd_edges <= '0;
    end else begin
      if (started && !core_rst_n_before && wr_rise && core_reset_wr_edges != 2'd3) begin
        core_reset_wr_edges <= core_reset_wr_edges + 2'd1;
      end
      if (started && !core_rst_n_before && rd_rise && core_reset_rd_edges != 2'd3) begin
        core_reset_rd_edges <= core_reset_rd_edges + 2'd1;
      end
    end
  end

  always_comb begin
    if (started && !core_rst_n_before && (core_reset_wr_edges < MIN_EDGES || core_reset_rd_edges < MIN_EDGES)) begin
      assume (!core_rst_n);
    end
  end

  // Hold the lane reset, in the stale check only, for STOP_WR_EDGES edges of wr_clk and then
  // FLUSH_RD_EDGES edges of rd_clk. The other checks take a lane reset of any length.
  logic [2:0] lane_reset_wr_edges = '0;
  logic [3:0] lane_reset_rd_edges = '0;

  always_ff @(posedge global_clock) begin
    if (wr_rst_n) begin
      lane_reset_wr_edges <= '0;
      lane_reset_rd_edges <= '0;
    end else if (started && !wr_rst_n_before) begin
      if (wr_rise && lane_reset_wr_edges != 3'd7) begin
        lane_reset_wr_edges <= lane_reset_wr_edges + 3'd1;
      end
      if (rd_rise && lane_reset_wr_edges >= 3'(STOP_WR_EDGES) && lane_reset_rd_edges != 4'd15) begin
        lane_reset_rd_edges <= lane_reset_rd_edges + 4'd1;
      end
    end
  end

  always_comb begin
    if (CHECK_STALE && started && !wr_rst_n_before
        && (lane_reset_wr_edges < 3'(STOP_WR_EDGES) || lane_reset_rd_edges < 4'(FLUSH_RD_EDGES))) begin
      assume (!wr_rst_n);
    end
  end

  // Number the writes, so that the data read shows its order
  logic [7:0] fresh = '0;
  logic [7:0] stale = '0;
  logic [2:0] write_serial = '0;
  logic [2:0] read_serial = '0;
  logic       read_since_clear = 1'b0;
  logic [7:0] fresh_next;

  assign wr_data = write_serial;

  // Track entries written since the last core reset and not yet read, and those of them that
  // were already there when a lane reset ended
  always_comb begin
    fresh_next = fresh;
    if (read_now) begin
      fresh_next[rd_index_before] = 1'b0;
    end
    if (write_now) begin
      fresh_next[wr_index_before] = 1'b1;
    end
  end

  always_ff @(posedge global_clock) begin
    if (clear_now) begin
      fresh <= '0;
      stale <= '0;
      read_since_clear <= 1'b0;
    end else begin
      fresh <= fresh_next;
      if (started && wr_rst_n && !wr_rst_n_before) begin
        stale <= fresh_next;
      end else begin
        stale <= stale & fresh_next;
      end
      if (read_now) begin
        read_since_clear <= 1'b1;
        read_serial <= rd_data_before;
      end
    end
    if (write_now) begin
      write_serial <= write_serial + 3'd1;
    end
  end

  // Read only fresh entries, in order, through every lane reset, and never overwrite one
  always_comb begin
    if (!CHECK_STALE) begin
      if (read_now) begin
        assert (fresh[rd_index_before]);
        if (read_since_clear) begin
          assert (rd_data_before == read_serial + 3'd1);
        end
      end
      if (write_now && !clear_now) begin
        assert (!fresh[wr_index_before] || (read_now && rd_index_before == wr_index_before));
      end
    end
  end

  // Stop the core side from the third rd_clk edge of a lane reset
  logic [1:0] lane_stop_edges = '0;

  always_ff @(posedge global_clock) begin
    if (wr_rst_n) begin
      lane_stop_edges <= '0;
    end else if (rd_rise && lane_stop_edges != 2'd3) begin
      lane_stop_edges <= lane_stop_edges + 2'd1;
    end
  end

  always_comb begin
    if (!CHECK_STALE && lane_stop_edges == 2'd3) begin
      assert (!rd_valid);
    end
  end

  // Pop no word after a long enough lane reset that was written before its end
  always_comb begin
    if (CHECK_STALE && pop_now) begin
      assert (!stale[rd_index_before]);
    end
  end

  // Reach a lane clear, a discard, a read of the last entry and a pop after a lane reset
  logic lane_reset_seen = 1'b0;

  always_ff @(posedge global_clock) begin
    if (clear_now) begin
      lane_reset_seen <= 1'b0;
    end else if (rd_clear) begin
      lane_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (rd_rst_n && rd_clear);
    cover (read_now && !rd_valid_before);
    cover (read_now && read_since_clear && rd_index_before == 3'd7);
    cover (pop_now && lane_reset_seen);
  end

endmodule
