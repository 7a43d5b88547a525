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

  longint link_reset_edge = -1000;

  always @(negedge rst_link_n)
    link_reset_edge = bb_edge;

  // ------------------------------------------------------------------
  // Candidate positions
  // ------------------------------------------------------------------

  // closed loop: 256 * index + phase, absolute index
  longint track [$];
  longint last_step = 256;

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
  // Acquisition
  // ------------------------------------------------------------------

  // The NCO starts at the write position of a marker less 256 samples, at
  // phase 0, between 1 and 16 edges after the marker is sampled.
  function automatic bit near_acquisition(input longint position, input longint nco_edge);
    longint start;
    longint elapsed;
    int slot;
    for (int m = markers - 1; m >= 0 && m >= markers - 64; m--) begin
      slot = m % MARKERS;
      if (marker_epoch[slot] != epoch)
        continue;
      elapsed = nco_edge - marker_bb_edge[slot];
      if (elapsed < 1)
        continue;
      start = marker_sample[slot] - 256;
      if (position >= 256 * (start + elapsed - 16 - 1) && position <= 256 * (start + elapsed + 1))
        return 1;
    end
    return 0;
  endfunction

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

    if (!enabled)
      return;
    edge_now = bb_edge;
    nco_edge = edge_now - 12;
    slot = int'(edge_now % RECORD);
    vi = dac_i_valid;
    vq = dac_q_valid;
    di = int'($signed(dac_i_data));
    dq = int'($signed(dac_q_data));
    position_at[slot] = -1;
    output_i_at[slot] = di;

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
    if (!vi && !vq) begin
      track.delete();
      exact_track.delete();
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
      track.delete();
      exact_track.delete();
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

  function automatic void closed_cycle(input bit vi, input int di, input bit vq, input int dq,
                                      input longint nco_edge, ref longint found [$], ref int banks);
    bit good;
    longint predicted;
    int mask;
    longint previous;

    if (track.size() == 0) begin
      full_search(vi, di, vq, dq, found, banks);
      anchors++;
      if (found.size() != 0 && expect_acquire) begin
        expect_acquire = 0;
        acquisitions++;
        if (!near_acquisition(found[0], nco_edge))
          fail($sformatf("first output after acquisition at index %0d is not 256 samples behind a marker",
                         found[0] / 256));
      end
    end else begin
      // near the last step first, then anywhere the NCO can reach
      previous = track[0];
      predicted = previous + last_step;
      for (longint q = predicted - 4; q <= predicted + 4; q++) begin
        if (q < previous || q > previous + 512 || !usable(q / 256))
          continue;
        mask = match(q / 256, int'(q % 256), vi, di, vq, dq);
        if (mask != 0) begin
          found.push_back(q);
          banks |= mask;
        end
      end
      if (found.size() == 0) begin
        foreach (track[t]) begin
          for (longint q = track[t]; q <= track[t] + 512; q++) begin
            if (q % 256 == 0 || q == track[t])
              good = usable(q / 256);
            if (!good)
              continue;
            mask = match(q / 256, int'(q % 256), vi, di, vq, dq);
            if (mask != 0) begin
              found.push_back(q);
              banks |= mask;
            end
          end
        end
      end
      if (found.size() != 0) begin
        last_step = found[0] - previous;
        if (last_step < 192 || last_step > 320)
          last_step = 256;
      end
    end
    track.delete();
    foreach (found[f])
      if (track.size() < MAX_TRACK)
        track.push_back(found[f]);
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

endmodule
