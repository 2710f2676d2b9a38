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
  logic [RADIX-1:0] pointer_d;
  logic [RADIX-1:0] owner_q;
  logic [RADIX-1:0] owner_kept;
  logic [RADIX-1:0] owner_d;
  logic [RADIX-1:0] waiting_q;
  logic [RADIX-1:0] waiting_kept;
  logic [RADIX-1:0] waiting_d;
  logic [RADIX-1:0] candidate;
  logic [RADIX-1:0] saturated;
  logic [RADIX-1:0] claim;
  logic [RADIX-1:0] lost;
  logic [RADIX-1:0] lost_pick;
  logic [RADIX-1:0] successor;
  logic [RADIX-1:0] successor_pick;
  logic [RADIX-1:0][RADIX-1:0] ahead;
  logic [RADIX-1:0][RADIX-1:0] ahead_next;
  logic [RADIX-1:0][RADIX-1:0] after_owner;
  logic [RADIX-1:0][RADIX-1:0] blocker;
  logic owner_served;

  // The priority terms come from registers only, so the late request just
  // meets a precomputed blocker matrix. The owner's saturated request blocks
  // every other input. Otherwise j blocks i when it has a higher replay count,
  // or the same count and an earlier round robin turn.
  for (genvar i = 0; i < RADIX; i++) begin : g_priority
    assign saturated[i] = (count[i] == COUNT_MAX);
    assign claim[i] = owner_q[i] & saturated[i];

    for (genvar j = 0; j < RADIX; j++) begin : g_other
      logic [RADIX-1:0] turn;
      logic [RADIX-1:0] turn_next;
      logic [RADIX-1:0] turn_owner;

      for (genvar p = 0; p < RADIX; p++) begin : g_pointer
        localparam bit EARLIER = ((j - p + RADIX) % RADIX) < ((i - p + RADIX) % RADIX);

        assign turn[p] = pointer_q[p] & EARLIER;
        assign turn_next[p] = pointer_d[p] & EARLIER;
        assign turn_owner[p] = successor[p] & EARLIER;
      end

      assign ahead[i][j] = |turn;
      assign ahead_next[i][j] = |turn_next;
      assign after_owner[i][j] = |turn_owner;

      if (i == j) begin : g_self
        assign blocker[i][j] = 1'b0;
      end else begin : g_rival
        assign blocker[i][j] = claim[j]
                             | (~claim[i] & ((count[j] > count[i]) | ((count[j] == count[i]) & ahead[i][j])));
      end
    end
  end

  assign candidate = request & {RADIX{enable}};
  assign owner_served = |(candidate & claim);

  for (genvar i = 0; i < RADIX; i++) begin : g_grant
    assign grant[i] = candidate[i] & ~(|(candidate & blocker[i]));
  end

  // pointer moves past an arbitrated winner only
  assign pointer_d = ((|grant) && !owner_served) ? {grant[RADIX-2:0], grant[RADIX-1]} : pointer_q;

  // hand the output to the next waiting input after a served owner
  assign successor = {owner_q[RADIX-2:0], owner_q[RADIX-1]};

  for (genvar i = 0; i < RADIX; i++) begin : g_hand_over
    assign successor_pick[i] = waiting_q[i] & ~owner_q[i] & ~(|(waiting_q & ~owner_q & after_owner[i]));
  end

  assign owner_kept = owner_served ? successor_pick : owner_q;
  assign waiting_kept = owner_served ? (waiting_q & ~successor_pick) : waiting_q;

  // saturated losers claim the output in round robin order from the new pointer
  assign lost = candidate & ~grant & saturated;

  for (genvar i = 0; i < RADIX; i++) begin : g_lost
    assign lost_pick[i] = lost[i] & ~(|(lost & ahead_next[i]));
  end

  assign owner_d = (!(|owner_kept) && (|lost)) ? lost_pick : owner_kept;
  assign waiting_d = waiting_kept | (lost & ~owner_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= RADIX'(1);
      owner_q <= '0;
      waiting_q <= '0;
    end else begin
      pointer_q <= pointer_d;
      owner_q <= owner_d;
      waiting_q <= waiting_d;
    end
  end

endmodule
