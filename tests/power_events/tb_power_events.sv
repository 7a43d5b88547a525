// ====================================================================
// tb_power_events.sv
// Port trace of the block around power-recovery events
// ====================================================================

`timescale 1ns/1ps

module tb_power_events;

  import asrc_tb_pkg::*;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] KP           = 8'h03;
  localparam logic [7:0] KI           = 8'h04;
  localparam logic [7:0] FREQ_INIT_HI = 8'h05;
  localparam logic [7:0] FREQ_INIT_LO = 8'h06;
  localparam logic [7:0] LOCK_THRESH  = 8'h0B;
  localparam logic [7:0] FREQ_NOW_HI  = 8'h0C;
  localparam logic [7:0] FREQ_NOW_LO  = 8'h0D;
  localparam logic [7:0] PHASE_ERR    = 8'h0E;
  localparam logic [7:0] COEF_ADDR    = 8'h10;
  localparam logic [7:0] COEF_DATA    = 8'h11;
  localparam logic [7:0] BANK         = 8'h12;

  localparam logic [15:0] RUN    = 16'h0001;
  localparam logic [15:0] CHAN_I = 16'h0002;
  localparam logic [15:0] CHAN_Q = 16'h0004;
  localparam logic [15:0] BOTH   = CHAN_I | CHAN_Q;

  localparam int S_LOCKED    = 0;
  localparam int S_TRACKING  = 1;
  localparam int S_LIVE_BANK = 2;
  localparam int S_A_VALID   = 4;
  localparam int S_B_VALID   = 5;
  localparam int S_LOCK_LOST = 8;

  localparam real RESET_MIN_NS = 160.0;

  // ------------------------------------------------------------------
  // Rules of the checks, in clk_bb cycles
  // ------------------------------------------------------------------

  // a write whose last byte is sampled at clk_ring edge k is taken at the
  // fifth clk_bb edge after clk_ring edge k + 2
  localparam int TAKE_EDGES = 5;

  // a channel switched off is at valid 0 this many edges after the write
  localparam int OFF_GUARD = 8;

  // windows in which outputs must come back: a channel switched on, a
  // swap or the end of a scan load, and an acquisition
  localparam int RESUME_WINDOW  = 300;
  localparam int ACQUIRE_WINDOW = 2000;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string event_name;
  string trace_path;
  string cases = case_folder();
  int    seed = 1;
  real   period_bb = 7.2727;
  real   period_ring = 40.0;
  real   period_link;
  bit    zero_ppm;

  logic [15:0] loop_kp;
  logic [15:0] loop_ki;

  // The bench draws from a generator of its own, so that the link data
  // of asrc_tb_pkg never depends on the order in which the two share a
  // time step.
  longint unsigned draw_state;

  function automatic int draw(input int low, input int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return low + int'(draw_state[47:16] % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic clk_bb = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  bit   clocks_started = 1'b0;

  real next_rise_bb = 0.0;
  real next_rise_link = 0.0;
  real next_rise_ring = 0.0;
  real bb_rise_time = 0.0;

  // added once to the clk_ring cycle that ends at the next fall
  real ring_stretch = 0.0;

  initial begin : clock_bb_gen
    wait (clocks_started);
    next_rise_bb = 3.1;
    forever begin
      #(next_rise_bb - $realtime);
      clk_bb = 1'b1;
      #(period_bb / 2.0);
      clk_bb = 1'b0;
      next_rise_bb += period_bb;
    end
  end

  initial begin : clock_link_gen
    wait (clocks_started);
    next_rise_link = 1.7 + 0.37 * (seed % 11);
    forever begin
      #(next_rise_link - $realtime);
      clk_link = 1'b1;
      #(period_link / 2.0);
      clk_link = 1'b0;
      next_rise_link += period_link;
    end
  end

  initial begin : clock_ring_gen
    wait (clocks_started);
    next_rise_ring = 11.3;
    forever begin
      #(next_rise_ring - $realtime);
      clk_ring = 1'b1;
      #(period_ring / 2.0);
      clk_ring = 1'b0;
      next_rise_ring += period_ring + ring_stretch;
      ring_stretch = 0.0;
    end
  end

  longint ring_edge = 0;

  always @(posedge clk_bb) begin
    bb_edge++;
    bb_rise_time = $realtime;
    record_bb_edge();
  end

  always @(negedge rst_bb_n)
    note_reset();

  always @(posedge clk_ring)
    ring_edge++;

  // time of a clk_bb rising edge by its number
  function automatic real bb_time(input longint edge_number);
    return bb_rise_time + real'(edge_number - bb_edge) * period_bb;
  endfunction

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  // The resets start released and fall at the first pulse, so that every
  // asynchronous clear sees an edge.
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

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
  // Trace
  // ------------------------------------------------------------------

  // One line for each edge at which an output changes, with the number
  // and time of the rising edge that launched it; the values are
  // sampled half a period later.
  int trace = 0;
  bit bb_traced = 1'b0;
  bit ring_traced = 1'b0;
  logic [41:0] bb_last;
  logic [8:0]  ring_last;

  always @(negedge clk_bb) if (trace != 0) begin
    if (!bb_traced || {dac_i_valid, dac_i_data, dac_q_valid, dac_q_data, scan_out} !== bb_last) begin
      $fdisplay(trace, "B %0d %0.3f %b %h %b %h %h", bb_edge, bb_rise_time, dac_i_valid, dac_i_data,
                dac_q_valid, dac_q_data, scan_out);
      bb_last = {dac_i_valid, dac_i_data, dac_q_valid, dac_q_data, scan_out};
      bb_traced = 1'b1;
    end
  end

  real ring_rise_time = 0.0;

  always @(posedge clk_ring)
    ring_rise_time = $realtime;

  always @(negedge clk_ring) if (trace != 0) begin
    if (!ring_traced || {ring_out_valid, ring_out_data} !== ring_last) begin
      $fdisplay(trace, "R %0d %0.3f %b %h", ring_edge, ring_rise_time, ring_out_valid, ring_out_data);
      ring_last = {ring_out_valid, ring_out_data};
      ring_traced = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Output rules
  // ------------------------------------------------------------------

  // Each rule holds for the clk_bb edges from .. to - 1: a channel
  // switched off stays at valid 0, a channel left on streams, and
  // channels switched by one write are valid together.
  typedef struct {
    longint from;
    longint to;
  } span_t;

  span_t idle [2];
  span_t stream [2];
  span_t paired;
  bit    watching = 1'b0;
  int    rule_faults = 0;

  // valid outputs up to each edge, kept for the last 2^17 edges
  localparam int KEPT = 131072;
  longint valid_count [2] = '{0, 0};
  longint valid_upto [2][KEPT];

  function automatic bit covers(input span_t span);
    return bb_edge >= span.from && bb_edge < span.to;
  endfunction

  function automatic void rule_fault(input string text);
    rule_faults++;
    if (rule_faults <= 10)
      fail(text);
  endfunction

  always @(negedge clk_bb) if (watching) begin
    logic valid [2];
    valid[0] = dac_i_valid;
    valid[1] = dac_q_valid;
    for (int c = 0; c < 2; c++) begin
      if (valid[c] === 1'b1)
        valid_count[c]++;
      valid_upto[c][int'(bb_edge % KEPT)] = valid_count[c];
      if (covers(idle[c]) && valid[c] !== 1'b0)
        rule_fault($sformatf("edge %0d: dac_%s_valid is %b while channel %s is off", bb_edge,
                             c ? "q" : "i", valid[c], c ? "Q" : "I"));
      if (covers(stream[c]) && valid[c] !== 1'b1)
        rule_fault($sformatf("edge %0d: channel %s stopped while the other switched", bb_edge,
                             c ? "Q" : "I"));
    end
    if (covers(paired) && dac_i_valid !== dac_q_valid)
      rule_fault($sformatf("edge %0d: dac_i_valid %b and dac_q_valid %b for channels switched together",
                           bb_edge, dac_i_valid, dac_q_valid));
  end

  function automatic void set_idle(input logic [15:0] channels, input longint from, input longint to);
    if (channels & CHAN_I)
      idle[0] = '{from, to};
    if (channels & CHAN_Q)
      idle[1] = '{from, to};
  endfunction

  function automatic void set_stream(input logic [15:0] channels, input longint from, input longint to);
    if (channels & CHAN_I)
      stream[0] = '{from, to};
    if (channels & CHAN_Q)
      stream[1] = '{from, to};
  endfunction

  // ------------------------------------------------------------------
  // Valid counts
  // ------------------------------------------------------------------

  int     windows = 0;
  longint fewest [2] = '{NEVER, NEVER};

  task automatic wait_until(input longint edge_number);
    while (bb_edge < edge_number)
      @(negedge clk_bb);
  endtask

  task automatic wait_bb(input int cycles);
    repeat (cycles) @(negedge clk_bb);
  endtask

  // Valid outputs of each channel from edge start on; every channel in
  // needed must have at least one.
  task automatic count_window(input string what, input longint start, input int cycles,
                              input logic [15:0] needed);
    longint got [2];
    wait_until(start + cycles + 1);
    if (bb_edge - start > KEPT - 8)
      fail($sformatf("%s: window start %0d no longer kept", what, start));
    for (int c = 0; c < 2; c++) begin
      got[c] = valid_upto[c][int'((start + cycles - 1) % KEPT)] - valid_upto[c][int'((start - 1) % KEPT)];
      if (needed & (c ? CHAN_Q : CHAN_I)) begin
        if (got[c] < fewest[c])
          fewest[c] = got[c];
        if (got[c] == 0)
          fail($sformatf("%s: no valid %s output within %0d cycles", what, c ? "Q" : "I", cycles));
      end
    end
    windows++;
    $display("COUNT %s %s: I %0d Q %0d valid in %0d cycles from edge %0d", event_name, what,
             got[0], got[1], cycles, start);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // A reset is released a quarter period after a rising edge, so that
  // the input rises well before the edge that samples it.
  function automatic real release_time(input real earliest, input real next_rise, input real period);
    real at;
    at = next_rise + period / 4.0;
    while (at < earliest)
      at += period;
    return at;
  endfunction

  task automatic pulse_link(input real hold_ns);
    real at;
    at = release_time($realtime + hold_ns, next_rise_link, period_link);
    #(at - hold_ns - $realtime);
    rst_link_n = 1'b0;
    #(hold_ns);
    rst_link_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  // The write is taken at clk_bb edge target, as the interface counts
  // it. One clk_ring cycle is stretched so that clk_ring edge k + 2 falls
  // half a clk_bb period after an edge, which leaves no doubt in the
  // request's crossing, so two such writes lie exactly as many edges
  // apart as their targets.
  task automatic write_at(input logic [7:0] address, input logic [15:0] data, input longint target);
    real handover;
    real first_byte;
    real shift;
    handover = bb_time(target - TAKE_EDGES) + period_bb / 2.0;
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
  endtask

  task automatic read_status(output logic [15:0] status);
    ring.read(STATUS, status);
  endtask

  task automatic load_sets();
    logic [15:0] words [PHASES * TAPS];
    string files [3];
    files[SET_SINC] = {cases, "/coef_sinc.hex"};
    files[SET_LOWPASS] = {cases, "/coef_lowpass.hex"};
    files[SET_INTERP] = {cases, "/coef_interp.hex"};
    for (int set = 0; set < 3; set++) begin
      foreach (words[i])
        words[i] = 16'hDEAD;
      $readmemh(files[set], words);
      foreach (words[i])
        coef_set[set][i] = words[i];
      if (words[PHASES * TAPS - 1] === 16'hDEAD)
        fail($sformatf("coefficient file %s missing or short", files[set]));
    end
    begin
      logic [15:0] gains [2];
      gains[0] = 16'h0000;
      gains[1] = 16'h0000;
      $readmemh({cases, "/loop_gains.hex"}, gains);
      loop_kp = gains[0];
      loop_ki = gains[1];
      if (loop_kp == 0 || loop_ki == 0)
        fail("loop gains missing");
    end
  endtask

  // a whole set through COEF_DATA, then the bank's set-valid bit
  task automatic load_bank(input int bank, input int set);
    bank_known[bank] = 0;
    ring.write(COEF_ADDR, bank ? 16'h1000 : 16'h0000);
    for (int i = 0; i < PHASES * TAPS; i++)
      ring.write(COEF_DATA, coef_set[set][i]);
    ring.read_expect(COEF_ADDR, bank ? 16'h1000 : 16'h0000, 16'hFFFF);
    model_bank(bank, set);
    ring.write(BANK, bank ? 16'h0004 : 16'h0002);
  endtask

  // host reads of taps first .. last of one phase, checked against the set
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

  // At 0 ppm the lock threshold is 0, so the lock holds only while every
  // used marker gives an error of 0, which leaves the phase where the
  // acquisition put it.
  task automatic configure_loop();
    ring.write(KP, loop_kp);
    ring.write(KI, loop_ki);
    ring.write(FREQ_INIT_HI, 16'h0000);
    ring.write(FREQ_INIT_LO, 16'h0000);
    ring.write(LOCK_THRESH, zero_ppm ? 16'h0000 : 16'h0180);
  endtask

  task automatic wait_locked(input int limit, input string what);
    logic [15:0] status;
    longint start;
    start = bb_edge;
    do
      read_status(status);
    while (!(status[S_LOCKED] && status[S_TRACKING]) && bb_edge - start < limit);
    if (!status[S_LOCKED])
      fail($sformatf("%s: no lock within %0d cycles, STATUS 0x%04x", what, limit, status));
  endtask

  // Still locked, no loss since the last STATUS read, and at 0 ppm a
  // frequency word and phase error of 0
  task automatic check_steady(input string what);
    logic [15:0] status;
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] error;
    read_status(status);
    if (!status[S_LOCKED] || !status[S_TRACKING] || status[S_LOCK_LOST])
      fail($sformatf("%s: STATUS 0x%04x, locked without a loss expected", what, status));
    if (zero_ppm) begin
      ring.read(FREQ_NOW_HI, high);
      ring.read(FREQ_NOW_LO, low);
      ring.read(PHASE_ERR, error);
      if ({high, low} != 0 || error != 0)
        fail($sformatf("%s: FREQ_NOW 0x%04x%04x and PHASE_ERR 0x%04x, so the phase moved", what,
                       high, low, error));
    end
  endtask

  // run rising: acquisition, outputs, lock
  task automatic go_tracking(input logic [15:0] channels, input string what);
    longint start;

    // one channel's output alone can match several positions by chance,
    // so the scoreboard judges the acquisition only with both
    scoreboard.expect_acquire = channels == BOTH;
    set_idle(BOTH, 0, 0);
    set_idle(BOTH & ~channels, bb_edge, NEVER);
    start = bb_edge;
    ring.write(CONTROL, RUN | channels);
    count_window(what, start, ACQUIRE_WINDOW, channels);
    wait_locked(8000, what);
  endtask

  // ------------------------------------------------------------------
  // Start of every run
  // ------------------------------------------------------------------

  task automatic start_run(input real ppm);
    zero_ppm = ppm == 0.0;
    period_link = period_bb / (1.0 + ppm * 1e-6);
    $display("clk_bb %0.4f ns, clk_link %0.4f ns, %0.0f ppm", period_bb, period_link, ppm);
    link.spacing = 32;
    link.running = 1;

    // The three resets fall before the first clock edge, so that no edge
    // meets a domain that was never reset, and rise one by one.
    #0.5;
    rst_bb_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
    clocks_started = 1;
    #1.0;
    fork
      begin
        #(release_time(0.5 + RESET_MIN_NS, next_rise_bb, period_bb) - $realtime);
        rst_bb_n = 1'b1;
      end
      begin
        #(release_time(0.5 + RESET_MIN_NS, next_rise_link, period_link) - $realtime);
        rst_link_n = 1'b1;
      end
      begin
        #(release_time(0.5 + RESET_MIN_NS, next_rise_ring, period_ring) - $realtime);
        rst_ring_n = 1'b1;
      end
    join
    ring.expect_quiet(4, "after the first resets");
    set_idle(BOTH, bb_edge, NEVER);
    set_stream(BOTH, 0, 0);
    paired = '{0, 0};
    watching = 1;
    scoreboard.enabled = 1;
  endtask

  // bank A with the low-pass set, the loop closed, both channels locked
  task automatic start_tracking(input real ppm, input bit standby, input string what);
    start_run(ppm);
    load_bank(0, SET_LOWPASS);
    if (standby)
      load_bank(1, SET_SINC);
    configure_loop();
    go_tracking(BOTH, what);
    check_steady(what);
  endtask

  // ------------------------------------------------------------------
  // Channel off for a time, then on
  // ------------------------------------------------------------------

  // The write that switches channels off is taken at edge E and the one
  // that switches them on at E + off_cycles. Channels left on must
  // stream throughout.
  task automatic off_and_on(input logic [15:0] channels, input longint off_cycles, input string what);
    longint off_edge;
    longint on_edge;
    logic [15:0] kept;
    kept = BOTH & ~channels;
    off_edge = bb_edge + 100 + draw(0, 3);
    on_edge = off_edge + off_cycles;
    set_stream(kept, bb_edge, NEVER);
    if (channels == BOTH)
      paired = '{bb_edge, NEVER};
    set_idle(channels, off_edge + OFF_GUARD, on_edge);
    write_at(CONTROL, RUN | kept, off_edge);
    write_at(CONTROL, RUN | BOTH, on_edge);
    count_window(what, on_edge, RESUME_WINDOW, BOTH);
    set_stream(kept, 0, 0);
    paired = '{0, 0};
  endtask

  // whole buffer laps, and a few cycles either side
  task automatic sweep_laps(input logic [15:0] channels, input int laps_low, input int laps_high,
                            input int offset_low, input int offset_high);
    string name;
    name = channels == BOTH ? "both" : channels == CHAN_I ? "I" : "Q";
    for (int laps = laps_low; laps <= laps_high; laps++)
      for (int offset = offset_low; offset <= offset_high; offset++) begin
        off_and_on(channels, laps * DEPTH + offset,
                   $sformatf("%s off %0d laps %s%0d", name, laps, offset < 0 ? "-" : "+",
                             offset < 0 ? -offset : offset));
        wait_bb(draw(20, 120));
      end
  endtask

  // ------------------------------------------------------------------
  // Bank swap
  // ------------------------------------------------------------------

  // Either bank is allowed while the swap runs, the scoreboard holding
  // each output to one way, and both channels stream through it.
  task automatic swap(input string what, input logic [15:0] streaming);
    logic [15:0] data;
    longint start;
    int from;
    from = scoreboard.live_bank;
    scoreboard.swap_from = from;
    scoreboard.switched = 0;
    scoreboard.swap_low = bb_edge;
    scoreboard.swap_high = NEVER;
    scoreboard.swapping = 1;
    set_stream(streaming, bb_edge, NEVER);
    start = bb_edge;
    ring.write(BANK, 16'h0001);
    wait_bb(20);
    ring.read(BANK, data);
    if (data[0] != 1 - from || data[3])
      fail($sformatf("%s: BANK reads 0x%04x after a swap from %s", what, data, from ? "B" : "A"));
    if (streaming != 0)
      count_window(what, start, RESUME_WINDOW, streaming);
    scoreboard.live_bank = 1 - from;
    scoreboard.swapping = 0;
    set_stream(streaming, 0, 0);
  endtask

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  // Channels off for 1 to 3 laps of the buffer, -2 to +2 cycles, at 0 ppm
  task automatic event_laps(input logic [15:0] channels);
    start_tracking(0.0, 0, "start");
    sweep_laps(channels, 1, 3, -2, 2);
    check_steady("after the sweep");
  endtask

  // phase 0 of the standby bank rewritten with another set
  task automatic rewrite_phase0(input int bank, input int set);
    ring.write(COEF_ADDR, 16'(bank << 12));
    for (int k = 0; k < TAPS; k++) begin
      ring.write(COEF_DATA, coef_set[set][k]);
      bank_model[bank][0][k] = coef_set[set][k];
    end
    ring.write(BANK, bank ? 16'h0004 : 16'h0002);
  endtask

  // Swaps on the one phase of 0 ppm, between banks that differ there.
  // Host accesses to the standby bank before some of them change what
  // its macros last gave out.
  task automatic event_swap();
    longint off_edge;
    longint on_edge;
    int standby;
    string what;
    start_tracking(0.0, 1, "start");
    for (int n = 0; n < 10; n++) begin
      wait_bb(draw(20, 200));
      standby = 1 - scoreboard.live_bank;
      what = $sformatf("swap %0d", n);
      case (n)
        4: begin what = {what, " after a read of standby phase 9"}; host_read(standby, 9, 0, LAST_TAP); end
        5: begin what = {what, " after a read of standby phase 0"}; host_read(standby, 0, 0, LAST_TAP); end
        6: begin what = {what, " after phase 0 rewritten"}; rewrite_phase0(standby, SET_INTERP); end
        7: begin
          what = {what, $sformatf(" after a read of standby phase 0, taps %0d-%0d", TAPS / 2, LAST_TAP)};
          host_read(standby, 0, TAPS / 2, LAST_TAP);
        end
        8: begin what = {what, " after phase 0 rewritten"}; rewrite_phase0(standby, SET_SINC); end
        default: ;
      endcase
      swap(what, BOTH);
    end

    // a swap while channel I is off, I back on the same word a lap later
    off_edge = bb_edge + 100 + draw(0, 3);
    on_edge = off_edge + DEPTH;
    set_idle(CHAN_I, off_edge + OFF_GUARD, on_edge);
    write_at(CONTROL, RUN | CHAN_Q, off_edge);
    wait_bb(40);
    swap("swap with I off", CHAN_Q);
    write_at(CONTROL, RUN | BOTH, on_edge);
    count_window("I on after a swap", on_edge, RESUME_WINDOW, BOTH);
    check_steady("after the swaps");
  endtask

  // rst_bb_n asserted half a period after edge R, held for the minimum
  // and released a quarter period after an edge
  task automatic reset_bb_at_negedge(output longint reset_edge);
    real at;
    @(negedge clk_bb);
    #(draw(0, 9) * period_bb / 20.0);
    reset_edge = bb_edge;
    rst_bb_n = 1'b0;
    set_idle(BOTH, reset_edge + 1, NEVER);
    at = release_time($realtime + RESET_MIN_NS, next_rise_bb, period_bb);
    #(at - $realtime);
    rst_bb_n = 1'b1;
    scoreboard.live_bank = 0;
    scoreboard.swapping = 0;
  endtask

  // Back from rst_bb_n: the macros keep their words, so the valid bits
  // are set again, and the loop is configured anew.
  task automatic restart(input logic [15:0] channels, input string what);
    logic [15:0] status;
    wait_bb(10);
    read_status(status);
    if (status[S_TRACKING] || status[S_LIVE_BANK] || status[S_A_VALID] || status[S_B_VALID])
      fail($sformatf("%s: STATUS 0x%04x after the reset", what, status));
    ring.write(BANK, 16'h0006);
    configure_loop();
    go_tracking(channels, $sformatf("relock after %s", what));
  endtask

  // rst_bb_n alone, plain, with bank B live, and with channel Q off.
  // Then resets with I on, a restart with Q alone and I on again a whole
  // number of laps after the reset: the relock at 0 ppm puts the index
  // where it would have been, so I comes back to the word it last read.
  task automatic event_reset_bb();
    longint reset_edge;
    longint on_edge;
    string what;
    start_tracking(0.0, 1, "start");
    for (int n = 0; n < 3; n++) begin
      what = n == 0 ? "rst_bb_n" : n == 1 ? "rst_bb_n with B live" : "rst_bb_n with Q off";
      if (n == 1)
        swap("swap before the reset", BOTH);
      if (n == 2) begin
        ring.write(CONTROL, RUN | CHAN_I);
        set_idle(CHAN_Q, bb_edge + OFF_GUARD, NEVER);
      end
      check_steady($sformatf("before %s", what));
      wait_bb(draw(50, 300));
      reset_bb_at_negedge(reset_edge);
      restart(BOTH, what);
    end
    for (int offset = -3; offset <= 3; offset++) begin
      what = $sformatf("rst_bb_n, I on %0d cycles from whole laps", offset);
      check_steady($sformatf("before %s", what));
      wait_bb(draw(50, 300));
      reset_bb_at_negedge(reset_edge);
      restart(CHAN_Q, what);
      on_edge = reset_edge + DEPTH * ((bb_edge + 150 - reset_edge) / DEPTH + 1) + offset;
      set_idle(CHAN_I, reset_edge + 1, on_edge);
      write_at(CONTROL, RUN | BOTH, on_edge);
      count_window(what, on_edge, RESUME_WINDOW, BOTH);
    end
    check_steady("after the resets");
  endtask

  // rst_link_n alone: outputs mute, then acquisition on the same phase
  task automatic event_reset_link();
    longint start;
    logic [15:0] status;
    start_tracking(0.0, 0, "start");
    for (int n = 0; n < 3; n++) begin
      check_steady($sformatf("before link reset %0d", n));
      wait_bb(draw(50, 300));
      #(draw(0, 9) * period_link / 10.0);
      scoreboard.expect_acquire = 1;
      fork
        pulse_link(RESET_MIN_NS);
        begin
          @(negedge rst_link_n);
          set_idle(BOTH, bb_edge + 16, NEVER);
        end
      join
      start = bb_edge;
      set_idle(BOTH, idle[0].from, bb_edge + 100);
      count_window($sformatf("link reset %0d", n), start, ACQUIRE_WINDOW, BOTH);
      wait_locked(8000, $sformatf("relock after link reset %0d", n));
      read_status(status);
    end
    check_steady("after the link resets");
  endtask

  // scan_en high for a number of cycles with test_mode low. The memories
  // are disabled meanwhile, the buffers' writes included, so the
  // scoreboard rests until the reads have passed the samples that were
  // never written. In one load channel Q is off, and comes back a lap
  // after it went off, on the word that it last read.
  task automatic event_scan();
    int lengths [7] = '{1, 2, 3, 5, 16, 100, 700};
    longint start;
    longint off_edge;
    longint on_edge;
    bit q_off;
    string what;
    start_tracking(0.0, 0, "start");
    foreach (lengths[n]) begin
      q_off = n == 4;
      what = $sformatf("scan load of %0d cycles%s", lengths[n], q_off ? " with Q off" : "");
      wait_bb(draw(50, 200));
      if (q_off) begin
        off_edge = bb_edge + 100;
        on_edge = off_edge + DEPTH;
        set_idle(CHAN_Q, off_edge + OFF_GUARD, on_edge);
        write_at(CONTROL, RUN | CHAN_I, off_edge);
        wait_until(off_edge + 40);
      end
      @(negedge clk_bb);
      scoreboard.enabled = 0;
      scan_en = 1'b1;
      repeat (lengths[n]) begin
        scan_in = 8'(draw(0, 255));
        @(negedge clk_bb);
      end
      scan_en = 1'b0;
      scan_in = 8'h00;
      start = bb_edge;
      count_window(what, start, RESUME_WINDOW, q_off ? CHAN_I : BOTH);
      if (q_off) begin
        write_at(CONTROL, RUN | BOTH, on_edge);
        count_window("Q on a lap after it went off", on_edge, RESUME_WINDOW, BOTH);
      end
      wait_until(start + DEPTH);
      scoreboard.exact_track.delete();
      scoreboard.enabled = 1;
      wait_bb(100);
    end
    check_steady("after the scan loads");
  endtask

  // Host reads with run low, then run rising. The acquisition starts the
  // phase at 0, so the reads of phase 0 leave the word that the first
  // outputs need at the macro outputs.
  task automatic event_host_read();
    string what;
    start_tracking(0.0, 1, "start");
    for (int n = 0; n < 9; n++) begin
      ring.write(CONTROL, BOTH);
      set_idle(BOTH, bb_edge + OFF_GUARD, NEVER);
      wait_bb(40);
      case (n)
        0: begin what = "live A phase 0, all taps"; host_read(0, 0, 0, LAST_TAP); end
        1: begin
          what = $sformatf("live A phase 0, taps 0-%0d", TAPS / 2 - 1);
          host_read(0, 0, 0, TAPS / 2 - 1);
        end
        2: begin
          what = $sformatf("live A phase 0, taps %0d-%0d", TAPS / 2, LAST_TAP);
          host_read(0, 0, TAPS / 2, LAST_TAP);
        end
        3: begin what = "live A phase 1"; host_read(0, 1, 0, LAST_TAP); end
        4: begin what = "live A phase 255"; host_read(0, 255, 0, LAST_TAP); end
        5: begin what = "standby B phase 0"; host_read(1, 0, 0, LAST_TAP); end
        6: begin
          what = "swap to B, live B phase 0";
          swap("swap with run low", 16'h0000);
          host_read(1, 0, 0, LAST_TAP);
        end
        7: begin
          what = "swap to A, standby B phase 0";
          swap("swap with run low", 16'h0000);
          host_read(1, 0, 0, LAST_TAP);
        end
        default: what = "no read";
      endcase
      go_tracking(BOTH, $sformatf("run rising after %s", what));
      check_steady($sformatf("after %s", what));
    end
  endtask

  // 300 ppm, phase moving: channels off and on, and swaps
  task automatic event_drift();
    start_tracking(300.0, 1, "start");
    sweep_laps(CHAN_I, 1, 2, -2, 2);
    sweep_laps(BOTH, 1, 1, -1, 1);
    for (int n = 0; n < 4; n++) begin
      wait_bb(draw(20, 200));
      swap($sformatf("swap %0d", n), BOTH);
    end
    sweep_laps(CHAN_Q, 1, 1, 0, 0);
    check_steady("after the events");
  endtask

  task automatic run_event(input string name);
    case (name)
      "laps_i":     event_laps(CHAN_I);
      "laps_q":     event_laps(CHAN_Q);
      "laps_both":  event_laps(BOTH);
      "swap":       event_swap();
      "reset_bb":   event_reset_bb();
      "reset_link": event_reset_link();
      "scan":       event_scan();
      "host_read":  event_host_read();
      "drift":      event_drift();
      default:      fail($sformatf("unknown event %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin : watchdog
    real limit_ns;
    wait (clocks_started);
    limit_ns = 2500000.0 * period_bb;
    #(limit_ns);
    fail($sformatf("watchdog at %0.0f us in event %s", limit_ns / 1000.0, event_name));
    if (trace != 0) begin
      $fdisplay(trace, "ABORT watchdog");
      $fclose(trace);
    end
    $error("FAIL power events %s: watchdog", event_name);
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("event=%s", event_name))
      event_name = "none";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_bb));
    void'($value$plusargs("cases=%s", cases));
    seed_random(seed);
    draw_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) * 64'h94D0_49BB_1331_11EB);
    period_link = period_bb;

    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0)
        fail($sformatf("cannot write the trace %s", trace_path));
      else
        $fdisplay(trace, "EVENT %s seed %0d period %0.4f", event_name, seed, period_bb);
    end
    load_sets();
    $display("event %s seed %0d clk_bb %0.4f ns", event_name, seed, period_bb);

    run_event(event_name);

    ring.check_drained($sformatf("end of event %s", event_name));
    $display("checked %0d output cycles, %0d windows, fewest valid I %0d Q %0d, %0d ring responses",
             scoreboard.compared, windows, fewest[0] == NEVER ? -1 : fewest[0],
             fewest[1] == NEVER ? -1 : fewest[1], ring.responses);
    $display("simulated %0.1f us, %0d clk_bb cycles", $realtime / 1000.0, bb_edge);
    if (trace != 0) begin
      $fdisplay(trace, "END %0d %0d", bb_edge, ring_edge);
      $fclose(trace);
    end
    if (errors == 0 && windows > 0)
      $display("PASS power events %s", event_name);
    else
      $error("FAIL power events %s: %0d errors", event_name, errors);
    $finish;
  end

endmodule
