// Channel controller model with its own DRAM image
module ilc_tb_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic         mclk,
  input  logic         reset_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [33:0]  cmd_addr,
  input  logic [3:0]   cmd_len,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wmask,
  input  logic         wlast,
  output logic         rvalid,
  output logic [127:0] rdata,
  output logic         rerr,
  output logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [29:0] line;
    logic [4:0] beats;
    logic [63:0] seq;
  } write_command_t;

  typedef struct packed {
    logic [29:0] line;
    logic [4:0] beats;
    logic [63:0] ready_cycle;
    logic [63:0] wait_seq;
    logic executed;
    logic [15:0][127:0] data;
    logic [15:0] error;
  } read_command_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] mask;
  } write_beat_t;

  // settings
  int read_latency = 72;
  int extra_latency = 0;
  int queue_limit = 64;
  int command_ready_percent = 100;
  int write_ready_percent = 100;
  int read_gap_percent = 0;
  bit stall = 1'b0;

  // write beats taken since the memory reset, and a count at which wready is held low (0 for none)
  longint unsigned write_beats_taken = 0;
  longint unsigned write_hold_at = 0;

  // DRAM image and error lines
  logic [127:0] memory [longint unsigned];
  int error_lines [longint unsigned];

  read_command_t read_queue [$];
  write_command_t write_queue [$];
  write_beat_t write_beats [$];
  longint unsigned cycle = 0;
  longint unsigned writes_accepted = 0;
  longint unsigned writes_committed = 0;
  int read_beat = 0;
  logic [63:0] random_state = 64'h9E3779B97F4A7C15 + 64'(CHANNEL);

  // counters
  longint unsigned read_commands = 0;
  longint unsigned write_commands = 0;
  longint unsigned lines_written = 0;

  function automatic logic [127:0] initial_word(input longint unsigned line);
    logic [31:0] low;
    low = line[31:0];
    return {32'h5A000000 + 32'(CHANNEL), low ^ 32'hFFFF0000, low * 32'h9E3779B1, low};
  endfunction

  function automatic logic [127:0] peek(input longint unsigned line);
    if (memory.exists(line)) return memory[line];
    return initial_word(line);
  endfunction

  function automatic bit written(input longint unsigned line);
    return memory.exists(line);
  endfunction

  function automatic void poke(input longint unsigned line, input logic [127:0] data);
    memory[line] = data;
  endfunction

  function automatic void clear_memory();
    memory.delete();
    error_lines.delete();
  endfunction

  // count < 0 answers with rerr on every read, count > 0 on that many reads
  function automatic void set_error_line(input longint unsigned line, input int count);
    if (count == 0) error_lines.delete(line);
    else error_lines[line] = count;
  endfunction

  function automatic void seed(input longint unsigned value);
    random_state = value ^ (64'h9E3779B97F4A7C15 * 64'(CHANNEL + 1));
    if (random_state == 64'd0) random_state = 64'd1;
  endfunction

  function automatic int random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % 64'd100);
  endfunction

  function automatic bit overlaps(input logic [29:0] line_a, input logic [4:0] beats_a,
                                  input logic [29:0] line_b, input logic [4:0] beats_b);
    return (line_a < line_b + 30'(beats_b)) && (line_b < line_a + 30'(beats_a));
  endfunction

  // read snapshot, once earlier writes to its lines are in
  function automatic void execute_read(inout read_command_t command);
    for (int beat = 0; beat < 16; beat++) begin
      longint unsigned line;
      line = longint'(command.line) + longint'(beat);
      command.data[beat] = '0;
      command.error[beat] = 1'b0;
      if (beat < int'(command.beats)) begin
        command.data[beat] = peek(line);
        if (error_lines.exists(line)) begin
          command.error[beat] = 1'b1;
          if (error_lines[line] > 0) begin
            error_lines[line] = error_lines[line] - 1;
            if (error_lines[line] == 0) error_lines.delete(line);
          end
        end
      end
    end
    command.executed = 1'b1;
  endfunction

  function automatic void commit_writes();
    while (write_queue.size() != 0 && write_beats.size() >= int'(write_queue[0].beats)) begin
      write_command_t command;
      command = write_queue.pop_front();
      for (int beat = 0; beat < int'(command.beats); beat++) begin
        write_beat_t incoming;
        longint unsigned line;
        logic [127:0] word;
        incoming = write_beats.pop_front();
        line = longint'(command.line) + longint'(beat);
        word = peek(line);
        for (int b = 0; b < 16; b++) begin
          if (incoming.mask[b]) word[8*b +: 8] = incoming.data[8*b +: 8];
        end
        if (incoming.mask != 16'd0) begin
          memory[line] = word;
          lines_written++;
        end
      end
      writes_committed = command.seq;
      for (int i = 0; i < read_queue.size(); i++) begin
        if (!read_queue[i].executed && read_queue[i].wait_seq <= writes_committed) begin
          read_command_t waiting;
          waiting = read_queue[i];
          execute_read(waiting);
          read_queue[i] = waiting;
        end
      end
    end
  endfunction

  initial begin
    cmd_ready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rerr = 1'b0;
    rlast = 1'b0;
  end

  always @(posedge mclk) begin
    cycle <= cycle + 64'd1;
    if (!reset_n) begin
      // the controllers share the memory reset and lose their queues, not their DRAM
      read_queue.delete();
      write_queue.delete();
      write_beats.delete();
      write_beats_taken = 0;
      read_beat = 0;
      cmd_ready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rerr <= 1'b0;
      rlast <= 1'b0;
    end else begin
      // command intake
      if (cmd_valid && cmd_ready) begin
        if (cmd_write) begin
          write_command_t command;
          writes_accepted++;
          command.line = cmd_addr[33:4];
          command.beats = 5'(cmd_len) + 5'd1;
          command.seq = writes_accepted;
          write_queue.push_back(command);
          write_commands++;
        end else begin
          read_command_t command;
          command = '0;
          command.line = cmd_addr[33:4];
          command.beats = 5'(cmd_len) + 5'd1;
          command.ready_cycle = cycle + 64'(read_latency + extra_latency);
          command.wait_seq = 64'd0;
          foreach (write_queue[i]) begin
            if (overlaps(write_queue[i].line, write_queue[i].beats, command.line, command.beats)) begin
              command.wait_seq = write_queue[i].seq;
            end
          end
          if (command.wait_seq == 64'd0) execute_read(command);
          read_queue.push_back(command);
          read_commands++;
        end
      end

      // write data
      if (wvalid && wready) begin
        write_beat_t incoming;
        incoming.data = wdata;
        incoming.mask = wmask;
        write_beats.push_back(incoming);
        write_beats_taken++;
      end
      commit_writes();

      // read data in command order
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rerr <= 1'b0;
      if (read_queue.size() != 0 && read_queue[0].executed && cycle >= read_queue[0].ready_cycle
          && (read_gap_percent == 0 || random_percent() >= read_gap_percent)) begin
        rvalid <= 1'b1;
        rdata <= read_queue[0].data[read_beat];
        rerr <= read_queue[0].error[read_beat];
        rlast <= (read_beat == int'(read_queue[0].beats) - 1);
        if (read_beat == int'(read_queue[0].beats) - 1) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      cmd_ready <= !stall && (read_queue.size() + write_queue.size() + 1 < queue_limit)
                   && (command_ready_percent >= 100 || random_percent() < command_ready_percent);
      wready <= !stall && (write_beats.size() < 32) && (write_hold_at == 0 || write_beats_taken < write_hold_at)
                && (write_ready_percent >= 100 || random_percent() < write_ready_percent);
    end
  end

endmodule
