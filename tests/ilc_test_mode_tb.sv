// Shift and capture of julgoldite_ilc, judged by the beats the fabric and channel ports take around a capture
module ilc_test_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real MCLK_PERIOD = 0.9381;
  localparam real RCLK_PERIOD = 5.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam logic [5:0] STATION = 6'd1;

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

  // idle inputs
  initial begin
    {fab0_awvalid, fab0_awid, fab0_awaddr, fab0_awlen, fab0_awsize, fab0_awburst, fab0_awlock, fab0_awcache,
     fab0_awprot, fab0_awqos} = '0;
    {fab0_wvalid, fab0_wdata, fab0_wstrb, fab0_wlast} = '0;
    {fab0_arvalid, fab0_arid, fab0_araddr, fab0_arlen, fab0_arsize, fab0_arburst, fab0_arlock, fab0_arcache,
     fab0_arprot, fab0_arqos} = '0;
    fab0_bready = 1'b0;
    fab0_rready = 1'b1;
    {fab1_awvalid, fab1_awid, fab1_awaddr, fab1_awlen, fab1_awsize, fab1_awburst, fab1_awlock, fab1_awcache,
     fab1_awprot, fab1_awqos} = '0;
    {fab1_wvalid, fab1_wdata, fab1_wstrb, fab1_wlast} = '0;
    {fab1_arvalid, fab1_arid, fab1_araddr, fab1_arlen, fab1_arsize, fab1_arburst, fab1_arlock, fab1_arcache,
     fab1_arprot, fab1_arqos} = '0;
    fab1_bready = 1'b1;
    fab1_rready = 1'b1;
    {ch0_cmd_ready, ch0_wready} = 2'b11;
    {ch1_cmd_ready, ch1_wready} = 2'b11;
    {ch2_cmd_ready, ch2_wready} = 2'b11;
    {ch3_cmd_ready, ch3_wready} = 2'b11;
    {ch0_rvalid, ch0_rdata, ch0_rerr, ch0_rlast} = '0;
    {ch1_rvalid, ch1_rdata, ch1_rerr, ch1_rlast} = '0;
    {ch2_rvalid, ch2_rdata, ch2_rerr, ch2_rlast} = '0;
    {ch3_rvalid, ch3_rdata, ch3_rerr, ch3_rlast} = '0;
    {ring_in_valid, ring_in_kind, ring_in_station, ring_in_addr, ring_in_data} = '0;
  end

  // clocks
  real fclk_period = 0.8889;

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

  // rclk is low in the first 2.5 ns after each falling tclk edge, where the test pins change
  initial begin
    #1.3;
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b1;
      #(RCLK_PERIOD / 2.0);
      rclk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b1;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
    end
  end

  // checks
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %t", text, $realtime);
  endfunction

  initial begin
    #200000;
    fail("watchdog: run exceeded 200000 ns");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ring access, one request at a time
  task automatic ring_access(input logic [1:0] kind, input logic [9:0] addr, input logic [31:0] data,
                             output logic [1:0] answer, output logic [31:0] answer_data);
    int waited;
    @(posedge rclk);
    #0.2;
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_station = STATION;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge rclk);
    #0.2;
    ring_in_valid = 1'b0;
    answer = 2'd0;
    answer_data = '0;
    waited = 0;
    while (waited < 20) begin
      if (ring_out_valid && ring_out_station == STATION && ring_out_addr == addr && ring_out_kind[1]) begin
        answer = ring_out_kind;
        answer_data = ring_out_data;
        return;
      end
      @(posedge rclk);
      #0.2;
      waited++;
    end
    fail($sformatf("ring: no answer to the request at %h", addr));
  endtask

  task automatic ring_write(input logic [9:0] addr, input logic [31:0] data);
    logic [1:0] answer;
    logic [31:0] echo;
    ring_access(2'd1, addr, data, answer, echo);
    if (answer != 2'd2 || echo != data) fail($sformatf("ring: write of %h to %h answered kind %0d data %h", data, addr,
                                                      answer, echo));
  endtask

  task automatic wait_sync(input string what);
    logic [1:0] answer;
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ring_access(2'd0, 10'h004, 32'h0, answer, status);
      if (answer == 2'd2 && status[1:0] == 2'b00) return;
    end
    fail($sformatf("%s: STATUS still %h", what, status));
  endtask

  // test pins, changed while tclk and rclk are low
  task automatic at_tclk_low();
    @(negedge tclk);
    #0.5;
  endtask

  // Without chains a shift clocks every flop of the RTL with tclk and opens every clock gate. The counters keep
  // their values with the ports idle, while gated data registers take new data, so the measures below count beats
  // and never compare data. A netlist with chains shifts them instead, so this bench judges the RTL only.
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

  // One capture: the port inputs take their capture values with the falling scan_en and drop back before it rises.
  logic capture_wvalid = 1'b0;
  logic capture_channel_ready = 1'b0;

  task automatic capture(input logic domain);
    at_tclk_low();
    test_domain = domain;
    at_tclk_low();
    scan_en = 1'b0;
    fab0_wvalid = capture_wvalid;
    ch0_wready = capture_channel_ready;
    repeat (40) @(posedge fclk);
    at_tclk_low();
    fab0_wvalid = 1'b0;
    ch0_wready = 1'b0;
    scan_en = 1'b1;
    repeat (2) at_tclk_low();
  endtask

  // Handshakes are judged on values sampled just after the previous edge.
  task automatic after_fclk();
    @(posedge fclk);
    #0.1;
  endtask

  task automatic after_mclk();
    @(posedge mclk);
    #0.1;
  endtask

  function automatic logic [255:0] beat_value(input int index);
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
    fab0_wvalid = 1'b1;
    fab0_wdata = beat_value(taken);
    fab0_wstrb = '1;
    while (quiet < 30) begin
      ready = fab0_wready;
      after_fclk();
      if (ready) begin
        taken++;
        quiet = 0;
      end else begin
        quiet++;
      end
      fab0_wdata = beat_value(taken);
    end
    fab0_wvalid = 1'b0;
    if (taken != expected) fail($sformatf("%s: port 0 took %0d W beats, expected %0d", what, taken, expected));
    $display("%s: port 0 took %0d W beats", what, taken);
  endtask

  task automatic send_write_address(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len);
    bit ready;
    int waited;
    fab0_awvalid = 1'b1;
    fab0_awid = id;
    fab0_awaddr = addr;
    fab0_awlen = len;
    fab0_awsize = 3'd5;
    fab0_awburst = 2'b01;
    waited = 0;
    do begin
      ready = fab0_awready;
      after_fclk();
      waited++;
    end while (!ready && waited < 1000);
    fab0_awvalid = 1'b0;
    if (!ready) fail("port 0 never took the write address");
  endtask

  task automatic expect_write_response(input logic [7:0] id, input logic [1:0] resp, input string what);
    int waited;
    waited = 0;
    while (!fab0_bvalid && waited < 1000) begin
      after_fclk();
      waited++;
    end
    if (!fab0_bvalid || fab0_bid != id || fab0_bresp != resp) begin
      fail($sformatf("%s: B valid %0d id %h resp %0d, expected id %h resp %0d", what, fab0_bvalid, fab0_bid,
                     fab0_bresp, id, resp));
    end
    fab0_bready = 1'b1;
    after_fclk();
    fab0_bready = 1'b0;
    repeat (4) after_fclk();
  endtask

  // error write that takes the sixteen buffered beats
  task automatic drain_write_buffer(input string what);
    after_fclk();
    send_write_address(8'h5A, 40'hF0_0000_0000, 8'd15);
    expect_write_response(8'h5A, 2'b11, what);
  endtask

  // Write of eight beats to channel 0, whose command is taken and whose first beat waits at the port.
  task automatic hold_channel_write();
    int waited;
    bit command_taken;
    after_fclk();
    ch0_cmd_ready = 1'b1;
    ch0_wready = 1'b0;
    send_write_address(8'h21, 40'h00_0010_0000, 8'd7);
    fab0_wvalid = 1'b1;
    fab0_wstrb = '1;
    for (int beat = 0; beat < 8; beat++) begin
      bit ready;
      fab0_wdata = beat_value(100 + beat);
      fab0_wlast = beat == 7;
      do begin
        ready = fab0_wready;
        after_fclk();
      end while (!ready);
    end
    fab0_wvalid = 1'b0;
    fab0_wlast = 1'b0;
    waited = 0;
    command_taken = 1'b0;
    while (!(command_taken && ch0_wvalid) && waited < 500) begin
      if (ch0_cmd_valid && ch0_cmd_write) command_taken = 1'b1;
      after_mclk();
      waited++;
    end
    if (!(command_taken && ch0_wvalid)) fail("channel capture: the write never reached channel 0");
    repeat (40) after_mclk();
  endtask

  // channel beats of the held write that are left after the capture
  task automatic release_channel_write(input int expected, input string what);
    int taken;
    bit command_seen;
    taken = 0;
    command_seen = 1'b0;
    after_mclk();
    ch0_wready = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      bit valid;
      bit last;
      valid = ch0_wvalid;
      last = ch0_wlast;
      if (ch0_cmd_valid) command_seen = 1'b1;
      after_mclk();
      if (valid) begin
        if (last != (taken == expected - 1)) fail($sformatf("%s: wlast %0d on channel beat %0d", what, last, taken));
        taken++;
      end
    end
    if (command_seen) fail($sformatf("%s: channel 0 presented a command after the capture", what));
    if (taken != expected) fail($sformatf("%s: channel 0 sent %0d write beats, expected %0d", what, taken, expected));
    $display("%s: channel 0 sent %0d write beats", what, taken);
    expect_write_response(8'h21, 2'b00, what);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", fclk_period));
    $display("run capture, fclk period %0.4f ns", fclk_period);

    // power-on
    #105;
    rst_fabric_n = 1'b1;
    rst_memory_n = 1'b1;
    rst_ring_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!(fab0_awready && fab0_wready) && waited < 4000) begin
        after_fclk();
        waited++;
      end
      if (!(fab0_awready && fab0_wready)) fail("power-on: port 0 never became ready");
    end
    wait_sync("power-on");

    // the buffer measure in function mode
    fill_write_buffer(16, "function mode");
    drain_write_buffer("function mode");

    // fclk capture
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

    // mclk capture leaves fclk alone
    enter_shift();
    capture(1'b1);
    leave_test_mode();
    fill_write_buffer(16, "mclk capture");
    drain_write_buffer("mclk capture");

    // mclk capture at channel 0
    ring_write(10'h100, 32'h100);
    ring_write(10'h104, 32'h100);
    ring_write(10'h10C, 32'h0);
    ring_write(10'h108, 32'h101);
    wait_sync("region 0");
    hold_channel_write();
    capture_wvalid = 1'b0;
    capture_channel_ready = 1'b1;
    enter_shift();
    capture(1'b1);
    leave_test_mode();
    release_channel_write(14, "mclk capture at channel 0");

    // fclk capture leaves mclk alone
    hold_channel_write();
    enter_shift();
    capture(1'b0);
    leave_test_mode();
    release_channel_write(16, "fclk capture at channel 0");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
