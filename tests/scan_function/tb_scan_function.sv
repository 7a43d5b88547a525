// ------------------------------------------------------------------
// tb_scan_function.sv
// Scan load, resets, then checked functional traffic
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scan_function;

  import asrc_tb_pkg::*;

  `include "chains.svh"
  `include "sync.svh"

  // ================================================================
  // Registers and settings
  // ================================================================

  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] KP           = 8'h03;
  localparam logic [7:0] KI           = 8'h04;
  localparam logic [7:0] FREQ_INIT_HI = 8'h05;
  localparam logic [7:0] FMIN_HI      = 8'h07;
  localparam logic [7:0] FMAX_HI      = 8'h09;
  localparam logic [7:0] LOCK_THRESH  = 8'h0B;
  localparam logic [7:0] FREQ_NOW_HI  = 8'h0C;
  localparam logic [7:0] FREQ_NOW_LO  = 8'h0D;
  localparam logic [7:0] PHASE_ERR    = 8'h0E;
  localparam logic [7:0] FILL         = 8'h0F;
  localparam logic [7:0] COEF_ADDR    = 8'h10;
  localparam logic [7:0] COEF_DATA    = 8'h11;
  localparam logic [7:0] BANK         = 8'h12;
  localparam logic [7:0] LOG_ADDR     = 8'h18;
  localparam logic [7:0] LOG_DATA_HI  = 8'h19;
  localparam logic [7:0] LOG_DATA_LO  = 8'h1A;
  localparam logic [7:0] LOG_WPTR     = 8'h1B;

  localparam logic [15:0] RUN       = 16'h0001;
  localparam logic [15:0] CHAN_I    = 16'h0002;
  localparam logic [15:0] CHAN_Q    = 16'h0004;
  localparam logic [15:0] LOOP_OPEN = 16'h0008;

  localparam int S_LOCKED      = 0;
  localparam int S_TRACKING    = 1;
  localparam int S_LINK_ACTIVE = 7;
  localparam int S_LOCK_LOST   = 8;

  // Reader about 2500 ppm fast in open loop
  localparam logic [31:0] FREQ_OPEN = 32'h00A3_D70B;

  localparam real SCAN_PERIOD  = 20.0;
  localparam real PERIOD_RING  = 40.0;
  localparam real LINK_PPM     = 300.0;
  localparam real RESET_MIN_NS = 160.0;

  // Bits compared on each chain after its own first contents have left
  localparam int COMPARED = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + COMPARED;

  int  seed = 1;
  real period_bb = 7.2727;
  real period_link;
  int  open_cycles = 2500;
  int  stream_cycles = 3000;

  logic [15:0] loop_kp;
  logic [15:0] loop_ki;

  // ================================================================
  // Clocks
  // ================================================================

  // One shift clock drives all three clock pins until the functional
  // generators take over.
  logic scan_clock = 1'b0;
  logic bb_clock   = 1'b0;
  logic link_clock = 1'b0;
  logic ring_clock = 1'b0;
  bit   shifting   = 1'b1;
  bit   functional = 1'b0;

  wire clk_bb   = shifting ? scan_clock : bb_clock;
  wire clk_link = shifting ? scan_clock : link_clock;
  wire clk_ring = shifting ? scan_clock : ring_clock;

  real next_rise_bb;
  real next_rise_link;
  real next_rise_ring;

  initial begin : bb_generator
    wait (functional);
    next_rise_bb = $realtime + 3.1;
    forever begin
      #(next_rise_bb - $realtime);
      bb_clock = 1'b1;
      #(period_bb / 2.0);
      bb_clock = 1'b0;
      next_rise_bb += period_bb;
    end
  end

  initial begin : link_generator
    wait (functional);
    next_rise_link = $realtime + 1.7 + 0.37 * (seed % 11);
    forever begin
      #(next_rise_link - $realtime);
      link_clock = 1'b1;
      #(period_link / 2.0);
      link_clock = 1'b0;
      next_rise_link += period_link;
    end
  end

  initial begin : ring_generator
    wait (functional);
    next_rise_ring = $realtime + 11.3;
    forever begin
      #(next_rise_ring - $realtime);
      ring_clock = 1'b1;
      #(PERIOD_RING / 2.0);
      ring_clock = 1'b0;
      next_rise_ring += PERIOD_RING;
    end
  end

  always @(posedge clk_bb)
    if (functional) begin
      bb_edge++;
      record_bb_edge();
    end

  // ================================================================
  // Design
  // ================================================================

  logic              rst_bb_n   = 1'b1;
  logic              rst_link_n = 1'b1;
  logic              rst_ring_n = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  logic        link_valid;
  logic        link_marker;
  logic [15:0] link_lane0_data;
  logic [15:0] link_lane1_data;
  wire  [15:0] dac_i_data;
  wire         dac_i_valid;
  wire  [15:0] dac_q_data;
  wire         dac_q_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  `DIMITY_ASRC_TOP dut (
    .clk_bb          (clk_bb),
    .rst_bb_n        (rst_bb_n),
    .clk_link        (clk_link),
    .rst_link_n      (rst_link_n),
    .link_valid      (link_valid),
    .link_marker     (link_marker),
    .link_lane0_data (link_lane0_data),
    .link_lane1_data (link_lane1_data),
    .dac_i_data      (dac_i_data),
    .dac_i_valid     (dac_i_valid),
    .dac_q_data      (dac_q_data),
    .dac_q_valid     (dac_q_valid),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // the register values that the scoreboard uses return to reset
  always @(negedge rst_bb_n)
    note_reset();

  // the flop models launch 100 ps after their clock edge (prepare.sh)
  initial launch_ns = 0.1;

  // ================================================================
  // Bench units
  // ================================================================

  ring_host ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  link_source link (
    .clk_link        (clk_link),
    .rst_link_n      (rst_link_n),
    .link_valid      (link_valid),
    .link_marker     (link_marker),
    .link_lane0_data (link_lane0_data),
    .link_lane1_data (link_lane1_data)
  );

  dac_checker scoreboard (
    .clk_bb      (clk_bb),
    .rst_bb_n    (rst_bb_n),
    .rst_link_n  (rst_link_n),
    .dac_i_data  (dac_i_data),
    .dac_i_valid (dac_i_valid),
    .dac_q_data  (dac_q_data),
    .dac_q_valid (dac_q_valid)
  );

  // ================================================================
  // Output rules
  // ================================================================

  bit outputs_reset = 1'b0;
  bit must_idle     = 1'b1;
  bit must_stream   = 1'b0;
  bit paired        = 1'b0;
  int unknown_cycles = 0;

  // The scoreboard reads the outputs as two-state numbers, so unknown
  // bits are caught here.
  always @(negedge clk_bb) if (functional && outputs_reset) begin
    if ($isunknown({dac_i_valid, dac_i_data, dac_q_valid, dac_q_data})) begin
      unknown_cycles++;
      if (unknown_cycles <= 3)
        fail($sformatf("DAC outputs unknown after the resets: I %b %h, Q %b %h", dac_i_valid,
                       dac_i_data, dac_q_valid, dac_q_data));
    end
    if (must_idle && (dac_i_valid !== 1'b0 || dac_q_valid !== 1'b0))
      fail("DAC output valid where both channels must be idle");
    if (must_stream && !(dac_i_valid === 1'b1 && dac_q_valid === 1'b1))
      fail("DAC output stream broken");
    if (paired && dac_i_valid !== dac_q_valid)
      fail($sformatf("dac_i_valid %b and dac_q_valid %b for channels enabled together",
                     dac_i_valid, dac_q_valid));
  end

  // outputs cleared while rst_bb_n is low
  always @(negedge clk_bb) if (functional && rst_bb_n === 1'b0) begin
    if (dac_i_valid !== 1'b0 || dac_q_valid !== 1'b0 || dac_i_data !== 16'h0 || dac_q_data !== 16'h0)
      fail($sformatf("DAC outputs I %b %h, Q %b %h during rst_bb_n", dac_i_valid, dac_i_data,
                     dac_q_valid, dac_q_data));
  end

  always @(negedge clk_ring) if (functional && outputs_reset) begin
    if ($isunknown({ring_out_valid, ring_out_data}))
      fail($sformatf("ring output unknown after the resets: %b %h", ring_out_valid, ring_out_data));
  end

  // ================================================================
  // Cases
  // ================================================================

  // The bank is loaded from the case file and the scoreboard expects
  // the file that +expect_coef names, the same one unless a failing
  // run is wanted. The part's case folder holds both by default.
  string       cases         = case_folder();
  string       coef_file     = "";
  string       expected_file = "";
  logic [15:0] golden_buffer [DEPTH];
  logic [39:0] golden_cases [2048];
  logic [15:0] expected_set [PHASES * TAPS];

  task automatic read_hex(input string file, output logic [15:0] words [PHASES * TAPS]);
    foreach (words[i])
      words[i] = 16'hDEAD;
    $readmemh(file, words);
    if (words[PHASES * TAPS - 1] === 16'hDEAD || $isunknown(words[PHASES * TAPS - 1]))
      fail($sformatf("coefficient file %s missing or short", file));
  endtask

  task automatic load_cases();
    logic [15:0] words [PHASES * TAPS];
    logic [15:0] gains [2];
    string files [3];
    files[SET_SINC]    = {cases, "/coef_sinc.hex"};
    files[SET_LOWPASS] = {cases, "/coef_lowpass.hex"};
    files[SET_INTERP]  = {cases, "/coef_interp.hex"};
    for (int set = 0; set < 3; set++) begin
      read_hex(files[set], words);
      foreach (words[i])
        coef_set[set][i] = words[i];
    end
    if (!$value$plusargs("coef=%s", coef_file))
      coef_file = files[SET_SINC];
    if (!$value$plusargs("expect_coef=%s", expected_file))
      expected_file = coef_file;
    read_hex(coef_file, words);
    coef_set[SET_SINC] = words;
    read_hex(expected_file, expected_set);

    foreach (golden_cases[i])
      golden_cases[i] = {40{1'b1}};
    $readmemh({cases, "/golden_buffer.hex"}, golden_buffer);
    $readmemh({cases, "/golden_cases.hex"}, golden_cases);
    gains[0] = 16'h0000;
    gains[1] = 16'h0000;
    $readmemh({cases, "/loop_gains.hex"}, gains);
    loop_kp = gains[0];
    loop_ki = gains[1];
    if (loop_kp == 0 || loop_ki == 0)
      fail($sformatf("loop gains in %s missing", cases));
  endtask

  // the scoreboard's filter against the model's own outputs
  task automatic check_golden();
    int cases;
    int set;
    int expected;
    cases = 0;
    for (int n = 0; n < 2 * DEPTH; n++) begin
      history_i[n] = golden_buffer[n % DEPTH];
      history_q[n] = golden_buffer[n % DEPTH];
    end
    foreach (golden_cases[c]) begin
      if (golden_cases[c][39:36] == 4'hF)
        break;
      set = golden_cases[c][39:36];
      expected = int'($signed(golden_cases[c][15:0]));
      model_bank(0, set);
      if (filter_at(1'b0, golden_cases[c][32:24], golden_cases[c][23:16], 0) != expected ||
          filter_at(1'b1, golden_cases[c][32:24], golden_cases[c][23:16], 0) != expected)
        fail($sformatf("golden case %0d: the scoreboard's filter differs from the model", c));
      cases++;
    end
    if (cases < 100)
      fail($sformatf("only %0d golden cases", cases));
    bank_known[0] = 0;
    foreach (history_epoch[n])
      history_epoch[n] = -1;
    $display("golden cases: %0d compared with the model", cases);
  endtask

  // ================================================================
  // Scan shift
  // ================================================================

  // One xorshift sequence a chain, as in the shift check
  bit pattern [CHAINS][SHIFT_CYCLES];
  int shift_failures = 0;
  bit free_sync = 1'b0;

  // The reset synchronizers are loaded with 1, released, unless
  // +free_sync is given. Leaving test mode with a 0 there would clear
  // the domain before its reset pulse, which is the easier case.
  task automatic make_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9e3779b9 + chain * 32'h7f4a7c15 + 1;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
    free_sync = $test$plusargs("free_sync");
    if (!free_sync)
      for (int flop = 0; flop < SYNC_FLOPS; flop++)
        pattern[SYNC_CHAIN[flop]][SHIFT_CYCLES - 1 - SYNC_INDEX[flop]] = 1'b1 ^ SYNC_INVERTS[flop];
  endtask

  // The clock is low when scan_out is compared and scan_in changes. A
  // bit driven before rising edge c leaves a chain of N flops after
  // edge c + N - 1, so it is compared before edge c + N.
  task automatic shift_patterns();
    int errors [CHAINS];
    int first_error [CHAINS];
    int length;
    int compared;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(SCAN_PERIOD);

    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length && scan_out[chain] !== (pattern[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
          if (errors[chain] == 0)
            first_error[chain] = cycle - length;
          errors[chain]++;
        end
        if (cycle < SHIFT_CYCLES)
          scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle < SHIFT_CYCLES) begin
        #(SCAN_PERIOD / 2.0);
        scan_clock = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clock = 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1;
      if (errors[chain] != 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain,
                 CHAIN_LENGTH[chain], errors[chain], compared, first_error[chain]);
        shift_failures++;
      end else
        $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d cycles", chain,
                 CHAIN_LENGTH[chain], compared, CHAIN_LENGTH[chain]);
    end
    if (shift_failures != 0)
      fail($sformatf("scan load: %0d of %0d chains failed", shift_failures, CHAINS));
    $display("scan load: %0d cycles at 50 MHz, every flop holds pattern bits, %0.1f us",
             SHIFT_CYCLES, $realtime / 1000.0);
  endtask

  // Shift clock parked low, scan_en and then test_mode taken to 0, and
  // the functional clocks started from there
  task automatic leave_test();
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    #(SCAN_PERIOD);
    shifting = 1'b0;
    functional = 1'b1;
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // release a quarter period after a rising edge, so that the input
  // rises well before the next edge
  function automatic real safe_release(input real earliest, input real next_rise, input real period);
    real release_at;
    release_at = next_rise + period / 4.0;
    while (release_at < earliest)
      release_at += period;
    while (release_at - period >= earliest && release_at - period > $realtime)
      release_at -= period;
    return release_at;
  endfunction

  task automatic pulse_bb(input real hold_ns);
    real release_at;
    release_at = safe_release($realtime + hold_ns, next_rise_bb, period_bb);
    #(release_at - hold_ns - $realtime);
    rst_bb_n = 1'b0;
    #(hold_ns);
    rst_bb_n = 1'b1;
  endtask

  task automatic pulse_link(input real hold_ns);
    real release_at;
    release_at = safe_release($realtime + hold_ns, next_rise_link, period_link);
    #(release_at - hold_ns - $realtime);
    rst_link_n = 1'b0;
    #(hold_ns);
    rst_link_n = 1'b1;
  endtask

  task automatic pulse_ring(input real hold_ns);
    real release_at;
    release_at = safe_release($realtime + hold_ns, next_rise_ring, PERIOD_RING);
    #(release_at - hold_ns - $realtime);
    rst_ring_n = 1'b0;
    #(hold_ns);
    rst_ring_n = 1'b1;
  endtask

  // All three at the minimum length, overlapping. The ring monitor
  // starts at the fall of rst_ring_n, so frames from the scan state
  // before it are not counted. +skip_reset=bb, link or ring leaves one
  // out, to show that the run fails without it.
  task automatic reset_all();
    string skipped = "";
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "")
      $display("rst_%s_n left out", skipped);
    fork
      if (skipped != "bb") pulse_bb(RESET_MIN_NS);
      if (skipped != "link") pulse_link(RESET_MIN_NS);
      if (skipped != "ring") pulse_ring(RESET_MIN_NS);
    join
    outputs_reset = 1'b1;
  endtask

  // ================================================================
  // Register access
  // ================================================================

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(posedge clk_bb);
  endtask

  task automatic write_freq(input logic [7:0] high_address, input logic [31:0] value);
    ring.write(high_address, value[31:16]);
    ring.write(high_address + 8'h01, value[15:0]);
  endtask

  task automatic read_freq_now(output logic [31:0] value);
    logic [15:0] high;
    logic [15:0] low;
    ring.read(FREQ_NOW_HI, high);
    ring.read(FREQ_NOW_LO, low);
    value = {high, low};
  endtask

  task automatic read_status(output logic [15:0] status);
    ring.read(STATUS, status);
    if (status[15:9] != 0)
      fail($sformatf("STATUS reserved bits 0x%04x", status));
    if (status[S_LOCKED] && !status[S_TRACKING])
      fail($sformatf("STATUS 0x%04x reads locked without tracking", status));
  endtask

  // Lock state behind the log, by the lock monitor's rule: locked after
  // 8 errors in a row within LOCK_THRESH, unlocked by a larger one. The
  // log holds the used markers since rst_bb_n, and must not have wrapped.
  task automatic lock_from_log(input logic [15:0] threshold, output bit locked, output bit fell,
                               output int entries);
    logic [15:0] pointer;
    logic [15:0] high;
    logic [15:0] low;
    int          error;
    int          in_row;
    ring.read(LOG_WPTR, pointer);
    if (pointer[8])
      fail($sformatf("LOG_WPTR 0x%04x: the log has wrapped", pointer));
    entries = pointer[7:0];
    locked = 0;
    fell = 0;
    in_row = 0;
    ring.write(LOG_ADDR, 16'h0000);
    for (int i = 0; i < entries; i++) begin
      ring.read(LOG_DATA_HI, high);
      ring.read(LOG_DATA_LO, low);
      error = int'($signed({high[7:0], low}));
      if (error < 0)
        error = -error;
      if (error > int'(threshold)) begin
        fell |= locked;
        locked = 0;
        in_row = 0;
      end else begin
        in_row++;
        if (in_row >= 8)
          locked = 1;
      end
    end
  endtask

  // register values of the reset state, read through the ring
  task automatic check_reset_values();
    logic [15:0] status;
    logic [31:0] freq_now;
    ring.read_expect(ID, PART_ID, 16'hFFFF);
    ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
    read_status(status);
    if (status[S_LOCK_LOST] || status[6:0] != 0)
      fail($sformatf("STATUS 0x%04x after the resets", status));
    ring.read_expect(KP, 16'h0000, 16'hFFFF);
    ring.read_expect(KI, 16'h0000, 16'hFFFF);
    ring.read_expect(FREQ_INIT_HI, 16'h0000, 16'hFFFF);
    ring.read_expect(FREQ_INIT_HI + 8'h01, 16'h0000, 16'hFFFF);
    ring.read_expect(FMIN_HI, 16'hFFE0, 16'hFFFF);
    ring.read_expect(FMIN_HI + 8'h01, 16'h0000, 16'hFFFF);
    ring.read_expect(FMAX_HI, 16'h0020, 16'hFFFF);
    ring.read_expect(FMAX_HI + 8'h01, 16'h0000, 16'hFFFF);
    ring.read_expect(LOCK_THRESH, 16'h0100, 16'hFFFF);
    ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
    read_freq_now(freq_now);
    if (freq_now != 0)
      fail($sformatf("FREQ_NOW 0x%08x after the resets", freq_now));
    ring.read_expect(COEF_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(BANK, 16'h0000, 16'hFFFF);
    ring.read_expect(LOG_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);
  endtask

  // Bank A written coefficient by coefficient from the case file, and
  // the scoreboard given the expected file
  task automatic load_bank_a();
    bank_known[0] = 0;
    ring.write(COEF_ADDR, 16'h0000);
    for (int i = 0; i < PHASES * TAPS; i++)
      ring.write(COEF_DATA, coef_set[SET_SINC][i]);
    ring.read_expect(COEF_ADDR, 16'h0000, 16'hFFFF);
    for (int p = 0; p < PHASES; p++)
      for (int k = 0; k < TAPS; k++)
        bank_model[0][p][k] = expected_set[p * TAPS + k];
    bank_known[0] = 1;
    ring.write(BANK, 16'h0002);
  endtask

  task automatic wait_streaming(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(dac_i_valid === 1'b1 && dac_q_valid === 1'b1) && waited < limit) begin
      @(negedge clk_bb);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: outputs not valid within %0d cycles", what, limit));
  endtask

  task automatic wait_locked(input int limit, input string what);
    logic [15:0] status;
    longint start;
    start = bb_edge;
    while (bb_edge - start < limit) begin
      read_status(status);
      if (status[S_LOCKED]) begin
        if (!status[S_TRACKING])
          fail($sformatf("%s: locked without tracking, STATUS 0x%04x", what, status));
        $display("%s: locked %0d cycles after the start", what, bb_edge - start);
        return;
      end
    end
    fail($sformatf("%s: no lock within %0d cycles, STATUS 0x%04x", what, limit, status));
  endtask

  task automatic check_fill(input int low, input int high, input string what);
    logic [15:0] fill;
    ring.read(FILL, fill);
    if (fill[15:9] != 0 || fill[8:0] < low || fill[8:0] > high)
      fail($sformatf("%s: FILL 0x%04x, expected %0d to %0d", what, fill, low, high));
  endtask

  // ================================================================
  // Traffic
  // ================================================================

  // Open loop at a fixed frequency word: every output is predicted from
  // the acquiring marker, bit for bit. The phase error drifts by about 18
  // a marker from 0, so the lock at the reset LOCK_THRESH comes and goes,
  // and the log tells what STATUS must show.
  task automatic run_open_loop();
    logic [15:0] status;
    logic [31:0] freq_now;
    longint compared;
    bit     locked;
    bit     fell;
    int     entries;
    compared = scoreboard.compared;
    write_freq(FREQ_INIT_HI, FREQ_OPEN);
    scoreboard.exact = 1;
    scoreboard.freq = FREQ_OPEN;
    must_idle = 0;
    paired = 1;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q | LOOP_OPEN);
    wait_streaming(3000, "open loop");
    paired = 0;
    must_stream = 1;
    wait_bb(open_cycles);
    must_stream = 0;

    // markers held back, so that the log holds every error behind STATUS
    link.markers_on = 0;
    wait_bb(100);
    read_status(status);
    if (!status[S_TRACKING] || !status[S_LINK_ACTIVE])
      fail($sformatf("open loop: STATUS 0x%04x", status));
    lock_from_log(16'h0100, locked, fell, entries);
    if (status[S_LOCKED] != locked || status[S_LOCK_LOST] != fell)
      fail($sformatf("open loop: STATUS 0x%04x, from %0d logged errors locked %0d and lock_lost %0d",
                     status, entries, locked, fell));
    $display("open loop: %0d logged errors give locked %0d and lock_lost %0d, STATUS 0x%04x",
             entries, locked, fell, status);
    link.markers_on = 1;
    read_freq_now(freq_now);
    if (freq_now != FREQ_OPEN)
      fail($sformatf("open loop: FREQ_NOW 0x%08x, FREQ_INIT 0x%08x", freq_now, FREQ_OPEN));
    check_fill(32, 464, "open loop");
    $display("open loop: %0d outputs checked bit for bit", scoreboard.compared - compared);

    ring.write(CONTROL, CHAN_I | CHAN_Q | LOOP_OPEN);
    wait_bb(20);
    must_idle = 1;
    scoreboard.exact = 0;
  endtask

  // Closed loop from acquisition to lock, then a stream without a break
  task automatic run_closed_loop();
    logic [15:0] status;
    longint compared;
    ring.write(KP, loop_kp);
    ring.write(KI, loop_ki);
    write_freq(FREQ_INIT_HI, 32'h0);
    ring.write(LOCK_THRESH, 16'h0180);
    scoreboard.expect_acquire = 1;
    must_idle = 0;
    paired = 1;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
    wait_streaming(3000, "closed loop");
    paired = 0;
    wait_locked(6000, "closed loop");
    compared = scoreboard.compared;
    must_stream = 1;
    wait_bb(stream_cycles);
    read_status(status);
    must_stream = 0;
    if (!status[S_LOCKED] || !status[S_TRACKING] || !status[S_LINK_ACTIVE] || status[S_LOCK_LOST])
      fail($sformatf("closed loop: STATUS 0x%04x after the stream", status));
    check_fill(200, 300, "closed loop");
    $display("closed loop: %0d outputs checked in a stream of %0d cycles",
             scoreboard.compared - compared, stream_cycles);
  endtask

  // ================================================================
  // Run
  // ================================================================

  // The run is mostly ring accesses, so the limit is the longer of a count
  // of clk_bb and of clk_ring cycles, each about twice the run.
  initial begin : watchdog
    real limit_ns;
    wait (functional);
    limit_ns = 550000.0 * period_bb > 100000.0 * PERIOD_RING ? 550000.0 * period_bb :
                                                               100000.0 * PERIOD_RING;
    #(limit_ns);
    fail($sformatf("watchdog at %0.0f us", limit_ns / 1000.0));
    $display("FAIL scan function: watchdog, %0d errors", errors);
    $fatal(1, "scan function: watchdog");
  end

  // A design that has gone wrong makes the scoreboard search the whole
  // buffer in every cycle, so the run ends early.
  always @(posedge clk_bb) if (errors >= 500) begin
    $display("FAIL scan function: stopped at %0d errors", errors);
    $fatal(1, "scan function failed");
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("open_cycles=%d", open_cycles));
    void'($value$plusargs("stream_cycles=%d", stream_cycles));
    void'($value$plusargs("period_ns=%f", period_bb));
    seed_random(seed);
    period_link = period_bb / (1.0 + LINK_PPM * 1e-6);
    load_cases();
    check_golden();
    $display("seed %0d, coefficients %s, expected %s", seed, coef_file, expected_file);
    $display("clk_bb %0.4f ns, clk_link %0.4f ns, clk_ring %0.1f ns, shift %0.1f ns", period_bb,
             period_link, PERIOD_RING, SCAN_PERIOD);

    // scan load
    make_patterns();
    shift_patterns();

    // functional mode from the scan state
    $display("scan state at the pins: DAC I %b %h, Q %b %h, ring %b %h", dac_i_valid, dac_i_data,
             dac_q_valid, dac_q_data, ring_out_valid, ring_out_data);
    leave_test();
    $display("after test mode, synchronizers %s: DAC I %b %h, Q %b %h, ring %b %h",
             free_sync ? "from the pattern" : "released", dac_i_valid, dac_i_data, dac_q_valid,
             dac_q_data, ring_out_valid, ring_out_data);
    link.spacing = 32;
    link.running = 1;
    wait_bb(4);
    reset_all();
    $display("resets released at %0.1f us, %0.0f ns each", $realtime / 1000.0, RESET_MIN_NS);
    ring.expect_quiet(4, "after the resets");
    scoreboard.enabled = 1;
    check_reset_values();

    // traffic
    load_bank_a();
    run_open_loop();
    run_closed_loop();

    ring.check_drained("end of the run");
    $display("checked %0d output cycles, %0d with both channels, %0d acquisitions, %0d ring responses",
             scoreboard.compared, scoreboard.both_valid, scoreboard.acquisitions, ring.responses);
    $display("simulated %0.1f us, %0d clk_bb cycles after the scan load", $realtime / 1000.0, bb_edge);
    if (scoreboard.compared < open_cycles + stream_cycles)
      fail($sformatf("only %0d outputs compared", scoreboard.compared));
    if (errors != 0) begin
      $display("FAIL scan function: %0d errors", errors);
      $fatal(1, "scan function failed");
    end
    $display("PASS scan function: %0d chains loaded, resets from the scan state, %0d outputs checked at clk_bb %0.4f ns",
             CHAINS, scoreboard.compared, period_bb);
    $finish;
  end

endmodule
