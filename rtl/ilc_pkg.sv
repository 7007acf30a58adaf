package ilc_pkg;

  // sizes
  localparam int PORTS = 2;
  localparam int CHANNELS = 4;
  localparam int REGIONS = 8;
  localparam int BANK_ENTRIES = 128;
  localparam int FABRIC_RING_ENTRIES = 112;
  localparam int COPY_RING_ENTRIES = 16;
  localparam int WRITE_BUFFER_BEATS = 16;
  localparam int PAGE_INDEX_BITS = 20;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // one layout of a region: granule 256 B << granule, channels in mask, start page in every channel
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
  } descriptor_t;

  // migration states, as the station reports them
  typedef enum logic [2:0] {
    MIG_IDLE = 3'd0,
    MIG_DRAIN = 3'd1,
    MIG_COPY = 3'd2,
    MIG_DONE = 3'd3,
    MIG_FAILED = 3'd4
  } migration_state_t;

  // station to region unit
  typedef enum logic [2:0] {
    STATION_DESCRIPTOR = 3'd0,
    STATION_MIGRATION_START = 3'd1,
    STATION_MIGRATION_RESTORE = 3'd2,
    STATION_PAGE_RECORDED = 3'd3,
    STATION_RESTORE_END = 3'd4
  } station_message_kind_t;

  // region unit to station
  typedef enum logic [2:0] {
    UNIT_RESTORE_REQUEST = 3'd0,
    UNIT_PAGE_DONE = 3'd1,
    UNIT_MIGRATION_DONE = 3'd2,
    UNIT_MIGRATION_FAILED = 3'd3,
    UNIT_DUMP_DESCRIPTOR = 3'd4,
    UNIT_DUMP_MIGRATION = 3'd5,
    UNIT_DUMP_END = 3'd6
  } unit_message_kind_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [2:0] region;
    descriptor_t descriptor;
    layout_t target;
    migration_state_t state;
    logic [PAGE_INDEX_BITS-1:0] pointer;
  } sync_message_t;

  // command into a channel's command FIFO
  typedef struct packed {
    logic write;
    logic [33:0] addr;
    logic [3:0] len;
    logic copy_ring;
  } channel_command_t;

  // one read fragment as granted: 2 to 16 channel beats in one bank
  typedef struct packed {
    logic [1:0] channel;
    logic [6:0] entry;
    logic [4:0] beats;
  } read_fragment_t;

  // a fabric read as granted, error reads included (no fragments)
  typedef struct packed {
    logic [7:0] id;
    logic [7:0] len;
    logic [1:0] resp;
    logic [1:0] fragments;
    read_fragment_t [1:0] fragment;
  } read_grant_t;

  // request side
  localparam int QUEUE_ENTRIES = 8;
  localparam int WRITE_TRACKER_ENTRIES = 8;
  localparam int WRITE_JOB_ENTRIES = 4;
  localparam int BEAT_SEQUENCE_BITS = 14;

  // fabric request as it leaves a queue
  typedef struct packed {
    logic [7:0] id;
    logic [39:5] addr;
    logic [7:0] len;
    logic unsupported;
    logic memory_error;
  } request_t;

  // one fragment of a mapped request
  typedef struct packed {
    logic [1:0] channel;
    logic [33:0] addr;
    logic [4:0] beats;
  } fragment_t;

  // request at the issue stage, resp other than OKAY when answered without a channel
  typedef struct packed {
    logic [7:0] id;
    logic [7:0] len;
    logic [1:0] resp;
    logic held;
    logic [3:0] channels;
    logic [1:0] fragments;
    fragment_t [1:0] fragment;
  } mapped_request_t;

  // write data sources of a channel
  localparam logic [1:0] SOURCE_PORT0 = 2'd0;
  localparam logic [1:0] SOURCE_PORT1 = 2'd1;
  localparam logic [1:0] SOURCE_COPY = 2'd2;

  // a layout decoded for the mapping: shifts in 32-byte beats, channel base in whole granules
  typedef struct packed {
    logic [3:0] mask;
    logic [1:0] count_log;
    logic [2:0] granule_shift;
    logic [3:0] row_shift;
    logic [25:0] base;
  } layout_decoded_t;

  // one granted write fragment waiting for its channel
  typedef struct packed {
    logic [1:0] source;
    logic [BEAT_SEQUENCE_BITS-1:0] first_beat;
    logic [3:0] beats;
    logic [2:0] entry;
    logic fragment;
  } write_job_t;

  // return path: reorder bank state for the merge and the read trackers (fclk)
  typedef struct packed {
    logic [6:0] fabric_free;
    logic [6:0] fabric_write;
    logic fabric_full;
    logic fabric_moved;
    logic [3:0] copy_free;
    logic [4:0] copy_written;
    logic pointers_zero;
  } bank_status_t;

  // a fragment offered to the merge lane of its bank
  typedef struct packed {
    logic [4:0] index;
    logic [7:0] id;
    logic [6:0] entry;
    logic [4:0] beats;
    logic final_fragment;
    logic released;
  } lane_offer_t;

  // beats of a read answered without bank data (error reads, reads ended by a memory reset)
  typedef struct packed {
    logic [4:0] index;
    logic [7:0] id;
    logic [1:0] resp;
    logic [8:0] beats;
  } error_offer_t;

  // one R beat handed to the output of a port
  typedef struct packed {
    logic valid;
    logic [4:0] index;
    logic fragment_end;
    logic read_end;
  } beat_issue_t;

  typedef struct packed {
    logic [3:0] offer_valid;
    lane_offer_t [3:0] offer;
    logic error_valid;
    error_offer_t error;
  } tracker_offers_t;

  // lane state seen by a read tracker: an offer is taken in the cycle it meets a free slot
  typedef struct packed {
    logic [3:0] lane_free;
    logic [3:0] lane_idle;
    logic error_free;
    beat_issue_t issue;
  } merge_progress_t;

endpackage
