// Clock controller pulse check in zero-delay simulation
`timescale 1ps/10fs
module occ_check_tb;

  localparam real FCLK_PERIOD = 888.9;
  localparam real MCLK_PERIOD = 938.1;
  localparam real TCLK_PERIOD = 10000.0;
  localparam real MARGIN = 1.0;
  localparam int OFFSETS = 64;
  localparam int FUNC_CYCLES = 40;

  typedef enum int {
    WINDOW_NONE,
    WINDOW_FUNC,
    WINDOW_SHIFT,
    WINDOW_CAPTURE
  } window_t;

  logic fclk = 1'b0;
  logic mclk = 1'b0;
  logic tclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_domain = 1'b0;
  logic fclk_out;
  logic mclk_out;
  window_t window = WINDOW_NONE;

  always #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  always #(MCLK_PERIOD / 2.0) mclk = ~mclk;

  // design under test
`ifdef OCC_TOP
  julgoldite_ilc dut (
    .fclk(fclk),
    .mclk(mclk),
    .rclk(1'b0),
    .tclk(tclk),
    .rst_fabric_n(1'b0),
    .rst_memory_n(1'b0),
    .rst_ring_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain)
  );
  assign fclk_out = `OCC_FCLK_PROBE ;
  assign mclk_out = `OCC_MCLK_PROBE ;
`else
  ilc_occ u_fclk_occ (
    .pll_clk(fclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .selected(!test_domain),
    .clk_out(fclk_out)
  );
  ilc_occ u_mclk_occ (
    .pll_clk(mclk),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .selected(test_domain),
    .clk_out(mclk_out)
  );
`endif

  // per-output edge records
  int fclk_rises;
  int mclk_rises;
  int pll_rises;
  int fclk_clipped;
  int mclk_clipped;
  real fclk_first_rise;
  real fclk_second_rise;
  real mclk_first_rise;
  real mclk_second_rise;
  real fclk_last_edge = 0.0;
  real mclk_last_edge = 0.0;
  real fclk_shortest_high;
  real mclk_shortest_high;
  window_t fclk_last_window = WINDOW_NONE;
  window_t mclk_last_window = WINDOW_NONE;

  function automatic real phase_limit(window_t start_window, window_t end_window, real period);
    if (start_window == WINDOW_SHIFT && end_window == WINDOW_SHIFT) begin
      return TCLK_PERIOD / 2.0 - MARGIN;
    end
    return period / 2.0 - MARGIN;
  endfunction

  always @(fclk_out) begin
    if (fclk_out === 1'b0 && window == WINDOW_CAPTURE && fclk_last_window == WINDOW_CAPTURE &&
        $realtime - fclk_last_edge < fclk_shortest_high) begin
      fclk_shortest_high = $realtime - fclk_last_edge;
    end
    if (window != WINDOW_NONE && fclk_last_window != WINDOW_NONE) begin
      if ($realtime - fclk_last_edge < phase_limit(fclk_last_window, window, FCLK_PERIOD)) begin
        fclk_clipped = fclk_clipped + 1;
        $display("note: fclk_out phase of %0.2f ps ending at %0.2f ps", $realtime - fclk_last_edge, $realtime);
      end
    end
    if (fclk_out === 1'b1 && window != WINDOW_SHIFT) begin
      fclk_rises = fclk_rises + 1;
      if (fclk_rises == 1) fclk_first_rise = $realtime;
      if (fclk_rises == 2) fclk_second_rise = $realtime;
    end
    fclk_last_edge = $realtime;
    fclk_last_window = window;
  end

  always @(mclk_out) begin
    if (mclk_out === 1'b0 && window == WINDOW_CAPTURE && mclk_last_window == WINDOW_CAPTURE &&
        $realtime - mclk_last_edge < mclk_shortest_high) begin
      mclk_shortest_high = $realtime - mclk_last_edge;
    end
    if (window != WINDOW_NONE && mclk_last_window != WINDOW_NONE) begin
      if ($realtime - mclk_last_edge < phase_limit(mclk_last_window, window, MCLK_PERIOD)) begin
        mclk_clipped = mclk_clipped + 1;
        $display("note: mclk_out phase of %0.2f ps ending at %0.2f ps", $realtime - mclk_last_edge, $realtime);
      end
    end
    if (mclk_out === 1'b1 && window != WINDOW_SHIFT) begin
      mclk_rises = mclk_rises + 1;
      if (mclk_rises == 1) mclk_first_rise = $realtime;
      if (mclk_rises == 2) mclk_second_rise = $realtime;
    end
    mclk_last_edge = $realtime;
    mclk_last_window = window;
  end

  always @(posedge fclk) begin
    if (window == WINDOW_FUNC && test_domain == 1'b0) pll_rises = pll_rises + 1;
  end

  always @(posedge mclk) begin
    if (window == WINDOW_FUNC && test_domain == 1'b1) pll_rises = pll_rises + 1;
  end

  task automatic clear_records();
    fclk_rises = 0;
    mclk_rises = 0;
    pll_rises = 0;
    fclk_clipped = 0;
    mclk_clipped = 0;
    fclk_shortest_high = TCLK_PERIOD;
    mclk_shortest_high = TCLK_PERIOD;
    fclk_last_window = WINDOW_NONE;
    mclk_last_window = WINDOW_NONE;
  endtask

  task automatic tclk_cycles(int count);
    repeat (count) begin
      tclk = 1'b1;
      #(TCLK_PERIOD / 2.0);
      tclk = 1'b0;
      #(TCLK_PERIOD / 2.0);
    end
  endtask

  task automatic report(string name, bit passed, string detail);
    if (passed) $display("RESULT PASS %s", name);
    else $display("RESULT FAIL %s %s", name, detail);
  endtask

  // function mode: each output follows its PLL clock
  task automatic run_func(bit domain);
    real period;
    int rises;
    int clipped;
    string name;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_domain = domain;
    period = domain ? MCLK_PERIOD : FCLK_PERIOD;
    name = domain ? "func/mclk" : "func/fclk";
    #(TCLK_PERIOD);
    if (domain) @(negedge mclk);
    else @(negedge fclk);
    clear_records();
    window = WINDOW_FUNC;
    #(FUNC_CYCLES * period);
    if (domain) @(negedge mclk);
    else @(negedge fclk);
    window = WINDOW_NONE;
    rises = domain ? mclk_rises : fclk_rises;
    clipped = domain ? mclk_clipped : fclk_clipped;
    report(name, rises == pll_rises && rises >= FUNC_CYCLES && clipped == 0,
           $sformatf("%0d output rises against %0d PLL rises, %0d clipped phases", rises, pll_rises, clipped));
  endtask

  // shift, then one capture, then shift again, started at a given phase of the selected PLL clock
  task automatic run_capture(bit domain, int offset);
    real period;
    real spacing;
    int selected_rises;
    int other_rises;
    int clipped;
    string name;
    bit passed;
    test_domain = domain;
    period = domain ? MCLK_PERIOD : FCLK_PERIOD;
    name = $sformatf("capture/%s/offset%0d", domain ? "mclk" : "fclk", offset);
    if (domain) @(posedge mclk);
    else @(posedge fclk);
    // Skip a zero delay, after which the simulator missed the tclk edge in a netlist's gates.
    if (offset != 0) #(offset * period / OFFSETS);
    clear_records();
    window = WINDOW_SHIFT;
    tclk_cycles(3);

    #(TCLK_PERIOD / 4.0);
    scan_en = 1'b0;
    window = WINDOW_CAPTURE;
    #(3.0 * TCLK_PERIOD);
    scan_en = 1'b1;
    window = WINDOW_SHIFT;
    #(TCLK_PERIOD / 4.0);
    tclk_cycles(2);
    window = WINDOW_NONE;

    selected_rises = domain ? mclk_rises : fclk_rises;
    other_rises = domain ? fclk_rises : mclk_rises;
    spacing = domain ? mclk_second_rise - mclk_first_rise : fclk_second_rise - fclk_first_rise;
    clipped = fclk_clipped + mclk_clipped;
    $display("PULSES %s %0d %0d %0.2f %0.2f", name, selected_rises, other_rises,
             domain ? mclk_shortest_high : fclk_shortest_high, period);
    passed = selected_rises == 2 && other_rises == 0 && clipped == 0;
    passed = passed && spacing > period - MARGIN && spacing < period + MARGIN;
    report(name, passed,
           $sformatf("%0d pulses on the selected output, %0d on the other, rise spacing %0.2f ps, %0d clipped phases",
                     selected_rises, other_rises, selected_rises >= 2 ? spacing : 0.0, clipped));
  endtask

  initial begin
    #(5.0 * TCLK_PERIOD);
    run_func(1'b0);
    run_func(1'b1);

    // enter test mode in shift, outside any measured window
    scan_en = 1'b1;
    test_mode = 1'b1;
    tclk_cycles(2);

    for (int domain = 0; domain < 2; domain++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        run_capture(domain[0], offset);
      end
    end
    $display("RESULT DONE");
    $finish;
  end

endmodule
