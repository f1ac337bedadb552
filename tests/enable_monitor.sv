`timescale 1ns/1ps

module enable_counter #(
  parameter string NAME = "",
  parameter int DEPTH = 256
) (
  input logic       clk,
  input logic       counting,
  input logic       read,
  input logic [7:0] read_addr,
  input logic       write,
  input logic [7:0] write_addr
);

  // per word: 0 empty, 1 written and not read, 2 read since written
  byte state [DEPTH];
  int enabled = 0;
  int reads = 0;
  int writes = 0;
  int empty_reads = 0;
  int repeated_reads = 0;
  int dead_writes = 0;

  initial
    foreach (state[i])
      state[i] = 0;

  // a read and a write of one word in a cycle: the read sees the old data
  always @(posedge clk) begin
    if (counting && (read === 1'b1 || write === 1'b1))
      enabled++;
    if (read === 1'b1) begin
      if (counting) begin
        reads++;
        if (state[read_addr % DEPTH] == 0)
          empty_reads++;
        else if (state[read_addr % DEPTH] == 2)
          repeated_reads++;
      end
      state[read_addr % DEPTH] = 2;
    end
    if (write === 1'b1) begin
      if (counting) begin
        writes++;
        if (state[write_addr % DEPTH] == 1)
          dead_writes++;
      end
      state[write_addr % DEPTH] = 1;
    end
  end

  function automatic int unread();
    int count = 0;
    foreach (state[i])
      if (state[i] == 1)
        count++;
    return count;
  endfunction

endmodule

module enable_monitor;

  real start_ns = 0.0;
  real end_ns = 1.0e12;
  string mode = "load";
  logic counting = 1'b0;
  logic clk;
  int cycles = 0;
  int partial_lookups = 0;
  int lookups = 0;

  assign clk = mxu_tb.dut.clk;

  initial begin
    void'($value$plusargs("window_start_ns=%f", start_ns));
    void'($value$plusargs("window_end_ns=%f", end_ns));
    void'($value$plusargs("enable_mode=%s", mode));
  end

  always @(posedge clk) begin
    counting <= $realtime >= start_ns && $realtime < end_ns;
    if (counting)
      cycles++;
  end

`define SINGLE_PORT(label, path, depth) \
  enable_counter #(.NAME(`"label`"), .DEPTH(depth)) u_``label ( \
    .clk(clk), .counting(counting), \
    .read(path.macro_ce & ~path.macro_we), .read_addr(8'(path.macro_addr)), \
    .write(path.macro_ce & path.macro_we), .write_addr(8'(path.macro_addr)));

