// Return of copy chunks from the copy rings, in grant order.
// One lane walks the chunk at the head of the grant queue through its bank's copy ring, a half beat at a time,
// and assembled beats wait in a two-beat queue for the migration unit. A memory reset drops every chunk owed.
module ilc_merge_copy
  import ilc_pkg::*;
(
  input  logic               fclk,
  input  logic               scan_en,
  input  logic               fabric_rst_n,
  input  logic               memory_reset_seen,

  // copy grants
  input  logic               grant_valid,
  input  read_fragment_t     grant_fragment,

  // banks
  input  bank_status_t [3:0] bank_status,
  output logic [3:0]         bank_request,
  output logic [6:0]         bank_address,
  input  logic [3:0]         bank_granted,
  input  logic [3:0][127:0]  bank_read_data,
  input  logic [3:0]         bank_read_error,

  // copy data
  output logic               data_valid,
  output logic [255:0]       data,
  output logic               data_error,
  output logic               data_last,
  input  logic               data_ready
);

  localparam int GRANT_DEPTH = 4;
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic         error;
    logic         last;
    logic [255:0] data;
  } copy_beat_t;

  logic clear;

  assign clear = !fabric_rst_n || memory_reset_seen;

  // grant queue
  read_fragment_t grants [GRANT_DEPTH];
  logic [1:0]     grant_head;
  logic [1:0]     grant_tail;
  logic [2:0]     grant_count;
  logic           grant_pop;

  always_ff @(posedge fclk) begin
    if (clear) begin
      grant_head <= '0;
      grant_tail <= '0;
      grant_count <= '0;
    end else begin
      grant_head <= grant_head + {1'b0, grant_pop};
      grant_tail <= grant_tail + {1'b0, grant_valid};
      grant_count <= grant_count + {2'b00, grant_valid} - {2'b00, grant_pop};
    end
  end

  always_ff @(posedge fclk) begin
    if (grant_valid) begin
      grants[grant_tail] <= grant_fragment;
    end
  end

  // chunk being read
  logic       current_valid;
  logic [1:0] channel;
  logic [3:0] ring_address;
  logic [3:0] pairs_left;
  logic       phase_high;
  logic [3:0] offset;
  logic [4:0] written;
  logic       want_low;
  logic       want_high;
  logic       granted;
  logic       finishing;
  logic [1:0] queue_count;
  logic       landing_valid;
  logic       credit;

  assign offset = ring_address - bank_status[channel].copy_free;
  assign written = bank_status[channel].copy_written;
  assign credit = ({1'b0, queue_count} + {2'b00, landing_valid}) < 3'(QUEUE_DEPTH);
  assign want_low = current_valid && !phase_high && ({1'b0, offset} < written);
  assign want_high = current_valid && phase_high && ({1'b0, offset} + 5'd2 <= written) && credit;
  assign granted = bank_granted[channel];
  assign finishing = granted && phase_high && (pairs_left == 4'd1);
  assign grant_pop = !current_valid && (grant_count != 3'd0);

  always_comb begin
    bank_request = '0;
    bank_request[channel] = want_low || want_high;
  end

  assign bank_address = {3'b111, ring_address[3:1], phase_high};

  always_ff @(posedge fclk) begin
    if (clear) begin
      current_valid <= 1'b0;
      phase_high <= 1'b0;
    end else if (grant_pop) begin
      current_valid <= 1'b1;
      phase_high <= 1'b0;
    end else begin
      if (granted) begin
        phase_high <= !phase_high;
      end
      if (finishing) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (grant_pop) begin
      channel <= grants[grant_head].channel;
      ring_address <= grants[grant_head].entry[3:0];
      pairs_left <= grants[grant_head].beats[4:1];
    end else if (granted && phase_high) begin
      ring_address <= ring_address + 4'd2;
      pairs_left <= pairs_left - 4'd1;
    end
  end

  // beats landing from the bank a cycle later
  logic         low_landing;
  logic         low_clock;
  logic [127:0] low_data;
  logic [1:0]   landing_channel;
  logic         landing_last;
  copy_beat_t   landing_beat;

  always_ff @(posedge fclk) begin
    if (clear) begin
      low_landing <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      low_landing <= granted && !phase_high;
      landing_valid <= granted && phase_high;
    end
  end

  always_ff @(posedge fclk) begin
    if (granted && phase_high) begin
      landing_channel <= channel;
      landing_last <= pairs_left == 4'd1;
    end
  end

  ilc_clock_gate u_low_gate (
    .clk(fclk),
    .enable(low_landing),
    .test_enable(scan_en),
    .gclk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= bank_read_data[channel];
  end

  assign landing_beat.error = bank_read_error[landing_channel];
  assign landing_beat.last = landing_last;
  assign landing_beat.data = {bank_read_data[landing_channel], low_data};

  // output queue, head in slot 0
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [1:0]   queue_tag [QUEUE_DEPTH];
  logic         pop;
  logic [1:0]   push_slot;

  assign pop = (queue_count != 2'd0) && data_ready && !memory_reset_seen;
  assign push_slot = queue_count - {1'b0, pop};

  always_ff @(posedge fclk) begin
    if (clear) begin
      queue_count <= '0;
      queue_tag[0] <= '0;
      queue_tag[1] <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, landing_valid} - {1'b0, pop};
      if (landing_valid && push_slot == 2'd0) begin
        queue_tag[0] <= {landing_beat.error, landing_beat.last};
      end else if (pop) begin
        queue_tag[0] <= queue_tag[1];
      end
      if (landing_valid && push_slot == 2'd1) begin
        queue_tag[1] <= {landing_beat.error, landing_beat.last};
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (landing_valid && push_slot == 2'd0) begin
      queue_data[0] <= landing_beat.data;
    end else if (pop) begin
      queue_data[0] <= queue_data[1];
    end
    if (landing_valid && push_slot == 2'd1) begin
      queue_data[1] <= landing_beat.data;
    end
  end

  assign data_valid = (queue_count != 2'd0) && !memory_reset_seen;
  assign data = queue_data[0];
  assign {data_error, data_last} = queue_tag[0];

  grant_queue_bound: assert property (@(posedge fclk) disable iff (clear)
    grant_valid |-> grant_count < 3'(GRANT_DEPTH) || grant_pop);

endmodule
