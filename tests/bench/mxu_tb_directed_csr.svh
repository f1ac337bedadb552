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

  // Crossing bounds of the interface (Registers). The slave is read in every hclk cycle, so the read
  // whose data phase follows rising edge n returns the state after edge n, and a delay is counted in
  // rising edges after the event up to that edge. A write's event is the edge that ends its data phase.
  // The bench reaches nothing inside the DUT, because sign-off also runs it on netlists, so an engine
  // change is placed at the port event that causes it plus the engine's fixed latency in clk cycles:
  // the stopped state 4 after the last write response, the TLB's inv_busy 3 after the last response
  // that its drain waits for, and a save slot 7 after the walker's fault answer for a tile that has
  // computed nothing.
  localparam int BOUNDS_STOPPED_LATENCY = 4;
  localparam int BOUNDS_DRAIN_LATENCY = 3;
  localparam int BOUNDS_FILL_LATENCY = 7;

  realtime     bounds_clk_step;
  realtime     bounds_rise [$];
  logic [31:0] bounds_data [$];
  logic        bounds_irq [$];
  realtime     bounds_clk_rise [$];
  logic        bounds_ready [$];
  int          bounds_trials [string];
  int          bounds_low [string];
  int          bounds_high [string];
  int          bounds_limit [string];
  string       bounds_unit [string];

  task automatic bounds_note(input string name, input string unit, input int limit, input int count,
                             input int trial);
    if (!bounds_trials.exists(name)) begin
      bounds_trials[name] = 0;
      bounds_low[name] = 1 << 30;
      bounds_high[name] = -1;
      bounds_limit[name] = limit;
      bounds_unit[name] = unit;
    end
    if (count == -1) begin
      fail($sformatf("%s: no change seen in trial %0d, bound %0d %s edges", name, trial, limit, unit));
      return;
    end
    if (count == -2) begin
      fail($sformatf("%s: shown before the event in trial %0d, bound %0d %s edges", name, trial, limit, unit));
      return;
    end
    bounds_trials[name]++;
    if (count < bounds_low[name])
      bounds_low[name] = count;
    if (count > bounds_high[name])
      bounds_high[name] = count;
    if (count > limit)
      fail($sformatf("crossing bound missed: %s after %0d %s edges, bound %0d (trial %0d)", name, count, unit,
                     limit, trial));
  endtask

  // reads
  task automatic bounds_drive_read(input logic [11:0] addr);
    u_ahb.hsel = 1'b1;
    u_ahb.htrans = 2'b10;
    u_ahb.haddr = addr;
    u_ahb.hwrite = 1'b0;
    u_ahb.hsize = 3'd2;
  endtask

  // starts just after the edge that took the first address phase. With a mask, the reads stop
  // three cycles after the first one that matches, which leaves room to see irq follow.
  task automatic bounds_read_cycles(input int cycles, input logic [31:0] mask, input logic [31:0] value);
    int tail;
    bounds_rise.delete();
    bounds_data.delete();
    bounds_irq.delete();
    tail = -1;
    for (int i = 0; i < cycles && tail != 0; i++) begin
      bounds_rise.push_back($realtime);
      @(negedge hclk);
      bounds_data.push_back(ahb_hrdata);
      bounds_irq.push_back(irq);
      if (tail > 0)
        tail--;
      else if (tail < 0 && mask != 0 && (ahb_hrdata & mask) == value)
        tail = 3;
      if (i == cycles - 1 || tail == 0) begin
        u_ahb.hsel = 1'b0;
        u_ahb.htrans = 2'b00;
      end
      @(posedge hclk);
    end
  endtask

  task automatic bounds_reads(input logic [11:0] addr, input int cycles, input logic [31:0] mask,
                              input logic [31:0] value);
    @(posedge hclk);
    #(u_ahb.drive_delay);
    bounds_drive_read(addr);
    @(posedge hclk);
    bounds_read_cycles(cycles, mask, value);
  endtask

  // the first read's address phase is the write's data phase
  task automatic bounds_write_reads(input logic [11:0] target, input logic [31:0] word, input logic [11:0] addr,
                                    input int cycles, input logic [31:0] mask, input logic [31:0] value,
                                    output realtime write_end);
    @(posedge hclk);
    #(u_ahb.drive_delay);
    u_ahb.hsel = 1'b1;
    u_ahb.htrans = 2'b10;
    u_ahb.haddr = target;
    u_ahb.hwrite = 1'b1;
    u_ahb.hsize = 3'd2;
    @(posedge hclk);
    #(u_ahb.drive_delay);
    u_ahb.hwdata = word;
    bounds_drive_read(addr);
    @(posedge hclk);
    write_end = $realtime;
    bounds_read_cycles(cycles, mask, value);
  endtask

  // hclk edges after the event up to the first read from start on that matches; -1 if none,
  // -2 if the read before the event matched already
  function automatic int bounds_hclk_count(input realtime event_time, input int start, input logic [31:0] mask,
                                           input logic [31:0] value, output int index);
    int count;
    bit earlier;
    bit first;
    count = 0;
    earlier = 1'b0;
    first = 1'b1;
    index = -1;
    foreach (bounds_rise[i]) begin
      if (i < start)
        continue;
      if (bounds_rise[i] < event_time) begin
        earlier = (bounds_data[i] & mask) == value;
        continue;
      end
      if (bounds_rise[i] > event_time)
        count++;
      if ((bounds_data[i] & mask) == value) begin
        index = i;
        return earlier && first ? -2 : count;
      end
      first = 1'b0;
    end
    return -1;
  endfunction

  // irq is a register on its causes, so it rises one hclk edge after the cause shows
  task automatic bounds_irq_follows(input string name, input int index, input int trial);
    int rise;
    if (index < 0)
      return;
    rise = -1;
    foreach (bounds_irq[i])
      if (bounds_irq[i] === 1'b1 && rise < 0)
        rise = i;
    if (rise < 0)
      fail($sformatf("irq after %s: irq never rose in trial %0d", name, trial));
    else if (rise <= index)
      fail($sformatf("irq after %s: irq rose %0d hclk edges before its cause showed (trial %0d)", name,
                     index - rise, trial));
    else
      bounds_note({"irq after ", name}, "hclk", 1, rise - index, trial);
  endtask

  // desc_ready after each rising clk edge
  task automatic bounds_ready_cycles(input int cycles);
    bounds_clk_rise.delete();
    bounds_ready.delete();
    @(posedge clk);
    repeat (cycles) begin
      bounds_clk_rise.push_back($realtime);
      @(negedge clk);
      bounds_ready.push_back(desc_ready);
      @(posedge clk);
    end
  endtask

  function automatic int bounds_clk_count(input realtime event_time, input logic value);
    int count;
    bit earlier;
    count = 0;
    earlier = 1'b0;
    foreach (bounds_clk_rise[i]) begin
      if (bounds_clk_rise[i] < event_time) begin
        earlier = bounds_ready[i] === value;
        continue;
      end
      count++;
      if (bounds_ready[i] === value)
        return earlier && count == 1 ? -2 : count;
    end
    return -1;
  endfunction

  // The time step rounds the clk half period up (626 ps for 0.625 ns), so engine changes are placed
  // with the period measured on the clock.
  task automatic bounds_measure_clk();
    realtime previous;
    @(posedge clk);
    previous = $realtime;
    @(posedge clk);
    bounds_clk_step = $realtime - previous;
  endtask

  // time of the rising clk edge that takes the handshake seen before it
  task automatic bounds_next_clk(output realtime moment);
    @(posedge clk);
    moment = $realtime;
  endtask

  // stop written with the engine idle and the descriptor queue empty
  task automatic bounds_ctrl_writes();
    realtime write_end;
    int index;
    for (int trial = 0; trial < 64; trial++) begin
      repeat (1 + trial % 11)
        @(posedge hclk);
      fork
        bounds_write_reads(REG_CTRL, 32'h1, REG_STATUS, 32, 32'h0, 32'h0, write_end);
        bounds_ready_cycles(40);
      join
      bounds_note("desc_ready low after a CTRL write of stop", "clk", 4, bounds_clk_count(write_end, 1'b0), trial);
      bounds_note("STATUS.stopped after a CTRL write, engine idle", "hclk", 20,
                  bounds_hclk_count(write_end, 0, 32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, index), trial);

      repeat (2 + trial % 3)
        @(posedge hclk);
      fork
        bounds_write_reads(REG_CTRL, 32'h0, REG_STATUS, 2, 32'h0, 32'h0, write_end);
        bounds_ready_cycles(40);
      join
      bounds_note("desc_ready high after a CTRL write clearing stop", "clk", 4, bounds_clk_count(write_end, 1'b1),
                  trial);
    end
  endtask

  // rst_n never changes within 30 ps of a rising clk edge, where the testbench's own reset checks
  // would race the DUT; base is a rising clk edge before now
  function automatic real bounds_clear_of_clk(input realtime base, input real delay);
    real phase;
    phase = $realtime + delay - base;
    phase = phase - bounds_clk_step * $floor(phase / bounds_clk_step);
    return phase < 0.03 || phase > bounds_clk_step - 0.03 ? delay + 0.06 : delay;
  endfunction

  task automatic bounds_rst_pulse(input realtime base, input real width, output realtime asserted,
                                  output realtime released);
    rst_n = 1'b0;
    asserted = $realtime;
    #(bounds_clear_of_clk(base, width));
    rst_n = 1'b1;
    released = $realtime;
    slot_fills = '{0, 0};
  endtask

  // rst_n asserted at sixteen phases of hclk for 0.3 ns to 14 ns, with STATUS read in even trials
  // and EPOCH in odd ones
  task automatic bounds_engine_resets();
    real widths [5] = '{0.3, 1.1, 2.9, 6.3, 13.7};
    realtime asserted;
    realtime released;
    logic [7:0] epoch;
    logic [7:0] epoch_after;
    int index;
    int count;
    reg_write(REG_IRQ_EN, 32'h1 << 3);
    for (int trial = 0; trial < 64; trial++) begin
      bit epoch_reads;
      epoch_reads = trial % 2 == 1;
      clear_sticky();
      read_epoch(epoch);
      fork
        bounds_reads(epoch_reads ? REG_EPOCH : REG_STATUS, 40, 32'h0, 32'h0);
        begin
          realtime base;
          @(posedge clk);
          base = $realtime;
          repeat (3)
            @(posedge hclk);
          #(bounds_clear_of_clk(base, 0.05 + (trial % 16) * hclk_period / 16.0));
          bounds_rst_pulse(base, widths[trial % 5], asserted, released);
        end
      join

      if (epoch_reads) begin
        bounds_note("EPOCH counting an rst_n assertion", "hclk", 5,
                    bounds_hclk_count(asserted, 0, 32'hFF, 32'(epoch + 8'd1), index), trial);
      end else begin
        bounds_note("STATUS.engine_in_reset high after rst_n asserts", "hclk", 4,
                    bounds_hclk_count(asserted, 0, 32'h1 << STATUS_IN_RESET, 32'h1 << STATUS_IN_RESET, index),
                    trial);
        count = index < 0 ? -1 : bounds_hclk_count(released, index + 1, 32'h1 << STATUS_IN_RESET, 32'h0, index);
        bounds_note("STATUS.engine_in_reset low after rst_n is released", "hclk", 9, count, trial);
        bounds_note("STATUS.rst_seen after rst_n asserts", "hclk", 5,
                    bounds_hclk_count(asserted, 0, 32'h1 << STATUS_RST_SEEN, 32'h1 << STATUS_RST_SEEN, index), trial);
        bounds_irq_follows("rst_seen", index, trial);
      end

      repeat (12)
        @(posedge hclk);
      read_epoch(epoch_after);
      if (epoch_after != epoch + 8'd1)
        fail($sformatf("one rst_n assertion of %0.1f ns moved EPOCH from %0d to %0d", widths[trial % 5], epoch,
                       epoch_after));
    end
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  // two assertions 8 hclk cycles or more apart, from the first release to the second assertion
  task automatic bounds_epoch_pairs();
    realtime base;
    realtime asserted;
    realtime released;
    logic [7:0] epoch;
    logic [7:0] epoch_after;
    real gap;
    real width;
    real shortest;
    shortest = 1.0e9;
    for (int trial = 0; trial < 32; trial++) begin
      width = trial % 2 == 0 ? 0.3 : 2.1;
      read_epoch(epoch);
      @(posedge clk);
      base = $realtime;
      #(0.05 + (trial % 7) * clk_period / 7.0);
      bounds_rst_pulse(base, width, asserted, released);
      #(bounds_clear_of_clk(base, 8 * hclk_period + (trial / 2 % 8) * hclk_period / 8.0));
      gap = $realtime - released;
      bounds_rst_pulse(base, width, asserted, released);
      repeat (16)
        @(posedge hclk);
      read_epoch(epoch_after);
      if (gap < shortest)
        shortest = gap;
      if (epoch_after != epoch + 8'd2)
        fail($sformatf({"crossing bound missed: two rst_n assertions of %0.1f ns %0.3f ns apart moved EPOCH by %0d,",
                        " bound 8 hclk cycles (trial %0d)"}, width, gap, 8'(epoch_after - epoch), trial));
      wait_cycles(20);
    end
    $display("crossing_bounds: EPOCH counting both of two rst_n assertions, 32 trials, gaps from %0.3f ns", shortest);
  endtask

  // an invalidation with nothing outstanding
  task automatic bounds_idle_invalidations();
    realtime write_end;
    int index;
    reg_write(REG_TLB_INV_VPN_LO, 32'h000F_EEEE);
    reg_write(REG_TLB_INV_VPN_HI, 32'h0);
    for (int trial = 0; trial < 32; trial++) begin
      repeat (1 + trial % 3)
        @(posedge hclk);
      bounds_write_reads(REG_TLB_INV, 32'(trial % 2), REG_STATUS, 40, 32'h1 << STATUS_INV_BUSY, 32'h0, write_end);
      bounds_note("STATUS.inv_busy low after a TLB_INV write, nothing outstanding", "hclk", 25,
                  bounds_hclk_count(write_end, 0, 32'h1 << STATUS_INV_BUSY, 32'h0, index), trial);
    end
  endtask

  // SLOT_CMD rejected by the registers: no slot is full
  task automatic bounds_local_rejects();
    realtime write_end;
    logic [7:0] epoch;
    int index;
    read_epoch(epoch);
    reg_write(REG_IRQ_EN, 32'h1 << 2);
    for (int trial = 0; trial < 8; trial++) begin
      reg_write(REG_STATUS, 32'h1 << STATUS_CMD_ERR);
      repeat (trial % 4)
        @(posedge hclk);
      bounds_write_reads(REG_SLOT_CMD, command_word(trial % 2, trial < 4 ? ACTION_ABORT : 3, 8'h0,
                                                    trial % 4 < 2 ? epoch : epoch + 8'd1),
                         REG_STATUS, 12, 32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, write_end);
      bounds_note("STATUS.cmd_err after a rejected SLOT_CMD write", "hclk", 5,
                  bounds_hclk_count(write_end, 0, 32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, index), trial);
      bounds_irq_follows("cmd_err", index, trial);
    end
    reg_write(REG_STATUS, 32'h1 << STATUS_CMD_ERR);
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  // A saved tile is aborted, and the abort is written again with the same seq 4 to 8 hclk cycles
  // later. Once the first command has closed, the registers can still show the slot full for a few
  // cycles, and then the engine rejects the second, which takes longer than a reject by the registers.
  task automatic bounds_engine_rejects();
    realtime write_end;
    logic [31:0] status;
    logic [47:0] fault_va;
    logic [7:0] epoch;
    int slot;
    int index;
    int count;
    int tag;
    int by_engine;
    tag = 8'hE0;
    by_engine = 0;
    read_epoch(epoch);
    for (int trial = 0; trial < 60; trial++) begin
      place_tile(tag, "m4k12", "m4k12", region(tag) + 48'(trial % 16) * 48'h1_0000, 24'd4096,
                 region(tag) + 48'hE0_0000, region(tag) + 48'h40_0000 + 48'(trial % 16) * 48'h1_0000, 24'd4096,
                 1'b0);
      fault_va = act_beat_va(tag, 2, 0);
      set_page_fault(fault_va, 1'b1);
      submit(tag);
      wait_slot(tag, 1000, slot, status);
      set_page_fault(fault_va, 1'b0);
      if (slot < 0)
        return;
      clear_sticky();
      reg_write(REG_IRQ_EN, 32'h1 << 2);
      reg_write(REG_SLOT_CMD, command_word(slot, ACTION_ABORT, status[15:8], epoch));
      tile_state[tag] = TILE_ABORTED;
      repeat (4 + trial % 5)
        @(posedge hclk);
      bounds_write_reads(REG_SLOT_CMD, command_word(slot, ACTION_ABORT, status[15:8], epoch), REG_STATUS, 16,
                         32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, write_end);
      count = bounds_hclk_count(write_end, 0, 32'h1 << STATUS_CMD_ERR, 32'h1 << STATUS_CMD_ERR, index);
      bounds_note("STATUS.cmd_err after a rejected SLOT_CMD write", "hclk", 5, count, 100 + trial);
      bounds_irq_follows("cmd_err", index, 100 + trial);
      if (count > 0)
        by_engine++;
      reg_write(REG_IRQ_EN, 32'h3F);
      expect_slot_free(slot, $sformatf("abort written twice, trial %0d", trial));
      clear_sticky();
    end
    if (by_engine == 0)
      fail("cmd_err: no second abort reached the engine, so its reject path went unmeasured");
    $display("crossing_bounds: STATUS.cmd_err, %0d of 60 second aborts rejected by the engine", by_engine);
  endtask

  // the first read beat of a tile answered with SLVERR
  task automatic bounds_bus_errors();
    realtime beat;
    int index;
    u_memory.latency = 20;
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    reg_write(REG_IRQ_EN, 32'h1 << 4);
    for (int trial = 0; trial < 24; trial++) begin
      int tag;
      tag = 8'h60 + trial;
      place_plain(tag, "m1k1");
      clear_sticky();
      u_memory.latency = 20 + trial % 3;
      beat = -1;
      fork
        bounds_reads(REG_STATUS, 300, 32'h1 << STATUS_BUS_ERR, 32'h1 << STATUS_BUS_ERR);
        begin
          repeat (trial % 7)
            @(posedge clk);
          u_memory.error_reads = 1;
          submit(tag);
          for (int waited = 0; waited < 600 && beat < 0; waited++) begin
            @(negedge clk);
            if (m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00)
              bounds_next_clk(beat);
          end
        end
      join
      if (beat < 0)
        fail($sformatf("bus_err trial %0d: no error beat on the port", trial));
      else begin
        bounds_note("STATUS.bus_err after an AXI read error response", "hclk", 14,
                    bounds_hclk_count(beat, 0, 32'h1 << STATUS_BUS_ERR, 32'h1 << STATUS_BUS_ERR, index), trial);
        bounds_irq_follows("bus_err", index, trial);
      end
      wait_done(tag, 5000);
    end
    clear_sticky();
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  // The store of row 20 faults after the tile's first store, as in late_fault_pair, and its walk
  // answer is released at a phase that moves from trial to trial.
  task automatic bounds_late_faults();
    logic [35:0] page;
    realtime answer;
    int walks_before;
    int waited;
    int quiet;
    int index;
    u_memory.latency = 20;
    u_walker.latency_min = 5;
    u_walker.latency_max = 5;
    for (int trial = 0; trial < 12; trial++) begin
      int tag;
      tag = 8'h80 + trial;
      engine_reset(8);
      wait_cycles(40);
      place_strided(tag, "m24k48", 24'd4096);
      page = out_row_va(tag, 20) >> 12;
      walks_before = walks_of(out_row_va(tag, 20));
      clear_sticky();
      reg_write(REG_IRQ_EN, 32'h1 << 5);

      submit(tag);
      waited = 0;
      while (tile_aw[tag] == 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      u_memory.ready_pct = 0;
      set_page_fault({page, 12'h0}, 1'b1);
      u_walker.held[page] = 1'b1;
      u_walker.invalidate(1'b0, page);
      reg_write(REG_TLB_INV_VPN_LO, page[31:0]);
      reg_write(REG_TLB_INV_VPN_HI, 32'(page[35:32]));
      reg_write(REG_TLB_INV, 32'h0);
      repeat (4)
        @(posedge hclk);
      u_memory.ready_pct = 100;

      waited = 0;
      quiet = 0;
      while (quiet < 10 && waited < 5000) begin
        @(posedge clk);
        if (walks_of(out_row_va(tag, 20)) != walks_before && u_walker.pending.size() == 1)
          quiet++;
        else
          quiet = 0;
        waited++;
      end
      if (quiet < 10)
        fail($sformatf("late_fault trial %0d: row 20 looked up before the invalidation", trial));

      answer = -1;
      fork
        bounds_reads(REG_STATUS, 120, 32'h1 << STATUS_LATE_FAULT, 32'h1 << STATUS_LATE_FAULT);
        begin
          repeat (4 + trial % 5)
            @(posedge clk);
          #(clk_period / 4.0);
          u_walker.held[page] = 1'b0;
          for (int cycles = 0; cycles < 100 && answer < 0; cycles++) begin
            @(negedge clk);
            if (ptw_rsp_valid && ptw_rsp_fault && ptw_rsp_vpn == page)
              bounds_next_clk(answer);
          end
          // Row 20 is never written. The tile's row count drops here, before rows 21 to 23 are issued,
          // because at a short clk period all their write responses can come before the reads end.
          tile_m[tag] = 23;
        end
      join
      if (answer < 0)
        fail($sformatf("late_fault trial %0d: no fault answer for row 20", trial));
      else begin
        bounds_note("STATUS.late_fault after the late fault's walk answer", "hclk", 14,
                    bounds_hclk_count(answer, 0, 32'h1 << STATUS_LATE_FAULT, 32'h1 << STATUS_LATE_FAULT, index),
                    trial);
        bounds_irq_follows("late_fault", index, trial);
      end

      wait_done(tag, 20000);
      wait_inv_done();
      set_page_fault({page, 12'h0}, 1'b0);
      u_walker.held.delete(page);
    end
    clear_sticky();
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  // stop written while a tile runs, so the engine's stopped state changes after its last write response
  task automatic bounds_stopped_changes();
    realtime ctrl_end;
    realtime last_b;
    realtime change;
    int index;
    u_memory.latency = 100;
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    for (int trial = 0; trial < 32; trial++) begin
      int tag;
      int waited;
      tag = 8'h40 + trial;
      place_plain(tag, "m1k1");
      repeat (trial % 7)
        @(posedge clk);
      submit(tag);
      waited = 0;
      while (!tile_accepted[tag] && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      reg_write(REG_CTRL, 32'h1);
      ctrl_end = $realtime;
      last_b = -1;
      fork
        bounds_reads(REG_STATUS, 400, 32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED);
        begin
          waited = 0;
          while (tile_state[tag] == TILE_RUNNING && waited < 2000) begin
            @(negedge clk);
            if (m_axi_bvalid && m_axi_bready)
              bounds_next_clk(last_b);
            waited++;
          end
        end
      join
      change = last_b + BOUNDS_STOPPED_LATENCY * bounds_clk_step;
      if (last_b < 0)
        fail($sformatf("stopped trial %0d: tile %0d wrote nothing", trial, tag));
      else if (change < ctrl_end + 21 * hclk_period)
        fail($sformatf("stopped trial %0d: the tile ended %0.1f ns after the CTRL write", trial, change - ctrl_end));
      else
        bounds_note("STATUS.stopped after the engine's stopped state changes", "hclk", 14,
                    bounds_hclk_count(change, 0, 32'h1 << STATUS_STOPPED, 32'h1 << STATUS_STOPPED, index), trial);
      wait_done(tag, 2000);
      reg_write(REG_CTRL, 32'h0);
    end
  endtask

  // an invalidation of an unused page waits for the last write response of a tile
  task automatic bounds_drained_invalidations();
    realtime write_end;
    realtime last_b;
    realtime change;
    int index;
    reg_write(REG_TLB_INV_VPN_LO, 32'h000F_EEEE);
    reg_write(REG_TLB_INV_VPN_HI, 32'h0);
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    for (int trial = 0; trial < 24; trial++) begin
      int tag;
      int waited;
      tag = 8'h20 + trial;
      u_memory.latency = 40;
      place_plain(tag, "m4k12");
      submit(tag);
      waited = 0;
      while (tile_writes[tag] < tile_m[tag] && tile_state[tag] == TILE_RUNNING && waited < 5000) begin
        @(posedge clk);
        if (tile_ar[tag] == tile_m[tag] * act_beats(tile_k[tag]) + wgt_beats(tile_k[tag]))
          u_memory.latency = 200 + 7 * trial;
        waited++;
      end
      if (tile_writes[tag] < tile_m[tag] || tile_responses[tag] != 0) begin
        fail($sformatf("drain trial %0d: %0d rows written and %0d answered before the invalidation", trial,
                       tile_writes[tag], tile_responses[tag]));
        wait_done(tag, 5000);
        continue;
      end
      repeat (trial % 5)
        @(posedge clk);
      last_b = -1;
      fork
        bounds_write_reads(REG_TLB_INV, 32'h0, REG_STATUS, 400, 32'h1 << STATUS_INV_BUSY, 32'h0, write_end);
        begin
          waited = 0;
          while (tile_state[tag] == TILE_RUNNING && waited < 2000) begin
            @(negedge clk);
            if (m_axi_bvalid && m_axi_bready)
              bounds_next_clk(last_b);
            waited++;
          end
        end
      join
      change = last_b + BOUNDS_DRAIN_LATENCY * bounds_clk_step;
      if (last_b < 0)
        fail($sformatf("drain trial %0d: no write response", trial));
      else
        bounds_note("STATUS.inv_busy after the TLB's inv_busy falls", "hclk", 14,
                    bounds_hclk_count(change, 0, 32'h1 << STATUS_INV_BUSY, 32'h0, index), trial);
      wait_done(tag, 2000);
    end
  endtask

  // A tile whose weight page is unmapped fills a save slot without computing anything, a fixed
  // number of clk cycles after the walker's fault answer.
  task automatic bounds_slot_fills();
    realtime answer;
    realtime change;
    logic [47:0] wgt_va;
    logic [7:0] epoch;
    int index;
    u_memory.latency = 20;
    u_walker.latency_min = 10;
    u_walker.latency_max = 20;
    read_epoch(epoch);
    reg_write(REG_IRQ_EN, 32'h1);
    for (int trial = 0; trial < 32; trial++) begin
      int tag;
      int slot;
      logic [31:0] status;
      logic [35:0] page;
      tag = 8'hF0 + trial % 8;
      place_plain(tag, "m4k12");
      wgt_va = tile_wgt_va[tag];
      page = wgt_va[47:12];
      set_page_fault(wgt_va, 1'b1);
      answer = -1;
      fork
        bounds_reads(slot_status_addr(0), 300, 32'h1, 32'h1);
        begin
          repeat (trial % 7)
            @(posedge clk);
          submit(tag);
          for (int waited = 0; waited < 600 && answer < 0; waited++) begin
            @(negedge clk);
            if (ptw_rsp_valid && ptw_rsp_fault && ptw_rsp_vpn == page)
              bounds_next_clk(answer);
          end
        end
      join
      change = answer + BOUNDS_FILL_LATENCY * bounds_clk_step;
      if (answer < 0)
        fail($sformatf("slot trial %0d: no fault answer for the weight page", trial));
      else begin
        bounds_note("SLOT_STATUS(0).full after the save slot fills", "hclk", 14,
                    bounds_hclk_count(change, 0, 32'h1, 32'h1, index), trial);
        bounds_irq_follows("a slot fill", index, trial);
      end
      wait_slot(tag, 100, slot, status);
      set_page_fault(wgt_va, 1'b0);
      reg_write(REG_SLOT_CMD, command_word(slot, ACTION_ABORT, status[15:8], epoch));
      tile_state[tag] = TILE_ABORTED;
      repeat (20)
        @(posedge hclk);
      expect_slot_free(slot, $sformatf("abort of slot trial %0d", trial));
    end
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  // The same fills, each placed against a snapshot update. A change waits longest when it comes
  // after a snapshot capture but before the next hclk edge. At 625 ps the crossings into clk never
  // take an extra hclk edge, so a slow snapshot passes a bound only with such a change, and fills at
  // free times rarely meet that span. Each trial writes the abort of the slot that the trial before
  // filled and reads that slot until it shows free, which marks an update. The walker then answers
  // so that the fill comes at the last clk edge before the 4th to 7th hclk edge after the update,
  // since the next capture falls in one of the hclk cycles that end there.
  localparam int BOUNDS_FILL_TRIALS = 256;

  realtime bounds_marker;
  bit      bounds_reads_over;

  // The abort is written, the freed slot is read until it shows free and the reads then move to the
  // slot being filled; start is the index of the first read of that slot.
  task automatic bounds_abort_reads(input int freed, input logic [31:0] command, input int slot, input int cycles,
                                    output int start);
    int tail;
    bounds_rise.delete();
    bounds_data.delete();
    bounds_irq.delete();
    bounds_marker = -1;
    bounds_reads_over = 1'b0;
    start = -1;
    @(posedge hclk);
    #(u_ahb.drive_delay);
    u_ahb.hsel = 1'b1;
    u_ahb.htrans = 2'b10;
    u_ahb.haddr = REG_SLOT_CMD;
    u_ahb.hwrite = 1'b1;
    u_ahb.hsize = 3'd2;
    @(posedge hclk);
    #(u_ahb.drive_delay);
    u_ahb.hwdata = command;
    bounds_drive_read(slot_status_addr(freed));
    @(posedge hclk);
    tail = -1;
    for (int i = 0; i < cycles && tail != 0; i++) begin
      bounds_rise.push_back($realtime);
      @(negedge hclk);
      bounds_data.push_back(ahb_hrdata);
      bounds_irq.push_back(irq);
      if (start < 0) begin
        if (!ahb_hrdata[0]) begin
          bounds_marker = bounds_rise[i];
          start = i + 1;
          u_ahb.haddr = slot_status_addr(slot);
        end
      end else if (tail > 0)
        tail--;
      else if (tail < 0 && ahb_hrdata[0])
        tail = 3;
      if (i == cycles - 1 || tail == 0) begin
        u_ahb.hsel = 1'b0;
        u_ahb.htrans = 2'b00;
      end
      @(posedge hclk);
    end
    bounds_reads_over = 1'b1;
  endtask

  task automatic bounds_placed_fills();
    realtime answer;
    realtime placed;
    realtime change;
    logic [47:0] wgt_va;
    logic [7:0] epoch;
    logic [7:0] filled_seq;
    int filled;
    int filled_tag;
    int index;
    int start;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 8;
    read_epoch(epoch);
    filled = -1;
    for (int trial = 0; trial < BOUNDS_FILL_TRIALS; trial++) begin
      int tag;
      int slot;
      int walks_before;
      int quiet;
      logic [35:0] page;
      tag = 8'hF0 + trial % 8;
      slot = filled == 0 ? 1 : 0;
      place_plain(tag, "m4k12");
      wgt_va = tile_wgt_va[tag];
      page = wgt_va[47:12];
      set_page_fault(wgt_va, 1'b1);
      u_walker.held[page] = 1'b1;
      walks_before = walks_of(wgt_va);
      reg_write(REG_IRQ_EN, 32'h1 << slot);
      submit(tag);

      // only the held walk left, and due
      quiet = 0;
      for (int waited = 0; waited < 2000 && quiet < 10; waited++) begin
        @(posedge clk);
        if (walks_of(wgt_va) != walks_before && u_walker.pending.size() == 1)
          quiet++;
        else
          quiet = 0;
      end
      if (quiet < 10)
        fail($sformatf("placed fill %0d: the weight walk was not the only one outstanding", trial));

      answer = -1;
      placed = -1;
      index = -1;
      bounds_marker = -1;
      bounds_reads_over = 1'b0;
      fork
        if (filled < 0) begin
          bounds_reads(slot_status_addr(slot), 300, 32'h1, 32'h1);
          start = 0;
        end else begin
          bounds_abort_reads(filled, command_word(filled, ACTION_ABORT, filled_seq, epoch), slot, 400, start);
          if (start < 0)
            fail($sformatf("placed fill %0d: slot %0d never showed free after its abort", trial, filled));
        end
        begin
          if (filled >= 0) begin
            realtime boundary;
            wait (bounds_marker >= 0 || bounds_reads_over);
            boundary = bounds_marker + (4 + trial % 4) * hclk_period;
            do
              @(negedge clk);
            while (bounds_marker >= 0 && !($realtime + 8.5 * bounds_clk_step < boundary - 0.0005 &&
                                           $realtime + 9.5 * bounds_clk_step >= boundary - 0.0005));
          end else begin
            repeat (3)
              @(posedge hclk);
            @(negedge clk);
          end
          placed = $realtime + 8.5 * bounds_clk_step;
          u_walker.held[page] = 1'b0;
          for (int waited = 0; waited < 600 && answer < 0; waited++) begin
            @(negedge clk);
            if (ptw_rsp_valid && ptw_rsp_fault && ptw_rsp_vpn == page)
              bounds_next_clk(answer);
          end
        end
      join
      if (filled >= 0) begin
        tile_state[filled_tag] = TILE_ABORTED;
        set_page_fault(tile_wgt_va[filled_tag], 1'b0);
      end
      u_walker.held.delete(page);

      change = answer + BOUNDS_FILL_LATENCY * bounds_clk_step;
      if (answer < 0)
        fail($sformatf("placed fill %0d: no fault answer for the weight page", trial));
      else if (change > placed + 0.0005 || change < placed - 0.0005)
        fail($sformatf("placed fill %0d: the fill came at %0.3f ns, placed at %0.3f ns", trial, change, placed));
      else begin
        bounds_note("SLOT_STATUS.full after the save slot fills, placed after an update", "hclk", 14,
                    bounds_hclk_count(change, start, 32'h1, 32'h1, index), trial);
        bounds_irq_follows("a slot fill", index, trial);
      end
      if (index < 0 || bounds_data[index][31:24] != 8'(tag)) begin
        fail($sformatf("placed fill %0d: slot %0d does not show tile %0d", trial, slot, tag));
        break;
      end
      filled = slot;
      filled_tag = tag;
      filled_seq = bounds_data[index][15:8];
    end

    if (filled >= 0) begin
      reg_write(REG_SLOT_CMD, command_word(filled, ACTION_ABORT, filled_seq, epoch));
      tile_state[filled_tag] = TILE_ABORTED;
      set_page_fault(tile_wgt_va[filled_tag], 1'b0);
      repeat (20)
        @(posedge hclk);
      expect_slot_free(filled, "abort of the last placed fill");
      expect_slot_free(1 - filled, "abort of the placed fill before");
    end
    reg_write(REG_IRQ_EN, 32'h3F);
  endtask

  task automatic csr_crossing_bounds();
    watchdog_cycles = 150000;
    fork
      bounds_measure_clk();
    join_none
    bounds_ctrl_writes();
    bounds_slot_fills();
    bounds_idle_invalidations();
    bounds_local_rejects();
    bounds_engine_resets();
    bounds_epoch_pairs();
    bounds_stopped_changes();
    bounds_drained_invalidations();
    bounds_bus_errors();
    bounds_engine_rejects();
    bounds_late_faults();
    bounds_placed_fills();
    foreach (bounds_trials[name])
      $display("crossing_bounds: %s, %0d trials, %0d to %0d %s edges, bound %0d", name, bounds_trials[name],
               bounds_low[name], bounds_high[name], bounds_unit[name], bounds_limit[name]);
  endtask

  task automatic directed_csr(input string name, output bit found);
    found = 1'b1;
    case (name)
      "bus_err_pair": csr_bus_err_pair();
      "late_fault_pair": csr_late_fault_pair();
      "stopped_after_ctrl": csr_stopped_after_ctrl();
      "stopped_after_reissue": csr_stopped_after_reissue();
      "host_reset_state": csr_host_reset_state();
      "crossing_bounds": csr_crossing_bounds();
      default: found = 1'b0;
    endcase
  endtask
