// Two-entry buffer with registered ready on both sides
module ilc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_index;
  logic             read_index;
  logic [1:0]       count;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_index <= write_index ^ push;
      read_index <= read_index ^ pop;
      count <= count + 2'(push) - 2'(pop);
      in_ready <= (count + 2'(push) - 2'(pop)) != 2'd2;
      out_valid <= (count + 2'(push) - 2'(pop)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= in_data;
    end
  end

  assign out_data = entry[read_index];

endmodule
