// ====================================================================
// link_source.sv
// Link lanes, valid and markers with a written-sample record
// ====================================================================

`timescale 1ns/1ps

module link_source (
  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic        link_valid,
  output logic        link_marker,
  output logic [15:0] link_lane0_data,
  output logic [15:0] link_lane1_data
);

  import asrc_tb_pkg::*;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  int spacing       = 32;   // valid samples from one marker to the next
  bit running       = 1'b0; // valid samples at all
  bit markers_on    = 1'b1;
  int stall_percent = 0;    // chance of a cycle with valid low
  int stall_longest = 1;
  bit ramp          = 1'b0; // lane 0 carries 64 * (n mod 512) - 16384

  // regular markers still to send, -1 for no limit
  int marker_budget = -1;

  // an extra marker this many samples after each regular one, 0 for none
  int extra_after   = 0;

  // one marker on the next valid sample, whatever the others do
  bit marker_now    = 1'b0;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  int     edges_since_release = 0;
  real    last_edge_time = 0.0;
  real    link_period = 0.0;
  int     seen_since_used = 0;
  int     holdoff = 0;
  bit     flip_next = 1'b0;
  int     to_marker = 0;
  int     to_extra = 0;
  int     stall_left = 0;
  longint driven = 0;

  initial begin
    link_valid = 1'b0;
    link_marker = 1'b0;
    link_lane0_data = 16'h0000;
    link_lane1_data = 16'h0000;
  end

  // The write counter restarts with every link reset.
  always @(negedge rst_link_n) begin
    start_epoch();
    seen_since_used = 0;
    holdoff = 0;
    flip_next = 0;
  end

  // ------------------------------------------------------------------
  // Rising edge: record what the block takes; falling edge: drive the next
  // ------------------------------------------------------------------

  // The logic leaves reset at the second edge after the release, so the
  // third edge is the first that writes.
  always @(posedge clk_link) begin
    if (rst_link_n !== 1'b1)
      edges_since_release = 0;
    else
      edges_since_release++;
    link_period = $realtime - last_edge_time;
    last_edge_time = $realtime;

    // the toggle of the marker sampled at the last edge flips now
    if (flip_next)
      used_flip[(used_markers - 1) % MARKERS] = $realtime;
    flip_next = 0;
    if (holdoff > 0)
      holdoff--;

    if (edges_since_release >= 3 && link_valid === 1'b1) begin
      record_sample(link_lane0_data, link_lane1_data);
      if (link_marker === 1'b1) begin
        record_marker();
        note_used_marker();
      end
    end
  end

  // clk_bb edges before the next clk_link edge, counted on from the last
  // clk_bb edge at its own period. The wait after a stopped clock counts
  // as two clk_bb periods at most.
  function automatic longint bb_edges_before_next();
    longint count;
    real    last;
    real    period;
    real    ahead;
    count = bb_edge;
    if (count < 2)
      return count;
    last = bb_time[int'(count % EDGE_TIMES)];
    period = last - bb_time[int'((count - 1) % EDGE_TIMES)];
    ahead = link_period < 2.0 * period ? link_period : 2.0 * period;
    while (last + period * real'(count + 1 - bb_edge) < $realtime + ahead)
      count++;
    return count;
  endfunction

  // Every (decim + 1)-th marker, and none within 15 cycles of a used one.
  // The link side counts a marker one clk_link edge after the pin takes
  // it, so decim is the register's value before that edge.
  function automatic void note_used_marker();
    int decim;
    decim = int'(register_at(8'h01, bb_edges_before_next()) >> 5) & 7;
    if (seen_since_used < decim) begin
      seen_since_used++;
      return;
    end
    if (holdoff > 0)
      return;
    seen_since_used = 0;
    holdoff = 16;
    flip_next = 1;
    record_used(written - 1);
  endfunction

  always @(negedge clk_link)
    drive_next();

  function automatic void drive_next();
    bit valid;
    bit marker;
    logic [15:0] lane0;
    logic [15:0] lane1;

    valid = running;
    if (valid && stall_left > 0) begin
      stall_left--;
      valid = 0;
    end else if (valid && stall_percent > 0 && random_range(0, 99) < stall_percent) begin
      stall_left = random_range(0, stall_longest - 1);
      valid = 0;
    end

    marker = 0;
    lane0 = 16'h0000;
    lane1 = 16'h0000;
    if (valid) begin
      if (to_extra > 0) begin
        to_extra--;
        if (to_extra == 0)
          marker = 1;
      end
      if (to_marker <= 0) begin
        to_marker = spacing;
        if (markers_on && marker_budget != 0) begin
          marker = 1;
          if (marker_budget > 0)
            marker_budget--;
          if (extra_after > 0)
            to_extra = extra_after;
        end
      end
      to_marker--;
      if (marker_now) begin
        marker = 1;
        marker_now = 0;
      end
      lane0 = ramp ? 16'(64 * (driven % DEPTH) - 16384) : 16'(random32());
      lane1 = 16'(random32());
      driven++;
    end

    link_valid = valid;
    link_marker = marker;
    link_lane0_data = lane0;
    link_lane1_data = lane1;
  endfunction

endmodule
