module icn_req_switch
  import icn_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            tile_id,
  input  logic [RADIX-1:0]      enable,
  input  request_t [RADIX-1:0]  request_in,
  output request_t [RADIX-1:0]  request_out,
  output logic [RADIX-1:0]      grant_valid,
  output logic [RADIX-1:0][1:0] grant_output,
  output logic [RADIX-1:0]      nack
);

  localparam int WINDOW_W = (WINDOW_CYCLES < 8) ? 3 : (WINDOW_CYCLES < 16) ? 4 : 5;
  localparam logic [WINDOW_W-1:0] WINDOW_START = WINDOW_W'(WINDOW_CYCLES);

  logic [RADIX-1:0][1:0] target;
  logic [RADIX-1:0][RADIX-1:0] routed;
  logic [RADIX-1:0][RADIX-1:0] window_open;
  logic [RADIX-1:0][AGE_W-1:0] age;
  logic [RADIX-1:0][RADIX-1:0] age_above;
  logic [RADIX-1:0][RADIX-1:0] age_equal;
  logic [RADIX-1:0] enable_relative;
  logic [RADIX-1:0][RADIX-1:0] arbiter_request;
  logic [RADIX-1:0][RADIX-1:0] grant;
  logic [RADIX-1:0][RADIX-1:0] granted;
  logic [RADIX-1:0][REQUEST_W-1:0] forwarded;

  // route and source digits, numbered relative to the tile
  for (genvar i = 0; i < RADIX; i++) begin : g_input
    logic [ROUTE_W-1:0] route;
    logic [1:0] source;
    request_t rewritten;

    assign route = request_in[i].route;
    assign age[i] = request_in[i].age;

    if (STAGE == 1) begin : g_stage1
      logic unused_tile;
      assign unused_tile = tile_id[0];
      assign target[i] = route[5:4] ^ tile_id[2:1];
      assign source = 2'(i);
      assign rewritten.route = {source, route[3:0]};
    end else if (STAGE == 2) begin : g_stage2
      assign target[i] = {route[3] ^ tile_id[0], route[2]};
      assign source = 2'(i) ^ tile_id[2:1];
      assign rewritten.route = {route[5:4], source, route[1:0]};
    end else begin : g_stage3
      logic unused_tile;
      assign unused_tile = ^tile_id[2:1];
      assign target[i] = route[1:0];
      assign source = {1'(i >> 1) ^ tile_id[0], 1'(i)};
      assign rewritten.route = {route[3:2], source, route[5:4]};
    end

    assign rewritten.age = request_in[i].age;
    assign rewritten.head = request_in[i].head;
    assign rewritten.valid = 1'b1;
    assign rewritten.addr = request_in[i].addr;
    assign rewritten.tag = request_in[i].tag;
    assign rewritten.write = request_in[i].write;
    assign rewritten.strb = request_in[i].strb;
    assign rewritten.wdata = request_in[i].wdata;
    assign forwarded[i] = rewritten;

    // ordering windows, one per input and output
    for (genvar o = 0; o < RADIX; o++) begin : g_window
      logic [WINDOW_W-1:0] window_q;

      assign routed[i][o] = request_in[i].valid & (target[i] == 2'(o));
      assign window_open[i][o] = (window_q != '0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          window_q <= '0;
        end else if (routed[i][o] && !grant[o][i]) begin
          window_q <= WINDOW_START;
        end else if (window_q != '0) begin
          window_q <= window_q - 1'b1;
        end
      end
    end

    for (genvar o = 0; o < RADIX; o++) begin : g_grant
      assign granted[i][o] = grant[o][i];
    end

    assign grant_valid[i] = |granted[i];

    assign grant_output[i] = target[i];
    assign nack[i] = request_in[i].valid & ~grant_valid[i];
  end

  // age comparisons, shared by the four arbiters
  // (age_above[i][j] is set when input j is older than input i)
  for (genvar i = 0; i < RADIX; i++) begin : g_age
    assign age_above[i][i] = 1'b0;
    assign age_equal[i][i] = 1'b1;

    for (genvar j = i + 1; j < RADIX; j++) begin : g_pair
      logic above;
      logic equal;

      assign above = (age[j] > age[i]);
      assign equal = (age[j] == age[i]);
      assign age_above[i][j] = above;
      assign age_above[j][i] = ~above & ~equal;
      assign age_equal[i][j] = equal;
      assign age_equal[j][i] = equal;
    end
  end

  // one arbiter per output, and the crossbar
  for (genvar o = 0; o < RADIX; o++) begin : g_output
    logic [REQUEST_W-1:0] crossing [RADIX];
    logic [REQUEST_W-1:0] selected;

    if (STAGE == 1) begin : g_stage1
      assign enable_relative[o] = enable[2'(o) ^ tile_id[2:1]];
    end else if (STAGE == 2) begin : g_stage2
      assign enable_relative[o] = enable[{1'(o >> 1) ^ tile_id[0], 1'(o)}];
    end else begin : g_stage3
      assign enable_relative[o] = enable[o];
    end

    // followers are nacked while a window is open, heads always arbitrate
    for (genvar i = 0; i < RADIX; i++) begin : g_request
      assign arbiter_request[o][i] = routed[i][o] & (request_in[i].head | ~window_open[i][o]);
      assign crossing[i] = {REQUEST_W{grant[o][i]}} & forwarded[i];
    end

    icn_arbiter u_arbiter (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enable_relative[o]),
      .request   (arbiter_request[o]),
      .age_above (age_above),
      .age_equal (age_equal),
      .grant     (grant[o])
    );

    assign selected = crossing[0] | crossing[1] | crossing[2] | crossing[3];

    icn_request_reg u_output_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .d       (request_t'(selected)),
      .q       (request_out[o])
    );
  end

  // one core holds the token in each cycle, and its request is the oldest
  // wherever it goes, so it is granted at every enabled output. the check
  // waits for a first reset, since registers power up at random.
`ifndef SYNTHESIS
  logic [RADIX-1:0] token_request;
  logic reset_seen = 1'b0;

  for (genvar i = 0; i < RADIX; i++) begin : g_token_check
    assign token_request[i] = request_in[i].valid & (request_in[i].age == '1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ($countones(token_request) <= 1);
      for (int i = 0; i < RADIX; i++) begin
        if (token_request[i] && enable_relative[target[i]]) begin
          assert (request_in[i].head && grant_valid[i]);
        end
      end
    end
  end
`endif

endmodule
