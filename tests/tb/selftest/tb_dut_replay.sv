`timescale 1ps / 1ps
// Stand-in for the board, used only to check the testbench itself: it replays
// the expected words on the trigger pins and runs the halo handshake with the
// same link end as the neighbors.
module tb_dut
  import tb_pkg::*;
#(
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

  assign probe_learning = 1'b1;
  assign probe_bcid = 12'd0;
  assign probe_status = '0;
  assign probe_resets = '0;

  string  trig_path = "", halo_path = "";
  int     trig_latency = 0, halo_latency = 0;
  longint start_orbit = 1;

  logic [35:0] trig_word [longint];
  logic [11:0] halo_ring [6][RING];
  logic [11:0] halo_word [longint][6];
  longint      last_edge = 0;

  assign busy = 1'b0;
  assign {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = '0;
  assign {mdc, phy_reset_n} = 2'b01;
  assign mdio = 1'bz;

  initial begin
    int fd;
    longint crossing;
    logic [35:0] value;
    logic [11:0] halo [6];
    void'($value$plusargs("expect_trig=%s", trig_path));
    void'($value$plusargs("expect_halo=%s", halo_path));
    void'($value$plusargs("trig_latency=%d", trig_latency));
    void'($value$plusargs("halo_latency=%d", halo_latency));
    void'($value$plusargs("replay_start_orbit=%d", start_orbit));
    fd = $fopen(trig_path, "r");
    if (fd == 0) $fatal(1, "replay: cannot open %s", trig_path);
    while ($fscanf(fd, "%d %h", crossing, value) == 2) trig_word[crossing] = value;
    $fclose(fd);
    fd = $fopen(halo_path, "r");
    if (fd == 0) $fatal(1, "replay: cannot open %s", halo_path);
    while ($fscanf(fd, "%d %h %h %h %h %h %h", crossing, halo[0], halo[1], halo[2], halo[3], halo[4], halo[5]) == 7)
      for (int i = 0; i < 6; i++) halo_word[crossing][i] = halo[i];
    $fclose(fd);
  end

  logic clock_lost = 1'b0;
  always @(posedge bunch_clk) last_edge = $time;
  initial forever begin
    #(longint'(CROSSING_PS));
    clock_lost = $time - last_edge > 2 * CROSSING_PS;
  end

  // halo ring from the expected words, which are already in the pin format that the
  // neighbor end inverts once more
  initial begin
    longint t;
    for (longint k = 0; ; k++) begin
      t = crossing_start(k);
      if (t > $time) #(t - $time);
      for (int i = 0; i < 6; i++)
        halo_ring[i][(k + 2) % RING] = halo_word.exists(k + 2) ? halo_word[k + 2][i] ^ HALO_DATA_INVERT : 12'h000;
    end
  end

  // trigger replay, data from an orbit boundary once the clock has run for an orbit
  initial begin
    longint t, crossing, running_since;
    logic [35:0] value;
    bit data;
    trig_out = '0;
    data = 1'b0;
    running_since = -1;
    for (longint k = 0; ; k++) begin
      t = crossing_start(k) + 3000;
      if (t > $time) #(t - $time);
      crossing = k - trig_latency;
      if ($time - last_edge > 2 * CROSSING_PS) begin
        data = 1'b0;
        running_since = -1;
      end else if (running_since < 0) begin
        running_since = k;
      end
      if (!data && running_since >= 0 && k - running_since >= ORBIT && crossing % ORBIT == 0
          && k >= start_orbit * ORBIT)
        data = 1'b1;
      if (data && trig_word.exists(crossing)) value = trig_word[crossing];
      else value = {1'b0, 20'hFFFFF, (crossing % ORBIT == 0) ? 15'd2 : 15'd1};
      for (int i = 0; i < 12; i++) begin
        t = crossing_start(k) + 3000 + longint'(real'(i) * BIT_PS);
        if (t > $time) #(t - $time);
        for (int link = 0; link < 3; link++) trig_out[link] = value[12 * link + 11 - i];
      end
    end
  end

  // board end of the six halo links
  int unused_mode [6];
  for (genvar link = 0; link < 6; link++) begin : g_halo
    tb_neighbor #(.LINK(link)) u_end (
      .board_out (halo_in[link]),
      .board_in  (halo_out[link]),
      .data_word (halo_ring[link]),
      .dead      (1'b0),
      .force_idle(clock_lost),
      .restart_on_data(1'b0),
      .error_at  (-64'sd1),
      .error_word(12'h000),
      .cable_ps  (0),
      .phase_ps  (4000),
      .latency   (halo_latency),
      .rx_fd     (0),
      .tx_fd     (0),
      .mode_out  (unused_mode[link])
    );
  end

endmodule
