module julgoldite_ilc #(
  parameter int OUTSTANDING_READS = 16,
  parameter logic [5:0] RING_STATION = 6'd1
) (
  // clocks
  input  logic          fclk,
  input  logic          mclk,
  input  logic          rclk,
  input  logic          tclk,

  // resets
  input  logic          rst_fabric_n,
  input  logic          rst_memory_n,
  input  logic          rst_ring_n,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          test_domain,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // fabric port 0
  input  logic          fab0_awvalid,
  output logic          fab0_awready,
  input  logic [7:0]    fab0_awid,
  input  logic [39:0]   fab0_awaddr,
  input  logic [7:0]    fab0_awlen,
  input  logic [2:0]    fab0_awsize,
  input  logic [1:0]    fab0_awburst,
  input  logic          fab0_awlock,
  input  logic [3:0]    fab0_awcache,
  input  logic [2:0]    fab0_awprot,
  input  logic [3:0]    fab0_awqos,
  input  logic          fab0_wvalid,
  output logic          fab0_wready,
  input  logic [255:0]  fab0_wdata,
  input  logic [31:0]   fab0_wstrb,
  input  logic          fab0_wlast,
  output logic          fab0_bvalid,
  input  logic          fab0_bready,
  output logic [7:0]    fab0_bid,
  output logic [1:0]    fab0_bresp,
  input  logic          fab0_arvalid,
  output logic          fab0_arready,
  input  logic [7:0]    fab0_arid,
  input  logic [39:0]   fab0_araddr,
  input  logic [7:0]    fab0_arlen,
  input  logic [2:0]    fab0_arsize,
  input  logic [1:0]    fab0_arburst,
  input  logic          fab0_arlock,
  input  logic [3:0]    fab0_arcache,
  input  logic [2:0]    fab0_arprot,
  input  logic [3:0]    fab0_arqos,
  output logic          fab0_rvalid,
  input  logic          fab0_rready,
  output logic [7:0]    fab0_rid,
  output logic [255:0]  fab0_rdata,
  output logic [1:0]    fab0_rresp,
  output logic          fab0_rlast,

  // fabric port 1
  input  logic          fab1_awvalid,
  output logic          fab1_awready,
  input  logic [7:0]    fab1_awid,
  input  logic [39:0]   fab1_awaddr,
  input  logic [7:0]    fab1_awlen,
  input  logic [2:0]    fab1_awsize,
  input  logic [1:0]    fab1_awburst,
  input  logic          fab1_awlock,
  input  logic [3:0]    fab1_awcache,
  input  logic [2:0]    fab1_awprot,
  input  logic [3:0]    fab1_awqos,
  input  logic          fab1_wvalid,
  output logic          fab1_wready,
  input  logic [255:0]  fab1_wdata,
  input  logic [31:0]   fab1_wstrb,
  input  logic          fab1_wlast,
  output logic          fab1_bvalid,
  input  logic          fab1_bready,
  output logic [7:0]    fab1_bid,
  output logic [1:0]    fab1_bresp,
  input  logic          fab1_arvalid,
  output logic          fab1_arready,
  input  logic [7:0]    fab1_arid,
  input  logic [39:0]   fab1_araddr,
  input  logic [7:0]    fab1_arlen,
  input  logic [2:0]    fab1_arsize,
  input  logic [1:0]    fab1_arburst,
  input  logic          fab1_arlock,
  input  logic [3:0]    fab1_arcache,
  input  logic [2:0]    fab1_arprot,
  input  logic [3:0]    fab1_arqos,
  output logic          fab1_rvalid,
  input  logic          fab1_rready,
  output logic [7:0]    fab1_rid,
  output logic [255:0]  fab1_rdata,
  output logic [1:0]    fab1_rresp,
  output logic          fab1_rlast,

  // channel 0
  output logic          ch0_cmd_valid,
  input  logic          ch0_cmd_ready,
  output logic          ch0_cmd_write,
  output logic [33:0]   ch0_cmd_addr,
  output logic [3:0]    ch0_cmd_len,
  output logic          ch0_wvalid,
  input  logic          ch0_wready,
  output logic [127:0]  ch0_wdata,
  output logic [15:0]   ch0_wmask,
  output logic          ch0_wlast,
  input  logic          ch0_rvalid,
  input  logic [127:0]  ch0_rdata,
  input  logic          ch0_rerr,
  input  logic          ch0_rlast,

  // channel 1
  output logic          ch1_cmd_valid,
  input  logic          ch1_cmd_ready,
  output logic          ch1_cmd_write,
  output logic [33:0]   ch1_cmd_addr,
  output logic [3:0]    ch1_cmd_len,
  output logic          ch1_wvalid,
  input  logic          ch1_wready,
  output logic [127:0]  ch1_wdata,
  output logic [15:0]   ch1_wmask,
  output logic          ch1_wlast,
  input  logic          ch1_rvalid,
  input  logic [127:0]  ch1_rdata,
  input  logic          ch1_rerr,
  input  logic          ch1_rlast,

  // channel 2
  output logic          ch2_cmd_valid,
  input  logic          ch2_cmd_ready,
  output logic          ch2_cmd_write,
  output logic [33:0]   ch2_cmd_addr,
  output logic [3:0]    ch2_cmd_len,
  output logic          ch2_wvalid,
  input  logic          ch2_wready,
  output logic [127:0]  ch2_wdata,
  output logic [15:0]   ch2_wmask,
  output logic          ch2_wlast,
  input  logic          ch2_rvalid,
  input  logic [127:0]  ch2_rdata,
  input  logic          ch2_rerr,
  input  logic          ch2_rlast,

  // channel 3
  output logic          ch3_cmd_valid,
  input  logic          ch3_cmd_ready,
  output logic          ch3_cmd_write,
  output logic [33:0]   ch3_cmd_addr,
  output logic [3:0]    ch3_cmd_len,
  output logic          ch3_wvalid,
  input  logic          ch3_wready,
  output logic [127:0]  ch3_wdata,
  output logic [15:0]   ch3_wmask,
  output logic          ch3_wlast,
  input  logic          ch3_rvalid,
  input  logic [127:0]  ch3_rdata,
  input  logic          ch3_rerr,
  input  logic          ch3_rlast,

  // configuration ring
  input  logic          ring_in_valid,
  input  logic [1:0]    ring_in_kind,
  input  logic [5:0]    ring_in_station,
  input  logic [9:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [1:0]    ring_out_kind,
  output logic [5:0]    ring_out_station,
  output logic [9:0]    ring_out_addr,
  output logic [31:0]   ring_out_data
);

  import ilc_pkg::*;

  // clocks
  logic fclk_tree;
  logic mclk_tree;
  logic rclk_tree;

  ilc_occ u_fclk_occ (
    .pll_clk(fclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .selected(!test_domain),
    .clk_out(fclk_tree)
  );

  ilc_occ u_mclk_occ (
    .pll_clk(mclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .selected(test_domain),
    .clk_out(mclk_tree)
  );

  ilc_clock_mux u_rclk_mux (
    .clk0(rclk),
    .clk1(tclk),
    .select(test_mode),
    .clk_out(rclk_tree)
  );

  // resets of each domain and views of the others
  logic fabric_rst_n;
  logic memory_rst_n;
  logic ring_rst_n;
  logic memory_rst_on_fclk_n;
  logic fabric_rst_on_mclk_n;
  logic ring_rst_on_fclk_n;

  ilc_reset_sync u_reset_fabric (
    .clk(fclk_tree),
    .rst_n_in(rst_fabric_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  ilc_reset_sync u_reset_memory (
    .clk(mclk_tree),
    .rst_n_in(rst_memory_n),
    .test_mode(test_mode),
    .rst_n_out(memory_rst_n)
  );

  ilc_reset_sync u_reset_ring (
    .clk(rclk_tree),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  ilc_reset_sync u_reset_memory_on_fclk (
    .clk(fclk_tree),
    .rst_n_in(rst_memory_n),
    .test_mode(test_mode),
    .rst_n_out(memory_rst_on_fclk_n)
  );

  ilc_reset_sync u_reset_fabric_on_mclk (
    .clk(mclk_tree),
    .rst_n_in(rst_fabric_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_on_mclk_n)
  );

  ilc_reset_sync u_reset_ring_on_fclk (
    .clk(fclk_tree),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_on_fclk_n)
  );

  assign scan_out = '0;

  // inputs the block accepts and ignores: scan chains come with the scan insertion, and the AXI fields below
  // have no effect on a transfer
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, fab0_awaddr[4:0], fab0_awlock, fab0_awcache, fab0_awprot, fab0_awqos, fab0_wlast,
                           fab0_araddr[4:0], fab0_arlock, fab0_arcache, fab0_arprot, fab0_arqos,
                           fab1_awaddr[4:0], fab1_awlock, fab1_awcache, fab1_awprot, fab1_awqos, fab1_wlast,
                           fab1_araddr[4:0], fab1_arlock, fab1_arcache, fab1_arprot, fab1_arqos};

  // port gating after resets
  logic memory_reset_seen;
  logic memory_side_drained;
  logic region_restored;
  logic ports_open;
  logic request_enable;
  logic data_enable;
  logic mover_align;

  always_ff @(posedge fclk_tree) begin
    if (!fabric_rst_n) begin
      ports_open <= 1'b0;
      request_enable <= 1'b0;
      data_enable <= 1'b0;
    end else begin
      ports_open <= ports_open || (memory_side_drained && region_restored);
      request_enable <= ports_open && memory_rst_on_fclk_n && !memory_reset_seen;
      data_enable <= ports_open && memory_rst_on_fclk_n;
    end
  end

  assign mover_align = !ports_open || memory_reset_seen;

  // fabric ports
  logic [1:0]                                  read_fetch_valid;
  request_t [1:0]                              read_fetch;
  logic [1:0]                                  read_fetch_take;
  logic [1:0]                                  write_fetch_valid;
  request_t [1:0]                              write_fetch;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]          write_fetch_first_beat;
  logic [1:0]                                  write_fetch_take;
  logic [1:0][1:0]                             issue_take;
  logic [1:0]                                  flush;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]          beats_received;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]          write_end_beat;
  logic [1:0][CHANNELS-1:0]                    buffer_read_request;
  logic [CHANNELS-1:0][BEAT_SEQUENCE_BITS-1:0] buffer_read_beat;
  logic [1:0][CHANNELS-1:0]                    buffer_read_grant;
  logic [1:0][255:0]                           buffer_read_data;
  logic [1:0][31:0]                            buffer_read_strobe;
  logic [1:0]                                  discard_valid;
  logic [1:0]                                  discard_ready;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]          discard_first_beat;
  logic [1:0][8:0]                             discard_beats;
  logic [1:0][2:0]                             discard_entry;
  logic [1:0]                                  discard_done;
  logic [1:0][2:0]                             discard_done_entry;
  logic [1:0]                                  response_valid;
  logic [1:0]                                  response_ready;
  logic [1:0][7:0]                             response_id;
  logic [1:0][1:0]                             response_resp;
  logic [1:0]                                  merge_r_valid;
  logic [1:0]                                  merge_r_ready;
  logic [1:0][7:0]                             merge_r_id;
  logic [1:0][255:0]                           merge_r_data;
  logic [1:0][1:0]                             merge_r_resp;
  logic [1:0]                                  merge_r_last;

  ilc_fabric_port u_port0 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .request_enable(request_enable),
    .data_enable(data_enable),
    .memory_error(memory_reset_seen),
    .awvalid(fab0_awvalid),
    .awready(fab0_awready),
    .awid(fab0_awid),
    .awaddr(fab0_awaddr[39:5]),
    .awlen(fab0_awlen),
    .awsize(fab0_awsize),
    .awburst(fab0_awburst),
    .wvalid(fab0_wvalid),
    .wready(fab0_wready),
    .wdata(fab0_wdata),
    .wstrb(fab0_wstrb),
    .bvalid(fab0_bvalid),
    .bready(fab0_bready),
    .bid(fab0_bid),
    .bresp(fab0_bresp),
    .arvalid(fab0_arvalid),
    .arready(fab0_arready),
    .arid(fab0_arid),
    .araddr(fab0_araddr[39:5]),
    .arlen(fab0_arlen),
    .arsize(fab0_arsize),
    .arburst(fab0_arburst),
    .rvalid(fab0_rvalid),
    .rready(fab0_rready),
    .rid(fab0_rid),
    .rdata(fab0_rdata),
    .rresp(fab0_rresp),
    .rlast(fab0_rlast),
    .read_fetch_valid(read_fetch_valid[0]),
    .read_fetch(read_fetch[0]),
    .read_fetch_take(read_fetch_take[0]),
    .read_retire(issue_take[0][0]),
    .read_flush(flush[0]),
    .write_fetch_valid(write_fetch_valid[0]),
    .write_fetch(write_fetch[0]),
    .write_fetch_first_beat(write_fetch_first_beat[0]),
    .write_fetch_take(write_fetch_take[0]),
    .write_retire(issue_take[0][1]),
    .write_retire_end_beat(write_end_beat[0]),
    .write_flush(flush[0]),
    .beats_received(beats_received[0]),
    .buffer_read_request(buffer_read_request[0]),
    .buffer_read_beat(buffer_read_beat),
    .buffer_read_grant(buffer_read_grant[0]),
    .buffer_read_data(buffer_read_data[0]),
    .buffer_read_strobe(buffer_read_strobe[0]),
    .discard_valid(discard_valid[0]),
    .discard_ready(discard_ready[0]),
    .discard_first_beat(discard_first_beat[0]),
    .discard_beats(discard_beats[0]),
    .discard_entry(discard_entry[0]),
    .discard_done(discard_done[0]),
    .discard_done_entry(discard_done_entry[0]),
    .response_valid(response_valid[0]),
    .response_ready(response_ready[0]),
    .response_id(response_id[0]),
    .response_resp(response_resp[0]),
    .merge_r_valid(merge_r_valid[0]),
    .merge_r_ready(merge_r_ready[0]),
    .merge_r_id(merge_r_id[0]),
    .merge_r_data(merge_r_data[0]),
    .merge_r_resp(merge_r_resp[0]),
    .merge_r_last(merge_r_last[0])
  );

  ilc_fabric_port u_port1 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .request_enable(request_enable),
    .data_enable(data_enable),
    .memory_error(memory_reset_seen),
    .awvalid(fab1_awvalid),
    .awready(fab1_awready),
    .awid(fab1_awid),
    .awaddr(fab1_awaddr[39:5]),
    .awlen(fab1_awlen),
    .awsize(fab1_awsize),
    .awburst(fab1_awburst),
    .wvalid(fab1_wvalid),
    .wready(fab1_wready),
    .wdata(fab1_wdata),
    .wstrb(fab1_wstrb),
    .bvalid(fab1_bvalid),
    .bready(fab1_bready),
    .bid(fab1_bid),
    .bresp(fab1_bresp),
    .arvalid(fab1_arvalid),
    .arready(fab1_arready),
    .arid(fab1_arid),
    .araddr(fab1_araddr[39:5]),
    .arlen(fab1_arlen),
    .arsize(fab1_arsize),
    .arburst(fab1_arburst),
    .rvalid(fab1_rvalid),
    .rready(fab1_rready),
    .rid(fab1_rid),
    .rdata(fab1_rdata),
    .rresp(fab1_rresp),
    .rlast(fab1_rlast),
    .read_fetch_valid(read_fetch_valid[1]),
    .read_fetch(read_fetch[1]),
    .read_fetch_take(read_fetch_take[1]),
    .read_retire(issue_take[1][0]),
    .read_flush(flush[1]),
    .write_fetch_valid(write_fetch_valid[1]),
    .write_fetch(write_fetch[1]),
    .write_fetch_first_beat(write_fetch_first_beat[1]),
    .write_fetch_take(write_fetch_take[1]),
    .write_retire(issue_take[1][1]),
    .write_retire_end_beat(write_end_beat[1]),
    .write_flush(flush[1]),
    .beats_received(beats_received[1]),
    .buffer_read_request(buffer_read_request[1]),
    .buffer_read_beat(buffer_read_beat),
    .buffer_read_grant(buffer_read_grant[1]),
    .buffer_read_data(buffer_read_data[1]),
    .buffer_read_strobe(buffer_read_strobe[1]),
    .discard_valid(discard_valid[1]),
    .discard_ready(discard_ready[1]),
    .discard_first_beat(discard_first_beat[1]),
    .discard_beats(discard_beats[1]),
    .discard_entry(discard_entry[1]),
    .discard_done(discard_done[1]),
    .discard_done_entry(discard_done_entry[1]),
    .response_valid(response_valid[1]),
    .response_ready(response_ready[1]),
    .response_id(response_id[1]),
    .response_resp(response_resp[1]),
    .merge_r_valid(merge_r_valid[1]),
    .merge_r_ready(merge_r_ready[1]),
    .merge_r_id(merge_r_id[1]),
    .merge_r_data(merge_r_data[1]),
    .merge_r_resp(merge_r_resp[1]),
    .merge_r_last(merge_r_last[1])
  );

  // region unit and station
  descriptor_t [REGIONS-1:0]       descriptor;
  layout_decoded_t [REGIONS:0]     decoded;
  logic [2:0]                      migration_region;
  layout_t                         migration_target;
  logic [PAGE_INDEX_BITS-1:0]      migration_pointer;
  logic                            migration_split;
  logic                            migration_hold;
  logic                            store_forward;
  logic [27:0]                     copy_page;
  logic                            layout_change;
  logic                            drain_mark;
  logic [1:0]                      drain_clear;
  logic                            copy_active;
  logic                            copy_start;
  logic                            page_copied;
  logic                            copy_failed;
  logic                            station_request;
  sync_message_t                   station_message;
  logic                            station_acknowledge;
  logic                            unit_request;
  sync_message_t                   unit_message;
  logic                            unit_acknowledge;

  ilc_region_unit u_region (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .ring_rst_n(ring_rst_on_fclk_n),
    .station_request(station_request),
    .station_message(station_message),
    .station_acknowledge(station_acknowledge),
    .unit_request(unit_request),
    .unit_message(unit_message),
    .unit_acknowledge(unit_acknowledge),
    .descriptor(descriptor),
    .decoded(decoded),
    .migration_region(migration_region),
    .migration_target(migration_target),
    .migration_pointer(migration_pointer),
    .migration_split(migration_split),
    .migration_hold(migration_hold),
    .store_forward(store_forward),
    .copy_page(copy_page),
    .layout_change(layout_change),
    .restored(region_restored),
    .drain_mark(drain_mark),
    .drain_clear(&drain_clear),
    .copy_active(copy_active),
    .copy_start(copy_start),
    .page_copied(page_copied),
    .copy_failed(copy_failed)
  );

  ilc_ring_station #(
    .STATION(RING_STATION)
  ) u_station (
    .rclk(rclk_tree),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_station(ring_in_station),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_station(ring_out_station),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .station_request(station_request),
    .station_message(station_message),
    .station_acknowledge(station_acknowledge),
    .unit_request(unit_request),
    .unit_message(unit_message),
    .unit_acknowledge(unit_acknowledge)
  );

  // request mapping and issue
  logic [1:0][1:0]                      issue_valid;
  mapped_request_t [1:0][1:0]           issue_request;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]   write_first_beat;
  logic [1:0][BEAT_SEQUENCE_BITS-1:0]   write_second_beat;
  logic [1:0][27:0]                     write_page;
  logic [1:0]                           read_ask;
  logic [1:0]                           write_ask;
  logic [1:0]                           read_granted;
  logic [1:0]                           write_granted;
  logic [1:0]                           read_tracker_ready;
  logic [1:0]                           read_grant_valid;
  read_grant_t [1:0]                    read_grant;
  logic [1:0]                           write_tracker_ready;
  logic [1:0][2:0]                      write_tracker_entry;
  logic [1:0]                           write_allocate;
  logic [1:0][7:0]                      write_allocate_id;
  logic [1:0][1:0]                      write_allocate_resp;
  logic [1:0]                           write_allocate_two_fragments;
  logic [1:0][27:0]                     write_allocate_page;
  logic [1:0]                           copy_page_busy;
  logic [CHANNELS-1:0][7:0]             bank_space_fabric;
  logic [CHANNELS-1:0][4:0]             bank_space_copy;
  logic [CHANNELS-1:0][6:0]             bank_next_fabric;
  logic [CHANNELS-1:0][6:0]             bank_next_copy;

  // write completions from the movers
  logic [CHANNELS-1:0]                  fragment_done;
  logic [CHANNELS-1:0]                  fragment_done_port;
  logic [CHANNELS-1:0][2:0]             fragment_done_entry;
  logic [CHANNELS-1:0]                  fragment_done_second;

  ilc_request_map u_map0 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .descriptor(descriptor),
    .decoded(decoded),
    .migration_region(migration_region),
    .migration_split(migration_split),
    .migration_hold(migration_hold),
    .copy_page(copy_page),
    .flush(flush[0]),
    .fetch_valid({write_fetch_valid[0], read_fetch_valid[0]}),
    .fetch_request({write_fetch[0], read_fetch[0]}),
    .fetch_first_beat(write_fetch_first_beat[0]),
    .fetch_take({write_fetch_take[0], read_fetch_take[0]}),
    .issue_valid(issue_valid[0]),
    .issue_request(issue_request[0]),
    .issue_take(issue_take[0]),
    .write_first_beat(write_first_beat[0]),
    .write_second_beat(write_second_beat[0]),
    .write_end_beat(write_end_beat[0]),
    .write_page(write_page[0])
  );

  ilc_request_map u_map1 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .descriptor(descriptor),
    .decoded(decoded),
    .migration_region(migration_region),
    .migration_split(migration_split),
    .migration_hold(migration_hold),
    .copy_page(copy_page),
    .flush(flush[1]),
    .fetch_valid({write_fetch_valid[1], read_fetch_valid[1]}),
    .fetch_request({write_fetch[1], read_fetch[1]}),
    .fetch_first_beat(write_fetch_first_beat[1]),
    .fetch_take({write_fetch_take[1], read_fetch_take[1]}),
    .issue_valid(issue_valid[1]),
    .issue_request(issue_request[1]),
    .issue_take(issue_take[1]),
    .write_first_beat(write_first_beat[1]),
    .write_second_beat(write_second_beat[1]),
    .write_end_beat(write_end_beat[1]),
    .write_page(write_page[1])
  );

  ilc_issue u_issue0 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .layout_change(layout_change),
    .store_forward(store_forward),
    .flush(flush[0]),
    .issue_valid(issue_valid[0]),
    .issue_request(issue_request[0]),
    .issue_take(issue_take[0]),
    .write_end_beat(write_end_beat[0]),
    .write_first_beat(write_first_beat[0]),
    .write_page(write_page[0]),
    .beats_received(beats_received[0]),
    .read_ask(read_ask[0]),
    .write_ask(write_ask[0]),
    .read_granted(read_granted[0]),
    .write_granted(write_granted[0]),
    .read_tracker_ready(read_tracker_ready[0]),
    .bank_next_fabric(bank_next_fabric),
    .read_grant_valid(read_grant_valid[0]),
    .read_grant(read_grant[0]),
    .write_tracker_ready(write_tracker_ready[0]),
    .write_tracker_entry(write_tracker_entry[0]),
    .write_allocate(write_allocate[0]),
    .write_allocate_id(write_allocate_id[0]),
    .write_allocate_resp(write_allocate_resp[0]),
    .write_allocate_two_fragments(write_allocate_two_fragments[0]),
    .write_allocate_page(write_allocate_page[0]),
    .discard_ready(discard_ready[0]),
    .discard_valid(discard_valid[0]),
    .discard_first_beat(discard_first_beat[0]),
    .discard_beats(discard_beats[0]),
    .discard_entry(discard_entry[0])
  );

  ilc_issue u_issue1 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .layout_change(layout_change),
    .store_forward(store_forward),
    .flush(flush[1]),
    .issue_valid(issue_valid[1]),
    .issue_request(issue_request[1]),
    .issue_take(issue_take[1]),
    .write_end_beat(write_end_beat[1]),
    .write_first_beat(write_first_beat[1]),
    .write_page(write_page[1]),
    .beats_received(beats_received[1]),
    .read_ask(read_ask[1]),
    .write_ask(write_ask[1]),
    .read_granted(read_granted[1]),
    .write_granted(write_granted[1]),
    .read_tracker_ready(read_tracker_ready[1]),
    .bank_next_fabric(bank_next_fabric),
    .read_grant_valid(read_grant_valid[1]),
    .read_grant(read_grant[1]),
    .write_tracker_ready(write_tracker_ready[1]),
    .write_tracker_entry(write_tracker_entry[1]),
    .write_allocate(write_allocate[1]),
    .write_allocate_id(write_allocate_id[1]),
    .write_allocate_resp(write_allocate_resp[1]),
    .write_allocate_two_fragments(write_allocate_two_fragments[1]),
    .write_allocate_page(write_allocate_page[1]),
    .discard_ready(discard_ready[1]),
    .discard_valid(discard_valid[1]),
    .discard_first_beat(discard_first_beat[1]),
    .discard_beats(discard_beats[1]),
    .discard_entry(discard_entry[1])
  );

  // write trackers
  logic [1:0][CHANNELS-1:0]             fragment_done_here;

  assign fragment_done_here[0] = fragment_done & ~fragment_done_port;
  assign fragment_done_here[1] = fragment_done & fragment_done_port;

  ilc_write_tracker u_write_tracker0 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .memory_error(memory_reset_seen),
    .ready(write_tracker_ready[0]),
    .next_entry(write_tracker_entry[0]),
    .allocate(write_allocate[0]),
    .allocate_id(write_allocate_id[0]),
    .allocate_resp(write_allocate_resp[0]),
    .allocate_two_fragments(write_allocate_two_fragments[0]),
    .allocate_page(write_allocate_page[0]),
    .fragment_done(fragment_done_here[0]),
    .fragment_done_entry(fragment_done_entry),
    .fragment_done_second(fragment_done_second),
    .discard_done(discard_done[0]),
    .discard_done_entry(discard_done_entry[0]),
    .response_valid(response_valid[0]),
    .response_ready(response_ready[0]),
    .response_id(response_id[0]),
    .response_resp(response_resp[0]),
    .copy_page(copy_page),
    .copy_page_busy(copy_page_busy[0]),
    .drain_mark(drain_mark),
    .drain_clear(drain_clear[0])
  );

  ilc_write_tracker u_write_tracker1 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .memory_error(memory_reset_seen),
    .ready(write_tracker_ready[1]),
    .next_entry(write_tracker_entry[1]),
    .allocate(write_allocate[1]),
    .allocate_id(write_allocate_id[1]),
    .allocate_resp(write_allocate_resp[1]),
    .allocate_two_fragments(write_allocate_two_fragments[1]),
    .allocate_page(write_allocate_page[1]),
    .fragment_done(fragment_done_here[1]),
    .fragment_done_entry(fragment_done_entry),
    .fragment_done_second(fragment_done_second),
    .discard_done(discard_done[1]),
    .discard_done_entry(discard_done_entry[1]),
    .response_valid(response_valid[1]),
    .response_ready(response_ready[1]),
    .response_id(response_id[1]),
    .response_resp(response_resp[1]),
    .copy_page(copy_page),
    .copy_page_busy(copy_page_busy[1]),
    .drain_mark(drain_mark),
    .drain_clear(drain_clear[1])
  );

  // request crossbar
  logic                            copy_ask;
  logic                            copy_write;
  logic [1:0]                      copy_channel;
  logic [33:0]                     copy_addr;
  logic                            copy_granted;
  logic                            copy_grant_valid;
  read_fragment_t                  copy_grant_fragment;
  logic [CHANNELS-1:0]             bank_reserve_valid;
  logic [CHANNELS-1:0]             bank_reserve_copy;
  logic [CHANNELS-1:0][4:0]        bank_reserve_beats;
  logic [CHANNELS-1:0]             channel_command_valid;
  channel_command_t [CHANNELS-1:0] channel_command;
  logic [CHANNELS-1:0]             channel_command_ready;
  logic [CHANNELS-1:0]             job_ready;
  logic [CHANNELS-1:0]             job_valid;
  write_job_t [CHANNELS-1:0]       job;

  ilc_request_xbar u_request_xbar (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .read_ask(read_ask),
    .read_request({issue_request[1][0], issue_request[0][0]}),
    .read_granted(read_granted),
    .write_ask(write_ask),
    .write_request({issue_request[1][1], issue_request[0][1]}),
    .write_first_beat(write_first_beat),
    .write_second_beat(write_second_beat),
    .write_end_beat(write_end_beat),
    .write_entry(write_tracker_entry),
    .beats_received(beats_received),
    .write_granted(write_granted),
    .copy_ask(copy_ask),
    .copy_write(copy_write),
    .copy_channel(copy_channel),
    .copy_addr(copy_addr),
    .copy_granted(copy_granted),
    .copy_grant_valid(copy_grant_valid),
    .copy_grant_fragment(copy_grant_fragment),
    .bank_space_fabric(bank_space_fabric),
    .bank_space_copy(bank_space_copy),
    .bank_next_copy(bank_next_copy),
    .bank_reserve_valid(bank_reserve_valid),
    .bank_reserve_copy(bank_reserve_copy),
    .bank_reserve_beats(bank_reserve_beats),
    .channel_command_valid(channel_command_valid),
    .channel_command(channel_command),
    .channel_command_ready(channel_command_ready),
    .job_ready(job_ready),
    .job_valid(job_valid),
    .job(job)
  );

  // migration
  logic [CHANNELS-1:0]                  copy_read;
  logic [CHANNELS-1:0][2:0]             copy_read_beat;
  logic [255:0]                         copy_read_data;
  logic [CHANNELS-1:0]                  copy_fetched;
  logic [CHANNELS-1:0]                  copy_done;
  logic [CHANNELS-1:0][7:0]             writes_pushed;
  logic [CHANNELS-1:0][7:0]             writes_sent;
  logic                                 copy_data_valid;
  logic [255:0]                         copy_data;
  logic                                 copy_data_error;
  logic                                 copy_data_last;
  logic                                 copy_data_ready;

  ilc_migration u_migration (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .memory_error(memory_reset_seen),
    .copy_active(copy_active),
    .copy_start(copy_start),
    .pointer(migration_pointer),
    .old_layout(descriptor[migration_region].layout),
    .new_layout(migration_target),
    .page_busy(|copy_page_busy),
    .page_copied(page_copied),
    .copy_failed(copy_failed),
    .copy_ask(copy_ask),
    .copy_write(copy_write),
    .copy_channel(copy_channel),
    .copy_addr(copy_addr),
    .copy_granted(copy_granted),
    .copy_data_valid(copy_data_valid),
    .copy_data(copy_data),
    .copy_data_error(copy_data_error),
    .copy_data_last(copy_data_last),
    .copy_data_ready(copy_data_ready),
    .copy_read(copy_read),
    .copy_read_beat(copy_read_beat),
    .copy_read_data(copy_read_data),
    .copy_fetched(copy_fetched),
    .copy_done(copy_done),
    .writes_pushed(writes_pushed),
    .writes_sent(writes_sent)
  );

  // channels: write movers, channel FIFOs and reorder banks
  logic [CHANNELS-1:0]             channel_write_valid;
  logic [CHANNELS-1:0][127:0]      channel_write_data;
  logic [CHANNELS-1:0][15:0]       channel_write_mask;
  logic [CHANNELS-1:0]             channel_write_last;
  logic [CHANNELS-1:0]             channel_write_ready;
  logic [CHANNELS-1:0]             channel_drained;
  bank_status_t [CHANNELS-1:0]     bank_status;
  logic [CHANNELS-1:0]             bank_read_enable;
  logic [CHANNELS-1:0][6:0]        bank_read_address;
  logic [CHANNELS-1:0][127:0]      bank_read_data;
  logic [CHANNELS-1:0]             bank_read_error;
  logic [CHANNELS-1:0]             beat_valid;
  logic [CHANNELS-1:0]             beat_copy_ring;
  logic [CHANNELS-1:0][127:0]      beat_data;
  logic [CHANNELS-1:0]             beat_error;
  logic [CHANNELS-1:0]             beat_flush;

  // channel pins
  logic [CHANNELS-1:0]             pin_cmd_valid;
  logic [CHANNELS-1:0]             pin_cmd_ready;
  logic [CHANNELS-1:0]             pin_cmd_write;
  logic [CHANNELS-1:0][33:0]       pin_cmd_addr;
  logic [CHANNELS-1:0][3:0]        pin_cmd_len;
  logic [CHANNELS-1:0]             pin_wvalid;
  logic [CHANNELS-1:0]             pin_wready;
  logic [CHANNELS-1:0][127:0]      pin_wdata;
  logic [CHANNELS-1:0][15:0]       pin_wmask;
  logic [CHANNELS-1:0]             pin_wlast;
  logic [CHANNELS-1:0]             pin_rvalid;
  logic [CHANNELS-1:0][127:0]      pin_rdata;
  logic [CHANNELS-1:0]             pin_rerr;
  logic [CHANNELS-1:0]             pin_rlast;

  assign {ch3_cmd_valid, ch2_cmd_valid, ch1_cmd_valid, ch0_cmd_valid} = pin_cmd_valid;
  assign pin_cmd_ready = {ch3_cmd_ready, ch2_cmd_ready, ch1_cmd_ready, ch0_cmd_ready};
  assign {ch3_cmd_write, ch2_cmd_write, ch1_cmd_write, ch0_cmd_write} = pin_cmd_write;
  assign {ch3_cmd_addr, ch2_cmd_addr, ch1_cmd_addr, ch0_cmd_addr} = pin_cmd_addr;
  assign {ch3_cmd_len, ch2_cmd_len, ch1_cmd_len, ch0_cmd_len} = pin_cmd_len;
  assign {ch3_wvalid, ch2_wvalid, ch1_wvalid, ch0_wvalid} = pin_wvalid;
  assign pin_wready = {ch3_wready, ch2_wready, ch1_wready, ch0_wready};
  assign {ch3_wdata, ch2_wdata, ch1_wdata, ch0_wdata} = pin_wdata;
  assign {ch3_wmask, ch2_wmask, ch1_wmask, ch0_wmask} = pin_wmask;
  assign {ch3_wlast, ch2_wlast, ch1_wlast, ch0_wlast} = pin_wlast;
  assign pin_rvalid = {ch3_rvalid, ch2_rvalid, ch1_rvalid, ch0_rvalid};
  assign pin_rdata = {ch3_rdata, ch2_rdata, ch1_rdata, ch0_rdata};
  assign pin_rerr = {ch3_rerr, ch2_rerr, ch1_rerr, ch0_rerr};
  assign pin_rlast = {ch3_rlast, ch2_rlast, ch1_rlast, ch0_rlast};

  // channel 0
  ilc_write_mover u_write_mover0 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .align(mover_align),
    .job_ready(job_ready[0]),
    .job_valid(job_valid[0]),
    .job(job[0]),
    .beats_received(beats_received),
    .buffer_read_request({buffer_read_request[1][0], buffer_read_request[0][0]}),
    .buffer_read_beat(buffer_read_beat[0]),
    .buffer_read_grant({buffer_read_grant[1][0], buffer_read_grant[0][0]}),
    .buffer_read_data(buffer_read_data),
    .buffer_read_strobe(buffer_read_strobe),
    .copy_read(copy_read[0]),
    .copy_read_beat(copy_read_beat[0]),
    .copy_read_data(copy_read_data),
    .copy_fetched(copy_fetched[0]),
    .copy_done(copy_done[0]),
    .write_valid(channel_write_valid[0]),
    .write_ready(channel_write_ready[0]),
    .write_data(channel_write_data[0]),
    .write_mask(channel_write_mask[0]),
    .write_last(channel_write_last[0]),
    .writes_sent(writes_sent[0]),
    .writes_pushed(writes_pushed[0]),
    .fragment_done(fragment_done[0]),
    .fragment_done_port(fragment_done_port[0]),
    .fragment_done_entry(fragment_done_entry[0]),
    .fragment_done_second(fragment_done_second[0])
  );

  ilc_channel u_channel0 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_rst_on_fclk_n(memory_rst_on_fclk_n),
    .fabric_rst_on_mclk_n(fabric_rst_on_mclk_n),
    .command_valid(channel_command_valid[0]),
    .command(channel_command[0]),
    .command_ready(channel_command_ready[0]),
    .write_valid(channel_write_valid[0]),
    .write_data(channel_write_data[0]),
    .write_mask(channel_write_mask[0]),
    .write_last(channel_write_last[0]),
    .write_ready(channel_write_ready[0]),
    .writes_sent(writes_sent[0]),
    .drained(channel_drained[0]),
    .beat_valid(beat_valid[0]),
    .beat_copy_ring(beat_copy_ring[0]),
    .beat_data(beat_data[0]),
    .beat_error(beat_error[0]),
    .beat_flush(beat_flush[0]),
    .cmd_valid(pin_cmd_valid[0]),
    .cmd_ready(pin_cmd_ready[0]),
    .cmd_write(pin_cmd_write[0]),
    .cmd_addr(pin_cmd_addr[0]),
    .cmd_len(pin_cmd_len[0]),
    .wvalid(pin_wvalid[0]),
    .wready(pin_wready[0]),
    .wdata(pin_wdata[0]),
    .wmask(pin_wmask[0]),
    .wlast(pin_wlast[0]),
    .rvalid(pin_rvalid[0]),
    .rdata(pin_rdata[0]),
    .rerr(pin_rerr[0]),
    .rlast(pin_rlast[0])
  );

  ilc_reorder_bank u_bank0 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .beat_valid(beat_valid[0]),
    .beat_copy_ring(beat_copy_ring[0]),
    .beat_data(beat_data[0]),
    .beat_error(beat_error[0]),
    .beat_flush(beat_flush[0]),
    .space_fabric(bank_space_fabric[0]),
    .space_copy(bank_space_copy[0]),
    .next_fabric(bank_next_fabric[0]),
    .next_copy(bank_next_copy[0]),
    .reserve_valid(bank_reserve_valid[0]),
    .reserve_copy(bank_reserve_copy[0]),
    .reserve_beats(bank_reserve_beats[0]),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0]),
    .read_data(bank_read_data[0]),
    .read_error(bank_read_error[0]),
    .status(bank_status[0])
  );

  // channel 1
  ilc_write_mover u_write_mover1 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .align(mover_align),
    .job_ready(job_ready[1]),
    .job_valid(job_valid[1]),
    .job(job[1]),
    .beats_received(beats_received),
    .buffer_read_request({buffer_read_request[1][1], buffer_read_request[0][1]}),
    .buffer_read_beat(buffer_read_beat[1]),
    .buffer_read_grant({buffer_read_grant[1][1], buffer_read_grant[0][1]}),
    .buffer_read_data(buffer_read_data),
    .buffer_read_strobe(buffer_read_strobe),
    .copy_read(copy_read[1]),
    .copy_read_beat(copy_read_beat[1]),
    .copy_read_data(copy_read_data),
    .copy_fetched(copy_fetched[1]),
    .copy_done(copy_done[1]),
    .write_valid(channel_write_valid[1]),
    .write_ready(channel_write_ready[1]),
    .write_data(channel_write_data[1]),
    .write_mask(channel_write_mask[1]),
    .write_last(channel_write_last[1]),
    .writes_sent(writes_sent[1]),
    .writes_pushed(writes_pushed[1]),
    .fragment_done(fragment_done[1]),
    .fragment_done_port(fragment_done_port[1]),
    .fragment_done_entry(fragment_done_entry[1]),
    .fragment_done_second(fragment_done_second[1])
  );

  ilc_channel u_channel1 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_rst_on_fclk_n(memory_rst_on_fclk_n),
    .fabric_rst_on_mclk_n(fabric_rst_on_mclk_n),
    .command_valid(channel_command_valid[1]),
    .command(channel_command[1]),
    .command_ready(channel_command_ready[1]),
    .write_valid(channel_write_valid[1]),
    .write_data(channel_write_data[1]),
    .write_mask(channel_write_mask[1]),
    .write_last(channel_write_last[1]),
    .write_ready(channel_write_ready[1]),
    .writes_sent(writes_sent[1]),
    .drained(channel_drained[1]),
    .beat_valid(beat_valid[1]),
    .beat_copy_ring(beat_copy_ring[1]),
    .beat_data(beat_data[1]),
    .beat_error(beat_error[1]),
    .beat_flush(beat_flush[1]),
    .cmd_valid(pin_cmd_valid[1]),
    .cmd_ready(pin_cmd_ready[1]),
    .cmd_write(pin_cmd_write[1]),
    .cmd_addr(pin_cmd_addr[1]),
    .cmd_len(pin_cmd_len[1]),
    .wvalid(pin_wvalid[1]),
    .wready(pin_wready[1]),
    .wdata(pin_wdata[1]),
    .wmask(pin_wmask[1]),
    .wlast(pin_wlast[1]),
    .rvalid(pin_rvalid[1]),
    .rdata(pin_rdata[1]),
    .rerr(pin_rerr[1]),
    .rlast(pin_rlast[1])
  );

  ilc_reorder_bank u_bank1 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .beat_valid(beat_valid[1]),
    .beat_copy_ring(beat_copy_ring[1]),
    .beat_data(beat_data[1]),
    .beat_error(beat_error[1]),
    .beat_flush(beat_flush[1]),
    .space_fabric(bank_space_fabric[1]),
    .space_copy(bank_space_copy[1]),
    .next_fabric(bank_next_fabric[1]),
    .next_copy(bank_next_copy[1]),
    .reserve_valid(bank_reserve_valid[1]),
    .reserve_copy(bank_reserve_copy[1]),
    .reserve_beats(bank_reserve_beats[1]),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1]),
    .read_data(bank_read_data[1]),
    .read_error(bank_read_error[1]),
    .status(bank_status[1])
  );

  // channel 2
  ilc_write_mover u_write_mover2 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .align(mover_align),
    .job_ready(job_ready[2]),
    .job_valid(job_valid[2]),
    .job(job[2]),
    .beats_received(beats_received),
    .buffer_read_request({buffer_read_request[1][2], buffer_read_request[0][2]}),
    .buffer_read_beat(buffer_read_beat[2]),
    .buffer_read_grant({buffer_read_grant[1][2], buffer_read_grant[0][2]}),
    .buffer_read_data(buffer_read_data),
    .buffer_read_strobe(buffer_read_strobe),
    .copy_read(copy_read[2]),
    .copy_read_beat(copy_read_beat[2]),
    .copy_read_data(copy_read_data),
    .copy_fetched(copy_fetched[2]),
    .copy_done(copy_done[2]),
    .write_valid(channel_write_valid[2]),
    .write_ready(channel_write_ready[2]),
    .write_data(channel_write_data[2]),
    .write_mask(channel_write_mask[2]),
    .write_last(channel_write_last[2]),
    .writes_sent(writes_sent[2]),
    .writes_pushed(writes_pushed[2]),
    .fragment_done(fragment_done[2]),
    .fragment_done_port(fragment_done_port[2]),
    .fragment_done_entry(fragment_done_entry[2]),
    .fragment_done_second(fragment_done_second[2])
  );

  ilc_channel u_channel2 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_rst_on_fclk_n(memory_rst_on_fclk_n),
    .fabric_rst_on_mclk_n(fabric_rst_on_mclk_n),
    .command_valid(channel_command_valid[2]),
    .command(channel_command[2]),
    .command_ready(channel_command_ready[2]),
    .write_valid(channel_write_valid[2]),
    .write_data(channel_write_data[2]),
    .write_mask(channel_write_mask[2]),
    .write_last(channel_write_last[2]),
    .write_ready(channel_write_ready[2]),
    .writes_sent(writes_sent[2]),
    .drained(channel_drained[2]),
    .beat_valid(beat_valid[2]),
    .beat_copy_ring(beat_copy_ring[2]),
    .beat_data(beat_data[2]),
    .beat_error(beat_error[2]),
    .beat_flush(beat_flush[2]),
    .cmd_valid(pin_cmd_valid[2]),
    .cmd_ready(pin_cmd_ready[2]),
    .cmd_write(pin_cmd_write[2]),
    .cmd_addr(pin_cmd_addr[2]),
    .cmd_len(pin_cmd_len[2]),
    .wvalid(pin_wvalid[2]),
    .wready(pin_wready[2]),
    .wdata(pin_wdata[2]),
    .wmask(pin_wmask[2]),
    .wlast(pin_wlast[2]),
    .rvalid(pin_rvalid[2]),
    .rdata(pin_rdata[2]),
    .rerr(pin_rerr[2]),
    .rlast(pin_rlast[2])
  );

  ilc_reorder_bank u_bank2 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .beat_valid(beat_valid[2]),
    .beat_copy_ring(beat_copy_ring[2]),
    .beat_data(beat_data[2]),
    .beat_error(beat_error[2]),
    .beat_flush(beat_flush[2]),
    .space_fabric(bank_space_fabric[2]),
    .space_copy(bank_space_copy[2]),
    .next_fabric(bank_next_fabric[2]),
    .next_copy(bank_next_copy[2]),
    .reserve_valid(bank_reserve_valid[2]),
    .reserve_copy(bank_reserve_copy[2]),
    .reserve_beats(bank_reserve_beats[2]),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_read_address[2]),
    .read_data(bank_read_data[2]),
    .read_error(bank_read_error[2]),
    .status(bank_status[2])
  );

  // channel 3
  ilc_write_mover u_write_mover3 (
    .clk(fclk_tree),
    .rst_n(fabric_rst_n),
    .memory_error(memory_reset_seen),
    .align(mover_align),
    .job_ready(job_ready[3]),
    .job_valid(job_valid[3]),
    .job(job[3]),
    .beats_received(beats_received),
    .buffer_read_request({buffer_read_request[1][3], buffer_read_request[0][3]}),
    .buffer_read_beat(buffer_read_beat[3]),
    .buffer_read_grant({buffer_read_grant[1][3], buffer_read_grant[0][3]}),
    .buffer_read_data(buffer_read_data),
    .buffer_read_strobe(buffer_read_strobe),
    .copy_read(copy_read[3]),
    .copy_read_beat(copy_read_beat[3]),
    .copy_read_data(copy_read_data),
    .copy_fetched(copy_fetched[3]),
    .copy_done(copy_done[3]),
    .write_valid(channel_write_valid[3]),
    .write_ready(channel_write_ready[3]),
    .write_data(channel_write_data[3]),
    .write_mask(channel_write_mask[3]),
    .write_last(channel_write_last[3]),
    .writes_sent(writes_sent[3]),
    .writes_pushed(writes_pushed[3]),
    .fragment_done(fragment_done[3]),
    .fragment_done_port(fragment_done_port[3]),
    .fragment_done_entry(fragment_done_entry[3]),
    .fragment_done_second(fragment_done_second[3])
  );

  ilc_channel u_channel3 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_rst_on_fclk_n(memory_rst_on_fclk_n),
    .fabric_rst_on_mclk_n(fabric_rst_on_mclk_n),
    .command_valid(channel_command_valid[3]),
    .command(channel_command[3]),
    .command_ready(channel_command_ready[3]),
    .write_valid(channel_write_valid[3]),
    .write_data(channel_write_data[3]),
    .write_mask(channel_write_mask[3]),
    .write_last(channel_write_last[3]),
    .write_ready(channel_write_ready[3]),
    .writes_sent(writes_sent[3]),
    .drained(channel_drained[3]),
    .beat_valid(beat_valid[3]),
    .beat_copy_ring(beat_copy_ring[3]),
    .beat_data(beat_data[3]),
    .beat_error(beat_error[3]),
    .beat_flush(beat_flush[3]),
    .cmd_valid(pin_cmd_valid[3]),
    .cmd_ready(pin_cmd_ready[3]),
    .cmd_write(pin_cmd_write[3]),
    .cmd_addr(pin_cmd_addr[3]),
    .cmd_len(pin_cmd_len[3]),
    .wvalid(pin_wvalid[3]),
    .wready(pin_wready[3]),
    .wdata(pin_wdata[3]),
    .wmask(pin_wmask[3]),
    .wlast(pin_wlast[3]),
    .rvalid(pin_rvalid[3]),
    .rdata(pin_rdata[3]),
    .rerr(pin_rerr[3]),
    .rlast(pin_rlast[3])
  );

  ilc_reorder_bank u_bank3 (
    .fclk(fclk_tree),
    .mclk(mclk_tree),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .beat_valid(beat_valid[3]),
    .beat_copy_ring(beat_copy_ring[3]),
    .beat_data(beat_data[3]),
    .beat_error(beat_error[3]),
    .beat_flush(beat_flush[3]),
    .space_fabric(bank_space_fabric[3]),
    .space_copy(bank_space_copy[3]),
    .next_fabric(bank_next_fabric[3]),
    .next_copy(bank_next_copy[3]),
    .reserve_valid(bank_reserve_valid[3]),
    .reserve_copy(bank_reserve_copy[3]),
    .reserve_beats(bank_reserve_beats[3]),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_read_address[3]),
    .read_data(bank_read_data[3]),
    .read_error(bank_read_error[3]),
    .status(bank_status[3])
  );

  // read trackers and merge
  tracker_offers_t [1:0]  tracker_offers;
  merge_progress_t [1:0]  merge_progress;

  ilc_read_tracker #(
    .ENTRIES(OUTSTANDING_READS)
  ) u_read_tracker0 (
    .fclk(fclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .grant_valid(read_grant_valid[0]),
    .grant(read_grant[0]),
    .ready(read_tracker_ready[0]),
    .bank_status(bank_status),
    .offers(tracker_offers[0]),
    .progress(merge_progress[0])
  );

  ilc_read_tracker #(
    .ENTRIES(OUTSTANDING_READS)
  ) u_read_tracker1 (
    .fclk(fclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .grant_valid(read_grant_valid[1]),
    .grant(read_grant[1]),
    .ready(read_tracker_ready[1]),
    .bank_status(bank_status),
    .offers(tracker_offers[1]),
    .progress(merge_progress[1])
  );

  ilc_merge_xbar u_merge_xbar (
    .fclk(fclk_tree),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_rst_on_fclk_n(memory_rst_on_fclk_n),
    .bank_status(bank_status),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .bank_read_error(bank_read_error),
    .channel_drained(channel_drained),
    .offers(tracker_offers),
    .progress(merge_progress),
    .copy_grant_valid(copy_grant_valid),
    .copy_grant_fragment(copy_grant_fragment),
    .copy_data_valid(copy_data_valid),
    .copy_data(copy_data),
    .copy_data_error(copy_data_error),
    .copy_data_last(copy_data_last),
    .copy_data_ready(copy_data_ready),
    .merge_r_valid(merge_r_valid),
    .merge_r_id(merge_r_id),
    .merge_r_data(merge_r_data),
    .merge_r_resp(merge_r_resp),
    .merge_r_last(merge_r_last),
    .merge_r_ready(merge_r_ready),
    .memory_reset_seen(memory_reset_seen),
    .memory_side_drained(memory_side_drained)
  );

endmodule
