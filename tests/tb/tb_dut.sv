`timescale 1ps / 1ps
// Board under test. The learning probes are the only internal signals the model
// uses: they tell it which crossings updated the baseline table. The status probe
// is only logged, to explain a failure.
module tb_dut #(
  parameter int STABLE_US = 1000,
  parameter int LOCK_TIMEOUT_US = 20000
) (
  input  logic        bunch_clk,
  input  logic        osc_clk,
  input  logic [22:0] adc_lane,
  input  logic        bcr,
  input  logic        l1a,
  input  logic        cleaner_lock,
  output logic        busy,
  input  logic [5:0]  halo_in,
  output logic [5:0]  halo_out,
  output logic [2:0]  trig_out,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic        probe_learning,
  output logic [11:0] probe_bcid,
  output logic [31:0] probe_status,
  output logic [1:0]  probe_resets
);

  awash_top #(
    .STABLE_US       (STABLE_US),
    .LOCK_TIMEOUT_US (LOCK_TIMEOUT_US)
  ) u_top (
    .adc_lane_p   (adc_lane),
    .bunch_clk_p  (bunch_clk),
    .bcr          (bcr),
    .l1a          (l1a),
    .cleaner_lock (cleaner_lock),
    .busy         (busy),
    .halo_in_p    (halo_in),
    .halo_out_p   (halo_out),
    .trig_out_p   (trig_out),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (phy_int_n),
    .osc_125      (osc_clk)
  );

  // answer bound of every clk_proc block behind the register decoder
  bind reg_decode reg_answer_check #(.NUM_BLOCKS(NUM_BLOCKS)) u_answer_check (
    .clk     (clk),
    .rst     (rst),
    .blk_req (blk_req),
    .blk_rsp (blk_rsp)
  );

  assign probe_learning = u_top.u_core.u_pedestal_baseline.learning;
  assign probe_bcid = u_top.u_core.adc_tag.bcid;

  // rst_eth and rst_rx, for the host to time a frame right after their release
  assign probe_resets = {u_top.u_eth.rst_rx, u_top.rst_eth};

  // supervisor state, rst_proc, holdover, adc aligned, trigger running, bcid locked, halo receiver states
  assign probe_status = {u_top.u_clocks.u_supervisor.state, u_top.rst_proc, u_top.u_clocks.bridge_holdover,
                         u_top.adc_aligned, u_top.trig_running, u_top.u_core.tm.bcid_locked, 6'd0,
                         u_top.u_core.u_halo_links.status[5][2:0], u_top.u_core.u_halo_links.status[4][2:0],
                         u_top.u_core.u_halo_links.status[3][2:0], u_top.u_core.u_halo_links.status[2][2:0],
                         u_top.u_core.u_halo_links.status[1][2:0], u_top.u_core.u_halo_links.status[0][2:0]};

  // register writes on the clk_proc bus, logged only, to show where a commit landed
  int write_fd = 0;
  initial begin
    string dir;
    if ($value$plusargs("out=%s", dir)) write_fd = $fopen({dir, "/proc_writes.txt"}, "w");
  end

  always @(posedge u_top.clk_proc)
    if (write_fd != 0 && u_top.proc_req.req && u_top.proc_req.we)
      $fdisplay(write_fd, "%0d %08x %08x %0d %0d %0d", $time, u_top.proc_req.addr, u_top.proc_req.wdata,
                u_top.u_core.tm.bcid, u_top.u_core.tm.slot, u_top.u_core.tm.orbit);

  // configuration that the host relies on, logged at every change to tell a power-up
  // corruption from a fault of the port
  int config_fd = 0;
  initial begin
    string dir;
    if ($value$plusargs("out=%s", dir)) config_fd = $fopen({dir, "/config_log.txt"}, "w");
  end

  always @(u_top.u_eth.u_regs.board_mac or u_top.u_eth.u_regs.board_ip or u_top.u_eth.u_regs.reg_port or
           u_top.u_core.u_halo_links.enable or u_top.u_core.u_halo_links.target or
           u_top.u_core.u_proc_timing.bcr_offset or u_top.u_core.u_proc_timing.sample_slot)
    if (config_fd != 0)
      $fdisplay(config_fd, "%0d board_mac %012x board_ip %08x reg_port %0d halo_enable %02x halo_target %0d bcr_offset %0d sample_slot %0d",
                $time, u_top.u_eth.u_regs.board_mac, u_top.u_eth.u_regs.board_ip, u_top.u_eth.u_regs.reg_port,
                u_top.u_core.u_halo_links.enable, u_top.u_core.u_halo_links.target,
                u_top.u_core.u_proc_timing.bcr_offset, u_top.u_core.u_proc_timing.sample_slot);

  // data registers without a reset, before the first clock edge, to show that the simulator
  // started the design from random values (+verilator+rand+reset+2)
  initial begin
    string dir;
    int fd;
    #1;
    if ($value$plusargs("out=%s", dir)) begin
      fd = $fopen({dir, "/power_up_values.txt"}, "w");
      $fwrite(fd, "adc_input ");
      for (int i = 0; i < 23; i++) $fwrite(fd, "%h", u_top.u_core.u_adc_frontend.q1[i]);
      $fwrite(fd, "\necal_pipe %h\n", u_top.u_core.u_gather_veto.ecal_pipe);
      $fclose(fd);
    end
  end

  // domain resets, logged at every change
  int reset_fd = 0;
  initial begin
    string dir;
    if ($value$plusargs("out=%s", dir)) reset_fd = $fopen({dir, "/reset_log.txt"}, "w");
    if (reset_fd != 0) $fdisplay(reset_fd, "# time_ps rst_eth rst_proc rst_link");
  end

  always @(u_top.rst_eth or u_top.rst_proc or u_top.rst_link)
    if (reset_fd != 0) $fdisplay(reset_fd, "%0d %b %b %b", $time, u_top.rst_eth, u_top.rst_proc, u_top.rst_link);

  // optional dump of the ADC codes as the board assigned them, from orbit
  // +dump_adc_orbit on for +dump_adc_count valid crossings
  int dump_fd = 0;
  longint dump_left = 0;
  longint dump_orbit = 0;
  initial begin
    string dir;
    void'($value$plusargs("dump_adc_orbit=%d", dump_orbit));
    if ($value$plusargs("dump_adc_count=%d", dump_left) && $value$plusargs("out=%s", dir))
      dump_fd = $fopen({dir, "/adc_dump.txt"}, "w");
  end

  always @(posedge u_top.clk_proc)
    if (dump_fd != 0 && dump_left > 0 && u_top.u_core.tm.first && u_top.u_core.adc_tag.valid
        && u_top.u_core.tm.orbit >= dump_orbit) begin
      dump_left--;
      $fwrite(dump_fd, "%0d %0d", u_top.u_core.adc_tag.bcid, u_top.u_core.tm.orbit);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %03x", u_top.u_core.adc_code[i]);
      $fwrite(dump_fd, "\n");
      $fwrite(dump_fd, "s %0d %0d", u_top.u_core.sample_tag.bcid, u_top.u_core.sample_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.sample[i]);
      $fwrite(dump_fd, "\ne %0d %0d", u_top.u_core.filt_tag.bcid, u_top.u_core.filt_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.filt_e[i]);
      $fwrite(dump_fd, "\nt %0d %0d", u_top.u_core.filt_tag.bcid, u_top.u_core.filt_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.filt_et[i]);
      $fwrite(dump_fd, "\nd %0d %0d", u_top.u_core.filt_tag.bcid, u_top.u_core.filt_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.filt_ed[i]);
      $fwrite(dump_fd, "\nc %0d %0d", u_top.u_core.ecal_tag.bcid, u_top.u_core.ecal_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.ecal[i]);
      $fwrite(dump_fd, "\nk %0d %0d", u_top.u_core.cand_tag.bcid, u_top.u_core.cand_tag.valid);
      for (int i = 0; i < 20; i++)
        $fwrite(dump_fd, " %0d/%0d/%0d%0d%0d", u_top.u_core.cand[i].energy, u_top.u_core.cand[i].bin, u_top.u_core.cand[i].sel,
                u_top.u_core.cand[i].spike, u_top.u_core.cand[i].late);
      $fwrite(dump_fd, "\nr %0d %0d", u_top.u_core.result_tag.bcid, u_top.u_core.result_tag.valid);
      for (int i = 0; i < 20; i++) $fwrite(dump_fd, " %0d", u_top.u_core.result[i].sel ? u_top.u_core.result[i].energy : 0);
      $fwrite(dump_fd, "\n");
    end

endmodule

// Stops the run when a block answers later than its bound, given in cycles from the cycle of
// its request to the cycle of its answer (design structure chapter, Answer bounds). The bounds
// are in block order and each lies within the 16 cycles that reg_decode waits.
module reg_answer_check
  import awash_pkg::*;
#(
  parameter int NUM_BLOCKS = NUM_PROC_BLOCKS,
  parameter int BOUND [NUM_PROC_BLOCKS] = '{1, 6, 12, 5, 4, 3, 4, 3, 3, 1}
) (
  input logic     clk,
  input logic     rst,
  input reg_req_t blk_req [NUM_BLOCKS],
  input reg_rsp_t blk_rsp [NUM_BLOCKS]
);

  int age [NUM_BLOCKS];

  initial
    for (int b = 0; b < NUM_BLOCKS; b++)
      age[b] = -1;

  always @(posedge clk)
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      if (rst) begin
        age[b] = -1;
      end else begin
        if (age[b] >= 0)
          age[b]++;
        if (age[b] >= 0 && blk_rsp[b].ack) begin
          age[b] = -1;
        end else if (age[b] >= BOUND[b]) begin
          $fatal(1, "register block %0d gave no answer within its bound of %0d cycles", b, BOUND[b]);
          age[b] = -1;
        end
        if (blk_req[b].req)
          age[b] = 0;
      end
    end

endmodule
