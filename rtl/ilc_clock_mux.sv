// Clock multiplexer, select 1 gives clk1
// Built from kit cells: a plain mux maps to an OR-of-terms cell whose consensus term lets the deselected clock
// through in timing, whatever the case analysis. The select only changes while both clocks are low.
module ilc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(select),
    .A2(clk1),
    .B1(select_n),
    .B2(clk0),
    .Y(clk_out)
  );

endmodule
