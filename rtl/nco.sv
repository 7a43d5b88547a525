// ====================================================================
// nco.sv
// Read position, acquisition and fill monitor
// ====================================================================

module nco (
  input  logic        clk_bb,
  input  logic        clk_loop,
  input  logic        rst_n,
  input  logic        run,
  input  logic        link_up,

  input  logic [4:0]  coarse_gray,
  input  logic        marker_accept,
  input  logic [8:0]  marker_position,

  input  logic [31:0] freq,
  input  logic [31:0] correction,

  output logic [8:0]  index,
  output logic [7:0]  fraction,

  output logic [8:0]  out_index,
  output logic [1:0]  out_carry,
  output logic [7:0]  out_phase,
  output logic        out_live,
  output logic        phase_moves,

  output logic        tracking,
  output logic        reacquired_pulse,
  output logic [8:0]  fill,
  output logic        link_active
);

  localparam logic [4:0] ACQUIRE_STEPS = 5'd20;
  localparam logic [8:0] FILL_LOW      = 9'd32;
  localparam logic [8:0] FILL_HIGH     = 9'd464;
  localparam logic [5:0] QUIET_LIMIT   = 6'h3F;

  typedef enum logic [1:0] {
    READ_IDLE    = 2'd0,
    READ_ACQUIRE = 2'd1,
    READ_TRACK   = 2'd2
  } read_state_t;

  // ==================================================================
  // Coarse write pointer
  // ==================================================================

  logic [4:0] coarse_sync;
  logic [4:0] coarse_seen;
  logic       coarse_step;

  sync_bit u_sync_coarse0 (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (coarse_gray[0]),
    .q     (coarse_sync[0])
  );

  sync_bit u_sync_coarse1 (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (coarse_gray[1]),
    .q     (coarse_sync[1])
  );

  sync_bit u_sync_coarse2 (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (coarse_gray[2]),
    .q     (coarse_sync[2])
  );

  sync_bit u_sync_coarse3 (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (coarse_gray[3]),
    .q     (coarse_sync[3])
  );

  sync_bit u_sync_coarse4 (
    .clk   (clk_bb),
    .rst_n (rst_n),
    .d     (coarse_gray[4]),
    .q     (coarse_sync[4])
  );

  // The link counts as active while the coarse pointer has stepped within
  // the last 63 cycles. This runs on the free clock, so that STATUS shows
  // it with run at 0. Steps count only from the second cycle with link_up,
  // because coarse_seen holds its reset value until then, and the first
  // synchronized pointer after rst_bb_n would otherwise look like a step.
  logic [5:0] link_quiet;
  logic       link_up_seen;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      coarse_seen  <= 5'd0;
      link_up_seen <= 1'b0;
      link_quiet   <= QUIET_LIMIT;
    end else begin
      coarse_seen  <= coarse_sync;
      link_up_seen <= link_up;
      if (!link_up | !link_up_seen) begin
        link_quiet <= QUIET_LIMIT;
      end else if (coarse_step) begin
        link_quiet <= 6'd0;
      end else if (link_quiet != QUIET_LIMIT) begin
        link_quiet <= link_quiet + 6'd1;
      end
    end
  end

  assign coarse_step = coarse_sync != coarse_seen;
  assign link_active = link_quiet != QUIET_LIMIT;

  logic [4:0] coarse_binary;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      coarse_binary <= 5'd0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        coarse_binary[b] <= ^(coarse_sync >> b);
      end
    end
  end

  // ==================================================================
  // Fill monitor
  // ==================================================================

  logic [8:0] distance;
  logic       fill_fault;

  assign distance   = {coarse_binary, 4'h0} - index;
  assign fill_fault = (distance < FILL_LOW) | (distance > FILL_HIGH);

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 9'd0;
    end else begin
      fill <= distance;
    end
  end

  // ==================================================================
  // Read state
  // ==================================================================

  read_state_t state;
  logic [4:0]  acquire_count;
  logic        acquire;

  assign acquire  = (state == READ_ACQUIRE) & (acquire_count == ACQUIRE_STEPS) & marker_accept;
  assign tracking = state == READ_TRACK;

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      state            <= READ_IDLE;
      acquire_count    <= 5'd0;
      reacquired_pulse <= 1'b0;
    end else begin
      reacquired_pulse <= 1'b0;
      if (!run) begin
        state         <= READ_IDLE;
        acquire_count <= 5'd0;
      end else begin
        case (state)
          READ_IDLE: begin
            state <= READ_ACQUIRE;
          end
          READ_ACQUIRE: begin
            if (!link_up) begin
              acquire_count <= 5'd0;
            end else if (acquire) begin
              state <= READ_TRACK;
            end else if (coarse_step & (acquire_count != ACQUIRE_STEPS)) begin
              acquire_count <= acquire_count + 5'd1;
            end
          end
          READ_TRACK: begin
            if (!link_up) begin
              state         <= READ_ACQUIRE;
              acquire_count <= 5'd0;
            end else if (fill_fault) begin
              state            <= READ_ACQUIRE;
              acquire_count    <= 5'd0;
              reacquired_pulse <= 1'b1;
            end
          end
          default: begin
            state <= READ_IDLE;
          end
        endcase
      end
    end
  end

  // ==================================================================
  // Accumulator
  // ==================================================================

  // The acquiring marker stands for I = W_m - 256 and P = 0 in the cycle
  // in which it is taken, so the first loaded position is one step on.
  logic signed [32:0] step;
  logic [31:0]        phase;
  logic [1:0]         carry;
  logic [8:0]         start_index;
  logic [31:0]        start_phase;
  logic [33:0]        phase_sum;
  logic [8:0]         advance;

  assign start_index = acquire ? {~marker_position[8], marker_position[7:0]} : index;
  assign start_phase = acquire ? 32'd0 : phase;
  assign phase_sum   = {2'b00, start_phase} + 34'(step);

  // Carry is -1, 0 or +1 in two bits
  always_comb begin
    case (phase_sum[33:32])
      2'b01:   advance = 9'd2;
      2'b00:   advance = 9'd1;
      default: advance = 9'd0;
    endcase
  end

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      index <= 9'd0;
      phase <= 32'd0;
      carry <= 2'd0;
    end else if (state != READ_IDLE) begin
      index <= start_index + advance;
      phase <= phase_sum[31:0];
      carry <= phase_sum[33:32];
    end
  end

  // Step for the next edge: F, plus C in the cycle after an update
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      step <= 33'sd0;
    end else begin
      step <= 33'($signed(freq)) + 33'($signed(correction));
    end
  end

  assign fraction = phase[31:24];

  // out_phase takes a new value at the next edge
  assign phase_moves = phase[31:24] != out_phase;

  // ==================================================================
  // Output registers toward the channels and coefficients
  // ==================================================================

  // live falls with the state, so that the channels mute at once

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 9'd0;
      out_carry <= 2'd0;
      out_phase <= 8'd0;
      out_live  <= 1'b0;
    end else begin
      out_index <= index;
      out_carry <= carry;
      out_phase <= phase[31:24];
      out_live  <= run & tracking & link_up & ~fill_fault;
    end
  end

endmodule
