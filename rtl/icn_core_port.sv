module icn_core_port
  import icn_pkg::ADDR_W, icn_pkg::DATA_W, icn_pkg::STRB_W, icn_pkg::TAG_W, icn_pkg::BANK_ADDR_W;
  import icn_pkg::ROUTE_W, icn_pkg::AGE_W, icn_pkg::RESULT_DELAY, icn_pkg::request_t;
#(
  parameter int REPLAY_ENTRIES = icn_pkg::REPLAY_ENTRIES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hold,
  input  logic              age_tick,
  input  logic              token_choice,
  input  logic              token,
  input  logic              core_req_valid,
  output logic              core_req_ready,
  input  logic              core_req_write,
  input  logic [ADDR_W-1:0] core_req_addr,
  input  logic [DATA_W-1:0] core_req_wdata,
  input  logic [STRB_W-1:0] core_req_strb,
  input  logic [TAG_W-1:0]  core_req_tag,
  output request_t          issue,
  input  logic              nack,
  output logic              busy
);

  localparam int N = REPLAY_ENTRIES;
  localparam int INDEX_W = (N <= 2) ? 1 : (N <= 4) ? 2 : (N <= 8) ? 3 : 4;
  localparam logic [AGE_W-1:0] TOKEN_AGE = '1;
  localparam logic [AGE_W-1:0] AGE_MAX = TOKEN_AGE - 1'b1;
  localparam int STORE_W = BANK_ADDR_W + TAG_W + 1 + STRB_W + DATA_W;
  localparam int PAYLOAD_W = AGE_W + 1 + ROUTE_W + STORE_W;

  // entry state
  logic [N-1:0] held_q;
  logic [N-1:0] inflight_q;
  logic [N-1:0] lead_q;
  logic [N-1:0] passed_q;
  logic [N-1:0] token_entry_q;
  logic [AGE_W-1:0] age_q [N];
  logic [N-1:0] depend_q [N];
  logic [N-1:0] older_q [N];

  // entry payload
  logic [ROUTE_W-1:0] bank [N];
  logic [STORE_W-1:0] store [N];

  // issue register and results in flight
  logic issue_valid_q;
  logic [PAYLOAD_W-1:0] issue_word_q;
  logic [RESULT_DELAY:0] track_valid_q;
  logic [INDEX_W-1:0] track_index_q [RESULT_DELAY+1];

  logic [N-1:0] result;
  logic [N-1:0] nacked;
  logic [N-1:0] released;
  logic [N-1:0] blocking;
  logic [N-1:0] ready_entry;
  logic [N-1:0] eligible;
  logic [N-1:0] chain_head;
  logic [N-1:0] unpassed;
  logic [N-1:0] choice_pool;
  logic [N-1:0] chosen;
  logic token_issue;
  logic [N-1:0] oldest;
  logic [N-1:0] head;
  logic [N-1:0] same_bank;
  logic [N-1:0] free;
  logic [N-1:0] alloc;
  logic [N-1:0] issued;
  logic [N-1:0] held_kept;
  logic [N-1:0] held_next;
  logic [N-1:0] bypass_slot;
  logic [N-1:0] issued_source;
  logic full_kept;
  logic full_with_new;
  logic [N-1:0] depend_any;
  logic any_eligible;
  logic accept;
  logic new_head;
  logic new_blocked;
  logic issue_new;
  logic issue_valid;
  logic [INDEX_W-1:0] issued_index;
  logic issue_gated_clk;
  logic [ROUTE_W-1:0] new_bank;
  logic [STORE_W-1:0] new_store;
  logic [PAYLOAD_W-1:0] entry_word;
  logic [PAYLOAD_W-1:0] new_word;

  assign new_bank = core_req_addr[ROUTE_W-1:0];
  assign new_store = {core_req_addr[ADDR_W-1:ROUTE_W], core_req_tag, core_req_write, core_req_strb, core_req_wdata};

  // result of the request issued RESULT_DELAY cycles ago
  for (genvar e = 0; e < N; e++) begin : g_result
    assign result[e] = track_valid_q[RESULT_DELAY] & (track_index_q[RESULT_DELAY] == INDEX_W'(e));
  end

  assign nacked = result & {N{nack}};
  assign released = result & ~{N{nack}};

  // an entry nacked this cycle already blocks its bank, because the next
  // issue is the first one that the ordering window no longer covers.
  assign blocking = held_q & (~inflight_q | lead_q | nacked);

  for (genvar e = 0; e < N; e++) begin : g_select
    assign ready_entry[e] = held_q[e] & ~inflight_q[e] & ~(|(depend_q[e] & blocking));
    assign head[e] = ~(|(depend_q[e] & ~released));
    assign same_bank[e] = held_q[e] & (bank[e] == new_bank);
  end

  // the token entry waits out of normal issue so that it is out of flight in
  // its token cycle. it is a chain head, so its depend mask has been empty
  // since its choice, and held and out of flight is enough: this keeps the
  // late nack off the token terms.
  assign token_issue = token & (|(token_entry_q & held_q & ~inflight_q));
  assign eligible = ready_entry & ~token_entry_q & {N{~token_issue}};

  // token choice, oldest chain head not yet chosen in this pass
  assign chain_head = held_q & ~released & head;
  assign unpassed = chain_head & ~passed_q;
  assign choice_pool = (|unpassed) ? unpassed : chain_head;

  for (genvar e = 0; e < N; e++) begin : g_choice
    assign chosen[e] = choice_pool[e] & ~(|(older_q[e] & choice_pool));
  end

  for (genvar e = 0; e < N; e++) begin : g_oldest
    assign oldest[e] = (eligible[e] & ~(|(older_q[e] & eligible))) | (token_issue & token_entry_q[e]);
  end

  assign any_eligible = token_issue | (|eligible);

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && token_issue) begin
      assert ((token_entry_q & ready_entry) != '0);
    end
  end
`endif

  // lowest free entry
  always_comb begin
    free = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!held_q[e]) begin
        free = '0;
        free[e] = 1'b1;
      end
    end
  end

  assign accept = core_req_valid & core_req_ready;
  assign alloc = free & {N{accept}};

  // the request arrives late in the cycle, so the slot, index and ready terms
  // are prepared from registers and the request only gates them at the end.
  assign new_head = ~(|(same_bank & ~released));
  assign new_blocked = |(same_bank & blocking);
  assign bypass_slot = free & {N{core_req_ready & ~any_eligible}};
  assign issue_new = core_req_valid & ~new_blocked;
  assign issued = oldest | (bypass_slot & {N{issue_new}});
  assign issue_valid = any_eligible | (core_req_ready & issue_new);
  assign issued_source = any_eligible ? oldest : free;

  always_comb begin
    issued_index = '0;
    for (int e = 0; e < N; e++) begin
      if (issued_source[e]) begin
        issued_index = issued_index | INDEX_W'(e);
      end
    end
  end

  // entry state
  assign held_kept = held_q & ~released;
  assign held_next = held_kept | alloc;
  assign full_kept = &held_kept;
  assign full_with_new = &(held_kept | free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      inflight_q <= '0;
      lead_q <= '0;
      core_req_ready <= 1'b0;
    end else begin
      held_q <= held_next;
      inflight_q <= (inflight_q & ~result) | issued;
      lead_q <= (lead_q & ~released) | (nacked & ~depend_any);
      core_req_ready <= ~hold & ~(accept ? full_with_new : full_kept);
    end
  end

  // pass flags and the token entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_q <= '0;
      token_entry_q <= '0;
    end else if (token_choice) begin
      passed_q <= ((|unpassed) ? passed_q : '0) | chosen | alloc;
      token_entry_q <= chosen;
    end else begin
      passed_q <= passed_q | alloc;
      token_entry_q <= token ? '0 : (token_entry_q & ~released);
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic gated_clk;

    assign depend_any[e] = |depend_q[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_q[e] <= '0;
        depend_q[e] <= '0;
        older_q[e] <= '0;
      end else if (alloc[e]) begin
        age_q[e] <= '0;
        depend_q[e] <= same_bank & ~released;
        older_q[e] <= held_q;
      end else begin
        if (age_tick && age_q[e] != AGE_MAX) begin
          age_q[e] <= age_q[e] + 1'b1;
        end
        depend_q[e] <= depend_q[e] & ~released;
        older_q[e] <= older_q[e] & ~alloc;
      end
    end

    // payload, written whenever the core offers a request to this free entry
    icn_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_req_valid & free[e]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [ROUTE_W-1:0] bank_q;
    logic [STORE_W-1:0] store_q;

    always_ff @(posedge gated_clk) begin
      bank_q <= new_bank;
      store_q <= new_store;
    end

    assign bank[e] = bank_q;
    assign store[e] = store_q;
  end

  // issue register, oldest eligible entry or the new request
  always_comb begin
    entry_word = '0;
    for (int e = 0; e < N; e++) begin
      entry_word = entry_word | ({PAYLOAD_W{oldest[e]}} & {token_issue ? TOKEN_AGE : age_q[e], head[e], bank[e], store[e]});
    end
  end

  assign new_word = {AGE_W'(0), new_head, new_bank, new_store};

  // the issue gate's clock pin sits high in the tree, so its enable is taken
  // from registers: any entry out of flight may issue, and the late nack
  // stays off the gate
  icn_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    ((|(held_q & ~inflight_q)) | core_req_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge issue_gated_clk) begin
    issue_word_q <= any_eligible ? entry_word : new_word;
  end

  assign {issue.age, issue.head, issue.route, issue.addr, issue.tag, issue.write, issue.strb, issue.wdata} = issue_word_q;
  assign issue.valid = issue_valid_q;

  // index of each issued entry until its result arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid_q <= '0;
    end else begin
      track_valid_q <= {track_valid_q[RESULT_DELAY-1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    track_index_q[0] <= issued_index;
    for (int k = 1; k <= RESULT_DELAY; k++) begin
      track_index_q[k] <= track_index_q[k-1];
    end
  end

  assign busy = |held_q;

endmodule
