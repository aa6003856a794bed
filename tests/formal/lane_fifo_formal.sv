// Lane FIFO clear proof

module lane_fifo_formal #(
  parameter int MIN_EDGES = 1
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
  logic [2:0] wr_data;
  logic       rd_valid;
  logic [2:0] rd_data;
  logic       rd_clear;

  trb_reset_sync u_core_reset_sync (
    .clk(rd_clk),
    .async_rst_n(core_rst_n),
    .rst_n(rd_rst_n)
  );

  trb_lane_fifo #(
    .WIDTH(3)
  ) dut (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop),
    .rd_clear(rd_clear),
    .scan_en(1'b0)
  );

  // Values of the previous solver step
  logic       started = 1'b0;
  logic       wr_clk_before;
  logic       rd_clk_before;
  logic       wr_rst_n_before;
  logic       core_rst_n_before;
  logic       wr_enable_before;
  logic [2:0] wr_index_before;
  logic       rd_enable_before;
  logic [2:0] rd_index_before;
  logic [2:0] rd_data_before;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    wr_clk_before <= wr_clk;
    rd_clk_before <= rd_clk;
    wr_rst_n_before <= wr_rst_n;
    core_rst_n_before <= core_rst_n;
    wr_enable_before <= dut.wr_enable;
    wr_index_before <= dut.wr_bin[2:0];
    rd_enable_before <= dut.rd_enable;
    rd_index_before <= dut.rd_bin[2:0];
    rd_data_before <= rd_data;
  end

  logic wr_rise;
  logic rd_rise;
  logic write_now;
  logic read_now;
  logic clear_now;

  assign wr_rise = wr_clk & ~wr_clk_before;
  assign rd_rise = rd_clk & ~rd_clk_before;
  assign write_now = started & wr_rise & wr_enable_before;
  assign read_now = started & rd_rise & rd_enable_before;
  assign clear_now = ~(wr_rst_n & rd_rst_n);

  // Start with both resets asserted
  always_comb begin
    if (!started) begin
      assume (!wr_rst_n && !core_rst_n);
    end
  end

  // Hold each reset for MIN_EDGES edges of both clocks
  logic [1:0] lane_reset_wr_edges = '0;
  logic [1:0] lane_reset_rd_edges = '0;
  logic [1:0] core_reset_wr_edges = '0;
  logic [1:0] core_reset_rd_edges = '0;

  always_ff @(posedge global_clock) begin
    if (wr_rst_n) begin
      lane_reset_wr_edges <= '0;
      lane_reset_rd_edges <= '0;
    end else begin
      if (started && !wr_rst_n_before && wr_rise && lane_reset_wr_edges != 2'd3) begin
        lane_reset_wr_edges <= lane_reset_wr_edges + 2'd1;
      end
      if (started && !wr_rst_n_before && rd_rise && lane_reset_rd_edges != 2'd3) begin
        lane_reset_rd_edges <= lane_reset_rd_edges + 2'd1;
      end
    end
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
    if (started && !wr_rst_n_before && (lane_reset_wr_edges < MIN_EDGES || lane_reset_rd_edges < MIN_EDGES)) begin
      assume (!wr_rst_n);
    end
    if (started && !core_rst_n_before && (core_reset_wr_edges < MIN_EDGES || core_reset_rd_edges < MIN_EDGES)) begin
      assume (!core_rst_n);
    end
  end

  // Number the writes, so that the data read shows its order
  logic [7:0] fresh = '0;
  logic [2:0] write_serial = '0;
  logic [2:0] read_serial = '0;
  logic       read_since_clear = 1'b0;

  assign wr_data = write_serial;

  // Track entries written since the last clear and not yet read
  always_ff @(posedge global_clock) begin
    if (clear_now) begin
      fresh <= '0;
      read_since_clear <= 1'b0;
    end else begin
      if (read_now) begin
        fresh[rd_index_before] <= 1'b0;
        read_since_clear <= 1'b1;
        read_serial <= rd_data_before;
      end
      if (write_now) begin
        fresh[wr_index_before] <= 1'b1;
      end
    end
    if (write_now) begin
      write_serial <= write_serial + 3'd1;
    end
  end

  // Read only fresh entries, in order
  always_comb begin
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

  // Reach a lane clear and a read of the last entry
  always_comb begin
    cover (rd_clear);
    cover (read_now && read_since_clear && rd_index_before == 3'd7);
  end

endmodule
