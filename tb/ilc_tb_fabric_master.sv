// AXI4 master for one fabric port
module ilc_tb_fabric_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awlock,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,
  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,
  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,
  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arlock,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,
  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [7:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic lock;
    logic [3:0] qos;
  } address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } write_beat_t;

  // settings
  int address_percent = 100;
  int write_percent = 100;
  int rready_percent = 100;
  int bready_percent = 100;
  bit hold_rready = 1'b0;
  bit hold_bready = 1'b0;
  int read_limit = 0;

  address_t read_queue [$];
  address_t write_queue [$];
  write_beat_t beat_queue [$];
  logic [63:0] random_state = 64'hD1B54A32D192ED03 + 64'(PORT);

  // counters
  longint unsigned reads_accepted = 0;
  longint unsigned writes_accepted = 0;
  longint unsigned beats_accepted = 0;
  longint unsigned read_beats = 0;
  longint unsigned reads_done = 0;
  longint unsigned writes_done = 0;

  function automatic void seed(input longint unsigned value);
    random_state = value ^ (64'hD1B54A32D192ED03 * 64'(PORT + 1));
    if (random_state == 64'd0) random_state = 64'd1;
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return (random_state % 64'd100) < 64'(percent);
  endfunction

  function automatic void push_read(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                                    input logic [2:0] size, input logic [1:0] burst, input logic lock);
    address_t request;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.lock = lock;
    request.qos = id[3:0];
    read_queue.push_back(request);
  endfunction

  function automatic void push_write_address(input logic [7:0] id, input logic [39:0] addr, input logic [7:0] len,
                                             input logic [2:0] size, input logic [1:0] burst, input logic lock);
    address_t request;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.lock = lock;
    request.qos = ~id[3:0];
    write_queue.push_back(request);
  endfunction

  function automatic void push_write_beat(input logic [255:0] data, input logic [31:0] strb, input logic last);
    write_beat_t beat;
    beat.data = data;
    beat.strb = strb;
    beat.last = last;
    beat_queue.push_back(beat);
  endfunction

  // beats past the eighth (unsupported long bursts) repeat the last given beat
  function automatic void push_write_data(input logic [7:0] len, input logic [7:0][255:0] data,
                                          input logic [7:0][31:0] strb);
    for (int beat = 0; beat <= int'(len); beat++) begin
      int index;
      index = (beat < 8) ? beat : 7;
      push_write_beat(data[index], strb[index], beat == int'(len));
    end
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && beat_queue.size() == 0
           && !arvalid && !awvalid && !wvalid;
  endfunction

  initial begin
    awvalid = 1'b0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awlock = 1'b0;
    awcache = '0;
    awprot = '0;
    awqos = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arlock = 1'b0;
    arcache = '0;
    arprot = '0;
    arqos = '0;
    rready = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      // the fabric side is reset together with the port
      read_queue.delete();
      write_queue.delete();
      beat_queue.delete();
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end else begin
      // read address
      if (arvalid && arready) reads_accepted++;
      if (rvalid && rready) begin
        read_beats++;
        if (rlast) reads_done++;
      end
      if (!arvalid || arready) begin
        if (read_queue.size() != 0 && chance(address_percent)
            && (read_limit == 0 || reads_accepted - reads_done < 64'(read_limit))) begin
          address_t request;
          request = read_queue.pop_front();
          arvalid <= 1'b1;
          arid <= request.id;
          araddr <= request.addr;
          arlen <= request.len;
          arsize <= request.size;
          arburst <= request.burst;
          arlock <= request.lock;
          arcache <= 4'b0011;
          arprot <= 3'b010;
          arqos <= request.qos;
        end else begin
          arvalid <= 1'b0;
        end
      end

      // write address
      if (awvalid && awready) writes_accepted++;
      if (bvalid && bready) writes_done++;
      if (!awvalid || awready) begin
        if (write_queue.size() != 0 && chance(address_percent)) begin
          address_t request;
          request = write_queue.pop_front();
          awvalid <= 1'b1;
          awid <= request.id;
          awaddr <= request.addr;
          awlen <= request.len;
          awsize <= request.size;
          awburst <= request.burst;
          awlock <= request.lock;
          awcache <= 4'b0011;
          awprot <= 3'b010;
          awqos <= request.qos;
        end else begin
          awvalid <= 1'b0;
        end
      end

      // write data, may lead its address
      if (wvalid && wready) beats_accepted++;
      if (!wvalid || wready) begin
        if (beat_queue.size() != 0 && chance(write_percent)) begin
          write_beat_t beat;
          beat = beat_queue.pop_front();
          wvalid <= 1'b1;
          wdata <= beat.data;
          wstrb <= beat.strb;
          wlast <= beat.last;
        end else begin
          wvalid <= 1'b0;
        end
      end

      // responses
      rready <= !hold_rready && chance(rready_percent);
      bready <= !hold_bready && chance(bready_percent);
    end
  end

endmodule
