// Outstanding reads of one fabric port, with their fragments and reorder addresses.
// Reads of one ID are chained in grant order and only the oldest one (the head) is offered to the merge, each
// fragment to the lane of its bank, the second as soon as the first is in a lane. Fragments whose data are
// complete go first, then one whose data have started, and a lane with nothing to do takes a fragment before its
// data when no other read of the port waits on that bank. Error reads, and the rest of every read owed when the
// memory side is reset, go to the error lane, which answers them without bank data.
module ilc_read_tracker
  import ilc_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic               fclk,
  input  logic               scan_en,
  input  logic               fabric_rst_n,
  input  logic               memory_reset_seen,

  // grants from the request crossbar
  input  logic               grant_valid,
  input  read_grant_t        grant,
  output logic               ready,

  // merge
  input  bank_status_t [3:0] bank_status,
  output tracker_offers_t    offers,
  input  merge_progress_t    progress
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [7:0] FABRIC_SIZE = 8'(FABRIC_RING_ENTRIES);

  typedef logic [ENTRIES-1:0] entry_mask_t;
  typedef logic [INDEX_BITS-1:0] entry_index_t;

  function automatic entry_index_t lowest(input entry_mask_t mask);
    lowest = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = entry_index_t'(i);
      end
    end
  endfunction

  // first set bit at or after start, wrapping round
  function automatic entry_index_t rotating(input entry_mask_t mask, input entry_index_t start);
    entry_mask_t upper;
    upper = mask & ~((entry_mask_t'(1) << start) - entry_mask_t'(1));
    rotating = (upper != '0) ? lowest(upper) : lowest(mask);
  endfunction

  function automatic entry_mask_t one_hot(input entry_index_t index);
    one_hot = entry_mask_t'(1) << index;
  endfunction

  function automatic entry_index_t after(input entry_index_t index);
    after = (index == entry_index_t'(ENTRIES - 1)) ? '0 : index + entry_index_t'(1);
  endfunction

  // fields written at grant
  read_grant_t entry [ENTRIES];

  // state
  entry_mask_t  valid;
  entry_mask_t  head;
  entry_mask_t  has_successor;
  entry_mask_t  first_taken;
  entry_mask_t  second_taken;
  entry_mask_t  first_done;
  entry_mask_t  answering;
  entry_mask_t  failed;
  entry_mask_t  flags_valid;
  entry_mask_t  data_started;
  entry_mask_t  data_complete;
  entry_index_t successor [ENTRIES];
  logic [3:0]   beats_issued [ENTRIES];

  // beats issued by the merge, taken a cycle late
  beat_issue_t  issue;
  entry_mask_t  issued;
  entry_mask_t  retiring;
  entry_mask_t  advancing;
  entry_mask_t  promoted;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      issue <= '0;
    end else begin
      issue <= progress.issue;
    end
  end

  assign issued = issue.valid ? one_hot(entry_index_t'(issue.index)) : '0;
  assign retiring = issue.read_end ? issued : '0;
  assign advancing = (issue.fragment_end && !issue.read_end) ? issued : '0;
  assign promoted = (issue.valid && issue.read_end && has_successor[entry_index_t'(issue.index)]) ?
                    one_hot(successor[entry_index_t'(issue.index)]) : '0;

  // allocation
  entry_index_t allocate_index;
  entry_mask_t  allocating;
  entry_mask_t  tail_match;
  entry_mask_t  valid_next;

  assign allocate_index = lowest(~valid);
  assign allocating = grant_valid ? one_hot(allocate_index) : '0;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      tail_match[k] = valid[k] && !has_successor[k] && !retiring[k] && (entry[k].id == grant.id);
    end
  end

  assign valid_next = (valid & ~retiring) | allocating;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= valid_next != '1;
    end
  end

  // Entry fields hold for the whole life of a read, so each entry has its own clock gate.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clock;

    ilc_clock_gate u_gate (
      .clk(fclk),
      .enable(allocating[k]),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    read_grant_t fields;

    always_ff @(posedge entry_clock) begin
      fields <= grant;
    end

    assign entry[k] = fields;
  end

  // The fragment an entry offers next: the first, then the second once the first is in a lane.
  read_fragment_t current [ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      current[k] = entry[k].fragment[first_taken[k]];
    end
  end

  // Entries from the free address up to the write address are written, and a ring is written in order, so
  // a fragment is complete once its last entry is written.
  function automatic logic written(input logic [6:0] address, input logic [6:0] free, input logic [6:0] write,
                                   input logic full);
    if (free <= write) begin
      written = full || ((address >= free) && (address < write));
    end else begin
      written = (address >= free) || (address < write);
    end
  endfunction

  always_ff @(posedge fclk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic [7:0] end_sum;
      logic [6:0] last;
      logic [6:0] free;
      logic [6:0] write;
      logic       full;
      end_sum = {1'b0, current[k].entry} + {3'b000, current[k].beats} - 8'd1;
      last = (end_sum >= FABRIC_SIZE) ? 7'(end_sum - FABRIC_SIZE) : end_sum[6:0];
      free = bank_status[current[k].channel].fabric_free;
      write = bank_status[current[k].channel].fabric_write;
      full = bank_status[current[k].channel].fabric_full;
      data_started[k] <= written(current[k].entry, free, write, full);
      data_complete[k] <= written(last, free, write, full);
    end
  end

  // offers to the lanes
  entry_mask_t     fragment_ready;
  entry_mask_t     error_ready;
  entry_mask_t     lane_pending [4];
  entry_mask_t     lane_waiting [4];
  entry_mask_t     lane_complete [4];
  entry_mask_t     lane_started [4];
  entry_index_t    lane_pick [4];
  entry_index_t    lane_start [4];
  entry_index_t    error_pick;
  entry_mask_t     lane_taken;
  entry_mask_t     error_taken_mask;
  entry_mask_t     first_taking;
  entry_mask_t     has_fragments;
  entry_mask_t     two_fragments;
  entry_mask_t     offerable;
  logic [ENTRIES-1:0] on_lane [4];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      has_fragments[k] = entry[k].fragments != 2'd0;
      two_fragments[k] = entry[k].fragments == 2'd2;
      for (int c = 0; c < 4; c++) begin
        on_lane[c][k] = current[k].channel == 2'(c);
      end
    end
  end

  assign offerable = ~first_taken | (two_fragments & ~second_taken);
  assign fragment_ready = valid & head & ~failed & has_fragments & offerable & {ENTRIES{!memory_reset_seen}};
  assign error_ready = valid & head & ~answering & (~has_fragments | failed) & {ENTRIES{!memory_reset_seen}};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      entry_index_t   pick;
      lane_pending[c] = valid & has_fragments & ~failed & offerable & on_lane[c];
      lane_waiting[c] = fragment_ready & on_lane[c];
      lane_complete[c] = lane_waiting[c] & flags_valid & data_complete;
      lane_started[c] = lane_waiting[c] & flags_valid & data_started;
      if (lane_complete[c] != '0) begin
        pick = rotating(lane_complete[c], lane_start[c]);
      end else if (lane_started[c] != '0) begin
        pick = rotating(lane_started[c], lane_start[c]);
      end else begin
        pick = rotating(lane_waiting[c], lane_start[c]);
      end
      lane_pick[c] = pick;
      offers.offer_valid[c] = (lane_started[c] != '0) ||
                              (progress.lane_idle[c] && (lane_waiting[c] != '0) && (lane_pending[c] != '0) &&
                               ((lane_pending[c] & (lane_pending[c] - 1'b1)) == '0));
      offers.offer[c].index = 5'(pick);
      offers.offer[c].id = entry[pick].id;
      offers.offer[c].entry = current[pick].entry;
      offers.offer[c].beats = current[pick].beats;
      offers.offer[c].final_fragment = first_taken[pick] || (entry[pick].fragments == 2'd1);
      offers.offer[c].released = !first_taken[pick] || first_done[pick] || advancing[pick];
    end
    error_pick = lowest(error_ready);
    offers.error_valid = error_ready != '0;
    offers.error.index = 5'(error_pick);
    offers.error.id = entry[error_pick].id;
    offers.error.resp = has_fragments[error_pick] ? RESP_SLVERR : entry[error_pick].resp;
    offers.error.beats = {1'b0, entry[error_pick].len} + 9'd1 - {5'd0, beats_issued[error_pick]};
  end

  // taken by the same rule as in the lanes
  logic [3:0] offer_taken;
  logic       error_taken;

  assign offer_taken = offers.offer_valid & progress.lane_free & {4{!memory_reset_seen}};
  assign error_taken = offers.error_valid && progress.error_free;

  always_comb begin
    lane_taken = '0;
    for (int c = 0; c < 4; c++) begin
      if (offer_taken[c]) begin
        lane_taken = lane_taken | one_hot(lane_pick[c]);
      end
    end
  end

  assign error_taken_mask = error_taken ? one_hot(error_pick) : '0;
  assign first_taking = lane_taken & ~first_taken;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        lane_start[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (offer_taken[c]) begin
          lane_start[c] <= after(lane_pick[c]);
        end
      end
    end
  end

  // entry state
  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      valid <= '0;
      head <= '0;
      has_successor <= '0;
      first_taken <= '0;
      second_taken <= '0;
      first_done <= '0;
      answering <= '0;
      failed <= '0;
      flags_valid <= '0;
    end else begin
      valid <= valid_next;
      head <= (head & ~allocating) | promoted | (tail_match != '0 ? '0 : allocating);
      has_successor <= (has_successor & ~allocating) | (grant_valid ? tail_match : '0);
      first_taken <= (first_taken & ~allocating) | first_taking;
      second_taken <= (second_taken & ~allocating) | (lane_taken & first_taken);
      first_done <= (first_done & ~allocating) | advancing;
      answering <= (answering & ~allocating) | error_taken_mask;
      flags_valid <= ~(allocating | first_taking);
      if (memory_reset_seen) begin
        failed <= (failed & ~allocating) | (valid & has_fragments) |
                  (grant.fragments != 2'd0 ? allocating : '0);
      end else begin
        failed <= failed & ~allocating;
      end
    end
  end

  always_ff @(posedge fclk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (grant_valid && tail_match[k]) begin
        successor[k] <= allocate_index;
      end
      if (allocating[k]) begin
        beats_issued[k] <= '0;
      end else if (issued[k]) begin
        beats_issued[k] <= beats_issued[k] + 4'd1;
      end
    end
  end

  // grant rules
  grant_needs_ready: assert property (@(posedge fclk) disable iff (!fabric_rst_n) grant_valid |-> ready);
  one_tail_per_id: assert property (@(posedge fclk) disable iff (!fabric_rst_n)
    grant_valid |-> $onehot0(tail_match));

endmodule
