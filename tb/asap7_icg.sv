// The kit's Liberty gives the clock gate as a state table, which yosys does
// not turn into a model, so the gate is modelled here: a latch open while
// CLK is low, then an AND with CLK.
`define ASAP7_ICG(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch \
    if (!CLK) \
      enable_latch <= ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)

`undef ASAP7_ICG
