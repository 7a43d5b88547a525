// ====================================================================
// link_rx.sv
// Lane capture, write counter and marker hand-over
// ====================================================================

module link_rx (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic        link_marker,
  input  logic [15:0] link_lane0_data,
  input  logic [15:0] link_lane1_data,
  input  logic [2:0]  decim,
  output logic        wr_en,
  output logic [8:0]  wr_index,
  output logic [15:0] wr_lane0,
  output logic [15:0] wr_lane1,
  output logic [8:0]  marker_gray,
  output logic        marker_toggle,
  output logic [4:0]  coarse_gray
);

  logic       marker_in;
  logic       marker_seen;
  logic [2:0] marker_count;
  logic [3:0] holdoff;
  logic       marker_due;
  logic       marker_used;
  logic [8:0] write_count;

  // Pin registers, which also form the write stage
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      wr_en     <= 1'b0;
      marker_in <= 1'b0;
    end else begin
      wr_en     <= link_valid;
      marker_in <= link_marker;
    end
  end

  always_ff @(posedge clk_link) begin
    wr_lane0 <= link_lane0_data;
    wr_lane1 <= link_lane1_data;
  end

  // Write counter
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (wr_en) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign wr_index = write_count;

  // Marker decimation and holdoff
  assign marker_seen = wr_en & marker_in;
  assign marker_due  = marker_seen & (marker_count >= decim);
  assign marker_used = marker_due & (holdoff == 4'd0);

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      marker_count  <= 3'd0;
      holdoff       <= 4'd0;
      marker_toggle <= 1'b0;
    end else begin
      if (marker_used) begin
        marker_count <= 3'd0;
      end else if (marker_seen & ~marker_due) begin
        marker_count <= marker_count + 3'd1;
      end

      if (marker_used) begin
        holdoff <= 4'd15;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end

      if (marker_used) begin
        marker_toggle <= ~marker_toggle;
      end
    end
  end

  // Held marker position, stable until the next toggle
  always_ff @(posedge clk_link) begin
    if (marker_used) begin
      marker_gray <= write_count ^ (write_count >> 1);
    end
  end

  // Coarse pointer, never ahead of the written data
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      coarse_gray <= 5'd0;
    end else begin
      coarse_gray <= write_count[8:4] ^ (write_count[8:4] >> 1);
    end
  end

endmodule
