// Line buffer bank
module blr_bank
  import blr_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 wr_valid,
  input  logic [2:0]                           wr_bank,
  input  logic [BANK_ADDR_BITS-1:0]            wr_addr,
  input  logic [WORD_BITS-1:0]                 wr_data,
  input  logic                                 fetch_valid,
  input  logic [2:0]                           fetch_bank,
  input  logic [BANK_ADDR_BITS-1:0]            fetch_addr,
  input  logic                                 grant_valid,
  input  logic [TAP_INDEX_BITS-1:0]            grant_tap,
  input  logic [FETCH_TAPS*BANK_ADDR_BITS-1:0] grant_addr,
  output logic [WORD_BITS-1:0]                 read_data
);

  // Pick the granted tap address
  logic [BANK_ADDR_BITS-1:0] tap_addr;

  always_comb begin
    tap_addr = '0;
    for (int p = 0; p < FETCH_TAPS; p++) begin
      if (grant_tap == TAP_INDEX_BITS'(p)) begin
        tap_addr = grant_addr[p*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end
    end
  end

  // Bank address mux, writer first, then centre fetch, then granted tap
  logic write_here;
  logic fetch_here;
  logic read_request;
  logic [BANK_ADDR_BITS-1:0] read_addr;

  assign write_here = wr_valid && (wr_bank == 3'(BANK));
  assign fetch_here = fetch_valid && (fetch_bank == 3'(BANK));
  assign read_request = (fetch_here || grant_valid) && !write_here;
  assign read_addr = fetch_here ? fetch_addr : tap_addr;

  // Track the word in the read register
  // A read of the word that the read register already holds leaves the macro idle, because the
  // register keeps that word until the next read. A write to its address makes the copy stale.
  logic held_valid;
  logic [BANK_ADDR_BITS-1:0] held_addr;
  logic reuse;
  logic read;
  logic access;
  logic [BANK_ADDR_BITS-1:0] addr;

  assign reuse = held_valid && (read_addr == held_addr);
  assign read = read_request && !reuse;
  assign access = write_here || read;
  assign addr = write_here ? wr_addr : read_addr;

  logic held_enable;
  logic held_clk;

  assign held_enable = write_here || read || !rst_n;

  blr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (read) begin
      held_valid <= 1'b1;
    end else if (write_here && (wr_addr == held_addr)) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge held_clk) begin
    if (read) begin
      held_addr <= read_addr;
    end
  end

  logic [WORD_BITS-1:0] macro_data;

  blr_sram_1024x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .access  (access),
    .write   (write_here),
    .addr    (addr),
    .wdata   (wr_data),
    .rdata   (macro_data)
  );

  // Clock the read register only in the cycle after a read
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  blr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
