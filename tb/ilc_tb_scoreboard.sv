// Scoreboard of the fabric and channel ports
module ilc_tb_scoreboard #(
  parameter int RESET_SLACK = 2
) (
  input logic          fclk,
  input logic          mclk,
  input logic          rst_fabric_n,
  input logic          rst_memory_n,

  input logic          fab0_awvalid,
  input logic          fab0_awready,
  input logic [7:0]    fab0_awid,
  input logic [39:0]   fab0_awaddr,
  input logic [7:0]    fab0_awlen,
  input logic          fab0_wvalid,
  input logic          fab0_wready,
  input logic          fab0_bvalid,
  input logic          fab0_bready,
  input logic [7:0]    fab0_bid,
  input logic [1:0]    fab0_bresp,
  input logic          fab0_arvalid,
  input logic          fab0_arready,
  input logic [7:0]    fab0_arid,
  input logic [39:0]   fab0_araddr,
  input logic [7:0]    fab0_arlen,
  input logic          fab0_rvalid,
  input logic          fab0_rready,
  input logic [7:0]    fab0_rid,
  input logic [255:0]  fab0_rdata,
  input logic [1:0]    fab0_rresp,
  input logic          fab0_rlast,

  input logic          fab1_awvalid,
  input logic          fab1_awready,
  input logic [7:0]    fab1_awid,
  input logic [39:0]   fab1_awaddr,
  input logic [7:0]    fab1_awlen,
  input logic          fab1_wvalid,
  input logic          fab1_wready,
  input logic          fab1_bvalid,
  input logic          fab1_bready,
  input logic [7:0]    fab1_bid,
  input logic [1:0]    fab1_bresp,
  input logic          fab1_arvalid,
  input logic          fab1_arready,
  input logic [7:0]    fab1_arid,
  input logic [39:0]   fab1_araddr,
  input logic [7:0]    fab1_arlen,
  input logic          fab1_rvalid,
  input logic          fab1_rready,
  input logic [7:0]    fab1_rid,
  input logic [255:0]  fab1_rdata,
  input logic [1:0]    fab1_rresp,
  input logic          fab1_rlast,

  input logic          ch0_cmd_valid,
  input logic          ch0_cmd_ready,
  input logic          ch0_cmd_write,
  input logic [33:0]   ch0_cmd_addr,
  input logic [3:0]    ch0_cmd_len,
  input logic          ch0_wvalid,
  input logic          ch0_wready,
  input logic [127:0]  ch0_wdata,
  input logic [15:0]   ch0_wmask,
  input logic          ch0_wlast,
  input logic          ch0_rvalid,
  input logic          ch0_rlast,

  input logic          ch1_cmd_valid,
  input logic          ch1_cmd_ready,
  input logic          ch1_cmd_write,
  input logic [33:0]   ch1_cmd_addr,
  input logic [3:0]    ch1_cmd_len,
  input logic          ch1_wvalid,
  input logic          ch1_wready,
  input logic [127:0]  ch1_wdata,
  input logic [15:0]   ch1_wmask,
  input logic          ch1_wlast,
  input logic          ch1_rvalid,
  input logic          ch1_rlast,

  input logic          ch2_cmd_valid,
  input logic          ch2_cmd_ready,
  input logic          ch2_cmd_write,
  input logic [33:0]   ch2_cmd_addr,
  input logic [3:0]    ch2_cmd_len,
  input logic          ch2_wvalid,
  input logic          ch2_wready,
  input logic [127:0]  ch2_wdata,
  input logic [15:0]   ch2_wmask,
  input logic          ch2_wlast,
  input logic          ch2_rvalid,
  input logic          ch2_rlast,

  input logic          ch3_cmd_valid,
  input logic          ch3_cmd_ready,
  input logic          ch3_cmd_write,
  input logic [33:0]   ch3_cmd_addr,
  input logic [3:0]    ch3_cmd_len,
  input logic          ch3_wvalid,
  input logic          ch3_wready,
  input logic [127:0]  ch3_wdata,
  input logic [15:0]   ch3_wmask,
  input logic          ch3_wlast,
  input logic          ch3_rvalid,
  input logic          ch3_rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [1:0] BURST_INCR = 2'b01;

  typedef struct packed {
    logic [2:0] granule;
    logic [3:0] mask;
    logic [21:0] channel_base;
  } layout_t;

  typedef struct packed {
    logic enable;
    logic [27:0] base_page;
    logic [27:0] limit_page;
    layout_t layout;
    layout_t origin;
    logic migrating;
    layout_t target;
    logic split;
    logic [27:0] split_page;
  } region_t;

  typedef struct packed {
    logic [1:0] channel;
    logic [29:0] line;
    logic [4:0] beats;
  } piece_t;

  typedef struct packed {
    logic [31:0] tag;
    logic alternative;
    logic write;
    logic [3:0] region;
    logic [27:0] page;
    logic [1:0] channel;
    logic [29:0] line;
    logic [3:0] len;
    logic optional;
    logic relaxed;
    logic [15:0][127:0] data;
    logic [15:0][15:0] mask;
  } fragment_t;

  typedef struct packed {
    logic [31:0] tag;
    logic [3:0] len;
    logic [4:0] count;
  } read_command_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] mask;
    logic last;
  } channel_beat_t;

  typedef struct packed {
    logic port;
    logic [7:0] id;
    logic [8:0] beats;
    logic [1:0] error_resp;
    logic [63:0] first_beat;
    logic [3:0] span;
    logic [7:0] error_possible;
    logic [7:0] error_certain;
    logic exposed;
    logic reset_error;
    logic handshaked;
    logic capture;
  } read_record_t;

  typedef struct packed {
    logic port;
    logic [7:0] id;
    logic [1:0] error_resp;
    logic [63:0] first_beat;
    logic [3:0] span;
    logic exposed;
    logic handshaked;
    logic acknowledged;
    logic dropped;
    logic [63:0] beats_end;
  } write_record_t;

  // region descriptors
  region_t regions [0:7];

  // reference memory with known-byte masks
  logic [255:0] reference_data [longint unsigned];
  logic [31:0] reference_known [longint unsigned];
  int pending_reads [longint unsigned];
  int pending_writes [longint unsigned];
  int pending_write_port [longint unsigned];

  // outstanding fabric transfers
  read_record_t reads [int];
  logic [7:0][255:0] read_data [int];
  logic [7:0][31:0] read_known [int];
  logic [7:0][255:0] read_returned [int];
  logic [7:0][1:0] read_returned_resp [int];
  int read_beat [int];
  int read_order [0:1][0:255][$];
  int read_waiting [0:1][$];
  real read_handshake_time [int];
  real read_channel_done_time [int];
  write_record_t writes [int];
  int write_order [0:1][$];
  int write_waiting [0:1][$];
  real write_handshake_time [int];
  int write_fragments_left [int];
  int write_fragments_total [int];
  int chosen_alternative [int];
  int request_region [int];
  longint unsigned request_addr [int];
  int request_beats [int];
  bit request_write [int];
  logic [7:0][255:0] request_data [int];
  logic [7:0][31:0] request_strobes [int];
  int next_tag = 1;

  // channel side
  fragment_t expected [0:3][$];
  fragment_t write_commands [0:3][$];
  int write_command_beat [0:3];
  channel_beat_t write_beats [0:3][$];
  read_command_t read_commands [0:3][$];
  real command_valid_since [0:3];
  bit command_presented [0:3];
  bit copy_window = 1'b0;
  int copy_reads_seen [0:3][int];
  int copy_writes_seen [0:3][int];
  real previous_mclk_edge = 0.0;

  // command log for directed cases
  bit log_commands = 1'b0;
  int command_log_tag [0:3][$];
  bit command_log_write [0:3][$];
  int command_log_port [0:3][$];
  real command_log_time [0:3][$];
  real handshake_log [int];

  // predicted read errors
  int error_lines [0:3][longint unsigned];

  // results
  int errors = 0;
  int error_limit = 40;
  real fclk_period = 0.8889;
  longint unsigned read_beats_seen [0:1];
  longint unsigned write_beats_seen [0:1];
  longint unsigned write_beats_owed [0:1];
  longint unsigned reads_completed = 0;
  longint unsigned writes_completed = 0;
  longint unsigned reads_with_error = 0;
  int error_reads_answered = 0;
  int error_writes_answered = 0;
  longint unsigned channel_commands = 0;
  longint unsigned copy_reads = 0;
  longint unsigned copy_writes = 0;
  longint unsigned relaxed_beats_padded = 0;
  real request_latency_max = 0.0;
  real request_latency_min = 1.0e9;
  real return_latency_max = 0.0;
  real return_latency_min = 1.0e9;
  real round_trip_max = 0.0;
  real round_trip_min = 1.0e9;
  int request_samples = 0;
  int return_samples = 0;
  int round_trip_samples = 0;
  bit record_round_trip = 1'b0;
  real last_progress_time = 0.0;
  int fabric_low_cycles = 0;
  int memory_low_cycles = 0;
  int memory_low_mclk_cycles = 0;
  bit monitoring = 1'b0;
  bit trace = 1'b0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %t", text, $realtime);
  endfunction

  function automatic logic [127:0] initial_word(input int channel, input longint unsigned line);
    logic [31:0] low;
    low = line[31:0];
    return {32'h5A000000 + 32'(channel), low ^ 32'hFFFF0000, low * 32'h9E3779B1, low};
  endfunction

  // layout arithmetic
  function automatic int channel_count(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic int lane_channel(input logic [3:0] mask, input int lane);
    int seen;
    seen = 0;
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        if (seen == lane) return c;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic void locate(input layout_t layout, input logic [27:0] base_page, input longint unsigned addr,
                                 output int channel, output longint unsigned line);
    longint unsigned offset;
    longint unsigned chunk;
    longint unsigned granule_bytes;
    longint unsigned channel_addr;
    int count;
    offset = addr - (longint'(base_page) << 12);
    granule_bytes = 64'd256 << layout.granule;
    chunk = offset / granule_bytes;
    count = channel_count(layout.mask);
    channel = lane_channel(layout.mask, int'(chunk % longint'(count)));
    channel_addr = (longint'(layout.channel_base) << 12) + (chunk / longint'(count)) * granule_bytes
                   + (offset % granule_bytes);
    line = (channel_addr & 64'h3_FFFF_FFFF) >> 4;
  endfunction

  function automatic int region_of(input longint unsigned addr);
    logic [27:0] page;
    page = addr[39:12];
    for (int r = 0; r < 8; r++) begin
      if (regions[r].enable && page >= regions[r].base_page && page <= regions[r].limit_page) return r;
    end
    return -1;
  endfunction

  // layout of a settled page
  function automatic layout_t settled_layout(input int r, input longint unsigned addr);
    if (regions[r].split && addr[39:12] < regions[r].base_page + regions[r].split_page) return regions[r].target;
    return regions[r].layout;
  endfunction

  function automatic void materialize(input longint unsigned beat);
    int r;
    int channel;
    longint unsigned line;
    if (reference_data.exists(beat)) return;
    r = region_of(beat << 5);
    if (r < 0) begin
      reference_data[beat] = '0;
      reference_known[beat] = '0;
    end else begin
      locate(regions[r].origin, regions[r].base_page, beat << 5, channel, line);
      reference_data[beat] = {initial_word(channel, line + 1), initial_word(channel, line)};
      reference_known[beat] = '1;
    end
  endfunction

  function automatic logic [255:0] reference_beat(input longint unsigned addr);
    materialize(addr >> 5);
    return reference_data[addr >> 5];
  endfunction

  function automatic logic [31:0] reference_known_mask(input longint unsigned addr);
    materialize(addr >> 5);
    return reference_known[addr >> 5];
  endfunction

  function automatic void mark_unknown(input longint unsigned first_beat, input int span);
    for (int b = 0; b < span; b++) begin
      materialize(first_beat + longint'(b));
      reference_known[first_beat + longint'(b)] = '0;
    end
  endfunction

  // owner of a never-written beat
  function automatic logic [63:0] owner_of(input longint unsigned beat);
    int r;
    r = region_of(beat << 5);
    if (r < 0) return '1;
    return {4'(r), regions[r].base_page, 3'd0, regions[r].origin};
  endfunction

  // direct configuration of a quiet region: beats whose owner changes start again from the initial image
  function automatic void set_region(input int r, input bit enable, input logic [27:0] base_page,
                                     input logic [27:0] limit_page, input layout_t layout);
    longint unsigned beat;
    longint unsigned keys [$];
    logic [63:0] owners [$];
    if (reference_data.first(beat)) begin
      do begin
        keys.push_back(beat);
        owners.push_back(owner_of(beat));
      end while (reference_data.next(beat));
    end
    regions[r].enable = enable;
    regions[r].base_page = base_page;
    regions[r].limit_page = limit_page;
    regions[r].layout = layout;
    regions[r].origin = layout;
    regions[r].migrating = 1'b0;
    regions[r].target = layout;
    regions[r].split = 1'b0;
    regions[r].split_page = '0;
    foreach (keys[i]) begin
      if (owner_of(keys[i]) != owners[i]) begin
        reference_data.delete(keys[i]);
        reference_known.delete(keys[i]);
      end
    end
  endfunction

  function automatic void disable_all_regions();
    for (int r = 0; r < 8; r++) begin
      if (regions[r].enable) set_region(r, 1'b0, regions[r].base_page, regions[r].limit_page, regions[r].layout);
    end
  endfunction

  function automatic void forget_everything();
    reference_data.delete();
    reference_known.delete();
  endfunction

  // reference walk and beat location
  function automatic bit reference_first(output longint unsigned beat);
    return reference_data.first(beat);
  endfunction

  function automatic bit reference_next(inout longint unsigned beat);
    return reference_data.next(beat);
  endfunction

  function automatic bit beat_location(input longint unsigned beat, output int channel, output longint unsigned line);
    int r;
    r = region_of(beat << 5);
    if (r < 0 || regions[r].migrating) return 1'b0;
    locate(settled_layout(r, beat << 5), regions[r].base_page, beat << 5, channel, line);
    return 1'b1;
  endfunction

  function automatic void set_reference(input longint unsigned addr, input logic [255:0] data);
    materialize(addr >> 5);
    reference_data[addr >> 5] = data;
    reference_known[addr >> 5] = '1;
  endfunction

  // lookups that never create an entry: the simulator may read both sides of && and ?:
  function automatic int alternative_of(input int tag);
    if (!chosen_alternative.exists(tag)) return -2;
    return chosen_alternative[tag];
  endfunction

  // commands still owed
  function automatic bit still_owed(input int tag);
    if (reads.exists(tag)) return !reads[tag].exposed;
    if (writes.exists(tag)) return !writes[tag].dropped && !writes[tag].exposed;
    return 1'b0;
  endfunction

  function automatic int region_of_request(input int tag);
    if (!request_region.exists(tag)) return -1;
    return request_region[tag];
  endfunction

  function automatic int fragments_left(input int tag);
    if (!write_fragments_left.exists(tag)) return 0;
    return write_fragments_left[tag];
  endfunction

  function automatic int copies_seen(input bit write, input int channel, input int page);
    if (write) begin
      if (copy_writes_seen[channel].exists(page)) return copy_writes_seen[channel][page];
    end else begin
      if (copy_reads_seen[channel].exists(page)) return copy_reads_seen[channel][page];
    end
    return 0;
  endfunction

  function automatic void count_copy(input bit write, input int channel, input int page);
    if (write) copy_writes_seen[channel][page] = copies_seen(1'b1, channel, page) + 1;
    else copy_reads_seen[channel][page] = copies_seen(1'b0, channel, page) + 1;
  endfunction

  // new layout only
  function automatic void require_new_layout(input int tag);
    if (alternative_of(tag) != -1) return;
    chosen_alternative[tag] = 1;
    for (int c = 0; c < 4; c++) begin
      fragment_t kept [$];
      for (int i = 0; i < expected[c].size(); i++) begin
        if (!(int'(expected[c][i].tag) == tag && !expected[c][i].alternative)) kept.push_back(expected[c][i]);
      end
      expected[c] = kept;
    end
  endfunction

  function automatic bit transfer_started(input int tag);
    return alternative_of(tag) >= 0;
  endfunction

  function automatic int open_count(input int port);
    int count;
    count = 0;
    foreach (reads[tag]) begin
      if (int'(reads[tag].port) == port) count++;
    end
    foreach (writes[tag]) begin
      if (int'(writes[tag].port) == port && !writes[tag].acknowledged) count++;
    end
    return count;
  endfunction

  function automatic void begin_migration(input int r, input layout_t target);
    for (int c = 0; c < 4; c++) begin
      copy_reads_seen[c].delete();
      copy_writes_seen[c].delete();
    end
    regions[r].migrating = 1'b1;
    regions[r].target = target;
    regions[r].split = 1'b0;
    copy_window = 1'b1;

    // requests already waiting may still be granted in the new layout
    foreach (chosen_alternative[tag]) begin
      if (chosen_alternative[tag] < 0 && region_of_request(tag) == r && still_owed(tag)) begin
        add_alternative(tag, 1, target);
      end
    end
  endfunction

  // migration end at a pointer
  function automatic void end_migration(input int r, input bit done, input logic [27:0] pointer);
    regions[r].migrating = 1'b0;
    if (done) begin
      regions[r].layout = regions[r].target;
      regions[r].split = 1'b0;
    end else begin
      regions[r].split = 1'b1;
      regions[r].split_page = pointer;
    end
    copy_window = 1'b0;
    for (int other = 0; other < 8; other++) begin
      if (regions[other].migrating) copy_window = 1'b1;
    end
  endfunction

  function automatic bit migration_running();
    for (int r = 0; r < 8; r++) begin
      if (regions[r].migrating) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_error_line(input int channel, input longint unsigned line, input int count);
    if (count == 0) error_lines[channel].delete(line);
    else error_lines[channel][line] = count;
  endfunction

  // response class of a transfer
  function automatic logic [1:0] classify(input longint unsigned addr, input int len, input int size, input int burst);
    longint unsigned aligned;
    if (region_of(addr) < 0) return DECERR;
    if (len == 0) return OKAY;
    aligned = addr & ~64'd31;
    if (burst != int'(BURST_INCR) || size != 5 || len > 7) return SLVERR;
    if ((aligned >> 12) != ((aligned + 64'd32 * longint'(len)) >> 12)) return SLVERR;
    return OKAY;
  endfunction

  // fragments under one layout
  function automatic int split_transfer(input layout_t layout, input logic [27:0] base_page, input longint unsigned addr,
                                        input int beats, output piece_t pieces [0:1]);
    int count;
    count = 0;
    pieces[0] = '0;
    pieces[1] = '0;
    for (int b = 0; b < beats; b++) begin
      int channel;
      longint unsigned line;
      locate(layout, base_page, (addr & ~64'd31) + 64'(32 * b), channel, line);
      if (count > 0 && int'(pieces[count - 1].channel) == channel
          && longint'(pieces[count - 1].line) + longint'(pieces[count - 1].beats) == line) begin
        pieces[count - 1].beats = pieces[count - 1].beats + 5'd2;
      end else begin
        if (count == 2) begin
          fail($sformatf("mapping: transfer at %h splits in more than two fragments", addr));
          return count;
        end
        pieces[count].channel = 2'(channel);
        pieces[count].line = 30'(line);
        pieces[count].beats = 5'd2;
        count++;
      end
    end
    return count;
  endfunction

  function automatic void add_fragment(input int tag, input int alternative, input bit write, input int region,
                                      input logic [27:0] page, input piece_t piece, input logic [15:0][127:0] data,
                                      input logic [15:0][15:0] mask);
    fragment_t fragment;
    fragment = '0;
    fragment.tag = 32'(tag);
    fragment.region = 4'(region);
    fragment.page = page;
    fragment.alternative = alternative[0];
    fragment.write = write;
    fragment.channel = piece.channel;
    fragment.line = piece.line;
    fragment.len = 4'(piece.beats - 5'd1);
    fragment.data = data;
    fragment.mask = mask;
    expected[piece.channel].push_back(fragment);
  endfunction

  // expected commands of one layout
  function automatic void add_alternative(input int tag, input int alternative, input layout_t layout);
    int r;
    piece_t pieces [0:1];
    int count;
    int first;
    longint unsigned addr;
    r = request_region[tag];
    addr = request_addr[tag];
    count = split_transfer(layout, regions[r].base_page, addr, request_beats[tag], pieces);
    first = 0;
    for (int f = 0; f < count; f++) begin
      logic [15:0][127:0] channel_data;
      logic [15:0][15:0] channel_mask;
      channel_data = '0;
      channel_mask = '0;
      if (request_write[tag]) begin
        for (int half = 0; half < int'(pieces[f].beats); half++) begin
          int beat;
          beat = first + half / 2;
          channel_data[half] = (half % 2 == 0) ? request_data[tag][beat][127:0] : request_data[tag][beat][255:128];
          channel_mask[half] = (half % 2 == 0) ? request_strobes[tag][beat][15:0] : request_strobes[tag][beat][31:16];
        end
      end
      add_fragment(tag, alternative, request_write[tag], r, addr[39:12] - regions[r].base_page, pieces[f], channel_data,
                   channel_mask);
      first = first + int'(pieces[f].beats) / 2;
    end
    write_fragments_total[tag] = write_fragments_total[tag] + (alternative == 0 ? count : 256 * count);
  endfunction

  // expected commands of a transfer
  function automatic void expect_fragments(input int tag, input bit write, input longint unsigned addr, input int beats,
                                           input logic [7:0][255:0] data, input logic [7:0][31:0] strobes);
    int r;
    r = region_of(addr);
    request_region[tag] = r;
    request_addr[tag] = addr;
    request_beats[tag] = beats;
    request_write[tag] = write;
    request_data[tag] = data;
    request_strobes[tag] = strobes;
    write_fragments_total[tag] = 0;
    chosen_alternative[tag] = -1;
    if (regions[r].migrating) begin
      add_alternative(tag, 0, regions[r].layout);
      add_alternative(tag, 1, regions[r].target);
    end else begin
      add_alternative(tag, 0, settled_layout(r, addr));
    end
  endfunction

  function automatic void forget_request(input int tag);
    chosen_alternative.delete(tag);
    write_fragments_total.delete(tag);
    request_region.delete(tag);
    request_addr.delete(tag);
    request_beats.delete(tag);
    request_write.delete(tag);
    request_data.delete(tag);
    request_strobes.delete(tag);
  endfunction

  function automatic bit read_allowed(input longint unsigned addr, input int beats);
    for (int b = 0; b < beats; b++) begin
      longint unsigned beat;
      beat = (addr >> 5) + longint'(b);
      if (pending_writes.exists(beat)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // writes of one port take effect in AW order, so only the other port's writes are in the way
  function automatic bit write_allowed(input int port, input longint unsigned addr, input int beats);
    for (int b = 0; b < beats; b++) begin
      longint unsigned beat;
      beat = (addr >> 5) + longint'(b);
      if (pending_reads.exists(beat)) return 1'b0;
      if (pending_writes.exists(beat)) begin
        if (pending_write_port[beat] != port) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void hold_beats(input bit write, input int port, input longint unsigned first_beat, input int span);
    for (int b = 0; b < span; b++) begin
      longint unsigned beat;
      beat = first_beat + longint'(b);
      if (write) begin
        if (pending_writes.exists(beat)) pending_writes[beat] = pending_writes[beat] + 1;
        else pending_writes[beat] = 1;
        pending_write_port[beat] = port;
      end else begin
        if (pending_reads.exists(beat)) pending_reads[beat] = pending_reads[beat] + 1;
        else pending_reads[beat] = 1;
      end
    end
  endfunction

  function automatic void release_beats(input bit write, input longint unsigned first_beat, input int span);
    for (int b = 0; b < span; b++) begin
      longint unsigned beat;
      beat = first_beat + longint'(b);
      if (write) begin
        if (pending_writes.exists(beat)) begin
          pending_writes[beat] = pending_writes[beat] - 1;
          if (pending_writes[beat] <= 0) begin
            pending_writes.delete(beat);
            pending_write_port.delete(beat);
          end
        end
      end else begin
        if (pending_reads.exists(beat)) begin
          pending_reads[beat] = pending_reads[beat] - 1;
          if (pending_reads[beat] <= 0) pending_reads.delete(beat);
        end
      end
    end
  endfunction

  // expected read
  function automatic int expect_read(input int port, input int id, input longint unsigned addr, input int len,
                                     input int size, input int burst);
    int tag;
    read_record_t record;
    logic [7:0][255:0] data;
    logic [7:0][31:0] known;
    tag = next_tag;
    next_tag++;
    record = '0;
    record.port = port[0];
    record.id = 8'(id);
    record.beats = 9'(len + 1);
    record.error_resp = classify(addr, len, size, burst);
    record.first_beat = addr >> 5;
    data = '0;
    known = '0;
    if (record.error_resp == OKAY) begin
      int r;
      record.span = 4'(len + 1);
      r = region_of(addr);
      for (int b = 0; b <= len; b++) begin
        longint unsigned beat_addr;
        beat_addr = (addr & ~64'd31) + 64'(32 * b);
        data[b] = reference_beat(beat_addr);
        known[b] = reference_known_mask(beat_addr);
        // predicted read errors
        for (int alternative = 0; alternative < 3; alternative++) begin
          layout_t layout;
          int channel;
          longint unsigned line;
          if (alternative == 0) layout = settled_layout(r, beat_addr);
          else if (alternative == 1) layout = regions[r].layout;
          else layout = regions[r].target;
          if (alternative == 0 || regions[r].migrating) begin
            locate(layout, regions[r].base_page, beat_addr, channel, line);
            for (int half = 0; half < 2; half++) begin
              if (error_lines[channel].exists(line + longint'(half))) begin
                if (error_lines[channel][line + longint'(half)] < 0 && !regions[r].migrating) record.error_certain[b] = 1'b1;
                else record.error_possible[b] = 1'b1;
              end
            end
          end
        end
      end
      hold_beats(1'b0, port, record.first_beat, int'(record.span));
      expect_fragments(tag, 1'b0, addr, len + 1, '0, '0);
    end
    reads[tag] = record;
    read_data[tag] = data;
    read_known[tag] = known;
    read_beat[tag] = 0;
    read_order[port][id].push_back(tag);
    read_waiting[port].push_back(tag);
    return tag;
  endfunction

  function automatic void capture_read(input int tag);
    read_record_t record;
    record = reads[tag];
    record.capture = 1'b1;
    reads[tag] = record;
  endfunction

  // expected write
  function automatic int expect_write(input int port, input int id, input longint unsigned addr, input int len,
                                      input int size, input int burst, input logic [7:0][255:0] data,
                                      input logic [7:0][31:0] strobes);
    int tag;
    write_record_t record;
    tag = next_tag;
    next_tag++;
    record = '0;
    record.port = port[0];
    record.id = 8'(id);
    record.error_resp = classify(addr, len, size, burst);
    record.first_beat = addr >> 5;
    write_beats_owed[port] += longint'(len + 1);
    record.beats_end = write_beats_owed[port];
    if (record.error_resp == OKAY) begin
      record.span = 4'(len + 1);
      for (int b = 0; b <= len; b++) begin
        longint unsigned beat;
        beat = (addr >> 5) + longint'(b);
        materialize(beat);
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (strobes[b][byte_index]) begin
            reference_data[beat][8*byte_index +: 8] = data[b][8*byte_index +: 8];
            reference_known[beat][byte_index] = 1'b1;
          end
        end
      end
      hold_beats(1'b1, port, record.first_beat, int'(record.span));
      expect_fragments(tag, 1'b1, addr, len + 1, data, strobes);
      write_fragments_left[tag] = -1;
    end
    writes[tag] = record;
    write_order[port].push_back(tag);
    write_waiting[port].push_back(tag);
    return tag;
  endfunction

  function automatic int outstanding();
    int count;
    count = reads.size();
    foreach (writes[tag]) begin
      if (!writes[tag].acknowledged) count++;
    end
    return count;
  endfunction

  function automatic bit read_done(input int tag);
    return !reads.exists(tag);
  endfunction

  function automatic bit write_acknowledged(input int tag);
    if (!writes.exists(tag)) return 1'b0;
    return writes[tag].acknowledged;
  endfunction

  function automatic bit write_done(input int tag);
    if (!writes.exists(tag)) return 1'b1;
    return writes[tag].acknowledged;
  endfunction

  function automatic int pending_fragments();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < expected[c].size(); i++) begin
        if (!expected[c][i].optional) count++;
      end
    end
    return count;
  endfunction

  function automatic int channel_work();
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) count += write_commands[c].size() + read_commands[c].size();
    return count;
  endfunction

  function automatic void make_fragments_optional(input int tag, input bit relaxed);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < expected[c].size(); i++) begin
        if (int'(expected[c][i].tag) == tag) begin
          expected[c][i].optional = 1'b1;
          if (relaxed) expected[c][i].relaxed = 1'b1;
        end
      end
      for (int i = 0; i < write_commands[c].size(); i++) begin
        if (int'(write_commands[c][i].tag) == tag && relaxed) write_commands[c][i].relaxed = 1'b1;
      end
    end
  endfunction

  function automatic void drop_optional_fragments();
    for (int c = 0; c < 4; c++) begin
      fragment_t kept [$];
      for (int i = 0; i < expected[c].size(); i++) begin
        if (!expected[c][i].optional) kept.push_back(expected[c][i]);
      end
      expected[c] = kept;
    end
  endfunction

  // fabric reset: every response owed is lost, and unanswered writes leave their bytes unknown
  function automatic void fabric_reset();
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 256; id++) begin
        for (int i = 0; i < read_order[port][id].size(); i++) begin
          int tag;
          tag = read_order[port][id][i];
          if (reads[tag].error_resp == OKAY) release_beats(1'b0, reads[tag].first_beat, int'(reads[tag].span));
          make_fragments_optional(tag, 1'b0);
          reads.delete(tag);
        end
        read_order[port][id].delete();
      end
      read_waiting[port].delete();
      for (int i = 0; i < write_order[port].size(); i++) begin
        int tag;
        write_record_t record;
        tag = write_order[port][i];
        record = writes[tag];
        if (record.error_resp == OKAY) begin
          release_beats(1'b1, record.first_beat, int'(record.span));
          mark_unknown(record.first_beat, int'(record.span));
          make_fragments_optional(tag, 1'b1);
        end
        if (record.error_resp == OKAY && fragments_left(tag) != 0) begin
          record.dropped = 1'b1;
          record.acknowledged = 1'b1;
          writes[tag] = record;
        end else begin
          writes.delete(tag);
        end
      end
      write_order[port].delete();
      write_waiting[port].delete();
      write_beats_owed[port] = write_beats_seen[port];
    end
  endfunction

  // memory reset: transfers in flight may end in SLVERR, posted writes not yet in a channel are lost
  function automatic void memory_reset();
    int finished [$];
    foreach (reads[tag]) begin
      read_record_t record;
      record = reads[tag];
      if (record.handshaked && !record.exposed) begin
        record.exposed = 1'b1;
        reads[tag] = record;
        make_fragments_optional(tag, 1'b1);
      end
    end
    foreach (writes[tag]) begin
      write_record_t record;
      record = writes[tag];
      if ((record.handshaked && !record.acknowledged) || (record.error_resp == OKAY && fragments_left(tag) != 0)) begin
        if (!record.exposed) begin
          if (record.error_resp == OKAY) mark_unknown(record.first_beat, int'(record.span));
          make_fragments_optional(tag, 1'b1);
        end
        record.exposed = 1'b1;
        writes[tag] = record;
      end
      if (record.acknowledged && record.exposed) finished.push_back(tag);
    end
    foreach (finished[i]) writes.delete(finished[i]);
  endfunction

  // inverse mapping
  function automatic longint offset_of_line(input layout_t layout, input int channel, input longint unsigned line);
    longint unsigned relative;
    longint unsigned granule_bytes;
    int lane;
    int count;
    lane = -1;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      if (layout.mask[c]) begin
        if (c == channel) lane = count;
        count++;
      end
    end
    if (lane < 0) return -1;
    granule_bytes = 64'd256 << layout.granule;
    relative = (line << 4) - (longint'(layout.channel_base) << 12);
    return longint'(((relative / granule_bytes) * longint'(count) + longint'(lane)) * granule_bytes
                    + relative % granule_bytes);
  endfunction

  function automatic int page_of_line(input layout_t layout, input int channel, input longint unsigned line);
    longint offset;
    offset = offset_of_line(layout, channel, line);
    if (offset < 0) return -1;
    return int'(offset >> 12);
  endfunction

  // copy writes per channel
  function automatic int copy_writes_due(input int r, input int channel, input int page);
    int count;
    count = 0;
    for (int chunk = 0; chunk < 16; chunk++) begin
      int target_channel;
      longint unsigned line;
      locate(regions[r].target, regions[r].base_page, (longint'(regions[r].base_page + 28'(page)) << 12) + 64'(256 * chunk),
             target_channel, line);
      if (target_channel == channel) count++;
    end
    return count;
  endfunction

  function automatic void mark_copy_unknown(input int channel, input longint unsigned line);
    for (int r = 0; r < 8; r++) begin
      if (regions[r].enable && (regions[r].migrating || regions[r].split)) begin
        int page;
        page = page_of_line(regions[r].target, channel, line);
        if (page >= 0 && page <= int'(regions[r].limit_page - regions[r].base_page)) begin
          mark_unknown(((longint'(regions[r].base_page) << 12) + offset_of_line(regions[r].target, channel, line)) >> 5, 8);
        end
      end
    end
  endfunction

  function automatic bit copy_command(input int channel, input bit write, input longint unsigned line, input int len);
    if (!copy_window || len != 15 || line % 16 != 0) return 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (regions[r].enable && regions[r].migrating) begin
        layout_t layout;
        longint unsigned first_line;
        longint unsigned pages;
        layout = write ? regions[r].target : regions[r].layout;
        pages = longint'(regions[r].limit_page - regions[r].base_page) / longint'(channel_count(layout.mask)) + 1;
        first_line = longint'(layout.channel_base) << 8;
        if (layout.mask[channel] && line >= first_line && line < first_line + (pages << 8)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_request_latency(input int tag, input real valid_time);
    real handshake;
    real latency;
    if (read_handshake_time.exists(tag)) handshake = read_handshake_time[tag];
    else if (write_handshake_time.exists(tag)) handshake = write_handshake_time[tag];
    else return;
    latency = (valid_time - handshake) / fclk_period;
    request_samples++;
    if (latency > request_latency_max) request_latency_max = latency;
    if (latency < request_latency_min) request_latency_min = latency;
  endfunction

  // channel command matching
  function automatic void channel_command(input int channel, input bit write, input logic [33:0] addr, input int len,
                                          input real valid_time);
    int found;
    longint unsigned line;
    channel_commands++;
    line = longint'(addr[33:4]);
    if (addr[4:0] != 5'd0) fail($sformatf("ch%0d: command address %h not 32-byte aligned", channel, addr));
    if (len % 2 != 1) fail($sformatf("ch%0d: command length %0d is not an odd cmd_len", channel, len));
    found = -1;
    for (int pass = 0; pass < 2 && found < 0; pass++) begin
      for (int i = 0; i < expected[channel].size(); i++) begin
        int chosen;
        chosen = alternative_of(int'(expected[channel][i].tag));
        if (found < 0 && expected[channel][i].optional == (pass == 1) && expected[channel][i].write == write
            && longint'(expected[channel][i].line) == line && int'(expected[channel][i].len) == len
            && (chosen < 0 || chosen == int'(expected[channel][i].alternative))) begin
          found = i;
        end
      end
    end
    if (trace) begin
      $display("trace %t ch%0d %s line %h len %0d: %s", $realtime, channel, write ? "write" : "read", line, len,
               found >= 0 ? $sformatf("tag %0d alternative %0d page %0d", expected[channel][found].tag,
                                      expected[channel][found].alternative, expected[channel][found].page) : "no fabric match");
    end
    if (found >= 0) begin
      fragment_t fragment;
      int tag;
      fragment = expected[channel][found];
      expected[channel].delete(found);
      tag = int'(fragment.tag);
      if (log_commands) begin
        command_log_tag[channel].push_back(tag);
        command_log_write[channel].push_back(write);
        if (reads.exists(tag)) command_log_port[channel].push_back(int'(reads[tag].port));
        else if (writes.exists(tag)) command_log_port[channel].push_back(int'(writes[tag].port));
        else command_log_port[channel].push_back(-1);
        if (handshake_log.exists(tag)) command_log_time[channel].push_back(handshake_log[tag]);
        else command_log_time[channel].push_back(-1.0);
      end

      // old-layout commands of a page go before its copy, new-layout ones after it
      if (regions[fragment.region].migrating) begin
        int page;
        page = int'(fragment.page);
        if (!fragment.alternative && copies_seen(1'b0, channel, page) > 0) begin
          fail($sformatf("ch%0d: old-layout command for page %0d after its copy reads", channel, page));
        end
        if (fragment.alternative && copies_seen(1'b1, channel, page) < copy_writes_due(int'(fragment.region), channel, page)) begin
          fail($sformatf("ch%0d: new-layout command for page %0d ahead of its copy writes", channel, page));
        end
      end
      if (alternative_of(tag) == -1) begin
        chosen_alternative[tag] = int'(fragment.alternative);
        for (int c = 0; c < 4; c++) begin
          fragment_t kept [$];
          for (int i = 0; i < expected[c].size(); i++) begin
            if (!(int'(expected[c][i].tag) == tag && expected[c][i].alternative != fragment.alternative)) begin
              kept.push_back(expected[c][i]);
            end
          end
          expected[c] = kept;
        end
      end
      if (write && writes.exists(tag) && fragments_left(tag) < 0) begin
        write_fragments_left[tag] = fragment.alternative ? write_fragments_total[tag] / 256 : write_fragments_total[tag] % 256;
      end
      note_request_latency(tag, valid_time);
      if (write) begin
        write_commands[channel].push_back(fragment);
      end else begin
        read_command_t command;
        command.tag = fragment.tag;
        command.len = fragment.len;
        command.count = '0;
        read_commands[channel].push_back(command);
      end
    end else if (copy_command(channel, write, line, len)) begin
      fragment_t fragment;
      fragment = '0;
      fragment.write = write;
      fragment.len = 4'(len);
      fragment.line = 30'(line);
      fragment.channel = 2'(channel);
      if (log_commands) begin
        command_log_tag[channel].push_back(0);
        command_log_write[channel].push_back(write);
        command_log_port[channel].push_back(-1);
        command_log_time[channel].push_back(-1.0);
      end
      for (int r = 0; r < 8; r++) begin
        if (regions[r].enable && regions[r].migrating) begin
          int page;
          page = page_of_line(write ? regions[r].target : regions[r].layout, channel, line);
          if (page >= 0 && page <= int'(regions[r].limit_page - regions[r].base_page)) begin
            count_copy(write, channel, page);
          end
        end
      end
      if (write) begin
        copy_writes++;
        write_commands[channel].push_back(fragment);
      end else begin
        read_command_t command;
        copy_reads++;
        command.tag = '0;
        command.len = 4'(len);
        command.count = '0;
        read_commands[channel].push_back(command);
      end
    end else begin
      fail($sformatf("ch%0d: unexpected %s command addr %h len %0d", channel, write ? "write" : "read", addr, len));
    end
  endfunction

  function automatic bit beat_matches(input fragment_t fragment, input int index, input logic [127:0] data,
                                     input logic [15:0] mask);
    if (mask != fragment.mask[index]) return 1'b0;
    for (int b = 0; b < 16; b++) begin
      if (mask[b] && data[8*b +: 8] != fragment.data[index][8*b +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // two writes with identical commands (one address from both ports) are told apart by their first beat
  function automatic void rebind_write(input int channel, input logic [127:0] data, input logic [15:0] mask);
    fragment_t bound;
    bound = write_commands[channel][0];
    for (int i = 0; i < expected[channel].size(); i++) begin
      if (expected[channel][i].write && expected[channel][i].line == bound.line && expected[channel][i].len == bound.len
          && expected[channel][i].tag != bound.tag && beat_matches(expected[channel][i], 0, data, mask)) begin
        fragment_t other;
        int other_tag;
        other = expected[channel][i];
        other_tag = int'(other.tag);
        expected[channel][i] = bound;
        write_commands[channel][0] = other;
        if (alternative_of(other_tag) == -1) chosen_alternative[other_tag] = int'(other.alternative);
        if (writes.exists(other_tag) && fragments_left(other_tag) < 0) begin
          write_fragments_left[other_tag] = other.alternative ? write_fragments_total[other_tag] / 256
                                                                : write_fragments_total[other_tag] % 256;
        end
        for (int entry = command_log_tag[channel].size() - 1; entry >= 0; entry--) begin
          if (command_log_tag[channel][entry] == int'(bound.tag)) begin
            command_log_tag[channel][entry] = other_tag;
            break;
          end
        end
        return;
      end
    end
    for (int i = 1; i < write_commands[channel].size(); i++) begin
      if (write_commands[channel][i].line == bound.line && write_commands[channel][i].len == bound.len
          && write_commands[channel][i].tag != bound.tag && write_commands[channel][i].tag != 0
          && beat_matches(write_commands[channel][i], 0, data, mask)) begin
        int first_entry;
        int second_entry;
        write_commands[channel][0] = write_commands[channel][i];
        write_commands[channel][i] = bound;
        first_entry = -1;
        second_entry = -1;
        for (int entry = 0; entry < command_log_tag[channel].size(); entry++) begin
          if (command_log_tag[channel][entry] == int'(bound.tag)) first_entry = entry;
          if (command_log_tag[channel][entry] == int'(write_commands[channel][0].tag)) second_entry = entry;
        end
        if (first_entry >= 0 && second_entry >= 0) begin
          command_log_tag[channel][first_entry] = int'(write_commands[channel][0].tag);
          command_log_tag[channel][second_entry] = int'(bound.tag);
        end
        return;
      end
    end
  endfunction

  function automatic void channel_write_beat(input int channel, input logic [127:0] data, input logic [15:0] mask,
                                             input bit last);
    channel_beat_t beat;
    beat.data = data;
    beat.mask = mask;
    beat.last = last;
    write_beats[channel].push_back(beat);
    while (write_commands[channel].size() != 0 && write_beats[channel].size() != 0) begin
      fragment_t fragment;
      int index;
      bit good;
      beat = write_beats[channel].pop_front();
      index = write_command_beat[channel];
      if (index == 0 && write_commands[channel][0].tag != 0 && !beat_matches(write_commands[channel][0], 0, beat.data, beat.mask)) begin
        rebind_write(channel, beat.data, beat.mask);
      end
      fragment = write_commands[channel][0];
      if (beat.last != (index == int'(fragment.len))) begin
        fail($sformatf("ch%0d: wlast %0d on beat %0d of a %0d-beat write at line %h", channel, beat.last, index,
                       int'(fragment.len) + 1, fragment.line));
      end
      if (fragment.tag != 0) begin
        good = (beat.mask == fragment.mask[index]);
        for (int b = 0; b < 16; b++) begin
          if (fragment.mask[index][b] && beat.data[8*b +: 8] != fragment.data[index][8*b +: 8]) good = 1'b0;
        end
        if (!good && fragment.relaxed && beat.mask == 16'd0) begin
          good = 1'b1;
          relaxed_beats_padded++;
        end
        if (!good) begin
          fail($sformatf("ch%0d: write beat %0d at line %h data %h mask %h, expected %h mask %h", channel, index,
                         fragment.line, beat.data, beat.mask, fragment.data[index], fragment.mask[index]));
        end
      end
      if (index == int'(fragment.len)) begin
        int tag;
        tag = int'(fragment.tag);
        void'(write_commands[channel].pop_front());
        write_command_beat[channel] = 0;
        if (tag != 0 && fragments_left(tag) > 0) begin
          write_fragments_left[tag] = write_fragments_left[tag] - 1;
          if (write_fragments_left[tag] == 0 && write_acknowledged(tag)) begin
            writes.delete(tag);
            write_fragments_left.delete(tag);
            forget_request(tag);
          end
        end
      end else begin
        write_command_beat[channel] = index + 1;
      end
    end
  endfunction

  function automatic void channel_read_beat(input int channel, input bit last, input real now);
    read_command_t command;
    if (read_commands[channel].size() == 0) begin
      fail($sformatf("ch%0d: read beat with no read command open", channel));
      return;
    end
    command = read_commands[channel][0];
    if (last != (command.count == 5'(command.len))) begin
      fail($sformatf("ch%0d: channel model rlast out of step", channel));
    end
    if (command.count == 5'(command.len)) begin
      int tag;
      tag = int'(command.tag);
      void'(read_commands[channel].pop_front());
      if (tag != 0 && reads.exists(tag)) read_channel_done_time[tag] = now;
    end else begin
      command.count = command.count + 5'd1;
      read_commands[channel][0] = command;
    end
  endfunction

  function automatic void address_handshake(input int port, input bit write, input int id, input logic [39:0] addr,
                                            input int len, input real now);
    int tag;
    if (write) begin
      if (write_waiting[port].size() == 0) begin
        fail($sformatf("port %0d: AW handshake with nothing queued", port));
        return;
      end
      tag = write_waiting[port].pop_front();
      if (writes.exists(tag)) begin
        write_record_t record;
        record = writes[tag];
        record.handshaked = 1'b1;
        writes[tag] = record;
        write_handshake_time[tag] = now;
        if (log_commands) handshake_log[tag] = now;
        if (record.id != 8'(id)) fail($sformatf("port %0d: AW id %0d out of order", port, id));
      end
    end else begin
      if (read_waiting[port].size() == 0) begin
        fail($sformatf("port %0d: AR handshake with nothing queued", port));
        return;
      end
      tag = read_waiting[port].pop_front();
      if (reads.exists(tag)) begin
        read_record_t record;
        record = reads[tag];
        record.handshaked = 1'b1;
        reads[tag] = record;
        read_handshake_time[tag] = now;
        if (log_commands) handshake_log[tag] = now;
        if (record.id != 8'(id)) fail($sformatf("port %0d: AR id %0d out of order", port, id));
      end
    end
  endfunction

  function automatic void read_response(input int port, input int id, input logic [255:0] data, input logic [1:0] resp,
                                        input bit last, input real now);
    int tag;
    int beat;
    read_record_t record;
    bit good;
    read_beats_seen[port]++;
    last_progress_time = now;
    if (read_order[port][id].size() == 0) begin
      fail($sformatf("port %0d: R beat for id %0d with no read open", port, id));
      return;
    end
    tag = read_order[port][id][0];
    record = reads[tag];
    beat = read_beat[tag];
    good = 1'b1;
    if (record.error_resp != OKAY) begin
      if (resp != record.error_resp || data != '0) good = 1'b0;
    end else begin
      logic [255:0] want;
      logic [31:0] known;
      want = read_data[tag][beat];
      known = read_known[tag][beat];
      if (resp == OKAY) begin
        if (record.error_certain[beat] || record.reset_error) good = 1'b0;
        for (int b = 0; b < 32; b++) begin
          if (known[b] && data[8*b +: 8] != want[8*b +: 8]) good = 1'b0;
        end
      end else if (resp == SLVERR) begin
        if (!(record.error_certain[beat] || record.error_possible[beat] || record.exposed)) good = 1'b0;
        if (record.exposed && !(record.error_certain[beat] || record.error_possible[beat])) begin
          if (data != '0) good = 1'b0;
          record.reset_error = 1'b1;
          reads[tag] = record;
        end
        reads_with_error++;
      end else begin
        good = 1'b0;
      end
      if (!good) begin
        fail($sformatf("port %0d id %0d: R beat %0d resp %0d data %h, expected resp %0d data %h (known %h)", port, id,
                       beat, resp, data, record.error_certain[beat] ? 2 : 0, want, known));
        good = 1'b1;
      end
    end
    if (!good) begin
      fail($sformatf("port %0d id %0d: R beat %0d resp %0d data %h, expected error resp %0d with data 0", port, id,
                     beat, resp, data, record.error_resp));
    end
    if (record.capture && beat < 8) begin
      logic [7:0][255:0] returned;
      logic [7:0][1:0] returned_resp;
      returned = '0;
      returned_resp = '0;
      if (read_returned.exists(tag)) returned = read_returned[tag];
      if (read_returned_resp.exists(tag)) returned_resp = read_returned_resp[tag];
      returned[beat] = data;
      returned_resp[beat] = resp;
      read_returned[tag] = returned;
      read_returned_resp[tag] = returned_resp;
    end
    if (last != (beat == int'(record.beats) - 1)) begin
      fail($sformatf("port %0d id %0d: RLAST %0d on beat %0d of %0d", port, id, last, beat, record.beats));
    end
    if (beat == int'(record.beats) - 1) begin
      void'(read_order[port][id].pop_front());
      if (record.error_resp != OKAY) error_reads_answered++;
      if (record.error_resp == OKAY) release_beats(1'b0, record.first_beat, int'(record.span));
      if (read_channel_done_time.exists(tag) && !record.exposed) begin
        real latency;
        latency = (now - read_channel_done_time[tag]) / fclk_period;
        return_samples++;
        if (latency > return_latency_max) return_latency_max = latency;
        if (latency < return_latency_min) return_latency_min = latency;
      end
      if (record_round_trip && read_handshake_time.exists(tag)) begin
        real trip;
        trip = (now - read_handshake_time[tag]) / fclk_period;
        round_trip_samples++;
        if (trip > round_trip_max) round_trip_max = trip;
        if (trip < round_trip_min) round_trip_min = trip;
      end
      reads.delete(tag);
      read_data.delete(tag);
      read_known.delete(tag);
      read_beat.delete(tag);
      read_handshake_time.delete(tag);
      read_channel_done_time.delete(tag);
      forget_request(tag);
      reads_completed++;
    end else begin
      read_beat[tag] = beat + 1;
    end
  endfunction

  function automatic void write_response(input int port, input int id, input logic [1:0] resp, input real now);
    int tag;
    write_record_t record;
    last_progress_time = now;
    if (write_order[port].size() == 0) begin
      fail($sformatf("port %0d: B for id %0d with no write open", port, id));
      return;
    end
    tag = write_order[port].pop_front();
    record = writes[tag];
    if (8'(id) != record.id) fail($sformatf("port %0d: B id %0d, expected id %0d (AW order)", port, id, record.id));
    // B only after the last W beat
    if (write_beats_seen[port] < record.beats_end) begin
      fail($sformatf("port %0d id %0d: B after %0d W beats, before the write's last beat %0d", port, id,
                     write_beats_seen[port], record.beats_end));
    end
    if (record.error_resp != OKAY) begin
      error_writes_answered++;
      if (resp != record.error_resp) fail($sformatf("port %0d id %0d: B resp %0d, expected %0d", port, id, resp, record.error_resp));
    end else if (resp != OKAY && !(record.exposed && resp == SLVERR)) begin
      fail($sformatf("port %0d id %0d: B resp %0d, expected OKAY", port, id, resp));
    end
    if (record.error_resp == OKAY) release_beats(1'b1, record.first_beat, int'(record.span));
    record.acknowledged = 1'b1;
    writes_completed++;
    write_handshake_time.delete(tag);
    if (record.error_resp != OKAY || fragments_left(tag) == 0 || record.exposed) begin
      writes.delete(tag);
      write_fragments_left.delete(tag);
      forget_request(tag);
    end else begin
      writes[tag] = record;
    end
  endfunction

  function automatic void clear_command_log();
    for (int c = 0; c < 4; c++) begin
      command_log_tag[c].delete();
      command_log_write[c].delete();
      command_log_port[c].delete();
      command_log_time[c].delete();
    end
    handshake_log.delete();
  endfunction

  function automatic void clear_statistics();
    request_latency_max = 0.0;
    request_latency_min = 1.0e9;
    return_latency_max = 0.0;
    return_latency_min = 1.0e9;
    round_trip_max = 0.0;
    round_trip_min = 1.0e9;
    request_samples = 0;
    return_samples = 0;
    round_trip_samples = 0;
  endfunction

  function automatic void describe_open();
    int shown;
    shown = 0;
    foreach (reads[tag]) begin
      if (shown < 8) $display("  open read tag %0d port %0d id %0d beats %0d answered %0d handshaked %0d exposed %0d beat %h", tag,
                              reads[tag].port, reads[tag].id, reads[tag].beats, read_beat[tag], reads[tag].handshaked,
                              reads[tag].exposed, reads[tag].first_beat << 5);
      shown++;
    end
    foreach (writes[tag]) begin
      if (shown < 16 && !writes[tag].acknowledged) begin
        $display("  open write tag %0d port %0d id %0d handshaked %0d exposed %0d fragments left %0d beat %h", tag,
                 writes[tag].port, writes[tag].id, writes[tag].handshaked, writes[tag].exposed, fragments_left(tag),
                 writes[tag].first_beat << 5);
        shown++;
      end
    end
  endfunction

  // leftovers at quiet
  function automatic void check_quiet(input string phase);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < expected[c].size(); i++) begin
        if (!expected[c][i].optional) begin
          fail($sformatf("%s: ch%0d never took the %s command at line %h len %0d", phase, c,
                         expected[c][i].write ? "write" : "read", expected[c][i].line, expected[c][i].len));
        end
      end
      if (write_beats[c].size() != 0) fail($sformatf("%s: ch%0d took %0d write beats with no command", phase, c,
                                                     write_beats[c].size()));
    end
    drop_optional_fragments();
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    for (int r = 0; r < 8; r++) regions[r] = '0;
    for (int c = 0; c < 4; c++) begin
      write_command_beat[c] = 0;
      command_valid_since[c] = 0.0;
      command_presented[c] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      read_beats_seen[p] = 0;
      write_beats_seen[p] = 0;
      write_beats_owed[p] = 0;
      r_waiting[p] = 1'b0;
      b_waiting[p] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      command_waiting[c] = 1'b0;
      beat_waiting[c] = 1'b0;
    end
  end

  // payload stability
  logic [266:0] r_held [0:1];
  logic [9:0] b_held [0:1];
  bit r_waiting [0:1];
  bit b_waiting [0:1];
  logic [38:0] command_held [0:3];
  logic [144:0] beat_held [0:3];
  bit command_waiting [0:3];
  bit beat_waiting [0:3];

  function automatic void hold_fabric(input int port, input bit rvalid, input bit rready, input logic [266:0] r_payload,
                                      input bit bvalid, input bit bready, input logic [9:0] b_payload);
    if (r_waiting[port] && (!rvalid || r_payload != r_held[port])) fail($sformatf("port %0d: R changed before its handshake", port));
    if (b_waiting[port] && (!bvalid || b_payload != b_held[port])) fail($sformatf("port %0d: B changed before its handshake", port));
    r_waiting[port] = rvalid && !rready;
    r_held[port] = r_payload;
    b_waiting[port] = bvalid && !bready;
    b_held[port] = b_payload;
  endfunction

  function automatic void hold_channel(input int channel, input bit cmd_valid, input bit cmd_ready,
                                       input logic [38:0] command, input bit wvalid, input bit wready,
                                       input logic [144:0] beat);
    if (command_waiting[channel] && (!cmd_valid || command != command_held[channel])) begin
      fail($sformatf("ch%0d: command changed before its handshake", channel));
    end
    if (beat_waiting[channel] && (!wvalid || beat != beat_held[channel])) begin
      fail($sformatf("ch%0d: write beat changed before its handshake", channel));
    end
    command_waiting[channel] = cmd_valid && !cmd_ready;
    command_held[channel] = command;
    beat_waiting[channel] = wvalid && !wready;
    beat_held[channel] = beat;
  endfunction

  // transfers in flight when the memory reset is asserted may end in SLVERR from that moment on
  always @(negedge rst_memory_n) begin
    if (monitoring) memory_reset();
  end

  // fabric side
  always @(posedge fclk) begin
    if (monitoring) begin
      if (!rst_memory_n) memory_reset();
      if (fab0_arvalid && fab0_arready) address_handshake(0, 1'b0, int'(fab0_arid), fab0_araddr, int'(fab0_arlen), $realtime);
      if (fab1_arvalid && fab1_arready) address_handshake(1, 1'b0, int'(fab1_arid), fab1_araddr, int'(fab1_arlen), $realtime);
      if (fab0_awvalid && fab0_awready) address_handshake(0, 1'b1, int'(fab0_awid), fab0_awaddr, int'(fab0_awlen), $realtime);
      if (fab1_awvalid && fab1_awready) address_handshake(1, 1'b1, int'(fab1_awid), fab1_awaddr, int'(fab1_awlen), $realtime);
      if (fab0_wvalid && fab0_wready) write_beats_seen[0]++;
      if (fab1_wvalid && fab1_wready) write_beats_seen[1]++;
      if (fab0_rvalid && fab0_rready) read_response(0, int'(fab0_rid), fab0_rdata, fab0_rresp, fab0_rlast, $realtime);
      if (fab1_rvalid && fab1_rready) read_response(1, int'(fab1_rid), fab1_rdata, fab1_rresp, fab1_rlast, $realtime);
      if (fab0_bvalid && fab0_bready) write_response(0, int'(fab0_bid), fab0_bresp, $realtime);
      if (fab1_bvalid && fab1_bready) write_response(1, int'(fab1_bid), fab1_bresp, $realtime);

      // no port takes a transfer while the logic behind it is in reset
      fabric_low_cycles = rst_fabric_n ? 0 : fabric_low_cycles + 1;
      memory_low_cycles = rst_memory_n ? 0 : memory_low_cycles + 1;
      if (fabric_low_cycles > RESET_SLACK || memory_low_cycles > RESET_SLACK) begin
        if (fab0_awready || fab0_arready || fab0_wready || fab1_awready || fab1_arready || fab1_wready) begin
          fail("AWREADY, WREADY or ARREADY high in reset");
        end
      end
      if (fabric_low_cycles > RESET_SLACK && (fab0_bvalid || fab0_rvalid || fab1_bvalid || fab1_rvalid)) begin
        fail("BVALID or RVALID high in fabric reset");
      end
      if (!rst_fabric_n) fabric_reset();
      if (!rst_memory_n) memory_reset();

      if (rst_fabric_n) begin
        hold_fabric(0, fab0_rvalid, fab0_rready, {fab0_rid, fab0_rdata, fab0_rresp, fab0_rlast}, fab0_bvalid, fab0_bready,
                    {fab0_bid, fab0_bresp});
        hold_fabric(1, fab1_rvalid, fab1_rready, {fab1_rid, fab1_rdata, fab1_rresp, fab1_rlast}, fab1_bvalid, fab1_bready,
                    {fab1_bid, fab1_bresp});
      end else begin
        for (int p = 0; p < 2; p++) begin
          r_waiting[p] = 1'b0;
          b_waiting[p] = 1'b0;
        end
      end
    end
  end

  // channel side
  always @(posedge mclk) begin
    if (monitoring) begin
      memory_low_mclk_cycles = rst_memory_n ? 0 : memory_low_mclk_cycles + 1;
      if (memory_low_mclk_cycles > RESET_SLACK) begin
        if (ch0_cmd_valid || ch1_cmd_valid || ch2_cmd_valid || ch3_cmd_valid || ch0_wvalid || ch1_wvalid || ch2_wvalid
            || ch3_wvalid) begin
          fail("channel port active in memory reset");
        end
      end
      if (!rst_memory_n) begin
        for (int c = 0; c < 4; c++) begin
          command_waiting[c] = 1'b0;
          beat_waiting[c] = 1'b0;
          for (int i = 0; i < write_commands[c].size(); i++) begin
            if (write_commands[c][i].tag == 0) mark_copy_unknown(c, longint'(write_commands[c][i].line));
          end
          write_commands[c].delete();
          write_beats[c].delete();
          read_commands[c].delete();
          write_command_beat[c] = 0;
          command_presented[c] = 1'b0;
        end
      end else begin
        if (ch0_cmd_valid && !command_presented[0]) begin
          command_presented[0] = 1'b1;
          command_valid_since[0] = previous_mclk_edge;
        end
        if (ch1_cmd_valid && !command_presented[1]) begin
          command_presented[1] = 1'b1;
          command_valid_since[1] = previous_mclk_edge;
        end
        if (ch2_cmd_valid && !command_presented[2]) begin
          command_presented[2] = 1'b1;
          command_valid_since[2] = previous_mclk_edge;
        end
        if (ch3_cmd_valid && !command_presented[3]) begin
          command_presented[3] = 1'b1;
          command_valid_since[3] = previous_mclk_edge;
        end
        if (ch0_cmd_valid && ch0_cmd_ready) begin
          channel_command(0, ch0_cmd_write, ch0_cmd_addr, int'(ch0_cmd_len), command_valid_since[0]);
          command_presented[0] = 1'b0;
        end
        if (ch1_cmd_valid && ch1_cmd_ready) begin
          channel_command(1, ch1_cmd_write, ch1_cmd_addr, int'(ch1_cmd_len), command_valid_since[1]);
          command_presented[1] = 1'b0;
        end
        if (ch2_cmd_valid && ch2_cmd_ready) begin
          channel_command(2, ch2_cmd_write, ch2_cmd_addr, int'(ch2_cmd_len), command_valid_since[2]);
          command_presented[2] = 1'b0;
        end
        if (ch3_cmd_valid && ch3_cmd_ready) begin
          channel_command(3, ch3_cmd_write, ch3_cmd_addr, int'(ch3_cmd_len), command_valid_since[3]);
          command_presented[3] = 1'b0;
        end
        if (ch0_wvalid && ch0_wready) channel_write_beat(0, ch0_wdata, ch0_wmask, ch0_wlast);
        if (ch1_wvalid && ch1_wready) channel_write_beat(1, ch1_wdata, ch1_wmask, ch1_wlast);
        if (ch2_wvalid && ch2_wready) channel_write_beat(2, ch2_wdata, ch2_wmask, ch2_wlast);
        if (ch3_wvalid && ch3_wready) channel_write_beat(3, ch3_wdata, ch3_wmask, ch3_wlast);
        if (ch0_rvalid) channel_read_beat(0, ch0_rlast, $realtime);
        if (ch1_rvalid) channel_read_beat(1, ch1_rlast, $realtime);
        if (ch2_rvalid) channel_read_beat(2, ch2_rlast, $realtime);
        if (ch3_rvalid) channel_read_beat(3, ch3_rlast, $realtime);
        hold_channel(0, ch0_cmd_valid, ch0_cmd_ready, {ch0_cmd_write, ch0_cmd_addr, ch0_cmd_len}, ch0_wvalid, ch0_wready,
                     {ch0_wdata, ch0_wmask, ch0_wlast});
        hold_channel(1, ch1_cmd_valid, ch1_cmd_ready, {ch1_cmd_write, ch1_cmd_addr, ch1_cmd_len}, ch1_wvalid, ch1_wready,
                     {ch1_wdata, ch1_wmask, ch1_wlast});
        hold_channel(2, ch2_cmd_valid, ch2_cmd_ready, {ch2_cmd_write, ch2_cmd_addr, ch2_cmd_len}, ch2_wvalid, ch2_wready,
                     {ch2_wdata, ch2_wmask, ch2_wlast});
        hold_channel(3, ch3_cmd_valid, ch3_cmd_ready, {ch3_cmd_write, ch3_cmd_addr, ch3_cmd_len}, ch3_wvalid, ch3_wready,
                     {ch3_wdata, ch3_wmask, ch3_wlast});
      end
    end
    previous_mclk_edge = $realtime;
  end

endmodule
