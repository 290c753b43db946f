`timescale 1ns / 1ps

module tb_eth_port;
  import awash_pkg::*;
  import eth_pkg::*;

  typedef byte unsigned frame_t[$];

  typedef struct {
    bit          we;
    logic [31:0] addr;
    logic [31:0] data;
  } op_t;

  typedef struct {
    bit          we;
    logic [2:0]  status;
    logic [31:0] addr;
    logic [31:0] data;
  } result_t;

  localparam logic [47:0] BOARD_MAC = 48'h02_41_57_00_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] RO_PORT   = 16'd40001;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // clocks; rxc runs about 100 ppm slow and clk_proc at 120.24 MHz
  logic clk_eth = 1'b0, clk_eth90 = 1'b0, clk_proc = 1'b0, phy_clk = 1'b0;
  bit   rxc_run = 1'b1, proc_run = 1'b1;

  always #4 clk_eth = !clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = !clk_eth90;
  end
  always begin
    #4.1584;
    if (proc_run) clk_proc = !clk_proc;
  end
  always begin
    #4.0004;
    if (rxc_run) phy_clk = !phy_clk;
  end

  // dut
  logic       rst_eth = 1'b1, rst_proc = 1'b1;
  logic       rgmii_rxc;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       mdc, mdio_o, mdio_oe, phy_reset_n;
  reg_req_t   board_req, proc_req;
  reg_rsp_t   board_rsp, proc_rsp;
  logic [15:0] ro_data;
  logic        ro_valid, ro_last, ro_ready;
  logic        link_up;

  assign #2 rgmii_rxc = phy_clk;

  eth_port dut (
    .clk_eth      (clk_eth),
    .clk_eth90    (clk_eth90),
    .rst_eth      (rst_eth),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio_o       (mdio_o),
    .mdio_oe      (mdio_oe),
    .mdio_i       (1'b1),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (1'b1),
    .board_req    (board_req),
    .board_rsp    (board_rsp),
    .clk_proc     (clk_proc),
    .rst_proc     (rst_proc),
    .proc_req     (proc_req),
    .proc_rsp     (proc_rsp),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .ro_ready     (ro_ready),
    .link_up      (link_up)
  );

  // crc
  function automatic logic [31:0] crc32(frame_t f);
    logic [31:0] c = '1;
    foreach (f[i])
      for (int b = 0; b < 8; b++)
        c = (c[0] ^ f[i][b]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return ~c;
  endfunction

  // frame log for the host-side decoder
  int frame_log = 0;

  initial begin
    string path;
    if ($value$plusargs("frames=%s", path))
      frame_log = $fopen(path, "w");
  end

  function automatic void log_frame(input string direction, input frame_t f);
    string line = "";
    if (frame_log == 0)
      return;
    foreach (f[i])
      line = {line, $sformatf("%02x", f[i])};
    $fdisplay(frame_log, "%s %s", direction, line);
  endfunction

  // phy receive side: frames to the dut
  frame_t rx_frames[$];
  bit     rx_corrupt[$];
  logic [3:0] inband = 4'b1101;

  task automatic drive_byte(input byte unsigned value, input bit dv);
    @(posedge phy_clk);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    @(negedge phy_clk);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv;
  endtask

  initial begin
    frame_t     f;
    bit         corrupt;
    logic [31:0] c;
    forever begin
      if (rx_frames.size() == 0) begin
        drive_byte({inband, inband}, 1'b0);
      end else begin
        f = rx_frames.pop_front();
        corrupt = rx_corrupt.pop_front();
        if (!corrupt)
          log_frame("rx", f);
        c = crc32(f);
        if (corrupt)
          c = c ^ 32'h1;
        for (int i = 0; i < 7; i++)
          drive_byte(8'h55, 1'b1);
        drive_byte(8'hD5, 1'b1);
        foreach (f[i])
          drive_byte(f[i], 1'b1);
        for (int i = 0; i < 4; i++)
          drive_byte(c[8*i +: 8], 1'b1);
        for (int i = 0; i < 12; i++)
          drive_byte({inband, inband}, 1'b0);
      end
    end
  end

  // phy transmit side: frames from the dut
  frame_t tx_frames[$];
  frame_t tx_current;
  logic [3:0] tx_low;
  logic       tx_en_rise;
  int         tx_bad = 0;

  always @(posedge rgmii_txc) begin
    tx_low     = rgmii_txd;
    tx_en_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_en_rise === 1'b1) begin
      tx_current.push_back({rgmii_txd, tx_low});
    end else if (tx_current.size() != 0) begin
      frame_t body;
      int     n;
      body.delete();
      n = tx_current.size();
      if (n < 8 + 64 || tx_current[7] != 8'hD5) begin
        tx_bad++;
      end else begin
        for (int i = 8; i < n - 4; i++)
          body.push_back(tx_current[i]);
        if (crc32(body) != {tx_current[n-1], tx_current[n-2], tx_current[n-3], tx_current[n-4]})
          tx_bad++;
        else
          tx_frames.push_back(body);
      end
      tx_current.delete();
    end
  end

  // clk_eth board target
  logic [31:0] board_mem [256];
  int          board_delay;

  always @(posedge clk_eth) begin
    board_rsp <= '0;
    if (board_req.req)
      board_delay = 3;
    else if (board_delay > 0) begin
      board_delay--;
      if (board_delay == 0) begin
        board_rsp.ack <= 1'b1;
        if (board_req.we)
          board_mem[board_req.addr[9:2]] = board_req.wdata;
        else
          board_rsp.rdata <= board_mem[board_req.addr[9:2]];
      end
    end
  end

  // clk_proc target, answers after five cycles like a block behind the decoder
  logic [31:0] proc_mem [256];
  int          proc_delay = 0;
  reg_req_t    proc_held;
  int          proc_req_in_reset = 0;

  always @(posedge clk_proc) begin
    proc_rsp <= '0;
    if (rst_proc) begin
      proc_delay = 0;
      if (proc_req.req)
        proc_req_in_reset++;
    end else if (proc_req.req) begin
      proc_delay = 5;
      proc_held  = proc_req;
    end else if (proc_delay > 0) begin
      proc_delay--;
      if (proc_delay == 0) begin
        proc_rsp.ack <= 1'b1;
        if (proc_held.addr[23:16] != 8'h00)
          proc_rsp.status <= REG_DECODE;
        else if (proc_held.we)
          proc_mem[proc_held.addr[9:2]] = proc_held.wdata;
        else
          proc_rsp.rdata <= proc_mem[proc_held.addr[9:2]];
      end
    end
  end

  // frame building
  function automatic void put16(ref frame_t f, input logic [15:0] v);
    f.push_back(v[15:8]);
    f.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref frame_t f, input logic [31:0] v);
    put16(f, v[31:16]);
    put16(f, v[15:0]);
  endfunction

  function automatic void put48(ref frame_t f, input logic [47:0] v);
    put16(f, v[47:32]);
    put32(f, v[31:0]);
  endfunction

  function automatic logic [15:0] ip_checksum(frame_t f, int start);
    logic [31:0] sum = 0;
    for (int i = start; i < start + 20; i += 2)
      sum += {f[i], f[i+1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic frame_t request_frame(input logic [31:0] tag, input op_t ops[$],
                                           input logic [15:0] dst_port = 16'd50000);
    frame_t f;
    logic [15:0] checksum;
    int udp_length = 8 + 8 + 12 * ops.size();
    put48(f, BOARD_MAC);
    put48(f, HOST_MAC);
    put16(f, 16'h0800);
    put16(f, 16'h4500);
    put16(f, 16'(20 + udp_length));
    put32(f, 32'h1234_4000);
    put16(f, 16'h4011);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, BOARD_IP);
    checksum = ip_checksum(f, 14);
    f[24] = checksum[15:8];
    f[25] = checksum[7:0];
    put16(f, HOST_PORT);
    put16(f, dst_port);
    put16(f, 16'(udp_length));
    put16(f, 16'h0000);
    put16(f, 16'h4157);
    f.push_back(8'h01);
    f.push_back(8'(ops.size()));
    put32(f, tag);
    foreach (ops[i]) begin
      put32(f, {7'd0, ops[i].we, 24'd0});
      put32(f, ops[i].addr);
      put32(f, ops[i].we ? ops[i].data : 32'd0);
    end
    while (f.size() < 60)
      f.push_back(8'h00);
    return f;
  endfunction

  function automatic frame_t arp_frame(input logic [31:0] target);
    frame_t f;
    put48(f, 48'hFFFF_FFFF_FFFF);
    put48(f, HOST_MAC);
    put16(f, 16'h0806);
    put16(f, 16'h0001);
    put16(f, 16'h0800);
    put16(f, 16'h0604);
    put16(f, 16'h0001);
    put48(f, HOST_MAC);
    put32(f, HOST_IP);
    put48(f, 48'h0);
    put32(f, target);
    while (f.size() < 60)
      f.push_back(8'h00);
    return f;
  endfunction

  function automatic logic [15:0] get16(frame_t f, int i);
    return {f[i], f[i+1]};
  endfunction

  function automatic logic [31:0] get32(frame_t f, int i);
    return {f[i], f[i+1], f[i+2], f[i+3]};
  endfunction

  function automatic logic [47:0] get48(frame_t f, int i);
    return {get16(f, i), get32(f, i + 2)};
  endfunction

  // sorting of transmitted frames
  frame_t responses[$];
  frame_t arp_replies[$];
  frame_t ro_packets[$];
  int     ro_packet_count = 0;

  initial begin
    forever begin
      frame_t f;
      wait (tx_frames.size() != 0);
      f = tx_frames.pop_front();
      log_frame("tx", f);
      if (get16(f, 12) == 16'h0806)
        arp_replies.push_back(f);
      else begin
        check(get16(f, 12) == 16'h0800 && f[14] == 8'h45 && ip_checksum(f, 14) == 16'h0000,
              "ipv4 header of a transmitted frame");
        check(get16(f, 38) + 16'd20 == get16(f, 16) && 14 + get16(f, 16) <= f.size(),
              "udp and ip lengths of a transmitted frame");
        if (get16(f, 36) == RO_PORT) begin
          ro_packets.push_back(f);
          ro_packet_count++;
        end else
          responses.push_back(f);
      end
    end
  end

  // host: send a request, wait for its response, repeat after a time-out
  int retries = 0;

  task automatic transact(input logic [31:0] tag, input op_t ops[$], output result_t results[$],
                          output frame_t payload, input int max_tries = 4);
    bit done = 0;
    realtime sent;
    results = {};
    for (int attempt = 0; attempt < max_tries && !done; attempt++) begin
      if (attempt > 0)
        retries++;
      wait (rx_frames.size() == 0);
      rx_frames.push_back(request_frame(tag, ops));
      rx_corrupt.push_back(1'b0);
      sent = $realtime;
      for (int t = 0; t < 40000 && !done; t++) begin
        @(posedge clk_eth);
        while (responses.size() != 0 && !done) begin
          frame_t f = responses.pop_front();
          if (get32(f, 46) == tag) begin
            check(get48(f, 0) == HOST_MAC && get48(f, 6) == BOARD_MAC, "response mac addresses");
            check(get32(f, 26) == BOARD_IP && get32(f, 30) == HOST_IP, "response ip addresses");
            check(get16(f, 34) == 16'd50000 && get16(f, 36) == HOST_PORT, "response ports");
            check(get16(f, 42) == 16'h4157 && f[44] == 8'h81 && f[45] == 8'(ops.size()),
                  "response header");
            check(get16(f, 38) == 16'(16 + 12 * ops.size()), "response length");
            payload = {};
            for (int i = 42; i < 42 + 8 + 12 * ops.size(); i++)
              payload.push_back(f[i]);
            for (int i = 0; i < ops.size(); i++) begin
              result_t r;
              int base = 50 + 12 * i;
              r.we     = f[base][0];
              r.status = f[base+1][2:0];
              check(f[base+1][7:3] == 5'd0, "status byte");
              r.addr   = get32(f, base + 4);
              r.data   = get32(f, base + 8);
              check(r.we == ops[i].we && r.addr == ops[i].addr, "response echoes the operation");
              results.push_back(r);
            end
            done = 1;
            $display("tag %h: %0d operations, %0d ns from queueing the request to its response",
                     tag, ops.size(), int'($realtime - sent));
          end
        end
      end
    end
    check(done, $sformatf("response to tag %0h", tag));
  endtask

  function automatic op_t rd(input logic [31:0] addr);
    op_t o;
    o.we = 0;
    o.addr = addr;
    o.data = 0;
    return o;
  endfunction

  function automatic op_t wr(input logic [31:0] addr, input logic [31:0] data);
    op_t o;
    o.we = 1;
    o.addr = addr;
    o.data = data;
    return o;
  endfunction

  // readout source
  logic [15:0] ro_event_words[$];
  int          ro_event_lengths[$];
  logic [15:0] ro_sent_words[$];
  int          ro_sent_lengths[$];
  int          ro_stall_percent = 30;
  logic        link_up_last;
  int          ro_taken_while_down = 0;

  always @(negedge clk_eth) begin
    link_up_last <= link_up;
    if (ro_valid && ro_ready && !link_up && !link_up_last)
      ro_taken_while_down++;
  end

  initial begin
    ro_valid = 0;
    ro_last  = 0;
    ro_data  = 0;
    forever begin
      int length;
      logic [15:0] word;
      bit accepted;
      @(posedge clk_eth);
      if (ro_event_lengths.size() != 0) begin
        length = ro_event_lengths.pop_front();
        // driven at the falling edge, so that ready is stable when it is judged
        for (int i = 0; i < length; i++) begin
          word = ro_event_words.pop_front();
          @(negedge clk_eth);
          while ($urandom_range(99) < ro_stall_percent) begin
            ro_valid = 1'b0;
            @(negedge clk_eth);
          end
          ro_valid = 1'b1;
          ro_data  = word;
          ro_last  = i == length - 1;
          ro_sent_words.push_back(word);
          accepted = ro_ready;
          while (!accepted) begin
            @(negedge clk_eth);
            accepted = ro_ready;
          end
        end
        @(negedge clk_eth);
        ro_valid = 1'b0;
        ro_last  = 1'b0;
        ro_sent_lengths.push_back(length);
      end
    end
  end

  task automatic queue_event(input int length, input int seed);
    ro_event_words.push_back(16'(length));
    for (int i = 1; i < length; i++)
      ro_event_words.push_back(16'(seed * 1000 + i));
    ro_event_lengths.push_back(length);
  endtask

  int ro_checked = 0;

  task automatic check_ro_packets(input int expected, input int wait_cycles);
    for (int t = 0; t < wait_cycles && ro_packets.size() < expected; t++)
      @(posedge clk_eth);
    check(ro_packets.size() == expected, $sformatf("%0d readout packets, %0d seen", expected, ro_packets.size()));
    while (ro_packets.size() != 0) begin
      frame_t f = ro_packets.pop_front();
      logic [15:0] want[$];
      int length, sent;
      if (ro_sent_lengths.size() == 0) begin
        check(0, "readout packet without an event");
        continue;
      end
      sent = ro_sent_lengths.pop_front();
      want.delete();
      for (int i = 0; i < sent; i++) begin
        logic [15:0] word = ro_sent_words.pop_front();
        if (i < 736)
          want.push_back(word);
      end
      length = (get16(f, 38) - 8) / 2;
      check(get48(f, 0) == HOST_MAC && get32(f, 30) == HOST_IP && get16(f, 34) == 16'd50001,
            "readout destination");
      check(length == want.size(), $sformatf("readout length %0d, event %0d", length, want.size()));
      for (int i = 0; i < length && i < want.size(); i++)
        if (get16(f, 42 + 2 * i) != want[i]) begin
          check(0, $sformatf("readout word %0d", i));
          break;
        end
      ro_checked++;
    end
  endtask

  // The final-entry and final-word flags of the frame builder lag their index by a cycle. At
  // every pull of the last byte of an entry or word, each must already match its index.
  int final_entry_reads = 0, final_word_reads = 0;

  always @(posedge clk_eth)
    if (!rst_eth && dut.u_tx_builder.pull && dut.u_tx_builder.header_done) begin
      if (dut.u_tx_builder.kind == 2'd1 && dut.u_tx_builder.op_byte == 4'd11) begin
        final_entry_reads++;
        check(dut.u_tx_builder.op_at_final === (dut.u_tx_builder.op_next == dut.u_tx_builder.op_count),
              $sformatf("final-entry flag %b at the last byte of entry %0d of %0d", dut.u_tx_builder.op_at_final,
                        dut.u_tx_builder.op_next, dut.u_tx_builder.op_count));
      end
      if (dut.u_tx_builder.kind == 2'd2 && !dut.u_tx_builder.high) begin
        final_word_reads++;
        check(dut.u_tx_builder.word_at_final === (dut.u_tx_builder.word_next == dut.u_tx_builder.word_count),
              $sformatf("final-word flag %b at the last byte of word %0d of %0d", dut.u_tx_builder.word_at_final,
                        dut.u_tx_builder.word_next, dut.u_tx_builder.word_count));
      end
    end

  // MDC low and MDIO released from the third cycle of rst_eth, as the port registers it and
  // eth_regs registers it again
  int eth_reset_cycles = 0;
  int mdio_in_reset = 0;

  always @(posedge clk_eth) begin
    eth_reset_cycles <= rst_eth ? eth_reset_cycles + 1 : 0;
    if (rst_eth && eth_reset_cycles >= 2 && (mdc !== 1'b0 || mdio_oe !== 1'b0))
      mdio_in_reset++;
  end

  // tests
  result_t results[$], again[$];
  frame_t  payload, payload_again;
  op_t     ops[$];

  task automatic wait_eth(input int n);
    repeat (n) @(posedge clk_eth);
  endtask

  task automatic wait_link;
    for (int t = 0; t < 20000 && !link_up; t++)
      @(posedge clk_eth);
    check(link_up, "link up");
  endtask

  task automatic reset_eth_then_request;
    logic [31:0] tag = 32'hE000_0001;
    responses = {};
    @(negedge clk_eth);
    rst_eth = 1'b1;
    wait_eth(20);
    @(negedge clk_eth);
    rst_eth = 1'b0;
    rx_frames.push_back(request_frame(tag, '{rd(32'h0001_0008)}));
    rx_corrupt.push_back(1'b0);
    for (int t = 0; t < 4000 && responses.size() == 0; t++)
      @(posedge clk_eth);
    check(responses.size() != 0 && get32(responses[0], 46) == tag,
          "request starting in the first cycle after a clk_eth reset is answered");
    if (responses.size() != 0) begin
      frame_t f = responses.pop_front();
      check(get32(f, 58) == BOARD_IP && f[51] == 8'(REG_OK), "read after clk_eth reset");
    end
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      board_mem[i] = 32'hB000_0000 + i;
      proc_mem[i]  = 32'hC000_0000 + i;
    end

    wait_eth(10);
    @(negedge clk_eth);
    rst_eth = 1'b0;
    wait_eth(10);
    @(negedge clk_proc);
    rst_proc = 1'b0;
    wait_link();
    wait_eth(100);

    // arp
    rx_frames.push_back(arp_frame(BOARD_IP));
    rx_corrupt.push_back(1'b0);
    rx_frames.push_back(arp_frame(32'hC0A8_0163));
    rx_corrupt.push_back(1'b0);
    wait_eth(1000);
    check(arp_replies.size() == 1, "one arp reply, for our address only");
    if (arp_replies.size() != 0) begin
      frame_t f;
      f = arp_replies.pop_front();
      check(get48(f, 0) == HOST_MAC && get48(f, 6) == BOARD_MAC && get16(f, 20) == 16'h0002 &&
            get48(f, 22) == BOARD_MAC && get32(f, 28) == BOARD_IP &&
            get48(f, 32) == HOST_MAC && get32(f, 38) == HOST_IP, "arp reply fields");
    end

    // write and read back in every domain
    transact(32'h0000_0101, '{wr(32'h0100_0010, 32'hDEAD_BEEF), wr(32'h0000_0020, 32'h1234_5678),
                              wr(32'h0001_0014, 32'h0000_0200), wr(32'h0001_0018, 32'h0000_0010),
                              wr(32'h0001_001C, HOST_IP), wr(32'h0001_0020, {16'd0, RO_PORT}),
                              rd(32'h0100_0010), rd(32'h0000_0020), rd(32'h0001_0008),
                              rd(32'h0002_0000), rd(32'h0101_0000), wr(32'h0001_002C, 32'd1)},
             results, payload);
    if (results.size() == 12) begin
      check(results[0].status == REG_OK && results[1].status == REG_OK, "writes ok");
      check(results[6].status == REG_OK && results[6].data == 32'hDEAD_BEEF, "clk_proc read back");
      check(results[7].status == REG_OK && results[7].data == 32'h1234_5678, "clk_eth board read back");
      check(results[8].status == REG_OK && results[8].data == BOARD_IP, "own block read");
      check(results[9].status == REG_DECODE, "unmapped block gives a decode error");
      check(results[10].status == REG_DECODE, "clk_proc decode error passes the bridge");
      check(results[11].status == REG_DECODE, "write to a read-only register");
    end

    // a repeated request gives the same answer
    transact(32'h0000_0102, '{wr(32'h0100_0044, 32'h0BAD_F00D), rd(32'h0100_0044), rd(32'h0001_0000)},
             results, payload);
    transact(32'h0000_0102, '{wr(32'h0100_0044, 32'h0BAD_F00D), rd(32'h0100_0044), rd(32'h0001_0000)},
             again, payload_again);
    check(payload == payload_again, "repeated request, same response");

    // the largest request
    ops = {};
    for (int i = 0; i < 120; i++)
      ops.push_back(i % 2 ? rd(32'h0100_0000 + 4 * (i / 2)) : wr(32'h0100_0000 + 4 * (i / 2), 32'h5A00_0000 + i));
    transact(32'h0000_0103, ops, results, payload);
    if (results.size() == 120)
      for (int i = 1; i < 120; i += 2)
        check(results[i].status == REG_OK && results[i].data == 32'h5A00_0000 + i - 1, "120-operation request");

    // bad crc, bad request and an unknown port are not answered and are counted
    rx_frames.push_back(request_frame(32'h0000_0BAD, '{rd(32'h0001_0000)}));
    rx_corrupt.push_back(1'b1);
    begin
      frame_t f;
      f = request_frame(32'h0000_0BAE, '{rd(32'h0001_0000)});
      f[45] = 8'd2;
      rx_frames.push_back(f);
      rx_corrupt.push_back(1'b0);
    end
    rx_frames.push_back(request_frame(32'h0000_0BAF, '{rd(32'h0001_0000)}, 16'd50009));
    rx_corrupt.push_back(1'b0);
    wait_eth(2000);
    check(responses.size() == 0, "no answer to bad frames");
    transact(32'h0000_0104, '{rd(32'h0001_0040), rd(32'h0001_0044), rd(32'h0001_004C),
                              rd(32'h0001_0050), rd(32'h0001_0054), rd(32'h0001_0058)}, results, payload);
    if (results.size() == 6) begin
      check(results[1].data == 1, $sformatf("crc error counter %0d", results[1].data));
      check(results[4].data == 1, $sformatf("bad request counter %0d", results[4].data));
      check(results[2].data == 2, $sformatf("dropped counter %0d", results[2].data));
      check(results[5].data == 1, $sformatf("arp counter %0d", results[5].data));
      check(results[3].data == 5 + retries, $sformatf("request counter %0d, %0d retries", results[3].data, retries));
    end

    // clk_proc in reset: domain down, and the first cycle after its reset
    transact(32'h0000_0200, '{wr(32'h0100_0010, 32'hDEAD_BEEF)}, results, payload);
    @(negedge clk_proc);
    rst_proc = 1'b1;
    transact(32'h0000_0201, '{rd(32'h0100_0010), rd(32'h0001_0008)}, results, payload);
    if (results.size() == 2)
      check(results[0].status == REG_DOWN && results[1].status == REG_OK, "clk_proc in reset gives REG_DOWN");
    transact(32'h0000_0202, '{wr(32'h0100_0010, 32'h1111_1111), rd(32'h0100_0010)}, results, payload);
    if (results.size() == 2)
      check(results[0].status == REG_DOWN && results[1].status == REG_DOWN, "write during clk_proc reset");
    check(proc_mem[4] == 32'hDEAD_BEEF, "no write reached clk_proc in reset");
    @(negedge clk_proc);
    rst_proc = 1'b0;
    transact(32'h0000_0203, '{rd(32'h0100_0010), rd(32'h0100_0010)}, results, payload);
    if (results.size() == 2)
      check(results[1].status == REG_OK && results[1].data == 32'hDEAD_BEEF &&
            (results[0].status == REG_OK || results[0].status == REG_DOWN), "access right after clk_proc reset");

    // clk_proc stopped without reset: time-out
    proc_run = 0;
    transact(32'h0000_0301, '{rd(32'h0100_0010), rd(32'h0000_0020)}, results, payload);
    if (results.size() == 2)
      check(results[0].status == OP_UNKNOWN && results[1].status == REG_OK,
            "absent clk_proc times out with the outcome unknown");
    transact(32'h0000_0304, '{wr(32'h0100_0010, 32'h2222_2222), rd(32'h0000_0020)}, results, payload);
    if (results.size() == 2)
      check(results[0].status == REG_DOWN && results[1].status == REG_OK,
            "with clk_proc still absent a write is refused as not performed");
    proc_run = 1;
    wait_eth(200);
    transact(32'h0000_0302, '{rd(32'h0100_0010)}, results, payload);
    if (results.size() == 1)
      check(results[0].status == REG_OK && results[0].data == 32'hDEAD_BEEF, "clk_proc back");

    // clk_proc reset in the middle of a 120-operation request
    ops = {};
    for (int i = 0; i < 120; i++)
      ops.push_back(rd(32'h0100_0010));
    fork
      transact(32'h0000_0303, ops, results, payload);
      begin
        wait_eth(2500);
        @(negedge clk_proc);
        rst_proc = 1'b1;
        repeat (40) @(negedge clk_proc);
        rst_proc = 1'b0;
      end
    join
    if (results.size() == 120) begin
      int down = 0, unknown = 0, bad = 0;
      foreach (results[i])
        if (results[i].status == REG_DOWN)
          down++;
        else if (results[i].status == OP_UNKNOWN)
          unknown++;
        else if (results[i].status != REG_OK || results[i].data != 32'hDEAD_BEEF)
          bad++;
      check(down > 0 && unknown <= 1 && bad == 0,
            $sformatf("clk_proc reset mid-request, %0d down, %0d unknown, %0d wrong", down, unknown, bad));
      check(results[119].status == REG_OK, "last operation after the clk_proc reset");
    end
    check(proc_req_in_reset == 0, "no clk_proc request during its reset");

    // clk_eth reset, and a request in the first cycle after it
    reset_eth_then_request();

    // receive clock stops in mid-frame; link drops and returns
    ops = {};
    for (int i = 0; i < 20; i++)
      ops.push_back(rd(32'h0001_0008));
    rx_frames.push_back(request_frame(32'h0000_0401, ops));
    rx_corrupt.push_back(1'b0);
    #900;
    rxc_run = 0;
    for (int t = 0; t < 2000 && link_up; t++)
      @(posedge clk_eth);
    check(!link_up, "link down without rxc");
    wait_eth(500);
    rxc_run = 1;
    wait (link_up);
    transact(32'h0000_0402, '{rd(32'h0001_0008), rd(32'h0001_0068)}, results, payload);
    if (results.size() == 2)
      check(results[0].data == BOARD_IP && results[1].data == 1, "read after rxc returns, one link loss");
    while (responses.size() != 0)
      void'(responses.pop_front());

    // readout
    transact(32'h0000_0501, '{wr(32'h0001_0014, {16'd0, HOST_MAC[47:32]}), wr(32'h0001_0018, HOST_MAC[31:0]),
                              wr(32'h0001_001C, HOST_IP), wr(32'h0001_0020, {16'd0, RO_PORT}),
                              wr(32'h0001_0024, 32'd1)}, results, payload);
    queue_event(108, 1);
    queue_event(8, 2);
    queue_event(168, 3);
    queue_event(1, 4);
    queue_event(736, 5);
    queue_event(800, 6);
    for (int i = 0; i < 10; i++)
      queue_event(108, 10 + i);
    check_ro_packets(16, 60000);

    // register responses keep flowing while readout is busy
    for (int i = 0; i < 40; i++)
      queue_event(168, 100 + i);
    transact(32'h0000_0601, '{rd(32'h0001_0060), rd(32'h0001_0064)}, results, payload, 1);
    if (results.size() == 2)
      check(results[1].data == 1, "one over-length event");
    check_ro_packets(40, 200000);

    // link down stalls readout, and nothing is lost
    for (int i = 0; i < 30; i++)
      queue_event(108, 200 + i);
    wait_eth(300);
    rxc_run = 0;
    wait_eth(30000);
    check(ro_event_lengths.size() != 0, "readout held while the link is down");
    rxc_run = 1;
    check_ro_packets(30, 200000);
    check(ro_taken_while_down == 0, "no readout word taken while the link is down");

    // mdio command repeated with the same sequence number runs once
    transact(32'h0000_0701, '{wr(32'h0001_0030, 32'h1022_0000), rd(32'h0001_0034)}, results, payload);
    for (int t = 0; t < 200 && !mdio_oe; t++)
      @(posedge clk_eth);
    check(mdio_oe, "mdio transfer started");
    wait_eth(6000);
    transact(32'h0000_0702, '{wr(32'h0001_0030, 32'h1022_0000), rd(32'h0001_0034)}, results, payload);
    wait_eth(100);
    check(!mdio_oe, "repeated mdio command does nothing");
    if (results.size() == 2)
      check(results[1].data[31] == 1'b0 && results[1].data[19:16] == 4'h1 && results[1].data[15:0] == 16'hFFFF,
            "mdio read status");

    // an MDIO transfer cut by rst_eth does not resume after it
    transact(32'h0000_0703, '{wr(32'h0001_0030, 32'h3022_0000)}, results, payload);
    for (int t = 0; t < 200 && !mdio_oe; t++)
      @(posedge clk_eth);
    check(mdio_oe, "mdio transfer started before the reset");
    wait_eth(300);
    @(negedge clk_eth);
    rst_eth = 1'b1;
    wait_eth(20);
    @(negedge clk_eth);
    rst_eth = 1'b0;
    begin
      int mdc_edges = 0;
      logic mdc_last = 1'b0;
      for (int t = 0; t < 2000; t++) begin
        @(posedge clk_eth);
        mdc_edges += mdc && !mdc_last;
        mdc_last = mdc;
      end
      check(mdc_edges == 0 && !mdio_oe, $sformatf("mdio transfer resumed after rst_eth: %0d mdc edges", mdc_edges));
    end
    check(mdio_in_reset == 0, $sformatf("mdc or mdio driven in %0d cycles of rst_eth", mdio_in_reset));
    wait_link();

    // offsets past the last counter are unused
    transact(32'h0000_0704, '{rd(32'h0001_0068), rd(32'h0001_006C), rd(32'h0001_0070), rd(32'h0001_007C),
                              wr(32'h0001_006C, 32'h1)}, results, payload);
    if (results.size() == 5)
      check(results[0].status == REG_OK && results[1].status == REG_DECODE && results[2].status == REG_DECODE &&
            results[3].status == REG_DECODE && results[4].status == REG_DECODE,
            $sformatf("last counter and unused offsets after it answered %0d %0d %0d %0d %0d", results[0].status,
                      results[1].status, results[2].status, results[3].status, results[4].status));

    check(tx_bad == 0, "every transmitted frame has a good crc");
    check(final_entry_reads > 0 && final_word_reads > 0,
          $sformatf("final flags read %0d times for entries and %0d for words", final_entry_reads, final_word_reads));
    $display("tb_eth_port: final-entry flag checked at %0d entries, final-word flag at %0d words", final_entry_reads,
             final_word_reads);
    if (frame_log != 0)
      $fclose(frame_log);
    $display("tb_eth_port: %0d checks, %0d errors, %0d retries, %0d readout packets checked",
             checks, errors, retries, ro_checked);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
