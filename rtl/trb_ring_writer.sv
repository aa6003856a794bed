// Ring writer

module trb_ring_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        lane_valid,
  input  logic [4*33-1:0]   lane_data,
  output logic [3:0]        lane_pop,
  input  logic [3:0]        lane_clear,
  input  logic [3:0]        lane_drop,
  input  logic [15:0]       enable,
  input  logic [16*12-1:0]  instant_m,
  input  logic [15:0]       move_hold,
  output logic [16*11-1:0]  committed,
  output logic              move_valid,
  output logic [3:0]        move_carrier,
  output logic [11:0]       move_m,
  output logic              move_silent,
  output logic [15:0]       overflow_set,
  output logic [7:0]        wr_en,
  output logic [8*7-1:0]    wr_row,
  output logic [8*64-1:0]   wr_data
);

  // Lane input registers
  logic [3:0]  in_valid;
  logic [32:0] in_data [4];
  logic [3:0]  in_drop;
  logic [3:0]  in_clk;

  // Lane carrier positions
  logic [3:0]  aligned;
  logic [1:0]  position [4];

  // Pair buffers, indexed by carrier
  logic [15:0] half;
  logic [31:0] even [16];
  logic [15:0] even_load;
  logic [15:0] even_clk;

  // Two-entry word queue per lane, the older word at the head
  logic [63:0] pair_word [4];
  logic [3:0]  back_valid;
  logic [3:0]  head_load;
  logic [3:0]  back_load;
  logic [3:0]  head_clk;
  logic [3:0]  back_clk;
  logic [3:0]  moved;

  // Grant history per lane
  logic [3:0]      granted_q;
  logic [3:0][1:0] granted_pos_q;
  logic [3:0]      granted_qq;
  logic [3:0][1:0] granted_pos_qq;

  // Carrier word counters and checks
  logic [10:0] words [16];
  logic [15:0] need_move;
  logic [2:0]  write_bank [16];
  logic [10:0] lag [16];
  logic [15:0] below_limit;
  logic [43:0] write_lag;

  // Rotating lane priority
  logic [1:0]  rotation;

  // Early silent moves and the checks they leave stale
  logic [15:0] written_recent;
  logic [15:0] moved_recent;
  logic [15:0] moved_q;
  logic [15:0] moved_qq;
  logic [15:0] early_candidate;
  logic [15:0] early_grant;
  logic        early_load;

  // Move fields
  logic        move_clk;
  logic        move_load;
  logic [3:0]  move_carrier_next;
  logic [11:0] move_m_next;
  logic        move_silent_next;

  // Sample numbering
  logic [3:0]  accept;
  logic [1:0]  slot_pos [4];
  logic [3:0]  push;
  logic [3:0]  store_even;
  logic [3:0]  pop_ok;

  // Head requests and grants
  logic [3:0]  head_valid;
  logic [1:0]  head_pos [4];
  logic [3:0]  head_carrier [4];
  logic [63:0] head_data [4];
  logic [6:0]  head_row [4];
  logic [2:0]  head_bank [4];
  logic [3:0]  fresh;
  logic [3:0]  move_request;
  logic [3:0]  write_request;
  logic [3:0]  move_grant;
  logic [3:0]  write_grant;
  logic [3:0]  ahead [4];

  // Export the committed counts
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      committed[11*c +: 11] = words[c];
    end
  end

  // Pop when the queue can take the sample already held, and never in reset
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pop_ok[n] = (32'(head_valid[n]) + 32'(back_valid[n]) + 32'(in_valid[n])) <= 1;
      lane_pop[n] = lane_valid[n] & pop_ok[n] & rst_n;
    end
  end

  // Gate the lane input registers by their pops
  for (genvar n = 0; n < 4; n++) begin : g_in_gate
    trb_clock_gate u_gate (
      .clk(clk),
      .enable(lane_pop[n] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(in_clk[n])
    );

    logic [33:0] held;

    // Since ECO 1, bit 33 holds the lane FIFO's drop report of the popped sample
    always_ff @(posedge in_clk[n]) begin
      held <= {lane_drop[n], lane_data[33*n +: 33]};
    end

    assign in_data[n] = held[32:0];
    assign in_drop[n] = held[33];
  end

  // Number the popped sample and pair it
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      slot_pos[n] = in_data[n][32] ? 2'd0 : position[n];
      accept[n] = in_valid[n] & (in_data[n][32] | aligned[n]) & ~lane_clear[n];
      push[n] = accept[n] & half[{slot_pos[n], 2'(n)}];
      store_even[n] = accept[n] & ~half[{slot_pos[n], 2'(n)}];
    end
    for (int c = 0; c < 16; c++) begin
      even_load[c] = store_even[c % 4] & (slot_pos[c % 4] == 2'(c / 4));
    end
  end

  // Drop samples until a frame after reset or a lane clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      aligned <= '0;
      for (int n = 0; n < 4; n++) begin
        position[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        in_valid[n] <= lane_pop[n] & ~lane_clear[n];
        if (lane_clear[n]) begin
          aligned[n] <= 1'b0;
        end else if (accept[n]) begin
          aligned[n] <= 1'b1;
          position[n] <= slot_pos[n] + 2'd1;
        end
      end
    end
  end

  // Track the pair halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (lane_clear[c % 4]) begin
          half[c] <= 1'b0;
        end else if (accept[c % 4] && slot_pos[c % 4] == 2'(c / 4)) begin
          half[c] <= ~half[c];
        end
      end
    end
  end

  // Hold each carrier's even sample
  for (genvar c = 0; c < 16; c++) begin : g_even
    trb_clock_gate u_gate (
      .clk(clk),
      .enable(even_load[c] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(even_clk[c])
    );

    logic [31:0] held;

    always_ff @(posedge even_clk[c]) begin
      held <= in_data[c % 4][31:0];
    end

    assign even[c] = held;
  end

  // Look up each lane's head word
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_carrier[n] = {head_pos[n], 2'(n)};
      head_row[n] = {head_carrier[n], words[head_carrier[n]][5:3]};
      head_bank[n] = write_bank[head_carrier[n]];
    end
  end

  // Wait two edges after a carrier's own write or move so its count and checks are current
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      written_recent[c] = (granted_q[c % 4] & (granted_pos_q[c % 4] == 2'(c / 4)))
                        | (granted_qq[c % 4] & (granted_pos_qq[c % 4] == 2'(c / 4)));
      moved_recent[c] = moved_q[c] | moved_qq[c];
    end
    for (int n = 0; n < 4; n++) begin
      fresh[n] = ~written_recent[head_carrier[n]];
      move_request[n] = head_valid[n] & fresh[n] & need_move[head_carrier[n]] & ~moved[n]
                      & ~moved_recent[head_carrier[n]] & ~move_hold[head_carrier[n]];
      write_request[n] = head_valid[n] & fresh[n] & (~need_move[head_carrier[n]] | moved[n]);
    end
  end

  // Move a disabled carrier as soon as its next word has begun to arrive.
  // Every write of a disabled carrier needs a silent move, and doing it early keeps the
  // single move channel from limiting the lanes when all carriers are disabled.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      early_candidate[c] = half[c] & ~enable[c] & need_move[c] & ~written_recent[c]
                         & ~moved_recent[c] & ~move_hold[c];
    end
    early_grant = '0;
    for (int c = 15; c >= 0; c--) begin
      if (early_candidate[c]) begin
        early_grant = 16'(1) << c;
      end
    end
    if (move_request != 4'd0) begin
      early_grant = '0;
    end
    early_load = early_grant != 16'd0;
  end

  // Rank the lanes, the lane at the rotation first
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        ahead[n][k] = (2'(k - 32'(rotation)) < 2'(n - 32'(rotation)));
      end
    end
  end

  // Grant one write per bank and one move
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_grant[n] = write_request[n];
      move_grant[n] = move_request[n];
      for (int k = 0; k < 4; k++) begin
        if (ahead[n][k] && write_request[k] && head_bank[k] == head_bank[n]) begin
          write_grant[n] = 1'b0;
        end
        if (ahead[n][k] && move_request[k]) begin
          move_grant[n] = 1'b0;
        end
      end
    end
  end

  // Steer the granted words to the bank channels
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wr_en[b] = 1'b0;
      wr_row[7*b +: 7] = '0;
      wr_data[64*b +: 64] = '0;
      for (int n = 0; n < 4; n++) begin
        if (write_grant[n] && head_bank[n] == 3'(b)) begin
          wr_en[b] = 1'b1;
          wr_row[7*b +: 7] = wr_row[7*b +: 7] | head_row[n];
          wr_data[64*b +: 64] = wr_data[64*b +: 64] | head_data[n];
        end
      end
    end
  end

  // Fill and drain the word queues. A word enters the head when the head is empty or leaves,
  // so the arbitration starts from registers and not from a read mux.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pair_word[n] = {in_data[n][31:0], even[{slot_pos[n], 2'(n)}]};
      head_load[n] = (write_grant[n] & (back_valid[n] | push[n])) | (push[n] & ~head_valid[n]);
      back_load[n] = push[n] & head_valid[n] & (back_valid[n] | ~write_grant[n]);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_word
    trb_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[n] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(head_clk[n])
    );

    trb_clock_gate u_back_gate (
      .clk(clk),
      .enable(back_load[n] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(back_clk[n])
    );

    logic [63:0] head_word;
    logic [1:0]  head_slot;
    logic [63:0] back_word;
    logic [1:0]  back_slot;

    always_ff @(posedge head_clk[n]) begin
      if (back_valid[n]) begin
        head_word <= back_word;
        head_slot <= back_slot;
      end else begin
        head_word <= pair_word[n];
        head_slot <= slot_pos[n];
      end
    end

    always_ff @(posedge back_clk[n]) begin
      back_word <= pair_word[n];
      back_slot <= slot_pos[n];
    end

    assign head_data[n] = head_word;
    assign head_pos[n] = head_slot;
  end

  // Track the queued words and mark a head that has moved its carrier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      back_valid <= '0;
      moved <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        head_valid[n] <= push[n] | back_valid[n] | (head_valid[n] & ~write_grant[n]);
        back_valid[n] <= back_load[n] | (back_valid[n] & ~write_grant[n]);
        if (write_grant[n]) begin
          moved[n] <= 1'b0;
        end else if (move_grant[n]) begin
          moved[n] <= 1'b1;
        end
      end
    end
  end

  // Remember the last two grants of each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= '0;
      granted_qq <= '0;
      rotation <= '0;
      for (int n = 0; n < 4; n++) begin
        granted_pos_q[n] <= '0;
        granted_pos_qq[n] <= '0;
      end
    end else begin
      granted_q <= write_grant;
      granted_qq <= granted_q;
      rotation <= rotation + 2'd1;
      for (int n = 0; n < 4; n++) begin
        granted_pos_q[n] <= head_pos[n];
        granted_pos_qq[n] <= granted_pos_q[n];
      end
    end
  end

  // Commit a word at its SRAM write edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        words[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (granted_q[c % 4] && granted_pos_q[c % 4] == 2'(c / 4)) begin
          words[c] <= words[c] + 11'd1;
        end
      end
    end
  end

  // Measure how far each carrier's write pointer leads the middle word of its window. This lag is one
  // less than the distance to the window's first word, and comparing it with limits one lower saves an adder.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      lag[c] = words[c] - instant_m[12*c + 1 +: 11];
      below_limit[c] = ~lag[c][10] & (lag[c][9:0] != 10'h3ff);
    end
    for (int n = 0; n < 4; n++) begin
      write_lag[11*n +: 11] = lag[{granted_pos_q[n], 2'(n)}];
    end
  end

  // Move at a distance of 64 words when enabled and at 34 when disabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_move <= '0;
      for (int c = 0; c < 16; c++) begin
        write_bank[c] <= 3'(c);
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (enable[c]) begin
          need_move[c] <= below_limit[c] & ((lag[c][9:6] != 0) | (lag[c][5:0] == 6'h3f));
        end else begin
          need_move[c] <= below_limit[c] & ((lag[c][9:6] != 0) | (lag[c][5] & (lag[c][4:0] != 0)));
        end
        write_bank[c] <= words[c][2:0] + 3'(c);
      end
    end
  end

  // Register the granted move
  always_comb begin
    move_load = (|move_grant) | early_load;
    move_carrier_next = '0;
    move_m_next = '0;
    move_silent_next = early_load;
    for (int n = 0; n < 4; n++) begin
      if (move_grant[n]) begin
        move_carrier_next = move_carrier_next | head_carrier[n];
        move_m_next = move_m_next | {words[head_carrier[n]] - 11'd32, 1'b0};
        move_silent_next = move_silent_next | ~enable[head_carrier[n]];
      end
    end
    for (int c = 0; c < 16; c++) begin
      if (early_grant[c]) begin
        move_carrier_next = move_carrier_next | 4'(c);
        move_m_next = move_m_next | {words[c] - 11'd32, 1'b0};
      end
    end
  end

  // Remember the moved carriers for two edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_q <= '0;
      moved_qq <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        moved_q[c] <= early_grant[c] | (move_grant[c % 4] & (head_pos[c % 4] == 2'(c / 4)));
      end
      moved_qq <= moved_q;
    end
  end

  // Load the move fields under their own gate
  trb_clock_gate u_move_gate (
    .clk(clk),
    .enable(move_load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(move_clk)
  );

  always_ff @(posedge move_clk) begin
    if (!rst_n) begin
      move_carrier <= '0;
      move_m <= '0;
      move_silent <= 1'b0;
    end else begin
      move_carrier <= move_carrier_next;
      move_m <= move_m_next;
      move_silent <= move_silent_next;
    end
  end

  // Present the move for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= move_load;
    end
  end

  // Flag lost samples and overflow moves. Since ECO 1, a popped sample that follows a word dropped at the
  // full lane FIFO flags the lane's four carriers, as a lane clear does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_set <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        overflow_set[c] <= lane_clear[c % 4]
                         | (in_valid[c % 4] & in_drop[c % 4])
                         | (move_grant[c % 4] & (head_pos[c % 4] == 2'(c / 4)) & enable[c]);
      end
    end
  end

  // Check one write per bank and room for every paired sample
  for (genvar n = 0; n < 4; n++) begin : g_check
    for (genvar k = n + 1; k < 4; k++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(write_grant[n] && write_grant[k] && head_bank[n] == head_bank[k]));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      in_valid[n] -> !(head_valid[n] && back_valid[n]));
    assert property (@(posedge clk) disable iff (!rst_n) back_valid[n] -> head_valid[n]);

    // Check the window still needed is never overwritten
    assert property (@(posedge clk) disable iff (!rst_n)
      granted_q[n] -> $signed(write_lag[11*n +: 11] + 11'd1) < 64);
  end

  // Check one move per cycle
  assert property (@(posedge clk) disable iff (!rst_n) (move_grant & (move_grant - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (early_grant & (early_grant - 16'd1)) == 16'd0);

endmodule