`define TWO_PORT(label, path) \
  enable_counter #(.NAME(`"label`"), .DEPTH(128)) u_``label ( \
    .clk(clk), .counting(counting), \
    .read(path.macro_re), .read_addr(8'(path.macro_raddr)), \
    .write(path.macro_we), .write_addr(8'(path.macro_waddr)));

  `SINGLE_PORT(tlb0, mxu_tb.dut.u_tlb.g_way[0].u_ram, 128)
  `SINGLE_PORT(tlb1, mxu_tb.dut.u_tlb.g_way[1].u_ram, 128)
  `SINGLE_PORT(tlb2, mxu_tb.dut.u_tlb.g_way[2].u_ram, 128)
  `SINGLE_PORT(tlb3, mxu_tb.dut.u_tlb.g_way[3].u_ram, 128)
  `SINGLE_PORT(abuf0, mxu_tb.dut.u_abuf.g_mem[0].u_ram, 256)
  `SINGLE_PORT(abuf1, mxu_tb.dut.u_abuf.g_mem[1].u_ram, 256)
  `SINGLE_PORT(abuf2, mxu_tb.dut.u_abuf.g_mem[2].u_ram, 256)
  `SINGLE_PORT(abuf3, mxu_tb.dut.u_abuf.g_mem[3].u_ram, 256)
  `SINGLE_PORT(wbuf0, mxu_tb.dut.u_wbuf.g_mem[0].u_ram, 256)
  `SINGLE_PORT(wbuf1, mxu_tb.dut.u_wbuf.g_mem[1].u_ram, 256)
  `TWO_PORT(acc0, mxu_tb.dut.u_acc.g_mem[0].u_ram)
  `TWO_PORT(acc1, mxu_tb.dut.u_acc.g_mem[1].u_ram)
  `TWO_PORT(acc2, mxu_tb.dut.u_acc.g_mem[2].u_ram)
  `TWO_PORT(acc3, mxu_tb.dut.u_acc.g_mem[3].u_ram)
  `TWO_PORT(acc4, mxu_tb.dut.u_acc.g_mem[4].u_ram)
  `TWO_PORT(acc5, mxu_tb.dut.u_acc.g_mem[5].u_ram)
  `TWO_PORT(acc6, mxu_tb.dut.u_acc.g_mem[6].u_ram)
  `TWO_PORT(acc7, mxu_tb.dut.u_acc.g_mem[7].u_ram)
  `SINGLE_PORT(save0, mxu_tb.dut.u_fault.g_mem[0].u_ram, 256)
  `SINGLE_PORT(save1, mxu_tb.dut.u_fault.g_mem[1].u_ram, 256)
  `SINGLE_PORT(save2, mxu_tb.dut.u_fault.g_mem[2].u_ram, 256)
  `SINGLE_PORT(save3, mxu_tb.dut.u_fault.g_mem[3].u_ram, 256)

  // a lookup reads the same set of all four ways in one cycle
  always @(posedge clk) begin
    if (counting && (u_tlb0.read | u_tlb1.read | u_tlb2.read | u_tlb3.read) === 1'b1) begin
      if ((u_tlb0.read & u_tlb1.read & u_tlb2.read & u_tlb3.read) === 1'b1
          && u_tlb0.read_addr == u_tlb1.read_addr && u_tlb0.read_addr == u_tlb2.read_addr
          && u_tlb0.read_addr == u_tlb3.read_addr)
        lookups++;
      else
        partial_lookups++;
    end
  end

  task automatic line(input string name, input int enabled, input int reads, input int writes, input int unused,
                      input string detail);
    $display("  %-6s enabled %6d (%5.1f%%)  reads %6d  writes %6d  unused %6d  %s", name, enabled,
             cycles ? 100.0 * enabled / cycles : 0.0, reads, writes, unused, detail);
  endtask

  // buffer and accumulator words are read once for each write
  `define BUFFER_LINE(unit) \
    begin \
      int unused; \
      unused = unit.empty_reads + unit.repeated_reads + unit.dead_writes + unit.unread(); \
      total_enabled += unit.enabled; \
      total_unused += unused; \
      line(unit.NAME, unit.enabled, unit.reads, unit.writes, unused, \
           $sformatf("(empty reads %0d, repeated reads %0d, overwritten unread %0d, unread at end %0d)", \
                     unit.empty_reads, unit.repeated_reads, unit.dead_writes, unit.unread())); \
    end

  `define TLB_LINE(unit) \
    begin \
      total_enabled += unit.enabled; \
      line(unit.NAME, unit.enabled, unit.reads, unit.writes, 0, "(way reads of lookups, fills)"); \
    end

  final begin
    int total_enabled = 0;
    int total_unused = 0;
    $display("memory enables over %0d clk cycles, %.1f to %.1f ns", cycles, start_ns,
             end_ns < 1.0e12 ? end_ns : $realtime);
    $display("  unused: for the activation, weight, accumulator and save macros, a read of a word never written");
    $display("  or already read since its last write, a write over a word not yet read, and a word left unread");
    $display("  at the end of the run; for the TLB ways, a read that is not one of four parallel reads of one set");
    `TLB_LINE(u_tlb0)
    `TLB_LINE(u_tlb1)
    `TLB_LINE(u_tlb2)
    `TLB_LINE(u_tlb3)
    `BUFFER_LINE(u_abuf0)
    `BUFFER_LINE(u_abuf1)
    `BUFFER_LINE(u_abuf2)
    `BUFFER_LINE(u_abuf3)
    `BUFFER_LINE(u_wbuf0)
    `BUFFER_LINE(u_wbuf1)
    `BUFFER_LINE(u_acc0)
    `BUFFER_LINE(u_acc1)
    `BUFFER_LINE(u_acc2)
    `BUFFER_LINE(u_acc3)
    `BUFFER_LINE(u_acc4)
    `BUFFER_LINE(u_acc5)
    `BUFFER_LINE(u_acc6)
    `BUFFER_LINE(u_acc7)
    `BUFFER_LINE(u_save0)
    `BUFFER_LINE(u_save1)
    `BUFFER_LINE(u_save2)
    `BUFFER_LINE(u_save3)
    total_unused += partial_lookups;
    $display("  tlb    %0d lookups of all four ways, %0d way reads outside a lookup", lookups, partial_lookups);
    if (cycles == 0)
      $display("memory_enables_%s no cycles in the window FAIL", mode);
    else if (mode == "idle")
      $display("memory_enables_idle %0d enabled macro cycles, limit 0 %s", total_enabled,
               total_enabled == 0 ? "PASS" : "FAIL");
    else
      $display("memory_enables_load %0d unused of %0d enabled macro cycles, limit 0 %s", total_unused, total_enabled,
               total_unused == 0 ? "PASS" : "FAIL");
  end

endmodule

bind mxu_tb enable_monitor u_enable_monitor ();
