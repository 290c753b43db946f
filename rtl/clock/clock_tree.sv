module clock_tree
  import awash_pkg::*;
#(
  parameter int CYCLES_PER_US = 125,
  parameter int STABLE_US = 1000,
  parameter int PLL_RESET_US = 2,
  parameter int LOCK_TIMEOUT_US = 20000
) (
  input  logic osc_125,
  input  logic bunch_clk,
  input  logic cleaner_lock,
  input  logic adc_aligned,
  input  logic trig_running,

  output logic clk_eth,
  output logic clk_eth90,
  output logic clk_proc,
  output logic clk_link,
  output logic eclk_adc6,
  output logic eclk_adc7,
  output logic eclk_link,

  output logic rst_eth,
  output logic rst_proc,
  output logic rst_link,
  output logic proc_io_rst,
  output logic link_io_rst,

  output logic [1:0] slot_proc,
  output logic       slot_valid,
  output logic [1:0] slot_link,
  output logic       slot_link_valid,
  output logic       link_holdover,

  input  reg_req_t board_req,
  output reg_rsp_t board_rsp
);

  logic eclk_adc_pll, eclk_link_pll, eclk_hold_pll, eclk_bridge;
  logic crossing_adc, crossing_link, crossing_hold;
  logic eth_lock, adc_lock, link_lock, hold_lock;
  logic pll_reset;
  logic proc_eclk_stop, proc_div_rst, proc_check_rst;
  logic link_eclk_stop, link_div_rst, link_check_rst;
  logic bridge_holdover;

  // ethernet pll, 125 MHz and 125 MHz at 90 degrees, vco 625 MHz
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS_ENABLE("ENABLED")
  ) u_pll_eth (
    .CLKI(osc_125), .CLKFB(clk_eth), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_eth), .CLKOS(clk_eth90), .CLKOS2(), .CLKOS3(),
    .LOCK(eth_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // adc pll on the dedicated bunch clock input, vco 480.95 MHz. CLKOS is the
  // crossing clock one vco period (a quarter of clk_proc) late for the phase check.
  // Every pll carries the loop filter settings of the Trellis PLL generator, because
  // nextpnr writes zero charge pump current and filter resistance without them.
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(12), .CLKOS_CPHASE(12), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll_adc (
    .CLKI(bunch_clk), .CLKFB(eclk_adc_pll), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_adc_pll), .CLKOS(crossing_adc), .CLKOS2(), .CLKOS3(),
    .LOCK(adc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // link pll, bunch clock over a global net
  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("ENABLED"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(12), .CLKOS_CPHASE(12), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll_link (
    .CLKI(bunch_clk), .CLKFB(eclk_link_pll), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_link_pll), .CLKOS(crossing_link), .CLKOS2(), .CLKOS3(),
    .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // holdover pll, 125 x 25 / 13 = 240.38 MHz, vco 480.77 MHz
  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(13), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(12), .CLKOS_CPHASE(12), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll_hold (
    .CLKI(osc_125), .CLKFB(eclk_hold_pll), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_hold_pll), .CLKOS(crossing_hold), .CLKOS2(), .CLKOS3(),
    .LOCK(hold_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // left edge clocks and clk_proc
  ECLKSYNCB u_eclksync_adc6 (.ECLKI(eclk_adc_pll), .STOP(proc_eclk_stop), .ECLKO(eclk_adc6));
  ECLKSYNCB u_eclksync_adc7 (.ECLKI(eclk_adc_pll), .STOP(proc_eclk_stop), .ECLKO(eclk_adc7));
  CLKDIVF #(.DIV("2.0")) u_clkdiv_proc (.CLKI(eclk_adc6), .RST(proc_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_proc));

  // right edge clock through the bridge; its ECLKSYNCB sits on the bridge and feeds banks 2 and 3
  ECLKBRIDGECS u_bridge (.CLK0(eclk_link_pll), .CLK1(eclk_hold_pll), .SEL(bridge_holdover), .ECSOUT(eclk_bridge));
  ECLKSYNCB u_eclksync_link (.ECLKI(eclk_bridge), .STOP(link_eclk_stop), .ECLKO(eclk_link));
  CLKDIVF #(.DIV("2.0")) u_clkdiv_link (.CLKI(eclk_link), .RST(link_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_link));

  // resets
  logic rst_eth_base, rst_proc_check, rst_link_check;
  logic proc_reset, link_reset, eth_reset;
  logic link_reset_chain;

  // eth_reset is a supervisor register, set while the supervisor itself is in reset
  reset_sync u_rst_eth_base (.clk(clk_eth), .rst_in(!eth_lock), .rst_out(rst_eth_base));
  reset_sync u_rst_eth (.clk(clk_eth), .rst_in(eth_reset), .rst_out(rst_eth));
  reset_sync u_rst_proc (.clk(clk_proc), .rst_in(proc_reset), .rst_out(rst_proc));
  reset_sync #(.STAGES(2)) u_rst_link (.clk(clk_link), .rst_in(link_reset), .rst_out(link_reset_chain));
  reset_sync u_rst_proc_check (.clk(clk_proc), .rst_in(proc_check_rst), .rst_out(rst_proc_check));
  reset_sync u_rst_link_check (.clk(clk_link), .rst_in(link_check_rst), .rst_out(rst_link_check));

  // rst_link selects the idle words of the link sides, so it leaves a plain register and
  // never rises between two clk_link edges; the release stays three edges after link_reset
  logic rst_link_q = 1'b1;

  always_ff @(posedge clk_link)
    rst_link_q <= link_reset_chain;

  assign rst_link = rst_link_q;

  // divider phase checks and slots
  logic proc_phase_good, proc_phase_bad, link_phase_good, link_phase_bad;

  divider_check u_check_proc (
    .clk              (clk_proc),
    .rst              (rst_proc_check),
    .ref_crossing     (crossing_adc),
    .ref_crossing_alt (1'b0),
    .use_alt          (1'b0),
    .slot             (slot_proc),
    .slot_valid       (slot_valid),
    .phase_good       (proc_phase_good),
    .phase_bad        (proc_phase_bad)
  );

  // the right check follows the pll that the bridge selects
  divider_check u_check_link (
    .clk              (clk_link),
    .rst              (rst_link_check),
    .ref_crossing     (crossing_link),
    .ref_crossing_alt (crossing_hold),
    .use_alt          (link_holdover),
    .slot             (slot_link),
    .slot_valid       (slot_link_valid),
    .phase_good       (link_phase_good),
    .phase_bad        (link_phase_bad)
  );

  bit_sync u_sync_holdover (.clk(clk_link), .d(bridge_holdover), .q(link_holdover));

  // bunch clock presence for the supervisor
  logic bunch_toggle = 1'b0;
  always_ff @(posedge bunch_clk) bunch_toggle <= ~bunch_toggle;

  // supervisor and board register block
  clock_supervisor #(
    .CYCLES_PER_US   (CYCLES_PER_US),
    .STABLE_US       (STABLE_US),
    .PLL_RESET_US    (PLL_RESET_US),
    .LOCK_TIMEOUT_US (LOCK_TIMEOUT_US)
  ) u_supervisor (
    .clk_eth         (clk_eth),
    .rst_eth         (rst_eth_base),
    .bunch_toggle    (bunch_toggle),
    .adc_lock        (adc_lock),
    .link_lock       (link_lock),
    .hold_lock       (hold_lock),
    .cleaner_lock    (cleaner_lock),
    .adc_aligned     (adc_aligned),
    .trig_running    (trig_running),
    .proc_phase_good (proc_phase_good),
    .proc_phase_bad  (proc_phase_bad),
    .link_phase_good (link_phase_good),
    .link_phase_bad  (link_phase_bad),
    .pll_reset       (pll_reset),
    .proc_eclk_stop  (proc_eclk_stop),
    .proc_div_rst    (proc_div_rst),
    .proc_check_rst  (proc_check_rst),
    .link_eclk_stop  (link_eclk_stop),
    .link_div_rst    (link_div_rst),
    .link_check_rst  (link_check_rst),
    .bridge_holdover (bridge_holdover),
    .proc_reset      (proc_reset),
    .link_reset      (link_reset),
    .eth_reset       (eth_reset),
    .reg_req         (board_req),
    .reg_rsp         (board_rsp)
  );

  // gearing cells restart with their divider
  assign proc_io_rst = proc_div_rst;
  assign link_io_rst = link_div_rst;

endmodule
