// Request crossbar: one grant decision a cycle for all four channels.
// The requesters are the read and write heads of both ports and the copy engine, under one rotating priority.
// A request is granted with all of its fragments or not at all, and the bank space, command room, write job room
// and the write rule of every channel it touches are checked and taken in the same decision. A fabric read that
// holds the priority but lacks bank space keeps it, and no other fabric read may take space in its banks meanwhile.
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
  logic [REQUESTERS-1:0]                present;
  logic [REQUESTERS-1:0]                is_read;
  logic [REQUESTERS-1:0][3:0]           channels;
  logic [REQUESTERS-1:0]                space_short;
  logic [REQUESTERS-1:0]                fits;
  logic [REQUESTERS-1:0]                eligible;
  logic [CHANNELS-1:0]                  command_room;
  logic [CHANNELS-1:0]                  write_open;

  // per channel state
  logic [CHANNELS-1:0]                  write_incomplete;
  logic [CHANNELS-1:0]                  write_incomplete_port;
  logic [CHANNELS-1:0][BEAT_SEQUENCE_BITS-1:0] write_incomplete_end;

  assign command_room = ~channel_command_valid | channel_command_ready;
  assign write_open = ~write_incomplete & job_ready;

  always_comb begin
    present = {copy_ask, write_ask[1], read_ask[1], write_ask[0], read_ask[0]};
    is_read = 5'b00101;
    channels[0] = read_request[0].channels;
    channels[1] = write_request[0].channels;
    channels[2] = read_request[1].channels;
    channels[3] = write_request[1].channels;
    channels[4] = 4'(1) << copy_channel;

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

    // command room everywhere, and the write rule and job room for writes
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      fits[requester] = (channels[requester] & ~command_room) == '0;
    end
    fits[1] = fits[1] && (channels[1] & ~write_open) == '0;
    fits[3] = fits[3] && (channels[3] & ~write_open) == '0;
    fits[COPY] = fits[COPY] && (!copy_write || write_open[copy_channel]);
  end

  // priority holder
  logic [2:0]            priority_pointer;
  logic [2:0]            holder;
  logic                  holder_found;
  logic                  hold;
  logic [REQUESTERS-1:0] blocked;
  logic [2:0]            winner;
  logic                  grant;

  function automatic logic [2:0] rotate(input logic [2:0] start, input logic [2:0] step);
    logic [3:0] value;
    value = 4'(start) + 4'(step);
    return value >= 4'(REQUESTERS) ? 3'(value - 4'(REQUESTERS)) : 3'(value);
  endfunction

  always_comb begin
    holder = priority_pointer;
    holder_found = 1'b0;
    for (int step = 0; step < REQUESTERS; step++) begin
      if (!holder_found && present[rotate(priority_pointer, 3'(step))]) begin
        holder_found = 1'b1;
        holder = rotate(priority_pointer, 3'(step));
      end
    end
    hold = holder_found && is_read[holder] && space_short[holder];

    for (int requester = 0; requester < REQUESTERS; requester++) begin
      blocked[requester] = hold && is_read[requester] && 3'(requester) != holder
                           && (channels[requester] & channels[holder]) != '0;
    end

    eligible = present & ~space_short & fits & ~blocked & {REQUESTERS{!memory_error}};

    winner = priority_pointer;
    grant = 1'b0;
    for (int step = 0; step < REQUESTERS; step++) begin
      if (!grant && eligible[rotate(priority_pointer, 3'(step))]) begin
        grant = 1'b1;
        winner = rotate(priority_pointer, 3'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pointer <= 3'd0;
    end else if (hold) begin
      priority_pointer <= holder;
    end else if (grant) begin
      priority_pointer <= rotate(winner, 3'd1);
    end
  end

  assign read_granted = {grant && winner == 3'd2, grant && winner == 3'd0};
  assign write_granted = {grant && winner == 3'd3, grant && winner == 3'd1};
  assign copy_granted = grant && winner == 3'(COPY);

  // granted request
  logic [1:0]            granted_fragments;
  fragment_t [1:0]       granted_fragment;
  logic [3:0]            granted_channels;
  logic                  granted_port;
  logic                  granted_write;

  always_comb begin
    granted_port = winner == 3'd2 || winner == 3'd3;
    granted_write = winner == 3'd1 || winner == 3'd3;
    if (winner == 3'd0) begin
      {granted_channels, granted_fragments, granted_fragment} = {read_request[0].channels, read_request[0].fragments,
                                                                 read_request[0].fragment};
    end else if (winner == 3'd1) begin
      {granted_channels, granted_fragments, granted_fragment} = {write_request[0].channels, write_request[0].fragments,
                                                                 write_request[0].fragment};
    end else if (winner == 3'd2) begin
      {granted_channels, granted_fragments, granted_fragment} = {read_request[1].channels, read_request[1].fragments,
                                                                 read_request[1].fragment};
    end else begin
      {granted_channels, granted_fragments, granted_fragment} = {write_request[1].channels, write_request[1].fragments,
                                                                 write_request[1].fragment};
    end
  end

  // per channel effects of the grant
  logic [CHANNELS-1:0]     command_load;
  channel_command_t [CHANNELS-1:0] command_next;

  always_comb begin
    bank_reserve_valid = '0;
    bank_reserve_copy = '0;
    bank_reserve_beats = '0;
    command_load = '0;
    command_next = '0;
    job_valid = '0;
    job = '0;
    copy_grant_valid = copy_granted && !copy_write;
    copy_grant_fragment.channel = copy_channel;
    copy_grant_fragment.entry = bank_next_copy[copy_channel];
    copy_grant_fragment.beats = 5'd16;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (copy_granted && copy_channel == 2'(channel)) begin
        command_load[channel] = 1'b1;
        command_next[channel].write = copy_write;
        command_next[channel].addr = copy_addr;
        command_next[channel].len = 4'd15;
        command_next[channel].copy_ring = !copy_write;
        bank_reserve_valid[channel] = !copy_write;
        bank_reserve_copy[channel] = 1'b1;
        bank_reserve_beats[channel] = 5'd16;
        job_valid[channel] = copy_write;
        job[channel].source = SOURCE_COPY;
        job[channel].beats = 4'd8;
      end
      for (int index = 0; index < 2; index++) begin
        if (grant && winner != 3'(COPY) && index < int'(granted_fragments)
            && granted_fragment[index].channel == 2'(channel)) begin
          command_load[channel] = 1'b1;
          command_next[channel].write = granted_write;
          command_next[channel].addr = granted_fragment[index].addr;
          command_next[channel].len = 4'(granted_fragment[index].beats - 5'd1);
          command_next[channel].copy_ring = 1'b0;
          bank_reserve_valid[channel] = !granted_write;
          bank_reserve_beats[channel] = granted_fragment[index].beats;
          job_valid[channel] = granted_write;
          job[channel].source = granted_port ? SOURCE_PORT1 : SOURCE_PORT0;
          job[channel].first_beat = index == 0 ? write_first_beat[granted_port] : write_second_beat[granted_port];
          job[channel].beats = granted_fragment[index].beats[4:1];
          job[channel].entry = write_entry[granted_port];
          job[channel].fragment = index == 1;
        end
      end
    end
  end

  // command registers in front of the channel command FIFOs
  always_ff @(posedge clk) begin
    if (!rst_n || memory_error) begin
      channel_command_valid <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (command_load[channel]) begin
          channel_command_valid[channel] <= 1'b1;
        end else if (channel_command_ready[channel]) begin
          channel_command_valid[channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (command_load[channel]) begin
        channel_command[channel] <= command_next[channel];
      end
    end
  end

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
        if (grant && granted_write && winner != 3'(COPY) && granted_channels[channel]) begin
          write_incomplete[channel] <= 1'b1;
        end else if (!end_distance[channel][BEAT_SEQUENCE_BITS-1]) begin
          write_incomplete[channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (grant && granted_write && winner != 3'(COPY) && granted_channels[channel]) begin
        write_incomplete_port[channel] <= granted_port;
        write_incomplete_end[channel] <= write_end_beat[granted_port];
      end
    end
  end

endmodule
