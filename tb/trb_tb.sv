// TRB top-level testbench

`timescale 1ns/1ps

module trb_tb;

  import trb_tb_model_pkg::*;

  localparam int CARRIERS = 16;
  localparam int LANES = 4;
  localparam int SAMPLE_STRIDE = 4224;
  localparam int OUTPUT_STRIDE = 2200;
  localparam int CONFIG_STRIDE = 8;
  localparam int PAD_SAMPLES = 16;
  localparam int RAMP_LENGTH = 4000;
  localparam int WORKLOAD_WINDOW_SAMPLES = 4000;
  localparam real SAMPLE_PERIOD_NS = 8.0;

  // Minimum reset lengths in func
  localparam real CORE_RESET_NS = 8.0;
  localparam real LANE_RESET_NS = 16.0;
  localparam real FABRIC_RESET_NS = 5.0;

  // Run a lane clock for eight whole cycles in a lane reset that starts with it stopped
  localparam int RESET_RUN_CYCLES = 8;

  localparam real OFFSET_PPM [LANES] = '{-25000.0, 30000.0, 500.0, -1200.0};
  localparam real OFFSET_PHASE_NS [LANES] = '{0.13, 0.91, 1.37, 1.77};

  localparam int SOURCE_FILE = 0;
  localparam int SOURCE_RAMP = 1;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_FILE = 1;
  localparam int CHECK_PREDICT = 2;
  localparam int CHECK_STRUCTURE = 3;
  localparam int CHECK_COUNT = 4;

  localparam int FIELD_RATE = 0;
  localparam int FIELD_KP = 1;
  localparam int FIELD_KI = 2;

  localparam logic [6:0] ADDR_RATE = 7'h00;
  localparam logic [6:0] ADDR_KP = 7'h10;
  localparam logic [6:0] ADDR_KI = 7'h20;
  localparam logic [6:0] ADDR_CTRL = 7'h30;
  localparam logic [6:0] ADDR_STATUS = 7'h40;
  localparam logic [6:0] ADDR_LOCK_ALL = 7'h50;
  localparam logic [6:0] ADDR_OVERFLOW_ALL = 7'h51;
  localparam logic [6:0] ADDR_LOCK_THRESHOLD = 7'h52;
  localparam logic [6:0] ADDR_ID = 7'h53;
  localparam logic [31:0] ID_VALUE = 32'h5452_4201;

  // Ports of the design
  logic        core_clk;
  logic        core_rst_n;
  logic        rx_clk [LANES];
  logic        rx_rst_n [LANES];
  logic [15:0] rx_data [LANES];
  logic        rx_frame [LANES];
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tsymbol;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_we;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic [255:0] ft_in_data;
  logic [15:0] ft_in_ctrl;
  logic [255:0] ft_out_data;
  logic [15:0] ft_out_ctrl;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int farrow_order = 2;
  real core_period = 0.94117;
  real watchdog_ns = 60000.0;
  bit finished = 0;

  string fail_context = "";

  // Fail the run at once
  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      if (fail_context != "") message = {message, ", during ", fail_context};
      $display("[%10.1f ns] BENCH FAIL: %s", $realtime, message);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Generate repeatable random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
  endfunction

  // Clocks

  // Count a port change as clear of a clock edge only from this distance on
  localparam real EDGE_CLEARANCE_NS = 0.005;

  bit core_clock_on = 1;
  real core_clock_shift = 0.0;
  bit clocks_started = 0;

  // Offset the clock so that the first reset's release falls between its edges, and restart a stopped clock
  // only at a rising slot, so that its edges stay on one grid. A stop may move that grid later by
  // core_clock_shift, at the first rising slot that it skips.
  initial begin : core_clock_generator
    realtime edge_time;
    bit rising_slot;
    core_clk = 0;
    rising_slot = 1;
    wait (clocks_started);
    edge_time = $realtime + 0.23;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      if (core_clk || (core_clock_on && rising_slot)) begin
        core_clk = !core_clk;
      end else if (rising_slot && core_clock_shift > 0.0) begin
        edge_time = edge_time + core_clock_shift;
        core_clock_shift = 0.0;
      end
      rising_slot = !rising_slot;
    end
  end

  realtime last_core_rise = 0.0;
  longint core_edges = 0;

  always @(posedge core_clk) begin
    last_core_rise = $realtime;
    core_edges++;
  end

  // Find the first assertion time from earliest on whose release, hold ns later, falls after ns past a falling edge
  function automatic realtime aligned_assertion(realtime earliest, real hold, real after);
    real offset;
    offset = earliest + hold - (last_core_rise + core_period / 2.0) - after;
    offset = offset - core_period * $floor(offset / core_period);
    return offset == 0.0 ? earliest : earliest + core_period - offset;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Place a reset edge in one of several equal parts of the core_clk period, clear of the rising edge
  localparam int RESET_PHASES = 8;
  localparam real PHASE_MARGIN_NS = 0.01;

  function automatic real core_phase();
    real offset;
    offset = $realtime - last_core_rise;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  task automatic core_phase_delay(int part, real earliest);
    real step;
    real target;
    real phase;
    step = core_period / RESET_PHASES;
    target = part * step + random_real(PHASE_MARGIN_NS, step - PHASE_MARGIN_NS);
    #(earliest);
    phase = core_phase();
    #(target >= phase ? target - phase : target - phase + core_period);
  endtask

  real fabric_period = 1.25;
  longint fabric_edges = 0;

  initial begin : fabric_clock_generator
    realtime edge_time;
    fabric_clk = 0;
    wait (clocks_started);
    edge_time = $realtime + 0.11;
    forever begin
      edge_time = edge_time + fabric_period / 2.0;
      #(edge_time - $realtime);
      fabric_clk = !fabric_clk;
    end
  end

  // Lanes

  real lane_period [LANES];
  real lane_phase [LANES];
  bit lane_clock_on [LANES];
  bit lane_held [LANES];
  bit lane_start [LANES];
  bit lane_streaming [LANES];
  int lane_position [LANES];
  int sent [CARRIERS];
  int source_kind = SOURCE_FILE;
  int stream_limit = 0;
  logic [31:0] sample_memory [CARRIERS * SAMPLE_STRIDE];

  function automatic logic [31:0] ramp_sample(int carrier, int index);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = 16'(16 * (index % RAMP_LENGTH) - 32000 + carrier);
    quadrature = {4'(15 - carrier), 12'(index)};
    return {in_phase, quadrature};
  endfunction

  // Samples that replace one carrier's first ramp samples
  localparam int PATCH_FIRST = 3;
  localparam int PATCH_LENGTH = 4;
  int patch_carrier = -1;
  logic [31:0] patch_samples [PATCH_LENGTH];

  // Counted samples carry the lane's running sample count in I and the carrier in Q
  localparam logic [11:0] COUNT_TAG = 12'hA5C;
  int count_first [CARRIERS];

  function automatic logic [31:0] count_sample(int carrier, int index);
    return {16'(4 * index + carrier / 4), COUNT_TAG, 4'(carrier)};
  endfunction

  function automatic logic [31:0] sample_at(int carrier, int index);
    if (index < 0) return 32'h0;
    if (index >= count_first[carrier]) return count_sample(carrier, index);
    if (carrier == patch_carrier && index >= PATCH_FIRST && index < PATCH_FIRST + PATCH_LENGTH) begin
      return patch_samples[index - PATCH_FIRST];
    end
    if (source_kind == SOURCE_RAMP) return ramp_sample(carrier, index);
    if (index < stream_limit) return sample_memory[carrier * SAMPLE_STRIDE + index];
    return 32'h0;
  endfunction

  // Sample on each lane at its next rising edge
  int lane_edge_carrier [LANES];
  int lane_edge_index [LANES];
  bit lane_edge_frame [LANES];

  // Pick the sample for the next lane cycle
  function automatic void next_lane_sample(int lane, output logic [31:0] sample, output logic frame);
    int carrier;
    if (!lane_streaming[lane] && lane_start[lane]) begin
      lane_streaming[lane] = 1;
      lane_position[lane] = 0;
    end
    if (!lane_streaming[lane]) begin
      sample = {16'h5A5A ^ 16'(lane), 16'hA5A5};
      frame = 1'b0;
      lane_edge_carrier[lane] = -1;
      return;
    end
    if (source_kind == SOURCE_FILE && lane_position[lane] == 0 && sent[lane] >= stream_limit + PAD_SAMPLES) begin
      lane_clock_on[lane] = 0;
    end
    if (source_kind == SOURCE_RAMP && sent[lane] >= RAMP_LENGTH && sent[lane] < count_first[lane]) begin
      fail($sformatf("lane %0d ran past the ramp length", lane));
    end
    carrier = lane + 4 * lane_position[lane];
    sample = sample_at(carrier, sent[carrier]);
    frame = (lane_position[lane] == 0);
    lane_edge_carrier[lane] = carrier;
    lane_edge_index[lane] = sent[carrier];
    lane_edge_frame[lane] = frame;
    sent[carrier]++;
    lane_position[lane] = (lane_position[lane] + 1) % 4;
  endfunction

  // Expect the first sample after a lane reset at the third rising edge after its release, since the
  // synchronizer takes two edges, then the first frame from there on
  localparam int RELEASE_EDGES = 3;

  bit lane_release_watch [LANES];
  int lane_release_edges [LANES];
  int lane_release_taken [LANES];
  int first_after_release [CARRIERS];

  function automatic void watch_lane_release(int lane);
    lane_release_watch[lane] = 1;
    lane_release_edges[lane] = 0;
    lane_release_taken[lane] = 0;
    for (int k = 0; k < 4; k++) first_after_release[lane + 4 * k] = -1;
  endfunction

  function automatic void note_release_edge(int lane);
    if (!lane_release_watch[lane]) return;
    lane_release_edges[lane]++;
    if (lane_release_edges[lane] < RELEASE_EDGES || lane_edge_carrier[lane] < 0) return;
    if (lane_release_taken[lane] == 0 && !lane_edge_frame[lane]) return;
    first_after_release[lane_edge_carrier[lane]] = lane_edge_index[lane];
    lane_release_taken[lane]++;
    if (lane_release_taken[lane] == 4) lane_release_watch[lane] = 0;
  endfunction

  // Drive one lane, DDR with the clock centered in the data eye
  task automatic drive_lane(int lane);
    realtime edge_time;
    logic [31:0] sample;
    logic frame;
    bit held;
    edge_time = $realtime + lane_phase[lane] + lane_period[lane] / 2.0;
    forever begin
      #(edge_time - lane_period[lane] / 4.0 - $realtime);

      // Keep a held lane's clock low and its next sample unsent
      held = lane_held[lane];
      if (!held) begin
        next_lane_sample(lane, sample, frame);
        rx_frame[lane] = frame;
        rx_data[lane] = sample[31:16];
      end
      #(edge_time - $realtime);
      if (lane_clock_on[lane] && !held) begin
        rx_clk[lane] = 1'b1;
        note_release_edge(lane);
      end
      #(edge_time + lane_period[lane] / 4.0 - $realtime);
      if (!held) rx_data[lane] = sample[15:0];
      #(edge_time + lane_period[lane] / 2.0 - $realtime);
      rx_clk[lane] = 1'b0;
      edge_time = edge_time + lane_period[lane];
    end
  endtask

  task automatic start_streams();
    for (int lane = 0; lane < LANES; lane++) lane_start[lane] = 1;
    wait (lane_streaming[0] && lane_streaming[1] && lane_streaming[2] && lane_streaming[3]);
    progress("lanes streaming");
  endtask

  // Feedthrough driver and checker

  // After fabric_rst_n falls, ft_out_data can change at the first two rising edges of fabric_clk and then holds.
  // After it rises, ft_out_data can change from the third edge, and both outputs follow from the fourth.
  localparam int FT_FALL_EDGES = 2;
  localparam int FT_DATA_FREE_EDGE = 3;
  localparam int FT_FOLLOW_EDGES = 4;

  bit ft_traffic = 1;
  logic [271:0] ft_history [4];
  realtime last_fabric_rise = 0.0;
  longint ft_fall_edge = -1;
  longint ft_release_edge = -1;
  bit ft_checking = 0;
  int ft_checked = 0;

  // Holds of ft_out_data through a fabric reset
  bit ft_window = 0;
  bit ft_window_timed = 0;
  int ft_release_slack = 0;
  logic [255:0] ft_held_data;
  int ft_window_cycles = 0;
  int ft_window_changes = 0;
  int ft_holds = 0;
  int ft_hold_cycles = 0;

  always @(posedge fabric_clk) begin
    ft_history[3] <= ft_history[2];
    ft_history[2] <= ft_history[1];
    ft_history[1] <= {ft_in_ctrl, ft_in_data};
    fabric_edges <= fabric_edges + 1;
    last_fabric_rise = $realtime;
  end

  always @(posedge fabric_clk) begin
    if (ft_traffic) begin
      #(0.3);
      for (int i = 0; i < 8; i++) ft_in_data[32 * i +: 32] = random32();
      ft_in_ctrl = 16'(random32());
    end
  end

  function automatic bit clear_of_fabric_edges();
    real offset;
    offset = $realtime - last_fabric_rise;
    return offset > EDGE_CLEARANCE_NS && offset < fabric_period - EDGE_CLEARANCE_NS;
  endfunction

  // Compare the outputs two edges behind the inputs, and expect ft_out_data held through a fabric reset. Check
  // just after the falling edge, so that a reset edge at the same instant is seen first.
  always @(negedge fabric_clk) begin
    logic [271:0] expected;
    longint after_fall;
    longint after_release;
    #(0.01);
    expected = ft_history[2];
    after_fall = fabric_edges - ft_fall_edge;
    after_release = fabric_rst_n ? fabric_edges - ft_release_edge : -1;
    if (ft_window && fabric_rst_n && after_release >= FT_FOLLOW_EDGES + ft_release_slack) begin

      // Close the reset's window, expecting a hold seen against inputs that changed
      ft_window = 0;
      if (ft_checking && ft_window_timed) begin
        if (ft_window_cycles == 0 || ft_window_changes == 0) begin
          fail($sformatf("fabric reset gave %0d cycles of held ft_out_data, %0d of them with other input data, so no hold was tested",
                         ft_window_cycles, ft_window_changes));
        end
        ft_holds++;
        ft_hold_cycles += ft_window_cycles;
      end
    end
    if (ft_checking && fabric_edges > 4) begin
      if (!ft_window) begin
        if (ft_out_data !== expected[255:0]) begin
          fail($sformatf("feedthrough data %h, expected %h (%0d edges after release, one edge %0d, three edges %0d)",
                         ft_out_data[31:0], expected[31:0], fabric_edges - ft_release_edge,
                         ft_out_data === ft_history[1][255:0], ft_out_data === ft_history[3][255:0]));
        end
        if (ft_out_ctrl !== expected[271:256]) begin
          fail($sformatf("feedthrough control %h, expected %h", ft_out_ctrl, expected[271:256]));
        end
      end else begin
        if (ft_out_ctrl !== 16'h0 && !fabric_rst_n) fail($sformatf("ft_out_ctrl %h during fabric reset", ft_out_ctrl));
        if (ft_out_ctrl !== 16'h0 && fabric_rst_n && after_release < FT_FOLLOW_EDGES) begin
          fail($sformatf("ft_out_ctrl %h at rising edge %0d of fabric_clk after the fabric reset, expected 0 before edge %0d",
                         ft_out_ctrl, after_release, FT_FOLLOW_EDGES));
        end
        if (ft_out_ctrl !== 16'h0 && ft_out_ctrl !== expected[271:256] && fabric_rst_n && after_release >= FT_FOLLOW_EDGES) begin
          fail($sformatf("ft_out_ctrl %h at rising edge %0d of fabric_clk after a release at a rising edge, expected 0 or %h",
                         ft_out_ctrl, after_release, expected[271:256]));
        end

        // Take the data as it stands after the fall's first two edges, then expect it held
        if (after_fall <= FT_FALL_EDGES) begin
          ft_held_data = ft_out_data;
        end else if (ft_window_timed && (!fabric_rst_n || after_release < FT_DATA_FREE_EDGE)) begin
          if (ft_out_data !== ft_held_data) begin
            fail($sformatf("ft_out_data changed to %h from %h at rising edge %0d of fabric_clk after fabric_rst_n fell%s, expected it held",
                           ft_out_data[31:0], ft_held_data[31:0], after_fall,
                           fabric_rst_n ? $sformatf(" and %0d after it rose", after_release) : ""));
          end
          ft_window_cycles++;
          if (expected[255:0] !== ft_held_data) ft_window_changes++;
        end
      end
      ft_checked++;
    end
  end

  // Open a window at the fall, timed only when neither the fall nor the release is close to a rising edge
  always @(negedge fabric_rst_n) begin
    ft_fall_edge = fabric_edges;
    ft_window = 1;
    ft_window_timed = clear_of_fabric_edges();
    ft_window_cycles = 0;
    ft_window_changes = 0;
    #(0.01);
    if (ft_checking && ft_out_ctrl !== 16'h0) fail("ft_out_ctrl not cleared at once by fabric_rst_n");
  end

  // Allow a release at a rising edge to be seen at that edge or the next
  always @(posedge fabric_rst_n) begin
    ft_release_edge = fabric_edges;
    ft_release_slack = 0;
    if (!clear_of_fabric_edges()) begin
      ft_window_timed = 0;
      ft_release_slack = 1;
    end
  end

  // Port assertions, sampled mid-cycle away from the edges that move the ports

  bit port_checks = 0;

  // Hold a beat until it is taken
  stream_hold : assert property (@(negedge core_clk) disable iff (!core_rst_n || !port_checks)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser)
                                           && $stable(m_axis_tsymbol)))
    else fail("AXI4-Stream beat changed or withdrawn while tready was low");

  // Keep the four-phase order
  ack_rise : assert property (@(negedge core_clk) disable iff (!core_rst_n || !port_checks)
    $rose(reg_ack) |-> reg_req)
    else fail("reg_ack rose while reg_req was low");

  ack_fall : assert property (@(negedge core_clk) disable iff (!core_rst_n || !port_checks)
    $fell(reg_ack) |-> !reg_req)
    else fail("reg_ack fell while reg_req was high");

  rdata_hold : assert property (@(negedge core_clk) disable iff (!core_rst_n || !port_checks)
    (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  always @(posedge reg_ack) begin
    if (port_checks && !reg_req) fail("reg_ack rose without a request");
  end

  always @(negedge reg_ack) begin
    if (port_checks && core_rst_n && reg_req) fail("reg_ack fell before reg_req");
  end

  // Check the port outputs while the core is in reset
  task automatic check_core_reset_outputs(string where);
    if (port_checks && !core_rst_n) begin
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid high in core reset (%s)", where));
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack high in core reset (%s)", where));
    end
  endtask

  reset_quiet : assert property (@(negedge core_clk) disable iff (!port_checks)
    !core_rst_n |-> (!m_axis_tvalid && !reg_ack))
    else fail("m_axis_tvalid or reg_ack high in core reset");

  always @(negedge core_rst_n) begin
    #(0.01);
    check_core_reset_outputs("assertion");
  end

  // Output scoreboard

  // A hypothesis maps ring position p to the carrier's sample p + below under gap and p + above from it on
  typedef struct packed {
    carrier_t   state;
    logic       applied;
    int         gap;
    int         below;
    int         above;
  } hypothesis_t;

  int check_mode [CARRIERS];
  int output_count [CARRIERS];
  int segment_count [CARRIERS];
  int total_outputs = 0;
  realtime first_output_time [CARRIERS];
  int window_count [CARRIERS];
  bit measuring = 0;

  // File expectations
  logic [33:0] expected_memory [CARRIERS * OUTPUT_STRIDE];
  logic [31:0] config_memory [2 + CARRIERS * CONFIG_STRIDE];
  int expected_count [CARRIERS];
  int case_rate [CARRIERS];
  int case_kp [CARRIERS];
  int case_ki [CARRIERS];
  int case_lock_threshold = 32'h400;

  // Structure checks
  int last_index [CARRIERS];
  bit expect_symbol [CARRIERS];
  bit segment_start [CARRIERS];
  int segment_minimum [CARRIERS];
  bit segment_exact [CARRIERS];
  int jumps_allowed [CARRIERS];
  int jump_limit [CARRIERS];
  int jump_count [CARRIERS];
  bit release_check [CARRIERS];
  bit silent_carriers [CARRIERS];

  // Predictions
  hypothesis_t hypotheses [CARRIERS][$];
  hypothesis_t draining [CARRIERS][$];
  bit pending_write [CARRIERS];
  int pending_field [CARRIERS];
  int pending_value [CARRIERS];
  int pending_first [CARRIERS];
  int pending_last [CARRIERS];
  bit search_start [CARRIERS];
  int search_words_low [CARRIERS];
  int search_words_high [CARRIERS];
  int search_last_m [CARRIERS];
  bit allow_moves [CARRIERS];
  int move_count [CARRIERS];
  int rate_now [CARRIERS];
  int kp_now [CARRIERS];
  int ki_now [CARRIERS];
  int lock_threshold_now = 32'h400;

  function automatic string beat_text(logic symbol, logic [31:0] data);
    return $sformatf("I %0d Q %0d tsymbol %0d", signed'(data[31:16]), signed'(data[15:0]), symbol);
  endfunction

  function automatic void check_file(int carrier, logic symbol, logic [31:0] data);
    int index;
    logic [33:0] expected;
    index = segment_count[carrier];
    if (index >= expected_count[carrier]) return;
    expected = expected_memory[carrier * OUTPUT_STRIDE + index];
    if (expected[32:0] !== {symbol, data}) begin
      fail($sformatf("carrier %0d output %0d: expected %s, seen %s", carrier, index,
                     beat_text(expected[32], expected[31:0]), beat_text(symbol, data)));
    end
  endfunction

  function automatic int ring_sample_index(hypothesis_t hypothesis, int position);
    return position + (position < hypothesis.gap ? hypothesis.below : hypothesis.above);
  endfunction

  function automatic logic [33:0] hypothesis_issue(inout hypothesis_t hypothesis, input int carrier);
    int m;
    m = int'(hypothesis.state.phase >> 16);
    return carrier_issue(hypothesis.state, sample_at(carrier, ring_sample_index(hypothesis, m - 1)),
                         sample_at(carrier, ring_sample_index(hypothesis, m)),
                         sample_at(carrier, ring_sample_index(hypothesis, m + 1)),
                         sample_at(carrier, ring_sample_index(hypothesis, m + 2)), farrow_order);
  endfunction

  function automatic void apply_field(inout carrier_t state, input int field, input int value);
    case (field)
      FIELD_RATE: state.rate = 18'(value);
      FIELD_KP: state.kp = 16'(value);
      FIELD_KI: state.ki = 16'(value);
      default: ;
    endcase
  endfunction

  // Find the start instant of a newly enabled carrier from its first output
  function automatic void search_candidates(int carrier, logic symbol, logic [31:0] data);
    hypothesis_t candidate;
    logic [33:0] beat;
    int candidates [$];
    if (search_words_low[carrier] < 36) candidates.push_back(2);
    if (search_last_m[carrier] >= 0) candidates.push_back(search_last_m[carrier]);
    for (int words = search_words_low[carrier]; words <= search_words_high[carrier]; words++) begin
      if (words >= 35) candidates.push_back(2 * (words - 33));
    end
    hypotheses[carrier].delete();
    foreach (candidates[i]) begin
      candidate = '0;
      candidate.state = carrier_start(candidates[i], rate_now[carrier], kp_now[carrier], ki_now[carrier],
                                      lock_threshold_now);
      candidate.applied = 1'b1;
      beat = hypothesis_issue(candidate, carrier);
      if (beat[32:0] === {symbol, data}) hypotheses[carrier].push_back(candidate);
    end
    if (hypotheses[carrier].size() == 0) begin
      int found;
      found = -1;
      for (int m = 0; m < sent[carrier]; m++) if (sample_at(carrier, m) === data) found = m;
      fail($sformatf("carrier %0d first output after enable (%s) is no sample x(m) at m = 2, at its last instant %0d or 33 words behind %0d..%0d written words (it is x(%0d))",
                     carrier, beat_text(symbol, data), search_last_m[carrier], search_words_low[carrier],
                     search_words_high[carrier], found));
    end
    search_start[carrier] = 0;
  endfunction

  function automatic void check_prediction(int carrier, logic symbol, logic [31:0] data);
    hypothesis_t survivors [$];
    hypothesis_t trial;
    hypothesis_t moved;
    logic [33:0] beat;
    logic [33:0] first_beat;
    int index;
    int m;
    bit duplicate;
    index = segment_count[carrier];
    if (search_start[carrier]) begin

      // Take outputs of issues from before the enable first
      foreach (draining[carrier][i]) begin
        trial = draining[carrier][i];
        beat = hypothesis_issue(trial, carrier);
        if (beat[32:0] === {symbol, data}) survivors.push_back(trial);
      end
      if (survivors.size() != 0) begin
        draining[carrier] = survivors;
        return;
      end
      if (draining[carrier].size() != 0) search_last_m[carrier] = int'(draining[carrier][0].state.phase >> 16);
      draining[carrier].delete();
      search_candidates(carrier, symbol, data);
      return;
    end

    // Fork the hypotheses in which the pending write lands on this issue
    if (pending_write[carrier] && index >= pending_first[carrier]
        && (pending_last[carrier] < 0 || index <= pending_last[carrier])) begin
      int count;
      count = hypotheses[carrier].size();
      for (int i = 0; i < count; i++) begin
        if (!hypotheses[carrier][i].applied) begin
          trial = hypotheses[carrier][i];
          apply_field(trial.state, pending_field[carrier], pending_value[carrier]);
          trial.applied = 1'b1;
          hypotheses[carrier].push_back(trial);
        end
      end
    end

    // Keep the hypotheses that give the seen output
    first_beat = '0;
    foreach (hypotheses[carrier][i]) begin
      trial = hypotheses[carrier][i];
      beat = hypothesis_issue(trial, carrier);
      if (i == 0) first_beat = beat;
      if (beat[32:0] === {symbol, data}) survivors.push_back(trial);
    end

    // Try an overflow move of the instant. The writer checks before every word and a move waits for the
    // advance of an issue in flight, so it moves the window at exactly 64 words from the advanced instant,
    // to 2 (W - 32) = 2 j + 62 with mu kept.
    if (survivors.size() == 0 && allow_moves[carrier]) begin
      foreach (hypotheses[carrier][i]) begin
        m = int'(hypotheses[carrier][i].state.phase >> 16);
        moved = hypotheses[carrier][i];
        moved.state.phase = {24'((m & ~1) + 62), moved.state.phase[15:0]};
        moved.state.lock_count = 4'd0;
        beat = hypothesis_issue(moved, carrier);
        if (beat[32:0] === {symbol, data}) survivors.push_back(moved);
      end
      if (survivors.size() != 0) move_count[carrier]++;
    end
    if (survivors.size() == 0) begin
      fail($sformatf("carrier %0d output %0d: expected %s, seen %s", carrier, index,
                     beat_text(first_beat[32], first_beat[31:0]), beat_text(symbol, data)));
    end

    // Keep one offset once the window has passed a gap
    foreach (survivors[i]) begin
      if (int'(survivors[i].state.phase >> 16) - 1 >= survivors[i].gap) begin
        survivors[i].below = survivors[i].above;
        survivors[i].gap = 0;
      end
    end

    // Drop the hypotheses in which the write would land too late
    if (pending_write[carrier] && pending_last[carrier] >= 0 && index >= pending_last[carrier]) begin
      hypotheses[carrier].delete();
      foreach (survivors[i]) if (survivors[i].applied) hypotheses[carrier].push_back(survivors[i]);
      if (hypotheses[carrier].size() == 0) begin
        fail($sformatf("carrier %0d: write of field %0d not applied by issue %0d", carrier, pending_field[carrier],
                       pending_last[carrier]));
      end
    end else begin
      hypotheses[carrier].delete();
      foreach (survivors[i]) begin
        duplicate = 0;
        foreach (hypotheses[carrier][j]) if (hypotheses[carrier][j] == survivors[i]) duplicate = 1;
        if (!duplicate) hypotheses[carrier].push_back(survivors[i]);
      end
    end
    if (hypotheses[carrier].size() > 64) fail($sformatf("carrier %0d: predictions do not converge", carrier));

    // Close the write once every hypothesis has it
    if (pending_write[carrier]) begin
      bit all_applied;
      all_applied = 1;
      foreach (hypotheses[carrier][i]) if (!hypotheses[carrier][i].applied) all_applied = 0;
      if (all_applied && pending_last[carrier] >= 0) begin
        pending_write[carrier] = 0;
        foreach (hypotheses[carrier][i]) hypotheses[carrier][i].applied = 1'b0;
      end
    end
  endfunction

  // Decode a ramp sample and check ring, order and symbol phase
  function automatic void check_structure(int carrier, logic symbol, logic [31:0] data);
    int offset;
    int decoded_carrier;
    int decoded_index;
    int quadrature_carrier;
    int step;
    offset = int'(signed'(data[31:16])) + 32000;
    decoded_carrier = offset & 15;
    decoded_index = offset >> 4;
    quadrature_carrier = 15 - int'(data[15:12]);
    if (decoded_carrier != carrier || quadrature_carrier != carrier || decoded_index % 4096 != int'(data[11:0])) begin
      fail($sformatf("carrier %0d output %0d carries %h, a sample of another ring or no sample", carrier,
                     segment_count[carrier], data));
    end
    if (symbol != expect_symbol[carrier]) begin
      fail($sformatf("carrier %0d output %0d: tsymbol %0d, expected %0d", carrier, segment_count[carrier], symbol,
                     expect_symbol[carrier]));
    end
    expect_symbol[carrier] = !symbol;
    if (segment_start[carrier]) begin
      if (segment_exact[carrier] && decoded_index != segment_minimum[carrier]) begin
        fail($sformatf("carrier %0d: first output after the resets is sample %0d, expected %0d, the third that its lane accepted after the release",
                       carrier, decoded_index, segment_minimum[carrier]));
      end
      if (decoded_index < segment_minimum[carrier]) begin
        fail($sformatf("carrier %0d: sample %0d from before the reset was output after it", carrier, decoded_index));
      end
      segment_start[carrier] = 0;
    end else begin
      step = decoded_index - last_index[carrier];
      if (step != 2) begin
        if (step > 2 && jumps_allowed[carrier] > 0 && step - 2 <= jump_limit[carrier]) begin
          jumps_allowed[carrier]--;
          jump_count[carrier]++;
          if (release_check[carrier] && decoded_index != first_after_release[carrier]) begin
            fail($sformatf("carrier %0d: first sample after the lane reset is %0d, expected %0d from edge %0d on",
                           carrier, decoded_index, first_after_release[carrier], RELEASE_EDGES));
          end
          release_check[carrier] = 0;
        end else begin
          fail($sformatf("carrier %0d output %0d: sample %0d follows sample %0d (loss or repetition)", carrier,
                         segment_count[carrier], decoded_index, last_index[carrier]));
        end
      end
    end
    last_index[carrier] = decoded_index;
  endfunction

  // Counted-sample checks. With mu 0 and RATE 0x20000 each output is the sample at its instant, so the lane
  // count steps by 8 between a carrier's outputs. A sample of another carrier, or another step, proves that
  // the lane lost a sample between the two: from the frame before a misplaced sample, or after the last
  // sample of the carrier's own.
  localparam int COUNT_STRICT = 0;
  localparam int COUNT_DROPS = 1;
  localparam int COUNT_SETTLE = 2;
  localparam int COUNT_ANY = 3;
  localparam int COUNT_RESTART = 4;

  int count_state [CARRIERS];
  int count_last [CARRIERS];
  int count_from [CARRIERS];
  int count_clean [CARRIERS];
  int count_beats [CARRIERS];
  int count_small [CARRIERS];
  int count_parity [CARRIERS];
  logic [31:0] count_on_time [CARRIERS];
  logic [31:0] count_mid [CARRIERS];
  int drop_shown = 0;
  int drop_bound = -1;
  string drop_seen = "";

  function automatic void check_count(int carrier, logic symbol, logic [31:0] data);
    int count;
    int origin;
    int bound;
    bit own;
    string seen;
    longint error;
    count = int'(data[31:16]);
    origin = int'(data[3:0]);
    if (data[15:4] !== COUNT_TAG || origin % 4 != carrier % 4 || count % 4 != origin / 4) begin
      fail($sformatf("carrier %0d output %0d carries %h, no counted sample of lane %0d", carrier,
                     segment_count[carrier], data, carrier % 4));
    end
    if (count_state[carrier] == COUNT_ANY) return;
    if (symbol != expect_symbol[carrier]) begin
      fail($sformatf("carrier %0d output %0d: tsymbol %0d, expected %0d", carrier, segment_count[carrier], symbol,
                     expect_symbol[carrier]));
    end
    expect_symbol[carrier] = !symbol;

    // Count the on-time errors below the lock threshold in a row, from the outputs themselves
    if (symbol) begin
      if (count_beats[carrier] >= 2) begin
        error = saturate((rail(count_mid[carrier][31:16]) * (rail(count_on_time[carrier][31:16]) - rail(data[31:16]))
                          + rail(count_mid[carrier][15:0]) * (rail(count_on_time[carrier][15:0]) - rail(data[15:0])))
                         >>> 15, 16);
        count_small[carrier] = (error < 0 ? -error : error) < longint'(lock_threshold_now) ? count_small[carrier] + 1 : 0;
      end
      count_on_time[carrier] = data;
    end else begin
      count_mid[carrier] = data;
    end
    count_beats[carrier]++;

    own = origin == carrier;
    seen = $sformatf("carrier %0d output %0d, lane sample %0d of carrier %0d after lane sample %0d", carrier,
                     segment_count[carrier], count, origin, count_last[carrier]);

    // Across a lane reset, expect own samples in order up to one jump, to the first sample after the release in
    // the half of a ring word that the carrier reads. Its instant keeps its parity at RATE 0x20000 without moves.
    if (count_state[carrier] == COUNT_RESTART) begin
      bound = -1;
      if (first_after_release[carrier] >= 0) bound = 4 * (first_after_release[carrier] + count_parity[carrier]) + carrier / 4;
      if (!own) fail($sformatf("%s, a sample of another carrier across the lane reset", seen));
      if (count_last[carrier] >= 0 && count == count_last[carrier] + 8) begin
        count_clean[carrier]++;
      end else if (count_last[carrier] < 0 && count < count_from[carrier]) begin
        count_clean[carrier]++;
      end else if (count == bound) begin
        count_state[carrier] = COUNT_STRICT;
        count_clean[carrier] = 0;
      end else begin
        fail($sformatf("%s, expected the carrier's next lane sample or %0d, the first after the release in its half of a ring word (a created, repeated or misplaced sample)",
                       seen, bound));
      end
      count_last[carrier] = count;
      return;
    end

    // Settle on the first own sample from the lane's restart on
    if (count_state[carrier] == COUNT_SETTLE) begin
      if (own && count >= count_from[carrier]) begin
        count_state[carrier] = COUNT_STRICT;
        count_clean[carrier] = 0;
      end
      count_last[carrier] = own ? count : -1;
      return;
    end

    if (own && count_last[carrier] >= 0 && count == count_last[carrier] + 8) begin
      count_clean[carrier]++;
    end else if (!own || count_last[carrier] >= 0) begin
      if (count_state[carrier] == COUNT_STRICT) begin
        fail($sformatf("%s, expected lane sample %0d (a lost or misplaced sample with every rate in range)", seen,
                       count_last[carrier] + 8));
      end
      bound = own ? count_last[carrier] + 1 : count - count % 4;
      drop_shown++;
      if (bound > drop_bound) begin
        drop_bound = bound;
        drop_seen = seen;
      end
    end
    count_last[carrier] = own ? count : -1;
  endfunction

  function automatic void take_beat(int carrier, logic symbol, logic [31:0] data);
    if (measuring) begin
      if (output_count[carrier] == 0) begin
        first_output_time[carrier] = $realtime;
      end else if ($realtime - first_output_time[carrier] <= WORKLOAD_WINDOW_SAMPLES * SAMPLE_PERIOD_NS) begin
        window_count[carrier]++;
      end
    end
    if (silent_carriers[carrier]) begin
      fail($sformatf("carrier %0d output %s after its disable was acknowledged", carrier, beat_text(symbol, data)));
    end
    case (check_mode[carrier])
      CHECK_FILE: check_file(carrier, symbol, data);
      CHECK_PREDICT: check_prediction(carrier, symbol, data);
      CHECK_STRUCTURE: check_structure(carrier, symbol, data);
      CHECK_COUNT: check_count(carrier, symbol, data);
      default: fail($sformatf("carrier %0d output %s while it should be silent", carrier, beat_text(symbol, data)));
    endcase
    output_count[carrier]++;
    segment_count[carrier]++;
    total_outputs++;
  endfunction

  // Capture beats mid-cycle and take them at the edge
  bit beat_pending = 0;
  logic [31:0] beat_data;
  logic [3:0] beat_carrier;
  logic beat_symbol;

  always @(negedge core_clk) begin
    beat_pending = core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    beat_data = m_axis_tdata;
    beat_carrier = m_axis_tuser;
    beat_symbol = m_axis_tsymbol;
    if (port_checks && core_rst_n && $isunknown({m_axis_tvalid, reg_ack})) fail("unknown control output");
    if (beat_pending && $isunknown({beat_data, beat_carrier, beat_symbol})) fail("unknown value in a beat");
  end

  always @(posedge core_clk) begin
    if (beat_pending && core_rst_n) take_beat(int'(beat_carrier), beat_symbol, beat_data);
    beat_pending = 0;
  end

  // Ready patterns

  int ready_mode = 0;
  int ready_percent = 100;
  int ready_stall = 0;

  always @(posedge core_clk) begin
    #(core_period * 0.25);
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: begin
        if (ready_stall > 0) begin
          ready_stall--;
          m_axis_tready = 1'b0;
        end else if (random_range(0, 499) == 0) begin
          ready_stall = random_range(10, 80);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = random_range(0, 99) < ready_percent;
        end
      end
      default: m_axis_tready = 1'b0;
    endcase
  end

  // Register port requester

  bit register_busy = 0;
  int request_outputs [CARRIERS];
  int access_outputs [CARRIERS];
  int access_sent [CARRIERS];
  real handshake_max_ns = 3.0;

  // Register port monitor

  // A request raised mid-cycle is seen through the synchronizer at the second core_clk edge and starts the
  // access at the third, and reg_ack rises at the fifth. A request held across a core reset is acknowledged at
  // the seventh edge after the release: two for the reset synchronizer, two for the request synchronizer, one
  // for the access and two before the acknowledge.
  localparam int REQUEST_EDGES = 3;
  localparam int ACK_EDGES = 5;
  localparam int RELEASE_ACK_EDGES = 7;

  // Values of the registers that only writes and the core reset change
  bit value_known [128];
  logic [31:0] known_value [128];

  function automatic void reset_known_values();
    for (int address = 0; address < 128; address++) begin
      value_known[address] = address < ADDR_STATUS || address > ADDR_OVERFLOW_ALL;
      known_value[address] = address < 16 ? 32'h20000 : 32'h0;
    end
    known_value[ADDR_LOCK_THRESHOLD] = 32'h400;
    known_value[ADDR_ID] = ID_VALUE;
  endfunction

  function automatic logic [31:0] writable_bits(int address);
    if (address < 16) return 32'h3FFFF;
    if (address < 48) return 32'hFFFF;
    if (address < 64) return 32'h1;
    if (address == ADDR_LOCK_THRESHOLD) return 32'hFFFF;
    return 32'h0;
  endfunction

  function automatic bit clear_of_core_edges();
    real offset;
    offset = $realtime - last_core_rise;
    return offset > EDGE_CLEARANCE_NS && offset < core_period - EDGE_CLEARANCE_NS;
  endfunction

  // Count the edges to reg_ack from the request, or from the release for a request held across a core reset.
  // A request raised before the reset synchronizer lets go, two edges after the release, counts as held. Leave
  // a request untimed when it or the release comes too close to an edge to tell which edge saw it.
  bit request_timed = 0;
  longint request_edge = 0;
  int request_ack_edges = ACK_EDGES;
  bit release_timed = 0;
  longint release_edge = 0;

  // Note the last access's value, since only an access with another value can show a stale reg_rdata
  logic [31:0] rdata_before;

  always @(posedge reg_req) begin
    rdata_before = reg_rdata;
    if (core_rst_n === 1'b1 && core_edges - release_edge < 2) begin
      request_edge = release_edge;
      request_ack_edges = RELEASE_ACK_EDGES;
      request_timed = release_timed && clear_of_core_edges();
    end else begin
      request_edge = core_edges;
      request_ack_edges = ACK_EDGES;
      request_timed = core_rst_n === 1'b1 && clear_of_core_edges();
    end
  end

  always @(negedge core_rst_n) begin
    request_timed = 0;
    reset_known_values();
  end

  always @(posedge core_rst_n) begin
    release_edge = core_edges;
    release_timed = clear_of_core_edges();
    if (reg_req === 1'b1) begin
      request_edge = release_edge;
      request_ack_edges = RELEASE_ACK_EDGES;
      request_timed = release_timed;
    end
  end

  // Check every access when reg_ack is first seen high. reg_rdata must already hold the access's value at the
  // edge before, that is mid-cycle before that edge: the value read, or for a write the value before it. The
  // bench knows that value for every register but STATUS, LOCK_ALL and OVERFLOW_ALL, and takes the value
  // returned with reg_ack for those.
  int rdata_checked = 0;
  int rdata_changed = 0;
  int ack_edges_checked = 0;
  logic ack_seen = 1'b0;
  logic [31:0] rdata_seen [2];

  // Keep the counts seen mid-cycle after each of the last two core_clk edges
  int outputs_seen [2][CARRIERS];
  int sent_seen [2][CARRIERS];

  always @(negedge core_clk) begin
    logic [31:0] expected;
    string access;
    string value;
    string origin;
    bit ctrl_write;
    int edges;
    if (port_checks && core_rst_n === 1'b1 && reg_ack === 1'b1 && ack_seen !== 1'b1) begin
      if (reg_we) begin
        access = $sformatf("write of register %02h", reg_addr);
        value = "the value before the write";
      end else begin
        access = $sformatf("read of register %02h", reg_addr);
        value = "the value read";
      end
      expected = reg_we && value_known[reg_addr] ? known_value[reg_addr] : reg_rdata;
      if (rdata_seen[1] !== expected) begin
        fail($sformatf("%s: reg_rdata %h at the core_clk edge before reg_ack rose, expected %h, %s", access,
                       rdata_seen[1], expected, value));
      end
      if (reg_rdata !== expected) begin
        fail($sformatf("%s: reg_rdata %h with reg_ack, expected %h, the value before the write", access, reg_rdata,
                       expected));
      end
      rdata_checked++;
      if (expected !== rdata_before) rdata_changed++;

      // Expect a CTRL write at its carrier's first idle edge from the fifth on, every other access at the fifth
      if (request_timed) begin
        ctrl_write = reg_we && reg_addr >= ADDR_CTRL && reg_addr < ADDR_CTRL + 16;
        edges = int'(core_edges - request_edge);
        origin = "request";
        if (request_ack_edges == RELEASE_ACK_EDGES) origin = "core reset release";
        if (ctrl_write && edges < request_ack_edges) begin
          fail($sformatf("%s: reg_ack rose at core_clk edge %0d after the %s, expected edge %0d or later", access,
                         edges, origin, request_ack_edges));
        end
        if (!ctrl_write && edges != request_ack_edges) begin
          fail($sformatf("%s: reg_ack rose at core_clk edge %0d after the %s, expected edge %0d", access, edges,
                         origin, request_ack_edges));
        end
        ack_edges_checked++;
      end
      if (reg_we && writable_bits(reg_addr) != 0) known_value[reg_addr] = reg_wdata & writable_bits(reg_addr);
    end
    ack_seen = reg_ack;
    rdata_seen[1] = rdata_seen[0];
    rdata_seen[0] = reg_rdata;
    outputs_seen[1] = outputs_seen[0];
    sent_seen[1] = sent_seen[0];
    outputs_seen[0] = output_count;
    sent_seen[0] = sent;
  end

  task automatic register_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    while (register_busy) @(register_busy);
    register_busy = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    #(random_real(0.1, handshake_max_ns));
    request_outputs = output_count;
    if (write && address >= ADDR_CTRL && address < ADDR_CTRL + 16 && data[0]) silent_carriers[address[3:0]] = 0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);

    // Take the counts at the edge that carried out the access. A CTRL write is applied at the edge that raises
    // reg_ack, every other access two edges before it, at the third edge after the request.
    if (write && address >= ADDR_CTRL && address < ADDR_CTRL + 16) begin
      access_outputs = output_count;
      access_sent = sent;
    end else begin
      access_outputs = outputs_seen[1];
      access_sent = sent_seen[1];
    end

    // Expect no beat of a disabled carrier once its write is acknowledged, because the write waits for the
    // last write-back of every issue in flight, and their beats leave before it while TREADY stays high
    if (write && address >= ADDR_CTRL && address < ADDR_CTRL + 16 && !data[0] && ready_mode == 0) begin
      silent_carriers[address[3:0]] = 1;
    end
    #(0.01);
    read_data = reg_rdata;
    #(core_period + random_real(0.0, handshake_max_ns));
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(core_period + random_real(0.0, handshake_max_ns));
    register_busy = 0;
  endtask

  task automatic register_write(logic [6:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [6:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic register_expect(logic [6:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
  endtask

  // Lock checks against the model

  function automatic void check_lock_bits(logic [15:0] lock_bits, logic [15:0] carriers, string where);
    int low;
    int high;
    bit allowed [2];
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (check_mode[carrier] != CHECK_FILE || !carriers[carrier]) continue;
      low = request_outputs[carrier] - 2;
      high = access_outputs[carrier] + 2;
      allowed[0] = 0;
      allowed[1] = 0;
      for (int index = low; index <= high; index++) begin
        if (index < 0) begin
          allowed[0] = 1;
        end else if (index >= expected_count[carrier]) begin
          allowed[0] = 1;
          allowed[1] = 1;
        end else begin
          allowed[expected_memory[carrier * OUTPUT_STRIDE + index][33]] = 1;
        end
      end
      if (!allowed[lock_bits[carrier]]) begin
        fail($sformatf("%s: carrier %0d lock bit %0d after outputs %0d..%0d, model says %0d", where, carrier,
                       lock_bits[carrier], request_outputs[carrier], access_outputs[carrier], !lock_bits[carrier]));
      end
    end
  endfunction

  bit lock_polling = 0;
  int lock_polls = 0;

  task automatic poll_locks();
    logic [31:0] data;
    int carrier;
    while (lock_polling) begin
      register_read(ADDR_LOCK_ALL, data);
      if (data[31:16] !== 16'h0) fail($sformatf("LOCK_ALL unused bits read %h", data));
      check_lock_bits(data[15:0], 16'hFFFF, "LOCK_ALL");
      carrier = random_range(0, CARRIERS - 1);
      register_read(ADDR_STATUS + 7'(carrier), data);
      if (data[31:2] !== 30'h0) fail($sformatf("STATUS[%0d] unused bits read %h", carrier, data));
      check_lock_bits(16'(data[0]) << carrier, 16'h1 << carrier, "STATUS");
      lock_polls++;
      #(random_real(5.0, 40.0));
    end
  endtask

  // Common steps

  task automatic reset_all();
    realtime asserted;
    asserted = $realtime;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b0;
    #(asserted + FABRIC_RESET_NS - $realtime);
    fabric_rst_n = 1'b1;

    // Release the core with the lanes, since a lane reset that ends after the core's sets overflow bits
    #(asserted + LANE_RESET_NS - $realtime);
    for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(8);
  endtask

  task automatic load_case(string name);
    string path;
    path = name == "backpressure" ? "tests/cases/backpressure_samples.hex" : "tests/cases/qpsk_samples.hex";
    $readmemh(path, sample_memory);
    path = $sformatf("tests/cases/%s_order%0d.hex", name, farrow_order);
    $readmemh(path, expected_memory);
    path = $sformatf("tests/cases/%s_config.hex", name);
    $readmemh(path, config_memory);
    if ($isunknown(config_memory[0]) || $isunknown(sample_memory[0]) || $isunknown(expected_memory[0])) begin
      fail($sformatf("case %s could not be read from tests/cases", name));
    end
    case_lock_threshold = int'(config_memory[0]);
    stream_limit = int'(config_memory[1]);
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      case_rate[carrier] = int'(config_memory[2 + carrier * CONFIG_STRIDE]);
      case_kp[carrier] = int'(config_memory[3 + carrier * CONFIG_STRIDE]);
      case_ki[carrier] = int'(config_memory[4 + carrier * CONFIG_STRIDE]);
      expected_count[carrier] = int'(config_memory[(farrow_order == 3 ? 5 : 6) + carrier * CONFIG_STRIDE]);
    end
    source_kind = SOURCE_FILE;
    progress($sformatf("case %s, %0d samples per carrier, Farrow order %0d", name, stream_limit, farrow_order));
  endtask

  // Check the predictor against the model's own file before it is trusted
  task automatic check_predictor(string name);
    hypothesis_t trial;
    logic [33:0] beat;
    load_case(name);
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      trial = '0;
      trial.state = carrier_start(2, case_rate[carrier], case_kp[carrier], case_ki[carrier], case_lock_threshold);
      for (int index = 0; index < expected_count[carrier]; index++) begin
        beat = hypothesis_issue(trial, carrier);
        if (beat !== expected_memory[carrier * OUTPUT_STRIDE + index]) begin
          fail($sformatf("bench predictor differs from the model file at carrier %0d output %0d", carrier, index));
        end
      end
    end
    progress("bench predictor agrees with the model file");
  endtask

  task automatic program_case(bit enable_all);
    register_write(ADDR_LOCK_THRESHOLD, 32'(case_lock_threshold));
    lock_threshold_now = case_lock_threshold;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      register_write(ADDR_RATE + 7'(carrier), 32'(case_rate[carrier]));
      register_write(ADDR_KP + 7'(carrier), 32'(case_kp[carrier]));
      register_write(ADDR_KI + 7'(carrier), 32'(case_ki[carrier]));
      rate_now[carrier] = case_rate[carrier];
      kp_now[carrier] = case_kp[carrier];
      ki_now[carrier] = case_ki[carrier];
    end
    if (enable_all) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h1);
    end
    progress("registers programmed");
  endtask

  function automatic void start_prediction(int carrier, int m);
    hypothesis_t start;
    start = '0;
    start.state = carrier_start(m, rate_now[carrier], kp_now[carrier], ki_now[carrier], lock_threshold_now);
    hypotheses[carrier].delete();
    hypotheses[carrier].push_back(start);
    segment_count[carrier] = 0;
    search_start[carrier] = 0;
    pending_write[carrier] = 0;
    check_mode[carrier] = CHECK_PREDICT;
  endfunction

  function automatic void start_structure(int carrier, int minimum);
    check_mode[carrier] = CHECK_STRUCTURE;
    segment_start[carrier] = 1;
    segment_minimum[carrier] = minimum;
    segment_exact[carrier] = 0;
    expect_symbol[carrier] = 1;
    segment_count[carrier] = 0;
  endfunction

  task automatic wait_file_outputs(real timeout_ns);
    realtime limit;
    bit done;
    limit = $realtime + timeout_ns;
    forever begin
      done = 1;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (check_mode[carrier] == CHECK_FILE && segment_count[carrier] < expected_count[carrier]) done = 0;
      end
      if (done) break;
      if ($realtime > limit) begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          if (check_mode[carrier] == CHECK_FILE && segment_count[carrier] < expected_count[carrier]) begin
            fail($sformatf("carrier %0d gave %0d of %0d expected outputs", carrier, segment_count[carrier],
                           expected_count[carrier]));
          end
        end
      end
      #(50.0);
    end
    progress($sformatf("all %0d expected outputs seen and matched", total_outputs));
  endtask

  task automatic wait_outputs_each(int count, real timeout_ns);
    int start [CARRIERS];
    realtime limit;
    bit done;
    start = output_count;
    limit = $realtime + timeout_ns;
    forever begin
      done = 1;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (output_count[carrier] < start[carrier] + count) done = 0;
      end
      if (done) break;
      if ($realtime > limit) begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          if (output_count[carrier] < start[carrier] + count) begin
            fail($sformatf("carrier %0d gave %0d outputs in %0.0f ns, expected at least %0d", carrier,
                           output_count[carrier] - start[carrier], timeout_ns, count));
          end
        end
      end
      #(20.0);
    end
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    real lowest;
    realtime window_end;
    load_case("workload");
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_FILE;
    program_case(1);
    measuring = 1;
    start_streams();
    lock_polling = 1;
    fork
      poll_locks();
    join_none
    wait (output_count[0] > 0 && output_count[1] > 0 && output_count[2] > 0 && output_count[3] > 0);
    wait_outputs_each(1, 2000.0);
    window_end = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (first_output_time[carrier] > window_end) window_end = first_output_time[carrier];
    end
    window_end = window_end + WORKLOAD_WINDOW_SAMPLES * SAMPLE_PERIOD_NS + 10.0;
    progress($sformatf("measuring until %0.0f ns", window_end));
    while ($realtime < window_end) begin
      #(4000.0);
      progress($sformatf("%0d outputs, %0d lock polls", total_outputs, lock_polls));
    end
    lock_polling = 0;
    lowest = 1.0e9;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      rate = window_count[carrier] / (WORKLOAD_WINDOW_SAMPLES * SAMPLE_PERIOD_NS) * 1000.0;
      if (rate < lowest) lowest = rate;
    end
    progress($sformatf("per-carrier output rate over %0d input samples from the first output", WORKLOAD_WINDOW_SAMPLES));
    $display("FIGURE carrier_msps_min %0.3f", lowest);
    wait_file_outputs(4000.0);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow under the workload");
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_FILE;
    program_case(1);
    ready_mode = 1;
    ready_percent = 90;
    start_streams();
    wait_file_outputs(20000.0);
    ready_mode = 0;
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow under backpressure");
  endtask

  task automatic run_loop_lock();
    logic [31:0] data;
    int target;
    check_predictor("loop_lock");
    load_case("loop_lock");
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_FILE;
    program_case(1);
    start_streams();
    lock_polling = 1;
    fork
      poll_locks();
    join_none

    // Read every lock once the model has all looped carriers locked
    target = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int index = expected_count[carrier] - 1; index >= 0; index--) begin
        if (!expected_memory[carrier * OUTPUT_STRIDE + index][33]) begin
          if (case_kp[carrier] != 0 && index + 10 > target) target = index + 10;
          break;
        end
      end
    end
    progress($sformatf("model has every looped carrier locked from output %0d", target));
    for (int carrier = 0; carrier < CARRIERS; carrier++) wait (output_count[carrier] >= target);
    lock_polling = 0;
    register_read(ADDR_LOCK_ALL, data);
    check_lock_bits(data[15:0], 16'hFFFF, "LOCK_ALL after lock");
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (data[carrier] !== (case_kp[carrier] != 0)) begin
        fail($sformatf("carrier %0d lock bit %0d after locking, expected %0d", carrier, data[carrier],
                       case_kp[carrier] != 0));
      end
    end
    progress($sformatf("LOCK_ALL %04h after %0d polls", data[15:0], lock_polls));

    // Move the lock threshold to both ends; an on-time error is never below 1 for long, and always below 0xFFFF
    register_write(ADDR_LOCK_THRESHOLD, 32'h1);
    wait_outputs_each(40, 3000.0);
    register_expect(ADDR_LOCK_ALL, 32'h0, "no carrier stays locked at threshold 1");
    register_write(ADDR_LOCK_THRESHOLD, 32'hFFFF);
    wait_outputs_each(40, 3000.0);
    register_expect(ADDR_LOCK_ALL, 32'hFFFF, "every carrier locks at threshold 0xFFFF");
    register_expect(ADDR_STATUS + 7'(15), 32'h1, "STATUS lock bit");
    progress("lock follows LOCK_THRESHOLD");
    wait_file_outputs(8000.0);
  endtask

  task automatic run_registers();
    logic [31:0] written [128];
    logic [31:0] expected;
    logic [31:0] data;
    int address;
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_NONE;

    // Read every address at its reset value
    for (address = 0; address < 128; address++) begin
      register_read(7'(address), data);
      expected = 32'h0;
      if (address < 16) expected = 32'h20000;
      if (address == ADDR_LOCK_THRESHOLD) expected = 32'h400;
      if (address == ADDR_ID) expected = ID_VALUE;
      if (data !== expected) fail($sformatf("reset value of %02h is %h, expected %h", address, data, expected));
    end
    progress("reset values of all 128 addresses");

    // Hold each handshake phase long against the synchronizer
    handshake_max_ns = 25.0;
    for (int i = 0; i < 16; i++) begin
      register_write(ADDR_LOCK_THRESHOLD, 32'(16'h400 + i));
      register_expect(ADDR_LOCK_THRESHOLD, 32'(16'h400 + i), "slow handshake");
    end
    handshake_max_ns = 3.0;

    // Write every address twice, with a random pattern and its complement
    for (int pass = 0; pass < 2; pass++) begin
      for (address = 0; address < 128; address++) begin
        written[address] = pass == 0 ? random32() : ~written[address];
        if (address >= ADDR_CTRL && address < ADDR_CTRL + 16) written[address][0] = pass[0];
        register_write(7'(address), written[address]);
      end
      for (int i = 0; i < 128; i++) begin
        address = (i * 37 + pass * 11) % 128;
        register_read(7'(address), data);
        expected = 32'h0;
        if (address < 16) expected = written[address] & 32'h3FFFF;
        else if (address < 48) expected = written[address] & 32'hFFFF;
        else if (address < 64) expected = written[address] & 32'h1;
        else if (address == ADDR_LOCK_THRESHOLD) expected = written[address] & 32'hFFFF;
        else if (address == ADDR_ID) expected = ID_VALUE;
        if (data !== expected) begin
          fail($sformatf("pass %0d: register %02h reads %h after writing %h, expected %h", pass, address, data,
                         written[address], expected));
        end
      end
      progress($sformatf("write and read back of all addresses, pass %0d", pass));
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h0);

    // Set sticky overflow bits with lane clears and clear them by writing ones
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] mask;
      mask = 16'h1111 << lane;
      rx_rst_n[lane] = 1'b0;
      #(LANE_RESET_NS);
      rx_rst_n[lane] = 1'b1;
      #(40.0);
      register_expect(ADDR_OVERFLOW_ALL, {16'h0, mask}, $sformatf("lane %0d clear sets its carriers' overflow bits", lane));
      register_expect(ADDR_STATUS + 7'(lane + 4), 32'h2, "STATUS overflow bit");
      register_expect(ADDR_STATUS + 7'(lane + 8), 32'h2, "STATUS overflow bit");
      register_write(ADDR_STATUS + 7'(lane + 4), 32'hFFFF_FFFD);
      register_expect(ADDR_STATUS + 7'(lane + 4), 32'h2, "writing 0 to the overflow bit keeps it");
      register_write(ADDR_STATUS + 7'(lane + 4), 32'h2);
      register_expect(ADDR_STATUS + 7'(lane + 4), 32'h0, "writing 1 to the overflow bit clears it");
      register_expect(ADDR_OVERFLOW_ALL, {16'h0, mask & ~(16'h1 << (lane + 4))}, "STATUS clear is seen in OVERFLOW_ALL");
      register_write(ADDR_OVERFLOW_ALL, {16'hFFFF, 16'h1 << lane});
      register_expect(ADDR_OVERFLOW_ALL, {16'h0, mask & ~(16'h1 << (lane + 4)) & ~(16'h1 << lane)},
                      "OVERFLOW_ALL clears only the bits written 1");
      register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
      register_expect(ADDR_OVERFLOW_ALL, 32'h0, "OVERFLOW_ALL cleared");
      register_expect(ADDR_STATUS + 7'(lane + 12), 32'h0, "STATUS cleared through OVERFLOW_ALL");
    end
    progress("overflow bits set by lane clears and cleared by writing ones");
    register_expect(ADDR_LOCK_ALL, 32'h0, "no lock without traffic");
    register_expect(ADDR_ID, ID_VALUE, "ID");
    fill_lanes_at_stopped_core();
  endtask

  // Count each lane clock's edges at the ports
  longint lane_rises [LANES];
  longint lane_falls [LANES];
  realtime lane_rise_time [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edges
    always @(posedge rx_clk[lane]) begin
      lane_rises[lane]++;
      lane_rise_time[lane] = $realtime;
    end

    always @(negedge rx_clk[lane]) lane_falls[lane]++;
  end

  // Find how far a time lies from the nearest edge of a lane clock
  function automatic real lane_edge_distance(int lane, realtime at);
    real half;
    real offset;
    half = lane_period[lane] / 2.0;
    offset = at - lane_rise_time[lane];
    offset = offset - half * $floor(offset / half);
    return offset < half - offset ? offset : half - offset;
  endfunction

  // Stop core_clk at one of its rising edges and raise it again exactly stopped_ns later
  task automatic stop_core_for(real stopped_ns);
    realtime stopped;
    stopped = $realtime;
    core_clock_shift = stopped_ns - core_period * $floor(stopped_ns / core_period);
    core_clock_on = 0;
    #(stopped + stopped_ns - core_period / 4.0 - $realtime);
    core_clock_on = 1;
    @(posedge core_clk);
    if ($realtime - stopped - stopped_ns > 0.001 || stopped + stopped_ns - $realtime > 0.001) begin
      fail($sformatf("core_clk rose %0.3f ns after it stopped, expected %0.3f ns", $realtime - stopped, stopped_ns));
    end
  endtask

  // Stop core_clk for exactly five lane cycles while every lane keeps sending, so that each lane FIFO takes five
  // samples before any core_clk edge can read the first. The entries are used in turn, so the stops go on until
  // each lane's first stopped sample has fallen at every count modulo eight. RATE 0x28000 alternates mu between
  // 0 and one half, so every ramp sample changes an output.
  localparam int BACKLOG_RATE = 32'h28000;
  localparam real BACKLOG_STOP_NS = 10.0;
  localparam real BACKLOG_MARGIN_NS = 0.15;
  localparam int BACKLOG_WORDS = 5;
  localparam int BACKLOG_ENTRIES = 8;
  localparam int BACKLOG_MAX_STOPS = 40;
  localparam int BACKLOG_SEARCH_EDGES = 64;

  task automatic fill_lanes_at_stopped_core();
    longint rises_base [LANES];
    longint rises_at_stop [LANES];
    longint falls_at_stop [LANES];
    logic [BACKLOG_ENTRIES-1:0] started [LANES];
    int rises;
    int falls;
    int fewest;
    int stops;
    int edges;
    bit clear;
    bit covered;

    // Start ramp traffic into empty rings, every carrier predicted from m = 2
    source_kind = SOURCE_RAMP;
    for (int c = 0; c < CARRIERS; c++) begin
      register_write(ADDR_RATE + 7'(c), 32'(BACKLOG_RATE));
      register_write(ADDR_KP + 7'(c), 32'h0);
      register_write(ADDR_KI + 7'(c), 32'h0);
      rate_now[c] = BACKLOG_RATE;
      kp_now[c] = 0;
      ki_now[c] = 0;
      start_prediction(c, 2);
    end
    for (int c = 0; c < CARRIERS; c++) register_write(ADDR_CTRL + 7'(c), 32'h1);
    start_streams();
    wait_outputs_each(6, 3000.0);
    progress($sformatf("every carrier at RATE %05h, each output predicted", BACKLOG_RATE));

    // Stop until each lane's first stopped sample has fallen at every count modulo eight
    rises_base = lane_rises;
    foreach (started[lane]) started[lane] = '0;
    fewest = -1;
    stops = 0;
    covered = 0;
    while (!covered) begin
      if (stops == BACKLOG_MAX_STOPS) begin
        fail($sformatf("after %0d stops the first stopped samples of lanes 0 to 3 fell at only %0d, %0d, %0d and %0d of %0d counts",
                       stops, $countones(started[0]), $countones(started[1]), $countones(started[2]),
                       $countones(started[3]), BACKLOG_ENTRIES));
      end
      #(random_real(40.0, 120.0));
      while (register_busy) @(register_busy);
      register_busy = 1;

      // Take a core_clk edge that lies, with the restart, clear of every lane clock edge
      edges = 0;
      do begin
        @(posedge core_clk);
        clear = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_edge_distance(lane, $realtime) < BACKLOG_MARGIN_NS
              || lane_edge_distance(lane, $realtime + BACKLOG_STOP_NS) < BACKLOG_MARGIN_NS) begin
            clear = 0;
          end
        end
        edges++;
        if (edges > BACKLOG_SEARCH_EDGES) fail("no core_clk edge lies clear of the lane clock edges");
      end while (!clear);
      rises_at_stop = lane_rises;
      falls_at_stop = lane_falls;
      stop_core_for(BACKLOG_STOP_NS);
      register_busy = 0;
      stops++;

      // Expect five edges of each kind on every lane, so five samples went in whichever edge writes them
      for (int lane = 0; lane < LANES; lane++) begin
        rises = int'(lane_rises[lane] - rises_at_stop[lane]);
        falls = int'(lane_falls[lane] - falls_at_stop[lane]);
        if (fewest < 0 || rises < fewest) fewest = rises;
        if (falls < fewest) fewest = falls;
        if (rises < BACKLOG_WORDS || falls < BACKLOG_WORDS) begin
          fail($sformatf("lane %0d gave %0d rising and %0d falling edges while core_clk stopped for %0.1f ns, expected at least %0d",
                         lane, rises, falls, BACKLOG_STOP_NS, BACKLOG_WORDS));
        end
        started[lane][int'((rises_at_stop[lane] - rises_base[lane]) % BACKLOG_ENTRIES)] = 1'b1;
      end
      covered = 1;
      foreach (started[lane]) if (!(&started[lane])) covered = 0;
    end

    // Expect the outputs after the last stop predicted too, and no overflow bit, since no sample was lost
    wait_outputs_each(8, 3000.0);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow bit after the stops of core_clk");
    progress($sformatf("%0d stops of core_clk for %0.1f ns, at least %0d samples of each lane in each, the first at all %0d counts",
                       stops, BACKLOG_STOP_NS, fewest, BACKLOG_ENTRIES));
  endtask

  // Write RATE, KP and KI at every cycle offset from a carrier's output
  task automatic run_pipeline_writes();
    int carrier;
    int field;
    int delay;
    int value;
    int writes;
    check_predictor("loop_lock");
    load_case("loop_lock");
    stream_limit = SAMPLE_STRIDE;
    program_case(1);
    for (int c = 0; c < CARRIERS; c++) start_prediction(c, 2);
    start_streams();
    wait_outputs_each(4, 3000.0);
    writes = 0;
    carrier = 0;
    for (delay = 0; delay < 36; delay++) begin
      for (field = 0; field < 3; field++) begin
        carrier = (carrier + 5) % CARRIERS;
        while (pending_write[carrier]) carrier = (carrier + 1) % CARRIERS;
        case (field)
          FIELD_RATE: value = case_rate[carrier] + random_range(-1200, 1200);
          FIELD_KP: value = random_range(8000, 24000);
          default: value = random_range(200, 1000);
        endcase
        begin
          int seen;
          seen = output_count[carrier];
          wait (output_count[carrier] > seen);
        end
        core_cycles(delay);
        pending_field[carrier] = field;
        pending_value[carrier] = value;
        pending_first[carrier] = segment_count[carrier];
        pending_last[carrier] = -1;
        pending_write[carrier] = 1;
        register_write((field == FIELD_RATE ? ADDR_RATE : field == FIELD_KP ? ADDR_KP : ADDR_KI) + 7'(carrier),
                       32'(value));
        pending_last[carrier] = segment_count[carrier] - output_count[carrier] + access_outputs[carrier] + 4;
        case (field)
          FIELD_RATE: rate_now[carrier] = value;
          FIELD_KP: kp_now[carrier] = value;
          default: ki_now[carrier] = value;
        endcase
        writes++;
      end
      if (delay % 12 == 11) progress($sformatf("%0d writes placed, up to %0d cycles after an output", writes, delay));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      int seen;
      seen = output_count[c];
      wait (!pending_write[c] || output_count[c] > seen + 8);
      if (pending_write[c]) fail($sformatf("carrier %0d: last write never resolved", c));
    end
    progress($sformatf("%0d writes, each used whole from one issue on", writes));
  endtask

  // Structural stream for reset runs
  task automatic start_ramp_traffic();
    source_kind = SOURCE_RAMP;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      start_structure(carrier, 0);
      rate_now[carrier] = 32'h20000;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h1);
    start_streams();
    wait_outputs_each(8, 2000.0);
  endtask

  // Lane resets with every ring sample predicted. At RATE 0x28000 mu alternates between 0 and one half, so every
  // sample in a ring changes an output. A lane reset leaves a gap in each of the lane's rings, from the word after
  // the last one written before the reset to the first sample accepted after it, and the predictor tries every
  // word at which the gap can start, from GAP_EARLIEST samples before the assertion to GAP_LATEST after it.
  localparam int GAP_RATE = 32'h28000;
  localparam int GAP_EARLIEST = 10;
  localparam int GAP_LATEST = 3;
  localparam real GAP_TIMEOUT_NS = 3000.0;

  task automatic open_reset_gaps(int lane, int sent_at_assert [CARRIERS]);
    hypothesis_t known [$];
    hypothesis_t branch;
    int carrier;
    int first;
    int last;
    for (int k = 0; k < 4; k++) begin
      carrier = lane + 4 * k;
      if (first_after_release[carrier] < 0) fail($sformatf("carrier %0d took no sample after the lane reset", carrier));
      known = hypotheses[carrier];
      hypotheses[carrier].delete();
      foreach (known[i]) begin
        if (known[i].gap != 0) fail($sformatf("carrier %0d: the gap of its last lane reset is still open", carrier));
        first = sent_at_assert[carrier] - GAP_EARLIEST - known[i].above + 1;
        last = sent_at_assert[carrier] + GAP_LATEST - known[i].above + 1;
        for (int position = first + (first & 1); position <= last; position += 2) begin
          branch = known[i];
          branch.gap = position;
          branch.below = known[i].above;
          branch.above = first_after_release[carrier] - position;
          hypotheses[carrier].push_back(branch);
        end
      end
    end
  endtask

  // Wait until the outputs leave one gap for each of the lane's carriers, and the window has passed it
  task automatic wait_gaps_closed(int lane);
    realtime limit;
    bit open;
    limit = $realtime + GAP_TIMEOUT_NS;
    do begin
      #(20.0);
      open = 0;
      for (int k = 0; k < 4; k++) begin
        if (hypotheses[lane + 4 * k].size() != 1) open = 1;
        foreach (hypotheses[lane + 4 * k][i]) if (hypotheses[lane + 4 * k][i].gap != 0) open = 1;
      end
      if (open && $realtime > limit) begin
        fail($sformatf("lane %0d: the outputs left %0d, %0d, %0d and %0d places for the reset's gap after %0.0f ns", lane,
                       hypotheses[lane].size(), hypotheses[lane + 4].size(), hypotheses[lane + 8].size(),
                       hypotheses[lane + 12].size(), GAP_TIMEOUT_NS));
      end
    end while (open);
  endtask

  // Reset each lane with the fall in every part of the core_clk period, once with the lane clock running and
  // once with it stopped. A reset that starts with the clock stopped runs it for the minimum, eight whole
  // cycles, and ends between two edges.
  task automatic predicted_lane_resets();
    int sent_at_assert [CARRIERS];
    bit stopped;
    real phase;
    logic [15:0] mask;

    // Start every carrier in an empty ring, predicted from m = 2
    source_kind = SOURCE_RAMP;
    for (int c = 0; c < CARRIERS; c++) begin
      register_write(ADDR_RATE + 7'(c), 32'(GAP_RATE));
      rate_now[c] = GAP_RATE;
      start_prediction(c, 2);
    end
    for (int c = 0; c < CARRIERS; c++) register_write(ADDR_CTRL + 7'(c), 32'h1);
    start_streams();
    wait_outputs_each(6, 3000.0);
    progress($sformatf("every carrier at RATE %05h, each output predicted", GAP_RATE));

    for (int lane = 0; lane < LANES; lane++) begin
      mask = 16'h1111 << lane;
      for (int trial = 0; trial < 2 * RESET_PHASES; trial++) begin
        stopped = trial % 2;
        fail_context = $sformatf("lane %0d reset %0d with every sample predicted, its clock running", lane, trial);
        if (stopped) fail_context = $sformatf("lane %0d reset %0d with every sample predicted, its clock stopped", lane, trial);
        @(posedge rx_clk[lane]);
        if (stopped) begin
          lane_held[lane] = 1;
          #(2.0 * lane_period[lane]);
        end
        core_phase_delay(trial / 2, random_real(0.05, 0.9));
        phase = core_phase();
        sent_at_assert = sent;
        rx_rst_n[lane] = 1'b0;
        if (stopped) begin
          #(random_real(5.0, 20.0));
          lane_held[lane] = 0;
          @(posedge rx_clk[lane]);
          repeat (RESET_RUN_CYCLES) @(posedge rx_clk[lane]);
          #(lane_period[lane] / 2.0);
        end else begin
          #(LANE_RESET_NS);
        end
        watch_lane_release(lane);
        rx_rst_n[lane] = 1'b1;

        // Open the gaps once the first sample of every carrier after the release is known
        wait (!lane_release_watch[lane]);
        open_reset_gaps(lane, sent_at_assert);
        wait_gaps_closed(lane);
        register_expect(ADDR_OVERFLOW_ALL, {16'h0, mask}, $sformatf("lane %0d reset sets exactly its carriers' overflow bits", lane));
        register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
      end
      fail_context = "";
      progress($sformatf("lane %0d reset %0d times with every sample predicted, the fall in all %0d parts of the core_clk period with the clock running and stopped",
                         lane, 2 * RESET_PHASES, RESET_PHASES));
    end

    // Go on at RATE 0x20000 for the structure checks. Wait for the silent moves of the disabled carriers, which
    // put every window at an even instant with mu 0, 33 words behind the writer.
    for (int c = 0; c < CARRIERS; c++) begin
      register_write(ADDR_CTRL + 7'(c), 32'h0);
      check_mode[c] = CHECK_NONE;
    end
    for (int c = 0; c < CARRIERS; c++) register_write(ADDR_RATE + 7'(c), 32'h20000);
    #(700.0);
  endtask

  localparam int LANE_RESET_TRIALS = 4;
  localparam real RESTART_TIMEOUT_NS = 3000.0;

  task automatic run_lane_reset();
    int sent_at_assert [CARRIERS];
    int frame_edge;
    real phase;
    real earliest_phase;
    real latest_phase;
    realtime limit;
    logic [15:0] mask;
    predicted_lane_resets();
    start_ramp_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      earliest_phase = core_period;
      latest_phase = 0.0;
      for (int trial = 0; trial < LANE_RESET_TRIALS; trial++) begin

        // Assert at each carrier of the rotation in turn, each lane at other core_clk phases. The reset lasts
        // eight whole lane cycles, so the rotation stands where it stood at the assertion, and the next frame
        // after the release falls on each of the first four edges in turn.
        frame_edge = 1 + (trial + lane) % 4;
        @(posedge rx_clk[lane]);
        while ((lane_position[lane] + 3 + frame_edge) % 4 != 0) @(posedge rx_clk[lane]);
        core_phase_delay((2 * trial + lane) % RESET_PHASES, random_real(0.05, 0.9));
        phase = core_phase();
        if (phase < earliest_phase) earliest_phase = phase;
        if (phase > latest_phase) latest_phase = phase;
        sent_at_assert = sent;
        rx_rst_n[lane] = 1'b0;
        #(LANE_RESET_NS);
        watch_lane_release(lane);
        rx_rst_n[lane] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          int carrier;
          carrier = lane + 4 * k;
          jumps_allowed[carrier] = 1;
          jump_limit[carrier] = sent[carrier] - sent_at_assert[carrier] + 6;
          release_check[carrier] = 1;
        end

        // Wait for the jump, since each window trails the writer by 33 words after the enable
        limit = $realtime + RESTART_TIMEOUT_NS;
        for (int k = 0; k < 4; k++) begin
          while (release_check[lane + 4 * k] && $realtime < limit) #(20.0);
          if (release_check[lane + 4 * k]) fail($sformatf("carrier %0d did not restart after the reset", lane + 4 * k));
        end
        wait_outputs_each(2, 3000.0);
        mask = 16'h1111 << lane;
        register_expect(ADDR_OVERFLOW_ALL, {16'h0, mask}, $sformatf("lane %0d reset sets exactly its carriers' overflow bits", lane));
        register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
        for (int k = 0; k < 4; k++) jumps_allowed[lane + 4 * k] = 0;
      end
      progress($sformatf("lane %0d reset at every carrier of its rotation, falls %0.3f to %0.3f ns after a core_clk edge",
                         lane, earliest_phase, latest_phase));
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (jump_count[carrier] != LANE_RESET_TRIALS) begin
        fail($sformatf("carrier %0d lost samples at %0d of its %0d lane resets", carrier, jump_count[carrier],
                       LANE_RESET_TRIALS));
      end
    end
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow without lane resets");
  endtask

  // Reset the core alone while a register access is in a given phase
  task automatic core_reset_once(int phase);
    int at_assert [CARRIERS];
    int edges;
    realtime asserted;
    realtime running;
    real release_after;

    // Time the assertion so that the release falls between two edges, and the edges after it can be counted
    release_after = random_real(0.05, core_period / 2.0 - 0.07);

    // Bring the handshake to its phase
    while (register_busy) @(register_busy);
    register_busy = 1;
    reg_we = 1'b1;
    reg_addr = ADDR_LOCK_THRESHOLD;
    reg_wdata = 32'h777;
    #(0.5);
    if (phase >= 1 && phase <= 3) begin
      if (phase == 1) begin
        #(aligned_assertion($realtime + 0.2, CORE_RESET_NS, release_after) - 0.2 - $realtime);
        reg_req = 1'b1;
        #(0.2);
      end else begin
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        #(core_period + 0.1);
        #(aligned_assertion($realtime, CORE_RESET_NS, release_after) - $realtime);
        if (phase == 3) reg_req = 1'b0;
      end
    end else begin
      #(aligned_assertion($realtime, CORE_RESET_NS, release_after) - $realtime);
    end
    if (phase == 1 && reg_ack === 1'b1) fail("request acknowledged too soon to reset before the ack");

    // Assert the reset, lower a request that was answered, and stop the clock in phase 4
    at_assert = sent;
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_NONE;
    core_rst_n = 1'b0;
    asserted = $realtime;
    running = asserted;
    #(0.05);
    check_core_reset_outputs("at once");
    if (phase == 2) begin
      #(1.0);
      reg_req = 1'b0;
    end

    // Count the length from the first edge after a stopped clock restarts, since it needs every clock running
    if (phase == 4) begin
      @(negedge core_clk);
      core_clock_on = 0;
      repeat (20) begin
        #(1.0);
        check_core_reset_outputs("clock stopped");
      end
      core_clock_on = 1;
      @(posedge core_clk);
      running = $realtime;
    end

    // Release at the minimum length
    #(running + CORE_RESET_NS - $realtime);
    core_rst_n = 1'b1;
    progress($sformatf("core reset in handshake phase %0d", phase));

    // Serve a request that was high at release once, at the edge that the two synchronizers give
    if (phase == 1) begin
      edges = 0;
      while (reg_ack !== 1'b1 && edges <= 40) begin
        @(posedge core_clk);
        #(0.01);
        edges++;
      end
      if (edges != RELEASE_ACK_EDGES) begin
        fail($sformatf("request held across the core reset acknowledged at edge %0d after the release, expected %0d",
                       edges, RELEASE_ACK_EDGES));
      end
      #(core_period + 0.2);
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
      #(core_period);
    end
    register_busy = 0;

    // Access in the first cycle after the reset
    @(posedge core_clk);
    register_expect(ADDR_ID, ID_VALUE, "first access after core reset");
    register_expect(ADDR_LOCK_THRESHOLD, phase == 1 ? 32'h777 : 32'h400, "LOCK_THRESHOLD after core reset");
    register_expect(ADDR_CTRL + 7'(phase * 3), 32'h0, "CTRL after core reset");
    register_expect(ADDR_RATE + 7'(phase * 3 + 1), 32'h20000, "RATE after core reset");
    register_expect(ADDR_KP + 7'(phase), 32'h0, "KP after core reset");
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "OVERFLOW_ALL after core reset");
    register_write(ADDR_LOCK_THRESHOLD, 32'h400);

    // Enable again and check the new segment
    for (int carrier = 0; carrier < CARRIERS; carrier++) start_structure(carrier, at_assert[carrier]);
    for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h1);
    wait_outputs_each(10, 3000.0);
  endtask

  task automatic run_core_reset();
    start_ramp_traffic();
    for (int phase = 0; phase <= 4; phase++) begin
      #(random_real(50.0, 150.0));
      core_reset_once(phase);
    end
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow after core resets");
  endtask

  // Assert every reset at once, each at its minimum length
  task automatic run_all_resets();
    realtime asserted;
    real lane_offset;
    real phase;
    start_ramp_traffic();
    for (int i = 0; i < 16; i++) begin

      // Reach a random state
      ready_mode = 1;
      ready_percent = 90;
      fork
        begin
          repeat (random_range(2, 6)) begin
            logic [31:0] ignored;
            register_read(7'(random_range(0, 127)), ignored);
          end
        end
      join_none
      #(random_real(100.0, 300.0));

      // Assert at a swept offset from a lane 0 word, then on to a swept core_clk phase
      wait (lane_position[0] == 1);
      @(posedge rx_clk[0]);
      lane_offset = $realtime;
      core_phase_delay(i % RESET_PHASES, 0.35 * i + 0.05);
      lane_offset = $realtime - lane_offset;
      phase = core_phase();
      for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_NONE;
      asserted = $realtime;
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      for (int lane = 0; lane < LANES; lane++) rx_rst_n[lane] = 1'b0;
      #(FABRIC_RESET_NS);
      fabric_rst_n = 1'b1;
      #(asserted + CORE_RESET_NS - $realtime);
      core_rst_n = 1'b1;
      ready_mode = 0;
      #(asserted + LANE_RESET_NS - $realtime);
      for (int lane = 0; lane < LANES; lane++) begin
        watch_lane_release(lane);
        rx_rst_n[lane] = 1'b1;
      end
      while (register_busy) @(register_busy);

      // Check the reset state, and the lane clears that followed the core's release
      register_expect(ADDR_ID, ID_VALUE, "ID after all resets");
      register_expect(ADDR_CTRL + 7'(i), 32'h0, "CTRL after all resets");
      register_expect(ADDR_RATE + 7'(15 - i), 32'h20000, "RATE after all resets");
      register_expect(ADDR_OVERFLOW_ALL, 32'hFFFF, "every lane cleared after the core reset ended");
      register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);

      // Restart in empty rings, expecting each carrier's first output at m = 2, the third sample that its lane
      // accepted after the release
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (first_after_release[carrier] < 0) fail($sformatf("carrier %0d took no sample after the lane reset", carrier));
        start_structure(carrier, first_after_release[carrier] + 2);
        segment_exact[carrier] = 1;
      end
      for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h1);
      wait_outputs_each(6, 3000.0);
      progress($sformatf("all resets %0.2f ns after a lane 0 word's edge, %0.3f ns after a core_clk edge", lane_offset,
                         phase));
    end
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow after the resets settle");
  endtask

  // Change a rate in flight, letting the predictor find the issue that first uses it
  task automatic write_rate_in_flight(int carrier, int value);
    pending_field[carrier] = FIELD_RATE;
    pending_value[carrier] = value;
    pending_first[carrier] = segment_count[carrier];
    pending_last[carrier] = -1;
    pending_write[carrier] = 1;
    register_write(ADDR_RATE + 7'(carrier), 32'(value));
    pending_last[carrier] = segment_count[carrier] - output_count[carrier] + access_outputs[carrier] + 4;
    rate_now[carrier] = value;
  endtask

  // Let the rings overflow for a while and note the carriers that moved
  task automatic overflow_for(int periods, output logic [15:0] moved);
    int at_start [CARRIERS];
    int total;
    at_start = move_count;
    repeat (periods) begin
      #(2000.0);
      total = 0;
      for (int carrier = 0; carrier < CARRIERS; carrier++) total += move_count[carrier] - at_start[carrier];
      progress($sformatf("%0d overflow moves so far, each at exactly 64 words", total));
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) moved[carrier] = move_count[carrier] != at_start[carrier];
  endtask

  // Overflow the rings with rates the wheel cannot follow
  task automatic run_overflow();
    logic [31:0] data;
    logic [15:0] moved;
    logic [15:0] moved_again;
    logic [15:0] steady;
    int total;
    check_predictor("loop_lock");
    source_kind = SOURCE_RAMP;

    // Put the samples 1, 0, 1 and 1 in both rails at carrier 15's second instant, which its rate 0x2FFFF places
    // at m = 4 with mu = 0xFFFF, the largest fraction. There a2 = a1 = 1, so a2 mu lies one below a multiple of
    // 2^16 and h1 mu + 2^16 one below a multiple of 2^17, and an error of one unit in either Horner product
    // changes the output.
    patch_carrier = 15;
    patch_samples = '{32'h0001_0001, 32'h0000_0000, 32'h0001_0001, 32'h0001_0001};

    // Carriers 12 and 13 run full gains, so their steps saturate and clamp as well
    steady = 16'hCFFF;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      case (carrier)
        12: rate_now[carrier] = 32'h04000;
        13: rate_now[carrier] = 32'h10000;
        14: rate_now[carrier] = 32'h20000;
        15: rate_now[carrier] = 32'h2FFFF;
        default: rate_now[carrier] = 32'h10000 + 32'h700 * carrier;
      endcase
      kp_now[carrier] = carrier == 12 || carrier == 13 ? 32'hFFFF : 0;
      ki_now[carrier] = kp_now[carrier];
      register_write(ADDR_RATE + 7'(carrier), 32'(rate_now[carrier]));
      register_write(ADDR_KP + 7'(carrier), 32'(kp_now[carrier]));
      register_write(ADDR_KI + 7'(carrier), 32'(ki_now[carrier]));
      allow_moves[carrier] = 1;
      start_prediction(carrier, 2);
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) register_write(ADDR_CTRL + 7'(carrier), 32'h1);
    start_streams();
    overflow_for(4, moved);
    progress($sformatf("first rates: carriers %04h moved", moved));
    if (moved[11:0] !== 12'hFFF) fail($sformatf("carriers %04h never overflowed at rates below the wheel's", ~moved & 16'h0FFF));
    if (moved[15:14] !== 2'b00) fail("a carrier with enough rate overflowed");

    // Move every steady carrier again at other rates, so that the moves meet the wheel at other phases
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (steady[carrier]) write_rate_in_flight(carrier, 32'h08000 + 32'h1400 * ((5 * carrier) % 16));
    end
    overflow_for(4, moved_again);
    progress($sformatf("second rates: carriers %04h moved", moved_again));
    if ((moved_again & steady) !== steady) begin
      fail($sformatf("carriers %04h never overflowed at the second rates", ~moved_again & steady));
    end
    moved = moved | moved_again;

    // Recover by setting a rate the wheel can follow
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (steady[carrier]) write_rate_in_flight(carrier, 32'h20000);
    end
    register_read(ADDR_OVERFLOW_ALL, data);
    if ((data & {16'h0, steady}) !== {16'h0, moved & steady} || (moved & ~data[15:0]) !== 16'h0) begin
      fail($sformatf("OVERFLOW_ALL %h, carriers that moved %04h", data, moved));
    end
    #(300.0);
    total = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) if (steady[carrier]) total += move_count[carrier];
    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
    #(1000.0);
    for (int carrier = 0; carrier < CARRIERS; carrier++) if (steady[carrier]) total -= move_count[carrier];
    if (total != 0) fail("overflow moves went on after the rates were raised");
    register_read(ADDR_OVERFLOW_ALL, data);
    if ((data & {16'h0, steady}) !== 32'h0) fail($sformatf("OVERFLOW_ALL %h after recovery", data));
    wait_outputs_each(8, 2000.0);
    progress($sformatf("rings recovered, carriers 12 and 13 moved %0d and %0d times", move_count[12], move_count[13]));
    hold_moves_behind_ctrl(steady);
    drop_at_full_lane();
    drop_with_lane_stopped();
  endtask

  // Write CTRL at a set time and note when the request rose and when it was acknowledged
  task automatic timed_ctrl_write(int carrier, realtime request_time, output realtime requested,
                                  output realtime acknowledged);
    while (register_busy) @(register_busy);
    register_busy = 1;
    reg_we = 1'b1;
    reg_addr = ADDR_CTRL + 7'(carrier);
    reg_wdata = 32'h1;
    #(request_time > $realtime + 0.1 ? request_time - $realtime : 0.1);
    reg_req = 1'b1;
    requested = $realtime;
    wait (reg_ack === 1'b1);
    acknowledged = $realtime;
    access_sent = sent;
    #(core_period + 0.3);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(core_period + 0.3);
    register_busy = 0;
  endtask

  // Hold overflow moves behind CTRL writes that wait, while every lane writes at full rate
  localparam logic [15:0] HELD_TARGETS = 16'h8421;
  localparam int HELD_TRIALS = 40;
  localparam int HELD_MINIMUM = 6;
  localparam int HELD_CYCLES = 16;
  localparam real HELD_EARLIEST_NS = -4.0;
  localparam real HELD_LATEST_NS = 3.0;
  localparam int HELD_LAST_SAMPLE = 3600;

  task automatic hold_moves_behind_ctrl(logic [15:0] steady);
    int targets [4];
    int due [4];
    int tried [4];
    int pick;
    int carrier;
    int trials;
    int held;
    realtime due_edge;
    realtime requested;
    realtime acknowledged;
    real wait_cycles;
    real after_edge;
    logic [31:0] data;

    // Stop one carrier of each lane, one at each position of the rotation, so that it overflows every 31 words
    targets = '{0, 5, 10, 15};
    for (int c = 0; c < CARRIERS; c++) allow_moves[c] = !steady[c] || HELD_TARGETS[c];
    foreach (targets[k]) begin
      write_rate_in_flight(targets[k], 0);
      tried[k] = 0;
    end
    foreach (targets[k]) begin
      int seen;
      seen = output_count[targets[k]];
      wait (!pending_write[targets[k]] || output_count[targets[k]] > seen + 8);
      if (pending_write[targets[k]]) fail($sformatf("carrier %0d: rate write never resolved", targets[k]));
    end
    progress("carriers 0, 5, 10 and 15 stopped at rate 0, the other carriers of their lanes may not move");

    trials = 0;
    held = 0;
    while (trials < HELD_TRIALS && sent[0] < HELD_LAST_SAMPLE) begin

      // Pick the target tried least whose move is not too close. A move is due when word j + 63 reaches the
      // writer, that is with the carrier's sample 2 j + 127.
      pick = -1;
      foreach (targets[k]) begin
        due[k] = 2 * (int'(hypotheses[targets[k]][0].state.phase >> 16) >> 1) + 127;
        if (due[k] - sent[targets[k]] < 3) continue;
        if (pick < 0 || tried[k] < tried[pick]
            || (tried[k] == tried[pick] && due[k] - sent[targets[k]] < due[pick] - sent[targets[pick]])) begin
          pick = k;
        end
      end
      if (pick < 0) begin
        #(8.0);
        continue;
      end
      carrier = targets[pick];

      // Request a write of 1 to the enabled carrier's CTRL around the rising edge that carries the due sample,
      // so that the write starts to wait about when the word reaches the writer. The sample before it goes
      // out a quarter lane cycle before its own edge, four lane cycles earlier.
      wait (sent[carrier] >= due[pick]);
      due_edge = $realtime + lane_period[carrier % 4] * 4.25;
      fail_context = $sformatf("CTRL writes over due overflow moves, the latest to carrier %0d at its sample %0d",
                               carrier, due[pick]);
      timed_ctrl_write(carrier, due_edge + random_real(HELD_EARLIEST_NS, HELD_LATEST_NS), requested, acknowledged);
      wait_cycles = (acknowledged - requested) / core_period;
      after_edge = (acknowledged - due_edge) / core_period;
      if (requested <= due_edge + HELD_LATEST_NS && after_edge >= HELD_CYCLES) held++;
      progress($sformatf("CTRL[%0d] requested %0.2f ns from the due edge, waited %0.1f cycles, acknowledged %0.1f after it",
                         carrier, requested - due_edge, wait_cycles, after_edge));
      tried[pick]++;
      trials++;
    end
    fail_context = "";

    // Expect enough writes that kept the move off from before the word arrived until long after
    progress($sformatf("%0d CTRL writes over due moves (%0d, %0d, %0d and %0d per lane), %0d held %0d cycles past the edge",
                       trials, tried[0], tried[1], tried[2], tried[3], held, HELD_CYCLES));
    if (held < HELD_MINIMUM) begin
      fail($sformatf("only %0d CTRL writes held a due move, expected at least %0d", held, HELD_MINIMUM));
    end

    // Restore the rates and check that no other carrier of the lanes moved
    foreach (targets[k]) write_rate_in_flight(targets[k], 32'h20000);
    wait_outputs_each(8, 2000.0);
    register_read(ADDR_OVERFLOW_ALL, data);
    if ((data[15:0] & steady & ~HELD_TARGETS) !== 16'h0 || (data[15:0] & HELD_TARGETS) !== HELD_TARGETS) begin
      fail($sformatf("OVERFLOW_ALL %h after the held moves, expected carriers 0, 5, 10 and 15 set and the steady ones clear",
                     data));
    end
    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
    progress("no word lost while CTRL writes held the overflow moves");
  endtask

  // Stop two carriers of one lane at RATE 0, so that their overflow moves hold up the lane's head, and watch
  // the lane's other two carriers at RATE 0x20000. The moves alone fill the FIFO only when several wheel holds
  // line up, which is rare, so the phase also stops core_clk with the other lanes' clocks held. Only the drop
  // lane then offers samples, and its FIFO fills and drops for certain.
  localparam int DROP_LANE = 2;
  localparam int DROP_STOPPED [2] = '{DROP_LANE, DROP_LANE + 4};
  localparam int DROP_WATCHED [2] = '{DROP_LANE + 8, DROP_LANE + 12};
  localparam logic [15:0] DROP_MASK = 16'h1111 << DROP_LANE;
  localparam logic [15:0] WATCHED_MASK = (16'h1 << (DROP_LANE + 8)) | (16'h1 << (DROP_LANE + 12));
  localparam real DROP_MOVES_NS = 2000.0;
  localparam real DROP_STOP_NS = 40.0;
  localparam real DROP_TIMEOUT_NS = 3000.0;
  localparam int DROP_CLEAR_ROUNDS = 4;
  localparam real DROP_SETTLE_NS = 2000.0;
  localparam int DROP_CLEAN_OUTPUTS = 16;
  localparam real DROP_REPORTED_NS = 250.0;
  localparam real DROP_QUIET_NS = 1000.0;

  function automatic int lane_count(int lane, int counts [CARRIERS]);
    int total;
    total = 0;
    for (int k = 0; k < 4; k++) total += counts[lane + 4 * k];
    return total;
  endfunction

  // Check a carrier's counted outputs from the predictor's next instant on
  function automatic void start_count_check(int carrier);
    hypothesis_t known [$];
    int m;

    // Take the issues from before the enable while they still match. They step m by 2 like the enabled carrier,
    // and on counted samples a small mu left from before gives the same outputs as the enable's mu of 0.
    known = search_start[carrier] ? draining[carrier] : hypotheses[carrier];
    if (known.size() == 0) fail($sformatf("carrier %0d: no prediction to start its counted check from", carrier));
    foreach (known[i]) begin
      if (known[i].state.phase !== known[0].state.phase || known[i].state.on_time !== known[0].state.on_time) begin
        fail($sformatf("carrier %0d: prediction not settled before its counted check", carrier));
      end
    end
    m = int'(known[0].state.phase >> 16);
    if ((!search_start[carrier] && known[0].state.phase[15:0] !== 16'h0) || known[0].state.rate !== 18'h20000) begin
      fail($sformatf("carrier %0d: phase %h and rate %h, expected mu 0 and rate 20000 for its counted check", carrier,
                     known[0].state.phase, known[0].state.rate));
    end
    if (m - 2 < count_first[carrier]) fail($sformatf("carrier %0d still reads samples from before the counted ones", carrier));
    count_last[carrier] = 4 * (m - 2) + carrier / 4;
    count_parity[carrier] = m & 1;
    expect_symbol[carrier] = known[0].state.on_time;
    search_start[carrier] = 0;
    count_state[carrier] = COUNT_STRICT;
    count_clean[carrier] = 0;
    count_beats[carrier] = 0;
    count_small[carrier] = 0;
    check_mode[carrier] = CHECK_COUNT;
  endfunction

  // Stop core_clk with the other lanes' clocks held, and keep it stopped while the drop lane fills its FIFO
  task automatic stop_core_for_drop_lane();
    while (register_busy) @(register_busy);
    register_busy = 1;
    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = lane != DROP_LANE;
    #(2.0 * lane_period[DROP_LANE]);
    @(negedge core_clk);
    core_clock_on = 0;
    #(DROP_STOP_NS);
  endtask

  task automatic restart_core();
    core_clock_on = 1;
    @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = 0;
    register_busy = 0;
  endtask

  // Wait for an output that proves a drop of a sample offered from the given lane count on
  task automatic wait_drop_shown(int after, string what);
    realtime limit;
    limit = $realtime + DROP_TIMEOUT_NS;
    while (drop_bound < after) begin
      if ($realtime > limit) begin
        fail($sformatf("no drop occurred on lane %0d %s, no output showed one within %0.0f ns (%0d outputs showed drops before)",
                       DROP_LANE, what, DROP_TIMEOUT_NS, drop_shown));
      end
      #(20.0);
    end
    progress($sformatf("drop %s shown by %s", what, drop_seen));
  endtask

  // Expect the lane's four overflow bits set, since the report rides on the next sample that the FIFO
  // accepts and reaches the status register before any output can use that sample. Expect the lock bit set
  // once 15 on-time errors in a row were below the threshold, and two more outputs have passed their write-back.
  localparam int LOCK_RUN = 17;

  task automatic expect_drop_reported(string what);
    logic [31:0] data;
    foreach (DROP_WATCHED[k]) begin
      register_read(ADDR_STATUS + 7'(DROP_WATCHED[k]), data);
      if (data[31:2] !== 30'h0 || data[1] !== 1'b1) begin
        fail($sformatf("silent drop: STATUS[%0d] reads %h %s, expected the overflow bit set since %s", DROP_WATCHED[k],
                       data, what, drop_seen));
      end
      if (count_small[DROP_WATCHED[k]] < LOCK_RUN) begin
        fail($sformatf("carrier %0d: only %0d on-time errors in a row below the lock threshold, so its lock bit is not decided",
                       DROP_WATCHED[k], count_small[DROP_WATCHED[k]]));
      end
      if (data[0] !== 1'b1) fail($sformatf("STATUS[%0d] reads %h %s, expected the lock bit set", DROP_WATCHED[k], data, what));
    end
    register_read(ADDR_OVERFLOW_ALL, data);
    if (data !== {16'h0, DROP_MASK}) begin
      fail($sformatf("OVERFLOW_ALL %h %s, expected %h, the four carriers of lane %0d and no other, since %s", data, what,
                     DROP_MASK, DROP_LANE, drop_seen));
    end
  endtask

  task automatic drop_at_full_lane();
    int after;
    int moves_shown;
    realtime asserted;
    realtime restarted;

    // Switch every lane to counted samples. Carriers 12 and 13 still overflow at their low rates until they are
    // disabled, so they may move until then.
    for (int c = 0; c < CARRIERS; c++) begin
      count_first[c] = sent[c];
      allow_moves[c] = c == 12 || c == 13;
    end
    progress("lanes switched to counted samples, no carrier may move but 12 and 13 until disabled");

    // Bring carriers 12 and 13 in range without gains, through an enable, which alone clears the integrator
    for (int c = 12; c <= 13; c++) begin
      register_write(ADDR_CTRL + 7'(c), 32'h0);
      allow_moves[c] = 0;
      register_write(ADDR_KP + 7'(c), 32'h0);
      register_write(ADDR_KI + 7'(c), 32'h0);
      register_write(ADDR_RATE + 7'(c), 32'h20000);
      kp_now[c] = 0;
      ki_now[c] = 0;
      rate_now[c] = 32'h20000;
      enable_carrier(c);
    end

    // Enable the watched carriers again, so that mu is 0
    foreach (DROP_WATCHED[k]) begin
      register_write(ADDR_CTRL + 7'(DROP_WATCHED[k]), 32'h0);
      enable_carrier(DROP_WATCHED[k]);
    end

    // Hold the carriers to be stopped disabled at RATE 0, so that the writer moves both windows along together
    foreach (DROP_STOPPED[k]) begin
      register_write(ADDR_CTRL + 7'(DROP_STOPPED[k]), 32'h0);
      register_write(ADDR_RATE + 7'(DROP_STOPPED[k]), 32'h0);
      rate_now[DROP_STOPPED[k]] = 0;
      check_mode[DROP_STOPPED[k]] = CHECK_COUNT;
      count_state[DROP_STOPPED[k]] = COUNT_ANY;
      segment_count[DROP_STOPPED[k]] = 0;
    end
    #(1200.0);

    // Expect no overflow bit while every enabled carrier is in range
    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
    after = lane_count(DROP_LANE, access_sent);
    #(200.0);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "every enabled carrier in range, before any drop");
    foreach (DROP_WATCHED[k]) start_count_check(DROP_WATCHED[k]);
    #(200.0);
    foreach (DROP_WATCHED[k]) begin
      if (count_clean[DROP_WATCHED[k]] == 0) fail($sformatf("carrier %0d gave no counted output", DROP_WATCHED[k]));
      count_state[DROP_WATCHED[k]] = COUNT_DROPS;
    end
    progress($sformatf("carriers %0d and %0d give every sample at its instant, every overflow bit clear",
                       DROP_WATCHED[0], DROP_WATCHED[1]));

    // Let the stopped carriers overflow and hold up the lane's head
    foreach (DROP_STOPPED[k]) register_write(ADDR_CTRL + 7'(DROP_STOPPED[k]), 32'h1);
    #(DROP_MOVES_NS);
    moves_shown = drop_shown;
    progress($sformatf("carriers %0d and %0d overflowing at RATE 0, %0d outputs showed drops from their moves alone",
                       DROP_STOPPED[0], DROP_STOPPED[1], moves_shown));

    // Fill the lane, first after the clear above and then after clearing the watched bits by writing ones
    for (int round = 0; round < DROP_CLEAR_ROUNDS; round++) begin
      if (round > 0) begin
        if (round % 2 == 1) begin
          foreach (DROP_WATCHED[k]) register_write(ADDR_STATUS + 7'(DROP_WATCHED[k]), 32'h2);
        end else begin
          register_write(ADDR_OVERFLOW_ALL, {16'h0, WATCHED_MASK});
        end
        after = lane_count(DROP_LANE, access_sent);
      end
      stop_core_for_drop_lane();
      restart_core();
      wait_drop_shown(after, round == 0 ? "with core_clk stopped" : $sformatf("after clear %0d", round));
      expect_drop_reported(round == 0 ? "after the first drop shown" : $sformatf("after clear %0d and a later drop", round));
    end
    progress($sformatf("lane %0d drops reported in all four overflow bits, again after each of %0d clears", DROP_LANE,
                       DROP_CLEAR_ROUNDS - 1));

    // Reset the lane while its FIFO is full and a drop waits to be reported, and hold its clock from the release
    // on, so that a report left waiting across the reset would set the bits only after they are cleared. The
    // reset is counted from the restart of core_clk, since it needs every clock running.
    stop_core_for_drop_lane();
    @(posedge rx_clk[DROP_LANE]);
    #(0.5);
    asserted = $realtime;
    rx_rst_n[DROP_LANE] = 1'b0;
    restart_core();
    #(asserted + LANE_RESET_NS + lane_period[DROP_LANE] - $realtime);
    rx_rst_n[DROP_LANE] = 1'b1;
    lane_held[DROP_LANE] = 1;

    // Expect the watched carriers undisturbed from their first sample sent after the hold
    foreach (DROP_WATCHED[k]) begin
      count_state[DROP_WATCHED[k]] = COUNT_SETTLE;
      count_last[DROP_WATCHED[k]] = -1;
      count_from[DROP_WATCHED[k]] = 4 * sent[DROP_WATCHED[k]] + DROP_WATCHED[k] / 4;
    end
    #(100.0);
    register_expect(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK}, $sformatf("lane %0d reset with its FIFO full", DROP_LANE));

    // Put the rates in range and clear the bits before the lane restarts
    foreach (DROP_STOPPED[k]) begin
      register_write(ADDR_RATE + 7'(DROP_STOPPED[k]), 32'h20000);
      rate_now[DROP_STOPPED[k]] = 32'h20000;
    end
    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "cleared with the lane's clock held after its reset");
    lane_held[DROP_LANE] = 0;
    progress($sformatf("lane %0d reset with its FIFO full, its bits cleared and its clock restarted, every rate in range",
                       DROP_LANE));

    // Expect no stale report and undisturbed outputs
    #(DROP_SETTLE_NS);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no stale drop report after the lane reset");
    foreach (DROP_WATCHED[k]) begin
      if (count_state[DROP_WATCHED[k]] != COUNT_STRICT || count_clean[DROP_WATCHED[k]] < DROP_CLEAN_OUTPUTS) begin
        fail($sformatf("carrier %0d gave %0d undisturbed outputs after the lane restarted, expected %0d",
                       DROP_WATCHED[k], count_clean[DROP_WATCHED[k]], DROP_CLEAN_OUTPUTS));
      end
    end
    progress($sformatf("lane %0d undisturbed since its restart, no stale report", DROP_LANE));

    // Fill the lane once more with every rate in range, and expect its drops reported once. The bits are
    // cleared well after the last drop's report, and no sample is dropped after it.
    foreach (DROP_WATCHED[k]) count_state[DROP_WATCHED[k]] = COUNT_DROPS;
    after = lane_count(DROP_LANE, sent);
    stop_core_for_drop_lane();
    restart_core();
    restarted = $realtime;
    wait_drop_shown(after, "with every rate in range");
    expect_drop_reported("after a drop with every rate in range");
    #(restarted + DROP_REPORTED_NS - $realtime);
    register_write(ADDR_OVERFLOW_ALL, 32'hFFFF);
    #(DROP_QUIET_NS);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "cleared after the drops' report, with no drop since");
    progress($sformatf("%0d outputs showed drops, each drop reported once", drop_shown));
  endtask

  // A drop that no later sample follows. The lane sends alone into its full FIFO while core_clk is stopped, and
  // its clock stops before core_clk restarts, so that the report waits on the write side.
  localparam int LANE_FIFO_ENTRIES = 8;
  localparam real LONE_DROP_SEND_NS = 40.0;
  localparam int LANE_STOP_CYCLES = 1000;
  localparam int STOP_POLL_CYCLES = 100;
  localparam int REPORT_BOUND_CYCLES = 200;
  localparam int REPORT_POLL_CYCLES = 10;
  localparam int STALE_WATCH_CYCLES = 400;
  localparam int RESET_READ_CYCLES = 12;
  localparam real LANE_CLEAR_NS = 30.0;
  localparam real CLEAN_TIMEOUT_NS = 2000.0;

  // Count the drop lane's rising edges
  longint drop_lane_edges = 0;
  int reset_lane_edges = 0;
  int quiet_lane_edges = 0;
  longint quiet_core_edge = -1;

  always @(posedge rx_clk[DROP_LANE]) begin
    drop_lane_edges++;
    if (!rx_rst_n[DROP_LANE]) reset_lane_edges++;
    if (core_edges != quiet_core_edge) begin
      quiet_core_edge = core_edges;
      quiet_lane_edges = 0;
    end
    quiet_lane_edges++;
  end

  // Read a register in an access that starts at a given core_clk edge

  task automatic read_at_edge(logic [6:0] address, longint start, output logic [31:0] data);
    while (register_busy) @(register_busy);
    register_busy = 1;
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    @(negedge core_clk);
    if (core_edges > start - REQUEST_EDGES) begin
      fail($sformatf("read for core_clk edge %0d asked for at edge %0d, too late", start, core_edges));
    end
    while (core_edges < start - REQUEST_EDGES) @(negedge core_clk);
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #(0.01);
    if (core_edges != start + ACK_EDGES - REQUEST_EDGES) begin
      fail($sformatf("read acknowledged at core_clk edge %0d, expected %0d, two edges after the access at %0d", core_edges,
                     start + ACK_EDGES - REQUEST_EDGES, start));
    end
    data = reg_rdata;
    #(core_period);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(core_period);
    register_busy = 0;
  endtask

  // Expect the lane's four overflow bits alone
  task automatic expect_lane_bits(string what);
    logic [31:0] data;
    register_expect(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK}, what);
    for (int k = 0; k < 4; k++) begin
      register_read(ADDR_STATUS + 7'(DROP_LANE + 4 * k), data);
      if (data[31:1] !== 31'h1) begin
        fail($sformatf("%s: STATUS[%0d] reads %h, expected the overflow bit set", what, DROP_LANE + 4 * k, data));
      end
    end
  endtask

  // Poll for no report while the lane clock is stopped
  task automatic expect_quiet_stop(longint from, int cycles, longint held_edges, string what);
    logic [31:0] data;
    for (int k = 1; k <= cycles / STOP_POLL_CYCLES; k++) begin
      read_at_edge(ADDR_OVERFLOW_ALL, from + k * STOP_POLL_CYCLES, data);
      if (drop_lane_edges != held_edges) fail($sformatf("rx_clk%0d ran while it should be stopped %s", DROP_LANE, what));
      if (data !== 32'h0) begin
        fail($sformatf("OVERFLOW_ALL %h %0d core_clk cycles into the stop of rx_clk%0d %s, expected nothing reported",
                       data, k * STOP_POLL_CYCLES, DROP_LANE, what));
      end
    end
  endtask

  // Fill the lane's FIFO with core_clk stopped, then stop the lane clock
  task automatic drop_then_stop_lane(output longint restarted, output longint held_edges);
    while (register_busy) @(register_busy);
    register_busy = 1;
    for (int lane = 0; lane < LANES; lane++) lane_held[lane] = lane != DROP_LANE;
    #(2.0 * lane_period[DROP_LANE]);
    @(negedge core_clk);
    core_clock_on = 0;
    #(LONE_DROP_SEND_NS);
    lane_held[DROP_LANE] = 1;
    #(2.0 * lane_period[DROP_LANE]);

    // Eight entries take at most eight of the samples offered with no core_clk edge, so one more is dropped
    if (quiet_lane_edges <= LANE_FIFO_ENTRIES) begin
      fail($sformatf("precondition: lane %0d sent %0d samples with core_clk stopped, no more than its %0d FIFO entries",
                     DROP_LANE, quiet_lane_edges, LANE_FIFO_ENTRIES));
    end
    held_edges = drop_lane_edges;
    progress($sformatf("lane %0d sent %0d samples with core_clk stopped, so at least %0d met a full FIFO, then its clock stopped",
                       DROP_LANE, quiet_lane_edges, quiet_lane_edges - LANE_FIFO_ENTRIES));
    core_clock_on = 1;
    @(posedge core_clk);
    #(0.01);
    restarted = core_edges;
    for (int lane = 0; lane < LANES; lane++) if (lane != DROP_LANE) lane_held[lane] = 0;
    register_busy = 0;
  endtask

  task automatic drop_with_lane_stopped();
    logic [31:0] data;
    longint restarted;
    longint held_edges;
    longint poll_edge;
    int after;
    realtime limit;

    // Start from clear bits, watching for drops
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "before a drop with the lane clock stopped after it");
    foreach (DROP_WATCHED[k]) count_state[DROP_WATCHED[k]] = COUNT_DROPS;

    // Drop, stop the lane clock and expect no report
    after = lane_count(DROP_LANE, sent);
    drop_then_stop_lane(restarted, held_edges);
    expect_quiet_stop(restarted, LANE_STOP_CYCLES, held_edges, "after a drop");
    progress($sformatf("nothing reported over %0d core_clk cycles with rx_clk%0d stopped after the drop", LANE_STOP_CYCLES,
                       DROP_LANE));

    // Restart the lane and time the report from its first edge
    lane_held[DROP_LANE] = 0;
    @(posedge rx_clk[DROP_LANE]);
    restarted = core_edges;
    poll_edge = restarted;
    do begin
      poll_edge += REPORT_POLL_CYCLES;
      read_at_edge(ADDR_OVERFLOW_ALL, poll_edge, data);
      if (data !== 32'h0 && data !== {16'h0, DROP_MASK}) begin
        fail($sformatf("OVERFLOW_ALL %h after lane %0d restarted, expected 0 or %h", data, DROP_LANE, DROP_MASK));
      end
    end while (data === 32'h0 && poll_edge < restarted + REPORT_BOUND_CYCLES);
    if (data === 32'h0) begin
      fail($sformatf("drop before the stop of rx_clk%0d not reported to an access at core_clk edge %0d, %0d cycles after the lane restarted",
                     DROP_LANE, poll_edge, poll_edge - restarted));
    end
    expect_lane_bits("drop reported after the lane restarted");
    progress($sformatf("drop reported %0d to %0d core_clk cycles after rx_clk%0d restarted, within %0d",
                       poll_edge - restarted - REPORT_POLL_CYCLES + 1, poll_edge - restarted, DROP_LANE, REPORT_BOUND_CYCLES));
    wait_drop_shown(after, "before the lane clock stopped");

    // Clear the bits and expect the report once
    register_write(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK});
    read_at_edge(ADDR_OVERFLOW_ALL, core_edges + 2 * REPORT_BOUND_CYCLES, data);
    if (data !== 32'h0) fail($sformatf("OVERFLOW_ALL %h after the report was cleared, with no drop since", data));

    // Drop again and reset the lane during the stop, with the fall at each core_clk phase in turn
    for (int trial = 0; trial < RESET_PHASES; trial++) begin
      fail_context = $sformatf("lane %0d reset %0d with its clock stopped after a drop", DROP_LANE, trial);
      reset_lane_in_stop(trial);
    end
    fail_context = "";
  endtask

  task automatic reset_lane_in_stop(int trial);
    logic [31:0] data;
    longint restarted;
    longint held_edges;
    real phase;
    int quiet_cycles;
    realtime limit;

    // Drop and stop the lane clock, then assert the reset at the trial's core_clk phase
    drop_then_stop_lane(restarted, held_edges);
    read_at_edge(ADDR_OVERFLOW_ALL, restarted + STOP_POLL_CYCLES, data);
    if (data !== 32'h0) fail($sformatf("OVERFLOW_ALL %h with rx_clk%0d stopped after a drop", data, DROP_LANE));
    core_phase_delay(trial, 0.0);
    phase = core_phase();
    foreach (DROP_WATCHED[k]) count_state[DROP_WATCHED[k]] = COUNT_RESTART;
    rx_rst_n[DROP_LANE] = 1'b0;
    quiet_cycles = trial == 0 ? LANE_STOP_CYCLES : 2 * STOP_POLL_CYCLES;
    expect_quiet_stop(core_edges, quiet_cycles, held_edges, "in a lane reset after a drop");

    // Run the lane clock for the minimum in the reset, eight whole cycles, and expect no report on the way
    reset_lane_edges = 0;
    lane_held[DROP_LANE] = 0;
    @(posedge rx_clk[DROP_LANE]);
    fork
      read_at_edge(ADDR_OVERFLOW_ALL, core_edges + RESET_READ_CYCLES, data);
      begin

        // Release between two edges, and stop the clock again, so that a report kept across the reset would
        // land only after the bits are cleared
        repeat (RESET_RUN_CYCLES) @(posedge rx_clk[DROP_LANE]);
        #(lane_period[DROP_LANE] / 2.0);
        if (reset_lane_edges != RESET_RUN_CYCLES + 1) begin
          fail($sformatf("precondition: rx_clk%0d rose %0d times in the lane reset, expected %0d", DROP_LANE,
                         reset_lane_edges, RESET_RUN_CYCLES + 1));
        end
        watch_lane_release(DROP_LANE);
        rx_rst_n[DROP_LANE] = 1'b1;
        lane_held[DROP_LANE] = 1;
      end
    join
    if (data !== 32'h0) begin
      fail($sformatf("OVERFLOW_ALL %h with rx_clk%0d running in the lane reset, expected nothing before the reset ends",
                     data, DROP_LANE));
    end

    // Expect the lane clear's bits, then clear them
    #(LANE_CLEAR_NS);
    expect_lane_bits($sformatf("lane %0d clear after a reset that started with its clock stopped", DROP_LANE));
    register_write(ADDR_OVERFLOW_ALL, {16'h0, DROP_MASK});
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "lane clear's bits cleared with the lane clock stopped");

    // Restart the lane and expect no stale report
    foreach (DROP_WATCHED[k]) count_from[DROP_WATCHED[k]] = 4 * sent[DROP_WATCHED[k]] + DROP_WATCHED[k] / 4;
    lane_held[DROP_LANE] = 0;
    @(posedge rx_clk[DROP_LANE]);
    restarted = core_edges;
    for (int k = 1; k <= STALE_WATCH_CYCLES / STOP_POLL_CYCLES; k++) begin
      read_at_edge(ADDR_OVERFLOW_ALL, restarted + k * STOP_POLL_CYCLES, data);
      if (data !== 32'h0) begin
        fail($sformatf("stale report: OVERFLOW_ALL %h %0d core_clk cycles after rx_clk%0d restarted, though the lane reset discarded the waiting drop",
                       data, k * STOP_POLL_CYCLES, DROP_LANE));
      end
    end

    // Expect the watched carriers strict again from the first sample accepted after the release
    limit = $realtime + CLEAN_TIMEOUT_NS;
    foreach (DROP_WATCHED[k]) begin
      while (count_state[DROP_WATCHED[k]] != COUNT_STRICT || count_clean[DROP_WATCHED[k]] < DROP_CLEAN_OUTPUTS) begin
        if ($realtime > limit) begin
          fail($sformatf("carrier %0d gave %0d undisturbed outputs after the lane reset, expected %0d", DROP_WATCHED[k],
                         count_clean[DROP_WATCHED[k]], DROP_CLEAN_OUTPUTS));
        end
        #(20.0);
      end
    end
    progress($sformatf("lane %0d reset %0d with its clock stopped after a drop, falling %0.3f ns after a core_clk edge, nothing reported over %0d cycles, the report cleared with the FIFO and its carriers undisturbed",
                       DROP_LANE, trial, phase, quiet_cycles));
  endtask

  // Enable and disable carriers in mid-traffic
  task automatic run_enable();
    logic [31:0] data;
    check_predictor("loop_lock");
    load_case("loop_lock");
    stream_limit = SAMPLE_STRIDE;
    program_case(0);
    for (int c = 0; c < CARRIERS; c++) begin
      search_last_m[c] = -1;
      check_mode[c] = CHECK_NONE;
      if (c % 2 == 0) begin
        register_write(ADDR_CTRL + 7'(c), 32'h1);
        start_prediction(c, 2);
      end
    end
    start_streams();

    // Enable one carrier while its ring still holds fewer than 33 words
    enable_carrier(1);
    #(800.0);

    // Enable the odd carriers once their rings hold more than 33 words
    for (int c = 3; c < CARRIERS; c += 2) enable_carrier(c);
    wait_outputs_each(6, 3000.0);
    progress("odd carriers enabled 33 words behind the writer");

    // Disable the even carriers and keep them off
    for (int c = 0; c < CARRIERS; c += 2) register_write(ADDR_CTRL + 7'(c), 32'h0);
    core_cycles(120);

    // Expect the writer to have moved their windows by the time they are enabled again
    for (int c = 0; c < CARRIERS; c += 2) begin
      search_last_m[c] = -1;
      check_mode[c] = CHECK_NONE;
    end
    #(700.0);
    register_read(ADDR_CTRL + 7'(4), data);
    if (data !== 32'h0) fail("CTRL of a disabled carrier reads 1");

    // Enable them again, some at once after a disable
    for (int c = 0; c < CARRIERS; c += 2) enable_carrier(c);
    wait_outputs_each(6, 3000.0);
    progress("even carriers disabled and enabled again");

    // Disable and enable back to back, timed from an output so that the enable meets the last issue's write-backs
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        int seen;
        seen = output_count[c];
        wait (output_count[c] > seen);
        core_cycles((5 * c + 7 * round) % 16);
        register_write(ADDR_CTRL + 7'(c), 32'h0);
        enable_carrier(c);
      end
      wait_outputs_each(4, 3000.0);
      progress($sformatf("quick toggles of every carrier, round %0d", round));
    end

    // Writing 1 again to an enabled carrier changes nothing
    for (int c = 8; c < CARRIERS; c++) register_write(ADDR_CTRL + 7'(c), 32'h1);
    wait_outputs_each(10, 3000.0);
    progress("quick toggles and repeated enables");
    sweep_enables_over_moves();
  endtask

  // Open the search for a carrier's first instant before the write that enables it
  function automatic void open_enable_search(int carrier);

    // Keep draining the old issues when a search is still open, since a carrier without a loop can go on
    // matching them after an enable
    if (!search_start[carrier]) begin
      draining[carrier].delete();
      if (check_mode[carrier] == CHECK_PREDICT) draining[carrier] = hypotheses[carrier];
    end

    // Bound the written words by the samples sent around the handshake
    search_words_low[carrier] = sent[carrier] / 2 - 4;
    search_words_high[carrier] = 4096;
    check_mode[carrier] = CHECK_PREDICT;
    hypotheses[carrier].delete();
    segment_count[carrier] = 0;
    pending_write[carrier] = 0;
    search_start[carrier] = 1;
  endfunction

  task automatic enable_carrier(int carrier);
    while (register_busy) @(register_busy);
    open_enable_search(carrier);
    register_write(ADDR_CTRL + 7'(carrier), 32'h1);

    // Count the word in progress, because the writer may check the distance when its first half arrives
    search_words_high[carrier] = (access_sent[carrier] + 1) / 2;
  endtask

  // Enable a carrier with its request raised at a set time
  task automatic enable_carrier_at(int carrier, realtime request_time, output realtime acknowledged);
    realtime requested;
    while (register_busy) @(register_busy);
    open_enable_search(carrier);
    silent_carriers[carrier] = 0;
    timed_ctrl_write(carrier, request_time, requested, acknowledged);
    search_words_high[carrier] = (access_sent[carrier] + 1) / 2;
  endtask

  // Hold TREADY low until every output credit is spent, then disable the last carrier, so that no issue follows
  // the queued ones. After the release the 32 queue entries and the two skid entries must leave back to back,
  // and nothing after them.
  localparam int OUTPUT_CREDITS = 34;
  localparam int CREDIT_STALL_CYCLES = 800;
  localparam int CREDIT_QUIET_CYCLES = 100;

  task automatic disable_behind_full_queue();
    int burst;
    int later;

    // Leave only carrier 0 enabled, so that its issues come at least a wheel turn apart and the last credit
    // is taken after idle slots, not right behind another issue
    for (int c = 1; c < CARRIERS; c++) register_write(ADDR_CTRL + 7'(c), 32'h0);
    ready_mode = 2;
    core_cycles(CREDIT_STALL_CYCLES);
    register_write(ADDR_CTRL, 32'h0);
    progress($sformatf("carrier 0 disabled after %0d cycles with TREADY low", CREDIT_STALL_CYCLES));

    // Release TREADY and count the beats from the first cycle on
    ready_mode = 0;
    wait (m_axis_tready === 1'b1);
    burst = 0;
    @(negedge core_clk);
    while (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      burst++;
      @(negedge core_clk);
    end
    later = 0;
    repeat (CREDIT_QUIET_CYCLES) begin
      if (m_axis_tvalid === 1'b1) later++;
      @(negedge core_clk);
    end
    if (burst != OUTPUT_CREDITS || later != 0) begin
      fail($sformatf("%0d beats back to back after a stall and %0d later, expected the %0d output credits and none after",
                     burst, later, OUTPUT_CREDITS));
    end
    progress($sformatf("%0d beats back to back after the stall, then none", burst));
  endtask

  // Apply enabling writes at every edge of a word period while every carrier is disabled. The writer's single
  // move channel then serves carrier 15 last, so some of its words wait at the head of lane 3 for their silent
  // move. Which ones wait depends on the wheel too, so every edge is tried at each of the 16 wheel phases.
  localparam int SWEEP_CARRIER = 15;
  localparam int SWEEP_EDGES = 17;
  localparam int SWEEP_FIRST_EDGE = 5;
  localparam int WHEEL_PHASES = 16;

  // An idle carrier's CTRL write is applied at the fifth edge after the request: two for the request
  // synchronizer, one to decode, one to settle and one to apply
  localparam int CTRL_APPLY_EDGES = 5;

  // Where the first outputs after an enable put the window, for the word w whose even half started the trial:
  // at 2 (w - 33) when no move for w was made before the apply edge, and at 2 (w - 32) when one was
  typedef struct {
    real lead;
    int edge_number;
    bit moved;
  } sweep_outcome_t;

  task automatic sweep_enables_over_moves();
    bit swept [WHEEL_PHASES][SWEEP_EDGES];
    sweep_outcome_t outcomes [$];
    int remaining;
    int trials;
    int outputs;
    int phase;
    int offset;
    int edge_number;
    int even_sample;
    int applied_edge;
    int seen;
    int window;
    int moved;
    int late;
    bit agreed;
    realtime even_sent;
    realtime reference;
    realtime acknowledged;

    // Disable every carrier behind a full output queue and let the writer bring each window 33 words behind
    disable_behind_full_queue();
    for (int c = 0; c < CARRIERS; c++) begin
      search_last_m[c] = -1;
      check_mode[c] = CHECK_NONE;
    end
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow from enables and disables");

    // Hold the swept carrier's instant while it is enabled, so that its window is due a move again at once
    register_write(ADDR_RATE + 7'(SWEEP_CARRIER), 32'h0);
    register_write(ADDR_KP + 7'(SWEEP_CARRIER), 32'h0);
    register_write(ADDR_KI + 7'(SWEEP_CARRIER), 32'h0);
    rate_now[SWEEP_CARRIER] = 0;
    kp_now[SWEEP_CARRIER] = 0;
    ki_now[SWEEP_CARRIER] = 0;
    #(700.0);
    progress("every carrier disabled, windows held 33 words behind the writer");

    foreach (swept[p, e]) swept[p][e] = 0;
    remaining = WHEEL_PHASES * SWEEP_EDGES;
    trials = 0;
    outputs = 0;
    while (remaining > 0) begin

      // Count edges from the first edge after a word's even half goes out
      even_sample = (sent[SWEEP_CARRIER] + 1) & ~1;
      wait (sent[SWEEP_CARRIER] > even_sample);
      even_sent = $realtime;
      @(posedge core_clk);
      reference = $realtime;

      // Take the first edge not yet tried at this wheel phase
      phase = int'(core_edges % WHEEL_PHASES);
      offset = 0;
      while (offset < SWEEP_EDGES && swept[phase][offset]) offset++;
      if (offset == SWEEP_EDGES) continue;
      edge_number = SWEEP_FIRST_EDGE + offset;
      fail_context = $sformatf("enabling carrier %0d at edge %0d after its sample %0d went out, wheel phase %0d",
                               SWEEP_CARRIER, edge_number, even_sample, phase);
      seen = output_count[SWEEP_CARRIER];
      enable_carrier_at(SWEEP_CARRIER, reference + (edge_number - CTRL_APPLY_EDGES + 0.25) * core_period,
                        acknowledged);

      // Check that reg_ack rose at the intended edge
      applied_edge = int'($floor((acknowledged - reference) / core_period + 0.5));
      if (applied_edge != edge_number) begin
        fail($sformatf("CTRL[%0d] applied at edge %0d, expected %0d", SWEEP_CARRIER, applied_edge, edge_number));
      end
      swept[phase][offset] = 1;
      remaining--;
      trials++;

      // Disable again, letting the predictor check the outputs between, and note where they put the window
      register_write(ADDR_CTRL + 7'(SWEEP_CARRIER), 32'h0);
      outputs += output_count[SWEEP_CARRIER] - seen;
      if (output_count[SWEEP_CARRIER] > seen && !search_start[SWEEP_CARRIER] && hypotheses[SWEEP_CARRIER].size() != 0) begin
        window = int'(hypotheses[SWEEP_CARRIER][0].state.phase >> 16);
        agreed = 1;
        foreach (hypotheses[SWEEP_CARRIER][i]) agreed &= int'(hypotheses[SWEEP_CARRIER][i].state.phase >> 16) == window;
        if (agreed && (window == even_sample - 64 || window == even_sample - 66)) begin
          outcomes.push_back('{reference - even_sent, edge_number, window == even_sample - 64});
        end
      end
      search_last_m[SWEEP_CARRIER] = -1;
      check_mode[SWEEP_CARRIER] = CHECK_NONE;
      register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow move after an enable over a due silent move");
      if (trials % 68 == 0) progress($sformatf("%0d of %0d edges and wheel phases swept", trials, remaining + trials));
    end
    fail_context = "";
    if (outputs == 0) fail($sformatf("carrier %0d gave no output in %0d enables", SWEEP_CARRIER, trials));

    // Cover an enable applied over a silent move that was due and not yet made. A window found moved after an
    // apply edge k shows that the even half had arrived by edge k - 1, since a move lands at the edge after it
    // is made. An even half sent earlier before its reference edge arrives no later in edges, so a window left
    // behind at edge k - 1 or later, for such a send, means the write met a due move that had not been made.
    moved = 0;
    late = 0;
    foreach (outcomes[b]) begin
      if (outcomes[b].moved) begin
        moved++;
        continue;
      end
      foreach (outcomes[a]) begin
        if (outcomes[a].moved && outcomes[a].edge_number <= outcomes[b].edge_number + 1
            && outcomes[a].lead <= outcomes[b].lead) begin
          late++;
          break;
        end
      end
    end
    progress($sformatf("%0d enables showed their window: %0d moved for the trial's word and %0d one word behind, %0d of those over a due move",
                       outcomes.size(), moved, outcomes.size() - moved, late));
    if (late == 0) fail("no enable was applied over a due silent move of the swept carrier");
    progress($sformatf("enables applied at edges %0d to %0d after a word's even half, at every wheel phase, none overflowed (%0d outputs checked)",
                       SWEEP_FIRST_EDGE, SWEEP_FIRST_EDGE + SWEEP_EDGES - 1, outputs));
  endtask

  task automatic run_lane_clocks();
    load_case("loop_lock");
    for (int carrier = 0; carrier < CARRIERS; carrier++) check_mode[carrier] = CHECK_FILE;
    program_case(1);
    start_streams();
    wait_file_outputs(15000.0);
    register_expect(ADDR_OVERFLOW_ALL, 32'h0, "no overflow with offset lane clocks");
  endtask

  // Reset the fabric while the inputs change every cycle, with the fall swept over the fabric_clk period. The
  // first resets last the minimum, the others longer with the release at a random phase. Every reset edge is
  // kept clear of both clock edges, so that the edges after it can be counted.
  localparam int FABRIC_PHASES = 8;
  localparam int FABRIC_RESETS = 16;
  localparam real FABRIC_MARGIN_NS = 0.03;

  task automatic fabric_phase_delay(int phase);
    real step;
    step = fabric_period / FABRIC_PHASES;
    @(posedge fabric_clk);
    #(phase * step + random_real(FABRIC_MARGIN_NS, step - FABRIC_MARGIN_NS));
  endtask

  task automatic run_feedthrough();
    realtime fallen;
    real fall_phase;
    real held;
    int holds;
    holds = ft_holds;
    for (int i = 0; i < FABRIC_RESETS; i++) begin
      #(random_real(80.0, 200.0));
      fabric_phase_delay(i % FABRIC_PHASES);
      fallen = $realtime;
      fall_phase = $realtime - last_fabric_rise;
      fabric_rst_n = 1'b0;
      if (i < FABRIC_PHASES) begin
        #(FABRIC_RESET_NS);
      end else begin
        #(random_real(FABRIC_RESET_NS, 4.0 * FABRIC_RESET_NS));
        fabric_phase_delay(random_range(0, FABRIC_PHASES - 1));
      end
      fabric_rst_n = 1'b1;
      held = $realtime - fallen;
      register_expect(ADDR_ID, ID_VALUE, "ID across fabric resets");
      progress($sformatf("fabric reset %0d, %0.2f ns long, falling %0.2f ns after a rising edge", i, held, fall_phase));
    end
    #(100.0);
    if (ft_checked < 500) fail("feedthrough checker saw too few cycles");
    if (ft_holds - holds != FABRIC_RESETS) fail($sformatf("%0d of %0d fabric resets had their hold checked", ft_holds - holds, FABRIC_RESETS));
    progress($sformatf("%0d feedthrough cycles checked, ft_out_data held through %0d fabric resets over %0d cycles",
                       ft_checked, ft_holds, ft_hold_cycles));
  endtask

  // Main

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
  end

  initial begin : status_printer
    wait (clocks_started);
    forever begin
      #(5000.0);
      progress($sformatf("%0d outputs so far", total_outputs));
    end
  end

  initial begin : main
    real period;
    int order;
    string name;
    if ($value$plusargs("test=%s", name)) test_name = name;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("farrow_order=%d", order)) farrow_order = order;
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + test_name[i];
    if (random_state == 0) random_state = 1;
    if (core_period < 0.5 || core_period > 20.0) fail($sformatf("core period %f ns out of range", core_period));
    if (farrow_order != 2 && farrow_order != 3) fail("farrow_order must be 2 or 3");

    // Quiet ports and reset state
    reset_known_values();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ft_in_data = '0;
    ft_in_ctrl = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_clk[lane] = 1'b0;
      rx_rst_n[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_frame[lane] = 1'b0;
      lane_period[lane] = 2.0;
      lane_phase[lane] = 0.37 * lane;
      lane_clock_on[lane] = 1;
      lane_held[lane] = 0;
      lane_start[lane] = 0;
      lane_streaming[lane] = 0;
      lane_position[lane] = 0;
    end
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      sent[carrier] = 0;
      check_mode[carrier] = CHECK_NONE;
      output_count[carrier] = 0;
      segment_count[carrier] = 0;
      window_count[carrier] = 0;
      jumps_allowed[carrier] = 0;
      jump_count[carrier] = 0;
      move_count[carrier] = 0;
      allow_moves[carrier] = 0;
      pending_write[carrier] = 0;
      search_start[carrier] = 0;
      search_last_m[carrier] = -1;
      rate_now[carrier] = 32'h20000;
      count_first[carrier] = 32'h7FFF_FFFF;
      count_state[carrier] = COUNT_STRICT;
      kp_now[carrier] = 0;
      ki_now[carrier] = 0;
    end
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "pipeline_writes", "lane_clocks", "loop_lock": watchdog_ns = 20000.0;
      "overflow": watchdog_ns = 60000.0;
      "lane_reset": watchdog_ns = 25000.0;
      "enable": watchdog_ns = 40000.0;
      default: watchdog_ns = 15000.0;
    endcase
    progress($sformatf("seed %0d, core_clk period %0.5f ns", seed, core_period));

    // Start the clocks in reset
    clocks_started = 1;
    if (test_name == "lane_clocks") begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_period[lane] = 2.0 * (1.0 + OFFSET_PPM[lane] * 1.0e-6);
        lane_phase[lane] = OFFSET_PHASE_NS[lane];
      end
    end
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
    join_none
    reset_all();
    port_checks = 1;
    ft_checking = 1;
    progress("out of reset");

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "loop_lock": run_loop_lock();
      "registers": run_registers();
      "pipeline_writes": run_pipeline_writes();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "all_resets": run_all_resets();
      "overflow": run_overflow();
      "enable": run_enable();
      "lane_clocks": run_lane_clocks();
      "feedthrough": run_feedthrough();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (ft_checked < 100) fail("feedthrough checker did not run");
    progress($sformatf("%0d register accesses with reg_rdata settled an edge before reg_ack, %0d with a value other than the last, %0d timed in edges",
                       rdata_checked, rdata_changed, ack_edges_checked));
    if (rdata_checked == 0) fail("no register access was checked for reg_rdata ahead of reg_ack");
    if (ack_edges_checked == 0) fail("no register access was timed in core_clk edges");
    progress($sformatf("%0d outputs checked, %0d feedthrough cycles checked", total_outputs, ft_checked));

    // Pass only if no check failed, since a failure in this time step has not stopped the run yet
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
