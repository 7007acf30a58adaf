// Write data of one channel, from the port buffers and the copy chunk buffer into the channel write FIFO.
// Granted write fragments queue here in grant order. The mover asks for their beats one at a time, as soon as
// each beat has reached its port buffer, and the beat arrives one cycle after the port grants the read. Beats
// wait in a two-beat queue whose head is sent as two channel beats. While the memory side is in reset the beats
// are still fetched, to free the buffer, but never sent.
module ilc_write_mover
  import ilc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   memory_error,
  input  logic                                   align,

  // granted fragments
  output logic                                   job_ready,
  input  logic                                   job_valid,
  input  write_job_t                             job,

  // port buffers
  input  logic [1:0][BEAT_SEQUENCE_BITS-1:0]     beats_received,
  output logic [1:0]                             buffer_read_request,
  output logic [BEAT_SEQUENCE_BITS-1:0]          buffer_read_beat,
  input  logic [1:0]                             buffer_read_grant,
  input  logic [1:0][255:0]                      buffer_read_data,
  input  logic [1:0][31:0]                       buffer_read_strobe,

  // chunk buffer, read one cycle after the request
  output logic                                   copy_read,
  output logic [2:0]                             copy_read_beat,
  input  logic [255:0]                           copy_read_data,
  output logic                                   copy_fetched,
  output logic                                   copy_done,

  // channel write FIFO
  output logic                                   write_valid,
  input  logic                                   write_ready,
  output logic [127:0]                           write_data,
  output logic [15:0]                            write_mask,
  output logic                                   write_last,
  input  logic [7:0]                             writes_sent,
  output logic [7:0]                             writes_pushed,

  // fragment completion for the write trackers
  output logic                                   fragment_done,
  output logic                                   fragment_done_port,
  output logic [2:0]                             fragment_done_entry,
  output logic                                   fragment_done_second
);

  localparam int ENTRIES = WRITE_JOB_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // job queue
  write_job_t                job_entry [ENTRIES];
  logic [ENTRIES-1:0]        job_discard;
  logic [INDEX_BITS:0]       job_tail;
  logic [INDEX_BITS:0]       job_head;
  logic                      job_push;
  logic                      job_pop;
  logic                      queue_valid;
  write_job_t                queue_head;

  assign job_ready = (job_tail - job_head) != (INDEX_BITS + 1)'(ENTRIES);
  assign job_push = job_valid & job_ready;
  assign queue_valid = job_tail != job_head;
  assign queue_head = job_entry[job_head[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_tail <= '0;
      job_head <= '0;
    end else begin
      job_tail <= job_tail + (INDEX_BITS + 1)'(job_push);
      job_head <= job_head + (INDEX_BITS + 1)'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (job_push && job_tail[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
        job_entry[index] <= job;
        job_discard[index] <= memory_error;
      end else if (memory_error) begin
        job_discard[index] <= 1'b1;
      end
    end
  end

  // job being fetched, with the number of its next beat
  logic                          current_valid;
  logic [1:0]                    current_source;
  logic [BEAT_SEQUENCE_BITS-1:0] current_sequence;
  logic [3:0]                    current_left;
  logic [2:0]                    current_beat;
  logic [2:0]                    current_entry;
  logic                          current_second;
  logic                          current_discard;

  // beat requests, at most two beats held or on the way
  logic [BEAT_SEQUENCE_BITS-1:0] fetch_distance;
  logic                          from_copy;
  logic                          arrived;
  logic                          room;
  logic                          request;
  logic                          fetch;
  logic                          fetch_last;
  logic [1:0]                    held_count;
  logic                          incoming;

  assign from_copy = current_source == SOURCE_COPY;

  // Arrival of the next beat is registered: the distance to the beats received is compared for the beat now
  // wanted, the one after it and the first beat of the next job, and the fetch picks one. It sees a beat one
  // cycle after the buffer does.
  logic [BEAT_SEQUENCE_BITS-1:0] next_distance;
  logic                          arrived_same;
  logic                          arrived_after;
  logic                          arrived_next;

  assign fetch_distance = beats_received[current_source[0]] - current_sequence;
  assign next_distance = beats_received[queue_head.source[0]] - queue_head.first_beat;
  assign arrived_same = !fetch_distance[BEAT_SEQUENCE_BITS-1] && fetch_distance != '0;
  assign arrived_after = !fetch_distance[BEAT_SEQUENCE_BITS-1] && fetch_distance > BEAT_SEQUENCE_BITS'(1);
  assign arrived_next = !next_distance[BEAT_SEQUENCE_BITS-1] && next_distance != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else if (job_pop) begin
      arrived <= arrived_next;
    end else if (fetch) begin
      arrived <= arrived_after;
    end else begin
      arrived <= arrived_same;
    end
  end
  assign fetch_last = current_left == 4'd1;
  assign room = 2'(incoming) + held_count < 2'd2;
  assign request = current_valid && room && (from_copy || arrived);

  assign buffer_read_beat = current_sequence;
  assign buffer_read_request[0] = request && !from_copy && !current_source[0];
  assign buffer_read_request[1] = request && !from_copy && current_source[0];
  assign fetch = (request && from_copy) || (buffer_read_grant & buffer_read_request) != 2'b00;
  assign job_pop = queue_valid && (!current_valid || (fetch && fetch_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (job_pop) begin
      current_valid <= 1'b1;
    end else if (fetch && fetch_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      current_source <= queue_head.source;
      current_sequence <= queue_head.first_beat;
      current_left <= queue_head.beats;
      current_beat <= 3'd0;
      current_entry <= queue_head.entry;
      current_second <= queue_head.fragment;
      current_discard <= job_discard[job_head[INDEX_BITS-1:0]] || memory_error;
    end else begin
      if (fetch) begin
        current_sequence <= current_sequence + 1'b1;
        current_left <= current_left - 1'b1;
        current_beat <= current_beat + 1'b1;
      end
      if (memory_error) begin
        current_discard <= 1'b1;
      end
    end
  end

  // beat on the way
  logic         incoming_copy;
  logic         incoming_port;
  logic         incoming_last;
  logic         incoming_discard;
  logic [2:0]   incoming_entry;
  logic         incoming_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming <= 1'b0;
      copy_read <= 1'b0;
      copy_fetched <= 1'b0;
    end else begin
      incoming <= fetch;
      copy_read <= request && from_copy;
      copy_fetched <= request && from_copy && fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      copy_read_beat <= current_beat;
      incoming_copy <= from_copy;
      incoming_port <= current_source[0];
      incoming_last <= fetch_last;
      incoming_discard <= current_discard || memory_error;
      incoming_entry <= current_entry;
      incoming_second <= current_second;
    end
  end

  // two-beat queue, the head is sent half by half
  typedef struct packed {
    logic         last;
    logic         discard;
    logic         copy;
    logic         port;
    logic [2:0]   entry;
    logic         second;
    logic [31:0]  strobe;
    logic [255:0] data;
  } held_beat_t;

  held_beat_t held [2];
  held_beat_t arriving;
  logic       held_head;
  logic       held_tail;
  logic       half;
  held_beat_t sending;
  logic       sending_discard;
  logic       write_accept;
  logic       beat_finished;

  always_comb begin
    arriving.last = incoming_last;
    arriving.discard = incoming_discard || memory_error;
    arriving.copy = incoming_copy;
    arriving.port = incoming_port;
    arriving.entry = incoming_entry;
    arriving.second = incoming_second;
    if (incoming_copy) begin
      arriving.data = copy_read_data;
      arriving.strobe = '1;
    end else begin
      arriving.data = buffer_read_data[incoming_port];
      arriving.strobe = buffer_read_strobe[incoming_port];
    end
  end

  assign sending = held[held_head];
  assign sending_discard = sending.discard || memory_error;
  assign write_valid = held_count != 2'd0 && !sending_discard;
  assign write_accept = write_valid && write_ready;
  assign beat_finished = held_count != 2'd0 && half && (write_accept || sending_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head <= 1'b0;
      held_tail <= 1'b0;
      held_count <= 2'd0;
      half <= 1'b0;
    end else begin
      held_tail <= held_tail ^ incoming;
      held_head <= held_head ^ beat_finished;
      held_count <= held_count + 2'(incoming) - 2'(beat_finished);
      if (beat_finished) begin
        half <= 1'b0;
      end else if (held_count != 2'd0 && (write_accept || sending_discard)) begin
        half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (incoming && held_tail == 1'(index)) begin
        held[index] <= arriving;
      end else if (memory_error) begin
        held[index].discard <= 1'b1;
      end
    end
  end

  assign write_data = half ? sending.data[255:128] : sending.data[127:0];
  assign write_mask = half ? sending.strobe[31:16] : sending.strobe[15:0];
  assign write_last = sending.last && half;

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_done <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      fragment_done <= beat_finished && sending.last && !sending.copy;
      copy_done <= beat_finished && sending.last && sending.copy && !sending_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_finished && sending.last) begin
      fragment_done_port <= sending.port;
      fragment_done_entry <= sending.entry;
      fragment_done_second <= sending.second;
    end
  end

  // The push count restarts from the channel's own count whenever the memory side has been emptied by a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || align) begin
      writes_pushed <= writes_sent;
    end else begin
      writes_pushed <= writes_pushed + 8'(write_accept);
    end
  end

endmodule
