`timescale 1ns/1ps

module tb_eth_regs_power
  import awash_pkg::*;
  import eth_pkg::*;
;

  logic     clk = 1'b0;
  logic     rst = 1'b1;
  reg_req_t req = '0;
  reg_rsp_t rsp;

  logic [47:0] board_mac, ro_dst_mac;
  logic [31:0] board_ip, ro_dst_ip;
  logic [15:0] reg_port, ro_src_port, ro_dst_port;
  logic        ro_enable, use_inband;
  logic        phy_reset_n, mdc, mdio_o, mdio_oe;

  always #4 clk = !clk;

  eth_regs #(.PHY_RESET_CYCLES(16)) dut (
    .clk           (clk),
    .rst           (rst),
    .req           (req),
    .rsp           (rsp),
    .board_mac     (board_mac),
    .board_ip      (board_ip),
    .reg_port      (reg_port),
    .ro_src_port   (ro_src_port),
    .ro_dst_mac    (ro_dst_mac),
    .ro_dst_ip     (ro_dst_ip),
    .ro_dst_port   (ro_dst_port),
    .ro_enable     (ro_enable),
    .use_inband    (use_inband),
    .link_up       (1'b0),
    .rxc_ok        (1'b0),
    .inband_status (4'd0),
    .rxc_edges     (8'd0),
    .phy_int_n     (1'b1),
    .events        (11'd0),
    .phy_reset_n   (phy_reset_n),
    .mdc           (mdc),
    .mdio_o        (mdio_o),
    .mdio_oe       (mdio_oe),
    .mdio_i        (1'b1)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // configuration other than BOARD_IP must keep its default throughout
  always @(negedge clk) begin
    if (board_mac !== DEF_BOARD_MAC) fail($sformatf("BOARD_MAC %012x", board_mac));
    if (reg_port !== DEF_REG_PORT) fail($sformatf("REG_PORT %04x", reg_port));
    if (ro_src_port !== DEF_RO_SRC_PORT) fail("RO_SRC_PORT");
    if (ro_dst_mac !== DEF_RO_DST_MAC) fail("RO_DST_MAC");
    if (ro_dst_ip !== DEF_RO_DST_IP) fail("RO_DST_IP");
    if (ro_dst_port !== DEF_RO_DST_PORT) fail("RO_DST_PORT");
    if (ro_enable !== 1'b0 || use_inband !== 1'b0) fail("RO_CONTROL or PHY_CONTROL");
    if (rst && rsp.ack !== 1'b0) fail("answer while rst is asserted");
  end

  task automatic write(input logic [3:0] index, input logic [31:0] value);
    req       <= '0;
    req.req   <= 1'b1;
    req.we    <= 1'b1;
    req.addr  <= {BLK_ETH, 10'd0, index, 2'b00};
    req.wdata <= value;
    @(posedge clk);
    req.req <= 1'b0;
  endtask

  initial begin
    int waited;
    repeat (6) @(posedge clk);
    // a write while rst is asserted is not taken
    write(4'h0, 32'h0000_5A5A);
    write(4'h2, 32'hDEAD_BEEF);
    repeat (8) @(posedge clk);
    if (board_ip !== DEF_BOARD_IP) fail("BOARD_IP written in reset");
    rst <= 1'b0;
    // a write in the first cycle after rst
    write(4'h2, 32'h0A0B_0C0D);
    waited = 0;
    while (rsp.ack !== 1'b1 && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    if (rsp.ack !== 1'b1 || rsp.status !== REG_OK) fail("no answer to the first write after rst");
    @(posedge clk);
    if (board_ip !== 32'h0A0B_0C0D) fail($sformatf("BOARD_IP %08x after the first write", board_ip));
    repeat (8) @(posedge clk);
    if (errors == 0) $display("PASS eth_regs power-up and reset");
    else             $display("FAIL eth_regs power-up and reset, %0d errors", errors);
    $finish;
  end

endmodule
