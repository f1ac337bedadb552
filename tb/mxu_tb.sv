`timescale 1ns/1ps

module mxu_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_EPOCH = 12'h010;
  localparam logic [11:0] REG_TILES_DONE = 12'h014;
  localparam logic [11:0] REG_SLOT_CMD = 12'h060;
  localparam logic [11:0] REG_TLB_INV = 12'h064;
  localparam logic [11:0] REG_TLB_INV_VPN_LO = 12'h068;
  localparam logic [11:0] REG_TLB_INV_VPN_HI = 12'h06C;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_STOPPED = 1;
  localparam int STATUS_IN_RESET = 2;
  localparam int STATUS_INV_BUSY = 3;
  localparam int STATUS_RST_SEEN = 8;
  localparam int STATUS_CMD_ERR = 9;
  localparam int STATUS_BUS_ERR = 10;
  localparam int STATUS_LATE_FAULT = 11;

  localparam int ACTION_REISSUE = 1;
  localparam int ACTION_ABORT = 2;

  localparam logic [31:0] ID_VALUE = 32'h4D58_0108;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C_0001;
  localparam int N = 8;

  localparam int TILE_FREE = 0;
  localparam int TILE_PLACED = 1;
  localparam int TILE_RUNNING = 2;
  localparam int TILE_DONE = 3;
  localparam int TILE_ABORTED = 4;
  localparam int TILE_DROPPED = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  real clk_period = 0.666;
  real hclk_period = 2.5;
  longint cycle = 0;
  bit judge = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial
    forever #(hclk_period / 2.0) hclk = ~hclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // dut ports
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         ptw_req_valid;
  logic         ptw_req_ready;
  logic [3:0]   ptw_req_id;
  logic [35:0]  ptw_req_vpn;
  logic         ptw_rsp_valid;
  logic [3:0]   ptw_rsp_id;
  logic [35:0]  ptw_rsp_vpn;
  logic [27:0]  ptw_rsp_ppn;
  logic         ptw_rsp_fault;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [1:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [1:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         write_fire;
  logic [39:0]  write_addr;
  logic [255:0] write_data;
  logic         resp_fire;
  logic [39:0]  resp_addr;

  // one slave on the bus, so its own hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

  mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_id(ptw_req_id),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_id(ptw_rsp_id),
    .ptw_rsp_vpn(ptw_rsp_vpn),
    .ptw_rsp_ppn(ptw_rsp_ppn),
    .ptw_rsp_fault(ptw_rsp_fault),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq)
  );

  mxu_tb_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .judge(judge),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .write_fire(write_fire),
    .write_addr(write_addr),
    .write_data(write_data),
    .resp_fire(resp_fire),
    .resp_addr(resp_addr)
  );

  mxu_tb_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .judge(judge),
    .req_valid(ptw_req_valid),
    .req_ready(ptw_req_ready),
    .req_id(ptw_req_id),
    .req_vpn(ptw_req_vpn),
    .rsp_valid(ptw_rsp_valid),
    .rsp_id(ptw_rsp_id),
    .rsp_vpn(ptw_rsp_vpn),
    .rsp_ppn(ptw_rsp_ppn),
    .rsp_fault(ptw_rsp_fault)
  );

  mxu_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  mxu_tb_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  mxu_tb_desc_driver u_desc (
    .clk(clk),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data)
  );

  // failures
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 200000;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, message);
  endtask

  function automatic int all_errors();
    return errors + u_memory.errors + u_walker.errors + u_ahb.errors + u_tap.errors;
  endfunction

  // tile table, indexed by tag
  int          tile_m [256];
  int          tile_k [256];
  logic [47:0] tile_act_va [256];
  logic [23:0] tile_act_stride [256];
  logic [47:0] tile_wgt_va [256];
  logic [47:0] tile_out_va [256];
  logic [23:0] tile_out_stride [256];
  bit          tile_barrier [256];
  logic [7:0]  tile_tag [256];
  bit          tile_accepted [256];
  int          tile_state [256];
  int          tile_order [256];
  int          tile_aw [256];
  int          tile_ar [256];
  int          tile_writes [256];
  int          tile_responses [256];
  longint      tile_done_cycle [256];
  longint      tile_first_ar_cycle [256];
  longint      tile_first_aw_cycle [256];
  int          submitted [$];
  int          submit_count = 0;
  int          tiles_completed = 0;
  longint      first_ar_cycle = -1;
  longint      last_b_cycle = -1;
  longint      first_accept_cycle = -1;
  realtime     first_accept_ns = 0;
  realtime     last_b_ns = 0;

  bit [255:0] expected_out [bit [34:0]];
  int         out_owner [bit [34:0]];
  int         write_count [bit [34:0]];
  int         read_owner [bit [34:0]];
  bit [1:0]   read_kind [bit [34:0]];
  bit         read_shared [bit [34:0]];

  logic [255:0] act_buffer [0:1023];
  logic [255:0] wgt_buffer [0:63];
  logic [255:0] out_buffer [0:127];
  logic [31:0]  hdr_buffer [0:0];
  logic [3:0]   verdict_buffer [0:15];

  // page table
  logic [27:0] next_ppn = 28'h00_4000;

  function automatic logic [27:0] fresh_ppn();
    logic [27:0] ppn;
    ppn = next_ppn;
    next_ppn = next_ppn + 28'd3;
    return ppn;
  endfunction

  task automatic map_range(input logic [47:0] va, input int bytes);
    for (logic [47:0] page = {va[47:12], 12'h0}; page < va + 48'(bytes); page += 48'h1000)
      if (!u_walker.ppn_of.exists(page[47:12]))
        u_walker.map(page[47:12], fresh_ppn());
  endtask

  function automatic logic [39:0] translate(input logic [47:0] va);
    return {u_walker.ppn_of[va[47:12]], va[11:0]};
  endfunction

  function automatic logic [47:0] act_beat_va(input int tag, input int row, input int beat);
    return tile_act_va[tag] + 48'(row) * 48'(tile_act_stride[tag]) + 48'(32 * beat);
  endfunction

  function automatic logic [47:0] out_row_va(input int tag, input int row);
    return tile_out_va[tag] + 48'(row) * 48'(tile_out_stride[tag]);
  endfunction

  function automatic int act_beats(input int k);
    return (k + 31) / 32;
  endfunction

  function automatic int wgt_beats(input int k);
    return (k * N + 31) / 32;
  endfunction

  // data placement
  task automatic place_tile(input int tag, input string act_case, input string data_case,
                            input logic [47:0] act_va, input logic [23:0] act_stride,
                            input logic [47:0] wgt_va, input logic [47:0] out_va,
                            input logic [23:0] out_stride, input bit barrier);
    int m;
    int k;
    $readmemh({"tests/cases/", data_case, ".hdr.hex"}, hdr_buffer);
    $readmemh({"tests/cases/", act_case, ".act.hex"}, act_buffer);
    $readmemh({"tests/cases/", data_case, ".wgt.hex"}, wgt_buffer);
    $readmemh({"tests/cases/", data_case, ".out.hex"}, out_buffer);
    m = int'(hdr_buffer[0][31:16]);
    k = int'(hdr_buffer[0][15:0]);
    tile_m[tag] = m;
    tile_k[tag] = k;
    tile_act_va[tag] = act_va;
    tile_act_stride[tag] = act_stride;
    tile_wgt_va[tag] = wgt_va;
    tile_out_va[tag] = out_va;
    tile_out_stride[tag] = out_stride;
    tile_barrier[tag] = barrier;
    tile_tag[tag] = 8'(tag);
    tile_state[tag] = TILE_PLACED;
    tile_aw[tag] = 0;
    tile_ar[tag] = 0;
    tile_writes[tag] = 0;
    tile_responses[tag] = 0;

    for (int row = 0; row < m; row++)
      for (int beat = 0; beat < act_beats(k); beat++) begin
        logic [47:0] va;
        logic [39:0] pa;
        va = act_beat_va(tag, row, beat);
        map_range(va, 32);
        pa = translate(va);
        u_memory.mem[pa[39:5]] = act_buffer[row * act_beats(k) + beat];
        read_shared[pa[39:5]] = read_owner.exists(pa[39:5]) && read_owner[pa[39:5]] != tag;
        read_owner[pa[39:5]] = tag;
        read_kind[pa[39:5]] = 2'd1;
      end

    for (int beat = 0; beat < wgt_beats(k); beat++) begin
      logic [47:0] va;
      logic [39:0] pa;
      va = wgt_va + 48'(32 * beat);
      map_range(va, 32);
      pa = translate(va);
      u_memory.mem[pa[39:5]] = wgt_buffer[beat];
      read_shared[pa[39:5]] = read_owner.exists(pa[39:5]) && read_owner[pa[39:5]] != tag;
      read_owner[pa[39:5]] = tag;
      read_kind[pa[39:5]] = 2'd2;
    end

    for (int row = 0; row < m; row++) begin
      logic [47:0] va;
      logic [39:0] pa;
      va = out_row_va(tag, row);
      map_range(va, 32);
      pa = translate(va);
      expected_out[pa[39:5]] = out_buffer[row];
      out_owner[pa[39:5]] = tag;
      write_count[pa[39:5]] = 0;
    end
  endtask

  function automatic logic [255:0] descriptor(input int tag);
    logic [255:0] data;
    data = '0;
    data[47:0] = tile_act_va[tag];
    data[95:48] = tile_wgt_va[tag];
    data[143:96] = tile_out_va[tag];
    data[167:144] = tile_act_stride[tag];
    data[191:168] = tile_out_stride[tag];
    data[198:192] = 7'(tile_m[tag] - 1);
    data[207:200] = 8'(tile_k[tag] - 1);
    data[208] = tile_barrier[tag];
    data[223:216] = tile_tag[tag];
    return data;
  endfunction

  task automatic submit(input int tag);
    tile_state[tag] = TILE_RUNNING;
    tile_order[tag] = submit_count++;
    tile_accepted[tag] = 1'b0;
    tile_aw[tag] = 0;
    tile_ar[tag] = 0;
    tile_writes[tag] = 0;
    tile_responses[tag] = 0;
    tile_first_ar_cycle[tag] = -1;
    tile_first_aw_cycle[tag] = -1;
    submitted.push_back(tag);
    u_desc.push(descriptor(tag));
  endtask

  function automatic logic [47:0] region(input int tag);
    return 48'h10_0000_0000 + 48'(tag) * 48'h100_0000;
  endfunction

  // contiguous rows in the tile's own region
  task automatic place_plain(input int tag, input string data_case);
    place_tile(tag, data_case, data_case, region(tag), 24'd256, region(tag) + 48'h80_0000,
               region(tag) + 48'hC0_0000, 24'd32, 1'b0);
  endtask

  task automatic place_strided(input int tag, input string data_case, input logic [23:0] stride);
    place_tile(tag, data_case, data_case, region(tag), stride, region(tag) + 48'hE0_0000,
               region(tag) + 48'h40_0000, stride, 1'b0);
  endtask

  // pages a tile touches
  function automatic bit all_pages_translated(input int tag, output logic [47:0] missing);
    for (int row = 0; row < tile_m[tag]; row++) begin
      for (int beat = 0; beat < act_beats(tile_k[tag]); beat++)
        if (!u_walker.translated.exists(act_beat_va(tag, row, beat) >> 12)) begin
          missing = act_beat_va(tag, row, beat);
          return 1'b0;
        end
      if (!u_walker.translated.exists(out_row_va(tag, row) >> 12)) begin
        missing = out_row_va(tag, row);
        return 1'b0;
      end
    end
    for (int beat = 0; beat < wgt_beats(tile_k[tag]); beat++)
      if (!u_walker.translated.exists((tile_wgt_va[tag] + 48'(32 * beat)) >> 12)) begin
        missing = tile_wgt_va[tag] + 48'(32 * beat);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic int earlier_open_tile(input int tag);
    for (int other = 0; other < 256; other++)
      if (other != tag && tile_state[other] == TILE_RUNNING && tile_order[other] < tile_order[tag])
        return other;
    return -1;
  endfunction

  // port checks and scoreboard
  always @(posedge clk) begin
    if (judge && !rst_n) begin
      if (desc_ready || ptw_req_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
          m_axi_rready)
        fail($sformatf("valid or ready high in reset: desc_ready %b ptw %b ar %b aw %b w %b b %b r %b",
                       desc_ready, ptw_req_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                       m_axi_bready, m_axi_rready));
      for (int tag = 0; tag < 256; tag++)
        if (tile_state[tag] == TILE_RUNNING && tile_accepted[tag]) begin
          tile_state[tag] = TILE_DROPPED;
          for (int row = 0; row < tile_m[tag]; row++) begin
            logic [39:0] pa;
            pa = translate(out_row_va(tag, row));
            write_count[pa[39:5]] = 0;
          end
        end
    end

    if (judge && rst_n) begin
      // the driver offers descriptors in submit order, and two tiles may carry one tag
      if (desc_valid && desc_ready && submitted.size() > 0) begin
        tile_accepted[submitted.pop_front()] = 1'b1;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
          first_accept_ns = $realtime;
        end
      end

      if (m_axi_arvalid && m_axi_arready) begin
        bit [34:0] beat;
        beat = m_axi_araddr[39:5];
        if (first_ar_cycle < 0)
          first_ar_cycle = cycle;
        if (!u_walker.usable(m_axi_araddr[39:12]))
          fail($sformatf("read of %h before its page translated", m_axi_araddr));
        if (!read_owner.exists(beat))
          fail($sformatf("read of %h, no tile's input", m_axi_araddr));
        else begin
          int tag;
          tag = read_owner[beat];
          if (read_kind[beat] != 2'(m_axi_arid) + 2'd1)
            fail($sformatf("read of %h with id %0d", m_axi_araddr, m_axi_arid));
          if (!read_shared[beat]) begin
            if (tile_state[tag] != TILE_RUNNING)
              fail($sformatf("read of %h for tile %0d in state %0d", m_axi_araddr, tag, tile_state[tag]));
            if (tile_barrier[tag] && earlier_open_tile(tag) >= 0)
              fail($sformatf("tile %0d read %h before earlier tile %0d finished", tag, m_axi_araddr,
                             earlier_open_tile(tag)));
            if (tile_ar[tag] == 0)
              tile_first_ar_cycle[tag] = cycle;
            tile_ar[tag]++;
          end
        end
      end

      if (m_axi_awvalid && m_axi_awready) begin
        bit [34:0] beat;
        beat = m_axi_awaddr[39:5];
        if (!u_walker.usable(m_axi_awaddr[39:12]))
          fail($sformatf("write of %h before its page translated", m_axi_awaddr));
        if (!out_owner.exists(beat))
          fail($sformatf("write to %h, no tile's output", m_axi_awaddr));
        else begin
          int tag;
          logic [47:0] missing;
          tag = out_owner[beat];
          if (tile_state[tag] != TILE_RUNNING)
            fail($sformatf("write of tile %0d in state %0d", tag, tile_state[tag]));
          if (tile_aw[tag] == 0 && !all_pages_translated(tag, missing))
            fail($sformatf("first write of tile %0d before va %h translated", tag, missing));
          if (tile_barrier[tag] && earlier_open_tile(tag) >= 0)
            fail($sformatf("tile %0d wrote before earlier tile %0d finished", tag, earlier_open_tile(tag)));
          if (tile_aw[tag] == 0)
            tile_first_aw_cycle[tag] = cycle;
          tile_aw[tag]++;
        end
      end

      if (write_fire && out_owner.exists(write_addr[39:5])) begin
        bit [34:0] beat;
        int tag;
        beat = write_addr[39:5];
        tag = out_owner[beat];
        write_count[beat]++;
        tile_writes[tag]++;
        if (write_data !== expected_out[beat])
          fail($sformatf("tile %0d row at %h: wrote %h expected %h", tag, write_addr, write_data,
                         expected_out[beat]));
        if (write_count[beat] > 1)
          fail($sformatf("tile %0d row at %h written twice", tag, write_addr));
      end

      if (resp_fire && out_owner.exists(resp_addr[39:5])) begin
        int tag;
        tag = out_owner[resp_addr[39:5]];
        tile_responses[tag]++;
        last_b_cycle = cycle;
        last_b_ns = $realtime;
        if (tile_responses[tag] == tile_m[tag] && tile_state[tag] == TILE_RUNNING) begin
          tile_state[tag] = TILE_DONE;
          tile_done_cycle[tag] = cycle;
          tiles_completed++;
        end
      end
    end
  end

  // port trace
  bit trace = 1'b0;

  initial
    trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace) begin
      if (desc_valid && desc_ready)
        $display("trace %0d: descriptor tag %0d", cycle, desc_data[223:216]);
      if (ptw_req_valid && ptw_req_ready)
        $display("trace %0d: walk id %0d vpn %h", cycle, ptw_req_id, ptw_req_vpn);
      if (ptw_rsp_valid)
        $display("trace %0d: walk answer id %0d vpn %h ppn %h fault %b", cycle, ptw_rsp_id, ptw_rsp_vpn,
                 ptw_rsp_ppn, ptw_rsp_fault);
      if (m_axi_arvalid && m_axi_arready)
        $display("trace %0d: ar id %0d %h", cycle, m_axi_arid, m_axi_araddr);
      if (m_axi_awvalid && m_axi_awready)
        $display("trace %0d: aw %h", cycle, m_axi_awaddr);
      if (m_axi_bvalid && m_axi_bready)
        $display("trace %0d: b", cycle);
    end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_done(input int tag, input int limit);
    int waited;
    waited = 0;
    while (tile_state[tag] == TILE_RUNNING && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (tile_state[tag] != TILE_DONE)
      fail($sformatf("tile %0d not done after %0d cycles (state %0d, %0d of %0d rows written)",
                     tag, limit, tile_state[tag], tile_writes[tag], tile_m[tag]));
  endtask

  // register access
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // busy crosses into hclk through a synchronizer, so it falls a few hclk cycles after the
  // last write response
  task automatic wait_not_busy(input int max_reads);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, data);
      reads++;
    end while (data[0] && reads < max_reads);
    if (data[0])
      fail($sformatf("STATUS.busy still set after %0d reads", reads));
  endtask

  function automatic logic [11:0] slot_status_addr(input int slot);
    return 12'h020 + 12'(32 * slot);
  endfunction

  task automatic read_epoch(output logic [7:0] epoch);
    logic [31:0] data;
    reg_read(REG_EPOCH, data);
    epoch = data[7:0];
  endtask

  task automatic clear_sticky();
    reg_write(REG_STATUS, 32'h0000_0F00);
  endtask

  // slot of a faulted tile, found by its tag
  int slot_fills [2] = '{0, 0};

  task automatic wait_slot(input int tag, input int limit, output int slot, output logic [31:0] status);
    int waited;
    logic [31:0] data;
    slot = -1;
    waited = 0;
    while (slot < 0 && waited < limit) begin
      for (int s = 0; s < 2; s++) begin
        reg_read(slot_status_addr(s), data);
        if (data[0] && data[31:24] == 8'(tag)) begin
          slot = s;
          status = data;
        end
      end
      waited++;
    end
    if (slot < 0)
      fail($sformatf("tile %0d never filled a save slot", tag));
    else
      slot_fills[slot]++;
  endtask

  task automatic check_slot(input int tag, input int slot, input logic [31:0] status, input bit kind,
                            input int resume_max, input logic [47:0] fault_va, input logic [7:0] epoch);
    logic [7:0] seq;
    logic [31:0] va_low;
    logic [31:0] va_high;
    int resume;
    seq = 8'(slot_fills[slot]);
    resume = int'(status[7:2]);
    if (status[1] != kind)
      fail($sformatf("tile %0d slot %0d kind %0d, expected %0d", tag, slot, status[1], kind));
    if (kind && resume != 32)
      fail($sformatf("tile %0d store fault with resume %0d", tag, resume));
    if (!kind && resume > resume_max)
      fail($sformatf("tile %0d resume k-block %0d after the first incomplete %0d", tag, resume, resume_max));
    if (status[23:16] != epoch)
      fail($sformatf("tile %0d slot epoch %0d, EPOCH %0d", tag, status[23:16], epoch));
    if (status[15:8] != seq)
      fail($sformatf("tile %0d slot %0d seq %0d, expected fill count %0d", tag, slot, status[15:8], seq));
    reg_read(12'h024 + 12'(32 * slot), va_low);
    reg_read(12'h028 + 12'(32 * slot), va_high);
    if ({va_high[15:0], va_low[31:12]} != fault_va[47:12])
      fail($sformatf("tile %0d fault va %h, expected page of %h", tag, {va_high[15:0], va_low}, fault_va));
    if (!irq)
      fail($sformatf("irq low with slot %0d full", slot));
  endtask

  // a command is judged by what it leaves: cmd_err set, or the slot changed
  task automatic slot_command(input int slot, input int action, input logic [7:0] seq,
                              input logic [7:0] epoch, output bit accepted);
    logic [31:0] slot_before;
    logic [31:0] status;
    logic [31:0] slot_after;
    int waited;
    reg_read(slot_status_addr(slot), slot_before);
    reg_write(REG_SLOT_CMD, {8'h0, epoch, seq, 5'h0, 2'(action), 1'(slot)});
    accepted = 1'b0;
    waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      reg_read(slot_status_addr(slot), slot_after);
      if (status[STATUS_CMD_ERR]) begin
        accepted = 1'b0;
        break;
      end
      if (slot_after != slot_before) begin
        accepted = 1'b1;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("slot command on slot %0d neither acted nor flagged", slot));
        break;
      end
    end
    if (status[STATUS_CMD_ERR])
      reg_write(REG_STATUS, 32'h1 << STATUS_CMD_ERR);
  endtask

  int verdict_index = 0;

  task automatic expect_verdict(input bit verdict, input string what);
    if (verdict !== verdict_buffer[verdict_index][0])
      fail($sformatf("%s: command verdict %0d, the model gives %0d", what, verdict,
                     verdict_buffer[verdict_index][0]));
    verdict_index++;
  endtask

  // resets
  task automatic engine_reset(input int cycles);
    @(posedge clk);
    #(clk_period / 10.0);
    rst_n = 1'b0;
    slot_fills = '{0, 0};
    wait_cycles(cycles);
    #(clk_period / 3.0);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    for (int tag = 0; tag < 256; tag++) begin
      tile_state[tag] = TILE_FREE;
      tile_accepted[tag] = 1'b0;
      tile_barrier[tag] = 1'b0;
      tile_order[tag] = 0;
      tile_aw[tag] = 0;
      tile_ar[tag] = 0;
      tile_writes[tag] = 0;
      tile_responses[tag] = 0;
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    wait_cycles(4);
    judge = 1'b1;
    wait_cycles(16);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #3;
    trst_n = 1'b1;
    @(posedge clk);
    #(clk_period / 3.0);
    rst_n = 1'b1;
    wait_cycles(20);
  endtask

  // tap helpers
  task automatic read_idcode(output logic [31:0] value);
    bit [63:0] data;
    u_tap.shift_dr(32, 64'h0, data);
    value = data[31:0];
  endtask

  task automatic mbist_status(output logic [23:0] value);
    bit [3:0] captured;
    bit [63:0] data;
    u_tap.shift_ir(4'b1001, captured);
    u_tap.shift_dr(24, 64'h0, data);
    value = data[23:0];
  endtask

  task automatic mbist_start();
    bit [3:0] captured;
    bit [63:0] data;
    u_tap.shift_ir(4'b1000, captured);
    u_tap.shift_dr(1, 64'h1, data);
  endtask

  `include "mxu_tb_tests.svh"

  // watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    wait (cycle > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_on();
    run_test(test_name);
    wait_cycles(20);
    check_quiet_end();
    $display("FIGURE cycles %0d", test_name == "workload" ? last_b_cycle - first_accept_cycle : cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", all_errors(), test_name);
    $finish(0);
  end

endmodule
