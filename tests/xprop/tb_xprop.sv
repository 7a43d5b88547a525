// ------------------------------------------------------------------
// tb_xprop.sv
// No unknown control output after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

`include "dimity_asrc_part.svh"

module tb_xprop;

  localparam realtime PERIOD_RING = 40.0;
  localparam realtime RESET_TIME  = 160.0;
  localparam real     LINK_PPM    = 300.0;

  // The run ends once both counts have passed after the resets
  localparam int RUN_BB_CYCLES   = 275;
  localparam int RUN_RING_CYCLES = 50;

  // clk_bb from +period_ns, clk_link at its fastest against it
  real period_bb = 7.2727;
  real period_link;

  // ================================================================
  // Design
  // ================================================================

  logic        clk_bb   = 1'b0;
  logic        clk_link = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_bb_n;
  logic        rst_link_n;
  logic        rst_ring_n;

  logic [15:0] link_lane0_data;
  logic [15:0] link_lane1_data;
  logic        link_valid;
  logic        link_marker;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  wire  [15:0] dac_i_data;
  wire         dac_i_valid;
  wire  [15:0] dac_q_data;
  wire         dac_q_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [7:0]  scan_out;

  `DIMITY_ASRC_TOP dut (
    .clk_bb          (clk_bb),
    .clk_link        (clk_link),
    .clk_ring        (clk_ring),
    .rst_bb_n        (rst_bb_n),
    .rst_link_n      (rst_link_n),
    .rst_ring_n      (rst_ring_n),
    .link_lane0_data (link_lane0_data),
    .link_lane1_data (link_lane1_data),
    .link_valid      (link_valid),
    .link_marker     (link_marker),
    .dac_i_data      (dac_i_data),
    .dac_i_valid     (dac_i_valid),
    .dac_q_data      (dac_q_data),
    .dac_q_valid     (dac_q_valid),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_bb));
    period_link = period_bb / (1.0 + LINK_PPM * 1e-6);
    $display("clk_bb %0.4f ns, clk_link %0.4f ns, clk_ring %0.1f ns", period_bb, period_link,
             PERIOD_RING);
    fork
      forever #(period_bb / 2.0) clk_bb = ~clk_bb;
      forever #(period_link / 2.0) clk_link = ~clk_link;
      forever #(PERIOD_RING / 2.0) clk_ring = ~clk_ring;
    join
  end

  // ================================================================
  // Resets
  // ================================================================

  // +skip_reset=bb, link or ring leaves that reset released from the
  // start, which must show as unknown outputs
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && skipped != "bb" && skipped != "link" && skipped != "ring") begin
      $fatal(1, "unknown reset '%s'", skipped);
    end
    rst_bb_n   = (skipped == "bb");
    rst_link_n = (skipped == "link");
    rst_ring_n = (skipped == "ring");
    #(RESET_TIME);
    rst_bb_n   = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // ================================================================
  // Inputs
  // ================================================================

  // Functional mode, idle ring, and lane traffic with a marker every
  // 16 link cycles
  initial begin
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
  end

  int unsigned link_count = 0;

  always @(negedge clk_link) begin
    link_count      <= link_count + 1;
    link_valid      <= 1'b1;
    link_marker     <= (link_count % 16 == 0);
    link_lane0_data <= 16'(link_count * 16'h1357);
    link_lane1_data <= 16'(link_count * 16'h2468 + 16'h0101);
  end

  initial begin
    link_valid      = 1'b0;
    link_marker     = 1'b0;
    link_lane0_data = '0;
    link_lane1_data = '0;
  end

  // ================================================================
  // Outputs
  // ================================================================

  int unknowns = 0;
  int samples  = 0;

  initial $timeformat(-9, 3, " ns", 12);

  // Narrow outputs arrive padded with zeros
  task automatic sample(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("%t  %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk_bb) begin
    if ($realtime >= RESET_TIME) begin
      sample("dac_i_valid", {15'b0, dac_i_valid});
      sample("dac_q_valid", {15'b0, dac_q_valid});
      sample("dac_i_data", dac_i_data);
      sample("dac_q_data", dac_q_data);
    end
  end

  always @(negedge clk_ring) begin
    if ($realtime >= RESET_TIME) begin
      sample("ring_out_valid", {15'b0, ring_out_valid});
      sample("ring_out_data", {8'b0, ring_out_data});
    end
  end

  initial begin
    #(RESET_TIME);
    fork
      repeat (RUN_BB_CYCLES) @(posedge clk_bb);
      repeat (RUN_RING_CYCLES) @(posedge clk_ring);
    join
    if (samples == 0) begin
      $fatal(1, "no output was sampled");
    end
    if (unknowns != 0) begin
      $fatal(1, "FAIL xprop: %0d of %0d output samples unknown after reset", unknowns, samples);
    end
    $display("PASS xprop: %0d output samples at clk_bb %0.4f ns, none unknown after reset", samples,
             period_bb);
    $finish;
  end

endmodule
