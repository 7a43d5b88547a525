// ====================================================================
// buffer_checks.sv
// Tags and assertions of the elastic buffer reads
// ====================================================================

module buffer_checks (
  input  logic       clk_link,
  input  logic       rst_link_n,
  input  logic       write_enable,
  input  logic [7:0] write_addr,

  input  logic       clk_rd,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rd_en,
  input  logic [7:0] rd_addr,
  input  logic       read_enable,
  input  logic [7:0] read_addr,
  input  logic       held_valid
);

  // Armed by the first reset of each side, since nothing holds before it
  logic read_checks_armed  = 1'b0;
  logic write_checks_armed = 1'b0;

  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      read_checks_armed <= 1'b1;
    end else begin
      read_checks_armed <= read_checks_armed;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_checks_armed <= 1'b1;
    end else begin
      write_checks_armed <= write_checks_armed;
    end
  end

  // Tag of the word at the macro output: valid and the address read
  logic [8:0] out_tag;

  always_ff @(posedge clk_rd) begin
    if (read_enable & ~scan_en) begin
      out_tag <= {1'b1, read_addr};
    end
  end

  // Address that the capture register needs two edges after a request
  logic [7:0] need_addr [2];
  logic [1:0] need_live;
  logic [1:0] steady;

  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      need_live <= 2'b00;
      steady    <= 2'b00;
    end else begin
      need_live <= {need_live[0], rd_en} & {2{~scan_en}};
      steady    <= {steady[0], rd_en & ~scan_en} & {2{rd_en & ~scan_en}};
    end
  end

  always_ff @(posedge clk_rd) begin
    need_addr[0] <= rd_addr;
    need_addr[1] <= need_addr[0];
  end

  eb_word_current: assert property (@(posedge clk_rd) disable iff (!rst_n || !read_checks_armed)
    need_live[1] |-> out_tag == {1'b1, need_addr[1]});

  // Power intent: while reads run steadily, no read repeats the word
  // that the macro output already holds
  eb_read_needed: assert property (@(posedge clk_rd) disable iff (!rst_n || !read_checks_armed)
    read_enable & ~scan_en & steady[1] |-> out_tag != {1'b1, read_addr});

  // No write lands in the word that the read side holds
  eb_held_word_kept: assert property (@(posedge clk_link) disable iff (!rst_link_n || !rst_n || !write_checks_armed || !read_checks_armed)
    write_enable & held_valid & rd_en |-> write_addr != read_addr);

endmodule
