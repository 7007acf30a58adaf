// The configuration ring station answers a request for this station from the register map in the next ring slot
// and passes every other packet with one cycle of delay. Region writes, migration starts and recorded pages go to
// the region unit one message at a time, and the unit's page, done and failure messages update the migration
// registers. After a ring reset we refuse requests until the unit has dumped its state back, and after a unit reset
// we send it the whole register state.
module ilc_ring_station
  import ilc_pkg::*;
#(
  parameter logic [5:0] STATION = 6'd1
) (
  input  logic          rclk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ring_in_valid,
  input  logic [1:0]    ring_in_kind,
  input  logic [5:0]    ring_in_station,
  input  logic [9:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [1:0]    ring_out_kind,
  output logic [5:0]    ring_out_station,
  output logic [9:0]    ring_out_addr,
  output logic [31:0]   ring_out_data,

  output logic          station_request,
  output sync_message_t station_message,
  input  logic          station_acknowledge,
  input  logic          unit_request,
  input  sync_message_t unit_message,
  output logic          unit_acknowledge
);

  // packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // word addresses below the region registers
  localparam logic [7:0] WORD_ID = 8'h00;
  localparam logic [7:0] WORD_STATUS = 8'h01;
  localparam logic [7:0] WORD_MIG_REGION = 8'h04;
  localparam logic [7:0] WORD_MIG_LAYOUT = 8'h05;
  localparam logic [7:0] WORD_MIG_CHANNEL_BASE = 8'h06;
  localparam logic [7:0] WORD_MIG_COMMAND = 8'h07;
  localparam logic [7:0] WORD_MIG_STATUS = 8'h08;
  localparam logic [7:0] WORD_MIG_POINTER = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h4A49_4C01;

  // region register fields, address bits 3:2
  localparam logic [1:0] FIELD_BASE = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_LAYOUT = 2'd2;
  localparam logic [1:0] FIELD_CHANNEL_BASE = 2'd3;

  // refusal reasons
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_BUSY = 3'd1;
  localparam logic [2:0] REASON_DISABLED = 3'd2;
  localparam logic [2:0] REASON_ILLEGAL = 3'd3;
  localparam logic [2:0] REASON_OVERLAP = 3'd4;

  // restore sequence: eight descriptors, the migration, the end
  localparam logic [3:0] RESTORE_MIGRATION_STEP = 4'd8;
  localparam logic [3:0] RESTORE_END_STEP = 4'd9;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  function automatic logic layout_legal(logic [2:0] granule, logic [3:0] mask);
    logic mask_legal;
    case (mask)
      4'b0001, 4'b0010, 4'b0100, 4'b1000: mask_legal = 1'b1;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: mask_legal = 1'b1;
      4'b1111: mask_legal = 1'b1;
      default: mask_legal = 1'b0;
    endcase
    return mask_legal && granule <= 3'd4;
  endfunction

  // Channel pages a layout occupies on each of its channels, rounded up. Only legal masks reach this.
  function automatic logic [28:0] channel_pages(logic [28:0] pages, logic [3:0] mask);
    case (mask)
      4'b1111: return (pages + 29'd3) >> 2;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: return (pages + 29'd1) >> 1;
      default: return pages;
    endcase
  endfunction

  // region registers
  logic        region_enable [REGIONS];
  logic [27:0] region_base [REGIONS];
  logic [27:0] region_limit [REGIONS];
  logic [2:0]  region_granule [REGIONS];
  logic [3:0]  region_mask [REGIONS];
  logic [21:0] region_channel_base [REGIONS];
  logic [REGIONS-1:0] region_dirty;

  // migration registers
  logic [2:0]       requested_region;
  logic [2:0]       requested_granule;
  logic [3:0]       requested_mask;
  logic [21:0]      requested_channel_base;
  migration_state_t migration_state;
  logic [2:0]       migration_region;
  layout_t          migration_target;
  logic [PAGE_INDEX_BITS-1:0] migration_pointer;
  logic [2:0]       refusal_reason;

  // restore and handshake state
  logic        restoring;
  logic        restore_active;
  logic [3:0]  restore_step;
  logic        start_pending;
  logic        record_pending;
  logic        page_done_pending;
  logic [2:0]  page_done_region;
  logic [PAGE_INDEX_BITS-1:0] page_done_pointer;
  send_state_t send_state;
  logic        station_acknowledge_sync;
  logic        unit_request_sync;

  // request decode
  logic        request_hit;
  logic        request_write;
  logic [7:0]  word;
  logic        region_space;
  logic [2:0]  region_index;
  logic [1:0]  field;
  logic        known;
  logic        read_only;
  logic [31:0] read_value;
  logic        region_locked;
  logic        layout_refused;
  logic        start_request;
  logic        request_error;
  logic        write_accept;

  assign request_hit = ring_in_valid && (ring_in_kind == KIND_READ || request_write) && ring_in_station == STATION;
  assign request_write = ring_in_kind == KIND_WRITE;
  assign word = ring_in_addr[9:2];
  assign region_space = ring_in_addr[9:7] == 3'b010;
  assign region_index = ring_in_addr[6:4];
  assign field = ring_in_addr[3:2];

  // register read
  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    if (region_space) begin
      case (field)
        FIELD_BASE: read_value[27:0] = region_base[region_index];
        FIELD_LIMIT: read_value[27:0] = region_limit[region_index];
        FIELD_LAYOUT: read_value = {20'd0, region_mask[region_index], 1'b0, region_granule[region_index], 3'd0,
                                    region_enable[region_index]};
        default: read_value[21:0] = region_channel_base[region_index];
      endcase
    end else begin
      case (word)
        WORD_ID: begin
          read_value = ID_VALUE;
          read_only = 1'b1;
        end
        WORD_STATUS: begin
          read_value[0] = |region_dirty || start_pending || send_state != SEND_IDLE;
          read_value[1] = restoring;
          read_only = 1'b1;
        end
        WORD_MIG_REGION: read_value[2:0] = requested_region;
        WORD_MIG_LAYOUT: read_value = {20'd0, requested_mask, 5'd0, requested_granule};
        WORD_MIG_CHANNEL_BASE: read_value[21:0] = requested_channel_base;
        WORD_MIG_COMMAND: read_value = '0;
        WORD_MIG_STATUS: begin
          read_value = {21'd0, refusal_reason, 1'b0, migration_region, 1'b0, migration_state};
          read_only = 1'b1;
        end
        WORD_MIG_POINTER: begin
          read_value[PAGE_INDEX_BITS-1:0] = migration_pointer;
          read_only = 1'b1;
        end
        default: known = 1'b0;
      endcase
    end
  end

  // migration start check, in the order of the refusal reasons
  logic        migration_running;
  logic        resume;
  logic [28:0] region_pages;
  logic [29:0] old_start;
  logic [29:0] old_end;
  logic [29:0] new_start;
  logic [29:0] new_end;
  logic        overlap;
  logic [2:0]  start_reason;

  assign migration_running = migration_state == MIG_DRAIN || migration_state == MIG_COPY;
  assign resume = migration_state == MIG_FAILED && requested_region == migration_region;
  assign region_pages = {1'b0, region_limit[requested_region]} - {1'b0, region_base[requested_region]} + 29'd1;
  assign old_start = {8'd0, region_channel_base[requested_region]};
  assign old_end = old_start + {1'b0, channel_pages(region_pages, region_mask[requested_region])};
  assign new_start = {8'd0, requested_channel_base};
  assign new_end = new_start + {1'b0, channel_pages(region_pages, requested_mask)};
  assign overlap = |(region_mask[requested_region] & requested_mask) && old_start < new_end && new_start < old_end;

  always_comb begin
    if (migration_running || (migration_state == MIG_FAILED && !resume)) begin
      start_reason = REASON_BUSY;
    end else if (resume) begin
      start_reason = REASON_NONE;
    end else if (!region_enable[requested_region]) begin
      start_reason = REASON_DISABLED;
    end else if (!layout_legal(requested_granule, requested_mask)) begin
      start_reason = REASON_ILLEGAL;
    end else if (overlap) begin
      start_reason = REASON_OVERLAP;
    end else begin
      start_reason = REASON_NONE;
    end
  end

  // write refusals
  assign region_locked = (migration_running || migration_state == MIG_FAILED) && region_index == migration_region;
  assign layout_refused = field == FIELD_LAYOUT && ring_in_data[0] && !layout_legal(ring_in_data[6:4], ring_in_data[11:8]);
  assign start_request = !region_space && word == WORD_MIG_COMMAND && ring_in_data[0];

  always_comb begin
    request_error = 1'b0;
    if (restoring || !known) begin
      request_error = 1'b1;
    end else if (request_write) begin
      if (read_only) begin
        request_error = 1'b1;
      end else if (region_space) begin
        request_error = region_locked || layout_refused;
      end else if (start_request) begin
        request_error = start_reason != REASON_NONE;
      end
    end
  end

  assign write_accept = request_hit && request_write && !request_error;

  // ring output
  always_ff @(posedge rclk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // Only ring_out_valid is reset. The other fields pass with the slot and mean nothing without it.
  always_ff @(posedge rclk) begin
    ring_out_station <= ring_in_station;
    ring_out_addr <= ring_in_addr;
    if (request_hit) begin
      ring_out_kind <= request_error ? KIND_ERROR : KIND_RESPONSE;
      if (request_error) begin
        ring_out_data <= '0;
      end else if (request_write) begin
        ring_out_data <= ring_in_data;
      end else begin
        ring_out_data <= read_value;
      end
    end else begin
      ring_out_kind <= ring_in_kind;
      ring_out_data <= ring_in_data;
    end
  end

  // unit to station handshake
  ilc_sync #(
    .WIDTH(1)
  ) u_unit_request_sync (
    .clk(rclk),
    .d(unit_request),
    .q(unit_request_sync)
  );

  ilc_sync #(
    .WIDTH(1)
  ) u_station_acknowledge_sync (
    .clk(rclk),
    .d(station_acknowledge),
    .q(station_acknowledge_sync)
  );

  // A unit message waits for a cycle without an accepted ring write, so the two never load one register together.
  logic message_waiting;
  logic message_take;
  logic region_load;

  assign message_waiting = unit_request_sync && !unit_acknowledge;
  assign message_take = message_waiting && !write_accept;

  // A unit that was reset while the station still waited for its dump asks for a restore: both sides lost their
  // state, so the station drops the part of the dump it has and restores defaults.
  logic defaults_load;

  assign defaults_load = message_take && restoring && unit_message.kind == UNIT_RESTORE_REQUEST;
  assign region_load = message_take && (unit_message.kind == UNIT_MIGRATION_DONE
                                        || (restoring && unit_message.kind == UNIT_DUMP_DESCRIPTOR));

  // next message to the unit
  logic [2:0]  dirty_region;
  logic        send_launch;
  logic [2:0]  send_kind;
  logic [2:0]  send_region;

  always_comb begin
    dirty_region = '0;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (region_dirty[region]) begin
        dirty_region = 3'(region);
      end
    end
  end

  // Nothing is launched while a unit message waits. A restore request sets the restore step back to 0 as it is
  // taken, and a message launched in that cycle would be built from the old step.
  always_comb begin
    send_launch = send_state == SEND_IDLE && !message_waiting;
    send_region = migration_region;
    if (restore_active) begin
      if (restore_step == RESTORE_END_STEP) begin
        send_kind = STATION_RESTORE_END;
      end else if (restore_step == RESTORE_MIGRATION_STEP) begin
        send_kind = STATION_MIGRATION_RESTORE;
      end else begin
        send_kind = STATION_DESCRIPTOR;
        send_region = restore_step[2:0];
      end
    end else if (!restoring && |region_dirty) begin
      send_kind = STATION_DESCRIPTOR;
      send_region = dirty_region;
    end else if (start_pending) begin
      send_kind = STATION_MIGRATION_START;
    end else if (record_pending) begin
      send_kind = STATION_PAGE_RECORDED;
    end else begin
      send_kind = STATION_DESCRIPTOR;
      send_launch = 1'b0;
    end
  end

  // control and migration registers
  always_ff @(posedge rclk) begin
    if (!rst_n) begin
      requested_region <= '0;
      requested_granule <= '0;
      requested_mask <= '0;
      requested_channel_base <= '0;
      migration_state <= MIG_IDLE;
      migration_region <= '0;
      migration_target <= '0;
      migration_pointer <= '0;
      refusal_reason <= REASON_NONE;
      region_dirty <= '0;
      restoring <= 1'b1;
      restore_active <= 1'b0;
      restore_step <= '0;
      start_pending <= 1'b0;
      record_pending <= 1'b0;
      page_done_pending <= 1'b0;
      page_done_region <= '0;
      page_done_pointer <= '0;
      send_state <= SEND_IDLE;
      station_request <= 1'b0;
      station_message <= '0;
      unit_acknowledge <= 1'b0;
    end else begin

      // message to the unit
      case (send_state)
        SEND_IDLE: begin
          if (send_launch) begin
            station_message.kind <= send_kind;
            station_message.region <= send_region;
            station_message.descriptor <= {region_enable[send_region], region_base[send_region],
                                           region_limit[send_region], region_granule[send_region],
                                           region_mask[send_region], region_channel_base[send_region]};
            station_message.target <= migration_target;
            station_message.state <= migration_state;
            station_message.pointer <= migration_pointer;
            station_request <= 1'b1;
            send_state <= SEND_REQUEST;
            if (restore_active) begin
              restore_step <= restore_step + 4'd1;
              restore_active <= restore_step != RESTORE_END_STEP;
              // The restore's migration message carries a start accepted during the restore, so it is not
              // sent again. A start accepted in this very cycle is set again by the ring write below.
              if (restore_step == RESTORE_MIGRATION_STEP) begin
                start_pending <= 1'b0;
              end
            end else if (send_kind == STATION_DESCRIPTOR) begin
              region_dirty[send_region] <= 1'b0;
            end else if (send_kind == STATION_MIGRATION_START) begin
              start_pending <= 1'b0;
            end else begin
              record_pending <= 1'b0;
            end
          end
        end
        SEND_REQUEST: begin
          if (station_acknowledge_sync) begin
            station_request <= 1'b0;
            send_state <= SEND_RELEASE;
          end
        end
        default: begin
          if (!station_acknowledge_sync) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase

      // ring writes
      if (write_accept) begin
        if (region_space) begin
          region_dirty[region_index] <= 1'b1;
        end else begin
          case (word)
            WORD_MIG_REGION: requested_region <= ring_in_data[2:0];
            WORD_MIG_LAYOUT: begin
              requested_granule <= ring_in_data[2:0];
              requested_mask <= ring_in_data[11:8];
            end
            WORD_MIG_CHANNEL_BASE: requested_channel_base <= ring_in_data[21:0];
            default: begin
              if (start_request) begin
                refusal_reason <= REASON_NONE;
                start_pending <= 1'b1;
                migration_state <= MIG_DRAIN;
                if (!resume) begin
                  migration_region <= requested_region;
                  migration_target <= {requested_granule, requested_mask, requested_channel_base};
                  migration_pointer <= '0;
                end
              end
            end
          endcase
        end
      end

      if (request_hit && request_write && !restoring && start_request && start_reason != REASON_NONE) begin
        refusal_reason <= start_reason;
      end

      // A page is recorded only once the station holds the unit's state, so a dump cannot move the pointer back.
      if (page_done_pending && !restoring) begin
        page_done_pending <= 1'b0;
        if (migration_running && page_done_region == migration_region) begin
          migration_state <= MIG_COPY;
          migration_pointer <= page_done_pointer + 1'b1;
          record_pending <= 1'b1;
        end
      end

      // messages from the unit
      if (message_take) begin
        unit_acknowledge <= 1'b1;
        case (unit_message.kind)
          UNIT_RESTORE_REQUEST: begin
            if (restoring) begin
              migration_state <= MIG_IDLE;
              migration_region <= '0;
              migration_target <= '0;
              migration_pointer <= '0;
            end
            restoring <= 1'b0;
            restore_active <= 1'b1;
            restore_step <= '0;
            region_dirty <= '0;
            start_pending <= 1'b0;
            record_pending <= 1'b0;
            page_done_pending <= 1'b0;
          end
          UNIT_PAGE_DONE: begin
            page_done_pending <= 1'b1;
            page_done_region <= unit_message.region;
            page_done_pointer <= unit_message.pointer;
          end
          UNIT_MIGRATION_DONE: begin
            migration_state <= MIG_DONE;
            migration_pointer <= unit_message.pointer;
          end
          UNIT_MIGRATION_FAILED: begin
            migration_state <= MIG_FAILED;
            migration_pointer <= unit_message.pointer;
          end
          UNIT_DUMP_MIGRATION: begin
            if (restoring) begin
              migration_state <= unit_message.state;
              migration_region <= unit_message.region;
              migration_target <= unit_message.target;
              migration_pointer <= unit_message.pointer;
            end
          end
          UNIT_DUMP_END: begin
            restoring <= 1'b0;
          end
          default: begin
          end
        endcase
      end else if (!unit_request_sync) begin
        unit_acknowledge <= 1'b0;
      end
    end
  end

  // region register file, one clock gate per field
  descriptor_t load_descriptor;
  logic [27:0] base_next;
  logic [27:0] limit_next;
  logic [7:0]  layout_next;
  logic [21:0] channel_base_next;

  assign load_descriptor = unit_message.descriptor;
  assign base_next = write_accept ? ring_in_data[27:0] : load_descriptor.base_page;
  assign limit_next = write_accept ? ring_in_data[27:0] : load_descriptor.limit_page;
  assign layout_next = write_accept ? {ring_in_data[0], ring_in_data[6:4], ring_in_data[11:8]}
                                    : {load_descriptor.enable, load_descriptor.layout.granule,
                                       load_descriptor.layout.mask};
  assign channel_base_next = write_accept ? ring_in_data[21:0] : load_descriptor.layout.channel_base;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic ring_write;
    logic message_load;
    logic base_enable;
    logic limit_enable;
    logic layout_enable;
    logic channel_base_enable;
    logic base_clk;
    logic limit_clk;
    logic layout_clk;
    logic channel_base_clk;
    logic        enable;
    logic [27:0] base;
    logic [27:0] limit;
    logic [2:0]  granule;
    logic [3:0]  mask;
    logic [21:0] channel_base;

    assign ring_write = write_accept && region_space && region_index == 3'(region);
    assign message_load = region_load && unit_message.region == 3'(region);
    assign base_enable = !rst_n || defaults_load || message_load || (ring_write && field == FIELD_BASE);
    assign limit_enable = !rst_n || defaults_load || message_load || (ring_write && field == FIELD_LIMIT);
    assign layout_enable = !rst_n || defaults_load || message_load || (ring_write && field == FIELD_LAYOUT);
    assign channel_base_enable = !rst_n || defaults_load || message_load || (ring_write && field == FIELD_CHANNEL_BASE);

    ilc_clock_gate u_base_gate (
      .clk(rclk),
      .enable(base_enable),
      .test_enable(scan_en),
      .gclk(base_clk)
    );

    ilc_clock_gate u_limit_gate (
      .clk(rclk),
      .enable(limit_enable),
      .test_enable(scan_en),
      .gclk(limit_clk)
    );

    ilc_clock_gate u_layout_gate (
      .clk(rclk),
      .enable(layout_enable),
      .test_enable(scan_en),
      .gclk(layout_clk)
    );

    ilc_clock_gate u_channel_base_gate (
      .clk(rclk),
      .enable(channel_base_enable),
      .test_enable(scan_en),
      .gclk(channel_base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_n || defaults_load) begin
        base <= '0;
      end else begin
        base <= base_next;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n || defaults_load) begin
        limit <= '0;
      end else begin
        limit <= limit_next;
      end
    end

    always_ff @(posedge layout_clk) begin
      if (!rst_n || defaults_load) begin
        enable <= 1'b0;
        granule <= '0;
        mask <= '0;
      end else begin
        enable <= layout_next[7];
        granule <= layout_next[6:4];
        mask <= layout_next[3:0];
      end
    end

    always_ff @(posedge channel_base_clk) begin
      if (!rst_n || defaults_load) begin
        channel_base <= '0;
      end else begin
        channel_base <= channel_base_next;
      end
    end

    assign region_enable[region] = enable;
    assign region_base[region] = base;
    assign region_limit[region] = limit;
    assign region_granule[region] = granule;
    assign region_mask[region] = mask;
    assign region_channel_base[region] = channel_base;
  end

endmodule
