// AXI intake, request queues, write buffer and response outputs of one fabric port.
// AW and AR pass a skid buffer into in-order queues that keep each request until it is granted. W beats fill a
// 16-beat buffer in arrival order, numbered by a running beat count, and the channel movers read them out in
// grant order, so slots free out of order and the free pointer moves past finished slots.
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

  localparam int ADDRESS_WIDTH = 8 + 35 + 8 + 3 + 2;
  localparam int SLOT_BITS = $clog2(WRITE_BUFFER_BEATS);

  // address intake
  logic                     aw_in_ready;
  logic                     aw_out_valid;
  logic                     aw_out_ready;
  logic [ADDRESS_WIDTH-1:0] aw_out_data;
  logic                     ar_in_ready;
  logic                     ar_out_valid;
  logic                     ar_out_ready;
  logic [ADDRESS_WIDTH-1:0] ar_out_data;

  ilc_skid_buffer #(
    .WIDTH(ADDRESS_WIDTH)
  ) u_aw_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(awvalid & request_enable),
    .in_ready(aw_in_ready),
    .in_data({awid, awaddr, awlen, awsize, awburst}),
    .out_valid(aw_out_valid),
    .out_ready(aw_out_ready),
    .out_data(aw_out_data)
  );

  ilc_skid_buffer #(
    .WIDTH(ADDRESS_WIDTH)
  ) u_ar_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(arvalid & request_enable),
    .in_ready(ar_in_ready),
    .in_data({arid, araddr, arlen, arsize, arburst}),
    .out_valid(ar_out_valid),
    .out_ready(ar_out_ready),
    .out_data(ar_out_data)
  );

  assign awready = aw_in_ready & request_enable;
  assign arready = ar_in_ready & request_enable;

  // burst check
  logic [7:0]                    aw_id;
  logic [39:5]                   aw_addr;
  logic [7:0]                    aw_len;
  logic [2:0]                    aw_size;
  logic [1:0]                    aw_burst;
  logic                          aw_supported;
  logic [7:0]                    ar_id;
  logic [39:5]                   ar_addr;
  logic [7:0]                    ar_len;
  logic [2:0]                    ar_size;
  logic [1:0]                    ar_burst;
  logic                          ar_supported;
  logic [BEAT_SEQUENCE_BITS-1:0] next_first_beat;

  assign {aw_id, aw_addr, aw_len, aw_size, aw_burst} = aw_out_data;
  assign {ar_id, ar_addr, ar_len, ar_size, ar_burst} = ar_out_data;

  // Single beats of any size and burst are served whole; longer bursts must be full-width INCR within 4 KB.
  assign aw_supported = aw_len == 8'd0
                        || (aw_burst == 2'b01 && aw_size == 3'd5 && aw_len < 8'd8
                            && ({1'b0, aw_addr[11:5]} + aw_len) < 8'd128);
  assign ar_supported = ar_len == 8'd0
                        || (ar_burst == 2'b01 && ar_size == 3'd5 && ar_len < 8'd8
                            && ({1'b0, ar_addr[11:5]} + ar_len) < 8'd128);

  // The queues keep all but the memory error flag, which they track per entry.
  localparam int QUEUED_BITS = $bits(request_t) - 1;

  // read queue
  logic [QUEUED_BITS-1:0]      read_fetch_bits;
  logic                        read_fetch_error;

  ilc_request_queue #(
    .WIDTH(QUEUED_BITS),
    .DEPTH(QUEUE_ENTRIES)
  ) u_read_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(ar_out_valid),
    .push_ready(ar_out_ready),
    .push_data({ar_id, ar_addr, ar_len, !ar_supported}),
    .mark_error(memory_error),
    .fetch_valid(read_fetch_valid),
    .fetch_data(read_fetch_bits),
    .fetch_error(read_fetch_error),
    .fetch_take(read_fetch_take),
    .retire(read_retire),
    .flush(read_flush)
  );

  assign read_fetch = {read_fetch_bits, read_fetch_error};

  // write queue, each entry with the number of its first W beat
  logic [QUEUED_BITS+BEAT_SEQUENCE_BITS-1:0]     write_fetch_bits;
  logic                                           write_fetch_error;
  logic                                           aw_push;

  ilc_request_queue #(
    .WIDTH(QUEUED_BITS + BEAT_SEQUENCE_BITS),
    .DEPTH(QUEUE_ENTRIES)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(aw_out_valid),
    .push_ready(aw_out_ready),
    .push_data({aw_id, aw_addr, aw_len, !aw_supported, next_first_beat}),
    .mark_error(memory_error),
    .fetch_valid(write_fetch_valid),
    .fetch_data(write_fetch_bits),
    .fetch_error(write_fetch_error),
    .fetch_take(write_fetch_take),
    .retire(write_retire),
    .flush(write_flush)
  );

  assign write_fetch = {write_fetch_bits[QUEUED_BITS+BEAT_SEQUENCE_BITS-1:BEAT_SEQUENCE_BITS], write_fetch_error};
  assign write_fetch_first_beat = write_fetch_bits[BEAT_SEQUENCE_BITS-1:0];

  assign aw_push = aw_out_valid & aw_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first_beat <= '0;
    end else if (aw_push) begin
      next_first_beat <= next_first_beat + BEAT_SEQUENCE_BITS'(aw_len) + 1'b1;
    end
  end

  // write buffer slots, filled straight from the port
  logic [BEAT_SEQUENCE_BITS-1:0] beats_freed;
  logic [SLOT_BITS:0]            beats_held;
  logic [SLOT_BITS:0]            beats_held_next;
  logic                          buffer_ready;
  logic                          w_push;
  logic [WRITE_BUFFER_BEATS-1:0] slot_done;
  logic [WRITE_BUFFER_BEATS-1:0] slot_clock;
  logic [287:0]                  slot_data [WRITE_BUFFER_BEATS];
  logic [SLOT_BITS-1:0]          write_slot;
  logic [SLOT_BITS-1:0]          free_slot;
  logic [SLOT_BITS-1:0]          free_slot_second;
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
  assign free_slot = beats_freed[SLOT_BITS-1:0];
  assign free_slot_second = free_slot + 1'b1;

  always_comb begin
    free_count = 2'd0;
    if (beats_held != '0 && slot_done[free_slot]) begin
      free_count = 2'd1;
      if (beats_held != (SLOT_BITS + 1)'(1) && slot_done[free_slot_second]) begin
        free_count = 2'd2;
      end
    end
  end

  assign beats_held_next = beats_held + (SLOT_BITS + 1)'(w_push) - (SLOT_BITS + 1)'(free_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_received <= '0;
      beats_freed <= '0;
      beats_held <= '0;
      buffer_ready <= 1'b0;
    end else begin
      beats_received <= beats_received + BEAT_SEQUENCE_BITS'(w_push);
      beats_freed <= beats_freed + BEAT_SEQUENCE_BITS'(free_count);
      beats_held <= beats_held_next;
      buffer_ready <= beats_held_next != (SLOT_BITS + 1)'(WRITE_BUFFER_BEATS);
    end
  end

  // buffer read for the channel movers
  logic [1:0]           read_priority;
  logic [1:0]           read_winner;
  logic                 read_any;
  logic [SLOT_BITS-1:0] read_slot;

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
  assign {buffer_read_strobe, buffer_read_data} = slot_data[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_priority <= 2'd0;
    end else if (read_any) begin
      read_priority <= read_winner + 1'b1;
    end
  end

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
        if ((free_count != 2'd0 && free_slot == SLOT_BITS'(slot))
            || (free_count == 2'd2 && free_slot_second == SLOT_BITS'(slot))) begin
          slot_done[slot] <= 1'b0;
        end else if ((read_any && read_slot == SLOT_BITS'(slot))
                     || (discard_step && discard_beat[SLOT_BITS-1:0] == SLOT_BITS'(slot))) begin
          slot_done[slot] <= 1'b1;
        end
      end
    end
  end

  // write responses
  ilc_skid_buffer #(
    .WIDTH(10)
  ) u_b_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(response_valid),
    .in_ready(response_ready),
    .in_data({response_id, response_resp}),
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
