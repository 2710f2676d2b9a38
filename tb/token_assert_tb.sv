module token_assert_tb;
  import icn_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  bit two_tokens = 1'b0;

  // core port under random offers and nacks, with a token every 16 cycles
  logic core_req_valid;
  logic core_req_ready;
  logic [ADDR_W-1:0] core_req_addr;
  logic nack;
  logic busy;
  request_t issue;

  icn_core_port u_core_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .hold           (1'b0),
    .age_tick       (cycle % 8 == 7),
    .token_choice   (cycle % 16 == 0),
    .token          (cycle % 16 == TOKEN_LEAD),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_write (1'b0),
    .core_req_addr  (core_req_addr),
    .core_req_wdata ('0),
    .core_req_strb  ('0),
    .core_req_tag   ('0),
    .issue          (issue),
    .nack           (nack),
    .busy           (busy)
  );

  // stage-3 switch under random requests, one at most with the token age
  request_t [RADIX-1:0] request_in;
  request_t [RADIX-1:0] request_out;
  logic [RADIX-1:0] grant_valid;
  logic [RADIX-1:0][1:0] grant_output;
  logic [RADIX-1:0] switch_nack;

  icn_req_switch #(
    .STAGE (3)
  ) u_switch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tile_id      (3'd0),
    .enable       (4'b1011),
    .request_in   (request_in),
    .request_out  (request_out),
    .grant_valid  (grant_valid),
    .grant_output (grant_output),
    .nack         (switch_nack)
  );

  always #1 clk = ~clk;

  always @(negedge clk) begin
    request_t [RADIX-1:0] next;
    int holder;

    core_req_valid <= $urandom_range(3, 0) != 0;
    core_req_addr <= ADDR_W'($urandom_range(2, 0));
    nack <= $urandom_range(1, 0);

    next = '0;
    for (int i = 0; i < RADIX; i++) begin
      next[i].valid = $urandom_range(1, 0);
      next[i].head = $urandom_range(1, 0);
      next[i].route = ROUTE_W'($urandom_range(63, 0));
      next[i].age = AGE_W'($urandom_range(62, 0));
    end
    if (cycle % 3 == 0) begin
      holder = $urandom_range(RADIX - 1, 0);
      next[holder].age = '1;
      next[holder].head = 1'b1;
      if (two_tokens) begin
        next[(holder + 1) % RADIX].age = '1;
      end
    end
    request_in <= next;
  end

  initial begin
    two_tokens = $test$plusargs("two_tokens");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20000) begin
      @(posedge clk);
      cycle <= cycle + 1;
    end
    $display("20000 cycles without a failed assertion");
    $finish;
  end

endmodule
