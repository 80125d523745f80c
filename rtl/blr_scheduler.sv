// Bank scheduler
module blr_scheduler
  import blr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  table_first,
  input  logic [FETCH_TAPS-1:0]                 tap_fetch,
  input  logic [FETCH_TAPS*BANKS-1:0]           tap_bank,
  input  logic [FETCH_TAPS*BANK_ADDR_BITS-1:0]  tap_addr,
  input  logic [FETCH_TAPS*DIST_BITS-1:0]       tap_dist,
  input  logic [BANKS*BANK_COUNT_BITS-1:0]      bank_count,
  input  logic [BANKS*TAP_INDEX_BITS-1:0]       bank_first,
  input  logic                                  wr_next_valid,
  input  logic [2:0]                            wr_next_bank,
  input  logic [BANKS-1:0]                      center_busy,
  output logic [BANKS-1:0]                      grant_valid,
  output logic [BANKS*TAP_INDEX_BITS-1:0]       grant_tap,
  output logic [FETCH_TAPS*BANK_ADDR_BITS-1:0]  grant_addr,
  output logic [LANES-1:0]                      lane_select_valid,
  output logic [LANES*3-1:0]                    lane_select_bank,
  output logic [LANES*DIST_BITS-1:0]            lane_select_dist,
  output logic                                  drop_valid,
  output logic [3:0]                            drop_count
);

  // Grant position within the slot
  logic phase1;
  logic phase2;
  logic phase3;
  logic slot_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
    end else begin
      phase1 <= table_first;
      phase2 <= phase1;
      phase3 <= phase2;
    end
  end

  assign slot_active = table_first || phase1 || phase2;

  // Free banks for the next macro cycle
  logic [BANKS-1:0] writer_busy;
  logic [BANKS-1:0] free;

  always_comb begin
    writer_busy = '0;
    writer_busy[wr_next_bank] = wr_next_valid;
  end

  assign free = slot_active ? ~(writer_busy | center_busy) : '0;

  // Loop state, taken from the new table in the first grant cycle
  logic [FETCH_TAPS-1:0] pending_state;
  logic [BANK_COUNT_BITS-1:0] count_state [BANKS];
  logic [TAP_INDEX_BITS-1:0] first_state [BANKS];
  logic [FETCH_TAPS-1:0] pending;
  logic [BANK_COUNT_BITS-1:0] count [BANKS];
  logic [TAP_INDEX_BITS-1:0] first [BANKS];

  always_comb begin
    pending = table_first ? tap_fetch : pending_state;
    for (int b = 0; b < BANKS; b++) begin
      count[b] = table_first ? bank_count[b*BANK_COUNT_BITS +: BANK_COUNT_BITS] : count_state[b];
      first[b] = table_first ? bank_first[b*TAP_INDEX_BITS +: TAP_INDEX_BITS] : first_state[b];
    end
  end

  // Decode each bank's first tap and find its second one
  logic [FETCH_TAPS-1:0] first_onehot [BANKS];
  logic [TAP_INDEX_BITS-1:0] second [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [FETCH_TAPS-1:0] rest;
      for (int p = 0; p < FETCH_TAPS; p++) begin
        first_onehot[b][p] = (first[b] == TAP_INDEX_BITS'(p));
        rest[p] = pending[p] && tap_bank[p*BANKS + b] && !first_onehot[b][p];
      end
      second[b] = '0;
      for (int p = FETCH_TAPS - 1; p >= 0; p--) begin
        if (rest[p]) begin
          second[b] = TAP_INDEX_BITS'(p);
        end
      end
    end
  end

  // Rank the eligible banks, most loaded first, then lowest first tap
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] ahead [BANKS];
  logic [3:0] rank [BANKS];
  logic [3:0] capacity;
  logic [BANKS-1:0] grant;

  assign capacity = table_first ? 4'(LANES - 1) : 4'(LANES);

  // Compare each pair of banks once. Eligible banks never tie, because their first taps differ.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      eligible[b] = free[b] && (count[b] != '0);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          ahead[b][c] = (count[c] > count[b]) || ((count[c] == count[b]) && (first[c] < first[b]));
        end else if (c > b) begin
          ahead[b][c] = !((count[b] > count[c]) || ((count[b] == count[c]) && (first[b] < first[c])));
        end else begin
          ahead[b][c] = 1'b0;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = '0;
      for (int c = 0; c < BANKS; c++) begin
        rank[b] = rank[b] + {3'd0, eligible[c] && ahead[b][c]};
      end
      grant[b] = eligible[b] && (rank[b] < capacity);
    end
  end

  // Retire granted taps
  logic [FETCH_TAPS-1:0] granted_taps;

  always_comb begin
    granted_taps = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_taps |= grant[b] ? first_onehot[b] : '0;
    end
  end

  always_ff @(posedge clk) begin
    pending_state <= pending & ~granted_taps;
    for (int b = 0; b < BANKS; b++) begin
      count_state[b] <= count[b] - {3'd0, grant[b]};
      if (grant[b]) begin
        first_state[b] <= second[b];
      end else begin
        first_state[b] <= first[b];
      end
    end
  end

  // Grant register, one tap per bank
  logic grant_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_first <= table_first;
    for (int b = 0; b < BANKS; b++) begin
      grant_tap[b*TAP_INDEX_BITS +: TAP_INDEX_BITS] <= first[b];
    end
  end

  // Pass the tap addresses through. The kernel holds them from S0+1 to S0+3, the macro cycles of
  // the three grants.
  assign grant_addr = tap_addr;

  // Assign granted taps to lanes in tap order, a cycle after the grant and off its loop
  logic [TAP_INDEX_BITS-1:0] granted_tap [BANKS];
  logic [DIST_BITS-1:0] granted_dist [BANKS];
  logic [3:0] lane_of [BANKS];
  logic [LANES-1:0] assign_valid;
  logic [LANES*3-1:0] assign_bank;
  logic [LANES*DIST_BITS-1:0] assign_dist;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted_tap[b] = grant_tap[b*TAP_INDEX_BITS +: TAP_INDEX_BITS];
      granted_dist[b] = '0;
      for (int p = 0; p < FETCH_TAPS; p++) begin
        if (granted_tap[b] == TAP_INDEX_BITS'(p)) begin
          granted_dist[b] = tap_dist[p*DIST_BITS +: DIST_BITS];
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      lane_of[b] = {3'd0, grant_first};
      for (int c = 0; c < BANKS; c++) begin
        if (c < b) begin
          lane_of[b] = lane_of[b] + {3'd0, grant_valid[c] && (granted_tap[c] < granted_tap[b])};
        end else if (c > b) begin
          lane_of[b] = lane_of[b] + {3'd0, grant_valid[c] && !(granted_tap[b] < granted_tap[c])};
        end
      end
    end
    assign_valid = '0;
    assign_bank = '0;
    assign_dist = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (grant_valid[b] && (lane_of[b] == 4'(j))) begin
          assign_valid[j] = 1'b1;
          assign_bank[j*3 +: 3] |= 3'(b);
          assign_dist[j*DIST_BITS +: DIST_BITS] |= granted_dist[b];
        end
      end
    end
  end

  // Carry lane selects to the read register cycle
  logic [LANES-1:0] carry_valid;
  logic [LANES*3-1:0] carry_bank;
  logic [LANES*DIST_BITS-1:0] carry_dist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= '0;
      lane_select_valid <= '0;
    end else begin
      carry_valid <= assign_valid;
      lane_select_valid <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_bank <= assign_bank;
    carry_dist <= assign_dist;
    lane_select_bank <= carry_bank;
    lane_select_dist <= carry_dist;
  end

  // Count taps left after the third grant cycle
  logic [3:0] left;

  always_comb begin
    left = '0;
    for (int p = 0; p < FETCH_TAPS; p++) begin
      left = left + {3'd0, pending_state[p]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= phase3;
    end
  end

  always_ff @(posedge clk) begin
    if (phase3) begin
      drop_count <= left;
    end
  end

endmodule
