// Clock gate model for the four-state reset check.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown enable passes no edge. Icarus takes a 0 to x step of the gated
  // clock as a rising edge and would load the reset values through a gate that
  // may in fact be shut, so only a known-high enable clocks the flops.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
