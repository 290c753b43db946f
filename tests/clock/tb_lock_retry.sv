`timescale 1ns / 1ps
module tb_lock_retry;
  import awash_pkg::*;

  localparam real PLL_LOCK_NS = 30000.0;
  localparam real TIMEOUT_NS = 200000.0;
  localparam int RETRIES = 3;

  logic clk_eth = 1'b0;
  logic rst_eth = 1'b1;
  always #4.0 clk_eth = ~clk_eth;

  logic bunch_enable = 1'b1;
  logic bunch_toggle = 1'b0;
  always #24.95 if (bunch_enable) bunch_toggle = ~bunch_toggle;

  logic adc_lock = 1'b0, link_lock = 1'b0, hold_lock = 1'b1, cleaner_lock = 1'b1;
  logic pll_reset;
  logic proc_eclk_stop, proc_div_rst, proc_check_rst;
  logic link_eclk_stop, link_div_rst, link_check_rst;
  logic bridge_holdover, proc_reset, link_reset, eth_reset;
  logic proc_good = 1'b0, proc_bad = 1'b0, link_good = 1'b0, link_bad = 1'b0;
  reg_req_t reg_req = '0;
  reg_rsp_t reg_rsp;

  clock_supervisor #(
    .CYCLES_PER_US(125), .STABLE_US(20), .PLL_RESET_US(2), .LOCK_TIMEOUT_US(200)
  ) dut (
    .clk_eth(clk_eth), .rst_eth(rst_eth),
    .bunch_toggle(bunch_toggle), .adc_lock(adc_lock), .link_lock(link_lock), .hold_lock(hold_lock),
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

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0.3f us", what, $realtime / 1000.0);
  endtask

  // pll model: attempt n (counted at each release of pll_reset) locks only
  // from attempt lock_on_attempt on, 0 never
  int attempts = 0;
  int lock_on_attempt = 1;

  always @(posedge pll_reset or negedge bunch_enable) begin
    adc_lock <= 1'b0;
    link_lock <= 1'b0;
  end
  always @(negedge pll_reset) begin
    attempts++;
    pll_lock_after(attempts);
  end

  task automatic pll_lock_after(input int this_attempt);
    fork
      begin
        #(PLL_LOCK_NS);
        if (!pll_reset && bunch_enable && this_attempt == attempts
            && lock_on_attempt != 0 && this_attempt >= lock_on_attempt) begin
          adc_lock <= 1'b1;
          #3.3 link_lock <= 1'b1;
        end
      end
    join_none
  endtask

  // divider checks answer good 2 us after their reset
  always @(negedge proc_check_rst) begin
    #2000.7;
    if (!proc_check_rst) proc_good = 1'b1;
  end
  always @(posedge proc_check_rst) {proc_good, proc_bad} = 2'b00;
  always @(negedge link_check_rst) begin
    #2001.3;
    if (!link_check_rst) link_good = 1'b1;
  end
  always @(posedge link_check_rst) {link_good, link_bad} = 2'b00;

  // every reset output changes only at a clk_eth edge, so none of them can
  // carry a glitch from an asynchronous input
  realtime last_edge = 0;
  always @(posedge clk_eth) last_edge = $realtime;
  always @(link_reset) if (!rst_eth && $realtime != last_edge) fail("link_reset changed between clk_eth edges");
  always @(eth_reset) if (!rst_eth && $realtime != last_edge) fail("eth_reset changed between clk_eth edges");
  always @(proc_reset) if (!rst_eth && $realtime != last_edge) fail("proc_reset changed between clk_eth edges");
  always @(pll_reset) if (!rst_eth && $realtime != last_edge) fail("pll_reset changed between clk_eth edges");

  // register access; the answer must come exactly four cycles after the request
  int cycle = 0, request_cycle = 0;
  always @(posedge clk_eth) begin
    if (reg_req.req) request_cycle = cycle;
    if (reg_rsp.ack && cycle - request_cycle != 4)
      fail($sformatf("acknowledge %0d cycles after the request, not 4", cycle - request_cycle));
    cycle++;
  end

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] rdata);
    int waited;
    @(posedge clk_eth);
    reg_req <= {1'b1, 1'b0, BLK_BOARD, offset, 32'd0};
    @(posedge clk_eth);
    reg_req <= '0;
    waited = 0;
    while (!reg_rsp.ack && waited < 12) begin
      @(posedge clk_eth);
      waited++;
    end
    if (!reg_rsp.ack) fail("no acknowledge within 12 cycles");
    if (reg_rsp.status != REG_OK) fail("read answered with an error");
    rdata = reg_rsp.rdata;
  endtask

  task automatic reg_write(input logic [15:0] offset, input logic [31:0] wdata);
    @(posedge clk_eth);
    reg_req <= {1'b1, 1'b1, BLK_BOARD, offset, wdata};
    @(posedge clk_eth);
    reg_req <= '0;
    repeat (4) @(posedge clk_eth);
  endtask

  function automatic real now_us();
    real now_ns;
    now_ns = $realtime;
    return now_ns / 1000.0;
  endfunction

  task automatic wait_running(input real limit_us, output real took_us);
    real start;
    start = now_us();
    while (proc_reset && now_us() - start < limit_us) #100;
    took_us = now_us() - start;
  endtask

  task automatic bunch_loss(input real off_us);
    bunch_enable = 1'b0;
    #(off_us * 1000.0);
    bunch_enable = 1'b1;
  endtask

  logic [31:0] status, count;
  real took;

  initial begin
    #20ms;
    $display("FAIL tb_lock_retry, simulation time limit reached");
    $finish;
  end

  initial begin
    #100.3 rst_eth = 1'b0;
    wait_running(200.0, took);
    if (proc_reset) fail("start-up did not release proc_reset");
    $display("start-up: proc_reset released at %0.1f us", now_us());

    // the first pll attempt after a return stays unlocked, the retry locks
    bunch_loss(50.0);
    attempts = 0;
    lock_on_attempt = 2;
    wait_running(400.0, took);
    $display("first attempt stuck: proc_reset released %0.1f us after the return, %0d pll resets", took, attempts);
    if (proc_reset) fail("no recovery after one pll retry");
    if (attempts != 2) fail($sformatf("%0d pll resets, expected 2", attempts));
    reg_read(16'h0008, status);
    if (status[16]) fail("lock failed flag set after a successful retry");
    if (status[15]) fail("lock time-out flag still set after the locks");
    reg_read(16'h0030, count);
    if (count != 1) fail($sformatf("pll retry count %0d, expected 1", count));

    // the plls never lock: the retries stop after the bound with the flag set
    bunch_loss(50.0);
    attempts = 0;
    lock_on_attempt = 0;
    #((RETRIES + 3) * (TIMEOUT_NS + 2000.0 + 1000.0) + 20000.0);
    $display("plls never lock: %0d pll resets", attempts);
    if (attempts != RETRIES + 1) fail($sformatf("%0d pll resets, expected %0d", attempts, RETRIES + 1));
    if (!proc_reset) fail("proc_reset released without pll lock");
    if (!bridge_holdover) fail("bridge left holdover without pll lock");
    reg_read(16'h0008, status);
    if (status[2:0] != 3'd7) fail($sformatf("state %0d, expected 7 (lock failed)", status[2:0]));
    if (!status[16]) fail("lock failed flag not set");
    if (!status[15]) fail("lock time-out flag not set");
    if (status[18:17] != 2'(RETRIES)) fail($sformatf("retries in status %0d", status[18:17]));
    reg_read(16'h0030, count);
    if (count != 1 + RETRIES) fail($sformatf("pll retry count %0d, expected %0d", count, 1 + RETRIES));

    // a pll that locks late on its own still ends the wait
    adc_lock = 1'b1;
    #7.1 link_lock = 1'b1;
    wait_running(50.0, took);
    if (proc_reset) fail("no recovery after a late lock in the failed state");
    reg_read(16'h0008, status);
    if (status[16] || status[15]) fail("lock flags not cleared by the recovery");
    $display("late lock in the failed state: proc_reset released after %0.1f us", took);

    // from the failed state a new return of the bunch clock starts fresh retries
    bunch_loss(50.0);
    attempts = 0;
    lock_on_attempt = 0;
    #((RETRIES + 2) * (TIMEOUT_NS + 3000.0) + 20000.0);
    if (attempts != RETRIES + 1) fail($sformatf("%0d pll resets before the new loss", attempts));
    attempts = 0;
    lock_on_attempt = 3;
    bunch_loss(50.0);
    wait_running(1000.0, took);
    if (proc_reset) fail("no recovery after a loss in the failed state");
    if (attempts != 3) fail($sformatf("%0d pll resets after the new return, expected 3", attempts));
    $display("new return from the failed state: %0d pll resets, released after %0.1f us", attempts, took);

    // a missing cleaner lock alone never resets the plls
    bunch_loss(50.0);
    attempts = 0;
    lock_on_attempt = 1;
    cleaner_lock = 1'b0;
    #(2 * TIMEOUT_NS + 50000.0);
    if (attempts != 1) fail($sformatf("%0d pll resets while only the cleaner was missing", attempts));
    reg_read(16'h0008, status);
    if (status[2:0] != 3'd3 || !status[15] || status[16]) fail("cleaner time-out not reported as a wait");
    cleaner_lock = 1'b1;
    wait_running(50.0, took);
    if (proc_reset) fail("no recovery once the cleaner locked");

    // clk_link reset follows the synchronized lock of the selected pll
    #1003.7 hold_lock = 1'b0;
    #1000;
    if (link_reset) fail("link_reset follows the unselected holdover pll");
    #997.1 link_lock = 1'b0;
    #1000;
    if (!link_reset) fail("link_reset not asserted after the link pll unlocked");
    hold_lock = 1'b1;
    #2000;

    if (errors == 0) $display("PASS tb_lock_retry");
    else $display("FAIL tb_lock_retry, %0d errors", errors);
    $finish;
  end

endmodule
