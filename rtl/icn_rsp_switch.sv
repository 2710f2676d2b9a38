module icn_rsp_switch
  import icn_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [RADIX-1:0]      grant_valid,
  input  logic [RADIX-1:0][1:0] grant_output,
  input  logic [RADIX-1:0]      own_nack,
  input  logic [RADIX-1:0]      return_nack,
  input  response_t [RADIX-1:0] return_response,
  output logic [RADIX-1:0]      nack,
  output response_t [RADIX-1:0] response,
  output logic                  busy
);

  // cycles from this stage's grant to the nack steering and the response mux
  localparam int NACK_TAP = (STAGE == 1) ? 9 : (STAGE == 2) ? 3 : 0;
  localparam int RESPONSE_TAP = (STAGE == 1) ? 14 : (STAGE == 2) ? 8 : 4;

  logic [RADIX-1:0] valid_tap [RESPONSE_TAP+1];
  logic [RADIX-1:0][1:0] output_tap [RESPONSE_TAP+1];
  logic [RADIX-1:0] valid_q [RESPONSE_TAP];
  logic [RADIX-1:0][1:0] output_q [RESPONSE_TAP];
  logic [RADIX-1:0] own_nack_tap [NACK_TAP+1];
  logic [RADIX-1:0] steered_nack;
  response_t [RADIX-1:0] selected;

  // grant delay lines
  always_comb begin
    valid_tap[0] = grant_valid;
    output_tap[0] = grant_output;
    for (int k = 1; k <= RESPONSE_TAP; k++) begin
      valid_tap[k] = valid_q[k-1];
      output_tap[k] = output_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RESPONSE_TAP; k++) begin
      if (!rst_n) begin
        valid_q[k] <= '0;
      end else begin
        valid_q[k] <= valid_tap[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RESPONSE_TAP; k++) begin
      output_q[k] <= output_tap[k];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < RESPONSE_TAP; k++) begin
      busy = busy | (|valid_q[k]);
    end
    for (int i = 0; i < RADIX; i++) begin
      busy = busy | response[i].valid;
    end
  end

  // own nacks, delayed to meet the returning ones
  assign own_nack_tap[0] = own_nack;

  if (NACK_TAP > 0) begin : g_nack_delay
    logic [RADIX-1:0] own_nack_q [NACK_TAP];

    always_ff @(posedge clk) begin
      for (int k = 0; k < NACK_TAP; k++) begin
        if (!rst_n) begin
          own_nack_q[k] <= '0;
        end else begin
          own_nack_q[k] <= own_nack_tap[k];
        end
      end
    end

    for (genvar k = 1; k <= NACK_TAP; k++) begin : g_tap
      assign own_nack_tap[k] = own_nack_q[k-1];
    end
  end

  // steer each returning nack to the input that was granted its output
  always_comb begin
    for (int i = 0; i < RADIX; i++) begin
      steered_nack[i] = own_nack_tap[NACK_TAP][i] | (valid_tap[NACK_TAP][i] & return_nack[output_tap[NACK_TAP][i]]);
    end
  end

  // response mux, no arbitration
  for (genvar i = 0; i < RADIX; i++) begin : g_mux
    response_t chosen;

    assign chosen = return_response[output_tap[RESPONSE_TAP][i]];
    assign selected[i] = {valid_tap[RESPONSE_TAP][i] & chosen.valid, chosen.tag, chosen.rdata};
  end

  // stage 1 hands the nack to the core ports in the same cycle
  if (STAGE == 1) begin : g_direct
    assign nack = steered_nack;
  end else begin : g_registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nack <= '0;
      end else begin
        nack <= steered_nack;
      end
    end
  end

  // at stage 1 this is the core response register
  for (genvar i = 0; i < RADIX; i++) begin : g_response
    icn_response_reg u_response_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .d       (selected[i]),
      .q       (response[i])
    );
  end

endmodule
