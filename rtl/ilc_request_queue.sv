// In-order request queue that keeps an entry until it is retired, so a flush can fetch it again.
// Its entries take the AXI address channel directly, so push_ready is a register; it counts a retire a cycle
// late. The entry at the fetch pointer is copied into an output register, from the incoming request when it
// goes straight to an empty queue, so the region match after the queue starts from a register.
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
  logic [INDEX_BITS:0] tail_next;
  logic [INDEX_BITS:0] fetch;
  logic [INDEX_BITS:0] fetch_next;
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] head_next;
  logic                push;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]    entry_error;
  logic [DEPTH-1:0]    entry_clock;

  // pointers
  assign push = push_valid & push_ready;
  assign tail_next = tail + (INDEX_BITS + 1)'(push);
  assign head_next = head + (INDEX_BITS + 1)'(retire);

  always_comb begin
    if (flush) begin
      fetch_next = head_next;
    end else begin
      fetch_next = fetch + (INDEX_BITS + 1)'(fetch_take & fetch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      fetch <= '0;
      head <= '0;
      push_ready <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      fetch <= fetch_next;
      push_ready <= push ? (tail - head) != (INDEX_BITS + 1)'(DEPTH - 1) : (tail - head) != (INDEX_BITS + 1)'(DEPTH);
      fetch_valid <= fetch_next != tail_next;
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] data_held;

    ilc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && tail[INDEX_BITS-1:0] == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gclk(entry_clock[index])
    );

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

  // Output register. Where the fetch pointer reaches the tail it takes the port's request, pushed or not; it is
  // not valid then unless pushed.
  always_ff @(posedge clk) begin
    if (fetch_next == tail) begin
      fetch_data <= push_data;
      fetch_error <= mark_error;
    end else begin
      fetch_data <= entry[fetch_next[INDEX_BITS-1:0]];
      fetch_error <= entry_error[fetch_next[INDEX_BITS-1:0]] || mark_error;
    end
  end

endmodule
