// ====================================================================
// dac_checker.sv
// DAC output scoreboard against the polyphase filter
// ====================================================================

`timescale 1ns/1ps

module dac_checker (
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic        rst_link_n,
  input  logic [15:0] dac_i_data,
  input  logic        dac_i_valid,
  input  logic [15:0] dac_q_data,
  input  logic        dac_q_valid
);

  import asrc_tb_pkg::*;

  // outputs from the old epoch still allowed after a link reset falls
  localparam int LINK_GRACE = 8;
  localparam int RECORD     = 65536;
  localparam int MAX_TRACK  = 16;

  // ------------------------------------------------------------------
  // Settings from the test
  // ------------------------------------------------------------------

  bit          enabled        = 1'b0;
  bit          exact          = 1'b0;  // open loop, fixed frequency word
  logic [31:0] freq           = 32'h0;
  int          live_bank      = 0;
  bit          swapping       = 1'b0;
  int          swap_from      = 0;

  // During a swap, outputs before edge swap_low use the outgoing bank and
  // outputs from swap_high on the incoming one; -1 while not yet known
  longint      swap_low       = -1;
  longint      swap_high      = -1;
  bit          expect_acquire = 1'b0;

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  longint compared     = 0;
  longint both_valid   = 0;
  longint anchors      = 0;
  longint exact_anchors = 0;
  longint acquisitions = 0;
  bit     switched     = 1'b0;

  // last output of the outgoing bank alone, first of the incoming bank alone
  longint last_outgoing = -1;
  longint first_incoming = -1;

  // window for the throughput figure
  bit     counting       = 1'b0;
  longint counted_cycles = 0;
  longint counted_valid  = 0;
  longint counted_i      = 0;
  longint counted_q      = 0;

  // NCO position behind each output edge, -1 where none was found
  longint position_at [RECORD];
  int     output_i_at [RECORD];

  // valid bits of each output edge, and the model's index after each edge
  bit     valid_i_at [RECORD];
  bit     valid_q_at [RECORD];
  longint output_edge [RECORD];
  longint index_at [RECORD];
  longint index_edge [RECORD];

  longint link_reset_edge = -1000;

  always @(negedge rst_link_n)
    link_reset_edge = bb_edge;

  // ------------------------------------------------------------------
  // Candidate positions
  // ------------------------------------------------------------------

  // open loop: full NCO state
  nco_t   exact_track [$];

  int     failures_in_row = 0;

  function automatic bit bank_allowed(input int bank);
    if (!bank_known[bank])
      return 0;
    if (!swapping)
      return bank == live_bank;
    if (swap_high < 0 || bb_edge < swap_low)
      return bank == swap_from;
    if (bb_edge >= swap_high)
      return bank != swap_from;
    return 1;
  endfunction

  function automatic bit usable(input longint position);
    if (window_written(position, epoch, written))
      return 1;
    if (bb_edge - link_reset_edge <= LINK_GRACE && epoch > 0)
      return window_written(position, epoch - 1, previous_epoch_end);
    return 0;
  endfunction

  // banks under which both valid outputs match the position; the caller
  // has checked that its samples are usable
  function automatic int match(input longint position, input int phase, input bit vi,
                               input int di, input bit vq, input int dq);
    int mask;
    mask = 0;
    for (int bank = 0; bank < 2; bank++) begin
      if (!bank_allowed(bank))
        continue;
      if (vi && filter_at(1'b0, position, phase, bank) != di)
        continue;
      if (vq && filter_at(1'b1, position, phase, bank) != dq)
        continue;
      mask |= 1 << bank;
    end
    return mask;
  endfunction

  // every position in the buffer that matches
  function automatic void full_search(input bit vi, input int di, input bit vq, input int dq,
                                      ref longint found [$], ref int banks);
    longint low;
    longint high;
    int mask;
    low = written - DEPTH;
    high = written - TAPS;
    if (bb_edge - link_reset_edge <= LINK_GRACE && epoch > 0)
      low = previous_epoch_end - DEPTH;
    if (low < 0)
      low = 0;
    for (longint a = low; a <= high; a++) begin
      if (!usable(a))
        continue;
      for (int p = 0; p < PHASES; p++) begin
        mask = match(a, p, vi, di, vq, dq);
        if (mask != 0) begin
          found.push_back(a * 256 + p);
          banks |= mask;
        end
      end
    end
  endfunction

  // whether a failed output is one the link reset should have muted
  function automatic bit from_previous_epoch(input bit vi, input int di, input bit vq, input int dq);
    if (epoch == 0 || bb_edge - link_reset_edge > 64)
      return 0;
    for (longint a = previous_epoch_end - DEPTH; a <= previous_epoch_end - TAPS; a++)
      if (window_written(a, epoch - 1, previous_epoch_end))
        for (int p = 0; p < PHASES; p++)
          if (match(a, p, vi, di, vq, dq) != 0)
            return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Closed loop: the NCO and loop filter from the acquisition on
  // ------------------------------------------------------------------

  // Every NCO and loop state that fits the outputs is carried, one edge at
  // a time, through every cycle, muted and idle outputs included. A state
  // branches only where a used marker's toggle flips close to a clk_bb
  // edge, and the outputs narrow the set.
  localparam int     MAX_CANDIDATES = 64;
  localparam int     ANCHOR_MARKERS = 64;
  localparam longint ANCHOR_SPAN    = 20000;
  localparam longint FREQ_LIMIT     = 64'sd1 << 30;
  localparam longint CORR_RANGE     = 64'sd1 << 23;
  localparam longint CORR_HIGHEST   = 64'sd2147483647;

  typedef struct {
    longint      index;
    logic [31:0] phase;
    longint      step;
    longint      freq;
    longint      correction;
    longint      freq_low;
    longint      freq_high;
    longint      update_edge;
    int          error;
    int          next_marker;
    longint      take_edge;
  } loop_t;

  loop_t  candidates [$];
  longint model_edge = -1;

  // Restarts: acquisition, a link reset, rst_bb_n, a fill fault
  // outputs at which the phases one either side give other outputs
  bit     count_distinct = 1'b0;
  longint distinct_judged = 0;
  longint distinct_outputs = 0;

  // after a mismatch nothing is judged until the next restart
  bit     lost = 1'b0;
  longint unjudged = 0;

  bit     restart_pending = 1'b1;
  bit     muted_since_restart = 1'b1;
  real    restart_time = 0.0;
  real    mute_time = 0.0;
  bit     outputs_valid = 1'b0;
  string  restart_reason = "start";
  int     restart_count [string];
  int     branches = 0;
  int     most_candidates = 0;

  function automatic void restart(input string reason);
    lost = 0;
    restart_pending = 1;
    muted_since_restart = 0;
    restart_time = $realtime;
    restart_reason = reason;
  endfunction

  always @(negedge rst_link_n)
    restart("rst_link_n");

  always @(negedge rst_bb_n)
    restart("rst_bb_n");

  always @(posedge expect_acquire)
    restart("acquisition");

  // e from the state before the edge that takes the held position
  function automatic int marker_error(input loop_t state, input int marker);
    longint distance;
    distance = (used_sample[marker % MARKERS] - state.index) % DEPTH;
    if (distance < 0)
      distance += DEPTH;
    return int'((distance - 256) * 256) - int'(state.phase[31:24]);
  endfunction

  // the gains as the register file held them after gains_edge, the edge
  // before the first product stage
  function automatic void loop_update(inout loop_t state, input longint gains_edge);
    longint kp;
    longint ki;
    longint sum;
    longint product;
    kp = longint'(register_at(8'h03, gains_edge));
    ki = longint'(register_at(8'h04, gains_edge));
    sum = state.freq + longint'(state.error) * ki;
    if (sum < state.freq_low)
      sum = state.freq_low;
    else if (sum > state.freq_high)
      sum = state.freq_high;
    state.freq = sum;
    product = longint'(state.error) * kp;
    if (product >= CORR_RANGE)
      state.correction = CORR_HIGHEST;
    else if (product <= -CORR_RANGE)
      state.correction = -CORR_HIGHEST;
    else
      state.correction = product * 256;
  endfunction

  // edge that takes the next used marker, two where its flip is close
  function automatic void plan_take(inout loop_t state, inout loop_t extra [$]);
    int     slot;
    int     side;
    longint first;
    loop_t  other;
    while (state.take_edge < 0 && state.next_marker < used_markers) begin
      slot = state.next_marker % MARKERS;
      if (used_epoch[slot] != epoch) begin
        state.next_marker++;
        continue;
      end
      if (used_flip[slot] < 0.0)
        return;
      first = edge_after_side(used_flip[slot], side) + 2;
      state.take_edge = first;
      if (side != 0) begin
        other = state;
        other.take_edge = first + side;
        extra.push_back(other);
        branches++;
      end
    end
  endfunction

  // first clk_bb edge after a time, and the side of a close edge
  function automatic longint edge_after_side(input real at_time, output int side);
    longint first;
    bit close;
    first = edge_after(at_time, close);
    side = 0;
    if (close)
      side = at_time + launch_ns - bb_time[int'((first - 1) % EDGE_TIMES)] < FLIP_CLOSE_NS ? -1 : 1;
    return first;
  endfunction

  // state after edge_count from the state before it
  function automatic void advance(inout loop_t state, input longint edge_count);
    longint total;
    longint next_step;
    if (state.take_edge == edge_count) begin
      state.error = marker_error(state, state.next_marker);
      if (noting)
        note_error(state.next_marker, state.error, edge_count);
      state.update_edge = edge_count + 4;
      state.next_marker++;
      state.take_edge = -1;
    end
    total = longint'(state.phase) + state.step;
    state.phase = total[31:0];
    state.index = state.index + 1 + (total >>> 32);
    next_step = state.freq + state.correction;
    if (state.update_edge == edge_count) begin
      loop_update(state, edge_count - 3);
      state.update_edge = -1;
    end else
      state.correction = 0;
    state.step = next_step;
  endfunction

  function automatic bit same_state(input loop_t a, input loop_t b);
    return a.index == b.index && a.phase == b.phase && a.step == b.step && a.freq == b.freq &&
           a.correction == b.correction && a.update_edge == b.update_edge &&
           a.error == b.error && a.next_marker == b.next_marker && a.take_edge == b.take_edge &&
           a.freq_low == b.freq_low && a.freq_high == b.freq_high;
  endfunction

  function automatic void step_set(ref loop_t set [$], input longint from_edge,
                                   input longint to_edge);
    loop_t extra [$];
    loop_t merged [$];
    bit    found;
    for (longint edge_count = from_edge + 1; edge_count <= to_edge; edge_count++) begin
      extra.delete();
      foreach (set[n])
        plan_take(set[n], extra);
      foreach (extra[n])
        set.push_back(extra[n]);
      foreach (set[n])
        advance(set[n], edge_count);
      if (extra.size() != 0) begin
        merged.delete();
        foreach (set[n]) begin
          found = 0;
          foreach (merged[m])
            if (same_state(set[n], merged[m]))
              found = 1;
          if (!found)
            merged.push_back(set[n]);
        end
        set = merged;
      end
    end
  endfunction

  // Every used marker since the restart and since the outputs were last
  // muted may be the one that acquires, standing for I = W_m - 256 and
  // P = 0 before the edge that takes it. The first valid output follows
  // the acquisition within ANCHOR_SPAN edges.
  function automatic void anchor(input longint target);
    loop_t  state;
    loop_t  set [$];
    int     first;
    int     side;
    int     slot;
    longint take;
    longint freq_init;
    candidates.delete();
    first = used_markers;
    while (first > 0 && first > used_markers - MARKERS + 1) begin
      slot = (first - 1) % MARKERS;
      if (used_epoch[slot] != epoch ||
          (used_flip[slot] >= 0.0 && (used_flip[slot] < restart_time || used_flip[slot] < mute_time)))
        break;
      first--;
    end
    for (int marker = first; marker < used_markers && marker < first + ANCHOR_MARKERS; marker++) begin
      slot = marker % MARKERS;
      if (used_flip[slot] < 0.0)
        break;
      take = edge_after_side(used_flip[slot], side) + 2;
      for (int alternative = 0; alternative <= (side != 0 ? 1 : 0); alternative++) begin
        if (alternative == 1)
          take += side;
        if (take > target || take < target - ANCHOR_SPAN)
          continue;
        freq_init = longint'($signed({register_at(8'h05, take), register_at(8'h06, take)}));
        state.index = used_sample[slot] - 256;
        state.phase = 32'h0;
        state.step = freq_init;
        state.freq = freq_init;
        state.correction = 0;
        state.freq_low = longint'($signed({register_at(8'h07, take), register_at(8'h08, take)}));
        state.freq_high = longint'($signed({register_at(8'h09, take), register_at(8'h0A, take)}));
        if (state.freq_low < -FREQ_LIMIT)
          state.freq_low = -FREQ_LIMIT;
        if (state.freq_high > FREQ_LIMIT)
          state.freq_high = FREQ_LIMIT;
        if (state.freq_high < state.freq_low)
          state.freq_high = state.freq_low;
        state.update_edge = -1;
        state.error = 0;
        state.next_marker = marker + 1;
        state.take_edge = -1;
        set.delete();
        set.push_back(state);
        step_set(set, take - 1, target);
        foreach (set[n])
          candidates.push_back(set[n]);
      end
    end
    model_edge = target;
    record_index(target);
  endfunction

  // ------------------------------------------------------------------
  // Lock monitor from the carried errors
  // ------------------------------------------------------------------

  // The carried states note the phase error of each used marker as they
  // take it. Where they differ, a marker may be within the threshold
  // without surely being so, and its take edge is a range.
  localparam int LOCK_MARKERS = 8;

  bit     noting = 1'b0;
  int     noted_marker [MARKERS];
  bit     noted_within_any [MARKERS];
  bit     noted_within_all [MARKERS];
  longint noted_take_first [MARKERS];
  longint noted_take_last [MARKERS];

  initial
    foreach (noted_marker[n])
      noted_marker[n] = -1;

  function automatic void note_error(input int marker, input int error, input longint edge_count);
    int slot;
    bit in_window;
    slot = marker % MARKERS;
    in_window = (error < 0 ? -error : error) <= int'(register_at(8'h0B, edge_count));
    if (noted_marker[slot] != marker) begin
      noted_marker[slot] = marker;
      noted_within_any[slot] = in_window;
      noted_within_all[slot] = in_window;
      noted_take_first[slot] = edge_count;
      noted_take_last[slot] = edge_count;
      return;
    end
    noted_within_any[slot] |= in_window;
    noted_within_all[slot] &= in_window;
    if (edge_count < noted_take_first[slot])
      noted_take_first[slot] = edge_count;
    if (edge_count > noted_take_last[slot])
      noted_take_last[slot] = edge_count;
  endfunction

  // Whether the monitor's bit may and must be set for a STATUS read taken
  // at an edge, counting used markers from first, the first after the
  // monitor was cleared. A read at edge A sees a marker taken at edge h
  // from A = h + 3 (test=lock_lost); the bounds keep one edge of margin
  // for may and two for must. A marker that no state took may be
  // anything, taken within an edge of where its flip puts it.
  function automatic void lock_rule(input int first, input longint read_edge, output bit may,
                                    output bit must);
    int     may_row;
    int     must_row;
    int     slot;
    bit     known;
    bit     close;
    longint take_first;
    longint take_last;
    may_row = 0;
    must_row = 0;
    for (int marker = first; marker < used_markers; marker++) begin
      slot = marker % MARKERS;
      known = noted_marker[slot] == marker;
      if (known) begin
        take_first = noted_take_first[slot];
        take_last = noted_take_last[slot];
      end else if (used_flip[slot] < 0.0)
        continue;
      else begin
        take_first = edge_after(used_flip[slot], close) + 1;
        take_last = take_first + 2;
      end
      if (take_first <= read_edge - 2)
        may_row = !known || noted_within_any[slot] ? may_row + 1 : 0;
      if (take_last <= read_edge - 5)
        must_row = known && noted_within_all[slot] ? must_row + 1 : 0;
    end
    may = may_row >= LOCK_MARKERS;
    must = must_row >= LOCK_MARKERS;
  endfunction

  // ------------------------------------------------------------------
  // Acquisition
  // ------------------------------------------------------------------

  // open loop: NCO states from an acquisition that give this output
  function automatic void exact_anchor(input longint found [$], input longint nco_edge);
    nco_t state;
    longint elapsed;
    int slot;
    for (int m = markers - 1; m >= 0 && m >= markers - 64; m--) begin
      slot = m % MARKERS;
      if (marker_epoch[slot] != epoch)
        continue;
      elapsed = nco_edge - marker_bb_edge[slot];
      if (elapsed < 2 || elapsed > 600)
        continue;
      state.index = marker_sample[slot] - 256;
      state.phase = 0;
      for (longint k = 0; k <= elapsed - 1; k++) begin
        if (k >= elapsed - 16) begin
          foreach (found[f])
            if (found[f] == 256 * state.index + state.phase[31:24] && exact_track.size() < MAX_TRACK)
              exact_track.push_back(state);
        end
        state = nco_advance(state, freq);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Each clk_bb cycle
  // ------------------------------------------------------------------

  always @(negedge clk_bb)
    check_cycle();

  function automatic void check_cycle();
    bit vi;
    bit vq;
    int di;
    int dq;
    longint edge_now;
    longint nco_edge;
    longint found [$];
    int banks;
    int slot;

    edge_now = bb_edge;
    nco_edge = edge_now - 12;

    // the NCO runs on through muted cycles and through cycles that the
    // bench does not judge
    if (!exact && candidates.size() != 0)
      step_to(nco_edge);
    if (!enabled)
      return;
    slot = int'(edge_now % RECORD);
    vi = dac_i_valid;
    vq = dac_q_valid;
    di = int'($signed(dac_i_data));
    dq = int'($signed(dac_q_data));
    position_at[slot] = -1;
    output_i_at[slot] = di;
    valid_i_at[slot] = vi;
    valid_q_at[slot] = vq;
    output_edge[slot] = edge_now;

    if (counting) begin
      counted_cycles++;
      if (vi && vq)
        counted_valid++;
      if (vi)
        counted_i++;
      if (vq)
        counted_q++;
    end

    // idle outputs
    if (!vi && di != 0)
      fail($sformatf("dac_i_data 0x%04x while dac_i_valid is 0", dac_i_data));
    if (!vq && dq != 0)
      fail($sformatf("dac_q_data 0x%04x while dac_q_valid is 0", dac_q_data));
    if (!rst_bb_n && (vi || vq))
      fail("DAC valid during rst_bb_n");

    if (outputs_valid && !vi && !vq)
      mute_time = $realtime;
    outputs_valid = vi || vq;
    if (!exact && restart_pending && !vi && !vq) begin
      muted_since_restart = 1;
      candidates.delete();
    end
    if (!vi && !vq) begin
      exact_track.delete();
      return;
    end
    if (!exact && lost) begin
      unjudged++;
      return;
    end
    if (vi && vq)
      both_valid++;
    compared++;

    banks = 0;
    if (exact)
      exact_cycle(vi, di, vq, dq, nco_edge, found, banks);
    else
      closed_cycle(vi, di, vq, dq, nco_edge, found, banks);

    if (found.size() == 0) begin
      failures_in_row++;
      if (failures_in_row <= 3) begin
        if (from_previous_epoch(vi, di, vq, dq))
          fail($sformatf("edge %0d: DAC output from samples written before rst_link_n, %0d edges after it fell (at most %0d allowed)",
                         edge_now, edge_now - link_reset_edge, LINK_GRACE));
        else
          fail($sformatf("edge %0d: DAC I %0s %0d, Q %0s %0d match no %0s position", edge_now,
                         vi ? "" : "(invalid)", di, vq ? "" : "(invalid)", dq,
                         exact ? "predicted" : "reachable"));
      end
      exact_track.delete();
      if (!exact) begin
        candidates.delete();
        lost = 1;
      end
      return;
    end
    failures_in_row = 0;
    position_at[slot] = found[0];

    // bank swap goes one way only
    if (swapping) begin
      if (banks == (1 << (1 - swap_from))) begin
        if (!switched)
          first_incoming = edge_now;
        switched = 1;
      end else if (banks == (1 << swap_from)) begin
        last_outgoing = edge_now;
        if (switched)
          fail($sformatf("edge %0d: output uses the outgoing bank after the incoming one", edge_now));
      end
    end
  endfunction

  function automatic void step_to(input longint target);
    while (model_edge < target) begin
      noting = 1;
      step_set(candidates, model_edge, model_edge + 1);
      noting = 0;
      model_edge++;
      record_index(model_edge);
    end
    if (candidates.size() > most_candidates)
      most_candidates = candidates.size();
    if (candidates.size() > MAX_CANDIDATES) begin
      fail($sformatf("[continuity] edge %0d: %0d NCO states carried, more than %0d", bb_edge,
                     candidates.size(), MAX_CANDIDATES));
      candidates.delete();
      restart("too many states");
    end
  endfunction

  function automatic void closed_cycle(input bit vi, input int di, input bit vq, input int dq,
                                      input longint nco_edge, ref longint found [$], ref int banks);
    loop_t kept [$];
    int    mask;
    int    carried;
    if (restart_pending && (muted_since_restart || candidates.size() == 0)) begin
      anchor(nco_edge);
      anchors++;
      if (restart_count.exists(restart_reason))
        restart_count[restart_reason]++;
      else
        restart_count[restart_reason] = 1;
      restart_pending = 0;
      if (expect_acquire) begin
        expect_acquire = 0;
        acquisitions++;
      end
    end
    carried = candidates.size();
    foreach (candidates[n]) begin
      if (!usable(candidates[n].index))
        continue;
      mask = match(candidates[n].index, int'(candidates[n].phase[31:24]), vi, di, vq, dq);
      if (mask != 0) begin
        kept.push_back(candidates[n]);
        found.push_back(256 * candidates[n].index + candidates[n].phase[31:24]);
        banks |= mask;
      end
    end
    if (found.size() == 0 && carried != 0 && failures_in_row < 3)
      report_miss(vi, di, vq, dq);
    if (count_distinct && vi && kept.size() != 0 && !swapping)
      judge_distinct(kept[0], di);
    candidates = kept;
  endfunction

  // index of every carried state after an edge, -1 where they differ
  function automatic void record_index(input longint edge_count);
    longint index;
    index = candidates.size() != 0 ? candidates[0].index : -1;
    foreach (candidates[n])
      if (candidates[n].index != index)
        index = -1;
    index_at[int'(edge_count % RECORD)] = index;
    index_edge[int'(edge_count % RECORD)] = edge_count;
  endfunction

  // index after an edge as the model has it, -1 if unknown
  function automatic longint index_after(input longint edge_count);
    if (edge_count < 0 || index_edge[int'(edge_count % RECORD)] != edge_count)
      return -1;
    return index_at[int'(edge_count % RECORD)];
  endfunction

  function automatic void judge_distinct(input loop_t state, input int di);
    int phase;
    phase = int'(state.phase[31:24]);
    distinct_judged++;
    if (filter_at(1'b0, state.index, (phase + 1) % PHASES, live_bank) != di &&
        filter_at(1'b0, state.index, (phase + PHASES - 1) % PHASES, live_bank) != di)
      distinct_outputs++;
  endfunction

  // where the output fits near the first state, for the log
  function automatic void report_miss(input bit vi, input int di, input bit vq, input int dq);
    longint position;
    string  fits;
    position = 256 * candidates[0].index + candidates[0].phase[31:24];
    fits = "";
    for (longint q = position - 512; q <= position + 512; q++)
      if (usable(q / 256) && match(q / 256, int'(q % 256), vi, di, vq, dq) != 0 && fits.len() < 80)
        fits = {fits, $sformatf(" %0d:%0d", q / 256, q % 256)};
    fail($sformatf("[continuity] edge %0d: outputs fit none of %0d NCO states carried since the %0s restart; the first is at index %0d phase %0d, and the outputs fit%0s",
                   bb_edge, candidates.size(), restart_reason, candidates[0].index,
                   candidates[0].phase[31:24], fits.len() != 0 ? fits : " nothing within two samples"));
  endfunction

  function automatic void exact_cycle(input bit vi, input int di, input bit vq, input int dq,
                                     input longint nco_edge, ref longint found [$], ref int banks);
    nco_t next [$];
    nco_t state;
    int mask;
    longint anchor [$];

    if (exact_track.size() == 0) begin
      full_search(vi, di, vq, dq, anchor, banks);
      anchors++;
      exact_anchors++;
      if (anchor.size() == 0)
        return;
      exact_anchor(anchor, nco_edge);
      acquisitions++;
      if (exact_track.size() == 0) begin
        fail($sformatf("first output after acquisition at index %0d phase %0d is not reached from any marker at the frequency word 0x%08x",
                       anchor[0] / 256, anchor[0] % 256, freq));
        return;
      end
      foreach (exact_track[t])
        found.push_back(256 * exact_track[t].index + exact_track[t].phase[31:24]);
      return;
    end

    banks = 0;
    foreach (exact_track[t]) begin
      state = nco_advance(exact_track[t], freq);
      mask = usable(state.index) ? match(state.index, int'(state.phase[31:24]), vi, di, vq, dq) : 0;
      if (mask != 0) begin
        next.push_back(state);
        found.push_back(256 * state.index + state.phase[31:24]);
        banks |= mask;
      end
    end
    exact_track = next;
  endfunction

  function automatic void report();
    string reasons;
    reasons = "";
    foreach (restart_count[reason])
      reasons = {reasons, $sformatf(", %0d after %0s", restart_count[reason], reason)};
    $display("closed loop: %0d restarts%0s; %0d branches at close flips, at most %0d NCO states at once",
             anchors - exact_anchors, reasons, branches, most_candidates);
    if (unjudged != 0)
      $display("closed loop: %0d outputs not judged after a mismatch", unjudged);
  endfunction

endmodule
