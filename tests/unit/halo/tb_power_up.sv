`timescale 1ns/1ps

module tb_power_up
  import awash_pkg::*;
;

  localparam int HALO_BLOCK = int'(BLK_HALO - BLK_PROC);

  logic clk = 1'b0, clk_link = 1'b0;
  logic rst = 1'b1;

  always #4.158 clk = !clk;
  always #4.158 clk_link = !clk_link;

  reg_req_t req = '0;
  reg_rsp_t rsp;
  reg_req_t blk_req [NUM_PROC_BLOCKS];
  reg_rsp_t blk_rsp [NUM_PROC_BLOCKS];
  reg_rsp_t halo_rsp;

  always_comb
    for (int i = 0; i < NUM_PROC_BLOCKS; i++)
      blk_rsp[i] = i == HALO_BLOCK ? halo_rsp : '0;

  reg_decode u_decode (
    .clk     (clk),
    .rst     (rst),
    .req     (req),
    .rsp     (rsp),
    .blk_req (blk_req),
    .blk_rsp (blk_rsp)
  );

  proc_timing_t tm = '0;
  param_ctl_t   param_ctl = '0;
  ecal_t        ecal [NUM_CHANNELS] = '{default: '0};
  xtag_t        ecal_tag = '0;
  halo_code_t   halo_code [NUM_HALO_CODES];
  logic         halo_valid [NUM_HALO_CODES];
  xtag_t        halo_tag;
  logic [3:0]   halo_target;
  logic         copy_done;
  logic [3:0]   halo_q [NUM_HALO_LINKS] = '{default: '0};
  logic [3:0]   halo_d [NUM_HALO_LINKS];
  logic [NUM_HALO_LINKS-1:0] dly_loadn, dly_move, dly_direction;

  halo_links u_halo (
    .clk             (clk),
    .rst             (rst),
    .tm              (tm),
    .param_ctl       (param_ctl),
    .copy_done       (copy_done),
    .ecal            (ecal),
    .ecal_tag        (ecal_tag),
    .halo_code       (halo_code),
    .halo_valid      (halo_valid),
    .halo_tag        (halo_tag),
    .halo_target     (halo_target),
    .clk_link        (clk_link),
    .rst_link        (rst),
    .slot_link       (2'd0),
    .slot_link_valid (1'b0),
    .link_holdover   (1'b0),
    .halo_q          (halo_q),
    .dly_loadn       (dly_loadn),
    .dly_move        (dly_move),
    .dly_direction   (dly_direction),
    .dly_cflag       ('0),
    .halo_d          (halo_d),
    .reg_req         (blk_req[HALO_BLOCK]),
    .reg_rsp         (halo_rsp)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // defaults kept through power-up and reset: LINK_ENABLE all ones, TARGET 5, HALF_WIDTH 42
  always @(negedge clk) begin
    if (rst ? u_halo.enable !== '1 : u_halo.enable !== '1 && u_halo.enable !== NUM_HALO_LINKS'(6'h15))
      fail($sformatf("LINK_ENABLE %02x", u_halo.enable));
    if (halo_target !== 4'd5)
      fail($sformatf("TARGET %0d", halo_target));
    if (u_halo.half_width !== 7'd42)
      fail($sformatf("HALF_WIDTH %0d", u_halo.half_width));
    if (rst && rsp.ack !== 1'b0)
      fail("answer while rst is asserted");
  end

  task automatic write(input logic [15:0] offset, input logic [31:0] value);
    req <= '{req: 1'b1, we: 1'b1, addr: {BLK_HALO, offset}, wdata: value};
    @(posedge clk);
    req.req <= 1'b0;
  endtask

  initial begin
    int waited;
    repeat (6) @(posedge clk);
    // writes while rst is asserted are not taken
    write(16'h0004, 32'd9);
    repeat (3) @(posedge clk);
    write(16'h0000, 32'h0A);
    repeat (12) @(posedge clk);
    rst <= 1'b0;
    // a write in the first cycle after rst
    write(16'h0000, 32'h15);
    waited = 0;
    while (rsp.ack !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (rsp.ack !== 1'b1 || rsp.status !== REG_OK)
      fail("no answer to the first write after rst");
    repeat (8) @(posedge clk);
    if (u_halo.enable !== NUM_HALO_LINKS'(6'h15))
      fail("first write after rst not performed");
    if (errors == 0) $display("PASS register path power-up and reset");
    else             $display("FAIL register path power-up and reset, %0d errors", errors);
    $finish;
  end

endmodule
