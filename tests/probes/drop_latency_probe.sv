// Lane drop report probe

`timescale 1ns/1ps

module drop_latency_probe;

  localparam int LANES = 4;
  localparam int BOUND_CYCLES = 200;
  localparam real LANE_STOP_NS = 10.0;

  // Count core_clk edges, so that a latency across a stopped core_clk is counted in its cycles
  longint core_edges = 0;
  bit dropping = 0;

  always @(posedge trb_tb.core_clk) core_edges++;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    localparam logic [15:0] MASK = 16'h1111 << n;

    typedef struct {
      realtime when;
      longint  edges;
      bit      stopped;
      bit      lane_stopped;
      longint  restart_edges;
      int      word;
      bit      popped;
      longint  pop_edge;
      bit      cleared;
    } drop_t;

    drop_t reports [$];
    longint sticky_waiting [$];

    int drops = 0;
    int stopped_drops = 0;
    int lane_stopped_drops = 0;
    longint restart_max = 0;
    realtime last_wr_edge = -1.0;
    int reported = 0;
    int by_clear = 0;
    int off_edge = 0;
    longint running_max = 0;
    longint stopped_max = 0;
    realtime running_max_at = 0.0;
    longint sticky_max = 0;
    int writes = 0;
    int pops = 0;
    int occupancy_max = 0;
    realtime waiting_since = -1.0;
    real waiting_ns = 0.0;
    longint last_pop_edge = -1;
    longint nonempty_edge = -1;
    longint gap_max = 0;
    longint gap_max_dropping = 0;
    longint wait_max_dropping = 0;

    wire       wr_clk = trb_tb.dut.g_lane[n].u_fifo.wr_clk;
    wire       wr_clear_n = trb_tb.dut.g_lane[n].u_fifo.wr_clear_n;
    wire       wr_run = trb_tb.dut.g_lane[n].u_fifo.wr_run;
    wire       wr_valid = trb_tb.dut.g_lane[n].u_fifo.wr_valid;
    wire       full = trb_tb.dut.g_lane[n].u_fifo.full;
    wire       wr_enable = trb_tb.dut.g_lane[n].u_fifo.wr_enable;
    wire [3:0] wr_count = trb_tb.dut.g_lane[n].u_fifo.wr_count_seen;
    wire       drop_pending = trb_tb.dut.g_lane[n].u_fifo.drop_pending;
    wire       rd_rst_n = trb_tb.dut.g_lane[n].u_fifo.rd_rst_n;
    wire       rd_lane_run = trb_tb.dut.g_lane[n].u_fifo.rd_lane_run;
    wire       rd_valid = trb_tb.dut.g_lane[n].u_fifo.rd_valid;
    wire       rd_enable = trb_tb.dut.g_lane[n].u_fifo.rd_enable;

    // Note each drop and the number of the written word that carries its report
    always @(posedge wr_clk) begin
      drop_t entry;

      // Count a report that waits across a stop of the lane clock from the restart
      if (last_wr_edge >= 0.0 && $realtime - last_wr_edge > LANE_STOP_NS) begin
        foreach (reports[i]) begin
          if (!reports[i].lane_stopped) lane_stopped_drops++;
          reports[i].lane_stopped = 1;
          reports[i].restart_edges = core_edges;
        end
      end
      last_wr_edge = $realtime;

      // A core reset clears the pointers. A lane reset keeps them, stops the write side and discards the
      // waiting reports with the FIFO's words.
      if (!wr_clear_n) begin
        writes = 0;
        foreach (reports[i]) reports[i].cleared = 1;
      end else if (!wr_run) begin
        foreach (reports[i]) reports[i].cleared = 1;
      end else begin
        if (int'(wr_count) > occupancy_max) occupancy_max = int'(wr_count);
        if (wr_valid && full) begin
          entry.when = $realtime;
          entry.edges = core_edges;
          entry.stopped = !trb_tb.core_clock_on;
          entry.lane_stopped = 0;
          entry.restart_edges = 0;
          entry.word = writes;
          entry.popped = 0;
          entry.pop_edge = 0;
          entry.cleared = 0;
          reports.push_back(entry);
          sticky_waiting.push_back(core_edges);
          drops++;
          if (entry.stopped) stopped_drops++;
          dropping = 1;
        end
        if (wr_enable) writes++;
      end
    end

    // Time the write side's waiting report
    always @(drop_pending) begin
      if (drop_pending) begin
        waiting_since = $realtime;
      end else if (waiting_since >= 0.0) begin
        waiting_ns += $realtime - waiting_since;
        waiting_since = -1.0;
      end
    end

    // Follow the pops, and take a four-bit set two edges after the flagged word's pop as its report
    always @(posedge trb_tb.core_clk) begin
      logic [15:0] set;
      longint edge_number;
      longint cycles;
      edge_number = core_edges;
      set = trb_tb.dut.u_core.overflow_set;

      // Retire the drops that this set reports
      if ((set & MASK) == MASK) begin
        while (reports.size() > 0
               && (reports[0].cleared || (reports[0].popped && edge_number >= reports[0].pop_edge + 2))) begin
          cycles = edge_number - reports[0].edges;
          if (reports[0].cleared) begin
            by_clear++;
          end else begin
            reported++;
            if (edge_number != reports[0].pop_edge + 2) off_edge++;
          end
          if (reports[0].lane_stopped) begin
            if (edge_number - reports[0].restart_edges > restart_max) restart_max = edge_number - reports[0].restart_edges;
          end else if (reports[0].stopped) begin
            if (cycles > stopped_max) stopped_max = cycles;
          end else if (cycles > running_max) begin
            running_max = cycles;
            running_max_at = reports[0].when;
          end
          void'(reports.pop_front());
        end
      end

      // Count pops and the edges between them while the FIFO holds words
      if (!rd_lane_run) begin
        foreach (reports[i]) reports[i].cleared = 1;
      end
      if (!rd_rst_n) begin
        pops = 0;
        last_pop_edge = -1;
        nonempty_edge = -1;
      end else begin
        if (rd_valid && nonempty_edge < 0) nonempty_edge = edge_number;
        if (rd_enable) begin
          foreach (reports[i]) begin
            if (!reports[i].cleared && reports[i].word == pops) begin
              reports[i].popped = 1;
              reports[i].pop_edge = edge_number;
            end
          end
          if (last_pop_edge >= 0 && edge_number - last_pop_edge > gap_max) gap_max = edge_number - last_pop_edge;
          if (dropping) begin
            if (last_pop_edge >= 0 && edge_number - last_pop_edge > gap_max_dropping) begin
              gap_max_dropping = edge_number - last_pop_edge;
            end
            if (edge_number - nonempty_edge > wait_max_dropping) wait_max_dropping = edge_number - nonempty_edge;
          end
          pops++;
          last_pop_edge = edge_number;
          nonempty_edge = edge_number;
        end
        if (!rd_valid) begin
          last_pop_edge = -1;
          nonempty_edge = -1;
        end
      end
    end

    // Read the sticky bits mid-cycle, after the edge before
    always @(negedge trb_tb.core_clk) begin
      if ((trb_tb.dut.u_core.u_regs.overflow & MASK) == MASK) begin
        while (sticky_waiting.size() > 0) begin
          if (core_edges - sticky_waiting[0] > sticky_max) sticky_max = core_edges - sticky_waiting[0];
          void'(sticky_waiting.pop_front());
        end
      end
    end

    // Summarize the lane
    final begin
      if (waiting_since >= 0.0) waiting_ns += $realtime - waiting_since;
      $display("PROBE lane %0d: %0d drops (%0d with core_clk stopped), %0d reported by their own word, %0d by a lane clear, %0d never",
               n, drops, stopped_drops, reported, by_clear, reports.size());
      if (drops > stopped_drops) begin
        $display("PROBE lane %0d: with core_clk running, the report landed at most %0d core_clk edges after the drop (at %0.1f ns)",
                 n, running_max, running_max_at);
      end
      if (stopped_drops > 0) begin
        $display("PROBE lane %0d: with core_clk stopped, the report landed at most %0d core_clk edges after the drop",
                 n, stopped_max);
      end
      if (lane_stopped_drops > 0) begin
        $display("PROBE lane %0d: %0d drops waited across a stop of the lane clock, reported at most %0d core_clk edges after its restart",
                 n, lane_stopped_drops, restart_max);
      end
      if (drops > 0) begin
        $display("PROBE lane %0d: the sticky bits of its four carriers were all 1 at most %0d core_clk edges after a drop",
                 n, sticky_max);
        $display("PROBE lane %0d: %0d reports landed other than two edges after the flagged word's pop", n, off_edge);
        $display("PROBE lane %0d: a drop report waited on the write side for %0.1f ns in all", n, waiting_ns);
      end
      $display("PROBE lane %0d: pops while the FIFO held words at most %0d edges apart (%0d from the first drop on, %0d counted from non-empty); at most %0d words seen by the write side",
               n, gap_max, gap_max_dropping, wait_max_dropping, occupancy_max);
    end
  end

  // Judge the bound over all lanes
  final begin
    int total;
    int never;
    longint worst;
    total = g_lane[0].drops + g_lane[1].drops + g_lane[2].drops + g_lane[3].drops;
    never = g_lane[0].reports.size() + g_lane[1].reports.size() + g_lane[2].reports.size() + g_lane[3].reports.size();
    worst = 0;
    if (g_lane[0].running_max > worst) worst = g_lane[0].running_max;
    if (g_lane[1].running_max > worst) worst = g_lane[1].running_max;
    if (g_lane[2].running_max > worst) worst = g_lane[2].running_max;
    if (g_lane[3].running_max > worst) worst = g_lane[3].running_max;
    if (g_lane[0].stopped_max > worst) worst = g_lane[0].stopped_max;
    if (g_lane[0].restart_max > worst) worst = g_lane[0].restart_max;
    if (g_lane[1].stopped_max > worst) worst = g_lane[1].stopped_max;
    if (g_lane[1].restart_max > worst) worst = g_lane[1].restart_max;
    if (g_lane[2].stopped_max > worst) worst = g_lane[2].stopped_max;
    if (g_lane[2].restart_max > worst) worst = g_lane[2].restart_max;
    if (g_lane[3].stopped_max > worst) worst = g_lane[3].stopped_max;
    if (g_lane[3].restart_max > worst) worst = g_lane[3].restart_max;
    if (total == 0) begin
      $display("PROBE FAIL: no sample was dropped");
    end else if (never > 0) begin
      $display("PROBE FAIL: %0d of %0d drops were never reported", never, total);
    end else if (worst > BOUND_CYCLES) begin
      $display("PROBE FAIL: %0d drops, a report landed %0d core_clk edges after its drop or its lane's restart, over the bound of %0d", total,
               worst, BOUND_CYCLES);
    end else begin
      $display("PROBE PASS: %0d drops, every report within %0d core_clk edges of its drop or its lane's restart, bound %0d", total, worst,
               BOUND_CYCLES);
    end
  end

endmodule

bind trb_tb drop_latency_probe u_drop_latency_probe ();
