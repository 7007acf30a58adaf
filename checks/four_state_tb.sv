// Four-state reset check of the control outputs
module four_state_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real FCLK_PERIOD = 888.9;
  localparam real MCLK_PERIOD = 938.1;
  localparam real RCLK_PERIOD = 5000.0;
  localparam real TCLK_PERIOD = 10000.0;
  localparam real RESET_LENGTH = 40000.0;
  localparam real RUN_LENGTH = 3000000.0;
  localparam int ITEMS = 49;
  localparam logic [5:0] STATION = 6'd1;
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_REGION0_LAYOUT = 10'h108;
  localparam logic [31:0] ID_VALUE = 32'h4A494C01;
  localparam logic [31:0] LAYOUT_FOUR_CHANNELS = 32'h0000_0F01;
  localparam int WRITES = 4;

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

  always #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  always #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  always #(RCLK_PERIOD / 2.0) rclk = ~rclk;
  always #(TCLK_PERIOD / 2.0) tclk = ~tclk;

  // fabric ports, idle with the response side ready
  logic fab0_awvalid = 1'b0;
  logic fab0_awready;
  logic [7:0] fab0_awid = '0;
  logic [39:0] fab0_awaddr = '0;
  logic [7:0] fab0_awlen = '0;
  logic [2:0] fab0_awsize = 3'd5;
  logic [1:0] fab0_awburst = 2'd1;
  logic fab0_awlock = 1'b0;
  logic [3:0] fab0_awcache = '0;
  logic [2:0] fab0_awprot = '0;
  logic [3:0] fab0_awqos = '0;
  logic fab0_wvalid = 1'b0;
  logic fab0_wready;
  logic [255:0] fab0_wdata = '0;
  logic [31:0] fab0_wstrb = '0;
  logic fab0_wlast = 1'b0;
  logic fab0_bvalid;
  logic fab0_bready = 1'b1;
  logic [7:0] fab0_bid;
  logic [1:0] fab0_bresp;
  logic fab0_arvalid = 1'b0;
  logic fab0_arready;
  logic [7:0] fab0_arid = '0;
  logic [39:0] fab0_araddr = '0;
  logic [7:0] fab0_arlen = '0;
  logic [2:0] fab0_arsize = 3'd5;
  logic [1:0] fab0_arburst = 2'd1;
  logic fab0_arlock = 1'b0;
  logic [3:0] fab0_arcache = '0;
  logic [2:0] fab0_arprot = '0;
  logic [3:0] fab0_arqos = '0;
  logic fab0_rvalid;
  logic fab0_rready = 1'b1;
  logic [7:0] fab0_rid;
  logic [255:0] fab0_rdata;
  logic [1:0] fab0_rresp;
  logic fab0_rlast;

  logic fab1_awvalid = 1'b0;
  logic fab1_awready;
  logic [7:0] fab1_awid = '0;
  logic [39:0] fab1_awaddr = '0;
  logic [7:0] fab1_awlen = '0;
  logic [2:0] fab1_awsize = 3'd5;
  logic [1:0] fab1_awburst = 2'd1;
  logic fab1_awlock = 1'b0;
  logic [3:0] fab1_awcache = '0;
  logic [2:0] fab1_awprot = '0;
  logic [3:0] fab1_awqos = '0;
  logic fab1_wvalid = 1'b0;
  logic fab1_wready;
  logic [255:0] fab1_wdata = '0;
  logic [31:0] fab1_wstrb = '0;
  logic fab1_wlast = 1'b0;
  logic fab1_bvalid;
  logic fab1_bready = 1'b1;
  logic [7:0] fab1_bid;
  logic [1:0] fab1_bresp;
  logic fab1_arvalid = 1'b0;
  logic fab1_arready;
  logic [7:0] fab1_arid = '0;
  logic [39:0] fab1_araddr = '0;
  logic [7:0] fab1_arlen = '0;
  logic [2:0] fab1_arsize = 3'd5;
  logic [1:0] fab1_arburst = 2'd1;
  logic fab1_arlock = 1'b0;
  logic [3:0] fab1_arcache = '0;
  logic [2:0] fab1_arprot = '0;
  logic [3:0] fab1_arqos = '0;
  logic fab1_rvalid;
  logic fab1_rready = 1'b1;
  logic [7:0] fab1_rid;
  logic [255:0] fab1_rdata;
  logic [1:0] fab1_rresp;
  logic fab1_rlast;

  // channel ports, idle controllers that take everything
  logic ch0_cmd_valid;
  logic ch0_cmd_ready = 1'b1;
  logic ch0_cmd_write;
  logic [33:0] ch0_cmd_addr;
  logic [3:0] ch0_cmd_len;
  logic ch0_wvalid;
  logic ch0_wready = 1'b1;
  logic [127:0] ch0_wdata;
  logic [15:0] ch0_wmask;
  logic ch0_wlast;
  logic ch0_rvalid = 1'b0;
  logic [127:0] ch0_rdata = '0;
  logic ch0_rerr = 1'b0;
  logic ch0_rlast = 1'b0;

  logic ch1_cmd_valid;
  logic ch1_cmd_ready = 1'b1;
  logic ch1_cmd_write;
  logic [33:0] ch1_cmd_addr;
  logic [3:0] ch1_cmd_len;
  logic ch1_wvalid;
  logic ch1_wready = 1'b1;
  logic [127:0] ch1_wdata;
  logic [15:0] ch1_wmask;
  logic ch1_wlast;
  logic ch1_rvalid = 1'b0;
  logic [127:0] ch1_rdata = '0;
  logic ch1_rerr = 1'b0;
  logic ch1_rlast = 1'b0;

  logic ch2_cmd_valid;
  logic ch2_cmd_ready = 1'b1;
  logic ch2_cmd_write;
  logic [33:0] ch2_cmd_addr;
  logic [3:0] ch2_cmd_len;
  logic ch2_wvalid;
  logic ch2_wready = 1'b1;
  logic [127:0] ch2_wdata;
  logic [15:0] ch2_wmask;
  logic ch2_wlast;
  logic ch2_rvalid = 1'b0;
  logic [127:0] ch2_rdata = '0;
  logic ch2_rerr = 1'b0;
  logic ch2_rlast = 1'b0;

  logic ch3_cmd_valid;
  logic ch3_cmd_ready = 1'b1;
  logic ch3_cmd_write;
  logic [33:0] ch3_cmd_addr;
  logic [3:0] ch3_cmd_len;
  logic ch3_wvalid;
  logic ch3_wready = 1'b1;
  logic [127:0] ch3_wdata;
  logic [15:0] ch3_wmask;
  logic ch3_wlast;
  logic ch3_rvalid = 1'b0;
  logic [127:0] ch3_rdata = '0;
  logic ch3_rerr = 1'b0;
  logic ch3_rlast = 1'b0;

  // configuration ring, empty slots
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [5:0] ring_in_station = '0;
  logic [9:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic [5:0] ring_out_station;
  logic [9:0] ring_out_addr;
  logic [31:0] ring_out_data;

  julgoldite_ilc dut (.*);

  // per-output records
  string names [ITEMS];
  int samples [ITEMS];
  int unknown [ITEMS];
  real first_unknown [ITEMS];
  logic checking = 1'b0;

  string first_value [ITEMS];

  function automatic logic has_unknown(string value);
    foreach (value[position]) begin
      if (value[position] inside {"x", "X", "z", "Z"}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note(int index, string name, logic qualified, string value);
    names[index] = name;
    if (checking && qualified) begin
      samples[index]++;
      if (has_unknown(value)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          first_value[index] = value;
        end
        unknown[index]++;
      end
    end
  endfunction

  // fabric ports on fclk
  always @(posedge fclk) begin
    note(0, "fab0_awready", 1'b1, $sformatf("%b", fab0_awready));
    note(1, "fab0_wready", 1'b1, $sformatf("%b", fab0_wready));
    note(2, "fab0_bvalid", 1'b1, $sformatf("%b", fab0_bvalid));
    note(3, "fab0_bid", 1'b1, $sformatf("%b", fab0_bid));
    note(4, "fab0_bresp", 1'b1, $sformatf("%b", fab0_bresp));
    note(5, "fab0_arready", 1'b1, $sformatf("%b", fab0_arready));
    note(6, "fab0_rvalid", 1'b1, $sformatf("%b", fab0_rvalid));
    note(7, "fab0_rid", 1'b1, $sformatf("%b", fab0_rid));
    note(8, "fab0_rresp", 1'b1, $sformatf("%b", fab0_rresp));
    note(9, "fab0_rlast", 1'b1, $sformatf("%b", fab0_rlast));
    note(10, "fab1_awready", 1'b1, $sformatf("%b", fab1_awready));
    note(11, "fab1_wready", 1'b1, $sformatf("%b", fab1_wready));
    note(12, "fab1_bvalid", 1'b1, $sformatf("%b", fab1_bvalid));
    note(13, "fab1_bid", 1'b1, $sformatf("%b", fab1_bid));
    note(14, "fab1_bresp", 1'b1, $sformatf("%b", fab1_bresp));
    note(15, "fab1_arready", 1'b1, $sformatf("%b", fab1_arready));
    note(16, "fab1_rvalid", 1'b1, $sformatf("%b", fab1_rvalid));
    note(17, "fab1_rid", 1'b1, $sformatf("%b", fab1_rid));
    note(18, "fab1_rresp", 1'b1, $sformatf("%b", fab1_rresp));
    note(19, "fab1_rlast", 1'b1, $sformatf("%b", fab1_rlast));
    note(20, "scan_out", 1'b1, $sformatf("%b", scan_out));
  end

  // channel ports on mclk, command fields while the command is valid
  always @(posedge mclk) begin
    note(21, "ch0_cmd_valid", 1'b1, $sformatf("%b", ch0_cmd_valid));
    note(22, "ch0_wvalid", 1'b1, $sformatf("%b", ch0_wvalid));
    note(23, "ch0_wlast", 1'b1, $sformatf("%b", ch0_wlast));
    note(24, "ch0_cmd_write", ch0_cmd_valid === 1'b1, $sformatf("%b", ch0_cmd_write));
    note(25, "ch0_cmd_addr", ch0_cmd_valid === 1'b1, $sformatf("%b", ch0_cmd_addr));
    note(26, "ch0_cmd_len", ch0_cmd_valid === 1'b1, $sformatf("%b", ch0_cmd_len));
    note(27, "ch1_cmd_valid", 1'b1, $sformatf("%b", ch1_cmd_valid));
    note(28, "ch1_wvalid", 1'b1, $sformatf("%b", ch1_wvalid));
    note(29, "ch1_wlast", 1'b1, $sformatf("%b", ch1_wlast));
    note(30, "ch1_cmd_write", ch1_cmd_valid === 1'b1, $sformatf("%b", ch1_cmd_write));
    note(31, "ch1_cmd_addr", ch1_cmd_valid === 1'b1, $sformatf("%b", ch1_cmd_addr));
    note(32, "ch1_cmd_len", ch1_cmd_valid === 1'b1, $sformatf("%b", ch1_cmd_len));
    note(33, "ch2_cmd_valid", 1'b1, $sformatf("%b", ch2_cmd_valid));
    note(34, "ch2_wvalid", 1'b1, $sformatf("%b", ch2_wvalid));
    note(35, "ch2_wlast", 1'b1, $sformatf("%b", ch2_wlast));
    note(36, "ch2_cmd_write", ch2_cmd_valid === 1'b1, $sformatf("%b", ch2_cmd_write));
    note(37, "ch2_cmd_addr", ch2_cmd_valid === 1'b1, $sformatf("%b", ch2_cmd_addr));
    note(38, "ch2_cmd_len", ch2_cmd_valid === 1'b1, $sformatf("%b", ch2_cmd_len));
    note(39, "ch3_cmd_valid", 1'b1, $sformatf("%b", ch3_cmd_valid));
    note(40, "ch3_wvalid", 1'b1, $sformatf("%b", ch3_wvalid));
    note(41, "ch3_wlast", 1'b1, $sformatf("%b", ch3_wlast));
    note(42, "ch3_cmd_write", ch3_cmd_valid === 1'b1, $sformatf("%b", ch3_cmd_write));
    note(43, "ch3_cmd_addr", ch3_cmd_valid === 1'b1, $sformatf("%b", ch3_cmd_addr));
    note(44, "ch3_cmd_len", ch3_cmd_valid === 1'b1, $sformatf("%b", ch3_cmd_len));
  end

  // ring on rclk, packet header while valid
  always @(posedge rclk) begin
    note(45, "ring_out_valid", 1'b1, $sformatf("%b", ring_out_valid));
    note(46, "ring_out_kind", 1'b1, $sformatf("%b", ring_out_kind));
    note(47, "ring_out_station", ring_out_valid === 1'b1, $sformatf("%b", ring_out_station));
    note(48, "ring_out_addr", ring_out_valid === 1'b1, $sformatf("%b", ring_out_addr));
  end

  // time of the first port opening, which needs the station restore
  real ready_time = -1.0;
  real release_time;

  always @(posedge fclk) begin
    if (checking && ready_time < 0.0 && fab0_awready === 1'b1 && fab1_awready === 1'b1) begin
      ready_time = $realtime;
    end
  end

  // Inputs change and handshakes are judged on falling edges, so the block's rising-edge flops never race
  // with the bench.
  task automatic ring_access(input logic [1:0] kind, input logic [9:0] addr, input logic [31:0] data,
                             output logic [1:0] answer_kind, output logic [31:0] answer_data);
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_station = STATION;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge rclk);
    ring_in_valid = 1'b0;
    answer_kind = 2'bxx;
    answer_data = 'x;
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (ring_out_valid === 1'b1 && ring_out_station == STATION && ring_out_addr == addr) begin
        answer_kind = ring_out_kind;
        answer_data = ring_out_data;
        break;
      end
      @(negedge rclk);
    end
  endtask

  task automatic fabric_write(input logic [7:0] id, input logic [39:0] addr);
    @(negedge fclk);
    fab0_awvalid = 1'b1;
    fab0_awid = id;
    fab0_awaddr = addr;
    fab0_awlen = 8'd7;
    while (fab0_awready !== 1'b1) @(negedge fclk);
    @(negedge fclk);
    fab0_awvalid = 1'b0;
    for (int beat = 0; beat < 8; beat++) begin
      fab0_wvalid = 1'b1;
      fab0_wdata = {8{addr[31:0] + 32'(beat)}};
      fab0_wstrb = '1;
      fab0_wlast = beat == 7;
      while (fab0_wready !== 1'b1) @(negedge fclk);
      @(negedge fclk);
    end
    fab0_wvalid = 1'b0;
    fab0_wlast = 1'b0;
  endtask

  int responses = 0;
  int good_responses = 0;

  always @(negedge fclk) begin
    if (fab0_bvalid === 1'b1) begin
      responses++;
      if (fab0_bresp === 2'b00) begin
        good_responses++;
      end
    end
  end

  // A short transfer per channel after the quiet part, so that command fields and the ring header are seen
  // while valid.
  logic [1:0] answer_kind;
  logic [31:0] answer_data;
  logic traffic_done = 1'b0;
  logic ring_good = 1'b0;

  initial begin
    wait (ready_time >= 0.0);
    #(RUN_LENGTH / 3.0);
    ring_access(2'd0, REG_ID, 32'd0, answer_kind, answer_data);
    ring_good = answer_kind == 2'd2 && answer_data == ID_VALUE;
    ring_access(2'd1, REG_REGION0_LAYOUT, LAYOUT_FOUR_CHANNELS, answer_kind, answer_data);
    ring_good &= answer_kind == 2'd2;
    for (int poll = 0; poll < 100; poll++) begin
      ring_access(2'd0, REG_STATUS, 32'd0, answer_kind, answer_data);
      if (answer_kind == 2'd2 && answer_data[0] == 1'b0) begin
        break;
      end
    end
    ring_good &= answer_kind == 2'd2 && answer_data[0] == 1'b0;
    for (int channel = 0; channel < WRITES; channel++) begin
      fabric_write(8'(channel + 1), 40'(channel * 256));
    end
    wait (responses == WRITES);
    traffic_done = 1'b1;
  end

  // reset, release, run
  initial begin
    for (int index = 0; index < ITEMS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    #(RESET_LENGTH);
    rst_fabric_n = 1'b1;
    rst_memory_n = 1'b1;
    rst_ring_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    #(RUN_LENGTH);
    checking = 1'b0;

    // report
    for (int index = 0; index < ITEMS; index++) begin
      if (unknown[index] == 0) begin
        $display("RESULT PASS %s samples %0d", names[index], samples[index]);
      end else begin
        $display("RESULT FAIL %s unknown in %0d of %0d samples, first at %0.1f ns after release as %s",
                 names[index], unknown[index], samples[index], (first_unknown[index] - release_time) / 1000.0,
                 first_value[index]);
      end
    end
    if (traffic_done && ring_good && good_responses == WRITES) begin
      $display("RESULT PASS traffic %0d writes answered OKAY, ring answers as expected", WRITES);
    end else if (ring_good) begin
      $display("RESULT FAIL traffic %0d of %0d writes answered, %0d OKAY, ring answers as expected", responses,
               WRITES, good_responses);
    end else begin
      $display("RESULT FAIL traffic %0d of %0d writes answered, %0d OKAY, ring answers wrong or missing", responses,
               WRITES, good_responses);
    end
    if (ready_time < 0.0) begin
      $display("RESULT NOTE ports never ready");
    end else begin
      $display("RESULT NOTE ports ready %0.1f ns after release", (ready_time - release_time) / 1000.0);
    end
    $display("RESULT DONE");
    $finish;
  end

endmodule
