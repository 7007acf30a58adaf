// Write data of one channel, from the port buffers and the copy chunk buffer into the channel write FIFO.
// Granted write fragments queue here in grant order. The mover fetches their beats one at a time into a staging
// register, as soon as each beat has reached its port buffer, and sends each beat as two channel beats. While the
// memory side is in reset the beats are still fetched, to free the buffer, but never sent.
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

  // chunk buffer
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
  logic                      head_valid;
  write_job_t                head;
  logic                      head_discard;

  assign job_ready = (job_tail - job_head) != (INDEX_BITS + 1)'(ENTRIES);
  assign job_push = job_valid & job_ready;
  assign head_valid = job_tail != job_head;
  assign head = job_entry[job_head[INDEX_BITS-1:0]];
  assign head_discard = job_discard[job_head[INDEX_BITS-1:0]] || memory_error;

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

  // beat fetch
  logic [2:0]                    fetch_beat;
  logic [BEAT_SEQUENCE_BITS-1:0] fetch_sequence;
  logic [BEAT_SEQUENCE_BITS-1:0] fetch_distance;
  logic                          from_copy;
  logic                          arrived;
  logic                          staging_accept;
  logic                          fetch;
  logic                          fetch_last;

  assign from_copy = head.source == SOURCE_COPY;
  assign fetch_sequence = head.first_beat + BEAT_SEQUENCE_BITS'(fetch_beat);
  assign fetch_distance = beats_received[head.source[0]] - fetch_sequence - 1'b1;
  assign arrived = !fetch_distance[BEAT_SEQUENCE_BITS-1];
  assign fetch_last = 4'(fetch_beat) + 4'd1 == head.beats;

  assign buffer_read_beat = fetch_sequence;
  assign buffer_read_request[0] = head_valid && !from_copy && !head.source[0] && arrived && staging_accept;
  assign buffer_read_request[1] = head_valid && !from_copy && head.source[0] && arrived && staging_accept;
  assign copy_read = head_valid && from_copy && staging_accept;
  assign copy_read_beat = fetch_beat;
  assign fetch = copy_read || (buffer_read_grant & buffer_read_request) != 2'b00;
  assign job_pop = fetch && fetch_last;
  assign copy_fetched = copy_read && fetch_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_beat <= 3'd0;
    end else if (job_pop) begin
      fetch_beat <= 3'd0;
    end else if (fetch) begin
      fetch_beat <= fetch_beat + 1'b1;
    end
  end

  // staging beat
  logic         staging_valid;
  logic         staging_half;
  logic         staging_last;
  logic         staging_discard;
  logic         staging_copy;
  logic         staging_port;
  logic [2:0]   staging_entry;
  logic         staging_second;
  logic [255:0] staging_data;
  logic [31:0]  staging_strobe;
  logic         write_accept;
  logic         beat_finished;

  assign write_valid = staging_valid && !staging_discard && !memory_error;
  assign write_accept = write_valid && write_ready;
  assign beat_finished = staging_valid && staging_half && (write_accept || staging_discard || memory_error);
  assign staging_accept = !staging_valid || beat_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
      staging_half <= 1'b0;
    end else if (fetch) begin
      staging_valid <= 1'b1;
      staging_half <= 1'b0;
    end else if (beat_finished) begin
      staging_valid <= 1'b0;
      staging_half <= 1'b0;
    end else if (staging_valid && (write_accept || staging_discard || memory_error)) begin
      staging_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      staging_last <= fetch_last;
      staging_discard <= head_discard;
      staging_copy <= from_copy;
      staging_port <= head.source[0];
      staging_entry <= head.entry;
      staging_second <= head.fragment;
      if (from_copy) begin
        staging_data <= copy_read_data;
        staging_strobe <= '1;
      end else if (head.source[0]) begin
        staging_data <= buffer_read_data[1];
        staging_strobe <= buffer_read_strobe[1];
      end else begin
        staging_data <= buffer_read_data[0];
        staging_strobe <= buffer_read_strobe[0];
      end
    end else if (memory_error) begin
      staging_discard <= 1'b1;
    end
  end

  assign write_data = staging_half ? staging_data[255:128] : staging_data[127:0];
  assign write_mask = staging_half ? staging_strobe[31:16] : staging_strobe[15:0];
  assign write_last = staging_last && staging_half;

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_done <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      fragment_done <= beat_finished && staging_last && !staging_copy;
      copy_done <= beat_finished && staging_last && staging_copy && !staging_discard && !memory_error;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_finished && staging_last) begin
      fragment_done_port <= staging_port;
      fragment_done_entry <= staging_entry;
      fragment_done_second <= staging_second;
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
