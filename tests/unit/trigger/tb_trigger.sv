`timescale 1ns/1ps

module tb_trigger;
  import awash_pkg::*;

  localparam int MAX_CROSSINGS = 8192;
  // cycles of copy_done low that the calibration store takes for its refill
  localparam int COPY_LIMIT = 24;

  logic clk = 1'b0;
  logic clk_link = 1'b0;
  logic init_rst = 1'b1;
  logic mid_rst = 1'b0;
  logic rst;
  int   reset_at = 3700;
  int   reset_cycles = 40;

  assign rst = init_rst || mid_rst;
  logic init_link = 1'b1;
  logic mid_link = 1'b0;
  logic rst_link;
  int   link_reset_at = -1;

  // a clk_link reset alone keeps the link slot, which comes from the divider check
  assign rst_link = init_link || mid_link;

  int link_phase_ps = 3000;
  int target_in = 5;
  int delay_in = 5;
  int crossings = 0;
  int switch_at = 1000;
  int copy_at = 1100;
  string stim_file = "stim.txt";
  string regs_file = "regs.txt";
  string out_file = "out.txt";

  always #4.158 clk = !clk;

  initial begin
    void'($value$plusargs("link_phase=%d", link_phase_ps));
    #(link_phase_ps * 1ps);
    forever #4.158 clk_link = !clk_link;
  end

  // stimulus per crossing
  int    e_in [MAX_CROSSINGS][NUM_CHANNELS];
  int    et_in [MAX_CROSSINGS][NUM_CHANNELS];
  int    ed_in [MAX_CROSSINGS][NUM_CHANNELS];
  int    satw_in [MAX_CROSSINGS][NUM_CHANNELS];
  int    code_in [MAX_CROSSINGS][NUM_HALO_CODES];
  int    code_valid_in [MAX_CROSSINGS][NUM_HALO_CODES];
  int    aligned_in [MAX_CROSSINGS];
  int    holdover_in [MAX_CROSSINGS];
  int    tag_fault_in [MAX_CROSSINGS];
  int    bcid_start;

  initial begin
    int fd, n;
    void'($value$plusargs("target=%d", target_in));
    // a target below 4 is raised to 4 in the unit
    delay_in = (target_in < 4) ? 4 : target_in;
    void'($value$plusargs("stim=%s", stim_file));
    void'($value$plusargs("regs=%s", regs_file));
    void'($value$plusargs("out=%s", out_file));
    fd = $fopen(stim_file, "r");
    if (fd == 0) $fatal(1, "no stimulus %s", stim_file);
    n = $fscanf(fd, "%d %d %d %d", crossings, bcid_start, switch_at, copy_at);
    for (int k = 0; k < crossings; k++) begin
      for (int c = 0; c < NUM_CHANNELS; c++)
        n = $fscanf(fd, "%d %d %d %d", e_in[k][c], et_in[k][c], ed_in[k][c], satw_in[k][c]);
      for (int h = 0; h < NUM_HALO_CODES; h++)
        n = $fscanf(fd, "%d %d", code_in[k][h], code_valid_in[k][h]);
      n = $fscanf(fd, "%d %d %d", aligned_in[k], holdover_in[k], tag_fault_in[k]);
      if (n != 3) $fatal(1, "short stimulus at crossing %0d", k);
    end
    $fclose(fd);
  end

  // crossing timing
  proc_timing_t tm;
  int           crossing = -1;
  logic [1:0]   slot = 2'd0;

  // the slot keeps running through a proc reset, as it follows the bunch clock
  always_ff @(posedge clk)
    if (init_rst)
      slot <= 2'd0;
    else
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  always_comb begin
    tm = '0;
    tm.slot = slot;
    tm.first = slot == 2'd2;
    tm.bcid = 12'((crossing + bcid_start) % CROSSINGS_PER_ORBIT);
    tm.xnum = 10'(crossing);
    tm.bcid_locked = !rst;
  end

  // parameter control
  param_ctl_t param_ctl = '0;
  logic       copy_done [3];

  // chain
  filter_t filt_e [NUM_CHANNELS];
  filter_t filt_et [NUM_CHANNELS];
  filter_t filt_ed [NUM_CHANNELS];
  logic    filt_satw [NUM_CHANNELS];
  xtag_t   filt_tag;
  ecal_t   ecal [NUM_CHANNELS];
  xtag_t   ecal_tag;
  cand_t   cand [NUM_CHANNELS];
  xtag_t   cand_tag;
  halo_code_t halo_code [NUM_HALO_CODES];
  logic    halo_valid [NUM_HALO_CODES];
  xtag_t   halo_tag;
  crystal_result_t result [NUM_CHANNELS];
  xtag_t   result_tag;
  logic    adc_aligned = 1'b0;
  logic    running;
  logic [3:0] halo_target;
  logic [1:0] slot_link = 2'd0;
  logic    link_holdover = 1'b0;
  logic [3:0] trig_d [NUM_TRIG_LINKS];
  reg_req_t req [3];
  reg_req_t port_req [3];
  reg_rsp_t rsp [3];

  assign halo_target = 4'(target_in);

  timing_calib u_calib (
    .clk (clk), .rst (rst), .slot (tm.slot), .param_ctl (param_ctl), .copy_done (copy_done[0]),
    .filt_e (filt_e), .filt_et (filt_et), .filt_ed (filt_ed), .filt_satw (filt_satw),
    .filt_tag (filt_tag), .ecal (ecal), .ecal_tag (ecal_tag), .cand (cand), .cand_tag (cand_tag),
    .reg_req (port_req[0]), .reg_rsp (rsp[0])
  );

  gather_veto u_veto (
    .clk (clk), .rst (rst), .slot (tm.slot), .param_ctl (param_ctl), .copy_done (copy_done[1]),
    .halo_target (halo_target), .cand (cand), .cand_tag (cand_tag), .ecal (ecal),
    .ecal_tag (ecal_tag), .halo_code (halo_code), .halo_valid (halo_valid), .halo_tag (halo_tag),
    .result (result), .result_tag (result_tag), .reg_req (port_req[1]), .reg_rsp (rsp[1])
  );

  trigger_out u_out (
    .clk (clk), .rst (rst), .tm (tm), .adc_aligned (adc_aligned), .result (result),
    .result_tag (result_tag), .running (running), .clk_link (clk_link), .rst_link (rst_link),
    .slot_link (slot_link), .slot_link_valid (!init_link), .link_holdover (link_holdover),
    .trig_d (trig_d), .reg_req (port_req[2]), .reg_rsp (rsp[2])
  );
  assign copy_done[2] = 1'b1;

  always_comb
    for (int u = 0; u < 3; u++) begin
      port_req[u] = req[u];
      if (after_reset) begin
        port_req[u].req  = 1'b1;
        port_req[u].we   = 1'b0;
        port_req[u].addr = (u == 0) ? 32'h0C0 : 32'h0;
      end
    end

  // link slot counter, same phase of the bunch clock as slot; it is held only
  // while init_link is high, and is not valid then, as in the divider check
  always_ff @(posedge clk_link)
    if (init_link)
      slot_link <= 2'd0;
    else
      slot_link <= (slot_link == 2'd2) ? 2'd0 : slot_link + 2'd1;

  // stream, bus changes on the edge that starts slot 0
  function automatic xtag_t tag_of(int k, int set);
    xtag_t t;
    t.valid = k >= 0;
    t.set   = 1'(set);
    t.bcid  = 12'((k + bcid_start) % CROSSINGS_PER_ORBIT);
    t.xnum  = 10'(k);
    return t;
  endfunction

  function automatic int set_of(int k);
    return (k >= switch_at) ? 1 : 0;
  endfunction

  // Ed leaves the filter a cycle after E and Et
  always_ff @(posedge clk)
    if (!init_rst && slot == 2'd0)
      for (int c = 0; c < NUM_CHANNELS; c++)
        filt_ed[c] <= (crossing >= 0 && crossing < crossings) ? 18'(ed_in[crossing][c]) : '0;

  always_ff @(posedge clk)
    if (!init_rst && slot == 2'd2) begin
      int k, h;
      k = crossing + 1;
      crossing <= k;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        filt_e[c]    <= (k < crossings) ? 18'(e_in[k][c]) : '0;
        filt_et[c]   <= (k < crossings) ? 18'(et_in[k][c]) : '0;
        filt_satw[c] <= (k < crossings) ? 1'(satw_in[k][c]) : 1'b0;
      end
      filt_tag <= tag_of((k < crossings) ? k : -1, set_of(k));
      // halo codes of crossing h at ecal time of h plus the delay
      h = k - 2 - delay_in;
      for (int c = 0; c < NUM_HALO_CODES; c++) begin
        halo_code[c]  <= (h >= 0 && h < crossings) ? 3'(code_in[h][c]) : '0;
        halo_valid[c] <= (h >= 0 && h < crossings) ? 1'(code_valid_in[h][c]) : 1'b0;
      end
      halo_tag <= tag_of((h >= 0 && h < crossings) ? h : -1, set_of(h));
      // tag faults: 1 names the next crossing, 2 an invalid tag of another crossing
      if (h >= 0 && h < crossings && tag_fault_in[h] == 1)
        halo_tag.xnum <= 10'(h + 1);
      if (h >= 0 && h < crossings && tag_fault_in[h] == 2) begin
        halo_tag.valid <= 1'b0;
        halo_tag.xnum  <= 10'(h + 3);
      end
      adc_aligned   <= (k >= 0 && k < crossings) ? 1'(aligned_in[k]) : 1'b0;
      // the active set flips well before data of the new set reaches calibration
      if (k == switch_at - 8) begin
        param_ctl.active  <= 1'b1;
        param_ctl.pending <= 1'b1;
      end
    end

  always_ff @(posedge clk_link)
    link_holdover <= (crossing >= 0 && crossing < crossings) ? 1'(holdover_in[crossing]) : 1'b0;

  // register access
  int reg_errors = 0;

  task automatic reg_access(input int unit, input int we, input int addr, input int data,
                            output int status, output int rdata);
    int wait_cycles = 0;
    @(posedge clk);
    req[unit].req   <= 1'b1;
    req[unit].we    <= 1'(we);
    req[unit].addr  <= 32'(addr);
    req[unit].wdata <= 32'(data);
    @(posedge clk);
    req[unit].req <= 1'b0;
    while (!rsp[unit].ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 12) $fatal(1, "no acknowledge from unit %0d", unit);
    end
    status = int'(rsp[unit].status);
    rdata  = int'(rsp[unit].rdata);
  endtask

  int fo;

  initial begin
    int fd, n, unit, we, addr, data, expect_status, compare, expect_data, status, rdata, when, copy_wait;
    req = '{default: '0};
    fo = $fopen(out_file, "w");
    repeat (10) @(posedge clk);
    init_rst <= 1'b0;
    init_link <= 1'b0;
    // register script: when unit we addr data status rdata(-1 ignores)
    fd = $fopen(regs_file, "r");
    if (fd == 0) $fatal(1, "no register script %s", regs_file);
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%d %d %d %h %h %d %d %h", when, unit, we, addr, data, expect_status, compare, expect_data);
      if (n != 8) break;
      while (crossing < when) @(posedge clk);
      if (unit == 9) begin
        @(posedge clk);
        param_ctl.load_defaults <= 1'b1;
        @(posedge clk);
        param_ctl.load_defaults <= 1'b0;
        $fdisplay(fo, "R %0d load defaults", when);
        continue;
      end
      if (when == copy_at && unit == 0 && we == 0 && addr == 0) begin
        @(posedge clk);
        param_ctl.copy_start <= 1'b1;
        @(posedge clk);
        param_ctl.copy_start <= 1'b0;
        @(posedge clk);
        if (copy_done[0]) $fatal(1, "copy_done high during the table copy");
        if (!copy_done[1]) $fatal(1, "copy_done of gather_veto low after copy_start");
        // the commit ends when every store reports its copy done
        copy_wait = 0;
        while (!(copy_done[0] && copy_done[1] && copy_done[2])) begin
          @(posedge clk);
          copy_wait++;
          if (copy_wait > COPY_LIMIT) $fatal(1, "commit not complete %0d cycles after copy_start", copy_wait + 2);
        end
        $display("copy done %0d cycles after copy_start", copy_wait + 2);
        param_ctl.pending <= 1'b0;
      end
      reg_access(unit, we, addr, data, status, rdata);
      $fdisplay(fo, "R %0d %0d %0d %h %h %0d %h", when, unit, we, addr, data, status, rdata);
      if (status != expect_status || (compare != 0 && rdata != expect_data)) begin
        reg_errors++;
        $display("register mismatch: unit %0d addr %h got status %0d data %h", unit, addr, status, rdata);
      end
    end
    $fclose(fd);
    while (crossing < crossings + 20) @(posedge clk);
    $fdisplay(fo, "E %0d", reg_errors);
    $fclose(fo);
    $finish;
  end

  // proc reset in mid traffic, driven from a clocked process to keep the edge order
  int reset_count = 0;

  initial begin
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
  end

  always_ff @(posedge clk)
    if (crossing == reset_at && slot == 2'd0 && reset_count == 0) begin
      mid_rst     <= 1'b1;
      reset_count <= 1;
    end else if (mid_rst) begin
      reset_count <= reset_count + 1;
      if (reset_count == reset_cycles)
        mid_rst <= 1'b0;
    end

  // every unit is read in the first cycle after the proc reset ends
  logic mid_last = 1'b0;
  logic after_reset;
  int   after_count = 100;

  assign after_reset = mid_last && !mid_rst;

  always_ff @(posedge clk) begin
    mid_last <= mid_rst;
    if (after_reset)
      after_count <= 0;
    else if (after_count < 100)
      after_count <= after_count + 1;
    for (int u = 0; u < 3; u++)
      if (after_count < 13 && rsp[u].ack)
        $fdisplay(fo, "Q %0d %0d %0d %h %0d", u, rsp[u].ack, rsp[u].status, rsp[u].rdata, after_count);
  end

  // outputs once per crossing, in slot 1 when every bus is stable
  always_ff @(posedge clk)
    if (!init_rst && slot == 2'd1 && fo != 0) begin
      $fwrite(fo, "C %0d %0d %0d %0d %0d", crossing, ecal_tag.valid, ecal_tag.xnum, cand_tag.valid, cand_tag.xnum);
      for (int c = 0; c < NUM_CHANNELS; c++)
        $fwrite(fo, " %0d", ecal[c]);
      for (int c = 0; c < NUM_CHANNELS; c++)
        $fwrite(fo, " %0d", cand[c]);
      $fwrite(fo, " %0d %0d", result_tag.valid, result_tag.xnum);
      for (int c = 0; c < NUM_CHANNELS; c++)
        $fwrite(fo, " %0d", result[c]);
      $fwrite(fo, " %0d %0d %0d %0d\n", u_out.word, running, result_tag.bcid, rst);
    end

  always_ff @(posedge clk_link)
    if (!init_link && fo != 0)
      $fdisplay(fo, "L %0d %0d %0d %0d %0d %0d", crossing, slot_link, trig_d[0], trig_d[1], trig_d[2], rst_link);

  // clk_link reset in mid traffic, 18 link cycles as the reset command gives
  int link_reset_count = 0;

  initial void'($value$plusargs("link_reset_at=%d", link_reset_at));

  always_ff @(posedge clk_link)
    if (crossing == link_reset_at && slot_link == 2'd1 && link_reset_count == 0) begin
      mid_link         <= 1'b1;
      link_reset_count <= 1;
    end else if (mid_link) begin
      link_reset_count <= link_reset_count + 1;
      if (link_reset_count == 18)
        mid_link <= 1'b0;
    end

endmodule
