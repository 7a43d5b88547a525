// ====================================================================
// channel.sv
// Buffer window and polyphase filter of one lane
// ====================================================================

module channel #(
  parameter int TAPS = 8
) (
  input  logic                clk_bb,
  input  logic                clk_chan,
  input  logic                rst_n,
  input  logic                enable,

  input  logic [8:0]          nco_index,
  input  logic [1:0]          nco_carry,
  input  logic                nco_live,
  input  logic [16*TAPS-1:0]  coef_word,

  output logic                rd_en,
  output logic [7:0]          rd_addr,
  input  logic [31:0]         rd_word,

  output logic [15:0]         dac_data,
  output logic                dac_valid
);

  // The window holds the words of samples I to I + TAPS, so the top word
  // to fetch is WORDS - 1 above the word of I.
  localparam int WORDS  = TAPS / 2 + 1;
  localparam int GROUP  = 4;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;

  localparam logic [1:0] CARRY_UP   = 2'b01;
  localparam logic [1:0] CARRY_NONE = 2'b00;

  // ==================================================================
  // Transit from the NCO
  // ==================================================================

  // Free clock, so that a channel behind a closed gate still sees the
  // current read position when it is enabled again.
  logic [8:0] transit_index;
  logic [1:0] transit_carry;
  logic       transit_live;

  always_ff @(posedge clk_bb or negedge rst_n) begin
    if (!rst_n) begin
      transit_index <= 9'd0;
      transit_carry <= 2'd0;
      transit_live  <= 1'b0;
    end else begin
      transit_index <= nco_index;
      transit_carry <= nco_carry;
      transit_live  <= nco_live;
    end
  end

  // The word of I steps up when I crosses an even sample
  logic transit_advance;

  assign transit_advance = (transit_carry == CARRY_UP)
                         | ((transit_carry == CARRY_NONE) & ~transit_index[0]);

  // Buffer read request, registered at the macro
  assign rd_en   = enable & transit_live;
  assign rd_addr = transit_index[8:1] + 8'(WORDS - 1);

  // ==================================================================
  // Position pipeline beside the buffer read
  // ==================================================================

  logic fetch_live;
  logic fetch_advance;
  logic fetch_odd;
  logic read_live;
  logic read_advance;
  logic read_odd;

  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      fetch_live <= 1'b0;
      read_live  <= 1'b0;
    end else begin
      fetch_live <= rd_en;
      read_live  <= fetch_live & enable;
    end
  end

  always_ff @(posedge clk_chan) begin
    fetch_advance <= transit_advance;
    fetch_odd     <= transit_index[0];
    read_advance  <= fetch_advance;
    read_odd      <= fetch_odd;
  end

  // ==================================================================
  // Sample window
  // ==================================================================

  // rd_word is the capture register at the buffer pins and forms the top
  // word. A shift needs the previous top word to be fresh as well, so the
  // window counts WORDS - 1 such shifts before it is full.
  logic [31:0] window_word [WORDS-1];
  logic        window_live;
  logic [2:0]  window_fill;
  logic        window_odd;
  logic        window_full;

  always_ff @(posedge clk_chan) begin
    if (read_advance) begin
      for (int w = 0; w < WORDS - 2; w++) begin
        window_word[w] <= window_word[w+1];
      end
      window_word[WORDS-2] <= rd_word;
    end
    window_odd <= read_odd;
  end

  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      window_live <= 1'b0;
      window_fill <= 3'd0;
    end else begin
      window_live <= read_live & enable;
      if (!(read_live & enable)) begin
        window_fill <= 3'd0;
      end else if (read_advance & window_live & ~window_full) begin
        window_fill <= window_fill + 3'd1;
      end
    end
  end

  assign window_full = (window_fill == 3'(WORDS - 1));

  // Samples from the oldest word up
  logic [15:0] window_sample [2*WORDS];

  always_comb begin
    for (int w = 0; w < WORDS - 1; w++) begin
      window_sample[2*w]   = window_word[w][15:0];
      window_sample[2*w+1] = window_word[w][31:16];
    end
    window_sample[2*WORDS-2] = rd_word[15:0];
    window_sample[2*WORDS-1] = rd_word[31:16];
  end

  // ==================================================================
  // Operands
  // ==================================================================

  logic [16*TAPS-1:0] coef_transit;
  logic [15:0]        tap_sample [TAPS];
  logic [15:0]        tap_coef [TAPS];
  logic               tap_valid;

  always_ff @(posedge clk_chan) begin
    coef_transit <= coef_word;
    for (int k = 0; k < TAPS; k++) begin
      tap_sample[k] <= window_odd ? window_sample[k+1] : window_sample[k];
      tap_coef[k]   <= coef_transit[16*k +: 16];
    end
  end

  // ==================================================================
  // Multipliers, two stages
  // ==================================================================

  // Each product is split on the coefficient byte so that either stage
  // holds about half of a 16x16 array. The low partial fits 24 bits,
  // since 32768 * 255 < 2^23.
  logic signed [23:0] product_low [TAPS];
  logic signed [23:0] product_high [TAPS];
  logic signed [31:0] product [TAPS];
  logic               product_low_valid;
  logic               product_valid;

  // The rounding constant of the output rides on the first product, the
  // stage with the most slack. It cannot overflow, as the product of two
  // 16-bit numbers is at most 2^30.
  localparam logic signed [31:0] ROUND_HALF = 32'sd16384;

  always_ff @(posedge clk_chan) begin
    for (int k = 0; k < TAPS; k++) begin
      product_low[k]  <= $signed(tap_sample[k]) * $signed({1'b0, tap_coef[k][7:0]});
      product_high[k] <= $signed(tap_sample[k]) * $signed(tap_coef[k][15:8]);
      if (k == 0) begin
        product[k] <= {product_high[k], 8'h00} + 32'(product_low[k]) + ROUND_HALF;
      end else begin
        product[k] <= {product_high[k], 8'h00} + 32'(product_low[k]);
      end
    end
  end

  // ==================================================================
  // Adder tree, rounding and saturation
  // ==================================================================

  // Groups of four products, then the sum of the groups
  logic signed [33:0] group_next [GROUPS];
  logic signed [33:0] group_sum [GROUPS];
  logic signed [19:0] rounded;
  logic               group_valid;
  logic               rounded_valid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int m = 0; m < GROUP; m++) begin
        if (GROUP * g + m < TAPS) begin
          group_next[g] = group_next[g] + 34'(product[GROUP*g+m]);
        end
      end
    end
  end

  always_ff @(posedge clk_chan) begin
    group_sum <= group_next;
  end

  logic signed [34:0] tree_sum;

  always_comb begin
    tree_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tree_sum = tree_sum + 35'(group_sum[g]);
    end
  end

  // The sum is exact, so only the bits above the rounding point are kept
  always_ff @(posedge clk_chan) begin
    rounded <= tree_sum[34:15];
  end

  logic        over_range;
  logic        under_range;
  logic [15:0] saturated;
  logic [15:0] result_data;
  logic        result_valid;

  assign over_range  = ~rounded[19] & (rounded[18:15] != 4'h0);
  assign under_range = rounded[19] & (rounded[18:15] != 4'hF);

  always_comb begin
    if (over_range) begin
      saturated = 16'h7FFF;
    end else if (under_range) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk_chan) begin
    result_data <= saturated;
  end

  // ==================================================================
  // Valid pipeline and DAC registers
  // ==================================================================

  // A disabled channel clears every valid and its DAC outputs at its
  // first edge, which its gate still passes. Leaving tracking mutes the
  // same way, without waiting for the pipeline to drain.
  logic mute;

  assign mute = ~enable | ~transit_live;

  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid         <= 1'b0;
      product_low_valid <= 1'b0;
      product_valid     <= 1'b0;
      group_valid       <= 1'b0;
      rounded_valid     <= 1'b0;
      result_valid      <= 1'b0;
      dac_valid         <= 1'b0;
      dac_data          <= 16'h0000;
    end else if (mute) begin
      tap_valid         <= 1'b0;
      product_low_valid <= 1'b0;
      product_valid     <= 1'b0;
      group_valid       <= 1'b0;
      rounded_valid     <= 1'b0;
      result_valid      <= 1'b0;
      dac_valid         <= 1'b0;
      dac_data          <= 16'h0000;
    end else begin
      tap_valid         <= window_live & window_full;
      product_low_valid <= tap_valid;
      product_valid     <= product_low_valid;
      group_valid       <= product_valid;
      rounded_valid     <= group_valid;
      result_valid      <= rounded_valid;
      dac_valid         <= result_valid;
      dac_data          <= result_valid ? result_data : 16'h0000;
    end
  end

endmodule
