// Posted writes of one port from grant to B, in AW order.
// An entry is allocated when its write leaves the write queue, granted or answered with an error. It completes
// when every fragment's data sits in its channel write FIFO, or when the beats of an error write have been
// taken, and B leaves from the oldest entry. Entries with data still on the way give the pages that copy reads
// must wait for, and a drain snapshot of them tells the migration when the writes before its start are done.
module ilc_write_tracker
  import ilc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   memory_error,

  // allocation
  output logic                                   ready,
  output logic [2:0]                             next_entry,
  input  logic                                   allocate,
  input  logic [7:0]                             allocate_id,
  input  logic [1:0]                             allocate_resp,
  input  logic                                   allocate_two_fragments,
  input  logic [27:0]                            allocate_page,

  // data completion
  input  logic [CHANNELS-1:0]                    fragment_done,
  input  logic [CHANNELS-1:0][2:0]               fragment_done_entry,
  input  logic [CHANNELS-1:0]                    fragment_done_second,
  input  logic                                   discard_done,
  input  logic [2:0]                             discard_done_entry,

  // responses
  output logic                                   response_valid,
  input  logic                                   response_ready,
  output logic [7:0]                             response_id,
  output logic [1:0]                             response_resp,

  // hazard and drain
  input  logic [27:0]                            copy_page,
  output logic                                   copy_page_busy,
  input  logic                                   drain_mark,
  output logic                                   drain_clear
);

  localparam int ENTRIES = WRITE_TRACKER_ENTRIES;

  logic [3:0]         tail;
  logic [3:0]         head;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] first_done;
  logic [ENTRIES-1:0] second_done;
  logic [ENTRIES-1:0] data_done;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] drain_wait;
  logic [ENTRIES-1:0] entry_clock;
  logic [7:0]         entry_id [ENTRIES];
  logic [27:0]        entry_page [ENTRIES];
  logic [1:0]         entry_resp [ENTRIES];
  logic               response_pop;

  assign ready = (tail - head) != 4'(ENTRIES);
  assign next_entry = tail[2:0];
  assign response_pop = response_valid & response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      tail <= tail + 4'(allocate);
      head <= head + 4'(response_pop);
    end
  end

  // entry fields
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    ilc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(allocate && tail[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gclk(entry_clock[index])
    );

    logic [7:0]  id_held;
    logic [27:0] page_held;
    logic [1:0]  resp_held;

    always_ff @(posedge entry_clock[index]) begin
      id_held <= allocate_id;
      page_held <= allocate_page;
      resp_held <= allocate_resp;
    end

    assign entry_id[index] = id_held;
    assign entry_page[index] = page_held;
    assign entry_resp[index] = resp_held;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      first_done <= '0;
      second_done <= '0;
      entry_error <= '0;
      drain_wait <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (allocate && tail[2:0] == 3'(index)) begin
          entry_valid[index] <= 1'b1;
          first_done[index] <= 1'b0;
          second_done[index] <= !allocate_two_fragments;
          entry_error[index] <= allocate_resp != RESP_OKAY || memory_error;
        end else begin
          if (response_pop && head[2:0] == 3'(index)) begin
            entry_valid[index] <= 1'b0;
          end
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (fragment_done[channel] && fragment_done_entry[channel] == 3'(index)) begin
              if (fragment_done_second[channel]) begin
                second_done[index] <= 1'b1;
              end else begin
                first_done[index] <= 1'b1;
              end
            end
          end
          if (discard_done && discard_done_entry == 3'(index)) begin
            first_done[index] <= 1'b1;
            second_done[index] <= 1'b1;
          end
          if (memory_error && entry_valid[index]) begin
            entry_error[index] <= 1'b1;
          end
        end
        if (drain_mark) begin
          drain_wait[index] <= entry_valid[index] && !data_done[index];
        end else if (data_done[index]) begin
          drain_wait[index] <= 1'b0;
        end
      end
    end
  end

  assign data_done = first_done & second_done;

  // oldest entry answers
  assign response_valid = entry_valid[head[2:0]] && data_done[head[2:0]];
  assign response_id = entry_id[head[2:0]];
  assign response_resp = entry_error[head[2:0]] && entry_resp[head[2:0]] == RESP_OKAY ? RESP_SLVERR
                                                                                       : entry_resp[head[2:0]];

  // pages with data on the way
  always_comb begin
    copy_page_busy = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && !data_done[index] && entry_page[index] == copy_page) begin
        copy_page_busy = 1'b1;
      end
    end
  end

  assign drain_clear = drain_wait == '0;

endmodule
