`timescale 1ns / 1ps
// PLL locks and divider checks are abstract here, the supervisor runs at its real times
module tb_recovery_budget;
  import awash_pkg::*;

  // assumed figures of the budget
  localparam real PLL_LOCK_MS = 15.0;
  localparam real SUPERVISOR_BUDGET_MS = 16.2;
  localparam real RETRY_BOUND_MS = 36.2;

  logic clk_eth = 1'b0;
  logic rst_eth = 1'b1;
  always #4.0 clk_eth = ~clk_eth;

  logic bunch_enable = 1'b1;
  logic bunch_toggle = 1'b0;
  always #24.95 if (bunch_enable) bunch_toggle = ~bunch_toggle;

  logic adc_lock = 1'b0, link_lock = 1'b0, cleaner_lock = 1'b0;
  logic pll_reset;
  logic proc_eclk_stop, proc_div_rst, proc_check_rst;
  logic link_eclk_stop, link_div_rst, link_check_rst;
  logic bridge_holdover, proc_reset, link_reset, eth_reset;
  logic proc_good = 1'b0, proc_bad = 1'b0, link_good = 1'b0, link_bad = 1'b0;
  reg_req_t reg_req = '0;
  reg_rsp_t reg_rsp;

  clock_supervisor dut (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bunch_toggle(bunch_toggle), .adc_lock(adc_lock), .link_lock(link_lock), .hold_lock(1'b1),
    .cleaner_lock(cleaner_lock), .adc_aligned(1'b0), .trig_running(1'b0),
    .proc_phase_good(proc_good), .proc_phase_bad(proc_bad),
    .link_phase_good(link_good), .link_phase_bad(link_bad),
    .pll_reset(pll_reset),
    .proc_eclk_stop(proc_eclk_stop), .proc_div_rst(proc_div_rst), .proc_check_rst(proc_check_rst),
    .link_eclk_stop(link_eclk_stop), .link_div_rst(link_div_rst), .link_check_rst(link_check_rst),
    .bridge_holdover(bridge_holdover),
    .proc_reset(proc_reset), .link_reset(link_reset), .eth_reset(eth_reset),
    .reg_req(reg_req), .reg_rsp(reg_rsp)
  );

  // plls lock a fixed time after their reset, and drop with the bunch clock
  always @(posedge pll_reset or negedge bunch_enable) begin
    adc_lock <= 1'b0;
    link_lock <= 1'b0;
  end
  int stuck_attempts = 0;
  int pll_releases = 0;
  always @(negedge pll_reset) pll_releases++;

  always @(negedge pll_reset) begin
    #(PLL_LOCK_MS * 1.0e6);
    if (!pll_reset && bunch_enable && stuck_attempts > 0) begin
      stuck_attempts--;
    end else if (!pll_reset && bunch_enable) begin
      adc_lock <= 1'b1;
      link_lock <= 1'b1;
    end
  end

  // a divider check answers 2 us after its reset, wrong at random
  always @(negedge proc_check_rst) begin
    #2000;
    if (!proc_check_rst) begin
      if ($urandom() % 2) proc_bad = 1'b1;
      else proc_good = 1'b1;
    end
  end
  always @(posedge proc_check_rst) {proc_good, proc_bad} = 2'b00;
  always @(negedge link_check_rst) begin
    #2000;
    if (!link_check_rst) begin
      if ($urandom() % 2) link_bad = 1'b1;
      else link_good = 1'b1;
    end
  end
  always @(posedge link_check_rst) {link_good, link_bad} = 2'b00;

  int errors = 0;

  function automatic real now_ms();
    real now_ns;
    now_ns = $realtime;
    return now_ns / 1.0e6;
  endfunction

  task automatic loss_and_return(input real cleaner_after_ms, input real limit_ms, output real took_ms);
    real start;
    bunch_enable = 1'b0;
    cleaner_lock = 1'b0;
    #100000;
    if (!proc_reset) begin errors++; $display("FAIL rst_proc not held during the loss"); end
    bunch_enable = 1'b1;
    start = now_ms();
    fork
      begin
        if (cleaner_after_ms >= 0.0) begin
          #(cleaner_after_ms * 1.0e6);
          cleaner_lock = 1'b1;
        end
      end
      begin
        while (proc_reset && now_ms() - start < limit_ms) #1000;
      end
    join_any
    while (proc_reset && now_ms() - start < limit_ms) #1000;
    took_ms = now_ms() - start;
  endtask

  initial begin
    #250ms;
    $display("FAIL tb_recovery_budget, simulation time limit reached");
    $finish;
  end

  real took;
  initial begin
    #100 rst_eth = 1'b0;
    cleaner_lock = 1'b1;
    wait (!proc_reset);
    $display("start-up done at %0.3f ms", now_ms());

    loss_and_return(1.0, 30.0, took);
    $display("recovery, cleaner at 1 ms: %0.3f ms (budget %0.1f ms)", took, SUPERVISOR_BUDGET_MS);
    if (proc_reset || took > SUPERVISOR_BUDGET_MS) begin errors++; $display("FAIL recovery over budget"); end

    // cleaner at the end of its allowance, which is the PLL lock time after the clock is stable
    loss_and_return(1.0 + PLL_LOCK_MS, 30.0, took);
    $display("recovery, cleaner late at %0.1f ms: %0.3f ms (budget %0.1f ms)", 1.0 + PLL_LOCK_MS, took, SUPERVISOR_BUDGET_MS);
    if (proc_reset || took > SUPERVISOR_BUDGET_MS) begin errors++; $display("FAIL late cleaner recovery over budget"); end

    // the first pll attempt stays unlocked, the retry after the lock time-out locks
    stuck_attempts = 1;
    loss_and_return(1.0, 45.0, took);
    $display("recovery, first pll attempt stuck: %0.3f ms (bound %0.1f ms)", took, RETRY_BOUND_MS);
    if (proc_reset || took > RETRY_BOUND_MS) begin errors++; $display("FAIL recovery with one pll retry over its bound"); end

    // cleaner never locks: clk_proc stays in reset, the time-out is reported, no pll retry
    pll_releases = 0;
    loss_and_return(-1.0, 40.0, took);
    if (pll_releases != 1) begin errors++; $display("FAIL %0d pll resets without cleaner lock", pll_releases); end
    if (!proc_reset) begin errors++; $display("FAIL rst_proc released without cleaner lock"); end
    if (!dut.lock_timeout || dut.lock_timeout_count == 0) begin errors++; $display("FAIL lock time-out not reported"); end
    else $display("cleaner never locked: rst_proc held, lock time-out reported");

    if (errors == 0) $display("PASS tb_recovery_budget");
    else $display("FAIL tb_recovery_budget, %0d errors", errors);
    $finish;
  end

endmodule
