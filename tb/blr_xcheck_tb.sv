// Four-state reset check
`timescale 1ns / 1ps

module blr_xcheck_tb;

  // short frame
  localparam int FRAME_WIDTH = 16;
  localparam int FRAME_LINES = 8;
  localparam int LINE_BEATS = FRAME_WIDTH + 14;
  localparam int LINE_PERIOD = 64;
  localparam int LATENCY = 46;
  localparam int PIXEL_SPACING = 3;
  localparam int FRAME_PIXELS = FRAME_WIDTH * FRAME_LINES;

  // register map
  localparam bit [5:0] ADDR_ID = 6'h00;
  localparam bit [5:0] ADDR_WIDTH = 6'h01;
  localparam bit [5:0] ADDR_LINES = 6'h02;
  localparam bit [5:0] ADDR_DROPS = 6'h05;
  localparam bit [5:0] ADDR_STATUS = 6'h06;
  localparam bit [31:0] ID_VALUE = 32'h424C5201;

  // bench timing
  // The checks start at the fourth clk edge after both resets are asserted, by which the
  // asynchronous assertion has reached every reset flop of both domains. They then hold
  // through the reset and in every cycle after its release.
  localparam int ARM_CYCLE = 4;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int FRAME_START_GAP = 40;
  localparam int DRAIN_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int ACCESS_TIMEOUT = 100;
  localparam real REG_CLK_HALF_NS = 10.0;
  localparam real REG_CLK_START_NS = 3.3;

  // ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  wire m_axis_tvalid;
  wire [39:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  blr dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  int cycle = 0;
  bit armed = 1'b0;
  int error_count = 0;
  string first_message = "";
  int line_start [0:FRAME_LINES-1];
  int pixels_seen = 0;
  int frames_seen = 0;
  int lines_seen = 0;

  // error reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_message = message;
    if (error_count <= 10) $display("XCHECK ERROR cycle %0d: %s", cycle, message);
    if (error_count == 10) $display("further errors are counted only");
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_START_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_HALF_NS);
      reg_clk = 1'b0;
      #(REG_CLK_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // control outputs
  // Sample at the falling clk edge, away from the edges of both clocks.
  a_tvalid_known: assert property (@(negedge clk) disable iff (!armed) !$isunknown(m_axis_tvalid))
    else fail("m_axis_tvalid is unknown");
  a_tuser_known: assert property (@(negedge clk) disable iff (!armed) !$isunknown(m_axis_tuser))
    else fail("m_axis_tuser is unknown");
  a_tlast_known: assert property (@(negedge clk) disable iff (!armed) !$isunknown(m_axis_tlast))
    else fail("m_axis_tlast is unknown");
  a_ack_known: assert property (@(negedge clk) disable iff (!armed) !$isunknown(reg_ack))
    else fail("reg_ack is unknown");
  a_scan_out_known: assert property (@(negedge clk) disable iff (!armed) !$isunknown(scan_out))
    else fail($sformatf("scan_out is %b", scan_out));

  // data outputs while they are valid
  a_tdata_known: assert property (@(negedge clk) disable iff (!armed)
                                  m_axis_tvalid === 1'b1 |-> !$isunknown(m_axis_tdata))
    else fail($sformatf("m_axis_tdata is %h with m_axis_tvalid high", m_axis_tdata));
  a_rdata_known: assert property (@(negedge clk) disable iff (!armed)
                                  reg_ack === 1'b1 |-> !$isunknown(reg_rdata))
    else fail($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));

  // idle values of the specification
  a_tdata_idle: assert property (@(negedge clk) disable iff (!armed)
                                 m_axis_tvalid === 1'b0 |-> m_axis_tdata === 40'd0 && m_axis_tuser === 1'b0
                                                            && m_axis_tlast === 1'b0)
    else fail($sformatf("m_axis_tdata %h, tuser %b, tlast %b with m_axis_tvalid low", m_axis_tdata,
                        m_axis_tuser, m_axis_tlast));
  a_rdata_idle: assert property (@(negedge clk) disable iff (!armed)
                                 reg_ack === 1'b0 |-> reg_rdata === 32'd0)
    else fail($sformatf("reg_rdata is %h with reg_ack low", reg_rdata));

  // count the pixels of the short frame and check their cycles
  always @(negedge clk) begin
    int line;
    int column;
    int expected;
    if (armed && m_axis_tvalid === 1'b1) begin
      line = pixels_seen / FRAME_WIDTH;
      column = pixels_seen % FRAME_WIDTH;
      if (line < FRAME_LINES) begin
        if (line <= FRAME_LINES - 8) expected = line_start[line + 7] + LATENCY + PIXEL_SPACING * column;
        else expected = line_start[line] + line_start[FRAME_LINES - 1] - line_start[FRAME_LINES - 8]
                        + LATENCY + PIXEL_SPACING * column;
        if (cycle != expected)
          fail($sformatf("pixel %0d of line %0d in cycle %0d, expected %0d", column, line, cycle, expected));
        if (m_axis_tuser !== (line == 0 && column == 0))
          fail($sformatf("pixel %0d of line %0d has tuser %b", column, line, m_axis_tuser));
        if (m_axis_tlast !== (column == FRAME_WIDTH - 1))
          fail($sformatf("pixel %0d of line %0d has tlast %b", column, line, m_axis_tlast));
      end else begin
        fail("a pixel beyond the short frame");
      end
      if (m_axis_tuser === 1'b1) frames_seen++;
      if (m_axis_tlast === 1'b1) lines_seen++;
      pixels_seen++;
    end
  end

  // watchdog
  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed cycle %0d", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Data and flags are unknown whenever the specification does not read them.
  task automatic pixel_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
  endtask

  task automatic port_idle();
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // four-phase register access
  task automatic register_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'd0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("access to 0x%02h never acknowledged", address));
      port_idle();
      return;
    end
    read_data = reg_rdata;
    port_idle();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the access to 0x%02h", address));
    $display("cycle %0d: %s 0x%02h, reg_rdata %h", cycle, write ? "write" : "read", address, read_data);
  endtask

  task automatic write_register(input bit [5:0] address, input bit [31:0] data);
    logic [31:0] read_data;
    register_access(1'b1, address, data, read_data);
  endtask

  task automatic read_register(input bit [5:0] address, output logic [31:0] read_data);
    register_access(1'b0, address, 32'd0, read_data);
    if ($isunknown(read_data)) fail($sformatf("register 0x%02h reads %h", address, read_data));
  endtask

  // one frame of FRAME_LINES lines, one beat every second cycle
  task automatic send_frame();
    int start;
    @(negedge clk);
    start = cycle;
    for (int line = 0; line < FRAME_LINES; line++) begin
      while (cycle < start + line * LINE_PERIOD) @(negedge clk);
      line_start[line] = cycle;
      for (int column = 0; column < LINE_BEATS; column++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {$urandom, $urandom};
        s_axis_tuser = line == 0 && column == 0;
        s_axis_tlast = column == LINE_BEATS - 1;
        @(negedge clk);
        pixel_idle();
        @(negedge clk);
      end
    end
    $display("cycle %0d: frame of %0d lines sent, line 0 at cycle %0d", cycle, FRAME_LINES, start);
  endtask

  task automatic finish_run();
    if (error_count == 0 && pixels_seen == FRAME_PIXELS && frames_seen == 1 && lines_seen == FRAME_LINES) begin
      $display("XCHECK PASS: %0d cycles, %0d pixels, no unknown control output", cycle, pixels_seen);
    end else begin
      if (error_count == 0) fail($sformatf("%0d pixels, %0d frames, %0d lines seen, expected %0d, 1, %0d",
                                           pixels_seen, frames_seen, lines_seen, FRAME_PIXELS, FRAME_LINES));
      $display("XCHECK FAIL: %0d errors, first: %s", error_count, first_message);
      $error("the four-state check failed");
    end
    $finish;
  endtask

  // stimulus
  initial begin
    logic [31:0] value;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // assert both resets with the clocks running
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    pixel_idle();
    port_idle();
    $display("cycle %0d: both resets asserted, data inputs unknown", cycle);
    while (cycle < ARM_CYCLE) @(negedge clk);
    armed = 1'b1;
    $display("cycle %0d: checks armed", cycle);

    // release both resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("cycle %0d: both resets released", cycle);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // program the short frame and read back
    write_register(ADDR_WIDTH, FRAME_WIDTH);
    write_register(ADDR_LINES, FRAME_LINES);
    read_register(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    read_register(ADDR_WIDTH, value);
    if (value !== FRAME_WIDTH) fail($sformatf("WIDTH reads %h", value));

    // send the frame with a register read in mid-traffic
    repeat (FRAME_START_GAP) @(negedge clk);
    fork
      send_frame();
      begin
        repeat (3 * LINE_PERIOD) @(negedge clk);
        read_register(ADDR_STATUS, value);
      end
    join

    // wait for the last output pixel
    while (pixels_seen < FRAME_PIXELS) @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
    read_register(ADDR_STATUS, value);
    if (value !== 32'd0) fail($sformatf("STATUS reads %h after a conforming frame", value));
    read_register(ADDR_DROPS, value);
    finish_run();
  end

endmodule
