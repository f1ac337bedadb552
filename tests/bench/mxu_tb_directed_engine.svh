  // hold back the answer of one read by extra cycles, and with it the reads behind it on its id
  task automatic delay_read(input logic [39:0] addr, input int extra);
    do
      @(posedge clk);
    while (!(m_axi_arvalid && m_axi_arready && m_axi_araddr == addr));
    @(negedge clk);
    for (int id = 0; id < 2; id++)
      foreach (u_memory.read_queue[id][i])
        if (u_memory.read_queue[id][i].addr == addr)
          u_memory.read_queue[id][i].due += extra;
  endtask

  // one row's activation beat lands 150 cycles after the same beat of row 0, so the k-block of that
  // beat issues its rows far apart. Every variant must still store every row right.
  task automatic test_feed_late_beat();
    string cases [2] = '{"m2k96", "m3k96"};
    int tag;
    watchdog_cycles = 20000;
    u_memory.latency = 10;
    u_walker.latency_min = 10;
    u_walker.latency_max = 10;

    tag = 8'h60;
    foreach (cases[c])
      for (int beat = 1; beat >= 0; beat--) begin
        logic [39:0] late_addr;
        place_plain(tag, cases[c]);
        late_addr = translate(act_beat_va(tag, 1, beat));
        fork
          delay_read(late_addr, 150);
        join_none
        submit(tag);
        wait_done(tag, 3000);
        disable fork;
        tag++;
      end
    wait_not_busy(20);
  endtask

  // tile A stores from slot 0 while tile B, in slot 1 and bank 1, faults on an activation page with
  // its earlier reads held back, so the load unit stays on B's cut job. Tile C is admitted into
  // slot 0, takes bank 1 after B parks and faults in its own loads later. C must queue no row for
  // store before its loads, and both aborts must leave nothing behind for the tile after them.
  task automatic test_slot_reuse();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_b;
    logic [47:0] fault_c;
    bit accepted;
    watchdog_cycles = 20000;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    clear_sticky();
    read_epoch(epoch);

    place_plain(8'h70, "m16k36");
    place_strided(8'h71, "m32k64", 24'd4096);
    place_strided(8'h72, "m5k20", 24'd4096);
    fault_b = act_beat_va(8'h71, 3, 0);
    fault_c = act_beat_va(8'h72, 2, 0);
    set_page_fault(fault_b, 1'b1);
    set_page_fault(fault_c, 1'b1);
    fork
      delay_read(translate(act_beat_va(8'h71, 0, 0)), 400);
    join_none
    submit(8'h70);
    submit(8'h71);
    submit(8'h72);

    wait_done(8'h70, 3000);
    for (int tag = 8'h71; tag <= 8'h72; tag++) begin
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        break;
      check_slot(tag, slot, status, 1'b0, 0, tag == 8'h71 ? fault_b : fault_c, epoch);
      slot_command(slot, ACTION_ABORT, status[15:8], epoch, accepted);
      if (!accepted)
        fail($sformatf("abort of tile %0d rejected", tag));
      else
        tile_state[tag] = TILE_ABORTED;
    end
    disable fork;
    set_page_fault(fault_b, 1'b0);
    set_page_fault(fault_c, 1'b0);

    place_plain(8'h73, "m8k24");
    submit(8'h73);
    wait_done(8'h73, 3000);
    wait_not_busy(20);
  endtask

  // tiles B, C and D take bank 0 in turn. The walk of B's output page is held, so the pre-check
  // lookup of B's store context is still out when B and then C fault in their loads and are
  // aborted. Its answer comes once D's store context runs in bank 0, and must count for nobody.
  task automatic test_check_reuse();
    int slot;
    logic [31:0] status;
    logic [7:0] epoch;
    logic [47:0] fault_va [3];
    logic [35:0] held_vpn;
    bit accepted;
    watchdog_cycles = 20000;
    u_memory.latency = 20;
    u_walker.latency_min = 4;
    u_walker.latency_max = 4;
    clear_sticky();
    read_epoch(epoch);

    place_plain(8'h74, "m7k8");
    place_plain(8'h75, "m5k20");
    place_plain(8'h76, "m8k24");
    fault_va[0] = act_beat_va(8'h74, 0, 0);
    fault_va[1] = act_beat_va(8'h75, 0, 0);
    set_page_fault(fault_va[0], 1'b1);
    set_page_fault(fault_va[1], 1'b1);
    held_vpn = tile_out_va[8'h74][47:12];
    u_walker.held[held_vpn] = 1'b1;
    submit(8'h74);
    submit(8'h75);
    submit(8'h76);

    for (int tag = 8'h74; tag <= 8'h75; tag++) begin
      wait_slot(tag, 400, slot, status);
      if (slot < 0)
        break;
      check_slot(tag, slot, status, 1'b0, 0, fault_va[tag - 8'h74], epoch);
      slot_command(slot, ACTION_ABORT, status[15:8], epoch, accepted);
      if (!accepted)
        fail($sformatf("abort of tile %0d rejected", tag));
      else
        tile_state[tag] = TILE_ABORTED;
    end

    wait_first_read(8'h76, 2000);
    wait_cycles(100);
    if (tile_aw[8'h76] != 0)
      fail($sformatf("tile %0d stored while an earlier pre-check lookup was held", 8'h76));
    u_walker.held[held_vpn] = 1'b0;
    wait_done(8'h76, 3000);
    set_page_fault(fault_va[0], 1'b0);
    set_page_fault(fault_va[1], 1'b0);
    wait_not_busy(20);
  endtask

  task automatic directed_engine(input string name, output bit found);
    found = 1'b1;
    case (name)
      "feed_late_beat": test_feed_late_beat();
      "slot_reuse": test_slot_reuse();
      "check_reuse": test_check_reuse();
      default: found = 1'b0;
    endcase
  endtask
