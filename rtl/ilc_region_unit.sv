// Working copy of the region descriptors and the migration state, kept in step with the ring station.
// The station sends descriptor changes, migration starts and page records over a four-phase handshake, and the
// unit sends page completions, the end of a migration, and requests to be restored. After its own reset the unit
// asks the station for everything and keeps the ports closed until the restore ends; after a ring reset it writes
// everything back into the station. Every change of the mapping is announced for one cycle, so the request
// pipeline can map again whatever it mapped under the old state.
module ilc_region_unit
  import ilc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        ring_rst_n,

  // station handshakes
  input  logic                        station_request,
  input  sync_message_t               station_message,
  output logic                        station_acknowledge,
  output logic                        unit_request,
  output sync_message_t               unit_message,
  input  logic                        unit_acknowledge,

  // mapping state
  output descriptor_t [REGIONS-1:0]   descriptor,
  output layout_decoded_t [REGIONS:0] decoded,
  output logic [2:0]                  migration_region,
  output layout_t                     migration_target,
  output logic [PAGE_INDEX_BITS-1:0]  migration_pointer,
  output logic                        migration_split,
  output logic                        migration_hold,
  output logic                        store_forward,
  output logic [27:0]                 copy_page,
  output logic                        layout_change,
  output logic                        restored,

  // migration engine
  output logic                        drain_mark,
  input  logic                        drain_clear,
  output logic                        copy_active,
  output logic                        copy_start,
  input  logic                        page_copied,
  input  logic                        copy_failed
);

  migration_state_t state;
  logic             change;
  logic             migration_message;
  logic             dump_begin;
  logic             sent_done;
  logic             sent_failed;

  // handshake inputs
  logic station_request_seen;
  logic unit_acknowledge_seen;

  ilc_sync u_station_request_sync (
    .clk(clk),
    .d(station_request),
    .q(station_request_seen)
  );

  ilc_sync u_unit_acknowledge_sync (
    .clk(clk),
    .d(unit_acknowledge),
    .q(unit_acknowledge_seen)
  );

  // station messages
  logic receive;
  logic take;
  logic need_restore;

  assign receive = station_request_seen && !station_acknowledge;

  // Until our own restore request has been delivered, a message is the tail of a restore that the station began
  // before our last reset. It is acknowledged and dropped, so stale descriptors or a stale end cannot land.
  assign take = receive && !need_restore;

  // A start can only come from a station that has been restored, so one seen while restoring is stale.
  assign migration_message = take && ((station_message.kind == STATION_MIGRATION_START && restored)
                                      || station_message.kind == STATION_MIGRATION_RESTORE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_acknowledge <= 1'b0;
    end else if (receive) begin
      station_acknowledge <= 1'b1;
    end else if (!station_request_seen) begin
      station_acknowledge <= 1'b0;
    end
  end

  // descriptor writes
  logic [REGIONS-1:0] descriptor_write;
  logic [REGIONS-1:0] descriptor_clock;
  descriptor_t        descriptor_value;
  logic               finish;

  always_comb begin
    descriptor_write = '0;
    descriptor_value = station_message.descriptor;
    if (take && station_message.kind == STATION_DESCRIPTOR) begin
      descriptor_write[station_message.region] = 1'b1;
    end else if (finish) begin
      descriptor_write[migration_region] = 1'b1;
      descriptor_value = descriptor[migration_region];
      descriptor_value.layout = migration_target;
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_descriptor
    descriptor_t value_held;

    ilc_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(descriptor_write[region] || !rst_n),
      .test_enable(scan_en),
      .gclk(descriptor_clock[region])
    );

    always_ff @(posedge descriptor_clock[region]) begin
      if (!rst_n) begin
        value_held <= '0;
      end else begin
        value_held <= descriptor_value;
      end
    end

    assign descriptor[region] = value_held;
  end

  // Layouts decoded for the mapping, region r at r and the migration target at REGIONS. They follow the
  // descriptors a cycle later, within the two cycles in which a change is announced.
  function automatic layout_decoded_t decode(input layout_t layout);
    layout_decoded_t result;
    case (layout.mask)
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: result.count_log = 2'd1;
      4'b1111: result.count_log = 2'd2;
      default: result.count_log = 2'd0;
    endcase
    result.mask = layout.mask;
    result.granule_shift = 3'd3 + layout.granule;
    result.row_shift = 4'd3 + 4'(layout.granule) + 4'(result.count_log);
    result.base = 26'(layout.channel_base) << (3'd4 - layout.granule);
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      decoded[region] <= decode(descriptor[region].layout);
    end
    decoded[REGIONS] <= decode(migration_target);
  end

  // migration state
  logic start_pending;
  logic awaiting_record;
  logic drain_armed;
  logic mark_pending;
  logic need_page_done;
  logic need_done;
  logic need_failed;
  logic settled;

  logic layout_change_before;
  logic past_end;
  logic [27:0] migration_limit;

  // A restore or a start lands the pointer on a page that may be past the end, so the copy page and its compare
  // with the limit, all registered, are read only once they have settled after the last change. A copy starts or
  // finishes only once the unit is restored. A restore cut short by a ring reset is followed by the defaults, so
  // its migration message alone must not set the engine going.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout_change_before <= 1'b0;
    end else begin
      layout_change_before <= layout_change;
    end
  end

  always_ff @(posedge clk) begin
    migration_limit <= descriptor[migration_region].limit_page;
    past_end <= copy_page > migration_limit;
  end

  assign settled = restored && !receive && !layout_change && !layout_change_before;
  assign finish = state == MIG_COPY && start_pending && settled && past_end;
  assign copy_start = state == MIG_COPY && start_pending && settled && !past_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MIG_IDLE;
      migration_region <= 3'd0;
      migration_target <= '0;
      migration_pointer <= '0;
      start_pending <= 1'b0;
      awaiting_record <= 1'b0;
      mark_pending <= 1'b0;
      drain_mark <= 1'b0;
      drain_armed <= 1'b0;
      need_page_done <= 1'b0;
      need_done <= 1'b0;
      need_failed <= 1'b0;
    end else begin
      drain_mark <= mark_pending;
      drain_armed <= drain_mark || (drain_armed && state == MIG_DRAIN);
      mark_pending <= 1'b0;

      if (migration_message) begin
        // A resume from FAILED drains like a new start, so no cut-through write is left when the copy begins.
        state <= station_message.kind == STATION_MIGRATION_START ? MIG_DRAIN : station_message.state;
        migration_region <= station_message.region;
        migration_target <= station_message.target;
        migration_pointer <= station_message.pointer;
        start_pending <= 1'b1;
        awaiting_record <= 1'b0;
        need_page_done <= 1'b0;
        need_done <= 1'b0;
        need_failed <= 1'b0;
        mark_pending <= station_message.kind == STATION_MIGRATION_START || station_message.state == MIG_DRAIN;
        drain_armed <= 1'b0;
      end else if (take && station_message.kind == STATION_PAGE_RECORDED && awaiting_record) begin
        migration_pointer <= migration_pointer + 1'b1;
        awaiting_record <= 1'b0;
        need_page_done <= 1'b0;
        start_pending <= 1'b1;
      end else if (state == MIG_DRAIN && drain_armed && drain_clear) begin
        state <= MIG_COPY;
        start_pending <= 1'b1;
      end else if (finish) begin
        state <= MIG_DONE;
        start_pending <= 1'b0;
        need_done <= 1'b1;
      end else if (copy_start) begin
        start_pending <= 1'b0;
      end else if (state == MIG_COPY && copy_failed) begin
        state <= MIG_FAILED;
        need_failed <= 1'b1;
      end else if (state == MIG_COPY && page_copied && !awaiting_record) begin
        awaiting_record <= 1'b1;
        need_page_done <= 1'b1;
      end

      if (sent_done) begin
        need_done <= 1'b0;
      end
      if (sent_failed) begin
        need_failed <= 1'b0;
      end
      if (dump_begin) begin
        need_done <= 1'b0;
        need_failed <= 1'b0;
      end
    end
  end

  assign migration_split = state == MIG_DRAIN || state == MIG_COPY || state == MIG_FAILED;
  assign migration_hold = state == MIG_COPY;
  assign store_forward = state == MIG_DRAIN || state == MIG_COPY;
  assign copy_active = state == MIG_COPY && !awaiting_record;

  always_comb begin
    change = 1'b0;
    if (descriptor_write != '0) begin
      change = 1'b1;
    end
    if (migration_message) begin
      change = 1'b1;
    end
    if (take && station_message.kind == STATION_PAGE_RECORDED && awaiting_record) begin
      change = 1'b1;
    end
    if (state == MIG_DRAIN && drain_armed && drain_clear) begin
      change = 1'b1;
    end
    if (state == MIG_COPY && copy_failed) begin
      change = 1'b1;
    end
  end

  // The page under copy is the region base plus the pointer, taken over two registers, so a change is
  // announced for two cycles and the request pipeline maps again once the page is right.
  logic        change_before;
  logic [27:0] migration_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_before <= 1'b0;
      layout_change <= 1'b0;
    end else begin
      change_before <= change;
      layout_change <= change || change_before;
    end
  end

  always_ff @(posedge clk) begin
    migration_base <= descriptor[migration_region].base_page;
    copy_page <= migration_base + 28'(migration_pointer);
  end

  // restore and dump bookkeeping
  logic       ring_was_reset;
  logic       ring_reset_end;
  logic       need_dump;
  logic [3:0] dump_index;
  logic       page_done_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_was_reset <= 1'b0;
    end else begin
      ring_was_reset <= !ring_rst_n;
    end
  end

  assign ring_reset_end = ring_was_reset && ring_rst_n;
  assign dump_begin = ring_reset_end && restored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restored <= 1'b0;
    end else if (take && station_message.kind == STATION_RESTORE_END) begin
      restored <= 1'b1;
    end
  end

  // sender
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  typedef enum logic [2:0] {
    ITEM_RESTORE,
    ITEM_DUMP,
    ITEM_DONE,
    ITEM_FAILED,
    ITEM_PAGE
  } send_item_t;

  send_state_t   send_state;
  send_item_t    send_item;
  send_item_t    next_item;
  logic          next_any;
  sync_message_t next_message;
  logic          delivered;

  always_comb begin
    next_any = 1'b1;
    next_item = ITEM_PAGE;
    if (need_restore) begin
      next_item = ITEM_RESTORE;
    end else if (need_dump) begin
      next_item = ITEM_DUMP;
    end else if (need_done) begin
      next_item = ITEM_DONE;
    end else if (need_failed) begin
      next_item = ITEM_FAILED;
    end else if (need_page_done && !page_done_sent) begin
      next_item = ITEM_PAGE;
    end else begin
      next_any = 1'b0;
    end
  end

  always_comb begin
    next_message = '0;
    next_message.region = migration_region;
    next_message.descriptor = descriptor[migration_region];
    next_message.target = migration_target;
    next_message.state = state;
    next_message.pointer = migration_pointer;
    case (next_item)
      ITEM_RESTORE: begin
        next_message.kind = UNIT_RESTORE_REQUEST;
      end
      ITEM_DUMP: begin
        if (dump_index < 4'd8) begin
          next_message.kind = UNIT_DUMP_DESCRIPTOR;
          next_message.region = dump_index[2:0];
          next_message.descriptor = descriptor[dump_index[2:0]];
        end else if (dump_index == 4'd8) begin
          next_message.kind = UNIT_DUMP_MIGRATION;
        end else begin
          next_message.kind = UNIT_DUMP_END;
        end
      end
      ITEM_DONE: begin
        next_message.kind = UNIT_MIGRATION_DONE;
      end
      ITEM_FAILED: begin
        next_message.kind = UNIT_MIGRATION_FAILED;
      end
      default: begin
        next_message.kind = UNIT_PAGE_DONE;
      end
    endcase
  end

  assign delivered = send_state == SEND_REQUEST && unit_acknowledge_seen && ring_rst_n;
  assign sent_done = delivered && send_item == ITEM_DONE;
  assign sent_failed = delivered && send_item == ITEM_FAILED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      send_item <= ITEM_RESTORE;
      unit_request <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          // No launch in the cycle a ring reset ends, since the dump index and the owed items change in that
          // cycle and the message taken now would be built from the old ones.
          if (next_any && ring_rst_n && !ring_was_reset && !unit_acknowledge_seen) begin
            send_state <= SEND_REQUEST;
            send_item <= next_item;
            unit_request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          // A ring reset drops the request; the item stays owed and goes again after the reset.
          if (!ring_rst_n || unit_acknowledge_seen) begin
            send_state <= SEND_RELEASE;
            unit_request <= 1'b0;
          end
        end
        default: begin
          if (!unit_acknowledge_seen) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // The message is held while the request is up and needs no reset.
  always_ff @(posedge clk) begin
    if (send_state == SEND_IDLE) begin
      unit_message <= next_message;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_restore <= 1'b1;
      need_dump <= 1'b0;
      dump_index <= 4'd0;
      page_done_sent <= 1'b0;
    end else begin
      if (delivered && send_item == ITEM_RESTORE) begin
        need_restore <= 1'b0;
      end else if (ring_reset_end && !restored) begin
        need_restore <= 1'b1;
      end

      if (dump_begin) begin
        need_dump <= 1'b1;
        dump_index <= 4'd0;
      end else if (delivered && send_item == ITEM_DUMP) begin
        dump_index <= dump_index + 1'b1;
        if (dump_index == 4'd9) begin
          need_dump <= 1'b0;
        end
      end

      if (ring_reset_end || !need_page_done) begin
        page_done_sent <= 1'b0;
      end else if (delivered && send_item == ITEM_PAGE) begin
        page_done_sent <= 1'b1;
      end
    end
  end

endmodule
