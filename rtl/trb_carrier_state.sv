// Per-carrier loop state

module trb_carrier_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [17:0] advance_step,
  input  logic        move,
  input  logic [11:0] move_m,
  input  logic        move_silent,
  input  logic        clear,
  input  logic        history_write,
  input  logic [31:0] history_sample,
  input  logic        loop_write,
  input  logic        loop_on_time,
  input  logic [17:0] loop_correction,
  input  logic [31:0] loop_integrator,
  input  logic        loop_lock_hit,
  output logic [27:0] phase,
  output logic [17:0] correction,
  output logic [31:0] integrator,
  output logic [31:0] on_time_sample,
  output logic [31:0] mid_sample,
  output logic        on_time,
  output logic [3:0]  lock_count
);

  logic enable;
  logic state_clk;
  logic loop_update;
  logic [18:0] low_sum;
  logic [9:0]  high_increment;
  logic [27:0] advance_phase;

  // Open the gate for any writer, and during reset
  assign enable = advance | move | clear | history_write | loop_write | ~rst_n;

  trb_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  assign loop_update = loop_write & loop_on_time;

  // Add the step to the phase held here, so that no copy of the phase is written back.
  // The top ten bits only take the carry, so they are incremented ahead and picked by it.
  assign low_sum = {1'b0, phase[17:0]} + {1'b0, advance_step};
  assign high_increment = phase[27:18] + 10'd1;
  assign advance_phase = {low_sum[18] ? high_increment : phase[27:18], low_sum[17:0]};

  // Update m, letting a move win over an advance
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      phase[27:16] <= 12'd2;
    end else if (move) begin
      phase[27:16] <= move_m;
    end else if (advance) begin
      phase[27:16] <= advance_phase[27:16];
    end
  end

  // Update mu
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      phase[15:0] <= '0;
    end else if (clear || (move && move_silent)) begin
      phase[15:0] <= '0;
    end else if (advance && !move) begin
      phase[15:0] <= advance_phase[15:0];
    end
  end

  // Write the correction and integrator
  always_ff @(posedge state_clk) begin
    if (!rst_n || clear) begin
      correction <= '0;
      integrator <= '0;
    end else if (loop_write) begin
      correction <= loop_correction;
      if (loop_on_time) begin
        integrator <= loop_integrator;
      end
    end
  end

  // Write the history and flip the symbol toggle
  always_ff @(posedge state_clk) begin
    if (!rst_n || clear) begin
      on_time_sample <= '0;
      mid_sample <= '0;
      on_time <= 1'b1;
    end else if (history_write) begin
      if (on_time) begin
        on_time_sample <= history_sample;
      end else begin
        mid_sample <= history_sample;
      end
      on_time <= ~on_time;
    end
  end

  // Count lock hits, clearing on an overflow move
  always_ff @(posedge state_clk) begin
    if (!rst_n || clear || (move && !move_silent)) begin
      lock_count <= '0;
    end else if (loop_update && !loop_lock_hit) begin
      lock_count <= '0;
    end else if (loop_update && lock_count != 4'd15) begin
      lock_count <= lock_count + 4'd1;
    end
  end

  // Check that only a writer changes the phase
  assert property (@(posedge clk) disable iff (!rst_n) $past(!advance && !move && !clear && rst_n) -> phase == $past(phase));

  // Check that an advance alone loads the new phase
  assert property (@(posedge clk) disable iff (!rst_n) $past(advance && !move && !clear && rst_n) -> phase == $past(advance_phase));

endmodule
