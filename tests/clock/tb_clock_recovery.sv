`timescale 1ns / 1ps
// supervisor times are scaled down; run with +ecp5_pll_lock_ns=30000
module tb_clock_recovery;
  import awash_pkg::*;

  localparam real BUNCH_HALF = 12.4753;
  localparam real RECOVERY_LIMIT_US = 70.0;

  logic osc = 1'b0;
  logic osc_enable = 1'b1;
  logic bunch_enable = 1'b1;
  logic bunch = 1'b0;
  logic cleaner_lock = 1'b0;
  always #4.0 osc = osc_enable ? ~osc : 1'b0;
  always #(BUNCH_HALF) bunch = bunch_enable ? ~bunch : 1'b0;

  logic clk_eth, clk_eth90, clk_proc, clk_link, eclk_adc6, eclk_adc7, eclk_link;
  logic rst_eth, rst_proc, rst_link, proc_io_rst, link_io_rst;
  logic [1:0] slot_proc, slot_link;
  logic slot_valid, slot_link_valid, link_holdover;
  reg_req_t board_req = '0;
  reg_rsp_t board_rsp;

  clock_tree #(
    .CYCLES_PER_US(125), .STABLE_US(20), .PLL_RESET_US(2), .LOCK_TIMEOUT_US(200)
  ) dut (
    .osc_125(osc), .bunch_clk(bunch), .cleaner_lock(cleaner_lock),
    .adc_aligned(1'b0), .trig_running(1'b0),
    .clk_eth(clk_eth), .clk_eth90(clk_eth90), .clk_proc(clk_proc), .clk_link(clk_link),
    .eclk_adc6(eclk_adc6), .eclk_adc7(eclk_adc7), .eclk_link(eclk_link),
    .rst_eth(rst_eth), .rst_proc(rst_proc), .rst_link(rst_link),
    .proc_io_rst(proc_io_rst), .link_io_rst(link_io_rst),
    .slot_proc(slot_proc), .slot_valid(slot_valid), .slot_link(slot_link),
    .slot_link_valid(slot_link_valid), .link_holdover(link_holdover),
    .board_req(board_req), .board_rsp(board_rsp)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0.3f us", what, $realtime / 1000.0);
  endtask

  // clk_link watch: no gap above 250 ns once running (a bridge switch stops it
  // for three sync steps), no pulse under 1.5 ns
  realtime link_rise = 0, link_fall = 0, max_link_gap = 0;
  bit link_watch = 1'b0;
  always @(posedge clk_link) begin
    if (link_watch && $realtime - link_rise > max_link_gap) max_link_gap = $realtime - link_rise;
    if (link_watch && $realtime - link_fall < 1.5) fail("clk_link low pulse under 1.5 ns");
    link_rise = $realtime;
  end
  always @(negedge clk_link) begin
    if (link_watch && $realtime - link_rise < 1.5) fail("clk_link high pulse under 1.5 ns");
    link_fall = $realtime;
  end

  // register access on clk_eth
  task automatic reg_access(input logic we, input logic [15:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    int waited;
    @(posedge clk_eth);
    board_req <= {1'b1, we, BLK_BOARD, offset, wdata};
    @(posedge clk_eth);
    board_req <= '0;
    waited = 0;
    while (!board_rsp.ack && waited < 12) begin
      @(posedge clk_eth);
      waited++;
    end
    if (!board_rsp.ack) fail("no acknowledge within 12 cycles");
    rdata = board_rsp.rdata;
    status = board_rsp.status;
  endtask

  function automatic real now_us();
    real now_ns;
    now_ns = $realtime;
    return now_ns / 1000.0;
  endfunction

  // wait for rst_proc to fall, at most limit_us
  task automatic wait_running(input real limit_us, output real took_us);
    real start;
    start = now_us();
    while (rst_proc && now_us() - start < limit_us) #100;
    took_us = now_us() - start;
  endtask

  logic [31:0] rdata;
  logic [1:0] status;
  real took;
  int proc_resets, link_resets;
  always @(posedge rst_proc) proc_resets++;
  always @(posedge rst_link) link_resets++;

  initial begin
    #5ms;
    $display("FAIL tb_clock_recovery, simulation time limit reached");
    $finish;
  end

  initial begin
    // start-up
    #10000 cleaner_lock = 1'b1;
    wait_running(200.0, took);
    $display("start-up: rst_proc released %0.1f us after the cleaner lock", took);
    if (rst_proc) fail("start-up did not release rst_proc");
    if (rst_eth) begin
      fail("rst_eth still asserted 210 us after power-up");
      $display("FAIL tb_clock_recovery, %0d errors", errors);
      $finish;
      forever #1000;
    end
    if (link_holdover) fail("link still on holdover after start-up");
    #2000;
    if (!slot_valid || !slot_link_valid) fail("slots not valid after start-up");
    link_watch = 1'b1;

    // R7: bunch clock stops for 100 us, link clock keeps running
    bunch_enable = 1'b0;
    cleaner_lock = 1'b0;
    #2000;
    if (!rst_proc) fail("rst_proc not asserted 2 us after the bunch clock stopped");
    if (!link_holdover) fail("bridge not on holdover 2 us after the bunch clock stopped");
    #20000;
    if (!slot_link_valid) fail("clk_link slots not valid on holdover");
    if (rst_link) fail("rst_link asserted while the holdover pll is locked");
    #78000;

    // return, cleaner locks 5 us after the bunch clock
    bunch_enable = 1'b1;
    #5000 cleaner_lock = 1'b1;
    wait_running(RECOVERY_LIMIT_US, took);
    $display("return: rst_proc released %0.1f us after the cleaner lock", took + 5.0);
    if (rst_proc) fail("no recovery within the scaled budget");
    if (link_holdover) fail("bridge not back on the link pll");
    #2000;
    if (!slot_valid || !slot_link_valid) fail("slots not valid after recovery");

    // R8: cleaner locks late, 60 us after the bunch clock returns
    bunch_enable = 1'b0;
    cleaner_lock = 1'b0;
    #50000 bunch_enable = 1'b1;
    #60000 cleaner_lock = 1'b1;
    if (!rst_proc) fail("rst_proc released before the cleaner locked");
    wait_running(20.0, took);
    $display("late cleaner: rst_proc released %0.1f us after the cleaner lock", took);
    if (rst_proc) fail("no recovery after the late cleaner lock");

    // R8: cleaner stays unlocked past the lock time-out
    bunch_enable = 1'b0;
    cleaner_lock = 1'b0;
    #30000 bunch_enable = 1'b1;
    #300000;
    if (!rst_proc) fail("rst_proc released without cleaner lock");
    if (!link_holdover) fail("bridge left holdover without cleaner lock");
    reg_access(1'b0, 16'h0008, '0, rdata, status);
    if (!rdata[15]) fail("lock time-out not reported in the status register");
    reg_access(1'b0, 16'h0024, '0, rdata, status);
    if (rdata == 0) fail("lock time-out count still zero");
    $display("cleaner never locked: status shows the time-out, count %0d", rdata);
    cleaner_lock = 1'b1;
    wait_running(20.0, took);
    if (rst_proc) fail("no recovery once the cleaner locked");
    #2000;

    // register commands reset one domain each
    proc_resets = 0;
    link_resets = 0;
    reg_access(1'b1, 16'h002C, 32'h1, rdata, status);
    #2000;
    if (proc_resets != 1 || link_resets != 0) fail("clk_proc reset command touched the wrong domains");
    reg_access(1'b1, 16'h002C, 32'h2, rdata, status);
    #2000;
    if (proc_resets != 1 || link_resets != 1) fail("clk_link reset command touched the wrong domains");
    reg_access(1'b0, 16'h002C, '0, rdata, status);
    if (status != REG_DECODE) fail("read of the command register not refused");
    reg_access(1'b0, 16'h0000, '0, rdata, status);
    if (rdata != 32'h4157_5348 || status != REG_OK) fail("board id");
    reg_access(1'b0, 16'h000C, '0, rdata, status);
    if (rdata < 3) fail("bunch clock loss count below 3");
    $display("bunch clock losses counted %0d", rdata);

    $display("largest clk_link period seen %0.1f ns", max_link_gap);
    if (max_link_gap > 250.0) fail("clk_link stopped for more than 250 ns");
    link_watch = 1'b0;

    // oscillator stop: the ethernet pll unlocks and resets the clock units, which hold both
    // dividers and both checks in reset, so no slot stays valid, then recover without a command
    osc_enable = 1'b0;
    #2000;
    if (!rst_eth) fail("rst_eth not asserted 2 us after the oscillator stopped");
    if (!rst_proc) fail("rst_proc not asserted 2 us after the oscillator stopped");
    if (slot_valid || slot_link_valid) fail("slot still valid with the clock units in reset");
    #20000 osc_enable = 1'b1;
    wait_running(300.0, took);
    $display("oscillator return: rst_proc released %0.1f us after it", took);
    if (rst_proc) fail("no recovery after the oscillator returned");
    #2000;
    if (!slot_valid || !slot_link_valid) fail("slots not valid after the oscillator returned");

    if (errors == 0) $display("PASS tb_clock_recovery");
    else $display("FAIL tb_clock_recovery, %0d errors", errors);
    $finish;
  end

endmodule
