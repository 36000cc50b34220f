// scan_en acts only in test (Interface specification, Pins: scan_en is ignored while test_mode
// is 0). The qualified enable keeps its net name, scan_enable, through synthesis, so that the
// layout flow stitches every scan flop to it.
module scan_enable_gate (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  assign scan_enable = scan_en & test_mode;

endmodule
