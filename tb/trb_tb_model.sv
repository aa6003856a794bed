// Testbench loop predictor

`timescale 1ns/1ps

package trb_tb_model_pkg;

  typedef struct packed {
    logic [39:0]        phase;
    logic [17:0]        rate;
    logic [15:0]        kp;
    logic [15:0]        ki;
    logic [15:0]        lock_threshold;
    logic signed [31:0] integrator;
    logic signed [17:0] correction;
    logic               on_time;
    logic signed [15:0] on_time_i;
    logic signed [15:0] on_time_q;
    logic signed [15:0] mid_i;
    logic signed [15:0] mid_q;
    logic [3:0]         lock_count;
  } carrier_t;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint farrow(longint xm1, longint x0, longint x1, longint x2, longint mu, int order);
    longint a1;
    longint a2;
    longint a3;
    longint h1;
    longint h2;
    longint mu6;
    if (order == 2) begin
      a2 = xm1 - x0 - x1 + x2;
      a1 = -xm1 - x0 + 3 * x1 - x2;
      h1 = a1 + ((a2 * mu) >>> 16);
      return saturate(x0 + ((h1 * mu + 65536) >>> 17), 16);
    end
    a3 = -xm1 + 3 * x0 - 3 * x1 + x2;
    a2 = 3 * xm1 - 6 * x0 + 3 * x1;
    a1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2;
    mu6 = (mu * 10923) >>> 16;
    h2 = a2 + ((a3 * mu) >>> 16);
    h1 = a1 + ((h2 * mu) >>> 16);
    return saturate(x0 + ((h1 * mu6 + 32768) >>> 16), 16);
  endfunction

  // Start a carrier at instant m with mu, loop state and history cleared
  function automatic carrier_t carrier_start(int m, int rate, int kp, int ki, int lock_threshold);
    carrier_t state;
    state = '0;
    state.phase = 40'(m) << 16;
    state.rate = 18'(rate);
    state.kp = 16'(kp);
    state.ki = 16'(ki);
    state.lock_threshold = 16'(lock_threshold);
    state.on_time = 1'b1;
    return state;
  endfunction

  function automatic longint rail(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  // Run one issue; returns {lock, tsymbol, I, Q}
  function automatic logic [33:0] carrier_issue(inout carrier_t state, input logic [31:0] xm1, input logic [31:0] x0,
                                                input logic [31:0] x1, input logic [31:0] x2, input int order);
    longint mu;
    longint y_i;
    longint y_q;
    longint error_raw;
    longint error;
    longint integrator;
    longint correction;
    longint step;
    logic symbol;
    mu = longint'(state.phase[15:0]);
    y_i = farrow(rail(xm1[31:16]), rail(x0[31:16]), rail(x1[31:16]), rail(x2[31:16]), mu, order);
    y_q = farrow(rail(xm1[15:0]), rail(x0[15:0]), rail(x1[15:0]), rail(x2[15:0]), mu, order);
    symbol = state.on_time;

    // Detect and filter on the on-time sample
    if (symbol) begin
      error_raw = longint'(state.mid_i) * (longint'(state.on_time_i) - y_i)
                + longint'(state.mid_q) * (longint'(state.on_time_q) - y_q);
      error = saturate(error_raw >>> 15, 16);
      integrator = saturate(longint'(state.integrator) + longint'(state.ki) * error, 32);
      correction = saturate((longint'(state.kp) * error + integrator) >>> 14, 18);
      state.integrator = 32'(integrator);
      if ((error < 0 ? -error : error) < longint'(state.lock_threshold)) begin
        if (state.lock_count != 4'd15) state.lock_count = state.lock_count + 4'd1;
      end else begin
        state.lock_count = 4'd0;
      end
      state.on_time_i = 16'(y_i);
      state.on_time_q = 16'(y_q);
    end else begin
      correction = saturate(longint'(state.integrator) >>> 14, 18);
      state.mid_i = 16'(y_i);
      state.mid_q = 16'(y_q);
    end
    state.on_time = !symbol;

    // Advance by the rate and the previous issue's correction
    step = longint'(state.rate) + longint'(state.correction);
    if (step < 0) step = 0;
    if (step > 262143) step = 262143;
    state.phase = state.phase + 40'(step);
    state.correction = 18'(correction);
    return {state.lock_count == 4'd15, symbol, 16'(y_i), 16'(y_q)};
  endfunction

endpackage
