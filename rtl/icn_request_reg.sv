module icn_request_reg
  import icn_pkg::*;
#(
  parameter bit GATED = 1'b1
)
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     scan_en,
  input  request_t d,
  output request_t q
);

  logic gated_clk;
  logic valid_q;
  logic [AGE_W-1:0] age_q;
  logic head_q;
  logic [ROUTE_W-1:0] route_q;
  logic [BANK_ADDR_W-1:0] addr_q;
  logic [TAG_W-1:0] tag_q;
  logic write_q;
  logic [STRB_W-1:0] strb_q;
  logic [DATA_W-1:0] wdata_q;

  // A link word's valid reaches the tile late in the cycle, too late for a
  // clock gate's enable, so registers at link inputs capture every cycle.
  if (GATED) begin : g_gate
    icn_clock_gate u_gate (
      .clk       (clk),
      .enable    (d.valid),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );
  end else begin : g_free
    assign gated_clk = clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= d.valid;
    end
  end

  // payload, qualified by valid
  always_ff @(posedge gated_clk) begin
    age_q <= d.age;
    head_q <= d.head;
    route_q <= d.route;
    addr_q <= d.addr;
    tag_q <= d.tag;
    write_q <= d.write;
    strb_q <= d.strb;
    wdata_q <= d.wdata;
  end

  always_comb begin
    q.age = age_q;
    q.head = head_q;
    q.valid = valid_q;
    q.route = route_q;
    q.addr = addr_q;
    q.tag = tag_q;
    q.write = write_q;
    q.strb = strb_q;
    q.wdata = wdata_q;
  end

endmodule
