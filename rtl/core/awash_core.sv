module awash_core
  import awash_pkg::*;
#(
  // cycles by which each unit's input data, and so its timing copy, trail the shared tm
  parameter int TM_DELAY_ADC     = 0,
  parameter int TM_DELAY_PED     = 0,
  parameter int TM_DELAY_FILTER  = 0,
  parameter int TM_DELAY_CALIB   = 0,
  parameter int TM_DELAY_HALO    = 0,
  parameter int TM_DELAY_GATHER  = 0,
  parameter int TM_DELAY_TRIGGER = 0,
  parameter int TM_DELAY_READOUT = 0
) (
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic [1:0] slot_proc,
  input  logic slot_valid,

  // adc lanes, 20 data then 3 frame
  input  logic [3:0] adc_q [NUM_ADC_LANES],
  output logic [NUM_ADC_LANES-1:0] adc_dly_loadn,
  output logic [NUM_ADC_LANES-1:0] adc_dly_move,
  output logic [NUM_ADC_LANES-1:0] adc_dly_direction,
  input  logic [NUM_ADC_LANES-1:0] adc_dly_cflag,
  input  logic cleaner_locked,

  // timing receiver
  input  logic bcr_pin,
  input  logic l1a_pin,
  output logic busy,

  // link side
  input  logic clk_link,
  input  logic rst_link,
  input  logic [1:0] slot_link,
  input  logic slot_link_valid,
  input  logic link_holdover,
  input  logic [3:0] halo_q [NUM_HALO_LINKS],
  output logic [NUM_HALO_LINKS-1:0] halo_dly_loadn,
  output logic [NUM_HALO_LINKS-1:0] halo_dly_move,
  output logic [NUM_HALO_LINKS-1:0] halo_dly_direction,
  input  logic [NUM_HALO_LINKS-1:0] halo_dly_cflag,
  output logic [3:0] halo_d [NUM_HALO_LINKS],
  output logic [3:0] trig_d [NUM_TRIG_LINKS],

  // register bus from the bridge
  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,

  // readout stream on clk_eth
  input  logic clk_eth,
  input  logic rst_eth,
  output logic [15:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready,

  // status
  output logic adc_aligned,
  output logic trig_running
);

  localparam int NUM_BLOCKS = NUM_PROC_BLOCKS;

  typedef enum int {
    U_TIMING, U_ADC, U_PED, U_FILTER, U_CALIB, U_HALO, U_GATHER, U_TRIGGER, U_READOUT, U_PARAM, U_DECODE,
    NUM_UNITS
  } unit_t;

  proc_timing_t tm, tm_early;
  param_ctl_t   param_ctl_early;
  logic         copy_done [NUM_BLOCKS];
  logic         copy_done_q [NUM_BLOCKS];

  reg_req_t blk_req [NUM_BLOCKS];
  reg_rsp_t blk_rsp [NUM_BLOCKS];

  logic cleaner_locked_meta, cleaner_locked_sync;

  always_ff @(posedge clk_proc) begin
    cleaner_locked_meta <= cleaner_locked;
    cleaner_locked_sync <= cleaner_locked_meta;
  end

  // reset tree: two stages per unit here and one more inside each unit, so that
  // every unit leaves reset in the same cycle
  logic rst_unit [NUM_UNITS];

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_reset
    reset_sync #(.STAGES(2)) u_reset (
      .clk     (clk_proc),
      .rst_in  (rst_proc),
      .rst_out (rst_unit[u])
    );
  end

  // timing and parameter-set copies, one per unit, each aligned with the unit's input data
  proc_timing_t tm_adc, tm_ped, tm_filter, tm_calib, tm_halo, tm_gather, tm_trigger, tm_readout;
  param_ctl_t   pc_adc, pc_ped, pc_filter, pc_calib, pc_halo, pc_gather, pc_trigger, pc_readout;

  timing_copy #(.DELAY(TM_DELAY_ADC)) u_tm_adc (
    .clk(clk_proc), .rst(rst_unit[U_ADC]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_adc), .param_ctl(pc_adc));
  timing_copy #(.DELAY(TM_DELAY_PED)) u_tm_ped (
    .clk(clk_proc), .rst(rst_unit[U_PED]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_ped), .param_ctl(pc_ped));
  timing_copy #(.DELAY(TM_DELAY_FILTER)) u_tm_filter (
    .clk(clk_proc), .rst(rst_unit[U_FILTER]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_filter), .param_ctl(pc_filter));
  timing_copy #(.DELAY(TM_DELAY_CALIB)) u_tm_calib (
    .clk(clk_proc), .rst(rst_unit[U_CALIB]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_calib), .param_ctl(pc_calib));
  timing_copy #(.DELAY(TM_DELAY_HALO)) u_tm_halo (
    .clk(clk_proc), .rst(rst_unit[U_HALO]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_halo), .param_ctl(pc_halo));
  timing_copy #(.DELAY(TM_DELAY_GATHER)) u_tm_gather (
    .clk(clk_proc), .rst(rst_unit[U_GATHER]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_gather), .param_ctl(pc_gather));
  timing_copy #(.DELAY(TM_DELAY_TRIGGER)) u_tm_trigger (
    .clk(clk_proc), .rst(rst_unit[U_TRIGGER]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_trigger), .param_ctl(pc_trigger));
  timing_copy #(.DELAY(TM_DELAY_READOUT)) u_tm_readout (
    .clk(clk_proc), .rst(rst_unit[U_READOUT]), .tm_early(tm_early), .param_ctl_early(param_ctl_early), .tm(tm_readout), .param_ctl(pc_readout));

  // copy-done flags back to the commit logic, one register each
  always_ff @(posedge clk_proc) copy_done_q <= copy_done;

  // register decode
  reg_decode #(.NUM_BLOCKS(NUM_BLOCKS)) u_reg_decode (
    .clk     (clk_proc),
    .rst     (rst_unit[U_DECODE]),
    .req     (reg_req),
    .rsp     (reg_rsp),
    .blk_req (blk_req),
    .blk_rsp (blk_rsp)
  );

  // bunch counter, accept and bunch-counter reset sampling
  proc_timing u_proc_timing (
    .clk        (clk_proc),
    .rst        (rst_unit[U_TIMING]),
    .slot_proc  (slot_proc),
    .slot_valid (slot_valid),
    .bcr_pin    (bcr_pin),
    .l1a_pin    (l1a_pin),
    .tm         (tm),
    .tm_early   (tm_early),
    .reg_req    (blk_req[0]),
    .reg_rsp    (blk_rsp[0])
  );
  assign copy_done[0] = 1'b1;

  // parameter sets, commit and copy, run a cycle ahead on tm_early because every
  // unit takes a registered copy of the control
  param_commit #(.NUM_BLOCKS(NUM_BLOCKS)) u_param_commit (
    .clk       (clk_proc),
    .rst       (rst_unit[U_PARAM]),
    .tm        (tm_early),
    .param_ctl (param_ctl_early),
    .copy_done (copy_done_q),
    .reg_req   (blk_req[9]),
    .reg_rsp   (blk_rsp[9])
  );
  assign copy_done[9] = 1'b1;

  // adc lanes
  adc_code_t adc_code [NUM_CHANNELS];
  xtag_t     adc_tag;

  adc_frontend u_adc_frontend (
    .clk            (clk_proc),
    .rst            (rst_unit[U_ADC]),
    .tm             (tm_adc),
    .param_ctl      (pc_adc),
    .cleaner_locked (cleaner_locked_sync),
    .adc_q          (adc_q),
    .dly_loadn      (adc_dly_loadn),
    .dly_move       (adc_dly_move),
    .dly_direction  (adc_dly_direction),
    .dly_cflag      (adc_dly_cflag),
    .adc_code       (adc_code),
    .adc_tag        (adc_tag),
    .aligned        (adc_aligned),
    .reg_req        (blk_req[1]),
    .reg_rsp        (blk_rsp[1])
  );
  assign copy_done[1] = 1'b1;

  // pedestal, baseline, saturation
  sample_t sample [NUM_CHANNELS];
  logic    sample_sat [NUM_CHANNELS];
  xtag_t   sample_tag;

  pedestal_baseline u_pedestal_baseline (
    .clk        (clk_proc),
    .rst        (rst_unit[U_PED]),
    .tm         (tm_ped),
    .param_ctl  (pc_ped),
    .copy_done  (copy_done[2]),
    .adc_code   (adc_code),
    .adc_tag    (adc_tag),
    .sample     (sample),
    .sample_sat (sample_sat),
    .sample_tag (sample_tag),
    .reg_req    (blk_req[2]),
    .reg_rsp    (blk_rsp[2])
  );

  // matched filters
  filter_t filt_e  [NUM_CHANNELS];
  filter_t filt_et [NUM_CHANNELS];
  filter_t filt_ed [NUM_CHANNELS];
  logic    filt_satw [NUM_CHANNELS];
  xtag_t   filt_tag;

  filter_bank u_filter_bank (
    .clk        (clk_proc),
    .rst        (rst_unit[U_FILTER]),
    .slot       (tm_filter.slot),
    .param_ctl  (pc_filter),
    .copy_done  (copy_done[3]),
    .sample     (sample),
    .sample_sat (sample_sat),
    .sample_tag (sample_tag),
    .filt_e     (filt_e),
    .filt_et    (filt_et),
    .filt_ed    (filt_ed),
    .filt_satw  (filt_satw),
    .filt_tag   (filt_tag),
    .reg_req    (blk_req[3]),
    .reg_rsp    (blk_rsp[3])
  );

  // timing, calibration, crossing selection
  ecal_t ecal [NUM_CHANNELS];
  xtag_t ecal_tag;
  cand_t cand [NUM_CHANNELS];
  xtag_t cand_tag;

  timing_calib u_timing_calib (
    .clk       (clk_proc),
    .rst       (rst_unit[U_CALIB]),
    .slot      (tm_calib.slot),
    .param_ctl (pc_calib),
    .copy_done (copy_done[4]),
    .filt_e    (filt_e),
    .filt_et   (filt_et),
    .filt_ed   (filt_ed),
    .filt_satw (filt_satw),
    .filt_tag  (filt_tag),
    .ecal      (ecal),
    .ecal_tag  (ecal_tag),
    .cand      (cand),
    .cand_tag  (cand_tag),
    .reg_req   (blk_req[4]),
    .reg_rsp   (blk_rsp[4])
  );

  // halo links
  halo_code_t halo_code  [NUM_HALO_CODES];
  logic       halo_valid [NUM_HALO_CODES];
  xtag_t      halo_tag;
  logic [3:0] halo_target;

  halo_links u_halo_links (
    .clk             (clk_proc),
    .rst             (rst_unit[U_HALO]),
    .tm              (tm_halo),
    .param_ctl       (pc_halo),
    .copy_done       (copy_done[5]),
    .ecal            (ecal),
    .ecal_tag        (ecal_tag),
    .halo_code       (halo_code),
    .halo_valid      (halo_valid),
    .halo_tag        (halo_tag),
    .halo_target     (halo_target),
    .clk_link        (clk_link),
    .rst_link        (rst_link),
    .slot_link       (slot_link),
    .slot_link_valid (slot_link_valid),
    .link_holdover   (link_holdover),
    .halo_q          (halo_q),
    .dly_loadn       (halo_dly_loadn),
    .dly_move        (halo_dly_move),
    .dly_direction   (halo_dly_direction),
    .dly_cflag       (halo_dly_cflag),
    .halo_d          (halo_d),
    .reg_req         (blk_req[5]),
    .reg_rsp         (blk_rsp[5])
  );

  // gather and veto
  crystal_result_t result [NUM_CHANNELS];
  xtag_t           result_tag;

  gather_veto u_gather_veto (
    .clk         (clk_proc),
    .rst         (rst_unit[U_GATHER]),
    .slot        (tm_gather.slot),
    .param_ctl   (pc_gather),
    .copy_done   (copy_done[6]),
    .halo_target (halo_target),
    .cand        (cand),
    .cand_tag    (cand_tag),
    .ecal        (ecal),
    .ecal_tag    (ecal_tag),
    .halo_code   (halo_code),
    .halo_valid  (halo_valid),
    .halo_tag    (halo_tag),
    .result      (result),
    .result_tag  (result_tag),
    .reg_req     (blk_req[6]),
    .reg_rsp     (blk_rsp[6])
  );

  // tile sum and trigger links
  trigger_out u_trigger_out (
    .clk             (clk_proc),
    .rst             (rst_unit[U_TRIGGER]),
    .tm              (tm_trigger),
    .adc_aligned     (adc_aligned),
    .result          (result),
    .result_tag      (result_tag),
    .running         (trig_running),
    .clk_link        (clk_link),
    .rst_link        (rst_link),
    .slot_link       (slot_link),
    .slot_link_valid (slot_link_valid),
    .link_holdover   (link_holdover),
    .trig_d          (trig_d),
    .reg_req         (blk_req[7]),
    .reg_rsp         (blk_rsp[7])
  );
  assign copy_done[7] = 1'b1;

  // latency buffer, readout, capture
  readout u_readout (
    .clk        (clk_proc),
    .rst        (rst_unit[U_READOUT]),
    .tm         (tm_readout),
    .adc_code   (adc_code),
    .adc_tag    (adc_tag),
    .sample_sat (sample_sat),
    .sample_tag (sample_tag),
    .result     (result),
    .result_tag (result_tag),
    .busy       (busy),
    .clk_eth    (clk_eth),
    .rst_eth    (rst_eth),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .reg_req    (blk_req[8]),
    .reg_rsp    (blk_rsp[8])
  );
  assign copy_done[8] = 1'b1;

endmodule
