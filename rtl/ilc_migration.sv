// Copy engine of a migration: moves the page at the copy pointer from the old layout to the new one.
// A page is sixteen 256 B chunks. Each chunk is read from its old-layout channel into the copy ring of that bank,
// lands in the chunk buffer, and is written to its new-layout channel; the next chunk's read is granted while
// the buffer drains, so its data wait in the copy ring. A chunk read with an error is read once more and a second
// error fails the migration. The page counts as copied when every copy write has left its channel's write FIFO.
module ilc_migration
  import ilc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             memory_error,

  // region unit
  input  logic                             copy_active,
  input  logic                             copy_start,
  input  logic [PAGE_INDEX_BITS-1:0]       pointer,
  input  layout_t                          old_layout,
  input  layout_t                          new_layout,
  input  logic                             page_busy,
  output logic                             page_copied,
  output logic                             copy_failed,

  // request crossbar
  output logic                             copy_ask,
  output logic                             copy_write,
  output logic [1:0]                       copy_channel,
  output logic [33:0]                      copy_addr,
  input  logic                             copy_granted,

  // copy data from the merge
  input  logic                             copy_data_valid,
  input  logic [255:0]                     copy_data,
  input  logic                             copy_data_error,
  input  logic                             copy_data_last,
  output logic                             copy_data_ready,

  // write movers
  input  logic [CHANNELS-1:0]              copy_read,
  input  logic [CHANNELS-1:0][2:0]         copy_read_beat,
  output logic [255:0]                     copy_read_data,
  input  logic [CHANNELS-1:0]              copy_fetched,
  input  logic [CHANNELS-1:0]              copy_done,
  input  logic [CHANNELS-1:0][7:0]         writes_pushed,
  input  logic [CHANNELS-1:0][7:0]         writes_sent
);

  // A 256 B chunk sits in one granule: its lane picks the channel and its row the channel address. The place
  // is found in two registered steps, rows first, then the channel base is added.
  typedef struct packed {
    logic [1:0]  channel;
    logic [25:0] row;
    logic [21:0] channel_base;
  } chunk_row_t;

  function automatic chunk_row_t chunk_row(input layout_t layout, input logic [23:0] chunk_offset);
    logic [1:0]  count_log;
    logic [23:0] granule_index;
    logic [1:0]  lane;
    logic [23:0] row;
    logic [23:0] granule_offset;
    chunk_row_t  result;
    int          set_bits;
    case (layout.mask)
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: count_log = 2'd1;
      4'b1111: count_log = 2'd2;
      default: count_log = 2'd0;
    endcase
    granule_index = chunk_offset >> layout.granule;
    granule_offset = chunk_offset & ~(24'hFFFFFF << layout.granule);
    lane = 2'(granule_index) & ~(2'b11 << count_log);
    row = granule_index >> count_log;
    result.channel = 2'd0;
    set_bits = 0;
    for (int bit_index = 0; bit_index < CHANNELS; bit_index++) begin
      if (layout.mask[bit_index]) begin
        if (set_bits == int'(lane)) begin
          result.channel = 2'(bit_index);
        end
        set_bits = set_bits + 1;
      end
    end
    result.row = 26'(row << layout.granule) | 26'(granule_offset);
    result.channel_base = layout.channel_base;
    return result;
  endfunction

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_WRITING
  } buffer_state_t;

  logic                running;
  logic [4:0]          read_chunk;
  logic [4:0]          written_chunks;
  logic                read_outstanding;
  logic                read_abandoned;
  logic                retried;
  buffer_state_t       buffer_state;
  logic [3:0]          buffer_chunk;
  logic                buffer_error;
  logic [2:0]          fill_beat;
  logic [255:0]        chunk_buffer [8];
  logic                restart_wait;

  // mapping of the chunks to read and to write, one cycle behind the counters
  logic [27:0]         read_place;
  logic [27:0]         write_place;

  layout_t    old_layout_held;
  layout_t    new_layout_held;
  chunk_row_t read_row;
  chunk_row_t write_row;

  always_ff @(posedge clk) begin
    old_layout_held <= old_layout;
    new_layout_held <= new_layout;
    read_row <= chunk_row(old_layout_held, {pointer, read_chunk[3:0]});
    write_row <= chunk_row(new_layout_held, {pointer, buffer_chunk});
    read_place <= {read_row.channel, {read_row.channel_base, 4'd0} + read_row.row};
    write_place <= {write_row.channel, {write_row.channel_base, 4'd0} + write_row.row};
  end

  // requests to the crossbar, the write of a full buffer first
  logic place_settled;
  logic want_write;
  logic want_read;

  // The layouts, the rows and the places are registered one after the other, so a change needs three cycles to
  // show.
  logic [1:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || copy_start || restart_wait || (copy_data_valid && copy_data_ready)) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign place_settled = quiet_cycles == 2'd3;

  // The crossbar grants a cycle after it decides, so a grant is judged by the kind asked for in the deciding
  // cycle.
  logic granted_write;
  logic read_granted;
  logic write_granted;

  always_ff @(posedge clk) begin
    granted_write <= copy_write;
  end

  assign read_granted = copy_granted && !granted_write;
  assign write_granted = copy_granted && granted_write;

  assign want_write = running && buffer_state == BUFFER_FULL && !buffer_error && place_settled;
  assign want_read = running && !read_chunk[4] && !read_outstanding && !page_busy && place_settled;
  assign copy_ask = (want_write || want_read) && !memory_error;
  assign copy_write = want_write;
  assign copy_channel = want_write ? write_place[27:26] : read_place[27:26];
  assign copy_addr = {want_write ? write_place[25:0] : read_place[25:0], 8'd0};

  // chunk buffer
  logic chunk_ready;
  logic chunk_beat;
  logic read_returned;

  assign chunk_ready = running && (buffer_state == BUFFER_EMPTY || buffer_state == BUFFER_FILLING);
  assign copy_data_ready = chunk_ready || read_abandoned;
  assign chunk_beat = copy_data_valid && chunk_ready && !read_abandoned;
  assign read_returned = copy_data_valid && copy_data_ready && copy_data_last;

  for (genvar beat = 0; beat < 8; beat++) begin : g_chunk
    logic         beat_clock;
    logic [255:0] data_held;

    ilc_clock_gate u_beat_gate (
      .clk(clk),
      .enable(chunk_beat && fill_beat == 3'(beat)),
      .test_enable(scan_en),
      .gclk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      data_held <= copy_data;
    end

    assign chunk_buffer[beat] = data_held;
  end

  always_comb begin
    copy_read_data = chunk_buffer[0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (copy_read[channel]) begin
        copy_read_data = chunk_buffer[copy_read_beat[channel]];
      end
    end
  end

  // The copy read owed by the merge outlives its run. A run that ends or starts over before its read has
  // returned leaves the read's beats to be taken and dropped, and the next run's first read waits for them.
  logic run_ends;

  assign run_ends = !copy_active || copy_start;

  always_ff @(posedge clk) begin
    if (!rst_n || memory_error) begin
      read_outstanding <= 1'b0;
      read_abandoned <= 1'b0;
    end else begin
      if (read_granted) begin
        read_outstanding <= 1'b1;
      end else if (read_returned) begin
        read_outstanding <= 1'b0;
      end

      if (run_ends && (read_granted || (read_outstanding && !read_returned))) begin
        read_abandoned <= 1'b1;
      end else if (read_returned) begin
        read_abandoned <= 1'b0;
      end
    end
  end

  // page done rule
  logic [CHANNELS-1:0]      target_valid;
  logic [CHANNELS-1:0][7:0] target;
  logic [CHANNELS-1:0]      target_reached;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      target_reached[channel] = !(8'(writes_sent[channel] - target[channel]) >= 8'd128);
    end
  end

  logic [2:0] done_count;

  always_comb begin
    done_count = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      done_count = done_count + 3'(copy_done[channel]);
    end
  end

  // Copy writes granted and not yet complete are counted across runs, because a write of a stopped run can sit
  // in its mover behind a channel that holds wready low. A run starts with those as stale and counts only the
  // completions beyond them as its own, so it never ends its page early. The write granted in the cycle after a
  // start was asked for by the run before. A memory reset discards every owed copy write without a completion.
  logic       run_starts;
  logic       run_started;
  logic [4:0] writes_owed;
  logic [4:0] owed_next;
  logic [4:0] stale_writes;
  logic [4:0] stale_next;
  logic [2:0] stale_done;
  logic [2:0] own_done;

  assign run_starts = copy_start || restart_wait;
  assign owed_next = writes_owed + 5'(write_granted) - 5'(done_count);
  assign stale_next = stale_writes + 5'(run_started && write_granted);
  assign stale_done = stale_next < 5'(done_count) ? 3'(stale_next) : done_count;
  assign own_done = done_count - stale_done;

  always_ff @(posedge clk) begin
    if (!rst_n || memory_error) begin
      run_started <= 1'b0;
      writes_owed <= 5'd0;
      stale_writes <= 5'd0;
    end else begin
      run_started <= run_starts;
      writes_owed <= owed_next;
      if (run_starts) begin
        stale_writes <= owed_next;
      end else begin
        stale_writes <= stale_next - 5'(stale_done);
      end
    end
  end

  // copy progress
  always_ff @(posedge clk) begin
    if (!rst_n || !copy_active) begin
      running <= 1'b0;
      read_chunk <= 5'd0;
      written_chunks <= 5'd0;
      retried <= 1'b0;
      buffer_state <= BUFFER_EMPTY;
      buffer_chunk <= 4'd0;
      buffer_error <= 1'b0;
      fill_beat <= 3'd0;
      target_valid <= '0;
      page_copied <= 1'b0;
      copy_failed <= 1'b0;
      restart_wait <= 1'b0;
    end else if (memory_error) begin
      // The memory side drops every copy read and write in flight, so the page starts again after the reset.
      running <= 1'b0;
      restart_wait <= running || restart_wait || copy_start;
      read_chunk <= 5'd0;
      written_chunks <= 5'd0;
      buffer_state <= BUFFER_EMPTY;
      buffer_error <= 1'b0;
      fill_beat <= 3'd0;
      target_valid <= '0;
      page_copied <= 1'b0;
      copy_failed <= 1'b0;
    end else begin
      page_copied <= 1'b0;
      copy_failed <= 1'b0;

      if (copy_start || restart_wait) begin
        running <= 1'b1;
        restart_wait <= 1'b0;
        read_chunk <= 5'd0;
        written_chunks <= 5'd0;
        retried <= 1'b0;
        buffer_state <= BUFFER_EMPTY;
        buffer_chunk <= 4'd0;
        buffer_error <= 1'b0;
        fill_beat <= 3'd0;
        target_valid <= '0;
      end else if (running) begin
        // data landing in the buffer
        if (chunk_beat) begin
          fill_beat <= fill_beat + 1'b1;
          if (buffer_state == BUFFER_EMPTY) begin
            buffer_state <= BUFFER_FILLING;
            buffer_chunk <= read_chunk[3:0];
            buffer_error <= copy_data_error;
          end else begin
            buffer_error <= buffer_error || copy_data_error;
          end
          if (copy_data_last) begin
            fill_beat <= 3'd0;
            // A chunk with a read error is dropped and read again once; a second error ends the copy.
            if (buffer_error || copy_data_error) begin
              buffer_state <= BUFFER_EMPTY;
              if (retried) begin
                running <= 1'b0;
                copy_failed <= 1'b1;
              end
              retried <= 1'b1;
            end else begin
              buffer_state <= BUFFER_FULL;
              read_chunk <= read_chunk + 1'b1;
              retried <= 1'b0;
            end
          end
        end

        // write grant and the movers taking the chunk
        if (write_granted) begin
          buffer_state <= BUFFER_WRITING;
        end
        if (copy_fetched != '0) begin
          buffer_state <= BUFFER_EMPTY;
        end

        // Completion on the channel. A target is dropped as soon as the channel has sent past it, because the
        // 8-bit distance wraps after 128 beats of other writes.
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (copy_done[channel]) begin
            target_valid[channel] <= 1'b1;
            target[channel] <= writes_pushed[channel];
          end else if (target_reached[channel]) begin
            target_valid[channel] <= 1'b0;
          end
        end
        written_chunks <= written_chunks + 5'(own_done);
        if (written_chunks[4] && target_valid == '0) begin
          running <= 1'b0;
          page_copied <= 1'b1;
        end
      end
    end
  end

endmodule
