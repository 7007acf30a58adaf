// Region match and channel mapping of the read and write queue heads of one port.
// Stage one matches the page against the eight regions and against the page under copy, stage two picks the
// layout (the new one below the copy pointer of a migrating region) and takes the offset from the region base,
// stage three finds the channels, the rows and the split at a granule boundary, and stage four adds the channel
// base to give at most two fragments. Each stage moves on only into a register that is empty or emptying into
// the next stage, so nothing here waits on the grant of the same cycle.
module ilc_request_map
  import ilc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // region unit state
  input  descriptor_t [REGIONS-1:0]         descriptor,
  input  layout_decoded_t [REGIONS:0]       decoded,
  input  logic [2:0]                        migration_region,
  input  logic                              migration_split,
  input  logic                              migration_hold,
  input  logic [27:0]                       copy_page,
  input  logic                              flush,

  // queue heads, lane 0 reads and lane 1 writes
  input  logic [1:0]                        fetch_valid,
  input  request_t [1:0]                    fetch_request,
  input  logic [BEAT_SEQUENCE_BITS-1:0]     fetch_first_beat,
  output logic [1:0]                        fetch_take,

  // issue stage
  output logic [1:0]                        issue_valid,
  output mapped_request_t [1:0]             issue_request,
  input  logic [1:0]                        issue_take,
  output logic [BEAT_SEQUENCE_BITS-1:0]     write_first_beat,
  output logic [BEAT_SEQUENCE_BITS-1:0]     write_second_beat,
  output logic [BEAT_SEQUENCE_BITS-1:0]     write_end_beat,
  output logic [27:0]                       write_page
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic match_valid;
    logic map_valid;
    logic place_valid;
    logic match_load;
    logic map_load;
    logic place_load;
    logic issue_load;

    assign issue_load = place_valid && !issue_valid[lane];
    assign place_load = map_valid && (!place_valid || !issue_valid[lane]);
    assign map_load = match_valid && (!map_valid || !place_valid || !issue_valid[lane]);
    assign match_load = fetch_valid[lane] && (!match_valid || !map_valid || !place_valid || !issue_valid[lane])
                        && !flush;
    assign fetch_take[lane] = match_load;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        match_valid <= 1'b0;
        map_valid <= 1'b0;
        place_valid <= 1'b0;
        issue_valid[lane] <= 1'b0;
      end else begin
        if (match_load) begin
          match_valid <= 1'b1;
        end else if (map_load) begin
          match_valid <= 1'b0;
        end
        if (map_load) begin
          map_valid <= 1'b1;
        end else if (place_load) begin
          map_valid <= 1'b0;
        end
        if (place_load) begin
          place_valid <= 1'b1;
        end else if (issue_load) begin
          place_valid <= 1'b0;
        end
        if (issue_load) begin
          issue_valid[lane] <= 1'b1;
        end else if (issue_take[lane]) begin
          issue_valid[lane] <= 1'b0;
        end
      end
    end

    // stage one: region and copy page compare
    logic [27:0]        fetch_page;
    logic [REGIONS-1:0] region_hit;
    logic [REGIONS-1:0] region_first;
    request_t           match_request;
    logic [REGIONS-1:0] match_region;
    logic               match_below;
    logic               match_at;

    assign fetch_page = fetch_request[lane].addr[39:12];

    always_comb begin
      for (int region = 0; region < REGIONS; region++) begin
        region_hit[region] = descriptor[region].enable
                             && fetch_page >= descriptor[region].base_page
                             && fetch_page <= descriptor[region].limit_page;
      end
      region_first = region_hit & (~region_hit + 1'b1);
    end

    always_ff @(posedge clk) begin
      if (match_load) begin
        match_request <= fetch_request[lane];
        match_region <= region_first;
        match_below <= fetch_page < copy_page;
        match_at <= fetch_page == copy_page;
      end
    end

    // stage two: layout choice and offset
    logic [27:0]     base_page;
    layout_decoded_t region_layout;
    layout_decoded_t layout;
    logic            in_migration;
    logic            use_target;
    logic            held;
    logic [1:0]      resp;
    logic [27:0]     page_offset;

    always_comb begin
      base_page = '0;
      region_layout = '0;
      for (int region = 0; region < REGIONS; region++) begin
        if (match_region[region]) begin
          base_page = base_page | descriptor[region].base_page;
          region_layout = region_layout | decoded[region];
        end
      end
    end

    assign in_migration = migration_split && match_region[migration_region];
    assign use_target = in_migration && match_below;
    assign held = in_migration && migration_hold && match_at;
    assign page_offset = match_request.addr[39:12] - base_page;
    assign layout = use_target ? decoded[REGIONS] : region_layout;

    // No region beats an unsupported burst, and a memory reset turns only otherwise good requests into SLVERR.
    always_comb begin
      if (match_region == '0) begin
        resp = RESP_DECERR;
      end else if (match_request.unsupported || match_request.memory_error) begin
        resp = RESP_SLVERR;
      end else begin
        resp = RESP_OKAY;
      end
    end

    logic [7:0]  map_id;
    logic [7:0]  map_len;
    logic [1:0]  map_resp;
    logic        map_held;
    logic [34:0] map_offset;
    logic [3:0]  map_mask;
    logic [1:0]  map_count_log;
    logic [2:0]  map_granule_shift;
    logic [3:0]  map_row_shift;
    logic [25:0] map_base;

    always_ff @(posedge clk) begin
      if (map_load) begin
        map_id <= match_request.id;
        map_len <= match_request.len;
        map_resp <= resp;
        map_held <= held;
        map_offset <= {page_offset, match_request.addr[11:5]};
        map_mask <= layout.mask;
        map_count_log <= layout.count_log;
        map_granule_shift <= layout.granule_shift;
        map_row_shift <= layout.row_shift;
        map_base <= layout.base;
      end
    end

    // stage three: channels, rows and split, in units of 32-byte beats
    logic [34:0] granule_mask;
    logic [25:0] row;
    logic [25:0] row_sum;
    logic [6:0]  granule_offset;
    logic [1:0]  lane_index;
    logic [1:0]  next_lane_index;
    logic        upper_ones;
    logic        crosses;
    logic [3:0]  first_beats;
    logic [3:0]  total_beats;
    logic [1:0]  first_channel;
    logic [1:0]  second_channel;

    // A granule holds 8 << g beats; a row of chunks across all channels holds n times that.
    assign granule_mask = ~(35'h7FFFFFFFF << map_granule_shift);
    assign row = 26'(map_offset >> map_row_shift);
    assign row_sum = map_base + row;
    assign granule_offset = 7'(map_offset & granule_mask);
    assign lane_index = 2'(map_offset >> map_granule_shift) & ~(2'b11 << map_count_log);
    assign next_lane_index = (lane_index + 1'b1) & ~(2'b11 << map_count_log);

    // Only the last seven beats of a granule can start a burst that leaves it.
    assign upper_ones = (granule_offset | 7'(~granule_mask) | 7'd7) == 7'h7F;
    assign crosses = map_count_log != 2'd0 && upper_ones
                     && ({1'b0, granule_offset[2:0]} + {1'b0, map_len[2:0]}) > 4'd7;
    assign total_beats = 4'(map_len[2:0]) + 4'd1;
    assign first_beats = crosses ? 4'd8 - 4'(granule_offset[2:0]) : total_beats;

    always_comb begin
      first_channel = 2'd0;
      second_channel = 2'd0;
      case (map_mask)
        4'b0001: first_channel = 2'd0;
        4'b0010: first_channel = 2'd1;
        4'b0100: first_channel = 2'd2;
        4'b1000: first_channel = 2'd3;
        4'b0011: begin first_channel = {1'b0, lane_index[0]}; second_channel = {1'b0, !lane_index[0]}; end
        4'b0101: begin first_channel = {lane_index[0], 1'b0}; second_channel = {!lane_index[0], 1'b0}; end
        4'b0110: begin first_channel = lane_index[0] ? 2'd2 : 2'd1; second_channel = lane_index[0] ? 2'd1 : 2'd2; end
        4'b1001: begin first_channel = lane_index[0] ? 2'd3 : 2'd0; second_channel = lane_index[0] ? 2'd0 : 2'd3; end
        4'b1010: begin first_channel = lane_index[0] ? 2'd3 : 2'd1; second_channel = lane_index[0] ? 2'd1 : 2'd3; end
        4'b1100: begin first_channel = lane_index[0] ? 2'd3 : 2'd2; second_channel = lane_index[0] ? 2'd2 : 2'd3; end
        default: begin first_channel = lane_index; second_channel = next_lane_index; end
      endcase
    end

    logic [7:0]  place_id;
    logic [7:0]  place_len;
    logic [1:0]  place_resp;
    logic        place_held;
    logic        place_crosses;
    logic [3:0]  place_first_beats;
    logic [3:0]  place_total_beats;
    logic [1:0]  place_first_channel;
    logic [1:0]  place_second_channel;
    logic [25:0] place_row_sum;
    logic [2:0]  place_granule_shift;
    logic [6:0]  place_granule_offset;
    logic        place_next_row;

    always_ff @(posedge clk) begin
      if (place_load) begin
        place_id <= map_id;
        place_len <= map_len;
        place_resp <= map_resp;
        place_held <= map_held;
        place_crosses <= crosses;
        place_first_beats <= first_beats;
        place_total_beats <= total_beats;
        place_first_channel <= first_channel;
        place_second_channel <= second_channel;
        place_row_sum <= row_sum;
        place_granule_shift <= map_granule_shift;
        place_granule_offset <= granule_offset;
        place_next_row <= next_lane_index == 2'd0;
      end
    end

    // stage four: channel addresses
    logic [28:0] first_address;
    logic [28:0] second_address;
    mapped_request_t mapped;

    // The second fragment starts the next granule of its channel, one row further on when the lanes wrap.
    logic [25:0] second_row_sum;

    assign second_row_sum = place_next_row ? place_row_sum + 1'b1 : place_row_sum;
    assign first_address = 29'(place_row_sum << place_granule_shift) | 29'(place_granule_offset);
    assign second_address = 29'(second_row_sum << place_granule_shift);

    always_comb begin
      mapped.id = place_id;
      mapped.len = place_len;
      mapped.resp = place_resp;
      mapped.held = place_held;
      mapped.fragments = place_resp != RESP_OKAY ? 2'd0 : place_crosses ? 2'd2 : 2'd1;
      mapped.channels = 4'(1) << place_first_channel;
      if (place_crosses) begin
        mapped.channels[place_second_channel] = 1'b1;
      end
      mapped.fragment[0].channel = place_first_channel;
      mapped.fragment[0].addr = {first_address, 5'd0};
      mapped.fragment[0].beats = {place_first_beats, 1'b0};
      mapped.fragment[1].channel = place_second_channel;
      mapped.fragment[1].addr = {second_address, 5'd0};
      mapped.fragment[1].beats = {place_total_beats - place_first_beats, 1'b0};
    end

    always_ff @(posedge clk) begin
      if (issue_load) begin
        issue_request[lane] <= mapped;
      end
    end

    // write bookkeeping rides along in the write lane only
    if (lane == 1) begin : g_write
      logic [BEAT_SEQUENCE_BITS-1:0] match_first_beat;
      logic [BEAT_SEQUENCE_BITS-1:0] map_first_beat;
      logic [27:0]                   map_page;
      logic [BEAT_SEQUENCE_BITS-1:0] place_first_beat;
      logic [27:0]                   place_page;

      always_ff @(posedge clk) begin
        if (match_load) begin
          match_first_beat <= fetch_first_beat;
        end
        if (map_load) begin
          map_first_beat <= match_first_beat;
          map_page <= match_request.addr[39:12];
        end
        if (place_load) begin
          place_first_beat <= map_first_beat;
          place_page <= map_page;
        end
        if (issue_load) begin
          write_first_beat <= place_first_beat;
          write_second_beat <= place_first_beat + BEAT_SEQUENCE_BITS'(place_first_beats);
          write_end_beat <= place_first_beat + BEAT_SEQUENCE_BITS'(place_len) + 1'b1;
          write_page <= place_page;
        end
      end
    end

  end

endmodule
