module icn_core_port_miter
  import icn_pkg::ADDR_W, icn_pkg::DATA_W, icn_pkg::STRB_W, icn_pkg::TAG_W, icn_pkg::request_t;
(
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              hold,
  input logic              age_tick,
  input logic              token_choice,
  input logic              token,
  input logic              core_req_valid,
  input logic              core_req_write,
  input logic [ADDR_W-1:0] core_req_addr,
  input logic [DATA_W-1:0] core_req_wdata,
  input logic [STRB_W-1:0] core_req_strb,
  input logic [TAG_W-1:0]  core_req_tag,
  input logic              nack
);

  localparam int N = icn_pkg::REPLAY_ENTRIES;

  logic gold_ready, mutant_ready;
  request_t gold_issue, mutant_issue;
  logic gold_busy, mutant_busy;

  icn_core_port gold (
    .clk, .rst_n, .scan_en, .hold, .age_tick, .token_choice, .token,
    .core_req_valid, .core_req_ready (gold_ready),
    .core_req_write, .core_req_addr, .core_req_wdata, .core_req_strb, .core_req_tag,
    .issue (gold_issue), .nack, .busy (gold_busy)
  );

`ifdef SUBSET
  // any nonzero set of entries takes the inverted reset value
  logic [N-1:0] mutated;

  // an uninitialized register that keeps its value, since the frontend drops the anyconst attribute
  always_ff @(posedge clk) begin
    mutated <= mutated;
  end

  always_comb assume (mutated != '0);

  icn_core_port_subset mutant (
    .mutated,
`else
  icn_core_port_mutant mutant (
`endif
    .clk, .rst_n, .scan_en, .hold, .age_tick, .token_choice, .token,
    .core_req_valid, .core_req_ready (mutant_ready),
    .core_req_write, .core_req_addr, .core_req_wdata, .core_req_strb, .core_req_tag,
    .issue (mutant_issue), .nack, .busy (mutant_busy)
  );

  // state that the mutation leaves alone
  logic same_control;
  logic same_entries;
  logic same_clock_gates;
  logic [N-1:0] same_gate;
  logic [N-1:0] same_age;

  assign same_control = gold.held_q == mutant.held_q
      && gold.inflight_q == mutant.inflight_q
      && gold.lead_q == mutant.lead_q
      && gold.passed_q == mutant.passed_q
      && gold.token_entry_q == mutant.token_entry_q
      && gold.core_req_ready == mutant.core_req_ready
      && gold.issue_valid_q == mutant.issue_valid_q
      && gold.issue_word_q == mutant.issue_word_q
      && gold.track_valid_q == mutant.track_valid_q
      && gold.track_index_q == mutant.track_index_q;

  assign same_entries = gold.depend_q == mutant.depend_q
      && gold.older_q == mutant.older_q
      && gold.bank == mutant.bank
      && gold.store == mutant.store;

  // a free entry may carry any age, a held one the same age in both
  for (genvar e = 0; e < N; e++) begin : g_entry
    assign same_gate[e] = gold.g_entry[e].u_gate.u_icg.enable_latch == mutant.g_entry[e].u_gate.u_icg.enable_latch;
    assign same_age[e] = !gold.held_q[e] || gold.age_q[e] == mutant.age_q[e];
  end

  assign same_clock_gates = &same_gate
      && gold.u_issue_gate.u_icg.enable_latch == mutant.u_issue_gate.u_icg.enable_latch;

  // both copies power up in the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (same_control && same_entries && same_clock_gates);
      assume (gold.age_q == mutant.age_q);
    end
  end

  // ports and the invariant that carries them
  always_comb begin
    assert (gold_ready == mutant_ready);
    assert (gold_issue == mutant_issue);
    assert (gold_busy == mutant_busy);
`ifndef PORTS_ONLY
    assert (same_control);
    assert (same_entries);
    assert (same_clock_gates);
    assert (&same_age);
`endif
  end

endmodule
