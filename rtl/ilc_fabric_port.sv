// AXI intake, request queues, write buffer and response outputs of one fabric port.
// AW and AR go straight into in-order queues that keep each request until it is granted. W beats fill a
// 16-beat buffer in arrival order, numbered by a running beat count, and the channel movers read them out in
// grant order, so slots finish out of order and the free pointer moves past finished slots.
module ilc_fabric_port
  import ilc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        request_enable,
  input  logic                                        data_enable,
  input  logic                                        memory_error,

  // AXI write address
  input  logic                                        awvalid,
  output logic                                        awready,
  input  logic [7:0]                                  awid,
  input  logic [39:5]                                 awaddr,
  input  logic [7:0]                                  awlen,
  input  logic [2:0]                                  awsize,
  input  logic [1:0]                                  awburst,

  // AXI write data
  input  logic                                        wvalid,
  output logic                                        wready,
  input  logic [255:0]                                wdata,
  input  logic [31:0]                                 wstrb,

  // AXI write response
  output logic                                        bvalid,
  input  logic                                        bready,
  output logic [7:0]                                  bid,
  output logic [1:0]                                  bresp,

  // AXI read address
  input  logic                                        arvalid,
  output logic                                        arready,
  input  logic [7:0]                                  arid,
  input  logic [39:5]                                 araddr,
  input  logic [7:0]                                  arlen,
  input  logic [2:0]                                  arsize,
  input  logic [1:0]                                  arburst,

  // AXI read data
  output logic                                        rvalid,
  input  logic                                        rready,
  output logic [7:0]                                  rid,
  output logic [255:0]                                rdata,
  output logic [1:0]                                  rresp,
  output logic                                        rlast,

  // read queue head
  output logic                                        read_fetch_valid,
  output request_t                                    read_fetch,
  input  logic                                        read_fetch_take,
  input  logic                                        read_retire,
  input  logic                                        read_flush,

  // write queue head
  output logic                                        write_fetch_valid,
  output request_t                                    write_fetch,
  output logic [BEAT_SEQUENCE_BITS-1:0]               write_fetch_first_beat,
  input  logic                                        write_fetch_take,
  input  logic                                        write_retire,
  input  logic [BEAT_SEQUENCE_BITS-1:0]               write_retire_end_beat,
  input  logic                                        write_flush,

  // write buffer
  output logic [BEAT_SEQUENCE_BITS-1:0]               beats_received,
  input  logic [CHANNELS-1:0]                         buffer_read_request,
  input  logic [CHANNELS-1:0][BEAT_SEQUENCE_BITS-1:0] buffer_read_beat,
  output logic [CHANNELS-1:0]                         buffer_read_grant,
  output logic [255:0]                                buffer_read_data,
  output logic [31:0]                                 buffer_read_strobe,

  // beats of writes answered with an error
  input  logic                                        discard_valid,
  output logic                                        discard_ready,
  input  logic [BEAT_SEQUENCE_BITS-1:0]               discard_first_beat,
  input  logic [8:0]                                  discard_beats,
  input  logic [2:0]                                  discard_entry,
  output logic                                        discard_done,
  output logic [2:0]                                  discard_done_entry,

  // write responses in AW order
  input  logic                                        response_valid,
  output logic                                        response_ready,
  input  logic [7:0]                                  response_id,
  input  logic [1:0]                                  response_resp,

  // read data from the merge
  input  logic                                        merge_r_valid,
  output logic                                        merge_r_ready,
  input  logic [7:0]                                  merge_r_id,
  input  logic [255:0]                                merge_r_data,
  input  logic [1:0]                                  merge_r_resp,
  input  logic                                        merge_r_last
);

  localparam int SLOT_BITS = $clog2(WRITE_BUFFER_BEATS);

  // The queues take AW and AR directly; the burst check is made when a request leaves its queue.
  localparam int QUEUED_BITS = 8 + 35 + 8 + 3 + 2;

  logic aw_queue_ready;
  logic ar_queue_ready;

  assign awready = aw_queue_ready & request_enable;
  assign arready = ar_queue_ready & request_enable;

  // read queue
  logic [QUEUED_BITS-1:0]      read_fetch_bits;
  logic                        read_fetch_error;
  logic [2:0]                  read_fetch_size;
  logic [1:0]                  read_fetch_burst;

  ilc_request_queue #(
    .WIDTH(QUEUED_BITS),
    .DEPTH(QUEUE_ENTRIES)
  ) u_read_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(arvalid & request_enable),
    .push_ready(ar_queue_ready),
    .push_data({arid, araddr, arlen, arsize, arburst}),
    .mark_error(memory_error),
    .fetch_valid(read_fetch_valid),
    .fetch_data(read_fetch_bits),
    .fetch_error(read_fetch_error),
    .fetch_take(read_fetch_take),
    .retire(read_retire),
    .flush(read_flush)
  );

  // Single beats of any size and burst are served whole; longer bursts must be full-width INCR within 4 KB.
  function automatic logic unsupported(input logic [11:5] addr, input logic [7:0] len, input logic [2:0] size,
                                       input logic [1:0] burst);
    return !(len == 8'd0 || (burst == 2'b01 && size == 3'd5 && len < 8'd8 && ({1'b0, addr} + len) < 8'd128));
  endfunction

  logic [7:0]  read_fetch_id;
  logic [39:5] read_fetch_addr;
  logic [7:0]  read_fetch_len;

  assign {read_fetch_id, read_fetch_addr, read_fetch_len, read_fetch_size, read_fetch_burst} = read_fetch_bits;
  assign read_fetch.id = read_fetch_id;
  assign read_fetch.addr = read_fetch_addr;
  assign read_fetch.len = read_fetch_len;
  assign read_fetch.unsupported = unsupported(read_fetch_addr[11:5], read_fetch_len, read_fetch_size, read_fetch_burst);
  assign read_fetch.memory_error = read_fetch_error;

  // write queue, each entry with the number of its first W beat
  logic [QUEUED_BITS-1:0]                         write_fetch_bits;
  logic                                           write_fetch_error;
  logic [2:0]                                     write_fetch_size;
  logic [1:0]                                     write_fetch_burst;

  ilc_request_queue #(
    .WIDTH(QUEUED_BITS),
    .DEPTH(QUEUE_ENTRIES)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(awvalid & request_enable),
    .push_ready(aw_queue_ready),
    .push_data({awid, awaddr, awlen, awsize, awburst}),
    .mark_error(memory_error),
    .fetch_valid(write_fetch_valid),
    .fetch_data(write_fetch_bits),
    .fetch_error(write_fetch_error),
    .fetch_take(write_fetch_take),
    .retire(write_retire),
    .flush(write_flush)
  );

  logic [7:0]  write_fetch_id;
  logic [39:5] write_fetch_addr;
  logic [7:0]  write_fetch_len;

  assign {write_fetch_id, write_fetch_addr, write_fetch_len, write_fetch_size, write_fetch_burst} = write_fetch_bits;
  assign write_fetch.id = write_fetch_id;
  assign write_fetch.addr = write_fetch_addr;
  assign write_fetch.len = write_fetch_len;
  assign write_fetch.unsupported = unsupported(write_fetch_addr[11:5], write_fetch_len, write_fetch_size,
                                               write_fetch_burst);
  assign write_fetch.memory_error = write_fetch_error;

  // W beats follow AW order, so a write's first beat is the running sum of the lengths before it. The sum is
  // kept at the fetch pointer and at the oldest write, so a flush can go back to it.
  logic [BEAT_SEQUENCE_BITS-1:0] retired_end_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_fetch_first_beat <= '0;
      retired_end_beat <= '0;
    end else begin
      if (write_retire) begin
        retired_end_beat <= write_retire_end_beat;
      end
      if (write_flush) begin
        write_fetch_first_beat <= write_retire ? write_retire_end_beat : retired_end_beat;
      end else if (write_fetch_take && write_fetch_valid) begin
        write_fetch_first_beat <= write_fetch_first_beat + BEAT_SEQUENCE_BITS'(write_fetch_len) + 1'b1;
      end
    end
  end

  // write buffer slots, filled straight from the port
  logic [SLOT_BITS:0]            beats_held;
  logic [SLOT_BITS:0]            beats_held_next;
  logic                          buffer_ready;
  logic                          w_push;
  logic [WRITE_BUFFER_BEATS-1:0] slot_done;
  logic [WRITE_BUFFER_BEATS-1:0] slot_clock;
  logic [287:0]                  slot_data [WRITE_BUFFER_BEATS];
  logic [SLOT_BITS-1:0]          write_slot;
  logic [1:0]                    free_count;

  assign wready = buffer_ready & data_enable;
  assign w_push = wvalid & wready;
  assign write_slot = beats_received[SLOT_BITS-1:0];

  for (genvar slot = 0; slot < WRITE_BUFFER_BEATS; slot++) begin : g_slot
    logic [287:0] data_held;

    ilc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(w_push && write_slot == SLOT_BITS'(slot)),
      .test_enable(scan_en),
      .gclk(slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      data_held <= {wstrb, wdata};
    end

    assign slot_data[slot] = data_held;
  end

  // Up to two finished slots are freed a cycle, so a backlog of out-of-order finishes drains faster than W fills.
  // The oldest slot is kept as a one-hot pointer, and the write side sees the frees before the new beat.
  logic [WRITE_BUFFER_BEATS-1:0] free_one_hot;
  logic [WRITE_BUFFER_BEATS-1:0] free_one_hot_second;
  logic [SLOT_BITS:0]            held_after_free;
  logic [BEAT_SEQUENCE_BITS-1:0] beats_received_next;

  assign free_one_hot_second = {free_one_hot[WRITE_BUFFER_BEATS-2:0], free_one_hot[WRITE_BUFFER_BEATS-1]};

  always_comb begin
    free_count = 2'd0;
    if (beats_held != '0 && (slot_done & free_one_hot) != '0) begin
      free_count = 2'd1;
      if (beats_held != (SLOT_BITS + 1)'(1) && (slot_done & free_one_hot_second) != '0) begin
        free_count = 2'd2;
      end
    end
  end

  assign held_after_free = beats_held - (SLOT_BITS + 1)'(free_count);
  assign beats_held_next = w_push ? held_after_free + 1'b1 : held_after_free;
  assign beats_received_next = beats_received + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_received <= '0;
      beats_held <= '0;
      buffer_ready <= 1'b0;
      free_one_hot <= WRITE_BUFFER_BEATS'(1);
    end else begin
      if (w_push) begin
        beats_received <= beats_received_next;
      end
      beats_held <= beats_held_next;
      buffer_ready <= w_push ? held_after_free != (SLOT_BITS + 1)'(WRITE_BUFFER_BEATS - 1)
                             : held_after_free != (SLOT_BITS + 1)'(WRITE_BUFFER_BEATS);
      if (free_count == 2'd1) begin
        free_one_hot <= free_one_hot_second;
      end else if (free_count == 2'd2) begin
        free_one_hot <= {free_one_hot_second[WRITE_BUFFER_BEATS-2:0], free_one_hot_second[WRITE_BUFFER_BEATS-1]};
      end
    end
  end

  // Buffer read for the channel movers: the slot is chosen in one cycle and read, and marked finished, in the
  // next, from its index register, so neither the wide multiplexer nor the slot state follows the arbiter.
  logic [1:0]           read_priority;
  logic [1:0]           read_winner;
  logic                 read_any;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] read_slot_chosen;

  always_comb begin
    read_any = 1'b0;
    read_winner = read_priority;
    for (int step = 0; step < CHANNELS; step++) begin
      if (!read_any && buffer_read_request[2'(read_priority + 2'(step))]) begin
        read_any = 1'b1;
        read_winner = 2'(read_priority + 2'(step));
      end
    end
  end

  always_comb begin
    buffer_read_grant = '0;
    buffer_read_grant[read_winner] = read_any;
  end

  assign read_slot = buffer_read_beat[read_winner][SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_priority <= 2'd0;
    end else if (read_any) begin
      read_priority <= read_winner + 1'b1;
    end
  end

  logic read_chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_chosen <= 1'b0;
    end else begin
      read_chosen <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    if (read_any) begin
      read_slot_chosen <= read_slot;
    end
  end

  assign {buffer_read_strobe, buffer_read_data} = slot_data[read_slot_chosen];

  // discard of error write beats
  logic                          discard_busy;
  logic [BEAT_SEQUENCE_BITS-1:0] discard_beat;
  logic [8:0]                    discard_left;
  logic [BEAT_SEQUENCE_BITS-1:0] discard_distance;
  logic                          discard_step;

  assign discard_ready = !discard_busy;
  assign discard_distance = beats_received - discard_beat - 1'b1;
  assign discard_step = discard_busy && !discard_distance[BEAT_SEQUENCE_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_busy <= 1'b0;
      discard_done <= 1'b0;
    end else begin
      discard_done <= discard_step && discard_left == 9'd1;
      if (discard_valid && !discard_busy) begin
        discard_busy <= 1'b1;
      end else if (discard_step && discard_left == 9'd1) begin
        discard_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (discard_valid && !discard_busy) begin
      discard_beat <= discard_first_beat;
      discard_left <= discard_beats;
      discard_done_entry <= discard_entry;
    end else if (discard_step) begin
      discard_beat <= discard_beat + 1'b1;
      discard_left <= discard_left - 1'b1;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < WRITE_BUFFER_BEATS; slot++) begin
        if ((free_count != 2'd0 && free_one_hot[slot]) || (free_count == 2'd2 && free_one_hot_second[slot])) begin
          slot_done[slot] <= 1'b0;
        end else if ((read_chosen && read_slot_chosen == SLOT_BITS'(slot))
                     || (discard_step && discard_beat[SLOT_BITS-1:0] == SLOT_BITS'(slot))) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  // write responses
  // The tracker's id and response flops have no reset, so idle cycles load zeros and bid/bresp are never unknown.
  ilc_skid_buffer #(
    .WIDTH(10)
  ) u_b_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(response_valid),
    .in_ready(response_ready),
    .in_data(response_valid ? {response_id, response_resp} : 10'd0),
    .out_valid(bvalid),
    .out_ready(bready),
    .out_data({bid, bresp})
  );

  // read data
  ilc_skid_buffer #(
    .WIDTH(267)
  ) u_r_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(merge_r_valid),
    .in_ready(merge_r_ready),
    .in_data({merge_r_id, merge_r_data, merge_r_resp, merge_r_last}),
    .out_valid(rvalid),
    .out_ready(rready),
    .out_data({rid, rdata, rresp, rlast})
  );

endmodule
