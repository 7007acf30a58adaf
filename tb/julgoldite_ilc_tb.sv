// Self-checking top-level testbench of julgoldite_ilc
module julgoldite_ilc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] STATION = 6'd1;
  localparam real MCLK_PERIOD = 0.9381;
  localparam real RCLK_PERIOD = 5.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam real RESET_MINIMUM = 40.0;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam int ANSWER_OK = 2;
  localparam int ANSWER_ERROR = 3;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_MIG_REGION = 10'h010;
  localparam logic [9:0] REG_MIG_LAYOUT = 10'h014;
  localparam logic [9:0] REG_MIG_CHANNEL_BASE = 10'h018;
  localparam logic [9:0] REG_MIG_COMMAND = 10'h01C;
  localparam logic [9:0] REG_MIG_STATUS = 10'h020;
  localparam logic [9:0] REG_MIG_POINTER = 10'h024;
  localparam logic [31:0] ID_VALUE = 32'h4A494C01;

  localparam int MIG_IDLE = 0;
  localparam int MIG_DRAIN = 1;
  localparam int MIG_COPY = 2;
  localparam int MIG_DONE = 3;
  localparam int MIG_FAILED = 4;

  localparam int BURST_FIXED = 0;
  localparam int BURST_INCR = 1;
  localparam int BURST_WRAP = 2;

  localparam int PATTERN_SEQUENTIAL = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_IN_STEP = 2;

  // clocks, resets and test pins
  logic fclk = 1'b0;
  logic mclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_memory_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_domain = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // fabric ports
  logic fab0_awvalid, fab0_awready, fab0_awlock, fab0_wvalid, fab0_wready, fab0_wlast, fab0_bvalid, fab0_bready;
  logic fab0_arvalid, fab0_arready, fab0_arlock, fab0_rvalid, fab0_rready, fab0_rlast;
  logic [7:0] fab0_awid, fab0_awlen, fab0_bid, fab0_arid, fab0_arlen, fab0_rid;
  logic [39:0] fab0_awaddr, fab0_araddr;
  logic [2:0] fab0_awsize, fab0_awprot, fab0_arsize, fab0_arprot;
  logic [1:0] fab0_awburst, fab0_bresp, fab0_arburst, fab0_rresp;
  logic [3:0] fab0_awcache, fab0_awqos, fab0_arcache, fab0_arqos;
  logic [255:0] fab0_wdata, fab0_rdata;
  logic [31:0] fab0_wstrb;
  logic fab1_awvalid, fab1_awready, fab1_awlock, fab1_wvalid, fab1_wready, fab1_wlast, fab1_bvalid, fab1_bready;
  logic fab1_arvalid, fab1_arready, fab1_arlock, fab1_rvalid, fab1_rready, fab1_rlast;
  logic [7:0] fab1_awid, fab1_awlen, fab1_bid, fab1_arid, fab1_arlen, fab1_rid;
  logic [39:0] fab1_awaddr, fab1_araddr;
  logic [2:0] fab1_awsize, fab1_awprot, fab1_arsize, fab1_arprot;
  logic [1:0] fab1_awburst, fab1_bresp, fab1_arburst, fab1_rresp;
  logic [3:0] fab1_awcache, fab1_awqos, fab1_arcache, fab1_arqos;
  logic [255:0] fab1_wdata, fab1_rdata;
  logic [31:0] fab1_wstrb;

  // channel ports
  logic ch0_cmd_valid, ch0_cmd_ready, ch0_cmd_write, ch0_wvalid, ch0_wready, ch0_wlast, ch0_rvalid, ch0_rerr, ch0_rlast;
  logic ch1_cmd_valid, ch1_cmd_ready, ch1_cmd_write, ch1_wvalid, ch1_wready, ch1_wlast, ch1_rvalid, ch1_rerr, ch1_rlast;
  logic ch2_cmd_valid, ch2_cmd_ready, ch2_cmd_write, ch2_wvalid, ch2_wready, ch2_wlast, ch2_rvalid, ch2_rerr, ch2_rlast;
  logic ch3_cmd_valid, ch3_cmd_ready, ch3_cmd_write, ch3_wvalid, ch3_wready, ch3_wlast, ch3_rvalid, ch3_rerr, ch3_rlast;
  logic [33:0] ch0_cmd_addr, ch1_cmd_addr, ch2_cmd_addr, ch3_cmd_addr;
  logic [3:0] ch0_cmd_len, ch1_cmd_len, ch2_cmd_len, ch3_cmd_len;
  logic [127:0] ch0_wdata, ch1_wdata, ch2_wdata, ch3_wdata, ch0_rdata, ch1_rdata, ch2_rdata, ch3_rdata;
  logic [15:0] ch0_wmask, ch1_wmask, ch2_wmask, ch3_wmask;

  // configuration ring
  logic ring_in_valid, ring_out_valid;
  logic [1:0] ring_in_kind, ring_out_kind;
  logic [5:0] ring_in_station, ring_out_station;
  logic [9:0] ring_in_addr, ring_out_addr;
  logic [31:0] ring_in_data, ring_out_data;

  julgoldite_ilc dut (.*);

  // The capture run drives port 0's write address, write data and B ready and channel 0's write ready itself,
  // while the models stand idle and the scoreboard is off.
  logic direct_drive = 1'b0;
  logic direct_awvalid = 1'b0;
  logic [7:0] direct_awid = '0;
  logic [39:0] direct_awaddr = '0;
  logic [7:0] direct_awlen = '0;
  logic direct_wvalid = 1'b0;
  logic [255:0] direct_wdata = '0;
  logic direct_wlast = 1'b0;
  logic direct_bready = 1'b0;
  logic direct_channel_wready = 1'b0;

  logic master0_awvalid, master0_wvalid, master0_wlast, master0_bready, model0_wready;
  logic [7:0] master0_awid, master0_awlen;
  logic [39:0] master0_awaddr;
  logic [2:0] master0_awsize;
  logic [1:0] master0_awburst;
  logic [255:0] master0_wdata;
  logic [31:0] master0_wstrb;

  assign fab0_awvalid = direct_drive ? direct_awvalid : master0_awvalid;
  assign fab0_awid = direct_drive ? direct_awid : master0_awid;
  assign fab0_awaddr = direct_drive ? direct_awaddr : master0_awaddr;
  assign fab0_awlen = direct_drive ? direct_awlen : master0_awlen;
  assign fab0_awsize = direct_drive ? 3'd5 : master0_awsize;
  assign fab0_awburst = direct_drive ? 2'b01 : master0_awburst;
  assign fab0_wvalid = direct_drive ? direct_wvalid : master0_wvalid;
  assign fab0_wdata = direct_drive ? direct_wdata : master0_wdata;
  assign fab0_wstrb = direct_drive ? '1 : master0_wstrb;
  assign fab0_wlast = direct_drive ? direct_wlast : master0_wlast;
  assign fab0_bready = direct_drive ? direct_bready : master0_bready;
  assign ch0_wready = direct_drive ? direct_channel_wready : model0_wready;

  ilc_tb_fabric_master #(.PORT(0)) u_port0 (
    .clk(fclk), .reset_n(rst_fabric_n),
    .awvalid(master0_awvalid), .awready(fab0_awready), .awid(master0_awid), .awaddr(master0_awaddr),
    .awlen(master0_awlen), .awsize(master0_awsize), .awburst(master0_awburst), .awlock(fab0_awlock),
    .awcache(fab0_awcache), .awprot(fab0_awprot), .awqos(fab0_awqos), .wvalid(master0_wvalid), .wready(fab0_wready),
    .wdata(master0_wdata), .wstrb(master0_wstrb), .wlast(master0_wlast), .bvalid(fab0_bvalid), .bready(master0_bready),
    .bid(fab0_bid), .bresp(fab0_bresp),
    .arvalid(fab0_arvalid), .arready(fab0_arready), .arid(fab0_arid), .araddr(fab0_araddr), .arlen(fab0_arlen),
    .arsize(fab0_arsize), .arburst(fab0_arburst), .arlock(fab0_arlock), .arcache(fab0_arcache), .arprot(fab0_arprot),
    .arqos(fab0_arqos), .rvalid(fab0_rvalid), .rready(fab0_rready), .rid(fab0_rid), .rdata(fab0_rdata),
    .rresp(fab0_rresp), .rlast(fab0_rlast));

  ilc_tb_fabric_master #(.PORT(1)) u_port1 (
    .clk(fclk), .reset_n(rst_fabric_n),
    .awvalid(fab1_awvalid), .awready(fab1_awready), .awid(fab1_awid), .awaddr(fab1_awaddr), .awlen(fab1_awlen),
    .awsize(fab1_awsize), .awburst(fab1_awburst), .awlock(fab1_awlock), .awcache(fab1_awcache), .awprot(fab1_awprot),
    .awqos(fab1_awqos), .wvalid(fab1_wvalid), .wready(fab1_wready), .wdata(fab1_wdata), .wstrb(fab1_wstrb),
    .wlast(fab1_wlast), .bvalid(fab1_bvalid), .bready(fab1_bready), .bid(fab1_bid), .bresp(fab1_bresp),
    .arvalid(fab1_arvalid), .arready(fab1_arready), .arid(fab1_arid), .araddr(fab1_araddr), .arlen(fab1_arlen),
    .arsize(fab1_arsize), .arburst(fab1_arburst), .arlock(fab1_arlock), .arcache(fab1_arcache), .arprot(fab1_arprot),
    .arqos(fab1_arqos), .rvalid(fab1_rvalid), .rready(fab1_rready), .rid(fab1_rid), .rdata(fab1_rdata),
    .rresp(fab1_rresp), .rlast(fab1_rlast));

  ilc_tb_channel_model #(.CHANNEL(0)) u_channel0 (
    .mclk(mclk), .reset_n(rst_memory_n), .cmd_valid(ch0_cmd_valid), .cmd_ready(ch0_cmd_ready),
    .cmd_write(ch0_cmd_write), .cmd_addr(ch0_cmd_addr), .cmd_len(ch0_cmd_len), .wvalid(ch0_wvalid),
    .wready(model0_wready), .wdata(ch0_wdata), .wmask(ch0_wmask), .wlast(ch0_wlast), .rvalid(ch0_rvalid),
    .rdata(ch0_rdata), .rerr(ch0_rerr), .rlast(ch0_rlast));

  ilc_tb_channel_model #(.CHANNEL(1)) u_channel1 (
    .mclk(mclk), .reset_n(rst_memory_n), .cmd_valid(ch1_cmd_valid), .cmd_ready(ch1_cmd_ready),
    .cmd_write(ch1_cmd_write), .cmd_addr(ch1_cmd_addr), .cmd_len(ch1_cmd_len), .wvalid(ch1_wvalid),
    .wready(ch1_wready), .wdata(ch1_wdata), .wmask(ch1_wmask), .wlast(ch1_wlast), .rvalid(ch1_rvalid),
    .rdata(ch1_rdata), .rerr(ch1_rerr), .rlast(ch1_rlast));

  ilc_tb_channel_model #(.CHANNEL(2)) u_channel2 (
    .mclk(mclk), .reset_n(rst_memory_n), .cmd_valid(ch2_cmd_valid), .cmd_ready(ch2_cmd_ready),
    .cmd_write(ch2_cmd_write), .cmd_addr(ch2_cmd_addr), .cmd_len(ch2_cmd_len), .wvalid(ch2_wvalid),
    .wready(ch2_wready), .wdata(ch2_wdata), .wmask(ch2_wmask), .wlast(ch2_wlast), .rvalid(ch2_rvalid),
    .rdata(ch2_rdata), .rerr(ch2_rerr), .rlast(ch2_rlast));

  ilc_tb_channel_model #(.CHANNEL(3)) u_channel3 (
    .mclk(mclk), .reset_n(rst_memory_n), .cmd_valid(ch3_cmd_valid), .cmd_ready(ch3_cmd_ready),
    .cmd_write(ch3_cmd_write), .cmd_addr(ch3_cmd_addr), .cmd_len(ch3_cmd_len), .wvalid(ch3_wvalid),
    .wready(ch3_wready), .wdata(ch3_wdata), .wmask(ch3_wmask), .wlast(ch3_wlast), .rvalid(ch3_rvalid),
    .rdata(ch3_rdata), .rerr(ch3_rerr), .rlast(ch3_rlast));

  ilc_tb_ring_master #(.STATION(STATION)) u_ring (
    .rclk(rclk), .reset_n(rst_ring_n),
    .ring_in_valid(ring_in_valid), .ring_in_kind(ring_in_kind), .ring_in_station(ring_in_station),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_kind(ring_out_kind), .ring_out_station(ring_out_station),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data));

  ilc_tb_scoreboard u_scoreboard (.*);

  // run control
  string test_name = "random";
  longint unsigned seed = 1;
  real fclk_period = 0.8889;
  real run_limit = 200000.0;
  int errors = 0;
  int error_limit = 40;
  bit finishing = 1'b0;

  initial begin
    #0.1;
    forever begin
      #($floor(fclk_period * 500.0) / 1000.0);
      fclk = 1'b1;
      #(fclk_period - $floor(fclk_period * 500.0) / 1000.0);
      fclk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #($floor(MCLK_PERIOD * 500.0) / 1000.0);
      mclk = 1'b1;
      #(MCLK_PERIOD - $floor(MCLK_PERIOD * 500.0) / 1000.0);
      mclk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #($floor(RCLK_PERIOD * 500.0) / 1000.0);
      rclk = 1'b1;
      #(RCLK_PERIOD - $floor(RCLK_PERIOD * 500.0) / 1000.0);
      rclk = 1'b0;
    end
  end

  // The capture run holds tclk low, as a tester does outside shift, and steps on the low edges it would have.
  logic tclk_held = 1'b0;
  event tclk_low;

  initial begin
    #2.1;
    forever begin
      #($floor(TCLK_PERIOD * 500.0) / 1000.0);
      tclk = !tclk_held;
      #(TCLK_PERIOD - $floor(TCLK_PERIOD * 500.0) / 1000.0);
      tclk = 1'b0;
      -> tclk_low;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %t", text, $realtime);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors + int'(u_ring.errors);
  endfunction

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("summary: %0d reads and %0d writes completed, %0d channel commands (%0d copy reads, %0d copy writes), %0d ring packets checked",
             u_scoreboard.reads_completed, u_scoreboard.writes_completed, u_scoreboard.channel_commands,
             u_scoreboard.copy_reads, u_scoreboard.copy_writes, u_ring.packets_checked);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  // watchdog and error limit
  initial begin
    forever begin
      #500;
      if ($realtime > run_limit) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns", run_limit));
        finish_run();
      end
      if (total_errors() > error_limit) begin
        $display("stopping after %0d errors", total_errors());
        finish_run();
      end
    end
  end


  // Bench routines and runs sit in a class so that the simulator compiles each one as a routine of its own.
  // As module tasks they were all inlined into one initial block of tens of megabytes.
  class bench_sequencer;

  // fragment as the scoreboard splits it
  typedef struct packed {
    logic [1:0] channel;
    logic [29:0] line;
    logic [4:0] beats;
  } piece_t;

    logic [63:0] random_state = 64'h2545F4914F6CDD1D;

    // random numbers, equal in every simulator
    function longint unsigned random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(input int limit);
      if (limit <= 1) return 0;
      return int'(random_next() % longint'(limit));
    endfunction

    function logic [255:0] random_beat();
      logic [255:0] value;
      for (int word = 0; word < 4; word++) value[64*word +: 64] = random_next();
      return value;
    endfunction

    function void reseed(input longint unsigned value);
      random_state = value * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (random_state == 64'd0) random_state = 64'd1;
      u_port0.seed(value);
      u_port1.seed(value);
      u_channel0.seed(value);
      u_channel1.seed(value);
      u_channel2.seed(value);
      u_channel3.seed(value);
    endfunction

    task wait_fclk(input int cycles);
      repeat (cycles) @(posedge fclk);
    endtask

    // channel models by number
    function logic [127:0] channel_peek(input int channel, input longint unsigned line);
      case (channel)
        0: return u_channel0.peek(line);
        1: return u_channel1.peek(line);
        2: return u_channel2.peek(line);
        default: return u_channel3.peek(line);
      endcase
    endfunction

    function bit channel_written(input int channel, input longint unsigned line);
      case (channel)
        0: return u_channel0.written(line);
        1: return u_channel1.written(line);
        2: return u_channel2.written(line);
        default: return u_channel3.written(line);
      endcase
    endfunction

    function void set_error_line(input int channel, input longint unsigned line, input int count);
      case (channel)
        0: u_channel0.set_error_line(line, count);
        1: u_channel1.set_error_line(line, count);
        2: u_channel2.set_error_line(line, count);
        default: u_channel3.set_error_line(line, count);
      endcase
      u_scoreboard.set_error_line(channel, line, count);
    endfunction

    function void channels_clear();
      u_channel0.clear_memory();
      u_channel1.clear_memory();
      u_channel2.clear_memory();
      u_channel3.clear_memory();
      for (int c = 0; c < 4; c++) u_scoreboard.error_lines[c].delete();
    endfunction

    // channel settings
    function void channels_pressure(input int command_percent, input int write_percent, input int gap_percent,
                                              input int queue_limit);
      u_channel0.command_ready_percent = command_percent;
      u_channel1.command_ready_percent = command_percent;
      u_channel2.command_ready_percent = command_percent;
      u_channel3.command_ready_percent = command_percent;
      u_channel0.write_ready_percent = write_percent;
      u_channel1.write_ready_percent = write_percent;
      u_channel2.write_ready_percent = write_percent;
      u_channel3.write_ready_percent = write_percent;
      u_channel0.read_gap_percent = gap_percent;
      u_channel1.read_gap_percent = gap_percent;
      u_channel2.read_gap_percent = gap_percent;
      u_channel3.read_gap_percent = gap_percent;
      u_channel0.queue_limit = queue_limit;
      u_channel1.queue_limit = queue_limit;
      u_channel2.queue_limit = queue_limit;
      u_channel3.queue_limit = queue_limit;
    endfunction

    function void channel_stall(input int channel, input bit stall);
      case (channel)
        0: u_channel0.stall = stall;
        1: u_channel1.stall = stall;
        2: u_channel2.stall = stall;
        default: u_channel3.stall = stall;
      endcase
    endfunction

    function void channel_extra_latency(input int channel, input int cycles);
      case (channel)
        0: u_channel0.extra_latency = cycles;
        1: u_channel1.extra_latency = cycles;
        2: u_channel2.extra_latency = cycles;
        default: u_channel3.extra_latency = cycles;
      endcase
    endfunction

    // master settings
    function void masters_pressure(input int address_percent, input int write_percent, input int ready_percent);
      u_port0.address_percent = address_percent;
      u_port1.address_percent = address_percent;
      u_port0.write_percent = write_percent;
      u_port1.write_percent = write_percent;
      u_port0.rready_percent = ready_percent;
      u_port1.rready_percent = ready_percent;
      u_port0.bready_percent = ready_percent;
      u_port1.bready_percent = ready_percent;
    endfunction

    function void hold_rready(input int port, input bit hold);
      if (port == 0) u_port0.hold_rready = hold;
      else u_port1.hold_rready = hold;
    endfunction

    function void hold_bready(input int port, input bit hold);
      if (port == 0) u_port0.hold_bready = hold;
      else u_port1.hold_bready = hold;
    endfunction

    function bit master_idle(input int port);
      return port == 0 ? u_port0.idle() : u_port1.idle();
    endfunction

    // ring registers and their shadow
    logic [31:0] shadow [0:255];

    function logic [9:0] region_register(input int r, input int index);
      return 10'h100 + 10'(16 * r) + 10'(4 * index);
    endfunction

    task ring_write(input logic [9:0] addr, input logic [31:0] data, output int kind);
      logic [31:0] echo;
      u_ring.access(KIND_WRITE, addr, data, kind, echo);
    endtask

    task ring_read(input logic [9:0] addr, output int kind, output logic [31:0] data);
      u_ring.access(KIND_READ, addr, 32'd0, kind, data);
    endtask

    task ring_write_expect(input logic [9:0] addr, input logic [31:0] data, input int expected_kind,
                                     input string what);
      int kind;
      ring_write(addr, data, kind);
      if (kind != expected_kind) fail($sformatf("ring: %s (write %h to %h) answered kind %0d, expected %0d", what, data, addr,
                                                kind, expected_kind));
    endtask

    task ring_read_expect(input logic [9:0] addr, input logic [31:0] expected, input string what);
      int kind;
      logic [31:0] data;
      ring_read(addr, kind, data);
      if (kind != ANSWER_OK || data != expected) begin
        fail($sformatf("ring: %s reads kind %0d data %h, expected %h", what, kind, data, expected));
      end
    endtask

    task ring_read_value(input logic [9:0] addr, output logic [31:0] data);
      int kind;
      ring_read(addr, kind, data);
      if (kind != ANSWER_OK) fail($sformatf("ring: read of %h answered kind %0d", addr, kind));
    endtask

    // STATUS clear
    task wait_status_clear(input real limit_ns, input string what);
      real start;
      logic [31:0] status;
      int kind;
      start = $realtime;
      status = 32'hFFFFFFFF;
      while ($realtime - start < limit_ns) begin
        ring_read(REG_STATUS, kind, status);
        if (kind == ANSWER_OK && status[1:0] == 2'b00) return;
      end
      fail($sformatf("%s: STATUS still %h (kind %0d) after %0.0f ns", what, status, kind, limit_ns));
    endtask

    // layout word
    function logic [28:0] layout_word(input int granule, input logic [3:0] mask, input logic [21:0] channel_base);
      return {3'(granule), mask, channel_base};
    endfunction

    logic [21:0] next_channel_page = 22'h000400;
    logic [27:0] region_base [0:7];
    int region_pages [0:7];
    int region_granule [0:7];
    logic [3:0] region_mask [0:7];
    logic [21:0] region_channel_base [0:7];

    function int mask_count(input logic [3:0] mask);
      return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
    endfunction

    // fresh channel pages for a layout, never reused, so no two layouts share a line
    function logic [21:0] allocate_channel_pages(input int pages, input logic [3:0] mask);
      logic [21:0] base;
      base = next_channel_page;
      next_channel_page = next_channel_page + 22'((pages + mask_count(mask) - 1) / mask_count(mask)) + 22'd1;
      return base;
    endfunction

    task configure_region(input int r, input logic [27:0] base_page, input int pages, input int granule,
                                    input logic [3:0] mask, input logic [21:0] channel_base);
      logic [31:0] layout;
      layout = 32'h1 | (32'(granule) << 4) | (32'(mask) << 8);
      ring_write_expect(region_register(r, 2), 32'h0, ANSWER_OK, "region disable");
      ring_write_expect(region_register(r, 0), 32'(base_page), ANSWER_OK, "region base");
      ring_write_expect(region_register(r, 1), 32'(base_page + 28'(pages - 1)), ANSWER_OK, "region limit");
      ring_write_expect(region_register(r, 3), 32'(channel_base), ANSWER_OK, "region channel base");
      ring_write_expect(region_register(r, 2), layout, ANSWER_OK, "region layout");
      shadow[region_register(r, 0) >> 2] = 32'(base_page);
      shadow[region_register(r, 1) >> 2] = 32'(base_page + 28'(pages - 1));
      shadow[region_register(r, 3) >> 2] = 32'(channel_base);
      shadow[region_register(r, 2) >> 2] = layout;
      wait_status_clear(1000.0, "region change");
      region_base[r] = base_page;
      region_pages[r] = pages;
      region_granule[r] = granule;
      region_mask[r] = mask;
      region_channel_base[r] = channel_base;
      u_scoreboard.set_region(r, 1'b1, base_page, base_page + 28'(pages - 1), layout_word(granule, mask, channel_base));
    endtask

    task add_region(input int r, input logic [27:0] base_page, input int pages, input int granule,
                              input logic [3:0] mask);
      configure_region(r, base_page, pages, granule, mask, allocate_channel_pages(pages, mask));
    endtask

    task disable_region(input int r);
      ring_write_expect(region_register(r, 2), 32'h0, ANSWER_OK, "region disable");
      shadow[region_register(r, 2) >> 2] = 32'h0;
      wait_status_clear(1000.0, "region disable");
      u_scoreboard.set_region(r, 1'b0, region_base[r], region_base[r] + 28'(region_pages[r] - 1),
                              layout_word(region_granule[r], region_mask[r], region_channel_base[r]));
    endtask

    // registers after a station and unit reset
    function void forget_registers();
      for (int i = 0; i < 256; i++) shadow[i] = 32'h0;
      u_scoreboard.disable_all_regions();
    endfunction

    // transfers
    function int issue_read(input int port, input int id, input longint unsigned addr, input int len,
                                      input int size = 5, input int burst = BURST_INCR, input bit lock = 1'b0);
      int tag;
      tag = u_scoreboard.expect_read(port, id, addr, len, size, burst);
      if (port == 0) u_port0.push_read(8'(id), 40'(addr), 8'(len), 3'(size), 2'(burst), lock);
      else u_port1.push_read(8'(id), 40'(addr), 8'(len), 3'(size), 2'(burst), lock);
      return tag;
    endfunction

    function int expect_write_only(input int port, input int id, input longint unsigned addr, input int len,
                                             input int size, input int burst, input logic [7:0][255:0] data,
                                             input logic [7:0][31:0] strobes);
      return u_scoreboard.expect_write(port, id, addr, len, size, burst, data, strobes);
    endfunction

    function void push_write_address(input int port, input int id, input longint unsigned addr, input int len,
                                               input int size, input int burst, input bit lock);
      if (port == 0) u_port0.push_write_address(8'(id), 40'(addr), 8'(len), 3'(size), 2'(burst), lock);
      else u_port1.push_write_address(8'(id), 40'(addr), 8'(len), 3'(size), 2'(burst), lock);
    endfunction

    function void push_write_data(input int port, input int len, input logic [7:0][255:0] data,
                                            input logic [7:0][31:0] strobes);
      if (port == 0) u_port0.push_write_data(8'(len), data, strobes);
      else u_port1.push_write_data(8'(len), data, strobes);
    endfunction

    function int issue_write(input int port, input int id, input longint unsigned addr, input int len,
                                       input logic [7:0][255:0] data, input logic [7:0][31:0] strobes,
                                       input int size = 5, input int burst = BURST_INCR, input bit lock = 1'b0);
      int tag;
      tag = u_scoreboard.expect_write(port, id, addr, len, size, burst, data, strobes);
      push_write_address(port, id, addr, len, size, burst, lock);
      push_write_data(port, len, data, strobes);
      return tag;
    endfunction

    function void random_payload(input int len, output logic [7:0][255:0] data,
                                           output logic [7:0][31:0] strobes);
      for (int b = 0; b < 8; b++) begin
        data[b] = random_beat();
        strobes[b] = (b <= len) ? 32'hFFFFFFFF : 32'h0;
      end
    endfunction

    function int write_random(input int port, input int id, input longint unsigned addr, input int len);
      logic [7:0][255:0] data;
      logic [7:0][31:0] strobes;
      random_payload(len, data, strobes);
      return issue_write(port, id, addr, len, data, strobes);
    endfunction

    // reference data of a burst
    function logic [7:0][255:0] reference_burst(input longint unsigned addr, input int len);
      logic [7:0][255:0] data;
      data = '0;
      for (int b = 0; b <= len; b++) data[b] = u_scoreboard.reference_beat((addr & ~64'd31) + 64'(32 * b));
      return data;
    endfunction

    task wait_read(input int tag, input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (!u_scoreboard.read_done(tag) && waited < limit_cycles) begin
        @(posedge fclk);
        waited++;
      end
      if (!u_scoreboard.read_done(tag)) fail($sformatf("%s: read not answered within %0d cycles", what, limit_cycles));
    endtask

    task wait_write(input int tag, input int limit_cycles, input string what);
      int waited;
      waited = 0;
      while (!u_scoreboard.write_done(tag) && waited < limit_cycles) begin
        @(posedge fclk);
        waited++;
      end
      if (!u_scoreboard.write_done(tag)) fail($sformatf("%s: write not answered within %0d cycles", what, limit_cycles));
    endtask

    // quiet block
    function bit quiet();
      return u_scoreboard.outstanding() == 0 && master_idle(0) && master_idle(1) && u_scoreboard.pending_fragments() == 0
             && u_scoreboard.channel_work() == 0;
    endfunction

    task wait_quiet(input int limit_cycles, input string phase);
      int waited;
      waited = 0;
      while (!quiet() && waited < limit_cycles) begin
        @(posedge fclk);
        waited++;
      end
      if (!quiet()) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d transfers open, %0d commands not taken, %0d channel commands open)",
                       phase, limit_cycles, u_scoreboard.outstanding(), u_scoreboard.pending_fragments(),
                       u_scoreboard.channel_work()));
        u_scoreboard.describe_open();
      end
      u_scoreboard.check_quiet(phase);
    endtask

    // channel memory image
    function void check_channel_image(input string phase);
      longint unsigned beat;
      int checked;
      int wrong;
      checked = 0;
      wrong = 0;
      if (u_scoreboard.reference_first(beat)) begin
        do begin
          int channel;
          longint unsigned line;
          if (u_scoreboard.beat_location(beat, channel, line)) begin
            logic [255:0] stored;
            logic [255:0] want;
            logic [31:0] known;
            stored = {channel_peek(channel, line + 1), channel_peek(channel, line)};
            want = u_scoreboard.reference_data[beat];
            known = u_scoreboard.reference_known[beat];
            for (int b = 0; b < 32; b++) begin
              if (known[b] && stored[8*b +: 8] != want[8*b +: 8]) begin
                if (wrong < 5) fail($sformatf("%s: channel %0d line %h holds %h for fabric beat %h, expected %h", phase,
                                              channel, line, stored, beat << 5, want));
                wrong++;
                break;
              end
            end
            checked++;
          end
        end while (u_scoreboard.reference_next(beat));
      end
      if (wrong > 5) fail($sformatf("%s: %0d beats wrong in the channel memories", phase, wrong));
      $display("%s: %0d beats checked in the channel memories", phase, checked);
    endfunction

    // whole-region image
    function void check_region_image(input int r, input string phase);
      for (int page = 0; page < region_pages[r]; page++) begin
        for (int beat = 0; beat < 128; beat++) begin
          void'(u_scoreboard.reference_beat((longint'(region_base[r] + 28'(page)) << 12) + 64'(32 * beat)));
        end
      end
      check_channel_image(phase);
    endfunction

    // traffic shape
    int traffic_regions [$];
    int narrow_percent = 15;
    int straddle_percent = 30;
    int read_percent = 50;
    int port_limit = 12;
    int id_count = 8;
    int traffic_gap = 0;
    bit traffic_stop = 1'b0;
    bit traffic_pause [0:1];
    int issued [0:1];
    int issued_narrow = 0;
    int issued_crossing = 0;
    int issued_single_other_bursts = 0;
    int issued_unaligned = 0;
    int issued_partial_strobes = 0;

    function bit pick_transfer(input int port, output bit write, output longint unsigned addr, output int len,
                                         output int size, output int burst, output bit lock);
      int r;
      logic [27:0] page;
      r = traffic_regions[random_below(traffic_regions.size())];
      page = region_base[r] + 28'(random_below(region_pages[r]));
      write = random_below(100) >= read_percent;
      lock = random_below(16) == 0;
      if (random_below(100) < narrow_percent) begin
        len = 0;
        size = random_below(5);
        burst = random_below(3);
        addr = (longint'(page) << 12) + (64'(random_below(4096)) & ~((64'd1 << size) - 1));
      end else begin
        int offset;
        int granule_bytes;
        size = 5;
        len = random_below(8);
        burst = (len == 0) ? random_below(3) : BURST_INCR;
        granule_bytes = 256 << region_granule[r];
        if (len > 0 && granule_bytes < 4096 && random_below(100) < straddle_percent) begin
          int boundary;
          boundary = granule_bytes * (1 + random_below(4096 / granule_bytes - 1));
          offset = boundary - 32 * (1 + random_below(len));
        end else begin
          offset = 32 * random_below(128 - len);
        end
        if (random_below(10) == 0) offset = offset + random_below(32);
        addr = (longint'(page) << 12) + 64'(offset);
        // a whole aligned chunk looks exactly like a copy command on the channel port
        if (len == 7 && offset % 256 == 0 && u_scoreboard.migration_running()) len = 6;
      end
      if (write) return u_scoreboard.write_allowed(port, addr, len + 1);
      return u_scoreboard.read_allowed(addr, len + 1);
    endfunction

    function void narrow_strobes(input longint unsigned addr, input int size, output logic [31:0] strobes);
      strobes = 32'((64'd1 << (64'd1 << size)) - 1) << (addr[4:0] & ~5'((1 << size) - 1));
    endfunction

    task random_transfer(input int port);
      bit write;
      longint unsigned addr;
      int len;
      int size;
      int burst;
      bit lock;
      int id;
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 20 && !found; attempt++) begin
        found = pick_transfer(port, write, addr, len, size, burst, lock);
      end
      if (!found) begin
        @(posedge fclk);
        return;
      end
      id = random_below(id_count);
      if (size < 5) issued_narrow++;
      if (len > 0 && u_scoreboard.region_of(addr) >= 0
          && (((addr & ~64'd31) >> 8) != (((addr & ~64'd31) + 64'(32 * len)) >> 8))) issued_crossing++;
      if (len == 0 && burst != BURST_INCR) issued_single_other_bursts++;
      if (addr[4:0] != 5'd0) issued_unaligned++;
      if (write) begin
        logic [7:0][255:0] data;
        logic [7:0][31:0] strobes;
        random_payload(len, data, strobes);
        if (size < 5) begin
          narrow_strobes(addr, size, strobes[0]);
        end else begin
          if (random_below(5) == 0) begin
            for (int b = 0; b <= len; b++) strobes[b] = 32'(random_next());
            issued_partial_strobes++;
          end
          strobes[0] = strobes[0] & (32'hFFFFFFFF << addr[4:0]);
        end
        void'(issue_write(port, id, addr, len, data, strobes, size, burst, lock));
      end else begin
        void'(issue_read(port, id, addr, len, size, burst, lock));
      end
      issued[port]++;
    endtask

    task traffic(input int port, input int count);
      int done;
      done = 0;
      while (done < count && !traffic_stop) begin
        if (traffic_pause[port] || u_scoreboard.open_count(port) >= port_limit || !rst_fabric_n) begin
          @(posedge fclk);
        end else begin
          random_transfer(port);
          done++;
          if (random_below(4) == 0) @(posedge fclk);
          repeat (random_below(traffic_gap + 1)) @(posedge fclk);
        end
      end
    endtask

    task traffic_both(input int count);
      fork
        traffic(0, count);
        traffic(1, count);
      join
    endtask

    // background traffic
    task traffic_background();
      traffic_stop = 1'b0;
      fork
        traffic(0, 1000000);
        traffic(1, 1000000);
      join_none
    endtask

    task traffic_halt();
      traffic_stop = 1'b1;
      wait_fclk(2);
    endtask

    // power-on
    task wait_ports_ready(input real limit_ns, input string what);
      real start;
      start = $realtime;
      while (!(fab0_arready && fab0_awready && fab1_arready && fab1_awready) && $realtime - start < limit_ns) begin
        @(posedge fclk);
      end
      if (!(fab0_arready && fab0_awready && fab1_arready && fab1_awready)) begin
        fail($sformatf("%s: fabric ports not ready %0.0f ns after the reset", what, limit_ns));
      end
    endtask

    task power_on();
      for (int i = 0; i < 256; i++) shadow[i] = 32'h0;
      traffic_pause[0] = 1'b0;
      traffic_pause[1] = 1'b0;
      issued[0] = 0;
      issued[1] = 0;
      #45;
      u_scoreboard.monitoring = 1'b1;
      #60;
      rst_fabric_n = 1'b1;
      rst_memory_n = 1'b1;
      rst_ring_n = 1'b1;
      repeat (4) @(posedge rclk);
      u_ring.checking = 1'b1;
      wait_ports_ready(3000.0, "power-on");
      wait_status_clear(2000.0, "power-on restore");
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
    endtask

    // mapping vectors of the reference model
    logic [255:0] map_vectors [0:8191];

    function logic [28:0] vector_layout(input logic [255:0] vector);
      return layout_word(int'(vector[255:253]), vector[252:249], vector[248:227]);
    endfunction

    function int vector_count();
      int count;
      count = 0;
      while (count < 8192 && map_vectors[count][252:249] != 4'd0) count++;
      return count;
    endfunction

    task check_map_vectors(input int through_design);
      int count;
      int wrong;
      int batch_start;
      for (int i = 0; i < 8192; i++) map_vectors[i] = '0;
      $readmemh("tests/cases/map_vectors.hex", map_vectors);
      count = vector_count();
      if (count == 0) begin
        fail("mapping: no vectors in tests/cases/map_vectors.hex");
        return;
      end

      // vectors against the bench's mapping
      wrong = 0;
      for (int i = 0; i < count; i++) begin
        logic [255:0] vector;
        piece_t pieces [0:1];
        int fragments;
        bit good;
        vector = map_vectors[i];
        fragments = u_scoreboard.split_transfer(vector_layout(vector), vector[226:199], longint'(vector[198:159]),
                                                int'(vector[158:151]) + 1, pieces);
        good = fragments == int'(vector[150:149]);
        if (good) good = int'(pieces[0].channel) == int'(vector[148:147]) && {pieces[0].line, 4'd0} == vector[146:113]
                         && int'(pieces[0].beats) == int'(vector[112:108]);
        if (good && fragments == 2) good = int'(pieces[1].channel) == int'(vector[107:106])
                                           && {pieces[1].line, 4'd0} == vector[105:72] && int'(pieces[1].beats) == int'(vector[71:67]);
        if (!good) begin
          if (wrong < 5) fail($sformatf("mapping: vector %0d (%h) disagrees with the bench's mapping", i, vector));
          wrong++;
        end
      end
      $display("mapping: %0d vectors checked against the bench's mapping, %0d differ", count, wrong);

      // vector batches through the design
      batch_start = 0;
      while (batch_start < through_design && batch_start < count) begin
        int members [$];
        int tags [$];
        int next;
        next = batch_start;
        while (members.size() < 8 && next < through_design && next < count) begin
          bit clash;
          logic [255:0] vector;
          vector = map_vectors[next];
          clash = 1'b0;
          foreach (members[m]) begin
            logic [255:0] other;
            other = map_vectors[members[m]];
            if (!(vector[198:171] < other[226:199] || vector[226:199] > other[198:171])) clash = 1'b1;
            for (int f = 0; f < 2; f++) begin
              for (int g = 0; g < 2; g++) begin
                logic [33:0] addr_a;
                logic [33:0] addr_b;
                int beats_a;
                int beats_b;
                addr_a = f == 0 ? vector[146:113] : vector[105:72];
                beats_a = f == 0 ? int'(vector[112:108]) : (vector[150:149] == 2'd2 ? int'(vector[71:67]) : 0);
                addr_b = g == 0 ? other[146:113] : other[105:72];
                beats_b = g == 0 ? int'(other[112:108]) : (other[150:149] == 2'd2 ? int'(other[71:67]) : 0);
                if (beats_a > 0 && beats_b > 0 && (f == 0 ? vector[148:147] : vector[107:106]) == (g == 0 ? other[148:147] : other[107:106])
                    && addr_a < addr_b + 34'(16 * beats_b) && addr_b < addr_a + 34'(16 * beats_a)) clash = 1'b1;
              end
            end
          end
          if (!clash) members.push_back(next);
          else break;
          next++;
        end
        for (int r = 0; r < 8; r++) begin
          if (r < members.size()) begin
            logic [255:0] vector;
            vector = map_vectors[members[r]];
            configure_region(r, vector[226:199], int'(vector[198:171] - vector[226:199]) + 1, int'(vector[255:253]),
                             vector[252:249], vector[248:227]);
          end else begin
            disable_region(r);
          end
        end
        foreach (members[m]) begin
          logic [255:0] vector;
          vector = map_vectors[members[m]];
          tags.push_back(write_random(m % 2, m, longint'(vector[198:159]), int'(vector[158:151])));
        end
        wait_quiet(5000, "mapping vectors, writes");
        foreach (members[m]) begin
          logic [255:0] vector;
          vector = map_vectors[members[m]];
          void'(issue_read(1 - m % 2, m, longint'(vector[198:159]), int'(vector[158:151])));
        end
        wait_quiet(5000, "mapping vectors, reads");
        batch_start = next;
      end
      for (int r = 0; r < 8; r++) disable_region(r);
      u_scoreboard.forget_everything();
      channels_clear();
      $display("mapping: %0d vectors run through the design", batch_start);
    endtask

    // random run
    task test_random();
      logic [3:0] masks [0:10];
      masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100, 4'b1111};
      run_limit = 150000.0;
      check_map_vectors(40);
      for (int phase = 0; phase < 4; phase++) begin
        traffic_regions.delete();
        for (int r = 0; r < 8; r++) begin
          int slot;
          logic [27:0] base;
          int pages;
          slot = 8 * phase + r;
          pages = 2 + random_below(3);
          base = 28'h0100000 + 28'(phase * 28'h1000) + 28'(r * 16);
          // region 6 overlaps region 2, and the lower number must win
          if (r == 6) base = region_base[2] + 28'd1;
          add_region(r, base, pages, slot % 5, masks[slot % 11]);
          traffic_regions.push_back(r);
        end
        channels_pressure(70, 70, 10, 3 + random_below(12));
        masters_pressure(80, 80, 80);
        traffic_both(180);
        wait_quiet(30000, $sformatf("random phase %0d", phase));
        check_channel_image($sformatf("random phase %0d", phase));
      end
      $display("random: %0d transfers, %0d narrow, %0d bursts across a 256 B line, %0d single beats of FIXED or WRAP, %0d unaligned, %0d writes with random strobes",
               issued[0] + issued[1], issued_narrow, issued_crossing, issued_single_other_bursts, issued_unaligned,
               issued_partial_strobes);
    endtask

    // error transfers
    int error_reads_issued = 0;
    int error_writes_issued = 0;

    task error_transfer(input int port);
      int kind;
      bit write;
      longint unsigned addr;
      int len;
      int size;
      int burst;
      int id;
      int r;
      logic [7:0][255:0] data;
      logic [7:0][31:0] strobes;
      kind = random_below(9);
      write = random_below(2) == 1;
      id = random_below(id_count);
      r = traffic_regions[random_below(traffic_regions.size())];
      addr = (longint'(region_base[r] + 28'(random_below(region_pages[r]))) << 12) + 64'(32 * random_below(100));
      size = 5;
      burst = BURST_INCR;
      len = 1 + random_below(7);
      case (kind)
        0: begin
          addr = (longint'(28'h0300000 + 28'(random_below(64))) << 12) + 64'(32 * random_below(100));
          len = random_below(8);
        end
        1: begin
          addr = (longint'(28'h0300000 + 28'(random_below(64))) << 12) + 64'(32 * random_below(100));
          burst = BURST_FIXED;
        end
        2: burst = BURST_FIXED;
        3: begin
          burst = BURST_WRAP;
          len = (random_below(3) == 0) ? 1 : ((random_below(2) == 0) ? 3 : 7);
        end
        4: burst = 3;
        5: size = random_below(5);
        6: len = 8 + random_below(8);
        7: addr = (addr & ~64'hFFF) + 64'(32 * (127 - random_below(len)));
        default: begin
          len = (random_below(4) == 0) ? 255 : 8 + random_below(40);
        end
      endcase
      random_payload(7, data, strobes);
      if (write) begin
        void'(issue_write(port, id, addr, len, data, strobes, size, burst, 1'b0));
        error_writes_issued++;
      end else begin
        void'(issue_read(port, id, addr, len, size, burst, 1'b0));
        error_reads_issued++;
      end
    endtask

    task error_traffic(input int port, input int count);
      for (int i = 0; i < count; i++) begin
        while (u_scoreboard.open_count(port) >= port_limit) @(posedge fclk);
        error_transfer(port);
        wait_fclk(1 + random_below(6));
      end
    endtask

    function void line_of(input int r, input longint unsigned addr, output int channel,
                                    output longint unsigned line);
      u_scoreboard.locate(layout_word(region_granule[r], region_mask[r], region_channel_base[r]), region_base[r], addr,
                          channel, line);
    endfunction

    task test_errors();
      int channel;
      longint unsigned line;
      longint unsigned error_addr [0:1];
      int tag;
      int planned;
      logic [7:0][255:0] data;
      logic [7:0][31:0] strobes;
      run_limit = 100000.0;
      add_region(0, 28'h0200000, 3, 1, 4'b1111);
      add_region(1, 28'h0200100, 2, 2, 4'b0100);
      traffic_regions = '{0, 1};

      // read errors on one half-beat each
      error_addr[0] = (longint'(region_base[0] + 28'd1) << 12) + 64'h2A0;
      error_addr[1] = (longint'(region_base[1]) << 12) + 64'h520;
      line_of(0, error_addr[0], channel, line);
      set_error_line(channel, line, -1);
      line_of(1, error_addr[1], channel, line);
      set_error_line(channel, line + 1, -1);

      id_count = 4;
      masters_pressure(90, 90, 90);
      channels_pressure(90, 90, 5, 16);
      fork
        traffic(0, 150);
        traffic(1, 150);
        error_traffic(0, 70);
        error_traffic(1, 70);
      join
      wait_quiet(40000, "errors, mixed traffic");

      // bursts over the failing beats
      for (int e = 0; e < 2; e++) begin
        tag = issue_read(e, 1, error_addr[e] - 64'h40, 7);
        tag = issue_read(1 - e, 2, error_addr[e] + 64'h8, 0, 2, BURST_FIXED);
        tag = issue_read(e, 3, error_addr[e] & ~64'hFF, 3);
      end
      wait_quiet(5000, "errors, directed reads");

      // Long error writes carry port 1's running W beat number past 4096, so that the discard of the slow ones
      // below works with the upper bits of the number set.
      random_payload(7, data, strobes);
      planned = int'(u_port1.beats_accepted);
      while (planned < 4096) begin
        tag = issue_write(1, 5, longint'(28'h0300000) << 12, 255, data, strobes);
        planned += 256;
        error_writes_issued++;
      end
      wait_quiet(20000, "errors, long error writes");

      // W beats slower than the discard
      u_port1.write_percent = 30;
      for (int i = 0; i < 3; i++) begin
        if (i == 1) tag = issue_write(1, 6, error_addr[0] & ~64'hFFF, 255, data, strobes);
        else tag = issue_write(1, 6, (longint'(28'h0300000 + 28'(i)) << 12), 255, data, strobes);
        error_writes_issued++;
      end
      wait_quiet(20000, "errors, long error writes with slow data");
      u_port1.write_percent = 90;

      // response counts
      if (u_scoreboard.error_writes_answered != error_writes_issued || u_scoreboard.error_reads_answered != error_reads_issued) begin
        fail($sformatf("errors: %0d of %0d error writes and %0d of %0d error reads answered", u_scoreboard.error_writes_answered,
                       error_writes_issued, u_scoreboard.error_reads_answered, error_reads_issued));
      end
      $display("errors: %0d error writes, %0d error reads, %0d read beats with SLVERR from the channels",
               error_writes_issued, error_reads_issued, u_scoreboard.reads_with_error);
      check_channel_image("errors");
    endtask

    // collide run
    function int position_in_log(input int channel, input int tag);
      for (int i = 0; i < u_scoreboard.command_log_tag[channel].size(); i++) begin
        if (u_scoreboard.command_log_tag[channel][i] == tag) return i;
      end
      return -1;
    endfunction

    // priority phase
    task prime_priority(input int variant, input longint unsigned spare_addr);
      int tag;
      case (variant)
        1: tag = issue_read(0, 9, spare_addr, 0);
        2: tag = issue_read(1, 9, spare_addr, 0);
        3: tag = write_random(0, 9, spare_addr + 64'h40, 0);
        4: tag = write_random(1, 9, spare_addr + 64'h40, 0);
        default: return;
      endcase
      wait_quiet(2000, "collide, priming");
    endtask

    // write pair in one cycle
    task same_cycle_writes(input longint unsigned addr0, input longint unsigned addr1,
                                     input logic [7:0][255:0] data0, input logic [7:0][255:0] data1,
                                     input logic [7:0][31:0] strobes0, input logic [7:0][31:0] strobes1,
                                     output int tag0, output int tag1);
      real time0;
      real time1;
      int waited;
      @(posedge fclk);
      tag0 = issue_write(0, 4, addr0, 7, data0, strobes0);
      tag1 = issue_write(1, 4, addr1, 7, data1, strobes1);
      time0 = -1.0;
      time1 = -1.0;
      waited = 0;
      while ((time0 < 0.0 || time1 < 0.0) && waited < 200) begin
        @(posedge fclk);
        #0.01;
        if (time0 < 0.0 && u_scoreboard.handshake_log.exists(tag0)) time0 = u_scoreboard.handshake_log[tag0];
        if (time1 < 0.0 && u_scoreboard.handshake_log.exists(tag1)) time1 = u_scoreboard.handshake_log[tag1];
        waited++;
      end
      if (time0 != time1) fail($sformatf("collide: the two AW handshakes fell at %t and %t, not in one cycle", time0, time1));
      wait_write(tag0, 3000, "collide, write pair on port 0");
      wait_write(tag1, 3000, "collide, write pair on port 1");
    endtask

    // pair order per channel
    function void check_pair_order(input int tag0, input int tag1, input string what);
      int first_on [0:3];
      int seen;
      seen = 0;
      for (int c = 0; c < 4; c++) begin
        int position0;
        int position1;
        position0 = position_in_log(c, tag0);
        position1 = position_in_log(c, tag1);
        first_on[c] = -1;
        if (position0 >= 0 && position1 >= 0) begin
          first_on[c] = position0 < position1 ? 0 : 1;
          seen++;
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int d = 0; d < 4; d++) begin
          if (first_on[c] >= 0 && first_on[d] >= 0 && first_on[c] != first_on[d]) begin
            fail($sformatf("%s: channels %0d and %0d took the two writes in opposite orders", what, c, d));
          end
        end
      end
    endfunction

    function logic [255:0] apply_write(input logic [255:0] old, input logic [255:0] data, input logic [31:0] strobes);
      logic [255:0] result;
      result = old;
      for (int b = 0; b < 32; b++) begin
        if (strobes[b]) result[8*b +: 8] = data[8*b +: 8];
      end
      return result;
    endfunction

    // one address from both ports
    task same_address_pair(input longint unsigned addr, input bit partial, input string what);
      logic [7:0][255:0] data0;
      logic [7:0][255:0] data1;
      logic [7:0][31:0] strobes0;
      logic [7:0][31:0] strobes1;
      logic [7:0][255:0] prior;
      logic [7:0][255:0] returned;
      int tag0;
      int tag1;
      int read_tag;
      bit first_then_second;
      bit second_then_first;
      random_payload(7, data0, strobes0);
      random_payload(7, data1, strobes1);
      if (partial) begin
        for (int b = 0; b < 8; b++) strobes1[b] = 32'h0F0F_F0F0 ^ 32'(b);
      end
      prior = reference_burst(addr, 7);
      same_cycle_writes(addr, addr, data0, data1, strobes0, strobes1, tag0, tag1);
      check_pair_order(tag0, tag1, what);
      u_scoreboard.mark_unknown(addr >> 5, 8);
      read_tag = issue_read(0, 6, addr, 7);
      u_scoreboard.capture_read(read_tag);
      wait_read(read_tag, 2000, what);
      returned = u_scoreboard.read_returned[read_tag];
      first_then_second = 1'b1;
      second_then_first = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (returned[b] != apply_write(apply_write(prior[b], data0[b], strobes0[b]), data1[b], strobes1[b])) first_then_second = 1'b0;
        if (returned[b] != apply_write(apply_write(prior[b], data1[b], strobes1[b]), data0[b], strobes0[b])) second_then_first = 1'b0;
      end
      if (!first_then_second && !second_then_first) fail($sformatf("%s: result is neither write applied whole after the other", what));
      for (int b = 0; b < 8; b++) u_scoreboard.set_reference(addr + 64'(32 * b), returned[b]);
    endtask

    // read against write
    task read_meets_write(input longint unsigned addr, input int write_port, input string what);
      logic [7:0][255:0] data;
      logic [7:0][31:0] strobes;
      logic [7:0][255:0] prior;
      logic [7:0][255:0] returned;
      int write_tag;
      int read_tag;
      int boundary;
      random_payload(7, data, strobes);
      prior = reference_burst(addr, 7);
      boundary = 8;
      for (int b = 1; b < 8; b++) begin
        if (boundary == 8 && ((addr + 64'(32 * b)) & 64'hFF) == 64'h0) boundary = b;
      end
      @(posedge fclk);
      write_tag = issue_write(write_port, 24, addr, 7, data, strobes);
      u_scoreboard.mark_unknown(addr >> 5, 8);
      read_tag = issue_read(1 - write_port, 25, addr, 7);
      u_scoreboard.capture_read(read_tag);
      wait_read(read_tag, 3000, what);
      wait_write(write_tag, 3000, what);
      returned = u_scoreboard.read_returned[read_tag];
      for (int fragment = 0; fragment < 2; fragment++) begin
        bit all_old;
        bit all_new;
        all_old = 1'b1;
        all_new = 1'b1;
        for (int b = (fragment == 0 ? 0 : boundary); b < (fragment == 0 ? boundary : 8); b++) begin
          if (returned[b] != prior[b]) all_old = 1'b0;
          if (returned[b] != data[b]) all_new = 1'b0;
        end
        if (!all_old && !all_new) fail($sformatf("%s: fragment %0d of the read is neither the old nor the new data", what, fragment));
      end
      for (int b = 0; b < 8; b++) u_scoreboard.set_reference(addr + 64'(32 * b), data[b]);
    endtask

    // bank fill
    task fill_banks(input int r, input int reads_per_bank, input int channels [$], output int tags [$]);
      foreach (channels[c]) begin
        int placed;
        placed = 0;
        for (int chunk = 0; chunk < 16 * region_pages[r] && placed < reads_per_bank; chunk++) begin
          int channel;
          longint unsigned line;
          longint unsigned addr;
          addr = (longint'(region_base[r]) << 12) + 64'(256 * chunk);
          line_of(r, addr, channel, line);
          if (channel == channels[c]) begin
            tags.push_back(issue_read(placed % 2, 10 + placed, addr, 7));
            placed++;
          end
        end
      end
    endtask

    function int commands_of(input int tag);
      int count;
      count = 0;
      for (int c = 0; c < 4; c++) if (position_in_log(c, tag) >= 0) count++;
      return count;
    endfunction

    task test_collide();
      int port_first [0:1];
      logic [7:0][255:0] data0;
      logic [7:0][255:0] data1;
      logic [7:0][31:0] strobes0;
      logic [7:0][31:0] strobes1;
      longint unsigned base;
      longint unsigned spare;
      int tag0;
      int tag1;
      int tags [$];
      int channels [$];
      run_limit = 120000.0;
      add_region(0, 28'h0400000, 4, 0, 4'b0011);
      add_region(1, 28'h0400010, 2, 0, 4'b1000);
      add_region(2, 28'h0400020, 4, 0, 4'b0100);
      add_region(3, 28'h0400030, 2, 0, 4'b1111);
      base = longint'(region_base[0]) << 12;
      spare = longint'(region_base[3]) << 12;
      u_scoreboard.log_commands = 1'b1;

      // R1 at every priority phase
      port_first[0] = 0;
      port_first[1] = 0;
      for (int variant = 0; variant < 5; variant++) begin
        prime_priority(variant, spare);
        u_scoreboard.clear_command_log();
        random_payload(7, data0, strobes0);
        random_payload(7, data1, strobes1);
        same_cycle_writes(base + 64'h0C0, base + (variant % 2 == 0 ? 64'h1C0 : 64'h11C0), data0, data1, strobes0, strobes1,
                          tag0, tag1);
        check_pair_order(tag0, tag1, $sformatf("collide R1, phase %0d", variant));
        if (position_in_log(0, tag0) >= 0 && position_in_log(0, tag1) >= 0) begin
          if (position_in_log(0, tag0) < position_in_log(0, tag1)) port_first[0]++;
          else port_first[1]++;
        end
        wait_quiet(3000, "collide R1");
        tag0 = issue_read(1, 1, base + 64'h0C0, 7);
        tag1 = issue_read(0, 1, base + (variant % 2 == 0 ? 64'h1C0 : 64'h11C0), 7);
        wait_quiet(3000, "collide R1 read back");
      end

      if (port_first[0] == 0 || port_first[1] == 0) begin
        fail($sformatf("collide R1: the pair met only one arbitration order (port 0 first %0d times, port 1 first %0d times)",
                       port_first[0], port_first[1]));
      end

      // one address, full and partial strobes
      for (int variant = 0; variant < 5; variant++) begin
        prime_priority(variant, spare);
        u_scoreboard.clear_command_log();
        same_address_pair(base + 64'h2C0 + 64'(variant * 64'h400), variant >= 3, $sformatf("collide, one address, phase %0d", variant));
        wait_quiet(3000, "collide one address");
      end

      // read against write
      for (int variant = 0; variant < 4; variant++) begin
        prime_priority(variant, spare);
        read_meets_write(base + 64'h1AC0 + 64'(variant * 64'h200), variant % 2, $sformatf("collide, read meets write %0d", variant));
        wait_quiet(3000, "collide, read meets write");
      end

      // M2 with 16 and 12 free entries
      for (int spare_entries = 16; spare_entries >= 12; spare_entries -= 4) begin
        u_scoreboard.clear_command_log();
        hold_rready(0, 1'b1);
        hold_rready(1, 1'b1);
        tags.delete();
        channels = '{0, 1};
        fill_banks(0, 6, channels, tags);
        if (spare_entries == 12) begin
          tags.push_back(issue_read(0, 30, base + 64'h3040, 1));
          tags.push_back(issue_read(1, 30, base + 64'h3140, 1));
        end
        wait_fclk(300);
        @(posedge fclk);
        tag0 = issue_read(0, 31, base + 64'h20C0, 7);
        tag1 = issue_read(1, 31, base + 64'h21C0, 7);
        wait_fclk(400);
        if (spare_entries == 16 && (commands_of(tag0) != 2 || commands_of(tag1) != 2)) begin
          fail("collide M2: with 16 free entries in each bank both crossing reads must be presented");
        end
        if (spare_entries == 12 && commands_of(tag0) + commands_of(tag1) > 2) begin
          fail("collide M2: with 12 free entries in each bank both crossing reads were presented");
        end
        hold_rready(0, 1'b0);
        hold_rready(1, 1'b0);
        wait_quiet(5000, $sformatf("collide M2, %0d free entries", spare_entries));
      end

      // R2 last fragment of a bank
      u_scoreboard.clear_command_log();
      hold_rready(0, 1'b1);
      hold_rready(1, 1'b1);
      tags.delete();
      channels = '{2};
      fill_banks(2, 6, channels, tags);
      wait_fclk(300);
      @(posedge fclk);
      tag0 = issue_read(0, 40, (longint'(region_base[2]) << 12) + 64'h3000, 7);
      tag1 = issue_read(1, 40, (longint'(region_base[2]) << 12) + 64'h3100, 7);
      wait_fclk(400);
      if (commands_of(tag0) + commands_of(tag1) != 1) begin
        fail($sformatf("collide R2: %0d of the two reads for the last 16 entries of bank 2 were presented",
                       commands_of(tag0) + commands_of(tag1)));
      end
      hold_rready(0, 1'b0);
      hold_rready(1, 1'b0);
      wait_quiet(5000, "collide R2");

      // R20 short reads against a long one
      for (int trial = 0; trial < 3; trial++) begin
        int long_tag;
        real issued_at;
        real life;
        int passed;
        int position;
        u_scoreboard.clear_command_log();
        traffic_stop = 1'b0;
        fork
          begin
            int count;
            count = 0;
            while (!traffic_stop) begin
              if (u_scoreboard.open_count(0) < 14) begin
                longint unsigned addr;
                addr = (longint'(region_base[1]) << 12) + 64'(32 * random_below(200));
                if (count % 3 == 0) void'(issue_read(0, count % 8, addr & ~64'hFF, 7));
                else void'(issue_read(0, count % 8, addr, 0));
                count++;
              end
              @(posedge fclk);
            end
          end
          begin
            wait_fclk(300 + 37 * trial);
            long_tag = issue_read(1, 50, (longint'(region_base[1]) << 12) + 64'h1800, 7);
            issued_at = $realtime;
            wait_read(long_tag, 2000, "collide R20, long read");
            life = ($realtime - issued_at) / fclk_period;
            traffic_stop = 1'b1;
          end
        join
        wait_quiet(5000, "collide R20");

        // passing reads
        position = position_in_log(3, long_tag);
        passed = 0;
        for (int i = 0; i < position; i++) begin
          if (u_scoreboard.command_log_port[3][i] == 0 && u_scoreboard.command_log_time[3][i] > u_scoreboard.handshake_log[long_tag]) passed++;
        end
        $display("collide R20 trial %0d: long read lived %0.1f cycles, passed by %0d later reads", trial, life, passed);
        if (passed > 1) fail($sformatf("collide R20: the eight-beat read was passed by %0d later reads of port 0", passed));
        // its own round trip, the data of reads already granted into the bank (112 entries at one per mclk cycle)
        // and one short read that may pass it stay well inside 400 cycles
        if (life > 400.0) fail($sformatf("collide R20: the eight-beat read took %0.1f cycles", life));
      end
      traffic_stop = 1'b0;

      // R17 write waiting for a read
      for (int variant = 0; variant < 2; variant++) begin
        longint unsigned destination;
        longint unsigned source;
        longint unsigned other;
        logic [7:0][255:0] forwarded;
        logic [7:0][31:0] strobes;
        int write_tag;
        int read_tag;
        int other_tag;
        destination = base + 64'h0600;
        source = base + 64'h0A00 + 64'(variant * 64'h1000);
        other = base + 64'h0E00;
        forwarded = reference_burst(source, 7);
        strobes = '1;
        write_tag = expect_write_only(0, 20, destination, 7, 5, BURST_INCR, forwarded, strobes);
        push_write_address(0, 20, destination, 7, 5, BURST_INCR, 1'b0);
        wait_fclk(30);
        other_tag = write_random(1, 21, other, 7);
        read_tag = issue_read(variant, 22, source, 7);
        wait_read(read_tag, 3000, "collide R17, source read");
        push_write_data(0, 7, forwarded, strobes);
        wait_write(write_tag, 3000, "collide R17, forwarded write");
        wait_write(other_tag, 3000, "collide R17, queued write");
        wait_quiet(3000, "collide R17");
      end

      // Write trackers full behind a held BREADY, with the next write waiting at the issue stage. Thirteen writes
      // a round move the tracker's allocation pointer by five, so eight rounds fill it at every entry.
      for (int round = 0; round < 8; round++) begin
        hold_bready(0, 1'b1);
        hold_bready(1, 1'b1);
        for (int i = 0; i < 13; i++) begin
          void'(write_random(0, 32 + i, spare + 64'(32 * i), 0));
          void'(write_random(1, 32 + i, spare + 64'h1000 + 64'(32 * i), 0));
        end
        wait_fclk(150);
        hold_bready(0, 1'b0);
        hold_bready(1, 1'b0);
        wait_quiet(3000, "collide, full write trackers");
      end

      // per-ID order, one slow channel
      channel_extra_latency(0, 300);
      u_channel0.write_ready_percent = 15;
      for (int round = 0; round < 4; round++) begin
        for (int chunk = 0; chunk < 8; chunk++) begin
          longint unsigned addr;
          addr = spare + 64'(256 * chunk) + 64'h1000 * round[0];
          void'(issue_read(round % 2, 60, addr, 7 - chunk % 4));
          void'(write_random(round % 2, 60 + chunk % 2, addr + 64'h800, 3));
        end
      end
      wait_quiet(10000, "collide, per-ID order");
      channel_extra_latency(0, 0);
      u_channel0.write_ready_percent = 100;
      u_scoreboard.log_commands = 1'b0;
      check_channel_image("collide");
    endtask

    // migration control
    task read_migration(output int state, output int region, output int reason);
      logic [31:0] value;
      ring_read_value(REG_MIG_STATUS, value);
      state = int'(value[2:0]);
      region = int'(value[6:4]);
      reason = int'(value[11:8]);
    endtask

    task read_pointer(output int pointer);
      logic [31:0] value;
      ring_read_value(REG_MIG_POINTER, value);
      pointer = int'(value[19:0]);
    endtask

    int migration_region = -1;
    int migration_granule;
    logic [3:0] migration_mask;
    logic [21:0] migration_channel_base;

    // expected_reason 0 for a start that must be taken
    task start_migration(input int r, input int granule, input logic [3:0] mask, input logic [21:0] channel_base,
                                   input int expected_reason, input string what);
      int state_before;
      int region_before;
      int reason_before;
      int state;
      int region;
      int reason;
      int kind;
      ring_write_expect(REG_MIG_REGION, 32'(r), ANSWER_OK, "MIG_REGION");
      ring_write_expect(REG_MIG_LAYOUT, 32'(granule) | (32'(mask) << 8), ANSWER_OK, "MIG_LAYOUT");
      ring_write_expect(REG_MIG_CHANNEL_BASE, 32'(channel_base), ANSWER_OK, "MIG_CHANNEL_BASE");
      read_migration(state_before, region_before, reason_before);
      if (expected_reason == 0) begin
        u_scoreboard.begin_migration(r, layout_word(granule, mask, channel_base));
        migration_region = r;
        migration_granule = granule;
        migration_mask = mask;
        migration_channel_base = channel_base;
      end
      ring_write(REG_MIG_COMMAND, 32'h1, kind);
      read_migration(state, region, reason);
      if (expected_reason == 0) begin
        if (kind != ANSWER_OK) fail($sformatf("%s: start refused (kind %0d, reason %0d)", what, kind, reason));
        if (region != r || reason != 0 || !(state == MIG_DRAIN || state == MIG_COPY || state == MIG_DONE)) begin
          fail($sformatf("%s: after the start MIG_STATUS shows state %0d region %0d reason %0d", what, state, region, reason));
        end
      end else begin
        if (kind != ANSWER_ERROR) fail($sformatf("%s: start answered kind %0d, expected a refusal", what, kind));
        if (reason != expected_reason) fail($sformatf("%s: refusal reason %0d, expected %0d", what, reason, expected_reason));
        if (state != state_before || region != region_before) begin
          fail($sformatf("%s: refusal changed MIG_STATUS from state %0d region %0d to state %0d region %0d", what,
                         state_before, region_before, state, region));
        end
      end
    endtask

    task wait_pointer(input int at_least, input real limit_ns, input string what);
      real start;
      int pointer;
      start = $realtime;
      pointer = -1;
      while ($realtime - start < limit_ns) begin
        read_pointer(pointer);
        if (pointer >= at_least) return;
        repeat (10) @(posedge rclk);
      end
      fail($sformatf("%s: MIG_POINTER still %0d after %0.0f ns", what, pointer, limit_ns));
    endtask

    task wait_state(input int wanted, input real limit_ns, input string what);
      real start;
      int state;
      int region;
      int reason;
      start = $realtime;
      state = -1;
      while ($realtime - start < limit_ns) begin
        read_migration(state, region, reason);
        if (state == wanted) return;
        repeat (10) @(posedge rclk);
      end
      fail($sformatf("%s: MIG_STATUS state %0d after %0.0f ns, expected %0d", what, state, limit_ns, wanted));
    endtask

    // migration end
    task finish_migration(input int expected_state, input int expected_pointer, input real limit_ns,
                                    input string what);
      real start;
      int state;
      int region;
      int reason;
      int pointer;
      int r;
      r = migration_region;
      start = $realtime;
      state = -1;
      while ($realtime - start < limit_ns && state != MIG_DONE && state != MIG_FAILED) begin
        repeat (20) @(posedge rclk);
        read_migration(state, region, reason);
      end
      read_pointer(pointer);
      if (state != expected_state || region != r || pointer != expected_pointer) begin
        fail($sformatf("%s: migration ended in state %0d region %0d pointer %0d, expected state %0d region %0d pointer %0d",
                       what, state, region, pointer, expected_state, r, expected_pointer));
      end
      if (state == MIG_DONE) begin
        logic [31:0] layout;
        layout = 32'h1 | (32'(migration_granule) << 4) | (32'(migration_mask) << 8);
        ring_read_expect(region_register(r, 2), layout, "region layout after DONE");
        ring_read_expect(region_register(r, 3), 32'(migration_channel_base), "region channel base after DONE");
        shadow[region_register(r, 2) >> 2] = layout;
        shadow[region_register(r, 3) >> 2] = 32'(migration_channel_base);
        region_granule[r] = migration_granule;
        region_mask[r] = migration_mask;
        region_channel_base[r] = migration_channel_base;
        u_scoreboard.end_migration(r, 1'b1, 28'(pointer));
      end else begin
        u_scoreboard.end_migration(r, 1'b0, 28'(pointer));
      end
      $display("%s: migration of region %0d ended in state %0d at pointer %0d after %0.0f ns", what, r, state, pointer,
               $realtime - start);
    endtask

    // region fill and sweep
    task fill_region(input int r);
      for (int chunk = 0; chunk < 16 * region_pages[r]; chunk += 2) begin
        longint unsigned addr;
        addr = (longint'(region_base[r]) << 12) + 64'(256 * chunk);
        while (u_scoreboard.open_count(chunk / 2 % 2) >= port_limit || !u_scoreboard.write_allowed(chunk / 2 % 2, addr, 8)) begin
          @(posedge fclk);
        end
        void'(write_random(chunk / 2 % 2, 70 + chunk % 4, addr, 7));
      end
    endtask

    // four-beat reads never look like a copy command
    task sweep_region(input int r);
      for (int half = 0; half < 32 * region_pages[r]; half++) begin
        longint unsigned addr;
        int waited;
        addr = (longint'(region_base[r]) << 12) + 64'(128 * half);
        waited = 0;
        while ((u_scoreboard.open_count(half % 2) >= port_limit || !u_scoreboard.read_allowed(addr, 4)) && waited < 3000) begin
          @(posedge fclk);
          waited++;
        end
        void'(issue_read(half % 2, 80 + half % 4, addr, 3));
      end
    endtask

    task wait_port_drained(input int port, input int limit_cycles);
      int waited;
      waited = 0;
      while ((u_scoreboard.open_count(port) != 0 || !master_idle(port)) && waited < limit_cycles) begin
        @(posedge fclk);
        waited++;
      end
    endtask

    // DMA master on port 0
    task dma_copy(input longint unsigned source, input longint unsigned destination, input bit wait_grant,
                            input string what);
      logic [7:0][255:0] forwarded;
      logic [7:0][31:0] strobes;
      int write_tag;
      int read_tag;
      int waited;
      forwarded = reference_burst(source, 6);
      strobes = '1;
      strobes[7] = '0;
      write_tag = expect_write_only(0, 90, destination, 6, 5, BURST_INCR, forwarded, strobes);
      push_write_address(0, 90, destination, 6, 5, BURST_INCR, 1'b0);
      if (wait_grant) begin
        waited = 0;
        while (!u_scoreboard.transfer_started(write_tag) && waited < 1000) begin
          @(posedge fclk);
          waited++;
        end
        if (!u_scoreboard.transfer_started(write_tag)) fail($sformatf("%s: the DMA write was never granted", what));
      end
      read_tag = issue_read(0, 91, source, 6);
      wait_read(read_tag, 20000, what);
      push_write_data(0, 6, forwarded, strobes);
      wait_write(write_tag, 20000, what);
    endtask

    function longint unsigned chunk_address(input int r, input int page, input int chunk);
      return (longint'(region_base[r] + 28'(page)) << 12) + 64'(256 * chunk);
    endfunction

    // chunk on given channels
    function longint unsigned address_on_channels(input int r, input logic [3:0] mask, input int skip);
      for (int chunk = skip; chunk < 16 * region_pages[r]; chunk++) begin
        int channel;
        longint unsigned line;
        line_of(r, chunk_address(r, 0, chunk), channel, line);
        if (mask[channel]) return chunk_address(r, 0, chunk);
      end
      return chunk_address(r, 0, skip);
    endfunction

    task test_migrate();
      int pointer;
      int tags [$];
      logic [21:0] target_base;
      run_limit = 150000.0;
      add_region(0, 28'h0500000, 3, 0, 4'b1111);
      add_region(1, 28'h0500010, 3, 2, 4'b0011);
      add_region(2, 28'h0500020, 2, 1, 4'b0100);
      traffic_regions = '{0, 1};
      traffic_gap = 16;

      // data before
      fill_region(0);
      fill_region(1);
      wait_quiet(10000, "migrate, fill");
      sweep_region(0);
      wait_quiet(10000, "migrate, sweep before");
      check_region_image(0, "migrate, region 0 before");

      // M4 start between grant and data
      masters_pressure(90, 90, 95);
      traffic_pause[0] = 1'b1;
      traffic_background();
      target_base = allocate_channel_pages(region_pages[0], 4'b1100);
      fork
        dma_copy(chunk_address(0, 0, 3), address_on_channels(1, 4'b1100, 2), 1'b1, "migrate M4 DMA");
        begin
          wait_fclk(40);
          for (int i = 0; i < 6; i++) begin
            void'(write_random(1, 1, chunk_address(0, i % 2, 6 + i), 3));
            void'(issue_read(1, 2, chunk_address(0, i % 2, 9 + i), 5));
          end
          start_migration(0, 2, 4'b1100, target_base, 0, "migrate");
        end
      join

      // refusals while running
      start_migration(1, 0, 4'b0001, allocate_channel_pages(3, 4'b0001), 1, "migrate, busy");
      ring_write_expect(region_register(0, 0), 32'h0500100, ANSWER_ERROR, "write to the migrating region's base");
      ring_write_expect(region_register(0, 2), 32'h0, ANSWER_ERROR, "write to the migrating region's layout");
      ring_read_expect(region_register(0, 0), 32'h0500000, "base of the migrating region");

      // M5 DMA from the page under copy
      wait_state(MIG_COPY, 20000.0, "migrate, COPY");
      wait_port_drained(0, 20000);
      read_pointer(pointer);
      dma_copy(chunk_address(0, pointer, 12), address_on_channels(1, 4'b1100, 8), 1'b0, "migrate M5 DMA");
      traffic_pause[0] = 1'b0;

      // sweep during the copy
      sweep_region(0);

      // copied and held pages
      wait_pointer(region_pages[0] - 1, 30000.0, "migrate, last page");
      read_pointer(pointer);
      for (int page = 0; page < pointer; page++) u_scoreboard.require_new_layout(issue_read(1, 3, chunk_address(0, page, 5), 6));
      if (pointer == region_pages[0] - 1) begin
        int write_tag;
        write_tag = write_random(0, 4, chunk_address(0, pointer, 10), 6);
        u_scoreboard.require_new_layout(write_tag);
        u_scoreboard.require_new_layout(issue_read(0, 5, chunk_address(0, pointer, 1), 6));
      end
      finish_migration(MIG_DONE, region_pages[0], 40000.0, "migrate");
      traffic_halt();
      wait_quiet(20000, "migrate, after DONE");
      sweep_region(0);
      sweep_region(1);
      wait_quiet(10000, "migrate, sweep after");
      check_region_image(0, "migrate, region 0 in its new layout");

      // refusals when idle
      start_migration(7, 0, 4'b0001, allocate_channel_pages(3, 4'b0001), 2, "migrate, disabled region");
      start_migration(1, 5, 4'b0001, allocate_channel_pages(3, 4'b0001), 3, "migrate, granule 5");
      start_migration(1, 0, 4'b0111, allocate_channel_pages(3, 4'b0111), 3, "migrate, three channels");
      start_migration(1, 0, 4'b0010, region_channel_base[1] + 22'd1, 4, "migrate, overlap");
      ring_write_expect(REG_MIG_COMMAND, 32'h0, ANSWER_OK, "MIG_COMMAND without the start bit");
      ring_read_expect(REG_MIG_COMMAND, 32'h0, "MIG_COMMAND");

      // R4 with RREADY low
      for (int i = 0; i < 12; i++) begin
        tags.push_back(issue_read(i % 2, 100 + i % 4, chunk_address(1, i % 3, i), 6));
        tags.push_back(issue_read(i % 2, 104 + i % 4, chunk_address(2, i % 2, i), 6));
      end
      hold_rready(0, 1'b1);
      hold_rready(1, 1'b1);
      wait_fclk(200);
      start_migration(1, 0, 4'b1000, allocate_channel_pages(region_pages[1], 4'b1000), 0, "migrate R4");
      finish_migration(MIG_DONE, region_pages[1], 40000.0, "migrate R4");
      hold_rready(0, 1'b0);
      hold_rready(1, 1'b0);
      wait_quiet(20000, "migrate R4, reads released");
      sweep_region(1);
      wait_quiet(10000, "migrate R4, sweep");
      check_region_image(1, "migrate R4, region 1 in its new layout");

      // Channel 0 takes write data slowly, so its beats wait at the port, and channel 3 has sent its last copy
      // beat of a page long before channel 0 while the page-done rule waits for both.
      channel_write_ready(0, 5);
      start_migration(2, 0, 4'b1001, allocate_channel_pages(region_pages[2], 4'b1001), 0, "migrate, slow channel 0");
      finish_migration(MIG_DONE, region_pages[2], 30000.0, "migrate, slow channel 0");
      channel_write_ready(0, 100);
      sweep_region(2);
      wait_quiet(10000, "migrate, slow channel 0 sweep");
      check_region_image(2, "migrate, region 2 in its new layout");

      migrate_write_in_flight();
      migrate_held_page();
    endtask

    // The last copy beats of a page are held at channel 1's port while the pointer is read. The page must not be
    // recorded until they are taken. Channel 1 has taken 192 beats modulo 256 before the copy, and a page is 256
    // beats on one channel, so the page ends with the channel's push count in the upper half of its 8-bit range.
    // channel model write counts and holds
    function automatic longint unsigned channel_beats_taken(input int channel);
      case (channel)
        0: return u_channel0.write_beats_taken;
        1: return u_channel1.write_beats_taken;
        2: return u_channel2.write_beats_taken;
        default: return u_channel3.write_beats_taken;
      endcase
    endfunction

    task hold_write_at(input int channel, input longint unsigned count);
      case (channel)
        0: u_channel0.write_hold_at = count;
        1: u_channel1.write_hold_at = count;
        2: u_channel2.write_hold_at = count;
        default: u_channel3.write_hold_at = count;
      endcase
    endtask

    // Each channel in turn takes the copy of a one-page region, with its count of write beats at 128 to 255 modulo
    // 256 and the last four copy beats held at its port.
    task migrate_held_page();
      for (int channel = 0; channel < 4; channel++) begin
        migrate_held_page_on((channel + 1) % 4, channel);
      end
    endtask

    task migrate_held_page_on(input int source, input int channel);
      longint unsigned hold_at;
      longint unsigned offset;
      int pad;
      int len;
      int state;
      int region;
      int reason;
      int pointer;
      real start;
      string what;
      what = $sformatf("migrate, held page on channel %0d", channel);

      masters_pressure(100, 100, 100);
      add_region(4, 28'h0500040, 1, 0, 4'(1 << source));
      add_region(5, 28'h0500050, 1, 0, 4'(1 << channel));
      fill_region(4);
      wait_quiet(10000, {what, ", fill"});

      // count to 192 modulo 256
      pad = int'((64'd192 - channel_beats_taken(channel)) % 64'd256) / 2;
      offset = 0;
      while (pad > 0) begin
        len = pad >= 8 ? 7 : pad - 1;
        void'(write_random(0, 24, (longint'(region_base[5]) << 12) + offset, len));
        offset += 64'(32 * (len + 1));
        pad -= len + 1;
      end
      wait_quiet(10000, {what, ", pad"});
      if (channel_beats_taken(channel) % 256 < 128) begin
        fail($sformatf("%s: the channel has taken %0d write beats, expected 128 to 255 modulo 256", what,
                       channel_beats_taken(channel)));
      end

      // hold the last four copy beats
      hold_at = channel_beats_taken(channel) + 252;
      hold_write_at(channel, hold_at);
      start_migration(4, 0, 4'(1 << channel), allocate_channel_pages(1, 4'(1 << channel)), 0, what);
      start = $realtime;
      while (channel_beats_taken(channel) < hold_at && $realtime - start < 10000.0) @(posedge fclk);
      if (channel_beats_taken(channel) < hold_at) begin
        fail($sformatf("%s: the channel took %0d of the copy beats", what, channel_beats_taken(channel) + 252 - hold_at));
      end
      start = $realtime;
      while ($realtime - start < 1500.0) begin
        read_pointer(pointer);
        read_migration(state, region, reason);
        if (pointer != 0 || state == MIG_DONE) begin
          fail($sformatf("%s: MIG_POINTER %0d and state %0d while copy beats of page 0 wait at the channel", what,
                         pointer, state));
          break;
        end
      end

      // release
      hold_write_at(channel, 0);
      finish_migration(MIG_DONE, 1, 10000.0, what);
      sweep_region(4);
      wait_quiet(10000, {what, ", sweep"});
      check_region_image(4, what);
      disable_region(4);
      disable_region(5);
    endtask

    // An old-layout write to page 1 cannot get its data onto channel 0, so the copy reads of page 1 must wait for
    // it. It comes third of four writes whose AWs arrive before any of their data, and the one behind it is for
    // page 2. Writes are store-and-forward, so the first one waits for its data with the other three queued behind
    // it, and the page 1 write must still be known as a write to page 1 when its turn comes.
    task migrate_write_in_flight();
      longint unsigned addr [0:3];
      int len [0:3];
      int tags [0:3];
      logic [7:0][255:0] data [0:3];
      logic [7:0][31:0] strobes [0:3];
      int channel;
      longint unsigned line;
      int waited;
      bit early;

      masters_pressure(100, 100, 100);
      add_region(3, 28'h0500030, 3, 0, 4'b0011);
      for (int i = 0; i < 4; i++) begin
        addr[i] = i == 2 ? chunk_address(3, 1, 2) : chunk_address(3, 2, 2 * i + 1);
        len[i] = i == 2 ? 6 : 0;
      end
      line_of(3, addr[2], channel, line);
      if (channel != 0) fail($sformatf("migrate, write in flight: the page 1 write maps to channel %0d, not 0", channel));
      channel_write_ready(0, 0);
      start_migration(3, 0, 4'b1100, allocate_channel_pages(region_pages[3], 4'b1100), 0, "migrate, write in flight");

      // addresses first, then the data in AW order
      wait_fclk(50);
      for (int i = 0; i < 4; i++) begin
        random_payload(len[i], data[i], strobes[i]);
        tags[i] = expect_write_only(0, 20 + i, addr[i], len[i], 5, BURST_INCR, data[i], strobes[i]);
        push_write_address(0, 20 + i, addr[i], len[i], 5, BURST_INCR, 1'b0);
      end
      wait_fclk(40);
      for (int i = 0; i < 4; i++) push_write_data(0, len[i], data[i], strobes[i]);

      // page 1 is above the pointer, so the write goes out in the old layout
      waited = 0;
      while (!u_scoreboard.transfer_started(tags[2]) && waited < 1000) begin
        @(posedge fclk);
        waited++;
      end
      if (u_scoreboard.alternative_of(tags[2]) == -1 || u_scoreboard.alternative_of(tags[2]) == 1) begin
        fail($sformatf("migrate, write in flight: the page 1 write was not presented in the old layout (alternative %0d)",
                       u_scoreboard.alternative_of(tags[2])));
      end

      // no copy read of page 1 while that write is unanswered
      wait_pointer(1, 20000.0, "migrate, write in flight");
      early = 1'b0;
      for (int cycle = 0; cycle < 1000 && !early; cycle++) begin
        @(posedge fclk);
        for (int c = 0; c < 4; c++) begin
          if (!early && !u_scoreboard.write_acknowledged(tags[2]) && u_scoreboard.copies_seen(1'b0, c, 1) > 0) begin
            fail($sformatf("migrate, write in flight: copy read of page 1 on ch%0d while an old-layout write to page 1 is in flight", c));
            early = 1'b1;
          end
        end
      end
      if (!early) $display("migrate, write in flight: no copy read of page 1 for 1000 cycles while the write's data were held");
      channel_write_ready(0, 100);
      finish_migration(MIG_DONE, region_pages[3], 30000.0, "migrate, write in flight");
      wait_quiet(10000, "migrate, write in flight");
      sweep_region(3);
      wait_quiet(10000, "migrate, write in flight sweep");
      check_region_image(3, "migrate, region 3 in its new layout");
    endtask

    // migrate_fault run
    function void arm_copy_error(input int r, input int page, input int chunk, input int count);
      int channel;
      longint unsigned line;
      line_of(r, chunk_address(r, page, chunk), channel, line);
      set_error_line(channel, line, count);
    endfunction

    real released_at = 0.0;

    task reset_pulse(input bit fabric, input bit memory, input bit ring, input real length_ns);
      if (fabric) rst_fabric_n = 1'b0;
      if (memory) rst_memory_n = 1'b0;
      if (ring) rst_ring_n = 1'b0;
      #(length_ns);
      rst_fabric_n = 1'b1;
      rst_memory_n = 1'b1;
      rst_ring_n = 1'b1;
      released_at = $realtime;
    endtask

    task test_migrate_fault();
      int pointer;
      int state;
      int region;
      int reason;
      int stalled;
      int tags [$];
      logic [31:0] value;
      run_limit = 200000.0;
      add_region(0, 28'h0600000, 2, 0, 4'b1111);
      add_region(1, 28'h0600010, 3, 1, 4'b0011);
      fill_region(0);
      fill_region(1);
      wait_quiet(10000, "migrate_fault, fill");

      // one failed copy read
      arm_copy_error(0, 1, 5, 1);
      start_migration(0, 0, 4'b0100, allocate_channel_pages(2, 4'b0100), 0, "migrate_fault, one error");
      finish_migration(MIG_DONE, 2, 20000.0, "migrate_fault, one error");
      check_region_image(0, "migrate_fault, one error");

      // two failed copy reads
      arm_copy_error(1, 1, 3, 2);
      start_migration(1, 0, 4'b1100, allocate_channel_pages(3, 4'b1100), 0, "migrate_fault, two errors");
      finish_migration(MIG_FAILED, 1, 20000.0, "migrate_fault, two errors");
      for (int chunk = 0; chunk < 16; chunk++) begin
        longint unsigned addr;
        longint unsigned line;
        int channel;
        addr = chunk_address(1, 2, chunk);
        u_scoreboard.locate(layout_word(migration_granule, migration_mask, migration_channel_base), region_base[1], addr,
                            channel, line);
        if (channel_written(channel, line)) fail($sformatf("migrate_fault: page 2 was written in the new layout at line %h", line));
      end
      sweep_region(1);
      wait_quiet(10000, "migrate_fault, FAILED sweep");
      check_region_image(1, "migrate_fault, FAILED");
      ring_write_expect(region_register(1, 1), 32'h0600020, ANSWER_ERROR, "write to a FAILED region");
      start_migration(0, 0, 4'b0001, allocate_channel_pages(2, 4'b0001), 1, "migrate_fault, start for another region in FAILED");

      // resume
      ring_write_expect(REG_MIG_REGION, 32'h1, ANSWER_OK, "MIG_REGION");
      ring_write_expect(REG_MIG_LAYOUT, 32'h0204, ANSWER_OK, "MIG_LAYOUT");
      u_scoreboard.begin_migration(1, layout_word(migration_granule, migration_mask, migration_channel_base));
      ring_write_expect(REG_MIG_COMMAND, 32'h1, ANSWER_OK, "resume of the failed migration");
      finish_migration(MIG_DONE, 3, 30000.0, "migrate_fault, resume");
      check_region_image(1, "migrate_fault, resumed");

      // memory reset during COPY
      traffic_regions = '{0, 1};
      traffic_gap = 12;
      masters_pressure(90, 90, 95);
      traffic_background();
      start_migration(0, 1, 4'b0011, allocate_channel_pages(2, 4'b0011), 0, "migrate_fault, memory reset");
      wait_state(MIG_COPY, 20000.0, "migrate_fault, memory reset");
      wait_fclk(700);
      reset_pulse(1'b0, 1'b1, 1'b0, 50.0);
      finish_migration(MIG_DONE, 2, 30000.0, "migrate_fault, memory reset");
      traffic_halt();
      wait_quiet(20000, "migrate_fault, memory reset");
      sweep_region(0);
      wait_quiet(10000, "migrate_fault, memory reset sweep");
      check_region_image(0, "migrate_fault, memory reset");

      // R9 fabric reset during COPY
      traffic_background();
      start_migration(1, 2, 4'b1111, allocate_channel_pages(3, 4'b1111), 0, "migrate_fault, fabric reset");
      wait_pointer(1, 20000.0, "migrate_fault, fabric reset");
      wait_fclk(500);
      traffic_halt();
      reset_pulse(1'b1, 1'b0, 1'b0, 50.0);
      wait_ports_ready(2000.0, "migrate_fault, fabric reset");
      read_migration(state, region, reason);
      if (!(state == MIG_COPY || state == MIG_DONE) || region != 1) begin
        fail($sformatf("migrate_fault: after the fabric reset MIG_STATUS shows state %0d region %0d", state, region));
      end
      traffic_background();
      finish_migration(MIG_DONE, 3, 30000.0, "migrate_fault, fabric reset");
      traffic_halt();
      wait_quiet(20000, "migrate_fault, fabric reset");
      sweep_region(1);
      wait_quiet(10000, "migrate_fault, fabric reset sweep");
      check_region_image(1, "migrate_fault, fabric reset");

      // M6 write after a recorded page
      start_migration(0, 0, 4'b1000, allocate_channel_pages(2, 4'b1000), 0, "migrate_fault, M6");
      wait_pointer(1, 20000.0, "migrate_fault, M6");
      tags.delete();
      tags.push_back(write_random(0, 6, chunk_address(0, 0, 7), 6));
      u_scoreboard.require_new_layout(tags[0]);
      wait_write(tags[0], 3000, "migrate_fault, M6 write");
      reset_pulse(1'b1, 1'b0, 1'b0, 45.0);
      wait_ports_ready(2000.0, "migrate_fault, M6");
      finish_migration(MIG_DONE, 2, 30000.0, "migrate_fault, M6");
      wait_quiet(10000, "migrate_fault, M6");
      sweep_region(0);
      wait_quiet(10000, "migrate_fault, M6 sweep");
      check_region_image(0, "migrate_fault, M6");

      // ring reset during COPY
      traffic_background();
      start_migration(1, 0, 4'b0101, allocate_channel_pages(3, 4'b0101), 0, "migrate_fault, ring reset");
      wait_pointer(1, 20000.0, "migrate_fault, ring reset");
      reset_pulse(1'b0, 1'b0, 1'b1, 50.0);
      repeat (3) @(posedge rclk);
      wait_status_clear(2000.0, "migrate_fault, ring reset restore");
      read_migration(state, region, reason);
      if (!(state == MIG_COPY || state == MIG_DONE) || region != 1 || reason != 0) begin
        fail($sformatf("migrate_fault: after the ring reset MIG_STATUS shows state %0d region %0d reason %0d", state, region,
                       reason));
      end
      ring_read_expect(REG_MIG_REGION, 32'h0, "MIG_REGION after the ring reset");
      ring_read_expect(REG_MIG_LAYOUT, 32'h0, "MIG_LAYOUT after the ring reset");
      ring_read_expect(REG_MIG_CHANNEL_BASE, 32'h0, "MIG_CHANNEL_BASE after the ring reset");
      for (int r = 0; r < 2; r++) begin
        for (int index = 0; index < 4; index++) ring_read_expect(region_register(r, index), shadow[region_register(r, index) >> 2],
                                                                 "region register after the ring reset");
      end
      finish_migration(MIG_DONE, 3, 30000.0, "migrate_fault, ring reset");
      traffic_halt();
      wait_quiet(20000, "migrate_fault, ring reset");
      check_region_image(1, "migrate_fault, ring reset");

      // R18 stalled channel
      start_migration(0, 1, 4'b0110, allocate_channel_pages(2, 4'b0110), 0, "migrate_fault, R18");
      wait_state(MIG_COPY, 20000.0, "migrate_fault, R18");
      stalled = 1;
      case (stalled)
        1: u_channel1.write_ready_percent = 0;
        default: u_channel2.write_ready_percent = 0;
      endcase
      for (int chunk = 0; chunk < 16; chunk++) begin
        int channel;
        longint unsigned line;
        line_of(1, chunk_address(1, 2, chunk), channel, line);
        if (channel == stalled) tags.push_back(write_random(1, 7, chunk_address(1, 2, chunk) + 64'h40, 0));
      end
      wait_fclk(600);
      reset_pulse(1'b1, 1'b0, 1'b0, 50.0);
      wait_fclk(100);
      u_channel1.write_ready_percent = 100;
      u_channel2.write_ready_percent = 100;
      wait_ports_ready(2000.0, "migrate_fault, R18");
      finish_migration(MIG_DONE, 2, 30000.0, "migrate_fault, R18");
      wait_quiet(10000, "migrate_fault, R18");
      sweep_region(0);
      sweep_region(1);
      wait_quiet(10000, "migrate_fault, R18 sweep");
      check_region_image(0, "migrate_fault, R18 region 0");
      check_region_image(1, "migrate_fault, R18 region 1");
    endtask

    // forward_read run
    task wait_presented(input int tag, input int limit_cycles);
      int waited;
      waited = 0;
      while (!u_scoreboard.transfer_started(tag) && waited < limit_cycles) begin
        @(posedge fclk);
        waited++;
      end
    endtask

    // A master forwards the data of its read of one page into its earlier write to another page of the same
    // channel, and the other port reads the write's bytes in between. The channel model holds that read behind
    // the write, as a controller may, and returns reads in command order.
    task forward_into_write(input int r, input int writer, input int variant, input longint unsigned aside,
                                     input string what);
      longint unsigned destination;
      longint unsigned source;
      logic [7:0][255:0] prior;
      logic [7:0][255:0] forwarded;
      logic [7:0][31:0] strobes;
      logic [255:0] returned;
      longint unsigned queued;
      logic [7:0][255:0] queued_data;
      logic [7:0][31:0] queued_strobes;
      int write_tag;
      int queued_tag;
      int aside_tag;
      int meeting_tag;
      int source_tag;
      real start;
      destination = chunk_address(r, variant % 2 == 0 ? 0 : 3, 5 + variant) + 64'h40;
      queued = chunk_address(r, variant % 2 == 0 ? 3 : 0, 14);
      source = chunk_address(r, variant % 2 == 0 ? 2 : 1, 9 + variant);
      prior = reference_burst(destination, 0);
      forwarded = reference_burst(source, 0);
      strobes = '0;
      strobes[0] = '1;

      // write command ahead of its data
      write_tag = expect_write_only(writer, 40, destination, 0, 5, BURST_INCR, forwarded, strobes);
      push_write_address(writer, 40, destination, 0, 5, BURST_INCR, 1'b0);
      wait_presented(write_tag, 1000);
      if (!u_scoreboard.transfer_started(write_tag)) $display("%s: write command not presented before its data", what);

      // Other writes move while the data are held. The writer queues a second write behind the first, and the
      // other port writes another channel, so the write queue heads no longer match the incomplete write.
      random_payload(0, queued_data, queued_strobes);
      queued_tag = expect_write_only(writer, 43, queued, 0, 5, BURST_INCR, queued_data, queued_strobes);
      push_write_address(writer, 43, queued, 0, 5, BURST_INCR, 1'b0);
      aside_tag = write_random(1 - writer, 44, aside, 0);
      wait_write(aside_tag, 1000, {what, ", write on another channel"});
      wait_fclk(20);

      // read of the write's bytes from the other port
      u_scoreboard.mark_unknown(destination >> 5, 1);
      meeting_tag = issue_read(1 - writer, 41, destination, 0);
      u_scoreboard.capture_read(meeting_tag);
      wait_presented(meeting_tag, 300);
      if (!u_scoreboard.transfer_started(meeting_tag)) $display("%s: read of the write's bytes held inside the block", what);

      // the read whose data the write waits for
      source_tag = issue_read(writer, 42, source, 0);
      start = $realtime;
      while (!u_scoreboard.read_done(source_tag) && $realtime - start < 5000.0) @(posedge fclk);
      if (!u_scoreboard.read_done(source_tag)) begin
        fail($sformatf("%s: read at %h on port %0d not answered within 5000 ns while port %0d's write at %h waits for its data",
                       what, source, writer, writer, destination));
      end

      // The data go in after a hang as well, so that the run can go on.
      push_write_data(writer, 0, forwarded, strobes);
      push_write_data(writer, 0, queued_data, queued_strobes);
      wait_write(write_tag, 3000, {what, ", forwarding write"});
      wait_write(queued_tag, 3000, {what, ", queued write"});
      wait_read(meeting_tag, 3000, {what, ", read of the write's bytes"});
      wait_read(source_tag, 3000, {what, ", forwarded read"});
      if (u_scoreboard.read_returned.exists(meeting_tag)) begin
        returned = u_scoreboard.read_returned[meeting_tag][0];
        if (returned != prior[0] && returned != forwarded[0]) begin
          fail($sformatf("%s: read at %h returned %h, neither the old data %h nor the written %h", what, destination, returned,
                         prior[0], forwarded[0]));
        end
      end
      u_scoreboard.set_reference(destination, forwarded[0]);
      wait_quiet(3000, what);
    endtask

    task test_forward_read();
      int first_channel;
      run_limit = $realtime + 60000.0;
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      first_channel = random_below(4);
      add_region(5, 28'h0A00100, 2, 0, 4'b1111);
      for (int variant = 0; variant < 4; variant++) begin
        int channel;
        int writer;
        channel = (first_channel + variant) % 4;
        writer = variant % 2;
        add_region(4, 28'h0A00000 + 28'(16 * variant), 4, variant % 3, 4'b0001 << channel);
        forward_into_write(4, writer, variant, address_on_channels(5, ~(4'b0001 << channel), 2 * variant),
                           $sformatf("forward_read, port %0d forwarding on ch%0d", writer, channel));
        check_channel_image($sformatf("forward_read, variant %0d", variant));
      end
      disable_region(4);
      disable_region(5);
    endtask

    // forward_own_read run
    // The writer's own port reads the write's bytes first, and the forwarded read follows on the other port. The
    // channel model holds the first read behind the write, so the forwarded read must not reach the channel behind it.
    task forward_behind_own_read(input int r, input int writer, input string what);
      longint unsigned destination;
      longint unsigned source;
      logic [7:0][255:0] prior;
      logic [7:0][255:0] forwarded;
      logic [7:0][31:0] strobes;
      logic [255:0] returned;
      int write_tag;
      int meeting_tag;
      int source_tag;
      real start;
      destination = chunk_address(r, 0, random_below(16)) + 64'(32 * random_below(8));
      source = chunk_address(r, 2, random_below(16)) + 64'(32 * random_below(8));
      prior = reference_burst(destination, 0);
      forwarded = reference_burst(source, 0);
      strobes = '0;
      strobes[0] = '1;

      // write command ahead of its data
      write_tag = expect_write_only(writer, 50, destination, 0, 5, BURST_INCR, forwarded, strobes);
      push_write_address(writer, 50, destination, 0, 5, BURST_INCR, 1'b0);
      wait_presented(write_tag, 1000);
      if (!u_scoreboard.transfer_started(write_tag)) $display("%s: write command not presented before its data", what);

      // read of the write's bytes on the writer's port
      u_scoreboard.mark_unknown(destination >> 5, 1);
      meeting_tag = issue_read(writer, 51, destination, 0);
      u_scoreboard.capture_read(meeting_tag);
      wait_presented(meeting_tag, 300);
      if (!u_scoreboard.transfer_started(meeting_tag)) $display("%s: read of the write's bytes held inside the block", what);

      // forwarded read on the other port
      source_tag = issue_read(1 - writer, 52, source, 0);
      start = $realtime;
      while (!u_scoreboard.read_done(source_tag) && $realtime - start < 2000.0) @(posedge fclk);
      if (!u_scoreboard.read_done(source_tag)) begin
        fail($sformatf("%s: read at %h on port %0d not answered within 2000 ns behind port %0d's read of its own write at %h, which waits for that data",
                       what, source, 1 - writer, writer, destination));
      end

      // The data go in after a hang as well, so that the run can go on.
      push_write_data(writer, 0, forwarded, strobes);
      wait_write(write_tag, 3000, {what, ", forwarding write"});
      wait_read(meeting_tag, 3000, {what, ", read of the write's bytes"});
      wait_read(source_tag, 3000, {what, ", forwarded read"});
      if (u_scoreboard.read_returned.exists(meeting_tag)) begin
        returned = u_scoreboard.read_returned[meeting_tag][0];
        if (returned != prior[0] && returned != forwarded[0]) begin
          fail($sformatf("%s: read at %h returned %h, neither the old data %h nor the written %h", what, destination, returned,
                         prior[0], forwarded[0]));
        end
      end
      u_scoreboard.set_reference(destination, forwarded[0]);
      wait_quiet(3000, what);
    endtask

    // four variants, each port the writer twice, on four channels
    task forward_variants(input bit from_block, input logic [27:0] base, input string name);
      int first_channel;
      run_limit = $realtime + 30000.0;
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      first_channel = random_below(4);
      for (int variant = 0; variant < 4; variant++) begin
        int channel;
        int writer;
        string what;
        channel = (first_channel + variant) % 4;
        writer = variant % 2;
        what = $sformatf("%s, port %0d forwarding on ch%0d", name, writer, channel);
        add_region(4, base + 28'(16 * variant), 4, variant % 3, 4'b0001 << channel);
        if (from_block) begin
          forward_from_block(4, writer, what);
        end else begin
          forward_behind_own_read(4, writer, what);
        end
        check_channel_image($sformatf("%s, variant %0d", name, variant));
      end
      disable_region(4);
    endtask

    task test_forward_own_read();
      forward_variants(1'b0, 28'h0A00200, "forward_own_read");
    endtask

    // forward_block_read run
    // The forwarded read takes other bytes of the write's 256-byte block through the other port. Those bytes are not
    // the write's, so nothing may hold the read behind it.
    task forward_from_block(input int r, input int writer, input string what);
      longint unsigned block;
      longint unsigned destination;
      longint unsigned source;
      logic [7:0][255:0] forwarded;
      logic [7:0][31:0] strobes;
      int first;
      int write_tag;
      int source_tag;
      real start;
      block = chunk_address(r, random_below(4), random_below(16));
      first = random_below(8);
      destination = block + 64'(32 * first);
      source = block + 64'(32 * ((first + 1 + random_below(7)) % 8));
      forwarded = reference_burst(source, 0);
      strobes = '0;
      strobes[0] = '1;

      // write command ahead of its data
      write_tag = expect_write_only(writer, 53, destination, 0, 5, BURST_INCR, forwarded, strobes);
      push_write_address(writer, 53, destination, 0, 5, BURST_INCR, 1'b0);
      wait_presented(write_tag, 1000);
      if (!u_scoreboard.transfer_started(write_tag)) $display("%s: write command not presented before its data", what);

      // forwarded read of the neighbouring bytes
      source_tag = issue_read(1 - writer, 54, source, 0);
      start = $realtime;
      while (!u_scoreboard.read_done(source_tag) && $realtime - start < 2000.0) @(posedge fclk);
      if (!u_scoreboard.read_done(source_tag)) begin
        fail($sformatf("%s: read at %h on port %0d, in the 256-byte block of port %0d's write at %h but not its bytes, not answered within 2000 ns while the write waits for that data",
                       what, source, 1 - writer, writer, destination));
      end

      // The data go in after a hang as well, so that the run can go on.
      push_write_data(writer, 0, forwarded, strobes);
      wait_write(write_tag, 3000, {what, ", forwarding write"});
      wait_read(source_tag, 3000, {what, ", forwarded read"});
      u_scoreboard.set_reference(destination, forwarded[0]);
      wait_quiet(3000, what);
    endtask

    task test_forward_block_read();
      forward_variants(1'b1, 28'h0A00300, "forward_block_read");
    endtask

    // migrate_traffic and migrate_pressure runs
    int beats_taken [0:3];
    bit counting_beats = 1'b0;
    bit stream_stop = 1'b0;

    // write beats each channel takes
    task count_write_beats();
      for (int c = 0; c < 4; c++) beats_taken[c] = 0;
      counting_beats = 1'b1;
      fork
        while (counting_beats) begin
          @(posedge mclk);
          if (ch0_wvalid && ch0_wready) beats_taken[0]++;
          if (ch1_wvalid && ch1_wready) beats_taken[1]++;
          if (ch2_wvalid && ch2_wready) beats_taken[2]++;
          if (ch3_wvalid && ch3_wready) beats_taken[3]++;
        end
      join_none
    endtask

    function int page_copy_writes(input int page);
      int count;
      count = 0;
      for (int c = 0; c < 4; c++) count += u_scoreboard.copies_seen(1'b1, c, page);
      return count;
    endfunction

    // Polls the pointer and the state until DONE or FAILED, and gives up when the pointer stays put for longer
    // than a page may take.
    task walk_pages(input int pages, input real page_limit_ns, input string what, output bit stalled);
      real moved_at;
      int last_pointer;
      int pointer;
      int state;
      int region;
      int reason;
      stalled = 1'b0;
      last_pointer = 0;
      moved_at = $realtime;
      forever begin
        read_migration(state, region, reason);
        read_pointer(pointer);
        if (pointer != last_pointer) begin
          if (pointer < last_pointer || pointer > pages) begin
            fail($sformatf("%s: MIG_POINTER went from %0d to %0d in a region of %0d pages", what, last_pointer, pointer, pages));
          end
          last_pointer = pointer;
          moved_at = $realtime;
        end
        if (state == MIG_DONE || state == MIG_FAILED) return;
        if ($realtime - moved_at > page_limit_ns) begin
          fail($sformatf("%s: page %0d never done, MIG_POINTER stays at %0d and MIG_STATUS at state %0d for %0.0f ns",
                         what, pointer, pointer, state, page_limit_ns));
          stalled = 1'b1;
          return;
        end
        repeat (20) @(posedge rclk);
      end
    endtask

    // After a stall a fabric reset makes the copy start the page again, so the run can go on.
    task recover_stall(input string what);
      traffic_halt();
      channels_pressure(100, 100, 0, 64);
      reset_pulse(1'b1, 1'b0, 1'b0, 50.0);
      wait_ports_ready(2000.0, what);
    endtask

    function int page_copy_reads(input int page);
      int count;
      count = 0;
      for (int c = 0; c < 4; c++) count += u_scoreboard.copies_seen(1'b0, c, page);
      return count;
    endfunction

    // Once the copy writes of a page to the channel are all presented, other writes to that channel follow until
    // about the given number of channel beats have passed there. Random traffic pauses from the page's first copy
    // read until then, so that no request held for the page stands in the way of these writes.
    task stream_after_copy(input int stream_region, input int channel, input int pages, input int beats,
                           input string what);
      int next_chunk;
      next_chunk = 0;
      for (int page = 0; page < pages && !stream_stop; page++) begin
        int due;
        int first_beats;
        int tags [0:1];
        tags = '{-1, -1};
        due = u_scoreboard.copy_writes_due(migration_region, channel, page);
        while (!stream_stop && page_copy_reads(page) == 0) @(posedge fclk);
        traffic_pause[0] = 1'b1;
        traffic_pause[1] = 1'b1;
        while (!stream_stop && u_scoreboard.copies_seen(1'b1, channel, page) < due) @(posedge fclk);
        first_beats = beats_taken[channel];

        // at most one write of 16 channel beats in flight per port
        while (!stream_stop && page_copy_writes(page) < 16) begin
          int in_flight;
          in_flight = 0;
          for (int port = 0; port < 2; port++) begin
            if (tags[port] >= 0 && !u_scoreboard.write_done(tags[port])) in_flight++;
          end
          if (beats_taken[channel] - first_beats + 16 * in_flight >= beats) break;
          for (int port = 0; port < 2; port++) begin
            if ((tags[port] < 0 || u_scoreboard.write_done(tags[port]))
                && beats_taken[channel] - first_beats + 16 * (in_flight + 1) <= beats + 15) begin
              longint unsigned addr;
              addr = chunk_address(stream_region, next_chunk / 16, next_chunk % 16);
              next_chunk = (next_chunk + 1) % (16 * region_pages[stream_region]);
              if (u_scoreboard.write_allowed(port, addr, 8)) begin
                tags[port] = write_random(port, 110 + port, addr, 7);
                in_flight++;
              end
            end
          end
          @(posedge fclk);
        end
        traffic_pause[0] = 1'b0;
        traffic_pause[1] = 1'b0;
        while (!stream_stop && page_copy_writes(page) < 16) @(posedge fclk);
        if (!stream_stop) begin
          $display("%s: page %0d, %0d write beats on ch%0d from its copy writes there to the page's last copy write", what,
                   page, beats_taken[channel] - first_beats, channel);
        end
      end
      traffic_pause[0] = 1'b0;
      traffic_pause[1] = 1'b0;
    endtask

    task test_migrate_traffic();
      bit stalled;
      string what;
      run_limit = $realtime + 80000.0;
      what = "migrate_traffic";
      channels_pressure(100, 100, 0, 64);
      add_region(4, 28'h0B00000, 4, 1, 4'b0110);
      add_region(5, 28'h0B00010, 2, 0, 4'b0001);
      add_region(6, 28'h0B00020, 2, 1, 4'b1111);
      fill_region(4);
      wait_quiet(10000, {what, ", fill"});

      // Granule 2 on four channels sends chunks 0 to 3 of each page to ch0 and the other twelve elsewhere.
      traffic_regions = '{4, 6};
      traffic_gap = 20;
      masters_pressure(90, 90, 95);
      count_write_beats();
      traffic_background();
      start_migration(4, 2, 4'b1111, allocate_channel_pages(4, 4'b1111), 0, what);
      stream_stop = 1'b0;
      fork
        stream_after_copy(5, 0, 4, 176, what);
        begin
          walk_pages(4, 10000.0, what, stalled);
          stream_stop = 1'b1;
        end
      join
      counting_beats = 1'b0;
      if (stalled) recover_stall(what);
      finish_migration(MIG_DONE, 4, 30000.0, what);
      traffic_halt();
      masters_pressure(100, 100, 100);
      wait_quiet(20000, {what, ", after DONE"});
      sweep_region(4);
      wait_quiet(10000, {what, ", sweep"});
      check_region_image(4, {what, ", region 4 in its new layout"});
      for (int r = 4; r < 7; r++) disable_region(r);
    endtask

    function void channel_ready_percent(input int channel, input int command_percent, input int write_percent);
      case (channel)
        0: begin
          u_channel0.command_ready_percent = command_percent;
          u_channel0.write_ready_percent = write_percent;
        end
        1: begin
          u_channel1.command_ready_percent = command_percent;
          u_channel1.write_ready_percent = write_percent;
        end
        2: begin
          u_channel2.command_ready_percent = command_percent;
          u_channel2.write_ready_percent = write_percent;
        end
        default: begin
          u_channel3.command_ready_percent = command_percent;
          u_channel3.write_ready_percent = write_percent;
        end
      endcase
    endfunction

    // The copy write of chunk 0 of each page goes to ch0 and that of chunk 1 to ch1. Both channels stop after the
    // same number of write beats of their chunk, which leaves the last beats of both chunks inside the block, and
    // then take write beats again from the same mclk edge at full rate, so both copy writes end in one cycle.
    // Outside this the two channels take commands and beats at random like the others.
    task pinch_copy_writes(input int pages, input int beats, input int command_percent, input int write_percent,
                           input string what);
      for (int page = 0; page < pages && !stream_stop; page++) begin
        int first [0:1];
        int taken [0:1];
        bit missed;
        missed = 1'b0;
        while (!stream_stop && page_copy_reads(page) == 0) @(posedge fclk);
        channel_ready_percent(0, 100, 100);
        channel_ready_percent(1, 100, 100);
        for (int channel = 0; channel < 2 && !stream_stop && !missed; channel++) begin
          int waited;
          waited = 0;
          while (!stream_stop && u_scoreboard.copies_seen(1'b1, channel, page) == 0 && waited < 3000) begin
            @(posedge mclk);
            waited++;
          end
          missed = u_scoreboard.copies_seen(1'b1, channel, page) == 0;
          first[channel] = beats_taken[channel];
          while (!stream_stop && !missed && beats_taken[channel] - first[channel] < beats) @(posedge mclk);
          #0.1;
          if (!missed) channel_stall(channel, 1'b1);
        end

        // A block that keeps chunk 0 until ch0 takes more of it never presents chunk 1 while ch0 is held, which
        // the interface allows. That page then goes without the pinch.
        if (missed) begin
          channel_stall(0, 1'b0);
          $display("%s: page %0d, no copy write on ch1 while ch0 was held", what, page);
        end

        // a read of the page, held until the page is done
        if (!stream_stop) void'(issue_read(page % 2, 120, chunk_address(migration_region, page, 9), 3));
        wait_fclk(200);
        for (int channel = 0; channel < 2; channel++) taken[channel] = beats_taken[channel] - first[channel];
        @(posedge mclk);
        #0.1;
        channel_stall(0, 1'b0);
        channel_stall(1, 1'b0);
        wait_fclk(100);
        channel_ready_percent(0, command_percent, write_percent);
        channel_ready_percent(1, command_percent, write_percent);
        if (!stream_stop && !missed) begin
          $display("%s: page %0d, ch0 and ch1 held after %0d and %0d beats of their copy writes", what, page, taken[0],
                   taken[1]);
        end
      end
      channel_stall(0, 1'b0);
      channel_stall(1, 1'b0);
    endtask

    task test_migrate_pressure();
      bit stalled;
      string what;
      run_limit = $realtime + 60000.0;
      what = "migrate_pressure";
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      add_region(7, 28'h0B00040, 3, 1, 4'b1100);
      fill_region(7);
      wait_quiet(10000, {what, ", fill"});

      // random back-pressure on all four channels
      channels_pressure(60, 45, 0, 64);
      count_write_beats();
      start_migration(7, 0, 4'b1111, allocate_channel_pages(3, 4'b1111), 0, what);
      stream_stop = 1'b0;
      fork
        pinch_copy_writes(3, 5, 60, 45, what);
        begin
          walk_pages(3, 10000.0, what, stalled);
          stream_stop = 1'b1;
        end
      join
      counting_beats = 1'b0;
      if (stalled) recover_stall(what);
      channels_pressure(100, 100, 0, 64);
      finish_migration(MIG_DONE, 3, 30000.0, what);
      sweep_region(7);
      wait_quiet(10000, {what, ", sweep"});
      check_region_image(7, {what, ", region 7 in its new layout"});
      disable_region(7);
    endtask

    // reset runs
    function void channel_write_ready(input int channel, input int percent);
      case (channel)
        0: u_channel0.write_ready_percent = percent;
        1: u_channel1.write_ready_percent = percent;
        2: u_channel2.write_ready_percent = percent;
        default: u_channel3.write_ready_percent = percent;
      endcase
    endfunction

    function void clear_error_lines();
      for (int c = 0; c < 4; c++) begin
        longint unsigned line;
        longint unsigned lines [$];
        if (u_scoreboard.error_lines[c].first(line)) begin
          do lines.push_back(line); while (u_scoreboard.error_lines[c].next(line));
        end
        foreach (lines[i]) set_error_line(c, lines[i], 0);
      end
    endfunction

    // first access after a reset
    task first_access(input int r, input string what);
      int tags [$];
      int waited;
      tags.push_back(issue_read(0, 11, chunk_address(r, 0, 2), 3));
      tags.push_back(write_random(1, 12, chunk_address(r, 0, 4), 7));
      tags.push_back(write_random(0, 13, chunk_address(r, 0, 6) + 64'h20, 0));
      tags.push_back(issue_read(1, 14, chunk_address(r, 0, 8), 7));
      waited = 0;
      while (waited < 4000 && !(fab0_arvalid && fab0_arready)) begin
        @(posedge fclk);
        waited++;
      end
      $display("%s: first AR taken %0.1f cycles after the reset ended", what, ($realtime - released_at) / fclk_period);
      wait_quiet(6000, what);
    endtask

    task test_reset_fabric();
      longint unsigned addr;
      logic [7:0][255:0] data;
      logic [7:0][31:0] strobes;
      int tag;
      int waited;
      longint unsigned padded;
      run_limit = 100000.0;
      add_region(0, 28'h0700000, 4, 0, 4'b1111);
      add_region(1, 28'h0700010, 2, 3, 4'b0100);
      traffic_regions = '{0, 1};

      // R7 after 6 of 16 beats
      addr = chunk_address(0, 1, 1);
      random_payload(7, data, strobes);
      tag = expect_write_only(0, 1, addr, 7, 5, BURST_INCR, data, strobes);
      push_write_address(0, 1, addr, 7, 5, BURST_INCR, 1'b0);
      for (int beat = 0; beat < 3; beat++) u_port0.push_write_beat(data[beat], strobes[beat], 1'b0);
      waited = 0;
      while (u_scoreboard.write_command_beat[1] != 6 && waited < 3000) begin
        @(posedge fclk);
        waited++;
      end
      if (u_scoreboard.write_command_beat[1] != 6) fail("reset_fabric R7: channel 1 never took 6 beats of the write");
      wait_fclk(20);
      padded = u_scoreboard.relaxed_beats_padded;
      reset_pulse(1'b1, 1'b0, 1'b0, 50.0);
      wait_ports_ready(2000.0, "reset_fabric R7");
      if (u_scoreboard.relaxed_beats_padded - padded != 10) begin
        fail($sformatf("reset_fabric R7: %0d of the 10 missing beats came with wmask 0", u_scoreboard.relaxed_beats_padded - padded));
      end
      wait_quiet(3000, "reset_fabric R7, padding");

      // later writes to channel 1
      for (int i = 0; i < 8; i++) void'(write_random(i % 2, i, chunk_address(0, i % 4, 1 + 4 * (i / 4)), 7));
      wait_quiet(5000, "reset_fabric R7, writes after");
      for (int i = 0; i < 8; i++) void'(issue_read(1 - i % 2, i, chunk_address(0, i % 4, 1 + 4 * (i / 4)), 7));
      wait_quiet(5000, "reset_fabric R7, reads after");
      check_channel_image("reset_fabric R7");

      // resets in mid-traffic
      channels_pressure(80, 80, 5, 8);
      masters_pressure(90, 90, 90);
      for (int trial = 0; trial < 3; trial++) begin
        traffic_background();
        wait_fclk(400 + random_below(400));
        reset_pulse(1'b1, 1'b0, 1'b0, 40.0 + real'(random_below(30)));
        wait_ports_ready(2000.0, "reset_fabric, mid-traffic");
        wait_fclk(600);
        traffic_halt();
        wait_quiet(20000, $sformatf("reset_fabric, mid-traffic %0d", trial));
        check_channel_image($sformatf("reset_fabric, mid-traffic %0d", trial));
      end

      // first access
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      reset_pulse(1'b1, 1'b0, 1'b0, 40.0);
      first_access(0, "reset_fabric, first access");
      check_channel_image("reset_fabric");
    endtask

    task test_reset_memory();
      real released;
      run_limit = 100000.0;
      add_region(0, 28'h0710000, 4, 0, 4'b1111);
      add_region(1, 28'h0710010, 3, 1, 4'b0110);
      traffic_regions = '{0, 1};

      // R8 in mid-traffic
      masters_pressure(100, 100, 100);
      channels_pressure(90, 90, 5, 16);
      for (int trial = 0; trial < 3; trial++) begin
        traffic_background();
        wait_fclk(500 + random_below(500));
        reset_pulse(1'b0, 1'b1, 1'b0, 50.0 + real'(random_below(40)));
        released = $realtime;
        wait_ports_ready(1000.0, "reset_memory, mid-traffic");
        $display("reset_memory: ports ready %0.1f cycles after the reset ended", ($realtime - released) / fclk_period);
        wait_fclk(800);
        traffic_halt();
        wait_quiet(20000, $sformatf("reset_memory, mid-traffic %0d", trial));
        check_channel_image($sformatf("reset_memory, mid-traffic %0d", trial));
      end

      // first access
      channels_pressure(100, 100, 0, 64);
      fork
        reset_pulse(1'b0, 1'b1, 1'b0, 60.0);
        begin
          #20;
          first_access(1, "reset_memory, first access");
        end
      join
      check_channel_image("reset_memory");
    endtask

    // ring traffic
    bit ring_busy = 1'b0;

    task ring_activity();
      ring_busy = 1'b1;
      while (ring_busy) begin
        int tag;
        int kind;
        logic [31:0] data;
        case (random_below(5))
          0: tag = u_ring.queue_packet(KIND_READ, STATION, 10'(region_register(random_below(8), random_below(4))), 32'h0);
          // rewriting the disabled region 7 changes nothing, yet flushes both request pipelines
          4: tag = u_ring.queue_packet(KIND_WRITE, STATION, 10'(region_register(7, random_below(4))), 32'h0);
          1: tag = u_ring.queue_packet(KIND_READ, STATION, REG_ID, 32'h0);
          2: tag = u_ring.queue_packet(2'(random_below(4)), 6'(2 + random_below(60)), 10'(random_below(1024)), 32'(random_next()));
          default: tag = u_ring.queue_packet(2'(2 + random_below(2)), STATION, 10'(random_below(1024)), 32'(random_next()));
        endcase
        repeat (1 + random_below(3)) @(posedge rclk);
      end
    endtask

    task check_all_registers(input string what);
      for (int r = 0; r < 8; r++) begin
        for (int index = 0; index < 4; index++) begin
          ring_read_expect(region_register(r, index), shadow[region_register(r, index) >> 2], what);
        end
      end
    endtask

    task test_reset_ring();
      int tags [$];
      int kind;
      logic [31:0] data;
      int first_answer;
      run_limit = 100000.0;
      add_region(0, 28'h0720000, 4, 0, 4'b1111);
      add_region(1, 28'h0720010, 3, 1, 4'b1001);
      add_region(5, 28'h0720020, 2, 4, 4'b0010);
      traffic_regions = '{0, 1, 5};
      masters_pressure(90, 90, 90);
      channels_pressure(90, 90, 5, 16);
      ring_write_expect(REG_MIG_REGION, 32'h5, ANSWER_OK, "MIG_REGION");
      ring_write_expect(REG_MIG_LAYOUT, 32'h0301, ANSWER_OK, "MIG_LAYOUT");

      for (int trial = 0; trial < 2; trial++) begin
        traffic_background();
        fork
          ring_activity();
          begin
            wait_fclk(500 + random_below(300));
            reset_pulse(1'b0, 1'b0, 1'b1, 50.0 + real'(random_below(30)));
            ring_busy = 1'b0;

            // first slots after the reset
            tags.delete();
            for (int i = 0; i < 8; i++) begin
              tags.push_back(u_ring.queue_packet(KIND_READ, STATION, REG_STATUS, 32'h0));
              void'(u_ring.queue_packet(KIND_WRITE, 6'd9, 10'h3C, 32'(i)));
            end
          end
        join
        first_answer = -1;
        foreach (tags[i]) begin
          u_ring.wait_answer(tags[i], kind, data);
          if (kind >= 0 && first_answer < 0) first_answer = i;
          if (kind == ANSWER_OK && data[1]) fail("reset_ring: STATUS answered with restoring set instead of an error response");
        end
        $display("reset_ring: first request answered in slot %0d after the reset", 2 * first_answer + 1);
        wait_status_clear(2000.0, "reset_ring, restore");
        check_all_registers("reset_ring, registers restored from the unit");
        ring_read_expect(REG_MIG_REGION, 32'h0, "MIG_REGION after the ring reset");
        ring_read_expect(REG_MIG_LAYOUT, 32'h0, "MIG_LAYOUT after the ring reset");
        ring_read_expect(REG_MIG_STATUS, 32'h0, "MIG_STATUS after the ring reset");
        ring_read_expect(REG_ID, ID_VALUE, "ID after the ring reset");
        wait_fclk(500);
        traffic_halt();
        wait_quiet(20000, $sformatf("reset_ring %0d", trial));
        check_channel_image($sformatf("reset_ring %0d", trial));
      end

      // A reset of one side while the other side is being restored leaves the defaults, in either order.
      for (int order = 0; order < 2; order++) begin
        int errors_before;
        string what;
        what = order == 0 ? "reset_ring, ring reset while the unit is restored"
                          : "reset_ring, fabric reset while the station is restored";
        reset_pulse(order == 0, 1'b0, order == 1, 50.0);
        #(20.0 + 40.0 * order);
        reset_pulse(order == 1, 1'b0, order == 0, 50.0);
        repeat (4) @(posedge rclk);
        wait_ports_ready(3000.0, what);
        wait_status_clear(3000.0, what);
        forget_registers();
        errors_before = total_errors();
        check_all_registers(what);
        ring_read_expect(REG_MIG_STATUS, 32'h0, what);

        // traffic is judged against the defaults, so it follows only when the registers show them
        if (total_errors() == errors_before) first_access(0, what);
        else $display("%s: registers are not the defaults, so no traffic follows", what);
        if (order == 0) begin
          add_region(0, 28'h0720000, 4, 0, 4'b1111);
          add_region(1, 28'h0720010, 3, 1, 4'b1001);
          add_region(5, 28'h0720020, 2, 4, 4'b0010);
        end
      end
    endtask

    // reset_min run
    task restore_regions_after(input bit fabric, input bit ring);
      if (fabric && ring) begin
        forget_registers();
        add_region(0, 28'h0730000, 3, 0, 4'b1111);
        add_region(1, 28'h0730010, 2, 2, 4'b0101);
      end
    endtask

    task recover(input bit fabric, input bit memory, input bit ring, input string what);
      if (fabric || memory) wait_ports_ready(2000.0, what);
      if (ring || fabric) begin
        repeat (4) @(posedge rclk);
        wait_status_clear(2000.0, what);
      end
      restore_regions_after(fabric, ring);
    endtask

    task test_reset_min();
      longint unsigned trial_seed;
      int tag;
      run_limit = 150000.0;
      add_region(0, 28'h0730000, 3, 0, 4'b1111);
      add_region(1, 28'h0730010, 2, 2, 4'b0101);
      traffic_regions = '{0, 1};
      masters_pressure(90, 90, 90);
      channels_pressure(85, 85, 5, 12);

      // random start states
      for (int kind = 0; kind < 4; kind++) begin
        for (int trial = 0; trial < 2; trial++) begin
          bit fabric;
          bit memory;
          bit ring;
          fabric = kind == 0 || kind == 3;
          memory = kind == 1 || kind == 3;
          ring = kind == 2 || kind == 3;
          trial_seed = random_next();
          reseed(trial_seed);
          $display("reset_min: reset %0d%0d%0d (fabric, memory, ring) from traffic of seed %0d", fabric, memory, ring, trial_seed);
          traffic_background();
          wait_fclk(200 + random_below(600));
          #(real'(random_below(900)) / 1000.0);
          if (fabric) traffic_halt();
          reset_pulse(fabric, memory, ring, RESET_MINIMUM);
          if (!fabric) traffic_halt();
          recover(fabric, memory, ring, "reset_min, random state");
          first_access(0, "reset_min, first access");
          check_channel_image("reset_min, random state");
        end
      end

      // request path sweep
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      for (int kind = 0; kind < 3; kind++) begin
        for (int delay = 0; delay < (kind == 2 ? 14 : 14); delay += (kind == 2 ? 4 : 1)) begin
          bit fabric;
          bit memory;
          fabric = kind != 1;
          memory = kind != 0;
          tag = write_random(delay % 2, 1, chunk_address(0, delay % 3, delay % 16), 7);
          while (!u_scoreboard.write_handshake_time.exists(tag) && !u_scoreboard.write_done(tag)) @(posedge fclk);
          wait_fclk(delay);
          reset_pulse(fabric, memory, kind == 2, RESET_MINIMUM);
          recover(fabric, memory, kind == 2, "reset_min, request path");
          first_access(0, $sformatf("reset_min, request path, kind %0d delay %0d", kind, delay));
        end
      end

      // return path sweep
      for (int kind = 0; kind < 3; kind++) begin
        for (int delay = 0; delay < 12; delay += (kind == 2 ? 4 : 1)) begin
          bit fabric;
          bit memory;
          fabric = kind != 1;
          memory = kind != 0;
          tag = issue_read(delay % 2, 2, chunk_address(1, delay % 2, delay), 7);
          while (!u_scoreboard.read_channel_done_time.exists(tag) && !u_scoreboard.read_done(tag)) @(posedge fclk);
          wait_fclk(delay);
          reset_pulse(fabric, memory, kind == 2, RESET_MINIMUM);
          recover(fabric, memory, kind == 2, "reset_min, return path");
          first_access(1, $sformatf("reset_min, return path, kind %0d delay %0d", kind, delay));
        end
      end
      check_channel_image("reset_min");
    endtask

    // migrate_restart run
    task set_migration_target(input int r, input int granule, input logic [3:0] mask, input logic [21:0] channel_base);
      ring_write_expect(REG_MIG_REGION, 32'(r), ANSWER_OK, "MIG_REGION");
      ring_write_expect(REG_MIG_LAYOUT, 32'(granule) | (32'(mask) << 8), ANSWER_OK, "MIG_LAYOUT");
      ring_write_expect(REG_MIG_CHANNEL_BASE, 32'(channel_base), ANSWER_OK, "MIG_CHANNEL_BASE");
      migration_region = r;
      migration_granule = granule;
      migration_mask = mask;
      migration_channel_base = channel_base;
    endtask

    task check_migrated_region(input int r, input string what);
      sweep_region(r);
      wait_quiet(10000, what);
      check_region_image(r, what);
    endtask

    function logic [3:0] other_pair(input int r);
      return region_mask[r] == 4'b0011 ? 4'b1100 : 4'b0011;
    endfunction

    // Rewrites of disabled regions put descriptor messages ahead of the station's own start message, so a copy
    // begun on the restore has moved past chunk 0 when that message reaches the unit.
    task rewrite_disabled_regions(input int count);
      for (int r = 7; r > 7 - count; r--) begin
        ring_write_expect(region_register(r, 2), 32'h0, ANSWER_OK, "rewrite of a disabled region");
      end
    endtask

    task test_migrate_restart();
      real start_delays [0:8];
      int start_rewrites [0:8];
      real resume_delays [0:4];
      int resume_rewrites [0:4];
      int granules [0:5];
      logic [3:0] masks [0:5];
      int target_granules [0:5];
      logic [3:0] target_masks [0:5];
      run_limit = $realtime + 100000.0;
      start_delays = '{60.0, 150.0, 250.0, 60.0, 110.0, 160.0, 210.0, 250.0, 2000.0};
      start_rewrites = '{0, 0, 0, 2, 2, 2, 2, 2, 2};
      resume_delays = '{0.0, 60.0, 0.0, 60.0, 2000.0};
      resume_rewrites = '{0, 0, 2, 2, 0};
      granules = '{1, 0, 2, 1, 0, 4};
      masks = '{4'b0011, 4'b0001, 4'b0101, 4'b1100, 4'b0010, 4'b0011};
      target_granules = '{1, 0, 0, 1, 3, 1};
      target_masks = '{4'b1100, 4'b0100, 4'b1010, 4'b0011, 4'b1000, 4'b0100};
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      for (int r = 5; r < 8; r++) disable_region(r);

      // start written while the unit is restored
      foreach (start_delays[trial]) begin
        string what;
        int i;
        i = trial % 6;
        what = $sformatf("migrate_restart, start %0.0f ns after a fabric reset, %0d rewrites", start_delays[trial],
                         start_rewrites[trial]);
        add_region(4, 28'h0740000, 1, granules[i], masks[i]);
        set_migration_target(4, target_granules[i], target_masks[i], allocate_channel_pages(1, target_masks[i]));
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        #(start_delays[trial]);
        rewrite_disabled_regions(start_rewrites[trial]);
        u_scoreboard.begin_migration(4, layout_word(migration_granule, migration_mask, migration_channel_base));
        ring_write_expect(REG_MIG_COMMAND, 32'h1, ANSWER_OK, what);
        wait_ports_ready(3000.0, what);
        finish_migration(MIG_DONE, 1, 20000.0, what);
        check_migrated_region(4, what);
      end

      // resume from FAILED right after a fabric reset
      foreach (resume_delays[trial]) begin
        string what;
        what = $sformatf("migrate_restart, resume %0.0f ns after a fabric reset, %0d rewrites", resume_delays[trial],
                         resume_rewrites[trial]);
        add_region(5, 28'h0740010 + 28'(16 * trial), 2, granules[trial], masks[trial]);
        arm_copy_error(5, 1, 3 + trial, 2);
        start_migration(5, target_granules[trial], target_masks[trial], allocate_channel_pages(2, target_masks[trial]), 0,
                        what);
        finish_migration(MIG_FAILED, 1, 20000.0, what);
        clear_error_lines();
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        #(resume_delays[trial]);
        ring_write_expect(REG_MIG_REGION, 32'h5, ANSWER_OK, "MIG_REGION");
        rewrite_disabled_regions(resume_rewrites[trial]);
        u_scoreboard.begin_migration(5, layout_word(migration_granule, migration_mask, migration_channel_base));
        ring_write_expect(REG_MIG_COMMAND, 32'h1, ANSWER_OK, what);
        wait_ports_ready(3000.0, what);
        finish_migration(MIG_DONE, 2, 20000.0, what);
        check_migrated_region(5, what);
      end
    endtask

    // migrate_resume_held run
    function void channel_read_latency(input int channel, input int cycles);
      case (channel)
        0: u_channel0.read_latency = cycles;
        1: u_channel1.read_latency = cycles;
        2: u_channel2.read_latency = cycles;
        default: u_channel3.read_latency = cycles;
      endcase
    endfunction

    real held_at = 0.0;
    bit copy_presented [0:15];
    bit watching_copies = 1'b0;

    // copy writes of one target page as presented on its channel
    task watch_copy_writes(input int channel, input longint unsigned first_line);
      for (int chunk = 0; chunk < 16; chunk++) copy_presented[chunk] = 1'b0;
      watching_copies = 1'b1;
      fork
        while (watching_copies) begin
          logic valid;
          logic write;
          logic [33:0] addr;
          logic [3:0] len;
          longint unsigned line;
          @(posedge mclk);
          case (channel)
            0: {valid, write, addr, len} = {ch0_cmd_valid, ch0_cmd_write, ch0_cmd_addr, ch0_cmd_len};
            1: {valid, write, addr, len} = {ch1_cmd_valid, ch1_cmd_write, ch1_cmd_addr, ch1_cmd_len};
            2: {valid, write, addr, len} = {ch2_cmd_valid, ch2_cmd_write, ch2_cmd_addr, ch2_cmd_len};
            default: {valid, write, addr, len} = {ch3_cmd_valid, ch3_cmd_write, ch3_cmd_addr, ch3_cmd_len};
          endcase
          line = longint'(addr[33:4]);
          if (valid && write && len == 4'd15 && line >= first_line && line < first_line + 256 && line % 16 == 0) begin
            copy_presented[(line - first_line) / 16] = 1'b1;
          end
        end
      join_none
    endtask

    // A copy stops in FAILED at chunk k of page 0 while the target channel holds wready low after 5 beats of the
    // copy write of chunk k - 1. Software resumes at once, and the old channel then answers reads after 400 cycles,
    // so the resumed copy is still reading when the held write completes. The resumed copy must present the copy
    // writes of all sixteen chunks before the pointer moves.
    task resume_behind_held_write(input int trial, input int chunk, input int source, input int target,
                                  input real stall_ns);
      string what;
      longint unsigned hold_at;
      logic [21:0] target_base;
      string missing;
      int state;
      int region;
      int reason;
      int pointer;
      real start;
      what = $sformatf("migrate_resume_held, chunk %0d failed on ch%0d with ch%0d held %0.0f ns", chunk, source, target,
                       stall_ns);
      add_region(6, 28'h0C00000 + 28'(16 * trial), 2, 0, 4'(1 << source));
      target_base = allocate_channel_pages(2, 4'(1 << target));
      arm_copy_error(6, 0, chunk, 2);
      channel_read_latency(source, 20);
      hold_at = channel_beats_taken(target) + 64'(16 * (chunk - 1) + 5);
      hold_write_at(target, hold_at);
      fork
        begin
          real since;
          since = $realtime;
          while (channel_beats_taken(target) < hold_at && $realtime - since < 5000.0) @(posedge mclk);
          held_at = $realtime;
          #(stall_ns);
          hold_write_at(target, 0);
        end
      join_none
      start_migration(6, 0, 4'(1 << target), target_base, 0, what);

      // resume as soon as FAILED reads back
      start = $realtime;
      state = -1;
      while (state != MIG_FAILED && $realtime - start < 5000.0) read_migration(state, region, reason);
      if (state != MIG_FAILED) begin
        fail($sformatf("%s: MIG_STATUS state %0d 5000 ns after the start, expected FAILED", what, state));
        return;
      end
      // The case only means something while the copy write of chunk k - 1 waits, five beats in, behind wready.
      if (channel_beats_taken(target) != hold_at) begin
        fail($sformatf("%s: the target channel took %0d beats of the copy write of chunk %0d before FAILED, not 5",
                       what, longint'(channel_beats_taken(target)) - longint'(hold_at) + 5, chunk - 1));
        return;
      end
      $display("%s: wready held from %0.0f ns, FAILED read at %0.0f ns", what, held_at, $realtime);
      u_scoreboard.end_migration(6, 1'b0, 28'd0);
      clear_error_lines();
      channel_read_latency(source, 400);
      watch_copy_writes(target, longint'(target_base) << 8);
      u_scoreboard.begin_migration(6, layout_word(migration_granule, migration_mask, migration_channel_base));
      ring_write_expect(REG_MIG_COMMAND, 32'h1, ANSWER_OK, {what, ", resume"});
      $display("%s: resumed at %0.0f ns", what, $realtime);
      if ($realtime >= held_at + stall_ns) begin
        fail($sformatf("%s: resumed at %0.0f ns, after wready was released at %0.0f ns", what, $realtime,
                       held_at + stall_ns));
      end

      // page 0 recorded only after all its copy writes
      start = $realtime;
      pointer = 0;
      while (pointer == 0 && $realtime - start < 20000.0) read_pointer(pointer);
      watching_copies = 1'b0;
      missing = "";
      for (int c = 0; c < 16; c++) begin
        if (!copy_presented[c]) missing = {missing, missing == "" ? "" : ", ", $sformatf("%0d", c)};
      end
      if (pointer == 0) begin
        fail($sformatf("%s: MIG_POINTER still 0 20000 ns after the resume", what));
      end else if (missing != "") begin
        fail($sformatf("%s: MIG_POINTER reads %0d before the resumed copy presented its copy write of page 0, chunk %s",
                       what, pointer, missing));
      end

      // new layout of every chunk
      channel_read_latency(source, 72);
      finish_migration(MIG_DONE, 2, 20000.0, what);
      check_region_image(6, what);
      disable_region(6);
    endtask

    // The held copy write must complete after the resume, which is answered about 125 ns after the hold begins.
    // A stall of 400 ns leaves room for that.
    task test_migrate_resume_held();
      run_limit = $realtime + 50000.0;
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      resume_behind_held_write(0, 1, 0, 3, 400.0);
      resume_behind_held_write(1, 15, 2, 1, 400.0);
    endtask

    // restore_fabric_twice run
    task test_restore_fabric_twice();
      real gaps [0:5];
      run_limit = $realtime + 100000.0;
      gaps = '{270.0, 280.0, 290.0, 298.0, 305.0, 600.0};
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      foreach (gaps[i]) begin
        string what;
        what = $sformatf("restore_fabric_twice, second reset %0.0f ns after the first", gaps[i]);
        configure_region(3, 28'h0123400, 3, 1, 4'b0011, allocate_channel_pages(3, 4'b0011));
        start_migration(3, 1, 4'b1100, i == 0 ? 22'h002000 : allocate_channel_pages(3, 4'b1100), 0, what);
        wait_pointer(1, 20000.0, what);
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        #(gaps[i]);
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        wait_ports_ready(3000.0, what);
        finish_migration(MIG_DONE, 3, 30000.0, what);
        ring_read_expect(region_register(3, 0), 32'h0123400, what);
        ring_read_expect(region_register(3, 1), 32'h0123402, what);
        check_migrated_region(3, what);
      end
    endtask

    // open_fabric_twice run
    task test_open_fabric_twice();
      run_limit = $realtime + 60000.0;
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      add_region(0, 28'h0750000, 2, 0, 4'b1111);
      add_region(1, 28'h0750010, 2, 2, 4'b0101);
      add_region(2, 28'h0750020, 1, 4, 4'b1000);
      add_region(3, 28'h0750040, 3, 1, 4'b0011);
      add_region(4, 28'h0750030, 3, 1, 4'b0110);
      for (int r = 5; r < 8; r++) disable_region(r);
      for (int i = 0; i < 11; i++) begin
        real gap;
        int r;
        gap = 290.0 + 3.0 * i;
        r = i % 5;
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        #(gap);
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        first_access(r, $sformatf("open_fabric_twice, region %0d, second reset %0.0f ns after the first", r, gap));
      end
      check_channel_image("open_fabric_twice");
    endtask

    // restore_ring_late run
    task test_restore_ring_late();
      real gaps [0:7];
      run_limit = $realtime + 80000.0;
      gaps = '{150.0, 295.0, 297.0, 299.0, 301.0, 303.0, 305.0, 600.0};
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      foreach (gaps[i]) begin
        string what;
        longint unsigned copies;
        int state;
        int region;
        int reason;
        what = $sformatf("restore_ring_late, ring reset %0.0f ns after a fabric reset", gaps[i]);
        add_region(6, 28'h0760000 + 28'(16 * i), 3, 0, 4'b0011);
        start_migration(6, 0, 4'b1100, allocate_channel_pages(3, 4'b1100), 0, what);
        wait_pointer(1, 20000.0, what);
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM);
        #(gaps[i]);
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM);
        copies = u_scoreboard.copy_reads + u_scoreboard.copy_writes;
        wait_ports_ready(3000.0, what);
        repeat (4) @(posedge rclk);
        wait_status_clear(3000.0, what);
        read_migration(state, region, reason);

        // Either both sides went to the defaults, or the unit was restored first and dumped its state.
        if (state == MIG_IDLE) begin
          $display("%s: station and unit at the defaults", what);
          u_scoreboard.end_migration(6, 1'b0, 28'd0);
          forget_registers();
          check_all_registers(what);
          ring_read_expect(REG_MIG_POINTER, 32'h0, what);

          // no copy command from here on
          wait_fclk(1500);
          if (u_scoreboard.copy_reads + u_scoreboard.copy_writes != copies) begin
            fail($sformatf("%s: %0d copy commands after the ring reset while the station holds no migration", what,
                           u_scoreboard.copy_reads + u_scoreboard.copy_writes - copies));
          end
          first_access(6, what);
        end else if ((state == MIG_COPY || state == MIG_DONE) && region == 6) begin
          $display("%s: station restored from the unit in state %0d", what, state);
          finish_migration(MIG_DONE, 3, 30000.0, what);
          check_all_registers(what);
          check_migrated_region(6, what);
        end else begin
          fail($sformatf("%s: MIG_STATUS shows state %0d region %0d after the restore", what, state, region));
        end
      end
    endtask

    // restore_ring_twice run
    task check_ring_restore(input logic [31:0] status, input logic [31:0] pointer, input string what);
      repeat (4) @(posedge rclk);
      wait_status_clear(3000.0, what);
      check_all_registers(what);
      ring_read_expect(REG_MIG_STATUS, status & 32'h000000FF, what);
      ring_read_expect(REG_MIG_POINTER, pointer, what);
      ring_read_expect(REG_MIG_REGION, 32'h0, what);
      ring_read_expect(REG_MIG_LAYOUT, 32'h0, what);
      ring_read_expect(REG_MIG_CHANNEL_BASE, 32'h0, what);
    endtask

    task test_restore_ring_twice();
      logic [31:0] status;
      logic [31:0] pointer;
      bit migrating;
      int migration_gaps [0:5];
      run_limit = $realtime + 100000.0;
      migration_gaps = '{252, 260, 268, 276, 284, 348};
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      add_region(0, 28'h0770000, 2, 0, 4'b1111);
      add_region(1, 28'h0770010, 4, 1, 4'b0011);
      add_region(2, 28'h0770020, 1, 3, 4'b0100);
      add_region(3, 28'h0770030, 3, 0, 4'b1100);

      // four regions, no traffic
      ring_read_value(REG_MIG_STATUS, status);
      ring_read_value(REG_MIG_POINTER, pointer);
      for (int gap = 60; gap <= 360; gap += 15) begin
        string what;
        what = $sformatf("restore_ring_twice, second reset %0d ns after the first", gap);
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM);
        #(real'(gap));
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM);
        check_ring_restore(status, pointer, what);
      end
      first_access(0, "restore_ring_twice, region 0 after the restores");

      // migration in COPY, several reset pairs per migration
      migrating = 1'b0;
      foreach (migration_gaps[i]) begin
        string what;
        int gap;
        int state;
        int region;
        int reason;
        int pointer_before;
        int pointer_after;
        gap = migration_gaps[i];
        what = $sformatf("restore_ring_twice, migration, second reset %0d ns after the first", gap);
        if (!migrating) begin
          logic [3:0] mask;
          mask = other_pair(1);
          start_migration(1, 1, mask, allocate_channel_pages(4, mask), 0, what);
          wait_pointer(1, 20000.0, what);
          migrating = 1'b1;
        end
        read_pointer(pointer_before);
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM);
        #(real'(gap));
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM);
        repeat (4) @(posedge rclk);
        wait_status_clear(3000.0, what);
        read_migration(state, region, reason);
        read_pointer(pointer_after);
        if (!(state == MIG_COPY || state == MIG_DONE) || region != 1 || reason != 0 || pointer_after < pointer_before) begin
          fail($sformatf("%s: after the restore MIG_STATUS shows state %0d region %0d reason %0d and MIG_POINTER %0d, %0d before",
                         what, state, region, reason, pointer_after, pointer_before));
        end
        for (int r = 0; r < 8; r++) begin
          for (int index = 0; index < 4; index++) begin
            if (r != 1 || index < 2) begin
              ring_read_expect(region_register(r, index), shadow[region_register(r, index) >> 2], what);
            end
          end
        end

        // The last page may end between the status read and the layout reads, so the old layout is expected
        // only while the status still reads COPY after them.
        if (state == MIG_COPY) begin
          logic [31:0] layout;
          logic [31:0] channel_base;
          ring_read_value(region_register(1, 2), layout);
          ring_read_value(region_register(1, 3), channel_base);
          read_migration(state, region, reason);
          if (state == MIG_COPY && (layout != shadow[region_register(1, 2) >> 2]
                                    || channel_base != shadow[region_register(1, 3) >> 2])) begin
            fail($sformatf("%s: region 1 reads layout %08h and channel base %08h in COPY, expected %08h and %08h", what,
                           layout, channel_base, shadow[region_register(1, 2) >> 2],
                           shadow[region_register(1, 3) >> 2]));
          end
        end
        if (state != MIG_COPY) begin
          finish_migration(MIG_DONE, 4, 30000.0, what);
          check_migrated_region(1, what);
          migrating = 1'b0;
        end
      end
      if (migrating) begin
        finish_migration(MIG_DONE, 4, 30000.0, "restore_ring_twice, last migration");
        check_migrated_region(1, "restore_ring_twice, last migration");
      end
    endtask

    // workload run
    bit streaming = 1'b0;
    int read_cursor = 0;
    int write_cursor = 0;
    int workload_region = 0;


    function int read_queue_depth(input int port);
      return port == 0 ? u_port0.read_queue.size() : u_port1.read_queue.size();
    endfunction

    function int write_queue_depth(input int port);
      return port == 0 ? u_port0.write_queue.size() : u_port1.write_queue.size();
    endfunction

    // feeders, reads low and writes high
    task feed_reads(input int port, input int pattern);
      int half_chunks;
      half_chunks = 8 * region_pages[workload_region];
      while (streaming) begin
        while (streaming && read_queue_depth(port) < 4) begin
          int chunk;
          chunk = pattern == PATTERN_RANDOM ? random_below(half_chunks) : read_cursor % half_chunks;
          void'(issue_read(port, read_cursor % 4, chunk_address(workload_region, 0, chunk), 7));
          read_cursor++;
        end
        @(posedge fclk);
      end
    endtask

    task feed_writes(input int port, input int pattern);
      int half_chunks;
      half_chunks = 8 * region_pages[workload_region];
      while (streaming) begin
        while (streaming && write_queue_depth(port) < 4) begin
          int chunk;
          int id;
          id = write_cursor % 4;
          if (pattern == PATTERN_RANDOM) begin
            chunk = half_chunks + random_below(half_chunks);
          end else if (pattern == PATTERN_IN_STEP) begin
            // four 4 KB-aligned buffers written in step, so four bursts in a row share a channel
            chunk = half_chunks + 16 * (id * (half_chunks / 64)) + (write_cursor / 4) % (half_chunks / 4);
            chunk = half_chunks + (chunk - half_chunks) % half_chunks;
          end else begin
            chunk = half_chunks + write_cursor % half_chunks;
          end
          void'(write_random(port, id, chunk_address(workload_region, 0, chunk), 7));
          write_cursor++;
        end
        @(posedge fclk);
      end
    endtask

    task measure(input int port, input bit reads, input bit writes, input int pattern, input int read_limit,
                           input string what, output real read_rate, output real write_rate);
      longint unsigned read_start;
      longint unsigned write_start;
      real start;
      real cycles;
      real window;
      if (port == 0) u_port0.read_limit = read_limit;
      else u_port1.read_limit = read_limit;
      streaming = 1'b1;
      fork
        if (reads) feed_reads(port, pattern);
        if (writes) feed_writes(port, pattern);
      join_none
      wait_fclk(800);
      read_start = u_scoreboard.read_beats_seen[port];
      write_start = u_scoreboard.write_beats_seen[port];
      start = $realtime;
      wait_fclk(2500);
      cycles = 2500.0;
      read_rate = real'(u_scoreboard.read_beats_seen[port] - read_start) / cycles;
      write_rate = real'(u_scoreboard.write_beats_seen[port] - write_start) / cycles;
      window = ($realtime - start) / fclk_period;
      streaming = 1'b0;
      if (window < 2490.0 || window > 2510.0) fail($sformatf("%s: the window lasted %0.1f periods, not 2500 cycles", what, window));
      wait_quiet(20000, what);
      if (port == 0) u_port0.read_limit = 0;
      else u_port1.read_limit = 0;
      $display("%s: port %0d, %0.0f cycles, %0.3f read and %0.3f write beats per cycle", what, port, cycles, read_rate,
               write_rate);
    endtask

    task test_workload();
      real read_rate [0:1];
      real write_rate [0:1];
      real unused;
      real rate;
      real other;
      run_limit = 100000.0;
      add_region(0, 28'h0800000, 64, 0, 4'b1111);
      workload_region = 0;
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);

      for (int port = 0; port < 2; port++) begin
        measure(port, 1'b1, 1'b0, PATTERN_SEQUENTIAL, 0, "workload, sequential reads", read_rate[port], unused);
        measure(port, 1'b0, 1'b1, PATTERN_SEQUENTIAL, 0, "workload, sequential writes", unused, write_rate[port]);
      end
      $display("FIGURE read_beats_per_cycle %0.3f", read_rate[0] < read_rate[1] ? read_rate[0] : read_rate[1]);
      $display("FIGURE write_beats_per_cycle %0.3f", write_rate[0] < write_rate[1] ? write_rate[0] : write_rate[1]);

      measure(0, 1'b1, 1'b0, PATTERN_RANDOM, 0, "workload, reads to random channels", rate, unused);
      $display("FIGURE read_beats_per_cycle_random_channels %0.3f", rate);
      measure(0, 1'b0, 1'b1, PATTERN_RANDOM, 0, "workload, writes to random channels", unused, rate);
      $display("FIGURE write_beats_per_cycle_random_channels %0.3f", rate);
      measure(0, 1'b0, 1'b1, PATTERN_IN_STEP, 0, "workload, four IDs writing 4 KB buffers in step", unused, rate);
      $display("FIGURE write_beats_per_cycle_four_ids_in_step %0.3f", rate);
      measure(0, 1'b1, 1'b1, PATTERN_SEQUENTIAL, 0, "workload, reads and writes at once", rate, other);
      $display("FIGURE read_beats_per_cycle_with_writes %0.3f", rate);
      $display("FIGURE write_beats_per_cycle_with_reads %0.3f", other);

      // The master keeps 12 reads in flight, standing in for a tracker of 12 entries.
      measure(0, 1'b1, 1'b0, PATTERN_SEQUENTIAL, 12, "workload, 12 reads outstanding", rate, unused);
      $display("FIGURE read_beats_per_cycle_12_outstanding %0.3f", rate);
    endtask

    // latency run
    task test_latency();
      real trip_max;
      real trip_min;
      run_limit = 60000.0;
      add_region(0, 28'h0810000, 4, 0, 4'b1111);
      add_region(1, 28'h0810010, 2, 1, 4'b0110);
      channels_pressure(100, 100, 0, 64);
      masters_pressure(100, 100, 100);
      u_scoreboard.clear_statistics();
      for (int sample = 0; sample < 48; sample++) begin
        longint unsigned addr;
        int port;
        port = sample / 2 % 2;
        addr = chunk_address(sample % 12 < 8 ? 0 : 1, sample % 3 % 2, (sample * 5) % 16);
        // two-fragment transfers cross a granule boundary of region 1
        if (sample % 12 >= 8) addr = chunk_address(1, 0, 1 + 2 * (sample % 4)) + 64'h80;
        case (sample % 4)
          0: void'(issue_read(port, sample % 8, addr, 0));
          1: void'(issue_read(port, sample % 8, addr, 7));
          2: void'(write_random(port, sample % 8, addr, 0));
          default: void'(write_random(port, sample % 8, addr, 7));
        endcase
        wait_quiet(2000, "latency");
        wait_fclk(20 + random_below(8));
        #(real'(random_below(800)) / 1000.0);
      end
      $display("latency: %0d request samples from %0.2f to %0.2f cycles, %0d return samples from %0.2f to %0.2f cycles",
               u_scoreboard.request_samples, u_scoreboard.request_latency_min, u_scoreboard.request_latency_max,
               u_scoreboard.return_samples, u_scoreboard.return_latency_min, u_scoreboard.return_latency_max);
      if (u_scoreboard.request_samples == 0 || u_scoreboard.return_samples == 0) fail("latency: no samples taken");
      $display("FIGURE request_latency_cycles %0.2f", u_scoreboard.request_latency_max);
      $display("FIGURE return_latency_cycles %0.2f", u_scoreboard.return_latency_max);

      // eight-beat round trip
      u_scoreboard.record_round_trip = 1'b1;
      for (int sample = 0; sample < 16; sample++) begin
        void'(issue_read(sample % 2, sample, chunk_address(0, sample % 4, sample), 7));
        wait_quiet(2000, "latency, round trip");
        wait_fclk(20 + random_below(8));
        #(real'(random_below(800)) / 1000.0);
      end
      u_scoreboard.record_round_trip = 1'b0;
      $display("latency: eight-beat read round trip from %0.1f to %0.1f cycles", u_scoreboard.round_trip_min,
               u_scoreboard.round_trip_max);
      $display("FIGURE read_round_trip_cycles %0.1f", u_scoreboard.round_trip_max);
    endtask

    // ring run
    task test_ring();
      int tags [$];
      int kind;
      logic [31:0] data;
      logic [9:0] unknown [0:9];
      int own;
      int passed;
      run_limit = 60000.0;

      // identity and reset values
      ring_read_expect(REG_ID, ID_VALUE, "ID");
      ring_read_expect(REG_STATUS, 32'h0, "STATUS after reset");
      ring_read_expect(REG_MIG_STATUS, 32'h0, "MIG_STATUS after reset");
      ring_read_expect(REG_MIG_POINTER, 32'h0, "MIG_POINTER after reset");
      ring_read_expect(REG_MIG_REGION, 32'h0, "MIG_REGION after reset");
      ring_read_expect(REG_MIG_LAYOUT, 32'h0, "MIG_LAYOUT after reset");
      ring_read_expect(REG_MIG_CHANNEL_BASE, 32'h0, "MIG_CHANNEL_BASE after reset");
      check_all_registers("region registers after reset");

      // field widths
      for (int r = 0; r < 8; r++) begin
        ring_write_expect(region_register(r, 0), 32'hFFFFFFFF, ANSWER_OK, "region base");
        ring_read_expect(region_register(r, 0), 32'h0FFFFFFF, "region base, all ones");
        ring_write_expect(region_register(r, 1), 32'hA5A5A5A5, ANSWER_OK, "region limit");
        ring_read_expect(region_register(r, 1), 32'h05A5A5A5, "region limit, pattern");
        ring_write_expect(region_register(r, 3), 32'hFFFFFFFF, ANSWER_OK, "region channel base");
        ring_read_expect(region_register(r, 3), 32'h003FFFFF, "region channel base, all ones");
        ring_write_expect(region_register(r, 2), 32'hFFFFFFFE, ANSWER_OK, "region layout, disabled");
        ring_read_expect(region_register(r, 2), 32'h00000F70, "region layout, all ones but enable");
        ring_write_expect(region_register(r, 2), 32'h0, ANSWER_OK, "region layout");
      end
      ring_write_expect(REG_MIG_REGION, 32'hFFFFFFFF, ANSWER_OK, "MIG_REGION");
      ring_read_expect(REG_MIG_REGION, 32'h7, "MIG_REGION, all ones");
      ring_write_expect(REG_MIG_LAYOUT, 32'hFFFFFFFF, ANSWER_OK, "MIG_LAYOUT");
      ring_read_expect(REG_MIG_LAYOUT, 32'hF07, "MIG_LAYOUT, all ones");
      ring_write_expect(REG_MIG_CHANNEL_BASE, 32'hFFFFFFFF, ANSWER_OK, "MIG_CHANNEL_BASE");
      ring_read_expect(REG_MIG_CHANNEL_BASE, 32'h3FFFFF, "MIG_CHANNEL_BASE, all ones");

      // address bits 1 and 0 are ignored
      ring_write_expect(10'h106, 32'h00012345, ANSWER_OK, "region 0 limit at byte 2");
      ring_read_expect(10'h107, 32'h00012345, "region 0 limit at byte 3");
      ring_read_expect(10'h104, 32'h00012345, "region 0 limit");
      ring_write_expect(10'h104, 32'h0, ANSWER_OK, "region 0 limit");

      // layout legality
      ring_write_expect(region_register(4, 0), 32'h0900000, ANSWER_OK, "region 4 base");
      ring_write_expect(region_register(4, 1), 32'h0900001, ANSWER_OK, "region 4 limit");
      ring_write_expect(region_register(4, 2), 32'h0F51, ANSWER_ERROR, "layout with granule 5");
      ring_write_expect(region_register(4, 2), 32'h0701, ANSWER_ERROR, "layout with three channels");
      ring_write_expect(region_register(4, 2), 32'h0001, ANSWER_ERROR, "layout with no channel");
      ring_read_expect(region_register(4, 2), 32'h0, "layout after refused writes");
      ring_write_expect(region_register(4, 2), 32'h0A41, ANSWER_OK, "layout with granule 4 and two channels");
      ring_read_expect(region_register(4, 2), 32'h0A41, "legal layout");

      // sync_busy
      tags.push_back(u_ring.queue_packet(KIND_WRITE, STATION, region_register(4, 3), 32'h00123));
      tags.push_back(u_ring.queue_packet(KIND_READ, STATION, REG_STATUS, 32'h0));
      u_ring.wait_answer(tags[0], kind, data);
      u_ring.wait_answer(tags[1], kind, data);
      if (kind != ANSWER_OK || data[0] != 1'b1) fail($sformatf("ring: STATUS right after a region write reads %h (kind %0d)", data, kind));
      wait_status_clear(1000.0, "ring, sync_busy");
      ring_write_expect(region_register(4, 2), 32'h0, ANSWER_OK, "region 4 disable");
      ring_write_expect(region_register(4, 0), 32'h0, ANSWER_OK, "region 4 base");
      ring_write_expect(region_register(4, 1), 32'h0, ANSWER_OK, "region 4 limit");
      ring_write_expect(region_register(4, 3), 32'h0, ANSWER_OK, "region 4 channel base");
      wait_status_clear(1000.0, "ring, sync_busy");

      // read-only registers
      ring_write_expect(REG_ID, 32'h0, ANSWER_ERROR, "write to ID");
      ring_write_expect(REG_STATUS, 32'h3, ANSWER_ERROR, "write to STATUS");
      ring_write_expect(REG_MIG_STATUS, 32'h3, ANSWER_ERROR, "write to MIG_STATUS");
      ring_write_expect(REG_MIG_POINTER, 32'h5, ANSWER_ERROR, "write to MIG_POINTER");
      ring_read_expect(REG_ID, ID_VALUE, "ID after a write");
      ring_read_expect(REG_MIG_STATUS, 32'h0, "MIG_STATUS after a write");
      ring_read_expect(REG_MIG_POINTER, 32'h0, "MIG_POINTER after a write");
      ring_read_expect(REG_MIG_COMMAND, 32'h0, "MIG_COMMAND");
      ring_write_expect(REG_MIG_COMMAND, 32'h0, ANSWER_OK, "MIG_COMMAND without the start bit");

      // addresses outside the map
      unknown = '{10'h008, 10'h00C, 10'h028, 10'h02C, 10'h040, 10'h0FC, 10'h180, 10'h1FC, 10'h200, 10'h3FC};
      foreach (unknown[i]) begin
        ring_read(unknown[i], kind, data);
        if (kind != ANSWER_ERROR) fail($sformatf("ring: read of unknown address %h answered kind %0d", unknown[i], kind));
        ring_write_expect(unknown[i], 32'hFFFF, ANSWER_ERROR, "write to an unknown address");
      end

      // pass-through
      tags.delete();
      own = 0;
      passed = 0;
      for (int i = 0; i < 400; i++) begin
        case (random_below(6))
          0: begin
            tags.push_back(u_ring.queue_packet(KIND_READ, STATION, REG_ID, 32'h0));
            own++;
          end
          1: u_ring.queue_empty_slot();
          2: begin
            void'(u_ring.queue_packet(2'(2 + random_below(2)), STATION, 10'(random_below(1024)), 32'(random_next())));
            passed++;
          end
          3: begin
            void'(u_ring.queue_packet(2'(random_below(4)), 6'd0, 10'(random_below(1024)), 32'(random_next())));
            passed++;
          end
          default: begin
            void'(u_ring.queue_packet(2'(random_below(4)), 6'(2 + random_below(62)), 10'(random_below(1024)), 32'(random_next())));
            passed++;
          end
        endcase
      end
      foreach (tags[i]) begin
        u_ring.wait_answer(tags[i], kind, data);
        if (kind != ANSWER_OK || data != ID_VALUE) fail($sformatf("ring: ID read among passing packets answered kind %0d data %h", kind, data));
      end
      $display("ring: %0d own requests among %0d passing packets", own, passed);

      // migration fields
      add_region(2, 28'h0820000, 1, 0, 4'b1111);
      start_migration(6, 0, 4'b0001, allocate_channel_pages(1, 4'b0001), 2, "ring, disabled region");
      start_migration(2, 1, 4'b0011, allocate_channel_pages(1, 4'b0011), 0, "ring, migration");
      finish_migration(MIG_DONE, 1, 20000.0, "ring, migration");
      ring_read_expect(REG_MIG_STATUS, 32'h0023, "MIG_STATUS after DONE");
      ring_read_expect(REG_MIG_POINTER, 32'h1, "MIG_POINTER after DONE");
      check_region_image(2, "ring, migrated region");
    endtask


  endclass

  bench_sequencer bench;

  // Capture run. Its routines stay outside the class, because the simulator passes a pin value that a class
  // routine writes after a delay through a continuous assignment only at the next clock edge.
  //
  // tclk stays low, so every shift is empty and the scan chains of a netlist keep their contents. The run then
  // judges the RTL and the netlists alike, by the beats that port 0 and channel 0 take around each capture.
  logic capture_wvalid = 1'b0;
  logic capture_channel_ready = 1'b0;

  // test pins change just after a falling tclk edge, where rclk is low too
  task automatic at_tclk_low();
    @(tclk_low);
    #0.5;
  endtask

  task automatic enter_shift();
    at_tclk_low();
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (3) at_tclk_low();
  endtask

  task automatic leave_test_mode();
    at_tclk_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(posedge fclk);
  endtask

  // The port inputs take their capture values with the falling scan_en and drop back before it rises.
  task automatic capture(input logic domain);
    at_tclk_low();
    test_domain = domain;
    at_tclk_low();
    scan_en = 1'b0;
    direct_wvalid = capture_wvalid;
    direct_channel_wready = capture_channel_ready;
    repeat (40) @(posedge fclk);
    at_tclk_low();
    direct_wvalid = 1'b0;
    direct_channel_wready = 1'b0;
    scan_en = 1'b1;
    repeat (2) at_tclk_low();
  endtask

  // handshakes judged on values sampled just after the previous edge
  task automatic after_fclk();
    @(posedge fclk);
    #0.1;
  endtask

  task automatic after_mclk();
    @(posedge mclk);
    #0.1;
  endtask

  function automatic logic [255:0] capture_beat(input int index);
    return {8{32'hC0DE0000 + 32'(index)}};
  endfunction

  // W beats that port 0 takes until its buffer is full
  task automatic fill_write_buffer(input int expected, input string what);
    int taken;
    int quiet;
    bit ready;
    taken = 0;
    quiet = 0;
    after_fclk();
    direct_wvalid = 1'b1;
    direct_wdata = capture_beat(taken);
    while (quiet < 30) begin
      ready = fab0_wready;
      after_fclk();
      if (ready) begin
        taken++;
        quiet = 0;
      end else begin
        quiet++;
      end
      direct_wdata = capture_beat(taken);
    end
    direct_wvalid = 1'b0;
    if (taken != expected) fail($sformatf("capture, %s: port 0 took %0d W beats, expected %0d", what, taken, expected));
    $display("capture, %s: port 0 took %0d W beats", what, taken);
  endtask

  task automatic send_write_address(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len);
    bit ready;
    int waited;
    direct_awvalid = 1'b1;
    direct_awid = id;
    direct_awaddr = addr;
    direct_awlen = len;
    waited = 0;
    do begin
      ready = fab0_awready;
      after_fclk();
      waited++;
    end while (!ready && waited < 1000);
    direct_awvalid = 1'b0;
    if (!ready) fail("capture: port 0 never took the write address");
  endtask

  task automatic expect_write_response(input logic [7:0] id, input logic [1:0] resp, input string what);
    int waited;
    waited = 0;
    while (!fab0_bvalid && waited < 1000) begin
      after_fclk();
      waited++;
    end
    if (!fab0_bvalid || fab0_bid != id || fab0_bresp != resp) begin
      fail($sformatf("capture, %s: B valid %0d id %h resp %0d, expected id %h resp %0d", what, fab0_bvalid, fab0_bid,
                     fab0_bresp, id, resp));
    end
    direct_bready = 1'b1;
    after_fclk();
    direct_bready = 1'b0;
    repeat (4) after_fclk();
  endtask

  // a write to no region, which takes the sixteen buffered beats
  task automatic drain_write_buffer(input string what);
    after_fclk();
    send_write_address(8'h5A, 40'hF0_0000_0000, 8'd15);
    expect_write_response(8'h5A, 2'b11, what);
  endtask

  // an eight-beat write to channel 0 whose command is taken and whose first beat waits at the channel port
  task automatic hold_channel_write();
    int waited;
    bit command_taken;
    after_fclk();
    direct_channel_wready = 1'b0;
    send_write_address(8'h21, 40'h00_0010_0000, 8'd7);
    direct_wvalid = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      bit ready;
      direct_wdata = capture_beat(100 + beat);
      direct_wlast = beat == 7;
      do begin
        ready = fab0_wready;
        after_fclk();
      end while (!ready);
    end
    direct_wvalid = 1'b0;
    direct_wlast = 1'b0;
    waited = 0;
    command_taken = 1'b0;
    while (!(command_taken && ch0_wvalid) && waited < 500) begin
      if (ch0_cmd_valid && ch0_cmd_ready && ch0_cmd_write) command_taken = 1'b1;
      after_mclk();
      waited++;
    end
    if (!(command_taken && ch0_wvalid)) fail("capture: the write never reached channel 0");
    repeat (40) after_mclk();
  endtask

  // channel beats of the held write that are left after the capture
  task automatic release_channel_write(input int expected, input string what);
    int taken;
    bit command_seen;
    taken = 0;
    command_seen = 1'b0;
    after_mclk();
    direct_channel_wready = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      bit valid;
      bit last;
      valid = ch0_wvalid;
      last = ch0_wlast;
      if (ch0_cmd_valid) command_seen = 1'b1;
      after_mclk();
      if (valid) begin
        if (last != (taken == expected - 1)) fail($sformatf("capture, %s: wlast %0d on channel beat %0d", what, last,
                                                           taken));
        taken++;
      end
    end
    direct_channel_wready = 1'b0;
    if (command_seen) fail($sformatf("capture, %s: channel 0 presented a command after the capture", what));
    if (taken != expected) fail($sformatf("capture, %s: channel 0 sent %0d write beats, expected %0d", what, taken,
                                          expected));
    $display("capture, %s: channel 0 sent %0d write beats", what, taken);
    expect_write_response(8'h21, 2'b00, what);
  endtask

  task automatic test_capture();
    run_limit = $realtime + 100000.0;
    u_scoreboard.monitoring = 1'b0;
    u_channel0.write_ready_percent = 0;
    direct_drive = 1'b1;
    tclk_held = 1'b1;

    // buffer depth in function mode
    fill_write_buffer(16, "function mode");
    drain_write_buffer("function mode");

    // an fclk capture takes two beats
    enter_shift();
    capture_wvalid = 1'b1;
    capture(1'b0);
    leave_test_mode();
    fill_write_buffer(14, "fclk capture");
    drain_write_buffer("fclk capture");

    // two fclk captures in one shift
    enter_shift();
    capture(1'b0);
    capture(1'b0);
    leave_test_mode();
    fill_write_buffer(12, "two fclk captures");
    drain_write_buffer("two fclk captures");

    // an mclk capture leaves fclk alone
    enter_shift();
    capture(1'b1);
    leave_test_mode();
    fill_write_buffer(16, "mclk capture");
    drain_write_buffer("mclk capture");

    // an mclk capture takes two beats at channel 0
    bench.add_region(0, 28'h0000100, 1, 0, 4'b0001);
    hold_channel_write();
    capture_wvalid = 1'b0;
    capture_channel_ready = 1'b1;
    enter_shift();
    capture(1'b1);
    leave_test_mode();
    release_channel_write(14, "mclk capture at channel 0");

    // an fclk capture leaves mclk alone
    hold_channel_write();
    enter_shift();
    capture(1'b0);
    leave_test_mode();
    release_channel_write(16, "fclk capture at channel 0");
    tclk_held = 1'b0;
    direct_drive = 1'b0;
  endtask

  task automatic run_routine(input string name);
    case (name)
      "random": bench.test_random();
      "errors": bench.test_errors();
      "collide": bench.test_collide();
      "migrate": bench.test_migrate();
      "migrate_fault": bench.test_migrate_fault();
      "forward_read": bench.test_forward_read();
      "forward_own_read": bench.test_forward_own_read();
      "forward_block_read": bench.test_forward_block_read();
      "migrate_traffic": bench.test_migrate_traffic();
      "migrate_pressure": bench.test_migrate_pressure();
      "reset_fabric": bench.test_reset_fabric();
      "reset_memory": bench.test_reset_memory();
      "reset_ring": bench.test_reset_ring();
      "reset_min": bench.test_reset_min();
      "migrate_restart": bench.test_migrate_restart();
      "migrate_resume_held": bench.test_migrate_resume_held();
      "restore_fabric_twice": bench.test_restore_fabric_twice();
      "open_fabric_twice": bench.test_open_fabric_twice();
      "restore_ring_late": bench.test_restore_ring_late();
      "restore_ring_twice": bench.test_restore_ring_twice();
      "workload": bench.test_workload();
      "latency": bench.test_latency();
      "ring": bench.test_ring();
      "capture": test_capture();
      default: fail($sformatf("unknown routine %s", name));
    endcase
  endtask

  // one run per plusargs entry

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fclk_period));
    u_scoreboard.fclk_period = fclk_period;
    bench = new();
    bench.reseed(seed);
    $display("run %s, seed %0d, fclk period %0.4f ns", test_name, seed, fclk_period);
    bench.power_on();

    // A run may chain routines, separated by commas. The capture routine leaves the scoreboard off, so it comes last.
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          run_routine(name);
          name = "";
        end else begin
          name = {name, string'(test_name[i])};
        end
      end
    end
    bench.wait_quiet(20000, "end of run");
    finish_run();
  end

endmodule
