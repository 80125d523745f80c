// Register port front end
module blr_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk_side_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [5:0]  req_addr,
  output logic [31:0] req_wdata
);

  logic link_rst_n;
  logic ack_seen;
  logic [1:0] ready;
  logic start;
  logic done;

  // A reset of either domain clears the request and the acknowledge synchronizer,
  // so an acknowledge already in flight can never reach reg_ack.
  assign link_rst_n = reg_rst_n & clk_side_rst_n;

  // synchronize the acknowledge level
  blr_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (link_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Wait two cycles after a reset for the synchronizer to refill. Then a stale
  // acknowledge level still high from before the reset holds off the next request.
  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ready <= 2'b00;
    end else begin
      ready <= {ready[0], 1'b1};
    end
  end

  // start a request or finish the current one
  assign start = reg_req & ~reg_ack & ~req_level & ~ack_seen & ready[1];
  assign done = req_level & ack_seen;

  // request level
  always_ff @(posedge reg_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (done) begin
      req_level <= 1'b0;
    end
  end

  // capture the access, stable while the request level is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      req_write <= reg_write;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Acknowledge only while reg_req is still high. Once high, reg_ack falls only
  // with reg_req or reg_rst_n, so a reset of clk alone never takes it back.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (done) begin
      reg_ack <= 1'b1;
      reg_rdata <= req_write ? 32'd0 : read_data;
    end
  end

endmodule
