`timescale 1ns/1ps

module tb_adc_frontend;
  import awash_pkg::*;

  `include "tb_common.svh"

  localparam logic [31:0] BASE = {BLK_ADC, 16'h0000};
  localparam int BIT_PS    = 2080;
  localparam int TAP_PS    = 25;
  localparam int JITTER_PS = 120;

  logic [3:0] adc_q [NUM_ADC_LANES];
  logic [NUM_ADC_LANES-1:0] dly_loadn, dly_move, dly_direction, dly_cflag;
  logic       cleaner_locked = 1'b0;
  adc_code_t  adc_code [NUM_CHANNELS];
  xtag_t      adc_tag;
  logic       aligned;

  adc_frontend u_dut (
    .clk            (clk),
    .rst            (rst),
    .tm             (tm),
    .param_ctl      (param_ctl),
    .cleaner_locked (cleaner_locked),
    .adc_q          (adc_q),
    .dly_loadn      (dly_loadn),
    .dly_move       (dly_move),
    .dly_direction  (dly_direction),
    .dly_cflag      (dly_cflag),
    .adc_code       (adc_code),
    .adc_tag        (adc_tag),
    .aligned        (aligned),
    .reg_req        (reg_req),
    .reg_rsp        (reg_rsp)
  );

  assign copy_done = 1'b1;

  // board model: lane skew, word offset per chip, delay line per lane
  int     skew_ps [NUM_ADC_LANES];
  int     word_offset [3] = '{3, 7, 16};
  int     tap [NUM_ADC_LANES];
  logic   move_last [NUM_ADC_LANES];
  longint cycle = 0;
  bit     corrupt_frame = 0;
  int     ref_offset = 0;
  int     lane_delay [NUM_CHANNELS];

  function automatic int chip_of(int lane);
    if (lane >= NUM_CHANNELS) return lane - NUM_CHANNELS;
    if (lane < 8) return 0;
    if (lane < 16) return 1;
    return 2;
  endfunction

  function automatic logic [11:0] data_word(longint k, int lane);
    return 12'((k * 37 + lane * 101 + (k >>> 3) * 7) & 12'hFFF);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic bit transmit_bit(longint m, int lane);
    longint rel, k;
    int pos;
    rel = m - word_offset[chip_of(lane)];
    k   = floor_div(rel, 12);
    pos = int'(rel - 12 * k);
    if (lane >= NUM_CHANNELS) return (12'b111111000000 >> (11 - pos)) & 1;
    return (data_word(k, lane) >> (11 - pos)) & 1;
  endfunction

  // sampled bit n sees transmitted bit floor((n*T + T/2 - skew - delay)/T), random near an edge
  function automatic bit sample_bit(longint n, int lane);
    longint t, m, phase;
    t = n * BIT_PS + BIT_PS / 2 - skew_ps[lane] - tap[lane] * TAP_PS;
    m = floor_div(t, BIT_PS);
    phase = t - m * BIT_PS;
    if (phase < JITTER_PS && $urandom_range(1)) m = m - 1;
    if (phase > BIT_PS - JITTER_PS && $urandom_range(1)) m = m + 1;
    return transmit_bit(m, lane);
  endfunction

  // sampled index minus transmitted index at the current tap, away from edges
  function automatic int lane_shift(int lane);
    longint t;
    t = BIT_PS / 2 - skew_ps[lane] - tap[lane] * TAP_PS;
    return -int'(floor_div(t, BIT_PS));
  endfunction

  initial begin
    for (int l = 0; l < NUM_ADC_LANES; l++) begin
      skew_ps[l]   = 300 + 600 * chip_of(l) + $urandom_range(120) - 60;
      tap[l]       = $urandom_range(127);
      move_last[l] = 1'b0;
      adc_q[l]     = '0;
    end
    for (int l = 0; l < NUM_CHANNELS; l++) lane_delay[l] = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < NUM_ADC_LANES; l++) begin
      logic [3:0] nibble;
      for (int i = 0; i < 4; i++) nibble[i] = sample_bit(4 * (cycle + 1) + i, l);
      if (l >= NUM_CHANNELS && corrupt_frame && l == NUM_CHANNELS + 1) nibble = ~nibble;
      adc_q[l] <= nibble;
      if (!dly_loadn[l]) tap[l] = 0;
      else if (dly_move[l] && !move_last[l]) begin
        if (!dly_direction[l] && tap[l] < 127) tap[l] = tap[l] + 1;
        if (dly_direction[l] && tap[l] > 0) tap[l] = tap[l] - 1;
      end
      move_last[l] = dly_move[l];
      dly_cflag[l] <= tap[l] == 127 || tap[l] == 0;
    end
  end

  // every valid output word against the board model
  longint crossing_now;
  int     words_checked = 0;
  int     latency;
  bit     check_enable = 0;

  assign crossing_now = crossing;

  function automatic longint expected_crossing(longint tag_crossing, int lane);
    int start;
    start = word_offset[chip_of(lane)] + lane_shift(lane);
    return tag_crossing - lane_delay[lane] - floor_div(start - ref_offset, 12);
  endfunction

  always @(posedge clk) begin
    if (slot == 2'd1 && check_enable && adc_tag.valid && !rst) begin
      longint tag_crossing;
      tag_crossing = crossing_now - latency;
      check(adc_tag.xnum == 10'(tag_crossing), $sformatf("tag xnum %0d expected %0d", adc_tag.xnum, 10'(tag_crossing)));
      check(adc_tag.bcid == 12'(tag_crossing % 3564), "tag bcid");
      for (int l = 0; l < NUM_CHANNELS; l++) begin
        logic [11:0] expect_word;
        expect_word = data_word(expected_crossing(tag_crossing, l), l);
        check(adc_code[l] == expect_word,
              $sformatf("lane %0d crossing %0d word %h expected %h", l, tag_crossing, adc_code[l], expect_word));
      end
      words_checked++;
    end
  end

  logic [31:0] value;

  task automatic wait_aligned(input int limit_crossings);
    int waited;
    waited = 0;
    while (!aligned && waited < limit_crossings) begin
      wait_crossings(1);
      waited++;
    end
    check(aligned, "alignment timed out");
    wait_crossings(2);
  endtask

  task automatic read_latency();
    reg_read(BASE + 32'h00C, value);
    latency = int'(value);
    check(latency == 1 + (ref_offset + 15 + 11) / 12, $sformatf("latency %0d for reference offset %0d", latency, ref_offset));
  endtask

  task automatic show_chips();
    for (int c = 0; c < 3; c++) begin
      reg_read(BASE + 32'h020 + 4 * c, value);
      $display("chip %0d centre %0d eye %0d phase %0d start %0d margin %0d", c, value[6:0], value[15:8],
               value[19:16], value[25:20], value[26]);
    end
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // register map
    reg_read(BASE + 32'h004, value);
    check(value == 32'd0, "reference offset default");
    reg_write(BASE + 32'h008, 32'd1, REG_DECODE);
    reg_read(BASE + 32'h040, value, REG_DECODE);
    reg_read(BASE + 32'h100 + 4 * 20, value, REG_DECODE);
    reg_write(BASE + 32'h004, 32'd60);
    reg_read(BASE + 32'h004, value);
    check(value == 32'd35, "reference offset clipped");
    reg_write(BASE + 32'h004, 32'd0);
    wait_crossings(20);
    check(!aligned, "no alignment without cleaner lock");

    // first alignment
    cleaner_locked <= 1'b1;
    wait_aligned(8000);
    read_latency();
    show_chips();
    check_enable = 1;
    wait_crossings(300);

    // lane delays and data lane tap offsets
    reg_write(BASE + 32'h100 + 4 * 3, 32'h200);
    lane_delay[3] = 2;
    reg_write(BASE + 32'h100 + 4 * 17, 32'h300);
    lane_delay[17] = 3;
    check_enable = 0;
    wait_crossings(5);
    check_enable = 1;
    wait_crossings(200);
    reg_read(BASE + 32'h200 + 4 * 17, value);
    check(value[6:0] == 7'(tap[17]), $sformatf("lane tap readback %0d model %0d", value[6:0], tap[17]));

    // reference offset moves the crossing boundary and the latency
    foreach (ref_offset_list[i]) begin
      check_enable = 0;
      ref_offset = ref_offset_list[i];
      reg_write(BASE + 32'h004, 32'(ref_offset));
      read_latency();
      wait_crossings(8);
      check_enable = 1;
      wait_crossings(100);
    end

    check_assignment(1);

    // persistent frame errors force a realignment
    reg_read(BASE + 32'h010, value);
    check(value[15:0] == 16'd1, "one alignment so far");
    corrupt_frame = 1;
    wait_crossings(40);
    check(!aligned, "realign after frame errors");
    check_enable = 0;
    corrupt_frame = 0;
    reg_read(BASE + 32'h034, value);
    check(value >= 32'd15, $sformatf("frame errors counted: %0d", value));
    reg_read(BASE + 32'h014, value);
    check(value[15:0] == 16'd1, "error realign counted");
    wait_aligned(8000);
    show_chips();
    check_assignment(0);
    check_enable = 1;
    wait_crossings(200);

    // reset in mid-traffic, then an access in the first cycle after it
    check_enable = 0;
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    // the delay lines keep no known tap through rst, the unit must load them again
    for (int l = 0; l < NUM_ADC_LANES; l++) tap[l] = $urandom_range(127);
    rst <= 1'b0;
    reg_read(BASE + 32'h100 + 4 * 3, value);
    check(value[9:8] == 2'd2, "lane delay kept through reset");
    wait_aligned(8000);
    show_chips();
    check_assignment(0);
    check_enable = 1;
    wait_crossings(200);

    // cleaner lock lost and back
    cleaner_locked <= 1'b0;
    wait_crossings(2);
    check(!aligned, "cleaner loss drops alignment");
    check_enable = 0;
    wait_crossings(50);
    cleaner_locked <= 1'b1;
    wait_aligned(8000);
    check_enable = 1;
    wait_crossings(200);

    // realign command after a drift of a third of a bit, which moves the chosen eye
    check_enable = 0;
    for (int l = 0; l < NUM_ADC_LANES; l++) skew_ps[l] += 700;
    reg_write(BASE + 32'h000, 32'd1);
    wait_crossings(2);
    check(!aligned, "realign command");
    wait_aligned(8000);
    show_chips();
    check_assignment(0);
    check_enable = 1;
    wait_crossings(200);
    reg_read(BASE + 32'h010, value);
    check(value[15:0] == 16'd3, $sformatf("alignment count since reset %0d", value[15:0]));

    $display("adc_frontend: %0d crossings compared, %0d errors", words_checked, errors);
    if (errors == 0 && words_checked > 1500) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  int ref_offset_list [5] = '{9, 10, 23, 4, 0};

  // crossing offset of every lane's words, which must not change from one alignment to the next
  int assignment [NUM_CHANNELS];

  task automatic check_assignment(input bit record);
    for (int l = 0; l < NUM_CHANNELS; l++) begin
      int now;
      now = int'(floor_div(word_offset[chip_of(l)] + lane_shift(l) - ref_offset, 12));
      if (record) assignment[l] = now;
      else check(now == assignment[l], $sformatf("lane %0d assignment %0d, first alignment %0d", l, now, assignment[l]));
    end
  endtask

endmodule
