`timescale 1ns/1ps

module tb_link_reset
  import awash_pkg::*;
;

  localparam real HALF = 4.158;

  // both sides send the marker in every crossing, so a word taken from clk_proc
  // differs from the idle word of a link side in reset
  logic clk = 1'b0, clk_link = 1'b0;
  logic rst = 1'b1, rst_link = 1'b0;

  initial begin
    #2.0;
    forever #HALF clk = !clk;
  end

  always #HALF clk_link = !clk_link;

  logic [1:0] slot_link = 2'd2;

  always @(posedge clk_link)
    slot_link <= (slot_link == 2'd2) ? 2'd0 : slot_link + 2'd1;

  proc_timing_t    tm = '0;
  param_ctl_t      param_ctl = '0;
  ecal_t           ecal [NUM_CHANNELS] = '{default: '0};
  xtag_t           tag = '0;
  crystal_result_t result [NUM_CHANNELS] = '{default: '0};

  initial begin
    tm.slot        = 2'd2;
    tm.bcid_locked = 1'b1;
    tag.valid      = 1'b1;
  end

  assign tm.first = tm.slot == 2'd2;

  always @(posedge clk)
    tm.slot <= (tm.slot == 2'd2) ? 2'd0 : tm.slot + 2'd1;

  // halo_links
  halo_code_t halo_code [NUM_HALO_CODES];
  logic       halo_valid [NUM_HALO_CODES];
  xtag_t      halo_tag;
  logic [3:0] halo_target;
  logic       copy_done;
  logic [3:0] halo_q [NUM_HALO_LINKS] = '{default: '0};
  logic [3:0] halo_d [NUM_HALO_LINKS];
  logic [NUM_HALO_LINKS-1:0] dly_loadn, dly_move, dly_direction;
  reg_rsp_t   halo_rsp;

  halo_links u_halo (
    .clk             (clk),
    .rst             (rst),
    .tm              (tm),
    .param_ctl       (param_ctl),
    .copy_done       (copy_done),
    .ecal            (ecal),
    .ecal_tag        (tag),
    .halo_code       (halo_code),
    .halo_valid      (halo_valid),
    .halo_tag        (halo_tag),
    .halo_target     (halo_target),
    .clk_link        (clk_link),
    .rst_link        (rst_link),
    .slot_link       (slot_link),
    .slot_link_valid (1'b1),
    .link_holdover   (1'b0),
    .halo_q          (halo_q),
    .dly_loadn       (dly_loadn),
    .dly_move        (dly_move),
    .dly_direction   (dly_direction),
    .dly_cflag       ('0),
    .halo_d          (halo_d),
    .reg_req         ('0),
    .reg_rsp         (halo_rsp)
  );

  // trigger_out, not aligned, so that it sends the marker at every bcid 0
  logic       running;
  logic [3:0] trig_d [NUM_TRIG_LINKS];
  reg_rsp_t   trig_rsp;

  trigger_out u_trigger (
    .clk             (clk),
    .rst             (rst),
    .tm              (tm),
    .adc_aligned     (1'b0),
    .result          (result),
    .result_tag      (tag),
    .running         (running),
    .clk_link        (clk_link),
    .rst_link        (rst_link),
    .slot_link       (slot_link),
    .slot_link_valid (1'b1),
    .link_holdover   (1'b0),
    .trig_d          (trig_d),
    .reg_req         ('0),
    .reg_rsp         (trig_rsp)
  );

  // Words as they leave, framed by the take of each link side. The expected word is
  // set from the reset inputs in the cycle of the take, as the reset chapter gives it.
  int failures = 0;
  int words = 0;
  int link_cycle = 0;
  int proc_rise = 0, proc_fall = -1;
  int first_marker = -1;

  typedef enum int {EXACT, IDLE_OR_MARKER} rule_t;

  logic [11:0] halo_word;
  logic [35:0] trig_word;
  int          halo_left = -1, trig_left = -1;
  rule_t       halo_rule, trig_rule;
  logic [11:0] halo_expected;
  logic [35:0] trig_expected;
  int          halo_taken, trig_taken;
  logic        halo_rst_link, trig_rst_link;

  function automatic rule_t rule_now();
    // words taken from 3 link cycles after rst rises are idle; from its fall on, idle and markers
    if (proc_rise >= 0 && proc_fall < 0 && link_cycle - proc_rise >= 3)
      return EXACT;
    if (proc_rise >= 0)
      return IDLE_OR_MARKER;
    return EXACT;
  endfunction

  always @(posedge clk_link) begin
    link_cycle <= link_cycle + 1;

    // halo: the head is taken at the end of link slot 2
    if (halo_left > 0) begin
      halo_word = {halo_word[7:0], halo_d[0][0], halo_d[0][1], halo_d[0][2], halo_d[0][3]};
      halo_left--;
      if (halo_left == 0)
        check_halo();
    end
    if (u_halo.u_link_io.at_slot[2]) begin
      halo_left     = 3;
      halo_rule     = rule_now();
      halo_taken    = link_cycle;
      halo_rst_link = rst_link;
      halo_expected = (rst_link || (halo_rule == EXACT && proc_rise >= 0)) ? HALO_IDLE : HALO_MARKER;
    end

    // trigger: the word is taken in the cycle of take
    if (trig_left > 0) begin
      for (int k = 0; k < NUM_TRIG_LINKS; k++)
        for (int j = 0; j < 4; j++)
          trig_word[12 * k + 11 - 4 * (3 - trig_left) - j] = trig_d[k][j];
      trig_left--;
      if (trig_left == 0)
        check_trig();
    end
    if (u_trigger.take) begin
      trig_left     = 3;
      trig_rule     = rule_now();
      trig_taken    = link_cycle;
      trig_rst_link = rst_link;
      trig_expected = (rst_link || (trig_rule == EXACT && proc_rise >= 0)) ? TRIG_IDLE : TRIG_MARKER;
    end
  end

  task automatic check_halo();
    logic ok;
    words++;
    ok = halo_rule == EXACT ? halo_word == halo_expected : (halo_word == HALO_IDLE || halo_word == HALO_MARKER);
    if (halo_rule == IDLE_OR_MARKER && proc_fall >= 0 && halo_word == HALO_MARKER && first_marker < 0)
      first_marker = halo_taken - proc_fall;
    if (!ok) begin
      $display("FAIL halo word 0x%03x taken in link cycle %0d, rst_link %0d, expected 0x%03x", halo_word, halo_taken,
               halo_rst_link, halo_expected);
      failures++;
    end
  endtask

  task automatic check_trig();
    logic ok;
    ok = trig_rule == EXACT ? trig_word == trig_expected : (trig_word == TRIG_IDLE || trig_word == TRIG_MARKER);
    if (!ok) begin
      $display("FAIL trigger word 0x%09x taken in link cycle %0d, rst_link %0d, expected 0x%09x", trig_word,
               trig_taken, trig_rst_link, trig_expected);
      failures++;
    end
  endtask

  // a reset that ends so that its first cycle after is the take of the next word
  int   first_after_take [2] = '{0, 0};
  logic rst_link_last = 1'b0;

  always @(posedge clk_link) begin
    rst_link_last <= rst_link;
    if (!rst_link && rst_link_last && u_halo.u_link_io.at_slot[2])
      first_after_take[0]++;
    if (!rst_link && rst_link_last && u_trigger.take)
      first_after_take[1]++;
  end

  initial begin
    // power-up with rst for 40 cycles
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk_link);
    proc_fall = link_cycle;
    repeat (60) @(posedge clk_link);
    proc_rise = -1;

    // rst_link alone, ending in each of the three link slots, and lasting 4 to 9 cycles
    for (int length = 4; length < 10; length++)
      for (int phase = 0; phase < 3; phase++) begin
        while (slot_link != 2'(phase))
          @(posedge clk_link);
        rst_link <= 1'b1;
        repeat (length) @(posedge clk_link);
        rst_link <= 1'b0;
        repeat (13) @(posedge clk_link);
      end

    // rst alone, ending in each of the three proc slots; its first cycle after carries a
    // word into the link side in one of them
    for (int phase = 0; phase < 3; phase++) begin
      while (tm.slot != 2'(phase))
        @(posedge clk);
      rst <= 1'b1;
      proc_rise = link_cycle;
      proc_fall = -1;
      first_marker = -1;
      repeat (20) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk_link);
      proc_fall = link_cycle;
      repeat (30) @(posedge clk_link);
      if (first_marker < 0 || first_marker > 15) begin
        $display("FAIL halo markers not back within 15 link cycles of rst (%0d)", first_marker);
        failures++;
      end else
        $display("rst ending in proc slot %0d: first halo marker taken %0d link cycles after", phase, first_marker);
      proc_rise = -1;
      repeat (9) @(posedge clk_link);
    end

    $display("%0d halo words checked, the first cycle after rst_link was the take of a word %0d times (halo) and %0d times (trigger)",
             words, first_after_take[0], first_after_take[1]);
    if (first_after_take[0] == 0 || first_after_take[1] == 0) begin
      $display("FAIL no rst_link ended on a take");
      failures++;
    end
    if (failures == 0)
      $display("PASS link sides after rst_link and rst");
    else
      $display("FAIL link sides: %0d errors", failures);
    $finish;
  end

endmodule
