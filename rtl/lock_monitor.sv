// ====================================================================
// lock_monitor.sv
// Lock detection and phase error log
// ====================================================================

module lock_monitor (
  input  logic        clk_loop,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tracking,
  input  logic        used,
  input  logic [17:0] phase_error,
  input  logic [15:0] lock_thresh,
  input  logic        log_freeze,

  output logic        locked,
  output logic [15:0] phase_err,

  input  logic        log_host_req,
  input  logic [7:0]  log_host_addr,
  output logic        log_host_done,
  output logic [31:0] log_host_rdata,
  output logic [7:0]  log_wptr,
  output logic        log_wrapped
);

  localparam int          LOCK_COUNT    = 8;
  localparam logic [11:0] SILENCE_LIMIT = 12'hFFF;

  // ==================================================================
  // Lock detection
  // ==================================================================

  logic [17:0] error_magnitude;
  logic        error_small;
  logic [2:0]  good_count;
  logic [11:0] silence;

  assign error_magnitude = phase_error[17] ? 18'(-phase_error) : phase_error;
  assign error_small     = error_magnitude <= {2'b00, lock_thresh};

  // Locked after LOCK_COUNT small errors in a row, lost on a large error,
  // outside tracking, or after 4096 cycles without a used marker.
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      good_count <= 3'd0;
      locked     <= 1'b0;
      silence    <= 12'd0;
    end else if (!tracking) begin
      good_count <= 3'd0;
      locked     <= 1'b0;
      silence    <= 12'd0;
    end else if (used) begin
      silence <= 12'd0;
      if (!error_small) begin
        good_count <= 3'd0;
        locked     <= 1'b0;
      end else if (good_count == 3'(LOCK_COUNT - 1)) begin
        locked <= 1'b1;
      end else begin
        good_count <= good_count + 3'd1;
      end
    end else if (silence == SILENCE_LIMIT) begin
      good_count <= 3'd0;
      locked     <= 1'b0;
    end else begin
      silence <= silence + 12'd1;
    end
  end

  // Last error for PHASE_ERR, saturated to 16 bits
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      phase_err <= 16'h0000;
    end else if (used) begin
      if (!phase_error[17] & (phase_error[16:15] != 2'b00)) begin
        phase_err <= 16'h7FFF;
      end else if (phase_error[17] & (phase_error[16:15] != 2'b11)) begin
        phase_err <= 16'h8000;
      end else begin
        phase_err <= phase_error[15:0];
      end
    end
  end

  // ==================================================================
  // Log write and host read
  // ==================================================================

  logic [7:0]  sequence_number;
  logic        log_write;
  logic        read_pending;
  logic        read_issue;
  logic [7:0]  read_addr;

  // sequence_number counts used markers in tracking since reset, frozen or not
  assign log_write = used & ~log_freeze;

  // A log write goes first and a host read meeting it waits one cycle
  assign read_issue = (log_host_req | read_pending) & ~log_write;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
      log_wptr        <= 8'd0;
      log_wrapped     <= 1'b0;
      read_pending    <= 1'b0;
    end else begin
      if (used) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (log_write) begin
        log_wptr <= log_wptr + 8'd1;
        if (log_wptr == 8'hFF) begin
          log_wrapped <= 1'b1;
        end
      end
      read_pending <= (log_host_req | read_pending) & log_write;
    end
  end

  always_ff @(posedge clk_loop) begin
    if (log_host_req) begin
      read_addr <= log_host_addr;
    end
  end

  // Address stage at the macro pins
  logic        ram_men;
  logic        ram_wen;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic [31:0] ram_dout;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
    end else begin
      ram_men <= log_write | read_issue;
      ram_wen <= log_write;
    end
  end

  always_ff @(posedge clk_loop) begin
    if (log_write) begin
      ram_addr <= log_wptr;
      ram_din  <= {sequence_number, {6{phase_error[17]}}, phase_error};
    end else if (read_issue) begin
      ram_addr <= log_host_req ? log_host_addr : read_addr;
    end
  end

  sram_1p_256x32 u_capture (
    .clk     (clk_loop),
    .men     (ram_men),
    .wen     (ram_wen),
    .ren     (~ram_wen),
    .addr    (ram_addr),
    .din     (ram_din),
    .bm      (32'hFFFF_FFFF),
    .dout    (ram_dout),
    .scan_en (scan_en)
  );

  // Capture at the macro pins
  always_ff @(posedge clk_loop) begin
    log_host_rdata <= ram_dout;
  end

  // Read done when the word reaches the capture register
  logic [2:0] read_stage;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  assign log_host_done = read_stage[2];

endmodule
