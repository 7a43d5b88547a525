// ====================================================================
// elastic_buffer.sv
// Lane buffer, written on clk_link, read by a channel
// ====================================================================

module elastic_buffer (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_index,
  input  logic [15:0] wr_data,

  input  logic        clk_rd,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_word,

  input  logic        scan_en
);

  // ==================================================================
  // Write side
  // ==================================================================

  logic        write_enable;
  logic [7:0]  write_addr;
  logic        write_upper;
  logic [15:0] write_data;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= wr_en;
    end
  end

  always_ff @(posedge clk_link) begin
    if (wr_en) begin
      write_addr  <= wr_index[8:1];
      write_upper <= wr_index[0];
      write_data  <= wr_data;
    end
  end

  // One sample per write, into its half of the word
  logic [31:0] write_mask;

  assign write_mask = {{16{write_upper}}, {16{~write_upper}}};

  // ==================================================================
  // Read side
  // ==================================================================

  logic        read_enable;
  logic [7:0]  read_addr;
  logic        held_valid;
  logic [31:0] ram_dout;

  // A word is read once and then held at the macro output while the
  // window stays on it. The hold is trusted only while reads run
  // without a break, because an address takes new samples every 512,
  // and a read that scan_en may have blocked is made again.
  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      held_valid  <= 1'b0;
    end else begin
      read_enable <= rd_en & (~held_valid | scan_en | (rd_addr != read_addr));
      held_valid  <= rd_en & ~scan_en;
    end
  end

  always_ff @(posedge clk_rd) begin
    read_addr <= rd_addr;
  end

  sram_2p_256x32 u_ram (
    .clk_a   (clk_link),
    .a_men   (write_enable),
    .a_wen   (1'b1),
    .a_addr  (write_addr),
    .a_din   ({write_data, write_data}),
    .a_bm    (write_mask),
    .clk_b   (clk_rd),
    .b_men   (read_enable),
    .b_ren   (1'b1),
    .b_addr  (read_addr),
    .b_dout  (ram_dout),
    .scan_en (scan_en)
  );

  // Capture at the macro pins
  always_ff @(posedge clk_rd) begin
    rd_word <= ram_dout;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  buffer_checks u_checks (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .clk_rd       (clk_rd),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .held_valid   (held_valid)
  );

endmodule
