// Bank proof against a release
module blr_bank_proof
  import blr_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 wr_valid,
  input logic [2:0]                           wr_bank,
  input logic [BANK_ADDR_BITS-1:0]            wr_addr,
  input logic [WORD_BITS-1:0]                 wr_data,
  input logic                                 fetch_valid,
  input logic [2:0]                           fetch_bank,
  input logic [BANK_ADDR_BITS-1:0]            fetch_addr,
  input logic                                 grant_valid,
  input logic [TAP_INDEX_BITS-1:0]            grant_tap,
  input logic [FETCH_TAPS*BANK_ADDR_BITS-1:0] grant_addr
);

  // Stop on port widths that differ between the packages
  // Each bank is read with its own package, but the harness drives both from this one.
  if (blr_pkg_release::WORD_BITS != WORD_BITS || blr_pkg_release::BANK_ADDR_BITS != BANK_ADDR_BITS ||
      blr_pkg_release::FETCH_TAPS != FETCH_TAPS || blr_pkg_release::TAP_INDEX_BITS != TAP_INDEX_BITS) begin : g_widths
    $error("blr_bank_proof: the bank's port widths differ between the release's package and the current one");
  end

  // Hold scan_en low, as the block proof does
  logic scan_en;

  assign scan_en = 1'b0;

  // One array of words for both macros
  logic [WORD_BITS-1:0] words [1 << BANK_ADDR_BITS];

  // both banks on the same inputs
  logic [WORD_BITS-1:0] release_data;
  logic [WORD_BITS-1:0] current_data;

  blr_bank_release #(.BANK(BANK)) u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fetch_valid (fetch_valid),
    .fetch_bank  (fetch_bank),
    .fetch_addr  (fetch_addr),
    .grant_valid (grant_valid),
    .grant_tap   (grant_tap),
    .grant_addr  (grant_addr),
    .read_data   (release_data)
  );

  blr_bank #(.BANK(BANK)) u_current (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fetch_valid (fetch_valid),
    .fetch_bank  (fetch_bank),
    .fetch_addr  (fetch_addr),
    .grant_valid (grant_valid),
    .grant_tap   (grant_tap),
    .grant_addr  (grant_addr),
    .read_data   (current_data)
  );

  // macro pins of both banks
  logic                      release_write;
  logic                      current_write;
  logic [BANK_ADDR_BITS-1:0] release_addr;
  logic [BANK_ADDR_BITS-1:0] current_addr;
  logic [WORD_BITS-1:0]      release_word;
  logic [WORD_BITS-1:0]      current_word;
  logic [WORD_BITS-1:0]      release_out;
  logic [WORD_BITS-1:0]      current_out;

  assign release_write = u_release.u_sram.u_macro.A_MEN && u_release.u_sram.u_macro.A_WEN;
  assign current_write = u_current.u_sram.u_macro.A_MEN && u_current.u_sram.u_macro.A_WEN;
  assign release_addr = u_release.u_sram.u_macro.A_ADDR;
  assign current_addr = u_current.u_sram.u_macro.A_ADDR;
  assign release_word = u_release.u_sram.u_macro.written;
  assign current_word = u_current.u_sram.u_macro.written;
  assign release_out = u_release.u_sram.u_macro.A_DOUT;
  assign current_out = u_current.u_sram.u_macro.A_DOUT;

  // Write the array from the release's bank
  always_ff @(posedge clk) begin
    if (release_write) begin
      words[release_addr] <= release_word;
    end
  end

  // Start in reset, with both banks' unreset registers alike
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (release_data == current_data);
      assume (release_out == current_out);
    end
  end

  // The current bank's writes track the release's
  // Both banks write the same word to the same address in the same cycle, so the one array stands
  // for both macros as long as they powered up alike.
  always_comb begin
    assert (current_write == release_write);
    if (release_write) begin
      assert (current_addr == release_addr);
      assert (current_word == release_word);
    end
  end

  // The read data is the same in every cycle
  always_comb begin
    assert (current_data == release_data);
  end

  // Relate the held copy to the macro output
  // These hold between the two banks and let induction close. A saved read leaves the macro output
  // at the last word read, which the array still holds until a write to that address clears the copy.
  logic held_valid;
  logic [BANK_ADDR_BITS-1:0] held_addr;
  logic current_done;
  logic release_done;

  assign held_valid = u_current.held_valid;
  assign held_addr = u_current.held_addr;
  assign current_done = u_current.read_done;
  assign release_done = u_release.read_done;

`ifdef BANK_PROOF_LEMMAS
  always_comb begin
    assert (current_out == release_out);
    if (current_done) begin
      assert (release_done);
    end
    if (release_done && !current_done) begin
      assert (held_valid);
    end
    if (held_valid) begin
      assert (current_out == words[held_addr]);
    end
    if (held_valid && !current_done) begin
      assert (current_data == current_out);
    end
  end

  // Tie the held copies of both banks
  // A release that saves reads has a held copy of its own, which induction must pair with the
  // current bank's, or it starts from copies that differ.
`ifdef REFERENCE_SAVES_READS
  always_comb begin
    assert (release_done == current_done);
    assert (u_release.held_valid == held_valid);
    if (held_valid) begin
      assert (u_release.held_addr == held_addr);
    end
  end
`endif
`endif

  // Reach a saved read and a write that clears the held copy
  always_comb begin
    if (started && rst_n) begin
      cover (u_current.read_request && u_current.reuse);
      cover (held_valid && release_write && release_addr == held_addr);
    end
  end

endmodule
