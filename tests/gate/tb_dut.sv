`timescale 1ps / 1ps
// The netlist in place of the RTL. The probes read wire names that synthesis keeps, and
// the supervisor waits are those of the netlist, so the two parameters have no effect.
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

  awash_top u_top (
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

  // adc_tag is {valid, set, bcid, xnum} and tm ends in {bcid_locked, orbit_start, l1a}
  assign probe_learning = u_top.\u_core.u_pedestal_baseline.learning ;
  assign probe_bcid = u_top.\u_core.adc_tag [21:10];

  assign probe_status = {u_top.\u_clocks.u_supervisor.state , u_top.rst_proc, u_top.\u_clocks.bridge_holdover ,
                         u_top.\u_clocks.adc_aligned , u_top.\u_clocks.trig_running , u_top.\u_core.tm [2], 6'd0,
                         u_top.\u_core.u_halo_links.status [160 +: 3], u_top.\u_core.u_halo_links.status [128 +: 3],
                         u_top.\u_core.u_halo_links.status [96 +: 3], u_top.\u_core.u_halo_links.status [64 +: 3],
                         u_top.\u_core.u_halo_links.status [32 +: 3], u_top.\u_core.u_halo_links.status [0 +: 3]};

  // only the reset tests aim requests by the reset probes, and the netlist runs basic alone
  assign probe_resets = '0;

  int config_fd = 0;
  int reset_fd = 0;
  initial begin
    string dir;
    if ($value$plusargs("out=%s", dir)) begin
      config_fd = $fopen({dir, "/config_log.txt"}, "w");
      reset_fd = $fopen({dir, "/reset_log.txt"}, "w");
    end
    if (reset_fd != 0) $fdisplay(reset_fd, "# time_ps rst_eth rst_proc rst_link");
  end

  // configuration that the host relies on, as in the RTL run
  always @(u_top.\u_eth.u_regs.board_mac or u_top.\u_eth.u_regs.board_ip or u_top.\u_eth.u_regs.reg_port or
           u_top.\u_core.u_halo_links.enable or u_top.\u_core.u_halo_links.target or
           u_top.\u_core.u_proc_timing.bcr_offset or u_top.\u_core.u_proc_timing.sample_slot )
    if (config_fd != 0)
      $fdisplay(config_fd, "%0d board_mac %012x board_ip %08x reg_port %0d halo_enable %02x halo_target %0d bcr_offset %0d sample_slot %0d",
                $time, u_top.\u_eth.u_regs.board_mac , u_top.\u_eth.u_regs.board_ip , u_top.\u_eth.u_regs.reg_port ,
                u_top.\u_core.u_halo_links.enable , u_top.\u_core.u_halo_links.target ,
                u_top.\u_core.u_proc_timing.bcr_offset , u_top.\u_core.u_proc_timing.sample_slot );

  always @(u_top.rst_eth or u_top.rst_proc or u_top.rst_link)
    if (reset_fd != 0) $fdisplay(reset_fd, "%0d %b %b %b", $time, u_top.rst_eth, u_top.rst_proc, u_top.rst_link);

endmodule
