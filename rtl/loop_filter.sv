// ====================================================================
// loop_filter.sv
// Proportional and integral paths of the tracking loop
// ====================================================================

module loop_filter (
  input  logic        clk_loop,
  input  logic        rst_n,
  input  logic        tracking,
  input  logic        loop_open,

  input  logic        used,
  input  logic [17:0] phase_error,

  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [31:0] freq_init,
  input  logic [31:0] fmin,
  input  logic [31:0] fmax,

  output logic [31:0] freq,
  output logic [31:0] correction
);

  localparam logic signed [31:0] FREQ_LIMIT   = 32'sh4000_0000;
  localparam logic signed [33:0] CORR_RANGE   = 34'sh0080_0000;
  localparam logic [31:0]        CORR_HIGHEST = 32'h7FFF_FFFF;
  localparam logic [31:0]        CORR_LOWEST  = 32'h8000_0001;

  // ==================================================================
  // Gain products, two stages
  // ==================================================================

  // Both gains are unsigned, so each byte enters as a positive factor.
  // abs(e) < 2^17 and a byte is below 2^8, so 26 bits hold each partial.
  logic signed [25:0] kp_low;
  logic signed [25:0] kp_high;
  logic signed [25:0] ki_low;
  logic signed [25:0] ki_high;
  logic signed [33:0] kp_product;
  logic signed [33:0] ki_product;
  logic               partial_valid;
  logic               product_valid;

  always_ff @(posedge clk_loop) begin
    kp_low     <= $signed(phase_error) * $signed({1'b0, kp[7:0]});
    kp_high    <= $signed(phase_error) * $signed({1'b0, kp[15:8]});
    ki_low     <= $signed(phase_error) * $signed({1'b0, ki[7:0]});
    ki_high    <= $signed(phase_error) * $signed({1'b0, ki[15:8]});
    kp_product <= {kp_high, 8'h00} + 34'(kp_low);
    ki_product <= {ki_high, 8'h00} + 34'(ki_low);
  end

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= used;
      product_valid <= partial_valid;
    end
  end

  // ==================================================================
  // Integrator limits
  // ==================================================================

  // Taken from the registers outside tracking and in open loop. Where the
  // limits cross, the lower one wins.
  logic signed [31:0] limit_low;
  logic signed [31:0] limit_high;
  logic signed [31:0] freq_low;
  logic signed [31:0] freq_high;
  logic               load;

  assign load = ~tracking | loop_open;

  always_comb begin
    limit_low = $signed(fmin);
    if (limit_low < -FREQ_LIMIT) begin
      limit_low = -FREQ_LIMIT;
    end
    limit_high = $signed(fmax);
    if (limit_high > FREQ_LIMIT) begin
      limit_high = FREQ_LIMIT;
    end
    if (limit_high < limit_low) begin
      limit_high = limit_low;
    end
  end

  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      freq_low  <= -FREQ_LIMIT;
      freq_high <= FREQ_LIMIT;
    end else if (load) begin
      freq_low  <= limit_low;
      freq_high <= limit_high;
    end
  end

  // ==================================================================
  // Integrator and phase correction
  // ==================================================================

  logic signed [34:0] freq_sum;
  logic               freq_below;
  logic               freq_above;
  logic [31:0]        freq_next;
  logic [31:0]        correction_next;
  logic               update;

  assign update = product_valid & tracking & ~loop_open;

  assign freq_sum   = 35'($signed(freq)) + 35'(ki_product);
  assign freq_below = freq_sum < 35'(freq_low);
  assign freq_above = freq_sum > 35'(freq_high);

  always_comb begin
    if (freq_below) begin
      freq_next = freq_low;
    end else if (freq_above) begin
      freq_next = freq_high;
    end else begin
      freq_next = freq_sum[31:0];
    end
  end

  // C = clamp(e * KP * 2^8) to +-(2^31 - 1)
  always_comb begin
    if (kp_product >= CORR_RANGE) begin
      correction_next = CORR_HIGHEST;
    end else if (kp_product <= -CORR_RANGE) begin
      correction_next = CORR_LOWEST;
    end else begin
      correction_next = {kp_product[23:0], 8'h00};
    end
  end

  // correction holds C for one cycle only, so the step adds it once
  always_ff @(posedge clk_loop or negedge rst_n) begin
    if (!rst_n) begin
      freq       <= 32'd0;
      correction <= 32'd0;
    end else begin
      if (load) begin
        freq <= freq_init;
      end else if (update) begin
        freq <= freq_next;
      end
      correction <= update ? correction_next : 32'd0;
    end
  end

endmodule
