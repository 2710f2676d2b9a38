module icn_arbiter
  import icn_pkg::RADIX;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,
  input  logic [RADIX-1:0]            request,
  input  logic [RADIX-1:0][RADIX-1:0] age_above,
  input  logic [RADIX-1:0][RADIX-1:0] age_equal,
  output logic [RADIX-1:0]            grant
);

  logic [RADIX-1:0] pointer_q;
  logic [RADIX-1:0] pointer_d;
  logic [RADIX-1:0] candidate;
  logic [RADIX-1:0][RADIX-1:0] ahead;
  logic [RADIX-1:0][RADIX-1:0] blocker;

  // the age terms and the pointer come from registers, so the blocker matrix
  // is ready before the late request arrives. j blocks i when it is older, or
  // of the same age and earlier in round robin order.
  for (genvar i = 0; i < RADIX; i++) begin : g_priority
    for (genvar j = 0; j < RADIX; j++) begin : g_other
      logic [RADIX-1:0] turn;

      for (genvar p = 0; p < RADIX; p++) begin : g_pointer
        localparam bit EARLIER = ((j - p + RADIX) % RADIX) < ((i - p + RADIX) % RADIX);

        assign turn[p] = pointer_q[p] & EARLIER;
      end

      assign ahead[i][j] = |turn;
      assign blocker[i][j] = age_above[i][j] | (age_equal[i][j] & ahead[i][j]);
    end
  end

  assign candidate = request & {RADIX{enable}};

  for (genvar i = 0; i < RADIX; i++) begin : g_grant
    assign grant[i] = candidate[i] & ~(|(candidate & blocker[i]));
  end

  // pointer moves past the winner
  assign pointer_d = (|grant) ? {grant[RADIX-2:0], grant[RADIX-1]} : pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= RADIX'(1);
    end else begin
      pointer_q <= pointer_d;
    end
  end

endmodule
