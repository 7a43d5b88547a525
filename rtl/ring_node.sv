// ====================================================================
// ring_node.sv
// Register ring node and request handshake to clk_bb
// ====================================================================

module ring_node (
  input  logic        clk_ring,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_ring_n_sync,
  input  logic        clk_bb,
  input  logic        rst_bb_n_sync,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        host_req,
  output logic        host_write,
  output logic [7:0]  host_addr,
  output logic [15:0] host_wdata,
  input  logic        host_done,
  input  logic [1:0]  host_status,
  input  logic [15:0] host_rdata
);

  localparam logic [7:0] NODE_ADDRESS = 8'h2A;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [1:0] {
    FRAME_FORWARD = 2'd0,
    FRAME_TAKE    = 2'd1,
    FRAME_DROP    = 2'd2
  } frame_action_t;

  // ==================================================================
  // clk_ring side
  // ==================================================================

  logic          in_valid;
  logic [7:0]    in_data;
  logic          in_overlap;
  logic          hold_valid;
  logic          hold_overlap;
  logic [7:0]    hold_data;
  logic [2:0]    hold_position;
  frame_action_t frame_action;
  frame_action_t action;
  frame_action_t first_action;
  logic          forwarding;
  logic          request_done;

  logic          req_write;
  logic [7:0]    req_addr;
  logic [15:0]   req_wdata;
  logic          req_toggle;
  logic          outstanding;
  logic          pending;
  logic [1:0]    answer_status;
  logic [15:0]   answer_rdata;
  logic          sending;
  logic [2:0]    send_position;
  logic          answer_reset;
  logic          answer_ready;
  logic          answer_now;
  logic          send_start;
  logic          response_out;
  logic [7:0]    send_byte;

  logic          ack_toggle;
  logic          ack_sync;
  logic          ack_history;
  logic          ack_edge;
  logic          bb_running;

  logic [1:0]    resp_status;
  logic [15:0]   resp_rdata;

  // Input pins, marking bytes that arrive while a response is on ring_out
  always_ff @(posedge clk_ring or negedge rst_ring_n_sync) begin
    if (!rst_ring_n_sync) begin
      in_valid   <= 1'b0;
      in_overlap <= 1'b0;
    end else begin
      in_valid   <= ring_in_valid;
      in_overlap <= response_out;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
  end

  // Hold stage, where the frame is classified with byte 1 in view
  always_ff @(posedge clk_ring or negedge rst_ring_n_sync) begin
    if (!rst_ring_n_sync) begin
      hold_valid    <= 1'b0;
      hold_overlap  <= 1'b0;
      hold_position <= 3'd0;
      frame_action  <= FRAME_DROP;
    end else begin
      hold_valid   <= in_valid;
      hold_overlap <= in_overlap;
      if (in_valid & hold_valid & (hold_position != 3'd4)) begin
        hold_position <= hold_position + 3'd1;
      end else begin
        hold_position <= 3'd0;
      end
      if (hold_valid) begin
        frame_action <= action;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    hold_data <= in_data;
  end

  // Frame classification. A request is unanswered until its response
  // starts, so a response that is ready but not yet sent still forwards
  // a new request.
  always_comb begin
    if (sending | hold_overlap) begin
      first_action = FRAME_DROP;
    end else if ((hold_data == NODE_ADDRESS) & ~(in_valid & in_data[6])) begin
      first_action = (outstanding | pending) ? FRAME_FORWARD : FRAME_TAKE;
    end else begin
      first_action = FRAME_FORWARD;
    end
  end

  assign action       = (hold_position == 3'd0) ? first_action : frame_action;
  assign forwarding   = hold_valid & (action == FRAME_FORWARD);
  assign request_done = hold_valid & (action == FRAME_TAKE) & (hold_position == 3'd4);

  // Request fields, held for clk_bb while outstanding
  always_ff @(posedge clk_ring) begin
    if (hold_valid & (action == FRAME_TAKE)) begin
      case (hold_position)
        3'd1: req_write <= hold_data[7];
        3'd2: req_addr <= hold_data;
        3'd3: req_wdata[15:8] <= hold_data;
        3'd4: req_wdata[7:0] <= hold_data;
        default: ;
      endcase
    end
  end

  // Acknowledge from clk_bb
  sync_bit #(.STAGES(3)) u_sync_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_sync),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_bit #(.STAGES(2)) u_sync_bb_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_sync),
    .d     (rst_bb_n_sync),
    .q     (bb_running)
  );

  // The toggle takes one stage more than the reset view, so a toggle that
  // the clk_bb reset clears is never seen before the reset itself.
  assign ack_edge = bb_running & (ack_sync ^ ack_history);

  always_ff @(posedge clk_ring or negedge rst_ring_n_sync) begin
    if (!rst_ring_n_sync) begin
      ack_history <= 1'b0;
    end else begin
      ack_history <= ack_sync;
    end
  end

  // Request and response control
  assign answer_reset = (request_done & ~bb_running) | (outstanding & ~pending & ~bb_running);
  assign answer_ready = outstanding & ~pending & ack_edge;
  assign answer_now   = answer_reset | answer_ready;
  // The response waits while a byte sits in the pin register, because a
  // frame that arrived before the response started is forwarded whole.
  assign send_start   = pending & ~sending & ~forwarding & ~in_valid;

  always_ff @(posedge clk_ring or negedge rst_ring_n_sync) begin
    if (!rst_ring_n_sync) begin
      req_toggle    <= 1'b0;
      outstanding   <= 1'b0;
      pending       <= 1'b0;
      sending       <= 1'b0;
      send_position <= 3'd0;
    end else begin
      if (!bb_running) begin
        req_toggle <= 1'b0;
      end else if (request_done) begin
        req_toggle <= ~req_toggle;
      end

      if (send_start) begin
        outstanding <= 1'b0;
      end else if (request_done & bb_running) begin
        outstanding <= 1'b1;
      end

      if (send_start) begin
        pending <= 1'b0;
      end else if (answer_now) begin
        pending <= 1'b1;
      end

      if (send_start) begin
        sending       <= 1'b1;
        send_position <= 3'd1;
      end else if (sending) begin
        if (send_position == 3'd4) begin
          sending <= 1'b0;
        end
        send_position <= send_position + 3'd1;
      end
    end
  end

  // Response fields, taken from clk_bb on the acknowledge edge
  always_ff @(posedge clk_ring) begin
    if (answer_reset) begin
      answer_status <= STATUS_RESET;
      answer_rdata  <= 16'h0000;
    end else if (answer_ready) begin
      answer_status <= resp_status;
      answer_rdata  <= resp_rdata;
    end
  end

  // Response frame
  always_comb begin
    case (sending ? send_position : 3'd0)
      3'd0: send_byte = NODE_ADDRESS;
      3'd1: send_byte = {req_write, 1'b1, 4'b0000, answer_status};
      3'd2: send_byte = req_addr;
      3'd3: send_byte = answer_rdata[15:8];
      default: send_byte = answer_rdata[7:0];
    endcase
  end

  // Output pins
  always_ff @(posedge clk_ring or negedge rst_ring_n_sync) begin
    if (!rst_ring_n_sync) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
      response_out   <= 1'b0;
    end else if (send_start | sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
      response_out   <= 1'b1;
    end else if (forwarding) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= hold_data;
      response_out   <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
      response_out   <= 1'b0;
    end
  end

  // ==================================================================
  // clk_bb side
  // ==================================================================

  logic req_sync;
  logic req_history;
  logic ring_running;
  logic request_edge;
  logic busy;
  logic respond;

  sync_bit #(.STAGES(3)) u_sync_req (
    .clk   (clk_bb),
    .rst_n (rst_bb_n_sync),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_bit #(.STAGES(2)) u_sync_ring_reset (
    .clk   (clk_bb),
    .rst_n (rst_bb_n_sync),
    .d     (rst_ring_n_sync),
    .q     (ring_running)
  );

  // A new request waits while an access is still running, which can only
  // be one started before a ring reset.
  assign request_edge = ring_running & (req_sync ^ req_history) & ~busy;

  always_ff @(posedge clk_bb or negedge rst_bb_n_sync) begin
    if (!rst_bb_n_sync) begin
      req_history <= 1'b0;
      busy        <= 1'b0;
      respond     <= 1'b0;
      ack_toggle  <= 1'b0;
      host_req    <= 1'b0;
    end else begin
      if (!ring_running | !busy) begin
        req_history <= req_sync;
      end

      if (request_edge) begin
        busy <= 1'b1;
      end else if (host_done) begin
        busy <= 1'b0;
      end

      if (request_edge) begin
        respond <= 1'b1;
      end else if (host_done | !ring_running) begin
        respond <= 1'b0;
      end

      if (!ring_running) begin
        ack_toggle <= 1'b0;
      end else if (host_done & respond) begin
        ack_toggle <= ~ack_toggle;
      end

      host_req <= request_edge;
    end
  end

  // Request capture
  always_ff @(posedge clk_bb) begin
    if (request_edge) begin
      host_write <= req_write;
      host_addr  <= req_addr;
      host_wdata <= req_wdata;
    end
  end

  // Response fields, held for clk_ring
  always_ff @(posedge clk_bb) begin
    if (host_done & respond & ring_running) begin
      resp_status <= host_status;
      resp_rdata  <= host_rdata;
    end
  end

endmodule
