// ====================================================================
// dimity_asrc.sv
// Top level of the sample-rate tracker and resampler
// ====================================================================

`include "dimity_asrc_part.svh"

// The top's name is written out for each part, because tools that
// look for the top's file search for its module line
`ifdef DIMITY_ASRC_T6
module dimity_asrc_t6 #(
`else
module dimity_asrc #(
`endif
  parameter int TAPS = `DIMITY_ASRC_TAPS
) (
  input  logic        clk_bb,
  input  logic        rst_bb_n,
  input  logic        clk_link,
  input  logic        rst_link_n,

  input  logic        link_valid,
  input  logic        link_marker,
  input  logic [15:0] link_lane0_data,
  input  logic [15:0] link_lane1_data,

  output logic [15:0] dac_i_data,
  output logic        dac_i_valid,
  output logic [15:0] dac_q_data,
  output logic        dac_q_valid,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Edges from a change of bank_sel to the coefficient data select, the
  // read path of u_coef: address stage, macro and capture registers
  localparam int COEF_SEL_LATENCY = 3;

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ==================================================================
  // Resets
  // ==================================================================

  logic rst_bb_sync_n;
  logic rst_link_sync_n;
  logic rst_ring_sync_n;
  logic link_up;

  reset_sync u_rst_bb (
    .clk       (clk_bb),
    .rst_n_in  (rst_bb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_bb_sync_n)
  );

  reset_sync u_rst_link (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (rst_link_sync_n)
  );

  reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_sync_n)
  );

  // clk_bb view of the link reset
  sync_bit u_sync_link_up (
    .clk   (clk_bb),
    .rst_n (rst_bb_sync_n),
    .d     (rst_link_sync_n),
    .q     (link_up)
  );

  // ==================================================================
  // Register file and ring
  // ==================================================================

  logic        host_req;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [15:0] host_wdata;
  logic        host_done;
  logic [1:0]  host_status;
  logic [15:0] host_rdata;

  logic        run;
  logic        chan_i_en;
  logic        chan_q_en;
  logic        loop_open;
  logic        log_freeze;
  logic [2:0]  decim;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [31:0] freq_init;
  logic [31:0] fmin;
  logic [31:0] fmax;
  logic [15:0] lock_thresh;

  logic        locked;
  logic        tracking;
  logic        reacquired_pulse;
  logic [31:0] freq;
  logic [15:0] phase_err;
  logic [8:0]  fill;
  logic        link_active;

  logic        gate_en_chan_i;
  logic        gate_en_chan_q;
  logic        gate_en_coef_a;
  logic        gate_en_coef_b;
  logic        gate_en_loop;

  logic        bank_sel;
  logic        swap_busy;
  logic        read_en_a;
  logic        read_en_b;
  logic        coef_access;

  logic        coef_host_req;
  logic        coef_host_write;
  logic        coef_host_bank;
  logic [7:0]  coef_host_phase;
  logic [2:0]  coef_host_tap;
  logic [15:0] coef_host_wdata;
  logic        coef_host_done;
  logic [15:0] coef_host_rdata;

  logic        log_host_req;
  logic [7:0]  log_host_addr;
  logic        log_host_done;
  logic [31:0] log_host_rdata;
  logic [7:0]  log_wptr;
  logic        log_wrapped;

  ring_node u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n_sync (rst_ring_sync_n),
    .clk_bb          (clk_bb),
    .rst_bb_n_sync   (rst_bb_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_status     (host_status),
    .host_rdata      (host_rdata)
  );

  reg_file #(
    .TAPS             (TAPS),
    .COEF_SEL_LATENCY (COEF_SEL_LATENCY)
  ) u_regs (
    .clk_bb           (clk_bb),
    .rst_n            (rst_bb_sync_n),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_status      (host_status),
    .host_rdata       (host_rdata),
    .run              (run),
    .chan_i_en        (chan_i_en),
    .chan_q_en        (chan_q_en),
    .loop_open        (loop_open),
    .log_freeze       (log_freeze),
    .decim            (decim),
    .kp               (kp),
    .ki               (ki),
    .freq_init        (freq_init),
    .fmin             (fmin),
    .fmax             (fmax),
    .lock_thresh      (lock_thresh),
    .locked           (locked),
    .tracking         (tracking),
    .reacquired_pulse (reacquired_pulse),
    .freq_now         (freq),
    .phase_err        (phase_err),
    .fill             (fill),
    .link_active      (link_active),
    .gate_en_chan_i   (gate_en_chan_i),
    .gate_en_chan_q   (gate_en_chan_q),
    .gate_en_loop     (gate_en_loop),
    .bank_sel         (bank_sel),
    .swap_busy        (swap_busy),
    .read_en_a        (read_en_a),
    .read_en_b        (read_en_b),
    .coef_access      (coef_access),
    .coef_host_req    (coef_host_req),
    .coef_host_write  (coef_host_write),
    .coef_host_bank   (coef_host_bank),
    .coef_host_phase  (coef_host_phase),
    .coef_host_tap    (coef_host_tap),
    .coef_host_wdata  (coef_host_wdata),
    .coef_host_done   (coef_host_done),
    .coef_host_rdata  (coef_host_rdata),
    .log_host_req     (log_host_req),
    .log_host_addr    (log_host_addr),
    .log_host_done    (log_host_done),
    .log_host_rdata   (log_host_rdata),
    .log_wptr         (log_wptr),
    .log_wrapped      (log_wrapped)
  );

  // ==================================================================
  // Regional clock gates
  // ==================================================================

  logic clk_chan_i;
  logic clk_chan_q;
  logic clk_coef_a;
  logic clk_coef_b;
  logic clk_loop;

  clock_gate u_cg_chan_i (
    .clk     (clk_bb),
    .enable  (gate_en_chan_i),
    .scan_en (scan_en),
    .gclk    (clk_chan_i)
  );

  clock_gate u_cg_chan_q (
    .clk     (clk_bb),
    .enable  (gate_en_chan_q),
    .scan_en (scan_en),
    .gclk    (clk_chan_q)
  );

  clock_gate u_cg_coef_a (
    .clk     (clk_bb),
    .enable  (gate_en_coef_a),
    .scan_en (scan_en),
    .gclk    (clk_coef_a)
  );

  clock_gate u_cg_coef_b (
    .clk     (clk_bb),
    .enable  (gate_en_coef_b),
    .scan_en (scan_en),
    .gclk    (clk_coef_b)
  );

  clock_gate u_cg_loop (
    .clk     (clk_bb),
    .enable  (gate_en_loop),
    .scan_en (scan_en),
    .gclk    (clk_loop)
  );

  // ==================================================================
  // Link side and buffers
  // ==================================================================

  logic        wr_en;
  logic [8:0]  wr_index;
  logic [15:0] wr_lane0;
  logic [15:0] wr_lane1;
  logic [8:0]  marker_gray;
  logic        marker_toggle;
  logic [4:0]  coarse_gray;

  link_rx u_link_rx (
    .clk_link        (clk_link),
    .rst_n           (rst_link_sync_n),
    .link_valid      (link_valid),
    .link_marker     (link_marker),
    .link_lane0_data (link_lane0_data),
    .link_lane1_data (link_lane1_data),
    .decim           (decim),
    .wr_en           (wr_en),
    .wr_index        (wr_index),
    .wr_lane0        (wr_lane0),
    .wr_lane1        (wr_lane1),
    .marker_gray     (marker_gray),
    .marker_toggle   (marker_toggle),
    .coarse_gray     (coarse_gray)
  );

  logic        rd_en_i;
  logic [7:0]  rd_addr_i;
  logic [31:0] rd_word_i;
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic [31:0] rd_word_q;

  elastic_buffer u_eb0 (
    .clk_link   (clk_link),
    .rst_link_n (rst_link_sync_n),
    .wr_en      (wr_en),
    .wr_index   (wr_index),
    .wr_data    (wr_lane0),
    .clk_rd     (clk_chan_i),
    .rst_n      (rst_bb_sync_n),
    .rd_en      (rd_en_i),
    .rd_addr    (rd_addr_i),
    .rd_word    (rd_word_i),
    .scan_en    (scan_en)
  );

  elastic_buffer u_eb1 (
    .clk_link   (clk_link),
    .rst_link_n (rst_link_sync_n),
    .wr_en      (wr_en),
    .wr_index   (wr_index),
    .wr_data    (wr_lane1),
    .clk_rd     (clk_chan_q),
    .rst_n      (rst_bb_sync_n),
    .rd_en      (rd_en_q),
    .rd_addr    (rd_addr_q),
    .rd_word    (rd_word_q),
    .scan_en    (scan_en)
  );

  // ==================================================================
  // Loop
  // ==================================================================

  logic [8:0]  nco_index;
  logic [7:0]  nco_fraction;
  logic [8:0]  out_index;
  logic [1:0]  out_carry;
  logic [7:0]  out_phase;
  logic        out_live;
  logic        phase_moves;
  logic        marker_accept;
  logic [8:0]  marker_position;
  logic        used;
  logic [17:0] phase_error;
  logic [31:0] correction;

  phase_det u_phase_det (
    .clk_bb          (clk_bb),
    .clk_loop        (clk_loop),
    .rst_n           (rst_bb_sync_n),
    .run             (run),
    .link_up         (link_up),
    .marker_toggle   (marker_toggle),
    .marker_gray     (marker_gray),
    .nco_index       (nco_index),
    .nco_fraction    (nco_fraction),
    .tracking        (tracking),
    .marker_accept   (marker_accept),
    .marker_position (marker_position),
    .used            (used),
    .phase_error     (phase_error)
  );

  loop_filter u_loop_filter (
    .clk_loop    (clk_loop),
    .rst_n       (rst_bb_sync_n),
    .tracking    (tracking),
    .loop_open   (loop_open),
    .used        (used),
    .phase_error (phase_error),
    .kp          (kp),
    .ki          (ki),
    .freq_init   (freq_init),
    .fmin        (fmin),
    .fmax        (fmax),
    .freq        (freq),
    .correction  (correction)
  );

  nco u_nco (
    .clk_bb           (clk_bb),
    .clk_loop         (clk_loop),
    .rst_n            (rst_bb_sync_n),
    .run              (run),
    .link_up          (link_up),
    .coarse_gray      (coarse_gray),
    .marker_accept    (marker_accept),
    .marker_position  (marker_position),
    .freq             (freq),
    .correction       (correction),
    .index            (nco_index),
    .fraction         (nco_fraction),
    .out_index        (out_index),
    .out_carry        (out_carry),
    .out_phase        (out_phase),
    .out_live         (out_live),
    .phase_moves      (phase_moves),
    .tracking         (tracking),
    .reacquired_pulse (reacquired_pulse),
    .fill             (fill),
    .link_active      (link_active)
  );

  lock_monitor u_lock (
    .clk_loop       (clk_loop),
    .rst_n          (rst_bb_sync_n),
    .scan_en        (scan_en),
    .tracking       (tracking),
    .used           (used),
    .phase_error    (phase_error),
    .lock_thresh    (lock_thresh),
    .log_freeze     (log_freeze),
    .locked         (locked),
    .phase_err      (phase_err),
    .log_host_req   (log_host_req),
    .log_host_addr  (log_host_addr),
    .log_host_done  (log_host_done),
    .log_host_rdata (log_host_rdata),
    .log_wptr       (log_wptr),
    .log_wrapped    (log_wrapped)
  );

  // ==================================================================
  // Coefficients and channels
  // ==================================================================

  logic [16*TAPS-1:0] coef_word;
  logic               chan_i_on;
  logic               chan_q_on;

  // Channels clear and refill on these directly, ahead of their gates
  assign chan_i_on = run & chan_i_en;
  assign chan_q_on = run & chan_q_en;

  coef_store #(
    .TAPS             (TAPS),
    .COEF_SEL_LATENCY (COEF_SEL_LATENCY)
  ) u_coef (
    .clk_bb      (clk_bb),
    .clk_coef_a  (clk_coef_a),
    .clk_coef_b  (clk_coef_b),
    .rst_n       (rst_bb_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .phase       (out_phase),
    .phase_moves (phase_moves),
    .phase_live  (out_live),
    .run         (run),
    .bank_sel    (bank_sel),
    .swap_busy   (swap_busy),
    .read_en_a   (read_en_a),
    .read_en_b   (read_en_b),
    .gate_en_a   (gate_en_coef_a),
    .gate_en_b   (gate_en_coef_b),
    .coef_word   (coef_word),
    .host_open   (coef_access),
    .host_req    (coef_host_req),
    .host_write  (coef_host_write),
    .host_bank   (coef_host_bank),
    .host_phase  (coef_host_phase),
    .host_tap    (coef_host_tap),
    .host_wdata  (coef_host_wdata),
    .host_done   (coef_host_done),
    .host_rdata  (coef_host_rdata)
  );

  channel #(
    .TAPS (TAPS)
  ) u_chan_i (
    .clk_bb    (clk_bb),
    .clk_chan  (clk_chan_i),
    .rst_n     (rst_bb_sync_n),
    .enable    (chan_i_on),
    .nco_index (out_index),
    .nco_carry (out_carry),
    .nco_live  (out_live),
    .coef_word (coef_word),
    .rd_en     (rd_en_i),
    .rd_addr   (rd_addr_i),
    .rd_word   (rd_word_i),
    .dac_data  (dac_i_data),
    .dac_valid (dac_i_valid)
  );

  channel #(
    .TAPS (TAPS)
  ) u_chan_q (
    .clk_bb    (clk_bb),
    .clk_chan  (clk_chan_q),
    .rst_n     (rst_bb_sync_n),
    .enable    (chan_q_on),
    .nco_index (out_index),
    .nco_carry (out_carry),
    .nco_live  (out_live),
    .coef_word (coef_word),
    .rd_en     (rd_en_q),
    .rd_addr   (rd_addr_q),
    .rd_word   (rd_word_q),
    .dac_data  (dac_q_data),
    .dac_valid (dac_q_valid)
  );

endmodule
