// Register port

module trb_reg_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              reg_req,
  output logic              reg_ack,
  input  logic              reg_we,
  input  logic [6:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic [16*18-1:0]  rate_all,
  output logic [16*16-1:0]  kp_all,
  output logic [16*16-1:0]  ki_all,
  output logic [15:0]       lock_threshold,
  output logic [15:0]       enable,
  output logic [15:0]       ctrl_hold,
  output logic [15:0]       ctrl_applied,
  output logic              clear_valid,
  output logic [3:0]        clear_carrier,
  input  logic [15:0]       lock,
  input  logic [15:0]       busy,
  input  logic              issue_valid,
  input  logic [3:0]        issue_carrier,
  input  logic [15:0]       overflow_set
);

  localparam logic [31:0] IDENTITY = 32'h5452_4201;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        request;
  logic        ack;
  logic        start;
  logic        write;
  logic [3:0]  carrier;
  logic [31:0] read_value;
  logic        rdata_clk;

  // Registers and their write strobes
  logic [17:0] rate [16];
  logic [15:0] kp [16];
  logic [15:0] ki [16];
  logic [15:0] overflow;
  logic [15:0] rate_write;
  logic [15:0] kp_write;
  logic [15:0] ki_write;
  logic        threshold_write;
  logic [15:0] overflow_clear;
  logic [15:0] rate_clk;
  logic [15:0] kp_clk;
  logic [15:0] ki_clk;
  logic        threshold_clk;
  logic        status_clk;
  logic        enable_clk;

  // Pending CTRL write
  logic        ctrl_access;
  logic [3:0]  ctrl_carrier;
  logic        ctrl_value;
  logic        ctrl_apply;

  // Synchronize the request
  trb_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reg_req),
    .q(request)
  );

  // Decode a new access, whose bundled inputs have been stable for two edges
  assign start = (state == IDLE) & request;
  assign write = start & reg_we;
  assign carrier = reg_addr[3:0];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      rate_write[c] = write & (reg_addr == 7'(8'h00 + c));
      kp_write[c] = write & (reg_addr == 7'(8'h10 + c));
      ki_write[c] = write & (reg_addr == 7'(8'h20 + c));
      overflow_clear[c] = (write & (reg_addr == 7'(8'h40 + c)) & reg_wdata[1])
                        | (write & (reg_addr == 7'h51) & reg_wdata[c]);
    end
    threshold_write = write & (reg_addr == 7'h52);
  end

  // Serve the handshake, holding a CTRL write until its carrier is idle
  assign ctrl_apply = (state == WAIT) & ctrl_access & ~busy[ctrl_carrier]
                    & ~(issue_valid & (issue_carrier == ctrl_carrier));

  // Raise the acknowledge two edges after reg_rdata is loaded, so that the data settles at its pins a
  // whole cycle ahead of reg_ack under the same 0.94 ns output bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      ctrl_access <= 1'b0;
      ctrl_carrier <= '0;
      ctrl_value <= 1'b0;
      ctrl_hold <= '0;
      ctrl_applied <= '0;
      clear_valid <= 1'b0;
      clear_carrier <= '0;
    end else begin
      clear_valid <= 1'b0;
      ctrl_applied <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= SETTLE;
            ctrl_access <= 1'b0;
            if (reg_we && reg_addr[6:4] == 3'b011) begin
              ctrl_access <= 1'b1;
              ctrl_carrier <= carrier;
              ctrl_value <= reg_wdata[0];
              ctrl_hold <= 16'(1) << carrier;
            end
          end
        end
        SETTLE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (!ctrl_access) begin
            state <= ACKED;
            ack <= 1'b1;
          end else if (ctrl_apply) begin
            state <= ACKED;
            ack <= 1'b1;
            ctrl_hold <= '0;
            ctrl_applied <= 16'(1) << ctrl_carrier;
            clear_valid <= ctrl_value & ~enable[ctrl_carrier];
            clear_carrier <= ctrl_carrier;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drop the acknowledge at once when reset asserts
  assign reg_ack = ack & rst_n;

  // Read the addressed register when the access starts
  always_comb begin
    read_value = '0;
    case (reg_addr[6:4])
      3'h0: read_value = 32'(rate[carrier]);
      3'h1: read_value = 32'(kp[carrier]);
      3'h2: read_value = 32'(ki[carrier]);
      3'h3: read_value = 32'(enable[carrier]);
      3'h4: read_value = {30'd0, overflow[carrier], lock[carrier]};
      3'h5: begin
        case (reg_addr[3:0])
          4'h0: read_value = 32'(lock);
          4'h1: read_value = 32'(overflow);
          4'h2: read_value = 32'(lock_threshold);
          4'h3: read_value = IDENTITY;
          default: read_value = '0;
        endcase
      end
      default: read_value = '0;
    endcase
  end

  // Capture the read value for the acknowledge
  trb_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(start | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  // Hold the per-carrier settings, each under its own gate
  for (genvar c = 0; c < 16; c++) begin : g_carrier
    trb_clock_gate u_rate_gate (
      .clk(clk),
      .enable(rate_write[c] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(rate_clk[c])
    );

    trb_clock_gate u_kp_gate (
      .clk(clk),
      .enable(kp_write[c] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(kp_clk[c])
    );

    trb_clock_gate u_ki_gate (
      .clk(clk),
      .enable(ki_write[c] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(ki_clk[c])
    );

    logic [17:0] rate_value;

    always_ff @(posedge rate_clk[c]) begin
      if (!rst_n) begin
        rate_value <= 18'h20000;
      end else begin
        rate_value <= reg_wdata[17:0];
      end
    end

    assign rate[c] = rate_value;

    logic [15:0] kp_value;

    always_ff @(posedge kp_clk[c]) begin
      if (!rst_n) begin
        kp_value <= '0;
      end else begin
        kp_value <= reg_wdata[15:0];
      end
    end

    assign kp[c] = kp_value;

    logic [15:0] ki_value;

    always_ff @(posedge ki_clk[c]) begin
      if (!rst_n) begin
        ki_value <= '0;
      end else begin
        ki_value <= reg_wdata[15:0];
      end
    end

    assign ki[c] = ki_value;

    assign rate_all[18*c +: 18] = rate[c];
    assign kp_all[16*c +: 16] = kp[c];
    assign ki_all[16*c +: 16] = ki[c];
  end

  // Hold the global threshold
  trb_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      lock_threshold <= 16'h0400;
    end else begin
      lock_threshold <= reg_wdata[15:0];
    end
  end

  // Apply a CTRL write once its carrier is idle
  trb_clock_gate u_enable_gate (
    .clk(clk),
    .enable(ctrl_apply | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else begin
      enable[ctrl_carrier] <= ctrl_value;
    end
  end

  // Keep overflow bits sticky, letting a new overflow win over a clear in the same cycle
  trb_clock_gate u_status_gate (
    .clk(clk),
    .enable((|overflow_set) | (|overflow_clear) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | overflow_set;
    end
  end

  // Check the port serves one access per request
  assert property (@(posedge clk) disable iff (!rst_n) ack -> (state == ACKED));
  assert property (@(posedge clk) disable iff (!rst_n) (ctrl_hold & (ctrl_hold - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (state == WAIT && ctrl_access) -> ctrl_hold[ctrl_carrier]);
  assert property (@(posedge clk) disable iff (!rst_n) $rose(ack) -> $stable(reg_rdata) && $past(state) == WAIT);

endmodule
