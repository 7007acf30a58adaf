// Assembly lane of one fabric port on one reorder bank.
// The lane streams one fragment at a time from its bank, reading the low half of a beat and then the high half,
// each as soon as its entry is written. A second fragment waits in a holding slot so that the lane moves from
// one fragment to the next without a bubble. High-half reads need the port's output token.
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

  // bank
  input  logic [6:0]   fabric_free,
  input  logic [6:0]   fabric_write,
  input  logic         fabric_full,
  output logic         want_low,
  output logic         want_high,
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

  localparam logic [6:0] FABRIC_LAST_PAIR = 7'(FABRIC_RING_ENTRIES - 2);

  // fragment being read
  logic        current_valid;
  logic [4:0]  current_index;
  logic [7:0]  current_id;
  logic [6:0]  address;
  logic [3:0]  pairs_left;
  logic        current_final;
  logic        phase_high;

  // fragment waiting
  logic        next_valid;
  lane_offer_t next;

  // Entries from the free address up to the write address are written, so the check needs no arithmetic.
  logic [6:0] read_entry;
  logic       entry_written;

  assign read_entry = {address[6:1], phase_high};

  always_comb begin
    if (fabric_free <= fabric_write) begin
      entry_written = fabric_full || ((read_entry >= fabric_free) && (read_entry < fabric_write));
    end else begin
      entry_written = (read_entry >= fabric_free) || (read_entry < fabric_write);
    end
  end

  assign want_low = current_valid && !phase_high && entry_written && !memory_reset_seen;
  assign want_high = current_valid && phase_high && entry_written && !memory_reset_seen;
  assign read_address = read_entry;

  assign index = current_index;
  assign id = current_id;
  assign fragment_end = pairs_left == 4'd1;
  assign read_end = fragment_end && current_final;

  // fragment sequencing
  logic finishing;
  logic advance;
  logic offer_taken;

  assign finishing = granted && phase_high && fragment_end;
  assign advance = !current_valid || finishing;
  assign free = !next_valid;
  assign idle = !current_valid && !next_valid;
  assign offer_taken = offer_valid && free && !memory_reset_seen;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n || memory_reset_seen) begin
      current_valid <= 1'b0;
      phase_high <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (advance) begin
        phase_high <= 1'b0;
        current_valid <= next_valid;
      end else if (granted) begin
        phase_high <= !phase_high;
      end
      if (offer_taken) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (advance) begin
      current_index <= next.index;
      current_id <= next.id;
      address <= next.entry;
      pairs_left <= next.beats[4:1];
      current_final <= next.final_fragment;
    end else if (granted && phase_high) begin
      address <= (address == FABRIC_LAST_PAIR) ? 7'd0 : address + 7'd2;
      pairs_left <= pairs_left - 4'd1;
    end
    if (offer_taken) begin
      next <= offer;
    end
  end

  // low half of the beat
  logic low_landing;
  logic low_clock;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      low_landing <= 1'b0;
    end else begin
      low_landing <= granted && !phase_high;
    end
  end

  ilc_clock_gate u_low_gate (
    .clk(fclk),
    .enable(low_landing),
    .test_enable(scan_en),
    .gclk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= read_data;
  end

  offer_fits: assert property (@(posedge fclk) disable iff (!fabric_rst_n)
    offer_taken |-> offer.beats >= 5'd2 && !offer.beats[0] && !offer.entry[0]);

endmodule
