module icn_tile
  import icn_pkg::TILE_PORTS, icn_pkg::RADIX, icn_pkg::ADDR_W, icn_pkg::BANK_ADDR_W;
  import icn_pkg::DATA_W, icn_pkg::STRB_W, icn_pkg::TAG_W, icn_pkg::ROUTE_W, icn_pkg::PRESCALE_W;
  import icn_pkg::SLOT_W, icn_pkg::TOKEN_LEAD;
  import icn_pkg::LONG_LINKS, icn_pkg::SHORT_LINKS, icn_pkg::REQUEST_W, icn_pkg::RETURN_W;
  import icn_pkg::request_t, icn_pkg::response_t, icn_pkg::return_t;
#(
  parameter int REPLAY_ENTRIES = icn_pkg::REPLAY_ENTRIES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [2:0]                         tile_id,
  input  logic [23:0]                        arb_enable,
  input  logic                               hold,
  output logic                               idle,
  output logic [11:0]                        nack_count,
  input  logic                               scan_en,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out,

  input  logic [TILE_PORTS-1:0]              core_req_valid,
  output logic [TILE_PORTS-1:0]              core_req_ready,
  input  logic [TILE_PORTS-1:0]              core_req_write,
  input  logic [TILE_PORTS*ADDR_W-1:0]       core_req_addr,
  input  logic [TILE_PORTS*DATA_W-1:0]       core_req_wdata,
  input  logic [TILE_PORTS*STRB_W-1:0]       core_req_strb,
  input  logic [TILE_PORTS*TAG_W-1:0]        core_req_tag,
  output logic [TILE_PORTS-1:0]              core_rsp_valid,
  output logic [TILE_PORTS*DATA_W-1:0]       core_rsp_rdata,
  output logic [TILE_PORTS*TAG_W-1:0]        core_rsp_tag,

  output logic [TILE_PORTS-1:0]              bank_req_valid,
  output logic [TILE_PORTS-1:0]              bank_req_write,
  output logic [TILE_PORTS*BANK_ADDR_W-1:0]  bank_req_addr,
  output logic [TILE_PORTS*DATA_W-1:0]       bank_req_wdata,
  output logic [TILE_PORTS*STRB_W-1:0]       bank_req_strb,
  output logic [TILE_PORTS*ROUTE_W-1:0]      bank_req_source,
  output logic [TILE_PORTS*TAG_W-1:0]        bank_req_tag,
  input  logic [TILE_PORTS*DATA_W-1:0]       bank_rsp_rdata,

  output logic [LONG_LINKS*REQUEST_W-1:0]    long_out_req,
  input  logic [LONG_LINKS*RETURN_W-1:0]     long_out_ret,
  input  logic [LONG_LINKS*REQUEST_W-1:0]    long_in_req,
  output logic [LONG_LINKS*RETURN_W-1:0]     long_in_ret,
  output logic [SHORT_LINKS*REQUEST_W-1:0]   short_out_req,
  input  logic [SHORT_LINKS*RETURN_W-1:0]    short_out_ret,
  input  logic [SHORT_LINKS*REQUEST_W-1:0]   short_in_req,
  output logic [SHORT_LINKS*RETURN_W-1:0]    short_in_ret
);

  logic reset_n;
  logic [2:0] tile_id_q;
  logic hold_q;
  logic [23:0] enable_q;
  logic [SLOT_W-1:0] slot_q;
  logic [SLOT_W-1:0] slot_next;
  logic age_tick;
  logic [TILE_PORTS-1:0] token_q;
  logic [TILE_PORTS-1:0] token_choice_q;

  logic [TILE_PORTS-1:0] core_busy;
  request_t [TILE_PORTS-1:0] issue;
  logic [TILE_PORTS-1:0] core_nack;
  response_t [TILE_PORTS-1:0] core_response;
  logic unused_scan;
  response_t [TILE_PORTS-1:0] bank_response;

  request_t [1:0][RADIX-1:0] stage1_out;
  logic [1:0][RADIX-1:0] stage1_grant_valid;
  logic [1:0][RADIX-1:0][1:0] stage1_grant_output;
  logic [1:0][RADIX-1:0] stage1_nack;
  logic [2:0][1:0] rsp_busy;
  logic [1:0][RADIX-1:0] stage1_return_nack;
  response_t [1:0][RADIX-1:0] stage1_return_response;

  request_t [1:0][RADIX-1:0] stage2_link;
  request_t [1:0][RADIX-1:0] stage2_in;
  request_t [1:0][RADIX-1:0] stage2_out;
  logic [1:0][RADIX-1:0] stage2_grant_valid;
  logic [1:0][RADIX-1:0][1:0] stage2_grant_output;
  logic [1:0][RADIX-1:0] stage2_nack;
  logic [1:0][RADIX-1:0] stage2_return_nack;
  response_t [1:0][RADIX-1:0] stage2_return_link;
  response_t [1:0][RADIX-1:0] stage2_return_response;
  logic [1:0][RADIX-1:0] stage2_nack_back;
  response_t [1:0][RADIX-1:0] stage2_response_back;

  request_t [1:0][RADIX-1:0] stage3_link;
  request_t [1:0][RADIX-1:0] stage3_in;
  request_t [1:0][RADIX-1:0] stage3_out;
  logic [1:0][RADIX-1:0] stage3_grant_valid;
  logic [1:0][RADIX-1:0][1:0] stage3_grant_output;
  logic [1:0][RADIX-1:0] stage3_nack;
  logic [1:0][RADIX-1:0] stage3_nack_back;
  response_t [1:0][RADIX-1:0] stage3_response_back;
  logic [2:0][2*RADIX-1:0] stage_nack_q;
  logic [2:0][3:0] nack_sum;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // reset stage B and configuration inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the tile index is tied at the top; registering it keeps the pin off the route decode
  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  // The tile's constraints give paths from tile_id_q two cycles, which holds
  // only while the register never changes out of reset. The check waits for a
  // first reset, since every register, the reset stage included, powers up at
  // random in the gate-level simulation of the top.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (tile_id_q == tile_id);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b0;
      enable_q <= '1;
    end else begin
      hold_q <= hold;
      enable_q <= arb_enable;
    end
  end

  // slot counter. every tile leaves reset in the same cycle, so the counters
  // agree, ages compare fairly across tiles and one core holds the token.
  assign slot_next = reset_n ? slot_q + 1'b1 : '0;

  always_ff @(posedge clk) begin
    slot_q <= slot_next;
  end

  assign age_tick = &slot_q[PRESCALE_W-1:0];

  // core 8t + p holds the token when the counter reads 8t + p, and its token
  // entry is chosen TOKEN_LEAD cycles earlier
  for (genvar c = 0; c < TILE_PORTS; c++) begin : g_token
    logic [SLOT_W-1:0] core_index;

    assign core_index = {tile_id_q, 3'(c)};

    always_ff @(posedge clk) begin
      token_q[c] <= (slot_next == core_index);
      token_choice_q[c] <= (slot_next + SLOT_W'(TOKEN_LEAD) == core_index);
    end
  end

  // core ports, 4k + i on stage-1 switch k input i
  for (genvar c = 0; c < TILE_PORTS; c++) begin : g_core
    icn_core_port #(
      .REPLAY_ENTRIES (REPLAY_ENTRIES)
    ) u_core_port (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .hold           (hold_q),
      .age_tick       (age_tick),
      .token_choice   (token_choice_q[c]),
      .token          (token_q[c]),
      .core_req_valid (core_req_valid[c]),
      .core_req_ready (core_req_ready[c]),
      .core_req_write (core_req_write[c]),
      .core_req_addr  (core_req_addr[ADDR_W*c +: ADDR_W]),
      .core_req_wdata (core_req_wdata[DATA_W*c +: DATA_W]),
      .core_req_strb  (core_req_strb[STRB_W*c +: STRB_W]),
      .core_req_tag   (core_req_tag[TAG_W*c +: TAG_W]),
      .issue          (issue[c]),
      .nack           (core_nack[c]),
      .busy           (core_busy[c])
    );

    assign core_rsp_valid[c] = core_response[c].valid;
    assign core_rsp_rdata[DATA_W*c +: DATA_W] = core_response[c].rdata;
    assign core_rsp_tag[TAG_W*c +: TAG_W] = core_response[c].tag;
  end

  for (genvar k = 0; k < 2; k++) begin : g_switch
    request_t local_request;
    return_t local_return;

    // stage 1
    icn_req_switch #(
      .STAGE (1)
    ) u_stage1 (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .tile_id      (tile_id_q),
      .enable       (enable_q[4*k +: 4]),
      .request_in   (issue[4*k +: 4]),
      .request_out  (stage1_out[k]),
      .grant_valid  (stage1_grant_valid[k]),
      .grant_output (stage1_grant_output[k]),
      .nack         (stage1_nack[k])
    );

    icn_rsp_switch #(
      .STAGE (1)
    ) u_stage1_rsp (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .grant_valid     (stage1_grant_valid[k]),
      .grant_output    (stage1_grant_output[k]),
      .own_nack        (stage1_nack[k]),
      .return_nack     (stage1_return_nack[k]),
      .return_response (stage1_return_response[k]),
      .nack            (core_nack[4*k +: 4]),
      .response        (core_response[4*k +: 4]),
      .busy            (rsp_busy[0][k])
    );

    // The local link to stage 2 takes a register stage of its own, as the long
    // links take one in the spine, so that every path has the same latency.
    icn_link_stage u_local_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .request_in  (stage1_out[k][0]),
      .request_out (local_request),
      .return_in   ({stage2_nack_back[k][0], stage2_response_back[k][0]}),
      .return_out  (local_return)
    );

    // stage-1 returns, the local one registered like the links
    for (genvar d = 0; d < RADIX; d++) begin : g_stage1_return
      return_t arriving;

      if (d == 0) begin : g_local
        assign arriving = local_return;
      end else begin : g_link
        assign arriving = long_out_ret[RETURN_W*(3*k+d-1) +: RETURN_W];
        assign long_out_req[REQUEST_W*(3*k+d-1) +: REQUEST_W] = stage1_out[k][d];
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          stage1_return_nack[k][d] <= 1'b0;
        end else begin
          stage1_return_nack[k][d] <= arriving.nack;
        end
      end

      icn_response_reg #(
        .GATED (d == 0)
      ) u_return_reg (
        .clk     (clk),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .d       (arriving.response),
        .q       (stage1_return_response[k][d])
      );
    end

    // stage-2 inputs, the local one registered like the links
    for (genvar d = 0; d < RADIX; d++) begin : g_stage2_input
      if (d == 0) begin : g_local
        assign stage2_link[k][d] = local_request;
      end else begin : g_link
        assign stage2_link[k][d] = long_in_req[REQUEST_W*(3*k+d-1) +: REQUEST_W];
        assign long_in_ret[RETURN_W*(3*k+d-1) +: RETURN_W] = {stage2_nack_back[k][d], stage2_response_back[k][d]};
      end

      icn_request_reg #(
        .GATED (d == 0)
      ) u_input_reg (
        .clk     (clk),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .d       (stage2_link[k][d]),
        .q       (stage2_in[k][d])
      );
    end

    // stage 2
    icn_req_switch #(
      .STAGE (2)
    ) u_stage2 (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .tile_id      (tile_id_q),
      .enable       (enable_q[8+4*k +: 4]),
      .request_in   (stage2_in[k]),
      .request_out  (stage2_out[k]),
      .grant_valid  (stage2_grant_valid[k]),
      .grant_output (stage2_grant_output[k]),
      .nack         (stage2_nack[k])
    );

    icn_rsp_switch #(
      .STAGE (2)
    ) u_stage2_rsp (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .grant_valid     (stage2_grant_valid[k]),
      .grant_output    (stage2_grant_output[k]),
      .own_nack        (stage2_nack[k]),
      .return_nack     (stage2_return_nack[k]),
      .return_response (stage2_return_response[k]),
      .nack            (stage2_nack_back[k]),
      .response        (stage2_response_back[k]),
      .busy            (rsp_busy[1][k])
    );

    // stage-2 returns, outputs 2 and 3 on short links
    for (genvar r = 0; r < RADIX; r++) begin : g_stage2_return
      if (r < 2) begin : g_local
        assign stage2_return_nack[k][r] = stage3_nack_back[r][k];
        assign stage2_return_link[k][r] = stage3_response_back[r][k];
      end else begin : g_link
        return_t arriving;
        assign arriving = short_out_ret[RETURN_W*(2*k+r-2) +: RETURN_W];
        assign stage2_return_nack[k][r] = arriving.nack;
        assign stage2_return_link[k][r] = arriving.response;
        assign short_out_req[REQUEST_W*(2*k+r-2) +: REQUEST_W] = stage2_out[k][r];
      end

      icn_response_reg #(
        .GATED (r < 2)
      ) u_return_reg (
        .clk     (clk),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .d       (stage2_return_link[k][r]),
        .q       (stage2_return_response[k][r])
      );
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_bank_switch

    // stage-3 inputs, 2 and 3 from the neighbour tile
    for (genvar j = 0; j < RADIX; j++) begin : g_stage3_input
      if (j < 2) begin : g_local
        assign stage3_link[m][j] = stage2_out[j][m];
      end else begin : g_link
        assign stage3_link[m][j] = short_in_req[REQUEST_W*(2*m+j-2) +: REQUEST_W];
        assign short_in_ret[RETURN_W*(2*m+j-2) +: RETURN_W] = {stage3_nack_back[m][j], stage3_response_back[m][j]};
      end

      icn_request_reg #(
        .GATED (j < 2)
      ) u_input_reg (
        .clk     (clk),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .d       (stage3_link[m][j]),
        .q       (stage3_in[m][j])
      );
    end

    // stage 3
    icn_req_switch #(
      .STAGE (3)
    ) u_stage3 (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .tile_id      (tile_id_q),
      .enable       (enable_q[16+4*m +: 4]),
      .request_in   (stage3_in[m]),
      .request_out  (stage3_out[m]),
      .grant_valid  (stage3_grant_valid[m]),
      .grant_output (stage3_grant_output[m]),
      .nack         (stage3_nack[m])
    );

    icn_rsp_switch #(
      .STAGE (3)
    ) u_stage3_rsp (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .grant_valid     (stage3_grant_valid[m]),
      .grant_output    (stage3_grant_output[m]),
      .own_nack        (stage3_nack[m]),
      .return_nack     ('0),
      .return_response (bank_response[4*m +: 4]),
      .nack            (stage3_nack_back[m]),
      .response        (stage3_response_back[m]),
      .busy            (rsp_busy[2][m])
    );

    // bank ports, 4m + o on stage-3 switch m output o
    for (genvar o = 0; o < RADIX; o++) begin : g_bank
      localparam int B = 4 * m + o;

      icn_bank_port u_bank_port (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .request         (stage3_out[m][o]),
        .bank_req_valid  (bank_req_valid[B]),
        .bank_req_write  (bank_req_write[B]),
        .bank_req_addr   (bank_req_addr[BANK_ADDR_W*B +: BANK_ADDR_W]),
        .bank_req_wdata  (bank_req_wdata[DATA_W*B +: DATA_W]),
        .bank_req_strb   (bank_req_strb[STRB_W*B +: STRB_W]),
        .bank_req_source (bank_req_source[ROUTE_W*B +: ROUTE_W]),
        .bank_req_tag    (bank_req_tag[TAG_W*B +: TAG_W]),
        .bank_rsp_rdata  (bank_rsp_rdata[DATA_W*B +: DATA_W]),
        .response        (bank_response[B])
      );
    end
  end

  // the nacks settle late in their cycle and are registered before they are counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_nack_q <= '0;
    end else begin
      stage_nack_q <= {stage3_nack, stage2_nack, stage1_nack};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_nack_sum
    logic [2*RADIX-1:0] nacks;
    logic [3:0] sum;

    assign nacks = stage_nack_q[s];

    always_comb begin
      sum = '0;
      for (int i = 0; i < 2 * RADIX; i++) begin
        sum = sum + 4'(nacks[i]);
      end
    end

    assign nack_sum[s] = sum;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
      nack_count <= '0;
    end else begin
      idle <= ~(|core_busy) & ~(|rsp_busy);
      nack_count <= nack_sum;
    end
  end

endmodule
