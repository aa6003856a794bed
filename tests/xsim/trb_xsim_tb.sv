// TRB four-state reset bench

`timescale 1ns/1ps

module trb_xsim_tb;

  localparam real CORE_PERIOD = 0.94117;
  localparam real LANE_PERIOD = 2.0;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int RUN_CYCLES = 3000;

  // Ports of the design, left unknown until driven
  reg          core_clk;
  reg          core_rst_n;
  reg  [3:0]   rx_clk;
  reg  [3:0]   rx_rst_n;
  reg  [15:0]  rx_data [4];
  reg  [3:0]   rx_frame;
  wire [31:0]  m_axis_tdata;
  wire [3:0]   m_axis_tuser;
  wire         m_axis_tsymbol;
  wire         m_axis_tvalid;
  reg          m_axis_tready;
  reg          reg_req;
  wire         reg_ack;
  reg          reg_we;
  reg  [6:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  wire [31:0]  reg_rdata;
  reg          fabric_clk;
  reg          fabric_rst_n;
  reg  [255:0] ft_in_data;
  reg  [15:0]  ft_in_ctrl;
  wire [255:0] ft_out_data;
  wire [15:0]  ft_out_ctrl;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  trb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(rx_data[0]),
    .rx_data1(rx_data[1]),
    .rx_data2(rx_data[2]),
    .rx_data3(rx_data[3]),
    .rx_frame0(rx_frame[0]),
    .rx_frame1(rx_frame[1]),
    .rx_frame2(rx_frame[2]),
    .rx_frame3(rx_frame[3]),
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
    .reg_rdata(reg_rdata),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ft_in_data(ft_in_data),
    .ft_in_ctrl(ft_in_ctrl),
    .ft_out_data(ft_out_data),
    .ft_out_ctrl(ft_out_ctrl),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failure bookkeeping
  integer failures = 0;

  task automatic fail(input [8*96-1:0] message);
    begin
      failures = failures + 1;
      if (failures <= 10) $display("[%10.1f ns] fail: %0s", $realtime, message);
    end
  endtask

  // Clocks, each started by its own flag
  reg core_running = 0;
  reg others_running = 0;

  always begin
    #(CORE_PERIOD / 2.0);
    if (core_running) core_clk = !core_clk;
  end

  always begin
    #(FABRIC_PERIOD / 2.0);
    if (others_running) fabric_clk = !fabric_clk;
  end

  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
    integer position = 0;
    integer count = 0;

    // Drive I before the rising edge and Q before the falling edge, the clock centered in the data
    initial begin
      #(0.29 * lane);
      forever begin
        #(LANE_PERIOD / 4.0);
        if (others_running) begin
          rx_frame[lane] = (position == 0);
          rx_data[lane] = 16'(1000 * lane + count);
        end
        #(LANE_PERIOD / 4.0);
        if (others_running) rx_clk[lane] = 1'b1;
        #(LANE_PERIOD / 4.0);
        if (others_running) rx_data[lane] = 16'(-count);
        #(LANE_PERIOD / 4.0);
        if (others_running) begin
          rx_clk[lane] = 1'b0;
          position = (position + 1) % 4;
          count = count + 1;
        end
      end
    end
  end

  // Feedthrough traffic
  always @(posedge fabric_clk) begin
    #0.3;
    ft_in_data = {8{$random}};
    ft_in_ctrl = $random;
  end

  // Output ready pattern
  always @(posedge core_clk) begin
    #0.2;
    m_axis_tready = ($random & 7) != 0;
  end

  // Watch the control outputs in every cycle once the reset has acted
  reg watch_reset_outputs = 0;
  reg watch_all = 0;
  integer cycles_watched = 0;

  always @(negedge core_clk) begin
    if (watch_reset_outputs && !core_rst_n) begin
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not 0 in core reset");
      if (reg_ack !== 1'b0) fail("reg_ack not 0 in core reset");
    end
    if (watch_all) begin
      cycles_watched = cycles_watched + 1;
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if ($isunknown(m_axis_tuser)) fail("m_axis_tuser unknown");
      if ($isunknown(m_axis_tsymbol)) fail("m_axis_tsymbol unknown");
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown");
    end
  end

  always @(negedge fabric_clk) begin
    if (watch_reset_outputs && !fabric_rst_n && ft_out_ctrl !== 16'h0) fail("ft_out_ctrl not 0 in fabric reset");
    if (watch_all && $isunknown(ft_out_ctrl)) fail("ft_out_ctrl unknown");
  end

  // Stop at once when the design no longer answers
  task automatic give_up(input [8*64-1:0] message);
    begin
      fail(message);
      $display("XSIM FAIL (%0d failures)", failures);
      $finish;
    end
  endtask

  // Register requester, four-phase, giving up after 100 ns in each phase
  task automatic register_access(input write, input [6:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      #1.0;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 1000) begin
        #0.1;
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("[%10.1f ns] reg_ack %b after 100 ns of request", $realtime, reg_ack);
        give_up("no acknowledge");
      end
      #0.1;
      read_data = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 1000) begin
        #0.1;
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0) give_up("acknowledge never fell");
      #1.0;
    end
  endtask

  // Count the beats taken
  integer beats = 0;

  always @(posedge core_clk) begin
    if (watch_all && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) beats = beats + 1;
  end

  reg [31:0] data;
  integer carrier;
  real reset_ns;

  initial begin

    // Hold the core reset with core_clk stopped, from an unknown state
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 16.0;
    core_clk = 1'b0;
    reg_req = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    #1.0;
    core_rst_n = 1'b0;
    #0.1;
    $display("[%10.1f ns] core_rst_n low, core_clk stopped", $realtime);
    repeat (40) begin
      #1.0;
      if (reg_ack !== 1'b0) fail("reg_ack not 0 with core_clk stopped in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not 0 with core_clk stopped in reset");
    end
    $display("[%10.1f ns] reg_ack %b, m_axis_tvalid %b while core_clk is stopped", $realtime, reg_ack, m_axis_tvalid);

    // Assert every reset and start every clock
    rx_rst_n = 4'h0;
    fabric_rst_n = 1'b0;
    fabric_clk = 1'b0;
    rx_clk = 4'h0;
    core_running = 1;
    others_running = 1;
    $display("[%10.1f ns] all resets asserted, every clock running for %0.1f ns", $realtime, reset_ns);
    #(3.0 * CORE_PERIOD);
    watch_reset_outputs = 1;
    #(reset_ns - 3.0 * CORE_PERIOD);

    // Release the lanes and the fabric, then the core
    rx_rst_n = 4'hF;
    fabric_rst_n = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    watch_all = 1;
    $display("[%10.1f ns] resets released, watching the control outputs", $realtime);

    // Enable every carrier and read the identifier
    for (carrier = 0; carrier < 16; carrier = carrier + 1) register_access(1'b1, 7'h30 + carrier, 32'h1, data);
    register_access(1'b0, 7'h53, 32'h0, data);
    if (data !== 32'h54524201) fail("ID register reads wrong");
    $display("[%10.1f ns] carriers enabled, ID %h", $realtime, data);

    // Run the traffic
    while (cycles_watched < RUN_CYCLES) begin
      #500.0;
      $display("[%10.1f ns] %0d core cycles watched, %0d beats, %0d failures", $realtime, cycles_watched, beats,
               failures);
    end
    if (beats < 1000) fail("too few beats for the traffic");
    register_access(1'b0, 7'h51, 32'h0, data);
    $display("[%10.1f ns] OVERFLOW_ALL %h", $realtime, data);
    if (failures == 0) $display("XSIM PASS");
    else $display("XSIM FAIL (%0d failures)", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #6000.0;
    $display("[%10.1f ns] fail: watchdog", $realtime);
    $display("XSIM FAIL (watchdog)");
    $finish;
  end

endmodule
