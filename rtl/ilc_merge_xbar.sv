// Merge crossbar: the read returns of both fabric ports and the copy return share the four reorder banks.
// Each bank serves one read a cycle, given round-robin between port 0, port 1 and the copy return, so a stalled
// port only holds its own lanes. The crossbar also tells the request side when the memory side has been reset
// and when it is drained after a fabric reset.
module ilc_merge_xbar
  import ilc_pkg::*;
(
  input  logic                    fclk,
  input  logic                    scan_en,
  input  logic                    fabric_rst_n,
  input  logic                    memory_rst_on_fclk_n,

  // reorder banks
  input  bank_status_t [3:0]      bank_status,
  output logic [3:0]              bank_read_enable,
  output logic [3:0][6:0]         bank_read_address,
  input  logic [3:0][127:0]       bank_read_data,
  input  logic [3:0]              bank_read_error,
  input  logic [3:0]              channel_drained,

  // read trackers
  input  tracker_offers_t [1:0]   offers,
  output merge_progress_t [1:0]   progress,

  // copy reads
  input  logic                    copy_grant_valid,
  input  read_fragment_t          copy_grant_fragment,
  output logic                    copy_data_valid,
  output logic [255:0]            copy_data,
  output logic                    copy_data_error,
  output logic                    copy_data_last,
  input  logic                    copy_data_ready,

  // R streams
  output logic [1:0]              merge_r_valid,
  output logic [1:0][7:0]         merge_r_id,
  output logic [1:0][255:0]       merge_r_data,
  output logic [1:0][1:0]         merge_r_resp,
  output logic [1:0]              merge_r_last,
  input  logic [1:0]              merge_r_ready,

  // reset state
  output logic                    memory_reset_seen,
  output logic                    memory_side_drained
);

  // memory reset and drain
  logic pointers_zero;

  always_comb begin
    pointers_zero = 1'b1;
    for (int c = 0; c < 4; c++) begin
      pointers_zero = pointers_zero && bank_status[c].pointers_zero;
    end
  end

  // Stays high after the reset until every bank count reads 0 on fclk, so that no stale count is taken
  // for a new reservation.
  always_ff @(posedge fclk) begin
    memory_reset_seen <= !memory_rst_on_fclk_n || (memory_reset_seen && !pointers_zero);
  end

  always_ff @(posedge fclk) begin
    if (!fabric_rst_n) begin
      memory_side_drained <= 1'b0;
    end else if ((channel_drained == '1) && pointers_zero) begin
      memory_side_drained <= 1'b1;
    end
  end

  // requests
  logic [1:0][3:0]      port_request;
  logic [1:0][3:0][6:0] port_address;
  logic [1:0][3:0]      port_granted;
  logic [3:0]           copy_request;
  logic [6:0]           copy_address;
  logic [3:0]           copy_granted;

  for (genvar p = 0; p < 2; p++) begin : g_port
    ilc_merge_port u_port (
      .fclk(fclk),
      .scan_en(scan_en),
      .fabric_rst_n(fabric_rst_n),
      .memory_reset_seen(memory_reset_seen),
      .offers(offers[p]),
      .progress(progress[p]),
      .bank_status(bank_status),
      .bank_request(port_request[p]),
      .bank_address(port_address[p]),
      .bank_granted(port_granted[p]),
      .bank_read_data(bank_read_data),
      .bank_read_error(bank_read_error),
      .r_valid(merge_r_valid[p]),
      .r_id(merge_r_id[p]),
      .r_data(merge_r_data[p]),
      .r_resp(merge_r_resp[p]),
      .r_last(merge_r_last[p]),
      .r_ready(merge_r_ready[p])
    );
  end

  ilc_merge_copy u_copy (
    .fclk(fclk),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_n),
    .memory_reset_seen(memory_reset_seen),
    .grant_valid(copy_grant_valid),
    .grant_fragment(copy_grant_fragment),
    .bank_status(bank_status),
    .bank_request(copy_request),
    .bank_address(copy_address),
    .bank_granted(copy_granted),
    .bank_read_data(bank_read_data),
    .bank_read_error(bank_read_error),
    .data_valid(copy_data_valid),
    .data(copy_data),
    .data_error(copy_data_error),
    .data_last(copy_data_last),
    .data_ready(copy_data_ready)
  );

  // bank arbitration, round-robin over port 0, port 1 and copy
  logic [3:0][1:0] bank_turn;
  logic [3:0][1:0] bank_winner;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] requests;
      requests = {copy_request[c], port_request[1][c], port_request[0][c]};
      bank_winner[c] = 2'd0;
      for (int i = 2; i >= 0; i--) begin
        logic [2:0] turn;
        logic [1:0] candidate;
        turn = {1'b0, bank_turn[c]} + 3'(i);
        candidate = (turn >= 3'd3) ? 2'(turn - 3'd3) : 2'(turn);
        if (requests[candidate]) begin
          bank_winner[c] = candidate;
        end
      end
      bank_read_enable[c] = requests != '0;
      port_granted[0][c] = bank_read_enable[c] && (bank_winner[c] == 2'd0);
      port_granted[1][c] = bank_read_enable[c] && (bank_winner[c] == 2'd1);
      copy_granted[c] = bank_read_enable[c] && (bank_winner[c] == 2'd2);
      case (bank_winner[c])
        2'd0: bank_read_address[c] = port_address[0][c];
        2'd1: bank_read_address[c] = port_address[1][c];
        default: bank_read_address[c] = copy_address;
      endcase
    end
  end

  always_ff @(posedge fclk) begin
    for (int c = 0; c < 4; c++) begin
      if (!fabric_rst_n) begin
        bank_turn[c] <= '0;
      end else if (bank_read_enable[c]) begin
        bank_turn[c] <= (bank_winner[c] == 2'd2) ? 2'd0 : bank_winner[c] + 2'd1;
      end
    end
  end

endmodule
