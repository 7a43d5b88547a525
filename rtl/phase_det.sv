// ====================================================================
// phase_det.sv
// Marker crossing and phase error
// ====================================================================

module phase_det (
  input  logic        clk_bb,
  input  logic        clk_loop,
  input  logic        rst_n,
  input  logic        run,
  input  logic        link_up,

  input  logic        marker_toggle,
  input  logic [8:0]  marker_gray,

  input  logic [8:0]  nco_index,
  input  logic [7:0]  nco_fraction,
  input  logic        tracking,

  output logic        marker_accept,
  output logic [8:0]  marker_position,
  output logic        used,
  output logic [17:0] phase_error
);

  // ==================================================================
  // Toggle crossing
  // ==================================================================

  logic toggle_sync;
  logic toggle_seen;
  logic marker_edge;
  logic marker_armed;

  sync_bit u_sync_marker (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (marker_toggle),
    .q     (toggle_sync)
  );

  assign marker_edge = toggle_sync ^ toggle_seen;

  // The first edge after either reset, or after the link is seen out of
  // reset, is dropped. It may come from a toggle that was cleared rather
  // than flipped by a marker.
  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen  <= 1'b0;
      marker_armed <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      if (!link_up) begin
        marker_armed <= 1'b0;
      end else if (marker_edge) begin
        marker_armed <= 1'b1;
      end
    end
  end

  assign marker_accept = marker_edge & marker_armed & link_up;

  // Held position, stable for 16 clk_link cycles after the toggle
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      marker_position[b] = ^(marker_gray >> b);
    end
  end

  // ==================================================================
  // Phase error
  // ==================================================================

  // The position and the NCO are sampled at the same edge. A link reset
  // clears the toggle, and its synchronizer may show that one cycle before
  // link_up falls, so a take is checked against link_up once more.
  // The loop clock stops one edge after run falls, so both stages clear at
  // that edge. A take left set there would complete at the next edge of
  // the loop clock, outside tracking.
  logic [8:0] distance;
  logic [7:0] fraction;
  logic       taken;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      used  <= 1'b0;
    end else begin
      taken <= marker_accept & tracking & run;
      used  <= taken & link_up & run;
    end
  end

  always_ff @(posedge clk_loop) begin
    if (marker_accept) begin
      distance <= marker_position - nco_index;
      fraction <= nco_fraction;
    end
  end

  // e = (d - 256) * 256 - p
  always_ff @(posedge clk_loop) begin
    if (taken) begin
      phase_error <= {~distance[8], ~distance[8], distance[7:0], 8'h00} - {10'd0, fraction};
    end
  end

endmodule
