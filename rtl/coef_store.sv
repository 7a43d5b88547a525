// ====================================================================
// coef_store.sv
// Two coefficient banks, readout and host access
// ====================================================================

`include "dimity_asrc_part.svh"

module coef_store #(
  parameter int TAPS = 8,
  parameter int COEF_SEL_LATENCY
) (
  input  logic         clk_bb,
  input  logic         clk_coef_a,
  input  logic         clk_coef_b,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [7:0]   phase,
  input  logic         phase_moves,
  input  logic         phase_live,
  input  logic         run,
  input  logic         bank_sel,
  input  logic         swap_busy,
  input  logic         read_en_a,
  input  logic         read_en_b,
  output logic         gate_en_a,
  output logic         gate_en_b,
  output logic [16*TAPS-1:0] coef_word,

  input  logic         host_open,
  input  logic         host_req,
  input  logic         host_write,
  input  logic         host_bank,
  input  logic [7:0]   host_phase,
  input  logic [2:0]   host_tap,
  input  logic [15:0]  host_wdata,
  output logic         host_done,
  output logic [15:0]  host_rdata
);

  // bank_sel is taken at the address stage, and the data select follows
  // it COEF_SEL_LATENCY edges later. That delay must equal the read path
  // of address, macro and capture registers, three edges. The outgoing
  // bank needs its clock for two edges after a change of bank_sel and its
  // read enable for none.

  // Each macro of a bank holds half the taps of a phase, 16 bits a tap.
  // The slot decodes below are written for three or four slots.
  localparam int SLOTS = TAPS / 2;
  localparam int WIDTH = 16 * SLOTS;

  // ==================================================================
  // Host request decode
  // ==================================================================

  logic             host_upper;
  logic [2:0]       host_index;
  logic [SLOTS-1:0] host_slot;
  logic             host_a;
  logic             host_b;

  // A tap's macro is tap / SLOTS and its slot tap mod SLOTS. The
  // register file refuses taps beyond TAPS - 1.
  assign host_upper = host_tap >= 3'(SLOTS);
  assign host_index = host_tap % 3'(SLOTS);

  always_comb begin
    case (host_index)
      3'd0:    host_slot = SLOTS'(1);
      3'd1:    host_slot = SLOTS'(2);
      3'd2:    host_slot = SLOTS'(4);
      default: host_slot = SLOTS'(1) << (SLOTS - 1);
    endcase
  end

  assign host_a = host_req & ~host_bank;
  assign host_b = host_req & host_bank;

  // ==================================================================
  // Read control
  // ==================================================================

  // A bank is read only when the word at its capture registers may
  // differ from the word at the current phase. word_valid says that the
  // word fetched last is still the one at the current phase, and is
  // cleared by a phase step, a swap, a host access to the bank, run or
  // the bank going idle, scan_en and test_mode. Each fetch keeps the
  // gate open for its address, macro and capture edges.
  logic [1:0] read_en;
  logic [1:0] read_en_next;
  logic [1:0] host_bank_open;
  logic [1:0] word_clear;
  logic [1:0] word_valid;
  logic [1:0] word_valid_next;
  logic [1:0] fetch;
  logic [1:0] fetch_next;
  logic [1:0] fetch_last;
  logic [1:0] gate_en;

  assign read_en = {read_en_b, read_en_a};

  // The terms of the register file's read enables, one edge ahead
  assign read_en_next = {run & (bank_sel | swap_busy), run & (~bank_sel | swap_busy)};

  assign host_bank_open = {host_open & host_bank, host_open & ~host_bank};

  assign word_clear      = ~read_en | host_bank_open | {2{swap_busy | scan_en | test_mode}};
  assign fetch           = read_en & ~word_valid;
  assign word_valid_next = ~word_clear & ~{2{phase_moves}} & (word_valid | fetch);
  assign fetch_next      = read_en_next & ~word_valid_next;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      fetch_last <= 2'b00;
      gate_en    <= 2'b00;
    end else begin
      word_valid <= word_valid_next;
      fetch_last <= fetch;
      gate_en    <= host_bank_open | {2{swap_busy}} | fetch_next | fetch | fetch_last;
    end
  end

  assign gate_en_a = gate_en[0];
  assign gate_en_b = gate_en[1];

  // ==================================================================
  // Bank A
  // ==================================================================

  logic             a_men_lower;
  logic             a_men_upper;
  logic             a_wen;
  logic [7:0]       a_addr;
  logic [15:0]      a_data;
  logic [SLOTS-1:0] a_slot;
  logic [WIDTH-1:0] a_mask;
  logic [WIDTH-1:0] a_dout_lower;
  logic [WIDTH-1:0] a_dout_upper;
  logic [WIDTH-1:0] a_capture_lower;
  logic [WIDTH-1:0] a_capture_upper;

  always_ff @(posedge clk_coef_a or negedge rst_n) begin
    if (!rst_n) begin
      a_men_lower <= 1'b0;
      a_men_upper <= 1'b0;
      a_wen       <= 1'b0;
    end else if (host_a) begin
      a_men_lower <= ~host_upper;
      a_men_upper <= host_upper;
      a_wen       <= host_write;
    end else begin
      a_men_lower <= fetch[0];
      a_men_upper <= fetch[0];
      a_wen       <= 1'b0;
    end
  end

  always_ff @(posedge clk_coef_a) begin
    a_addr <= host_a ? host_phase : phase;
    if (host_a) begin
      a_data <= host_wdata;
      a_slot <= host_slot;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      a_mask[16*k +: 16] = {16{a_slot[k]}};
    end
  end

  `DIMITY_COEF_SRAM u_coef_a0 (
    .clk     (clk_coef_a),
    .men     (a_men_lower),
    .wen     (a_wen),
    .ren     (~a_wen),
    .addr    (a_addr),
    .din     ({SLOTS{a_data}}),
    .bm      (a_mask),
    .dout    (a_dout_lower),
    .scan_en (scan_en)
  );

  `DIMITY_COEF_SRAM u_coef_a1 (
    .clk     (clk_coef_a),
    .men     (a_men_upper),
    .wen     (a_wen),
    .ren     (~a_wen),
    .addr    (a_addr),
    .din     ({SLOTS{a_data}}),
    .bm      (a_mask),
    .dout    (a_dout_upper),
    .scan_en (scan_en)
  );

  // Capture at the macro pins
  always_ff @(posedge clk_coef_a) begin
    a_capture_lower <= a_dout_lower;
    a_capture_upper <= a_dout_upper;
  end

  // ==================================================================
  // Bank B
  // ==================================================================

  logic             b_men_lower;
  logic             b_men_upper;
  logic             b_wen;
  logic [7:0]       b_addr;
  logic [15:0]      b_data;
  logic [SLOTS-1:0] b_slot;
  logic [WIDTH-1:0] b_mask;
  logic [WIDTH-1:0] b_dout_lower;
  logic [WIDTH-1:0] b_dout_upper;
  logic [WIDTH-1:0] b_capture_lower;
  logic [WIDTH-1:0] b_capture_upper;

  always_ff @(posedge clk_coef_b or negedge rst_n) begin
    if (!rst_n) begin
      b_men_lower <= 1'b0;
      b_men_upper <= 1'b0;
      b_wen       <= 1'b0;
    end else if (host_b) begin
      b_men_lower <= ~host_upper;
      b_men_upper <= host_upper;
      b_wen       <= host_write;
    end else begin
      b_men_lower <= fetch[1];
      b_men_upper <= fetch[1];
      b_wen       <= 1'b0;
    end
  end

  always_ff @(posedge clk_coef_b) begin
    b_addr <= host_b ? host_phase : phase;
    if (host_b) begin
      b_data <= host_wdata;
      b_slot <= host_slot;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      b_mask[16*k +: 16] = {16{b_slot[k]}};
    end
  end

  `DIMITY_COEF_SRAM u_coef_b0 (
    .clk     (clk_coef_b),
    .men     (b_men_lower),
    .wen     (b_wen),
    .ren     (~b_wen),
    .addr    (b_addr),
    .din     ({SLOTS{b_data}}),
    .bm      (b_mask),
    .dout    (b_dout_lower),
    .scan_en (scan_en)
  );

  `DIMITY_COEF_SRAM u_coef_b1 (
    .clk     (clk_coef_b),
    .men     (b_men_upper),
    .wen     (b_wen),
    .ren     (~b_wen),
    .addr    (b_addr),
    .din     ({SLOTS{b_data}}),
    .bm      (b_mask),
    .dout    (b_dout_upper),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk_coef_b) begin
    b_capture_lower <= b_dout_lower;
    b_capture_upper <= b_dout_upper;
  end

  // ==================================================================
  // Bank select
  // ==================================================================

  // On the free clock, because the select must follow bank_sel whichever
  // bank's gate is open.
  logic [COEF_SEL_LATENCY-1:0] select_stage;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      select_stage <= '0;
    end else begin
      select_stage <= {select_stage[COEF_SEL_LATENCY-2:0], bank_sel};
    end
  end

  assign coef_word = select_stage[COEF_SEL_LATENCY-1]
                   ? {b_capture_upper, b_capture_lower}
                   : {a_capture_upper, a_capture_lower};

  // ==================================================================
  // Host completion
  // ==================================================================

  // The request passes the address stage, the macro and the capture
  // registers, so it is done three edges later. The done pulse runs on
  // the free clock so that it always ends, whatever the gates do.
  logic [2:0]       host_stage;
  logic             host_read_bank;
  logic             host_read_upper;
  logic [SLOTS-1:0] host_read_slot;
  logic [WIDTH-1:0] host_read_word;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 3'd0;
    end else begin
      host_stage <= {host_stage[1:0], host_req};
    end
  end

  always_ff @(posedge clk_bb) begin
    if (host_req) begin
      host_read_bank  <= host_bank;
      host_read_upper <= host_upper;
      host_read_slot  <= host_slot;
    end
  end

  always_comb begin
    case ({host_read_bank, host_read_upper})
      2'b00:   host_read_word = a_capture_lower;
      2'b01:   host_read_word = a_capture_upper;
      2'b10:   host_read_word = b_capture_lower;
      default: host_read_word = b_capture_upper;
    endcase
  end

  always_comb begin
    case (host_read_slot)
      SLOTS'(1): host_rdata = host_read_word[15:0];
      SLOTS'(2): host_rdata = host_read_word[31:16];
      SLOTS'(4): host_rdata = host_read_word[47:32];
      default:   host_rdata = host_read_word[WIDTH-1 -: 16];
    endcase
  end

  assign host_done = host_stage[2];

  // ==================================================================
  // Checks
  // ==================================================================

  coef_checks u_checks (
    .clk_bb         (clk_bb),
    .clk_coef_a     (clk_coef_a),
    .clk_coef_b     (clk_coef_b),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .phase          (phase),
    .phase_moves    (phase_moves),
    .phase_live     (phase_live),
    .swap_busy      (swap_busy),
    .read_en        (read_en),
    .read_en_next   (read_en_next),
    .host_bank_open (host_bank_open),
    .word_clear     (word_clear),
    .fetch          (fetch),
    .gate_en        (gate_en),
    .bank_select    (select_stage[COEF_SEL_LATENCY-1]),
    .a_men_lower    (a_men_lower),
    .a_men_upper    (a_men_upper),
    .a_wen          (a_wen),
    .a_addr         (a_addr),
    .b_men_lower    (b_men_lower),
    .b_men_upper    (b_men_upper),
    .b_wen          (b_wen),
    .b_addr         (b_addr)
  );

endmodule
