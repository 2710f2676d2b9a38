module icn_bank_port
  import icn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  request_t               request,
  output logic                   bank_req_valid,
  output logic                   bank_req_write,
  output logic [BANK_ADDR_W-1:0] bank_req_addr,
  output logic [DATA_W-1:0]      bank_req_wdata,
  output logic [STRB_W-1:0]      bank_req_strb,
  output logic [ROUTE_W-1:0]     bank_req_source,
  output logic [TAG_W-1:0]       bank_req_tag,
  input  logic [DATA_W-1:0]      bank_rsp_rdata,
  output response_t              response
);

  logic [1:0] valid_q;
  logic [1:0][TAG_W-1:0] tag_q;
  response_t captured;
  logic unused_request;

  // request straight from the stage-3 output register
  assign bank_req_valid = request.valid;
  assign bank_req_write = request.write;
  assign bank_req_addr = request.addr;
  assign bank_req_wdata = request.wdata;
  assign bank_req_strb = request.strb;
  assign bank_req_source = request.route;
  assign bank_req_tag = request.tag;
  assign unused_request = ^{request.age, request.head};

  // keep valid and tag until the read data is due
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], request.valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[0], request.tag};
  end

  assign captured.valid = valid_q[1];
  assign captured.tag = tag_q[1];
  assign captured.rdata = bank_rsp_rdata;

  icn_response_reg u_response_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .d       (captured),
    .q       (response)
  );

endmodule
