module icn_top
  import icn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [35:0]                   scan_in,
  output logic [35:0]                   scan_out,

  input  logic [CORES-1:0]              core_req_valid,
  output logic [CORES-1:0]              core_req_ready,
  input  logic [CORES-1:0]              core_req_write,
  input  logic [CORES*ADDR_W-1:0]       core_req_addr,
  input  logic [CORES*DATA_W-1:0]       core_req_wdata,
  input  logic [CORES*STRB_W-1:0]       core_req_strb,
  input  logic [CORES*TAG_W-1:0]        core_req_tag,
  output logic [CORES-1:0]              core_rsp_valid,
  output logic [CORES*DATA_W-1:0]       core_rsp_rdata,
  output logic [CORES*TAG_W-1:0]        core_rsp_tag,

  output logic [CORES-1:0]              bank_req_valid,
  output logic [CORES-1:0]              bank_req_write,
  output logic [CORES*BANK_ADDR_W-1:0]  bank_req_addr,
  output logic [CORES*DATA_W-1:0]       bank_req_wdata,
  output logic [CORES*STRB_W-1:0]       bank_req_strb,
  output logic [CORES*ROUTE_W-1:0]      bank_req_source,
  output logic [CORES*TAG_W-1:0]        bank_req_tag,
  input  logic [CORES*DATA_W-1:0]       bank_rsp_rdata,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [APB_ADDR_W-1:0]         apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr
);

  logic reset_sync_n;
  logic reset_a_q;
  logic reset_top_q;
  logic request;
  logic request_write;
  logic [APB_ADDR_W-1:2] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic hold;
  logic [3*CORES-1:0] enable;
  logic [TILES-1:0][24:0] config_word;
  logic [TILES-1:0] tile_hold;
  logic [TILES-1:0][23:0] tile_enable;
  logic [TILES-1:0] tile_idle;
  logic [TILES-1:0][11:0] tile_nack_count;
  logic [TILES-1:0] config_idle;
  logic [TILES-1:0][11:0] config_nack_count;
  logic [TILES-1:0][3:0] tile_scan_in;
  logic [TILES-1:0][3:0] tile_scan_out;
  logic unused_inputs;

  logic [TILES-1:0][LONG_LINKS*REQUEST_W-1:0] long_out_req;
  logic [TILES-1:0][LONG_LINKS*RETURN_W-1:0] long_out_ret;
  logic [TILES-1:0][LONG_LINKS*REQUEST_W-1:0] long_in_req;
  logic [TILES-1:0][LONG_LINKS*RETURN_W-1:0] long_in_ret;
  logic [TILES-1:0][SHORT_LINKS*REQUEST_W-1:0] short_out_req;
  logic [TILES-1:0][SHORT_LINKS*RETURN_W-1:0] short_out_ret;
  logic [TILES-1:0][SHORT_LINKS*REQUEST_W-1:0] short_in_req;
  logic [TILES-1:0][SHORT_LINKS*RETURN_W-1:0] short_in_ret;

  assign scan_out[35:32] = '0;
  assign unused_inputs = ^{scan_in[35:32], apb_paddr[1:0]};

  // Each tile's scan inputs and outputs pass an AND with scan_en, so that the
  // functional mode, which holds scan_en low, times no path between the scan
  // pins on the left edge and a tile up to 2 mm away.
  for (genvar t = 0; t < TILES; t++) begin : g_scan
    assign tile_scan_in[t] = scan_in[4*t +: 4] & {4{scan_en}};
    assign scan_out[4*t +: 4] = tile_scan_out[t] & {4{scan_en}};
  end

  // main reset, stage A here and stage B in each tile and for the registers
  icn_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_a_q <= reset_sync_n;
    reset_top_q <= reset_a_q;
  end

  // registers
  icn_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[APB_ADDR_W-1:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .main_rst_n     (reset_top_q),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  icn_config u_config (
    .clk             (clk),
    .rst_n           (reset_top_q),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .hold            (hold),
    .enable          (enable),
    .tile_idle       (config_idle),
    .tile_nack_count (config_nack_count)
  );

  // The register block and a far tile can stand 2 mm apart, so configuration
  // crosses the spine in three register stages each way.
  for (genvar t = 0; t < TILES; t++) begin : g_config
    logic [12:0] tile_status;
    logic [12:0] config_status;

    // hold, then the stage 3, stage 2 and stage 1 enable bytes of tile t
    assign config_word[t] = {hold, enable[128+8*t +: 8], enable[64+8*t +: 8], enable[8*t +: 8]};

    icn_pipeline #(
      .WIDTH       (25),
      .STAGES      (3),
      .RESET_VALUE ({1'b0, 24'hFFFFFF})
    ) u_to_tile (
      .clk   (clk),
      .rst_n (reset_a_q),
      .d     (config_word[t]),
      .q     ({tile_hold[t], tile_enable[t]})
    );

    assign tile_status = {tile_idle[t], tile_nack_count[t]};

    icn_pipeline #(
      .WIDTH       (13),
      .STAGES      (3),
      .RESET_VALUE ({1'b1, 12'h000})
    ) u_from_tile (
      .clk   (clk),
      .rst_n (reset_a_q),
      .d     (tile_status),
      .q     (config_status)
    );

    assign {config_idle[t], config_nack_count[t]} = config_status;
  end

  // long links to tile t ^ 2d, short links to tile t ^ 1
  for (genvar t = 0; t < TILES; t++) begin : g_links
    for (genvar k = 0; k < 2; k++) begin : g_switch
      // every long link takes one register stage in the spine
      for (genvar d = 1; d < RADIX; d++) begin : g_long
        localparam int L = 3 * k + d - 1;
        localparam int T = t ^ (2 * d);

        icn_link_stage u_link_stage (
          .clk         (clk),
          .rst_n       (reset_a_q),
          .request_in  (long_out_req[t][L*REQUEST_W +: REQUEST_W]),
          .request_out (long_in_req[T][L*REQUEST_W +: REQUEST_W]),
          .return_in   (long_in_ret[T][L*RETURN_W +: RETURN_W]),
          .return_out  (long_out_ret[t][L*RETURN_W +: RETURN_W])
        );
      end
      for (genvar m = 0; m < 2; m++) begin : g_short
        localparam int S_OUT = 2 * k + m;
        localparam int S_IN = 2 * m + k;
        assign short_in_req[t^1][S_IN*REQUEST_W +: REQUEST_W] = short_out_req[t][S_OUT*REQUEST_W +: REQUEST_W];
        assign short_out_ret[t][S_OUT*RETURN_W +: RETURN_W] = short_in_ret[t^1][S_IN*RETURN_W +: RETURN_W];
      end
    end
  end

  // tiles
  icn_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd0),
    .arb_enable      (tile_enable[0]),
    .hold            (tile_hold[0]),
    .idle            (tile_idle[0]),
    .nack_count      (tile_nack_count[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[0]),
    .scan_out        (tile_scan_out[0]),
    .core_req_valid  (core_req_valid[7:0]),
    .core_req_ready  (core_req_ready[7:0]),
    .core_req_write  (core_req_write[7:0]),
    .core_req_addr   (core_req_addr[127:0]),
    .core_req_wdata  (core_req_wdata[255:0]),
    .core_req_strb   (core_req_strb[31:0]),
    .core_req_tag    (core_req_tag[31:0]),
    .core_rsp_valid  (core_rsp_valid[7:0]),
    .core_rsp_rdata  (core_rsp_rdata[255:0]),
    .core_rsp_tag    (core_rsp_tag[31:0]),
    .bank_req_valid  (bank_req_valid[7:0]),
    .bank_req_write  (bank_req_write[7:0]),
    .bank_req_addr   (bank_req_addr[79:0]),
    .bank_req_wdata  (bank_req_wdata[255:0]),
    .bank_req_strb   (bank_req_strb[31:0]),
    .bank_req_source (bank_req_source[47:0]),
    .bank_req_tag    (bank_req_tag[31:0]),
    .bank_rsp_rdata  (bank_rsp_rdata[255:0]),
    .long_out_req    (long_out_req[0]),
    .long_out_ret    (long_out_ret[0]),
    .long_in_req     (long_in_req[0]),
    .long_in_ret     (long_in_ret[0]),
    .short_out_req   (short_out_req[0]),
    .short_out_ret   (short_out_ret[0]),
    .short_in_req    (short_in_req[0]),
    .short_in_ret    (short_in_ret[0])
  );

  icn_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd1),
    .arb_enable      (tile_enable[1]),
    .hold            (tile_hold[1]),
    .idle            (tile_idle[1]),
    .nack_count      (tile_nack_count[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1]),
    .scan_out        (tile_scan_out[1]),
    .core_req_valid  (core_req_valid[15:8]),
    .core_req_ready  (core_req_ready[15:8]),
    .core_req_write  (core_req_write[15:8]),
    .core_req_addr   (core_req_addr[255:128]),
    .core_req_wdata  (core_req_wdata[511:256]),
    .core_req_strb   (core_req_strb[63:32]),
    .core_req_tag    (core_req_tag[63:32]),
    .core_rsp_valid  (core_rsp_valid[15:8]),
    .core_rsp_rdata  (core_rsp_rdata[511:256]),
    .core_rsp_tag    (core_rsp_tag[63:32]),
    .bank_req_valid  (bank_req_valid[15:8]),
    .bank_req_write  (bank_req_write[15:8]),
    .bank_req_addr   (bank_req_addr[159:80]),
    .bank_req_wdata  (bank_req_wdata[511:256]),
    .bank_req_strb   (bank_req_strb[63:32]),
    .bank_req_source (bank_req_source[95:48]),
    .bank_req_tag    (bank_req_tag[63:32]),
    .bank_rsp_rdata  (bank_rsp_rdata[511:256]),
    .long_out_req    (long_out_req[1]),
    .long_out_ret    (long_out_ret[1]),
    .long_in_req     (long_in_req[1]),
    .long_in_ret     (long_in_ret[1]),
    .short_out_req   (short_out_req[1]),
    .short_out_ret   (short_out_ret[1]),
    .short_in_req    (short_in_req[1]),
    .short_in_ret    (short_in_ret[1])
  );

  icn_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd2),
    .arb_enable      (tile_enable[2]),
    .hold            (tile_hold[2]),
    .idle            (tile_idle[2]),
    .nack_count      (tile_nack_count[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[2]),
    .scan_out        (tile_scan_out[2]),
    .core_req_valid  (core_req_valid[23:16]),
    .core_req_ready  (core_req_ready[23:16]),
    .core_req_write  (core_req_write[23:16]),
    .core_req_addr   (core_req_addr[383:256]),
    .core_req_wdata  (core_req_wdata[767:512]),
    .core_req_strb   (core_req_strb[95:64]),
    .core_req_tag    (core_req_tag[95:64]),
    .core_rsp_valid  (core_rsp_valid[23:16]),
    .core_rsp_rdata  (core_rsp_rdata[767:512]),
    .core_rsp_tag    (core_rsp_tag[95:64]),
    .bank_req_valid  (bank_req_valid[23:16]),
    .bank_req_write  (bank_req_write[23:16]),
    .bank_req_addr   (bank_req_addr[239:160]),
    .bank_req_wdata  (bank_req_wdata[767:512]),
    .bank_req_strb   (bank_req_strb[95:64]),
    .bank_req_source (bank_req_source[143:96]),
    .bank_req_tag    (bank_req_tag[95:64]),
    .bank_rsp_rdata  (bank_rsp_rdata[767:512]),
    .long_out_req    (long_out_req[2]),
    .long_out_ret    (long_out_ret[2]),
    .long_in_req     (long_in_req[2]),
    .long_in_ret     (long_in_ret[2]),
    .short_out_req   (short_out_req[2]),
    .short_out_ret   (short_out_ret[2]),
    .short_in_req    (short_in_req[2]),
    .short_in_ret    (short_in_ret[2])
  );

  icn_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd3),
    .arb_enable      (tile_enable[3]),
    .hold            (tile_hold[3]),
    .idle            (tile_idle[3]),
    .nack_count      (tile_nack_count[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3]),
    .scan_out        (tile_scan_out[3]),
    .core_req_valid  (core_req_valid[31:24]),
    .core_req_ready  (core_req_ready[31:24]),
    .core_req_write  (core_req_write[31:24]),
    .core_req_addr   (core_req_addr[511:384]),
    .core_req_wdata  (core_req_wdata[1023:768]),
    .core_req_strb   (core_req_strb[127:96]),
    .core_req_tag    (core_req_tag[127:96]),
    .core_rsp_valid  (core_rsp_valid[31:24]),
    .core_rsp_rdata  (core_rsp_rdata[1023:768]),
    .core_rsp_tag    (core_rsp_tag[127:96]),
    .bank_req_valid  (bank_req_valid[31:24]),
    .bank_req_write  (bank_req_write[31:24]),
    .bank_req_addr   (bank_req_addr[319:240]),
    .bank_req_wdata  (bank_req_wdata[1023:768]),
    .bank_req_strb   (bank_req_strb[127:96]),
    .bank_req_source (bank_req_source[191:144]),
    .bank_req_tag    (bank_req_tag[127:96]),
    .bank_rsp_rdata  (bank_rsp_rdata[1023:768]),
    .long_out_req    (long_out_req[3]),
    .long_out_ret    (long_out_ret[3]),
    .long_in_req     (long_in_req[3]),
    .long_in_ret     (long_in_ret[3]),
    .short_out_req   (short_out_req[3]),
    .short_out_ret   (short_out_ret[3]),
    .short_in_req    (short_in_req[3]),
    .short_in_ret    (short_in_ret[3])
  );

  icn_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd4),
    .arb_enable      (tile_enable[4]),
    .hold            (tile_hold[4]),
    .idle            (tile_idle[4]),
    .nack_count      (tile_nack_count[4]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[4]),
    .scan_out        (tile_scan_out[4]),
    .core_req_valid  (core_req_valid[39:32]),
    .core_req_ready  (core_req_ready[39:32]),
    .core_req_write  (core_req_write[39:32]),
    .core_req_addr   (core_req_addr[639:512]),
    .core_req_wdata  (core_req_wdata[1279:1024]),
    .core_req_strb   (core_req_strb[159:128]),
    .core_req_tag    (core_req_tag[159:128]),
    .core_rsp_valid  (core_rsp_valid[39:32]),
    .core_rsp_rdata  (core_rsp_rdata[1279:1024]),
    .core_rsp_tag    (core_rsp_tag[159:128]),
    .bank_req_valid  (bank_req_valid[39:32]),
    .bank_req_write  (bank_req_write[39:32]),
    .bank_req_addr   (bank_req_addr[399:320]),
    .bank_req_wdata  (bank_req_wdata[1279:1024]),
    .bank_req_strb   (bank_req_strb[159:128]),
    .bank_req_source (bank_req_source[239:192]),
    .bank_req_tag    (bank_req_tag[159:128]),
    .bank_rsp_rdata  (bank_rsp_rdata[1279:1024]),
    .long_out_req    (long_out_req[4]),
    .long_out_ret    (long_out_ret[4]),
    .long_in_req     (long_in_req[4]),
    .long_in_ret     (long_in_ret[4]),
    .short_out_req   (short_out_req[4]),
    .short_out_ret   (short_out_ret[4]),
    .short_in_req    (short_in_req[4]),
    .short_in_ret    (short_in_ret[4])
  );

  icn_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd5),
    .arb_enable      (tile_enable[5]),
    .hold            (tile_hold[5]),
    .idle            (tile_idle[5]),
    .nack_count      (tile_nack_count[5]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5]),
    .scan_out        (tile_scan_out[5]),
    .core_req_valid  (core_req_valid[47:40]),
    .core_req_ready  (core_req_ready[47:40]),
    .core_req_write  (core_req_write[47:40]),
    .core_req_addr   (core_req_addr[767:640]),
    .core_req_wdata  (core_req_wdata[1535:1280]),
    .core_req_strb   (core_req_strb[191:160]),
    .core_req_tag    (core_req_tag[191:160]),
    .core_rsp_valid  (core_rsp_valid[47:40]),
    .core_rsp_rdata  (core_rsp_rdata[1535:1280]),
    .core_rsp_tag    (core_rsp_tag[191:160]),
    .bank_req_valid  (bank_req_valid[47:40]),
    .bank_req_write  (bank_req_write[47:40]),
    .bank_req_addr   (bank_req_addr[479:400]),
    .bank_req_wdata  (bank_req_wdata[1535:1280]),
    .bank_req_strb   (bank_req_strb[191:160]),
    .bank_req_source (bank_req_source[287:240]),
    .bank_req_tag    (bank_req_tag[191:160]),
    .bank_rsp_rdata  (bank_rsp_rdata[1535:1280]),
    .long_out_req    (long_out_req[5]),
    .long_out_ret    (long_out_ret[5]),
    .long_in_req     (long_in_req[5]),
    .long_in_ret     (long_in_ret[5]),
    .short_out_req   (short_out_req[5]),
    .short_out_ret   (short_out_ret[5]),
    .short_in_req    (short_in_req[5]),
    .short_in_ret    (short_in_ret[5])
  );

  icn_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd6),
    .arb_enable      (tile_enable[6]),
    .hold            (tile_hold[6]),
    .idle            (tile_idle[6]),
    .nack_count      (tile_nack_count[6]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[6]),
    .scan_out        (tile_scan_out[6]),
    .core_req_valid  (core_req_valid[55:48]),
    .core_req_ready  (core_req_ready[55:48]),
    .core_req_write  (core_req_write[55:48]),
    .core_req_addr   (core_req_addr[895:768]),
    .core_req_wdata  (core_req_wdata[1791:1536]),
    .core_req_strb   (core_req_strb[223:192]),
    .core_req_tag    (core_req_tag[223:192]),
    .core_rsp_valid  (core_rsp_valid[55:48]),
    .core_rsp_rdata  (core_rsp_rdata[1791:1536]),
    .core_rsp_tag    (core_rsp_tag[223:192]),
    .bank_req_valid  (bank_req_valid[55:48]),
    .bank_req_write  (bank_req_write[55:48]),
    .bank_req_addr   (bank_req_addr[559:480]),
    .bank_req_wdata  (bank_req_wdata[1791:1536]),
    .bank_req_strb   (bank_req_strb[223:192]),
    .bank_req_source (bank_req_source[335:288]),
    .bank_req_tag    (bank_req_tag[223:192]),
    .bank_rsp_rdata  (bank_rsp_rdata[1791:1536]),
    .long_out_req    (long_out_req[6]),
    .long_out_ret    (long_out_ret[6]),
    .long_in_req     (long_in_req[6]),
    .long_in_ret     (long_in_ret[6]),
    .short_out_req   (short_out_req[6]),
    .short_out_ret   (short_out_ret[6]),
    .short_in_req    (short_in_req[6]),
    .short_in_ret    (short_in_ret[6])
  );

  icn_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (reset_a_q),
    .tile_id         (3'd7),
    .arb_enable      (tile_enable[7]),
    .hold            (tile_hold[7]),
    .idle            (tile_idle[7]),
    .nack_count      (tile_nack_count[7]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7]),
    .scan_out        (tile_scan_out[7]),
    .core_req_valid  (core_req_valid[63:56]),
    .core_req_ready  (core_req_ready[63:56]),
    .core_req_write  (core_req_write[63:56]),
    .core_req_addr   (core_req_addr[1023:896]),
    .core_req_wdata  (core_req_wdata[2047:1792]),
    .core_req_strb   (core_req_strb[255:224]),
    .core_req_tag    (core_req_tag[255:224]),
    .core_rsp_valid  (core_rsp_valid[63:56]),
    .core_rsp_rdata  (core_rsp_rdata[2047:1792]),
    .core_rsp_tag    (core_rsp_tag[255:224]),
    .bank_req_valid  (bank_req_valid[63:56]),
    .bank_req_write  (bank_req_write[63:56]),
    .bank_req_addr   (bank_req_addr[639:560]),
    .bank_req_wdata  (bank_req_wdata[2047:1792]),
    .bank_req_strb   (bank_req_strb[255:224]),
    .bank_req_source (bank_req_source[383:336]),
    .bank_req_tag    (bank_req_tag[255:224]),
    .bank_rsp_rdata  (bank_rsp_rdata[2047:1792]),
    .long_out_req    (long_out_req[7]),
    .long_out_ret    (long_out_ret[7]),
    .long_in_req     (long_in_req[7]),
    .long_in_ret     (long_in_ret[7]),
    .short_out_req   (short_out_req[7]),
    .short_out_ret   (short_out_ret[7]),
    .short_in_req    (short_in_req[7]),
    .short_in_ret    (short_in_ret[7])
  );

endmodule
