// SRAM macro model for the bank proof
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The words live in the proof's one array, which both banks read. The proof writes that array from
  // the release's bank pins and checks that the current bank's pins write exactly the same.
  logic [63:0] written;

  assign written = (blr_bank_proof.words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // Read at the edge, or pass a write through when both enables are set
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      A_DOUT <= written;
    end else if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= blr_bank_proof.words[A_ADDR];
    end
  end

endmodule
