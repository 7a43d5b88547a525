// ====================================================================
// ring_host.sv
// Register ring host and ring output monitor
// ====================================================================

`timescale 1ns/1ps

module ring_host (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import asrc_tb_pkg::*;

  localparam logic [7:0] NODE = 8'h2A;

  localparam int OK          = 0;
  localparam int BAD_ADDRESS = 3;

  // response deadline in clk_ring cycles
  int timeout = 200;

  // ------------------------------------------------------------------
  // Cycle count
  // ------------------------------------------------------------------

  // The bench drives and samples the ring on falling edges, away from the
  // edge at which the node registers its pins. A byte driven or seen there
  // is on the wire in cycle cycle, between rising edges cycle and cycle + 1.
  longint cycle = 0;

  always @(posedge clk_ring)
    cycle++;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------

  frame_t     frames [$];
  frame_t     building;
  int         responses = 0;

  // ring_out counts once rst_ring_n has been asserted
  bit         watching = 1'b0;

  initial building.length = 0;

  always @(negedge rst_ring_n)
    watching = 1'b1;

  always @(negedge clk_ring) begin
    if (watching) begin
      if (rst_ring_n !== 1'b1 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b during rst_ring_n", ring_out_valid));
      else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (rst_ring_n === 1'b1 && ring_out_valid === 1'b1) begin
        if (building.length == 0)
          building.first = cycle;
        building.bytes[building.length] = ring_out_data;
        building.length++;
        if (building.length == 5) begin
          note_response(building);
          frames.push_back(building);
          building.length = 0;
        end
      end else if (building.length != 0) begin
        frames.push_back(building);
        building.length = 0;
      end
    end
  end

  // A write is noted at clk_ring edge k + 2 and taken back unless it is
  // answered OK, so that the bench's register values change at the edge
  // that takes the write
  bit          write_sent = 1'b0;
  int          write_number = -1;
  logic [7:0]  write_address;

  function automatic void note_response(input frame_t frame);
    if (!write_sent || frame.bytes[0] != NODE || frame.bytes[1][7:6] != 2'b11)
      return;
    write_sent = 0;
    if (frame.bytes[1][3:0] != OK || frame.bytes[2] != write_address)
      take_back(write_number);
  endfunction

  // A write cut by rst_ring_n before clk_ring edge k + 2 is not noted,
  // and one that no response answers within the deadline is taken back.
  int ring_resets = 0;
  int frame_resets = 0;

  always @(negedge rst_ring_n)
    ring_resets++;

  task automatic note_request(input logic [7:0] address, input logic [15:0] data,
                              input int resets_before);
    int number;
    repeat (2) @(posedge clk_ring);
    if (ring_resets != resets_before)
      return;
    number = note_write(address, data);
    write_number = number;
    write_address = address;
    write_sent = 1;
    for (int i = 0; i < timeout && write_sent && write_number == number; i++)
      @(posedge clk_ring);
    if (write_sent && write_number == number) begin
      take_back(number);
      write_sent = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------

  // Every frame goes out from the one process below, and the tasks that
  // tests call only post a command and wait: the simulator inlines each
  // task call, so heavy tasks would be copied at every call site.
  localparam int SEND   = 0;
  localparam int ACCESS = 1;

  bit          pending = 1'b0;
  int          command;
  logic [7:0]  command_bytes [$];
  bit          command_now;
  bit          command_write;
  logic [7:0]  command_address;
  int          command_expected;
  logic [15:0] command_data;
  logic [15:0] command_mask;
  int          result_status;
  logic [15:0] result_data;
  bit          result_answered;

  longint sent_first;
  longint sent_last;
  longint sent_last_bb;   // clk_bb edge count at the edge that samples the last byte
  real    sent_last_time; // time of that edge

  task automatic run_command();
    pending = 1'b1;
    wait (!pending);
  endtask

  // Bytes go out in consecutive cycles. With now set, the first byte is put
  // on the wire at once, so that the next rising edge samples it.
  task automatic send_bytes(input logic [7:0] bytes [$], input bit now = 1'b0);
    command = SEND;
    command_bytes = bytes;
    command_now = now;
    run_command();
  endtask

  function automatic void request_bytes(input bit write, input logic [7:0] address,
                                        input logic [15:0] data, ref logic [7:0] bytes [$]);
    bytes.push_back(NODE);
    bytes.push_back({write, 7'b0});
    bytes.push_back(address);
    bytes.push_back(write ? data[15:8] : 8'h00);
    bytes.push_back(write ? data[7:0] : 8'h00);
  endfunction

  task automatic send_request(input bit write, input logic [7:0] address,
                              input logic [15:0] data, input bit now = 1'b0);
    command = SEND;
    command_bytes.delete();
    request_bytes(write, address, data, command_bytes);
    command_now = now;
    run_command();
  endtask

  // one access; answered is 0 if no frame came before the deadline, and a
  // negative expected status checks none
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output int status, output logic [15:0] read_data, output bit answered);
    command = ACCESS;
    command_write = write;
    command_address = address;
    command_data = data;
    command_expected = -1;
    command_mask = 16'h0000;
    run_command();
    status = result_status;
    read_data = result_data;
    answered = result_answered;
  endtask

  task automatic access_expect(input bit write, input logic [7:0] address, input logic [15:0] data,
                               input int expected, output logic [15:0] read_data);
    command = ACCESS;
    command_write = write;
    command_address = address;
    command_data = data;
    command_expected = expected;
    command_mask = 16'h0000;
    run_command();
    read_data = result_data;
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    command = ACCESS;
    command_write = 1'b1;
    command_address = address;
    command_data = data;
    command_expected = OK;
    command_mask = 16'h0000;
    run_command();
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] data);
    command = ACCESS;
    command_write = 1'b0;
    command_address = address;
    command_data = 16'h0000;
    command_expected = OK;
    command_mask = 16'h0000;
    run_command();
    data = result_data;
  endtask

  // the read data must equal expected under the mask
  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected,
                             input logic [15:0] mask);
    command = ACCESS;
    command_write = 1'b0;
    command_address = address;
    command_data = expected;
    command_expected = OK;
    command_mask = mask;
    run_command();
  endtask

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  // waits up to the deadline for the next frame; returns 0 if none came
  task automatic next_frame(output frame_t frame, output bit got, input int cycles);
    got = 0;
    for (int i = 0; i < cycles && frames.size() == 0; i++)
      @(posedge clk_ring);
    if (frames.size() != 0) begin
      frame = frames.pop_front();
      got = 1;
    end
  endtask

  function automatic bit is_response(input frame_t frame);
    return frame.length == 5 && frame.bytes[0] == NODE && frame.bytes[1][6];
  endfunction

  // checks every field of a response to the request just sent
  function automatic void check_response(input frame_t frame, input bit write,
                                         input logic [7:0] address, input string what);
    if (frame.length != 5) begin
      fail($sformatf("%s: %0d-byte frame 0x%02x 0x%02x ... in place of a response", what,
                     frame.length, frame.bytes[0], frame.bytes[1]));
      return;
    end
    if (frame.bytes[0] != NODE)
      fail($sformatf("%s: response node 0x%02x", what, frame.bytes[0]));
    if (frame.bytes[1][7] != write || frame.bytes[1][6] != 1'b1 || frame.bytes[1][5:4] != 2'b00)
      fail($sformatf("%s: response byte 1 is 0x%02x", what, frame.bytes[1]));
    if (frame.bytes[2] != address)
      fail($sformatf("%s: response address 0x%02x", what, frame.bytes[2]));
    if (write && (frame.bytes[3] != 0 || frame.bytes[4] != 0))
      fail($sformatf("%s: write response data 0x%02x%02x", what, frame.bytes[3], frame.bytes[4]));
    if (frame.bytes[1][3:0] == BAD_ADDRESS && (frame.bytes[3] != 0 || frame.bytes[4] != 0))
      fail($sformatf("%s: BAD_ADDRESS with data 0x%02x%02x", what, frame.bytes[3], frame.bytes[4]));
    if (frame.bytes[1][3:0] > BAD_ADDRESS)
      fail($sformatf("%s: status %0d", what, frame.bytes[1][3:0]));
    if (frame.first < sent_last + 3)
      fail($sformatf("%s: response %0d cycles after the request", what, frame.first - sent_last));
  endfunction

  // nothing left over on ring_out that no test took
  function automatic void check_drained(input string what);
    if (building.length != 0 || frames.size() != 0)
      fail($sformatf("%s: %0d frames and %0d bytes on ring_out that no request asked for", what,
                     frames.size(), building.length));
  endfunction

  // no frame of any kind for the given number of cycles
  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge clk_ring);
    while (building.length != 0)
      @(posedge clk_ring);
    if (frames.size() != 0) begin
      fail($sformatf("%s: %0d unexpected frames on ring_out, the first %0d bytes from 0x%02x 0x%02x at cycle %0d",
                     what, frames.size(), frames[0].length, frames[0].bytes[0], frames[0].bytes[1],
                     frames[0].first));
      frames.delete();
    end
  endtask

  // ------------------------------------------------------------------
  // Command process
  // ------------------------------------------------------------------

  initial begin : server
    frame_t frame;
    string what;
    forever begin
      wait (pending);

      // request frame
      if (command == ACCESS) begin
        what = $sformatf("%s 0x%02x", command_write ? "write" : "read", command_address);
        if (frames.size() != 0) begin
          fail($sformatf("%s: %0d unexpected frames on ring_out before the request", what,
                         frames.size()));
          frames.delete();
        end
        command_bytes.delete();
        request_bytes(command_write, command_address, command_write ? command_data : 16'h0000,
                      command_bytes);
        command_now = 0;
      end
      foreach (command_bytes[i]) begin
        if (!(i == 0 && command_now)) begin
          @(posedge clk_ring);
          @(negedge clk_ring);
        end
        ring_in_valid = 1'b1;
        ring_in_data = command_bytes[i];
        if (i == 0) begin
          sent_first = cycle;
          frame_resets = ring_resets;
        end
        sent_last = cycle;
      end
      @(posedge clk_ring);
      sent_last_bb = bb_edge;
      sent_last_time = $realtime;
      if (command_bytes.size() == 5 && command_bytes[0] == NODE && command_bytes[1] == 8'h80)
        fork
          note_request(command_bytes[2], {command_bytes[3], command_bytes[4]}, frame_resets);
        join_none
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;

      // response
      if (command == ACCESS) begin
        for (int i = 0; i < timeout && frames.size() == 0; i++)
          @(posedge clk_ring);
        result_answered = frames.size() != 0;
        result_status = -1;
        result_data = 16'h0000;
        if (result_answered) begin
          frame = frames.pop_front();
          check_response(frame, command_write, command_address, what);
          responses++;
          result_status = frame.bytes[1][3:0];
          result_data = {frame.bytes[3], frame.bytes[4]};
        end
        if (command_expected >= 0) begin
          if (!result_answered)
            fail($sformatf("%s: no response", what));
          else if (result_status != command_expected)
            fail($sformatf("%s: status %0d, expected %0d", what, result_status, command_expected));
          else if ((result_data & command_mask) != (command_data & command_mask))
            fail($sformatf("%s: 0x%04x, expected 0x%04x under mask 0x%04x", what, result_data,
                           command_data, command_mask));
        end
      end
      pending = 1'b0;
    end
  end

endmodule
