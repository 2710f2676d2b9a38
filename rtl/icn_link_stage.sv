module icn_link_stage
  import icn_pkg::request_t, icn_pkg::return_t;
(
  input  logic     clk,
  input  logic     rst_n,
  input  request_t request_in,
  output request_t request_out,
  input  return_t  return_in,
  output return_t  return_out
);

  logic reset_q;
  request_t request_q;
  return_t return_q;

  // The stage registers the reset once more beside itself, like the copy in
  // each tile, so that no reset net spans the spine.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // no clock gate, since a link word's valid arrives at the end of the cycle
  always_ff @(posedge clk) begin
    request_q <= request_in;
    return_q <= return_in;
    if (!reset_q) begin
      request_q.valid <= 1'b0;
      return_q.nack <= 1'b0;
      return_q.response.valid <= 1'b0;
    end
  end

  assign request_out = request_q;
  assign return_out = return_q;

endmodule
