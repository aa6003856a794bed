// Lane FIFO drop report latency proof

module drop_report_formal #(
  parameter int PROOF_STEP = 3,
  parameter int BOUND = 200,
  parameter int HEAD_WAIT = 18,
  parameter int MIN_EDGES = 4,
  parameter int EMPTY_DROPPED = 11,
  parameter int EMPTY_WRITTEN = 3,
  parameter bit REACH = 1'b0
) (
  input logic              core_clk_next,
  input logic              rx_clk_next,
  input logic              rx_rst_n,
  input logic              core_rst_n,
  input logic              wr_valid,
  input logic [32:0]       wr_data,
  input logic              watch_pick,
  input logic [3:1]        other_valid,
  input logic [3*33-1:0]   other_data,
  input logic [3:1]        other_clear,
  input logic [3:1]        other_drop,
  input logic [15:0]       enable,
  input logic [16*12-1:0]  instant_m,
  input logic [15:0]       move_hold,
  input logic              reg_req,
  input logic              reg_we,
  input logic [6:0]        reg_addr,
  input logic [31:0]       reg_wdata,
  input logic [15:0]       lock,
  input logic [15:0]       busy,
  input logic              issue_valid,
  input logic [3:0]        issue_carrier
);

  localparam logic [15:0] LANE_CARRIERS = 16'h1111;

  // Step 1 proves the lemmas that hold for any clocks, step 2 the empty-head bounds with the lane
  // and core clock periods, and step 3 the latency bound from all of them. Step 0 checks the bound with
  // no lemmas, for a search from reset.
  localparam bit FREE_CLOCKS = (PROOF_STEP == 1);
  localparam bit ASSUME_STEP1 = (PROOF_STEP >= 2);
  localparam bit ASSUME_STEP2 = (PROOF_STEP >= 3);

  // The script turns flops on this clock into one step of the solver
  (* gclk *) logic global_clock;

  // Clocks, free in step 1
  logic       core_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic [1:0] rx_level_steps = 2'd1;

  always_ff @(posedge global_clock) begin
    core_clk <= core_clk_next;
    rx_clk <= rx_clk_next;
    if (rx_clk_next != rx_clk) begin
      rx_level_steps <= 2'd1;
    end else if (rx_level_steps != 2'd3) begin
      rx_level_steps <= rx_level_steps + 2'd1;
    end
  end

  // Otherwise core_clk toggles at every step, a step being half a core_clk period, and rx_clk is high
  // for two steps and low for two or three. Its period of 2 to 2.5 core_clk periods, in any order,
  // covers 2 ns against 0.941 ns with the bench's lane offsets of -25000 to +30000 ppm (2.07 to 2.19).
  always_comb begin
    if (!FREE_CLOCKS) begin
      assume (core_clk_next != core_clk);
      if (rx_clk) begin
        assume ((rx_clk_next != rx_clk) == (rx_level_steps == 2'd2));
      end else begin
        assume (rx_level_steps != 2'd1 || rx_clk_next == rx_clk);
        assume (rx_level_steps != 2'd3 || rx_clk_next != rx_clk);
      end
    end
  end

  // Lane FIFO, core and lane reset synchronizers, writer and register port
  logic        core_sync_rst_n;
  logic        rx_run;
  logic        lane_valid;
  logic [32:0] lane_data;
  logic        lane_pop;
  logic        lane_clear;
  logic        lane_drop;
  logic [3:0]  writer_pops;
  logic [15:0] overflow_set;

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

  trb_lane_fifo u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_run(rx_run),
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

  trb_ring_writer u_writer (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(1'b0),
    .lane_valid({other_valid, lane_valid}),
    .lane_data({other_data, lane_data}),
    .lane_pop(writer_pops),
    .lane_clear({other_clear, lane_clear}),
    .lane_drop({other_drop, lane_drop}),
    .enable(enable),
    .instant_m(instant_m),
    .move_hold(move_hold),
    .committed(),
    .move_valid(),
    .move_carrier(),
    .move_m(),
    .move_silent(),
    .overflow_set(overflow_set),
    .wr_en(),
    .wr_row(),
    .wr_data()
  );

  assign lane_pop = writer_pops[0];

  trb_reg_port u_regs (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(1'b0),
    .reg_req(reg_req),
    .reg_ack(),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(),
    .rate_all(),
    .kp_all(),
    .ki_all(),
    .lock_threshold(),
    .enable(),
    .ctrl_hold(),
    .ctrl_applied(),
    .clear_valid(),
    .clear_carrier(),
    .lock(lock),
    .busy(busy),
    .issue_valid(issue_valid),
    .issue_carrier(issue_carrier),
    .overflow_set(overflow_set)
  );

  // Values of the previous solver step
  logic       started = 1'b0;
  logic       rx_clk_before;
  logic       core_clk_before;
  logic       rx_rst_n_before;
  logic       core_rst_n_before;
  logic       wr_enable_before;
  logic       wr_drop_before;
  logic       drop_pending_before;
  logic [3:0] wr_bin_before;
  logic       rd_enable_before;
  logic       lane_valid_before;
  logic       lane_pop_before;
  logic       lane_drop_before;
  logic [3:0] rd_bin_before;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    rx_clk_before <= rx_clk;
    core_clk_before <= core_clk;
    rx_rst_n_before <= rx_rst_n;
    core_rst_n_before <= core_rst_n;
    wr_enable_before <= u_fifo.wr_enable;
    wr_drop_before <= u_fifo.wr_clear_n & u_fifo.wr_run & wr_valid & u_fifo.full;
    drop_pending_before <= u_fifo.drop_pending;
    wr_bin_before <= u_fifo.wr_bin;
    rd_enable_before <= u_fifo.rd_enable;
    lane_valid_before <= lane_valid;
    lane_pop_before <= lane_pop;
    lane_drop_before <= lane_drop;
    rd_bin_before <= u_fifo.rd_bin;
  end

  logic wr_rise;
  logic rd_rise;
  logic drop_now;
  logic write_now;
  logic read_now;
  logic resets_off;
  logic lane_started;

  assign wr_rise = started & rx_clk & ~rx_clk_before;
  assign rd_rise = started & core_clk & ~core_clk_before;
  assign drop_now = wr_rise & wr_drop_before;
  assign write_now = wr_rise & wr_enable_before;
  assign read_now = rd_rise & rd_enable_before;
  assign resets_off = started & rx_rst_n & core_rst_n;

  // Follow only drops after the read side runs and its lane clear is done. Step 1 shows that this is
  // by the fourth core_clk edge after both resets are off, and the clear sets the bits of an earlier
  // drop itself.
  assign lane_started = resets_off & u_fifo.rd_lane_run & ~u_fifo.lane_clear_pending;

  // Start with both resets asserted, and keep each off once released. A core reset clears a waiting
  // report with the FIFO, and the clear at the end of a lane reset sets the report's bits itself, so
  // later resets are left out.
  always_comb begin
    if (!started) begin
      assume (!rx_rst_n && !core_rst_n);
    end else begin
      assume (!rx_rst_n_before || rx_rst_n);
      assume (!core_rst_n_before || core_rst_n);
    end
  end

  // Hold each reset for MIN_EDGES rising edges of both clocks, counting those with the reset asserted
  // before them
  logic [2:0] lane_reset_wr_edges = '0;
  logic [2:0] lane_reset_rd_edges = '0;
  logic [2:0] core_reset_wr_edges = '0;
  logic [2:0] core_reset_rd_edges = '0;

  always_ff @(posedge global_clock) begin
    if (!rx_rst_n && !rx_rst_n_before) begin
      if (wr_rise && lane_reset_wr_edges != 3'd7) begin
        lane_reset_wr_edges <= lane_reset_wr_edges + 3'd1;
      end
      if (rd_rise && lane_reset_rd_edges != 3'd7) begin
        lane_reset_rd_edges <= lane_reset_rd_edges + 3'd1;
      end
    end
    if (!core_rst_n && !core_rst_n_before) begin
      if (wr_rise && core_reset_wr_edges != 3'd7) begin
        core_reset_wr_edges <= core_reset_wr_edges + 3'd1;
      end
      if (rd_rise && core_reset_rd_edges != 3'd7) begin
        core_reset_rd_edges <= core_reset_rd_edges + 3'd1;
      end
    end
  end

  always_comb begin
    if (started && !rx_rst_n_before && (lane_reset_wr_edges < MIN_EDGES || lane_reset_rd_edges < MIN_EDGES)) begin
      assume (!rx_rst_n);
    end
    if (started && !core_rst_n_before && (core_reset_wr_edges < MIN_EDGES || core_reset_rd_edges < MIN_EDGES)) begin
      assume (!core_rst_n);
    end
  end

  // Bound the writer's wait: a valid head stays unpopped for at most HEAD_WAIT core_clk cycles in a row
  logic [4:0] unpopped = '0;

  always_ff @(posedge global_clock) begin
    if (rd_rise) begin
      if (lane_valid_before && !lane_pop_before) begin
        if (unpopped != 5'd31) begin
          unpopped <= unpopped + 5'd1;
        end
      end else begin
        unpopped <= '0;
      end
    end
  end

  always_comb begin
    assume (unpopped <= 5'(HEAD_WAIT));
  end

  // Follow one drop, picked freely, to its report
  typedef enum logic [1:0] {
    IDLE,
    DROPPED,
    WRITTEN,
    POPPED
  } watch_t;

  watch_t     watch = IDLE;
  logic [7:0] age = '0;
  logic [3:0] flag_index = '0;
  logic       report_edge = 1'b0;

  // Split the core_clk cycles since the drop by what the head did in them
  logic [7:0] pop_cycles = '0;
  logic [7:0] wait_cycles = '0;
  logic [7:0] empty_dropped = '0;
  logic [7:0] empty_written = '0;

  // A lane clear sets the four bits itself, so it ends the watch as a reset does
  always_ff @(posedge global_clock) begin
    if (!resets_off || lane_clear) begin
      watch <= IDLE;
    end else begin
      if (watch != IDLE && rd_rise) begin
        age <= age + 8'd1;
        if (watch != POPPED) begin
          if (lane_valid_before && lane_pop_before) begin
            pop_cycles <= pop_cycles + 8'd1;
          end else if (lane_valid_before) begin
            wait_cycles <= wait_cycles + 8'd1;
          end else if (watch == DROPPED) begin
            empty_dropped <= empty_dropped + 8'd1;
          end else begin
            empty_written <= empty_written + 8'd1;
          end
        end
      end
      case (watch)
        IDLE: begin
          if (drop_now && watch_pick && lane_started) begin
            watch <= DROPPED;
            age <= '0;
            pop_cycles <= '0;
            wait_cycles <= '0;
            empty_dropped <= '0;
            empty_written <= '0;
          end
        end
        DROPPED: begin
          if (write_now) begin
            watch <= WRITTEN;
            flag_index <= wr_bin_before;
          end
        end
        WRITTEN: begin
          if (read_now && rd_bin_before == flag_index) begin
            watch <= POPPED;
            report_edge <= 1'b0;
          end
        end
        default: begin
          if (rd_rise) begin
            report_edge <= 1'b1;
            if (report_edge) begin
              watch <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // The lane keeps sending while the report is outstanding
  always_comb begin
    if (watch != IDLE) begin
      assume (wr_valid);
    end
  end

  // Gray pointers as binary
  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    for (int b = 0; b < 4; b++) begin
      to_binary[b] = ^(gray >> b);
    end
  endfunction

  // Step 1 lemmas on the FIFO, true for any clocks: each side's view of the other's pointer trails it
  // through its synchronizer, and the write side is never more than eight words ahead of its view
  logic [3:0] rd_seen;
  logic [3:0] rd_meta;
  logic [3:0] rd_sampled;
  logic [3:0] wr_seen;
  logic [3:0] wr_meta;
  logic [3:0] wr_sampled;
  logic [7:0] entry_drop;
  logic       pointers_ordered;

  assign rd_seen = to_binary(u_fifo.rd_gray_seen);
  assign rd_meta = to_binary(u_fifo.u_rd_gray_sync.meta);
  assign rd_sampled = to_binary(u_fifo.u_rd_gray_sync.d_before);
  assign wr_seen = to_binary(u_fifo.wr_gray_seen);
  assign wr_meta = to_binary(u_fifo.u_wr_gray_sync.meta);
  assign wr_sampled = to_binary(u_fifo.u_wr_gray_sync.d_before);

  for (genvar i = 0; i < 8; i++) begin : g_entry_drop
    assign entry_drop[i] = u_fifo.g_entry[i].word[33];
  end

  assign pointers_ordered = u_fifo.rd_gray == (u_fifo.rd_bin ^ (u_fifo.rd_bin >> 1))
                         && u_fifo.wr_gray == (u_fifo.wr_bin ^ (u_fifo.wr_bin >> 1))
                         && 4'(rd_meta - rd_seen) <= 4'(rd_sampled - rd_seen)
                         && 4'(rd_sampled - rd_seen) <= 4'(u_fifo.rd_bin - rd_seen)
                         && 4'(u_fifo.rd_bin - rd_seen) <= 4'(wr_seen - rd_seen)
                         && 4'(wr_seen - rd_seen) <= 4'(wr_meta - rd_seen)
                         && 4'(wr_meta - rd_seen) <= 4'(wr_sampled - rd_seen)
                         && 4'(wr_sampled - rd_seen) <= 4'(u_fifo.wr_bin - rd_seen)
                         && 4'(u_fifo.wr_bin - rd_seen) <= 4'd8;

  // Step 1 lemmas on the report: it waits in drop_pending, then in bit 33 of the flagged entry, then in
  // the writer's input register and in overflow_set. The watch lags the design by one step, so the
  // pointers are taken from the step before.
  logic [3:0] unread;
  logic [3:0] ahead;
  logic       report_held;
  logic       watch_released;

  assign unread = wr_bin_before - rd_bin_before;
  assign ahead = flag_index - rd_bin_before;
  assign watch_released = (watch == IDLE)
                       || (u_fifo.wr_clear_n && core_sync_rst_n && rx_run && u_fifo.rd_lane_run);
  assign report_held = (watch != DROPPED || drop_pending_before)
                    && (watch != WRITTEN || (ahead < unread && entry_drop[flag_index[2:0]]))
                    && (watch != POPPED || report_edge || rd_rise || (u_writer.in_valid[0] && u_writer.in_drop[0]))
                    && (watch != POPPED || !report_edge || rd_rise || (overflow_set & LANE_CARRIERS) == LANE_CARRIERS);

  // The register port's overflow register, connected by the script because the port is read apart
  logic [15:0] sticky_overflow;

  // Step 1 checks at the edges: the next written word carries the report, the writer flags the four
  // carriers one edge after the pop and the sticky bits hold them one edge later
  logic report_moves;

  assign report_moves = !(watch == DROPPED && write_now && !drop_pending_before)
                     && !(watch == WRITTEN && read_now && rd_bin_before == flag_index && !lane_drop_before)
                     && !(watch == POPPED && rd_rise && !report_edge && (overflow_set & LANE_CARRIERS) != LANE_CARRIERS)
                     && !(watch == POPPED && rd_rise && report_edge && (sticky_overflow & LANE_CARRIERS) != LANE_CARRIERS);

  // Step 1 lemmas on the split: every cycle falls in one part, at most eight pops come before the
  // flagged word's, and each run of waiting cycles ends in a pop
  logic [7:0] parts;
  logic       split_sums;
  logic       pops_bounded;
  logic       waits_bounded;

  assign parts = wait_cycles + pop_cycles + empty_dropped + empty_written + 8'(watch == POPPED && report_edge);
  assign split_sums = (watch == IDLE) || (age == parts);
  assign pops_bounded = (watch == IDLE)
                     || (watch == DROPPED && unread <= 4'd8 && 9'(pop_cycles) + 9'(unread) <= 9'd8)
                     || (watch == WRITTEN && ahead <= 4'd8 && 9'(pop_cycles) + 9'(ahead) <= 9'd8)
                     || (watch == POPPED && pop_cycles <= 8'd9);
  assign waits_bounded = (unpopped == 5'd0 || lane_valid_before)
                      && ((watch == IDLE)
                      || (watch == POPPED && 12'(wait_cycles) <= 12'(HEAD_WAIT) * 12'(pop_cycles))
                      || (watch != POPPED && 12'(wait_cycles) <= 12'(HEAD_WAIT) * 12'(pop_cycles) + 12'(unpopped)));

  // Step 1 lemmas on the resets: both count the same edges until one is released, an edge of a clock
  // inside the core reset clears that clock's side, and the FIFO stays empty at zero while the lane
  // reset holds the write side after the core reset. The FIFO's head can stay valid up to the first
  // edge of a core reset, so the head wait is clear from the second.
  logic resets_paired;
  logic lane_holds;

  assign resets_paired = (rx_rst_n || core_rst_n || (lane_reset_wr_edges == core_reset_wr_edges
                                                     && lane_reset_rd_edges == core_reset_rd_edges))
                      && (rx_rst_n || !core_rst_n || (lane_reset_wr_edges >= 3'(MIN_EDGES)
                                                      && lane_reset_rd_edges >= 3'(MIN_EDGES)))
                      && (!rx_rst_n || core_rst_n || (core_reset_wr_edges >= 3'(MIN_EDGES)
                                                      && core_reset_rd_edges >= 3'(MIN_EDGES)));
  assign lane_holds = rx_rst_n || !core_rst_n
                   || (u_fifo.wr_bin == '0 && u_fifo.wr_gray == '0 && u_fifo.rd_gray_seen == '0
                       && u_fifo.rd_bin == '0 && u_fifo.rd_gray == '0 && u_fifo.wr_gray_seen == '0
                       && u_fifo.u_rd_gray_sync.meta == '0 && u_fifo.u_wr_gray_sync.meta == '0
                       && u_fifo.u_rd_gray_sync.d_before == '0 && u_fifo.u_wr_gray_sync.d_before == '0
                       && unpopped == '0);

  logic in_reset;
  logic wr_cleared;
  logic rd_cleared;
  logic wr_settled;
  logic rd_settled;
  logic reset_clears;

  assign in_reset = !rx_rst_n || !core_rst_n;
  assign wr_cleared = !core_rst_n && core_reset_wr_edges != '0;
  assign rd_cleared = !core_rst_n && core_reset_rd_edges != '0;
  assign wr_settled = !core_rst_n && core_reset_wr_edges >= 3'd2;
  assign rd_settled = !core_rst_n && core_reset_rd_edges >= 3'd2;
  assign reset_clears = (!in_reset || (u_fifo.u_rd_gray_sync.meta == '0 && u_fifo.u_wr_gray_sync.meta == '0))
                     && (!wr_cleared || (u_fifo.wr_bin == '0 && u_fifo.wr_gray == '0 && u_fifo.rd_gray_seen == '0))
                     && (!rd_cleared || (u_fifo.rd_bin == '0 && u_fifo.rd_gray == '0 && u_fifo.wr_gray_seen == '0))
                     && (!wr_settled || u_fifo.u_wr_gray_sync.d_before == '0)
                     && (!rd_settled || (u_fifo.u_rd_gray_sync.d_before == '0 && unpopped == '0));

  // Step 1 lemma on the release: a side still held by its synchronized clear or lane reset has done
  // nothing, and the write side has not started before the read side has
  logic release_clears;

  assign release_clears = (core_sync_rst_n
                           || (u_fifo.rd_bin == '0 && u_fifo.rd_gray == '0 && u_fifo.wr_gray_seen == '0
                               && u_fifo.u_wr_gray_sync.meta == '0 && u_fifo.u_rd_gray_sync.d_before == '0))
                       && ((u_fifo.wr_clear_n && rx_run)
                           || (u_fifo.wr_bin == '0 && u_fifo.wr_gray == '0 && u_fifo.rd_gray_seen == '0
                               && u_fifo.u_rd_gray_sync.meta == '0 && u_fifo.u_wr_gray_sync.d_before == '0
                               && u_fifo.rd_bin == '0 && u_fifo.rd_gray == '0 && u_fifo.wr_gray_seen == '0
                               && u_fifo.u_wr_gray_sync.meta == '0 && u_fifo.u_rd_gray_sync.d_before == '0));

  // Step 1 lemmas on the reset synchronizers: once off, a reset stays off. The two lane reset
  // synchronizers show the reset from their second edge inside it and its end only after it, and
  // the read side runs with its lane clear done by the fourth core_clk edge after both resets.
  logic [2:0] release_edges = '0;
  logic       releases_hold;
  logic       lane_syncs_hold;

  always_ff @(posedge global_clock) begin
    if (!resets_off) begin
      release_edges <= '0;
    end else if (rd_rise && release_edges != 3'd7) begin
      release_edges <= release_edges + 3'd1;
    end
  end

  assign releases_hold = (!u_core_reset_sync.rst_n || u_core_reset_sync.release_meta)
                      && (!u_fifo.u_wr_clear_sync.rst_n || u_fifo.u_wr_clear_sync.release_meta);
  assign lane_syncs_hold = (rx_rst_n || lane_reset_wr_edges < 3'd2 || !u_rx_reset_sync.meta)
                        && (rx_rst_n || lane_reset_wr_edges < 3'd3 || !rx_run)
                        && (rx_rst_n || lane_reset_rd_edges < 3'd2 || !u_fifo.u_rd_lane_sync.meta)
                        && (rx_rst_n || lane_reset_rd_edges < 3'd3 || !u_fifo.rd_lane_run)
                        && (!rx_rst_n || ((!rx_run || u_rx_reset_sync.meta)
                                          && (!u_rx_reset_sync.meta || u_rx_reset_sync.d_before)))
                        && (!rx_rst_n || ((!u_fifo.rd_lane_run || u_fifo.u_rd_lane_sync.meta)
                                          && (!u_fifo.u_rd_lane_sync.meta || u_fifo.u_rd_lane_sync.d_before)))
                        && (!resets_off || release_edges < 3'd2
                            || (u_fifo.u_rd_lane_sync.meta && u_core_reset_sync.release_meta))
                        && (!resets_off || release_edges < 3'd3 || (u_fifo.rd_lane_run && core_sync_rst_n))
                        && (!resets_off || release_edges < 3'd4 || lane_started);

  logic step1_holds;

  assign step1_holds = resets_paired && lane_holds && reset_clears && releases_hold && lane_syncs_hold
                    && (!resets_off
                        || (release_clears && watch_released && pointers_ordered && report_held && report_moves && split_sums && pops_bounded && waits_bounded));

  always_comb begin
    if (started) begin
      if (ASSUME_STEP1) begin
        assume (step1_holds);
      end else if (PROOF_STEP == 1) begin
        assert (step1_holds);
      end
    end
  end

  // Step 2 timers: steps since the last rx_clk edge, from its phase, rx_clk edges since a pop that the write side has
  // not seen, and the time since the drop's FIFO was first popped past its full view
  logic [3:0] rd_seen_before;
  logic [3:0] rd_meta_before;
  logic [2:0] rx_quiet;
  logic [2:0] rx_quiet_before;
  logic [1:0] pass_edges = '0;
  logic [2:0] written_edges = '0;
  logic [4:0] passed_steps = '0;
  logic [3:0] passed_edges = '0;
  logic       passed;
  logic       advanced;

  assign rx_quiet = rx_clk ? 3'(rx_level_steps) - 3'd1 : 3'(rx_level_steps) + 3'd1;
  assign passed = unread < 4'd8;
  assign advanced = 4'(wr_bin_before - rd_seen_before) < 4'd8;

  always_ff @(posedge global_clock) begin
    rd_seen_before <= rd_seen;
    rx_quiet_before <= rx_quiet;
    rd_meta_before <= rd_meta;
    if (u_fifo.rd_bin == rd_seen || rd_seen != rd_seen_before) begin
      pass_edges <= '0;
    end else if (wr_rise && rd_bin_before != rd_seen_before && pass_edges != 2'd3) begin
      pass_edges <= pass_edges + 2'd1;
    end
    if (watch == DROPPED) begin
      written_edges <= '0;
    end else if (watch == WRITTEN && rd_rise && written_edges != 3'd7) begin
      written_edges <= written_edges + 3'd1;
    end
    if (watch != DROPPED) begin
      passed_steps <= '0;
      passed_edges <= '0;
    end else if (passed) begin
      if (passed_steps != 5'd31) begin
        passed_steps <= passed_steps + 5'd1;
      end
      if (rd_rise && passed_edges != 4'd15) begin
        passed_edges <= passed_edges + 4'd1;
      end
    end
  end

  // Step 2 lemmas on the crossings. The read side leaves its clear first, so its one lane clear
  // comes before any drop. Each side's view trails the other's pointer by at most three writes, and
  // a pop reaches the write side's view by the third rx_clk edge. Once the drop's FIFO is popped past
  // its full view, the write side writes the flagged word within four rx_clk edges. After that
  // word's write, the read side sees it by the third core_clk edge.
  logic [3:0]  flag_past;
  logic [16:0] crossing_checks;
  logic        crossings_timed;

  assign flag_past = flag_index - rd_bin_before;
  assign crossing_checks = {
    rx_level_steps != 2'd0 && (!rx_clk || rx_level_steps <= 2'd2),
    (!u_fifo.wr_clear_n || core_sync_rst_n),
    (!in_reset || !wr_settled || !rd_settled || pass_edges == '0),
    !resets_off || watch == IDLE || !lane_clear,
    !resets_off || 4'(u_fifo.wr_bin - wr_meta) <= 4'd2,
    !resets_off || 4'(u_fifo.wr_bin - wr_seen) <= 4'd3,
    !resets_off || pass_edges <= 2'd2,
    !resets_off || (pass_edges < 2'd2 || rd_meta_before != rd_seen_before),
    !resets_off || (watch != DROPPED || passed || (passed_steps == '0 && passed_edges == '0)),
    !resets_off || (watch != DROPPED || !passed || advanced || 6'(passed_steps) <= 6'd5 * 6'(pass_edges) + 6'(rx_quiet_before) + 6'd1),
    !resets_off || (watch != DROPPED || !advanced || 6'(passed_steps) <= 6'd16 + 6'(rx_quiet_before)),
    !resets_off || 6'(passed_edges) * 6'd2 <= 6'(passed_steps) + 6'd1,
    !resets_off || (watch != DROPPED || (empty_dropped <= 8'(passed_edges) && empty_written == '0)),
    !resets_off || (watch != WRITTEN || flag_past < 4'(wr_sampled - rd_bin_before)),
    !resets_off || (watch != WRITTEN || written_edges < 3'd2 || flag_past < 4'(wr_meta - rd_bin_before)),
    !resets_off || (watch != WRITTEN || written_edges < 3'd3 || flag_past < 4'(wr_seen - rd_bin_before)),
    !resets_off || (watch != WRITTEN || (empty_written <= 8'(written_edges) && empty_written <= 8'd3))
  };
  assign crossings_timed = &crossing_checks;

  // Step 2 result: the head is empty only while a word crosses, for a few cycles
  logic empty_bounded;

  assign empty_bounded = (watch == IDLE)
                      || (empty_dropped <= 8'(EMPTY_DROPPED) && empty_written <= 8'(EMPTY_WRITTEN));

  always_comb begin
    if (started) begin
      if (ASSUME_STEP2) begin
        assume (!resets_off || empty_bounded);
      end else if (PROOF_STEP == 2) begin
        assert (crossings_timed && (!resets_off || empty_bounded));
      end
    end
  end

  // Steps 0 and 3: the sticky bits are set by core_clk edge BOUND - 1 after the drop, so an access that
  // starts at edge BOUND reads them
  always_comb begin
    if ((PROOF_STEP == 0 || PROOF_STEP == 3) && !REACH && resets_off && watch != IDLE && rd_rise) begin
      assert (age < 8'(BOUND - 1));
    end
  end

  // Reach a drop and its report. The reach task expects this check to fail, and its trace shows both.
  logic report_seen;

  assign report_seen = resets_off && watch == POPPED && rd_rise && report_edge;

  always_comb begin
    cover (report_seen);
    if (REACH) begin
      assert (!report_seen);
    end
  end

endmodule
