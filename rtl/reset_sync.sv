// ====================================================================
// reset_sync.sv
// Reset synchronizer with test bypass
// ====================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_meta;
  logic rst_sync;

  // Asynchronous assert, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_meta <= 1'b0;
      rst_sync <= 1'b0;
    end else begin
      rst_meta <= 1'b1;
      rst_sync <= rst_meta;
    end
  end

  // The bypass is a kit cell so that synthesis keeps one clean mux on the
  // reset net, which test mode relies on to drive resets from the port.
  sg13g2_mux2_1 u_bypass (
    .A0 (rst_sync),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
