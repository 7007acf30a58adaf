// Issue stage of one port: the mapped read and write queue heads either ask the request crossbar for a grant or,
// when they are answered with an error, go straight to their trackers. A request to the page under copy waits
// here and keeps the later requests of its queue behind it. Whenever the mapping state changes, nothing is issued
// in that cycle and both queues fetch again from their oldest request, so every grant uses the current mapping.
module ilc_issue
  import ilc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          memory_error,
  input  logic                          layout_change,
  input  logic                          store_forward,
  output logic                          flush,

  // mapped heads, lane 0 reads and lane 1 writes
  input  logic [1:0]                    issue_valid,
  input  mapped_request_t [1:0]         issue_request,
  output logic [1:0]                    issue_take,
  input  logic [BEAT_SEQUENCE_BITS-1:0] write_end_beat,
  input  logic [BEAT_SEQUENCE_BITS-1:0] write_first_beat,
  input  logic [27:0]                   write_page,
  input  logic [BEAT_SEQUENCE_BITS-1:0] beats_received,

  // request crossbar
  output logic                          read_ask,
  output logic                          write_ask,
  input  logic                          read_granted,
  input  logic                          write_granted,

  // read tracker
  input  logic                          read_tracker_ready,
  input  logic [CHANNELS-1:0][6:0]      bank_next_fabric,
  output logic                          read_grant_valid,
  output read_grant_t                   read_grant,

  // write tracker
  input  logic                          write_tracker_ready,
  input  logic [2:0]                    write_tracker_entry,
  output logic                          write_allocate,
  output logic [7:0]                    write_allocate_id,
  output logic [1:0]                    write_allocate_resp,
  output logic                          write_allocate_two_fragments,
  output logic [27:0]                   write_allocate_page,

  // error write beats
  input  logic                          discard_ready,
  output logic                          discard_valid,
  output logic [BEAT_SEQUENCE_BITS-1:0] discard_first_beat,
  output logic [8:0]                    discard_beats,
  output logic [2:0]                    discard_entry
);

  mapped_request_t read_request;
  mapped_request_t write_request;
  logic            memory_error_before;
  logic            read_error;
  logic            write_error;
  logic            read_answer;
  logic            write_answer;
  logic [BEAT_SEQUENCE_BITS-1:0] end_distance;
  logic            write_data_in;

  assign read_request = issue_request[0];
  assign write_request = issue_request[1];

  // the crossbar reads the channels and fragments
  logic unused_fields;

  assign unused_fields = ^{read_request.channels, write_request.channels, write_request.fragment};

  // The queues mark their entries at a memory reset, so the mapped copies are fetched again on both edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_error_before <= 1'b0;
    end else begin
      memory_error_before <= memory_error;
    end
  end

  assign flush = layout_change || memory_error != memory_error_before;

  // heads answered without a channel
  assign read_error = read_request.resp != RESP_OKAY || memory_error;
  assign write_error = write_request.resp != RESP_OKAY || memory_error;
  assign read_answer = issue_valid[0] && !flush && read_error && read_tracker_ready;
  assign write_answer = issue_valid[1] && !flush && write_error && write_tracker_ready && discard_ready;

  // A store-and-forward write asks once all its beats are in the buffer. The check is registered, and it is
  // trusted only for a request that was already in place a cycle earlier.
  logic write_same;
  logic write_data_seen;

  assign end_distance = beats_received - write_end_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_same <= 1'b0;
      write_data_seen <= 1'b0;
    end else begin
      write_same <= issue_valid[1] && !issue_take[1] && !flush;
      write_data_seen <= !end_distance[BEAT_SEQUENCE_BITS-1];
    end
  end

  assign write_data_in = write_same && write_data_seen;

  // heads that ask for a grant
  assign read_ask = issue_valid[0] && !flush && !read_error && !read_request.held && read_tracker_ready;
  assign write_ask = issue_valid[1] && !flush && !write_error && !write_request.held && write_tracker_ready
                     && (!store_forward || write_data_in);

  assign issue_take[0] = read_answer || read_granted;
  assign issue_take[1] = write_answer || write_granted;

  // Read tracker entry, a cycle after the grant, with the bank reservation made by the crossbar. A memory reset
  // that starts in between drops the reservation, so the read goes to the tracker as an error read.
  read_grant_t read_grant_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant_valid <= 1'b0;
    end else begin
      read_grant_valid <= read_answer || read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_answer || read_granted) begin
      read_grant_held.id <= read_request.id;
      read_grant_held.len <= read_request.len;
      read_grant_held.resp <= read_error ? (read_request.resp == RESP_OKAY ? RESP_SLVERR : read_request.resp)
                                         : RESP_OKAY;
      read_grant_held.fragments <= read_error ? 2'd0 : read_request.fragments;
      for (int index = 0; index < 2; index++) begin
        read_grant_held.fragment[index].channel <= read_request.fragment[index].channel;
        read_grant_held.fragment[index].entry <= bank_next_fabric[read_request.fragment[index].channel];
        read_grant_held.fragment[index].beats <= read_request.fragment[index].beats;
      end
    end
  end

  always_comb begin
    read_grant = read_grant_held;
    if (memory_error && read_grant_held.fragments != 2'd0) begin
      read_grant.fragments = 2'd0;
      read_grant.resp = RESP_SLVERR;
    end
  end

  // write tracker entry
  assign write_allocate = write_answer || write_granted;
  assign write_allocate_id = write_request.id;
  assign write_allocate_resp = write_error ? (write_request.resp == RESP_OKAY ? RESP_SLVERR : write_request.resp)
                                           : RESP_OKAY;
  assign write_allocate_two_fragments = write_request.fragments == 2'd2;
  assign write_allocate_page = write_page;

  assign discard_valid = write_answer;
  assign discard_first_beat = write_first_beat;
  assign discard_beats = 9'(write_request.len) + 9'd1;
  assign discard_entry = write_tracker_entry;

endmodule
