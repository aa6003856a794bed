// Ring bank with channel registers

module trb_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        read_enable;
  logic [6:0]  read_row;
  logic        read_done;
  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] ram_data;
  logic        read_clk;
  logic        write_clk;
  logic        data_clk;

  // Gate the channel and data registers
  trb_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  trb_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  trb_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_done | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Register the strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= rd_en;
      read_done <= read_enable;
      write_enable <= wr_en;
    end
  end

  // Register the read address at the issue edge
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_row <= '0;
    end else begin
      read_row <= rd_row;
    end
  end

  // Register the write address and word
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_row <= '0;
    end else begin
      write_row <= wr_row;
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // Words are always written whole, so the mask is tied high
  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(ram_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // Register the read word one edge after the macro sampled its address
  always_ff @(posedge data_clk) begin
    rd_data <= ram_data;
  end

  // Check the ring never meets a read and a write on one row
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && (read_row == write_row)));

endmodule
