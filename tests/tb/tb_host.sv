`timescale 1ps / 1ps
module tb_host
  import tb_pkg::*;
(
  input  longint     slot,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_reset_n,
  output logic       phy_int_n,
  input  logic [1:0] reset_probe
);

  typedef byte unsigned frame_t[$];

  string  script_path = "", out_dir = ".";
  int     rxc_ppm = -40;
  int     rxc_drift_ppm = 60;
  longint rxc_drift_ns = 150_000;
  int     phy_address = 1;
  logic [3:0] inband = 4'b1101;

  initial begin
    void'($value$plusargs("host_script=%s", script_path));
    void'($value$plusargs("out=%s", out_dir));
    void'($value$plusargs("rxc_ppm=%d", rxc_ppm));
    void'($value$plusargs("rxc_drift_ppm=%d", rxc_drift_ppm));
    void'($value$plusargs("rxc_drift_ns=%d", rxc_drift_ns));
  end

  int rx_log = 0, tx_log = 0, event_log = 0;
  initial begin
    #1;
    rx_log = $fopen({out_dir, "/host_rx.txt"}, "w");
    tx_log = $fopen({out_dir, "/host_tx.txt"}, "w");
    event_log = $fopen({out_dir, "/host_events.txt"}, "w");
    $fdisplay(rx_log, "# time_ps slot preamble_bytes(x without SFD) bytes_after_sfd_through_fcs");
    $fdisplay(tx_log, "# time_ps slot bytes_after_sfd");
    $fdisplay(event_log, "# time_ps slot event");
  end

  function automatic void note(string text);
    if (event_log != 0) $fdisplay(event_log, "%0d %0d %s", $time, slot, text);
  endfunction

  function automatic string hex(frame_t f);
    string s = "";
    foreach (f[i]) s = {s, $sformatf("%02x", f[i])};
    return s;
  endfunction

  // receive clock and symbols towards the board
  // an entry is {er, dv, byte}. the PHY delays RXC by 2 ns against its data, as an
  // RGMII-ID PHY does, because the board samples with RXC as it arrives
  logic [9:0] symbols [$];
  bit         link_on = 1'b1;
  longint     sent_bytes = 0;
  bit         note_start = 1'b0;

  initial begin
    real ppm, phase, half;
    logic [9:0] entry;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    phy_int_n = 1'b1;
    #(1234);
    forever begin
      if (!link_on) begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        wait (link_on);
      end
      phase = real'($time % (2 * rxc_drift_ns * 1000)) / real'(rxc_drift_ns * 1000);
      ppm = real'(rxc_ppm) + real'(rxc_drift_ppm) * (phase < 1.0 ? 2.0 * phase - 1.0 : 3.0 - 2.0 * phase);
      half = 4000.0 * (1.0 + ppm * 1.0e-6);
      if (symbols.size() != 0) begin
        entry = symbols.pop_front();
        sent_bytes++;
        if (note_start && entry[8]) begin
          note($sformatf("preamble at %0d", $time + 2000));
          note_start = 1'b0;
        end
      end else begin
        entry = {2'b00, inband, inband};
      end
      rxd = entry[3:0];
      rx_ctl = entry[8];
      #(2000);
      rxc = 1'b1;
      #(half - 2000.0);
      rxd = entry[7:4];
      rx_ctl = entry[8] ^ entry[9];
      #(2000);
      rxc = 1'b0;
      #(half - 2000.0);
    end
  end

  // frames from the board
  frame_t      received [$];
  longint      received_time [$];
  logic [3:0]  tx_low;
  logic        tx_rise;
  frame_t      current;
  longint      current_time;

  always @(posedge txc) begin
    tx_low  = txd;
    tx_rise = tx_ctl;
  end

  always @(negedge txc) begin
    if (tx_rise === 1'b1) begin
      if (current.size() == 0) current_time = $time;
      current.push_back({txd, tx_low});
    end else if (current.size() != 0) begin
      // automatic, because a static body would carry every earlier frame
      automatic frame_t body = {};
      automatic int start = 0;
      while (start < current.size() && current[start] == 8'h55) start++;
      for (int i = start + 1; i < current.size(); i++) body.push_back(current[i]);
      if (rx_log != 0)
        $fdisplay(rx_log, "%0d %0d %0d%s %s", current_time, slot, start,
                  start < current.size() && current[start] == 8'hD5 ? "" : "x", hex(body));
      received.push_back(body);
      received_time.push_back(current_time);
      current.delete();
    end
  end

  // management: clause 22 target at phy_address, sampled at the rising edge of mdc
  logic [15:0] phy_regs [32];
  logic        mdio_drive = 1'b0, mdio_value = 1'b1;
  assign mdio = mdio_drive ? mdio_value : 1'bz;

  initial begin
    for (int i = 0; i < 32; i++) phy_regs[i] = 16'(16'h1000 + i);
    phy_regs[2] = 16'h0022;
    phy_regs[3] = 16'h1622;
  end

  initial begin
    int ones;
    logic [13:0] head;
    logic [15:0] value;
    bit bit_in;
    ones = 0;
    forever begin
      @(posedge mdc);
      bit_in = (mdio === 1'b0) ? 1'b0 : 1'b1;
      if (bit_in) begin
        ones++;
        continue;
      end
      if (ones < 32) begin
        ones = 0;
        continue;
      end
      ones = 0;
      // start bit 0 seen, 13 more header bits: 1, op(2), phy(5), reg(5)
      head[13] = 1'b0;
      for (int i = 12; i >= 0; i--) begin
        @(posedge mdc);
        head[i] = (mdio === 1'b0) ? 1'b0 : 1'b1;
      end
      if (head[13:12] != 2'b01) begin
        note($sformatf("mdio bad start %b", head[13:12]));
        continue;
      end
      if (head[11:10] == 2'b10) begin
        // read: the target drives the second turnaround bit and 16 data bits after rising edges
        value = head[9:5] == 5'(phy_address) ? phy_regs[head[4:0]] : 16'hFFFF;
        @(posedge mdc);
        if (head[9:5] == 5'(phy_address)) begin
          #(10000);
          mdio_drive = 1'b1;
          mdio_value = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdc);
            #(10000);
            mdio_value = value[i];
          end
          @(posedge mdc);
          #(10000);
          mdio_drive = 1'b0;
        end else begin
          repeat (17) @(posedge mdc);
        end
        note($sformatf("mdio read phy %0d reg %0d data %04x", head[9:5], head[4:0], value));
      end else if (head[11:10] == 2'b01) begin
        @(posedge mdc);
        @(posedge mdc);
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          value[i] = (mdio === 1'b0) ? 1'b0 : 1'b1;
        end
        if (head[9:5] == 5'(phy_address)) phy_regs[head[4:0]] = value;
        note($sformatf("mdio write phy %0d reg %0d data %04x", head[9:5], head[4:0], value));
      end else begin
        note($sformatf("mdio bad operation %b", head[11:10]));
      end
    end
  end

  initial begin
    #1000;
    note($sformatf("phy_reset_n %b", phy_reset_n));
    forever @(phy_reset_n) note($sformatf("phy_reset_n %b", phy_reset_n));
  end

  // script
  function automatic frame_t parse_hex(string text);
    frame_t f;
    int value;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      f.push_back(8'(value));
    end
    return f;
  endfunction

  // a frame cut at byte cut_at loses the link there, as a PHY does when its cable is pulled
  task automatic send(frame_t f, int preamble, int error_at, int cut_at);
    longint cut_symbol;
    cut_symbol = sent_bytes + symbols.size() + preamble + 1 + cut_at;
    for (int i = 0; i < preamble; i++) symbols.push_back({2'b01, 8'h55});
    symbols.push_back({2'b01, 8'hD5});
    foreach (f[i]) symbols.push_back({i == error_at, 1'b1, f[i]});
    for (int i = 0; i < 12; i++) symbols.push_back({2'b00, inband, inband});
    if (tx_log != 0) $fdisplay(tx_log, "%0d %0d %s", $time, slot, hex(f));
    if (cut_at >= 0) begin
      wait (sent_bytes >= cut_symbol);
      link_on = 1'b0;
      symbols.delete();
      note($sformatf("link 0 after %0d bytes of a frame", cut_at));
    end
    wait (symbols.size() == 0 || !link_on);
  endtask

  // a frame received from index 'from' on whose bytes at 'offset' equal 'pattern'
  function automatic int find(int from, int offset, frame_t pattern);
    for (int i = from; i < received.size(); i++) begin
      bit same = received[i].size() >= offset + pattern.size();
      for (int j = 0; same && j < pattern.size(); j++) same = received[i][offset + j] == pattern[j];
      if (same) return i;
    end
    return -1;
  endfunction

  bit script_done = 1'b0;

  initial begin
    int fd, count, mark;
    string command, text, option;
    longint value, offset_ps, t;
    int preamble, error_at, cut_at, index, tries;
    frame_t f;
    mark = 0;
    #1;
    if (script_path != "") begin
      fd = $fopen(script_path, "r");
      if (fd == 0) $fatal(1, "tb_host: cannot open %s", script_path);
      while (!$feof(fd)) begin
        count = $fscanf(fd, "%s", command);
        if (count != 1) break;
        case (command)
          "at": begin
            void'($fscanf(fd, "%d %d", value, offset_ps));
            t = crossing_start(value) + offset_ps;
            if (t > $time) #(t - $time);
          end
          "delay": begin
            void'($fscanf(fd, "%d", value));
            #(value * 1000);
          end
          "mark": mark = received.size();
          "send": begin
            // send <hex> <preamble> <error byte or -1> <cut byte or -1>
            void'($fscanf(fd, "%s %d %d %d", text, preamble, error_at, cut_at));
            send(parse_hex(text), preamble, error_at, cut_at);
          end
          "wait": begin
            // wait <timeout ns> <offset> <hex>: a frame from the mark on
            void'($fscanf(fd, "%d %d %s", value, offset_ps, text));
            f = parse_hex(text);
            t = $time + value * 1000;
            index = find(mark, int'(offset_ps), f);
            while (index < 0 && $time < t) begin
              #(8000);
              index = find(mark, int'(offset_ps), f);
            end
            note(index < 0 ? {"timeout ", text} : $sformatf("answer %s %0d", text, index));
          end
          "retry": begin
            // retry <timeout ns> <tries> <offset> <hex pattern> <hex frame>: sent again until answered
            void'($fscanf(fd, "%d %d %d %s %s", value, tries, offset_ps, text, option));
            f = parse_hex(text);
            mark = received.size();
            index = -1;
            for (int n = 0; n < tries && index < 0; n++) begin
              send(parse_hex(option), 7, -1, -1);
              t = $time + value * 1000;
              index = find(mark, int'(offset_ps), f);
              while (index < 0 && $time < t) begin
                #(8000);
                index = find(mark, int'(offset_ps), f);
              end
              if (index < 0) note($sformatf("no answer to try %0d of %s", n + 1, text));
            end
            note(index < 0 ? {"timeout ", text} : $sformatf("answer %s %0d", text, index));
          end
          "release": begin
            // release <probe> <timeout ns>: the next frame starts at the first RXC edge after the
            // probed reset falls (0 rst_eth, 1 rst_rx)
            void'($fscanf(fd, "%d %d", index, value));
            t = $time + value * 1000;
            while (reset_probe[index] !== 1'b1 && $time < t) #(1000);
            while (reset_probe[index] !== 1'b0 && $time < t) @(reset_probe);
            if ($time >= t) begin
              note($sformatf("timeout release %0d", index));
            end else begin
              note($sformatf("release %0d at %0d", index, $time));
              note_start = 1'b1;
            end
          end
          "link": begin
            void'($fscanf(fd, "%d", value));
            if (value == 0 && link_on) symbols.delete();
            link_on = value != 0;
            note($sformatf("link %0d", value));
          end
          "inband": begin
            void'($fscanf(fd, "%h", value));
            inband = 4'(value);
          end
          "phy_reg": begin
            void'($fscanf(fd, "%d %h", index, value));
            phy_regs[index[4:0]] = 16'(value);
          end
          "interrupt": begin
            void'($fscanf(fd, "%d", value));
            phy_int_n = value == 0;
          end
          "note": begin
            void'($fgets(text, fd));
            note({"note", text.substr(0, text.len() - 2)});
          end
          default: $fatal(1, "tb_host: unknown command %s", command);
        endcase
      end
      $fclose(fd);
    end
    script_done = 1'b1;
    note("script done");
  end

endmodule
