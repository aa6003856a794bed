// Lane reset into the ring writer's lane stage

module lane_reset_formal #(
  parameter bit CHECK_EDGES = 1'b0,
  parameter bit CHECK_ACCEPT = 1'b0,
  parameter bit CHECK_TWICE = 1'b0,
  parameter bit REACH = 1'b0,
  parameter bit WINDOW = 1'b0,
  parameter bit CHECK_MODEL = 1'b0,
  parameter int MIN_EDGES = 1
) (
  input logic       core_clk,
  input logic       rx_clk,
  input logic       rx_rst_n,
  input logic       core_rst_n,
  input logic       wr_valid,
  input logic       wr_frame,
  input logic [1:0] queue_words_next,
  input logic       gate_sees_new,
  input logic       valid_sees_new,
  input logic [15:0]      enable,
  input logic [16*12-1:0] instant_m,
  input logic [15:0]      move_hold
);

  // Entry data: the frame bit over a four-bit tag
  localparam int WIDTH = 5;
  localparam int FRAME = WIDTH - 1;

  // The script turns flops on this clock into one step of the solver
  (* gclk *) logic global_clock;

  // Core reset synchronizer, lane reset synchronizer and lane FIFO, as in the top level
  logic             core_sync_rst_n;
  logic             rx_run;
  logic [WIDTH-1:0] wr_data;
  logic             lane_valid;
  logic [WIDTH-1:0] lane_data;
  logic             lane_pop;
  logic             lane_clear;
  logic             lane_drop;

  trb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_sync_rst_n)
  );

  trb_sync2 u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d(rx_rst_n),
    .q(rx_run)
  );

  // Release 1.2.1's FIFO has no wr_run port
  trb_lane_fifo #(
    .WIDTH(WIDTH)
  ) u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
