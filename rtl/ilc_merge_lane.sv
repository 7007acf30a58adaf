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
  output logic         offer_taken,

  // bank
  input  logic [6:0]   fabric_free,
  input  logic [6:0]   fabric_written,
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

  localparam logic [7:0] FABRIC_SIZE = 8'(FABRIC_RING_ENTRIES);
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

  // entries written ahead of the read address
  logic [7:0]  offset;
  logic [7:0]  written;

  assign written = {1'b0, fabric_written};

  always_comb begin
    if (address >= fabric_free) begin
      offset = {1'b0, address - fabric_free};
    end else begin
      offset = {1'b0, address} + FABRIC_SIZE - {1'b0, fabric_free};
    end
  end

  assign want_low = current_valid && !phase_high && (offset < written) && !memory_reset_seen;
  assign want_high = current_valid && phase_high && (offset + 8'd2 <= written) && !memory_reset_seen;
  assign read_address = {address[6:1], phase_high};

  assign index = current_index;
  assign id = current_id;
  assign fragment_end = pairs_left == 4'd1;
  assign read_end = fragment_end && current_final;

  // fragment sequencing
  logic finishing;
  logic advance;

  assign finishing = granted && phase_high && fragment_end;
  assign advance = !current_valid || finishing;
  assign offer_taken = offer_valid && !next_valid && !memory_reset_seen;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n || memory_reset_seen) begin
      current_valid <= 1'b0;
      phase_high <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (advance) begin
        phase_high <= 1'b0;
        current_valid <= next_valid || offer_taken;
      end else if (granted) begin
        phase_high <= !phase_high;
      end
      if (offer_taken && !advance) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (advance) begin
      if (next_valid) begin
        current_index <= next.index;
        current_id <= next.id;
        address <= next.entry;
        pairs_left <= next.beats[4:1];
        current_final <= next.final_fragment;
      end else begin
        current_index <= offer.index;
        current_id <= offer.id;
        address <= offer.entry;
        pairs_left <= offer.beats[4:1];
        current_final <= offer.final_fragment;
      end
    end else if (granted && phase_high) begin
      address <= (address == FABRIC_LAST_PAIR) ? 7'd0 : address + 7'd2;
      pairs_left <= pairs_left - 4'd1;
    end
    if (offer_taken && !advance) begin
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
