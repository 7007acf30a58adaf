// Request crossbar: one grant decision a cycle for all four channels.
// The requesters are the read and write heads of both ports and the copy engine, under one rotating priority.
// A request is granted with all of its fragments or not at all. The decision is registered, writes the channel
// command FIFOs in the next cycle and reaches the reorder banks and write movers one cycle after that; for
// those two cycles no other request that touches one of its channels can be chosen, so nothing is given twice. A fabric read that holds the priority but lacks bank space keeps it, and no other fabric read may take
// space in its banks meanwhile.
module ilc_request_xbar
  import ilc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    memory_error,

  // fabric heads
  input  logic [1:0]                              read_ask,
  input  mapped_request_t [1:0]                   read_request,
  output logic [1:0]                              read_granted,
  input  logic [1:0]                              write_ask,
  input  mapped_request_t [1:0]                   write_request,
  input  logic [1:0][BEAT_SEQUENCE_BITS-1:0]      write_first_beat,
  input  logic [1:0][BEAT_SEQUENCE_BITS-1:0]      write_second_beat,
  input  logic [1:0][BEAT_SEQUENCE_BITS-1:0]      write_end_beat,
  input  logic [1:0][2:0]                         write_entry,
  input  logic [1:0][BEAT_SEQUENCE_BITS-1:0]      beats_received,
  output logic [1:0]                              write_granted,

  // copy engine
  input  logic                                    copy_ask,
  input  logic                                    copy_write,
  input  logic [1:0]                              copy_channel,
  input  logic [33:0]                             copy_addr,
  output logic                                    copy_granted,
  output logic                                    copy_grant_valid,
  output read_fragment_t                          copy_grant_fragment,

  // reorder banks
  input  logic [CHANNELS-1:0][7:0]                bank_space_fabric,
  input  logic [CHANNELS-1:0][4:0]                bank_space_copy,
  input  logic [CHANNELS-1:0][6:0]                bank_next_copy,
  output logic [CHANNELS-1:0]                     bank_reserve_valid,
  output logic [CHANNELS-1:0]                     bank_reserve_copy,
  output logic [CHANNELS-1:0][4:0]                bank_reserve_beats,

  // channel commands
  output logic [CHANNELS-1:0]                     channel_command_valid,
  output channel_command_t [CHANNELS-1:0]         channel_command,
  input  logic [CHANNELS-1:0]                     channel_command_ready,

  // write movers
  input  logic [CHANNELS-1:0]                     job_ready,
  output logic [CHANNELS-1:0]                     job_valid,
  output write_job_t [CHANNELS-1:0]               job
);

  localparam int REQUESTERS = 5;
  localparam int COPY = 4;

  // requesters in priority order: port 0 read, port 0 write, port 1 read, port 1 write, copy
  logic [REQUESTERS-1:0]      present;
  logic [REQUESTERS-1:0]      is_read;
  logic [REQUESTERS-1:0][3:0] channels;
  logic [REQUESTERS-1:0]      space_short;
  logic [REQUESTERS-1:0]      fits;
  logic [REQUESTERS-1:0]      eligible;
  logic [CHANNELS-1:0]        command_room;
  logic [CHANNELS-1:0]        write_open;

  // decision waiting to take effect, and the one before it still on its way to the banks and movers
  logic [REQUESTERS-1:0]      pending;
  logic [3:0]                 pending_channels;
  logic [3:0]                 previous_channels;
  logic                       pending_copy_write;
  logic [1:0]                 pending_copy_channel;
  logic [33:0]                pending_copy_addr;

  // per channel write rule
  logic [CHANNELS-1:0]        write_incomplete;
  logic [CHANNELS-1:0]        write_incomplete_port;
  logic [CHANNELS-1:0][BEAT_SEQUENCE_BITS-1:0] write_incomplete_end;
  logic [1:0]                 read_waits;

  assign command_room = channel_command_ready;
  assign write_open = ~write_incomplete & job_ready;

  always_comb begin
    present = {copy_ask, write_ask[1], read_ask[1], write_ask[0], read_ask[0]} & ~pending;
    is_read = 5'b00101;
    channels[0] = read_request[0].channels;
    channels[1] = write_request[0].channels;
    channels[2] = read_request[1].channels;
    channels[3] = write_request[1].channels;
    channels[COPY] = 4'(1) << copy_channel;

    // fabric reads need bank space in every bank they touch
    for (int port = 0; port < 2; port++) begin
      space_short[2 * port] = 1'b0;
      for (int index = 0; index < 2; index++) begin
        if (index < int'(read_request[port].fragments)
            && bank_space_fabric[read_request[port].fragment[index].channel]
               < {3'd0, read_request[port].fragment[index].beats}) begin
          space_short[2 * port] = 1'b1;
        end
      end
      space_short[2 * port + 1] = 1'b0;
    end
    space_short[COPY] = !copy_write && bank_space_copy[copy_channel] != 5'd16;

    // command room everywhere, the read rule for reads, and the write rule and job room for writes, none of it in
    // use by the pending grant
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      fits[requester] = (channels[requester] & (~command_room | pending_channels | previous_channels)) == '0;
    end
    fits[0] = fits[0] && !read_waits[0];
    fits[2] = fits[2] && !read_waits[1];
    fits[1] = fits[1] && (channels[1] & ~write_open) == '0;
    fits[3] = fits[3] && (channels[3] & ~write_open) == '0;
    fits[COPY] = fits[COPY] && (!copy_write || write_open[copy_channel]);
  end

  // priority holder and winner, as one-hot vectors
  logic [2:0]            priority_pointer;
  logic [REQUESTERS-1:0] from_pointer;
  logic [REQUESTERS-1:0] holder;
  logic [3:0]            holder_channels;
  logic                  hold;
  logic [REQUESTERS-1:0] blocked;
  logic [REQUESTERS-1:0] winner;
  logic                  grant;
  logic [2:0]            holder_index;
  logic [2:0]            winner_index;

  function automatic logic [REQUESTERS-1:0] first_from(input logic [REQUESTERS-1:0] requests,
                                                      input logic [REQUESTERS-1:0] start_mask);
    logic [REQUESTERS-1:0] upper;
    upper = requests & start_mask;
    if (upper != '0) begin
      return upper & (~upper + 1'b1);
    end
    return requests & (~requests + 1'b1);
  endfunction

  function automatic logic [2:0] index_of(input logic [REQUESTERS-1:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (one_hot[requester]) begin
        index = 3'(requester);
      end
    end
    return index;
  endfunction

  always_comb begin
    from_pointer = '1 << priority_pointer;
    holder = first_from(present, from_pointer);
    holder_channels = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (holder[requester]) begin
        holder_channels = channels[requester];
      end
    end
    hold = (holder & is_read & space_short) != '0;
    blocked = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      blocked[requester] = hold && is_read[requester] && !holder[requester]
                           && (channels[requester] & holder_channels) != '0;
    end
    eligible = present & ~space_short & fits & ~blocked & {REQUESTERS{!memory_error}};
    winner = first_from(eligible, from_pointer);
    grant = winner != '0;
    holder_index = index_of(holder);
    winner_index = index_of(winner);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pointer <= 3'd0;
      pending <= '0;
      pending_channels <= '0;
      previous_channels <= '0;
    end else begin
      previous_channels <= pending_channels;
      if (hold) begin
        priority_pointer <= holder_index;
      end else if (grant) begin
        priority_pointer <= winner_index == 3'(COPY) ? 3'd0 : winner_index + 1'b1;
      end
      pending <= winner;
      pending_channels <= '0;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (winner[requester]) begin
          pending_channels <= channels[requester];
        end
      end
    end
  end

  // The copy engine may change its request after the decision, so the one of the deciding cycle is kept.
  always_ff @(posedge clk) begin
    pending_copy_write <= copy_write;
    pending_copy_channel <= copy_channel;
    pending_copy_addr <= copy_addr;
  end

  // grants take effect, unless the memory side went into reset meanwhile
  logic [REQUESTERS-1:0] apply;
  logic                  apply_port;
  logic                  apply_write;
  logic                  apply_fabric;

  assign apply = pending & {REQUESTERS{!memory_error}};
  assign read_granted = {apply[2], apply[0]};
  assign write_granted = {apply[3], apply[1]};
  assign copy_granted = apply[COPY];
  assign apply_port = pending[2] || pending[3];
  assign apply_write = pending[1] || pending[3];
  assign apply_fabric = apply[3:0] != '0;

  // Each fabric request is viewed channel by channel, so the grant only picks one requester per channel.
  mapped_request_t [3:0]                       fabric_request;
  logic [3:0][CHANNELS-1:0]                    uses;
  logic [3:0][CHANNELS-1:0][33:0]              use_addr;
  logic [3:0][CHANNELS-1:0][4:0]               use_beats;
  logic [3:0][CHANNELS-1:0]                    use_second;

  assign fabric_request = {write_request[1], read_request[1], write_request[0], read_request[0]};

  always_comb begin
    for (int requester = 0; requester < 4; requester++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        uses[requester][channel] = 1'b0;
        use_addr[requester][channel] = fabric_request[requester].fragment[0].addr;
        use_beats[requester][channel] = fabric_request[requester].fragment[0].beats;
        use_second[requester][channel] = 1'b0;
        if (fabric_request[requester].fragment[0].channel == 2'(channel)) begin
          uses[requester][channel] = 1'b1;
        end else if (fabric_request[requester].fragments == 2'd2
                     && fabric_request[requester].fragment[1].channel == 2'(channel)) begin
          uses[requester][channel] = 1'b1;
          use_addr[requester][channel] = fabric_request[requester].fragment[1].addr;
          use_beats[requester][channel] = fabric_request[requester].fragment[1].beats;
          use_second[requester][channel] = 1'b1;
        end
      end
    end
  end

  // per channel effects
  logic [CHANNELS-1:0]             command_load;
  channel_command_t [CHANNELS-1:0] command_next;
  logic [CHANNELS-1:0]             reserve_next;
  logic [CHANNELS-1:0]             job_next;
  write_job_t [CHANNELS-1:0]       job_fields;
  logic [CHANNELS-1:0][4:0]        beats_next;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      command_load[channel] = copy_granted && pending_copy_channel == 2'(channel);
      command_next[channel].write = pending_copy_write;
      command_next[channel].addr = pending_copy_addr;
      command_next[channel].copy_ring = !pending_copy_write;
      beats_next[channel] = 5'd16;
      job_fields[channel].source = SOURCE_COPY;
      job_fields[channel].first_beat = write_first_beat[apply_port];
      job_fields[channel].entry = write_entry[apply_port];
      job_fields[channel].fragment = 1'b0;
      for (int requester = 0; requester < 4; requester++) begin
        if (pending[requester] && uses[requester][channel]) begin
          command_load[channel] = apply[requester];
          command_next[channel].write = apply_write;
          command_next[channel].addr = use_addr[requester][channel];
          command_next[channel].copy_ring = 1'b0;
          beats_next[channel] = use_beats[requester][channel];
          job_fields[channel].source = apply_port ? SOURCE_PORT1 : SOURCE_PORT0;
          job_fields[channel].fragment = use_second[requester][channel];
          if (use_second[requester][channel]) begin
            job_fields[channel].first_beat = write_second_beat[apply_port];
          end
        end
      end
      command_next[channel].len = 4'(beats_next[channel] - 5'd1);
      job_fields[channel].beats = beats_next[channel][4:1];
      reserve_next[channel] = command_load[channel] && !command_next[channel].write;
      job_next[channel] = command_load[channel] && command_next[channel].write;
    end
  end

  // reservations, copy grants and write jobs reach the banks and movers a cycle later
  // Write jobs still go to the movers in a memory reset, which drop their data, so their writes are answered.
  logic [CHANNELS-1:0] reserve_held;
  logic                copy_grant_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_held <= '0;
      job_valid <= '0;
      copy_grant_held <= 1'b0;
    end else begin
      reserve_held <= reserve_next;
      job_valid <= job_next;
      copy_grant_held <= copy_granted && !pending_copy_write;
    end
  end

  assign bank_reserve_valid = reserve_held & {CHANNELS{!memory_error}};
  assign copy_grant_valid = copy_grant_held && !memory_error;

  always_ff @(posedge clk) begin
    bank_reserve_copy <= {CHANNELS{copy_granted}};
    bank_reserve_beats <= beats_next;
    job <= job_fields;
    copy_grant_fragment.channel <= pending_copy_channel;
    copy_grant_fragment.entry <= bank_next_copy[pending_copy_channel];
    copy_grant_fragment.beats <= 5'd16;
  end

  // Commands go into the channel command FIFOs as the grant applies. The decision saw room in them, and no
  // other command for those channels can come before this one.
  assign channel_command_valid = command_load;
  assign channel_command = command_next;

  // Write rule: a fabric write granted here before all of its W beats are in the port buffer blocks later
  // writes on its channels until those beats arrive, so a channel never waits for two commands' data at once.
  logic [CHANNELS-1:0][BEAT_SEQUENCE_BITS-1:0] end_distance;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      end_distance[channel] = beats_received[write_incomplete_port[channel]] - write_incomplete_end[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_incomplete <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (apply_fabric && apply_write && pending_channels[channel]) begin
          write_incomplete[channel] <= 1'b1;
        end else if (!end_distance[channel][BEAT_SEQUENCE_BITS-1]) begin
          write_incomplete[channel] <= 1'b0;
        end
      end
    end
  end

  // Read rule: a fabric read of either port waits while one of its fragments overlaps the bytes that the write
  // lacking W beats on that channel will write. The controller may hold a read of those bytes behind the write,
  // and every read presented after it on the channel, among them a read whose data a master forwards into the
  // write. Reads of other bytes pass. Ranges are kept in 32-byte units.
  logic [CHANNELS-1:0][33:0] write_fragment_addr;
  logic [CHANNELS-1:0][4:0]  write_fragment_beats;
  logic [CHANNELS-1:0][25:0] write_incomplete_block;
  logic [CHANNELS-1:0][2:0]  write_incomplete_offset;
  logic [CHANNELS-1:0][3:0]  write_incomplete_last;
  logic [1:0]                read_overlaps;
  logic [1:0]                read_overlap_seen;
  logic [1:0]                read_steady;

  // first + 1 == next, checked bit by bit against the carries that the increment would need, so no adder is used
  function automatic logic block_after(input logic [25:0] first, input logic [25:0] next);
    logic [25:0] carry;
    carry = {first[24:0] & ~next[24:0], 1'b1};
    return (first ^ next) == carry;
  endfunction

  // Both ranges hold 1 to 8 units, so each lies in its first 256-byte block or runs into the next one. They
  // overlap only where their first blocks are equal or adjacent, and the rest is a compare of 3-bit offsets.
  // Wide magnitude compares would map to a ripple of over ten gates, too slow for fclk.
  function automatic logic overlaps_write(input logic [28:0] first,
                                          input logic [3:0] units,
                                          input logic [25:0] write_block,
                                          input logic [2:0] write_offset,
                                          input logic [3:0] write_last);
    logic [3:0] end_offset;
    logic       same_block;
    logic       read_later;
    logic       write_later;
    end_offset = {1'b0, first[2:0]} + units - 4'd1;
    same_block = first[28:3] == write_block;
    read_later = block_after(write_block, first[28:3]);
    write_later = block_after(first[28:3], write_block);
    return (same_block && (write_last[3] || first[2:0] <= write_last[2:0])
            && (end_offset[3] || write_offset <= end_offset[2:0]))
           || (read_later && write_last[3] && first[2:0] <= write_last[2:0])
           || (write_later && end_offset[3] && write_offset <= end_offset[2:0]);
  endfunction

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_fragment_addr[channel] = use_addr[2 * apply_port + 1][channel];
      write_fragment_beats[channel] = use_beats[2 * apply_port + 1][channel];
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (apply_fabric && apply_write && pending_channels[channel]) begin
        write_incomplete_port[channel] <= apply_port;
        write_incomplete_end[channel] <= write_end_beat[apply_port];
        write_incomplete_block[channel] <= write_fragment_addr[channel][33:8];
        write_incomplete_offset[channel] <= write_fragment_addr[channel][7:5];
        write_incomplete_last[channel] <= {1'b0, write_fragment_addr[channel][7:5]}
                                          + write_fragment_beats[channel][4:1] - 4'd1;
      end
    end
  end

  // Both fragments of each read head are compared with every channel's write, and the channel picks the result.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_overlaps[port] = 1'b0;
      for (int index = 0; index < 2; index++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (index < int'(read_request[port].fragments)
              && read_request[port].fragment[index].channel == 2'(channel)
              && write_incomplete[channel]
              && overlaps_write(read_request[port].fragment[index].addr[33:5],
                                read_request[port].fragment[index].beats[4:1],
                                write_incomplete_block[channel],
                                write_incomplete_offset[channel],
                                write_incomplete_last[channel])) begin
            read_overlaps[port] = 1'b1;
          end
        end
      end
    end
  end

  // The compare is registered and trusted only for a read head that asked in the cycle before and was not taken.
  // A new head waits one cycle if it shares a channel with an incomplete write. The write's own state arrives a
  // cycle after it applies, while its channels are still closed to the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_overlap_seen <= '0;
      read_steady <= '0;
    end else begin
      read_overlap_seen <= read_overlaps;
      read_steady <= read_ask & ~read_granted;
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      if (read_steady[port]) begin
        read_waits[port] = read_overlap_seen[port];
      end else begin
        read_waits[port] = (read_request[port].channels & write_incomplete) != '0;
      end
    end
  end

endmodule
