// Simulation model of the kit's clock gate: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
