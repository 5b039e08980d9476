// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Behavioural model of the kit's clock gate
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's own model is built on a UDP that Verilator does not accept.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
