`timescale 1ns / 1ps
module halo_board
  import awash_pkg::*;
  import halo_tb_pkg::*;
#(
  parameter int  BOARD = 0,
  parameter real PHASE = 1.0,
  parameter real PROC_OFFSET = 2.0
) (
  input  logic rst_proc,
  input  logic link_holdover,
  input  logic pad_in [NUM_HALO_LINKS],
  output logic pad_out [NUM_HALO_LINKS],

  // observed by the checker
  output logic       clk_proc,
  output logic [1:0] slot,
  output int         crossing,
  output halo_code_t halo_code [NUM_HALO_CODES],
  output logic       halo_valid [NUM_HALO_CODES],
  output xtag_t      halo_tag,
  output logic [3:0] halo_target
);

  // clocks, slot 0 of both domains in the same crossing
  logic eclk = 1'b0;
  logic clk_link;

  initial clk_proc = 1'b0;

  initial begin
    #(PHASE);
    forever begin
      eclk = 1'b1;
      #(ECLK_HALF);
      eclk = 1'b0;
      #(ECLK_HALF);
    end
  end

  CLKDIVF u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link));

  initial begin
    #(PHASE + PROC_OFFSET);
    forever begin
      clk_proc = 1'b1;
      #(2 * ECLK_HALF);
      clk_proc = 1'b0;
      #(2 * ECLK_HALF);
    end
  end

  logic [1:0] slot_link = 2'd2;
  always @(posedge clk_link)
    slot_link <= (slot_link == 2'd2) ? 2'd0 : slot_link + 2'd1;

  // crossing timing and energies
  proc_timing_t tm;
  param_ctl_t   param_ctl;
  ecal_t        ecal [NUM_CHANNELS];
  xtag_t        ecal_tag;

  initial crossing = -1;
  assign slot = tm.slot;

  initial begin
    tm = '0;
    tm.slot = 2'd2;
    tm.bcid_locked = 1'b1;
    param_ctl = '0;
    ecal_tag = '0;
    for (int c = 0; c < NUM_CHANNELS; c++)
      ecal[c] = '0;
  end

  assign tm.first = tm.slot == 2'd2;

  always @(posedge clk_proc) begin
    tm.slot <= (tm.slot == 2'd2) ? 2'd0 : tm.slot + 2'd1;
    if (tm.first) begin
      crossing <= crossing + 1;
      tm.bcid  <= 12'((crossing + 1) % orbit_length);
      tm.xnum  <= 10'(crossing + 1);
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (c % 3 != 2)
          ecal[c] <= 12'(ecal_value(BOARD, crossing + 1, c));
      ecal_tag.valid <= !rst_proc;
      ecal_tag.set   <= set_of(crossing + 1);
      ecal_tag.bcid  <= 12'((crossing + 1) % orbit_length);
      ecal_tag.xnum  <= 10'(crossing + 1);
    end
    // the last channel of each calibration group is loaded a cycle later, as on the bus
    if (tm.slot == 2'd0)
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (c % 3 == 2)
          ecal[c] <= 12'(ecal_value(BOARD, crossing, c));
  end

  // unit under test
  logic       copy_done;
  logic [3:0] halo_q [NUM_HALO_LINKS];
  logic [3:0] halo_d [NUM_HALO_LINKS];
  logic [NUM_HALO_LINKS-1:0] dly_loadn, dly_move, dly_direction, dly_cflag;
  reg_req_t   reg_req = '0;
  reg_rsp_t   reg_rsp;

  halo_links u_halo (
    .clk             (clk_proc),
    .rst             (rst_proc),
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
    .rst_link        (1'b0),
    .slot_link       (slot_link),
    .slot_link_valid (1'b1),
    .link_holdover   (link_holdover),
    .halo_q          (halo_q),
    .dly_loadn       (dly_loadn),
    .dly_move        (dly_move),
    .dly_direction   (dly_direction),
    .dly_cflag       (dly_cflag),
    .halo_d          (halo_d),
    .reg_req         (reg_req),
    .reg_rsp         (reg_rsp)
  );

  // i/o cells
  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_io
    logic delayed;
    logic q0, q1, q2, q3;

    DELAYF u_delay (
      .A(pad_in[l]), .LOADN(dly_loadn[l]), .MOVE(dly_move[l]),
      .DIRECTION(dly_direction[l]), .Z(delayed), .CFLAG(dly_cflag[l])
    );

    IDDRX2F u_iddr (
      .D(delayed), .SCLK(clk_link), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0)
    );
    assign halo_q[l] = {q3, q2, q1, q0};

    ODDRX2F u_oddr (
      .SCLK(clk_link), .ECLK(eclk), .RST(1'b0),
      .D3(halo_d[l][3]), .D2(halo_d[l][2]), .D1(halo_d[l][1]), .D0(halo_d[l][0]),
      .Q(pad_out[l])
    );
  end

  // register access
  task automatic reg_access(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    int waited;
    @(negedge clk_proc);
    reg_req = '{req: 1'b1, we: write, addr: {BLK_HALO, addr[15:0]}, wdata: wdata};
    @(negedge clk_proc);
    reg_req.req = 1'b0;
    waited = 0;
    while (!reg_rsp.ack) begin
      @(negedge clk_proc);
      waited++;
      if (waited > 12) begin
        $display("RESULT FAIL board %0d register 0x%03x not answered", BOARD, addr[15:0]);
        $finish;
      end
    end
    rdata  = reg_rsp.rdata;
    status = reg_rsp.status;
  endtask

endmodule
