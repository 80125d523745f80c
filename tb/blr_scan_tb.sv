// Scan shift testbench
`timescale 1ns / 1ps

module blr_scan_tb;

  // shift mode
  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH_BITS = 64;
  localparam int TAIL_BITS = 64;

  // ports
  logic tester_clock;
  wire clk = tester_clock;
  wire reg_clk = tester_clock;
  logic rst_n;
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

  // chain order of the netlist under test
  // The include is written from the chain list by the scan shift script. It gives CHAINS,
  // CHAIN_LENGTH, CHAIN_IN, CHAIN_OUT, MAX_LENGTH and the task check_positions.
  `include "blr_scan_chains.svh"

  localparam int SHIFTS = MAX_LENGTH + FLUSH_BITS + TAIL_BITS;

  // bench state
  bit stream [CHAINS][SHIFTS + 1];
  logic observed [CHAINS][SHIFTS + 1];
  int wrong_values [CHAINS];
  int error_count = 0;
  string first_message = "";

  // error reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_message = message;
    if (error_count <= 20) $display("SCAN ERROR %s", message);
    if (error_count == 20) $display("further errors are counted only");
  endtask

  // Check that a flop holds the stream bit of its place in the chain. After n shifts the flop at
  // position p (from 1 at scan_in) holds bit n - p, and lockup latches add no shift.
  task automatic check_flop(input int chain, input int position, input string name, input logic value,
                            input int shifts);
    if (value !== stream[chain][shifts - position]) begin
      if (wrong_values[chain] == 0)
        fail($sformatf("chain %0d: flop %0d (%s) holds %b after %0d shifts, expected %b",
                       chain, position, name, value, shifts, stream[chain][shifts - position]));
      wrong_values[chain]++;
    end
  endtask

  // shift clock
  initial begin
    tester_clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      tester_clock = ~tester_clock;
    end
  end

  // fill the streams: 0011 repeated, its inverse, then pseudo-random bits
  // The random part differs from chain to chain, so that two crossed chains are told apart.
  initial begin
    bit [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int k = 0; k <= SHIFTS; k++) begin
        if (k < FLUSH_BITS / 2) begin
          stream[chain][k] = k % 4 >= 2;
        end else if (k < FLUSH_BITS) begin
          stream[chain][k] = k % 4 < 2;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][k] = lfsr[0];
        end
      end
    end
  end

  // Find the number of shifts after which a chain's scan_out follows its scan_in.
  function automatic int measured_length(input int chain);
    bit match;
    for (int lag = 0; lag <= SHIFTS - FLUSH_BITS; lag++) begin
      match = 1'b1;
      for (int k = lag; k <= SHIFTS && match; k++) begin
        if (observed[chain][k] !== stream[chain][k - lag]) match = 1'b0;
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  // shift
  initial begin
    int length;

    // enter the shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int chain = 0; chain < CHAINS; chain++) wrong_values[chain] = 0;
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[CHAIN_IN[chain]] = stream[chain][0];
    $display("shift mode: %0d chains of %0d flops at most, %0d shifts", CHAINS, MAX_LENGTH, SHIFTS);

    // Sample scan_out and drive scan_in at the falling edge, half a period from the shift edge.
    // Every flop is checked after each shift once the longest chain is full.
    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][shifts] = scan_out[CHAIN_OUT[chain]];
      if (shifts >= MAX_LENGTH) check_positions(shifts);
      if (shifts < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[CHAIN_IN[chain]] = stream[chain][shifts];
      end
      if (shifts % 100 == 0) $display("%0d shifts", shifts);
    end

    // scan_out must give back the stream after exactly the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = CHAIN_LENGTH[chain]; k <= SHIFTS; k++) begin
        if (observed[chain][k] !== stream[chain][k - CHAIN_LENGTH[chain]]) begin
          length = measured_length(chain);
          if (length < 0)
            fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b, and never follows scan_in[%0d]",
                           chain, CHAIN_OUT[chain], observed[chain][k], k,
                           stream[chain][k - CHAIN_LENGTH[chain]], CHAIN_IN[chain]));
          else
            fail($sformatf("chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d shifts, expected %0d",
                           chain, CHAIN_OUT[chain], CHAIN_IN[chain], length, CHAIN_LENGTH[chain]));
          break;
        end
      end
      if (wrong_values[chain] > 0)
        $display("chain %0d: %0d wrong flop values over all checks", chain, wrong_values[chain]);
    end

    if (error_count == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts, every scan_out after exactly its chain length", CHAINS, SHIFTS);
    end else begin
      $display("SCAN FAIL: %0d errors, first: %s", error_count, first_message);
      $error("the scan shift check failed");
    end
    $finish;
  end

endmodule
