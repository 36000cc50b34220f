// scan_en acts only in test: the pad's scan_en qualified by test_mode (Interface specification,
// Pins: scan_en is ignored while test_mode is 0). Its output is the test enable of every clock
// gate and, once the layout flow stitches the chains, the scan enable of every scan flop at both
// levels. One kit cell, so that the layout flow finds the qualified net by this instance's name.
module scan_enable_gate (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  sg13g2_and2_1 u_cell (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

endmodule
