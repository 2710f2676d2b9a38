module icn_pipeline #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES:0][WIDTH-1:0] value;

  assign value[0] = d;

  // Each stage registers the reset once more beside itself, so that no reset
  // net spans the pipeline and every stage clears at the same edge as the
  // registers at both ends. Stage 0 stands next to the source.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic reset_q;
    logic [WIDTH-1:0] value_q;

    always_ff @(posedge clk) begin
      reset_q <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        value_q <= RESET_VALUE;
      end else begin
        value_q <= value[s];
      end
    end

    assign value[s+1] = value_q;
  end

  assign q = value[STAGES];

endmodule
