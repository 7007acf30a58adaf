// Read return of one fabric port: four bank lanes, the error lane and the R output queue.
// Each cycle one output token goes round the lanes that are ready to read a high half, and the error lane, so
// at most one beat a cycle lands and beats of one ID leave in the order their tokens were given. A landing beat
// goes straight to the R output when the queue is empty, and the token is given only while the queue has room
// for every beat already on its way.
module ilc_merge_port
  import ilc_pkg::*;
(
  input  logic               fclk,
  input  logic               scan_en,
  input  logic               fabric_rst_n,
  input  logic               memory_reset_seen,

  // read tracker
  input  tracker_offers_t    offers,
  output merge_progress_t    progress,

  // banks
  input  bank_status_t [3:0] bank_status,
  output logic [3:0]         bank_request,
  output logic [3:0][6:0]    bank_address,
  input  logic [3:0]         bank_granted,
  input  logic [3:0][127:0]  bank_read_data,
  input  logic [3:0]         bank_read_error,

  // R stream
  output logic               r_valid,
  output logic [7:0]         r_id,
  output logic [255:0]       r_data,
  output logic [1:0]         r_resp,
  output logic               r_last,
  input  logic               r_ready
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [7:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic [255:0] data;
  } r_beat_t;

  // lanes
  logic [3:0]         lane_want_high;
  logic [3:0]         lane_token;
  logic [3:0][4:0]    lane_index;
  logic [3:0][7:0]    lane_id;
  logic [3:0]         lane_fragment_end;
  logic [3:0]         lane_read_end;
  logic [3:0][127:0]  lane_low_data;
  logic               release_valid;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    ilc_merge_lane u_lane (
      .fclk(fclk),
      .scan_en(scan_en),
      .fabric_rst_n(fabric_rst_n),
      .memory_reset_seen(memory_reset_seen),
      .offer_valid(offers.offer_valid[c]),
      .offer(offers.offer[c]),
      .free(progress.lane_free[c]),
      .idle(progress.lane_idle[c]),
      .release_valid(release_valid),
      .release_index(progress.issue.index),
      .fabric_free(bank_status[c].fabric_free),
      .fabric_write(bank_status[c].fabric_write),
      .fabric_full(bank_status[c].fabric_full),
      .fabric_moved(bank_status[c].fabric_moved),
      .want_high(lane_want_high[c]),
      .token(lane_token[c]),
      .request(bank_request[c]),
      .read_address(bank_address[c]),
      .granted(bank_granted[c]),
      .read_data(bank_read_data[c]),
      .index(lane_index[c]),
      .id(lane_id[c]),
      .fragment_end(lane_fragment_end[c]),
      .read_end(lane_read_end[c]),
      .low_data(lane_low_data[c])
    );
  end

  // error lane
  logic       error_valid;
  logic       error_taken;
  logic [4:0] error_index;
  logic [7:0] error_id;
  logic [1:0] error_resp;
  logic [8:0] error_beats;
  logic       error_token;
  logic       error_last;

  assign progress.error_free = !error_valid;
  assign error_taken = offers.error_valid && !error_valid;
  assign error_last = error_beats == 9'd1;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      error_valid <= 1'b0;
    end else if (error_taken) begin
      error_valid <= 1'b1;
    end else if (error_token && error_last) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (error_taken) begin
      error_index <= offers.error.index;
      error_id <= offers.error.id;
      error_resp <= offers.error.resp;
      error_beats <= offers.error.beats;
    end else if (error_token) begin
      error_beats <= error_beats - 9'd1;
    end
  end

  // output token
  logic [1:0] queue_count;
  logic       landing_valid;
  logic       credit;
  logic [4:0] high_want;
  logic [4:0] high_upper;
  logic [2:0] token_start;
  logic [2:0] winner;
  logic       token_valid;
  logic       lane_issue;

  function automatic logic [2:0] lowest(input logic [4:0] mask);
    lowest = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  assign credit = ({1'b0, queue_count} + {2'b00, landing_valid}) < 3'(QUEUE_DEPTH);
  assign high_want = {error_valid, lane_want_high};
  assign high_upper = high_want & ~((5'd1 << token_start) - 5'd1);
  assign winner = (high_upper != '0) ? lowest(high_upper) : lowest(high_want);
  assign token_valid = credit && (high_want != '0);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_token[c] = token_valid && (winner == 3'(c));
    end
  end

  assign error_token = token_valid && (winner == 3'd4);
  assign lane_issue = (lane_token & bank_granted) != '0;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      token_start <= '0;
    end else if (lane_issue || error_token) begin
      token_start <= (winner == 3'd4) ? 3'd0 : winner + 3'd1;
    end
  end

  // beat issued this cycle
  always_comb begin
    progress.issue.valid = lane_issue || error_token;
    if (error_token) begin
      progress.issue.index = error_index;
      progress.issue.fragment_end = error_last;
      progress.issue.read_end = error_last;
    end else begin
      progress.issue.index = lane_index[winner[1:0]];
      progress.issue.fragment_end = lane_fragment_end[winner[1:0]];
      progress.issue.read_end = lane_read_end[winner[1:0]];
    end
  end

  // The last beat of a first fragment lets the second fragment of the same read take the token.
  assign release_valid = progress.issue.valid && progress.issue.fragment_end && !progress.issue.read_end;

  // beat landing from the bank a cycle later
  logic       landing_error;
  logic [1:0] landing_lane;
  logic [7:0] landing_id;
  logic       landing_last;
  logic [1:0] landing_resp;
  r_beat_t    landing_beat;

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= progress.issue.valid;
    end
  end

  // Loaded every cycle and qualified by landing_valid, to keep the bank grant off their enables.
  always_ff @(posedge fclk) begin
    landing_error <= winner == 3'd4;
    landing_lane <= winner[1:0];
    landing_id <= (winner == 3'd4) ? error_id : lane_id[winner[1:0]];
    landing_last <= progress.issue.read_end;
    landing_resp <= error_resp;
  end

  always_comb begin
    landing_beat.id = landing_id;
    landing_beat.last = landing_last;
    if (landing_error) begin
      landing_beat.resp = landing_resp;
      landing_beat.data = '0;
    end else begin
      landing_beat.resp = bank_read_error[landing_lane] ? RESP_SLVERR : RESP_OKAY;
      landing_beat.data = {bank_read_data[landing_lane], lane_low_data[landing_lane]};
    end
  end

  // output queue, head in slot 0
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [10:0]  queue_tag [QUEUE_DEPTH];
  logic         queued;
  logic         pop;
  logic         push;
  logic [1:0]   push_slot;

  assign queued = queue_count != 2'd0;
  assign pop = queued && r_ready;
  assign push = landing_valid && (queued || !r_ready);
  assign push_slot = queue_count - {1'b0, pop};

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_tag[i] <= '0;
      end
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && push_slot == 2'(i)) begin
          queue_tag[i] <= {landing_beat.id, landing_beat.resp, landing_beat.last};
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue_tag[i] <= queue_tag[i + 1];
        end
      end
    end
  end

  always_ff @(posedge fclk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && push_slot == 2'(i)) begin
        queue_data[i] <= landing_beat.data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_data[i] <= queue_data[i + 1];
      end
    end
  end

  // the queue head, or the landing beat when the queue is empty
  logic [10:0] landing_tag;

  assign landing_tag = landing_valid ? {landing_beat.id, landing_beat.resp, landing_beat.last} : '0;
  assign r_valid = queued || landing_valid;
  assign {r_id, r_resp, r_last} = queued ? queue_tag[0] : landing_tag;
  assign r_data = queued ? queue_data[0] : landing_beat.data;

  queue_bound: assert property (@(posedge fclk) disable iff (!fabric_rst_n)
    push |-> queue_count < 2'(QUEUE_DEPTH) || pop);

endmodule
