// Ponderosa-BLR top-level testbench
`timescale 1ns / 1ps

module blr_tb;

  // record stores
  localparam int STIM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int SUMMARY_DEPTH = 1 << 12;
  localparam int LINE_DEPTH = 1 << 16;
  localparam int FRAME_DEPTH = 1 << 10;
  localparam int QUEUE_DEPTH = 1 << 8;

  // register map
  localparam bit [5:0] ADDR_ID = 6'h00;
  localparam bit [5:0] ADDR_WIDTH = 6'h01;
  localparam bit [5:0] ADDR_LINES = 6'h02;
  localparam bit [5:0] ADDR_EDGES = 6'h03;
  localparam bit [5:0] ADDR_DEPTH_GAIN = 6'h04;
  localparam bit [5:0] ADDR_DROPS = 6'h05;
  localparam bit [5:0] ADDR_STATUS = 6'h06;
  localparam bit [5:0] ADDR_FRAME_DROPS = 6'h07;
  localparam bit [31:0] ID_VALUE = 32'h424C5201;
  localparam int DEFAULT_WIDTH = 480;
  localparam int DEFAULT_LINES = 1080;
  localparam int DEFAULT_DEPTH_GAIN = 64;
  localparam int FRAME_NUMBER_WRAP = 256;

  // limits of the specification
  localparam int LATENCY_OFFSET_LIMIT = 48;
  localparam int PIXEL_SPACING = 3;

  // bench timing
  localparam int RESET_RELEASE_CYCLE = -40;
  localparam int CASE_RESET_CYCLES = 24;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int SETTLE_CYCLES = 100;
  localparam int PROCEDURE_CYCLES = 400000;
  localparam real REG_CLK_HALF_NS = 10.0;
  localparam real REG_CLK_START_NS = 3.3;
  localparam real CASE_PERIOD_NS = 10.0;
  localparam int PHASE_SEARCH_CYCLES = 1000;

  // register port timing
  // A request held over a reset starts at the fifth or sixth reg_clk edge after the reset port
  // rises: two edges for the reset synchronizer, two to refill the acknowledge synchronizer, then
  // the starting edge.
  localparam int RESET_START_EDGE = 5;
  // An access that the clk side performed before rst_n fell may still be acknowledged at one of the
  // first two reg_clk edges after the fall, while the reset crosses into reg_clk.
  localparam int EARLY_ACK_EDGES = 2;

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

  // case files
  logic [95:0] stim [0:STIM_DEPTH-1];
  logic [159:0] expect_record [0:EXPECT_DEPTH-1];
  logic [95:0] summary [0:SUMMARY_DEPTH-1];
  int stim_count;
  int expect_count;
  int summary_count;
  string test_name;
  string case_root = "tests/cases";
  string case_names [$];
  int case_base = 0;

  // error log
  int message_limit = 10;
  int error_count = 0;
  string first_message = "";

  // clocks
  real period_ns = 10.0;
  int cycle = -64;
  int ack_edges_min = 4;
  int ack_edges_max = 5;
  bit clock_ready = 1'b0;

  // bench state
  bit checks_armed = 1'b0;
  bit idle_garbage = 1'b1;
  int clk_reset_release_cycle = RESET_RELEASE_CYCLE;
  bit record_clk_reset = 1'b0;
  bit record_reg_reset = 1'b0;
  int clk_reset_until = 0;
  int reg_reset_until = 0;
  int watchdog_cycle = 0;

  // register request queue
  bit queue_write [0:QUEUE_DEPTH-1];
  bit [5:0] queue_address [0:QUEUE_DEPTH-1];
  bit [31:0] queue_data [0:QUEUE_DEPTH-1];
  int queue_kind [0:QUEUE_DEPTH-1];
  int queue_tag [0:QUEUE_DEPTH-1];
  int queue_hold [0:QUEUE_DEPTH-1];
  realtime queue_time [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;
  bit queue_busy = 1'b0;
  bit port_reserved = 1'b0;
  bit [31:0] checkpoint_drops [0:SUMMARY_DEPTH-1];
  bit [31:0] checkpoint_status [0:SUMMARY_DEPTH-1];
  int checkpoints_issued = 0;
  int checkpoints_done = 0;
  int ack_rise_count = 0;
  int last_rise_edge = -100;
  int clk_reset_fall_edge = -100;
  realtime reset_end_time = 0.0;
  realtime raise_time = 0.0;
  bit [31:0] held_rdata = '0;
  bit held_ack = 1'b0;

  // live geometry as the bench programmed it
  int live_width = DEFAULT_WIDTH;
  int live_lines = DEFAULT_LINES;
  int geometry_write_cycle = -1000000;

  // input frames as driven
  int frame_count = 0;
  int frame_sof [0:FRAME_DEPTH-1];
  int frame_first_line [0:FRAME_DEPTH-1];
  int frame_lines [0:FRAME_DEPTH-1];
  int frame_width [0:FRAME_DEPTH-1];
  int frame_height [0:FRAME_DEPTH-1];
  bit frame_ok [0:FRAME_DEPTH-1];
  string frame_reason [0:FRAME_DEPTH-1];
  bit frame_measured [0:FRAME_DEPTH-1];
  int frame_case [0:FRAME_DEPTH-1];
  int frame_epoch [0:FRAME_DEPTH-1];
  int case_index = 0;
  int clk_reset_count = 0;
  int line_start [0:LINE_DEPTH-1];
  int line_count = 0;
  int current_frame = -1;
  bit line_open = 1'b0;
  int line_column = 0;
  int previous_beat_cycle = -1000000;

  // output beats as seen
  int out_cycle [0:EXPECT_DEPTH-1];
  bit out_user [0:EXPECT_DEPTH-1];
  bit out_last [0:EXPECT_DEPTH-1];
  int out_count = 0;
  int out_frames = 0;
  int out_lines = 0;
  int expect_index = 0;
  int expect_frame = -1;
  int expect_line = 0;
  int expect_x = 0;
  bit free_outputs = 1'b0;
  int free_beats = 0;

  // error reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_message = message;
    if (error_count <= message_limit) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == message_limit) $display("further errors are counted only");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_message);
    end
    $finish;
  endtask

  // clock generation, once the main sequence has taken the period
  initial begin
    clk = 1'b0;
    wait (clock_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk 3.3 ns in, so that its edges never meet those of clk.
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

  // record fields
  function automatic int stim_type(input logic [95:0] record);
    return int'(record[95:94]);
  endfunction

  function automatic int stim_gap(input logic [95:0] record);
    return int'(record[91:76]);
  endfunction

  function automatic bit stim_missing(input logic [95:0] record);
    return record === {96{1'b1}} || $isunknown(record);
  endfunction

  function automatic bit expect_missing(input logic [159:0] record);
    return record === {160{1'b1}} || $isunknown(record);
  endfunction

  function automatic bit summary_missing(input logic [95:0] record);
    return record === {96{1'b1}} || $isunknown(record);
  endfunction

  function automatic int clamp_width(input bit [31:0] value);
    int width;
    width = int'(value[8:0]);
    if (width < 16) width = 16;
    if (width > 480) width = 480;
    return width;
  endfunction

  function automatic int clamp_lines(input bit [31:0] value);
    int lines;
    lines = int'(value[10:0]);
    if (lines < 8) lines = 8;
    return lines;
  endfunction

  function automatic bit within_code(input bit [9:0] value, input bit [23:0] numerator,
                                     input bit [11:0] denominator);
    longint difference;
    difference = longint'(value) * longint'(denominator) - longint'(numerator);
    if (difference < 0) difference = -difference;
    return difference <= longint'(denominator);
  endfunction

  // check that a case file exists, because an empty expect.hex is legal
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({path, " cannot be opened"});
    else $fclose(handle);
  endtask

  // Case folders are generated for one clk period, because a register access is performed a
  // number of clk cycles after its record that depends on the clk period. A folder without the
  // file holds cases for 10 ns.
  task automatic check_case_period();
    int handle;
    int found;
    real case_period;
    string path;
    case_period = CASE_PERIOD_NS;
    path = {case_root, "/clk_period_ns.txt"};
    handle = $fopen(path, "r");
    if (handle != 0) begin
      found = $fscanf(handle, "%f", case_period);
      $fclose(handle);
      if (found != 1) fail({path, " holds no clk period"});
    end
    if (case_period - period_ns > 0.001 || period_ns - case_period > 0.001)
      fail($sformatf("the cases in %s are generated for a clk period of %0.3f ns, the run has %0.3f ns", case_root,
                     case_period, period_ns));
    if (period_ns > 2.0 * REG_CLK_HALF_NS)
      fail($sformatf("a clk period of %0.3f ns is longer than reg_clk's, which the register port windows assume",
                     period_ns));
  endtask

  // load the case
  task automatic load_case();
    string folder;
    int type_two_count;
    int due;
    int last_expected;
    folder = {case_root, "/", test_name};
    require_file({folder, "/stim.hex"});
    require_file({folder, "/expect.hex"});
    require_file({folder, "/summary.hex"});
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_record[i] = '1;
    for (int i = 0; i < SUMMARY_DEPTH; i++) summary[i] = '1;
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_record);
    $readmemh({folder, "/summary.hex"}, summary);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && !stim_missing(stim[stim_count])) stim_count++;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && !expect_missing(expect_record[expect_count])) expect_count++;
    summary_count = 0;
    while (summary_count < SUMMARY_DEPTH && !summary_missing(summary[summary_count])) summary_count++;
    if (stim_count == 0) fail({folder, "/stim.hex is missing or empty"});
    if (summary_count == 0) fail({folder, "/summary.hex is missing or empty"});
    if (stim_count == STIM_DEPTH || expect_count == EXPECT_DEPTH || summary_count == SUMMARY_DEPTH)
      fail("a case file fills its whole store and may have been cut");

    // find the end record and the last cycle of the stimulus
    type_two_count = 0;
    due = 0;
    for (int i = 0; i < stim_count; i++) begin
      due += stim_gap(stim[i]);
      if (stim_type(stim[i]) == 2) type_two_count++;
      if (stim_type(stim[i]) == 2 && stim[i][0]) begin
        if (i != stim_count - 1) fail($sformatf("stim.hex has %0d records after its end record", stim_count - 1 - i));
        break;
      end
      if (i == stim_count - 1) fail("stim.hex has no end record");
    end
    if (type_two_count != summary_count)
      fail($sformatf("stim.hex has %0d checkpoints and end records, summary.hex has %0d records",
                     type_two_count, summary_count));

    // move the expected cycles to the bench's own count
    for (int i = 0; i < expect_count; i++) expect_record[i][159:128] += 32'(case_base);
    due += case_base;
    last_expected = expect_count > 0 ? int'(expect_record[expect_count - 1][159:128]) : case_base;
    watchdog_cycle = (due > last_expected ? due : last_expected) + 50000 + PROCEDURE_CYCLES;
    $display("case %s: %0d stimulus records up to cycle %0d, %0d expected pixels up to cycle %0d, %0d summaries",
             test_name, stim_count, due, expect_count, last_expected, summary_count);
  endtask

  // The access cycle ends two to three clk periods after the starting edge. That window is
  // shorter than a reg_clk period, so the acknowledge level is first sampled at one of two
  // reg_clk edges, and reg_ack rises two edges after it.
  function automatic void set_ack_window();
    ack_edges_min = 3 + int'($floor(2.0 * period_ns / (2.0 * REG_CLK_HALF_NS) + 0.0001));
    ack_edges_max = ack_edges_min + 1;
  endfunction

  function automatic int reset_ack_earliest();
    return RESET_START_EDGE + ack_edges_min;
  endfunction

  function automatic int reset_ack_latest();
    return RESET_START_EDGE + 1 + ack_edges_max;
  endfunction

  // Number reg_clk edges from simulation time, so that no process order matters.
  function automatic int reg_edge_at(input realtime moment);
    return int'($floor((moment - REG_CLK_START_NS + 0.001) / (2.0 * REG_CLK_HALF_NS)));
  endfunction

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  task automatic note_reset_end();
    reset_end_time = $realtime;
  endtask

  // monitors
  always @(posedge reg_ack) begin
    ack_rise_count++;
    last_rise_edge = reg_edge_at($realtime);
  end

  always @(negedge rst_n) clk_reset_fall_edge = reg_edge_at($realtime);

  function automatic bit early_ack(input int rise_edge);
    return rise_edge - clk_reset_fall_edge >= 1 && rise_edge - clk_reset_fall_edge <= EARLY_ACK_EDGES;
  endfunction

  always @(posedge reg_ack) begin
    if (checks_armed && (reg_rst_n !== 1'b1 || (rst_n !== 1'b1 && !early_ack(reg_edge_at($realtime)))))
      fail($sformatf("reg_ack rose while a domain is in reset (rst_n %b, reg_rst_n %b)", rst_n, reg_rst_n));
  end

  // sample the port away from both clocks' edges and from the bench's own reset edges
  always @(negedge clk) begin
    #1;
    if (checks_armed) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
      if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack is high while reg_rst_n is asserted");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
      if (held_ack && reg_ack === 1'b1 && reg_rdata !== held_rdata)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high", held_rdata, reg_rdata));
    end
    held_ack = reg_ack === 1'b1;
    held_rdata = reg_rdata;
  end

  always @(negedge clk) begin
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: the run passed cycle %0d", watchdog_cycle));
      finish_run();
    end
  end

  // check every output cycle
  task automatic consume_expected();
    logic [159:0] record;
    record = expect_record[expect_index];
    if (record[126]) begin
      expect_frame++;
      expect_line = 0;
      expect_x = 0;
    end
    expect_index++;
    if (record[125]) begin
      expect_line++;
      expect_x = 0;
    end else begin
      expect_x++;
    end
  endtask

  task automatic compare_pixel();
    logic [159:0] record;
    bit [11:0] denominator;
    string place;
    record = expect_record[expect_index];
    denominator = record[123:112];
    place = $sformatf("pixel %0d (frame %0d line %0d x %0d)", expect_index, expect_frame + (record[126] ? 1 : 0),
                      record[126] ? 0 : expect_line, record[126] ? 0 : expect_x);
    if (m_axis_tuser !== record[126] || m_axis_tlast !== record[125])
      fail($sformatf("%s: tuser %b tlast %b, expected %b %b", place, m_axis_tuser, m_axis_tlast,
                     record[126], record[125]));
    if (!record[127]) begin
      if (denominator == 0) begin
        fail($sformatf("%s: expect.hex gives D = 0", place));
      end else begin
        if (!within_code(m_axis_tdata[9:0], record[39:16], denominator))
          fail($sformatf("%s: Y %0d, expected %0.3f", place, m_axis_tdata[9:0],
                         real'(record[39:16]) / real'(denominator)));
        if (!within_code(m_axis_tdata[19:10], record[63:40], denominator))
          fail($sformatf("%s: Cb %0d, expected %0.3f", place, m_axis_tdata[19:10],
                         real'(record[63:40]) / real'(denominator)));
        if (!within_code(m_axis_tdata[29:20], record[87:64], denominator))
          fail($sformatf("%s: Cr %0d, expected %0.3f", place, m_axis_tdata[29:20],
                         real'(record[87:64]) / real'(denominator)));
        if (!within_code(m_axis_tdata[39:30], record[111:88], denominator))
          fail($sformatf("%s: key %0d, expected %0.3f", place, m_axis_tdata[39:30],
                         real'(record[111:88]) / real'(denominator)));
      end
    end
  endtask

  always @(negedge clk) begin
    if (checks_armed) begin

      // report expected pixels whose cycle has passed
      while (!free_outputs && expect_index < expect_count &&
             int'(expect_record[expect_index][159:128]) < cycle) begin
        fail($sformatf("pixel %0d expected in cycle %0d never came", expect_index,
                       int'(expect_record[expect_index][159:128])));
        consume_expected();
      end

      if (m_axis_tvalid === 1'b1) begin
        if (out_count < EXPECT_DEPTH) begin
          out_cycle[out_count] = cycle;
          out_user[out_count] = m_axis_tuser;
          out_last[out_count] = m_axis_tlast;
          out_count++;
        end
        if (m_axis_tuser === 1'b1) begin
          $display("cycle %0d: output frame %0d starts", cycle, out_frames);
          out_frames++;
        end
        if (m_axis_tlast === 1'b1) begin
          out_lines++;
          if (out_lines % 120 == 0) $display("cycle %0d: %0d output lines", cycle, out_lines);
        end
        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
          fail($sformatf("output beat with unknown bits: tdata %h tuser %b tlast %b",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end else if (free_outputs) begin
          free_beats++;
          if (m_axis_tdata[9:0] > 1 || m_axis_tdata[19:10] > 1 || m_axis_tdata[29:20] > 1 || m_axis_tdata[39:30] > 1)
            fail($sformatf("output of a zero picture is 0x%010h", m_axis_tdata));
        end else if (expect_index < expect_count && int'(expect_record[expect_index][159:128]) == cycle) begin
          compare_pixel();
          consume_expected();
        end else if (expect_index < expect_count) begin
          fail($sformatf("unexpected output beat (tuser %b tlast %b); next pixel %0d is expected in cycle %0d",
                         m_axis_tuser, m_axis_tlast, expect_index,
                         int'(expect_record[expect_index][159:128])));
        end else begin
          fail($sformatf("unexpected output beat (tuser %b tlast %b) after the last expected pixel",
                         m_axis_tuser, m_axis_tlast));
        end
      end else if (m_axis_tvalid === 1'b0) begin
        if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== '0)
          fail($sformatf("m_axis outputs not 0 while m_axis_tvalid is low: tdata %h tuser %b tlast %b",
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
        if (!free_outputs && expect_index < expect_count &&
            int'(expect_record[expect_index][159:128]) == cycle) begin
          fail($sformatf("pixel %0d (frame %0d line %0d x %0d) expected in this cycle did not come",
                         expect_index, expect_frame + (expect_record[expect_index][126] ? 1 : 0),
                         expect_record[expect_index][126] ? 0 : expect_line,
                         expect_record[expect_index][126] ? 0 : expect_x));
          consume_expected();
        end
      end else begin
        fail("m_axis_tvalid is unknown");
      end
    end
  end

  // register port requester
  task automatic port_idle();
    reg_req = 1'b0;
    if (idle_garbage) begin
      reg_write = 1'($urandom);
      reg_addr = 6'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  task automatic register_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                                 input int hold, output bit [31:0] read_data, output bit done);
    int waited;
    int rises;
    int reset_edge;
    int raise_edge;
    int earliest;
    int latest;
    done = 1'b0;
    read_data = '0;

    // wait for the end of the previous handshake
    waited = 0;
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("register port: reg_ack or reg_rst_n blocks an access to 0x%02h", address));
        return;
      end
    end

    // raise the request
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    rises = ack_rise_count;

    // The access starts once the front end is idle and out of reset, and takes ack_edges_min or
    // ack_edges_max edges.
    raise_time = $realtime;
    raise_edge = reg_edge_at(raise_time);
    reset_edge = reg_edge_at(reset_end_time);
    earliest = larger(larger(raise_edge + 1, last_rise_edge + ack_edges_min), reset_edge + RESET_START_EDGE)
               + ack_edges_min;
    latest = larger(larger(raise_edge + 1, last_rise_edge + ack_edges_max), reset_edge + RESET_START_EDGE + 1)
             + ack_edges_max;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) begin
        port_idle();
        fail($sformatf("register access to 0x%02h cut by reg_rst_n", address));
        return;
      end
    end while (reg_ack !== 1'b1 && waited <= ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      port_idle();
      fail($sformatf("register access to 0x%02h never acknowledged", address));
      return;
    end

    // take the response
    // A request pending through a reset is sent again after it.
    if (reset_end_time > raise_time) begin
      earliest = reg_edge_at(reset_end_time) + reset_ack_earliest();
      latest = reg_edge_at(reset_end_time) + reset_ack_latest();
    end
    if (last_rise_edge < earliest || last_rise_edge > latest)
      fail($sformatf("access to 0x%02h acknowledged at reg_clk edge %0d, specified %0d to %0d (request at edge %0d)",
                     address, last_rise_edge - raise_edge, earliest - raise_edge, latest - raise_edge, raise_edge));
    read_data = reg_rdata;
    if ($isunknown(read_data)) fail($sformatf("reg_rdata of address 0x%02h is unknown", address));
    if (write && read_data !== 32'd0) fail($sformatf("reg_rdata is 0x%08h with a write's acknowledge", read_data));
    if (ack_rise_count - rises != 1)
      fail($sformatf("access to 0x%02h saw %0d rises of reg_ack", address, ack_rise_count - rises));

    // keep reg_req high for a while, and with it the read value
    repeat (hold) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req is held (address 0x%02h)", address));
      if (reg_rdata !== read_data)
        fail($sformatf("held read of 0x%02h: reg_rdata 0x%08h, acknowledged with 0x%08h", address, reg_rdata,
                       read_data));
    end

    // finish the handshake
    port_idle();
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after reg_req fell (address 0x%02h)", address));
      return;
    end
    if (waited != 1 && reg_rst_n === 1'b1 && rst_n === 1'b1)
      fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req, specified 1 (address 0x%02h)", waited, address));
    done = 1'b1;
  endtask

  task automatic enqueue(input bit write, input bit [5:0] address, input bit [31:0] data,
                         input int kind, input int tag, input int hold);
    int slot;
    if (queue_tail - queue_head >= QUEUE_DEPTH) begin
      fail("register request queue overflow");
      return;
    end
    slot = queue_tail % QUEUE_DEPTH;
    queue_write[slot] = write;
    queue_address[slot] = address;
    queue_data[slot] = data;
    queue_kind[slot] = kind;
    queue_tag[slot] = tag;
    queue_hold[slot] = hold;
    queue_time[slot] = $realtime;
    queue_tail++;
  endtask

  task automatic compare_summary(input int tag, input bit [31:0] drops, input bit [31:0] status,
                                 input bit [31:0] frame_drops);
    string label;
    label = tag == summary_count - 1 ? "end" : $sformatf("checkpoint %0d", tag);
    if (tag >= summary_count) begin
      fail($sformatf("checkpoint %0d has no summary record", tag));
    end else begin
      if (drops !== summary[tag][63:32])
        fail($sformatf("%s: DROPS %0d, expected %0d", label, drops, summary[tag][63:32]));
      if (status !== summary[tag][31:0])
        fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h", label, status, summary[tag][31:0]));
      if (frame_drops !== summary[tag][95:64])
        fail($sformatf("%s: FRAME_DROPS frame %0d count %0d, expected frame %0d count %0d", label,
                       frame_drops[31:24], frame_drops[23:0], summary[tag][95:88], summary[tag][87:64]));
    end
    $display("cycle %0d: %s DROPS %0d STATUS 0x%02h FRAME_DROPS frame %0d count %0d", cycle, label, drops, status,
             frame_drops[31:24], frame_drops[23:0]);
    checkpoints_done++;
  endtask

  task automatic compare_frame_read(input int tag, input bit [31:0] frame_drops);
    if (tag >= summary_count) begin
      fail($sformatf("FRAME_DROPS read %0d has no summary record", tag));
    end else if (frame_drops !== summary[tag][95:64]) begin
      fail($sformatf("read %0d: FRAME_DROPS frame %0d count %0d, expected frame %0d count %0d", tag,
                     frame_drops[31:24], frame_drops[23:0], summary[tag][95:88], summary[tag][87:64]));
    end
    $display("cycle %0d: read %0d FRAME_DROPS frame %0d count %0d", cycle, tag, frame_drops[31:24],
             frame_drops[23:0]);
    checkpoints_done++;
  endtask

  initial begin : requester
    int slot;
    bit [31:0] data;
    bit done;
    forever begin
      @(negedge reg_clk);
      if (queue_head != queue_tail && !port_reserved && reg_rst_n === 1'b1) begin
        queue_busy = 1'b1;
        slot = queue_head % QUEUE_DEPTH;
        register_access(queue_write[slot], queue_address[slot], queue_data[slot], queue_hold[slot], data, done);

        // A FRAME_DROPS read must start at the first falling reg_clk edge after its record's cycle,
        // because the case expects the clk cycle in which it is performed.
        if (queue_kind[slot] == 4 && raise_time - queue_time[slot] > 2.0 * REG_CLK_HALF_NS)
          fail($sformatf("read %0d of FRAME_DROPS raised %0.1f ns after its record, the port was busy",
                         queue_tag[slot], raise_time - queue_time[slot]));
        if (queue_kind[slot] == 1) begin
          checkpoint_drops[queue_tag[slot]] = data;
        end else if (queue_kind[slot] == 2) begin
          checkpoint_status[queue_tag[slot]] = data;
        end else if (queue_kind[slot] == 3) begin
          if (done) compare_summary(queue_tag[slot], checkpoint_drops[queue_tag[slot]],
                                    checkpoint_status[queue_tag[slot]], data);
          else checkpoints_done++;
        end else if (queue_kind[slot] == 4) begin
          if (done) compare_frame_read(queue_tag[slot], data);
          else checkpoints_done++;
        end
        queue_head++;
        queue_busy = 1'b0;
      end
    end
  end

  task automatic wait_queue_empty();
    while (queue_head != queue_tail || queue_busy) @(negedge reg_clk);
  endtask

  task automatic enqueue_checkpoint();
    enqueue(1'b0, ADDR_DROPS, 32'd0, 1, checkpoints_issued, 0);
    enqueue(1'b0, ADDR_STATUS, 32'd0, 2, checkpoints_issued, 0);
    enqueue(1'b0, ADDR_FRAME_DROPS, 32'd0, 3, checkpoints_issued, 0);
    checkpoints_issued++;
  endtask

  // track input frames for the timing figures
  task automatic spoil_frame(input int frame, input string reason);
    if (frame_ok[frame]) frame_reason[frame] = $sformatf("%s (cycle %0d)", reason, cycle);
    frame_ok[frame] = 1'b0;
  endtask

  // a frame cut short keeps its anchored lines, so only an open line spoils it
  task automatic close_frame();
    if (current_frame >= 0 && line_open) spoil_frame(current_frame, "last line open");
    line_open = 1'b0;
  endtask

  function automatic int output_lines_of(input int frame);
    if (frame_lines[frame] >= frame_height[frame]) return frame_height[frame];
    if (frame_lines[frame] >= 8) return frame_lines[frame] - 7;
    return 0;
  endfunction

  task automatic start_line();
    int frame;
    frame = current_frame;
    if (frame_lines[frame] > 0 &&
        cycle - line_start[line_count - 1] < PIXEL_SPACING * frame_width[frame])
      spoil_frame(frame, "line period below 3 W");
    if (line_count < LINE_DEPTH) begin
      line_start[line_count] = cycle;
      line_count++;
    end else begin
      spoil_frame(frame, "line store full");
    end
    frame_lines[frame]++;
    if (frame_lines[frame] > frame_height[frame]) spoil_frame(frame, "more lines than H");
    check_paced_lines(frame);
    line_open = 1'b1;
    line_column = 0;
    if (frame_lines[frame] % 120 == 0)
      $display("cycle %0d: input frame %0d line %0d", cycle, frame, frame_lines[frame]);
  endtask

  // Lines 0 to 6 of a frame can start the last lines of the last whole frame before it, and its line
  // 7 starts its own output line 0 after them. Spoil that frame when two of these starts come fewer
  // than 3 W cycles apart, because its line is then cut.
  task automatic check_paced_lines(input int frame);
    int index;
    int earlier;
    int height;
    int last;
    int d7;
    int current;
    int previous;
    index = frame_lines[frame] - 1;
    if (index > 7) return;
    earlier = frame - 1;
    while (earlier >= 0 && frame_epoch[earlier] == frame_epoch[frame] && frame_lines[earlier] < frame_height[earlier]) begin
      if (frame_lines[earlier] > index) return;
      earlier--;
    end
    if (earlier < 0 || frame_epoch[earlier] != frame_epoch[frame]) return;
    height = frame_height[earlier];
    last = frame_first_line[earlier] + height - 1;
    d7 = line_start[last] - line_start[last - 7];
    current = index == 7 ? cycle : last_line_anchor(earlier, height - 7 + index, d7);
    previous = index == 0 ? line_start[last] : last_line_anchor(earlier, height - 8 + index, d7);
    if (current - previous < PIXEL_SPACING * frame_width[earlier])
      spoil_frame(earlier, "the next frame's lines start its last lines fewer than 3 W apart");
  endtask

  // a reset spoils every frame whose output may still be running
  task automatic note_clk_reset();
    int last;
    int span;
    int output_end;
    clk_reset_count++;
    close_frame();
    for (int f = 0; f < frame_count; f++) begin
      last = frame_first_line[f] + frame_lines[f] - 1;
      span = frame_lines[f] >= frame_height[f] ? line_start[last] - line_start[last - 7] : 0;
      output_end = line_start[last] + span + LATENCY_OFFSET_LIMIT + PIXEL_SPACING * frame_width[f] + 16;
      if (cycle <= output_end) spoil_frame(f, "rst_n");
    end
    current_frame = -1;
    live_width = DEFAULT_WIDTH;
    live_lines = DEFAULT_LINES;
  endtask

  task automatic track_input_beat(input bit user, input bit last);
    if (user) begin
      close_frame();
      if (frame_count >= FRAME_DEPTH) begin
        fail("too many frames for the bench's store");
        return;
      end
      current_frame = frame_count;
      frame_count++;
      frame_sof[current_frame] = cycle;
      frame_first_line[current_frame] = line_count;
      frame_lines[current_frame] = 0;
      frame_width[current_frame] = live_width;
      frame_height[current_frame] = live_lines;
      frame_measured[current_frame] = 1'b0;
      frame_case[current_frame] = case_index;
      frame_epoch[current_frame] = clk_reset_count;
      frame_ok[current_frame] = 1'b1;
      if (rst_n !== 1'b1 || cycle - clk_reset_release_cycle < 4) spoil_frame(current_frame, "SOF in the reset window");
      if (cycle - geometry_write_cycle < 400) spoil_frame(current_frame, "SOF near a geometry write");
      if (cycle - previous_beat_cycle < 2) spoil_frame(current_frame, "SOF one cycle after a beat");
      $display("cycle %0d: input frame %0d starts (W %0d, H %0d)", cycle, current_frame, live_width, live_lines);
      start_line();
    end else if (current_frame >= 0) begin
      if (!line_open) begin
        if (cycle - previous_beat_cycle < 2) spoil_frame(current_frame, "line start one cycle after a beat");
        start_line();
      end else begin
        if (cycle - previous_beat_cycle != 2) spoil_frame(current_frame, "beat spacing other than 2");
        line_column++;
      end
    end
    if (current_frame >= 0) begin
      if (line_column > frame_width[current_frame] + 13) spoil_frame(current_frame, "line longer than W + 14");
      if (last) begin
        if (line_column != frame_width[current_frame] + 13) spoil_frame(current_frame, "TLAST not on column W + 13");
        line_open = 1'b0;
      end
    end
    previous_beat_cycle = cycle;
  endtask

  // end the resets of the case file
  always @(negedge clk) begin
    if (record_clk_reset && cycle >= clk_reset_until) begin
      rst_n = 1'b1;
      record_clk_reset = 1'b0;
      clk_reset_release_cycle = cycle;
      note_reset_end();
    end
    if (record_reg_reset && cycle >= reg_reset_until) begin
      reg_rst_n = 1'b1;
      record_reg_reset = 1'b0;
      note_reset_end();
    end
  end

  // drive records from `first` on, the first one its gap after cycle `base`
  task automatic drive_records(input int first, input int base);
    int index;
    int due;
    int kind;
    bit finished;
    bit beat;
    bit beat_user;
    bit beat_last;
    bit [63:0] beat_data;
    logic [95:0] record;
    index = first;
    due = base + stim_gap(stim[index]);
    finished = 1'b0;
    while (!finished) begin
      @(negedge clk);
      beat = 1'b0;
      beat_user = 1'b0;
      beat_last = 1'b0;
      beat_data = '0;
      if (due < cycle) begin
        fail($sformatf("stimulus record %0d is due in cycle %0d, which has passed", index, due));
        due = cycle;
      end
      while (!finished && due == cycle) begin
        record = stim[index];
        kind = stim_type(record);
        case (kind)
          0: begin
            if (beat) fail($sformatf("stimulus record %0d is a second beat in one cycle", index));
            beat = 1'b1;
            beat_user = record[93];
            beat_last = record[92];
            beat_data = record[63:0];
          end
          1: begin
            enqueue(1'b1, record[69:64], record[31:0], 0, -1, 0);
            if (record[69:64] == ADDR_WIDTH) begin
              live_width = clamp_width(record[31:0]);
              geometry_write_cycle = cycle;
            end
            if (record[69:64] == ADDR_LINES) begin
              live_lines = clamp_lines(record[31:0]);
              geometry_write_cycle = cycle;
            end
          end
          2: begin
            if (record[0]) begin
              finished = 1'b1;
            end else if (record[1]) begin
              enqueue(1'b0, ADDR_FRAME_DROPS, 32'd0, 4, checkpoints_issued, int'(record[31:16]));
              checkpoints_issued++;
            end else begin
              enqueue_checkpoint();
            end
          end
          default: begin
            if (!record[0]) begin
              rst_n = 1'b0;
              record_clk_reset = 1'b1;
              clk_reset_until = cycle + int'(record[31:16]);
              note_clk_reset();
              $display("cycle %0d: rst_n asserted for %0d cycles", cycle, record[31:16]);
            end else begin
              reg_rst_n = 1'b0;
              record_reg_reset = 1'b1;
              reg_reset_until = cycle + int'(record[31:16]);
              $display("cycle %0d: reg_rst_n asserted for %0d cycles", cycle, record[31:16]);
            end
          end
        endcase
        index++;
        if (!finished) begin
          if (index >= STIM_DEPTH || stim_missing(stim[index])) begin
            fail("stimulus ends without an end record");
            finished = 1'b1;
          end else begin
            due += stim_gap(stim[index]);
          end
        end
      end

      // drive the beat or an idle cycle
      if (beat) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_data;
        s_axis_tuser = beat_user;
        s_axis_tlast = beat_last;
        track_input_beat(beat_user, beat_last);
      end else begin
        s_axis_tvalid = 1'b0;
        if (idle_garbage) begin
          s_axis_tdata = {$urandom, $urandom};
          s_axis_tuser = 1'($urandom);
          s_axis_tlast = 1'($urandom);
        end
      end
    end
    close_frame();
  endtask

  // measure latency and cadence from the bench's own line starts
  function automatic int match_frame(input int first_cycle);
    int best;
    int anchor;
    best = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_lines[f] >= 8) begin
        anchor = line_start[frame_first_line[f] + 7];
        if (anchor <= first_cycle && (best < 0 || anchor > line_start[frame_first_line[best] + 7])) best = f;
      end
    end
    return best;
  endfunction

  // A last line y of a frame starts no later than the first line of index y + 7 - H that starts
  // after the frame's line H - 1, in a later frame since the same rst_n.
  function automatic int last_line_anchor(input int frame, input int y, input int d7);
    int height;
    int index;
    int replayed;
    int next_line;
    height = frame_height[frame];
    index = y + 7 - height;
    replayed = line_start[frame_first_line[frame] + y] + d7;
    for (int f = frame + 1; f < frame_count; f++) begin
      if (frame_epoch[f] != frame_epoch[frame]) break;
      if (frame_lines[f] > index) begin
        next_line = line_start[frame_first_line[f] + index];
        return next_line < replayed ? next_line : replayed;
      end
    end
    return replayed;
  endfunction

  // cases whose run must measure latency and cadence on at least one of their frames
  function automatic bit timing_required(input string name);
    return name == "workload" || name == "shapes" || name == "lines_1080p60" || name == "frame_end";
  endfunction

  function automatic bit case_measured(input int index);
    for (int f = 0; f < frame_count; f++) if (frame_case[f] == index && frame_measured[f]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic measure_timing();
    int begin_index;
    int end_index;
    int frame;
    int width;
    int height;
    int line_base;
    int d7;
    int beat;
    int anchor;
    int latency;
    int spacing;
    int measured;
    int common_latency;
    int worst_latency;
    bit have_latency;
    bit good;
    longint spacing_sum;
    longint spacing_count;
    measured = 0;
    have_latency = 1'b0;
    common_latency = 0;
    worst_latency = 0;
    spacing_sum = 0;
    spacing_count = 0;
    begin_index = 0;
    while (begin_index < out_count) begin
      if (!out_user[begin_index]) begin
        begin_index++;
        continue;
      end
      end_index = begin_index + 1;
      while (end_index < out_count && !out_user[end_index]) end_index++;
      frame = match_frame(out_cycle[begin_index]);
      if (frame >= 0 && frame_ok[frame] && !frame_measured[frame]) begin
        frame_measured[frame] = 1'b1;
        width = frame_width[frame];
        height = output_lines_of(frame);
        line_base = frame_first_line[frame];
        d7 = 0;
        if (frame_lines[frame] >= frame_height[frame])
          d7 = line_start[line_base + height - 1] - line_start[line_base + height - 8];
        beat = begin_index;
        good = 1'b1;
        for (int y = 0; y < height && good; y++) begin
          if (beat + width > end_index) begin
            fail($sformatf("output of input frame %0d stops in line %0d", frame, y));
            good = 1'b0;
            break;
          end
          for (int x = 0; x < width && good; x++) begin
            if (out_user[beat + x] != (y == 0 && x == 0) || out_last[beat + x] != (x == width - 1)) begin
              fail($sformatf("output of input frame %0d, line %0d x %0d: tuser %b tlast %b", frame, y, x,
                             out_user[beat + x], out_last[beat + x]));
              good = 1'b0;
            end
            if (x > 0) begin
              spacing = out_cycle[beat + x] - out_cycle[beat + x - 1];
              spacing_sum += longint'(spacing);
              spacing_count++;
              if (spacing != PIXEL_SPACING) begin
                fail($sformatf("output of input frame %0d, line %0d: pixel %0d comes %0d cycles after pixel %0d",
                               frame, y, x, spacing, x - 1));
                good = 1'b0;
              end
            end
          end
          if (y + 7 <= frame_lines[frame] - 1) anchor = line_start[line_base + y + 7];
          else anchor = last_line_anchor(frame, y, d7);
          latency = out_cycle[beat] - anchor;
          if (!have_latency) begin
            common_latency = latency;
            have_latency = 1'b1;
          end else if (latency != common_latency) begin
            fail($sformatf("output of input frame %0d, line %0d: latency offset %0d, earlier lines %0d",
                           frame, y, latency, common_latency));
          end
          if (latency > worst_latency) worst_latency = latency;
          if (latency < 0 || latency > LATENCY_OFFSET_LIMIT)
            fail($sformatf("output of input frame %0d, line %0d: latency offset %0d is outside 0 to %0d",
                           frame, y, latency, LATENCY_OFFSET_LIMIT));
          beat += width;
        end
        if (good && beat != end_index)
          fail($sformatf("output of input frame %0d has %0d beats after its last line", frame, end_index - beat));
        measured++;
      end
      begin_index = end_index;
    end
    for (int f = 0; f < frame_count; f++) begin
      if (frame_ok[f] && !frame_measured[f] && output_lines_of(f) > 0)
        fail($sformatf("input frame %0d (SOF in cycle %0d) found no output frame", f, frame_sof[f]));
    end
    $display("timing measured on %0d of %0d input frames", measured, frame_count);
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_ok[f]) $display("input frame %0d not measured: %s", f, frame_reason[f]);
    end
    if (measured > 0) begin
      $display("FIGURE cycles_per_pixel %0.3f", spacing_count > 0 ? real'(spacing_sum) / real'(spacing_count) : 0.0);
      $display("FIGURE latency_offset_cycles %0d", worst_latency);
    end
    for (int k = 0; k < case_names.size(); k++) begin
      if (timing_required(case_names[k]) && !case_measured(k)) begin
        if (case_names.size() == 1) fail("no conforming frame to measure latency and cadence on");
        else fail($sformatf("case %s: no conforming frame to measure latency and cadence on", case_names[k]));
      end
    end
  endtask

  // register helpers for the procedural checks
  task automatic write_register(input bit [5:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    register_access(1'b1, address, data, 0, unused, done);
  endtask

  task automatic check_register(input bit [5:0] address, input bit [31:0] expected, input string label);
    bit [31:0] value;
    bit done;
    register_access(1'b0, address, 32'd0, 0, value, done);
    if (done && value !== expected)
      fail($sformatf("%s: address 0x%02h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  task automatic read_register(input bit [5:0] address, output bit [31:0] value);
    bit done;
    register_access(1'b0, address, 32'd0, 0, value, done);
  endtask

  task automatic pulse_clk_reset(input int cycles);
    @(negedge clk);
    hold_clk_reset(cycles);
  endtask

  task automatic hold_clk_reset(input int cycles);
    rst_n = 1'b0;
    note_clk_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    clk_reset_release_cycle = cycle;
    note_reset_end();
  endtask

  task automatic wait_ack(input bit level, output bit seen);
    int waited;
    waited = 0;
    while (reg_ack !== level && waited <= ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    seen = reg_ack === level;
  endtask

  task automatic expect_no_ack(input int reg_cycles, input string label);
    int rises;
    rises = ack_rise_count;
    repeat (reg_cycles) @(negedge reg_clk);
    if (ack_rise_count != rises || reg_ack !== 1'b0) fail($sformatf("%s: a spurious acknowledge", label));
  endtask

  task automatic set_geometry(input bit [31:0] lines, input bit [31:0] width, input bit [31:0] edges,
                              input bit [31:0] gain);
    write_register(ADDR_LINES, lines);
    write_register(ADDR_WIDTH, width);
    write_register(ADDR_EDGES, edges);
    write_register(ADDR_DEPTH_GAIN, gain);
  endtask

  task automatic check_geometry(input bit [31:0] lines, input bit [31:0] width, input bit [31:0] edges,
                                input bit [31:0] gain, input string label);
    check_register(ADDR_LINES, lines, label);
    check_register(ADDR_WIDTH, width, label);
    check_register(ADDR_EDGES, edges, label);
    check_register(ADDR_DEPTH_GAIN, gain, label);
  endtask

  // rst_n alone, request raised and not yet acknowledged
  // An access acknowledged within the first two reg_clk edges after rst_n fell was performed before
  // the reset, so it returns the value from before it and its write is undone. Any other request
  // is withdrawn and performed once after the reset, on the reset values.
  task automatic clk_reset_while_requested(input bit write);
    int rises;
    int fall_edge;
    bit seen;
    bit early;
    bit [11:0] value;
    bit [31:0] early_data;
    string label;
    string kind;
    kind = write ? "write" : "read";
    for (int step = 0; step < 60; step++) begin
      value = 12'h100 + 12'(step * 17);
      label = $sformatf("rst_n with a %s in flight, %0.2f ns after reg_req", kind, 0.45 + 2.7 * step);
      if (!write) begin
        write_register(ADDR_LINES, 32'(value));
        repeat (ack_edges_max) @(negedge reg_clk);
      end
      @(negedge reg_clk);
      rises = ack_rise_count;
      reg_write = write;
      reg_addr = ADDR_LINES;
      reg_wdata = write ? 32'(value) : $urandom;
      reg_req = 1'b1;
      #(0.45 + 2.7 * step);
      if (ack_rise_count != rises) begin
        $display("%s: acknowledged before the reset, sweep ends", label);
        wait_ack(1'b1, seen);
        port_idle();
        wait_ack(1'b0, seen);
        break;
      end
      rst_n = 1'b0;
      note_clk_reset();
      fall_edge = reg_edge_at($realtime);
      repeat (6) @(negedge clk);

      // check an acknowledge that came during the reset
      early = ack_rise_count != rises;
      early_data = reg_rdata;
      if (early) begin
        $display("%s: acknowledged at reg_clk edge %0d after rst_n fell", label, last_rise_edge - fall_edge);
        if (last_rise_edge - fall_edge < 1 || last_rise_edge - fall_edge > EARLY_ACK_EDGES)
          fail($sformatf("%s: acknowledged during the reset at reg_clk edge %0d after rst_n fell, allowed 1 to %0d",
                         label, last_rise_edge - fall_edge, EARLY_ACK_EDGES));
        if (early_data !== (write ? 32'd0 : 32'(value)))
          fail($sformatf("%s: acknowledged during the reset with reg_rdata 0x%08h, expected 0x%08h", label,
                         early_data, write ? 32'd0 : 32'(value)));
      end
      rst_n = 1'b1;
      clk_reset_release_cycle = cycle;
      note_reset_end();

      // the request is still high, so it must complete once
      wait_ack(1'b1, seen);
      if (!seen) begin
        fail($sformatf("%s: the request hangs after the reset", label));
        port_idle();
        wait_ack(1'b0, seen);
        continue;
      end
      if (!early && (last_rise_edge < reg_edge_at(reset_end_time) + reset_ack_earliest() ||
                     last_rise_edge > reg_edge_at(reset_end_time) + reset_ack_latest()))
        fail($sformatf("%s: acknowledged %0d reg_clk edges after rst_n rose, specified %0d to %0d", label,
                       last_rise_edge - reg_edge_at(reset_end_time), reset_ack_earliest(), reset_ack_latest()));
      if (!early && reg_rdata !== (write ? 32'd0 : DEFAULT_LINES))
        fail($sformatf("%s: reg_rdata 0x%08h after the reset, expected 0x%08h", label, reg_rdata,
                       write ? 32'd0 : DEFAULT_LINES));
      repeat (3) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1) fail($sformatf("%s: reg_ack fell while reg_req is high", label));
      end
      if (early && reg_rdata !== early_data)
        fail($sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h after the reset", label, early_data, reg_rdata));
      if (ack_rise_count - rises != 1)
        fail($sformatf("%s: %0d acknowledges for one request", label, ack_rise_count - rises));
      port_idle();
      wait_ack(1'b0, seen);
      if (!seen) fail($sformatf("%s: reg_ack stays high", label));
      expect_no_ack(8, label);
      check_register(ADDR_LINES, write && !early ? 32'(value) : DEFAULT_LINES, label);
      check_register(ADDR_WIDTH, DEFAULT_WIDTH, label);
    end
  endtask

  // rst_n alone, acknowledged with reg_req still high
  task automatic clk_reset_while_acknowledged();
    string label;
    bit seen;
    int rises;
    label = "rst_n after the acknowledge, reg_req high";
    write_register(ADDR_WIDTH, 32'd300);
    @(negedge reg_clk);
    rises = ack_rise_count;
    reg_write = 1'b1;
    reg_addr = ADDR_LINES;
    reg_wdata = 32'h3A5;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) fail({label, ": no acknowledge"});
    #0.45;
    rst_n = 1'b0;
    note_clk_reset();
    repeat (6) begin
      @(negedge clk);
      if (reg_ack !== 1'b1) fail({label, ": reg_ack fell during the clk reset while reg_req is high"});
    end
    rst_n = 1'b1;
    clk_reset_release_cycle = cycle;
    note_reset_end();
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1) fail({label, ": reg_ack fell after the clk reset while reg_req is high"});
    end
    if (ack_rise_count - rises != 1) fail({label, ": more than one acknowledge"});
    port_idle();

    // start the next access once the handshake has ended
    wait_ack(1'b0, seen);
    if (!seen) fail({label, ": reg_ack stays high after reg_req fell"});
    check_register(ADDR_LINES, DEFAULT_LINES, label);
    check_register(ADDR_WIDTH, DEFAULT_WIDTH, label);
  endtask

  // rst_n alone, reg_req lowered with reg_ack still high
  task automatic clk_reset_while_lowered();
    string label;
    bit seen;
    label = "rst_n after reg_req fell, reg_ack high";
    write_register(ADDR_WIDTH, 32'd301);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_LINES;
    reg_wdata = 32'h2C3;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) fail({label, ": no acknowledge"});
    port_idle();
    #0.45;
    if (reg_ack !== 1'b1) $display("%s: reg_ack already low at the reset", label);
    rst_n = 1'b0;
    note_clk_reset();
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail({label, ": reg_ack did not fall at the first edge after reg_req fell"});
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    clk_reset_release_cycle = cycle;
    note_reset_end();

    // access the port in the first reg_clk cycle after the reset
    check_register(ADDR_ID, ID_VALUE, label);
    check_register(ADDR_LINES, DEFAULT_LINES, label);
    check_register(ADDR_WIDTH, DEFAULT_WIDTH, label);
  endtask

  // rst_n alone, port idle
  task automatic clk_reset_while_idle();
    string label;
    label = "rst_n with the port idle";
    set_geometry(32'd77, 32'd99, 32'd3, 32'd11);
    @(negedge clk);
    rst_n = 1'b0;
    note_clk_reset();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    clk_reset_release_cycle = cycle;
    note_reset_end();
    check_register(ADDR_LINES, DEFAULT_LINES, label);
    check_geometry(DEFAULT_LINES, DEFAULT_WIDTH, 0, DEFAULT_DEPTH_GAIN, label);
    check_register(ADDR_DROPS, 0, label);
    check_register(ADDR_STATUS, 0, label);
    check_register(ADDR_FRAME_DROPS, 0, label);
  endtask

  task automatic release_reg_reset();
    @(negedge reg_clk);
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    note_reset_end();
  endtask

  // reg_rst_n alone, request raised and not yet acknowledged
  task automatic reg_reset_while_requested();
    int rises;
    int done_count;
    int lost_count;
    bit seen;
    bit [31:0] value;
    bit [10:0] old_lines;
    bit [10:0] new_lines;
    string label;
    done_count = 0;
    lost_count = 0;
    set_geometry(32'd555, 32'd222, 32'd1, 32'd99);
    old_lines = 11'd555;
    for (int step = 0; step < 60; step++) begin
      new_lines = step % 2 == 0 ? 11'h2AA : 11'h555;
      if (new_lines == old_lines) new_lines = ~old_lines;
      label = $sformatf("reg_rst_n with a write in flight, %0.2f ns after reg_req", 0.45 + 3.1 * step);
      @(negedge reg_clk);
      rises = ack_rise_count;
      reg_write = 1'b1;
      reg_addr = ADDR_LINES;
      reg_wdata = {21'h1FFFFF, new_lines};
      reg_req = 1'b1;
      #(0.45 + 3.1 * step);
      if (ack_rise_count != rises) begin
        $display("%s: acknowledged before the reset, sweep ends", label);
        wait_ack(1'b1, seen);
        port_idle();
        wait_ack(1'b0, seen);
        old_lines = new_lines;
        break;
      end
      // keep reg_req high through every third reset, so that it is taken again afterwards
      reg_rst_n = 1'b0;
      if (step % 3 == 2) begin
        release_reg_reset();
        rises = ack_rise_count;
        wait_ack(1'b1, seen);
        check_reset_window(label);
        if (ack_rise_count - rises != 1) fail($sformatf("%s: held request acknowledged %0d times", label,
                                                        ack_rise_count - rises));
        port_idle();
        wait_ack(1'b0, seen);
        check_register(ADDR_LINES, 32'(new_lines), label);
        old_lines = new_lines;
        continue;
      end
      port_idle();
      release_reg_reset();

      // access the port in the first reg_clk cycle after the reset
      read_register(ADDR_LINES, value);
      if (value == 32'(new_lines)) begin
        done_count++;
        old_lines = new_lines;
      end else if (value == 32'(old_lines)) begin
        lost_count++;
      end else begin
        fail($sformatf("%s: LINES reads 0x%03h, neither the old 0x%03h nor the new 0x%03h", label, value,
                       old_lines, new_lines));
        old_lines = value[10:0];
      end
      check_register(ADDR_WIDTH, 32'd222, label);
      check_register(ADDR_EDGES, 32'd1, label);
      check_register(ADDR_DEPTH_GAIN, 32'd99, label);
    end
    $display("reg_rst_n sweep: %0d writes done, %0d not done", done_count, lost_count);
    write_register(ADDR_LINES, 32'd555);
  endtask

  task automatic check_reset_window(input string label);
    if (reg_ack !== 1'b1) begin
      fail({label, ": the request held through the reset hangs"});
    end else if (last_rise_edge < reg_edge_at(reset_end_time) + reset_ack_earliest() ||
                 last_rise_edge > reg_edge_at(reset_end_time) + reset_ack_latest()) begin
      fail($sformatf("%s: acknowledged %0d reg_clk edges after the reset rose, specified %0d to %0d", label,
                     last_rise_edge - reg_edge_at(reset_end_time), reset_ack_earliest(), reset_ack_latest()));
    end
  endtask

  // reg_rst_n alone, acknowledged with reg_req still high
  task automatic reg_reset_while_acknowledged();
    string label;
    bit seen;
    label = "reg_rst_n after the acknowledge, reg_req high";
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_LINES;
    reg_wdata = 32'h1E1;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) fail({label, ": no acknowledge"});
    #0.45;
    reg_rst_n = 1'b0;
    port_idle();
    #0.5;
    if (reg_ack !== 1'b0) fail({label, ": reg_ack stays high under reg_rst_n"});
    release_reg_reset();
    check_register(ADDR_LINES, 32'h1E1, label);
    check_register(ADDR_WIDTH, 32'd222, label);

    // hold reg_req through the reset, so that it is taken as a new request
    label = "reg_rst_n after the acknowledge, reg_req held";
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_LINES;
    reg_wdata = 32'h1E2;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) fail({label, ": no acknowledge"});
    #0.45;
    reg_rst_n = 1'b0;
    #0.5;
    if (reg_ack !== 1'b0) fail({label, ": reg_ack stays high under reg_rst_n"});
    release_reg_reset();
    wait_ack(1'b1, seen);
    check_reset_window(label);
    port_idle();
    wait_ack(1'b0, seen);
    check_register(ADDR_LINES, 32'h1E2, label);
  endtask

  // reg_rst_n alone, reg_req lowered with reg_ack still high
  task automatic reg_reset_while_lowered();
    string label;
    bit seen;
    label = "reg_rst_n after reg_req fell, reg_ack high";
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_LINES;
    reg_wdata = 32'h0F0;
    reg_req = 1'b1;
    wait_ack(1'b1, seen);
    if (!seen) fail({label, ": no acknowledge"});
    port_idle();
    #0.45;
    reg_rst_n = 1'b0;
    #0.5;
    if (reg_ack !== 1'b0) fail({label, ": reg_ack stays high under reg_rst_n"});
    release_reg_reset();
    check_register(ADDR_ID, ID_VALUE, label);
    check_register(ADDR_LINES, 32'h0F0, label);
  endtask

  // reg_rst_n alone, port idle
  task automatic reg_reset_while_idle();
    string label;
    bit [31:0] frame_drops;
    label = "reg_rst_n with the port idle";
    set_geometry(32'd1234, 32'd345, 32'd2, 32'd200);
    read_register(ADDR_FRAME_DROPS, frame_drops);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    release_reg_reset();
    check_register(ADDR_LINES, 32'd1234, label);
    check_geometry(32'd1234, 32'd345, 32'd2, 32'd200, label);
    check_register(ADDR_FRAME_DROPS, frame_drops, label);
  endtask

  // rst_n in test mode, where the reset synchronizers pass the port straight through
  task automatic test_mode_reset();
    test_mode = 1'b1;
    write_register(ADDR_DEPTH_GAIN, 32'd77);
    check_register(ADDR_DEPTH_GAIN, 32'd77, "DEPTH_GAIN before the test-mode reset");
    @(negedge clk);
    #1 rst_n = 1'b0;
    #2 rst_n = 1'b1;
    check_register(ADDR_DEPTH_GAIN, DEFAULT_DEPTH_GAIN, "DEPTH_GAIN after a test-mode reset");
    test_mode = 1'b0;
  endtask

  // an rst_n pulse, then a frame of zero pixels whose TUSER beat comes `offset` cycles after rst_n rose
  task automatic probe_input_window(input int offset, input int expected_beats);
    int index;
    int first;
    int wait_until;
    first = stim_count;
    index = first;
    append_record(index, 2'd3, 1'b0, 1'b0, 1, 6'd0, 64'd10 << 16);
    append_frame(index, 10 + offset, 8, DEFAULT_WIDTH + 14,
                 PIXEL_SPACING * DEFAULT_WIDTH - 2 * (DEFAULT_WIDTH + 13));
    append_record(index, 2'd2, 1'b0, 1'b0, 1, 6'd0, 64'd1);
    stim[index] = '1;
    free_outputs = 1'b1;
    free_beats = 0;
    drive_records(first, cycle + 1);
    wait_until = cycle + 2500;
    while (cycle < wait_until) @(negedge clk);
    free_outputs = 1'b0;
    if (free_beats != expected_beats)
      fail($sformatf("TUSER %0d cycles after rst_n rose: %0d output beats, expected %0d", offset, free_beats,
                     expected_beats));
  endtask

  task automatic check_resets();
    $display("cycle %0d: TUSER at the end of the input's reset window", cycle);
    probe_input_window(3, 0);
    probe_input_window(4, DEFAULT_WIDTH);
    port_reserved = 1'b1;
    wait_queue_empty();
    $display("cycle %0d: reset checks, rst_n alone", cycle);
    clk_reset_while_requested(1'b1);
    clk_reset_while_requested(1'b0);
    clk_reset_while_acknowledged();
    clk_reset_while_lowered();
    clk_reset_while_idle();
    $display("cycle %0d: reset checks, reg_rst_n alone", cycle);
    reg_reset_while_requested();
    reg_reset_while_acknowledged();
    reg_reset_while_lowered();
    reg_reset_while_idle();
    $display("cycle %0d: reset checks, rst_n in test mode", cycle);
    test_mode_reset();
    port_reserved = 1'b0;
  endtask

  // status bits from a short stream of zero pixels
  task automatic append_record(inout int index, input bit [1:0] kind, input bit user, input bit last,
                               input int gap, input bit [5:0] address, input bit [63:0] data);
    stim[index] = {kind, user, last, 16'(gap), 6'd0, address, data};
    index++;
  endtask

  task automatic append_frame(inout int index, input int first_gap, input int lines, input int columns,
                              input int line_gap);
    int gap;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < columns; x++) begin
        gap = 2;
        if (x == 0) gap = y == 0 ? first_gap : line_gap;
        append_record(index, 2'd0, y == 0 && x == 0, x == columns - 1, gap, 6'd0, 64'd0);
      end
    end
  endtask

  task automatic drive_status_stream();
    int index;
    int first;
    int wait_until;
    first = stim_count;
    index = first;

    // program 16 by 8, send a conforming frame, then a long one
    append_record(index, 2'd1, 1'b0, 1'b0, 1, ADDR_WIDTH, 64'd16);
    append_record(index, 2'd1, 1'b0, 1'b0, 1, ADDR_LINES, 64'd8);
    append_frame(index, 600, 8, 30, 2);
    append_frame(index, 2, 9, 30, 2);

    // send SOF, a beat one cycle later, an early TLAST, a short line and SOF inside a line
    append_record(index, 2'd0, 1'b1, 1'b0, 1200, 6'd0, 64'd0);
    append_record(index, 2'd0, 1'b0, 1'b0, 1, 6'd0, 64'd0);
    append_record(index, 2'd0, 1'b0, 1'b1, 2, 6'd0, 64'd0);
    append_record(index, 2'd0, 1'b0, 1'b0, 2, 6'd0, 64'd0);
    append_record(index, 2'd0, 1'b1, 1'b0, 2, 6'd0, 64'd0);
    append_record(index, 2'd2, 1'b0, 1'b0, 1, 6'd0, 64'd1);
    stim[index] = '1;

    free_outputs = 1'b1;
    free_beats = 0;
    drive_records(first, cycle + 1);
    wait_until = cycle + 1500;
    while (cycle < wait_until) @(negedge clk);
    free_outputs = 1'b0;
    if (free_beats != 256) fail($sformatf("status stream: %0d output beats, expected 256 (16 lines of 16)", free_beats));
  endtask

  task automatic check_registers();
    bit [31:0] value;
    bit [31:0] status;
    port_reserved = 1'b1;
    wait_queue_empty();

    // clear what the case left
    $display("cycle %0d: register checks", cycle);
    read_register(ADDR_DROPS, value);
    $display("DROPS left by the case: %0d", value);
    write_register(ADDR_DROPS, 32'hFFFF_FFFF);
    check_register(ADDR_DROPS, 0, "DROPS after a write");
    read_register(ADDR_STATUS, status);
    write_register(ADDR_STATUS, 32'd0);
    check_register(ADDR_STATUS, status, "STATUS after writing 0");
    for (int k = 0; k < 5; k++) begin
      if (status[k]) begin
        write_register(ADDR_STATUS, 32'd1 << k);
        status[k] = 1'b0;
        check_register(ADDR_STATUS, status, $sformatf("STATUS after clearing bit %0d", k));
      end
    end

    // check the reset value of every address
    pulse_clk_reset(8);
    for (int address = 0; address < 64; address++) begin
      case (address)
        0: value = ID_VALUE;
        1: value = DEFAULT_WIDTH;
        2: value = DEFAULT_LINES;
        4: value = DEFAULT_DEPTH_GAIN;
        default: value = 0;
      endcase
      check_register(6'(address), value, "reset value");
    end

    // check the read-only identifier
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_ID, 32'd0);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");

    // check the width clamps
    write_register(ADDR_WIDTH, 32'd0);
    check_register(ADDR_WIDTH, 32'd16, "WIDTH 0");
    write_register(ADDR_WIDTH, 32'd15);
    check_register(ADDR_WIDTH, 32'd16, "WIDTH 15");
    write_register(ADDR_WIDTH, 32'd16);
    check_register(ADDR_WIDTH, 32'd16, "WIDTH 16");
    write_register(ADDR_WIDTH, 32'd17);
    check_register(ADDR_WIDTH, 32'd17, "WIDTH 17");
    write_register(ADDR_WIDTH, 32'd479);
    check_register(ADDR_WIDTH, 32'd479, "WIDTH 479");
    write_register(ADDR_WIDTH, 32'd481);
    check_register(ADDR_WIDTH, 32'd480, "WIDTH 481");
    write_register(ADDR_WIDTH, 32'd511);
    check_register(ADDR_WIDTH, 32'd480, "WIDTH 511");
    write_register(ADDR_WIDTH, 32'hFFFF_FE64);
    check_register(ADDR_WIDTH, 32'd100, "WIDTH with high bits");
    write_register(ADDR_WIDTH, 32'h0000_0205);
    check_register(ADDR_WIDTH, 32'd16, "WIDTH 0x205");
    write_register(ADDR_WIDTH, 32'd480);
    check_register(ADDR_WIDTH, 32'd480, "WIDTH 480");

    // check the line clamps
    write_register(ADDR_LINES, 32'd0);
    check_register(ADDR_LINES, 32'd8, "LINES 0");
    write_register(ADDR_LINES, 32'd7);
    check_register(ADDR_LINES, 32'd8, "LINES 7");
    write_register(ADDR_LINES, 32'd8);
    check_register(ADDR_LINES, 32'd8, "LINES 8");
    write_register(ADDR_LINES, 32'd9);
    check_register(ADDR_LINES, 32'd9, "LINES 9");
    write_register(ADDR_LINES, 32'd2047);
    check_register(ADDR_LINES, 32'd2047, "LINES 2047");
    write_register(ADDR_LINES, 32'h0000_0805);
    check_register(ADDR_LINES, 32'd8, "LINES 0x805");
    write_register(ADDR_LINES, 32'hFFFF_FFFF);
    check_register(ADDR_LINES, 32'd2047, "LINES all ones");
    write_register(ADDR_LINES, 32'd1080);
    check_register(ADDR_LINES, 32'd1080, "LINES 1080");

    // check edges and depth gain
    write_register(ADDR_EDGES, 32'hFFFF_FFFF);
    check_register(ADDR_EDGES, 32'd3, "EDGES all ones");
    write_register(ADDR_EDGES, 32'd1);
    check_register(ADDR_EDGES, 32'd1, "EDGES 1");
    write_register(ADDR_EDGES, 32'd2);
    check_register(ADDR_EDGES, 32'd2, "EDGES 2");
    write_register(ADDR_DEPTH_GAIN, 32'hFFFF_FFFF);
    check_register(ADDR_DEPTH_GAIN, 32'd255, "DEPTH_GAIN all ones");
    write_register(ADDR_DEPTH_GAIN, 32'h0000_1234);
    check_register(ADDR_DEPTH_GAIN, 32'h34, "DEPTH_GAIN 0x1234");
    write_register(ADDR_DEPTH_GAIN, 32'd0);
    check_register(ADDR_DEPTH_GAIN, 32'd0, "DEPTH_GAIN 0");

    // check that the counters ignore writes that clear nothing
    write_register(ADDR_DROPS, 32'd5);
    check_register(ADDR_DROPS, 32'd0, "DROPS after writing 5");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 32'd0, "STATUS after writing ones");

    // check that unused addresses ignore writes and alias nothing
    for (int address = 7; address < 64; address++) write_register(6'(address), 32'hFFFF_FFFF);
    for (int address = 7; address < 64; address++) check_register(6'(address), 32'd0, "unused address");
    check_register(ADDR_ID, ID_VALUE, "ID after unused writes");
    check_geometry(32'd1080, 32'd480, 32'd2, 32'd0, "after unused writes");
    check_register(ADDR_DROPS, 32'd0, "DROPS after unused writes");
    check_register(ADDR_STATUS, 32'd0, "STATUS after unused writes");
    write_register(ADDR_DEPTH_GAIN, DEFAULT_DEPTH_GAIN);
    write_register(ADDR_EDGES, 32'd0);
    port_reserved = 1'b0;

    // set every status bit from the pixel port
    $display("cycle %0d: status stream", cycle);
    drive_status_stream();
    port_reserved = 1'b1;
    wait_queue_empty();
    check_register(ADDR_DROPS, 32'd0, "DROPS after the zero stream");
    check_register(ADDR_STATUS, 32'h1F, "STATUS after the status stream");
    write_register(ADDR_STATUS, 32'hFFFF_FFE0);
    check_register(ADDR_STATUS, 32'h1F, "STATUS after writing unused bits");
    status = 32'h1F;
    for (int k = 4; k >= 0; k--) begin
      write_register(ADDR_STATUS, 32'd1 << k);
      status[k] = 1'b0;
      check_register(ADDR_STATUS, status, $sformatf("STATUS after clearing bit %0d", k));
    end
    port_reserved = 1'b0;
  endtask

  // split +test=A,B into the cases to run one after the other
  function automatic void split_names(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        case_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // A later case starts from an rst_n pulse that ends 40 cycles before its cycle 0, as the first one does.
  task automatic start_next_case();
    int waited;
    wait_queue_empty();
    $display("cycle %0d: rst_n before case %s", cycle, test_name);

    // Start the case at the reg_clk phase of the first case, so that its register accesses are
    // performed in the clk cycles for which the case was generated.
    @(negedge clk);
    waited = 0;
    while (!on_case_phase(cycle + CASE_RESET_CYCLES - RESET_RELEASE_CYCLE) && waited < PHASE_SEARCH_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited == PHASE_SEARCH_CYCLES)
      fail($sformatf("no clk cycle within %0d meets the reg_clk phase of the first case", PHASE_SEARCH_CYCLES));
    hold_clk_reset(CASE_RESET_CYCLES);
    case_base = cycle - RESET_RELEASE_CYCLE;
    expect_index = 0;
    expect_frame = -1;
    expect_line = 0;
    expect_x = 0;
    checkpoints_issued = 0;
    checkpoints_done = 0;
  endtask

  // A case whose cycle 0 lies a whole number of reg_clk periods after the first case's sees the
  // same reg_clk phase in every cycle.
  function automatic bit on_case_phase(input int base);
    real periods;
    periods = real'(base) * period_ns / (2.0 * REG_CLK_HALF_NS);
    periods = periods - $floor(periods + 0.5);
    return periods < 0.00001 && periods > -0.00001;
  endfunction

  // run one case file and the procedural checks that go with it
  task automatic run_case();
    int last_expected;
    drive_records(0, case_base);
    $display("cycle %0d: stimulus done, %0d input frames, %0d lines", cycle, frame_count, line_count);
    last_expected = expect_count > 0 ? int'(expect_record[expect_count - 1][159:128]) : case_base;
    while (cycle < last_expected + SETTLE_CYCLES) @(negedge clk);
    while (record_clk_reset || record_reg_reset) @(negedge clk);
    enqueue_checkpoint();
    wait_queue_empty();
    if (expect_index != expect_count)
      fail($sformatf("%0d of %0d expected pixels were not seen", expect_count - expect_index, expect_count));
    if (checkpoints_done != summary_count)
      fail($sformatf("%0d checkpoints compared, summary.hex has %0d", checkpoints_done, summary_count));
    $display("cycle %0d: case %s done, %0d pixels checked, %0d errors", cycle, test_name, expect_index, error_count);

    if (test_name == "resets") check_resets();
    if (test_name == "registers") check_registers();
    if (test_name == "frame_drops_number") check_frame_number_wrap();
  endtask

  // Drive frames of zero pixels, which drop no tap, until the frame number wraps to 0, and then
  // one more.
  task automatic check_frame_number_wrap();
    bit [31:0] value;
    int frames [2];
    int index;
    int first;
    int wait_until;
    port_reserved = 1'b1;
    wait_queue_empty();
    read_register(ADDR_FRAME_DROPS, value);
    frames[0] = FRAME_NUMBER_WRAP - int'(value[31:24]);
    frames[1] = 1;
    write_register(ADDR_WIDTH, 32'd16);
    write_register(ADDR_LINES, 32'd8);
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: frames of zero pixels up to frame number %0d", cycle, round);
      first = stim_count;
      index = first;
      for (int f = 0; f < frames[round]; f++) append_frame(index, f == 0 ? 600 : 6, 8, 30, 6);
      append_record(index, 2'd2, 1'b0, 1'b0, 1, 6'd0, 64'd1);
      stim[index] = '1;
      free_outputs = 1'b1;
      free_beats = 0;
      drive_records(first, cycle + 1);
      wait_until = cycle + 1000;
      while (cycle < wait_until) @(negedge clk);
      free_outputs = 1'b0;
      if (free_beats != 16 * 8 * frames[round])
        fail($sformatf("zero frames: %0d output beats, expected %0d", free_beats, 16 * 8 * frames[round]));
      read_register(ADDR_FRAME_DROPS, value);
      if (value !== {8'(round), 24'd0})
        fail($sformatf("FRAME_DROPS reads 0x%08h after the zero frames, expected 0x%08h", value,
                       {8'(round), 24'd0}));
    end
    port_reserved = 1'b0;
  endtask

  // main sequence
  initial begin : main
    string test_list;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // +clk_period_ns wins over +period_ns, which the sign-off appends to every run with the
    // design's own clk period, so that one design can run the bench at both speed grades.
    if (!$value$plusargs("clk_period_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    set_ack_window();
    clock_ready = 1'b1;

    void'($value$plusargs("messages=%d", message_limit));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_list)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    split_names(test_list);
    test_name = case_names[0];
    idle_garbage = test_list != "workload";
    $display("test %s, clk period %0.3f ns, cases in %s", test_list, period_ns, case_root);
    check_case_period();
    load_case();
    if (error_count > 0) finish_run();

    // reset both domains
    while (cycle < RESET_RELEASE_CYCLE) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_reset_release_cycle = cycle;
    note_reset_end();
    @(negedge clk);
    @(negedge clk);
    checks_armed = 1'b1;
    while (cycle < -1) @(negedge clk);

    // run the case files
    run_case();
    for (int k = 1; k < case_names.size(); k++) begin
      test_name = case_names[k];
      case_index = k;
      start_next_case();
      load_case();
      if (error_count > 0) finish_run();
      run_case();
    end

    measure_timing();
    finish_run();
  end

endmodule
