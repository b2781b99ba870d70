// Macro clock gate cell model

module ICGx8DC_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Pass the enable while the clock is low. Keep the nonblocking assignment: with a blocking one, Verilator lets
  // some registers behind the gate take values written on the same edge.
  always_latch begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
