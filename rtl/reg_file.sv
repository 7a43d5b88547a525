// ====================================================================
// reg_file.sv
// Control registers, gate enables and host access
// ====================================================================

module reg_file #(
  parameter int TAPS = 8,
  parameter int COEF_SEL_LATENCY
) (
  input  logic        clk_bb,
  input  logic        rst_n,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_addr,
  input  logic [15:0] host_wdata,
  output logic        host_done,
  output logic [1:0]  host_status,
  output logic [15:0] host_rdata,

  output logic        run,
  output logic        chan_i_en,
  output logic        chan_q_en,
  output logic        loop_open,
  output logic        log_freeze,
  output logic [2:0]  decim,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [31:0] freq_init,
  output logic [31:0] fmin,
  output logic [31:0] fmax,
  output logic [15:0] lock_thresh,

  input  logic        locked,
  input  logic        tracking,
  input  logic        reacquired_pulse,
  input  logic [31:0] freq_now,
  input  logic [15:0] phase_err,
  input  logic [8:0]  fill,
  input  logic        link_active,

  output logic        gate_en_chan_i,
  output logic        gate_en_chan_q,
  output logic        gate_en_loop,

  output logic        bank_sel,
  output logic        swap_busy,
  output logic        read_en_a,
  output logic        read_en_b,
  output logic        coef_access,

  output logic        coef_host_req,
  output logic        coef_host_write,
  output logic        coef_host_bank,
  output logic [7:0]  coef_host_phase,
  output logic [2:0]  coef_host_tap,
  output logic [15:0] coef_host_wdata,
  input  logic        coef_host_done,
  input  logic [15:0] coef_host_rdata,

  output logic        log_host_req,
  output logic [7:0]  log_host_addr,
  input  logic        log_host_done,
  input  logic [31:0] log_host_rdata,
  input  logic [7:0]  log_wptr,
  input  logic        log_wrapped
);

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_KP           = 8'h03;
  localparam logic [7:0] ADDR_KI           = 8'h04;
  localparam logic [7:0] ADDR_FREQ_INIT_HI = 8'h05;
  localparam logic [7:0] ADDR_FREQ_INIT_LO = 8'h06;
  localparam logic [7:0] ADDR_FMIN_HI      = 8'h07;
  localparam logic [7:0] ADDR_FMIN_LO      = 8'h08;
  localparam logic [7:0] ADDR_FMAX_HI      = 8'h09;
  localparam logic [7:0] ADDR_FMAX_LO      = 8'h0A;
  localparam logic [7:0] ADDR_LOCK_THRESH  = 8'h0B;
  localparam logic [7:0] ADDR_FREQ_NOW_HI  = 8'h0C;
  localparam logic [7:0] ADDR_FREQ_NOW_LO  = 8'h0D;
  localparam logic [7:0] ADDR_PHASE_ERR    = 8'h0E;
  localparam logic [7:0] ADDR_FILL         = 8'h0F;
  localparam logic [7:0] ADDR_COEF_ADDR    = 8'h10;
  localparam logic [7:0] ADDR_COEF_DATA    = 8'h11;
  localparam logic [7:0] ADDR_BANK         = 8'h12;
  localparam logic [7:0] ADDR_LOG_ADDR     = 8'h18;
  localparam logic [7:0] ADDR_LOG_DATA_HI  = 8'h19;
  localparam logic [7:0] ADDR_LOG_DATA_LO  = 8'h1A;
  localparam logic [7:0] ADDR_LOG_WPTR     = 8'h1B;

  // Each part has its own ID, so that a loader can tell them apart
  localparam logic [15:0] BLOCK_ID = (TAPS == 8) ? 16'hA5C0 : 16'hA5C6;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_REFUSED     = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  // Bank select flips this many cycles after the incoming bank starts
  // reading, and the outgoing bank stops once the select has reached the
  // data mux.
  localparam int SWAP_SELECT = 3;
  localparam int SWAP_END    = SWAP_SELECT + COEF_SEL_LATENCY + 1;

  localparam int LAST_TAP   = TAPS - 1;
  localparam int CHAN_DRAIN = 3;

  typedef enum logic [2:0] {
    ACCESS_IDLE      = 3'd0,
    ACCESS_COEF_OPEN = 3'd1,
    ACCESS_COEF_BUSY = 3'd2,
    ACCESS_LOG_OPEN  = 3'd3,
    ACCESS_LOG_BUSY  = 3'd4
  } access_state_t;

  logic [15:0]   freq_now_low;
  logic [15:0]   log_low;
  logic          reacquired;
  logic          locked_reported;
  logic          locked_reported_last;
  logic          lock_lost;
  logic          bank_a_valid;
  logic          bank_b_valid;
  logic [3:0]    swap_count;
  logic [7:0]    coef_phase;
  logic [2:0]    coef_tap;
  logic          coef_bank;
  logic [7:0]    log_addr;
  access_state_t access_state;
  logic [1:0]    drain_i;
  logic [1:0]    drain_q;

  logic          chan_i_on;
  logic          chan_q_on;
  logic          log_access;
  logic          coef_gate_open;

  // The host access waits for these. The coefficient store drives the
  // bank gates itself, from the same host and swap terms and its reads.
  logic          gate_en_coef_a;
  logic          gate_en_coef_b;

  // ==================================================================
  // Request decode
  // ==================================================================

  logic        is_read;
  logic        is_write;
  logic [15:0] read_value;
  logic        addr_known;
  logic        addr_writable;
  logic        tap_refused;
  logic        coef_refused;
  logic        coef_start;
  logic        log_start;
  logic        simple_done;
  logic        bank_write;
  logic        swap_request;
  logic        valid_a_after;
  logic        valid_b_after;
  logic        swap_refused;
  logic        bank_refused;

  assign is_read  = host_req & ~host_write;
  assign is_write = host_req & host_write;

  // The loop clock stops one edge after run falls, with locked still
  // set, so STATUS reports locked only while tracking.
  assign locked_reported = locked & tracking;

  always_comb begin
    addr_known    = 1'b1;
    addr_writable = 1'b0;
    read_value    = 16'h0000;
    case (host_addr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CONTROL: begin
        addr_writable = 1'b1;
        read_value    = {8'h00, decim, log_freeze, loop_open, chan_q_en, chan_i_en, run};
      end
      ADDR_STATUS: begin
        read_value = {7'h00, lock_lost, link_active, reacquired, bank_b_valid, bank_a_valid,
                      swap_busy, bank_sel, tracking, locked_reported};
      end
      ADDR_KP: begin
        addr_writable = 1'b1;
        read_value    = kp;
      end
      ADDR_KI: begin
        addr_writable = 1'b1;
        read_value    = ki;
      end
      ADDR_FREQ_INIT_HI: begin
        addr_writable = 1'b1;
        read_value    = freq_init[31:16];
      end
      ADDR_FREQ_INIT_LO: begin
        addr_writable = 1'b1;
        read_value    = freq_init[15:0];
      end
      ADDR_FMIN_HI: begin
        addr_writable = 1'b1;
        read_value    = fmin[31:16];
      end
      ADDR_FMIN_LO: begin
        addr_writable = 1'b1;
        read_value    = fmin[15:0];
      end
      ADDR_FMAX_HI: begin
        addr_writable = 1'b1;
        read_value    = fmax[31:16];
      end
      ADDR_FMAX_LO: begin
        addr_writable = 1'b1;
        read_value    = fmax[15:0];
      end
      ADDR_LOCK_THRESH: begin
        addr_writable = 1'b1;
        read_value    = lock_thresh;
      end
      ADDR_FREQ_NOW_HI: begin
        read_value = freq_now[31:16];
      end
      ADDR_FREQ_NOW_LO: begin
        read_value = freq_now_low;
      end
      ADDR_PHASE_ERR: begin
        read_value = phase_err;
      end
      ADDR_FILL: begin
        read_value = {7'h00, fill};
      end
      ADDR_COEF_ADDR: begin
        addr_writable = 1'b1;
        read_value    = {3'b000, coef_bank, 1'b0, coef_tap, coef_phase};
      end
      ADDR_COEF_DATA: begin
        addr_writable = 1'b1;
      end
      ADDR_BANK: begin
        addr_writable = 1'b1;
        read_value    = {12'h000, swap_busy, bank_b_valid, bank_a_valid, bank_sel};
      end
      ADDR_LOG_ADDR: begin
        addr_writable = 1'b1;
        read_value    = {8'h00, log_addr};
      end
      ADDR_LOG_DATA_HI: begin
        read_value = 16'h0000;
      end
      ADDR_LOG_DATA_LO: begin
        read_value = log_low;
      end
      ADDR_LOG_WPTR: begin
        read_value = {7'h00, log_wrapped, log_wptr};
      end
      default: begin
        addr_known = 1'b0;
      end
    endcase
  end

  // Coefficient access rules, taps above TAPS - 1 refused
  if (TAPS < 8) begin : g_tap_limit
    assign tap_refused = coef_tap > 3'(LAST_TAP);
  end else begin : g_tap_any
    assign tap_refused = 1'b0;
  end

  assign coef_refused = tap_refused
                      | swap_busy
                      | (run & (coef_bank == bank_sel));

  assign coef_start = host_req & (host_addr == ADDR_COEF_DATA) & ~coef_refused;
  assign log_start  = is_read & (host_addr == ADDR_LOG_DATA_HI);

  // Bank write: set-valid bits apply before the swap is judged
  assign bank_write    = is_write & (host_addr == ADDR_BANK);
  assign swap_request  = bank_write & host_wdata[0];
  assign valid_a_after = bank_a_valid | host_wdata[1];
  assign valid_b_after = bank_b_valid | host_wdata[2];
  assign swap_refused  = swap_busy | (bank_sel ? ~valid_a_after : ~valid_b_after);
  assign bank_refused  = swap_request & swap_refused;

  assign simple_done = host_req & ~coef_start & ~log_start;

  // ==================================================================
  // Host response
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      host_done   <= 1'b0;
      host_status <= STATUS_OK;
      host_rdata  <= 16'h0000;
    end else begin
      host_done <= 1'b0;
      if (simple_done) begin
        host_done <= 1'b1;
        if (!addr_known) begin
          host_status <= STATUS_BAD_ADDRESS;
          host_rdata  <= 16'h0000;
        end else if (host_write & !addr_writable) begin
          host_status <= STATUS_REFUSED;
          host_rdata  <= 16'h0000;
        end else if ((host_addr == ADDR_COEF_DATA) | bank_refused) begin
          host_status <= STATUS_REFUSED;
          host_rdata  <= 16'h0000;
        end else begin
          host_status <= STATUS_OK;
          host_rdata  <= host_write ? 16'h0000 : read_value;
        end
      end else if ((access_state == ACCESS_COEF_BUSY) & coef_host_done) begin
        host_done   <= 1'b1;
        host_status <= STATUS_OK;
        host_rdata  <= host_write ? 16'h0000 : coef_host_rdata;
      end else if ((access_state == ACCESS_LOG_BUSY) & log_host_done) begin
        host_done   <= 1'b1;
        host_status <= STATUS_OK;
        host_rdata  <= log_host_rdata[31:16];
      end
    end
  end

  // ==================================================================
  // Control registers
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      chan_i_en   <= 1'b0;
      chan_q_en   <= 1'b0;
      loop_open   <= 1'b0;
      log_freeze  <= 1'b0;
      decim       <= 3'd0;
      kp          <= 16'h0000;
      ki          <= 16'h0000;
      freq_init   <= 32'h0000_0000;
      fmin        <= 32'hFFE0_0000;
      fmax        <= 32'h0020_0000;
      lock_thresh <= 16'h0100;
    end else if (is_write) begin
      case (host_addr)
        ADDR_CONTROL: begin
          run        <= host_wdata[0];
          chan_i_en  <= host_wdata[1];
          chan_q_en  <= host_wdata[2];
          loop_open  <= host_wdata[3];
          log_freeze <= host_wdata[4];
          decim      <= host_wdata[7:5];
        end
        ADDR_KP: kp <= host_wdata;
        ADDR_KI: ki <= host_wdata;
        ADDR_FREQ_INIT_HI: freq_init[31:16] <= host_wdata;
        ADDR_FREQ_INIT_LO: freq_init[15:0] <= host_wdata;
        ADDR_FMIN_HI: fmin[31:16] <= host_wdata;
        ADDR_FMIN_LO: fmin[15:0] <= host_wdata;
        ADDR_FMAX_HI: fmax[31:16] <= host_wdata;
        ADDR_FMAX_LO: fmax[15:0] <= host_wdata;
        ADDR_LOCK_THRESH: lock_thresh <= host_wdata;
        default: ;
      endcase
    end
  end

  // ==================================================================
  // Status, held halves
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      reacquired   <= 1'b0;
      freq_now_low <= 16'h0000;
      log_low      <= 16'h0000;
    end else begin
      if (reacquired_pulse) begin
        reacquired <= 1'b1;
      end else if (is_read & (host_addr == ADDR_STATUS)) begin
        reacquired <= 1'b0;
      end

      if (is_read & (host_addr == ADDR_FREQ_NOW_HI)) begin
        freq_now_low <= freq_now[15:0];
      end

      if ((access_state == ACCESS_LOG_BUSY) & log_host_done) begin
        log_low <= log_host_rdata[15:0];
      end
    end
  end

  // ==================================================================
  // Lock loss, sticky
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      locked_reported_last <= 1'b0;
      lock_lost            <= 1'b0;
    end else begin
      locked_reported_last <= locked_reported;

      if (locked_reported_last & ~locked_reported) begin
        lock_lost <= 1'b1;
      end else if (is_read & (host_addr == ADDR_STATUS)) begin
        lock_lost <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Coefficient address and bank state
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      coef_phase   <= 8'h00;
      coef_tap     <= 3'd0;
      coef_bank    <= 1'b0;
      bank_a_valid <= 1'b0;
      bank_b_valid <= 1'b0;
    end else begin
      if (is_write & (host_addr == ADDR_COEF_ADDR)) begin
        coef_phase <= host_wdata[7:0];
        coef_tap   <= host_wdata[10:8];
        coef_bank  <= host_wdata[12];
      end else if ((access_state == ACCESS_COEF_BUSY) & coef_host_done) begin
        if (coef_tap == 3'(LAST_TAP)) begin
          coef_tap   <= 3'd0;
          coef_phase <= coef_phase + 8'd1;
        end else begin
          coef_tap <= coef_tap + 3'd1;
        end
      end

      if (bank_write & ~bank_refused) begin
        bank_a_valid <= valid_a_after;
        bank_b_valid <= valid_b_after;
      end else if ((access_state == ACCESS_COEF_BUSY) & coef_host_done & host_write) begin
        if (coef_bank) begin
          bank_b_valid <= 1'b0;
        end else begin
          bank_a_valid <= 1'b0;
        end
      end
    end
  end

  // ==================================================================
  // Bank swap, make before break
  // ==================================================================

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      swap_busy  <= 1'b0;
      swap_count <= 4'd0;
      bank_sel   <= 1'b0;
    end else begin
      if (swap_request & ~swap_refused) begin
        swap_busy  <= 1'b1;
        swap_count <= 4'd0;
      end else if (swap_busy) begin
        swap_count <= swap_count + 4'd1;
        if (swap_count == 4'(SWAP_SELECT)) begin
          bank_sel <= ~bank_sel;
        end
        if (swap_count == 4'(SWAP_END)) begin
          swap_busy <= 1'b0;
        end
      end
    end
  end

  // ==================================================================
  // Memory access sequencer
  // ==================================================================

  assign coef_access    = (access_state == ACCESS_COEF_OPEN) | (access_state == ACCESS_COEF_BUSY);
  assign log_access     = (access_state == ACCESS_LOG_OPEN) | (access_state == ACCESS_LOG_BUSY);
  assign coef_gate_open = coef_bank ? gate_en_coef_b : gate_en_coef_a;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      access_state  <= ACCESS_IDLE;
      coef_host_req <= 1'b0;
      log_host_req  <= 1'b0;
      log_addr      <= 8'h00;
    end else begin
      coef_host_req <= 1'b0;
      log_host_req  <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (coef_start) begin
            access_state <= ACCESS_COEF_OPEN;
          end else if (log_start) begin
            access_state <= ACCESS_LOG_OPEN;
          end
        end
        ACCESS_COEF_OPEN: begin
          if (coef_gate_open) begin
            coef_host_req <= 1'b1;
            access_state  <= ACCESS_COEF_BUSY;
          end
        end
        ACCESS_COEF_BUSY: begin
          if (coef_host_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_LOG_OPEN: begin
          if (gate_en_loop) begin
            log_host_req <= 1'b1;
            access_state <= ACCESS_LOG_BUSY;
          end
        end
        ACCESS_LOG_BUSY: begin
          if (log_host_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase

      if (is_write & (host_addr == ADDR_LOG_ADDR)) begin
        log_addr <= host_wdata[7:0];
      end else if (is_read & (host_addr == ADDR_LOG_DATA_LO)) begin
        log_addr <= log_addr + 8'd1;
      end
    end
  end

  assign coef_host_write = host_write;
  assign coef_host_bank  = coef_bank;
  assign coef_host_phase = coef_phase;
  assign coef_host_tap   = coef_tap;
  assign coef_host_wdata = host_wdata;
  assign log_host_addr   = log_addr;

  // ==================================================================
  // Gate enables and bank reads
  // ==================================================================

  assign chan_i_on = run & chan_i_en;
  assign chan_q_on = run & chan_q_en;

  // A channel keeps its clock for four edges after it is switched off, so
  // that it can clear its outputs before the gate closes.
  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      drain_i        <= 2'd0;
      drain_q        <= 2'd0;
      gate_en_chan_i <= 1'b0;
      gate_en_chan_q <= 1'b0;
      gate_en_coef_a <= 1'b0;
      gate_en_coef_b <= 1'b0;
      gate_en_loop   <= 1'b0;
      read_en_a      <= 1'b0;
      read_en_b      <= 1'b0;
    end else begin
      if (chan_i_on) begin
        drain_i <= 2'(CHAN_DRAIN);
      end else if (drain_i != 2'd0) begin
        drain_i <= drain_i - 2'd1;
      end

      if (chan_q_on) begin
        drain_q <= 2'(CHAN_DRAIN);
      end else if (drain_q != 2'd0) begin
        drain_q <= drain_q - 2'd1;
      end

      gate_en_chan_i <= chan_i_on | (drain_i != 2'd0);
      gate_en_chan_q <= chan_q_on | (drain_q != 2'd0);
      gate_en_coef_a <= (run & ~bank_sel) | swap_busy | (coef_access & ~coef_bank);
      gate_en_coef_b <= (run & bank_sel) | swap_busy | (coef_access & coef_bank);
      gate_en_loop   <= run | log_access;
      read_en_a      <= run & (~bank_sel | swap_busy);
      read_en_b      <= run & (bank_sel | swap_busy);
    end
  end

endmodule
