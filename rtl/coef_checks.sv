// ====================================================================
// coef_checks.sv
// Tags and assertions of the coefficient reads
// ====================================================================

module coef_checks (
  input  logic       clk_bb,
  input  logic       clk_coef_a,
  input  logic       clk_coef_b,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  input  logic [7:0] phase,
  input  logic       phase_moves,
  input  logic       phase_live,
  input  logic       swap_busy,
  input  logic [1:0] read_en,
  input  logic [1:0] read_en_next,
  input  logic [1:0] host_bank_open,
  input  logic [1:0] word_clear,
  input  logic [1:0] fetch,
  input  logic [1:0] gate_en,
  input  logic       bank_select,

  input  logic       a_men_lower,
  input  logic       a_men_upper,
  input  logic       a_wen,
  input  logic [7:0] a_addr,
  input  logic       b_men_lower,
  input  logic       b_men_upper,
  input  logic       b_wen,
  input  logic [7:0] b_addr
);

  // Armed by the first reset, since nothing holds before it
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  // Tags of the words at each macro output and capture register: valid
  // and the phase read. A write leaves the output stale, so its tag is
  // cleared.
  logic [8:0] a_lower_out_tag;
  logic [8:0] a_upper_out_tag;
  logic [8:0] a_lower_tag;
  logic [8:0] a_upper_tag;
  logic [8:0] b_lower_out_tag;
  logic [8:0] b_upper_out_tag;
  logic [8:0] b_lower_tag;
  logic [8:0] b_upper_tag;

  always_ff @(posedge clk_coef_a) begin
    if (a_men_lower & ~scan_en) begin
      a_lower_out_tag <= {~a_wen, a_addr};
    end
    if (a_men_upper & ~scan_en) begin
      a_upper_out_tag <= {~a_wen, a_addr};
    end
    a_lower_tag <= a_lower_out_tag;
    a_upper_tag <= a_upper_out_tag;
  end

  always_ff @(posedge clk_coef_b) begin
    if (b_men_lower & ~scan_en) begin
      b_lower_out_tag <= {~b_wen, b_addr};
    end
    if (b_men_upper & ~scan_en) begin
      b_upper_out_tag <= {~b_wen, b_addr};
    end
    b_lower_tag <= b_lower_out_tag;
    b_upper_tag <= b_upper_out_tag;
  end

  // Phase that the channels need from coef_word, three edges after the
  // NCO's output, and whether they use it
  logic       check_quiet;
  logic [7:0] need_phase [3];
  logic [2:0] need_live;

  assign check_quiet = ~scan_en & ~test_mode;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      need_live <= 3'b000;
    end else begin
      need_live <= {need_live[1:0], phase_live} & {3{check_quiet}};
    end
  end

  always_ff @(posedge clk_bb) begin
    need_phase[0] <= phase;
    need_phase[1] <= need_phase[0];
    need_phase[2] <= need_phase[1];
  end

  logic [8:0] word_lower_tag;
  logic [8:0] word_upper_tag;

  assign word_lower_tag = bank_select ? b_lower_tag : a_lower_tag;
  assign word_upper_tag = bank_select ? b_upper_tag : a_upper_tag;

  coef_word_current: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    need_live[2] |-> (word_lower_tag == {1'b1, need_phase[2]}) && (word_upper_tag == {1'b1, need_phase[2]}));

  // Power intent: each edge that a gate passes loads a fetch, reads a
  // macro, captures a read or serves the host or a swap, and no fetch
  // repeats the word of the last fetch while nothing has changed it.
  logic [1:0] men_any;
  logic [1:0] macro_read_last;
  logic [1:0] serve_last;
  logic [1:0] fetched_fresh;
  logic [7:0] fetched_phase [2];
  logic [1:0] read_en_expected;

  assign men_any = {b_men_lower | b_men_upper, a_men_lower | a_men_upper};

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      macro_read_last  <= 2'b00;
      serve_last       <= 2'b00;
      fetched_fresh    <= 2'b00;
      read_en_expected <= 2'b00;
    end else begin
      macro_read_last  <= gate_en & men_any;
      serve_last       <= host_bank_open | {2{swap_busy}};
      read_en_expected <= read_en_next;
      for (int bank = 0; bank < 2; bank++) begin
        if (word_clear[bank] | phase_moves) begin
          fetched_fresh[bank] <= 1'b0;
        end else if (fetch[bank]) begin
          fetched_fresh[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_bb) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fetch[bank]) begin
        fetched_phase[bank] <= phase;
      end
    end
  end

  coef_gate_a_needed: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    gate_en[0] & check_quiet |-> fetch[0] | men_any[0] | macro_read_last[0] | serve_last[0]);

  coef_gate_b_needed: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    gate_en[1] & check_quiet |-> fetch[1] | men_any[1] | macro_read_last[1] | serve_last[1]);

  coef_fetch_a_needed: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    fetch[0] |-> !(fetched_fresh[0] && (fetched_phase[0] == phase)));

  coef_fetch_b_needed: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    fetch[1] |-> !(fetched_fresh[1] && (fetched_phase[1] == phase)));

  coef_read_en_ahead: assert property (@(posedge clk_bb) disable iff (!rst_n || !checks_armed)
    read_en == read_en_expected);

endmodule
