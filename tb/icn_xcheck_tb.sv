`timescale 1ns/1ps

module icn_xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  logic [63:0] core_req_valid = '0;
  wire [63:0] core_req_ready;
  logic [63:0] core_req_write = '0;
  logic [1023:0] core_req_addr = '0;
  logic [2047:0] core_req_wdata = '0;
  logic [255:0] core_req_strb = '0;
  logic [255:0] core_req_tag = '0;
  wire [63:0] core_rsp_valid;
  wire [2047:0] core_rsp_rdata;
  wire [255:0] core_rsp_tag;

  wire [63:0] bank_req_valid;
  wire [63:0] bank_req_write;
  wire [639:0] bank_req_addr;
  wire [2047:0] bank_req_wdata;
  wire [255:0] bank_req_strb;
  wire [383:0] bank_req_source;
  wire [255:0] bank_req_tag;
  logic [2047:0] bank_rsp_rdata = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  icn_top dut (.*);

  always #0.4715 clk = ~clk;

  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  int errors = 0;
  bit checking = 1'b0;

  always @(negedge clk)
    if (checking && ($isunknown(core_req_ready) || $isunknown(core_rsp_valid) ||
                     $isunknown(bank_req_valid) || $isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      errors++;
      if (errors <= 10)
        $display("ERROR at %0.3f ns: unknown control output: ready %h rsp %h bank %h pready %b pslverr %b",
                 $realtime, core_req_ready, core_rsp_valid, bank_req_valid, apb_pready, apb_pslverr);
    end

  initial begin
    // both domains apply their reset within three cycles of their own clock
    #40.0;
    checking = 1'b1;
    #20.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    // one write from core 0 to bank 9, answered by a known word
    @(negedge clk);
    core_req_valid[0] = 1'b1;
    core_req_write[0] = 1'b1;
    core_req_addr[15:0] = 16'h0049;
    core_req_wdata[31:0] = 32'h1234_5678;
    core_req_strb[3:0] = 4'hF;
    core_req_tag[3:0] = 4'h3;
    bank_rsp_rdata = {64{32'hA5A5_5A5A}};
    @(negedge clk);
    core_req_valid[0] = 1'b0;
    repeat (30) @(posedge clk);

    // one register read
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = 12'h004;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    repeat (40) begin
      @(posedge pclk);
      #1;
      if (apb_pready === 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (20) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
