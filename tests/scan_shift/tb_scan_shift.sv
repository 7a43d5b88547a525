// ------------------------------------------------------------------
// tb_scan_shift.sv
// Scan shift through every chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

`include "dimity_asrc_part.svh"

module tb_scan_shift;

  `include "chains.svh"

  // Shift clock, 50 MHz
  localparam realtime PERIOD = 20.0;

  // Bits compared on each chain once its own contents have left
  localparam int COMPARED = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + COMPARED;

  // ================================================================
  // Design
  // ================================================================

  logic               clock = 1'b0;
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire        dac_i_valid;
  wire        dac_q_valid;
  wire [15:0] dac_i_data;
  wire [15:0] dac_q_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;

  `DIMITY_ASRC_TOP dut (
    .clk_bb          (clock),
    .clk_link        (clock),
    .clk_ring        (clock),
    .rst_bb_n        (1'b1),
    .rst_link_n      (1'b1),
    .rst_ring_n      (1'b1),
    .link_lane0_data (16'h0000),
    .link_lane1_data (16'h0000),
    .link_valid      (1'b0),
    .link_marker     (1'b0),
    .dac_i_data      (dac_i_data),
    .dac_i_valid     (dac_i_valid),
    .dac_q_data      (dac_q_data),
    .dac_q_valid     (dac_q_valid),
    .ring_in_data    (8'h00),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // ================================================================
  // Patterns
  // ================================================================

  // One xorshift sequence a chain, so that chains that swap or merge
  // show different bits
  bit pattern [CHAINS][CYCLES];

  initial begin
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9e3779b9 + chain * 32'h7f4a7c15 + 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // ================================================================
  // Shift
  // ================================================================

  // Inputs change and outputs are sampled on the falling edge. A bit
  // driven at the falling edge of cycle c is taken by the next rising
  // edge and leaves a chain of N flops at the falling edge of c + N.
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed;
    int length;
    failed    = 0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]      = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length && cycle < length + COMPARED) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
            if (errors[chain] == 0) first_error[chain] = cycle - length;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, CHAIN_LENGTH[chain], errors[chain], COMPARED, first_error[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits out of scan_out[%0d] after exactly %0d cycles",
                 chain, CHAIN_LENGTH[chain], COMPARED, chain, CHAIN_LENGTH[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("PASS scan shift: %0d chains, %0d cycles at 50 MHz", CHAINS, CYCLES);
    $finish;
  end

endmodule
