`timescale 1ns / 1ps
module halo_pair_tb
  import awash_pkg::*;
  import halo_tb_pkg::*;
#(
  parameter int SECTIONS = 2
);

  // a held line must read lost this many crossings after its last edge
  localparam int LOSS_BOUND = 20;

  // run settings
  int  cable_ps = 0;
  int  skew_ps = 37;
  int  shift_ps = 0;
  int  target = -1;
  int  hold_crossings = 2000;
  int  clean_crossings = 1000;
  int  dropout = 0;
  int  wrong_set = 0;
  int  expect_delay_error = 0;
  int  retarget = -1;
  int  dead = 0;
  int  dead_crossings = 1500;
  int  quiet = 0;
  int  pattern = 0;
  int  pattern_marker = 0;
  int  sweep = 0;
  int  random_codes = 0;
  int  slip = 0;
  int  toggle = 0;
  logic toggle_on = 1'b0, toggle_level = 1'b0;
  int  toggle_count = 0, lost_edges = 0;
  logic toggle_started = 1'b0;
  int  failures = 0;
  real cable_ns [2][NUM_HALO_LINKS];

  // boards and cables
  logic rst_a = 1'b1, rst_b = 1'b1;
  logic holdover_b = 1'b0;
  logic out_a [NUM_HALO_LINKS], out_b [NUM_HALO_LINKS];
  logic in_a [NUM_HALO_LINKS], in_b [NUM_HALO_LINKS];

  // receive lines of board a held low, mask by link of board a
  logic [NUM_HALO_LINKS-1:0] dead_mask = '0;
  int   dead_from = -1;

  logic       clk_a, clk_b;
  logic [1:0] slot_a, slot_b;
  int         crossing_a, crossing_b;
  halo_code_t code_a [NUM_HALO_CODES], code_b [NUM_HALO_CODES];
  logic       valid_a [NUM_HALO_CODES], valid_b [NUM_HALO_CODES];
  xtag_t      tag_a, tag_b;
  logic [3:0] target_a, target_b;

  halo_board #(.BOARD(0), .PHASE(1.0), .PROC_OFFSET(2.0)) a (
    .rst_proc(rst_a), .link_holdover(1'b0), .pad_in(in_a), .pad_out(out_a),
    .clk_proc(clk_a), .slot(slot_a), .crossing(crossing_a), .halo_code(code_a),
    .halo_valid(valid_a), .halo_tag(tag_a), .halo_target(target_a)
  );

  halo_board #(.BOARD(1), .PHASE(9.301), .PROC_OFFSET(-3.1)) b (
    .rst_proc(rst_b), .link_holdover(holdover_b), .pad_in(in_b), .pad_out(out_b),
    .clk_proc(clk_b), .slot(slot_b), .crossing(crossing_b), .halo_code(code_b),
    .halo_valid(valid_b), .halo_tag(tag_b), .halo_target(target_b)
  );

  // cables as chains of short sections, because Verilator takes the value of
  // an intra-assignment delay when it matures, which loses bits on any delay
  // longer than one bit. Each section must stay below one bit (2,079 ps).

  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_cable
    logic ab [SECTIONS + 1];
    logic ba [SECTIONS + 1];
    assign ab[0] = out_a[l];
    assign ba[0] = out_b[l];
    for (genvar k = 0; k < SECTIONS; k++) begin : g_section
      always @(ab[k]) ab[k + 1] <= #(cable_ns[0][l] / SECTIONS) ab[k];
      always @(ba[k]) ba[k + 1] <= #(cable_ns[1][l] / SECTIONS) ba[k];
    end
    assign in_b[PARTNER[l]] = ab[SECTIONS];
    assign in_a[PARTNER[l]] = dead_mask[PARTNER[l]] ? 1'b0 : (toggle_on && PARTNER[l] == 0) ? toggle_level : ba[SECTIONS];
  end

  // crossings from the start of a hold to the loss flag of each held line
  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_lost
    always @(posedge a.u_halo.g_rx[l].u_receiver.lost)
      if (dead_from >= 0)
        $display("LOST board 0 link %0d %0d crossings into the hold", l, crossing_a - dead_from);
  end

  // crossings from an event to each receiver of board a leaving data mode
  int mark_from = -1;
  logic [NUM_HALO_LINKS-1:0] left_data = '0;
  int   left_latest = 0;

  logic [NUM_HALO_LINKS-1:0] b_in_data;

  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_left
    logic [2:0] last_state = 3'd0;
    assign b_in_data[l] = b.u_halo.g_rx[l].u_receiver.state == 3'd6;
    always @(posedge clk_a) begin
      if (mark_from >= 0 && last_state == 3'd6 && a.u_halo.g_rx[l].u_receiver.state != 3'd6 && !left_data[l]) begin
        $display("LEFT board 0 link %0d left data mode %0d crossings after the event", l, crossing_a - mark_from);
        left_data[l] = 1'b1;
        if (crossing_a - mark_from > left_latest)
          left_latest = crossing_a - mark_from;
      end
      last_state <= a.u_halo.g_rx[l].u_receiver.state;
    end
  end

  always @(posedge clk_a)
    if (slot_a == 2'd0 && toggle_on) begin
      toggle_count++;
      if (toggle_count % 17 == 0) toggle_level <= !toggle_level;
    end
  always @(posedge a.u_halo.g_rx[0].u_receiver.lost)
    if (toggle_started) lost_edges++;

  // scan results, for the eye-centre check
  logic [6:0] eye_tap [2][NUM_HALO_LINKS];
  logic [1:0] eye_edges [2][NUM_HALO_LINKS];
  logic [7:0] eye_first [2][NUM_HALO_LINKS];
  logic [7:0] eye_second [2][NUM_HALO_LINKS];

  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_eye
    assign eye_tap[0][l]    = a.u_halo.g_rx[l].u_receiver.tap;
    assign eye_edges[0][l]  = a.u_halo.g_rx[l].u_receiver.edges;
    assign eye_first[0][l]  = a.u_halo.g_rx[l].u_receiver.edge_first;
    assign eye_second[0][l] = a.u_halo.g_rx[l].u_receiver.edge_second;
    assign eye_tap[1][l]    = b.u_halo.g_rx[l].u_receiver.tap;
    assign eye_edges[1][l]  = b.u_halo.g_rx[l].u_receiver.edges;
    assign eye_first[1][l]  = b.u_halo.g_rx[l].u_receiver.edge_first;
    assign eye_second[1][l] = b.u_halo.g_rx[l].u_receiver.edge_second;
  end

  // the sampling point must sit at least 35 taps from every edge the scan saw
  task automatic check_eye();
    int margin, worst;
    worst = 1000;
    for (int board = 0; board < 2; board++)
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        if (eye_edges[board][l] == 0) begin
          $display("ERROR board %0d link %0d scan saw no edge", board, l);
          failures++;
        end
        if (eye_edges[board][l] >= 1) begin
          margin = (2 * int'(eye_tap[board][l]) - int'(eye_first[board][l]));
          margin = margin < 0 ? -margin : margin;
          worst = margin < worst ? margin : worst;
        end
        if (eye_edges[board][l] >= 2) begin
          margin = (2 * int'(eye_tap[board][l]) - int'(eye_second[board][l]));
          margin = margin < 0 ? -margin : margin;
          worst = margin < worst ? margin : worst;
        end
      end
    $display("EYE worst distance from an edge %0d half taps (%0d ps)", worst, worst * 25 / 2);
    if (worst < 70) begin
      $display("ERROR sampling point closer than 35 taps to an edge");
      failures++;
    end
  endtask

  function automatic int link_of(int h);
    for (int l = 0; l < NUM_HALO_LINKS; l++)
      if (h >= FIRST_CODE[l] && h < FIRST_CODE[l + 1])
        return l;
    return 0;
  endfunction

  // every valid code against the partner's energies
  int checked [2] = '{0, 0};
  int mismatches [2] = '{0, 0};
  logic slip_window = 1'b0;
  int   slip_wrong = 0;
  int all_valid_run [2] = '{0, 0};

  task automatic check_board(int board, int crossing, int target_now, const ref halo_code_t code [NUM_HALO_CODES],
                             const ref logic valid [NUM_HALO_CODES], input xtag_t tag);
    int source_crossing;
    int expected;
    logic all_valid;
    source_crossing = crossing - target_now;
    all_valid = 1'b1;
    if (source_crossing < 0)
      return;
    if (tag.valid && (int'(tag.bcid) != source_crossing % orbit_length || tag.set != set_of(source_crossing))) begin
      if (mismatches[board] < 10)
        $display("MISMATCH board %0d crossing %0d tag bcid %0d set %0d", board, crossing, tag.bcid, tag.set);
      mismatches[board]++;
    end
    for (int h = 0; h < NUM_HALO_CODES; h++) begin
      // a held line is a code error, so its codes read zero and not valid once the
      // first held word has passed the delay line
      if (board == 0 && dead_from >= 0 && dead_mask[link_of(h)]) begin
        all_valid = 1'b0;
        if (crossing - dead_from > 4 + target_now && code[h] != '0) begin
          if (mismatches[board] < 10)
            $display("MISMATCH board 0 crossing %0d code %0d nonzero on a held line", crossing, h);
          mismatches[board]++;
        end
        if (crossing - dead_from > 4 + target_now && valid[h]) begin
          if (mismatches[board] < 10)
            $display("MISMATCH board 0 crossing %0d code %0d valid on a held line", crossing, h);
          mismatches[board]++;
        end
        continue;
      end
      if (!valid[h]) begin
        all_valid = 1'b0;
        if (code[h] != '0) begin
          $display("MISMATCH board %0d crossing %0d code %0d nonzero while invalid", board, crossing, h);
          mismatches[board]++;
        end
        continue;
      end
      expected = code_of(ecal_value(1 - board, source_crossing, HALO_SOURCE[h]), set_of(source_crossing), wrong_set != 0);
      // words read a bit off are counted, not judged, until the receivers have left data mode
      if (slip_window) begin
        slip_wrong += int'(code[h]) != expected;
        continue;
      end
      checked[board]++;
      if (int'(code[h]) != expected) begin
        if (mismatches[board] < 10)
          $display("MISMATCH board %0d crossing %0d code %0d got %0d expected %0d set %0d", board, crossing, h, code[h], expected,
                   set_of(source_crossing));
        mismatches[board]++;
      end
    end
    all_valid_run[board] = all_valid ? all_valid_run[board] + 1 : 0;
  endtask

  always @(posedge clk_a)
    if (slot_a == 2'd0 && !rst_a)
      check_board(0, crossing_a, int'(target_a), code_a, valid_a, tag_a);

  // the target port may change only where a crossing starts, with the codes and the tag
  logic [3:0] seen_target [2];
  logic       watching [2] = '{1'b0, 1'b0};
  int         target_changes = 0;

  always @(posedge clk_a) begin
    if (watching[0] && target_a != seen_target[0]) begin
      target_changes++;
      if (slot_a != 2'd0) begin
        $display("ERROR board 0 target port changed in slot %0d", slot_a);
        failures++;
      end
    end
    seen_target[0] <= target_a;
    watching[0]    <= 1'b1;
  end

  always @(posedge clk_b) begin
    if (watching[1] && target_b != seen_target[1] && slot_b != 2'd0) begin
      $display("ERROR board 1 target port changed in slot %0d", slot_b);
      failures++;
    end
    seen_target[1] <= target_b;
    watching[1]    <= 1'b1;
  end

  always @(posedge clk_b)
    if (slot_b == 2'd0 && !rst_b)
      check_board(1, crossing_b, int'(target_b), code_b, valid_b, tag_b);

  // register helpers
  logic [31:0] rdata;
  logic [1:0]  rstatus;

  task automatic write_reg(int board, logic [15:0] addr, logic [31:0] data);
    if (board == 0) a.reg_access(1'b1, {16'd0, addr}, data, rdata, rstatus);
    else            b.reg_access(1'b1, {16'd0, addr}, data, rdata, rstatus);
    if (rstatus != REG_OK) begin
      $display("ERROR board %0d write 0x%03x status %0d", board, addr, rstatus);
      failures++;
    end
  endtask

  task automatic read_reg(int board, logic [15:0] addr, output logic [31:0] data);
    if (board == 0) a.reg_access(1'b0, {16'd0, addr}, 32'd0, data, rstatus);
    else            b.reg_access(1'b0, {16'd0, addr}, 32'd0, data, rstatus);
    if (rstatus != REG_OK) begin
      $display("ERROR board %0d read 0x%03x status %0d", board, addr, rstatus);
      failures++;
    end
  endtask

  function automatic int first_crossing();
    return crossing_a;
  endfunction

  task automatic wait_all_valid(string phase, int limit, output int took);
    int start;
    start = crossing_a;
    while (all_valid_run[0] < clean_crossings || all_valid_run[1] < clean_crossings) begin
      @(posedge clk_a);
      if (crossing_a - start > limit) begin
        $display("RESULT FAIL %s: links not in data mode after %0d crossings (runs %0d %0d)",
                 phase, limit, all_valid_run[0], all_valid_run[1]);
        report();
        $finish;
      end
    end
    took = crossing_a - start - clean_crossings;
  endtask

  task automatic report();
    logic [31:0] value;
    for (int board = 0; board < 2; board++)
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        logic [31:0] status, invalid, drops, aligns, delays, entries;
        read_reg(board, 16'h040 + 16'(4 * l), status);
        read_reg(board, 16'h060 + 16'(4 * l), invalid);
        read_reg(board, 16'h080 + 16'(4 * l), drops);
        read_reg(board, 16'h0A0 + 16'(4 * l), aligns);
        read_reg(board, 16'h0C0 + 16'(4 * l), delays);
        read_reg(board, 16'h0E0 + 16'(4 * l), entries);
        $display("LINK board %0d link %0d state %0d tap %0d offset %0d arrival %0d delay %0d delay_error %0d invalid %0d drops %0d align_fails %0d delay_errors %0d entries %0d",
                 board, l, status[2:0], status[14:8], status[19:16], status[25:20], status[29:26], status[3],
                 invalid, drops, aligns, delays, entries);
      end
    read_reg(0, 16'h004, value);
    $display("TARGET %0d", value);
  endtask

  task automatic set_cables(int extra_ps);
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      cable_ns[0][l] = real'(cable_ps + extra_ps + l * skew_ps) / 1000.0;
      cable_ns[1][l] = real'(cable_ps + extra_ps + (l + NUM_HALO_LINKS) * skew_ps) / 1000.0;
    end
  endtask

  initial begin
    int took, recovered;
    logic [31:0] value;
    void'($value$plusargs("cable_ps=%d", cable_ps));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("shift_ps=%d", shift_ps));
    void'($value$plusargs("orbit=%d", orbit_length));
    void'($value$plusargs("target=%d", target));
    void'($value$plusargs("dropout=%d", dropout));
    void'($value$plusargs("hold=%d", hold_crossings));
    void'($value$plusargs("clean=%d", clean_crossings));
    void'($value$plusargs("wrong_set=%d", wrong_set));
    void'($value$plusargs("expect_delay_error=%d", expect_delay_error));
    void'($value$plusargs("retarget=%d", retarget));
    void'($value$plusargs("dead=%d", dead));
    void'($value$plusargs("quiet=%d", quiet));
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("pattern_marker=%d", pattern_marker));
    void'($value$plusargs("sweep=%d", sweep));
    void'($value$plusargs("random_codes=%d", random_codes));
    void'($value$plusargs("slip=%d", slip));
    void'($value$plusargs("toggle=%d", toggle));
    set_cables(0);

    repeat (30) @(posedge clk_a);
    rst_a = 1'b0;
    rst_b = 1'b0;

    // set 1 thresholds, the target, the half width and the enables over the register
    // bus, each read back, so that a wrong pick of the local read shows
    for (int board = 0; board < 2; board++) begin
      logic [31:0] expected [9];
      for (int t = 0; t < 6; t++)
        write_reg(board, 16'h010 + 16'(4 * t), 32'(SET1_THRESHOLD[t]));
      if (target >= 0)
        write_reg(board, 16'h004, 32'(target));
      write_reg(board, 16'h008, 32'd42);
      write_reg(board, 16'h000, 32'h3F);
      expected[0] = 32'h3F;
      expected[1] = target >= 0 ? 32'(target) : 32'd5;
      expected[2] = 32'd42;
      for (int t = 0; t < 6; t++)
        expected[3 + t] = 32'(SET1_THRESHOLD[t]);
      for (int k = 0; k < 9; k++) begin
        read_reg(board, 16'(k < 3 ? 4 * k : 4 * k + 4), value);
        if (value != expected[k]) begin
          $display("ERROR board %0d local register 0x%03x reads %0d, written %0d", board,
                   k < 3 ? 4 * k : 4 * k + 4, value, expected[k]);
          failures++;
        end
      end
    end

    // a target below the measured arrival must be refused
    if (expect_delay_error != 0) begin
      repeat (3 * (6000 + 3 * orbit_length)) @(posedge clk_a);
      for (int board = 0; board < 2; board++)
        for (int l = 0; l < NUM_HALO_LINKS; l++) begin
          logic [31:0] status;
          read_reg(board, 16'h040 + 16'(4 * l), status);
          if (status[2:0] != 3'd4 || !status[3]) begin
            $display("ERROR board %0d link %0d state %0d delay_error %0d", board, l, status[2:0], status[3]);
            failures++;
          end
        end
      if (checked[0] + checked[1] != 0) begin
        $display("ERROR codes marked valid with a target that cannot be met");
        failures++;
      end
      report();
      if (failures == 0 && mismatches[0] + mismatches[1] == 0)
        $display("RESULT PASS cable %0d ps target %0d refused on every link", cable_ps, target);
      else
        $display("RESULT FAIL cable %0d ps target %0d errors %0d", cable_ps, target, failures);
      $finish;
    end

    wait_all_valid("start", 8000 + 4 * orbit_length, took);
    $display("DATA start after %0d crossings", took);
    check_eye();

    // a new target in mid-traffic, codes checked across the change
    if (retarget >= 0) begin
      int changes;
      changes = target_changes;
      for (int board = 0; board < 2; board++)
        write_reg(board, 16'h004, 32'(retarget));
      repeat (3 * clean_crossings) @(posedge clk_a);
      wait_all_valid("retarget", 4000, took);
      if (int'(target_a) != retarget || target_changes == changes) begin
        $display("ERROR target port %0d after writing %0d", target_a, retarget);
        failures++;
      end
      $display("DATA kept through the target change to %0d", retarget);
    end

    // board b quiet: its edge crystals all below the first threshold, so every code
    // it sends is zero; board a must keep every code valid and count no loss
    if (quiet != 0) begin
      int from;
      from = crossing_a + 10;
      quiet_from = from;
      quiet_until = from + quiet;
      quiet_board = 1;
      wait (crossing_a >= quiet_until + int'(target_a) + 4);
      if (all_valid_run[0] < quiet) begin
        $display("ERROR board 0 codes not all valid through %0d quiet crossings (run %0d)", quiet, all_valid_run[0]);
        failures++;
      end
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        logic [31:0] status, losses;
        read_reg(0, 16'h040 + 16'(4 * l), status);
        read_reg(0, 16'h100 + 16'(4 * l), losses);
        if (status[30] || losses != 0 || status[2:0] != 3'd6) begin
          $display("ERROR board 0 link %0d behind a quiet neighbor: state %0d lost %0d losses %0d",
                   l, status[2:0], status[30], losses);
          failures++;
        end
      end
      $display("DATA kept through %0d quiet crossings", quiet);
    end

    // codes 2, 2, 0, 2 held, or with pattern_marker codes 2, 2, 6, 1 held and codes 2, 2, 6, 0
    // in one crossing, which repeat idle and then the orbit marker at offset 4 of link 2
    if (pattern != 0) begin
      logic [31:0] status, fails, drops;
      pattern_from = crossing_a + 10;
      pattern_until = pattern_from + pattern;
      if (pattern_marker != 0) begin
        pattern_codes = '{2, 2, 6, 1};
        pattern_odd_codes = '{2, 2, 6, 0};
        pattern_odd = pattern_until - 10;
      end
      pattern_board = 1;
      wait (crossing_a >= pattern_until + int'(target_a) + 4);
      read_reg(0, 16'h040 + 16'(4 * 2), status);
      read_reg(0, 16'h0A0 + 16'(4 * 2), fails);
      read_reg(0, 16'h080 + 16'(4 * 2), drops);
      $display("PATTERN board 0 link 2 after %0d crossings of codes %0d,%0d,%0d,%0d: state %0d align_fails %0d drops %0d valid run %0d",
               pattern, pattern_codes[0], pattern_codes[1], pattern_codes[2], pattern_codes[3], status[2:0], fails, drops,
               all_valid_run[0]);
      if (status[2:0] != 3'd6 || fails != 0 || all_valid_run[0] < pattern) begin
        $display("ERROR link dropped behind a steady neighbour pattern");
        failures++;
      end
      pattern_board = -1;
      report();
      $display("RESULT %s pattern", failures == 0 ? "PASS" : "FAIL");
      $finish;
    end

    // every legal word held, then random codes: no link of board a may leave data mode
    if (sweep != 0) begin
      logic [31:0] fails_before [NUM_HALO_LINKS], drops_before [NUM_HALO_LINKS];
      logic [31:0] status, fails, drops;
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h0A0 + 16'(4 * l), fails_before[l]);
        read_reg(0, 16'h080 + 16'(4 * l), drops_before[l]);
      end
      sweep_hold = sweep;
      sweep_from = crossing_a + 10;
      sweep_until = sweep_from + SWEEP_WORDS * sweep + random_codes;
      sweep_board = 1;
      wait (crossing_a >= sweep_until + int'(target_a) + 4);
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h040 + 16'(4 * l), status);
        read_reg(0, 16'h0A0 + 16'(4 * l), fails);
        read_reg(0, 16'h080 + 16'(4 * l), drops);
        if (status[2:0] != 3'd6 || fails != fails_before[l] || drops != drops_before[l]) begin
          $display("ERROR board 0 link %0d left data mode in the sweep: state %0d align_fails %0d drops %0d",
                   l, status[2:0], fails - fails_before[l], drops - drops_before[l]);
          failures++;
        end
      end
      if (all_valid_run[0] < sweep_until - sweep_from) begin
        $display("ERROR board 0 codes not all valid through the sweep (run %0d of %0d)", all_valid_run[0],
                 sweep_until - sweep_from);
        failures++;
      end
      $display("SWEEP %0d words held %0d crossings each and %0d crossings of random codes, board 0 valid run %0d",
               SWEEP_WORDS, sweep, random_codes, all_valid_run[0]);
    end

    if (toggle != 0) begin
      logic [31:0] losses, dummy;
      toggle_on = 1'b1;
      toggle_started = 1'b1;
      fork
        begin
          while (toggle_on) begin
            read_reg(0, 16'h004, dummy);
            repeat ($urandom_range(0, 7)) @(posedge clk_a);
          end
        end
        begin
          wait (toggle_count >= 17 * toggle);
          toggle_on = 1'b0;
        end
      join
      repeat (200) @(posedge clk_a);
      read_reg(0, 16'h100, losses);
      $display("TOGGLE link 0 line toggled every 17 crossings: lost flag rose %0d times, LOSSES reads %0d", lost_edges, losses);
      $display("RESULT %s toggle", (losses == 32'(lost_edges)) ? "PASS" : "FAIL");
      $finish;
    end

    // Both cables step by slip ps while board b is quiet, so board a reads the zero codes of
    // board b rotated, which are legal data. Board b sees the data of board a rotated, drops
    // and goes back to idle with the marker, which board a reads a bit off. Every receiver of
    // board a must leave data mode within an orbit and 20 crossings of the last receiver of
    // board b: an orbit and 17 crossings from the first rotated idle word, which arrives up to
    // 3 crossings after it was sent. Board a's wrong codes until then are counted.
    if (slip != 0) begin
      logic [31:0] fails_before [NUM_HALO_LINKS], drops_before [NUM_HALO_LINKS];
      logic [31:0] fails, drops;
      int step, limit, b_left;
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h0A0 + 16'(4 * l), fails_before[l]);
        read_reg(0, 16'h080 + 16'(4 * l), drops_before[l]);
      end
      quiet_from = crossing_a + 10;
      quiet_until = quiet_from + 20 + 2 * orbit_length;
      quiet_board = 1;
      wait (crossing_a >= quiet_from + 10);
      step = crossing_a;
      mark_from = step;
      slip_window = 1'b1;
      set_cables(slip);
      b_left = -1;
      limit = step + 2 * orbit_length;
      while (left_data != '1 && crossing_a <= limit) begin
        @(posedge clk_a);
        if (b_left < 0 && b_in_data == '0)
          b_left = crossing_a;
      end
      // the counters are bumped within 32 cycles and the requests between
      repeat (3 * 16) @(posedge clk_a);
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h0A0 + 16'(4 * l), fails);
        read_reg(0, 16'h080 + 16'(4 * l), drops);
        $display("SLIP board 0 link %0d %s, by %0d code errors and %0d slip checks", l,
                 left_data[l] ? "left data mode" : "still in data mode", drops - drops_before[l], fails - fails_before[l]);
      end
      if (b_left < 0 || left_data != '1 || left_latest > b_left - step + orbit_length + 20) begin
        $display("ERROR board 0 links %b in data mode %0d crossings after the step, board b out of data mode after %0d",
                 ~left_data, left_latest, b_left - step);
        failures++;
      end
      repeat (3 * (int'(target_a) + 4)) @(posedge clk_a);
      slip_window = 1'b0;
      mark_from = -1;
      left_data = '0;
      $display("SLIP step %0d ps: board b out of data mode %0d crossings after it, every receiver of board a %0d, %0d wrong valid codes meanwhile",
               slip, b_left - step, left_latest, slip_wrong);
      quiet_board = -1;
      wait_all_valid("slip", 8000 + 6 * orbit_length, recovered);
      $display("DATA again %0d crossings after the slip", recovered);
    end

    // lines held low in data mode: lost within the bound, counted, and data again
    // after the handshake that follows their return
    if (dead != 0) begin
      logic [31:0] status, losses;
      dead_from = crossing_a;
      mark_from = crossing_a;
      dead_mask = NUM_HALO_LINKS'(dead);
      wait (crossing_a >= dead_from + LOSS_BOUND);
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h040 + 16'(4 * l), status);
        if (status[30] != dead_mask[l]) begin
          $display("ERROR board 0 link %0d held %0d: lost %0d %0d crossings into the hold", l, dead_mask[l],
                   status[30], LOSS_BOUND);
          failures++;
        end
      end
      repeat (3 * dead_crossings) @(posedge clk_a);
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h040 + 16'(4 * l), status);
        read_reg(0, 16'h100 + 16'(4 * l), losses);
        if (status[30] != dead_mask[l] || losses != 32'(dead_mask[l])) begin
          $display("ERROR board 0 link %0d held %0d: lost %0d, losses %0d", l, dead_mask[l], status[30], losses);
          failures++;
        end
      end
      dead_mask = '0;
      @(posedge clk_a);
      dead_from = -1;
      mark_from = -1;
      wait_all_valid("dead link", 8000 + 6 * orbit_length, recovered);
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        read_reg(0, 16'h040 + 16'(4 * l), status);
        if (status[30] || status[2:0] != 3'd6) begin
          $display("ERROR board 0 link %0d state %0d lost %0d after the line returned", l, status[2:0], status[30]);
          failures++;
        end
      end
      $display("DATA again %0d crossings after the lines returned", recovered);
    end

    if (dropout != 0) begin
      // board b loses its bunch clock, the cable phase moves meanwhile
      @(posedge clk_b);
      rst_b = 1'b1;
      holdover_b = 1'b1;
      mark_from = crossing_a;
      left_data = '0;
      left_latest = 0;
      set_cables(shift_ps);
      repeat (3 * hold_crossings) @(posedge clk_b);
      @(posedge clk_b);
      rst_b = 1'b0;
      holdover_b = 1'b0;
      mark_from = -1;
      wait_all_valid("dropout", 8000 + 6 * orbit_length, recovered);
      $display("DATA again %0d crossings after board b returned", recovered);
      check_eye();
    end

    // a live line is never counted lost
    for (int board = 0; board < 2; board++)
      for (int l = 0; l < NUM_HALO_LINKS; l++) begin
        logic [31:0] losses;
        read_reg(board, 16'h100 + 16'(4 * l), losses);
        if (losses != ((board == 0 && dead[l]) ? 32'd1 : 32'd0)) begin
          $display("ERROR board %0d link %0d losses %0d", board, l, losses);
          failures++;
        end
      end

    report();
    if (checked[0] == 0 || checked[1] == 0)
      failures++;
    if (mismatches[0] + mismatches[1] + failures == 0)
      $display("RESULT PASS cable %0d ps checked %0d %0d codes", cable_ps, checked[0], checked[1]);
    else
      $display("RESULT FAIL cable %0d ps mismatches %0d %0d errors %0d checked %0d %0d", cable_ps,
               mismatches[0], mismatches[1], failures, checked[0], checked[1]);
    $finish;
  end

endmodule
