  // bus_err from two read responses of one tile, the weight beat first and the activation beat gap
  // idle clk cycles after it
  task automatic csr_error_pair(input int tag, input logic [1:0] response, input int gap);
    string what;
    int taken [2];
    int waited;
    int beats;
    longint beat_cycle [2];
    logic [31:0] status;
    what = $sformatf("%s pair %0d cycles apart", response == 2'b11 ? "DECERR" : "SLVERR", gap);

    place_plain(tag, "m1k1");
    clear_sticky();
    reg_write(REG_IRQ_EN, 32'h3F);
    expect_reg(REG_STATUS, 32'hF00, 32'h0, {what, ", STATUS before the tile"});
    if (irq)
      fail($sformatf("%s: irq high before the tile", what));

    // both reads wait in the memory until the test picks their cycles
    u_memory.latency = 1000;
    taken = u_memory.reads_taken;
    submit(tag);
    waited = 0;
    while ((u_memory.reads_taken[0] == taken[0] || u_memory.reads_taken[1] == taken[1]) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.reads_taken[0] != taken[0] + 1 || u_memory.reads_taken[1] != taken[1] + 1) begin
      fail($sformatf("%s: tile %0d issued %0d activation and %0d weight reads, expected one each", what, tag,
                     u_memory.reads_taken[0] - taken[0], u_memory.reads_taken[1] - taken[1]));
      return;
    end

    @(posedge clk);
    u_memory.latency = 20;
    u_memory.error_reads = 2;
    u_memory.read_queue[1][0].due = u_memory.cycle + 10;
    u_memory.read_queue[0][0].due = u_memory.cycle + 11 + gap;

    // the memory answers SLVERR, so a DECERR is written over it once the beat is on the port
    beats = 0;
    waited = 0;
    while (beats < 2 && waited < 100) begin
      @(posedge clk);
      if (m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00) begin
        if (m_axi_rresp != response)
          fail($sformatf("%s: beat answered with %b", what, m_axi_rresp));
        beat_cycle[beats] = cycle;
        beats++;
      end
      #(clk_period / 4.0);
      if (u_memory.rvalid && u_memory.rresp == 2'b10)
        u_memory.rresp = response;
      waited++;
    end
    if (beats != 2)
      fail($sformatf("%s: %0d error beats on the port", what, beats));
    else if (beat_cycle[1] - beat_cycle[0] - 1 != gap)
      fail($sformatf("%s: beats at cycles %0d and %0d", what, beat_cycle[0], beat_cycle[1]));

    wait_done(tag, 5000);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUS_ERR])
      fail($sformatf("%s: STATUS %h after the tile, bus_err clear", what, status));
    if (!irq)
      fail($sformatf("%s: irq low after the tile", what));
    clear_sticky();
    repeat (4)
      @(posedge hclk);
    if (irq)
      fail($sformatf("%s: irq high after bus_err was cleared", what));
  endtask

  task automatic csr_bus_err_pair();
    logic [1:0] responses [2] = '{2'b10, 2'b11};
    watchdog_cycles = 100000;
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    foreach (responses[kind])
      for (int gap = 0; gap < 8; gap++)
        csr_error_pair(8'hA0 + 8 * kind + gap, responses[kind], gap);
  endtask

  // late_fault from two dropped store rows of one tile, gap idle clk cycles apart. The host breaks
  // the rule on purpose: after the tile's first store it unmaps the pages of rows 20 and 21 and
  // invalidates the TLB, while the memory holds the writes so that those rows are not looked up yet.
  task automatic csr_late_pair(input int tag, input int gap);
    string what;
    logic [35:0] pages [2];
    longint answer_cycle [2];
    int walks_before [2];
    int answers;
    int waited;
    int quiet;
    logic [31:0] status;
    what = $sformatf("late_fault pair %0d cycles apart", gap);

    // each round starts from an engine reset, so that it meets the store pointers as the first did
    engine_reset(8);
    wait_cycles(40);
    place_strided(tag, "m24k48", 24'd4096);
    for (int i = 0; i < 2; i++) begin
      pages[i] = out_row_va(tag, 20 + i) >> 12;
      walks_before[i] = walks_of(out_row_va(tag, 20 + i));
    end
    clear_sticky();
    expect_reg(REG_STATUS, 32'hF00, 32'h0, {what, ", STATUS before the tile"});

    submit(tag);
    waited = 0;
    while (tile_aw[tag] == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    u_memory.ready_pct = 0;
    if (tile_aw[tag] == 0) begin
      fail($sformatf("%s: tile %0d never stored", what, tag));
      return;
    end

    foreach (pages[i]) begin
      set_page_fault({pages[i], 12'h0}, 1'b1);
      u_walker.held[pages[i]] = 1'b1;
      u_walker.invalidate(1'b0, pages[i]);
    end
    reg_write(REG_TLB_INV, 32'h1);
    repeat (4)
      @(posedge hclk);
    u_memory.ready_pct = 100;

    // the two walks are held until every other walk has been answered and both are due
    waited = 0;
    quiet = 0;
    while (quiet < 10 && waited < 5000) begin
      @(posedge clk);
      if (walks_of(out_row_va(tag, 20)) != walks_before[0] && walks_of(out_row_va(tag, 21)) != walks_before[1]
          && u_walker.pending.size() == 2)
        quiet++;
      else
        quiet = 0;
      waited++;
    end
    if (quiet < 10)
      fail($sformatf("%s: rows 20 and 21 looked up before the invalidation (%0d walks open)", what,
                     u_walker.pending.size()));

    answers = 0;
    fork
      begin
        @(posedge clk);
        #(clk_period / 4.0);
        u_walker.held[pages[0]] = 1'b0;
        repeat (gap + 1)
          @(posedge clk);
        #(clk_period / 4.0);
        u_walker.held[pages[1]] = 1'b0;
      end
      begin
        waited = 0;
        while (answers < 2 && waited < 100) begin
          @(posedge clk);
          if (ptw_rsp_valid && ptw_rsp_fault && ptw_rsp_vpn == pages[answers]) begin
            answer_cycle[answers] = cycle;
            answers++;
          end
          waited++;
        end
      end
    join
    if (answers != 2)
      fail($sformatf("%s: %0d fault answers for rows 20 and 21", what, answers));
    else if (answer_cycle[1] - answer_cycle[0] - 1 != gap)
      fail($sformatf("%s: fault answers at cycles %0d and %0d", what, answer_cycle[0], answer_cycle[1]));

    // the two dropped rows are never written
    tile_m[tag] = 22;
    wait_done(tag, 20000);
    if (tile_aw[tag] != 22)
      fail($sformatf("%s: tile %0d wrote %0d rows, 22 expected", what, tag, tile_aw[tag]));
    reg_read(REG_STATUS, status);
    if (!status[STATUS_LATE_FAULT])
      fail($sformatf("%s: STATUS %h after the tile, late_fault clear", what, status));
    if (!irq)
      fail($sformatf("%s: irq low after the tile", what));
    wait_inv_done();
    clear_sticky();
    foreach (pages[i]) begin
      set_page_fault({pages[i], 12'h0}, 1'b0);
      u_walker.held.delete(pages[i]);
    end
  endtask

  task automatic csr_late_fault_pair();
    watchdog_cycles = 150000;
    u_memory.latency = 20;
    u_walker.latency_min = 5;
    u_walker.latency_max = 5;
    for (int gap = 0; gap < 8; gap++)
      csr_late_pair(8'hB0 + gap, gap);
  endtask

  // STATUS read back to back while the tile runs, which stopped must not claim
  task automatic csr_expect_not_stopped(input int tag, input string what, input int limit);
    logic [31:0] status;
    int reads;
    reads = 0;
    while (tile_state[tag] == TILE_RUNNING && reads < limit) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_STOPPED] && tile_state[tag] == TILE_RUNNING)
        fail($sformatf("%s: STATUS %h on read %0d, tile %0d still running", what, status, reads, tag));
      reads++;
    end
  endtask

  task automatic csr_wait_stopped(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (!status[STATUS_STOPPED] && reads < 100);
    if (!status[STATUS_STOPPED])
      fail($sformatf("%s: STATUS %h, stopped never set", what, status));
  endtask

  // The stop is cleared and set again three hclk cycles later, with a descriptor taken in between,
  // and STATUS is read three cycles after that. The wait before the sequence moves it against the
  // snapshot handshake.
  task automatic csr_stopped_after_ctrl();
    logic [31:0] status;
    bit error;
    string what;
    watchdog_cycles = 100000;
    u_memory.latency = 40;
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;

    for (int offset = 0; offset < 12; offset++) begin
      int tag;
      tag = 8'hC0 + offset;
      what = $sformatf("stop written again after %0d cycles of wait", offset);
      place_plain(tag, "m4k12");
      reg_write(REG_CTRL, 32'h1);
      csr_wait_stopped({what, ", before"});
      repeat (offset)
        @(posedge hclk);

      @(u_ahb.sampled);
      #(u_ahb.drive_delay);
      u_ahb.write_now(REG_CTRL, 32'h0, error);
      @(u_ahb.sampled);
      #(u_ahb.drive_delay);
      submit(tag);
      u_ahb.write_now(REG_CTRL, 32'h1, error);
      @(u_ahb.sampled);
      #(u_ahb.drive_delay);
      u_ahb.transfer_now(1'b0, REG_STATUS, '0, status, error);

      if (!tile_accepted[tag])
        fail($sformatf("%s: descriptor not taken between the two writes", what));
      if (status[STATUS_STOPPED])
        fail($sformatf("%s: STATUS %h three cycles after the stop, tile %0d admitted", what, status, tag));
      csr_expect_not_stopped(tag, what, 2000);
      wait_done(tag, 5000);
      csr_wait_stopped({what, ", after the tile"});
    end
    reg_write(REG_CTRL, 32'h0);
  endtask

  // A tile saved by a load fault is reissued while the engine is stopped, and STATUS is read from
  // the cycle after the command. The reissued tile runs, so stopped must read 0 until it has stored.
  task automatic csr_stopped_after_reissue();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va;
    string what;
    watchdog_cycles = 100000;
    u_memory.latency = 40;
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    read_epoch(epoch);

    for (int offset = 0; offset < 4; offset++) begin
      int tag;
      tag = 8'hC0 + offset;
      what = $sformatf("reissue while stopped after %0d cycles of wait", offset);
      place_strided(tag, "m16k64", 24'd4096);
      fault_va = act_beat_va(tag, 3, 0);
      set_page_fault(fault_va, 1'b1);
      submit(tag);
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        return;
      reg_write(REG_CTRL, 32'h1);
      csr_wait_stopped({what, ", before"});
      set_page_fault(fault_va, 1'b0);
      repeat (offset)
        @(posedge hclk);

      reg_write(REG_SLOT_CMD, {8'h0, epoch, status[15:8], 5'h0, 2'(ACTION_REISSUE), 1'(slot)});
      csr_expect_not_stopped(tag, what, 4000);
      if (tile_state[tag] != TILE_DONE)
        fail($sformatf("%s: tile %0d in state %0d", what, tag, tile_state[tag]));
      csr_wait_stopped({what, ", after the tile"});
      expect_reg(REG_STATUS, 32'h1 << STATUS_CMD_ERR, 32'h0, {what, ", cmd_err"});
      reg_write(REG_CTRL, 32'h0);
    end
  endtask

  // A tile with an unmapped weight page fills slot 0, a second tile is storing with its write
  // responses 600 cycles late, and an invalidation of an unused page waits for those writes.
  // hresetn alone is asserted for 1 to 10 hclk cycles, and STATUS and SLOT_STATUS(0) are read
  // back to back from the first cycle after its release.
  task automatic csr_host_reset_state();
    int slot;
    logic [31:0] status;
    logic [31:0] saved;
    logic [31:0] expected_slot;
    logic [47:0] wgt_va;
    logic [35:0] unused_vpn;
    bit accepted;
    watchdog_cycles = 150000;
    u_memory.latency = 40;
    u_walker.latency_min = 10;
    u_walker.latency_max = 40;
    unused_vpn = region(8'hEF) >> 12;

    place_plain(8'h00, "m16k64");
    wgt_va = region(8'h00) + 48'h80_0000;
    set_page_fault(wgt_va, 1'b1);
    submit(8'h00);
    wait_slot(8'h00, 400, slot, saved);
    if (slot != 0)
      fail($sformatf("tile 0 filled slot %0d", slot));
    expected_slot = {saved[31:24], 8'h00, saved[15:0]};

    for (int cycles = 1; cycles <= 10; cycles++) begin
      int tag;
      int writes_before;
      bit irq_low;
      string what;
      tag = 8'hD0 + cycles;
      what = $sformatf("hresetn for %0d cycles", cycles);
      u_memory.latency = 40;
      place_plain(tag, "m16k64");
      submit(tag);
      while (tile_ar[tag] < tile_m[tag] * act_beats(tile_k[tag]) + wgt_beats(tile_k[tag])
             && tile_state[tag] == TILE_RUNNING)
        @(posedge clk);
      u_memory.latency = 600;
      while (tile_aw[tag] == 0 && tile_state[tag] == TILE_RUNNING)
        @(posedge clk);

      writes_before = u_memory.writes_answered;
      reg_write(REG_TLB_INV_VPN_LO, unused_vpn[31:0]);
      reg_write(REG_TLB_INV_VPN_HI, 32'(unused_vpn[35:32]));
      u_walker.invalidate(1'b0, unused_vpn);
      reg_write(REG_TLB_INV, 32'h0);

      // odd lengths reset after the invalidation has been answered, even ones while its answer
      // is still crossing back
      if (cycles % 2 == 1) begin
        repeat (40)
          @(posedge hclk);
        expect_reg(REG_STATUS, (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_INV_BUSY),
                   (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_INV_BUSY), {what, ", STATUS before"});
      end

      @(posedge hclk);
      #(u_ahb.drive_delay);
      hresetn = 1'b0;
      repeat (cycles)
        @(posedge hclk);
      #(u_ahb.drive_delay);
      hresetn = 1'b1;

      // irq is a register, so it follows the slot from the end of the first cycle
      irq_low = 1'b0;
      fork
        begin
          @(posedge hclk);
          repeat (16) begin
            @(negedge hclk);
            irq_low |= !irq;
          end
        end
        for (int pair = 0; pair < 6; pair++) begin
          bit error;
          bit writes_open;
          writes_open = u_memory.writes_answered == writes_before;
          if (pair == 0 && !writes_open)
            fail($sformatf("%s: a write was answered before the release", what));
          if (pair > 0)
            #(u_ahb.drive_delay);
          u_ahb.transfer_now(1'b0, REG_STATUS, '0, status, error);
          if (!status[STATUS_BUSY] || (writes_open && !status[STATUS_INV_BUSY]))
            fail($sformatf("%s: STATUS %h on read %0d after the release", what, status, pair));
          #(u_ahb.drive_delay);
          u_ahb.transfer_now(1'b0, slot_status_addr(0), '0, status, error);
          if (status != expected_slot)
            fail($sformatf("%s: SLOT_STATUS(0) %h on read %0d after the release, expected %h", what, status,
                           pair, expected_slot));
        end
      join
      if (irq_low)
        fail($sformatf("%s: irq low after the release with slot 0 full", what));
      wait_done(tag, 5000);
      wait_inv_done();
    end

    set_page_fault(wgt_va, 1'b0);
    slot_command(0, ACTION_REISSUE, saved[15:8], 8'h00, accepted);
    if (!accepted)
      fail("reissue of tile 0 after the resets rejected");
    wait_done(8'h00, 20000);
  endtask

  task automatic directed_csr(input string name, output bit found);
    found = 1'b1;
    case (name)
      "bus_err_pair": csr_bus_err_pair();
      "late_fault_pair": csr_late_fault_pair();
      "stopped_after_ctrl": csr_stopped_after_ctrl();
      "stopped_after_reissue": csr_stopped_after_reissue();
      "host_reset_state": csr_host_reset_state();
      default: found = 1'b0;
    endcase
  endtask
