// Core clock domain

module trb_core #(
  parameter int FARROW_ORDER = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [4*33-1:0]  lane_data,
  output logic [3:0]       lane_pop,
  input  logic [3:0]       lane_clear,
  input  logic [3:0]       lane_drop,
  output logic [31:0]      m_axis_tdata,
  output logic [3:0]       m_axis_tuser,
  output logic             m_axis_tsymbol,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  input  logic             reg_req,
  output logic             reg_ack,
  input  logic             reg_we,
  input  logic [6:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata
);

  // Register settings and status
  logic [16*18-1:0] rate_all;
  logic [16*16-1:0] kp_all;
  logic [16*16-1:0] ki_all;
  logic [15:0]      lock_threshold;
  logic [15:0]      enable;
  logic [15:0]      ctrl_hold;
  logic [15:0]      ctrl_applied;
  logic             clear_valid;
  logic [3:0]       clear_carrier;
  logic [15:0]      lock;
  logic [15:0]      busy;
  logic [15:0]      overflow_set;

  // Ring state
  logic [16*11-1:0] committed;
  logic [16*12-1:0] instant_m;
  logic [15:0]      move_hold;
  logic             move_valid;
  logic [3:0]       move_carrier;
  logic [11:0]      move_m;
  logic             move_silent;

  // Bank channels
  logic [7:0]       wr_en;
  logic [8*7-1:0]   wr_row;
  logic [8*64-1:0]  wr_data;
  logic [7:0]       rd_en;
  logic [8*7-1:0]   rd_row;
  logic [8*64-1:0]  bank_data;

  // Issue and window
  logic             credit_ok;
  logic             issue_valid;
  logic [3:0]       issue_carrier;
  logic [15:0]      issue_select;
  logic [2:0]       issue_bank;
  logic             issue_odd;
  logic [127:0]     window_data;

  // Loop results
  logic             out_valid;
  logic [3:0]       out_carrier;
  logic [31:0]      out_data;
  logic             out_symbol;

  trb_ring_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_pop(lane_pop),
    .lane_clear(lane_clear),
    .lane_drop(lane_drop),
    .enable(enable),
    .instant_m(instant_m),
    .move_hold(move_hold),
    .committed(committed),
    .move_valid(move_valid),
    .move_carrier(move_carrier),
    .move_m(move_m),
    .move_silent(move_silent),
    .overflow_set(overflow_set),
    .wr_en(wr_en),
    .wr_row(wr_row),
    .wr_data(wr_data)
  );

  trb_carrier_wheel u_wheel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .ctrl_hold(ctrl_hold),
    .ctrl_applied(ctrl_applied),
    .committed(committed),
    .instant_m(instant_m),
    .credit_ok(credit_ok),
    .move_valid(move_valid),
    .move_carrier(move_carrier),
    .issue_valid(issue_valid),
    .issue_carrier(issue_carrier),
    .issue_select(issue_select),
    .issue_bank(issue_bank),
    .issue_odd(issue_odd),
    .rd_en(rd_en),
    .rd_row(rd_row),
    .move_hold(move_hold)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    trb_sram_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rd_en(rd_en[b]),
      .rd_row(rd_row[7*b +: 7]),
      .wr_en(wr_en[b]),
      .wr_row(wr_row[7*b +: 7]),
      .wr_data(wr_data[64*b +: 64]),
      .rd_data(bank_data[64*b +: 64])
    );
  end

  trb_read_select u_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_odd(issue_odd),
    .bank_data(bank_data),
    .window_data(window_data)
  );

  trb_timing_loop #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_loop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_carrier(issue_carrier),
    .issue_select(issue_select),
    .window_data(window_data),
    .rate_all(rate_all),
    .kp_all(kp_all),
    .ki_all(ki_all),
    .lock_threshold(lock_threshold),
    .move_valid(move_valid),
    .move_carrier(move_carrier),
    .move_m(move_m),
    .move_silent(move_silent),
    .clear_valid(clear_valid),
    .clear_carrier(clear_carrier),
    .instant_m(instant_m),
    .busy(busy),
    .out_valid(out_valid),
    .out_carrier(out_carrier),
    .out_data(out_data),
    .out_symbol(out_symbol),
    .lock(lock)
  );

  trb_out_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .credit_ok(credit_ok),
    .out_valid(out_valid),
    .out_carrier(out_carrier),
    .out_data(out_data),
    .out_symbol(out_symbol),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tsymbol(m_axis_tsymbol),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  trb_reg_port u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .rate_all(rate_all),
    .kp_all(kp_all),
    .ki_all(ki_all),
    .lock_threshold(lock_threshold),
    .enable(enable),
    .ctrl_hold(ctrl_hold),
    .ctrl_applied(ctrl_applied),
    .clear_valid(clear_valid),
    .clear_carrier(clear_carrier),
    .lock(lock),
    .busy(busy),
    .issue_valid(issue_valid),
    .issue_carrier(issue_carrier),
    .overflow_set(overflow_set)
  );

endmodule
