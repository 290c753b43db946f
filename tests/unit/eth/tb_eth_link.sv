`timescale 1ns / 1ps

module tb_eth_link;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  logic clk_eth = 1'b0, clk_rx = 1'b0;
  bit   rx_run = 1'b1;

  always #4 clk_eth = !clk_eth;
  always begin
    #4.0004;
    if (rx_run) clk_rx = !clk_rx;
  end

  logic       rst_eth = 1'b1;
  logic       ctl_rise = 1'b0, ctl_fall = 1'b0;
  logic [3:0] rxd_rise = 4'b0101;
  logic       use_inband = 1'b1;
  logic       rst_rx, rx_fifo_rst, link_up, rxc_ok, link_lost;
  logic [3:0] inband_status;
  logic [7:0] rxc_edges;

  eth_link dut (
    .clk_eth       (clk_eth),
    .rst_eth       (rst_eth),
    .clk_rx        (clk_rx),
    .ctl_rise      (ctl_rise),
    .ctl_fall      (ctl_fall),
    .rxd_rise      (rxd_rise),
    .use_inband    (use_inband),
    .rst_rx        (rst_rx),
    .rx_fifo_rst   (rx_fifo_rst),
    .link_up       (link_up),
    .rxc_ok        (rxc_ok),
    .inband_status (inband_status),
    .rxc_edges     (rxc_edges),
    .link_lost     (link_lost)
  );

  // the receive path is held in reset in every cycle in which link_up is low
  int down_cycles = 0;

  always @(negedge clk_eth)
    if (!rst_eth && !link_up) begin
      down_cycles++;
      check(rst_rx === 1'b1, "rst_rx low while link_up is low");
    end

  // in-band status on the receive pins between frames: link up at 1000 Mb/s, or down
  localparam logic [3:0] INBAND_UP = 4'b0101;
  localparam logic [3:0] INBAND_DOWN = 4'b0100;

  // losses of the link that the handshake sees in its release state
  int release_losses = 0;

  always @(negedge clk_eth)
    if (!rst_eth && dut.rx_state == 2'd1 && !dut.link_good)
      release_losses++;

  initial begin
    repeat (10) @(negedge clk_eth);
    rst_eth = 1'b0;
    for (int t = 0; t < 2000 && !link_up; t++)
      @(negedge clk_eth);
    check(link_up, "link up with rxc and in-band status up");
    repeat (20) @(negedge clk_eth);
    check(!rst_rx && !rx_fifo_rst, "receive path out of reset with the link up");

    // the in-band status drops in each cycle from the end of rst_eth, which puts the loss of
    // the link in every state of the receive reset handshake, the release among them
    for (int offset = 0; offset < 24; offset++) begin
      @(negedge clk_eth);
      rst_eth = 1'b1;
      repeat (4) @(negedge clk_eth);
      rst_eth = 1'b0;
      repeat (offset) @(negedge clk_rx);
      rxd_rise = INBAND_DOWN;
      for (int t = 0; t < 20 && inband_status != INBAND_DOWN; t++)
        @(negedge clk_eth);
      repeat (2) @(negedge clk_eth);
      check(!link_up, $sformatf("link down after the in-band status fell, offset %0d", offset));
      repeat (4) @(negedge clk_eth);
      check(rst_rx && rx_fifo_rst, $sformatf("receive path in reset with the link down, offset %0d", offset));
      rxd_rise = INBAND_UP;
      for (int t = 0; t < 40 && !link_up; t++)
        @(negedge clk_eth);
      check(link_up, $sformatf("link back, offset %0d", offset));
      repeat (20) @(negedge clk_eth);
      check(!rst_rx && !rx_fifo_rst, $sformatf("receive path out of reset again, offset %0d", offset));
    end
    check(release_losses > 0, "no loss of the link during the release of rst_rx");

    // rxc stops and returns
    rx_run = 1'b0;
    for (int t = 0; t < 2000 && link_up; t++)
      @(negedge clk_eth);
    check(!link_up && rst_rx, "link down and receive path in reset without rxc");
    rx_run = 1'b1;
    for (int t = 0; t < 2000 && !link_up; t++)
      @(negedge clk_eth);
    check(link_up, "link back with rxc");
    repeat (20) @(negedge clk_eth);
    check(!rst_rx, "receive path out of reset with rxc back");

    $display("tb_eth_link: %0d checks, %0d errors, %0d cycles with the link down, %0d losses during the release",
             checks, errors, down_cycles, release_losses);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
