`timescale 1ns/1ps

module tb_pedestal_baseline;
  import awash_pkg::*;
  import awash_defaults_pkg::*;

  `include "tb_common.svh"

  localparam logic [31:0] BASE = {BLK_PED, 16'h0000};

  adc_code_t adc_code [NUM_CHANNELS];
  xtag_t     adc_tag;
  sample_t   sample [NUM_CHANNELS];
  logic      sample_sat [NUM_CHANNELS];
  xtag_t     sample_tag;

  pedestal_baseline u_dut (
    .clk        (clk),
    .rst        (rst),
    .tm         (tm),
    .param_ctl  (param_ctl),
    .copy_done  (copy_done),
    .adc_code   (adc_code),
    .adc_tag    (adc_tag),
    .sample     (sample),
    .sample_sat (sample_sat),
    .sample_tag (sample_tag),
    .reg_req    (reg_req),
    .reg_rsp    (reg_rsp)
  );

  // reference model
  int  model_base [NUM_CHANNELS][3564];
  int  model_pedestal [2][NUM_CHANNELS];
  int  model_sat [2];
  int  model_shift [2];
  bit  model_learn = 1;
  int  expect_sample [NUM_CHANNELS];
  bit  expect_sat [NUM_CHANNELS];
  xtag_t expect_tag;
  bit  expect_ready = 0;
  bit  compare_enable = 1;
  int  samples_checked = 0;
  longint sum_model [NUM_CHANNELS];
  longint sum_latched [NUM_CHANNELS];
  int  sum_latched_orbit = -1;
  int  code_base = 180;
  int  code_spread = 80;
  bit  sum_restart = 0;

  function automatic int floor_shift(int value, int amount);
    return value >>> amount;
  endfunction

  function automatic int sat18(longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return int'(value);
  endfunction

  initial begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int e = 0; e < 3564; e++) model_base[c][e] = 0;
      model_pedestal[0][c] = DEF_PEDESTAL;
      model_pedestal[1][c] = DEF_PEDESTAL;
      adc_code[c] = '0;
    end
    model_sat   = '{DEF_SAT_CODE, DEF_SAT_CODE};
    model_shift = '{DEF_BASELINE_SHIFT, DEF_BASELINE_SHIFT};
    adc_tag = '0;
  end

  // upstream source: a new crossing at every slot 0, model evaluated on the same data.
  // The table update of a crossing reaches the table 10, 11 or 12 edges after the edge that
  // presents it (channel groups 0 to 6, 7 to 13, 14 to 19). It is dropped when rst is high at
  // any edge from the second after it is presented up to the one before the write enable is
  // registered, because the unit takes rst through one register of its own.
  typedef struct {
    int bcid;
    int base [NUM_CHANNELS];
    bit learn;
    int edges;
    bit drop [3];
  } update_t;
  update_t updates [$];

  always @(posedge clk) begin
    for (int i = 0; i < updates.size(); i++) begin
      updates[i].edges++;
      for (int g = 0; g < 3; g++)
        if (rst && updates[i].edges >= 2 && updates[i].edges <= 8 + g) updates[i].drop[g] = 1;
      for (int g = 0; g < 3; g++)
        if (updates[i].edges == 10 + g && updates[i].learn && !updates[i].drop[g])
          for (int c = 7 * g; c < NUM_CHANNELS && c < 7 * g + 7; c++)
            model_base[c][updates[i].bcid] = updates[i].base[c];
    end
    while (updates.size() > 0 && updates[0].edges >= 12) void'(updates.pop_front());

    if (slot == 2'd2) begin
      xtag_t tag;
      update_t entry;
      tag.valid = !rst;
      tag.set   = param_ctl.active;
      tag.bcid  = (bcid == 12'd3563) ? 12'd0 : bcid + 12'd1;
      tag.xnum  = xnum + 10'd1;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        int a, ap, b, s;
        a = code_base + $urandom_range(code_spread) + c;
        if ($urandom_range(200) == 0) a = 4095;
        if (a > 4095) a = 4095;
        adc_code[c] <= 12'(a);
        ap = a - model_pedestal[tag.set][c];
        b  = model_base[c][tag.bcid];
        s  = ap - floor_shift(b, 10);
        expect_sample[c] <= s;
        expect_sat[c]    <= a >= model_sat[tag.set];
        entry.base[c] = sat18(longint'(b) + longint'(floor_shift((ap <<< 10) - b, model_shift[tag.set])));
        if (tag.valid) begin
          if (sum_restart) sum_model[c] = a;
          else sum_model[c] += a;
          if (tag.bcid == 3563) sum_latched[c] = sum_model[c];
        end
      end
      if (tag.valid) sum_restart = tag.bcid == 3563;
      if (tag.valid && tag.bcid == 3563) sum_latched_orbit = int'(orbit);
      entry.bcid  = tag.bcid;
      entry.learn = model_learn && bcid_locked && tag.valid && !u_dut.clearing;
      entry.edges = 0;
      entry.drop  = '{0, 0, 0};
      updates.push_back(entry);
      adc_tag      <= tag;
      expect_tag   <= tag;
      expect_ready <= 1'b1;
    end
  end

  // outputs of crossing N appear two crossings later
  xtag_t wait_tag, check_tag;
  int    wait_sample [NUM_CHANNELS], check_sample [NUM_CHANNELS];
  bit    wait_sat [NUM_CHANNELS], check_sat [NUM_CHANNELS];
  always @(posedge clk) begin
    if (slot == 2'd2) begin
      wait_tag     <= expect_tag;
      wait_sample  <= expect_sample;
      wait_sat     <= expect_sat;
      check_tag    <= wait_tag;
      check_sample <= wait_sample;
      check_sat    <= wait_sat;
    end
    if (slot == 2'd1 && compare_enable && !rst && check_tag.valid && expect_ready) begin
      check(sample_tag == check_tag, $sformatf("tag %h expected %h", sample_tag, check_tag));
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        check(int'(sample[c]) == check_sample[c],
              $sformatf("bcid %0d ch %0d sample %0d expected %0d", check_tag.bcid, c, sample[c], check_sample[c]));
        check(sample_sat[c] == check_sat[c], $sformatf("bcid %0d ch %0d sat", check_tag.bcid, c));
      end
      samples_checked++;
    end
  end

  // table answers taken from the word being written, and samples whose entry the clear
  // wrote in the cycle of their read
  int bypassed_answers = 0, cleared_reads = 0;

  always @(posedge clk) begin
    if (u_dut.table_read_final && u_dut.bypass_hit[4]) bypassed_answers++;
    for (int g = 0; g < 4; g++)
      if (u_dut.table_zero[g]) cleared_reads++;
  end

  logic [31:0] value;

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // defaults
    reg_read(BASE + 32'h010, value);
    check(value == 32'(DEF_SAT_CODE), "sat code default");
    reg_read(BASE + 32'h014, value);
    check(value == 32'(DEF_BASELINE_SHIFT), "shift default");
    reg_read(BASE + 32'h100 + 4 * 7, value);
    check(value == 32'(DEF_PEDESTAL), "pedestal default");
    reg_read(BASE + 32'h000, value);
    check(value == 32'd1, "learning enabled by default");
    reg_read(BASE + 32'h0FC, value, REG_DECODE);
    reg_write(BASE + 32'h008, 32'd1, REG_DECODE);
    reg_read(BASE + 32'h100 + 4 * 20, value, REG_DECODE);

    wait_crossings(200);

    // new set: fast averaging, new pedestals and saturation code
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reg_write(BASE + 32'h100 + 4 * c, 32'(150 + 3 * c));
      model_pedestal[!param_ctl.active][c] = 150 + 3 * c;
    end
    reg_write(BASE + 32'h010, 32'd260);
    model_sat[!param_ctl.active] = 260;
    reg_write(BASE + 32'h014, 32'd2);
    model_shift[!param_ctl.active] = 2;
    reg_read(BASE + 32'h100 + 4 * 5, value);
    check(value == 32'd165, "shadow pedestal readback");

    param_ctl.pending <= 1'b1;
    @(posedge clk);
    reg_write(BASE + 32'h100, 32'd1, REG_RETRY);
    reg_write(BASE + 32'h000, 32'd1, REG_OK);
    param_ctl.pending <= 1'b0;
    commit_sets();
    reg_read(BASE + 32'h100 + 4 * 5, value);
    check(value == 32'd165, "shadow pedestal after copy");
    reg_read(BASE + 32'h014, value);
    check(value == 32'd2, "shadow shift after copy");

    // one orbit and a half with learning, then orbit sums and table
    wait_crossings(5000);
    reg_read(BASE + 32'h018, value);
    check(int'(value) == sum_latched_orbit, $sformatf("sum orbit %0d expected %0d", value, sum_latched_orbit));
    reg_read(BASE + 32'h01C, value);
    check(value[1:0] == 2'b11, "orbit sum complete");
    for (int c = 0; c < NUM_CHANNELS; c += 6) begin
      reg_read(BASE + 32'h200 + 4 * c, value);
      check(value[23:0] == 24'(sum_latched[c]), $sformatf("orbit sum ch %0d %0d expected %0d", c, value[23:0], sum_latched[c]));
      check(value[31:24] == 8'(sum_latched_orbit), "orbit sum tag");
    end
    for (int c = 0; c < NUM_CHANNELS; c += 7) begin
      reg_write(BASE + 32'h00C, 32'(c));
      for (int e = 0; e < 3564; e += 997) begin
        reg_read(BASE + 32'h4000 + 4 * e, value);
        check($signed(value) == model_base[c][e], $sformatf("table ch %0d entry %0d %0d expected %0d", c, e, $signed(value), model_base[c][e]));
      end
    end

    // table reads of the entries being learned, so that reads meet the writes of their entry
    // at every offset; the answer is the entry before or after its update
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reg_write(BASE + 32'h00C, 32'(c));
      for (int k = 0; k < 12; k++) begin
        int e, old_base;
        @(posedge clk);
        while (slot != 2'(k % 3)) @(posedge clk);
        e = (int'(bcid) + 3564 - k / 3) % 3564;
        old_base = model_base[c][e];
        reg_read(BASE + 32'h4000 + 4 * e, value);
        check($signed(value) == old_base || $signed(value) == model_base[c][e],
              $sformatf("table ch %0d entry %0d during its update %0d, expected %0d or %0d",
                        c, e, $signed(value), old_base, model_base[c][e]));
      end
    end

    $display("phase reset at %0t", $time);
    // reset in mid-traffic keeps the tables
    @(posedge clk);
    while (slot != 2'd1) @(posedge clk);
    rst <= 1'b1;
    repeat (7) @(posedge clk);
    rst <= 1'b0;
    reg_read(BASE + 32'h010, value);
    check(value == 32'd260, "sets kept through reset");
    wait_crossings(3);
    reg_write(BASE + 32'h00C, 32'd3);
    reg_read(BASE + 32'h4000 + 4 * 100, value);
    check($signed(value) == model_base[3][100], "table kept through reset");

    $display("phase saturation at %0t", $time);
    // saturation of the baseline state
    code_base = 3900;
    code_spread = 150;
    wait_crossings(3564 * 3);
    reg_write(BASE + 32'h00C, 32'd0);
    reg_read(BASE + 32'h4000 + 4 * 10, value);
    check($signed(value) == 131071, $sformatf("baseline saturates, read %0d", $signed(value)));
    code_base = 180;
    code_spread = 80;

    // learning off, then clear
    reg_write(BASE + 32'h000, 32'd0);
    model_learn = 0;
    wait_crossings(300);
    compare_enable = 0;
    reg_write(BASE + 32'h004, 32'd1);
    reg_read(BASE + 32'h008, value);
    check(value[0], "clear busy");
    wait_crossings(1200);
    reg_read(BASE + 32'h008, value);
    check(!value[0], "clear finished");
    for (int c = 0; c < NUM_CHANNELS; c++)
      for (int e = 0; e < 3564; e++) model_base[c][e] = 0;
    wait_crossings(3);
    compare_enable = 1;
    reg_read(BASE + 32'h4000 + 4 * 1234, value);
    check(value == 32'd0, "table cleared");
    wait_crossings(100);

    check(bypassed_answers > 0, "no table read met the write of its entry");
    check(cleared_reads > 0, "no table read met the clear of its entry");
    $display("table reads in the write cycle of their entry: %0d answered with the new word, %0d cleared",
             bypassed_answers, cleared_reads);
    $display("pedestal_baseline: %0d crossings compared, %0d errors", samples_checked, errors);
    if (errors == 0 && samples_checked > 15000) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
