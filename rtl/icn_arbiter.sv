module icn_arbiter
  import icn_pkg::RADIX, icn_pkg::COUNT_W;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            enable,
  input  logic [RADIX-1:0]                request,
  input  logic [RADIX-1:0][COUNT_W-1:0]   count,
  output logic [RADIX-1:0]                grant
);

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  logic [RADIX-1:0] pointer_q;
  logic [RADIX-1:0] reserved_q;
  logic [RADIX-1:0] allowed;
  logic [RADIX-1:0] candidate;
  logic [RADIX-1:0] saturated;
  logic [RADIX-1:0] lost;
  logic [RADIX-1:0] lost_pick;
  logic [RADIX-1:0][RADIX-1:0] ahead;
  logic [RADIX-1:0][RADIX-1:0] blocker;
  logic reservation_met;

  // The priority terms come from registers only, so the late request just
  // meets a precomputed blocker matrix: j blocks i when it has a higher
  // replay count, or the same count and an earlier round robin turn.
  for (genvar i = 0; i < RADIX; i++) begin : g_priority
    assign saturated[i] = (count[i] == COUNT_MAX);

    for (genvar j = 0; j < RADIX; j++) begin : g_other
      logic [RADIX-1:0] turn;

      for (genvar p = 0; p < RADIX; p++) begin : g_pointer
        assign turn[p] = pointer_q[p] & (((j - p + RADIX) % RADIX) < ((i - p + RADIX) % RADIX));
      end

      assign ahead[i][j] = |turn;
      assign blocker[i][j] = (count[j] > count[i]) | ((count[j] == count[i]) & ahead[i][j]);
    end
  end

  // a reserved output serves only its own input
  assign allowed = {RADIX{enable}} & ((|reserved_q) ? reserved_q : '1);
  assign candidate = request & allowed;

  for (genvar i = 0; i < RADIX; i++) begin : g_grant
    assign grant[i] = candidate[i] & ~(|(candidate & blocker[i]));
    assign lost_pick[i] = lost[i] & ~(|(lost & ahead[i]));
  end

  // a saturated request that loses reserves the output for its input
  assign lost = request & ~grant & saturated;
  assign reservation_met = |(reserved_q & grant & saturated);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= RADIX'(1);
      reserved_q <= '0;
    end else begin
      if (|grant) begin
        pointer_q <= {grant[RADIX-2:0], grant[RADIX-1]};
      end
      if ((!(|reserved_q) || reservation_met) && (|lost)) begin
        reserved_q <= lost_pick;
      end else if (reservation_met) begin
        reserved_q <= '0;
      end
    end
  end

endmodule
