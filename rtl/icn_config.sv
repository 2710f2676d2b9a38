module icn_config
  import icn_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       request,
  input  logic                       request_write,
  input  logic [APB_ADDR_W-1:2]      request_addr,
  input  logic [31:0]                request_wdata,
  output logic                       acknowledge,
  output logic [31:0]                response_rdata,
  output logic                       hold,
  output logic [3*CORES-1:0]         enable,
  input  logic [TILES-1:0]           tile_idle,
  input  logic [TILES-1:0][11:0]     tile_nack_count
);

  localparam logic [APB_ADDR_W-1:2] CONTROL = 10'h000;
  localparam logic [APB_ADDR_W-1:2] STATUS = 10'h001;
  localparam logic [APB_ADDR_W-1:2] ENABLE0 = 10'h004;
  localparam logic [APB_ADDR_W-1:2] NACK_COUNT1 = 10'h010;

  logic request_sync;
  logic access;
  logic idle_q;
  logic [5:0][31:0] enable_q;
  logic [31:0] nack_counter_q [3];
  logic [31:0] read_data;

  icn_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // act once per request, drop acknowledge after request falls
  assign access = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // control and enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (access && request_write && request_addr == CONTROL) begin
      hold <= request_wdata[0];
    end
  end

  for (genvar w = 0; w < 6; w++) begin : g_enable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q[w] <= '1;
      end else if (access && request_write && request_addr == ENABLE0 + 10'(w)) begin
        enable_q[w] <= request_wdata;
      end
    end

    assign enable[32*w +: 32] = enable_q[w];
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= &tile_idle;
    end
  end

  // nack counters, two adder stages and the accumulators
  for (genvar s = 0; s < 3; s++) begin : g_counter
    logic [3:0][4:0] pair_sum_q;
    logic [6:0] stage_sum_q;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_sum_q[p] <= '0;
        end else begin
          pair_sum_q[p] <= 5'(tile_nack_count[2*p][4*s +: 4]) + 5'(tile_nack_count[2*p+1][4*s +: 4]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_sum_q <= '0;
        nack_counter_q[s] <= '0;
      end else begin
        stage_sum_q <= 7'(pair_sum_q[0]) + 7'(pair_sum_q[1]) + 7'(pair_sum_q[2]) + 7'(pair_sum_q[3]);
        nack_counter_q[s] <= nack_counter_q[s] + 32'(stage_sum_q);
      end
    end
  end

  // read data, sampled once per access
  always_comb begin
    case (request_addr)
      CONTROL: read_data = {31'b0, hold};
      STATUS: read_data = {31'b0, idle_q};
      ENABLE0: read_data = enable_q[0];
      ENABLE0 + 10'd1: read_data = enable_q[1];
      ENABLE0 + 10'd2: read_data = enable_q[2];
      ENABLE0 + 10'd3: read_data = enable_q[3];
      ENABLE0 + 10'd4: read_data = enable_q[4];
      ENABLE0 + 10'd5: read_data = enable_q[5];
      NACK_COUNT1: read_data = nack_counter_q[0];
      NACK_COUNT1 + 10'd1: read_data = nack_counter_q[1];
      NACK_COUNT1 + 10'd2: read_data = nack_counter_q[2];
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= read_data;
    end
  end

endmodule
