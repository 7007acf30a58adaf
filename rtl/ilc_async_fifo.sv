// Asynchronous FIFO, first-word fall-through, DEPTH a power of two
module ilc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_gray_on_read;
  logic [POINTER_BITS-1:0] full_pattern;
  logic                    write_ready;
  logic                    write_accept;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] read_gray_on_write;
  logic                    read_valid;
  logic                    read_accept;

  // write side
  assign write_accept = wvalid & write_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_accept);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // Full when the write pointer leads by DEPTH, which in Gray code is the read pointer with its top two bits inverted.
  assign full_pattern = read_gray_on_write ^ (POINTER_BITS'(3) << (POINTER_BITS - 2));

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      write_ready <= write_gray_next != full_pattern;
    end
  end

  always_ff @(posedge wclk) begin
    if (write_accept) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= wdata;
    end
  end

  assign wready = write_ready;

  // pointer crossings
  ilc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_gray_sync (
    .clk(rclk),
    .d(write_gray),
    .q(write_gray_on_read)
  );

  ilc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_gray_sync (
    .clk(wclk),
    .d(read_gray),
    .q(read_gray_on_write)
  );

  // read side
  assign read_accept = read_valid & rready;
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_accept);
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      read_valid <= read_gray_next != write_gray_on_read;
    end
  end

  assign rvalid = read_valid;
  assign rdata = storage[read_pointer[INDEX_BITS-1:0]];

endmodule
