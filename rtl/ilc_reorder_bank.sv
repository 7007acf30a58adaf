// Reorder bank of one channel: read beats are written on mclk and read by the merge on fclk.
// The 128 entries form two rings, 112 for fabric reads and 16 for copy reads, and a read fragment reserves
// consecutive entries of its ring at grant. The mclk side writes each beat at the next entry of the ring its
// command was tagged with and publishes a free-running Gray count of beats per ring. The fclk side frees each
// ring in order, a pair of entries at a time, once the merge has read the second entry of the pair.
module ilc_reorder_bank
  import ilc_pkg::*;
(
  input  logic         fclk,
  input  logic         mclk,
  input  logic         fabric_rst_n,
  input  logic         memory_rst_n,
  input  logic         memory_reset_seen,

  // read beats from the channel (mclk)
  input  logic         beat_valid,
  input  logic         beat_copy_ring,
  input  logic [127:0] beat_data,
  input  logic         beat_error,
  input  logic         beat_flush,

  // reservations at grant (fclk)
  output logic [7:0]   space_fabric,
  output logic [4:0]   space_copy,
  output logic [6:0]   next_fabric,
  output logic [6:0]   next_copy,
  input  logic         reserve_valid,
  input  logic         reserve_copy,
  input  logic [4:0]   reserve_beats,

  // merge read port (fclk)
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,
  output logic         read_error,
  output bank_status_t status
);

  localparam logic [7:0] FABRIC_SIZE = 8'(FABRIC_RING_ENTRIES);
  localparam logic [6:0] FABRIC_LAST = 7'(FABRIC_RING_ENTRIES - 1);
  localparam logic [4:0] COPY_SIZE = 5'(COPY_RING_ENTRIES);

  // write side (mclk)
  logic [6:0]  write_fabric_address;
  logic [6:0]  write_fabric_address_next;
  logic [7:0]  write_fabric_count;
  logic [7:0]  write_fabric_count_next;
  logic [4:0]  write_copy_count;
  logic [4:0]  write_copy_count_next;
  logic [7:0]  write_fabric_gray;
  logic [4:0]  write_copy_gray;
  logic [6:0]  write_address;
  logic [63:0] pair_error;

  assign write_address = beat_copy_ring ? {3'b111, write_copy_count[3:0]} : write_fabric_address;

  always_comb begin
    write_fabric_address_next = write_fabric_address;
    write_fabric_count_next = write_fabric_count;
    write_copy_count_next = write_copy_count;
    if (beat_valid && !beat_copy_ring) begin
      write_fabric_count_next = write_fabric_count + 8'd1;
      write_fabric_address_next = (write_fabric_address == FABRIC_LAST) ? 7'd0 : write_fabric_address + 7'd1;
    end
    if (beat_valid && beat_copy_ring) begin
      write_copy_count_next = write_copy_count + 5'd1;
    end
  end

  // A flush after a fabric reset discards every owed beat, so the write pointers go back to 0 with the fclk side.
  always_ff @(posedge mclk) begin
    if (!memory_rst_n || beat_flush) begin
      write_fabric_address <= '0;
      write_fabric_count <= '0;
      write_copy_count <= '0;
      write_fabric_gray <= '0;
      write_copy_gray <= '0;
    end else begin
      write_fabric_address <= write_fabric_address_next;
      write_fabric_count <= write_fabric_count_next;
      write_copy_count <= write_copy_count_next;
      write_fabric_gray <= write_fabric_count_next ^ (write_fabric_count_next >> 1);
      write_copy_gray <= write_copy_count_next ^ (write_copy_count_next >> 1);
    end
  end

  // error of each entry pair
  always_ff @(posedge mclk) begin
    if (beat_valid) begin
      pair_error[write_address[6:1]] <= beat_error | (write_address[0] & pair_error[write_address[6:1]]);
    end
  end

  // storage
  ilc_sram_128x64 u_sram_low (
    .wclk(mclk),
    .write_enable(beat_valid),
    .write_addr(write_address),
    .write_data(beat_data[63:0]),
    .write_mask({64{1'b1}}),
    .rclk(fclk),
    .read_enable(read_enable),
    .read_addr(read_address),
    .read_data(read_data[63:0])
  );

  ilc_sram_128x64 u_sram_high (
    .wclk(mclk),
    .write_enable(beat_valid),
    .write_addr(write_address),
    .write_data(beat_data[127:64]),
    .write_mask({64{1'b1}}),
    .rclk(fclk),
    .read_enable(read_enable),
    .read_addr(read_address),
    .read_data(read_data[127:64])
  );

  // write counts on fclk
  logic [7:0] fabric_gray_seen;
  logic [4:0] copy_gray_seen;
  logic [7:0] fabric_written_count;
  logic [4:0] copy_written_count;

  ilc_sync #(
    .WIDTH(8)
  ) u_fabric_count_sync (
    .clk(fclk),
    .d(write_fabric_gray),
    .q(fabric_gray_seen)
  );

  ilc_sync #(
    .WIDTH(5)
  ) u_copy_count_sync (
    .clk(fclk),
    .d(write_copy_gray),
    .q(copy_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fabric_written_count[i] = ^(fabric_gray_seen >> i);
    end
    for (int i = 0; i < 5; i++) begin
      copy_written_count[i] = ^(copy_gray_seen >> i);
    end
  end

  // reserve and free pointers (fclk)
  logic        clear;
  logic [6:0]  reserve_fabric_address;
  logic [6:0]  reserve_fabric_address_next;
  logic [7:0]  reserve_fabric_count;
  logic [7:0]  reserve_fabric_count_next;
  logic [4:0]  reserve_copy_count;
  logic [4:0]  reserve_copy_count_next;
  logic [6:0]  free_fabric_address;
  logic [6:0]  free_fabric_address_next;
  logic [7:0]  free_fabric_count;
  logic [7:0]  free_fabric_count_next;
  logic [4:0]  free_copy_count;
  logic [4:0]  free_copy_count_next;
  logic [63:0] pair_done;
  logic [63:0] pair_done_next;
  logic        free_fabric_step;
  logic        free_copy_step;
  logic [7:0]  reserve_sum;
  logic [5:0]  copy_free_pair;
  logic [7:0]  fabric_seen_count;
  logic [7:0]  fabric_seen_gray;
  logic [6:0]  fabric_write_address;
  logic [6:0]  fabric_write_address_next;
  logic [7:0]  fabric_write_step;
  logic [7:0]  fabric_write_sum;
  logic [7:0]  fabric_written_next;
  logic        fabric_full;
  logic [4:0]  copy_written;
  logic        pointers_zero;

  assign clear = !fabric_rst_n || memory_reset_seen;
  assign copy_free_pair = {3'b111, free_copy_count[3:1]};
  assign free_fabric_step = pair_done[free_fabric_address[6:1]];
  assign free_copy_step = pair_done[copy_free_pair];
  assign reserve_sum = {1'b0, reserve_fabric_address} + {3'b000, reserve_beats};

  always_comb begin
    reserve_fabric_address_next = reserve_fabric_address;
    reserve_fabric_count_next = reserve_fabric_count;
    reserve_copy_count_next = reserve_copy_count;
    if (reserve_valid && !reserve_copy) begin
      reserve_fabric_address_next = (reserve_sum >= FABRIC_SIZE) ? 7'(reserve_sum - FABRIC_SIZE) : reserve_sum[6:0];
      reserve_fabric_count_next = reserve_fabric_count + {3'b000, reserve_beats};
    end
    if (reserve_valid && reserve_copy) begin
      reserve_copy_count_next = reserve_copy_count + reserve_beats;
    end
  end

  // The fclk side follows the write count with its own copy of the write address, because the count runs
  // modulo 256 and the ring holds 112 entries.
  assign fabric_write_step = fabric_written_count - fabric_seen_count;
  assign fabric_write_sum = {1'b0, fabric_write_address} + fabric_write_step;
  assign fabric_write_address_next = (fabric_write_sum >= FABRIC_SIZE) ? 7'(fabric_write_sum - FABRIC_SIZE) :
                                     fabric_write_sum[6:0];
  assign fabric_written_next = fabric_written_count - free_fabric_count_next;

  always_comb begin
    free_fabric_address_next = free_fabric_address;
    free_fabric_count_next = free_fabric_count;
    free_copy_count_next = free_copy_count;
    pair_done_next = pair_done;
    if (free_fabric_step) begin
      free_fabric_address_next = (free_fabric_address == FABRIC_LAST - 7'd1) ? 7'd0 : free_fabric_address + 7'd2;
      free_fabric_count_next = free_fabric_count + 8'd2;
      pair_done_next[free_fabric_address[6:1]] = 1'b0;
    end
    if (free_copy_step) begin
      free_copy_count_next = free_copy_count + 5'd2;
      pair_done_next[copy_free_pair] = 1'b0;
    end
    if (read_enable && read_address[0]) begin
      pair_done_next[read_address[6:1]] = 1'b1;
    end
  end

  always_ff @(posedge fclk) begin
    if (clear) begin
      reserve_fabric_address <= '0;
      reserve_fabric_count <= '0;
      reserve_copy_count <= '0;
      free_fabric_address <= '0;
      free_fabric_count <= '0;
      free_copy_count <= '0;
      pair_done <= '0;
      space_fabric <= FABRIC_SIZE;
      space_copy <= COPY_SIZE;
      fabric_seen_count <= '0;
      fabric_seen_gray <= '0;
      fabric_write_address <= '0;
      fabric_full <= 1'b0;
      copy_written <= '0;
    end else begin
      reserve_fabric_address <= reserve_fabric_address_next;
      reserve_fabric_count <= reserve_fabric_count_next;
      reserve_copy_count <= reserve_copy_count_next;
      free_fabric_address <= free_fabric_address_next;
      free_fabric_count <= free_fabric_count_next;
      free_copy_count <= free_copy_count_next;
      pair_done <= pair_done_next;
      space_fabric <= FABRIC_SIZE - (reserve_fabric_count_next - free_fabric_count_next);
      space_copy <= COPY_SIZE - (reserve_copy_count_next - free_copy_count_next);
      fabric_seen_count <= fabric_written_count;
      fabric_seen_gray <= fabric_gray_seen;
      fabric_write_address <= fabric_write_address_next;
      fabric_full <= fabric_written_next == FABRIC_SIZE;
      copy_written <= copy_written_count - free_copy_count_next;
    end
  end

  // Not cleared, because the merge holds its memory reset state until both counts are seen at 0.
  always_ff @(posedge fclk) begin
    pointers_zero <= (fabric_gray_seen == '0) && (copy_gray_seen == '0);
  end

  assign status.fabric_free = free_fabric_address;
  assign status.fabric_write = fabric_write_address;
  assign status.fabric_full = fabric_full;
  assign status.fabric_moved = fabric_gray_seen != fabric_seen_gray;
  assign status.copy_free = free_copy_count[3:0];
  assign status.copy_written = copy_written;
  assign status.pointers_zero = pointers_zero;

  assign next_fabric = reserve_fabric_address;
  assign next_copy = {3'b111, reserve_copy_count[3:0]};

  // error of the pair being read
  always_ff @(posedge fclk) begin
    if (read_enable) begin
      read_error <= pair_error[read_address[6:1]];
    end
  end

  // allocation never exceeds a ring
  logic [7:0] fabric_allocated;
  logic [4:0] copy_allocated;

  assign fabric_allocated = reserve_fabric_count - free_fabric_count;
  assign copy_allocated = reserve_copy_count - free_copy_count;

  fabric_ring_bound: assert property (@(posedge fclk) disable iff (clear) fabric_allocated <= FABRIC_SIZE);
  copy_ring_bound: assert property (@(posedge fclk) disable iff (clear) copy_allocated <= COPY_SIZE);
  fabric_reserve_fits: assert property (@(posedge fclk) disable iff (clear)
    reserve_valid && !reserve_copy |-> {3'b000, reserve_beats} <= space_fabric);
  copy_reserve_fits: assert property (@(posedge fclk) disable iff (clear)
    reserve_valid && reserve_copy |-> reserve_beats <= space_copy);
  reserve_even: assert property (@(posedge fclk) disable iff (clear) reserve_valid |-> !reserve_beats[0]);

endmodule