`ifndef LANE_FIFO_1_2_1
    .wr_run(rx_run),
`endif
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .rd_clk(core_clk),
    .rd_rst_n(core_sync_rst_n),
    .rd_valid(lane_valid),
    .rd_data(lane_data),
    .rd_pop(lane_pop),
    .rd_clear(lane_clear),
    .rd_drop(lane_drop),
    .scan_en(1'b0)
  );

  // Tag each word with the write pointer, wrap bit included
  assign wr_data = {wr_frame, u_fifo.wr_bin};

  // Writer lane stage, after trb_ring_writer: pop, held-sample gate, in_valid, accept and alignment.
  // The word queue is a count of zero to two words that any core_clk edge may change.
  logic [1:0]       queue_words;
  logic             writer_pop_ok;
  logic             pop_ok;
  logic             gate_enable;
  logic             in_valid_next;
  logic             in_clk;
  logic [WIDTH:0]   held;
  logic             in_valid;
  logic             aligned;
  logic             accept;

  assign pop_ok = CHECK_MODEL ? writer_pop_ok : ((3'(queue_words) + 3'(in_valid)) <= 3'd1);
  assign lane_pop = lane_valid & pop_ok & core_sync_rst_n;
  assign gate_enable = lane_pop | ~core_sync_rst_n;
  assign in_valid_next = core_sync_rst_n ? (lane_pop & ~lane_clear) : 1'b0;
  assign accept = in_valid & (held[FRAME] | aligned) & ~lane_clear;

  // Let each sampler take its input from the last step or the one before, on its own choice, so
  // that an input that changed just before a core_clk edge may be seen old by one and new by the
  // other. The gate's latch closes and the flop samples at the step before the edge.
  logic gate_enable_before;
  logic in_valid_next_before;
  logic gate_enable_seen;
  logic in_valid_seen;

  always_ff @(posedge global_clock) begin
    gate_enable_before <= gate_enable;
    in_valid_next_before <= in_valid_next;
  end

  assign gate_enable_seen = gate_sees_new ? gate_enable : gate_enable_before;
  assign in_valid_seen = valid_sees_new ? in_valid_next : in_valid_next_before;

  trb_clock_gate u_in_gate (
    .clk(core_clk),
    .enable(gate_enable_seen),
    .scan_en(1'b0),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    held <= {lane_drop, lane_data};
  end

  always_ff @(posedge core_clk) begin
    in_valid <= in_valid_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      queue_words <= '0;
      aligned <= 1'b0;
    end else begin
      queue_words <= (queue_words_next == 2'd3) ? 2'd2 : queue_words_next;
      if (lane_clear) begin
        aligned <= 1'b0;
      end else if (accept) begin
        aligned <= 1'b1;
      end
    end
  end

  // Values of the previous solver step
  logic             started = 1'b0;
  logic             core_clk_before;
  logic             rx_clk_before;
  logic             core_rst_n_before;
  logic             rx_rst_n_before;
  logic             in_clk_before;
  logic             core_sync_rst_n_before;
  logic             lane_valid_before;
  logic [WIDTH-1:0] lane_data_before;
  logic             lane_drop_before;
  logic             lane_clear_before;
  logic             lane_pop_before;
  logic [3:0]       rd_bin_before;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    core_clk_before <= core_clk;
    rx_clk_before <= rx_clk;
    core_rst_n_before <= core_rst_n;
    rx_rst_n_before <= rx_rst_n;
    in_clk_before <= in_clk;
    core_sync_rst_n_before <= core_sync_rst_n;
    lane_valid_before <= lane_valid;
    lane_data_before <= lane_data;
    lane_drop_before <= lane_drop;
    lane_clear_before <= lane_clear;
    lane_pop_before <= lane_pop;
    rd_bin_before <= u_fifo.rd_bin;
  end

  logic core_rise;
  logic rx_rise;

  assign core_rise = started & core_clk & ~core_clk_before;
  assign rx_rise = started & rx_clk & ~rx_clk_before;

  // Start with both resets asserted, and hold a core reset over MIN_EDGES edges of both clocks,
  // because it must clear both FIFO pointers. The lane reset may change at any step.
  logic [1:0] core_reset_rx_edges = '0;
  logic [1:0] core_reset_core_edges = '0;

  always_ff @(posedge global_clock) begin
    if (core_rst_n) begin
      core_reset_rx_edges <= '0;
      core_reset_core_edges <= '0;
    end else if (started && !core_rst_n_before) begin
      if (rx_rise && core_reset_rx_edges != 2'd3) begin
        core_reset_rx_edges <= core_reset_rx_edges + 2'd1;
      end
      if (core_rise && core_reset_core_edges != 2'd3) begin
        core_reset_core_edges <= core_reset_core_edges + 2'd1;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rx_rst_n && !core_rst_n);
    end else if (!core_rst_n_before && (core_reset_rx_edges < MIN_EDGES || core_reset_core_edges < MIN_EDGES)) begin
      assume (!core_rst_n);
    end
  end

  // The FIFO's signals to the writer change only at core_clk edges, the head word only while it
  // is valid. The writer's pop changes between edges only when a core reset is asserted.
  always_comb begin
    if (CHECK_EDGES && started && !core_rise) begin
      assert (lane_valid == lane_valid_before);
      assert (lane_clear == lane_clear_before);
      if (lane_valid && lane_valid_before) begin
        assert (lane_data == lane_data_before && lane_drop == lane_drop_before);
      end
      if (lane_pop != lane_pop_before) begin
        assert (!core_sync_rst_n);
      end
    end
  end

  // At each core_clk edge, note whether the gate loaded held with a word that the FIFO popped at
  // that edge, and the popped word's pointer
  logic       loaded_pop_edge = 1'b0;
  logic [3:0] popped_bin_edge = '0;
  logic       loaded_pop;
  logic [3:0] popped_bin;
  logic       popped_now;

  assign popped_now = core_sync_rst_n_before & lane_valid_before & lane_pop_before
                    & (u_fifo.rd_bin == rd_bin_before + 4'd1);
  assign loaded_pop = core_rise ? (in_clk & ~in_clk_before & popped_now) : loaded_pop_edge;
  assign popped_bin = core_rise ? rd_bin_before : popped_bin_edge;

  always_ff @(posedge global_clock) begin
    loaded_pop_edge <= loaded_pop;
    popped_bin_edge <= popped_bin;
  end

  // Accept only a sample that the edge before loaded into held from a pop, and only the word that
  // the FIFO wrote at that pointer. An accept in a cycle that ends in a core reset is ignored, since
  // that reset clears whatever it stored.
  logic accepted;

  assign accepted = started & accept & core_sync_rst_n;

  always_comb begin
    if (CHECK_ACCEPT && accepted) begin
      assert (loaded_pop);
      assert (held[3:0] == popped_bin);
    end
  end

  // Accept no sample twice: held must be loaded again between two accepts
  logic accepted_before = 1'b0;
  logic held_accepted = 1'b0;
  logic held_accepted_now;

  assign held_accepted_now = !core_rise ? held_accepted
                           : (in_clk && !in_clk_before) ? 1'b0
                           : (held_accepted || accepted_before);

  always_ff @(posedge global_clock) begin
    accepted_before <= accepted;
    held_accepted <= held_accepted_now;
  end

  always_comb begin
    if (CHECK_TWICE && accepted) begin
      assert (!held_accepted_now);
    end
  end

  // Reach an accept after a lane clear that follows an accept and a lane reset. The reach task
  // expects this check to fail, and its trace shows all of them.
  logic accepted_once = 1'b0;
  logic reset_after_accept = 1'b0;
  logic clear_after_reset = 1'b0;

  always_ff @(posedge global_clock) begin
    if (!core_sync_rst_n) begin
      accepted_once <= 1'b0;
      reset_after_accept <= 1'b0;
      clear_after_reset <= 1'b0;
    end else begin
      if (accepted) begin
        accepted_once <= 1'b1;
      end
      if (accepted_once && !rx_rst_n) begin
        reset_after_accept <= 1'b1;
      end
      if (reset_after_accept && rx_rst_n && lane_clear) begin
        clear_after_reset <= 1'b1;
      end
    end
  end

  always_comb begin
    if (REACH) begin
      assert (!(accepted && clear_after_reset));
    end
  end

  // Match the model to the writer's lane 0 when both samplers take the new value, from the first
  // core_clk edge of the core reset at the start, which loads held and clears the rest. The model
  // task takes the writer's word queue, which is cut here, for the model's count.
  if (CHECK_MODEL) begin : g_model
    logic [3:0]  writer_pop;
    logic [32:0] writer_data;
    logic        matched = 1'b0;

    assign writer_data = {lane_data[FRAME], 28'd0, lane_data[3:0]};

    trb_ring_writer u_writer (
      .clk(core_clk),
      .rst_n(core_sync_rst_n),
      .scan_en(1'b0),
      .lane_valid({3'b000, lane_valid}),
      .lane_data({99'd0, writer_data}),
      .lane_pop(writer_pop),
      .lane_clear({3'b000, lane_clear}),
      .lane_drop({3'b000, lane_drop}),
      .enable(enable),
      .instant_m(instant_m),
      .move_hold(move_hold),
      .committed(),
      .move_valid(),
      .move_carrier(),
      .move_m(),
      .move_silent(),
      .overflow_set(),
      .wr_en(),
      .wr_row(),
      .wr_data()
    );

    assign writer_pop_ok = u_writer.pop_ok[0];

    always_ff @(posedge global_clock) begin
      if (core_rise && !core_sync_rst_n_before) begin
        matched <= 1'b1;
      end
    end

    always_comb begin
      assume (gate_sees_new && valid_sees_new);
      if (matched) begin
        assert (lane_pop == writer_pop[0]);
        assert (in_valid == u_writer.in_valid[0]);
        assert (held == {u_writer.in_drop[0], u_writer.in_data[0][32], u_writer.in_data[0][3:0]});
        assert (accept == u_writer.accept[0]);
        assert (aligned == u_writer.aligned[0]);
      end
    end
  end else begin : g_no_model
    assign writer_pop_ok = 1'b0;
  end

  // Let a sampler take the old value of an input that changed in its window, after the first
  // core reset. The window task expects this check to fail.
  logic core_released = 1'b0;

  always_ff @(posedge global_clock) begin
    if (core_sync_rst_n) begin
      core_released <= 1'b1;
    end
  end

  always_comb begin
    if (WINDOW && core_released && core_rise) begin
      assert (in_clk == (core_clk && gate_enable_before));
      assert (in_valid == in_valid_next_before);
    end
  end

endmodule
