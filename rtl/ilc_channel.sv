// One channel port: command and write FIFOs across to mclk, the port registers and the read-beat tagging.
// Every read command sent on the port leaves its ring tag in a queue, and each returning beat takes the tag at
// the head of that queue until the beat with rlast. After a fabric reset the mclk side keeps going until every
// queued or sent command is finished: missing write beats are padded with wmask 0, owed read beats are
// discarded, and the channel then reports itself drained.
module ilc_channel
  import ilc_pkg::*;
(
  input  logic             fclk,
  input  logic             mclk,
  input  logic             scan_en,
  input  logic             fabric_rst_n,
  input  logic             memory_rst_n,
  input  logic             memory_rst_on_fclk_n,
  input  logic             fabric_rst_on_mclk_n,

  // fabric side (fclk)
  input  logic             command_valid,
  input  channel_command_t command,
  output logic             command_ready,
  input  logic             write_valid,
  input  logic [127:0]     write_data,
  input  logic [15:0]      write_mask,
  input  logic             write_last,
  output logic             write_ready,
  output logic [7:0]       writes_sent,
  output logic             drained,

  // read beats to the reorder bank (mclk)
  output logic             beat_valid,
  output logic             beat_copy_ring,
  output logic [127:0]     beat_data,
  output logic             beat_error,
  output logic             beat_flush,

  // channel port (mclk)
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic             cmd_write,
  output logic [33:0]      cmd_addr,
  output logic [3:0]       cmd_len,
  output logic             wvalid,
  input  logic             wready,
  output logic [127:0]     wdata,
  output logic [15:0]      wmask,
  output logic             wlast,
  input  logic             rvalid,
  input  logic [127:0]     rdata,
  input  logic             rerr,
  input  logic             rlast
);

  localparam int WRITE_WIDTH = 128 + 16 + 1;
  localparam int TAG_ENTRIES = 64;
  localparam int WRITE_COMMANDS = 4;

  // command FIFO
  channel_command_t queued_command;
  logic             queued_command_valid;
  logic             queued_command_ready;

  ilc_async_fifo #(
    .WIDTH($bits(channel_command_t)),
    .DEPTH(4)
  ) u_command_fifo (
    .wclk(fclk),
    .wrst_n(memory_rst_on_fclk_n),
    .wvalid(command_valid),
    .wready(command_ready),
    .wdata(command),
    .rclk(mclk),
    .rrst_n(memory_rst_n),
    .rvalid(queued_command_valid),
    .rready(queued_command_ready),
    .rdata(queued_command)
  );

  // write FIFO
  logic [WRITE_WIDTH-1:0] queued_write;
  logic                   queued_write_valid;
  logic                   queued_write_ready;

  // Eight beats cover the pointer round trip of about seven cycles, so the channel drains at full rate.
  ilc_async_fifo #(
    .WIDTH(WRITE_WIDTH),
    .DEPTH(8)
  ) u_write_fifo (
    .wclk(fclk),
    .wrst_n(memory_rst_on_fclk_n),
    .wvalid(write_valid),
    .wready(write_ready),
    .wdata({write_last, write_mask, write_data}),
    .rclk(mclk),
    .rrst_n(memory_rst_n),
    .rvalid(queued_write_valid),
    .rready(queued_write_ready),
    .rdata(queued_write)
  );

  // flush after a fabric reset
  logic       flush;
  logic [2:0] flush_age;
  logic       flush_settled;
  logic       flush_done;

  // Padding and dropping wait seven cycles, because a write pushed on the fclk edge that took the reset can
  // still be crossing the FIFO pointer synchronizers.
  assign flush_settled = flush && (flush_age == 3'd7);

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      flush <= 1'b0;
      flush_age <= '0;
    end else begin
      if (!fabric_rst_on_mclk_n) begin
        flush <= 1'b1;
      end else if (flush_done) begin
        flush <= 1'b0;
      end
      if (!flush) begin
        flush_age <= '0;
      end else if (!flush_settled) begin
        flush_age <= flush_age + 3'd1;
      end
    end
  end

  assign beat_flush = flush;

  // write commands sent and waiting for data
  logic [3:0] write_lengths [WRITE_COMMANDS];
  logic [1:0] write_head;
  logic [1:0] write_tail;
  logic [2:0] write_count;
  logic [3:0] write_beat;
  logic       write_pending;
  logic       write_room;
  logic       write_command_sent;
  logic       write_command_done;

  assign write_pending = write_count != 3'd0;
  assign write_room = (write_count + {2'b00, cmd_valid & cmd_write}) < 3'(WRITE_COMMANDS);
  assign write_command_sent = cmd_valid && cmd_ready && cmd_write;

  // command port register
  logic command_slot_free;
  logic command_load;
  logic cmd_copy_ring;

  assign command_slot_free = !cmd_valid || cmd_ready;
  assign command_load = command_slot_free && queued_command_valid && (!queued_command.write || write_room);
  assign queued_command_ready = command_load;

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_len <= '0;
      cmd_copy_ring <= 1'b0;
    end else begin
      if (command_slot_free) begin
        cmd_valid <= command_load;
      end
      if (command_load) begin
        cmd_write <= queued_command.write;
        cmd_addr <= queued_command.addr;
        cmd_len <= queued_command.len;
        cmd_copy_ring <= queued_command.copy_ring;
      end
    end
  end

  // write data port register
  logic         write_slot_free;
  logic         send_data;
  logic         send_pad;
  logic         drop_orphan;
  logic         write_is_last;
  logic         wdata_from_fifo;
  logic         wdata_load;
  logic         write_clock;
  logic [7:0]   sent_count;
  logic [7:0]   sent_count_next;
  logic [7:0]   sent_gray;

  assign write_slot_free = !wvalid || wready;
  assign write_is_last = write_beat == write_lengths[write_head];
  assign send_data = write_slot_free && write_pending && queued_write_valid;
  assign send_pad = write_slot_free && write_pending && !queued_write_valid && flush_settled;
  assign write_command_done = (send_data || send_pad) && write_is_last;

  // Beats without a command can only be left by a fabric reset that lost their command on the fclk side.
  assign drop_orphan = flush_settled && !write_pending && queued_write_valid && !queued_command_valid &&
                       !(cmd_valid && cmd_write);
  assign queued_write_ready = send_data || drop_orphan;
  assign wdata_load = send_data || send_pad;

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_beat <= '0;
    end else begin
      if (write_command_sent) begin
        write_tail <= write_tail + 2'd1;
      end
      if (write_command_done) begin
        write_head <= write_head + 2'd1;
        write_beat <= '0;
      end else if (wdata_load) begin
        write_beat <= write_beat + 4'd1;
      end
      write_count <= write_count + {2'b00, write_command_sent} - {2'b00, write_command_done};
    end
  end

  always_ff @(posedge mclk) begin
    if (write_command_sent) begin
      write_lengths[write_tail] <= cmd_len;
    end
  end

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      wvalid <= 1'b0;
      wlast <= 1'b0;
      wmask <= '0;
      wdata_from_fifo <= 1'b0;
    end else if (write_slot_free) begin
      wvalid <= wdata_load;
      wlast <= wdata_load && write_is_last;
      wmask <= send_data ? queued_write[143:128] : '0;
      wdata_from_fifo <= send_data;
    end
  end

  ilc_clock_gate u_write_data_gate (
    .clk(mclk),
    .enable(send_data),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    wdata <= queued_write[127:0];
  end

  // write beats sent, counted on the port
  assign sent_count_next = sent_count + {7'd0, wvalid && wready && wdata_from_fifo};

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      sent_count <= '0;
      sent_gray <= '0;
    end else begin
      sent_count <= sent_count_next;
      sent_gray <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

  // read data input register
  logic         read_valid;
  logic         read_last;
  logic         read_clock;

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      read_valid <= rvalid;
      read_last <= rlast;
      beat_error <= rerr;
    end
  end

  ilc_clock_gate u_read_data_gate (
    .clk(mclk),
    .enable(rvalid),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    beat_data <= rdata;
  end

  // ring tags of the reads owed
  logic [TAG_ENTRIES-1:0] tags;
  logic [5:0]             tag_head;
  logic [5:0]             tag_tail;
  logic [6:0]             tag_count;
  logic                   tag_push;
  logic                   tag_pop;
  logic                   reads_owed;

  assign reads_owed = tag_count != 7'd0;
  assign tag_push = cmd_valid && cmd_ready && !cmd_write;
  assign tag_pop = read_valid && read_last && reads_owed;

  always_ff @(posedge mclk) begin
    if (!memory_rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_count <= '0;
    end else begin
      tag_head <= tag_head + {5'd0, tag_pop};
      tag_tail <= tag_tail + {5'd0, tag_push};
      tag_count <= tag_count + {6'd0, tag_push} - {6'd0, tag_pop};
    end
  end

  always_ff @(posedge mclk) begin
    if (tag_push) begin
      tags[tag_tail] <= cmd_copy_ring;
    end
  end

  assign beat_valid = read_valid && reads_owed && !flush;
  assign beat_copy_ring = tags[tag_head];

  // flush ends once nothing is queued, sent or owed
  assign flush_done = flush_settled && fabric_rst_on_mclk_n && !queued_command_valid && !cmd_valid &&
                      !write_pending && !wvalid && !queued_write_valid && !reads_owed;

  // fclk views
  logic       flush_seen;
  logic [7:0] sent_gray_seen;

  ilc_sync #(
    .WIDTH(1)
  ) u_flush_sync (
    .clk(fclk),
    .d(flush),
    .q(flush_seen)
  );

  ilc_sync #(
    .WIDTH(8)
  ) u_sent_sync (
    .clk(fclk),
    .d(sent_gray),
    .q(sent_gray_seen)
  );

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= !flush_seen;
    end
  end

  always_ff @(posedge fclk) begin
    if (!memory_rst_on_fclk_n) begin
      writes_sent <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        writes_sent[i] <= ^(sent_gray_seen >> i);
      end
    end
  end

  // port rules
  tag_queue_bound: assert property (@(posedge mclk) disable iff (!memory_rst_n)
    tag_push |-> tag_count < 7'(TAG_ENTRIES) || tag_pop);
  data_follows_command: assert property (@(posedge mclk) disable iff (!memory_rst_n)
    send_data |-> queued_write[144] == write_is_last);

endmodule
