`timescale 1ns/1ps

module mxu_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,

  input  logic         arvalid,
  output logic         arready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,

  output logic         write_fire,
  output logic [39:0]  write_addr,
  output logic [255:0] write_data,
  output logic         resp_fire,
  output logic [39:0]  resp_addr
);

  localparam logic [255:0] POISON = {8{32'hDEAD_BEEF}};

  bit [255:0] mem [bit [34:0]];

  int latency = 150;
  int jitter = 0;
  int ready_pct = 100;
  int max_reads = 160;
  int max_writes = 128;
  int error_reads = 0;
  int errors = 0;
  int reads_accepted = 0;
  int writes_accepted = 0;
  int reads_taken [2] = '{0, 0};
  int reads_answered [2] = '{0, 0};
  int writes_answered = 0;
  int peak_reads = 0;
  longint cycle = 0;

  typedef struct {
    logic [39:0] addr;
    longint      due;
  } request_t;

  request_t read_queue [2][$];
  logic [39:0] aw_queue [$];
  logic [255:0] w_queue [$];
  request_t b_queue [$];
  int reads_outstanding = 0;
  int writes_outstanding = 0;

  logic         arvalid_prev;
  logic         arready_prev;
  logic [49:0]  ar_payload_prev;
  logic         awvalid_prev;
  logic         awready_prev;
  logic [52:0]  aw_payload_prev;
  logic         wvalid_prev;
  logic         wready_prev;
  logic [288:0] w_payload_prev;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t axi: %s", $time, message);
  endtask

  function automatic logic [255:0] read_beat(input logic [39:0] addr);
    if (mem.exists(addr[39:5]))
      return mem[addr[39:5]];
    return POISON;
  endfunction

  function automatic bit pick_ready();
    return ($urandom_range(99) < ready_pct);
  endfunction

  // port rules
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (judge && rst_n) begin
      if (arvalid_prev && !arready_prev && (!arvalid || {arid, araddr, arlen} != ar_payload_prev))
        fail("ar dropped or changed before arready");
      if (awvalid_prev && !awready_prev && (!awvalid || {awid, awaddr, awlen, awsize} != aw_payload_prev))
        fail("aw dropped or changed before awready");
      if (wvalid_prev && !wready_prev && (!wvalid || {wdata, wstrb, wlast} != w_payload_prev))
        fail("w dropped or changed before wready");
      if (arvalid && arready) begin
        if (arlen != 0 || arsize != 3'd5 || arburst != 2'd1 || araddr[4:0] != 0 || arid > 1)
          fail($sformatf("ar not a single aligned beat: id %0d addr %h len %0d size %0d burst %0d",
                         arid, araddr, arlen, arsize, arburst));
      end
      if (awvalid && awready) begin
        if (awlen != 0 || awsize != 3'd5 || awburst != 2'd1 || awaddr[4:0] != 0 || awid != 0)
          fail($sformatf("aw not a single aligned beat: id %0d addr %h len %0d", awid, awaddr, awlen));
      end
      if (wvalid && wready && (wstrb != '1 || !wlast))
        fail("w beat with partial strobes or without wlast");
    end
    arvalid_prev <= arvalid;
    arready_prev <= arready;
    ar_payload_prev <= {arid, araddr, arlen};
    awvalid_prev <= awvalid;
    awready_prev <= awready;
    aw_payload_prev <= {awid, awaddr, awlen, awsize};
    wvalid_prev <= wvalid;
    wready_prev <= wready;
    w_payload_prev <= {wdata, wstrb, wlast};
  end


  // slave behaviour
  always @(posedge clk) begin
    write_fire <= 1'b0;
    resp_fire <= 1'b0;
    if (!rst_n) begin
      // the NoC stop is reset with the engine, so every transaction in flight is lost
      read_queue[0].delete();
      read_queue[1].delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      reads_outstanding = 0;
      writes_outstanding = 0;
      reads_answered = reads_taken;
      writes_answered = writes_accepted;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= 2'b00;
      bvalid <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        request_t request;
        request.addr = araddr;
        request.due = cycle + latency + (jitter > 0 ? $urandom_range(jitter) : 0);
        if (read_queue[arid[0]].size() > 0 && read_queue[arid[0]][$].due > request.due)
          request.due = read_queue[arid[0]][$].due;
        read_queue[arid[0]].push_back(request);
        reads_accepted++;
        reads_taken[arid[0]]++;
        reads_outstanding++;
        if (reads_outstanding > peak_reads)
          peak_reads = reads_outstanding;
        if (judge && reads_outstanding > max_reads)
          fail($sformatf("%0d reads outstanding", reads_outstanding));
      end
      if (awvalid && awready) begin
        aw_queue.push_back(awaddr);
        writes_accepted++;
        writes_outstanding++;
        if (judge && writes_outstanding > max_writes)
          fail($sformatf("%0d writes outstanding", writes_outstanding));
      end
      if (wvalid && wready)
        w_queue.push_back(wdata);
      if (aw_queue.size() > 0 && w_queue.size() > 0) begin
        request_t response;
        response.addr = aw_queue.pop_front();
        response.due = cycle + latency;
        mem[response.addr[39:5]] = w_queue[0];
        write_fire <= 1'b1;
        write_addr <= response.addr;
        write_data <= w_queue.pop_front();
        b_queue.push_back(response);
      end

      if (rvalid && rready) begin
        void'(read_queue[rid].pop_front());
        reads_outstanding--;
        reads_answered[rid[0]]++;
      end
      if (!rvalid || rready) begin
        int chosen;
        chosen = -1;
        for (int id = 0; id < 2; id++) begin
          if (read_queue[id].size() > 0 && read_queue[id][0].due <= cycle) begin
            if (chosen < 0 || read_queue[id][0].due < read_queue[chosen][0].due)
              chosen = id;
          end
        end
        rvalid <= (chosen >= 0);
        if (chosen >= 0) begin
          rid <= chosen[1:0];
          rdata <= read_beat(read_queue[chosen][0].addr);
          rresp <= (error_reads > 0) ? 2'b10 : 2'b00;
          if (error_reads > 0)
            error_reads--;
        end
      end

      if (bvalid && bready) begin
        resp_fire <= 1'b1;
        resp_addr <= b_queue.pop_front().addr;
        writes_outstanding--;
        writes_answered++;
      end
      if (!bvalid || bready)
        bvalid <= b_queue.size() > 0 && b_queue[0].due <= cycle;

      arready <= pick_ready();
      awready <= pick_ready();
      wready <= pick_ready();
    end
  end

  assign rlast = 1'b1;
  assign bid = 2'b00;
  assign bresp = 2'b00;

endmodule
