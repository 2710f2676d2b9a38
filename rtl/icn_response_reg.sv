module icn_response_reg
  import icn_pkg::*;
#(
  parameter bit GATED = 1'b1
)
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  response_t d,
  output response_t q
);

  logic gated_clk;
  logic valid_q;
  logic [TAG_W-1:0] tag_q;
  logic [DATA_W-1:0] rdata_q;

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
    tag_q <= d.tag;
    rdata_q <= d.rdata;
  end

  always_comb begin
    q.valid = valid_q;
    q.tag = tag_q;
    q.rdata = rdata_q;
  end

endmodule
