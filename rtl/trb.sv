// TRB top level

module trb #(
  parameter int FARROW_ORDER = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [15:0]  rx_data0,
  input  logic [15:0]  rx_data1,
  input  logic [15:0]  rx_data2,
  input  logic [15:0]  rx_data3,
  input  logic         rx_frame0,
  input  logic         rx_frame1,
  input  logic         rx_frame2,
  input  logic         rx_frame3,
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tuser,
  output logic         m_axis_tsymbol,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [6:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic [255:0] ft_in_data,
  input  logic [15:0]  ft_in_ctrl,
  output logic [255:0] ft_out_data,
  output logic [15:0]  ft_out_ctrl,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic            core_sync_rst_n;
  logic            fabric_sync_rst_n;
  logic            fabric_run;
  logic [3:0]      rx_clk;
  logic [3:0]      rx_rst_n;
  logic [3:0]      rx_sync_rst_n;
  logic [4*16-1:0] rx_data;
  logic [3:0]      rx_frame;
  logic [3:0]      word_valid;
  logic [4*33-1:0] word;
  logic [3:0]      lane_valid;
  logic [4*33-1:0] lane_data;
  logic [3:0]      lane_pop;
  logic [3:0]      lane_clear;
  logic [3:0]      lane_drop;

  // Group the lane pins
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame = {rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  // Synchronize the core and fabric resets
  trb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_sync_rst_n)
  );

  trb_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .async_rst_n(fabric_rst_n),
    .rst_n(fabric_sync_rst_n)
  );

  // Stop and restart the feedthrough's stages from a level that changes only at fabric_clk edges, because
  // the reset does not clear the data stages
  trb_sync2 u_fabric_run_sync (
    .clk(fabric_clk),
    .rst_n(1'b1),
    .d(fabric_rst_n),
    .q(fabric_run)
  );

  // Lanes
  for (genvar n = 0; n < 4; n++) begin : g_lane
    // Take the lane reset into rx_clk on both edges, so that the capture and the FIFO's write side,
    // which it does not clear, see it change only at clock edges
    trb_sync2 u_rx_reset_sync (
      .clk(rx_clk[n]),
      .rst_n(1'b1),
      .d(rx_rst_n[n]),
      .q(rx_sync_rst_n[n])
    );

    trb_lane_capture u_capture (
      .clk(rx_clk[n]),
      .rst_n(rx_sync_rst_n[n]),
      .scan_en(scan_en),
      .rx_data(rx_data[16*n +: 16]),
      .rx_frame(rx_frame[n]),
      .word_valid(word_valid[n]),
      .word(word[33*n +: 33])
    );

    trb_lane_fifo u_fifo (
      .wr_clk(rx_clk[n]),
      .wr_rst_n(rx_rst_n[n]),
      .wr_run(rx_sync_rst_n[n]),
      .wr_valid(word_valid[n]),
      .wr_data(word[33*n +: 33]),
      .rd_clk(core_clk),
      .rd_rst_n(core_sync_rst_n),
      .rd_valid(lane_valid[n]),
      .rd_data(lane_data[33*n +: 33]),
      .rd_pop(lane_pop[n]),
      .rd_clear(lane_clear[n]),
      .rd_drop(lane_drop[n]),
      .scan_en(scan_en)
    );
  end

  // Core clock domain
  trb_core #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_pop(lane_pop),
    .lane_clear(lane_clear),
    .lane_drop(lane_drop),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tsymbol(m_axis_tsymbol),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Fabric feedthrough
  trb_feedthrough u_feedthrough (
    .clk(fabric_clk),
    .rst_n(fabric_sync_rst_n),
    .run(fabric_run),
    .scan_en(scan_en),
    .in_data(ft_in_data),
    .in_ctrl(ft_in_ctrl),
    .out_data(ft_out_data),
    .out_ctrl(ft_out_ctrl)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
