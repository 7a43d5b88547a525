// ------------------------------------------------------------------
// clock_gate_cells.sv
// Clock-gate cell models for netlist simulation
// ------------------------------------------------------------------

// The Liberty reader writes no model for cells that a statetable
// describes, so the kit's two latch-based gates are written here

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  logic GATE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule
