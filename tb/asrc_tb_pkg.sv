// ====================================================================
// asrc_tb_pkg.sv
// Common testbench state, filter and NCO arithmetic
// ====================================================================

`timescale 1ns/1ps

package asrc_tb_pkg;

  localparam int TAPS    = 8;
  localparam int PHASES  = 256;
  localparam int DEPTH   = 512;
  localparam int HISTORY = 4096;
  localparam int MARKERS = 8192;

  // ------------------------------------------------------------------
  // Errors
  // ------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    else if (errors == 31)
      $display("ERROR further errors not shown");
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Own generator, so that the stimulus does not depend on the simulator's
  // seeding of $urandom.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Ring frames, timed by the clk_ring cycle of their first byte
  // ------------------------------------------------------------------

  typedef struct {
    logic [7:0] bytes [5];
    int         length;
    longint     first;
  } frame_t;

  // ------------------------------------------------------------------
  // Clock edge counts
  // ------------------------------------------------------------------

  longint bb_edge = 0;

  // ------------------------------------------------------------------
  // Written samples, by absolute index over all link resets
  // ------------------------------------------------------------------

  longint written = 0;
  longint epoch_start = 0;
  longint previous_epoch_end = 0;
  int     epoch = 0;
  logic signed [15:0] history_i [HISTORY];
  logic signed [15:0] history_q [HISTORY];
  int                 history_epoch [HISTORY];

  function automatic void record_sample(input logic [15:0] lane0, input logic [15:0] lane1);
    int slot;
    slot = int'(written % HISTORY);
    history_i[slot] = lane0;
    history_q[slot] = lane1;
    history_epoch[slot] = epoch;
    written++;
  endfunction

  function automatic void start_epoch();
    previous_epoch_end = written;
    epoch++;
    epoch_start = written;
  endfunction

  // Buffer index of an absolute sample, as the write counter numbers it
  function automatic int buffer_index(input longint absolute);
    return int'((absolute - epoch_start) % DEPTH);
  endfunction

  // ------------------------------------------------------------------
  // Markers written with a sample
  // ------------------------------------------------------------------

  longint marker_sample [MARKERS];
  longint marker_bb_edge [MARKERS];
  int     marker_epoch [MARKERS];
  int     markers = 0;

  function automatic void record_marker();
    int slot;
    slot = markers % MARKERS;
    marker_sample[slot] = written - 1;
    marker_bb_edge[slot] = bb_edge;
    marker_epoch[slot] = epoch;
    markers++;
  endfunction

  // ------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------

  // sets read from the generated files
  localparam int SET_SINC    = 0;
  localparam int SET_LOWPASS = 1;
  localparam int SET_INTERP  = 2;
  logic [15:0] coef_set [3][PHASES * TAPS];

  // what the bench believes banks A (0) and B (1) hold
  logic signed [15:0] bank_model [2][PHASES][TAPS];
  bit                 bank_known [2];

  function automatic void model_bank(input int bank, input int set);
    for (int p = 0; p < PHASES; p++)
      for (int k = 0; k < TAPS; k++)
        bank_model[bank][p][k] = coef_set[set][p * TAPS + k];
    bank_known[bank] = 1;
  endfunction

  // ------------------------------------------------------------------
  // Filter
  // ------------------------------------------------------------------

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int round_and_saturate(input longint acc);
    return saturate16((acc + 64'sd16384) >>> 15);
  endfunction

  // output for absolute sample position and phase, from the history
  function automatic int filter_at(input bit lane_q, input longint position, input int phase,
                                   input int bank);
    longint acc;
    longint sample;
    int slot;
    acc = 0;
    for (int k = 0; k < TAPS; k++) begin
      slot = int'((position + k) % HISTORY);
      sample = lane_q ? longint'(history_q[slot]) : longint'(history_i[slot]);
      acc += sample * longint'(bank_model[bank][phase][k]);
    end
    return round_and_saturate(acc);
  endfunction

  // position usable if its six samples were written in the given epoch and
  // none has been overwritten since
  function automatic bit window_written(input longint position, input int in_epoch,
                                        input longint end_count);
    if (position < 0 || position + TAPS > end_count || position < end_count - DEPTH)
      return 0;
    for (int k = 0; k < TAPS; k++)
      if (history_epoch[int'((position + k) % HISTORY)] != in_epoch)
        return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // NCO
  // ------------------------------------------------------------------

  typedef struct {
    longint      index;
    logic [31:0] phase;
  } nco_t;

  function automatic nco_t nco_advance(input nco_t state, input logic signed [31:0] step);
    longint total;
    nco_t next;
    total = longint'(state.phase) + longint'(step);
    next.phase = total[31:0];
    next.index = state.index + 1 + (total >>> 32);
    return next;
  endfunction

endpackage
