module icn_apb
  import icn_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  test_mode,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:2] apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  main_rst_n,
  output logic                  request,
  output logic                  request_write,
  output logic [APB_ADDR_W-1:2] request_addr,
  output logic [31:0]           request_wdata,
  input  logic                  acknowledge,
  input  logic [31:0]           response_rdata
);

  logic reset_sync_n;
  logic reset_stage_q;
  logic rst_n;
  logic main_ready;
  logic acknowledge_sync;
  logic known;
  logic idle;

  // reset synchronizer and two timed stages
  icn_reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge pclk) begin
    reset_stage_q <= reset_sync_n;
    rst_n <= reset_stage_q;
  end

  // crossing inputs
  icn_sync u_main_ready_sync (
    .clk (pclk),
    .d   (main_rst_n),
    .q   (main_ready)
  );

  icn_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // register map
  always_comb begin
    case (apb_paddr)
      10'h000, 10'h001: known = 1'b1;
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009: known = 1'b1;
      10'h010, 10'h011, 10'h012: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign idle = ~request & ~apb_pready;

  // four-phase handshake towards the clk domain
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready && apb_penable) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (request && !main_ready) begin
      request <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      apb_pready <= 1'b1;
      apb_prdata <= response_rdata;
    end else if (idle && apb_psel && (!main_ready || !known)) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (idle && apb_psel && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // no reset, held while request is high
  always_ff @(posedge pclk) begin
    if (idle && apb_psel && !acknowledge_sync) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

endmodule
