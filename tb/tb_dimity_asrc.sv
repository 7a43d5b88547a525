// ====================================================================
// tb_dimity_asrc.sv
// Self-checking top-level testbench of the resampler
// ====================================================================

`timescale 1ns/1ps

module tb_dimity_asrc;

  import asrc_tb_pkg::*;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] KP           = 8'h03;
  localparam logic [7:0] KI           = 8'h04;
  localparam logic [7:0] FREQ_INIT_HI = 8'h05;
  localparam logic [7:0] FREQ_INIT_LO = 8'h06;
  localparam logic [7:0] FMIN_HI      = 8'h07;
  localparam logic [7:0] FMIN_LO      = 8'h08;
  localparam logic [7:0] FMAX_HI      = 8'h09;
  localparam logic [7:0] FMAX_LO      = 8'h0A;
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

  localparam logic [15:0] RUN        = 16'h0001;
  localparam logic [15:0] CHAN_I     = 16'h0002;
  localparam logic [15:0] CHAN_Q     = 16'h0004;
  localparam logic [15:0] LOOP_OPEN  = 16'h0008;
  localparam logic [15:0] LOG_FREEZE = 16'h0010;

  localparam int S_LOCKED      = 0;
  localparam int S_TRACKING    = 1;
  localparam int S_LIVE_BANK   = 2;
  localparam int S_SWAP_BUSY   = 3;
  localparam int S_A_VALID     = 4;
  localparam int S_B_VALID     = 5;
  localparam int S_REACQUIRED  = 6;
  localparam int S_LINK_ACTIVE = 7;
  localparam int S_LOCK_LOST   = 8;

  localparam int OK          = 0;
  localparam int REFUSED     = 1;
  localparam int RESET       = 2;
  localparam int BAD_ADDRESS = 3;

  localparam real RESET_MIN_NS = 160.0;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string test_name;
  int    seed = 1;
  real   period_bb = 7.2727;
  real   period_ring = 40.0;
  real   period_link;

  logic [15:0] loop_kp;
  logic [15:0] loop_ki;

  // output edges, counted from the first clk_bb edge after clk_ring edge
  // k + 2 of a swap write, from which the incoming bank may and must be used
  int swap_may;
  int swap_must;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic clk_bb = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;

  // next rising edges, for timing reset releases
  real next_rise_bb = 0.0;
  real next_rise_link = 0.0;
  real next_rise_ring = 0.0;
  bit  link_clock_on = 1'b1;
  bit  bb_clock_on = 1'b1;
  bit  ring_clock_on = 1'b1;
  bit  clocks_started = 1'b0;

  // one clk_ring cycle lengthened by this much, to aim a write at an edge
  real ring_stretch = 0.0;

  initial begin : clock_bb_gen
    wait (clocks_started);
    next_rise_bb = 3.1;
    forever begin
      if (!bb_clock_on) begin
        wait (bb_clock_on);
        next_rise_bb = $realtime + period_bb / 2.0;
      end
      #(next_rise_bb - $realtime);
      clk_bb = 1'b1;
      #(period_bb / 2.0);
      clk_bb = 1'b0;
      next_rise_bb = next_rise_bb + period_bb;
    end
  end

  initial begin : clock_link_gen
    wait (clocks_started);
    next_rise_link = 1.7 + 0.37 * (seed % 11);
    forever begin
      if (!link_clock_on) begin
        wait (link_clock_on);
        next_rise_link = $realtime + period_link / 2.0;
      end
      #(next_rise_link - $realtime);
      clk_link = 1'b1;
      #(period_link / 2.0);
      clk_link = 1'b0;
      next_rise_link = next_rise_link + period_link;
    end
  end

  initial begin : clock_ring_gen
    wait (clocks_started);
    next_rise_ring = 11.3;
    forever begin
      if (!ring_clock_on) begin
        wait (ring_clock_on);
        next_rise_ring = $realtime + period_ring / 2.0;
      end
      #(next_rise_ring - $realtime);
      clk_ring = 1'b1;
      #(period_ring / 2.0);
      clk_ring = 1'b0;
      next_rise_ring = next_rise_ring + period_ring + ring_stretch;
      ring_stretch = 0.0;
    end
  end

  always @(posedge clk_bb) begin
    bb_edge++;
    record_bb_edge();
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  // The resets start released and fall at the first pulse, so that every
  // asynchronous clear sees an edge, gated regions included.
  logic        rst_bb_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        link_valid;
  logic        link_marker;
  logic [15:0] link_lane0_data;
  logic [15:0] link_lane1_data;
  logic [15:0] dac_i_data;
  logic        dac_i_valid;
  logic [15:0] dac_q_data;
  logic        dac_q_valid;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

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
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------
  // Bench units
  // ------------------------------------------------------------------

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

  // ------------------------------------------------------------------
  // Channel expectations
  // ------------------------------------------------------------------

  // outputs that must stay at valid 0, or at valid 1 without a break
  bit i_must_idle = 1'b1;
  bit q_must_idle = 1'b1;
  bit must_stream = 1'b0;
  bit i_must_stream = 1'b0;
  bit q_must_stream = 1'b0;

  // channels switched by one write, so neither may be valid alone
  bit paired = 1'b0;

  // outputs count once rst_bb_n has been asserted
  bit outputs_reset = 1'b0;

  always @(negedge rst_bb_n) begin
    outputs_reset = 1'b1;
    note_reset();
  end

  always @(negedge clk_bb) if (outputs_reset) begin
    if (i_must_idle && dac_i_valid === 1'b1)
      fail("dac_i_valid is 1 where the I channel must be idle");
    if (q_must_idle && dac_q_valid === 1'b1)
      fail("dac_q_valid is 1 where the Q channel must be idle");
    if (must_stream && !(dac_i_valid === 1'b1 && dac_q_valid === 1'b1))
      fail("DAC output stream broken");
    if (i_must_stream && dac_i_valid !== 1'b1)
      fail("I output stream broken while the Q channel switches");
    if (q_must_stream && dac_q_valid !== 1'b1)
      fail("Q output stream broken while the I channel switches");
    if (paired && dac_i_valid !== dac_q_valid)
      fail($sformatf("dac_i_valid %b and dac_q_valid %b for channels switched together",
                     dac_i_valid, dac_q_valid));
  end

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(posedge clk_bb);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_markers(input int count);
    int target;
    target = markers + count;
    while (markers < target)
      @(posedge clk_link);
  endtask

  // waits until both outputs are valid, up to a limit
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

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // earliest release at or after a time, a quarter period after a rising
  // edge, so that the input rises well before the first edge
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
    release_at = safe_release($realtime + hold_ns, next_rise_ring, period_ring);
    #(release_at - hold_ns - $realtime);
    rst_ring_n = 1'b0;
    #(hold_ns);
    rst_ring_n = 1'b1;
  endtask

  // each pulse exactly hold_ns long, overlapping the others
  task automatic pulse_resets(input bit bb, input bit link_reset, input bit ring_reset,
                              input real hold_ns);
    fork
      if (bb) pulse_bb(hold_ns);
      if (link_reset) pulse_link(hold_ns);
      if (ring_reset) pulse_ring(hold_ns);
    join
  endtask

  // a reset of clk_bb clears what the bench knows of the register state
  task automatic after_bb_reset();
    scoreboard.live_bank = 0;
    scoreboard.swapping = 0;
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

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

  // Bit 0 reads locked only while tracking, in every read
  task automatic read_status(output logic [15:0] status);
    ring.read(STATUS, status);
    if (status[15:9] != 0)
      fail($sformatf("STATUS reserved bits 0x%04x", status));
    if (status[S_LOCKED] && !status[S_TRACKING])
      fail($sformatf("STATUS 0x%04x reads locked without tracking", status));
  endtask

  function automatic void check_lock_lost(input logic [15:0] status, input bit expected,
                                          input string what);
    if (status[S_LOCK_LOST] != expected)
      fail($sformatf("%s: lock_lost %0d, expected %0d, STATUS 0x%04x", what, status[S_LOCK_LOST],
                     expected, status));
  endfunction

  function automatic void check_lock_bits(input logic [15:0] status, input bit locked,
                                          input bit lost, input string what);
    if (status[S_LOCKED] != locked || status[S_LOCK_LOST] != lost)
      fail($sformatf("%s: STATUS 0x%04x, locked %0d and lock_lost %0d expected", what, status,
                     locked, lost));
  endfunction

  // COEF_DATA writes of a whole set, then the set-valid bit
  task automatic load_bank(input int bank, input int set);
    bank_known[bank] = 0;
    ring.write(COEF_ADDR, bank ? 16'h1000 : 16'h0000);
    for (int i = 0; i < PHASES * TAPS; i++)
      ring.write(COEF_DATA, coef_set[set][i]);
    ring.read_expect(COEF_ADDR, bank ? 16'h1000 : 16'h0000, 16'hFFFF);
    model_bank(bank, set);
    ring.write(BANK, bank ? 16'h0004 : 16'h0002);
  endtask

  task automatic read_back_bank(input int bank);
    logic [15:0] data;
    int mismatches;
    mismatches = 0;
    ring.write(COEF_ADDR, bank ? 16'h1000 : 16'h0000);
    for (int p = 0; p < PHASES; p++)
      for (int k = 0; k < TAPS; k++) begin
        ring.read(COEF_DATA, data);
        if (data != bank_model[bank][p][k]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("bank %s phase %0d tap %0d reads 0x%04x, written 0x%04x",
                           bank ? "B" : "A", p, k, data, bank_model[bank][p][k]));
        end
      end
    if (mismatches != 0)
      fail($sformatf("bank %s read-back: %0d of %0d coefficients differ", bank ? "B" : "A",
                     mismatches, PHASES * TAPS));
  endtask

  task automatic configure_loop(input logic [15:0] kp, input logic [15:0] ki,
                                input logic [31:0] freq_init, input logic [15:0] threshold);
    ring.write(KP, kp);
    ring.write(KI, ki);
    write_freq(FREQ_INIT_HI, freq_init);
    ring.write(LOCK_THRESH, threshold);
  endtask

  // polls STATUS until locked; returns the clk_bb edge of the read
  task automatic wait_locked(input int limit, input string what, output longint lock_edge);
    logic [15:0] status;
    longint start;
    start = bb_edge;
    lock_edge = -1;
    while (bb_edge - start < limit) begin
      read_status(status);
      if (status[S_LOCKED]) begin
        lock_edge = bb_edge;
        if (!status[S_TRACKING])
          fail($sformatf("%s: locked without tracking, STATUS 0x%04x", what, status));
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

  // ------------------------------------------------------------------
  // Start of every run
  // ------------------------------------------------------------------

  task automatic start_run(input real ppm, input int spacing, input bit one_at_a_time = 1'b0,
                           input bit bb_first = 1'b0);
    period_link = period_bb / (1.0 + ppm * 1e-6);
    $display("clk_link %0.4f ns, %0.0f ppm from clk_bb", period_link, ppm);
    link.spacing = spacing;
    link.running = 1;
    clocks_started = 1;
    wait_bb(4);

    // all three resets at the minimum length, from whatever state the
    // simulator started in, together or one after the other. rst_bb_n
    // comes last, because a ring node still in its start state can hand
    // clk_bb a request. Overlapping, they may be released in any order, so
    // one run releases rst_bb_n first, with the ring node still in reset.
    if (one_at_a_time) begin
      pulse_ring(RESET_MIN_NS);
      wait_bb(random_range(1, 40));
      pulse_link(RESET_MIN_NS);
      wait_bb(random_range(1, 40));
      pulse_bb(RESET_MIN_NS);
    end else if (bb_first)
      fork
        pulse_bb(RESET_MIN_NS);
        pulse_link(RESET_MIN_NS + real'(random_range(4, 40)) * period_bb);
        pulse_ring(RESET_MIN_NS + real'(random_range(50, 90)) * period_bb);
      join
    else
      pulse_resets(1, 1, 1, RESET_MIN_NS);
    ring.expect_quiet(4, "after the first resets");
    scoreboard.enabled = 1;
    i_must_idle = 1;
    q_must_idle = 1;
  endtask

  // each part reads its own ID, never the other's
  task automatic check_id();
    logic [15:0] id;
    ring.read(ID, id);
    if (id == OTHER_ID)
      fail($sformatf("ID 0x%04x is the other part's, 0x%04x expected at %0d taps", id, PART_ID, TAPS));
    else if (id != PART_ID)
      fail($sformatf("ID 0x%04x, expected 0x%04x at %0d taps", id, PART_ID, TAPS));
  endtask

  task automatic check_reset_values();
    logic [15:0] status;
    logic [31:0] freq_now;
    check_id();
    ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
    read_status(status);
    if (status[S_LOCK_LOST] || status[6:0] != 0)
      fail($sformatf("STATUS after reset 0x%04x", status));
    ring.read_expect(KP, 16'h0000, 16'hFFFF);
    ring.read_expect(KI, 16'h0000, 16'hFFFF);
    ring.read_expect(FREQ_INIT_HI, 16'h0000, 16'hFFFF);
    ring.read_expect(FREQ_INIT_LO, 16'h0000, 16'hFFFF);
    ring.read_expect(FMIN_HI, 16'hFFE0, 16'hFFFF);
    ring.read_expect(FMIN_LO, 16'h0000, 16'hFFFF);
    ring.read_expect(FMAX_HI, 16'h0020, 16'hFFFF);
    ring.read_expect(FMAX_LO, 16'h0000, 16'hFFFF);
    ring.read_expect(LOCK_THRESH, 16'h0100, 16'hFFFF);

    // no phase error yet, and F follows FREQ_INIT outside tracking
    ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
    read_freq_now(freq_now);
    if (freq_now != 0)
      fail($sformatf("FREQ_NOW 0x%08x after reset", freq_now));
    ring.read_expect(COEF_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(BANK, 16'h0000, 16'hFFFF);
    ring.read_expect(LOG_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);
  endtask

  // ------------------------------------------------------------------
  // Log
  // ------------------------------------------------------------------

  logic [31:0] log_words [256];

  task automatic read_log(input int first, input int count);
    logic [15:0] high;
    logic [15:0] low;
    ring.write(LOG_ADDR, 16'(first % 256));
    for (int i = 0; i < count; i++) begin
      ring.read(LOG_DATA_HI, high);
      ring.read(LOG_DATA_LO, low);
      log_words[(first + i) % 256] = {high, low};
    end
    ring.read_expect(LOG_ADDR, 16'((first + count) % 256), 16'hFFFF);
  endtask

  function automatic int log_error(input logic [31:0] word);
    return int'($signed(word[23:0]));
  endfunction

  // entries first .. first + count - 1 were written one marker apart
  function automatic void check_log_sequence(input int first, input int count, input string what);
    logic [31:0] word;
    int expected;
    for (int i = 0; i < count; i++) begin
      word = log_words[(first + i) % 256];
      if (word[23:18] != {6{word[17]}})
        fail($sformatf("%s: log entry %0d 0x%08x has no 18-bit error", what, (first + i) % 256, word));
      if (i == 0)
        expected = word[31:24];
      else if (word[31:24] != expected[7:0])
        fail($sformatf("%s: log entry %0d sequence %0d, expected %0d", what, (first + i) % 256,
                       word[31:24], expected[7:0]));
      expected++;
    end
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // The lock monitor's rule over logged errors: locked after 8 in a row
  // within the threshold, unlocked by a larger one. Gives the state after
  // the entries and whether a lock fell on the way.
  function automatic void lock_from_log(input int first, input int count, input int threshold,
                                        input bit locked_before, output bit locked,
                                        output bit fell);
    int in_row;
    locked = locked_before;
    in_row = locked_before ? 8 : 0;
    fell = 0;
    for (int i = 0; i < count; i++)
      if (magnitude(log_error(log_words[(first + i) % 256])) > threshold) begin
        fell |= locked;
        locked = 0;
        in_row = 0;
      end else begin
        in_row++;
        if (in_row >= 8)
          locked = 1;
      end
  endfunction

  // phase error of a marker for the NCO state behind an output edge
  function automatic bit error_from_position(input int marker_slot, input longint nco_edge,
                                             output int error);
    longint position;
    longint distance;
    position = scoreboard.position_at[int'((nco_edge + 12) % scoreboard.RECORD)];
    if (position < 0)
      return 0;
    distance = (marker_sample[marker_slot] - position / 256) % DEPTH;
    if (distance < 0)
      distance += DEPTH;
    error = int'((distance - 256) * 256 - position % 256);
    return 1;
  endfunction

  // Every logged error must be the distance from the marker's write
  // position to the NCO at some edge shortly after the marker, and
  // consecutive entries must come from consecutive used markers.
  function automatic void check_log_errors(input int newest, input int count, input int stride,
                                           input string what);
    bit aligned;
    bit entry_found;
    int error;
    int slot;
    longint last_marker;
    aligned = 0;
    for (int newest_marker = markers - 1; newest_marker >= markers - 40 && !aligned; newest_marker--) begin
      aligned = 1;
      for (int j = 0; j < count && aligned; j++) begin
        last_marker = newest_marker - j * stride;
        if (last_marker < 0) begin
          aligned = 0;
          break;
        end
        slot = int'(last_marker % MARKERS);
        entry_found = 0;
        for (int delay = 1; delay <= 12 && !entry_found; delay++)
          if (error_from_position(slot, marker_bb_edge[slot] + delay, error))
            if (error == log_error(log_words[(newest - j + 256) % 256]))
              entry_found = 1;
        if (!entry_found)
          aligned = 0;
      end
    end
    if (!aligned)
      fail($sformatf("%s: the last %0d logged phase errors match no run of markers and NCO positions",
                     what, count));
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Generated inputs
  // ------------------------------------------------------------------

  logic [15:0] golden_buffer [DEPTH];
  logic [39:0] golden_cases [2048];

  task automatic load_cases();
    logic [15:0] words [PHASES * TAPS];
    logic [15:0] gains [2];
    logic [15:0] window [2];
    string files [3];
    string cases;
    cases = case_folder();
    files[SET_SINC] = {cases, "/coef_sinc.hex"};
    files[SET_LOWPASS] = {cases, "/coef_lowpass.hex"};
    files[SET_INTERP] = {cases, "/coef_interp.hex"};
    for (int set = 0; set < 3; set++) begin
      foreach (words[i])
        words[i] = 16'hDEAD;
      $readmemh(files[set], words);
      foreach (words[i])
        coef_set[set][i] = words[i];
    end
    make_distinct_sets();
    foreach (golden_cases[i])
      golden_cases[i] = {40{1'b1}};
    $readmemh({cases, "/golden_buffer.hex"}, golden_buffer);
    $readmemh({cases, "/golden_cases.hex"}, golden_cases);
    gains[0] = 16'h0000;
    gains[1] = 16'h0000;
    $readmemh({cases, "/loop_gains.hex"}, gains);
    loop_kp = gains[0];
    loop_ki = gains[1];
    window[0] = 16'h0000;
    window[1] = 16'h0000;
    $readmemh({cases, "/swap_window.hex"}, window);
    swap_may = window[0];
    swap_must = window[1];
    if (loop_kp == 0 || loop_ki == 0 || coef_set[SET_INTERP][PHASES * TAPS - 1] == 16'hDEAD ||
        swap_may == 0 || swap_must < swap_may)
      fail($sformatf("test inputs in %s missing or short", cases));
  endtask

  // The scoreboard's own filter against the model's outputs, on both lanes
  task automatic check_golden();
    int cases;
    int set;
    int index;
    int phase;
    int expected;
    int got_i;
    int got_q;
    cases = 0;
    for (int n = 0; n < 2 * DEPTH; n++) begin
      history_i[n] = golden_buffer[n % DEPTH];
      history_q[n] = golden_buffer[n % DEPTH];
    end
    foreach (golden_cases[c]) begin
      if (golden_cases[c][39:36] == 4'hF)
        break;
      set = golden_cases[c][39:36];
      index = golden_cases[c][32:24];
      phase = golden_cases[c][23:16];
      expected = int'($signed(golden_cases[c][15:0]));
      model_bank(0, set);
      got_i = filter_at(1'b0, index, phase, 0);
      got_q = filter_at(1'b1, index, phase, 0);
      if (got_i != expected || got_q != expected)
        fail($sformatf("golden case %0d (set %0d index %0d phase %0d): bench gives %0d, model %0d",
                       c, set, index, phase, got_i, expected));
      cases++;
    end
    if (cases < 100)
      fail($sformatf("only %0d golden cases", cases));
    $display("golden cases: %0d compared", cases);
    bank_known[0] = 0;
    foreach (history_epoch[n])
      history_epoch[n] = -1;
  endtask

  // ------------------------------------------------------------------
  // Common sequences
  // ------------------------------------------------------------------

  // closed loop from acquisition to lock with both channels
  task automatic go_tracking(input logic [15:0] control, input string what);
    longint lock_edge;
    scoreboard.expect_acquire = 1;
    i_must_idle = 0;
    q_must_idle = 0;
    paired = 1;
    ring.write(CONTROL, control);
    wait_streaming(3000, what);
    paired = 0;
    wait_locked(6000, what, lock_edge);
  endtask

  // restores what rst_bb_n cleared and starts again
  task automatic restart_after_bb_reset(input logic [15:0] control, input string what);
    logic [15:0] status;
    after_bb_reset();
    read_status(status);
    if (status[S_TRACKING] || status[S_LOCKED] || status[S_A_VALID] || status[S_B_VALID] ||
        status[S_LIVE_BANK] || status[S_LOCK_LOST])
      fail($sformatf("%s: STATUS 0x%04x after rst_bb_n", what, status));
    ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
    ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);

    // the macros keep their words, only the valid bits were cleared
    ring.write(BANK, 16'h0002);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(control, what);
  endtask

  // ------------------------------------------------------------------
  // Open loop, bit-exact from the acquisition
  // ------------------------------------------------------------------

  // PHASE_ERR against the newest log entry, once the error has grown past
  // 16 bits in open loop; the markers stop so that both hold still
  task automatic check_phase_error_limit(input logic [31:0] freq, input logic [15:0] limit,
                                         input string what);
    logic [15:0] phase_error;
    logic [15:0] pointer;
    longint start;
    int error;
    write_freq(FREQ_INIT_HI, freq);
    link.markers_on = 1;
    start = bb_edge;
    do
      ring.read(PHASE_ERR, phase_error);
    while (phase_error != limit && bb_edge - start < 9000);
    if (phase_error != limit) begin
      fail($sformatf("%s: PHASE_ERR never reached 0x%04x", what, limit));
      return;
    end
    link.markers_on = 0;
    wait_bb(50);
    ring.read(PHASE_ERR, phase_error);
    ring.read(LOG_WPTR, pointer);
    read_log(int'(pointer[7:0]) + 255, 1);
    error = log_error(log_words[(int'(pointer[7:0]) + 255) % 256]);
    if ((limit == 16'h7FFF) ? error <= 32767 : error >= -32768)
      fail($sformatf("%s: newest logged error %0d is inside 16 bits", what, error));
    if (phase_error != 16'(saturate16(error)))
      fail($sformatf("%s: PHASE_ERR 0x%04x, newest logged error %0d", what, phase_error, error));
    link.markers_on = 1;
  endtask

  task automatic test_open_loop();
    localparam logic [31:0] FREQ_UP   = 32'h00A3_D70B;
    localparam logic [31:0] FREQ_DOWN = 32'hF000_0000;
    logic [15:0] status;
    logic [15:0] pointer;
    logic [31:0] freq_now;
    longint acquired;
    longint start;
    bit     locked;
    bit     fell;

    start_run(300.0, 32);
    check_reset_values();
    load_bank(0, SET_SINC);
    read_status(status);
    if (!status[S_A_VALID] || status[S_B_VALID] || status[S_LIVE_BANK])
      fail($sformatf("STATUS 0x%04x after loading bank A", status));

    // reader faster than the writer by about 2500 ppm
    write_freq(FREQ_INIT_HI, FREQ_UP);
    scoreboard.exact = 1;
    scoreboard.freq = FREQ_UP;
    i_must_idle = 0;
    q_must_idle = 0;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q | LOOP_OPEN);

    // acquisition takes 20 pointer steps, so no marker has been used yet
    ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
    wait_streaming(3000, "open loop");
    wait_bb(2500);

    // The error drifts by about 18 a marker from 0, so the lock at the
    // reset LOCK_THRESH comes and goes. Markers are held back, so that the
    // log holds every error behind the STATUS read.
    link.markers_on = 0;
    wait_bb(100);
    read_status(status);
    if (!status[S_TRACKING] || !status[S_LINK_ACTIVE])
      fail($sformatf("open loop: STATUS 0x%04x", status));
    ring.read(LOG_WPTR, pointer);
    read_log(0, int'(pointer[7:0]));
    lock_from_log(0, int'(pointer[7:0]), 16'h0100, 1'b0, locked, fell);
    if (!fell)
      fail($sformatf("open loop: %0d logged errors hold no lock that fell", pointer[7:0]));
    check_lock_bits(status, locked, fell, "open loop, against the log");
    link.markers_on = 1;
    read_freq_now(freq_now);
    if (freq_now != FREQ_UP)
      fail($sformatf("open loop: FREQ_NOW 0x%08x, FREQ_INIT 0x%08x", freq_now, FREQ_UP));
    check_fill(32, 464, "open loop");

    // run restart: muted in idle, then a new acquisition
    ring.write(CONTROL, CHAN_I | CHAN_Q | LOOP_OPEN);
    wait_bb(20);
    i_must_idle = 1;
    q_must_idle = 1;
    read_status(status);
    if (status[S_TRACKING])
      fail($sformatf("run 0: STATUS 0x%04x", status));

    // the error has only grown since, so no lock came back to fall
    check_lock_lost(status, 1'b0, "run 0 after the open loop");
    write_freq(FREQ_INIT_HI, FREQ_DOWN);
    scoreboard.freq = FREQ_DOWN;
    i_must_idle = 0;
    q_must_idle = 0;
    acquired = scoreboard.acquisitions;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q | LOOP_OPEN);
    wait_streaming(3000, "open loop restart");
    wait_bb(2);
    if (scoreboard.acquisitions != acquired + 1)
      fail("open loop restart: no new acquisition");

    // a sixteenth of a sample slower: the distance grows until the fill
    // monitor trips above 464 and the read side acquires again
    acquired = scoreboard.acquisitions;
    start = bb_edge;
    while (scoreboard.acquisitions == acquired && bb_edge - start < 6000)
      wait_bb(50);
    if (scoreboard.acquisitions == acquired)
      fail("open loop: no reacquisition while the distance grew");
    // two samples of drift a marker: no lock to lose
    read_status(status);
    if (!status[S_REACQUIRED])
      fail($sformatf("open loop: reacquired not set after a fill fault, STATUS 0x%04x", status));
    check_lock_bits(status, 1'b0, 1'b0, "open loop, fill fault");
    read_status(status);
    if (status[S_REACQUIRED])
      fail($sformatf("open loop: reacquired not cleared by the read, STATUS 0x%04x", status));
    wait_streaming(3000, "open loop after fill fault");
    wait_bb(300);

    // the phase error saturates both ways, and rst_bb_n clears it
    ring.write(CONTROL, RUN | LOOP_OPEN);
    wait_bb(8);
    i_must_idle = 1;
    q_must_idle = 1;
    check_phase_error_limit(FREQ_DOWN, 16'h7FFF, "reader slow");
    pulse_bb(RESET_MIN_NS);
    after_bb_reset();
    wait_ring(4);
    ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
    ring.write(CONTROL, RUN | LOOP_OPEN);
    ring.read_expect(PHASE_ERR, 16'h0000, 16'hFFFF);
    check_phase_error_limit(32'h1000_0000, 16'h8000, "reader fast");
  endtask

  // ------------------------------------------------------------------
  // Lock timeout and integrator clamps
  // ------------------------------------------------------------------

  // A request posted just after a clk_ring edge has its last byte sampled
  // six edges later.
  localparam int REQUEST_EDGES = 6;

  // clk_bb edges in two clk_ring cycles, about the time that a request
  // takes to reach clk_bb after its last byte; the marker sweeps across a
  // read are placed around it
  function automatic int ring_crossing();
    return int'(2.0 * period_ring / period_bb);
  endfunction

  // posts a register read whose last byte is sampled near a clk_bb edge
  // count, and returns the count at which it was
  task automatic read_at_edge(input logic [7:0] address, input longint target,
                              output logic [15:0] data, output longint sampled);
    real lead;
    lead = real'(REQUEST_EDGES) * period_ring / period_bb;
    @(posedge clk_ring);
    while (real'(bb_edge) + lead < real'(target) - 0.5 * period_ring / period_bb)
      @(posedge clk_ring);
    ring.read(address, data);
    sampled = ring.sent_last_bb;
  endtask

  // Single markers swept across the request edge of a LOG_WPTR read give
  // the smallest distance, in clk_bb edges from the marker's sampling edge,
  // at which a register read sees what that marker did.
  task automatic measure_marker_to_read(output int offset, input string what);
    logic [15:0] pointer;
    logic [7:0]  count;
    longint      distance;
    longint      lowest_seen;
    longint      highest_unseen;
    real         due;
    link.markers_on = 0;
    wait_bb(100);
    ring.read(LOG_WPTR, pointer);
    count = pointer[7:0];
    lowest_seen = 1000;
    highest_unseen = -1000;
    for (int aim = -ring_crossing() - 25; aim <= 15 - ring_crossing(); aim++) begin
      @(posedge clk_ring);
      fork
        ring.read(LOG_WPTR, pointer);
        begin
          due = $realtime + real'(REQUEST_EDGES) * period_ring - real'(aim + 1) * period_bb;
          #(due - $realtime);
          link.marker_now = 1;
        end
      join
      distance = ring.sent_last_bb - marker_bb_edge[(markers - 1) % MARKERS];
      if (pointer[7:0] == count + 8'd1) begin
        if (distance < lowest_seen)
          lowest_seen = distance;
      end else if (pointer[7:0] == count) begin
        if (distance > highest_unseen)
          highest_unseen = distance;
      end else
        fail($sformatf("%s: LOG_WPTR 0x%04x after marker %0d of the sweep", what, pointer, aim));
      count++;
      wait_bb(20);
    end
    $display("%s: a read sees a marker from %0d clk_bb edges after it, not at %0d", what,
             lowest_seen, highest_unseen);
    if (lowest_seen < -ring_crossing() - 23 || lowest_seen > 13 - ring_crossing() ||
        highest_unseen > lowest_seen + 1)
      fail($sformatf("%s: marker-to-read distance not found (seen from %0d, unseen at %0d)", what,
                     lowest_seen, highest_unseen));
    offset = int'(lowest_seen);
    link.markers_on = 1;
  endtask

  // STATUS just before and just after the 4096-cycle silence
  task automatic check_lock_timeout(input int offset, input string what);
    logic [15:0] status;
    longint last;
    longint sampled [2];
    for (int late = 0; late < 2; late++) begin
      link.markers_on = 1;
      wait_markers(12);
      // the silence of the first pass is still unread in the second
      read_status(status);
      if (!status[S_LOCKED])
        fail($sformatf("%s: not locked before the silence, STATUS 0x%04x", what, status));
      check_lock_lost(status, late, $sformatf("%s, before silence %0d", what, late));
      wait_markers(1);
      link.markers_on = 0;
      last = marker_bb_edge[(markers - 1) % MARKERS];
      read_at_edge(STATUS, last + offset + (late ? 4096 + 7 : 4096 - 7), status, sampled[late]);
      sampled[late] -= last + offset;
      if (late ? sampled[late] < 4096 + 3 : sampled[late] > 4096 - 3)
        fail($sformatf("%s: STATUS read placed at %0d cycles", what, sampled[late]));
      else if (status[S_LOCKED] == late || status[S_LOCK_LOST] != late || status[15:9] != 0)
        fail($sformatf("%s: STATUS 0x%04x %0d cycles after the last used marker", what, status,
                       sampled[late]));
    end
    $display("%s: locked %0d cycles after the last used marker, unlocked %0d cycles after it",
             what, sampled[0], sampled[1]);
    link.markers_on = 1;
  endtask

  // A writer that the integrator cannot follow holds it at its limit: FMAX
  // at +300 ppm, FMIN at -300 ppm. KP is 0, so the error only grows.
  task automatic check_integrator_clamp(input real ppm, input string what);
    logic [31:0] limit;
    logic [31:0] freq_now;
    limit = ppm > 0 ? 32'h0004_0000 : 32'hFFFC_0000;
    ring.write(CONTROL, CHAN_I | CHAN_Q);
    wait_bb(8);
    i_must_idle = 1;
    q_must_idle = 1;
    ring.write(KP, 16'h0000);
    write_freq(ppm > 0 ? FMAX_HI : FMIN_HI, limit);
    scoreboard.expect_acquire = 1;
    i_must_idle = 0;
    q_must_idle = 0;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
    wait_streaming(3000, what);
    wait_bb(8000);
    for (int n = 0; n < 3; n++) begin
      read_freq_now(freq_now);
      if (freq_now != limit)
        fail($sformatf("%s: FREQ_NOW 0x%08x, clamp 0x%08x", what, freq_now, limit));
      wait_bb(300);
    end
  endtask

  // ------------------------------------------------------------------
  // Tracking at +-300 ppm, loop filter and detector through the log
  // ------------------------------------------------------------------

  task automatic test_track(input real ppm, input bit toggle_channels);
    logic [15:0] status;
    logic [15:0] pointer;
    logic [15:0] phase_error;
    logic [31:0] freq_now;
    longint      freq_model;
    longint      low;
    longint      high;
    longint      start;
    int          entries;
    int          offset;
    string       what;

    what = ppm > 0 ? "+300 ppm" : "-300 ppm";
    start_run(ppm, 32);
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(RUN | CHAN_I | CHAN_Q, what);
    check_fill(200, 300, what);
    must_stream = 1;
    repeat (5) begin
      wait_bb(400);
      read_status(status);
      if (!status[S_LOCKED] || !status[S_TRACKING] || !status[S_LINK_ACTIVE])
        fail($sformatf("%s: STATUS 0x%04x while tracking", what, status));
      check_lock_lost(status, 1'b0, $sformatf("%s, tracking", what));
    end
    check_fill(200, 300, what);

    // The acquisition starts the error at 0, and the integrator first moves
    // once the writer has drifted by a whole sample against the reader,
    // which takes up to 1 / ppm cycles from the acquisition.
    start = bb_edge;
    do
      read_freq_now(freq_now);
    while (freq_now == 0 && real'(bb_edge - start) < 1.0e6 / (ppm > 0.0 ? ppm : -ppm));
    if ((ppm > 0) != ($signed(freq_now) > 0))
      fail($sformatf("%s: FREQ_NOW 0x%08x has the wrong sign", what, freq_now));

    // quiet markers so that the loop holds still, then freeze the log
    link.markers_on = 0;
    wait_bb(200);
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q | LOG_FREEZE);
    ring.read(LOG_WPTR, pointer);
    entries = pointer[7:0];
    if (pointer[15:8] != 0 || entries < 20)
      fail($sformatf("%s: LOG_WPTR 0x%04x", what, pointer));
    ring.read(PHASE_ERR, phase_error);
    read_freq_now(freq_now);
    read_log(0, entries);
    check_log_sequence(0, entries, what);
    check_log_errors(entries - 1, 12, 1, what);
    if (phase_error != 16'(saturate16(log_error(log_words[entries - 1]))))
      fail($sformatf("%s: PHASE_ERR 0x%04x, last logged error %0d", what, phase_error,
                     log_error(log_words[entries - 1])));

    // the integrator from FREQ_INIT through every logged error
    low = -(64'sd1 << 21);
    high = 64'sd1 << 21;
    freq_model = 0;
    for (int i = 0; i < entries; i++) begin
      freq_model += longint'(log_error(log_words[i])) * longint'(loop_ki);
      if (freq_model < low)
        freq_model = low;
      if (freq_model > high)
        freq_model = high;
    end
    if (freq_now != 32'(freq_model))
      fail($sformatf("%s: FREQ_NOW 0x%08x, integrated from the log 0x%08x", what, freq_now,
                     32'(freq_model)));
    $display("%s: %0d markers logged, FREQ_NOW %0d (%0.1f ppm)", what, entries,
             $signed(freq_now), real'($signed(freq_now)) / 4294.967296);

    // no used marker for 4096 cycles drops the lock
    read_status(status);
    if (status[S_LOCKED])
      fail($sformatf("%s: still locked without markers, STATUS 0x%04x", what, status));
    check_lock_lost(status, 1'b1, $sformatf("%s, silence", what));
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
    link.markers_on = 1;
    poll_relock(what);
    must_stream = 0;

    if (toggle_channels)
      test_channel_enables();

    measure_marker_to_read(offset, what);
    check_lock_timeout(offset, what);
    check_integrator_clamp(ppm, what);
  endtask

  // After a silence STATUS reads locked from the eighth used marker after
  // the markers return and by the RELOCK_MARKERS-th, polled from the
  // silence on. Each read must also agree with the monitor's rule over
  // the errors that the scoreboard carries: locked only after eight used
  // markers in a row within LOCK_THRESH, and then locked.
  localparam int RELOCK_MARKERS = 26;

  task automatic poll_relock(input string what);
    logic [15:0] status;
    int          first;
    int          used;
    longint      read_edge;
    bit          close;
    bit          may;
    bit          must;
    bit          unused;
    first = used_markers;
    do begin
      read_status(status);
      used = used_markers - first;
      check_lock_lost(status, 1'b0, $sformatf("%s, markers back", what));
      if (status[S_LOCKED] && used < 8)
        fail($sformatf("[relock] %s: locked %0d used markers after the silence, before the eighth",
                       what, used));
      read_edge = edge_after(ring.sent_last_time + 2.0 * period_ring, close) + 4;
      scoreboard.lock_rule(first, close ? read_edge + 1 : read_edge, may, unused);
      scoreboard.lock_rule(first, read_edge, unused, must);
      if (status[S_LOCKED] && !may)
        fail($sformatf("[relock] %s: locked at edge %0d, %0d used markers after the silence, before eight in a row within LOCK_THRESH",
                       what, read_edge, used));
      if (!status[S_LOCKED] && must)
        fail($sformatf("[relock] %s: not locked at edge %0d, %0d used markers after the silence, eight in a row within LOCK_THRESH before it",
                       what, read_edge, used));
    end while (!status[S_LOCKED] && used <= RELOCK_MARKERS);
    if (!status[S_LOCKED])
      fail($sformatf("[relock] %s: not locked %0d used markers after the silence, STATUS 0x%04x",
                     what, used, status));
    $display("%s: relocked, STATUS read locked %0d used markers after the silence", what, used);
  endtask

  // channels off for random times and on again, alone and together
  task automatic test_channel_enables();
    int which;
    logic [15:0] control;
    for (int n = 0; n < 10; n++) begin
      which = n < 3 ? n : random_range(0, 2);
      control = RUN | (which == 0 ? CHAN_Q : which == 1 ? CHAN_I : 16'h0000);

      // a channel left on streams on, two switched together stay together
      i_must_stream = which == 1;
      q_must_stream = which == 0;
      paired = which == 2;
      ring.write(CONTROL, control);
      wait_bb(4);
      i_must_idle = which != 1;
      q_must_idle = which != 0;
      wait_bb(random_range(5, 700));
      i_must_idle = 0;
      q_must_idle = 0;
      ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
      wait_streaming(200, "channel enabled again");
      i_must_stream = 0;
      q_must_stream = 0;
      paired = 0;
      wait_bb(random_range(20, 300));
    end
  endtask

  // ------------------------------------------------------------------
  // Channel switches against the NCO's word advance
  // ------------------------------------------------------------------

  // whether the index after an edge lies in another buffer word than the
  // index after the edge before, words counted from the write counter's
  // start; -1 where the model does not know
  function automatic int enters_word(input longint edge_count);
    longint now_index;
    longint last_index;
    now_index = scoreboard.index_after(edge_count);
    last_index = scoreboard.index_after(edge_count - 1);
    if (now_index < 0 || last_index < 0)
      return -1;
    return (buffer_index(now_index) >>> 1) != (buffer_index(last_index) >>> 1);
  endfunction

  // The first valid output of a channel switched on by a write taken at
  // edge A leaves at edge j + 12, where j is the (TAPS / 2)-th edge at or
  // after A whose index enters a new word.
  function automatic longint first_valid_edge(input longint taken);
    int advances;
    int entered;
    advances = 0;
    for (longint j = taken; j < taken + 64; j++) begin
      entered = enters_word(j);
      if (entered < 0)
        return -1;
      advances += entered;
      if (advances == TAPS / 2)
        return j + 12;
    end
    return -1;
  endfunction

  function automatic bit valid_at(input bit lane_q, input longint edge_count);
    int slot;
    slot = int'(edge_count % scoreboard.RECORD);
    if (scoreboard.output_edge[slot] != edge_count)
      return 1'bx;
    return lane_q ? scoreboard.valid_q_at[slot] : scoreboard.valid_i_at[slot];
  endfunction

  // first edge from a start at which a channel is valid, -1 if none
  function automatic longint first_valid_seen(input bit lane_q, input longint from_edge,
                                              input longint to_edge);
    for (longint e = from_edge; e <= to_edge; e++)
      if (valid_at(lane_q, e) === 1'b1)
        return e;
    return -1;
  endfunction

  // A channel switched off by a write taken at edge A gives its last valid
  // output at A and none from A + 1; switched on, its first valid output
  // follows the rule above. The NCO's parity at A decides whether the edge
  // before A enters a new word, and every selection of channels must meet
  // both parities.
  task automatic test_switch(input real ppm);
    int          which;
    int          kind;
    int          switches;
    int          parity_seen [3][2];
    bit          lanes [2];
    bit          close;
    longint      taken;
    longint      expected;
    longint      other;
    longint      seen;
    logic [15:0] control;
    string       what;
    string       names [3];
    names[0] = "I alone";
    names[1] = "Q alone";
    names[2] = "I and Q";

    start_run(ppm, 32);
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(RUN | CHAN_I | CHAN_Q, "switch");
    wait_bb(300);
    foreach (parity_seen[w, k])
      parity_seen[w][k] = 0;
    switches = 0;
    for (int n = 0; n < 60; n++) begin
      which = n % 3;
      if (parity_seen[which][0] >= 2 && parity_seen[which][1] >= 2)
        continue;
      lanes[0] = which != 1;
      lanes[1] = which != 0;
      what = $sformatf("switch %0d, %0s", n, names[which]);
      control = RUN | (lanes[0] ? 16'h0000 : CHAN_I) | (lanes[1] ? 16'h0000 : CHAN_Q);

      // off: the last valid output at A
      i_must_stream = !lanes[0];
      q_must_stream = !lanes[1];
      ring.write(CONTROL, control);
      taken = last_write_edge(CONTROL, close);
      wait_bb(20);
      for (int lane = 0; lane < 2; lane++)
        if (lanes[lane]) begin
          if (valid_at(lane, taken) !== 1'b1 && !(close && valid_at(lane, taken + 1) === 1'b1))
            fail($sformatf("[switch] %s: %0s not valid at edge A = %0d of the write that switches it off",
                           what, lane ? "Q" : "I", taken));
          if (valid_at(lane, taken + 2) !== 1'b0 || (!close && valid_at(lane, taken + 1) !== 1'b0))
            fail($sformatf("[switch] %s: %0s still valid after edge A = %0d of the write that switches it off",
                           what, lane ? "Q" : "I", taken));
        end
      wait_bb(random_range(20, 150));

      // on: the first valid output from the (TAPS / 2)-th word entered
      ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
      taken = last_write_edge(CONTROL, close);
      wait_bb(80);
      i_must_stream = 0;
      q_must_stream = 0;
      kind = enters_word(taken - 1);
      expected = first_valid_edge(taken);
      other = close ? first_valid_edge(taken + 1) : expected;
      if (kind < 0 || expected < 0 || other < 0) begin
        fail($sformatf("[switch] %s: the NCO's index near edge %0d is not known", what, taken));
        continue;
      end
      for (int lane = 0; lane < 2; lane++)
        if (lanes[lane]) begin
          seen = first_valid_seen(lane, taken, taken + 79);
          if (seen != expected && seen != other)
            fail($sformatf("[switch] %s: first valid %0s output at edge A + %0d, expected A + %0d (edge before A %0s a new word)",
                           what, lane ? "Q" : "I", seen < 0 ? -1 : seen - taken, expected - taken,
                           kind ? "enters" : "stays in"));
        end
      parity_seen[which][kind]++;
      switches++;
      wait_bb(random_range(10, 60));
    end
    $display("switch at %0.0f ppm: %0d switches; edge before A entering a new word or not: I alone %0d and %0d, Q alone %0d and %0d, I and Q %0d and %0d",
             ppm, switches, parity_seen[0][1], parity_seen[0][0], parity_seen[1][1],
             parity_seen[1][0], parity_seen[2][1], parity_seen[2][0]);
    foreach (parity_seen[w, k])
      if (parity_seen[w][k] < 2)
        fail($sformatf("[switch] %0s met the parity %0d only %0d times", names[w], k,
                       parity_seen[w][k]));
  endtask

  // ------------------------------------------------------------------
  // Writes aimed at an edge
  // ------------------------------------------------------------------

  // time of a clk_bb edge, past or up to a few hundred edges ahead
  function automatic real edge_time(input longint edge_count);
    return bb_time[int'(bb_edge % EDGE_TIMES)] + real'(edge_count - bb_edge) * period_bb;
  endfunction

  // The write is taken at edge target. One clk_ring cycle is lengthened
  // so that clk_ring edge k + 2 falls half a clk_bb period after edge
  // target - 5, away from any doubt in the request's crossing.
  task automatic write_at(input logic [7:0] address, input logic [15:0] data, input longint target);
    real handover;
    real first_byte;
    real shift;
    bit  close;
    handover = edge_time(target - 5) + period_bb / 2.0;
    first_byte = handover - 6.0 * period_ring;
    @(posedge clk_ring);
    shift = first_byte - ($realtime + period_ring);
    shift -= period_ring * $floor(shift / period_ring);
    if (first_byte - ($realtime + period_ring + shift) < 2.0 * period_ring - 0.5)
      fail($sformatf("write at edge %0d asked for %0d edges ahead, too late", target, target - bb_edge));
    ring_stretch = shift;
    while ($realtime < first_byte - 2.0 * period_ring - 0.5)
      @(posedge clk_ring);
    ring.write(address, data);
    if (last_write_edge(address, close) != target || close)
      fail($sformatf("write aimed at edge %0d taken at %0d", target, last_write_edge(address, close)));
  endtask

  // ------------------------------------------------------------------
  // Swaps while tracking, with sets that tell phases apart
  // ------------------------------------------------------------------

  // one swap judged as test=bank_swap judges its swaps
  task automatic swap_live(input string what);
    logic [15:0] data;
    logic [15:0] status;
    longint crossed;
    int from;
    from = scoreboard.live_bank;
    scoreboard.swap_from = from;
    scoreboard.switched = 0;
    scoreboard.swap_low = -1;
    scoreboard.swap_high = -1;
    scoreboard.swapping = 1;
    fork
      ring.write(BANK, 16'h0001);
      begin
        @(ring.sent_last_time);
        #(ring.sent_last_time + 2.0 * period_ring - $realtime);
        @(posedge clk_bb);
        #0.1;
        crossed = bb_edge;
        scoreboard.swap_low = crossed + swap_may - 1;
        scoreboard.swap_high = crossed + swap_must - 1;
      end
    join
    ring.read(BANK, data);
    if (data != (16'h0006 | 16'(1 - from)))
      fail($sformatf("%s: BANK reads 0x%04x", what, data));
    wait_bb(16);
    scoreboard.live_bank = 1 - from;
    scoreboard.swapping = 0;
    if (!scoreboard.switched)
      fail($sformatf("%s: no output from the incoming bank", what));
    read_status(status);
    if (status[S_LIVE_BANK] != 1 - from || status[S_SWAP_BUSY])
      fail($sformatf("%s: STATUS 0x%04x", what, status));
  endtask

  // Tracking at +300 ppm and then at -300 ppm, each bank live across
  // many phase steps, with both banks holding sets that tell neighbouring
  // phases apart. The macros keep their words through rst_bb_n.
  task automatic test_swap_track();
    real ppm;
    string what;
    for (int pass = 0; pass < 2; pass++) begin
      ppm = pass == 0 ? 300.0 : -300.0;
      what = $sformatf("swap tracking at %0.0f ppm", ppm);
      if (pass == 0) begin
        link.ramp = 0;
        start_run(ppm, 32);
        load_bank(0, SET_DISTINCT_A);
        load_bank(1, SET_DISTINCT_B);
      end else begin
        period_link = period_bb / (1.0 + ppm * 1e-6);
        pulse_resets(1, 1, 0, RESET_MIN_NS);
        after_bb_reset();
        wait_ring(4);
        ring.write(BANK, 16'h0006);
      end
      configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
      scoreboard.count_distinct = 1;
      go_tracking(RUN | CHAN_I | CHAN_Q, what);
      must_stream = 1;
      for (int n = 0; n < 5; n++) begin
        wait_bb(random_range(700, 1000));
        swap_live($sformatf("%s, swap %0d", what, n));
      end
      wait_bb(700);
      must_stream = 0;
      scoreboard.count_distinct = 0;
      ring.write(CONTROL, 16'h0000);
      wait_bb(20);
    end
    $display("swap tracking: phases one apart give other outputs at %0d of %0d outputs",
             scoreboard.distinct_outputs, scoreboard.distinct_judged);
    if (scoreboard.distinct_judged < 8000 ||
        scoreboard.distinct_outputs < scoreboard.distinct_judged * 95 / 100)
      fail($sformatf("[distinct] phases one apart differ at %0d of %0d outputs only",
                     scoreboard.distinct_outputs, scoreboard.distinct_judged));
  endtask

  // ------------------------------------------------------------------
  // Power-recovery events judged at the outputs
  // ------------------------------------------------------------------

  // At 0 ppm the phase stands still, so the held coefficient and buffer
  // words must be refreshed by the events alone: a channel off for whole
  // laps of the buffer and back on the same word, swaps and rst_bb_n on
  // an unchanged phase, and a host read of the live bank with run low
  // before run rises again.
  task automatic events_start(input string what);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(RUN | CHAN_I | CHAN_Q, what);
    wait_bb(300);
  endtask

  task automatic event_off_and_on(input int which, input longint off_cycles, input string what);
    longint off_edge;
    logic [15:0] kept;
    kept = which == 0 ? CHAN_Q : which == 1 ? CHAN_I : 16'h0000;
    i_must_stream = which == 1;
    q_must_stream = which == 0;
    paired = which == 2;
    off_edge = bb_edge + 20 + longint'(12.0 * period_ring / period_bb);
    write_at(CONTROL, RUN | kept, off_edge);
    write_at(CONTROL, RUN | CHAN_I | CHAN_Q, off_edge + off_cycles);
    wait_streaming(200, what);
    wait_bb(40);
    i_must_stream = 0;
    q_must_stream = 0;
    paired = 0;
  endtask

  task automatic host_read(input int bank, input int phase, input int first, input int last);
    logic [15:0] data;
    ring.write(COEF_ADDR, 16'(bank << 12) | 16'(first << 8) | 16'(phase));
    for (int k = first; k <= last; k++) begin
      ring.read(COEF_DATA, data);
      if (data !== bank_model[bank][phase][k])
        fail($sformatf("bank %s phase %0d tap %0d reads 0x%04x, loaded 0x%04x", bank ? "B" : "A",
                       phase, k, data, bank_model[bank][phase][k]));
    end
  endtask

  task automatic test_events();
    string names [3];
    int phase;
    names[0] = "I";
    names[1] = "Q";
    names[2] = "I and Q";
    link.ramp = 0;
    start_run(0.0, 32);
    load_bank(0, SET_DISTINCT_A);
    load_bank(1, SET_DISTINCT_B);
    events_start("events");

    // whole laps, and a cycle either side
    for (int which = 0; which < 3; which++)
      for (int laps = 1; laps <= 2; laps++)
        for (int offset = -1; offset <= 1; offset++)
          event_off_and_on(which, laps * DEPTH + offset,
                           $sformatf("%0s off %0d laps %0d", names[which], laps, offset));

    // swaps on the one phase, after host reads of the standby bank
    must_stream = 1;
    for (int n = 0; n < 6; n++) begin
      wait_bb(random_range(50, 200));
      phase = scoreboard.position_at[int'((bb_edge - 1) % scoreboard.RECORD)] % 256;
      if (n % 2 == 1)
        host_read(1 - scoreboard.live_bank, phase < 0 ? 0 : phase, 0, LAST_TAP);
      swap_live($sformatf("events, swap %0d", n));
    end
    must_stream = 0;

    // rst_bb_n on an unchanged phase, with either bank live
    for (int n = 0; n < 2; n++) begin
      wait_bb(random_range(50, 300));
      pulse_bb(RESET_MIN_NS);
      after_bb_reset();
      wait_ring(4);
      ring.write(BANK, 16'h0006);
      events_start($sformatf("events, after rst_bb_n %0d", n));
      if (n == 0) begin
        must_stream = 1;
        swap_live("events, swap before rst_bb_n");
        must_stream = 0;
      end
    end

    // host reads of the live bank with run low, then run rising
    for (int n = 0; n < 2; n++) begin
      ring.write(CONTROL, 16'h0000);
      wait_bb(20);
      host_read(scoreboard.live_bank, n == 0 ? 0 : 128, 0, LAST_TAP);
      scoreboard.expect_acquire = 1;
      ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
      wait_streaming(3000, $sformatf("events, run rising after a host read %0d", n));
      wait_bb(300);
    end
  endtask

  // ------------------------------------------------------------------
  // Marker-to-step latency at the ports
  // ------------------------------------------------------------------

  // With KI at 0 the integrator holds FREQ_INIT clamped to its limits,
  // from the first used marker in tracking on; before it FREQ_NOW reads
  // FREQ_INIT itself. The clamp must be seen in the reads.
  task automatic check_outer_clamp(input logic [31:0] freq_init, input logic [31:0] clamp,
                                   input string what);
    logic [31:0] freq_now;
    int clamped;
    ring.write(CONTROL, 16'h0000);
    write_freq(FREQ_INIT_HI, freq_init);
    ring.write(CONTROL, RUN);
    clamped = 0;
    for (int n = 0; n < 40 && clamped < 3; n++) begin
      read_freq_now(freq_now);
      if (freq_now == clamp)
        clamped++;
      else if (freq_now != freq_init)
        fail($sformatf("%s: FREQ_NOW 0x%08x, neither FREQ_INIT 0x%08x nor the clamp 0x%08x", what,
                       freq_now, freq_init, clamp));
    end
    if (clamped == 0)
      fail($sformatf("%s: FREQ_NOW never at the clamp 0x%08x", what, clamp));
  endtask

  // A ramp on lane 0 through the interpolating set gives 64 output steps
  // per sample, so a proportional correction shows as one odd step.
  task automatic test_latency();
    longint first;
    longint step_edge;
    longint latency;
    longint lowest;
    longint highest;
    int     steps;
    int     marker;
    int     used;
    int     delta;
    bit     linear;
    logic [31:0] freq_now;

    // 300 ppm slides the markers across a whole clk_bb period in the window
    start_run(300.0, 64);
    link.ramp = 1;
    load_bank(0, SET_INTERP);
    configure_loop(16'h8000, 16'h0000, 32'h0106_24DD, 16'h0100);

    // the integrator clamps would hold the frequency word at 488 ppm
    write_freq(FMAX_HI, 32'h0200_0000);
    write_freq(FMIN_HI, 32'hFE00_0000);
    scoreboard.expect_acquire = 1;
    i_must_idle = 0;
    q_must_idle = 0;
    ring.write(CONTROL, RUN | CHAN_I | CHAN_Q);
    wait_streaming(3000, "latency");
    wait_bb(100);
    first = bb_edge;
    must_stream = 1;
    wait_bb(3500);
    must_stream = 0;

    steps = 0;
    lowest = 1000;
    highest = -1;
    for (longint n = first + 1; n <= bb_edge; n++) begin
      if (scoreboard.position_at[int'(n % scoreboard.RECORD)] < 0 ||
          scoreboard.position_at[int'((n - 1) % scoreboard.RECORD)] < 0)
        continue;

      // both windows on one straight piece of the ramp
      linear = 1;
      for (longint a = scoreboard.position_at[int'((n - 1) % scoreboard.RECORD)] / 256;
           a < scoreboard.position_at[int'(n % scoreboard.RECORD)] / 256 + TAPS - 1; a++)
        if (16'(history_i[int'((a + 1) % HISTORY)] - history_i[int'(a % HISTORY)]) != 16'd64)
          linear = 0;
      if (!linear)
        continue;
      delta = scoreboard.output_i_at[int'(n % scoreboard.RECORD)] -
              scoreboard.output_i_at[int'((n - 1) % scoreboard.RECORD)];
      if (delta >= 63 && delta <= 66)
        continue;

      // the step was loaded 13 edges before the output that shows it
      step_edge = n - 13;
      marker = -1;
      for (int m = markers - 1; m >= 0 && m >= markers - 200; m--)
        if (marker_bb_edge[m % MARKERS] < step_edge) begin
          marker = m;
          break;
        end
      latency = marker < 0 ? 1000 : step_edge - marker_bb_edge[marker % MARKERS];
      if (latency > 40)
        fail($sformatf("output step of %0d at edge %0d follows no marker", delta, n));
      else begin
        steps++;
        if (latency < lowest)
          lowest = latency;
        if (latency > highest)
          highest = latency;
      end
    end

    used = 0;
    for (int m = 0; m < markers; m++)
      if (marker_bb_edge[m % MARKERS] > first && marker_bb_edge[m % MARKERS] < bb_edge - 40)
        used++;
    $display("marker-to-step latency %0d to %0d clk_bb cycles over %0d steps, %0d markers",
             lowest, highest, steps, used);
    if (highest > 12)
      fail($sformatf("marker-to-step latency %0d cycles, limit 12", highest));
    if (steps < used - 2)
      fail($sformatf("only %0d proportional steps seen for %0d markers", steps, used));

    // inside the limits F stays at FREQ_INIT; beyond them the integrator
    // stops at +-2^30 even where FMAX and FMIN lie further out
    read_freq_now(freq_now);
    if (freq_now != 32'h0106_24DD)
      fail($sformatf("latency: FREQ_NOW 0x%08x, FREQ_INIT 0x010624DD", freq_now));
    ring.write(CONTROL, RUN);
    wait_bb(8);
    i_must_idle = 1;
    q_must_idle = 1;
    write_freq(FMAX_HI, 32'h7FFF_FFFF);
    write_freq(FMIN_HI, 32'h8000_0000);
    check_outer_clamp(32'h5000_0000, 32'h4000_0000, "above 2^30");
    check_outer_clamp(32'hB000_0000, 32'hC000_0000, "below -2^30");
  endtask

  // ------------------------------------------------------------------
  // Bank load, read-back and swaps
  // ------------------------------------------------------------------

  task automatic test_bank_swap();
    logic [15:0] data;
    logic [15:0] status;
    int from;
    int standby;
    longint crossed;

    // markers 16 samples apart put a proportional step in every swap window
    start_run(300.0, 16);
    load_bank(0, SET_SINC);
    configure_loop(16'h4000, loop_ki, 32'h0, 16'h0180);
    go_tracking(RUN | CHAN_I | CHAN_Q, "bank swap");
    must_stream = 1;

    // live bank and invalid bank are refused while running
    ring.write(COEF_ADDR, 16'h0305);
    ring.access_expect(1'b1, COEF_DATA, 16'h1234, REFUSED, data);
    ring.access_expect(1'b0, COEF_DATA, 16'h0000, REFUSED, data);
    ring.read_expect(COEF_ADDR, 16'h0305, 16'hFFFF);
    ring.access_expect(1'b1, BANK, 16'h0001, REFUSED, data);

    // standby bank loaded and read back while the filter runs on A
    ring.write(COEF_ADDR, 16'h1000);
    bank_known[1] = 0;
    for (int i = 0; i < PHASES * TAPS; i++)
      ring.write(COEF_DATA, coef_set[SET_LOWPASS][i]);
    model_bank(1, SET_LOWPASS);
    ring.read_expect(BANK, 16'h0002, 16'hFFFF);
    read_back_bank(1);
    ring.access_expect(1'b1, BANK, 16'h0001, REFUSED, data);
    ring.write(BANK, 16'h0004);
    ring.read_expect(BANK, 16'h0006, 16'hFFFF);
    ring.write(BANK, 16'h0002);
    ring.read_expect(BANK, 16'h0006, 16'hFFFF);

    for (int n = 0; n < 12; n++) begin
      wait_bb(random_range(0, 120));
      from = scoreboard.live_bank;
      scoreboard.swap_from = from;
      scoreboard.switched = 0;
      scoreboard.swap_low = -1;
      scoreboard.swap_high = -1;
      scoreboard.last_outgoing = -1;
      scoreboard.first_incoming = -1;
      scoreboard.swapping = 1;
      fork
        ring.write(BANK, 16'h0001);
        begin
          @(ring.sent_last_time);
          #(ring.sent_last_time + 2.0 * period_ring - $realtime);
          @(posedge clk_bb);
          #0.1;
          crossed = bb_edge;
          scoreboard.swap_low = crossed + swap_may - 1;
          scoreboard.swap_high = crossed + swap_must - 1;
        end
      join
      if (n == 0)
        $display("swap: last outgoing output at edge %0d, first incoming at edge %0d after clk_ring edge k + 2",
                 scoreboard.last_outgoing - crossed + 1, scoreboard.first_incoming - crossed + 1);
      ring.read(BANK, data);
      if (data != (16'h0006 | 16'(1 - from)))
        fail($sformatf("swap %0d: BANK reads 0x%04x", n, data));
      wait_bb(16);
      scoreboard.live_bank = 1 - from;
      scoreboard.swapping = 0;
      if (!scoreboard.switched)
        fail($sformatf("swap %0d: no output from the incoming bank", n));
      read_status(status);
      if (status[S_LIVE_BANK] != 1 - from || status[S_SWAP_BUSY])
        fail($sformatf("swap %0d: STATUS 0x%04x", n, status));
      check_lock_bits(status, 1'b1, 1'b0, $sformatf("swap %0d", n));
    end

    // a write to the standby bank clears its valid bit
    standby = 1 - scoreboard.live_bank;
    ring.write(COEF_ADDR, 16'(standby << 12) | 16'h0210);
    ring.write(COEF_DATA, bank_model[standby][8'h10][2]);
    ring.read_expect(BANK, standby ? 16'h0002 : 16'h0004, 16'h0006);
    ring.access_expect(1'b1, BANK, 16'h0001, REFUSED, data);
    wait_bb(200);
    must_stream = 0;
  endtask

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  task automatic expect_forward(input logic [7:0] bytes [$], input string what);
    frame_t frame;
    bit got;
    longint first;
    ring.send_bytes(bytes);
    first = ring.sent_first;
    ring.next_frame(frame, got, 30);
    if (!got) begin
      fail($sformatf("%s: not forwarded", what));
      return;
    end
    // sampled at the edge after its cycle, driven again two edges later
    if (frame.length != 5 || frame.first != first + 3)
      fail($sformatf("%s: forwarded %0d bytes %0d cycles later", what, frame.length,
                     frame.first - first));
    for (int i = 0; i < 5; i++)
      if (frame.bytes[i] != bytes[i])
        fail($sformatf("%s: forwarded byte %0d is 0x%02x, sent 0x%02x", what, i, frame.bytes[i],
                       bytes[i]));
    ring.expect_quiet(20, what);
  endtask

  // COEF_DATA with the tap field above the last tap answers REFUSED with
  // read data 0, and leaves COEF_ADDR, the bank's valid bit and every
  // word as they were. Phases 0x21 and 0x22 of both banks hold known
  // words, which a write that was not refused would reach.
  task automatic check_taps_refused();
    logic [15:0] data;
    logic [15:0] address;
    logic [15:0] kept [2][TAPS + 2];
    string       what;
    for (int bank = 0; bank < 2; bank++) begin
      ring.write(COEF_ADDR, 16'(bank << 12) | 16'h0021);
      for (int k = 0; k < TAPS + 2; k++) begin
        kept[bank][k] = 16'h5A00 | 16'(bank << 4) | 16'(k);
        ring.write(COEF_DATA, kept[bank][k]);
      end
    end
    ring.write(BANK, 16'h0006);

    for (int bank = 0; bank < 2; bank++)
      for (int tap = LAST_TAP + 1; tap <= FIELD_TAP; tap++) begin
        what = $sformatf("bank %s tap %0d", bank ? "B" : "A", tap);
        address = 16'(bank << 12) | 16'(tap << 8) | 16'h0021;
        ring.write(COEF_ADDR, address);
        ring.access_expect(1'b1, COEF_DATA, 16'hFFFF, REFUSED, data);
        ring.read_expect(COEF_ADDR, address, 16'hFFFF);
        ring.access_expect(1'b0, COEF_DATA, 16'h0000, REFUSED, data);
        if (data != 16'h0000)
          fail($sformatf("%s: refused COEF_DATA read returns 0x%04x", what, data));
        ring.read_expect(COEF_ADDR, address, 16'hFFFF);
      end
    ring.read_expect(BANK, 16'h0006, 16'h000E);

    // every word kept, and the last tap steps to the next phase
    for (int bank = 0; bank < 2; bank++) begin
      ring.write(COEF_ADDR, 16'(bank << 12) | 16'h0021);
      for (int k = 0; k < TAPS + 2; k++) begin
        ring.read(COEF_DATA, data);
        if (data != kept[bank][k])
          fail($sformatf("bank %s phase 0x%02x tap %0d reads 0x%04x after refused taps, written 0x%04x",
                         bank ? "B" : "A", 8'h21 + 8'(k / TAPS), k % TAPS, data, kept[bank][k]));
      end
      ring.read_expect(COEF_ADDR, 16'(bank << 12) | 16'h0222, 16'hFFFF);
    end
    $display("taps %0d to %0d refused in both banks, nothing written", LAST_TAP + 1, FIELD_TAP);
  endtask

  task automatic test_ring();
    logic [7:0]  read_only [9];
    logic [7:0]  unlisted [11];
    logic [7:0]  bytes [$];
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] wrap_address;
    logic [15:0] step_address;
    frame_t frame;
    bit got;

    // bank B's last tap of phase 255, and bank A's tap before the last of
    // phase 3
    wrap_address = 16'h10FF | 16'(LAST_TAP << 8);
    step_address = 16'h0003 | 16'((LAST_TAP - 1) << 8);

    start_run(300.0, 32);
    check_reset_values();

    // read-only registers refuse writes and keep their value
    read_only = '{ID, STATUS, FREQ_NOW_HI, FREQ_NOW_LO, PHASE_ERR, FILL, LOG_DATA_HI,
                  LOG_DATA_LO, LOG_WPTR};
    foreach (read_only[i])
      ring.access_expect(1'b1, read_only[i], 16'hFFFF, REFUSED, data);
    ring.read_expect(ID, PART_ID, 16'hFFFF);
    ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);
    ring.read_expect(FILL, 16'h0000, 16'hFFFF);

    // no register at these addresses
    unlisted = '{8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h1C, 8'h1F, 8'h2A, 8'h7F, 8'h80, 8'hFF};
    foreach (unlisted[i]) begin
      ring.access_expect(1'b0, unlisted[i], 16'h0000, BAD_ADDRESS, data);
      ring.access_expect(1'b1, unlisted[i], 16'hA5A5, BAD_ADDRESS, data);
    end

    // field widths and reserved bits
    ring.write(CONTROL, 16'hFFFE);
    ring.read_expect(CONTROL, 16'h00FE, 16'hFFFF);
    ring.write(CONTROL, 16'h0000);
    ring.read_expect(CONTROL, 16'h0000, 16'hFFFF);
    ring.write(COEF_ADDR, 16'hFFFF);
    ring.read_expect(COEF_ADDR, 16'h17FF, 16'hFFFF);
    ring.write(LOG_ADDR, 16'hFFFF);
    ring.read_expect(LOG_ADDR, 16'h00FF, 16'hFFFF);
    for (logic [7:0] address = KP; address <= LOCK_THRESH; address++) begin
      value = 16'(random32());
      ring.write(address, value);
      ring.read_expect(address, value, 16'hFFFF);
    end

    // address steps tap by tap, phase 255 wraps to 0 and the bank is kept
    ring.write(COEF_ADDR, wrap_address);
    ring.write(COEF_DATA, 16'h8001);
    ring.read_expect(COEF_ADDR, 16'h1000, 16'hFFFF);
    ring.write(COEF_DATA, 16'h7FFE);
    ring.read_expect(COEF_ADDR, 16'h1100, 16'hFFFF);
    ring.write(COEF_ADDR, step_address);
    ring.write(COEF_DATA, 16'h0BAD);
    ring.write(COEF_DATA, 16'h0CAB);
    ring.read_expect(COEF_ADDR, 16'h0004, 16'hFFFF);
    ring.write(COEF_ADDR, wrap_address);
    ring.read_expect(COEF_DATA, 16'h8001, 16'hFFFF);
    ring.read_expect(COEF_DATA, 16'h7FFE, 16'hFFFF);
    ring.write(COEF_ADDR, step_address);
    ring.read_expect(COEF_DATA, 16'h0BAD, 16'hFFFF);
    ring.read_expect(COEF_DATA, 16'h0CAB, 16'hFFFF);
    ring.read_expect(COEF_ADDR, 16'h0004, 16'hFFFF);

    // bank valid bits and swaps with run at 0
    ring.read_expect(BANK, 16'h0000, 16'hFFFF);
    ring.access_expect(1'b1, BANK, 16'h0001, REFUSED, data);
    ring.write(BANK, 16'h0006);
    ring.read_expect(BANK, 16'h0006, 16'hFFFF);
    ring.write(COEF_ADDR, 16'h1000);
    ring.write(COEF_DATA, 16'h8001);
    ring.read_expect(BANK, 16'h0002, 16'hFFFF);
    ring.write(BANK, 16'h0004);
    ring.write(BANK, 16'h0001);
    ring.read_expect(BANK, 16'h0007, 16'hFFFF);
    ring.read_expect(STATUS, 16'h0034, 16'hFF7F);

    // with run at 1 the live bank (B) is closed to the host, the standby open
    ring.write(CONTROL, RUN);
    ring.write(COEF_ADDR, 16'h1010);
    ring.access_expect(1'b1, COEF_DATA, 16'h2222, REFUSED, data);
    ring.access_expect(1'b0, COEF_DATA, 16'h0000, REFUSED, data);
    ring.read_expect(COEF_ADDR, 16'h1010, 16'hFFFF);
    ring.write(BANK, 16'h0004);
    ring.read_expect(BANK, 16'h0007, 16'hFFFF);
    ring.write(COEF_ADDR, step_address);
    ring.write(COEF_DATA, 16'h0BAD);
    ring.read_expect(BANK, 16'h0005, 16'hFFFF);
    ring.write(COEF_ADDR, step_address);
    ring.read_expect(COEF_DATA, 16'h0BAD, 16'hFFFF);
    ring.write(CONTROL, 16'h0000);

    // a part with fewer than eight taps refuses the taps above its last
    if (LAST_TAP < FIELD_TAP)
      check_taps_refused();

    // other nodes' frames and responses pass unchanged
    bytes = '{8'h11, 8'h80, 8'h01, 8'hBE, 8'hEF};
    expect_forward(bytes, "frame for node 0x11");
    bytes = '{8'h2A, 8'h40, 8'h00, 8'hA5, 8'hC0};
    expect_forward(bytes, "response frame of node 0x2A");
    bytes = '{8'h00, 8'hC1, 8'h03, 8'h00, 8'h00};
    expect_forward(bytes, "response frame of node 0x00");

    // a short frame is dropped
    bytes = '{8'h2A, 8'h80, KP};
    ring.send_bytes(bytes);
    ring.expect_quiet(40, "three-byte request");
    ring.read_expect(ID, PART_ID, 16'hFFFF);

    // a second request while the first is unanswered comes back unchanged
    bytes.delete();
    ring.request_bytes(1'b0, ID, 16'h0000, bytes);
    ring.request_bytes(1'b1, KP, 16'h4321, bytes);
    ring.send_bytes(bytes);
    ring.next_frame(frame, got, 60);
    if (!got || frame.length != 5 || frame.bytes[0] != 8'h2A || frame.bytes[1] != 8'h80 ||
        frame.bytes[2] != KP || frame.bytes[3] != 8'h43 || frame.bytes[4] != 8'h21 ||
        frame.first != ring.sent_first + 8)
      fail($sformatf("second request: not forwarded unchanged (got %0d, %0d bytes, 0x%02x 0x%02x, at %0d)",
                     got, frame.length, frame.bytes[0], frame.bytes[1], frame.first - ring.sent_first));
    ring.next_frame(frame, got, 100);
    if (!got)
      fail("first request: no response");
    else begin
      ring.sent_last = ring.sent_first + 4;
      ring.check_response(frame, 1'b0, ID, "first request");
      if (frame.bytes[1][3:0] != OK || {frame.bytes[3], frame.bytes[4]} != PART_ID)
        fail("first request: wrong response");
    end
    ring.expect_quiet(40, "second request");
    ring.read_expect(KP, value, 16'h0000);

    // a frame arriving while the response leaves is dropped
    ring.send_request(1'b0, ID, 16'h0000);
    while (ring.building.length == 0 && ring.frames.size() == 0)
      @(posedge clk_ring);
    bytes = '{8'h33, 8'h00, 8'h01, 8'h02, 8'h03};
    ring.send_bytes(bytes);
    ring.next_frame(frame, got, 20);
    if (!got)
      fail("response during a frame: none");
    else if (!ring.is_response(frame) || frame.bytes[2] != ID)
      fail("response during a frame: not the response");
    ring.expect_quiet(40, "frame during a response");

    // requests while clk_bb is in reset are answered at once with RESET
    rst_bb_n = 1'b0;
    wait_ring(8);
    ring.access_expect(1'b1, KP, 16'h5555, RESET, data);
    ring.access_expect(1'b0, ID, 16'h0000, RESET, data);
    bytes = '{8'h12, 8'h00, 8'h05, 8'h06, 8'h07};
    expect_forward(bytes, "frame for node 0x12 during rst_bb_n");
    pulse_bb(1.0);
    after_bb_reset();
    wait_ring(4);
    ring.read_expect(KP, 16'h0000, 16'hFFFF);
    ring.read_expect(BANK, 16'h0000, 16'hFFFF);

    check_bb_release_sweep();
    check_test_mode_resets();
  endtask

  // ------------------------------------------------------------------
  // Requests across the rst_bb_n release and resets in test mode
  // ------------------------------------------------------------------

  // A write whose last byte is sampled at a fixed clk_ring edge, with
  // clk_bb leaving reset at each clk_bb edge from a clk_ring cycle and one
  // edge before it to two after it. The answer must follow the release,
  // and a write answered RESET must leave the register at its reset value.
  task automatic check_bb_release_sweep();
    real         last_edge;
    real         leave;
    int          answer;
    bit          answered;
    int          allowed;
    int          accepted;
    int          refused;
    logic [15:0] data;
    logic [15:0] value;
    accepted = 0;
    refused = 0;
    for (int step = -int'($ceil(period_ring / period_bb)) - 1; step <= 1; step++) begin
      last_edge = ring_edge_after($realtime + 600.0);
      leave = bb_edge_after(last_edge) + real'(step) * period_bb;
      value = 16'h0C00 + 16'(step + 8);
      access_across_bb_release(leave - 1.75 * period_bb, last_edge, 1'b1, KP, value, answer, data,
                               answered);
      after_bb_reset();
      allowed = allowed_after_bb_release(leave, last_edge);
      if (!answered)
        fail($sformatf("write with clk_bb leaving reset %0.1f ns from its last byte: no response",
                       leave - last_edge));
      else if ((allowed == 0 && answer != RESET) || (allowed == 1 && answer != OK) ||
               (answer != OK && answer != RESET))
        fail($sformatf("write with clk_bb leaving reset %0.1f ns from its last byte: answered %0d",
                       leave - last_edge, answer));
      ring.read_expect(KP, answer == OK ? value : 16'h0000, 16'hFFFF);
      if (answer == OK)
        accepted++;
      else
        refused++;
    end
    $display("clk_bb leaving reset across a request: %0d accepted, %0d answered RESET", accepted,
             refused);
  endtask

  // FILL with run at 0, taken again by a LOG_DATA_HI read
  task automatic read_fill_now(output int fill);
    logic [15:0] data;
    ring.read(LOG_DATA_HI, data);
    ring.read(FILL, data);
    if (data[15:9] != 0)
      fail($sformatf("FILL 0x%04x", data));
    fill = int'(data[8:0]);
  endtask

  // rst_link_n while clk_link stands, seen through FILL with the read
  // index held: the write counter clears at once, and of 16 samples from
  // the first edge after the release, the first two are written only in
  // test mode. Two more then complete the coarse pointer step outside it.
  task automatic check_link_reset_stopped(input bit bypassed);
    int    fill_before;
    int    fill_reset;
    int    fill_after;
    int    steps;
    string what;
    what = bypassed ? "test mode, rst_link_n with clk_link stopped" :
                      "rst_link_n with clk_link stopped";

    // stop in the middle of a 16-sample step, so that the pointer, which
    // lags the samples by two edges, is settled
    while (((written - epoch_start) % 16) < 6 || ((written - epoch_start) % 16) > 10 ||
           ((written - epoch_start) % DEPTH) < 32)
      @(posedge clk_link);
    #1.0;
    link_clock_on = 0;
    steps = int'(((written - epoch_start) % DEPTH) / 16);
    wait_bb(10);
    read_fill_now(fill_before);

    // no edge comes during the reset, so the source's count is cleared here
    rst_link_n = 1'b0;
    link.edges_since_release = bypassed ? 2 : 0;
    #(RESET_MIN_NS);
    rst_link_n = 1'b1;
    wait_bb(10);
    read_fill_now(fill_reset);
    if ((fill_before - fill_reset + DEPTH) % DEPTH != 16 * steps)
      fail($sformatf("%s: FILL %0d before, %0d after, %0d pointer steps cleared", what,
                     fill_before, fill_reset, steps));

    link_clock_on = 1;
    repeat (16) @(posedge clk_link);
    link.running = 0;
    wait_bb(20);
    read_fill_now(fill_after);
    if (written - epoch_start != (bypassed ? 16 : 14))
      fail($sformatf("%s: %0d samples recorded", what, written - epoch_start));
    if ((fill_after - fill_reset + DEPTH) % DEPTH != (bypassed ? 16 : 0))
      fail($sformatf("%s: FILL %0d after 16 samples from the first edge, %0d before", what,
                     fill_after, fill_reset));
    if (!bypassed) begin
      link.running = 1;
      @(negedge clk_link);
      repeat (2) @(posedge clk_link);
      link.running = 0;
      wait_bb(20);
      read_fill_now(fill_after);
      if ((fill_after - fill_reset + DEPTH) % DEPTH != 16)
        fail($sformatf("%s: FILL %0d after 18 samples from the first edge, %0d before", what,
                       fill_after, fill_reset));
    end
    link.running = 1;
  endtask

  // With test_mode at 1 each reset follows its port, so a domain is out of
  // reset without an edge of its clock.
  task automatic check_test_mode_resets();
    logic [7:0]  bytes [$];
    logic [15:0] data;
    int          answer;
    bit          answered;
    frame_t      frame;
    bit          got;
    test_mode = 1'b1;
    wait_ring(4);

    // rst_bb_n while clk_bb stands: registers clear at once, and a request
    // after the release is taken and answered once the clock runs
    ring.write(KP, 16'h1234);
    wait_bb(2);
    bb_clock_on = 0;
    #(4.0 * period_bb);
    rst_bb_n = 1'b0;
    #(RESET_MIN_NS);
    rst_bb_n = 1'b1;
    wait_ring(2);
    fork
      ring.access(1'b0, KP, 16'h0000, answer, data, answered);
      begin
        wait_ring(30);
        bb_clock_on = 1;
      end
    join
    after_bb_reset();
    if (!answered || answer != OK)
      fail($sformatf("test mode, rst_bb_n with clk_bb stopped: request after the release answered %0d",
                     answered ? answer : -1));
    else if (data != 16'h0000)
      fail($sformatf("test mode, rst_bb_n with clk_bb stopped: KP 0x%04x after the reset", data));

    // rst_ring_n while clk_ring stands after another node's last byte came
    // in: ring_out clears at once, and the byte still held never leaves
    bytes = '{8'h15, 8'h00, 8'h01, 8'h02, 8'h03};
    @(posedge clk_ring);
    #1.0;
    fork
      ring.send_bytes(bytes);
      begin
        repeat (REQUEST_EDGES + 1) @(posedge clk_ring);
        ring_clock_on = 0;
      end
    join
    #(period_ring);
    if (ring_out_valid !== 1'b1 || ring_out_data !== bytes[3])
      fail($sformatf("test mode: ring_out %b 0x%02x before rst_ring_n, byte 3 expected", ring_out_valid,
                     ring_out_data));
    rst_ring_n = 1'b0;
    #1.0;
    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
      fail($sformatf("test mode: ring_out %b 0x%02x after rst_ring_n with clk_ring stopped",
                     ring_out_valid, ring_out_data));
    #(RESET_MIN_NS);
    rst_ring_n = 1'b1;
    #(period_ring);
    ring_clock_on = 1;
    ring.next_frame(frame, got, 10);
    if (!got || frame.length != 4)
      fail($sformatf("test mode, rst_ring_n in a frame: %0d bytes forwarded, 4 expected",
                     got ? frame.length : 0));
    ring.expect_quiet(20, "test mode, rst_ring_n in a frame");

    check_link_reset_stopped(1'b1);

    test_mode = 1'b0;
    wait_ring(4);
    ring.read_expect(ID, PART_ID, 16'hFFFF);
    check_link_reset_stopped(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Each reset alone and together, in traffic
  // ------------------------------------------------------------------

  task automatic test_resets();
    frame_t      frame;
    logic [15:0] data;
    int          answer;
    bit          answered;
    logic [15:0] control;

    control = RUN | CHAN_I | CHAN_Q;
    start_run(300.0, 32, 1'b1);
    check_reset_values();
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(control, "start");

    // link reset alone: muted, new epoch, acquisition again, settings kept;
    // the source drives samples in every cycle after the release and only
    // those from the third edge on may be used
    wait_bb(random_range(0, 300));
    scoreboard.expect_acquire = 1;
    pulse_link(RESET_MIN_NS);
    wait_streaming(3000, "after rst_link_n");
    ring.read_expect(KP, loop_kp, 16'hFFFF);
    ring.read_expect(CONTROL, control, 16'hFFFF);
    ring.read_expect(BANK, 16'h0002, 16'hFFFF);
    wait_bb(600);

    // ring reset alone in the middle of a request frame: dropped, and the
    // DAC stream goes on
    must_stream = 1;
    fork
      ring.send_request(1'b1, KP, 16'h1357);
      begin
        wait_ring(2);
        pulse_ring(RESET_MIN_NS);
      end
    join
    ring.expect_quiet(30, "request cut by rst_ring_n");

    // A request presented from the first edge after release loses two
    // bytes. Its register address is the node address, so that the three
    // bytes left are a short request to this node, which is dropped.
    pulse_ring(RESET_MIN_NS);
    ring.send_request(1'b1, 8'h2A, 16'h2468, 1'b1);
    ring.expect_quiet(40, "request from the first edge after rst_ring_n");

    // from the third edge it is taken
    pulse_ring(RESET_MIN_NS);
    wait_ring(1);
    ring.send_request(1'b1, KP, 16'h3579);
    ring.next_frame(frame, answered, 100);
    if (!answered)
      fail("request from the third edge after rst_ring_n: no response");
    else
      ring.check_response(frame, 1'b1, KP, "request from the third edge");
    ring.read_expect(KP, 16'h3579, 16'hFFFF);
    ring.write(KP, loop_kp);
    wait_bb(300);
    must_stream = 0;

    // clk_bb reset alone with a request ending at the release
    fork
      begin
        #(1.5 * period_ring);
        pulse_bb(RESET_MIN_NS);
      end
      ring.access(1'b1, KI, 16'h00AB, answer, data, answered);
    join
    if (!answered || (answer != OK && answer != RESET))
      fail($sformatf("request at the rst_bb_n release: status %0d", answer));
    ring.read_expect(KI, answer == OK ? 16'h00AB : 16'h0000, 16'hFFFF);
    restart_after_bb_reset(control, "after rst_bb_n");
    wait_bb(600);

    // all three together
    wait_bb(random_range(0, 300));
    scoreboard.expect_acquire = 1;
    pulse_resets(1, 1, 1, RESET_MIN_NS);
    ring.expect_quiet(3, "after all resets");
    restart_after_bb_reset(control, "after all resets");
    wait_bb(600);

    // link and clk_bb together, ring alone again with traffic
    pulse_resets(1, 1, 0, RESET_MIN_NS);
    restart_after_bb_reset(control, "after rst_bb_n and rst_link_n");
    must_stream = 1;
    pulse_ring(RESET_MIN_NS);
    wait_ring(3);
    ring.read_expect(KP, loop_kp, 16'hFFFF);
    wait_bb(300);
    must_stream = 0;

    // rst_bb_n while clk_bb stands in traffic: the outputs clear at once,
    // and clk_bb leaves reset at the second edge once it runs again
    wait_bb(random_range(0, 100));
    bb_clock_on = 0;
    #(2.0 * period_bb);
    if (dac_i_valid !== 1'b1 || dac_q_valid !== 1'b1)
      fail("clk_bb stopped: outputs not streaming before rst_bb_n");
    rst_bb_n = 1'b0;
    #1.0;
    if (dac_i_valid !== 1'b0 || dac_q_valid !== 1'b0 || dac_i_data !== 16'h0000 ||
        dac_q_data !== 16'h0000)
      fail($sformatf("rst_bb_n with clk_bb stopped: DAC outputs %b 0x%04x, %b 0x%04x", dac_i_valid,
                     dac_i_data, dac_q_valid, dac_q_data));
    i_must_idle = 1;
    q_must_idle = 1;
    #(RESET_MIN_NS - 1.0);
    rst_bb_n = 1'b1;
    #(3.0 * period_bb);
    bb_clock_on = 1;
    restart_after_bb_reset(control, "after rst_bb_n with clk_bb stopped");
    wait_bb(300);
  endtask

  // ------------------------------------------------------------------
  // Resets at every cycle of the crossings
  // ------------------------------------------------------------------

  // one request with a reset starting at an offset from its first byte;
  // returns the responses seen, whole and cut
  task automatic request_under_reset(input bit write, input logic [7:0] address,
                                     input logic [15:0] data, input real offset,
                                     input int which, output int whole, output int cut,
                                     output int status, output logic [15:0] read_data);
    frame_t frame;
    whole = 0;
    cut = 0;
    status = -1;
    read_data = 16'h0000;
    fork
      ring.send_request(write, address, data);
      begin
        #(offset);
        if (which == 0)
          pulse_bb(RESET_MIN_NS);
        else
          pulse_ring(RESET_MIN_NS);
      end
    join
    wait_ring(60);
    while (ring.frames.size() != 0) begin
      frame = ring.frames.pop_front();
      if (frame.length == 5) begin
        whole++;
        ring.check_response(frame, write, address, $sformatf("request with reset at %0.1f ns", offset));
        status = frame.bytes[1][3:0];
        read_data = {frame.bytes[3], frame.bytes[4]};
      end else
        cut++;
    end
  endtask

  // A sweep starts at the third byte of the request and steps by one
  // clk_bb cycle to 17.5 clk_ring cycles after the first byte, well past
  // the response.
  function automatic int sweep_steps();
    return int'($ceil(14.5 * period_ring / period_bb));
  endfunction

  function automatic real sweep_offset(input int step);
    return 3.0 * period_ring + real'(step) * period_bb;
  endfunction

  // words of bank B left by the write sweep, for the read sweep
  logic [15:0] coef_kept [];

  // rst_bb_n at each clk_bb cycle from a COEF_DATA write or read of bank B,
  // the standby bank while A is live, to well past its response. The
  // memories keep their words through the reset, so the word reads old or
  // new afterwards, and the tap after it never changes.
  task automatic sweep_bb_reset_coef(input bit write);
    logic [15:0] address;
    logic [15:0] old_value;
    logic [15:0] neighbour;
    logic [15:0] data;
    logic [15:0] read_data;
    int          whole;
    int          cut;
    int          status;
    int          answered_ok;
    int          answered_reset;
    int          written_anyway;
    string       what;
    answered_ok = 0;
    answered_reset = 0;
    written_anyway = 0;
    if (write)
      coef_kept = new[sweep_steps()];
    for (int step = 0; step < sweep_steps(); step++) begin
      what = $sformatf("rst_bb_n at step %0d of a coefficient %s", step, write ? "write" : "read");
      address = 16'h1000 | 16'((step % TAPS) << 8) | 16'(step * 11 % PHASES);
      ring.write(CONTROL, RUN);
      ring.write(COEF_ADDR, address);
      if (write) begin
        ring.read(COEF_DATA, old_value);
        ring.read(COEF_DATA, neighbour);
        ring.write(COEF_ADDR, address);
      end else
        old_value = coef_kept[step];
      request_under_reset(write, COEF_DATA, ~old_value, sweep_offset(step), 0,
                          whole, cut, status, read_data);
      after_bb_reset();
      if (whole != 1 || cut != 0)
        fail($sformatf("%s: %0d whole and %0d cut responses", what, whole, cut));
      if (status == OK)
        answered_ok++;
      else if (status == RESET)
        answered_reset++;
      else
        fail($sformatf("%s: status %0d", what, status));
      if (!write && status == OK && read_data != old_value)
        fail($sformatf("%s: answered 0x%04x, the word is 0x%04x", what, read_data, old_value));

      // first access: both banks invalid, A live, address cleared
      if (write)
        ring.read_expect(BANK, 16'h0000, 16'hFFFF);
      ring.read_expect(COEF_ADDR, 16'h0000, 16'hFFFF);

      // the word kept, whole
      ring.write(COEF_ADDR, address);
      ring.read(COEF_DATA, data);
      if (write) begin
        if (data != old_value && data != ~old_value)
          fail($sformatf("%s: coefficient 0x%04x, written 0x%04x over 0x%04x", what, data,
                         ~old_value, old_value));
        else if (status == OK && data != ~old_value)
          fail($sformatf("%s: answered OK but the coefficient is old", what));
        if (status == RESET && data == ~old_value)
          written_anyway++;
        ring.read_expect(COEF_DATA, neighbour, 16'hFFFF);
        coef_kept[step] = data;
      end else if (data != old_value)
        fail($sformatf("%s: coefficient 0x%04x after the reset, 0x%04x before", what, data,
                       old_value));
    end
    if (write)
      $display("rst_bb_n across a coefficient write: %0d answered OK, %0d RESET, %0d of them written",
               answered_ok, answered_reset, written_anyway);
    else
      $display("rst_bb_n across a coefficient read: %0d answered OK, %0d RESET", answered_ok,
               answered_reset);
  endtask

  task automatic test_reset_sweep();
    logic [15:0] data;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] address;
    int whole;
    int cut;
    int status;
    int answered_ok;
    int answered_reset;
    int dropped;
    logic [15:0] control;

    start_run(300.0, 32, 1'b0, 1'b1);
    check_reset_values();
    control = RUN | CHAN_I | CHAN_Q;

    // rst_bb_n at each clk_bb cycle from the request to well past the
    // response: exactly one response, and nothing runs after the release
    answered_ok = 0;
    answered_reset = 0;
    for (int step = 0; step < sweep_steps(); step++) begin
      request_under_reset(1'b1, KP, 16'h0101 + 16'(step), sweep_offset(step), 0,
                          whole, cut, status, data);
      if (whole != 1 || cut != 0)
        fail($sformatf("rst_bb_n at step %0d: %0d whole and %0d cut responses", step, whole, cut));
      if (status == OK)
        answered_ok++;
      else if (status == RESET)
        answered_reset++;
      else
        fail($sformatf("rst_bb_n at step %0d: status %0d", step, status));
      ring.read_expect(KP, 16'h0000, 16'hFFFF);
    end
    after_bb_reset();
    $display("rst_bb_n across a request: %0d answered OK, %0d RESET", answered_ok, answered_reset);

    // rst_ring_n at each clk_bb cycle of a coefficient write to bank B:
    // no response or one, and the word is the old or the new one, whole
    answered_ok = 0;
    dropped = 0;
    for (int step = 0; step < sweep_steps(); step++) begin
      address = 16'h1000 | 16'((step % TAPS) << 8) | 16'(step * 7 % PHASES);
      old_value = 16'(random32());
      new_value = ~old_value;
      ring.write(COEF_ADDR, address);
      ring.write(COEF_DATA, old_value);
      ring.write(COEF_ADDR, address);
      request_under_reset(1'b1, COEF_DATA, new_value, sweep_offset(step), 1,
                          whole, cut, status, data);
      wait_ring(3);
      if (whole > 1 || whole + cut > 1)
        fail($sformatf("rst_ring_n at step %0d: %0d whole and %0d cut responses", step, whole, cut));
      if (whole == 1 && status != OK)
        fail($sformatf("rst_ring_n at step %0d: status %0d", step, status));
      ring.write(COEF_ADDR, address);
      ring.read(COEF_DATA, data);
      if (data != new_value && data != old_value)
        fail($sformatf("rst_ring_n at step %0d: coefficient 0x%04x, written 0x%04x over 0x%04x",
                       step, data, new_value, old_value));
      if (whole == 1 && data != new_value)
        fail($sformatf("rst_ring_n at step %0d: answered OK but the coefficient is old", step));
      if (data == new_value)
        answered_ok++;
      else
        dropped++;
    end
    $display("rst_ring_n across a coefficient write: %0d written, %0d dropped", answered_ok, dropped);

    // rst_bb_n across coefficient accesses of the standby bank
    sweep_bb_reset_coef(1'b1);
    sweep_bb_reset_coef(1'b0);

    // traffic for the marker crossing
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(control, "sweep start");

    // rst_link_n at each clk_bb cycle after a marker, which also covers
    // each cycle of the 16-sample coarse pointer step
    for (int step = 0; step < 16; step++) begin
      wait_markers(1);
      scoreboard.expect_acquire = 1;
      #(real'(step) * period_bb);
      pulse_link(RESET_MIN_NS);
      wait_streaming(3000, $sformatf("rst_link_n %0d cycles after a marker", step));
      wait_bb(50);
    end

    // rst_bb_n at each clk_bb cycle after a marker and of a pointer step
    for (int step = 0; step < 16; step++) begin
      wait_markers(1);
      scoreboard.expect_acquire = 1;
      #(real'(step) * period_bb);
      pulse_bb(RESET_MIN_NS);
      after_bb_reset();
      ring.write(BANK, 16'h0002);
      configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
      ring.write(CONTROL, control);
      wait_streaming(3000, $sformatf("rst_bb_n %0d cycles after a marker", step));
      wait_bb(50);
    end

    // all three at random times
    for (int step = 0; step < 4; step++) begin
      wait_bb(random_range(0, 200));
      scoreboard.expect_acquire = 1;
      pulse_resets(1, 1, 1, RESET_MIN_NS);
      ring.expect_quiet(3, $sformatf("all resets %0d", step));
      restart_after_bb_reset(control, $sformatf("all resets %0d", step));
    end
    wait_bb(300);
  endtask

  // ------------------------------------------------------------------
  // Short multiframes and close markers
  // ------------------------------------------------------------------

  // used markers counted by the log pointer over a burst of markers
  task automatic count_used(input int regular, input int extra_after, input int expected,
                            input string what);
    logic [15:0] pointer_before;
    logic [15:0] pointer_after;
    link.markers_on = 0;
    wait_bb(100);
    ring.read(LOG_WPTR, pointer_before);
    link.extra_after = extra_after;
    link.marker_budget = regular;
    link.markers_on = 1;
    while (link.marker_budget != 0)
      @(posedge clk_link);
    wait_bb(200);
    link.markers_on = 0;
    link.marker_budget = -1;
    link.extra_after = 0;
    ring.read(LOG_WPTR, pointer_after);
    if (8'(pointer_after[7:0] - pointer_before[7:0]) != expected)
      fail($sformatf("%s: %0d used markers logged, expected %0d", what,
                     8'(pointer_after[7:0] - pointer_before[7:0]), expected));
    link.markers_on = 1;
  endtask

  task automatic test_k9();
    logic [15:0] status;
    start_run(-300.0, 9);
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    ring.write(CONTROL, CHAN_I | CHAN_Q | 16'h0020);
    go_tracking(RUN | CHAN_I | CHAN_Q | 16'h0020, "K = 9, decim 1");
    check_fill(200, 300, "K = 9, decim 1");
    must_stream = 1;
    wait_bb(1500);
    read_status(status);
    if (!status[S_LOCKED])
      fail($sformatf("K = 9, decim 1: STATUS 0x%04x", status));
    check_lock_lost(status, 1'b0, "K = 9, decim 1");
    count_used(40, 0, 20, "K = 9, decim 1");
    must_stream = 0;

    // decim 0 at 32: a marker 8 after a used one is ignored, one 16 after is used
    ring.write(CONTROL, CHAN_I | CHAN_Q);
    i_must_idle = 1;
    q_must_idle = 1;
    link.spacing = 32;
    wait_bb(50);
    go_tracking(RUN | CHAN_I | CHAN_Q, "decim 0");
    count_used(10, 8, 10, "markers 8 apart");
    count_used(6, 16, 12, "markers 16 apart");
    count_used(6, 15, 6, "markers 15 apart");
    wait_markers(12);
    read_status(status);
    if (!status[S_LOCKED])
      fail($sformatf("close markers: STATUS 0x%04x", status));
    check_lock_lost(status, 1'b0, "close markers");
  endtask

  // ------------------------------------------------------------------
  // Samples stopping and stalls
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Reset release timing
  // ------------------------------------------------------------------

  longint release_bb_edge;

  // clk_bb leaves reset at its second rising edge after rst_bb_n rises
  function automatic real bb_leave_time(input real release_at);
    real edge_at;
    edge_at = next_rise_bb;
    while (edge_at <= release_at)
      edge_at += period_bb;
    while (edge_at - period_bb > release_at)
      edge_at -= period_bb;
    return edge_at + period_bb;
  endfunction

  // first clk_bb edge after a time
  function automatic real bb_edge_after(input real time_at);
    real edge_at;
    edge_at = next_rise_bb;
    while (edge_at <= time_at)
      edge_at += period_bb;
    while (edge_at - period_bb > time_at)
      edge_at -= period_bb;
    return edge_at;
  endfunction

  // first clk_ring edge after a time
  function automatic real ring_edge_after(input real time_at);
    real edge_at;
    edge_at = next_rise_ring;
    while (edge_at <= time_at)
      edge_at += period_ring;
    while (edge_at - period_ring > time_at)
      edge_at -= period_ring;
    return edge_at;
  endfunction

  // Outcome allowed for a request whose last byte is sampled at last_edge,
  // with clk_bb leaving reset at leave: 0 RESET, 1 accepted, 2 either. The
  // node sees the clk_bb reset through two clk_ring stages.
  function automatic int allowed_after_bb_release(input real leave, input real last_edge);
    if (leave > last_edge + 1.0)
      return 0;
    if (leave < last_edge - period_ring - 1.0)
      return 1;
    return 2;
  endfunction

  // rst_bb_n for the minimum length, rising at release_at, and one request
  // whose last byte is sampled at the clk_ring edge at last_edge
  task automatic access_across_bb_release(input real release_at, input real last_edge,
                                          input bit write, input logic [7:0] address,
                                          input logic [15:0] write_data, output int status,
                                          output logic [15:0] data, output bit answered);
    fork
      begin
        #(release_at - RESET_MIN_NS - $realtime);
        rst_bb_n = 1'b0;
        #(RESET_MIN_NS);
        rst_bb_n = 1'b1;
        release_bb_edge = bb_edge;
      end
      begin
        #(last_edge - real'(REQUEST_EDGES) * period_ring + 1.0 - $realtime);
        ring.access(write, address, write_data, status, data, answered);
      end
    join
    if (ring.sent_last_time < last_edge - 1.0 || ring.sent_last_time > last_edge + 1.0)
      fail($sformatf("request placed at %0.1f ns, aimed at %0.1f ns", ring.sent_last_time,
                     last_edge));
  endtask

  // link_active must stay 0 after rst_bb_n with the link stopped. STATUS
  // is read from the earliest access on, one reset per read, so that the
  // reads cover the 63 cycles in which a pointer step would count. A read
  // takes effect two clk_ring cycles and five clk_bb edges after its last
  // byte, and the reads, one clk_ring cycle apart, are counted to reach the
  // 63rd cycle after the release.
  task automatic check_link_quiet_after_bb_reset(input bit stop_clock, input string what);
    logic [15:0] status;
    int          answer;
    bit          answered;
    int          allowed;
    int          reads;
    real         release_at;
    real         leave;
    real         last_edge;
    longint      offset;

    // the pointer must stop away from 0, its value after reset
    while (((written - epoch_start) % DEPTH) < 64 || ((written - epoch_start) % DEPTH) > 448)
      @(posedge clk_link);
    if (stop_clock)
      link_clock_on = 0;
    else
      link.running = 0;
    wait_bb(100);
    read_status(status);
    if (status[S_LINK_ACTIVE])
      fail($sformatf("%s: link_active before rst_bb_n, STATUS 0x%04x", what, status));

    reads = int'($ceil(real'(63 - 5) * period_bb / period_ring)) - 1;
    for (int delay = 0; delay < reads; delay++) begin
      release_at = safe_release($realtime + RESET_MIN_NS + real'(REQUEST_EDGES) * period_ring,
                                next_rise_bb, period_bb);
      leave = bb_leave_time(release_at);
      last_edge = ring_edge_after(leave) + real'(delay) * period_ring;
      access_across_bb_release(release_at, last_edge, 1'b0, STATUS, 16'h0000, answer, status,
                               answered);
      after_bb_reset();
      i_must_idle = 1;
      q_must_idle = 1;
      allowed = allowed_after_bb_release(leave, last_edge);
      offset = ring.sent_last_bb - (release_bb_edge + 2);
      if (!answered)
        fail($sformatf("%s: no response to the STATUS read %0d", what, delay));
      else if ((allowed == 0 && answer != RESET) || (allowed == 1 && answer != OK) ||
               (answer != OK && answer != RESET))
        fail($sformatf("%s: STATUS read with its last byte %0d clk_bb edges after reset ends answered %0d",
                       what, offset, answer));
      else if (answer == OK && status[S_LINK_ACTIVE])
        fail($sformatf("%s: link_active reads 1 after rst_bb_n, STATUS 0x%04x, read with its last byte %0d clk_bb edges after reset ends",
                       what, status, offset));
      else if (answer == OK && (status[S_TRACKING] || status[S_LOCKED] || status[S_LOCK_LOST] ||
                                status[15:9] != 0))
        fail($sformatf("%s: STATUS 0x%04x after rst_bb_n", what, status));
    end
  endtask

  task automatic test_starve();
    logic [15:0] status;
    logic [15:0] control;
    control = RUN | CHAN_I | CHAN_Q;
    start_run(300.0, 32);
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(control, "starve start");
    read_status(status);
    if (status[S_REACQUIRED])
      fail($sformatf("reacquired set before any fault, STATUS 0x%04x", status));
    check_lock_bits(status, 1'b1, 1'b0, "starve start");

    // valid low from just after a marker until the buffer would run dry
    wait_markers(1);
    wait_bb(3);
    link.running = 0;
    wait_bb(700);
    i_must_idle = 1;
    q_must_idle = 1;
    read_status(status);
    if (!status[S_REACQUIRED] || status[S_LOCKED] || status[S_TRACKING])
      fail($sformatf("samples stopped: STATUS 0x%04x", status));
    if (status[S_LINK_ACTIVE])
      fail($sformatf("samples stopped: link_active with no pointer step, STATUS 0x%04x", status));
    check_lock_lost(status, 1'b1, "samples stopped");
    scoreboard.expect_acquire = 1;
    i_must_idle = 0;
    q_must_idle = 0;
    link.running = 1;
    wait_streaming(3000, "samples back");
    read_status(status);
    if (status[S_REACQUIRED])
      fail($sformatf("reacquired not cleared by the read, STATUS 0x%04x", status));
    if (!status[S_LINK_ACTIVE])
      fail($sformatf("samples back: STATUS 0x%04x without link_active", status));
    check_lock_lost(status, 1'b0, "samples back");

    // clk_link itself stops, with the loop locked again
    wait_bb(500);
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "before clk_link stops");
    link_clock_on = 0;
    wait_bb(700);
    i_must_idle = 1;
    q_must_idle = 1;
    read_status(status);
    if (!status[S_REACQUIRED] || status[S_TRACKING])
      fail($sformatf("clk_link stopped: STATUS 0x%04x", status));
    if (status[S_LINK_ACTIVE])
      fail($sformatf("clk_link stopped: link_active with no pointer step, STATUS 0x%04x", status));
    check_lock_lost(status, 1'b1, "clk_link stopped");

    // rst_link_n while clk_link stands: the write counter clears without an
    // edge, and the third edge of the restarted clock writes the first
    // sample. No edge comes during the reset, so the source's count of
    // edges since the release is cleared here.
    rst_link_n = 1'b0;
    link.edges_since_release = 0;
    #(RESET_MIN_NS);
    rst_link_n = 1'b1;
    wait_bb(20);
    scoreboard.expect_acquire = 1;
    i_must_idle = 0;
    q_must_idle = 0;
    link_clock_on = 1;
    wait_streaming(3000, "clk_link back");

    // rare single-cycle stalls are absorbed by the loop
    link.stall_percent = 1;
    link.stall_longest = 1;
    wait_bb(300);
    must_stream = 1;
    wait_bb(3000);
    must_stream = 0;
    link.stall_percent = 0;
    read_status(status);
    if (status[S_REACQUIRED] || !status[S_TRACKING])
      fail($sformatf("with stalls: STATUS 0x%04x", status));

    // link held in reset for longer than a register read
    scoreboard.expect_acquire = 1;
    fork
      pulse_link(3000.0);
      begin
        wait (rst_link_n === 1'b0);
        wait_bb(10);
        i_must_idle = 1;
        q_must_idle = 1;
        read_status(status);
        if (rst_link_n !== 1'b0)
          fail("rst_link_n held: the STATUS read outlasted the reset");
        if (status[S_LINK_ACTIVE] || status[S_TRACKING] || status[S_LOCKED])
          fail($sformatf("rst_link_n held: STATUS 0x%04x", status));
      end
    join
    i_must_idle = 0;
    q_must_idle = 0;
    wait_streaming(3000, "rst_link_n released");
    read_status(status);
    if (!status[S_LINK_ACTIVE] || !status[S_TRACKING])
      fail($sformatf("rst_link_n released: STATUS 0x%04x", status));

    // rst_bb_n alone while the link is stopped but not in reset
    check_link_quiet_after_bb_reset(1'b0, "samples stopped");
    link.running = 1;
    wait_bb(200);
    check_link_quiet_after_bb_reset(1'b1, "clk_link stopped");
    link_clock_on = 1;
  endtask

  // ------------------------------------------------------------------
  // Log freeze and read-out
  // ------------------------------------------------------------------

  // coarse write pointer about when a request's access is done
  task automatic access_with_pointer(input bit write, input logic [7:0] address,
                                     input logic [15:0] value, output logic [15:0] data,
                                     output int pointer);
    fork
      if (write)
        ring.write(address, value);
      else
        ring.read(address, data);
      begin
        @(ring.sent_last_time);
        #(ring.sent_last_time + 2.0 * period_ring + 8.0 * period_bb - $realtime);
        pointer = int'(((written - epoch_start) / 16) % 32);
      end
    join
  endtask

  // With run at 0 the loop clock stops, so FILL holds the distance of its
  // last edge. A LOG_DATA_HI read runs that clock again, and FILL moves by
  // the pointer steps since, less the index step of the last running edge.
  task automatic check_fill_run_0();
    logic [15:0] data;
    logic [15:0] fill_stopped;
    logic [15:0] fill_read;
    int          pointer_stopped;
    int          pointer_read;
    int          expected;
    int          error;
    access_with_pointer(1'b1, CONTROL, LOG_FREEZE, data, pointer_stopped);
    ring.read(FILL, fill_stopped);
    wait_bb(300);
    ring.read_expect(FILL, fill_stopped, 16'hFFFF);
    access_with_pointer(1'b0, LOG_DATA_HI, 16'h0000, data, pointer_read);
    ring.read(FILL, fill_read);
    expected = (int'(fill_stopped) + 16 * (pointer_read - pointer_stopped) - 1 + 2 * DEPTH) % DEPTH;
    error = (int'(fill_read) - expected + DEPTH + DEPTH / 2) % DEPTH - DEPTH / 2;
    $display("FILL with run 0: %0d held, %0d after a log read, %0d expected", fill_stopped,
             fill_read, expected);
    if (fill_read[15:9] != 0 || error < -20 || error > 20)
      fail($sformatf("run 0: FILL %0d after a log read, held %0d, pointer moved %0d steps", fill_read,
                     fill_stopped, pointer_read - pointer_stopped));
    ring.read_expect(FILL, fill_read, 16'hFFFF);
  endtask

  // frozen log contents, for the reset sweep
  logic [31:0] log_kept [256];

  // rst_bb_n at each clk_bb cycle from a LOG_DATA_HI or LOG_DATA_LO read
  // to well past its response, with run at 0. The log memory keeps its
  // words through the reset while LOG_WPTR, LOG_ADDR and the held half
  // clear, so a read afterwards returns the word written before it.
  task automatic sweep_bb_reset_log(input bit low_half);
    int          entry;
    int          whole;
    int          cut;
    int          status;
    int          answered_ok;
    int          answered_reset;
    logic [15:0] expected;
    logic [15:0] read_data;
    string       what;
    answered_ok = 0;
    answered_reset = 0;
    for (int step = 0; step < sweep_steps(); step++) begin
      what = $sformatf("rst_bb_n at step %0d of a %s read", step,
                       low_half ? "LOG_DATA_LO" : "LOG_DATA_HI");
      entry = (step * 37 + 5) % 256;
      expected = low_half ? log_kept[entry][15:0] : log_kept[entry][31:16];
      ring.write(LOG_ADDR, 16'(entry));
      if (low_half)
        ring.read_expect(LOG_DATA_HI, log_kept[entry][31:16], 16'hFFFF);
      request_under_reset(1'b0, low_half ? LOG_DATA_LO : LOG_DATA_HI, 16'h0000,
                          sweep_offset(step), 0, whole, cut, status, read_data);
      after_bb_reset();
      if (whole != 1 || cut != 0)
        fail($sformatf("%s: %0d whole and %0d cut responses", what, whole, cut));
      if (status == OK)
        answered_ok++;
      else if (status == RESET)
        answered_reset++;
      else
        fail($sformatf("%s: status %0d", what, status));
      if (status == OK && read_data != expected)
        fail($sformatf("%s: answered 0x%04x, entry %0d holds 0x%08x", what, read_data, entry,
                       log_kept[entry]));

      // first access: the log is empty, but entry 0 is still there
      if (low_half) begin
        ring.read_expect(LOG_DATA_LO, 16'h0000, 16'hFFFF);
        ring.read_expect(LOG_ADDR, 16'h0001, 16'hFFFF);
      end else begin
        ring.read_expect(LOG_DATA_HI, log_kept[0][31:16], 16'hFFFF);
        ring.read_expect(LOG_WPTR, 16'h0000, 16'hFFFF);
      end

      // the word kept, whole
      ring.write(LOG_ADDR, 16'(entry));
      ring.read_expect(LOG_DATA_HI, log_kept[entry][31:16], 16'hFFFF);
      ring.read_expect(LOG_DATA_LO, log_kept[entry][15:0], 16'hFFFF);
    end
    $display("rst_bb_n across a %s read: %0d answered OK, %0d RESET",
             low_half ? "LOG_DATA_LO" : "LOG_DATA_HI", answered_ok, answered_reset);
  endtask

  task automatic test_log();
    logic [15:0] data;
    logic [15:0] pointer;
    logic [15:0] first_high;
    logic [31:0] frozen [256];
    int          entries;
    int          oldest;
    longint      start;
    logic [15:0] control;

    // the loop runs without the channels, so no bank is needed
    control = RUN;
    start_run(300.0, 16);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    ring.write(CONTROL, control);
    start = bb_edge;
    do begin
      ring.read(LOG_WPTR, pointer);
    end while (pointer[7:0] < 2 && bb_edge - start < 20000);

    // host reads of entry 0 swept across the log writes of later entries
    ring.write(LOG_ADDR, 16'h0000);
    ring.read(LOG_DATA_HI, first_high);
    for (int i = 0; i < 24; i++) begin
      wait_markers(1);
      #(real'(i) * 0.4 * period_bb);
      ring.read(LOG_DATA_HI, data);
      if (data != first_high)
        fail($sformatf("log read %0d meeting a write: entry 0 reads 0x%04x, first read 0x%04x",
                       i, data, first_high));
    end

    // frozen before the first wrap: every entry written once, in order
    ring.write(CONTROL, control | LOG_FREEZE);
    ring.read(LOG_WPTR, pointer);
    entries = pointer[7:0];
    if (pointer[8] || entries < 30)
      fail($sformatf("first pass: LOG_WPTR 0x%04x", pointer));
    read_log(0, entries);
    check_log_sequence(0, entries, "first pass");
    if (log_words[0][31:16] != first_high)
      fail("first pass: entry 0 changed");
    wait_bb(600);
    ring.read_expect(LOG_WPTR, pointer, 16'hFFFF);

    // whole log with run 1, frozen after it has wrapped
    ring.write(CONTROL, control);
    start = bb_edge;
    do begin
      wait_bb(1000);
      ring.read(LOG_WPTR, pointer);
    end while (!pointer[8] && bb_edge - start < 60000);
    wait_bb(256 * 18);
    ring.write(CONTROL, control | LOG_FREEZE);
    ring.read(LOG_WPTR, pointer);
    if (!pointer[8])
      fail($sformatf("log has not wrapped, LOG_WPTR 0x%04x", pointer));
    oldest = pointer[7:0];
    read_log(oldest, 256);
    check_log_sequence(oldest, 256, "run 1");
    foreach (frozen[i])
      frozen[i] = log_words[i];
    ring.read_expect(LOG_WPTR, pointer, 16'hFFFF);

    // and again with run 0, after FILL has been seen to hold and to take
    // the distance again at a log read
    check_fill_run_0();
    read_log(oldest, 256);
    foreach (frozen[i])
      if (log_words[i] != frozen[i])
        fail($sformatf("run 0: log entry %0d 0x%08x, with run 1 0x%08x", i, log_words[i], frozen[i]));
    ring.read_expect(LOG_WPTR, pointer, 16'hFFFF);

    // rst_bb_n across log reads
    foreach (frozen[i])
      log_kept[i] = frozen[i];
    sweep_bb_reset_log(1'b0);
    sweep_bb_reset_log(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Reported lock and the sticky lock loss
  // ------------------------------------------------------------------

  // the loop alone, without channels or a bank, from the resets to lock
  task automatic start_loop(input int spacing, input string what);
    longint lock_edge;
    start_run(300.0, spacing);
    check_reset_values();
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    ring.write(CONTROL, RUN);
    wait_locked(6000, what, lock_edge);
  endtask

  task automatic relock(input string what);
    longint lock_edge;
    ring.write(LOCK_THRESH, 16'h0180);
    link.markers_on = 1;
    wait_locked(6000, what, lock_edge);
  endtask

  // With LOCK_THRESH at 0 the next marker whose error is not exactly 0
  // drops the lock. PHASE_ERR shows that it came, without a STATUS read.
  task automatic lose_lock(input string what);
    logic [15:0] status;
    logic [15:0] error;
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, what);
    ring.write(LOCK_THRESH, 16'h0000);
    do begin
      wait_markers(1);
      wait_bb(40);
      ring.read(PHASE_ERR, error);
    end while (error == 0);
  endtask

  // One marker of the link comes some samples late after a stall, and the
  // link then runs a quarter faster until it has caught up. Only that
  // marker sees the buffer short, by the stalled samples.
  task automatic link_phase_step(input int samples);
    real nominal;
    wait_markers(1);
    while (link.to_marker > samples + 2)
      @(negedge clk_link);
    link.stall_left = samples;
    wait_markers(1);
    nominal = period_link;
    period_link = 0.75 * nominal;
    repeat (4 * samples) @(posedge clk_link);
    period_link = nominal;
  endtask

  // Run 0 stops the loop clock one edge after tracking falls, with the
  // lock monitor still locked. Bit 0 must fall with tracking and report
  // the loss, and a restart or a log read, which let the monitor clear,
  // must change nothing that the host sees.
  task automatic test_stale_lock();
    logic [15:0] status;
    logic [15:0] held;
    logic [15:0] data;
    longint      lock_edge;

    start_loop(16, "stale lock");
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "stale lock, running");

    // stop, then restart
    ring.write(CONTROL, 16'h0000);
    read_status(status);
    if (status[S_TRACKING])
      fail($sformatf("run 0: tracking, STATUS 0x%04x", status));
    check_lock_bits(status, 1'b0, 1'b1, "first read with run 0");
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "second read with run 0");
    wait_bb(500);
    read_status(held);
    check_lock_bits(held, 1'b0, 1'b0, "500 cycles with run 0");
    ring.write(CONTROL, RUN);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "restart");
    if (status[S_LOCKED] != held[S_LOCKED])
      fail($sformatf("restart: bit 0 went from %0d to %0d, and no loss was reported",
                     held[S_LOCKED], status[S_LOCKED]));
    wait_locked(6000, "restart", lock_edge);
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "locked after the restart");

    // stop, then a log read
    ring.write(CONTROL, 16'h0000);
    wait_bb(100);
    read_status(held);
    check_lock_bits(held, 1'b0, 1'b1, "run 0 before a log read");
    ring.read(LOG_DATA_HI, data);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "LOG_DATA_HI read with run 0");
    if (status[S_LOCKED] != held[S_LOCKED])
      fail($sformatf("LOG_DATA_HI read with run 0: bit 0 went from %0d to %0d, and no loss was reported",
                     held[S_LOCKED], status[S_LOCKED]));

    // a loss stays through a restart until it is read
    ring.write(CONTROL, RUN);
    wait_locked(6000, "second restart", lock_edge);
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "locked after the second restart");
    ring.write(CONTROL, 16'h0000);
    wait_bb(100);
    ring.write(CONTROL, RUN);
    wait_bb(100);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b1, "restart before a read");
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "restart, second read");
  endtask

  // One large error between two STATUS reads that both see the loop
  // locked: only lock_lost shows the loss. The log gives what the reads
  // must return.
  task automatic test_missed_loss();
    logic [15:0] status;
    logic [15:0] next;
    logic [15:0] pointer;
    int          first;
    int          count;
    int          above;
    bit          locked;
    bit          fell;

    start_loop(32, "missed loss");
    read_status(status);
    ring.read(LOG_WPTR, pointer);
    first = pointer[7:0];
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "missed loss, before the step");

    link_phase_step(3);
    wait_markers(10);
    link.markers_on = 0;
    wait_bb(100);
    read_status(status);
    read_status(next);
    ring.read(LOG_WPTR, pointer);
    count = (int'(pointer[7:0]) - first + 256) % 256;
    read_log(first, count);
    lock_from_log(first, count, 16'h0180, 1'b1, locked, fell);
    above = 0;
    for (int i = 0; i < count; i++)
      if (magnitude(log_error(log_words[(first + i) % 256])) > 16'h0180)
        above++;
    if (above != 1 || !locked)
      fail($sformatf("missed loss: %0d of %0d logged errors above LOCK_THRESH, lock %0s at the end",
                     above, count, locked ? "back" : "not back"));
    check_lock_bits(status, locked, fell, "missed loss, after the step");
    check_lock_bits(next, locked, 1'b0, "missed loss, next read");
    $display("missed loss: %0d markers logged across the step, %0d above LOCK_THRESH", count, above);
    link.markers_on = 1;
  endtask

  // what a STATUS read after a loss returned
  localparam int LOSS_SKIPPED  = 0;
  localparam int LOSS_LOCKED   = 1;
  localparam int LOSS_SET      = 2;
  localparam int LOSS_RETURNED = 3;

  // aim of a pass less the distance that it gave
  longint loss_aim_offset = 0;

  // one marker aimed at aim + 1 clk_bb edges before the sampling edge of a
  // STATUS read, and what the read returned
  task automatic loss_read(input real aim, input string what, output longint distance,
                           output int kind);
    logic [15:0] status;
    logic [15:0] swept;
    logic [15:0] next;
    logic [15:0] error;
    real         due;
    longint      read_edge;
    longint      marker_edge;
    bit          close;
    relock($sformatf("%s, aim %0.1f", what, aim));
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, $sformatf("%s, before marker %0.1f", what, aim));
    wait_markers(1);
    link.markers_on = 0;
    ring.write(LOCK_THRESH, 16'h0000);
    @(posedge clk_ring);
    fork
      ring.read(STATUS, swept);
      begin
        due = $realtime + real'(REQUEST_EDGES) * period_ring - (aim + 1.0) * period_bb;
        #(due - $realtime);
        link.marker_now = 1;
      end
    join
    // from the edge that takes the marker to the edge that takes the read,
    // both from the clocks' edge times, so that one distance is one
    // outcome at every period
    read_edge = edge_after(ring.sent_last_time + 2.0 * period_ring, close) + 4;
    marker_edge = edge_after(used_flip[(used_markers - 1) % MARKERS], close) + 2;
    distance = read_edge - marker_edge;
    loss_aim_offset = ring.sent_last_bb - marker_bb_edge[(markers - 1) % MARKERS] - distance;
    read_status(next);

    // an error of exactly 0 is inside LOCK_THRESH 0
    if (next[S_LOCKED]) begin
      ring.read(PHASE_ERR, error);
      if (error != 0)
        fail($sformatf("%s: locked after an error of %0d with LOCK_THRESH 0", what,
                       $signed(error)));
      kind = LOSS_SKIPPED;
      return;
    end

    if (swept[15:9] != 0 || (swept[S_LOCKED] && !swept[S_TRACKING]))
      fail($sformatf("%s: swept read 0x%04x", what, swept));
    if (swept[S_LOCKED]) begin
      if (swept[S_LOCK_LOST] || !next[S_LOCK_LOST])
        fail($sformatf("%s: read %0d edges after the marker 0x%04x, next 0x%04x", what,
                       distance, swept, next));
      kind = LOSS_LOCKED;
    end else if (!swept[S_LOCK_LOST]) begin
      if (!next[S_LOCK_LOST])
        fail($sformatf("%s: the read in the cycle of the set cleared lock_lost (%0d edges, 0x%04x, next 0x%04x)",
                       what, distance, swept, next));
      kind = LOSS_SET;
    end else begin
      if (next[S_LOCK_LOST])
        fail($sformatf("%s: lock_lost not cleared by the read that returned it (%0d edges, 0x%04x, next 0x%04x)",
                       what, distance, swept, next));
      kind = LOSS_RETURNED;
    end
  endtask

  // distances of the sweep by what the read returned
  longint loss_locked_last;
  longint loss_set_first;
  longint loss_set_last;
  longint loss_returned_first;
  int     loss_skipped;
  bit     loss_seen [longint];

  function automatic void tally_loss(input longint distance, input int kind);
    if (kind == LOSS_SKIPPED) begin
      loss_skipped++;
      return;
    end
    loss_seen[distance] = 1;
    if (kind == LOSS_LOCKED && distance > loss_locked_last)
      loss_locked_last = distance;
    if (kind == LOSS_SET && distance < loss_set_first)
      loss_set_first = distance;
    if (kind == LOSS_SET && distance > loss_set_last)
      loss_set_last = distance;
    if (kind == LOSS_RETURNED && distance < loss_returned_first)
      loss_returned_first = distance;
  endfunction

  // A loss from one marker, with LOCK_THRESH at 0, swept across a STATUS
  // read edge by edge. Counted from the marker's sampling edge, reads
  // before the fall see locked and leave the loss to the next read. The
  // first read without locked is taken in the cycle in which lock_lost is
  // set, so it returns 0 and keeps the bit, and later reads return the
  // bit and clear it.
  //
  // The clk_ring edge meets clk_bb at another phase in every pass, so a
  // marker can land one edge either side of its aim. A distance between
  // the last locked read and the first returned one that no pass hit is
  // aimed at again, half a cycle early and late in turn.
  task automatic sweep_loss_read(input string what);
    longint distance;
    longint missing;
    int     kind;
    int     retried;
    loss_locked_last = -1000;
    loss_set_first = 1000;
    loss_set_last = -1000;
    loss_returned_first = 1000;
    loss_skipped = 0;
    loss_seen.delete();
    for (int aim = -ring_crossing() - 5; aim <= 9 - ring_crossing(); aim++) begin
      loss_read(real'(aim), what, distance, kind);
      tally_loss(distance, kind);
    end

    retried = 0;
    for (int again = 0; again < 8 && loss_locked_last > -1000 && loss_returned_first < 1000;
         again++) begin
      missing = 1000;
      for (longint d = loss_returned_first - 1; d > loss_locked_last; d--)
        if (!loss_seen.exists(d))
          missing = d;
      if (missing == 1000)
        break;
      loss_read(real'(missing + loss_aim_offset - 1) + (again % 2 == 0 ? -0.5 : 0.5), what, distance,
                kind);
      tally_loss(distance, kind);
      retried++;
    end

    $display("%s: locked seen up to %0d clk_bb edges after the edge that takes the marker, lock_lost 0 with locked 0 at %0d, returned from %0d, %0d markers within LOCK_THRESH 0, %0d aimed again",
             what, loss_locked_last, loss_set_first, loss_returned_first, loss_skipped, retried);
    if (loss_set_first != loss_set_last || loss_locked_last >= loss_set_first ||
        loss_returned_first <= loss_set_last || loss_locked_last < -100 || loss_returned_first > 100)
      fail($sformatf("%s: no single cycle between the fall and lock_lost (locked to %0d, set cycle %0d to %0d, lock_lost from %0d)",
                     what, loss_locked_last, loss_set_first, loss_set_last, loss_returned_first));
    relock($sformatf("%s, end", what));
  endtask

  // Each reset alone after a loss: rst_ring_n and rst_link_n keep it and
  // rst_bb_n clears it. A link reset while locked is itself a loss, and
  // rst_bb_n while locked is not. A refused write to STATUS keeps it too.
  task automatic check_resets_during_loss();
    logic [15:0] status;
    logic [15:0] data;
    longint      lock_edge;

    lose_lock("before a write to STATUS");
    ring.access_expect(1'b1, STATUS, 16'h0000, REFUSED, data);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b1, "refused write to STATUS after a loss");

    relock("after the write to STATUS");
    lose_lock("before rst_ring_n");
    pulse_ring(RESET_MIN_NS);
    wait_ring(4);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b1, "rst_ring_n after a loss");
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "rst_ring_n, next read");

    relock("after rst_ring_n");
    lose_lock("before rst_link_n");
    pulse_link(RESET_MIN_NS);
    wait_bb(20);
    read_status(status);
    if (status[S_TRACKING])
      fail($sformatf("rst_link_n: tracking, STATUS 0x%04x", status));
    check_lock_bits(status, 1'b0, 1'b1, "rst_link_n after a loss");
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "rst_link_n, next read");

    relock("after rst_link_n");
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "locked before rst_link_n");
    pulse_link(RESET_MIN_NS);
    wait_bb(20);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b1, "rst_link_n while locked");
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "rst_link_n while locked, next read");

    relock("after the second rst_link_n");
    lose_lock("before rst_bb_n");
    pulse_bb(RESET_MIN_NS);
    after_bb_reset();
    wait_ring(4);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "rst_bb_n after a loss");

    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    ring.write(CONTROL, RUN);
    wait_locked(6000, "after rst_bb_n", lock_edge);
    read_status(status);
    check_lock_bits(status, 1'b1, 1'b0, "locked before rst_bb_n");
    pulse_bb(RESET_MIN_NS);
    after_bb_reset();
    wait_ring(4);
    read_status(status);
    check_lock_bits(status, 1'b0, 1'b0, "rst_bb_n while locked");
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    ring.write(CONTROL, RUN);
    wait_locked(6000, "after the second rst_bb_n", lock_edge);
  endtask

  // rst_ring_n across a STATUS read after a loss. A read that clk_bb took
  // has cleared lock_lost whether or not its response got out, so the
  // retry reads 0 after it and 1 after a request that was dropped before.
  // The reset moves by five eighths of a clk_ring cycle a step, so that it
  // meets the ring clock at eight phases.
  task automatic sweep_ring_reset_status();
    logic [15:0] data;
    logic [15:0] retry;
    int          whole;
    int          cut;
    int          answer;
    int          answered;
    int          record_lost;
    int          not_taken;
    string       what;
    answered = 0;
    record_lost = 0;
    not_taken = 0;
    for (int step = 0; step < 32; step++) begin
      what = $sformatf("rst_ring_n at step %0d of a STATUS read", step);
      relock(what);
      lose_lock(what);
      request_under_reset(1'b0, STATUS, 16'h0000, (3.0 + 0.625 * real'(step)) * period_ring, 1,
                          whole, cut, answer, data);
      wait_ring(3);
      read_status(retry);
      if (whole > 1 || whole + cut > 1)
        fail($sformatf("%s: %0d whole and %0d cut responses", what, whole, cut));
      if (whole == 1) begin
        if (answer != OK || data[S_LOCKED] || !data[S_LOCK_LOST] || data[15:9] != 0)
          fail($sformatf("%s: answered %0d with 0x%04x", what, answer, data));
        if (retry[S_LOCK_LOST])
          fail($sformatf("%s: lock_lost still set after it was returned", what));
        answered++;
      end else if (retry[S_LOCK_LOST])
        not_taken++;
      else
        record_lost++;
    end
    $display("rst_ring_n across a STATUS read after a loss: %0d answered, %0d dropped after clk_bb took them, %0d dropped before",
             answered, record_lost, not_taken);
    if (answered == 0 || record_lost == 0 || not_taken == 0)
      fail("rst_ring_n across a STATUS read: the sweep missed a case");
  endtask

  task automatic test_lock_lost();
    start_loop(16, "lock_lost");
    sweep_loss_read("loss by one marker");
    check_resets_during_loss();
    sweep_ring_reset_status();
  endtask

  // ------------------------------------------------------------------
  // Markers taken as run falls
  // ------------------------------------------------------------------

  localparam real FLIP_MARGIN_NS = 0.05;

  // A marker sampled at one clk_link edge flips its toggle at the next,
  // and the held position is taken at the third clk_bb edge after the
  // flip. Gives the time to set marker_now for a take at edge take, or 0
  // where the flip would fall within FLIP_MARGIN_NS of a clk_bb edge.
  // Called just after a falling clk_link edge.
  function automatic bit plan_take_at(input longint take, output real set_time);
    real    earliest;
    real    latest;
    real    flip;
    longint ahead;
    earliest = edge_time(take - 3);
    latest = edge_time(take - 2);
    ahead = longint'($ceil((earliest - link.last_edge_time) / period_link));
    flip = link.last_edge_time + real'(ahead) * period_link;
    set_time = flip - 1.75 * period_link;
    return flip - earliest >= FLIP_MARGIN_NS && latest - flip >= FLIP_MARGIN_NS &&
           set_time > $realtime;
  endfunction

  function automatic string edge_name(input longint edge_count, input longint stop_edge);
    if (edge_count == stop_edge)
      return "A";
    return $sformatf("A %0s %0d", edge_count < stop_edge ? "-" : "+",
                     edge_count < stop_edge ? stop_edge - edge_count : edge_count - stop_edge);
  endfunction

  // One marker taken at edge A + offset, where A takes the CONTROL write
  // that clears run, and then the loop clock reopened by a LOG_DATA_HI
  // read with run at 0 or by run rising. A marker taken before A is
  // logged at once and one taken after A never. Whatever LOG_WPTR and
  // PHASE_ERR read in idle must hold through the reopening.
  task automatic run_stop_round(input int offset, input bit by_restart);
    logic [15:0] status;
    logic [15:0] pointer_before;
    logic [15:0] error_before;
    logic [15:0] pointer_idle;
    logic [15:0] error_idle;
    logic [15:0] pointer_after;
    logic [15:0] error_after;
    logic [31:0] word;
    longint      stop_edge;
    longint      take_edge;
    longint      lock_edge;
    real         set_time;
    real         flip;
    bit          planned;
    bit          close;
    int          used_before;
    int          newest;
    string       what;

    what = $sformatf("run stop, marker at %0s, %0s", edge_name(offset, 0),
                     by_restart ? "restart" : "log read");

    // locked, then no markers for 60 cycles. The link stalls for three
    // samples meanwhile, so that the marker's error is about -768 and
    // stands apart from the errors near 0 of the locked loop.
    read_status(status);
    if (!status[S_LOCKED] || !status[S_TRACKING])
      fail($sformatf("[run_stop] %s: STATUS 0x%04x before the stop", what, status));
    link.markers_on = 0;
    link.stall_left = 3;
    wait_bb(60);
    ring.read(LOG_WPTR, pointer_before);
    ring.read(PHASE_ERR, error_before);

    // edge A, later where the flip would fall close to a clk_bb edge
    @(negedge clk_link);
    stop_edge = bb_edge + 120;
    planned = plan_take_at(stop_edge + offset, set_time);
    for (int tries = 0; tries < 20 && !planned; tries++) begin
      stop_edge += 50;
      planned = plan_take_at(stop_edge + offset, set_time);
    end
    if (!planned)
      fail($sformatf("[run_stop] %s: no clk_link edge clear of the clk_bb edges near A", what));

    used_before = used_markers;
    fork
      write_at(CONTROL, 16'h0000, stop_edge);
      begin
        #(set_time - $realtime);
        link.marker_now = 1;
      end
    join

    // the take edge from the flip, as the scoreboard plans it
    flip = used_flip[(used_markers - 1) % MARKERS];
    take_edge = edge_after(flip, close) + 2;
    if (used_markers != used_before + 1 || flip < 0.0 || close || take_edge != stop_edge + offset)
      fail($sformatf("[run_stop] %s: marker taken at %0s, %0d used markers since the plan%0s",
                     what, edge_name(take_edge, stop_edge), used_markers - used_before,
                     close ? ", flip close to an edge" : ""));

    // idle
    wait_bb(40);
    ring.read(LOG_WPTR, pointer_idle);
    ring.read(PHASE_ERR, error_idle);

    // reopened
    newest = (int'(pointer_before[7:0]) + 255) % 256;
    if (by_restart) begin
      ring.write(CONTROL, RUN);
      wait_bb(100);
      ring.read(LOG_WPTR, pointer_after);
      ring.read(PHASE_ERR, error_after);
      read_log(newest, 2);
    end else begin
      read_log(newest, 2);
      ring.read(LOG_WPTR, pointer_after);
      ring.read(PHASE_ERR, error_after);
    end

    // logged at once before A, never after it, either way at A
    if (offset < 0 ? pointer_idle[7:0] != pointer_before[7:0] + 8'd1 :
        offset > 0 ? pointer_idle[7:0] != pointer_before[7:0] :
        8'(pointer_idle[7:0] - pointer_before[7:0]) > 8'd1)
      fail($sformatf("[run_stop] %s: LOG_WPTR 0x%04x in idle, 0x%04x before the stop", what,
                     pointer_idle, pointer_before));
    if (pointer_idle[7:0] == pointer_before[7:0]) begin
      if (error_idle != error_before)
        fail($sformatf("[run_stop] %s: PHASE_ERR 0x%04x in idle with no entry logged, 0x%04x before the stop",
                       what, error_idle, error_before));
    end else begin
      // the stall puts this marker at least a sample behind
      word = log_words[(newest + 1) % 256];
      if (word[31:24] != log_words[newest][31:24] + 8'd1 || log_error(word) > -256 ||
          error_idle != 16'(saturate16(log_error(word))))
        fail($sformatf("[run_stop] %s: log entry %0d 0x%08x after 0x%08x, PHASE_ERR 0x%04x in idle",
                       what, (newest + 1) % 256, word, log_words[newest], error_idle));
    end
    if (pointer_after != pointer_idle || error_after != error_idle)
      fail($sformatf("[run_stop] %s: LOG_WPTR 0x%04x and PHASE_ERR 0x%04x after the %0s, 0x%04x and 0x%04x in idle",
                     what, pointer_after, error_after, by_restart ? "restart" : "log read",
                     pointer_idle, error_idle));
    $display("%s: taken at %0s, flip %0.3f ns after edge %0s; LOG_WPTR 0x%04x, 0x%04x in idle, 0x%04x after; PHASE_ERR 0x%04x, 0x%04x, 0x%04x",
             what, edge_name(take_edge, stop_edge), flip - edge_time(take_edge - 3),
             edge_name(take_edge - 3, stop_edge), pointer_before, pointer_idle, pointer_after,
             error_before, error_idle, error_after);

    // back to lock
    if (!by_restart)
      ring.write(CONTROL, RUN);
    link.markers_on = 1;
    wait_locked(6000, what, lock_edge);
  endtask

  // The channels and their banks have clocks of their own, so the loop
  // runs alone and no bank is loaded.
  task automatic test_run_stop();
    longint lock_edge;
    start_run(300.0, 32);
    configure_loop(16'd16384, 16'd4096, 32'h0, 16'h0180);
    ring.write(CONTROL, RUN);
    wait_locked(6000, "run stop", lock_edge);
    for (int by_restart = 0; by_restart < 2; by_restart++)
      for (int offset = 1; offset >= -1; offset--)
        run_stop_round(offset, by_restart);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    logic [15:0] status;
    longint per_kcycle;
    real    window_start;
    real    window_end;
    start_run(300.0, 32);
    load_bank(0, SET_SINC);
    configure_loop(loop_kp, loop_ki, 32'h0, 16'h0180);
    go_tracking(RUN | CHAN_I | CHAN_Q, "workload");
    must_stream = 1;
    scoreboard.counting = 1;
    window_start = $realtime;
    wait_bb(5000);
    window_end = $realtime;
    scoreboard.counting = 0;
    must_stream = 0;
    read_status(status);
    if (!status[S_LOCKED] || !status[S_TRACKING])
      fail($sformatf("workload: STATUS 0x%04x at the end", status));
    check_lock_lost(status, 1'b0, "workload");
    if (scoreboard.counted_i != scoreboard.counted_valid ||
        scoreboard.counted_q != scoreboard.counted_valid)
      fail($sformatf("workload: %0d I and %0d Q outputs, %0d with both valid",
                     scoreboard.counted_i, scoreboard.counted_q, scoreboard.counted_valid));
    per_kcycle = scoreboard.counted_valid * 1000 / scoreboard.counted_cycles;
    $display("FIGURE outputs_per_kcycle %0d", per_kcycle);
    $display("FIGURE window_start_ns %0.0f", window_start);
    $display("FIGURE window_end_ns %0.0f", window_end);
    $display("FIGURE cycles %0d", bb_edge);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  // A run is mostly ring accesses, whose length is set by clk_ring, and
  // waits counted in clk_bb cycles, so the limit is the longer of a count
  // of each. Each limit is 1.4 to 2 times the longest run of its kind.
  function automatic real test_limit(input string name);
    if (name == "bank_swap")
      return 1375000.0 * period_bb > 250000.0 * period_ring ?
             1375000.0 * period_bb : 250000.0 * period_ring;
    return 825000.0 * period_bb > 150000.0 * period_ring ?
           825000.0 * period_bb : 150000.0 * period_ring;
  endfunction

  // the limits of the tests that the entry names, added up
  initial begin : watchdog
    real limit_ns;
    int  start;
    wait (clocks_started);
    limit_ns = 0.0;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        limit_ns += test_limit(test_name.substr(start, i - 1));
        start = i + 1;
      end
    #(limit_ns);
    fail($sformatf("watchdog at %0.0f us in test %s", limit_ns / 1000.0, test_name));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "open_loop":   test_open_loop();
      "track_plus":  test_track(300.0, 0);
      "track_minus": test_track(-300.0, 1);
      "switch":      test_switch(300.0);
      "swap_track":  test_swap_track();
      "events":      test_events();
      "latency":     test_latency();
      "bank_swap":   test_bank_swap();
      "ring":        test_ring();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "k9":          test_k9();
      "starve":      test_starve();
      "log":         test_log();
      "workload":    test_workload();
      "stale_lock":  test_stale_lock();
      "missed_loss": test_missed_loss();
      "lock_lost":   test_lock_lost();
      "run_stop":    test_run_stop();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "open_loop";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_bb));
    seed_random(seed);
    period_link = period_bb;

    load_cases();
    check_golden();
    $display("test %s seed %0d clk_bb %0.4f ns", test_name, seed, period_bb);

    // names separated by commas run one after the other
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end

    ring.check_drained($sformatf("end of test %s", test_name));
    scoreboard.report();
    $display("checked %0d output cycles, %0d with both channels, %0d acquisitions, %0d ring responses",
             scoreboard.compared, scoreboard.both_valid, scoreboard.acquisitions, ring.responses);
    $display("simulated %0.1f us, %0d clk_bb cycles", $realtime / 1000.0, bb_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
