`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  icn_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (clk),
    .presetn        (1'b1),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_req_valid ('0),
    .core_req_ready (),
    .core_req_write ('0),
    .core_req_addr  ('0),
    .core_req_wdata ('0),
    .core_req_strb  ('0),
    .core_req_tag   ('0),
    .core_rsp_valid (),
    .core_rsp_rdata (),
    .core_rsp_tag   (),
    .bank_req_valid (),
    .bank_req_write (),
    .bank_req_addr  (),
    .bank_req_wdata (),
    .bank_req_strb  (),
    .bank_req_source(),
    .bank_req_tag   (),
    .bank_rsp_rdata ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );
`else
  icn_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .tile_id        ('0),
    .arb_enable     ('0),
    .hold           (1'b0),
    .idle           (),
    .nack_count     (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_req_valid ('0),
    .core_req_ready (),
    .core_req_write ('0),
    .core_req_addr  ('0),
    .core_req_wdata ('0),
    .core_req_strb  ('0),
    .core_req_tag   ('0),
    .core_rsp_valid (),
    .core_rsp_rdata (),
    .core_rsp_tag   (),
    .bank_req_valid (),
    .bank_req_write (),
    .bank_req_addr  (),
    .bank_req_wdata (),
    .bank_req_strb  (),
    .bank_req_source(),
    .bank_req_tag   (),
    .bank_rsp_rdata ('0),
    .long_out_req   (),
    .long_out_ret   ('0),
    .long_in_req    ('0),
    .long_in_ret    (),
    .short_out_req  (),
    .short_out_ret  ('0),
    .short_in_req   ('0),
    .short_in_ret   ()
  );
`endif

  always #5.0 clk = ~clk;

  // chain lengths, one hexadecimal number a line, chain 0 first
  int length [CHAINS];
  int longest = 0;
  initial begin
    string file_name;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    $readmemh(file_name, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d in %s", chain, file_name);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Every SDFH has only QN, so a chain of L flops returns its input L cycles
  // later, inverted when L is odd. The run shifts two chain lengths so that
  // every flop of the longest chain is filled and emptied once.
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
  logic [CHAINS-1:0] pattern [];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int cycles;
  int failed;

  initial begin
    #1;
    cycles = 2 * longest + 64;
    pattern = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[cycle - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_miss[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end

      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      pattern[cycle] = state[CHAINS-1:0];
      scan_in = pattern[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = cycles - length[chain];
      if (mismatches[chain] == 0)
        $display("chain %0d length %0d: %0d bits out, all as shifted in", chain, length[chain], checked);
      else begin
        $display("chain %0d length %0d: %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], mismatches[chain], checked, first_miss[chain]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
