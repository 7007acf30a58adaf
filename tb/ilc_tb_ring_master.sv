// Configuration ring master and pass-through monitor
module ilc_tb_ring_master #(
  parameter logic [5:0] STATION = 6'd1,
  parameter int ASSERT_SLACK = 3,
  parameter int RELEASE_SLACK = 4
) (
  input  logic        rclk,
  input  logic        reset_n,
  output logic        ring_in_valid,
  output logic [1:0]  ring_in_kind,
  output logic [5:0]  ring_in_station,
  output logic [9:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_kind,
  input  logic [5:0]  ring_out_station,
  input  logic [9:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [5:0] station;
    logic [9:0] addr;
    logic [31:0] data;
    logic [31:0] tag;
  } packet_t;

  packet_t send_queue [$];
  packet_t sent;
  packet_t previous;
  int next_tag = 1;
  int answer_kind [int];
  logic [31:0] answer_data [int];

  bit checking = 1'b0;
  int low_cycles = 0;
  int since_release = 1000;
  longint unsigned errors = 0;
  longint unsigned packets_checked = 0;
  longint unsigned packets_dropped = 0;

  function automatic bit own_request(input packet_t packet);
    return packet.valid && (packet.kind == KIND_READ || packet.kind == KIND_WRITE) && packet.station == STATION;
  endfunction

  // packet queue
  function automatic int queue_packet(input logic [1:0] kind, input logic [5:0] station, input logic [9:0] addr,
                                      input logic [31:0] data);
    packet_t packet;
    packet.valid = 1'b1;
    packet.kind = kind;
    packet.station = station;
    packet.addr = addr;
    packet.data = data;
    packet.tag = 32'(next_tag);
    next_tag++;
    send_queue.push_back(packet);
    return int'(packet.tag);
  endfunction

  function automatic void queue_empty_slot();
    packet_t packet;
    packet = '0;
    send_queue.push_back(packet);
  endfunction

  function automatic bit answered(input int tag);
    return answer_kind.exists(tag);
  endfunction

  // kind 2 or 3 as answered, or -1 when the packet was dropped in a reset
  task automatic wait_answer(input int tag, output int kind, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!answer_kind.exists(tag) && waited < 200) begin
      @(posedge rclk);
      waited++;
    end
    if (!answer_kind.exists(tag)) begin
      $display("BENCH FAIL ring: no answer to packet %0d at %t", tag, $realtime);
      errors++;
      kind = -1;
      data = '0;
    end else begin
      kind = answer_kind[tag];
      data = answer_data[tag];
      answer_kind.delete(tag);
      answer_data.delete(tag);
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [9:0] addr, input logic [31:0] data,
                        output int answer, output logic [31:0] read_data);
    int tag;
    tag = queue_packet(kind, STATION, addr, data);
    wait_answer(tag, answer, read_data);
  endtask

  function automatic bit same_packet(input packet_t expected);
    return ring_out_valid && ring_out_kind == expected.kind && ring_out_station == expected.station
           && ring_out_addr == expected.addr && ring_out_data == expected.data;
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_station = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    sent = '0;
    previous = '0;
  end

  always @(posedge rclk) begin
    bit strict;
    bit must_be_quiet;
    packet_t upcoming;

    if (!reset_n) begin
      low_cycles++;
      since_release = 0;
    end else begin
      low_cycles = 0;
      if (since_release < 1000) since_release++;
    end
    strict = reset_n && since_release > RELEASE_SLACK;
    must_be_quiet = !reset_n && low_cycles > ASSERT_SLACK;

    // what leaves now answers what entered one cycle ago
    if (checking) begin
      if (must_be_quiet && ring_out_valid) begin
        $display("BENCH FAIL ring: ring_out_valid high in ring reset at %t", $realtime);
        errors++;
      end else if (previous.valid && own_request(previous)) begin
        if (ring_out_valid) begin
          bit good;
          good = (ring_out_kind == KIND_RESPONSE || ring_out_kind == KIND_ERROR) && ring_out_station == STATION
                 && ring_out_addr == previous.addr;
          if (ring_out_kind == KIND_ERROR && ring_out_data != 32'd0) good = 1'b0;
          if (previous.kind == KIND_WRITE && ring_out_kind == KIND_RESPONSE && ring_out_data != previous.data) good = 1'b0;
          if (!good) begin
            $display("BENCH FAIL ring: answer kind %0d station %0d addr %h data %h to request kind %0d addr %h data %h at %t",
                     ring_out_kind, ring_out_station, ring_out_addr, ring_out_data, previous.kind, previous.addr,
                     previous.data, $realtime);
            errors++;
          end
          answer_kind[int'(previous.tag)] = int'(ring_out_kind);
          answer_data[int'(previous.tag)] = ring_out_data;
          packets_checked++;
        end else if (strict) begin
          $display("BENCH FAIL ring: request kind %0d addr %h not answered one cycle later at %t",
                   previous.kind, previous.addr, $realtime);
          errors++;
          answer_kind[int'(previous.tag)] = -1;
          answer_data[int'(previous.tag)] = '0;
        end else begin
          answer_kind[int'(previous.tag)] = -1;
          answer_data[int'(previous.tag)] = '0;
          packets_dropped++;
        end
      end else if (previous.valid) begin
        if (same_packet(previous)) begin
          packets_checked++;
        end else if (strict || ring_out_valid) begin
          $display("BENCH FAIL ring: packet kind %0d station %0d addr %h data %h not passed one cycle later (out valid %0d kind %0d station %0d addr %h data %h) at %t",
                   previous.kind, previous.station, previous.addr, previous.data, ring_out_valid, ring_out_kind,
                   ring_out_station, ring_out_addr, ring_out_data, $realtime);
          errors++;
        end else begin
          packets_dropped++;
        end
      end else if (ring_out_valid) begin
        $display("BENCH FAIL ring: packet out of an empty slot at %t", $realtime);
        errors++;
      end
    end

    previous = sent;
    previous.valid = ring_in_valid;

    // next slot
    upcoming = '0;
    if (send_queue.size() != 0) upcoming = send_queue.pop_front();
    sent = upcoming;
    ring_in_valid <= sent.valid;
    ring_in_kind <= sent.kind;
    ring_in_station <= sent.station;
    ring_in_addr <= sent.addr;
    ring_in_data <= sent.data;
  end

endmodule
