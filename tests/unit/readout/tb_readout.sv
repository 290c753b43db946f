`timescale 1ps/1ps

module tb_readout
  import awash_pkg::*;
#(
  parameter int WINDOW = READOUT_WINDOW,
  parameter int BANKS  = 15
);

  localparam int D_ADC    = 2;
  localparam int D_SAMPLE = 3;
  localparam int D_RESULT = 12;
  localparam int PRE      = READOUT_PRE;

  logic clk = 1'b0, clk_eth = 1'b0;
  logic rst = 1'b1, rst_eth = 1'b1;

  always #4158 clk = !clk;
  always #4000 clk_eth = !clk_eth;

  proc_timing_t    tm, tm_dut;
  adc_code_t       adc_code [NUM_CHANNELS];
  xtag_t           adc_tag, sample_tag, result_tag;
  logic            sample_sat [NUM_CHANNELS];
  crystal_result_t result [NUM_CHANNELS];
  logic            busy;
  logic [15:0]     ro_data;
  logic            ro_valid, ro_last, ro_ready;
  reg_req_t        reg_req;
  reg_rsp_t        reg_rsp;

  readout #(.WINDOW(WINDOW), .DERAND_BANKS(BANKS)) dut (
    .clk        (clk),
    .rst        (rst),
    .tm         (tm_dut),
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
    .reg_req    (reg_req),
    .reg_rsp    (reg_rsp)
  );

  // The accept reaches the unit from the l1a pin through proc_timing at its default
  // SAMPLE_SLOT, so every test checks the accepted crossing as the pins define it.
  logic         l1a_pin = 1'b0;
  proc_timing_t pin_tm;
  reg_req_t     pin_req = '0;
  reg_rsp_t     pin_rsp;

  proc_timing u_proc_timing (
    .clk        (clk),
    .rst        (rst),
    .slot_proc  (tm.slot),
    .slot_valid (1'b1),
    .bcr_pin    (1'b0),
    .l1a_pin    (l1a_pin),
    .tm         (pin_tm),
    .reg_req    (pin_req),
    .reg_rsp    (pin_rsp)
  );

  // the timing copy of the core clears tm while the unit is in reset, all but the slot
  always_comb begin
    tm_dut     = rst ? '0 : tm;
    tm_dut.slot = tm.slot;
    tm_dut.l1a = pin_tm.l1a;
  end

  // every tap reaches the unit a set number of cycles after its crossing boundary
  localparam int MAX_EXTRA = 8;

  typedef struct packed {
    logic [NUM_CHANNELS-1:0][ADC_BITS-1:0] code;
    xtag_t                                 tag;
  } adc_bus_t;

  typedef struct packed {
    logic [NUM_CHANNELS-1:0] sat;
    xtag_t                   tag;
  } sat_bus_t;

  typedef struct packed {
    crystal_result_t [NUM_CHANNELS-1:0] result;
    xtag_t                              tag;
  } result_bus_t;

  int          extra_adc = 0, extra_sample = 0, extra_result = 0;
  adc_bus_t    adc_line [MAX_EXTRA + 1];
  sat_bus_t    sat_line [MAX_EXTRA + 1];
  result_bus_t result_line [MAX_EXTRA + 1];

  always @(posedge clk)
    for (int i = 1; i <= MAX_EXTRA; i++) begin
      adc_line[i]    <= adc_line[i-1];
      sat_line[i]    <= sat_line[i-1];
      result_line[i] <= result_line[i-1];
    end

  always_comb begin
    adc_tag    = adc_line[extra_adc].tag;
    sample_tag = sat_line[extra_sample].tag;
    result_tag = result_line[extra_result].tag;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      adc_code[c]   = adc_line[extra_adc].code[c];
      sample_sat[c] = sat_line[extra_sample].sat[c];
      result[c]     = result_line[extra_result].result[c];
    end
  end

  // stimulus, same functions as check_events.py
  function automatic logic [11:0] code_of(longint x, int c);
    return 12'((x * 7919 + c * 104729 + (x >> 3) * 13) & 64'hFFF);
  endfunction

  function automatic logic [3:0] flags_of(longint x, int c);
    logic sel, veto, late, sat;
    sel  = ((x * 31 + c * 17) % 7) == 0;
    veto = sel && ((x + c) % 3) == 0;
    late = sel && ((x + c) % 3) == 1;
    sat  = ((x * 13 + c * 7) % 29) == 0;
    return {sat, sel, veto, late};
  endfunction

  // crossing generator
  longint abs_x = 0;
  longint xnum_origin = 0;
  longint valid_from = 0;
  int     slot = 0;
  int     epoch = 0;
  longint l1a_at [$];
  longint l1a_driven [$];
  bit     l1a_ok = 1'b0;
  int     log_fd;

  function automatic xtag_t tag_of(longint y);
    xtag_t t;
    t.valid = !rst && y >= valid_from;
    t.set   = 1'b0;
    t.bcid  = 12'(y % CROSSINGS_PER_ORBIT);
    t.xnum  = 10'((y - xnum_origin) & 1023);
    return t;
  endfunction

  // crossings whose sample rows go to the next row, so their own rows keep older stamps
  longint hole_from = -1, hole_to = -1;

  task automatic drive_crossing(longint x);
    longint y;
    xtag_t  adc_tag_next;
    y = x - D_ADC;
    adc_tag_next = tag_of(y);
    if (y >= hole_from && y < hole_to)
      adc_tag_next.xnum = adc_tag_next.xnum + 10'd1;
    adc_line[0].tag <= adc_tag_next;
    for (int c = 0; c < NUM_CHANNELS; c++)
      adc_line[0].code[c] <= code_of(y, c);
    y = x - D_SAMPLE;
    sat_line[0].tag <= tag_of(y);
    for (int c = 0; c < NUM_CHANNELS; c++)
      sat_line[0].sat[c] <= flags_of(y, c)[3];
    y = x - D_RESULT;
    result_line[0].tag <= tag_of(y);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [3:0] f;
      f = flags_of(y, c);
      result_line[0].result[c].sel    <= f[2];
      result_line[0].result[c].veto   <= f[1];
      result_line[0].result[c].late   <= f[0];
      result_line[0].result[c].energy <= 12'((y * 3 + c) & 4095);
    end
    tm.bcid  <= 12'(x % CROSSINGS_PER_ORBIT);
    tm.orbit <= 32'(x / CROSSINGS_PER_ORBIT);
    tm.xnum  <= 10'((x - xnum_origin) & 1023);
  endtask

  initial begin
    tm = '0;
    drive_crossing(0);
  end

  // The l1a pin is high for the whole pin crossing x of an accept and changes just after the
  // clock edge that starts it. The unit takes an accept in the first cycle of the crossing
  // after the one in which tm.l1a is high, and the log names its pin crossing, found by
  // order among the accepts driven in the last few crossings. Accepts that a reset swallowed
  // are older than that and are dropped from the list.
  always @(posedge clk) begin
    int next_slot;
    next_slot = slot == 2 ? 0 : slot + 1;
    if (slot == 2) begin
      if ((tm_dut.l1a || l1a_ok) && !rst) begin
        while (l1a_driven.size() != 0 && l1a_driven[0] < abs_x - 4)
          void'(l1a_driven.pop_front());
        if (l1a_driven.size() == 0) begin
          $display("FAIL accept without a pin accept in crossing %0d", abs_x);
          $fdisplay(log_fd, "F accept_without_pin %0d", abs_x);
        end else begin
          $fdisplay(log_fd, "A %0d %0d", epoch, l1a_driven[0]);
          void'(l1a_driven.pop_front());
        end
      end
      l1a_ok = 1'b0;
      abs_x = abs_x + 1;
      drive_crossing(abs_x);
      l1a_pin <= 1'b0;
      while (l1a_at.size() != 0 && l1a_at[0] < abs_x)
        void'(l1a_at.pop_front());
      if (l1a_at.size() != 0 && l1a_at[0] == abs_x) begin
        l1a_pin <= 1'b1;
        l1a_driven.push_back(abs_x);
        void'(l1a_at.pop_front());
      end
    end else if (tm_dut.l1a && !rst) begin
      l1a_ok = 1'b1;
    end
    if (rst)
      l1a_ok = 1'b0;
    slot = next_slot;
    tm.slot  <= 2'(next_slot);
    tm.first <= next_slot == 2;
  end

  // readout sink
  int   ready_percent = 100;
  bit   stall = 1'b0;
  int   words_in_event = 0;
  int   event_words [$];
  int   eth_epoch_mark = 0;

  always @(posedge clk_eth) begin
    ro_ready <= !stall && !rst_eth && ($urandom_range(99) < ready_percent);
    if (ready_at_release && rst_eth)
      ro_ready <= 1'b1;
  end

  int event_epoch = 0;

  always @(posedge clk_eth) begin
    if (ro_valid && ro_ready) begin
      if (event_words.size() == 0)
        event_epoch = epoch;
      event_words.push_back(int'(ro_data));
      if (ro_last) begin
        string line;
        line = $sformatf("E %0d", event_epoch);
        foreach (event_words[i])
          line = {line, $sformatf(" %04x", event_words[i])};
        $fdisplay(log_fd, "%s", line);
        event_words.delete();
      end
    end
    if (rst_eth && event_words.size() != 0) begin
      $fdisplay(log_fd, "X %0d %0d", epoch, event_words.size());
      event_words.delete();
    end
  end

  // The clk_eth side of the derandomizer echoes only a request that it sees, with rst_eth
  // low, so the echo is low from configuration and high only after an edge that saw both.
  bit echo_allowed = 1'b0;

  initial begin
    #1;
    if (dut.u_derandomizer.eth_echo !== 1'b0)
      $fdisplay(log_fd, "F handshake echo %b at configuration, without a request", dut.u_derandomizer.eth_echo);
  end

  always @(posedge clk_eth)
    echo_allowed <= dut.u_derandomizer.request_sync && !dut.u_derandomizer.rst_ro;

  always @(negedge clk_eth)
    if (dut.u_derandomizer.eth_echo && !echo_allowed)
      $fdisplay(log_fd, "F handshake echo without a request at %0t", $time);

  // words offered in the first clk_eth cycle after rst_eth falls, and in that cycle's
  // handshake hold
  bit rst_eth_q = 1'b1;
  bit ready_at_release = 1'b0;
  int eth_first_cycles = 0, eth_first_words = 0;

  always @(posedge clk_eth) begin
    if (rst_eth_q && !rst_eth && ready_at_release) begin
      eth_first_cycles++;
      if (ro_valid)
        eth_first_words++;
    end
    rst_eth_q <= rst_eth;
  end

  // register access
  task automatic reg_access(input bit we, input logic [15:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    int waited;
    @(posedge clk);
    reg_req.req   <= 1'b1;
    reg_req.we    <= we;
    reg_req.addr  <= {BLK_READOUT, offset};
    reg_req.wdata <= wdata;
    @(posedge clk);
    reg_req.req <= 1'b0;
    waited = 0;
    while (!reg_rsp.ack) begin
      @(posedge clk);
      waited++;
      if (waited > 12) begin
        $display("FAIL register 0x%04x gave no acknowledge", offset);
        $fdisplay(log_fd, "F noack %04x", offset);
        break;
      end
    end
    rdata  = reg_rsp.rdata;
    status = reg_rsp.status;
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] value);
    logic [1:0] status;
    reg_access(1'b0, offset, '0, value, status);
    if (status != REG_OK)
      $fdisplay(log_fd, "F status %04x %0d", offset, status);
  endtask

  task automatic reg_write(input logic [15:0] offset, input logic [31:0] value, output logic [1:0] status);
    logic [31:0] unused;
    reg_access(1'b1, offset, value, unused, status);
  endtask

  // write to the proc_timing registers
  task automatic pin_write(input logic [15:0] offset, input logic [31:0] value);
    int waited;
    @(posedge clk);
    pin_req.req   <= 1'b1;
    pin_req.we    <= 1'b1;
    pin_req.addr  <= {BLK_PROC, offset};
    pin_req.wdata <= value;
    @(posedge clk);
    pin_req.req <= 1'b0;
    waited = 0;
    while (!pin_rsp.ack && waited < 4) begin
      @(posedge clk);
      waited++;
    end
    if (!pin_rsp.ack || pin_rsp.status != REG_OK)
      $fdisplay(log_fd, "F pin_write %04x", offset);
  endtask

  task automatic dump_counters();
    logic [31:0] v;
    string names [10] = '{"status", "fill", "held", "peak", "accepts", "lost", "dropped",
                          "too_old", "records", "flushed"};
    int offsets [10] = '{'h0c, 'h10, 'h14, 'h18, 'h20, 'h24, 'h28, 'h2c, 'h30, 'h34};
    for (int i = 0; i < 10; i++) begin
      reg_read(16'(offsets[i]), v);
      $fdisplay(log_fd, "C %0d %s %0d", epoch, names[i], v);
    end
    reg_read(16'h38, v);
    $fdisplay(log_fd, "C %0d sent %0d", epoch, v);
    reg_read(16'h3c, v);
    $fdisplay(log_fd, "C %0d truncated %0d", epoch, v);
  endtask

  task automatic crossings(int n);
    repeat (3 * n) @(posedge clk);
  endtask

  task automatic accept_at(longint x);
    l1a_at.push_back(x);
  endtask

  // rst rises between clock edges, as the asynchronous assertion of the core does
  task automatic proc_reset(int cycles);
    @(posedge clk);
    #1000;
    rst <= 1'b1;
    epoch++;
    $fdisplay(log_fd, "R %0d %0d", epoch, abs_x);
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    // the bunch counter restarts its latency-buffer count after a reset
    xnum_origin = abs_x + 1;
    valid_from  = abs_x + 1;
    $fdisplay(log_fd, "V %0d %0d", epoch, valid_from);
  endtask

  // busy must follow rst from the cycle in which it rises
  always @(negedge clk)
    if (rst && !busy) begin
      $display("FAIL busy low during rst");
      $fdisplay(log_fd, "F busy");
    end

  // crossing in which busy falls after each reset
  bit busy_wait = 1'b1;

  always @(posedge clk) begin
    if (rst)
      busy_wait = 1'b1;
    else if (busy_wait && !busy) begin
      $fdisplay(log_fd, "B %0d %0d", epoch, abs_x);
      busy_wait = 1'b0;
    end
  end

  // cycles from the age check of an event to its last row, against the bound of the deadline
  int span_cycles = -1, span_max = 0;

  always @(posedge clk) begin
    if (dut.u_builder.state == 3'd1)
      span_cycles = 0;
    else if (span_cycles >= 0)
      span_cycles++;
    if (dut.build_valid && span_cycles > span_max)
      span_max = span_cycles;
    if (dut.u_builder.state == 3'd3)
      span_cycles = -1;
  end

  // builder figures: cycles from the age check to the commit of a full event, and the
  // closest commits of two full events
  longint cycle_count = 0, check_at = 0, commit_at = -1;
  int     check_to_commit = 0, commit_spacing = 1 << 30;

  always @(posedge clk) begin
    cycle_count++;
    if (dut.u_builder.state == 3'd1)
      check_at = cycle_count;
    if (dut.commit && dut.commit_length == 8'(8 + NUM_CHANNELS * WINDOW)) begin
      if (cycle_count - check_at > check_to_commit)
        check_to_commit = int'(cycle_count - check_at);
      if (commit_at >= 0 && cycle_count - commit_at < commit_spacing)
        commit_spacing = int'(cycle_count - commit_at);
      commit_at = cycle_count;
    end else if (dut.commit) begin
      commit_at = -1;
    end
  end

  // accepts placed in the cycle in which the derandomizer returns to RUN
  int run_edge_accepts = 0;

  always @(posedge clk)
    if (dut.acc_b && dut.run && dut.path_rst)
      run_edge_accepts++;

  string test;
  int    seed;
  string log_name;

  initial begin
    logic [31:0] v;
    logic [1:0]  st;
    longint      x0;

    if (!$value$plusargs("test=%s", test))
      test = "format";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("log=%s", log_name))
      log_name = "readout_events.log";
    void'($value$plusargs("extra_adc=%d", extra_adc));
    void'($value$plusargs("extra_sample=%d", extra_sample));
    void'($value$plusargs("extra_result=%d", extra_result));
    if (extra_adc > MAX_EXTRA || extra_sample > MAX_EXTRA || extra_result > MAX_EXTRA)
      $fatal(1, "tb: a tap delay above %0d cycles", MAX_EXTRA);
    void'($urandom(seed));
    log_fd = $fopen(log_name, "w");
    $fdisplay(log_fd, "P window %0d pre %0d capacity %0d latency 500 test %s extra %0d.%0d.%0d",
              WINDOW, PRE, BANKS * 1024, test, extra_adc, extra_sample, extra_result);

    reg_req = '0;
    ro_ready = 1'b0;
    repeat (10) @(posedge clk);
    rst_eth <= 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    xnum_origin = abs_x + 1;
    valid_from  = abs_x + 1;
    $fdisplay(log_fd, "V %0d %0d", epoch, valid_from);

    case (test)
      "format": begin
        crossings(600);
        x0 = abs_x + 10;
        // spacing within the rate of the builder, see the readout document
        for (int i = 0; i < 200; i++)
          accept_at(x0 + i * (4 + 10 * WINDOW) + (i % 5));
        crossings(200 * (4 + 10 * WINDOW) + 600);
      end

      "burst": begin
        crossings(600);
        // bursts on consecutive crossings against a stalled receiver
        ready_percent = 60;
        for (int b = 0; b < 6; b++) begin
          x0 = abs_x + 5;
          for (int i = 0; i < 24; i++)
            accept_at(x0 + i);
          stall = b % 2 == 0;
          crossings(400);
          stall = 1'b0;
          crossings(400);
        end
        // stall for longer than the derandomizer lasts
        stall = 1'b1;
        x0 = abs_x + 5;
        for (int i = 0; i < 400; i++)
          accept_at(x0 + i * 25);
        crossings(400 * 25 + 50);
        stall = 1'b0;
        ready_percent = 100;
        crossings(8000);
      end

      "reset": begin
        crossings(600);
        // a reset while busy is low, which busy must follow from its first cycle
        if (busy)
          $fdisplay(log_fd, "F busy_high_before_reset");
        proc_reset(3);
        crossings(600);
        ready_percent = 25;
        x0 = abs_x + 5;
        for (int i = 0; i < 40; i++)
          accept_at(x0 + i * 20);
        crossings(500);
        // reset while an event is on its way out
        wait (event_words.size() > 30);
        @(posedge clk);
        proc_reset(7);
        x0 = abs_x + 1;
        for (int i = 0; i < 6; i++)
          accept_at(x0 + i);
        for (int i = 0; i < 80; i++)
          accept_at(x0 + 10 + i * 23);
        crossings(80 * 23 + 200);
        // reset again in the first cycles after the previous hold ends
        ready_percent = 100;
        crossings(600);
        proc_reset(3);
        accept_at(abs_x + 1);
        accept_at(abs_x + 2);
        for (int i = 0; i < 30; i++)
          accept_at(abs_x + 520 + i * 11);
        crossings(1500);
      end

      "eth_reset": begin
        crossings(600);
        ready_percent = 30;
        x0 = abs_x + 5;
        for (int i = 0; i < 60; i++)
          accept_at(x0 + i * 15);
        crossings(300);
        wait (event_words.size() > 20);
        @(posedge clk_eth);
        rst_eth <= 1'b1;
        repeat (4) @(posedge clk_eth);
        rst_eth <= 1'b0;
        crossings(60 * 15 + 1000);
        ready_percent = 100;
        crossings(500);
      end

      "overrun": begin
        // fill the derandomizer against a stalled receiver to one event space, then pairs
        // on consecutive crossings, of which only the first fits
        crossings(600);
        stall = 1'b1;
        x0 = abs_x + 5;
        for (int i = 0; i < (BANKS * 1024 - 8) / (8 + NUM_CHANNELS * WINDOW) - 1; i++)
          accept_at(x0 + i * (4 + 10 * WINDOW));
        crossings(((BANKS * 1024 - 8) / (8 + NUM_CHANNELS * WINDOW)) * (4 + 10 * WINDOW) + 50);
        x0 = abs_x + 5;
        for (int k = 0; k < 14; k++) begin
          accept_at(x0 + 30 * k);
          accept_at(x0 + 30 * k + 1);
        end
        crossings(14 * 30 + 100);
        stall = 1'b0;
        crossings(8000);
      end

      "eth_edge": begin
        // clk_eth resets of varied length, each with accepts on consecutive crossings
        // until after the handshake returns to RUN
        crossings(600);
        for (int r = 0; r < 16; r++) begin
          x0 = abs_x + 1;
          for (int i = 0; i < 14; i++)
            accept_at(x0 + i);
          @(posedge clk_eth);
          rst_eth <= 1'b1;
          repeat (3 + r) @(posedge clk_eth);
          rst_eth <= 1'b0;
          crossings(400);
        end
        crossings(500);
      end

      "registers": begin
        reg_read(16'h00, v);
        $fdisplay(log_fd, "G latency_default %0d", v);
        reg_write(16'h00, 32'd300, st);
        reg_read(16'h00, v);
        $fdisplay(log_fd, "G latency_written %0d %0d", st, v);
        reg_write(16'h00, 32'd5, st);
        reg_read(16'h00, v);
        $fdisplay(log_fd, "G latency_low %0d %0d", st, v);
        reg_write(16'h20, 32'd1, st);
        $fdisplay(log_fd, "G write_read_only %0d", st);
        reg_access(1'b0, 16'h0100, '0, v, st);
        $fdisplay(log_fd, "G unknown %0d", st);
        reg_write(16'h00, 32'd500, st);
        // capture of flagged pulses
        reg_write(16'h40, 32'd3, st);
        reg_write(16'h44, 32'd1, st);
        reg_write(16'h44, 32'd1, st);
        crossings(800);
        reg_read(16'h48, v);
        $fdisplay(log_fd, "G capture_status %0d", v);
        for (int i = 0; i < 8 * 64; i++) begin
          reg_read(16'h1000 + 16'(4 * i), v);
          $fdisplay(log_fd, "K %0d %08x", i, v);
        end
        $fdisplay(log_fd, "G capture_base %0d", abs_x);
      end

      "late_rows": begin
        // the shortest deadline, then accepts against a full derandomizer and a burst
        // that waits in the accept queue until its rows have left the latency buffer
        reg_write(16'h00, 32'd2000, st);
        reg_read(16'h00, v);
        $fdisplay(log_fd, "G latency_high %0d %0d", st, v);
        $fdisplay(log_fd, "P latency %0d", v);
        crossings(int'(v) + 100);
        stall = 1'b1;
        x0 = abs_x + 5;
        for (int i = 0; i < 20 + BANKS * 1024 / (8 + NUM_CHANNELS * WINDOW); i++)
          accept_at(x0 + i * (4 + 10 * WINDOW));
        crossings((20 + BANKS * 1024 / (8 + NUM_CHANNELS * WINDOW)) * (4 + 10 * WINDOW) + 50);
        x0 = abs_x + 5;
        for (int i = 0; i < 24; i++)
          accept_at(x0 + i);
        crossings(100);
        stall = 1'b0;
        crossings(3000);
        x0 = abs_x + 5;
        for (int i = 0; i < 24; i++)
          accept_at(x0 + i);
        crossings(2000);
      end

      "slot_accept": begin
        // SAMPLE_SLOT 1 takes the pin level within its own crossing, a crossing earlier,
        // so ACCEPT_LATENCY is written as L - 1 for the same accepted crossing
        pin_write(16'h08, 32'd1);
        reg_write(16'h00, 32'd499, st);
        crossings(600);
        for (longint c = CROSSINGS_PER_ORBIT - 4; c < CROSSINGS_PER_ORBIT + 4; c++)
          accept_at(c + 500);
        wait (abs_x > CROSSINGS_PER_ORBIT + 600);
        x0 = abs_x + 5;
        for (int i = 0; i < 20; i++)
          accept_at(x0 + i * (4 + 10 * WINDOW) + (i % 3));
        crossings(20 * (4 + 10 * WINDOW) + 300);
      end

      "pin_accept": begin
        // accepted crossings on both sides of an orbit boundary, on consecutive crossings
        crossings(600);
        for (longint c = CROSSINGS_PER_ORBIT - 4; c < CROSSINGS_PER_ORBIT + 4; c++)
          accept_at(c + 500);
        wait (abs_x > CROSSINGS_PER_ORBIT + 600);
        crossings(200);
      end

      "capture_race": begin
        // reads of a capture word at the edge that writes it answer the new word
        int races, mismatches;
        logic [31:0] first [8], again;
        int          word_of [8];
        reg_write(16'h40, 32'd3, st);
        reg_write(16'h44, 32'd2, st);
        races = 0;
        mismatches = 0;
        for (int k = 0; k < 8; k++) begin
          do @(negedge clk); while (!(dut.u_capture.state == 2'd3 && dut.u_capture.word_index == 3'(k)));
          word_of[k] = 8 * int'(dut.u_capture.count[5:0]) + k;
          @(negedge clk);
          reg_read(16'h1000 + 16'(4 * word_of[k]), first[k]);
          // the capture flags a read that met the write of its word until its next read
          if (dut.u_capture.bypass_hit)
            races++;
        end
        crossings(50);
        for (int k = 0; k < 8; k++) begin
          reg_read(16'h1000 + 16'(4 * word_of[k]), again);
          if (again !== first[k]) begin
            mismatches++;
            $fdisplay(log_fd, "F capture_race word %0d read %08x during its write, %08x after", word_of[k], first[k], again);
          end
        end
        if (races != 8)
          $fdisplay(log_fd, "F capture_race %0d of 8 reads met their write", races);
        $fdisplay(log_fd, "G capture_race %0d %0d", races, mismatches);
      end

      "stale_rows": begin
        // the rows of three crossings are written one row late; an accept whose window takes
        // one of them passes the age check and must leave as a too-old record
        crossings(1200);
        hole_from = abs_x + 20;
        hole_to   = abs_x + 23;
        for (int i = 0; i < WINDOW + 2; i++)
          accept_at(hole_from + PRE - WINDOW + 1 + i + 500);
        crossings(600);
        x0 = abs_x + 5;
        for (int i = 0; i < 10; i++)
          accept_at(x0 + i * (4 + 10 * WINDOW));
        crossings(10 * (4 + 10 * WINDOW) + 300);
      end

      "first_cycle": begin
        // a register read in the first clk_proc cycle after rst, which the register stage of
        // rst drops, and the sink ready in the first clk_eth cycle after rst_eth, both with
        // events held in the derandomizer
        crossings(600);
        stall = 1'b1;
        x0 = abs_x + 5;
        for (int i = 0; i < 6; i++)
          accept_at(x0 + i * 20);
        crossings(200);
        @(posedge clk);
        #1000;
        rst <= 1'b1;
        epoch++;
        $fdisplay(log_fd, "R %0d %0d", epoch, abs_x);
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        xnum_origin = abs_x + 1;
        valid_from  = abs_x + 1;
        $fdisplay(log_fd, "V %0d %0d", epoch, valid_from);
        reg_req.req   <= 1'b1;
        reg_req.we    <= 1'b0;
        reg_req.addr  <= {BLK_READOUT, 16'h0000};
        @(posedge clk);
        reg_req.req <= 1'b0;
        begin
          int waited;
          waited = 0;
          while (!reg_rsp.ack && waited < 12) begin
            @(posedge clk);
            waited++;
          end
          if (reg_rsp.ack)
            $fdisplay(log_fd, "F first_cycle register read answered in the first cycle after rst");
          reg_read(16'h00, v);
          if (v != 32'd500)
            $fdisplay(log_fd, "F first_cycle register read %0d in the second cycle after rst", v);
          $fdisplay(log_fd, "G first_cycle_register %0d", v);
        end
        stall = 1'b0;
        crossings(1200);
        x0 = abs_x + 5;
        for (int i = 0; i < 12; i++)
          accept_at(x0 + i * 20);
        crossings(40);
        stall = 1'b1;
        ready_at_release = 1'b1;
        @(posedge clk_eth);
        rst_eth <= 1'b1;
        repeat (5) @(posedge clk_eth);
        rst_eth <= 1'b0;
        repeat (3) @(posedge clk_eth);
        ready_at_release = 1'b0;
        stall = 1'b0;
        crossings(12 * 20 + 600);
        if (eth_first_cycles != 1 || eth_first_words != 0)
          $fdisplay(log_fd, "F first_cycle %0d clk_eth releases, %0d words offered in their first cycle",
                    eth_first_cycles, eth_first_words);
        $fdisplay(log_fd, "G first_cycle_eth %0d %0d", eth_first_cycles, eth_first_words);
      end

      default: $fdisplay(log_fd, "F unknown_test %s", test);
    endcase

    stall = 1'b0;
    ready_percent = 100;
    crossings(300);
    $fdisplay(log_fd, "G read_span_cycles %0d %0d", span_max, 3 * dut.READ_SPAN);
    $fdisplay(log_fd, "G builder_cycles %0d %0d", check_to_commit, commit_spacing);
    $fdisplay(log_fd, "G run_edge_accepts %0d", run_edge_accepts);
    dump_counters();
    $fdisplay(log_fd, "Z %0d", abs_x);
    $fclose(log_fd);
    $finish;
  end

endmodule
