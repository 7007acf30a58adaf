// Assembly lane of one fabric port on one reorder bank.
// Low halves of beats are read ahead into a four-entry queue as soon as their entries are written, and a high half
// is read when the lane holds the port's output token, so a lane that has read ahead returns a beat every cycle.
// The second fragment of a read is read ahead the same way while the first one still streams from another bank,
// but its high halves wait until the first fragment's last beat has been issued. A further fragment waits in a
// holding slot so that the lane moves on without a bubble.
module ilc_merge_lane
  import ilc_pkg::*;
(
  input  logic         fclk,
  input  logic         scan_en,
  input  logic         fabric_rst_n,
  input  logic         memory_reset_seen,

  // fragment from the read tracker
  input  logic         offer_valid,
  input  lane_offer_t  offer,
  output logic         free,
  output logic         idle,

  // first fragment finishing in this cycle
  input  logic         release_valid,
  input  logic [4:0]   release_index,

  // bank
  input  logic [6:0]   fabric_free,
  input  logic [6:0]   fabric_write,
  input  logic         fabric_full,
  input  logic         fabric_moved,
  output logic         want_high,
  input  logic         token,
  output logic         request,
  output logic [6:0]   read_address,
  input  logic         granted,
  input  logic [127:0] read_data,

  // beat being issued
  output logic [4:0]   index,
  output logic [7:0]   id,
  output logic         fragment_end,
  output logic         read_end,
  output logic [127:0] low_data
);

  localparam int LOW_DEPTH = 4;
  localparam logic [6:0] FABRIC_LAST_PAIR = 7'(FABRIC_RING_ENTRIES - 2);

  function automatic logic [6:0] next_pair(input logic [6:0] pair);
    next_pair = (pair == FABRIC_LAST_PAIR) ? 7'd0 : pair + 7'd2;
  endfunction

  // Entries from the free address up to the write address are written. The entry at the write address is
  // written too once the synchronized count has moved, which lets a waiting lane go a cycle earlier.
  function automatic logic written(input logic [6:0] entry, input logic [6:0] free_entry,
                                   input logic [6:0] write_entry, input logic full, input logic moved);
    logic in_range;
    if (free_entry <= write_entry) begin
      in_range = full || ((entry >= free_entry) && (entry < write_entry));
    end else begin
      in_range = (entry >= free_entry) || (entry < write_entry);
    end
    written = in_range || (moved && (entry == write_entry));
  endfunction

  // fragment being read
  logic        current_valid;
  logic [4:0]  current_index;
  logic [7:0]  current_id;
  logic        current_final;
  logic        released;
  logic [6:0]  low_pair;
  logic [3:0]  lows_left;
  logic [6:0]  high_pair;
  logic [3:0]  highs_left;
  logic [2:0]  lows_ahead;

  // fragment waiting
  logic        next_valid;
  lane_offer_t next;

  // requests
  logic [6:0]  low_entry;
  logic [6:0]  high_entry;
  logic        want_low;
  logic        take_high;
  logic        low_granted;
  logic        high_granted;

  assign low_entry = {low_pair[6:1], 1'b0};
  assign high_entry = {high_pair[6:1], 1'b1};

  assign want_low = current_valid && (lows_left != 4'd0) && (lows_ahead != 3'(LOW_DEPTH)) &&
                    written(low_entry, fabric_free, fabric_write, fabric_full, fabric_moved) && !memory_reset_seen;
  assign want_high = current_valid && released && (highs_left != 4'd0) && (lows_ahead != 3'd0) &&
                     written(high_entry, fabric_free, fabric_write, fabric_full, fabric_moved) && !memory_reset_seen;
  assign take_high = want_high && token;
  assign request = take_high || want_low;
  assign read_address = take_high ? high_entry : low_entry;
  assign high_granted = granted && take_high;
  assign low_granted = granted && !take_high;

  assign index = current_index;
  assign id = current_id;
  assign fragment_end = highs_left == 4'd1;
  assign read_end = fragment_end && current_final;

  // fragment sequencing
  logic advance;
  logic offer_taken;
  logic release_current;
  logic release_next;
  logic release_offer;

  assign advance = !current_valid || (high_granted && fragment_end);
  assign free = !next_valid;
  assign idle = !current_valid && !next_valid;
  assign offer_taken = offer_valid && free && !memory_reset_seen;
  assign release_current = release_valid && (release_index == current_index);
  assign release_next = release_valid && (release_index == next.index);
  assign release_offer = release_valid && (release_index == offer.index);

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n || memory_reset_seen) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      lows_ahead <= '0;
    end else begin
      if (advance) begin
        current_valid <= next_valid;
      end
      if (offer_taken) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
      lows_ahead <= lows_ahead + {2'b00, low_granted} - {2'b00, high_granted};
    end
  end

  always_ff @(posedge fclk) begin
    if (advance) begin
      current_index <= next.index;
      current_id <= next.id;
      current_final <= next.final_fragment;
      released <= next.released || release_next;
      low_pair <= next.entry;
      high_pair <= next.entry;
      lows_left <= next.beats[4:1];
      highs_left <= next.beats[4:1];
    end else begin
      released <= released || release_current;
      if (low_granted) begin
        low_pair <= next_pair(low_pair);
        lows_left <= lows_left - 4'd1;
      end
      if (high_granted) begin
        high_pair <= next_pair(high_pair);
        highs_left <= highs_left - 4'd1;
      end
    end
    if (offer_taken) begin
      next <= offer;
      next.released <= offer.released || release_offer;
    end else begin
      next.released <= next.released || release_next;
    end
  end

  // low halves read ahead
  logic [127:0] low_queue [LOW_DEPTH];
  logic [1:0]   low_tail;
  logic [1:0]   low_head;
  logic [1:0]   landing_slot;
  logic [1:0]   consumed_slot;
  logic         low_landing;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n || memory_reset_seen) begin
      low_tail <= '0;
      low_head <= '0;
      low_landing <= 1'b0;
    end else begin
      low_landing <= low_granted;
      if (low_granted) begin
        low_tail <= low_tail + 2'd1;
      end
      if (high_granted) begin
        low_head <= low_head + 2'd1;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (low_granted) begin
      landing_slot <= low_tail;
    end
    if (high_granted) begin
      consumed_slot <= low_head;
    end
  end

  for (genvar i = 0; i < LOW_DEPTH; i++) begin : g_low
    logic low_clock;

    ilc_clock_gate u_gate (
      .clk(fclk),
      .enable(low_landing && (landing_slot == 2'(i))),
      .test_enable(scan_en),
      .gclk(low_clock)
    );

    logic [127:0] slot;

    always_ff @(posedge low_clock) begin
      slot <= read_data;
    end

    assign low_queue[i] = slot;
  end

  assign low_data = low_queue[consumed_slot];

  offer_fits: assert property (@(posedge fclk) disable iff (!fabric_rst_n)
    offer_taken |-> offer.beats >= 5'd2 && !offer.beats[0] && !offer.entry[0]);

endmodule
