  // The slave holds awready low for 250 cycles and takes write data ahead of the addresses, so ten
  // stores of a tile wait for their addresses when TLB_INV is written. The first writes of the tile
  // are let through before the hold.
  task automatic inv_during_address_hold(input int tag, input string data_case, input int taken,
                                         input string what);
    logic [35:0] vpn;
    logic [31:0] status;
    int writes_start;
    int writes_before;
    int ahead;
    longint hold_end;
    longint command_cycle;
    longint limit;

    u_memory.latency = 400;
    place_plain(tag, data_case);
    vpn = region(8'h7F) >> 12;
    reg_write(REG_TLB_INV_VPN_LO, vpn[31:0]);
    reg_write(REG_TLB_INV_VPN_HI, 32'(vpn[35:32]));
    writes_start = u_memory.writes_accepted;
    submit(tag);

    // addresses taken before the hold
    limit = cycle + 20000;
    while (u_memory.writes_accepted - writes_start < taken && cycle < limit)
      @(negedge clk);
    force u_memory.awready = 1'b0;
    while (!m_axi_awvalid && cycle < limit)
      @(negedge clk);
    hold_end = cycle + 250;

    // data ahead of the addresses
    while (u_memory.w_queue.size() < 10 && cycle < hold_end)
      @(negedge clk);
    ahead = u_memory.w_queue.size();
    if (u_memory.writes_accepted - writes_start != taken || ahead != 10)
      fail($sformatf("%s: %0d addresses taken and %0d write beats ahead of theirs, expected %0d and 10",
                     what, u_memory.writes_accepted - writes_start, ahead, taken));

    writes_before = u_memory.writes_accepted + ahead;
    reg_write(REG_TLB_INV, 32'h0);
    command_cycle = cycle;
    while (cycle < hold_end)
      @(negedge clk);
    release u_memory.awready;

    // the host waits for inv_busy
    limit = command_cycle + 5000;
    do
      reg_read(REG_STATUS, status);
    while (status[STATUS_INV_BUSY] && cycle < limit);
    if (status[STATUS_INV_BUSY])
      fail($sformatf("%s: inv_busy still 1 %0d cycles after TLB_INV, with busy %0d and %0d writes open on the bus",
                     what, cycle - command_cycle, status[STATUS_BUSY], u_memory.writes_outstanding));
    else if (u_memory.writes_answered < writes_before)
      fail($sformatf("%s: inv_busy fell with %0d writes from before TLB_INV unanswered",
                     what, writes_before - u_memory.writes_answered));
    $display("%s: %0d addresses taken, %0d write beats ahead at TLB_INV, STATUS read %0d cycles after it",
             what, taken, ahead, cycle - command_cycle);
    wait_done(tag, 20000);
  endtask

  // Both holds meet the store entries with their pointers across a wrap: the first with eight writes
  // open besides the ten that wait, the second after the first tile's 24 stores.
  task automatic axi_inv_drain_wrap();
    watchdog_cycles = 60000;
    inv_during_address_hold(8'h70, "m24k48", 8, "inv drain wrap, writes open");
    inv_during_address_hold(8'h71, "m16k64", 0, "inv drain wrap, writes waiting");
  endtask

  task automatic directed_axi(input string name, output bit found);
    found = 1'b1;
    case (name)
      "inv_drain_wrap": axi_inv_drain_wrap();
      default: found = 1'b0;
    endcase
  endtask
