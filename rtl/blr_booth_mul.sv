// Fixed-width modified Booth multiplier
module blr_booth_mul #(
  parameter int A_WIDTH = 9,
  parameter int B_WIDTH = 9,
  parameter int DROP = 8
) (
  input  logic [A_WIDTH-1:0]                a,
  input  logic [B_WIDTH-1:0]                b,
  output logic [A_WIDTH+B_WIDTH-DROP-1:0]   product
);

  // One bit above the full product holds the sign of the kept sum, which can
  // fall below zero once the truncated columns are gone.
  localparam int DIGITS = (B_WIDTH + 2) / 2;
  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int KEPT = WIDTH - DROP;
  localparam int ROW_WIDTH = A_WIDTH + 2;

  // The sign extension of each row is replaced by its inverted sign bit plus this
  // constant. That is only exact while the extension starts at or above the
  // dropped columns.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (A_WIDTH + 1 + 2 * j < WIDTH) begin
        total = total - (WIDTH'(1) << (A_WIDTH + 1 + 2 * j));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  if (DROP > A_WIDTH + 1) begin : g_drop_check
    $error("blr_booth_mul: DROP must not exceed A_WIDTH + 1");
  end

  // recode the multiplier, b[-1] = 0
  logic [2*DIGITS:0] b_extended;
  assign b_extended = (2 * DIGITS + 1)'({b, 1'b0});

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [KEPT-1:0]   rows [DIGITS];

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [2:0]           triple;
    logic [A_WIDTH:0]     magnitude;
    logic [ROW_WIDTH-1:0] pattern;

    assign triple = b_extended[2*j+2:2*j];
    assign one[j] = triple[1] ^ triple[0];
    assign two[j] = (triple == 3'b011) || (triple == 3'b100);
    assign negative[j] = triple[2] & ~(triple[1] & triple[0]);

    // select 0, a or 2a and invert for a negative digit
    assign magnitude = two[j] ? {a, 1'b0} : one[j] ? {1'b0, a} : '0;
    assign pattern = {~negative[j], magnitude ^ {(A_WIDTH + 1){negative[j]}}};

    // place the row and drop the truncated columns
    assign rows[j] = KEPT'((WIDTH'(pattern) << (2 * j)) >> DROP);
  end

  // correction bits of the kept rows
  logic [KEPT-1:0] corrections;

  always_comb begin
    corrections = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (2 * j >= DROP) begin
        corrections[2*j-DROP] = negative[j];
      end
    end
  end

  // Estimate the carry out of the truncated rows from their non-zero digits
  // (Area Efficient Fixed Width Modified Booth Multiplier, Section 3.2).
  localparam int TRUNCATED = (DROP + 1) / 2 < DIGITS ? (DROP + 1) / 2 : DIGITS;
  localparam int COUNT_WIDTH = $clog2(TRUNCATED + 2);

  logic [COUNT_WIDTH-1:0] nonzero_count;
  logic [COUNT_WIDTH-1:0] compensation;

  always_comb begin
    nonzero_count = '0;
    for (int j = 0; j < TRUNCATED; j++) begin
      nonzero_count = nonzero_count + COUNT_WIDTH'(one[j] | two[j]);
    end
  end

  assign compensation = COUNT_WIDTH'((nonzero_count + 1'b1) >> 1);

  // add the kept columns and clamp a negative sum to zero
  logic [KEPT-1:0] kept_sum;

  always_comb begin
    kept_sum = SIGN_CONSTANT[WIDTH-1:DROP] + corrections + KEPT'(compensation);
    for (int j = 0; j < DIGITS; j++) begin
      kept_sum = kept_sum + rows[j];
    end
  end

  assign product = kept_sum[KEPT-1] ? '0 : kept_sum[KEPT-2:0];

endmodule
