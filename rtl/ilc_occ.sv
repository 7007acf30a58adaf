// On-chip clock controller for one PLL clock. In function mode the gate stays open and the PLL clock passes.
// In shift the output takes tclk. In capture the falling scan_en is synchronized into the PLL clock and, if this
// controller is selected, the gate opens for exactly two PLL cycles. The control flops run on the raw PLL clock
// and stay out of scan, because they must count PLL edges while the scan flops are being captured.
module ilc_occ (
  input  logic pll_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic selected,
  output logic clk_out
);

  logic       scan_en_sync;
  logic [1:0] pulse_count;
  logic       pulse_enable;
  logic       gate_enable;
  logic       gated_clk;
  logic       shift_select;

  // scan_en into the PLL domain
  ilc_sync #(
    .WIDTH(1)
  ) u_scan_en_sync (
    .clk(pll_clk),
    .d(scan_en),
    .q(scan_en_sync)
  );

  // two-pulse window
  always_ff @(posedge pll_clk) begin
    if (!test_mode || scan_en_sync) begin
      pulse_count <= 2'd0;
      pulse_enable <= 1'b0;
    end else if (pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 2'd1;
      pulse_enable <= selected;
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  assign gate_enable = !test_mode || pulse_enable;

  // The test pin is tied low because the gate must be closed whenever the mux switches.
  ilc_clock_gate u_gate (
    .clk(pll_clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gclk(gated_clk)
  );

  // The tester holds tclk low around the scan_en edges, and the gate is closed then, so both mux inputs are low.
  assign shift_select = test_mode && scan_en;

  ilc_clock_mux u_mux (
    .clk0(gated_clk),
    .clk1(tclk),
    .select(shift_select),
    .clk_out(clk_out)
  );

endmodule
