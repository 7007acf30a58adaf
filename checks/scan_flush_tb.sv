// Scan shift through all chains at once, in zero-delay gate-level simulation
module scan_flush_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real FCLK_PERIOD = 888.9;
  localparam real MCLK_PERIOD = 938.1;
  localparam real RCLK_PERIOD = 5000.0;
  localparam real TCLK_PERIOD = 10000.0;
  localparam int CHAINS = 16;
  localparam int ALTERNATING = 64;
  localparam int WALKING = 64;
  localparam int RANDOM = 64;

  logic fclk = 1'b0;
  logic mclk = 1'b0;
  logic rclk = 1'b0;
  logic tclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The PLL clocks keep running in shift, as on a tester, and must not reach the chains.
  always #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  always #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  always #(RCLK_PERIOD / 2.0) rclk = ~rclk;

  // shift mode, resets off, functional inputs low
  julgoldite_ilc dut (
    .fclk(fclk),
    .mclk(mclk),
    .rclk(rclk),
    .tclk(tclk),
    .rst_fabric_n(1'b1),
    .rst_memory_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .test_domain(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab0_awvalid(1'b0),
    .fab0_awid('0),
    .fab0_awaddr('0),
    .fab0_awlen('0),
    .fab0_awsize('0),
    .fab0_awburst('0),
    .fab0_awlock(1'b0),
    .fab0_awcache('0),
    .fab0_awprot('0),
    .fab0_awqos('0),
    .fab0_wvalid(1'b0),
    .fab0_wdata('0),
    .fab0_wstrb('0),
    .fab0_wlast(1'b0),
    .fab0_bready(1'b0),
    .fab0_arvalid(1'b0),
    .fab0_arid('0),
    .fab0_araddr('0),
    .fab0_arlen('0),
    .fab0_arsize('0),
    .fab0_arburst('0),
    .fab0_arlock(1'b0),
    .fab0_arcache('0),
    .fab0_arprot('0),
    .fab0_arqos('0),
    .fab0_rready(1'b0),
    .fab1_awvalid(1'b0),
    .fab1_awid('0),
    .fab1_awaddr('0),
    .fab1_awlen('0),
    .fab1_awsize('0),
    .fab1_awburst('0),
    .fab1_awlock(1'b0),
    .fab1_awcache('0),
    .fab1_awprot('0),
    .fab1_awqos('0),
    .fab1_wvalid(1'b0),
    .fab1_wdata('0),
    .fab1_wstrb('0),
    .fab1_wlast(1'b0),
    .fab1_bready(1'b0),
    .fab1_arvalid(1'b0),
    .fab1_arid('0),
    .fab1_araddr('0),
    .fab1_arlen('0),
    .fab1_arsize('0),
    .fab1_arburst('0),
    .fab1_arlock(1'b0),
    .fab1_arcache('0),
    .fab1_arprot('0),
    .fab1_arqos('0),
    .fab1_rready(1'b0),
    .ch0_cmd_ready(1'b0),
    .ch0_wready(1'b0),
    .ch0_rvalid(1'b0),
    .ch0_rdata('0),
    .ch0_rerr(1'b0),
    .ch0_rlast(1'b0),
    .ch1_cmd_ready(1'b0),
    .ch1_wready(1'b0),
    .ch1_rvalid(1'b0),
    .ch1_rdata('0),
    .ch1_rerr(1'b0),
    .ch1_rlast(1'b0),
    .ch2_cmd_ready(1'b0),
    .ch2_wready(1'b0),
    .ch2_rvalid(1'b0),
    .ch2_rdata('0),
    .ch2_rerr(1'b0),
    .ch2_rlast(1'b0),
    .ch3_cmd_ready(1'b0),
    .ch3_wready(1'b0),
    .ch3_rvalid(1'b0),
    .ch3_rdata('0),
    .ch3_rerr(1'b0),
    .ch3_rlast(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_kind('0),
    .ring_in_station('0),
    .ring_in_addr('0),
    .ring_in_data('0)
  );

  // Each chain gets alternating bits, then a single one at an offset of its own, then a pseudo-random stretch
  // seeded by the chain number, then zeros. A chain joined to another one's pins shows up as a wrong length.
  logic [15:0] random_state [CHAINS];

  function automatic logic pattern(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return cycle[0];
    end
    if (cycle < ALTERNATING + WALKING) begin
      return cycle == ALTERNATING + 2 * chain;
    end
    if (cycle < ALTERNATING + WALKING + RANDOM) begin
      return random_state[chain][0];
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Inputs change on the falling edge of tclk, and each line shows what went in before a rising edge and what
  // came out after it.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 3000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F3D);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    #(TCLK_PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tclk = 1'b1;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= ALTERNATING + WALKING) begin
          random_state[chain] = lfsr_step(random_state[chain]);
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
      #(TCLK_PERIOD / 2.0);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
