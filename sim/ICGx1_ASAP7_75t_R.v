module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  wire transparent;
  wire enable;
  reg  enabled;

  assign transparent = !CLK;
  assign enable = ENA | SE;

  // enable latch, open while the clock is low
  // It is driven from nets because they change from X at time zero, so the latch
  // also opens for a clock that starts low without an edge.
  /* verilator lint_off LATCH */
  always @(transparent or enable) begin
    if (transparent)
      enabled = enable;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enabled;

endmodule
