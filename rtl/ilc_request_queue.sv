// In-order request queue that keeps an entry until it is retired, so a flush can fetch it again
module ilc_request_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  input  logic             mark_error,

  output logic             fetch_valid,
  output logic [WIDTH-1:0] fetch_data,
  output logic             fetch_error,
  input  logic             fetch_take,
  input  logic             retire,
  input  logic             flush
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] fetch;
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] head_next;
  logic                push;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]    entry_error;
  logic [DEPTH-1:0]    entry_clock;

  // pointers
  assign push_ready = (tail - head) != (INDEX_BITS + 1)'(DEPTH);
  assign push = push_valid & push_ready;
  assign head_next = head + (INDEX_BITS + 1)'(retire);
  assign fetch_valid = fetch != tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      fetch <= '0;
      head <= '0;
    end else begin
      tail <= tail + (INDEX_BITS + 1)'(push);
      head <= head_next;
      if (flush) begin
        fetch <= head_next;
      end else begin
        fetch <= fetch + (INDEX_BITS + 1)'(fetch_take & fetch_valid);
      end
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ilc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && tail[INDEX_BITS-1:0] == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gclk(entry_clock[index])
    );

    logic [WIDTH-1:0] data_held;

    always_ff @(posedge entry_clock[index]) begin
      data_held <= push_data;
    end

    assign entry[index] = data_held;

    // A request queued while the memory side is in reset is answered with SLVERR, like those already waiting.
    always_ff @(posedge clk) begin
      if (push && tail[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
        entry_error[index] <= mark_error;
      end else if (mark_error) begin
        entry_error[index] <= 1'b1;
      end
    end
  end

  assign fetch_data = entry[fetch[INDEX_BITS-1:0]];
  assign fetch_error = entry_error[fetch[INDEX_BITS-1:0]];

endmodule
