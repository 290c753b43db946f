`timescale 1ps / 1ps
module tb_top
  import tb_pkg::*;
#(
  // supervisor waits, set by run.py
  parameter int STABLE_US = 1000,
  parameter int LOCK_TIMEOUT_US = 20000
);

  // run settings
  string  stim_path = "", accept_path = "", out_dir = ".";
  longint crossings = 2 * ORBIT;
  longint adc_phase_ps = 7000;
  longint adc_drift_ps = 0;
  longint adc_drift_orbits = 8;
  int     adc_latency = 0;
  int     bcr_bcid = 0;
  longint timing_delay_ps = 2000;
  longint stop_at = -1, stop_len = 0;
  longint gap_at = -1, gap_len = 0;
  longint cleaner_start = 40, cleaner_relock = 40;
  int     cleaner_never = 0;
  int     dead_mask = 0;
  int     halo_restart_mask = 0;
  longint dead_at = -1, dead_len = 0;
  longint cable_ps = 3000, cable_step_ps = 0;
  longint halo_phase_ps = 5000;
  int     halo_latency = 0;
  int     osc_ppm = 30;
  int     accept_latency = 500;
  int     frame_error_mask = 0;
  longint frame_error_at = -1, frame_error_step = 1;
  int     frame_error_count = 0;
  longint bcr_extra_at = -1;
  int     data_error_mask = 0;
  longint data_error_at = -1, data_error_step = 1;
  int     data_error_count = 0;
  int     frame_slip_mask = 0;
  longint frame_slip_at = -1, frame_slip_len = 0;
  int     halo_error_mask = 0;
  longint halo_error_at = -1;
  int     halo_error_word [6] = '{12'hE00, 12'h040, 12'hE00, 12'h040, 12'hE00, 12'hE00};
  int     halo_late_mask = 0, halo_early_mask = 0;
  longint adc_chip_skew_ps = 0;
  int     adc_chip_late_mask = 0;

  initial begin
    void'($value$plusargs("stim=%s", stim_path));
    void'($value$plusargs("accepts=%s", accept_path));
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("crossings=%d", crossings));
    void'($value$plusargs("adc_phase_ps=%d", adc_phase_ps));
    void'($value$plusargs("adc_drift_ps=%d", adc_drift_ps));
    void'($value$plusargs("adc_drift_orbits=%d", adc_drift_orbits));
    void'($value$plusargs("adc_latency=%d", adc_latency));
    void'($value$plusargs("bcr_bcid=%d", bcr_bcid));
    void'($value$plusargs("timing_delay_ps=%d", timing_delay_ps));
    void'($value$plusargs("stop_at=%d", stop_at));
    void'($value$plusargs("stop_len=%d", stop_len));
    void'($value$plusargs("gap_at=%d", gap_at));
    void'($value$plusargs("gap_len=%d", gap_len));
    void'($value$plusargs("cleaner_start=%d", cleaner_start));
    void'($value$plusargs("cleaner_relock=%d", cleaner_relock));
    void'($value$plusargs("cleaner_never=%d", cleaner_never));
    void'($value$plusargs("dead_mask=%d", dead_mask));
    void'($value$plusargs("dead_at=%d", dead_at));
    void'($value$plusargs("dead_len=%d", dead_len));
    void'($value$plusargs("halo_restart_mask=%d", halo_restart_mask));
    void'($value$plusargs("cable_ps=%d", cable_ps));
    void'($value$plusargs("cable_step_ps=%d", cable_step_ps));
    void'($value$plusargs("halo_phase_ps=%d", halo_phase_ps));
    void'($value$plusargs("halo_latency=%d", halo_latency));
    void'($value$plusargs("osc_ppm=%d", osc_ppm));
    void'($value$plusargs("accept_latency=%d", accept_latency));
    void'($value$plusargs("frame_error_mask=%d", frame_error_mask));
    void'($value$plusargs("frame_error_at=%d", frame_error_at));
    void'($value$plusargs("frame_error_step=%d", frame_error_step));
    void'($value$plusargs("frame_error_count=%d", frame_error_count));
    void'($value$plusargs("bcr_extra_at=%d", bcr_extra_at));
    void'($value$plusargs("data_error_mask=%d", data_error_mask));
    void'($value$plusargs("data_error_at=%d", data_error_at));
    void'($value$plusargs("data_error_step=%d", data_error_step));
    void'($value$plusargs("data_error_count=%d", data_error_count));
    void'($value$plusargs("frame_slip_mask=%d", frame_slip_mask));
    void'($value$plusargs("frame_slip_at=%d", frame_slip_at));
    void'($value$plusargs("frame_slip_len=%d", frame_slip_len));
    void'($value$plusargs("halo_error_mask=%d", halo_error_mask));
    void'($value$plusargs("halo_error_at=%d", halo_error_at));
    void'($value$plusargs("halo_error_word0=%d", halo_error_word[0]));
    void'($value$plusargs("halo_error_word1=%d", halo_error_word[1]));
    void'($value$plusargs("halo_error_word2=%d", halo_error_word[2]));
    void'($value$plusargs("halo_error_word3=%d", halo_error_word[3]));
    void'($value$plusargs("halo_error_word4=%d", halo_error_word[4]));
    void'($value$plusargs("halo_error_word5=%d", halo_error_word[5]));
    void'($value$plusargs("halo_late_mask=%d", halo_late_mask));
    void'($value$plusargs("halo_early_mask=%d", halo_early_mask));
    void'($value$plusargs("adc_chip_skew_ps=%d", adc_chip_skew_ps));
    void'($value$plusargs("adc_chip_late_mask=%d", adc_chip_late_mask));
  end

  // pins
  logic        bunch_clk = 1'b0;
  logic        osc_clk = 1'b0;
  logic        rgmii_rxc;
  logic [22:0] adc_lane = '0;
  logic        bcr = 1'b0;
  logic        l1a = 1'b0;
  logic        cleaner_lock = 1'b0;
  logic        busy;
  logic [5:0]  halo_in;
  logic [5:0]  halo_out;
  logic [2:0]  trig_out;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        mdc, phy_reset_n, phy_int_n;
  wire         mdio;
  logic        probe_learning;
  logic [11:0] probe_bcid;
  logic [31:0] probe_status;
  logic [1:0]  probe_resets;

  tb_dut #(
    .STABLE_US       (STABLE_US),
    .LOCK_TIMEOUT_US (LOCK_TIMEOUT_US)
  ) u_dut (
    .bunch_clk    (bunch_clk),
    .osc_clk      (osc_clk),
    .adc_lane     (adc_lane),
    .bcr          (bcr),
    .l1a          (l1a),
    .cleaner_lock (cleaner_lock),
    .busy         (busy),
    .halo_in      (halo_in),
    .halo_out     (halo_out),
    .trig_out     (trig_out),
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
    .probe_learning (probe_learning),
    .probe_bcid     (probe_bcid),
    .probe_status   (probe_status),
    .probe_resets   (probe_resets)
  );

  // baseline learning window and board status, sampled mid-crossing
  int learn_fd = 0, status_fd = 0;
  logic learn_seen = 1'b0;
  logic [31:0] status_seen = '1;
  initial begin
    #1;
    learn_fd = $fopen({out_dir, "/learn.txt"}, "w");
    status_fd = $fopen({out_dir, "/status.txt"}, "w");
    $fdisplay(status_fd, "# slot supervisor rst_proc holdover adc_aligned trig_running bcid_locked halo_state[0:5]");
  end
  task automatic log_learning();
    if (learn_fd != 0 && probe_learning !== learn_seen) begin
      learn_seen = probe_learning;
      $fdisplay(learn_fd, "%0d %0d %0d", slot, probe_learning, probe_bcid);
    end
    if (status_fd != 0 && probe_status !== status_seen) begin
      status_seen = probe_status;
      $fdisplay(status_fd, "%0d %0d %b %b %b %b %b %0d %0d %0d %0d %0d %0d", slot, probe_status[31:29],
                probe_status[28], probe_status[27], probe_status[26], probe_status[25], probe_status[24],
                probe_status[2:0], probe_status[5:3], probe_status[8:6], probe_status[11:9],
                probe_status[14:12], probe_status[17:15]);
    end
  endtask

  // stimulus ring, filled two crossings ahead
  logic [11:0] adc_ring  [RING][20];
  logic [11:0] halo_ring [6][RING];
  longint      slot = -1;
  bit          accept_at [longint];

  int stim_fd = 0;
  int repeat_left = 0;
  logic [11:0] line_adc [20];
  logic [11:0] line_halo [6];
  longint lines_read = 0;

  task automatic read_line(longint crossing);
    string tag;
    int count, value;
    if (repeat_left > 0) begin
      repeat_left--;
    end else if (stim_fd != 0 && !$feof(stim_fd)) begin
      count = $fscanf(stim_fd, "%s", tag);
      if (count == 1 && tag == "r") begin
        void'($fscanf(stim_fd, "%d", repeat_left));
        repeat_left--;
      end else if (count == 1) begin
        void'($sscanf(tag, "%h", value));
        line_adc[0] = value[11:0];
        for (int i = 1; i < 20; i++) begin
          void'($fscanf(stim_fd, "%h", value));
          line_adc[i] = value[11:0];
        end
        for (int i = 0; i < 6; i++) begin
          void'($fscanf(stim_fd, "%h", value));
          line_halo[i] = value[11:0];
        end
        lines_read++;
      end
    end
    for (int i = 0; i < 20; i++) adc_ring[crossing % RING][i] = line_adc[i];
    for (int i = 0; i < 6; i++) halo_ring[i][crossing % RING] = line_halo[i];
  endtask

  // a gap is a short stop with the cleaner kept locked
  function automatic bit clock_running(longint k);
    return !(stop_at >= 0 && k >= stop_at && k < stop_at + stop_len) &&
           !(gap_at >= 0 && k >= gap_at && k < gap_at + gap_len);
  endfunction

  // crossing sequencer: bunch clock, bunch-counter reset, accept, stimulus
  int busy_fd, run_fd;
  initial begin
    longint t;
    int accept_fd;
    longint crossing;
    for (int i = 0; i < 20; i++) line_adc[i] = 12'd200;
    for (int i = 0; i < 6; i++) line_halo[i] = 12'd0;
    #1;
    if (stim_path != "") begin
      stim_fd = $fopen(stim_path, "r");
      if (stim_fd == 0) $fatal(1, "tb: cannot open %s", stim_path);
    end
    if (accept_path != "") begin
      accept_fd = $fopen(accept_path, "r");
      if (accept_fd == 0) $fatal(1, "tb: cannot open %s", accept_path);
      while ($fscanf(accept_fd, "%d", crossing) == 1) accept_at[crossing + accept_latency] = 1'b1;
      $fclose(accept_fd);
    end
    busy_fd = $fopen({out_dir, "/busy.txt"}, "w");
    read_line(0);
    read_line(1);

    for (longint k = 0; k < crossings; k++) begin
      t = crossing_start(k);
      if (t > $time) #(t - $time);
      slot = k;
      bunch_clk = clock_running(k);
      read_line(k + 2);

      t = crossing_start(k) + timing_delay_ps;
      if (t > $time) #(t - $time);
      bcr = (k % ORBIT) == bcr_bcid || k == bcr_extra_at;
      l1a = accept_at.exists(k);

      t = crossing_start(k) + longint'(CROSSING_PS / 2.0);
      if (t > $time) #(t - $time);
      bunch_clk = 1'b0;
      log_learning();
    end

    run_fd = $fopen({out_dir, "/run.txt"}, "w");
    $fdisplay(run_fd, "crossings %0d", crossings);
    $fdisplay(run_fd, "simulated_ps %0d", $time);
    $fdisplay(run_fd, "stimulus_lines %0d", lines_read);
    $fclose(run_fd);
    $fclose(busy_fd);
    $finish;
  end

  always @(busy) if (busy_fd != 0) $fdisplay(busy_fd, "%0d %0d", slot, busy);

  // jitter cleaner lock
  initial begin
    longint t;
    t = crossing_start(cleaner_start);
    #(t);
    cleaner_lock = 1'b1;
    if (stop_at >= 0) begin
      t = crossing_start(stop_at + 10);
      if (t > $time) #(t - $time);
      cleaner_lock = 1'b0;
      if (!cleaner_never) begin
        t = crossing_start(stop_at + stop_len + cleaner_relock);
        if (t > $time) #(t - $time);
        cleaner_lock = 1'b1;
      end
    end
  end

  // free-running clocks
  initial begin
    real half;
    half = 4000.0 * (1.0 - real'(osc_ppm) * 1.0e-6);
    forever begin
      #(half * 1.0ps);
      osc_clk = !osc_clk;
    end
  end

  // host and phy on the ethernet pins, with their own drifting receive clock
  tb_host u_host (
    .slot        (slot),
    .rxc         (rgmii_rxc),
    .rx_ctl      (rgmii_rx_ctl),
    .rxd         (rgmii_rxd),
    .txc         (rgmii_txc),
    .tx_ctl      (rgmii_tx_ctl),
    .txd         (rgmii_txd),
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_reset_n (phy_reset_n),
    .phy_int_n   (phy_int_n),
    .reset_probe (probe_resets)
  );

  // adc lanes, MSB first, frame word on lanes 20 to 22
  for (genvar lane = 0; lane < 23; lane++) begin : g_lane
    initial begin
      longint k, t;
      longint skew, drift, offset;
      logic [11:0] value;
      skew = longint'((lane * 37) % 160);
      // chip 0 lanes 0 to 7 and 20, chip 1 lanes 8 to 15 and 21, chip 2 lanes 16 to 19 and 22
      skew += adc_chip_skew_ps * (lane >= 20 ? lane - 20 : lane / 8);
      k = 2;
      forever begin
        drift = 0;
        if (adc_drift_ps != 0) begin
          offset = k % (adc_drift_orbits * ORBIT);
          drift = adc_drift_ps * (offset < adc_drift_orbits * ORBIT / 2 ? offset : adc_drift_orbits * ORBIT - offset)
                  / (adc_drift_orbits * ORBIT / 2);
        end
        if (lane >= 20) begin
          value = 12'hFC0;
          // slipped by one bit: the same bits one bit time later
          if (frame_slip_mask[lane >= 20 ? lane - 20 : 0] && frame_slip_at >= 0 && k >= frame_slip_at &&
              k < frame_slip_at + frame_slip_len)
            value = 12'h7E0;
          // one inverted bit, kept off the word edges
          if (frame_error_mask[lane >= 20 ? lane - 20 : 0] && frame_error_at >= 0 && k >= frame_error_at &&
              (k - frame_error_at) % frame_error_step == 0 && (k - frame_error_at) / frame_error_step < frame_error_count)
            value[2 + ((k - frame_error_at) / frame_error_step) % 8] ^= 1'b1;
        end else begin
          // a late chip sends every word one crossing late, its frame word cannot show it
          value = adc_ring[(k - adc_latency - longint'(adc_chip_late_mask[lane / 8])) % RING][lane];
          // one inverted bit, position 5 n mod 12 for the n-th error
          if (data_error_mask[lane] && data_error_at >= 0 && k >= data_error_at &&
              (k - data_error_at) % data_error_step == 0 && (k - data_error_at) / data_error_step < data_error_count)
            value[((k - data_error_at) / data_error_step * 5) % 12] ^= 1'b1;
        end
        for (int i = 0; i < 12; i++) begin
          if (adc_lane[lane] != value[11 - i]) begin
            t = crossing_start(k) + adc_phase_ps + skew + drift + longint'(real'(i) * BIT_PS);
            if (t > $time) #(t - $time);
            adc_lane[lane] = value[11 - i];
          end
        end
        k++;
        t = crossing_start(k);
        if (t > $time) #(t - $time);
      end
    end
  end

  // four neighbors on six links
  int   mode [6];
  logic dead_now [6];
  int   nb_rx_fd [6], nb_tx_fd [6];

  initial
    for (int i = 0; i < 6; i++) begin
      nb_rx_fd[i] = $fopen($sformatf("%s/halo_rx%0d.txt", out_dir, i), "w");
      nb_tx_fd[i] = $fopen($sformatf("%s/halo_tx%0d.txt", out_dir, i), "w");
    end

  for (genvar link = 0; link < 6; link++) begin : g_neighbor
    assign dead_now[link] = dead_mask[link] && dead_at >= 0 && slot >= dead_at && slot < dead_at + dead_len;

    tb_neighbor #(.LINK(link)) u_neighbor (
      .board_out (halo_out[link]),
      .board_in  (halo_in[link]),
      .data_word (halo_ring[link]),
      .dead      (dead_now[link]),
      .force_idle(1'b0),
      .restart_on_data(halo_restart_mask[link]),
      .error_at  (halo_error_mask[link] ? halo_error_at : -64'sd1),
      .error_word(12'(halo_error_word[link])),
      .cable_ps  (cable_ps + link * cable_step_ps),
      .phase_ps  (halo_phase_ps),
      .latency   (halo_latency + halo_late_mask[link] - halo_early_mask[link]),
      .rx_fd     (nb_rx_fd[link]),
      .tx_fd     (nb_tx_fd[link]),
      .mode_out  (mode[link])
    );
  end

  // trigger links
  int trig_fd [3];
  initial
    for (int i = 0; i < 3; i++)
      trig_fd[i] = $fopen($sformatf("%s/trig%0d.txt", out_dir, i), "w");

  for (genvar link = 0; link < 3; link++) begin : g_trigger
    logic        locked;
    logic [11:0] word;
    longint      word_slot;
    int unsigned count, realigns;

    tb_link_rx #(.KIND(link + 1)) u_rx (
      .pin        (trig_out[link]),
      .log_fd     (trig_fd[link]),
      .time_offset(64'sd0),
      .locked     (locked),
      .word       (word),
      .word_slot  (word_slot),
      .word_count (count),
      .realigns   (realigns)
    );
  end

endmodule
