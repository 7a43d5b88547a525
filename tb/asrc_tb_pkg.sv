// ====================================================================
// asrc_tb_pkg.sv
// Common testbench state, filter and NCO arithmetic
// ====================================================================

`timescale 1ns/1ps

`include "dimity_asrc_part.svh"

package asrc_tb_pkg;

  // The part, and with it the tap count, comes from DIMITY_ASRC_T6
  localparam int TAPS    = `DIMITY_ASRC_TAPS;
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
  // Used markers and the edges that may take them
  // ------------------------------------------------------------------

  // A used marker flips the toggle one clk_link edge after the marker is
  // sampled. The two-stage synchronizer and the edge detector take the held
  // position at the third clk_bb edge after the flip. Only a flip in the
  // same time step as a clk_bb edge leaves the order to the simulator, so
  // either neighbour may then take it.
  localparam int  EDGE_TIMES    = 65536;
  localparam real FLIP_CLOSE_NS = 0.001;

  real    bb_time [EDGE_TIMES];
  longint used_sample [MARKERS];
  real    used_flip [MARKERS];
  int     used_epoch [MARKERS];
  int     used_markers = 0;

  function automatic void record_bb_edge();
    bb_time[int'(bb_edge % EDGE_TIMES)] = $realtime;
  endfunction

  function automatic void record_used(input longint sample);
    int slot;
    slot = used_markers % MARKERS;
    used_sample[slot] = sample;
    used_flip[slot] = -1.0;
    used_epoch[slot] = epoch;
    used_markers++;
  endfunction

  // A bench whose flop models have a clock-to-output delay sets it here,
  // so that a launch is seen that much after its clock edge
  real launch_ns = 0.0;

  // first clk_bb edge after a launch at a time, and whether an edge lies
  // close to it
  function automatic longint edge_after(input real launch_time, output bit close);
    longint edge_count;
    real    at_time;
    at_time = launch_time + launch_ns;
    edge_count = bb_edge;
    while (edge_count > 0 && edge_count > bb_edge - EDGE_TIMES + 1 &&
           bb_time[int'((edge_count - 1) % EDGE_TIMES)] > at_time)
      edge_count--;
    if (bb_time[int'(edge_count % EDGE_TIMES)] <= at_time)
      edge_count++;
    close = 0;
    if (edge_count - 1 >= 0 && at_time - bb_time[int'((edge_count - 1) % EDGE_TIMES)] < FLIP_CLOSE_NS)
      close = 1;
    if (edge_count <= bb_edge && bb_time[int'(edge_count % EDGE_TIMES)] - at_time < FLIP_CLOSE_NS)
      close = 1;
    return edge_count;
  endfunction

  // ------------------------------------------------------------------
  // Register values as the host wrote them
  // ------------------------------------------------------------------

  // Writes taken by the block, noted at clk_ring edge k + 2, where k
  // samples the request's last byte, and taken at the fifth clk_bb edge
  // after it. A write that is not answered OK is taken back.
  typedef struct {
    logic [7:0]  address;
    logic [15:0] data;
    real         handover;
    int          number;
    longint      taken;
    bit          close;
  } write_t;

  write_t register_writes [$];
  int     writes_noted = 0;

  function automatic int note_write(input logic [7:0] address, input logic [15:0] data);
    write_t entry;
    entry.address = address;
    entry.data = data;
    entry.handover = $realtime;
    entry.number = writes_noted;
    entry.taken = -1;
    entry.close = 0;
    writes_noted++;
    if (address == 8'h10 || address == 8'h11 || address == 8'h18)
      return entry.number;
    register_writes.push_back(entry);
    if (register_writes.size() > 512)
      void'(register_writes.pop_front());
    return entry.number;
  endfunction

  function automatic void take_back(input int number);
    for (int n = register_writes.size() - 1; n >= 0; n--)
      if (register_writes[n].number == number) begin
        register_writes.delete(n);
        return;
      end
  endfunction

  // kept once the edges on both sides of the handover have passed
  function automatic longint taken_edge(input int n, output bit close);
    longint first;
    if (register_writes[n].taken >= 0) begin
      close = register_writes[n].close;
      return register_writes[n].taken;
    end
    first = edge_after(register_writes[n].handover, close);
    if (first < bb_edge) begin
      register_writes[n].taken = first + 4;
      register_writes[n].close = close;
    end
    return first + 4;
  endfunction

  function automatic logic [15:0] register_at(input logic [7:0] address, input longint edge_count);
    bit close;
    for (int n = register_writes.size() - 1; n >= 0; n--)
      if (register_writes[n].address == address && taken_edge(n, close) <= edge_count)
        return register_writes[n].data;
    case (address)
      8'h07:   return 16'hFFE0;
      8'h09:   return 16'h0020;
      8'h0B:   return 16'h0100;
      default: return 16'h0000;
    endcase
  endfunction

  // the edge that took the last write to an address, and whether the next
  // edge may have taken it instead
  function automatic longint last_write_edge(input logic [7:0] address, output bit close);
    close = 0;
    for (int n = register_writes.size() - 1; n >= 0; n--)
      if (register_writes[n].address == address)
        return taken_edge(n, close);
    return -1;
  endfunction

  // rst_bb_n returns every register to its reset value
  function automatic void note_reset();
    register_writes.delete();
  endfunction

  // ------------------------------------------------------------------
  // Part
  // ------------------------------------------------------------------

  // ID register of each part, so that a loader can tell them apart
  localparam logic [15:0] PART_ID  = TAPS == 8 ? 16'hA5C0 : 16'hA5C6;
  localparam logic [15:0] OTHER_ID = TAPS == 8 ? 16'hA5C6 : 16'hA5C0;

  // last tap of a phase, and the highest that the 3-bit tap field of
  // COEF_ADDR can name; a part with fewer than eight taps refuses those
  // between
  localparam int LAST_TAP  = TAPS - 1;
  localparam int FIELD_TAP = 7;

  // case files of the eight-tap block in tests/cases, of another part in
  // a folder of its own beside them
  function automatic string case_folder();
    return TAPS == 8 ? "tests/cases" : $sformatf("tests/cases/t%0d", TAPS);
  endfunction

  // ------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------

  // sets read from the generated files
  localparam int SET_SINC    = 0;
  localparam int SET_LOWPASS = 1;
  localparam int SET_INTERP  = 2;
  localparam int SET_DISTINCT_A = 3;
  localparam int SET_DISTINCT_B = 4;
  logic [15:0] coef_set [5][PHASES * TAPS];

  // Sets of the bench's own, by formula: tap k of phase p is a centre
  // weight plus 16 * (p - 128) times a sign per tap, so that two phases
  // one apart differ by 16 in every tap and give outputs that differ by
  // about 26 LSB at eight taps (23 at six) for full-scale random
  // samples. The weights add up to 32768 at most, so nothing saturates.
  function automatic void make_distinct_sets();
    int centre [2][TAPS];
    int sign [2][TAPS];

    // centre weights on the two middle taps, signs alternating in set A
    // and in pairs in set B
    for (int k = 0; k < TAPS; k++) begin
      centre[0][k] = k == TAPS / 2 - 1 ? 10240 : k == TAPS / 2 ? 6144 : 0;
      centre[1][k] = k == TAPS / 2 - 1 ? 6144 : k == TAPS / 2 ? 10240 : 0;
      sign[0][k] = k % 2 == 0 ? 1 : -1;
      sign[1][k] = k % 4 == 1 || k % 4 == 2 ? 1 : -1;
    end

    for (int set = 0; set < 2; set++)
      for (int p = 0; p < PHASES; p++)
        for (int k = 0; k < TAPS; k++)
          coef_set[SET_DISTINCT_A + set][p * TAPS + k] = 16'(centre[set][k] + 16 * sign[set][k] * (p - 128));
  endfunction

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

  // position usable if its TAPS samples were written in the given epoch and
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
